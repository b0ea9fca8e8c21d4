.. ============================================================================
.. spec.rst  Architecture, floorplan and clocking of the block
.. ============================================================================

==============================
Sheepshead-WDS Specification
==============================

1 Design
========

Sheepshead-WDS is the write-data stager and pseudo-channel router of the HBM4
logic base die. The base die carries four of them, and each one serves 8 of
the die's 32 channels. Eight host lanes deliver 64-byte write bursts as four
128-bit beats, each lane on its own forwarded clock. Each beat is moved onto
the core clock, given SEC-DED (72,64) check bits for each 64-bit half, and
steered through an 8x8 crossbar into the staging memory of the channel that
its header names. A write-command notice for that channel later selects the
burst by tag, pseudo-channel and stack ID. The burst then leaves on the
pseudo-channel's write port a fixed number of cycles after the command plus
the write latency of its stack. A 257-bit read-return bus of the neighbouring
read path passes through the block in two core-clock stages.

The block is implemented in ASAP7 at 1.0625 GHz with OpenROAD-flow-scripts.
Its ports, registers and cycle timing are given in the Interface
Specification. The main figures are listed below.

=====================  ===========================================================
Figure                 Value
=====================  ===========================================================
Core clock             1.0625 GHz (941 ps)
Host lanes             8, each 128 data bits, 32 header bits and valid per beat
Channels               8, each with two pseudo-channel write ports
Write port             64 data, 8 check and 1 valid bit, forwarded strobe
Staging                3 SRAMs of 128x64 per channel, 128 beats of 160 bits
Outstanding bursts     ``OUTSTANDING`` = 32 per channel, table of 34 entries
Release latency        WL + 5 core cycles from the command port register
Cells                  about 178,000 placed (8 x 20,000 + 18,000), 24 SRAMs
Outline                about 416 x 260 um (1.6:1)
=====================  ===========================================================

2 Levels and units
==================

2.1 Hierarchy
-------------

The design has two levels. The channel partition ``wds_chan`` is hardened
once and placed eight times along the south edge as ``u_chan0`` to
``u_chan7``, and ``u_chan<i>`` serves host lane i and channel i. The top
``sheepshead_wds`` holds the crossbar, the 24 staging SRAMs, the 16 write
ports, the command port, the pass-through stages and a ring node.

The units and their planned sizes are these. Cell counts are estimates until
the first synthesis.

==============  ================  ==========  =========================================================  ======
Level           Unit              Clock       Function                                                   Cells
==============  ================  ==========  =========================================================  ======
wds_chan        lane capture      lane        Input registers at the lane pins                              600
wds_chan        elastic buffer    lane, core  8 entries of 161 bits, Gray pointers, training alignment    3,500
wds_chan        encode and steer  core        Two (72,64) encoders, header decode, routing tag            2,000
wds_chan        lane queue        core        12 beats (three bursts) of 160 bits, whole-burst request    5,000
wds_chan        credit return     core        Burst credits, 5 after training, link-down level              100
wds_chan        release           core        Slot pool, outstanding-write table, schedule, reads         6,000
wds_chan        ring node         ring, core  Frame handling, handshake to the core-domain registers        800
sheepshead_wds  command port      core        East port registers, one stage to each partition              400
sheepshead_wds  crossbar          core        Burst-granular 8x8 of 160 bits, round-robin per output      9,000
sheepshead_wds  staging           core        3 SRAMs per channel, write and read address registers       1,500
sheepshead_wds  write ports       core        Half-beat select, 73 output registers, delayed strobe       3,500
sheepshead_wds  pass-through      core        Two register stages of 257 bits                               600
sheepshead_wds  ring node         ring, core  Block identity and crossbar grant count                       300
==============  ================  ==========  =========================================================  ======

The partition's units add up to 18,000 logic cells, which become about
20,000 placed cells with scan, hold and clock-tree buffers. The top's units
add up to 15,300 logic cells. Hold buffers on its 1,664 timed SRAM inputs,
scan-shift hold buffers and 1,300 to 2,600 repeaters on the crossbar wires
bring the top to 20,000 to 24,500 placed cells, against 18,000 in the
requirements. The SRAM view asks for 50 ps of hold at every corner, and that
figure comes from its typical-only view, so the top's count is an estimate.

2.2 Staging memory
------------------

Each channel has three ``fakeregfile_128x64`` two-port SRAMs behind the
wrapper ``wds_stage_ram``, with the read and write ports both on the core
clock. A 160-bit beat is spread over the three SRAMs as follows.

