.. ============================================================================
.. interface.rst  Ports, registers and cycle behaviour
.. ============================================================================

==========================================
Sheepshead-WDS Interface Specification
==========================================

Sheepshead-WDS receives 64-byte write bursts on eight host lanes, stages them
per channel, and releases each burst on one of the channel's two
pseudo-channel write ports when the write command for it arrives. This
document gives what is seen at the ports and registers of the block
(``sheepshead_wds``) and of the channel partition (``wds_chan``), in enough
detail to verify from. Times are in core cycles (941 ps) unless stated.

A register "loads at edge n" means that its output changes just after rising
core edge n. A port "is sampled at edge n" means that its value in the cycle
before edge n is taken by the input register at edge n.

1 Top-level ports
=================

1.1 Port list
-------------

The ports of ``sheepshead_wds`` are listed below. Lane ``i`` occupies bits
``[32*i+31:32*i]`` of ``lane_header``, bits ``[128*i+127:128*i]`` of
``lane_data``, and bit ``i`` of the one-bit lane buses. Write port ``k``
occupies bits ``[64*k+63:64*k]`` of ``wp_data`` and ``[8*k+7:8*k]`` of
``wp_check``. Command channel ``j`` occupies bits ``[6*j+5:6*j]`` of
``cmd_tag`` and ``[2*j+1:2*j]`` of ``cmd_sid``.

=====================  =====  ======  ============  ==========================================
Port                   Dir    Width   Clock         Function
=====================  =====  ======  ============  ==========================================
core_clk               in     1                     Core clock, 941 ps
core_rst_n             in     1                     Core reset, active low
lane_clk               in     8                     Forwarded clock of each host lane,
                                                    within 300 ppm of core_clk
lane_rst_n             in     8                     Reset of each lane, active low
lane_valid             in     8       lane_clk[i]   Beat present on the lane
lane_header            in     256     lane_clk[i]   Beat header (section 3.1)
lane_data              in     1024    lane_clk[i]   Beat data
lane_credit            out    8       core_clk      Burst credit pulse, link-down level
rdret_in               in     257     core_clk      Pass-through bus in
rdret_out              out    257     core_clk      Pass-through bus out, two cycles later
cmd_valid              in     8       core_clk      Write-command notice for channel j
cmd_tag                in     48      core_clk      Burst tag
cmd_pc                 in     8       core_clk      Pseudo-channel
cmd_sid                in     16      core_clk      Stack ID
wp_data                out    1024    wp_strobe[k]  Half-beat data of write port k
wp_check               out    128     wp_strobe[k]  SEC-DED check bits of the half beat
wp_valid               out    16      wp_strobe[k]  Half beat present
wp_strobe              out    16                    Forwarded write strobe, inverted core clock
ring_clk               in     1                     Register ring clock, 100 MHz
ring_rst_n             in     1                     Ring reset, active low
ring_in_data           in     8       ring_clk      Ring byte in
ring_in_valid          in     1       ring_clk      Ring byte present
ring_out_data          out    8       ring_clk      Ring byte out
ring_out_valid         out    1       ring_clk      Ring byte present
scan_mode              in     1                     Scan test mode
scan_en                in     1                     Scan shift enable
scan_in                in     32      scan_clk      Scan chain inputs
scan_out               out    32      scan_clk      Scan chain outputs
=====================  =====  ======  ============  ==========================================

Write port ``k`` serves channel ``k/2`` and pseudo-channel ``k%2``.

1.2 Scan chains
---------------

Each chain holds the registers of one clock domain at one level. A chain
shifts while ``scan_en`` is high, at the scan clock. In functional mode
``scan_out`` follows the last register of its chain and must not be
sampled, and ``scan_in`` is not read.

==========  ===========================  ===============
Chain       Registers                    Shift clock pin
==========  ===========================  ===============
3*i         u_chan<i> core domain         core_clk
3*i+1       u_chan<i> lane domain         lane_clk[i]
3*i+2       u_chan<i> ring domain         ring_clk
24 to 30    top core domain               core_clk
31          top ring domain               ring_clk
==========  ===========================  ===============

