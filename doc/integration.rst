.. ============================================================================
.. integration.rst  Needs from the base die and hand-off views
.. ============================================================================

==================================
Sheepshead-WDS Integration Notes
==================================

1 Block
=======

Sheepshead-WDS is delivered as a hard macro of about 416 x 260 um, four of
which sit on the HBM4 logic base die, each serving 8 channels. It takes write
bursts from eight host lanes on the south edge, takes write-command notices
on the east edge, and drives 16 pseudo-channel write ports into the TSV write
drivers on the north edge. A read-return bus of the neighbouring read path
passes through it from north to south. Ports and registers are given in the
Interface Specification, and the architecture and floorplan in the
Sheepshead-WDS Specification.

2 Clocks
========

The block needs the clocks below. Every clock must run while a reset is
asserted.

=============  ==========================  ===========  ====================================
Pin            Source                      Frequency    Relation
=============  ==========================  ===========  ====================================
core_clk       base-die PLL, west edge     1.0625 GHz   main clock
lane_clk[i]    forwarded with host lane i  1.0625 GHz   any phase, asynchronous to core and
                                                        to the other lanes
ring_clk       register ring               100 MHz      asynchronous
=============  ==========================  ===========  ====================================

Inside the block core_clk reaches its registers with at most 595 ps of
insertion and 100 ps of skew. The budgets of the core-clock ports count from
the mean arrival of core_clk at the block's registers, so the registers that
face them outside must be clocked at a matching insertion. In scan shift the
tester drives core_clk, every lane_clk and ring_clk at 100 MHz with
``scan_mode`` and ``scan_en`` high. Both pins must be held low in functional
operation.

3 Resets
========

Each reset pin is active low and can be asserted and released at any time
without regard to the others. Each reset must be held for the minimum time
given in the Interface Specification, section 7. A width of 160 ns meets it
for every pin. At power-up all three resets are
asserted together with every clock running, and released in any order.

After a core reset every lane is down and must be retrained by its host. The
write latencies WL0 to WL3 return to 8 and must be written again over the
ring before commands are sent for a stack with another latency. Staged bursts
are discarded. The pass-through bus is not reset and keeps flowing.

4 Host lanes
============

Lane inputs are timed against the lane clock at the pin with an input delay
of 120 ps minimum and 420 ps maximum. ``lane_credit`` is timed on core_clk
with an output delay of 425 ps, so the host PHY must capture it on core_clk
or on a clock of known phase to it.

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

5 Command notices
=================

Command inputs have an input delay of 470 ps on core_clk. A burst's first
half beat reaches the write-port pins WL + 5 cycles after the command port
samples its command, with WL the latency of its stack. WL can be set from 2
to 31 cycles, so the block serves stack latencies of 7 to 36 core cycles from
the command port.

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

6 Register ring
===============

The ring ports are timed at 4 ns on ring_clk. The ring master keeps one
request outstanding and waits for its response before sending another. A
request addressed with hop count i reaches ``u_chan<i>``, and hop count 8
reaches the top's node. A response with status 01 means that the core domain
was in reset and nothing was accessed, and the request can be repeated later.
A request in progress when ``ring_rst_n`` is asserted gets no response, and
the master must send it again after the reset.

7 Write ports and TSV drivers
=============================

Each of the 16 write ports drives 64 data, 8 check and 1 valid pins and a
forwarded strobe ``wp_strobe[k]`` into its TSV write driver. The strobe is the
core clock inverted and delayed at the port. The block holds data, check and
valid stable from 350 ps before to 300 ps after each rising strobe edge at
its pins, with at most 60 ps of arrival spread across the 73 pins. Each pin
is sized for a load of 10 fF. The strobe runs whenever core_clk runs, and
``wp_valid`` marks the half beats.

8 Pass-through bus
==================

The 257-bit bus enters as ``rdret_in`` on the north edge and leaves as
``rdret_out`` on the south edge, through the channels between the
partitions, two core cycles later. Both sides have a budget of 470 ps on
core_clk. The two stages have no reset and no flow control. In scan shift
they are part of the scan chains, so the neighbouring read path must ignore
``rdret_out`` during test.

9 Hand-off views
================

The views below are built by the Makefile from a clean checkout and handed
over for both levels.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - View
     - Levels
     - Variants
   * - Database
     - top, partition
     - routed OpenROAD database
   * - GDS
     - top, partition
     - one each
   * - LEF abstract
     - top, partition
     - one each
   * - Liberty
     - top, partition
     - one file per corner (SS, TT and FF)
   * - Netlist
     - top, partition
     - final Verilog netlist
   * - SPEF
     - top, partition
     - extracted from the routed layout
   * - SDC
     - top, partition
     - one file per mode (``func`` and ``shift``)
   * - TSV write driver
     - black box
     - LEF, Liberty and Verilog model with the pin timing of section 7
   * - Host PHY
     - black box
     - LEF, Liberty and Verilog model with the pin timing of section 4
   * - Window-and-spread report
     - top
     - all 16 write ports at SS and FF

The SRAM has only a typical timing view, so the timing of paths through it
in these views is an estimate.

10 Open items
=============

The items below are open at hand-off.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Rate at a 128-cycle lag
     - About 85% of full rate at WL = 8, against full rate in the
       requirements (Sheepshead-WDS Specification, section 5.4)
   * - SRAM timing and power
     - Rest on the macro's typical-only view and are estimates
   * - Top abstract and timing views
     - ``make handoff`` copies the GDS, netlist, SPEF and SDC of both levels
       and the partition's LEF and Liberty. The top's own LEF and Liberty and
       the black-box views of the TSV write driver and the host PHY are not
       built yet.
   * - Bursts at a core reset
     - Staged bursts are discarded, credited ones too, and their commands
       count as misses (Interface Specification, section 7). The host learns
       of it from link-down on every lane.