=====  ======  ================================================================
SRAM   Bits    Contents
=====  ======  ================================================================
0      63:0    data[63:0], first half beat
1      63:0    data[127:64], second half beat
2      15:0    check bits, 8 per half beat
2      31:16   routing tag (tag, pseudo-channel, stack ID, beat, channel)
2      63:32   not written, write mask low
=====  ======  ================================================================

The 128 rows of a channel hold 32 slots of four beats, and beat b of slot s
is stored in row ``s * 4 + b``. The stored routing tag of each beat read out
is compared with the key of the burst being released, and a mismatch counts
in ``TAG_ERROR``. The SRAM has only a typical timing view. Its timing is
derated by 10%, and every figure below that rests on it is marked as an
estimate.

3 Pipeline
==========

3.1 Beat
--------

The lane capture registers sample the pins on the lane clock and write the
elastic buffer. The core side reads a beat once the synchronized write
pointer shows it, encodes it in one stage and writes it to the lane queue.
The lane queue requests the crossbar output named by its head burst only when
all four beats are present, and streams them on consecutive cycles once
granted, so a granted burst always completes. The crossbar output register
above each partition writes the beat into the channel's SRAMs, and after the
last beat the top reports the slot and key to the channel's release unit.

The stages after the grant are listed below, with the grant at core edge g.
The path from the lane pins to the grant takes a varying time, because it
crosses clocks and waits for the whole burst. Without contention the credit
pulse leaves 13 or 14 core cycles after the lane edge that samples the first
beat.

=====================  ==================  ==============================================
Stage                  Edge                Action
=====================  ==================  ==============================================
grant                  g                   Output takes the lane and the offered slot
crossbar beat          g+1 to g+4          Lane queue drives beats 0 to 3 on ``xbs_beat``
output register        g+2 to g+5          Beat loaded above the channel
SRAM write             g+3 to g+6          Row ``slot * 4 + beat`` written
credit                 g+4                 Credit of the burst is due
report                 g+6                 Slot and key reported to the release unit
=====================  ==================  ==============================================

3.2 Command
-----------

The command port registers the notice at the east edge and passes it to the
partition's input register one cycle later. The outstanding-write table
matches the key, and the schedule places the burst on its pseudo-channel's
timing wheel at ``c + WL``. A command that finds no burst waits in its wheel
position and is compared with every written-burst report until its deadline.
Only then is it a miss. The read sequencer reads the four beats two cycles
apart, on even cycles for pseudo-channel 0 and odd cycles for pseudo-channel
1, and the write port sends each beat as two half beats through a one-beat
holding register.

The stages of a command sampled at edge c are these.

=====================  ==================  ==============================================
Stage                  Edge                Action
=====================  ==================  ==============================================
command port           c                   Notice registered at the east edge
partition input        c+1                 Notice registered in the partition
lookup                 c+1 to c+2          Table search and comparison with the report
deadline               c+WL-1              Latest report that a waiting command can take
staging reads          up to c+WL+8        Four reads, two cycles apart
first half beat        c+WL+5              On the pins, eight half beats to c+WL+12
=====================  ==================  ==============================================

With these stages the release latency D is 5 cycles with no cycle spare, and
the write latency of a stack must be at least 2.

4 Clocks, modes and resets
==========================

4.1 Clocks
----------

The clocks and their SDC names are given below. The names are used by the
constraints and the locked limits.

=============  ===========================  ==========================  =======  ======================
Clock          SDC name                     Source                      Period   Insertion, skew
=============  ===========================  ==========================  =======  ======================
core           core_clk                     core_clk, base-die PLL      941 ps   595 ps or less, 100 ps
lane rx        lane_clk0 to lane_clk7       lane_clk[i], host lane      941 ps   350 ps, 80 ps
write strobe   wp_strobe0 to wp_strobe15    wp_strobe[k], from core     941 ps   spread of 73 pins 60 ps
ring           ring_clk                     ring_clk                    10 ns
scan           scan_clk                     every clock port            10 ns    shift only
=============  ===========================  ==========================  =======  ======================

The core insertion and skew hold through the hierarchy, from the top pin to
the registers inside the partitions. In the partition the lane clock is named
``lane_clk``. Each write strobe is a generated clock on its output port,
inverted from core_clk, and the data of that port are timed against it at the
pin.

4.2 Modes and relations
-----------------------