2 Partition ports
=================

The partition ``wds_chan`` serves host lane ``i`` and channel ``i`` when
placed as ``u_chan<i>``. It has no parameter that differs between copies. Its
lane, ring, scan, clock and reset ports have the top-level names for a single
lane. The ports toward the top are these.

====================  =====  =====  ==========================================================
Port                  Dir    Width  Function
====================  =====  =====  ==========================================================
lane_credit           out    1      Credit pulse and link-down level of the lane
scan_in               in     3      Chains 0 core, 1 lane, 2 ring
scan_out              out    3      Chains 0 core, 1 lane, 2 ring
xbs_req               out    1      Head burst of the lane queue is complete and requests
xbs_dest              out    3      Channel that the head burst requests
xbs_grant             in     1      Crossbar grant, one cycle
xbs_beat_valid        out    1      Beat on xbs_beat
xbs_beat              out    160    Beat to the crossbar (section 3.3)
stg_free              out    1      A staging slot and a table entry are free
stg_free_slot         out    5      The slot offered
stg_take              in     1      The offered slot was taken by a grant, one cycle
stg_report            in     1      The last beat of a burst was written to staging
stg_report_slot       in     5      Slot of the reported burst
stg_report_key        in     9      Key of the reported burst {sid, pc, tag}
rel_valid             out    1      Staging read of one beat
rel_addr              out    7      Staging row, slot * 4 + beat
rel_port              out    1      Pseudo-channel port that takes the beat
rel_direct            out    1      First half beat goes to the pins straight from the SRAM
rel_key               out    9      Key expected in the stored routing tag
rel_mismatch          in     1      Stored routing tag differed from the expected one
cmd_valid             in     1      Command notice of this channel
cmd_tag               in     6
cmd_pc                in     1
cmd_sid               in     2
====================  =====  =====  ==========================================================

All ``xbs_``, ``stg_``, ``rel_`` and ``cmd_`` outputs of the partition are
driven by registers, and all such inputs come from registers in the top.

3 Host lanes
============

3.1 Beat and header
-------------------

A beat is present on lane ``i`` when ``lane_valid[i]`` is high at a rising
edge of ``lane_clk[i]``. The header fields are given below.

========  ===========  ===============================================================
Bits      Field        Meaning
========  ===========  ===============================================================
3:0       channel      Channel 0 to 7 of this block; 8 to 15 are out of range
4         pc           Pseudo-channel
6:5       sid          Stack ID
12:7      tag          Burst tag
27:13     reserved     Ignored
31:28     type         4'hF marks a training beat, every other value a data beat
========  ===========  ===============================================================

A burst is four data beats on consecutive lane cycles. The header of its first
beat routes the whole burst. The key of a burst is ``{sid, pc, tag}`` (9
bits). The host reuses a key only after the credit of the previous burst of
that key has returned and its command has been sent.

3.2 Training and credits
------------------------

A lane is down after its own reset or a core reset. While down, the lane
discards data beats and ``lane_credit`` is held high. The first training beat
accepted after the reset that reaches the core side of a down lane makes it
up, and the lane then returns 5 credits. Beats already in the elastic buffer
when the reset arrives are discarded, so a training beat sent before the reset
never raises the lane again. Training beats that follow until the first data beat are
discarded silently. A training beat after a data beat on a lane that is up is
discarded and counts in ``TRAIN_ERROR``, unless it finds no room in the
elastic buffer. It does not change the burst framing.

The elastic buffer holds one training beat at a time. After the first
training beat that follows a lane reset or a core reset, a training beat
sampled at the pins before the third lane edge after the core edge that
reads the last training beat written to the buffer (the fourth if a
synchronizer resolves late) finds no room. It is discarded at the lane and
does not count in ``TRAIN_ERROR``. The core side reads the beat at the head
of the buffer whenever its encode stage is empty or the lane queue takes
the encode stage's beat, and drops a training beat as it reads it. A
training beat in the elastic buffer when a lane or core reset asserts may or
may not count in ``TRAIN_ERROR``.

