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
Cells                  about 170,000 (8 x 17,504 + 29,045), 24 SRAMs, section 2.2
Outline                416 x 260 um (1.6:1), 108,160 um2, fixed at RTL freeze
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

The units and their planned sizes are these. Cell counts are estimates.

==============  ================  ==========  =========================================================  ======
Level           Unit              Clock       Function                                                   Cells
==============  ================  ==========  =========================================================  ======
wds_chan        lane capture      lane        Input registers at the lane pins                              600
wds_chan        elastic buffer    lane, core  8 entries of 142 bits, Gray pointers, training alignment    3,500
wds_chan        encode and steer  core        Two (72,64) encoders, header decode, routing tag            2,000
wds_chan        lane queue        core        12 beats (three bursts) of 160 bits, whole-burst request    5,000
wds_chan        credit return     core        Burst credits, 5 after training, link-down level              100
wds_chan        release           core        Slot pool, 34-entry table, two schedules of 5, reads        6,000
wds_chan        ring node         ring, core  Frame handling, handshake to the core-domain registers        800
sheepshead_wds  command port      core        East port registers, one stage to each partition              400
sheepshead_wds  crossbar          core        Burst-granular 8x8 of 160 bits, round-robin per output      9,000
sheepshead_wds  staging           core        3 SRAMs per channel, write and read address registers       1,500
sheepshead_wds  write ports       core        Half-beat select, 73 output registers, delayed strobe       3,500
sheepshead_wds  pass-through      core        Two register stages of 257 bits                               600
sheepshead_wds  ring node         ring, core  Block identity and crossbar grant count                       300
==============  ================  ==========  =========================================================  ======

The partition's units were planned at 18,000 logic cells, to become about
20,000 placed cells with scan, hold and clock-tree buffers. The result of
the partition's trial synthesis is given with the table depth that it set
(section 5.3). The top's units
add up to 15,300 logic cells. Hold buffers on its 1,664 timed SRAM inputs,
scan-shift hold buffers and 1,300 to 2,600 repeaters on the crossbar wires
bring the top to 20,000 to 24,500 placed cells, against 18,000 in the
requirements. The SRAM view asks for 50 ps of hold at every corner, and that
figure comes from its typical-only view, so the top's count is an estimate.

2.2 Sizes as counted
--------------------

The cells of each level were counted in the runs below, without taps and
fill. The partition is counted with ``OUTSTANDING`` = 32 (a table of 34
entries).

==============  ===========  ===============  ===========  ============================
Level           Synthesized  After placement  Routed       Runs
==============  ===========  ===============  ===========  ============================
wds_chan        15,409       15,241           17,504       chan_route_2
sheepshead_wds  23,213       29,045           38,292       top_place_1, top_eco_1
==============  ===========  ===============  ===========  ============================

The partition is under its estimate with the sizing parameter at its top
value, so the planned size is corrected, not padded. The top is about 4,500
cells over its placed estimate, mostly port buffers and the output
inverters of the scan flops. Counted with the routed partition and the
placed top, as the estimates are, the block holds 8 x 17,504 + 29,045 =
169,077 cells, about 170,000 against the 178,000 of the requirements.
The routed block of run top_eco_1 holds 8 x 17,504 + 38,292 = 178,324
cells. Its top was repaired from that of run top_route_2, which held 29,618
cells after placement, so the top's clock tree, hold buffers and post-route
repair added about 8,700 cells.

2.3 Staging memory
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
pulse starts at the 14th rising core edge after the lane edge that samples
the first beat, 13 to 15 cycles later depending on the phase of the two
clocks and on the synchronizer (Interface Specification, section 3.2).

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

The output register's clock gate opens on the channel's own receiving
register, from the cycle after the grant to the last beat, and not on each
beat's valid bit, which comes from a partition across the die. Between beats
the register loads a value that nothing reads: the SRAM write and the report
take it only in the cycle after a beat.

3.2 Command
-----------

