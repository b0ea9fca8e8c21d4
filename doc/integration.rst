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
them. The routed top is that of run top_eco_1 (the post-route repair of run
top_route_2), and the partition that of run chan_route_2. The top is not
signed off (section 15).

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
       ``scan_out`` of chains 1 and 2, level with the pins of ``u_chan0``
       that they feed
     - y = 8.65 to 88.14
     - as the partition's pins
   * - west
     - M4
     - ``core_clk`` (y = 168.11), ``core_rst_n``, ``ring_clk``,
       ``ring_rst_n``, ``ring_out_data``, ``ring_out_valid``,
       ``scan_mode``, ``scan_en``, and the other scan ports
     - y = 134.36 to 201.85
     - 0.912

The positions were read from the routed database of run top_eco_1. The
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
partition is loaded with the power of its own run (5.42 mW, run
chan_route_2). Each SRAM is loaded with its Liberty's own power on the
workload, about 5.85 mW (5.72 mW internal and 0.13 mW leakage, sign-off run
of run top_eco_1), which is above the 3 mW per SRAM of the requirements, so
no further SRAM power is added. That figure rests on the SRAM's typical-only
view (section 14).

The partition measured 0.32% (run chan_route_2). The top measured 2.65% on
VSS and 2.55% on VDD in run top_eco_1, at a load that still added 3 mW to
each SRAM's Liberty power (280.5 mW in all, of which 72 mW was that adder).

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
     - Measured, run top_eco_1
   * - ``core_clk``
     - base-die PLL
     - 1.0625 GHz
     - 595 ps, 100 ps
     - at SS 414.6 to 539.6 ps, skew 125.0 ps (open), at FF 257.9 to
       342.9 ps, skew 85.0 ps
   * - ``lane_clk[i]``
     - forwarded with host lane i, any phase
     - 1.0625 GHz
     - 350 ps, 80 ps
     - at SS 179.9 to 197.8 ps, skew 18.0 ps, at FF 99.1 to 113.8 ps,
       skew 14.6 ps
   * - ``ring_clk``
     - register ring, asynchronous
     - 100 MHz
     - none stated
     -
   * - ``wp_strobe[k]`` (output)
     - ``core_clk``, inverted and delayed at port k
     - 1.0625 GHz
     - window and spread at the pins (section 10)
     - rising edge 1,035 to 1,078 ps after the launching core edge at SS,
       806 to 836 ps at FF

The core and lane figures come from ``make check-clock-tree`` on the
sign-off extraction of run top_eco_1, and the strobe edges from ``make
check-port-window``.

4.2 Core clock
--------------

The budgets of the core-clock ports count from the mean arrival of
``core_clk`` at the block's registers, which the sign-off run of run
top_eco_1 reads as 441 ps at SS, 335 ps at TT and 274 ps at FF. The
registers that face these ports outside must be clocked at a matching
insertion, or the difference comes off the port budget.

Each strobe rises on the falling edge of ``core_clk``. The write-port
window therefore assumes a high phase of half the period at the
``core_clk`` pin, and a high phase that is d ps longer or shorter moves
every strobe edge by d ps against its data. Run top_eco_1 leaves at least
31.9 ps of setup and 38.3 ps of hold margin at SS for this and for jitter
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
  the command for the previous burst of that key has been sent. Otherwise the
  newer burst replaces the older one.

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
  command takes within 256 cycles of reaching the table can be retired and
  counted in ``STALE``.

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
outstanding and waits for its response, which leaves ``ring_out`` within 40
ring cycles of the request's last byte. A response with status 01 means
that the core domain was in reset and nothing was accessed, and the request
can be repeated later. A request in progress when ``ring_rst_n`` is asserted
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

The routed top of run top_eco_1 gives the figures below (``make
check-port-window``, all 16 ports).

=============================  ==================  ==================
Item                           SS                  FF
=============================  ==================  ==================
Setup margin, worst pin        31.9 ps (port 9)    48.1 ps (port 9)
Hold margin, worst pin         38.3 ps (port 10)   92.3 ps (port 2)
Spread of 73 pins              76.3 to 102.7 ps    36.5 to 56.6 ps
=============================  ==================  ==================

