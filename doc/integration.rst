.. ============================================================================
.. integration.rst  Needs from the base die and hand-off views
.. ============================================================================

==================================
Sheepshead-WDS Integration Notes
==================================

1 Block
=======

Sheepshead-WDS is delivered as a hard macro of 416 x 260 um, four of which
sit on the HBM4 logic base die, each serving 8 channels. It takes write
bursts from eight host lanes on the south edge, takes write-command notices
on the east edge, and drives 16 pseudo-channel write ports into the TSV write
drivers on the north edge. A read-return bus of the neighbouring read path
passes through it from north to south. Ports and registers are given in the
Interface Specification, and the architecture and floorplan in the
Sheepshead-WDS Specification.

Figures in these notes that come from the layout name the run that made
them. The final top is that of run mend_1 after its sixth post-route
repair (variant eco6), and the partition that of run mend_1; both are
built from the mended RTL. Both levels are signed off: sign-off gives
SIGNOFF PASS at each, and every own check passes on them. Figures that
were not measured again on the final top name the run that gave them:
run clean_1, the signed-off top of release 1.1, on the RTL before three
defects were mended, or runs top_eco_1 to top_eco_3, made on run
top_route_2, which were not signed off.

2 Outline and pins
==================

2.1 Outline
-----------

The outline was fixed at RTL freeze and does not change with later runs.
Its figures are these.

=========================  ================================================
Item                       Value
=========================  ================================================
Die                        416.000 x 260.000 um, 108,160 um2, 1.6:1
Core                       x = 0.54 to 415.42 um, y = 0.54 to 259.20 um
Partitions                 8 x ``wds_chan``, 40 x 129.06 um, R0, in a row
                           from x = 6.336 to 409.216 um at y = 4.032 um
Staging SRAMs              24 x ``fakeregfile_128x64``, 8.36 x 33.6 um, R0,
                           from y = 203.136 to 236.736 um
Routing layers             M2 to M7 for signals, M8 and M9 for supply only
=========================  ================================================

The die area is held at exactly 108,160 um2 by a goal of the top's
sign-off limits, and its width and height by the project's floorplan check.

2.2 Pin map
-----------

Every signal pin lies on the die edge, on M4 (east and west edges) or M5
(north and south edges). Pins are 0.024 um wide and 0.084 um deep. The
groups below give the position along the edge in um, from the south-west
corner.

.. list-table::
   :header-rows: 1
   :widths: 9 7 40 28 16

   * - Edge
     - Layer
     - Ports
     - Position (um)
     - Pitch (um)
   * - south
     - M5
     - Lane i: ``lane_data``, ``lane_header``, ``lane_valid``,
       ``lane_clk``, ``lane_rst_n``, ``lane_credit`` (164 pins), each
       straight below the partition pin that it feeds
     - x = 7.1 to 26.3, plus 51.84 for each lane
     - as the partition's pins
   * - south
     - M5
     - ``rdret_out``, bits 37g to 37g+36 in the channel east of
       ``u_chan<g>`` (35 bits in the last)
     - x = 47.05 to 368.99
     - 0.288
   * - north
     - M5
     - Write port k: ``wp_data[64k+31:64k]``, ``wp_check[8k+3:8k]``,
       ``wp_strobe[k]``, ``wp_valid[k]``, ``wp_check[8k+7:8k+4]``,
       ``wp_data[64k+63:64k+32]``, west to east. Port 2i lies above the
       west half of ``u_chan<i>`` and port 2i+1 above its east half.
     - port 0 x = 7.60 to 25.12, port 15 x = 390.44 to 407.96
     - 0.240
   * - north
     - M5
     - ``rdret_in``, on the same tracks as ``rdret_out``
     - x = 47.05 to 368.99
     - 0.288
   * - east
     - M4
     - Channel j, from south to north: ``cmd_valid[j]``,
       ``cmd_tag[6j+5:6j]``, ``cmd_pc[j]``, ``cmd_sid[2j+1:2j]``
     - y = 133.98 to 202.24
     - 0.864
   * - west
     - M4
     - ``ring_in_data``, ``ring_in_valid``, and ``scan_in`` and
       ``scan_out`` of chains 0, 1 and 2, level with the pins of
       ``u_chan0`` that they feed
     - y = 10.00 to 131.82 (placed top of run mend_1)
     - as the partition's pins
   * - west
     - M4
     - ``core_clk`` (y = 168.11), ``core_rst_n``, ``ring_clk``,
       ``ring_rst_n``, ``ring_out_data``, ``ring_out_valid``,
       ``scan_mode``, ``scan_en``, and the other scan ports
     - y = 134.36 to 201.85
     - 0.912