The command port registers the notice at the east edge and passes it to the
partition's input register one cycle later. In the next cycle the command
is checked against the schedule of its pseudo-channel and dropped if its due
time ``T = c + WL`` is within 7 cycles of a held schedule entry. Otherwise
the table is searched for a live burst of its key. The partition registers
every report at its edge before matching, so a report whose top register
loaded at edge c meets this lookup. It is compared with the command as well,
because that burst is not yet in the table, and it goes to the command when
the table has no live burst of the key. The schedule entry is then written with the slot of the
burst found, or as a waiting entry.

Any other report goes first to a waiting entry of its key, provided the
top's report register loads by edge ``T - 2`` of that entry. With none, it
replaces a live burst of its key in the table, and with none of those it
takes a new table entry. A waiting entry that has no burst by T-2 is a
miss. It is cleared at the edge of its first read, T+1 or T+2, and blocks
its port until then.

The read sequencer of each pseudo-channel issues the first read at T+1 or
T+2, on even cycles for pseudo-channel 0 and odd cycles for pseudo-channel
1, and the other three reads two cycles apart. The slot is freed at a+7,
with a the edge of the first read. The write port sends each beat as two
half beats through a one-beat holding register.

The stages of a command sampled at edge c are these.

=====================  ==================  ==============================================
Stage                  Edge                Action
=====================  ==================  ==============================================
command port           c                   Notice registered at the east edge
partition input        c+1                 Notice registered in the partition
lookup                 c+1 to c+2          Overlap check, table search, report bypass
schedule entry         c+2                 Written matched or waiting
deadline               T-2                 Latest top report register load a waiting
                                           entry can take
first staging read     a = T+1 or T+2      By the parity of the pseudo-channel
last staging read      a+6                 At T+8 at the latest
slot free              a+7                 Slot returned to the pool
first half beat        T+5                 On the pins, eight half beats to T+12
=====================  ==================  ==============================================

With these stages the release latency D is 5 cycles with no cycle spare, and
the write latency of a stack must be at least 2.

3.3 Schedule depth
------------------

Each pseudo-channel's schedule has five entries. An entry is written at
edge t = c+2 with T at most t+29, because WL is at most 31, and it is
cleared by edge T+8. The entries held when it is written therefore have due
times between t-8 and t+29. The overlap drop keeps every two of them at
least 8 cycles apart, so at most five due times fit in those 38 cycles and
the schedule never fills.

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
core to lane             Registered Gray read pointer of the elastic buffer through
                         ``wds_sync``. The lane side uses it only to hold back a training
                         beat while an earlier one is unread.
core to lane and back    Hold request of the elastic buffer through ``wds_sync``, and its
                         acknowledge once the write pointer is clear
ring to core and back    Request and acknowledge handshake through ``wds_sync``, with the
                         address and data held stable while the request is high
core reset to ring       Core reset level through ``wds_sync`` in each ring node, and the
                         ring's copy back to the core domain through a second ``wds_sync``
reset pins               ``wds_reset_sync`` per domain and level
=======================  ===================================================================

4.3 Resets
----------

Each domain has its own active-low reset pin (``core_rst_n``,
``lane_rst_n[i]``, ``ring_rst_n``), which enters a reset synchronizer
``wds_reset_sync`` of that domain at each level. The pin clears the
synchronizer's first two stages asynchronously, and two plain flops follow
them, so the logic sees both the assertion and the release on edges of its
own clock. This keeps a lane reset from arriving in the middle of a cycle of
running core logic. The output asserts at the second and releases at the
fourth rising edge after the pin changes, and the first command or ring
byte is taken at the fifth. All other flops but the two stages of each
``wds_sync`` have synchronous active-high reset from a synchronizer output,
because no ASAP7 scan flop has an asynchronous reset. The ``wds_sync``
stages have no reset and follow their input in every reset. While ``scan_mode`` is high the synchronizers are
bypassed.