Credits are pulses of one core cycle. Two pulses always have at least one low
cycle between them, so a high level of two cycles or more means that the
lane is down. The host holds one credit per burst, uses one when it sends the
first beat of a burst, and gets it back as one pulse when the burst's last
beat has left the lane queue. The first credit after training follows at
least one low cycle after the down level. When the lane goes down the host
clears its credit count and sends training beats until credits return.

Credits that are due are kept in a count and sent one per two cycles. The
credit of a burst is due at the edge at which its last beat is put on
``xbs_beat`` (edge g+4 of section 4.1). A burst whose channel is out of range
is discarded at the head of the lane queue, counts in ``BAD_CHANNEL``, and its
credit is due when it is discarded.

Without contention for its channel, a burst's credit pulse starts at the
14th rising core edge after the lane clock edge that samples its first beat,
13 to 14 core cycles later depending on the phase of the two clocks. A
synchronizer that resolves late can add one cycle. A discarded burst's
credit can start before the 14th edge. At full rate the host has 20 cycles
of credit (5 bursts of 4 cycles), so it can take about 6 cycles to reuse a
credit.

3.3 Lane queue and crossbar beat
--------------------------------

The core side encodes each data beat into 160 bits.

=========  ====================================================================
Bits       Contents
=========  ====================================================================
63:0       data[63:0], first half beat
127:64     data[127:64], second half beat
135:128    check bits of data[63:0]
143:136    check bits of data[127:64]
159:144    routing tag: [5:0] tag, [6] pc, [8:7] sid, [10:9] beat, [13:11] channel, [15:14] zero
=========  ====================================================================

The check bits of a 64-bit half beat ``d`` form a (72,64) extended Hamming
code. The data bits are placed, in order from ``d[0]``, at code positions 3,
5, 6, 7, 9 and so on up to 71, skipping every power of two. Check bit ``c[i]``
for ``i`` from 0 to 6 is the XOR of the data bits whose position has bit
``i`` set. Check bit ``c[7]`` is the XOR of all 64 data bits and ``c[6:0]``.

The lane queue holds 12 beats. It requests the crossbar for its head burst
only when all four beats of that burst are in the queue.

4 Crossbar and staging
======================

4.1 Grant
---------

Each crossbar output ``j`` arbitrates among the lanes whose ``xbs_req`` is
high with ``xbs_dest`` equal to ``j``, round-robin starting after the lane
granted last. It grants only while partition ``j`` offers a slot
(``stg_free``). A grant at edge g pulses ``xbs_grant`` of the lane and
``stg_take`` of channel ``j`` in cycle (g, g+1), and takes the slot offered
in that cycle. After a core reset each output serves lane 0 first.
Output ``j`` grants at most once in four cycles, so its next grant is at edge
g+4 at the earliest.

The lane puts beats 0 to 3 on ``xbs_beat`` at edges g+1 to g+4. Its
``xbs_req`` is low at edges g+1 and g+2, and from edge g+3 shows the next head
burst, so that a lane that always wins sustains one burst per four cycles.

4.2 Staging write and report
----------------------------