The positions were read from the routed database of run top_eco_1, except
where a row names run mend_1, whose partition moved its scan pins. The
pins are placed by the floorplan script from the partition row, so they
move only if the partition's outline or pins change.

3 Supply
========

3.1 Grid
--------

The top has no supply pins. VDD and VSS are fed from the base die's bumps
onto the top's M9 straps, and the grid carries them down to the cells, the
SRAMs and the partitions' M6 supply pins. The layers are these.

=========  ==========  ===========  =============================================
Layer      Width (um)  Pitch (um)   Use
=========  ==========  ===========  =============================================
M1, M2     0.018       0.54         Cell rails
M5         0.12        10.8         Straps from the rails up
M6         0.288       10.8         Straps, and the partitions' own supply pins
M7         0.544       10.8         Straps that join the partitions' M6 pins
M8         1.5         5.0          Straps of each rail, no signals
M9         1.5         5.0          Straps of each rail, no signals, fed at bumps
=========  ==========  ===========  =============================================

Each SRAM has its own straps on M5 (1.0 um pitch), M6 and M7 (2.16 um
pitch) from its M4 supply stripes up to M8, since the SRAMs are the densest
load on the die.

3.2 Feed points
---------------

Each rail is fed at 40 bumps at a 50 um pitch in both directions. A bump
stands for a 16 um pad and feeds the three M9 straps of its rail that lie
under it, 5 um apart, so the analysis has 120 feed points per rail. The bump
centres are these, with k = 0 to 7 and j = 0 to 4.

=====  ========================  ========================
Rail   x (um)                    y (um)
=====  ========================  ========================
VDD    23.54 + 50 k              25 + 50 j
VSS    51.04 + 50 k              50 + 50 j
=====  ========================  ========================

The drop analysis holds for bumps at these points. Another bump pattern
needs the analysis repeated.

3.3 Drop budget and load
------------------------

The static drops of the two levels add, so the 3% per rail of the
requirements is split between them as below (0.7 V at the typical corner).

==============================  ============  =========  ===================
Level                           Share         mV         Measured from
==============================  ============  =========  ===================
Partition ``wds_chan``          0.75%         5.25       its M6 supply pins
Top ``sheepshead_wds``          2.25%         15.75      the feed points
Both, per rail                  3%            21.0
==============================  ============  =========  ===================

The drop is computed at the power of the testbench's workload. Each
partition is loaded with the power of its own sign-off run (5.53 mW, run
mend_1). Each SRAM is loaded with its Liberty's own power on the workload,
5.85 to 5.88 mW (5.72 mW internal and 0.13 mW leakage, sign-off run of the
final top), which is above the 3 mW per SRAM of the requirements, so no
further SRAM power is added. That figure rests on the SRAM's typical-only
view (section 14).

The partition measures 0.27% on VDD and 0.23% on VSS against 0.75%, and
the final top 1.64% on VDD and 2.09% on VSS against 2.25%, so the two
levels add up to 1.91% and 2.32% against 3% (``make check-ir-sum``, run
mend_1).

4 Clocks
========

4.1 Requirements
----------------

The block needs the clocks below, and every clock must run while a reset
is asserted. Insertion and skew are from the clock pin to the register
clock pins through both levels. Uncertainty is 30 ps for setup and 8 ps for
hold on every clock.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 18 36

   * - Pin
     - Source
     - Frequency
     - Insertion, skew
     - Measured on the final top
   * - ``core_clk``
     - base-die PLL
     - 1.0625 GHz
     - 595 ps, 100 ps
     - at SS 425.4 to 523.3 ps, skew 97.9 ps, at FF 259.2 to 342.7 ps,
       skew 83.6 ps
   * - ``lane_clk[i]``
     - forwarded with host lane i, any phase
     - 1.0625 GHz
     - 350 ps, 80 ps
     - at SS 178.9 to 191.2 ps, skew 12.2 ps, at FF 99.5 to 114.5 ps,
       skew 15.0 ps
   * - ``ring_clk``
     - register ring, asynchronous
     - 100 MHz
     - none stated
     -
   * - ``wp_strobe[k]`` (output)
     - ``core_clk``, inverted and delayed at port k
     - 1.0625 GHz
     - window and spread at the pins (section 10)
     - early edge 1,044 to 1,089 ps after the launching core edge at SS,
       808 to 849 ps at FF