The core and lane resets each reach the other side of the elastic buffer
through a synchronizer. Their minimum widths therefore count cycles of both
the core clock and the lane clock, as given with the first transfer accepted
after each reset in the Interface Specification, section 7.

The effect of each reset alone is summarized below.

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
       every lane goes down. Every staged burst is lost, also one whose
       credit the host has received, and its command counts as a miss.
     - Pass-through stages and the ring frame logic
   * - lane_rst_n[i]
     - Both sides of lane i's elastic buffer and its lane queue, after any
       granted burst has finished streaming and the credits due have been
       sent. Lane i goes down. Beats buffered at the reset are discarded,
       so only a training beat accepted after it raises the lane again.
     - Release of channel i, the other lanes, crossbar and staging
   * - ring_rst_n
     - Frame logic of every ring node. A request in progress gets no
       response.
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

4.4 Register ring
-----------------

Each ring node passes bytes on one ring cycle later and takes a request
whose hop count is 0. It holds the address and data in ring-domain
registers and raises a request level, which reaches the core domain through
``wds_sync``. The core side performs the access in the first cycle that it
sees the request and raises the acknowledge, which crosses back. The node
then sends the response. A request that arrives while the node's copy of the
core reset is asserted, or that is still pending when it asserts, gets
status 01 and no access. The node's copy is the core domain's reset through
a two-flop synchronizer on ``ring_clk``. It asserts and releases at the
second or third rising ring edge after the core domain's reset changes, so
it can rise after a short core reset has ended.

For that reason the copy also returns to the core domain through
``wds_sync``. After a core reset the core side takes a request only once
it has seen the returned copy high after the reset ended and then low, and
only after it has seen the request low since the returned copy fell. This
relies on the minimum core reset of 16 core cycles (15.06 ns) being longer
than one ring period and three core cycles (12.82 ns), so that the ring
always sees a core reset. An access done just before a core reset and
answered 01 is undone by the reset, because every register on the ring
returns to its reset value.

A ring reset clears the frame logic but not the core side of the handshake.
A write whose request has already crossed can therefore be performed while
its response is lost, and the master cannot tell whether it took effect.
After a ring reset the node raises a new request only once the acknowledge
of the previous one has fallen. Frames, status codes, access codes and
registers are given in the Interface Specification, section 6.

4.5 Core clock distribution
---------------------------

The core clock enters at the west edge. Inside each partition its tree is
built with the partition, and the partition's Liberty view gives its
insertion (206 to 268 ps at SS). At the top the tree builder builds a tree
for the top's own registers and clock gates only. The partition clock pins,
the SRAM clock pins and the strobe inverters are held off it, and a flow
hook balances the finished tree at SS in the steps below.

1. Five in six of the top's registers sit behind a clock gate, and a gated
   register lands 90 to 160 ps after a free one. The free leaves are
   therefore delayed with delay cells ahead of their leaf buffers, up to the
   mean arrival of the gated registers. A clock gate on a free leaf is first
   moved up to the leaf buffer's input net.
2. A gate whose registers land more than 25 ps before the gated mean gets a
   delay cell ahead of its clock pin. One whose registers land more than
   25 ps after it moves one level up the tree, unless its enable has less
   than 60 ps to spare.
3. The eight partition pins hang on one spine of three buffers above the
   partition row, fed from the tree net whose arrival puts the partitions'
   registers at the top registers' mean.
4. Each SRAM clock pin has its own buffer. The write clock lands 50 ps after
   the registers, for the hold of the write inputs, and the read clock
   10 ps before them. A slot is never read in the cycle in which it is
   written, so the two clocks of one SRAM need no common edge.
5. Each strobe inverter joins the tree net whose arrival matches the mean
   clock arrival of its port's data registers.

The lane clocks and the ring clock have trees of their own in each level.

After routing, the post-route repair moves the tree once more on the
extracted parasitics, since the routed top measured 169.9 ps of core skew
at SS (run top_route_2).