The block has two modes. In ``func`` the pins ``scan_mode`` and ``scan_en``
are held at 0 by case analysis. Core, the eight lane clocks and the ring
clock are then mutually asynchronous, and each strobe is synchronous to core.
In ``shift`` both pins are held at 1, one clock ``scan_clk`` is created on
every clock port, and only shift paths are timed. There is no clock
multiplexer in the design.

The crossings between the asynchronous clocks use the schemes below. Each
crossing path is bounded to one core period (941 ps).

=======================  ===================================================================
Crossing                 Scheme
=======================  ===================================================================
lane to core             Elastic buffer of 8 entries. The Gray write pointer passes through
                         ``wds_sync``, and an entry is read only once that pointer shows it.
core to lane             Gray read pointer of the elastic buffer through ``wds_sync``
ring to core and back    Request and acknowledge handshake through ``wds_sync``, with the
                         address and data held stable while the request is high
reset pins               ``wds_reset_sync`` per domain and level
=======================  ===================================================================

4.3 Resets
----------

Each domain has its own active-low reset pin (``core_rst_n``,
``lane_rst_n[i]``, ``ring_rst_n``), which enters a reset synchronizer
``wds_reset_sync`` of that domain at each level. The pin clears the
synchronizer's first stages asynchronously, and two plain flops follow them,
so the logic sees both the assertion and the release on edges of its own
clock. This keeps a lane reset from arriving in the middle of a cycle of
running core logic. All other flops have synchronous active-high reset from a
synchronizer output, because no ASAP7 scan flop has an asynchronous reset.
While ``scan_mode`` is high the synchronizers are bypassed.

The effect of each reset alone is summarized below. The behaviour at the
ports and the minimum widths are given in the Interface Specification,
section 7.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - Cleared
     - Kept
   * - core_rst_n
     - Core side of every elastic buffer, lane queues, credit return,
       slot pools, tables, schedules, read sequencers, crossbar, staging
       registers, write ports and command port. WL0 to WL3 return to 8 and
       the counters to 0. Every lane's capture side is held in reset and
       every lane goes down.
     - Pass-through stages and the ring frame logic
   * - lane_rst_n[i]
     - Both sides of lane i's elastic buffer and its lane queue, after any
       granted burst has finished streaming and the credits due have been
       sent. Lane i goes down.
     - Release of channel i, the other lanes, crossbar and staging
   * - ring_rst_n
     - Frame logic of every ring node
     - Write latencies and counters, which are in the core domain

The two sides of each elastic buffer leave reset together. The core side is
held while the core reset or the lane's reset is asserted, each brought
across by a synchronizer, and the lane side clears its write pointer only
while the core side is held. Neither Gray pointer therefore moves by more
than one code while the other side runs. The write latencies and status
counters exist once, in the core domain, and the ring reaches them through
the handshake, so a reset of one domain cannot leave two copies that
disagree. The pass-through stages have no reset, to avoid losing the
neighbouring read path's returns during a core reset.

5 Flow control and rates
========================

5.1 Lanes and credits
---------------------

A lane accepts one burst every four cycles, which is 17 GB/s at 1.0625 GHz.
Credits are counted per burst, and a lane returns 5 after training, for two
bursts of elastic-buffer entries and three of lane-queue entries. The credit
loop takes 13 or 14 cycles without contention and 5 credits cover 20 cycles,
so the host has about 6 cycles to reuse a credit at full rate.

The crossbar grants whole bursts, and arbitration for a lane's next burst
overlaps the beats of the current one. A lane that always wins its output
therefore sustains one burst per four cycles. A pseudo-channel port drains a
burst in 8 cycles, so a channel keeps up only when its bursts are spread over
both ports. Because each lane queues in order, uniform random destinations
saturate near 60% of the lane rate by head-of-line blocking. The throughput
workload is a permutation of lanes onto channels with bursts spread over both
pseudo-channels, where full rate is 2,000 bursts per 1,000 cycles for the
block.

The lag L of a command is counted from the edge at which its burst's credit
pulse starts to the edge at which the command is sampled. Counted from the
lane edge that samples the first beat, the lag is 13 or 14 cycles longer.

5.2 Staging slots
-----------------

A channel at full rate takes a slot every four cycles and has 32 slots, so a
slot must be offered again within 32 x 4 = 128 cycles of its grant. The
events that bound the slot are these, with the grant at edge g and the
command at c = g + 4 + L.

=====================================  =============================
Event                                  Edge
=====================================  =============================
grant, slot taken                      g
credit pulse starts                    g + 4
command sampled                        g + 4 + L
last staging read issued, at latest    c + WL + 8 = g + L + WL + 12
slot free                              g + L + WL + 13
slot offered again                     g + L + WL + 14
=====================================  =============================