The core and lane figures come from ``make check-clock-tree`` on the
sign-off extraction of the final top, and the strobe edges from ``make
check-port-window`` on the same extraction.

4.2 Core clock
--------------

The budgets of the core-clock ports count from the mean arrival of
``core_clk`` at the block's port registers, which the sign-off run of the
final top reads as 443.5 ps at SS, 336.0 ps at TT and 275.3 ps at FF. The
registers that face these ports outside must be clocked at a matching
insertion, or the difference comes off the port budget.

Each strobe rises on the falling edge of ``core_clk``. The write-port
window therefore assumes a high phase of half the period at the
``core_clk`` pin, and a high phase that is d ps longer or shorter moves
every strobe edge by d ps against its data. The final top leaves at least
66.9 ps of setup and 26.6 ps of hold margin at SS for this and for jitter
beyond the SDC's uncertainty.

4.3 Lane, ring and scan clocks
------------------------------

Lane inputs are timed against their lane clock at the pin, so the lane
clock's insertion inside the block does not enter the host's budget. The
ring ports are timed at 4 ns against the mean arrival of ``ring_clk``. In
scan shift the tester drives ``core_clk``, every ``lane_clk`` and
``ring_clk`` as one 100 MHz clock (section 12).

5 Port budgets
==============

The port budgets of the functional SDC are given below, each as the delay
taken outside the block. In the analysis every input is driven by a
``BUFx4_ASAP7_75t_L``, every output drives 5 fF, and the write-port pins
drive 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 24 12 12 22

   * - Ports
     - Clock, reference
     - Min (ps)
     - Max (ps)
     - Note
   * - ``lane_data``, ``lane_header``, ``lane_valid`` of lane i (in)
     - ``lane_clk[i]`` at the pin
     - 120
     - 420
     -
   * - ``lane_credit`` (out)
     - ``core_clk``, mean arrival
     - 0
     - 425
     -
   * - ``cmd_*`` (in)
     - ``core_clk``, mean arrival
     - 0
     - 470
     -
   * - ``rdret_in`` (in), ``rdret_out`` (out)
     - ``core_clk``, mean arrival
     - 0
     - 470
     - two stages between them
   * - ``wp_data``, ``wp_check``, ``wp_valid`` of port k (out)
     - ``wp_strobe[k]`` at the pin
     - -300
     - 350
     - driver window, section 10
   * - ``ring_in_*`` (in), ``ring_out_*`` (out)
     - ``ring_clk``, mean arrival
     - 0
     - 4,000
     -
   * - ``core_rst_n``, ``lane_rst_n``, ``ring_rst_n`` (in)
     - none
     -
     - 941
     - asynchronous assertion, no hold check
   * - ``scan_in``, ``scan_out``, functional mode
     - the chain's own clock
     - 0
     - 470
     - hold only, setup not timed
   * - every data port, shift mode
     - ``scan_clk``, mean arrival
     - 0
     - 4,000
     -

``scan_mode`` and ``scan_en`` are held at 0 in functional mode and at 1 in
shift mode, and are not timed.

6 Resets
========

Each reset pin is active low and can be asserted and released at any time
without regard to the others. Each pin enters a ``wds_reset_sync`` of its
domain in every partition and in the top. The pin clears the first two
stages asynchronously, and two plain flops follow, so the logic sees both
edges of the reset on edges of its own clock. The sequence of each domain
is given below, in rising edges of the domain's clock after the pin
changes.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 28 30

   * - Pin
     - Logic in reset
     - Logic released
     - Minimum low time
     - First transfer accepted
   * - ``core_rst_n``
     - 2nd core edge
     - 4th core edge
     - 16 core cycles and 16 cycles of each lane clock
     - a command at the 5th core edge after the rise
   * - ``lane_rst_n[i]``
     - 2nd lane edge
     - 4th lane edge
     - 16 cycles of its lane clock and 16 core cycles
     - beats once both sides of the elastic buffer have left reset
       (Interface Specification, section 7), then training
   * - ``ring_rst_n``
     - 2nd ring edge
     - 4th ring edge
     - 16 ring cycles
     - a ring byte at the 5th ring edge after the rise

A width of 160 ns meets every minimum. At power-up all three resets are
asserted together with every clock running, and released in any order.
While ``scan_mode`` is high the synchronizers are bypassed and the pins
reach the logic directly.