6. The spine loses its feed buffer, and its root buffer hangs on the
   feed's input net. The repair estimated the partition pins 58 ps earlier
   at SS, before the root's new input wire had parasitics. After routing
   they came 11 ps earlier.
7. Every top leaf whose registers land more than 92 ps before the latest
   register of the hierarchy gets one clock buffer stage ahead of its
   loads, round by round, unless its latest register would pass the
   window. The write ports' output registers keep their leaves, since each
   strobe is balanced against them.
8. Each group of ring-clock pins in a 40 um tile more than 25 um from its
   driver gets its own buffer, for the 60 ps clock slew limit.

4.6 Clock trees as built
------------------------

After routing, six repair rounds move the clock trees on the extracted
wires, each on the final wires of the one before. Steps 6 to 8 above are
the first round's. The later rounds add the steps below.

- Round 2 moves the partitions' clock branch again, lifts top registers
  that land ahead of the window (the span below the latest register of
  the hierarchy in which every core clock pin is to land: 92 ps in round
  1, 90 ps in round 2), splits clock leaves whose far pins see slow edges,
  and lifts a write port whose output registers come ahead of the window
  as a whole: its clock gate, valid register and strobe inverter take the
  same stages, so that the strobe keeps its place against the data.
- Round 3 takes the window to 93 ps, moves late leaf buffers one level up
  the tree, splits clock leaves whose slew passes 62 ps at SS and buffers
  their far groups halfway, gives long clock wires a repeater halfway, and
  gives an SRAM whose clock pins come ahead of the window a buffer stage
  on both.
- Round 4 takes back the stages that round 2 put ahead of valid registers
  already later than their port's data, lifts each early SRAM clock pin
  on its own, and takes the window to 90 ps.
- Round 5 puts every SRAM lift stage beside the driver of the SRAM's clock
  wire rather than at the pin, since at the pin a stage split the long
  wire and brought the pin earlier, and moves each write port's valid
  register that trails its data by more than 20 ps to a leaf within 40 um
  that comes with its data.
- Round 6 repeats round 5 on round 5's wires, so an SRAM clock pin that
  still comes ahead of the window takes a further stage beside its driver.
  It adds two steps: each port register that comes more than 35 ps after
  the port registers' mean arrival moves to an earlier leaf, and each ring
  output with less than 15 ps of hold against the ring clock's mean
  arrival gets a delay cell, which moves no clock.

``make check-clock-tree`` on the sign-off extraction of the final top (run
mend_1, round 6) gives the arrivals below, in ps from the clock pin to the
register clock pins.

==========================  ===========================  ===========================
Clock, registers            SS                           FF
==========================  ===========================  ===========================
core_clk, SRAMs             425.7 to 469.7               274.6 to 316.0
core_clk, top               425.4 to 502.0               259.2 to 315.0
core_clk, partitions        443.8 to 523.3               281.8 to 342.7
core_clk, whole hierarchy   skew 97.9                    skew 83.6
lane_clk0 to lane_clk7      178.9 to 191.2, skew 12.2    99.5 to 114.5, skew 15.0
==========================  ===========================  ===========================