The output register of channel ``j`` loads beat ``b`` at edge g+2+b, and the
channel's three SRAMs write it at edge g+3+b into row ``slot * 4 + b``.
The report register loads at edge g+6 and pulses ``stg_report`` with the slot
and key of the burst in cycle (g+6, g+7). The key is taken from the routing
tag of beat 3. For each beat read, ``rel_mismatch`` pulses in cycle (a+3,
a+4) when the stored tag differs from ``{2'b00, channel, beat, rel_key}``.

4.3 Slots and table entries
---------------------------

Each channel has 32 slots of four rows and ``OUTSTANDING`` + 2 table entries,
with ``OUTSTANDING`` = 32. A slot is held from the grant to the cycle after its
last staging read. An entry is reserved at the grant and held until a command
takes its burst, a newer burst of the same key replaces it, or it is retired
as stale. ``stg_free`` is high while a slot is free and fewer than
``OUTSTANDING`` + 2 entries are held. The offer stays unchanged until it is
taken. After a ``stg_take`` in cycle (g, g+1), ``stg_free`` is low in cycle
(g+1, g+2) and the next offer appears at edge g+2. Every held entry also holds
a slot, so with 34 entries and 32 slots the entry count never stops a grant.

5 Commands and release
======================

5.1 Release latency
-------------------

A command for channel ``j`` is sampled by the command port register at edge
c. It names the burst by key. With ``WL`` the write latency of its stack
(register ``WL0`` to ``WL3``), the burst's first half beat is on the pins of
write port ``2*j + pc`` from edge ``c + WL + 5`` (release latency D = 5),
and the eight half beats follow on consecutive cycles with ``wp_valid`` high.
The order of half beats is beat 0 low half, beat 0 high half, beat 1 low half,
and so on. ``wp_check`` carries the check bits of the half beat on
``wp_data``. While ``wp_valid`` is low, ``wp_data`` and ``wp_check`` keep
their last value. They are not reset and are unknown until the port's first
half beat. A core reset leaves them at their value from before it.

5.2 Matching
------------

A burst is live from its report until a command takes it. The partition
keeps at most one live burst per key.

The command is looked up in cycle (c+1, c+2). The partition registers each
report before matching, so a report reaches the lookup one cycle after the
report register loads. The command takes the live burst of its key if there
is one. If not, it waits, and the first report of its key whose register
loads at edge c or later takes it, provided that register loads no later than
edge ``c + WL - 2``. A command that has no burst by then is a miss and counts
in ``MISS``. Its port stays idle for that burst. The command takes the WL
value held in the cycle before edge c, so a WL write reaches only commands
sampled after it.

In terms of the host, a burst's credit pulse starts at edge g+4 and its report
register loads at edge g+6, so a command sampled at edge ``g + 8 - WL`` or
later is in time. Because WL is at least 2, a command sampled at edge g+6 or
later, which is one driven in the cycle after the credit pulse ends, is always
in time and gets its own burst. At WL = 2 this boundary is exact. The command
port register and the report register then load at the same edge, and a
command sampled at edge g+5 is too early for its burst. A command sampled at
or before the edge at which its burst's report register loads takes any older
live burst of its key, such as one left live after a miss. A live burst is
retired as stale at an edge 257 to 384 cycles after its report register
loads, which bounds the lag from the other side.

5.3 Requests that meet
----------------------

The following cases decide what happens when requests meet on one key, port
or resource.

=================================================  ==============================================================
Case                                               Outcome
=================================================  ==============================================================
Report register loads at edge c, same key          The lookup is taken first. A live burst goes to the command,
                                                   and the reported burst then becomes live without counting
                                                   in ``REPLACED``. With no live burst, the reported burst
                                                   goes to the command, also when a waiting command has the
                                                   same key.
Report that matches several waiting commands       It goes to one of them, which one is not specified. The
                                                   others wait for further reports.
Report of a key that already has a live burst      The new burst replaces the old one, whose slot is freed, and
                                                   ``REPLACED`` counts.
Command with no burst at its deadline              Miss (``MISS``). A burst of that key reported later stays
                                                   live for the next command of the key.
Live burst that no command takes                   Retired at an edge 257 to 384 cycles after its report
                                                   register loads. Its slot is freed and ``STALE`` counts.
                                                   A lookup or replacement in the cycle of retirement wins
                                                   over it.
Command whose burst would overlap another on the   Its first half beat would be within 7 cycles of that of a
same port                                          command still scheduled on the port, matched or waiting,
                                                   until its last read, or after a miss until the edge of
                                                   its first read.
                                                   The command is dropped before lookup, counts in
                                                   ``OVERLAP``, and any live burst of its key stays live.
Two reads on the channel's read port in one cycle  Cannot occur. Pseudo-channel 0 reads on even cycles and 1 on
                                                   odd cycles, one beat every two cycles, with a holding
                                                   register in each write port.
Header channel out of range                        Burst discarded at the head of the lane queue, credit
                                                   returned, ``BAD_CHANNEL`` counts.
Training beat in mid-traffic                       Discarded, framing unchanged. ``TRAIN_ERROR`` counts unless
                                                   the beat finds no room in the elastic buffer (section 3.2).
Stored routing tag differs at a staging read       ``TAG_ERROR`` counts. The beat is still sent.
=================================================  ==============================================================

5.4 Rate bounds
---------------

A channel takes one burst per four cycles at full rate and has 32 slots, so a
slot must come back within 128 cycles of its grant. With the lag L counted
from the edge at which a burst's credit pulse starts to the edge at which its
command is sampled, the last staging read is issued at most ``L + WL + 12``
cycles after the grant, the slot is free one cycle later and offered again one
cycle after that. The crossbar's grant register takes an offer at the edge
after it appears, so the slot can be granted again ``L + WL + 15`` cycles
after its grant. Full rate therefore needs ``L + WL + 15 <= 128``. An entry
is held from the grant to the lookup, ``L + 6`` cycles, and is offered again
two cycles later, so full rate also needs ``L + 8 <= 4 * (OUTSTANDING + 2)``,
that is L up to 128 with 34 entries. Every held entry also holds a slot, so
the staging bound binds first. At L = 128
and WL = 8 a channel runs at about 128 / 151 of full rate.

6 Register ring
===============

6.1 Frames
----------

A frame is four bytes on consecutive ``ring_clk`` cycles with ``ring_in_valid``
high. The master keeps one request outstanding and waits for its response
before it sends another. Bytes are these.

====  ==========================================================================
Byte  Contents
====  ==========================================================================
0     [3:0] hop count, [5:4] kind (01 write, 10 read, 11 response), [7:6] status.
      A request's status bits are ignored and passed on unchanged.
1     Register address
2     Data [7:0]
3     Data [15:8]
====  ==========================================================================

The ring runs from ``ring_in`` through ``u_chan0`` to ``u_chan7`` and then
the top node to ``ring_out``. Each node passes every byte to its output one
ring cycle later. A node that receives a request with hop count 0 removes it
from the ring, performs the access, and sends a response frame with hop count
0, the register address, the data and a status. Bytes of kind 00 are passed
unchanged. It passes a request with a nonzero hop count on with the count less
one, and passes responses unchanged. The node of ``u_chan<i>`` is therefore
reached with hop count ``i`` and the top node with 8. A request with a larger
hop count leaves ``ring_out`` with its count reduced by 9. While a node's ring
side is in reset, ``ring_out_valid`` is low and arriving bytes are dropped.
The last byte of a response leaves ``ring_out`` within 40 ring cycles of
the request's last byte at ``ring_in``.

======  ====================================================================
Status  Meaning
======  ====================================================================
00      Done
01      Core domain in reset, nothing accessed
10      No register at that address, nothing accessed
======  ====================================================================

6.2 Partition registers
-----------------------

Each partition has the registers below, all in the core domain. Access ``rw``
is read and write, ``ro`` read only, and ``wc`` a counter that any write
clears. Counters are 8 bits wide and stop at 255. An event in the cycle of
a clearing write may or may not be counted. A write to a read-only register
changes nothing and gets status 00. A WL write takes bits [4:0] of the data,
stores 2 for values below 2, and takes effect for commands sampled after
its access. A response carries the request's data bytes, except that a read
that is done carries the register's value. Bits that a register does not
hold read as 0.

=======  ===========  ======  =======  ============================================
Address  Name         Access  Reset    Contents
=======  ===========  ======  =======  ============================================
0x00     WL0          rw      8        Write latency of stack 0
0x01     WL1          rw      8        Stack 1
0x02     WL2          rw      8        Stack 2
0x03     WL3          rw      8        Stack 3
0x04     MISS         wc      0        Commands with no burst at their deadline
0x05     OVERLAP      wc      0        Commands dropped for overlap on their port
0x06     TAG_ERROR    wc      0        Staging reads with a wrong routing tag
0x07     REPLACED     wc      0        Live bursts replaced by a newer one of the key
0x08     STALE        wc      0        Live bursts retired unused
0x09     BAD_CHANNEL  wc      0        Bursts with a channel out of range
0x0A     TRAIN_ERROR  wc      0        Training beats after data on a lane that is
                                       up, except those with no room (section 3.2)
0x0B     LANE_STATUS  ro      0        [0] lane up
0x0C     DEPTH        ro      34       Table entries
=======  ===========  ======  =======  ============================================

6.3 Top registers
-----------------

=======  ===========  ======  =======  ============================================
Address  Name         Access  Reset    Contents
=======  ===========  ======  =======  ============================================
0x00     ID           ro      0x5744   Block identity
0x01     SCRATCH      rw      0        16 bits
0x02     GRANTS       wc      0        Crossbar grants of all outputs, 16 bits,
                                       wrapping
=======  ===========  ======  =======  ============================================

A write to ``ID`` changes nothing and gets status 00.

7 Resets
========

Each reset pin is asserted asynchronously into the reset synchronizer of its
domain at each level. The synchronizer's output asserts at the second and
releases at the fourth rising edge of its clock after the pin changes, so both
edges reach the logic on clock edges of that domain. While ``scan_mode`` is
high, the reset pins reach the logic directly. Each reset must be held low,
with every clock running, for at least the time below.

============  =========================================
Reset         Minimum low time
============  =========================================
core_rst_n    16 core cycles and 16 cycles of each lane clock
lane_rst_n    16 cycles of its lane clock and 16 core cycles
ring_rst_n    16 ring cycles
============  =========================================

A command sampled at the fifth rising core edge after ``core_rst_n`` rises, or
later, is accepted. A ring byte sampled at the fifth rising ring edge after
``ring_rst_n`` rises, or later, is accepted. A lane accepts beats again once
both sides of its elastic buffer have left reset, at most 12 cycles after the
later of its two resets rises. The host sends training beats from the first
cycle after the reset and keeps sending them until credits return.

The effect of each reset alone is given below.

============  =====================================================================
Reset         Effect
============  =====================================================================
core_rst_n    Empties every table, slot pool, queue, schedule and elastic buffer,
              discards every staged burst, sets WL0 to WL3 to 8, the counters,
              SCRATCH and GRANTS to 0, holds every lane's capture side in reset
              and takes every lane down. Commands are not accepted, ``lane_credit`` is high and
              ``wp_valid`` is low. The pass-through stages are not reset.
lane_rst_n    A burst of that lane already granted is completed and its credit
              and every other credit due are sent, each followed by a low cycle.
              The lane then goes down, its elastic buffer and lane queue are
              emptied, and beats are not accepted. Other lanes and the channel's
              release are not affected.
ring_rst_n    Clears the frame logic of every ring node. Registers in the core
              domain keep their values. A request in progress gets no response,
              and a write already handed to the core domain may or may not be
              performed.
============  =====================================================================

After a lane reset the host resends exactly the bursts whose credits it has
not received. A core reset loses every staged burst, including those whose
credits the host has received. The host learns of it from link-down on every
lane, and commands for those bursts count as misses.

The two sides of each elastic buffer leave reset together. A lane's core side
is held in reset while either reset is asserted, and its lane side clears its
write pointer only while the core side is held, so neither Gray pointer moves
by more than one code while the other side runs.