After a core reset every lane is down and must be retrained by its host.
The write latencies WL0 to WL3 return to 8 and must be written again over
the ring before commands are sent for a stack with another latency. Staged
bursts are discarded, also those whose credits the host has received, and
their commands count as misses. The host learns of it from link-down on
every lane. The pass-through bus is not reset and keeps flowing. A ring
reset clears only the frame logic, and the registers keep their values.

7 Host lanes
============

The host must keep to these rules:

- A high level of ``lane_credit`` for two cycles or more means that the lane
  is down. The host then clears its credit count and sends training beats
  (header type 4'hF) until credit pulses return.
- A lane returns 5 credits after training. The host uses one credit for each
  burst and sends the four beats of the burst on consecutive lane cycles,
  with the routing header in the first beat.
- After a lane reset the host resends the bursts whose credits it has not
  received.
- A key (stack ID, pseudo-channel and tag) is not reused for a new burst until
  the credit of the previous burst of that key has returned and its command
  has been sent. Otherwise a burst can go to the other burst's command or be
  replaced before its own command.

``lane_credit`` is timed on ``core_clk``, so the host PHY must capture it
on ``core_clk`` or on a clock of known phase to it.

8 Command notices
=================

A burst's first half beat reaches the write-port pins WL + 5 cycles after
the command port samples its command, with WL the latency of its stack. WL
can be set from 2 to 31 cycles, so the block serves stack latencies of 7 to
36 core cycles from the command port.

The command source must keep to these rules:

- A command sampled in the cycle after its burst's credit pulse ends, or
  later, is always in time. The exact deadline is given in the Interface
  Specification, section 5.2.
- Commands for one write port must place their first half beats at least 8
  cycles apart. A command that would overlap a burst already scheduled on
  its port is dropped and counted in ``OVERLAP``.
- Full rate needs L + WL + 15 <= 128, with the lag L counted from the start
  of the credit pulse. Longer lags lower the channel's rate. A burst that no
  command takes within 256 cycles of the edge at which its report register
  loads can be retired and counted in ``STALE``.

9 Register ring
===============

The ring runs from ``ring_in`` through ``u_chan0`` to ``u_chan7`` and then
the top's node to ``ring_out``. A request addressed with hop count h reaches
the node below. A request with a larger hop count leaves ``ring_out`` with
its count reduced by 9.

=========  =============  ============  ===================================================
Hop count  Node           Addresses     Registers
=========  =============  ============  ===================================================
0 to 7     ``u_chan<h>``  0x00 to 0x0C  WL0 to WL3, seven event counters, LANE_STATUS, DEPTH
8          top            0x00 to 0x02  ID (0x5744), SCRATCH, GRANTS
=========  =============  ============  ===================================================

The fields, access types and reset values are given in the Interface
Specification, sections 6.2 and 6.3. The ring master keeps one request
outstanding and waits for its response, whose last byte leaves
``ring_out`` within 40 ring cycles of the request's last byte. A response
with status 01 means that the core domain was in reset and nothing was
accessed, and the request can be repeated later. A request in progress when ``ring_rst_n`` is asserted
gets no response, and the master must send it again after the reset.

10 Write ports and TSV drivers
==============================

Each of the 16 write ports drives 64 data, 8 check and 1 valid pins and a
forwarded strobe ``wp_strobe[k]`` into its TSV write driver. The strobe is
the core clock inverted at the port and delayed by two delay cells and a
``BUFx4`` driver (about 99 ps at SS and 48 ps at FF for the delay cells).
The block holds data, check and valid stable from 350 ps before to 300 ps
after each rising strobe edge at its pins. The 73 data pins of a port
switch within 60 ps of each other, counted as the latest minus the
earliest arrival over all 73 pins with rising and falling edges pooled, at
each corner. Each pin is sized for a load of 10 fF. The strobe runs
whenever ``core_clk`` runs, and ``wp_valid`` marks the half beats.

The spread is taken within one delay analysis at a time, over the late
arrivals against the late strobe edge and over the early arrivals against
the early strobe edge, and the larger counts (Sheepshead-WDS
Specification, section 9.2). The final top gives the figures below
(``make check-port-window``, all 16 ports), with the balanced output stage
(``INVx2`` and ``BUFx4`` on every data and check pin).

=============================  ==================  ==================
Item                           SS                  FF
=============================  ==================  ==================
Setup margin, worst pin        66.9 ps (port 7)    72.7 ps (port 8)
Hold margin, worst pin         26.6 ps (port 8)    85.4 ps (port 12)
Spread of 73 pins              12.9 to 21.8 ps     5.8 to 15.5 ps
Rise to fall, worst pin        1.1 to 4.5 ps       0.6 to 0.8 ps
=============================  ==================  ==================

The window and the spread hold at both corners. ``make port-report``
(last run on run clean_1's top, section 15) writes the window-and-spread
report of all 16 ports at SS and FF, with the strobe edge, the earliest
and latest arrival of each edge, the spread, each port's worst
rise-to-fall difference and the setup and hold margins against the 350 ps
and 300 ps window.

11 Pass-through bus
===================

The 257-bit bus enters as ``rdret_in`` on the north edge and leaves as
``rdret_out`` on the south edge, through the channels between the
partitions, two core cycles later. Each bit leaves on the track on which it
enters. The two stages have no reset and no flow control. In scan shift
they are part of the scan chains, so the neighbouring read path must ignore
``rdret_out`` during test.

12 Scan and test mode
=====================

The block has full scan in 32 chains. Each chain holds the registers of one
clock domain at one level, so no chain needs a lockup latch. The chains are
these, with lengths from the scan-shift simulation of the final netlists
of both levels (run mend_1).

==========  ===========================  ===============  ==========
Chain       Registers                    Shift clock pin  Flops
==========  ===========================  ===============  ==========
3*i         ``u_chan<i>`` core domain    ``core_clk``     3,338
3*i+1       ``u_chan<i>`` lane domain    ``lane_clk[i]``  1,300
3*i+2       ``u_chan<i>`` ring domain    ``ring_clk``     48
24 to 30    top core domain              ``core_clk``     875 or 876
31          top ring domain              ``ring_clk``     48
==========  ===========================  ===============  ==========

The tester shifts with ``scan_mode`` and ``scan_en`` high and drives
``core_clk``, every ``lane_clk`` and ``ring_clk`` as one 100 MHz clock.
Scan ports have 4 ns of input and output delay against it. The scan flop
has only an inverted output, so the chains invert between stages, and a
chain of odd length delivers the complement of what entered it. With
``scan_mode`` high the reset pins reach the logic directly, and the tester
holds them steady while it shifts. Every clock gate is held open by
``scan_en``.

Shift is the only timed test mode. A capture cycle, with ``scan_en`` low
and ``scan_mode`` high, has no constraints of its own in this release.
``make check-scan-shift`` shifts a pattern through every chain of the final
netlists with the functional logic running, and passes on all 32 chains of
the final top (``scan_shift PASS: 32 chains``).

13 Views
========

13.1 Hand-off views
-------------------

``make handoff`` writes the views below into ``build/handoff`` from the
final databases of both levels and the sign-off runs' extraction, and
copies the neighbours' black-box views beside them (section 13.2).

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - View
     - Levels
     - Contents
   * - GDS
     - top, partition
     - one each
   * - Netlist
     - top, partition
     - final Verilog netlist, the one that sign-off extracted
   * - SPEF
     - top, partition
     - one file per corner (SS, TT and FF), from sign-off's extraction.
       The kit has one set of RC rules, so the three files are equal.
   * - SDC
     - top, partition
     - one file per mode (``func`` and ``shift``), written out resolved by
       the timer. Each port budget keeps its reference register, the one
       nearest the mean clock arrival at all three corners, and the file
       sources nothing.
   * - LEF abstract
     - top, partition
     - one each
   * - Liberty
     - top, partition
     - one file per corner (SS, TT and FF), each written in a session of
       its own, since with several corners loaded the fast view took the
       slow corner's clock-to-output

The top's timing views read the partition's view of the same corner. Their
strobe clocks are deleted before the model is written, since the timer
would otherwise relate each ``wp_strobe`` pin to itself. The remaining
strobe arcs from ``core_clk`` hold only when the chip defines each
``wp_strobe`` as the inverted generated clock of the block's SDC. The
input checks are widened by the slack that the 5% derates take from their
paths, as in the partition's views (section 13.3).

``make check-handoff`` reads each hand-off SDC into a fresh timing session
with its netlist and SPEF at SS and FF, the top with the partition's
netlist and SPEF on every instance. A name that the SDC or the SPEF cannot
find, or an endpoint without a constraint, fails it. On run clean_1's
views (release 1.1) all eight sessions passed, with no unmatched name and
none of 94,747 top endpoints unconstrained. It was not run on views of the
final top (section 15). The 16 ``wp_strobe`` outputs are the sources of
their own generated clocks and are not counted as endpoints. It then
compares the top's views with flat timing on every boundary arc (section
13.3).

The window-and-spread report of all 16 write ports at SS and FF is written
by ``make port-report`` (section 10).

13.2 Black-box views
--------------------

The TSV write driver and the host PHY are handed over as black-box views,
one Verilog module and one Liberty file per corner each, written by ``make
blackbox-views`` into ``views/``. They carry the pin timing of sections 5
and 10 and nothing else. No LEF is built for them.

=========================  ==================================================
File                       Contents
=========================  ==================================================
tsv_write_driver.v         Module ``tsv_write_driver``, one write port
tsv_write_driver_ss.lib    Its timing at SS (0.63 V, 100 C)
tsv_write_driver_ff.lib    Its timing at FF (0.77 V, 0 C)
host_phy_lane.v            Module ``host_phy_lane``, one host lane
host_phy_lane_ss.lib       Its timing at SS
host_phy_lane_ff.lib       Its timing at FF
=========================  ==================================================

The pins and their timing are the same at both corners and are given below.

================  ============================  ===  ===========================================
Cell              Pin                           Dir  Timing
================  ============================  ===  ===========================================
tsv_write_driver  ``wp_strobe``                 in   clock, 10 fF
tsv_write_driver  ``wp_data[63:0]``,            in   setup 350 ps and hold 300 ps to the rising
                  ``wp_check[7:0]``,                 edge of ``wp_strobe``, 10 fF
                  ``wp_valid``
host_phy_lane     ``lane_clk``                  out  forwarded lane clock, launches every lane
                                                     output
host_phy_lane     ``lane_valid``,               out  120 ps at the earliest and 420 ps at the
                  ``lane_header[31:0]``,             latest after the rising edge of
                  ``lane_data[127:0]``               ``lane_clk``, 25 ps edges at SS, 13 ps at FF
host_phy_lane     ``lane_rst_n``                out  asynchronous, no arc
host_phy_lane     ``core_clk``                  in   clock, 0.5 fF
host_phy_lane     ``lane_credit``               in   setup 425 ps and hold 0 to the rising edge
                                                     of ``core_clk``, 5 fF
================  ============================  ===  ===========================================

The driver's window is taken against the strobe edge as it arrives at the
driver's pin, exactly as the block's SDC times the write ports. There each
strobe is a generated clock on its pin, inverted from ``core_clk`` and
propagated, so its rising edge comes half a period after the launching core
edge plus the delay of the port's inverter, delay cells and driver. No ideal
centre is assumed, and the view adds no margin of its own. The two output
arcs of the PHY are told apart by the Liberty mode ``output_window``
(``earliest`` and ``latest``). A timer with no mode set uses both, so that
hold is checked from 120 ps and setup from 420 ps. The figures hold at the
neighbours' pins and are not to be derated. OpenSTA reports a timing group
from an output port for the PHY's lane outputs, because their related pin
is the output ``lane_clk``, and uses the arcs as given.

In the chip's constraints, each lane clock is created on the ``lane_clk``
pin of its PHY and each strobe as the generated clock of the block's SDC on
the ``wp_strobe`` pin of its driver. The PHY's ``core_clk`` pin must be
clocked at the mean insertion of ``core_clk`` at the block's registers
(section 4).

13.3 Timing views and flat timing
---------------------------------

The top is timed in sign-off with each partition read through its Liberty
view, so that timing leaves out the paths inside the partitions. ``make
check-flat-timing`` times the two levels flat, from both final netlists and
each level's extracted parasitics, with the partition's exceptions mapped
onto every instance.

The view holds one clock-to-output arc for each output, indexed by load
alone, and one setup and one hold value for each input. Its arcs therefore
follow neither the slew at a pin nor the derates, which the top applies to
delays but never to a setup or hold value. Each view is written for the
slews that the top brings to the partition's pins, listed below from run
top_eco_1, and each input's checks are widened by the slack that the 5%
derates take from its paths inside the partition (up to 28.7 ps for setup
and 21.6 ps for hold in the slow view). The top must keep every data input
of a partition within the kit's 320 ps transition limit, which the view
states.

=========  ================  ================  ================
Corner     ``core_clk``      ``lane_clk``      ``ring_clk``
=========  ================  ================  ================
SS         90 to 130 ps      25 to 30 ps       10 to 45 ps
FF         65 to 110 ps      15 to 18 ps       5 to 35 ps
=========  ================  ================  ================

Written with an ideal clock edge, the slow view gave ``u_chan7``'s crossbar
request 26 ps too early against the 115 ps edge that the top delivers at
that instance's ``core_clk`` pin, and sign-off met a path that missed by
7.8 ps in flat timing.

The table gives the worst difference between the two analyses on the
boundary paths of run top_eco_1 in functional mode, as the slack through
each partition pin read on the views minus the flat slack. A positive
figure means that the views are optimistic. Inputs are those within the
transition limit.

=====================  ======  ==================  ==================
Pins                   Check   SS                  FF
=====================  ======  ==================  ==================
Inputs from the top    setup   -103.9 to -0.3 ps   -70.2 to +0.4 ps
Inputs from the top    hold    -113.9 to -4.1 ps   -74.9 to -2.2 ps
Lane inputs            setup   -6.2 to -2.3 ps     -3.7 to -1.7 ps
Lane inputs            hold    -10.2 to -5.2 ps    -4.9 to -3.2 ps
Outputs to the top     setup   -43.8 to +22.5 ps   -32.2 to +37.3 ps
Outputs to the top     hold    -5.2 to +58.9 ps    -19.6 to +39.3 ps
=====================  ======  ==================  ==================

The views are conservative on every input and on the setup of every
output except ``xbs_dest``, whose long nets in the top (100 to 200 ps of
slew at SS) read up to 22.5 ps optimistic at SS and 37.3 ps at FF. All
other outputs agree within 0.9 ps at SS and 5.2 ps at FF. Hold on the
outputs reads optimistic by up to 58.9 ps, because the single
clock-to-output arc is written for the longest path inside and the slowest
clock edge. Hold on the partition outputs and setup on ``xbs_dest`` are
therefore closed against flat timing, whose margins there were at least
38.4 ps for hold at FF (``u_chan1/stg_free_slot[4]``) and 38.3 ps for
setup at SS (``u_chan7/xbs_dest[0]``) in run top_eco_1.

The top's own views are compared in the same way by ``make
check-handoff``, with the hand-off SDC less its port delays and driving
cells. Each output table is read at the SDC's load plus the view pin's own
capacitance, which is the top's wire to the port and which a parent adds
to the load. On run clean_1's views (release 1.1) at SS, the
clock-to-output of ``rdret_out``, ``wp_data``, ``wp_check`` and
``wp_valid`` agrees with flat timing within 2.7 ps. Lane-input hold reads
9.9 to 16.7 ps pessimistic (``lane_data``; ``lane_header`` 10.3 to
14.9 ps, ``lane_valid`` 10.5 to 13.1 ps), against the check's bound of
10 ps, because the partition's view writes its lane checks for the 25 to
30 ps clock edges above and an ideal data edge. At FF every group is
within its bound. The comparison was not run on views of the final top.

13.4 Timing with the neighbours joined
--------------------------------------

``make integration-timing`` times the block with 8 host PHY lanes and 16
TSV write drivers joined to its ports, in functional mode, in one OpenSTA
session per corner (SS and FF). Each session reads the kit libraries, the
SRAM view, the black-box views of its corner, the top's sign-off netlist
and parasitics, and the partition's sign-off netlist and parasitics for
every instance, as the flat timing check does. The neighbours are added to
a copy of the top's netlist at its ports, and each joined port of the top's
SPEF becomes the neighbour's pin, so that the port nets keep their
parasitics. The wires of the chip between the block's pins and the
neighbours' are taken to have no length.

The constraints are derived from the block's functional SDC at run time.
Every command on a joined port is dropped, which removes the lane input
delays, the credit output delays, the write-port output delays and the
10 fF write-port load. The lane clocks are created on the PHYs' ``lane_clk``
pins and the strobes on the drivers' ``wp_strobe`` pins, with the names and
waveforms of the SDC. The rest of the SDC is kept as written: ``core_clk``
at the block's clock pin, uncertainty, case analysis, derates, the budgets
of the other ports and every exception. The partition's exceptions are
mapped onto each instance as in the flat timing check. The run adds the
constraints below.

- The PHYs' ``core_clk`` pins are clocked at the mean insertion of
  ``core_clk`` at the block's registers, taken 5% early and 5% late.
- Each lane reset starts at its PHY pin with the block's reset bound of
  941 ps, and its hold is not checked.
- The PHY's arcs are not derated.

The run checks the interfaces below at both corners and gives the worst
slack of each. A joined pin that reaches an endpoint without a constraint
fails the run, and every pin is checked against its own port's strobe or
its own lane's clock. Header bits 27:13 of each lane (reserved) end on the
block's input buffer and reach no register, so they are counted apart.

============  ======  ==============================================================
Interface     Pins    Check
============  ======  ==============================================================
tsv_data      1,168   window of every data, check and valid pin at its driver
lane_input    1,288   lane outputs of the PHY into the partitions' lane capture
credit        8       ``lane_credit`` into the PHY, on ``core_clk``
lane_reset    8       reset bound from the PHY's ``lane_rst_n`` (setup only)
============  ======  ==============================================================

The final top gives the figures below.

=============  ======  ===============  ===============  =======================================
Interface      Check   SS slack (ps)    FF slack (ps)    Worst pin at SS
=============  ======  ===============  ===============  =======================================
tsv_data       setup   66.9             72.7             ``u_tsv_driver7/wp_data[48]`` (port 7)
tsv_data       hold    26.6             85.4             ``u_tsv_driver8/wp_data[20]`` (port 8)
lane_input     setup   420.5            474.1            ``u_host_phy6/lane_valid``
lane_input     hold    61.0             66.7             ``u_host_phy0/lane_data[18]``
credit         setup   173.6            304.3            ``u_host_phy7/lane_credit``
credit         hold    132.2            62.8             ``u_host_phy2/lane_credit``
lane_reset     bound   857.3            895.5            ``u_host_phy5/lane_rst_n``
=============  ======  ===============  ===============  =======================================

No joined pin is unconstrained at either corner, and the 120 reserved
header pins reach no register. The driver's window gives the same worst
margins as the window-and-spread report (section 10), so the view and the
SDC time the window alike. The run does not measure the spread. The lane
figures do not include the delay of the
``BUFx4`` drive cell that the SDC puts on the block's inputs, since the
PHY's figures hold at its own pin.

Other views of the same cells, such as the neighbours' own once they
exist, are timed in the same way with ``make integration-timing
INTEGRATION_VIEWS=folder``, provided that they keep the pin names above.
The run fails if a view is missing, if a joined port of the block has
another width or direction than the views, or if a driver's window is
checked against any clock but its own port's strobe.

The run covers only paths through the joined pins. It leaves to the
block's own timing the paths inside the block, the budgets of the other
ports, the 60 ps arrival spread of the write ports (the window-and-spread
report, section 10), clock insertion and skew, and shift mode. It does not
time the neighbours themselves.

14 What rests on the SRAM's typical view
========================================

``fakeregfile_128x64`` has one Liberty view, at the typical corner (0.7 V,
25 C), and no layout. That view stands in at SS and FF as well. The SDC
derates its arcs by 10% early and late (0.90 and 1.10), against 5% for
every other cell. The figures below rest on it and are estimates:

- timing of every path that starts or ends at an SRAM pin, among them the
  staging writes from the crossbar and the reads into the write ports'
  output registers
- the SRAM inputs' hold requirement of 50 ps at every corner, and the hold
  buffers sized for it
- the SRAMs' power, 5.85 to 5.88 mW each on the workload, and so the drop in
  the SRAM band (section 3.3)

15 Open items
=============

The items below are open as of the final top (run mend_1, repair round 6)
and its partition. Those that the project's own checks measure stand in
the pending list with their figures.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - State
   * - Hand-off views
     - The views of both levels (``make handoff``, section 13.1), the
       window-and-spread report (``make port-report``) and the hand-off
       check (``make check-handoff``) were last made from run clean_1's
       databases, on the RTL of release 1.1, and were not rebuilt from the
       final top and partition. The figures of sections 4, 10 and 13.4
       come from the project's own checks on the final top.
   * - Lane-input hold of the top's view
     - Up to 16.7 ps pessimistic against flat timing at SS on run
       clean_1's views, from the partition's view (section 13.3). The view
       is safe there, but a parent that times the lane inputs on it reads
       up to that much less hold margin than flat timing gives.
   * - Hold margin at FF
     - +8.7 ps at sign-off on the partition's views, +8.7 ps in flat
       timing across the hierarchy; both pass.
   * - Rate at a 128-cycle lag
     - About 85% of full rate at WL = 8 (1,693 bursts per 1,000 cycles),
       against full rate in the requirements (Sheepshead-WDS
       Specification, section 5.4)
   * - SRAM timing and power
     - Rest on the macro's typical-only view and are estimates (section 14)