The core insertion meets 595 ps and the skew 100 ps at both corners. At SS
the earliest clock pin is a top register's, 0.3 ps ahead of the earliest
SRAM clock pin, and the latest a register of ``u_chan7``. Every core and
ring clock pin is within the 60 ps slew limit at TT (worst 50.1 ps,
sign-off's clocks check). The strobes as built are given in section 9.2.

5 Flow control and rates
========================

5.1 Lanes and credits
---------------------

A lane accepts one burst every four cycles, which is 17 GB/s at 1.0625 GHz.
Credits are counted per burst, and a lane returns 5 after training. Their
20 beats fit 12 in the lane queue, 1 in the encode stage and 7 in the
elastic buffer, because the encode stage takes a beat whenever it is empty,
also while the lane queue is full. A training beat is dropped when it is
read and never enters the encode stage. The buffer's eighth entry holds at
most one training beat (Interface Specification, section 3.2). The credit
loop takes 13 to 15 cycles without contention and 5 credits cover 20 cycles,
so the host has about 6 cycles to reuse a credit at full rate.

The host sends training beats until the first credit returns, and some of
them reach the lane after it is up. Training beats that trail the first
credit are therefore discarded silently, and only a training beat after a
data beat counts in ``TRAIN_ERROR``.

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
lane edge that samples the first beat, the lag is 13 to 15 cycles longer.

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
slot granted again, at the earliest    g + L + WL + 15
=====================================  =============================

Full rate therefore needs L + WL + 15 <= 128. The longest lag for some write
latencies is given below.

=====  ============
WL     Longest L
=====  ============
2      111
8      105
16     97
31     82
=====  ============

5.3 Table entries
-----------------

An entry is reserved at the grant and freed in the lookup cycle of its
command, at edge g + L + 6. The offer that counts it as free appears two
cycles later, at g + L + 8. With E entries and a grant every four cycles,
full rate therefore needs L + 8 <= 4 x E.

The depth ``OUTSTANDING`` was chosen at trial synthesis within the accepted
range of 24 to 32. The partition synthesized at 16,011 cells, 7,621 of them
in the release unit, which is well below the 20,000 placed cells planned.
The largest depth was therefore taken, because it comes nearest that figure.
``OUTSTANDING`` is 32, and the table has ``OUTSTANDING`` + 2 = 34 entries.

The two extra entries were set for the smallest depth. The requirements ask for
full rate at a lag of 96 with a depth of 24, and a table of 24 entries gives
only L <= 4 x 24 - 8 = 88. The entries that each end of the range needs for
its lag are listed below.

=============  ============  ====================
OUTSTANDING    Lag L         Entries (L + 8) / 4
=============  ============  ====================
24             96            26
32             128           34
=============  ============  ====================

At the chosen depth the entry bound no longer matters. Every held entry also
holds a slot, so no more than 32 of the 34 entries are ever held, the entry
count never stops a grant, and the staging bound L + WL + 15 <= 128 of
section 5.2 is the one that binds.

5.4 Rate beyond the bounds
--------------------------

Beyond the staging bound a channel runs at about 128 / (L + WL + 15) of full
rate. The requirements ask for full rate at lags up to 128 cycles with 32
outstanding bursts. The staging size is fixed at three 128x64 SRAMs per
channel, and even the smallest write latency of 2 allows only L = 111. At
L = 128 and WL = 8 a slot comes back after 151 cycles and the channel runs at
128 / 151 of full rate, about 85%. The testbench measures 1693 bursts per
1000 cycles over eight channels at this lag, 84.7% of full rate. This shortfall is open against the
requirement, and the testbench measures the rate at a lag of 128.

6 Floorplan
===========

6.1 Outline
-----------

The floorplan follows the data flow from south to north. Lane pins enter the
partitions at the south edge, the crossbar band lies above the partitions,
the SRAMs above the band, and the write ports at the north edge. The outline
is fixed at RTL freeze from the partition's measured size.

The partition measures 40 x 129.06 um (5,162.4 um2), sized by the flow for
58% start utilization (run chan_route_2). The width comes from
the partition row:

- eight partitions of 40 um, 8 x 40 = 320 um
- seven channels of 11.84 um between them, 82.88 um (12 um at most)
- 6.34 um at the west end and 6.78 um at the east end

This gives 416 um, and a ratio of 1.6:1 gives 416 / 1.6 = 260 um of height,
a die area of 108,160 um2. From the south edge the height is taken up as
follows:

- 4 um of rows for the top's port buffers
- 129.06 um of partitions
- 70 um of crossbar band
- 33.6 um of SRAMs

These sum to 236.7 um and leave 23.3 um at the north edge for the write-port
clusters and the first pass-through stage. The plan before layout assumed
a partition of 40 x 119 um, 4,760 um2, which at 58% utilization holds
2,760 um2 of cells, about 0.14 um2 per cell for 20,000 cells.

The outline of 416 x 260 um is fixed at RTL freeze. A goal of the top's
sign-off limits holds ``die_area_um2`` at exactly 108,160 um2. An area alone
would also pass a 520 x 208 um die, so the project's floorplan check holds
the width at 416 um and the height at 260 um.

The floorplan script places the macros on the routing grid of the top, so
the built positions differ slightly from the sums above. The routed top of
run top_eco_1 has them as follows, in um from the south-west corner.

==========================  ============================================
Item                        As built
==========================  ============================================
Partition row               x = 6.336 to 409.216 at a pitch of 51.84,
                            y = 4.032 to 133.092
Channels                    11.84 um, 6.336 um west and 6.784 um east
Crossbar band               y = 133.092 to 203.136, 70.044 um
SRAM row                    y = 203.136 to 236.736, R0, three above each
                            partition at a pitch of 17.28 um
North strip                 y = 236.736 to 260, 23.264 um
==========================  ============================================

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
sheepshead_wds   M2 to M7        M1, M2, M5 to M9      feed points on M9
===============  ==============  ====================  ===========================

The top's M7 straps join the partitions' M6 supply pins. M8 and M9 carry
only supply, with a strap of each rail every 5 um. The SRAM supply pins
are horizontal M4 stripes across each macro, and each SRAM has its own M5,
M6 and M7 straps up to M8, since the SRAMs are the densest load on the die.

The static drops of the two levels add, so the limit of 3% per rail is split
into 0.75% inside the partition, measured from its M6 pins, and 2.25% at the
top, from the feed points to the partition pins and SRAM pins. On a 0.7 V
rail these are 5.25 mV and 15.75 mV. The partition measured 0.32% on its
workload (run chan_route_2), which leaves the larger share to the top. The
sum of the two levels' drops on each rail is checked against 3% by the
project's own script.

The top's supply is fed at bumps at a 50 um pitch for each rail, rather
than over the whole strap length. On the 416 x 260 um die this gives 40
bumps per rail. Each bump stands for a 16 um pad and feeds the three M9
straps of its rail that lie under it. The bump positions are given in the
Sheepshead-WDS Integration Notes, section 3.2.

The drop is computed at the workload's power. Each partition is loaded at
its supply pins with the power of its own run. Each SRAM is loaded with its
Liberty's own power on the workload, about 5.85 mW (sign-off run of run
top_eco_1), and no power is added to it. The sign-off tool adds a set macro
power to the Liberty's, so the former setting of 3 mW per SRAM loaded each
one with about 8.85 mW. The Liberty's own figure is above the 3 mW per SRAM
of the requirements, so the check stays at least as strict without an
adder. That figure is almost all clock-pin energy. If the SRAM clocks are
ever gated below about half the cycles, the load falls under 3 mW and the
limits must take an adder again. The SRAM figures rest on the macro's
typical-only view and are estimates.