Full rate therefore needs L + WL + 14 <= 128. The longest lag for some write
latencies is given below.

=====  ============
WL     Longest L
=====  ============
2      112
8      106
16     98
31     83
=====  ============

5.3 Table entries
-----------------

An entry is reserved at the grant and freed when the command takes the burst
in the lookup cycle, at g + L + 6, and is offered again at g + L + 7. With E
entries and a grant every four cycles, full rate needs L + 7 <= 4 x E. The
table is built with E = ``OUTSTANDING`` + 2 entries, because a table of
``OUTSTANDING`` entries would give L <= 4 x 24 - 7 = 89 at a depth of 24,
short of the 96 cycles the requirements ask for. The entry bound for each
depth in the accepted range is listed below.

============  =======  =================  =========
OUTSTANDING   E        4 x E - 7          Longest L
============  =======  =================  =========
24            26       104 - 7            97
28            30       120 - 7            113
32            34       136 - 7            129
============  =======  =================  =========

At a depth of 24 the entries bind up to WL = 17 and the slots above it, and
lag 96 holds full rate for WL up to 18. At a depth of 32 the slots bind at
every write latency.

5.4 Rate beyond the bounds
--------------------------

Beyond the bounds a channel runs at the smaller of 128 / (L + WL + 14) and
4 x E / (L + 7) of full rate. The requirements ask for full rate at lags up
to 128 cycles with 32 outstanding bursts. The staging size is fixed at three
128x64 SRAMs per channel, and even the smallest write latency of 2 allows
only L = 112. At L = 128 and WL = 8 the slots are held 150 cycles and the
channel runs at 128 / 150 of full rate, about 85%. This shortfall is open
against the requirement, and the testbench measures the rate at a lag of 128.

6 Floorplan
===========

6.1 Outline
-----------

The floorplan follows the data flow from south to north. Lane pins enter the
partitions at the south edge, the crossbar band lies above the partitions,
the SRAMs above the band, and the write ports at the north edge. The outline
is fixed at RTL freeze from the partition's measured size.

The width comes from the partition row:

- eight partitions of 40 um, 8 x 40 = 320 um
- seven channels of 12 um between them, 84 um
- 6 um at each end, 12 um

This gives 416 um, and a ratio of 1.6:1 gives 416 / 1.6 = 260 um of height.
From the south edge the height is taken up as follows:

- 4 um of rows for the top's port buffers
- 119 um of partitions
- 70 um of crossbar band
- 33.6 um of SRAMs

These sum to 226.6 um and leave 33.4 um at the north edge for the write-port
clusters and the first pass-through stage. A partition of 40 x 119 um is
4,760 um2, and at 58% utilization it holds 2,760 um2 of cells, about
0.14 um2 per cell for 20,000 cells.

6.2 Placement
-------------

The placement of each part is given below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Placement
   * - Partitions
     - In a row 4 um above the south edge, 12 um channels between them and
       6 um at each end. Lane pins on the south edge, pins toward the top on
       the north edge. The ring enters on the west edge and leaves on the
       east edge.
   * - Crossbar band
     - Directly above the partitions, about 70 um tall, carrying 1,280
       horizontal bus wires on M4 and M6
   * - Staging
     - Three SRAMs side by side above each partition, in R0 or MY only,
       because a 90 degree turn puts their gates across those of every
       other device. Each pin edge faces a gap of at least 4 um that opens
       into the crossbar band.
   * - Write ports
     - A cluster of the 73 output registers and the strobe cell of each
       port at the north edge above its channel, on one clock leaf
   * - Pass-through
     - Stage 1 along the north edge, stage 2 at the mouths of the channels
       between partitions, outputs down the channels on M5 and M7

The SRAM is 8.36 um wide and 33.6 um tall, with its signal pins on M4 along
one long edge. Three side by side take 3 x 8.36 = 25.1 um, and with a 4 um
gap for each pin edge 37.1 um, which fits in the 40 um above a partition. A
stacked column would be 113 um tall and push the die to about 1.3:1.

The crossbar band carries 8 x 160 = 1,280 wires. In 70 um it has about 1,460
horizontal M4 tracks (48 nm pitch) and 1,090 M6 tracks (64 nm pitch), so the
bus takes about half of them.

6.3 Pins
--------

The top's ports are placed by interface on the edges below. The widths and
bit positions are given in the Interface Specification, section 1.