The window holds at both corners, and the spread misses 60 ps at SS on
every port, since each pin's own rising and falling edges differ by 53 to
57 ps there (section 15).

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
these, with lengths from the routed netlists of runs chan_route_2 and
top_eco_1.

==========  ===========================  ===============  ==========
Chain       Registers                    Shift clock pin  Flops
==========  ===========================  ===============  ==========
3*i         ``u_chan<i>`` core domain    ``core_clk``     3,331
3*i+1       ``u_chan<i>`` lane domain    ``lane_clk[i]``  1,291
3*i+2       ``u_chan<i>`` ring domain    ``ring_clk``     48
24 to 30    top core domain              ``core_clk``     874 or 875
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
netlists with the functional logic running, and passed on all 32 chains of
run top_eco_1 (``scan_shift PASS: 32 chains``).

13 Views
========

13.1 Hand-off views
-------------------

``make handoff`` copies the views below into ``build/handoff`` from the
final databases and the sign-off runs' extraction.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - View
     - Levels
     - Variants
   * - GDS
     - top, partition
     - one each
   * - Netlist
     - top, partition
     - final Verilog netlist
   * - SPEF
     - top, partition
     - one file per corner (SS, TT and FF), from sign-off's extraction
   * - SDC
     - top, partition
     - one file per mode (``func`` and ``shift``)
   * - LEF abstract
     - partition
     - one
   * - Liberty
     - partition
     - one file per corner, each written in a session of its own

The routed OpenROAD databases stay in the build folders of each level. The
window-and-spread report of all 16 write ports at SS and FF is written by
``make check-port-window``.

13.2 Black-box views
--------------------

The TSV write driver and the host PHY are handed over as black-box views
(LEF, Liberty and Verilog model) with the pin timing of sections 10 and 5.
As of run top_eco_1 they are not built by ``make handoff``.

13.3 Timing views and flat timing
---------------------------------

The top is timed in sign-off with each partition read through its Liberty
view, so that timing leaves out the paths inside the partitions. ``make
check-flat-timing`` times the two levels flat, from both final netlists and
each level's extracted parasitics, with the partition's exceptions mapped
onto every instance. In run top_eco_1 it gave setup -7.8 ps at SS and hold
-28.2 ps at FF (section 15). The top's own LEF and Liberty views are not
built as of that run.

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
- the SRAMs' power, about 5.85 mW each on the workload, and so the drop in
  the SRAM band (section 3.3)

15 Open items
=============

The items below were open at hand-off, as of run top_eco_1. Those that
sign-off or the project's own checks measure stand in the top's pending
list with their figures.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - State
   * - Hold
     - Setup is met in both modes at every corner. Hold misses by 9.4 ps
       at SS and 28.2 ps at FF in functional mode (35 endpoints at FF, SRAM address
       and write inputs and the ring node's chain), and by 2.0 ps at
       ``scan_out[4]`` in shift.
   * - Slew
     - 55 pins over the 320 ps limit at SS, worst 490 ps. 22 core clock
       pins over 60 ps at TT, worst 123.3 ps.
   * - Static drop
     - 2.65% on VSS and 2.55% on VDD, with the former 3 mW added to each
       SRAM's Liberty power. The top's share is now 2.25% with no adder
       (section 3.3).
   * - Core clock skew
     - 125.0 ps at SS through the hierarchy against 100 ps, met at FF
       (85.0 ps)
   * - Write-port spread
     - 76.3 to 102.7 ps at SS against 60 ps. Each pin's own rising and
       falling edges differ by 53 to 57 ps, so only an output stage with
       matched edges can meet it.
   * - Flat timing
     - Setup -7.8 ps at SS on ``u_chan7``'s crossbar request, which
       sign-off on the partition's Liberty view meets, and the hold misses
       above
   * - Rate at a 128-cycle lag
     - About 85% of full rate at WL = 8 (1,693 bursts per 1,000 cycles),
       against full rate in the requirements (Sheepshead-WDS
       Specification, section 5.4)
   * - Views
     - The top's own LEF and Liberty, and the black-box views of the TSV
       write driver and the host PHY, are not built (section 13).
   * - SRAM timing and power
     - Rest on the macro's typical-only view and are estimates (section 14)