8 Scan and clock gating
=======================

Every register is a scan flop except the first stages of the reset and
clock-domain synchronizers. Flops are swapped to ``SDFH`` cells and stitched
by location in flow hooks, because ``scan_replace`` fails on ASAP7. A chain
stays within one clock domain and one level, so no lockup latch is needed,
and the top's chain ports pass the partitions' chains through. The chains
are listed in the Interface Specification, section 1.2.

Register banks with an enable are clock-gated: buffer, queue, table and
schedule entries, and the crossbar and write-port registers. The gate is the
wrapper ``wds_clock_gate`` around ``ICGx1``, whose test enable is
``scan_en``. Synchronizers use the wrapper ``wds_sync``.

9 Write-port timing
===================

9.1 Window
----------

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
sits in the port's cluster, and its inverter joins the tree net whose
arrival matches the mean clock arrival of the port's 73 registers
(section 4.5).

9.2 Spread
----------

The spread of a port is the latest minus the earliest arrival over all 73
data pins of the port, with rising and falling edges pooled, at each
corner. Each pin's own difference between its rising and its falling
arrival therefore counts in it, and the output stage must have balanced
edges. Data pins switch either way in any bit time, so the driver sees all
transitions together, as DDR's DQS-to-DQ skew is specified. A limit on
same-direction skew alone would pass a port whose rising edges arrive
within 20 ps and whose falling edges each come 55 ps later, while its pins
switch over 75 ps of the bit time.