=================  ======================================  ==================================
Interface          Edge                                    Ports
=================  ======================================  ==================================
Core clock, reset  west                                    core_clk, core_rst_n
Host lanes         south, under each partition             lane_clk, lane_rst_n, lane_valid,
                                                           lane_header, lane_data
Lane credits       south                                   lane_credit
Pass-through in    north                                   rdret_in
Pass-through out   south, in the channels                  rdret_out
Command notices    east                                    cmd_valid, cmd_tag, cmd_pc, cmd_sid
Write ports        north, above each channel               wp_data, wp_check, wp_valid,
                                                           wp_strobe
Register ring      west                                    ring_clk, ring_rst_n, ring_in_*,
                                                           ring_out_*
Scan               west                                    scan_mode, scan_en, scan_in,
                                                           scan_out
=================  ======================================  ==================================

7 Layers and power
==================

The routing and supply layers of each level are these.

===============  ==============  ====================  ===========================
Level            Signal layers   Supply grid           Supply pins or feed
===============  ==============  ====================  ===========================
wds_chan         M2 to M6        M1, M2, M5, M6        pins on M6
sheepshead_wds   M2 to M7        M8, M9, M7 straps     feed points on M9
===============  ==============  ====================  ===========================

The top's M7 straps join the partitions' M6 supply pins. The SRAM supply pins
are horizontal M4 stripes across each macro, and the top's grid must reach
them as well as the top's own standard-cell rows.

The static drops of the two levels add, so the limit of 3% per rail is split
into 1% inside the partition, measured from its M6 pins, and 2% at the top,
from the feed points to the partition pins and SRAM pins. On a 0.7 V rail
these are 7 mV and 14 mV. The top's supply is fed at points on M9 at a 50 um
pitch for each rail, standing for the base die's power bumps, rather than over
the whole strap length. On the 416 x 260 um die this gives about 40 points
per rail.

The top run loads the grid with each partition's power from the workload at
its supply pins, and adds 3 mW for each SRAM, 72 mW for the 24. The SRAM
figures rest on the macro's typical-only view and are estimates.

8 Scan and clock gating
=======================

Every register is a scan flop except the first stages of the reset and
clock-domain synchronizers. Flops are swapped to ``SDFH`` cells and stitched
by location in flow hooks, because ``scan_replace`` fails on ASAP7. A chain
stays within one clock domain and one level, so no lockup latch is needed,
and the top's chain ports pass the partitions' chains through. The chains
are listed in the Interface Specification, section 1.2.

Register banks with an enable are clock-gated: buffer, queue, table and
wheel entries, and the crossbar and write-port registers. The gate is the
wrapper ``wds_clock_gate`` around ``ICGx1``, whose test enable is
``scan_en``. Synchronizers use the wrapper ``wds_sync``.

9 Write-port timing
===================

The TSV write driver needs data, check and valid stable from 350 ps before
to 300 ps after each rising strobe edge at the pins. In the SDC this is an
output delay of 350 ps maximum and -300 ps minimum against the port's strobe
clock at the pin. The strobe is the core clock inverted at the port, so its
rising edge comes half a period after the edge that launches the data. The
figures below are estimates for SS before layout.

===========================================  ==========
Item                                         ps
===========================================  ==========
period                                       941
driver window, setup and hold                350 + 300
margin in the period                         291
arrival spread of the 73 pins                60
uncertainty, setup and hold                  30 + 8
OCV at 5%, setup and hold                    11 + 11
left for placing the strobe edge             171
===========================================  ==========

Taken from the port's clock leaf, the earliest data pin switches about 90 ps
after the launching edge and the latest 60 ps later. The inverter puts the
strobe edge at 470.5 + 18 = 488.5 ps. With x ps of delay cells after the
inverter, the two checks are these:

- setup at the latest pin, 488.5 + x - 150 - 350 - 30 - 11 >= 0, so x >= 53
- hold at the earliest pin, 90 + 941 - 488.5 - x - 300 - 8 - 11 >= 0, so
  x <= 223

Without delay cells the latest pin fails setup by 52 ps at SS and by about
10 ps at FF. About 100 ps of delay cells at SS is planned, and the same cells
give about 50 ps at FF. This leaves about 47 ps of setup and 123 ps of hold
margin at SS, and about 40 ps of setup margin at FF. The middle of the SS
range is near 138 ps, so the number of delay cells in each strobe path is
tuned from the window-and-spread report of the routed top. The strobe cell
sits in the port's cluster on the same clock leaf as its 73 registers, and
each path is balanced by hand against them.