The latest and the earliest arrival are taken within one delay analysis at
a time. The spread is measured once over the late arrivals against the
late strobe edge and once over the early arrivals against the early strobe
edge, and the port's spread is the larger of the two. The kit gives every
input pin its capacitance as a range, so the clock paths of the registers
and of the strobe differ by about 50 ps at SS between the two analyses even
without derate. That bound is shared by every pin and by the strobe, so it
is not a difference between pins, and the setup and hold margins of
section 9.1 keep it. The arrivals are taken with each corner's own delays
and no derate, because the budget of section 9.1 keeps OCV apart from the
spread.

As built, each strobe passes its inverter, an ``HB4xp67`` and an
``HB1xp67`` delay cell (99 ps at SS and 48 ps at FF together) and a
``BUFx4`` driver, and every data, check and valid pin has the balanced
output stage (``INVx2`` beside its register, ``BUFx4`` at the pin). ``make
check-port-window`` on the sign-off extraction of the final top (run
mend_1, repair round 6) gives the figures below over all 16 ports, the
strobe edge counted from the core edge that launches the data.

==============================  ======================  ======================
Item                            SS                      FF
==============================  ======================  ======================
Strobe edge                     1,043.5 to 1,088.9 ps   808.1 to 848.8 ps
Setup margin, worst pin         66.9 ps (port 7)        72.7 ps (port 8)
Hold margin, worst pin          26.6 ps (port 8)        85.4 ps (port 12)
Spread                          12.9 to 21.8 ps         5.8 to 15.5 ps
Rise to fall, worst pin         1.1 to 4.5 ps           0.6 to 0.8 ps
==============================  ======================  ======================

The window and the spread hold at both corners. Port 8 has the widest
spread at SS (21.8 ps). Taken across the two analyses, the latest late
against the earliest early arrival would give 61.2 to 71.4 ps at SS, of
which 48.7 to 55.4 ps is a single pin's own late-to-early difference,
the bound above that every pin shares with the strobe.

10 Protocol models
==================

The ordering rules of staging and release were model-checked with two rumur
models before the release RTL was written. ``make model`` runs them outside
CI. It compiles each verifier with ``-O2 -mcx16`` and fails a model that
reports an error or runs for more than 300 s. The last complete runs, each
on 4 threads, are listed below.

========================  ============================  ===========  ========
Model                     Source                        States       Time
========================  ============================  ===========  ========
Message model             ``model/wds_messages.m``      7,224,640    166 s
Release pipeline model    ``model/wds_release_pipe.m``  1,385,977    113 s
========================  ============================  ===========  ========

10.1 Message model
------------------

The message model follows one channel with 2 lanes, 2 slots, 2 table
entries and 2 keys. Its messages are host credits, training and link-down,
a lane reset that drains the granted burst and the credits due, whole-burst
grants, the offer and take of a slot, entry reservations, the report, the
lookup, waiting commands, a miss at the deadline, replacement and stale
retirement. A message that a unit does not expect in its state, such as a
report without a reservation, is an error.

The model checks that a slot has one owner, that an entry is booked once,
that the host's credits stay within the lane queue, that no burst is
delivered twice, and that no command gets a burst of another key. A command
sent after its burst's credit must get exactly that burst. A key has at
most one live burst, and no command waits while its key has one. As
liveness, every slot and every credit comes back once the host stops.

Cycle timing, the deadline edge, the overlap drop, the read port, a second
channel, core reset and the counters are left out. A lane queue holds one
burst, so the host has one credit per lane instead of five, and only lane 0
is ever reset. A live burst can be retired as stale at any step unless a
command of its key is on its way or the host still means to send one. This
stands for a host that keeps its command lag within the retirement time.

10.2 Release pipeline model
---------------------------

The release pipeline model is a cycle model of one channel's release, in
which each step is one rising core edge. It contains the command input
register, the lookup with its same-cycle report bypass, the overlap drop,
and the report path to a waiting entry up to T-2, then to replacement, then
to a new entry. It also contains the deadline and miss, the read sequencer
(first read at T+1 or T+2 by parity, a beat every two cycles, slot freed at
a+7), the offer that holds until taken, entry reservations and the stale
ticks.

The expected burst of each command is computed from a separate statement of
the matching rules and compared with the pipeline's burst at the first read.
The model also checks that the channel's read port has one read per cycle,
that each port reads on its own parity, and that the table holds the live
burst of every key. As liveness, every slot comes back once commands and
grants stop.

The top's command port register is left out, because it only delays the
command. The model is cut to 3 keys, 3 slots, 2 table entries and 2
schedule entries per pseudo-channel. Two of the keys are on pseudo-channel
0 with WL 2 and 3, and one is on pseudo-channel 1 with WL 3. A live burst is retired after 2
age ticks instead of 3, and a tick can come at any edge and ages every entry
at once. Grants and reports can come closer together than four cycles.
Two waiting commands of one key never meet at a WL of 3 or less, so the
choice among several waiting commands is not explored.

10.3 Findings
-------------

The cases that the models found, or that had to be decided to write them,
are listed below with the section of the Interface Specification that now
states each rule. Each case is also a case of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 42 43 15

   * - Case
     - Rule
     - Section
   * - A training beat in flight across a lane reset could raise the lane
       before the host saw link-down.
     - Only a training beat accepted after the reset raises the lane.
       Beats buffered at the reset are discarded.
     - 3.2
   * - A key reused before the credit of its previous burst returned could
       have its new burst replaced by the older one.
     - The host reuses a key only after that credit.
     - 3.1
   * - A report in the lookup cycle of its command is not yet in the
       table.
     - The report is compared with the command in the lookup stage.
     - 5.3
   * - A report whose key has a waiting command.
     - The report goes to the waiting command before the table.
     - 5.2
   * - An offer that changes before it is taken.
     - The offer holds until taken, and ``stg_free`` is low in the cycle
       after a take.
     - 4.3
   * - Stale retirement in the cycle of a lookup or replacement.
     - The lookup or replacement wins.
     - 5.3

To show that the checks can fail, 16 of the rules were each broken on
purpose in a copy of a model, and every copy failed. For example, with the
report not compared with the lookup stage, the release pipeline model shows
in 6 steps a command that misses while its burst becomes live.

11 Testbench and mutants
========================

The sign-off mutant run on the top's testbench catches 29 of 30 mutants of
all kinds and 19 of 20 control mutants. The run ``lane_reset`` holds a
case for a lane reset that falls after a burst's grant, with an
out-of-range burst queued behind it. Only the granted burst is credited,
and the second burst is resent after training (Interface Specification,
sections 3.2 and 7).

Two mutants survive, and both are equivalent. Each holds the enable of one
release-table entry's clock gate at 1 (entry 22 of ``u_chan6`` and entry 12
of ``u_chan2``). The gate clocks the entry's ``key``, ``slot`` and ``age``.
``key`` and ``slot`` load only on a report written into the entry, which
also opens the true gate, so the extra clocks leave them unchanged. The
only extra load is ``age + 1`` on the entry's tick while the entry is not
valid. ``age`` is read only while the entry is valid, and the entry becomes
valid only on an allocation, which reloads ``age`` with a value that does
not depend on the old one. No output of the table can therefore differ. An
induction proof of a copy of the table against the mutant, with every input
free, holds this for entry 22 at depth 1 and 2 and for entry 12 at depth 1.
The proof was run outside the repository and is not part of CI.
