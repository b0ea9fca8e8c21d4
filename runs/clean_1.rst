.. ============================================================================
.. clean_1.rst  make signoff from an empty build folder
.. ============================================================================

=========================================================
Run clean_1: ``make signoff`` from an empty build folder
=========================================================

1 Run
=====

``make signoff`` was started on a fresh checkout of commit 3a2cf67 with an
empty build folder, on 8 threads (the repair rounds route on 14, 14, 12,
12 and 12, as ``flow/top.mk`` sets). It builds the partition to GDS, its
views, the top to GDS and its repair rounds (three at that commit, five
now), then both whole sign-off runs and
the own checks. The databases of runs chan_route_2 and top_route_2 to
top_eco_3 were not kept on this machine, so every stage ran afresh.

The build stopped twice in the top's repair rounds, each time on a name
or a load that the earlier databases did not have. Each stop was fixed
in a commit of its own, and the build went on from the saved database of
the stage before, since the fixes change no input of the stages that had
already run (``make -n`` gives the same recipes for them):

==========  ==========================================  =====================
Stage       Stop                                        Fix
==========  ==========================================  =====================
Round 1     ``[ERROR RSZ-3006] Failed to insert buffer  8835eac: the clock
            before loads for net                        lift leaves kept cells
            clknet_leaf_59_core_clk``; the leaf also    on the leaf's own net,
            feeds an SRAM's kept clock buffer           and a refused edit is
                                                        named and skipped
Round 2     ``eco_boundary: no single cell              9e59ec7: the request
            u_crossbar/place16388``, a placer name of   wire's driver is found
            run top_eco_1 written into the fragment     by its place
==========  ==========================================  =====================

Round 1 ran again from the routed top on commit 8835eac, and round 2 on
commit 9e59ec7. Round 3 ran on commit 4235967, which adds to it what run
top_eco_3 and round 2 here left (section 5). Rounds 4 and 5 were added in
the next session for what round 3's sign-off and round 4's left
(sections 8 to 10), on commits 7ca7ea3 and bb67f5a. Commit b5916d7 keeps
each earlier round's scripts and settings as that round ran them, so the
committed flow gives every stage the inputs with which its database was
made.

Result: the top after round 5 gives SIGNOFF PASS in its whole sign-off
run, as the partition does, and every own check passes on it (section
11). The build ran in parts over two sessions, and took about 7.4 hours
of flow time before sign-off; a single uninterrupted ``make signoff`` was
not run.

2 Partition
===========

The partition ran from synthesis to GDS in 44 minutes. Its whole sign-off
run (``signoff run signoff/wds_chan.toml``, 6 threads, its own output
folder) gave SIGNOFF PASS with 27 checks passed, and the ``record`` check
found every figure equal to the recorded row of run chan_route_2::

    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=3144.1 ... power_mw=5.421 period_ns=0.941 setup_slack_ns=0.012485 hold_slack_ns=0.010604 ...
    SIGNOFF PASS wds_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The partition therefore rebuilds exactly from the committed files.

3 Top, routed
=============

The top ran from synthesis to GDS in 81 minutes, with no overflow and no
router violation left (18,286 violations in the first pass). It is not
the top of run top_route_2, on which the repair rounds of runs top_eco_1
to top_eco_3 were made: since that run, the partition's views are written
for the top's clock slews (``flow/wds_chan/views.tcl``) and both shift
SDCs changed, and the top's flow reads both. The hold repair after the
tree inserted 4,179 buffers (4,331 in run top_route_2). Timed on the
flow's own extraction at the start of round 1, with both corners in one
session, the routed top had setup -40.9 ps and hold -83.1 ps. Run
top_route_2's whole sign-off run before repair gave -13.7 ps and -46.5 ps
(at FF); the two are not taken the same way, but the clean build's top
starts further from closure.

4 Repair rounds
===============

Each line is the round's own log, then its timing on the flow's
extraction of the routed result (both corners in one session).

Round 1 (variant eco)::

    [INFO FLW-0070] ECO: core clock window 435.8-532.4 ps (slow, derated), top registers up to 490.6
    [INFO FLW-0071] ECO: 147 clock stages added, earliest top register now 435.9 ps
    [INFO FLW-0072] ECO: 13 ring clock buffers added
    [INFO FLW-0063] ECO: 184 shift-mode hold ends took 186 delay cells
    [INFO RSZ-0032] Inserted 522 hold buffers.
    [INFO FLW-0064] ECO: 982 cells new, resized or moved, 1875 nets to route

It routed the die again from its guides with 18,286, 2,571, 1,921, 48,
2, 2 and 0 violations. After routing: setup -3.5 ps, hold -48.2 ps, and
the ring clock's new buffer eco_ring25968 over the slew limit (511 ps).

Round 2 (variant eco2)::

    eco_boundary: request wire driver u_crossbar/place16510 (BUFx5_ASAP7_75t_L), net span 127.7 um
    [INFO FLW-0070] ECO: core clock window 465.2-559.7 ps (slow, derated), top registers up to 517.5
    [INFO FLW-0079] ECO: 51 clock stages added at the write ports
    [INFO FLW-0071] ECO: 50 clock stages added, earliest top register now 465.5 ps
    [INFO FLW-0077] ECO: 14 clock leaf buffers added
    [INFO FLW-0063] ECO: 55 shift-mode hold ends took 63 delay cells
    [INFO FLW-0064] ECO: 2957 cells new, resized or moved, 4640 nets to route

Its first route stopped on a new pin without access point and was
started again by the round's own retry, with the nets around that pin
cleared::

    [ERROR DRT-1231] Pin u_stage2/u_port_pc1/hold_data\[81\]$_DFF_P_/SI does not have access point
    route attempt 1 stopped at u_stage2/u_port_pc1/hold_data\[81\]$_DFF_P_/SI
    route attempt 2 stopped at u_stage5/u_port_pc1/hold_data\[41\]$_DFF_P_/SE

The third attempt routed with 6,021, 546, 501, 12, 2, 2 and 0 violations.
After routing: setup +22.5 ps, hold -6.5 ps, and four pins over the slew
limit, three of them the inputs of round 1's ring clock buffers::

    eco_ring25968/A                       320.00  510.87 -190.87 (VIOLATED)
    eco_ring25967/A                       320.00  476.62 -156.62 (VIOLATED)
    u_ring_node/place16845/A              320.00  409.64  -89.64 (VIOLATED)
    eco_ring25966/A                       320.00  387.26  -67.26 (VIOLATED)

5 Round 3
=========

Round 3 as run in top_eco_3 would have left the ring clock pins, since its
long-wire and slow-driver fragments skip clock nets. Commit 4235967 adds
to it:

- ``eco_clock_wire.tcl``: a BUFx12f halfway along a clock wire whose far
  pins are over 290 ps, as ``eco_wire.tcl`` does for signal wires.
- ``eco_sram_clock.tcl``: an SRAM whose clock pins arrive ahead of the
  core window takes a buffer stage on its read and write clock pins (run
  top_eco_3: the SRAMs opened the window at 421.5 ps at SS).
- ``eco_hold_port.tcl``: hold ends from input ports are held to 20 ps,
  250 at most (run top_eco_3: ``cmd_tag[1]`` lost 10.9 ps between the
  round's session and sign-off).
- The shift-mode hold ends are listed in one session per corner, as
  sign-off times them.

The last three were first written as a separate round 4, and its repair
phase was tried on a copy of the clean build's routed top, before any
round (a first try stopped in ``sta::Path::prevArc``, since the hold
fragment read path ends after editing the netlist; it now reads them
first)::

    [INFO FLW-0104] ECO: 8 SRAM clock stages added on 4 SRAMs ahead of 481.3 ps (slow, derated): u_stage0/u_ram_check/u_sram 479.1, u_stage2/u_ram_check/u_sram 476.7, u_stage6/u_ram_low/u_sram 470.9, u_stage7/u_ram_high/u_sram 472.0
    [INFO FLW-0105] ECO: 40 cells on 40 ends from input ports under 20 ps: u_passthrough/return_stage1[241]$_DFF_P_/D 10.2, ...
    [WARNING FLW-0106] ECO: 165 ends from input ports under 20 ps left: ...

It then held 40 ends at most; the cap is now 250. Since the databases of
run top_eco_3 are gone and the clean build makes a new top, the round was
folded into round 3.

The shift listing by corner was compared with round 1's listing (both
corners in one session) on the same routed top. At SS the two agree to
the tester offset that the newer one applies (70.7 ps on every end from a
scan input). At FF the one-corner session reads the ends from scan inputs
1.5 to 7.4 ps higher than the two-corner one, beyond the 41.7 ps offset.
Run top_eco_3 put its unlisted FF end (``scan_in[30]``) down to the
two-corner session taking the slow corner's mean scan-clock arrival at
FF; that would read the ends higher in the two-corner session, not lower,
so this diagnosis does not hold, and the cause of the unlisted end is not
settled.

Round 3's repair phase::

    [INFO FLW-0070] ECO: core clock window 467.5-565.1 ps (slow, derated), top registers up to 554.0
    [INFO FLW-0071] ECO: 3 clock stages added, earliest top register now 467.7 ps
    [INFO FLW-0077] ECO: 6 clock leaf buffers added
    [INFO FLW-0063] ECO: 19 shift-mode hold ends took 16 delay cells
    [INFO FLW-0095] ECO: 1 long wires given a repeater halfway
    [INFO FLW-0108] ECO: 1 long clock wires given a repeater halfway
    [INFO FLW-0104] ECO: 0 SRAM clock stages added on 0 SRAMs ahead of 467.5 ps (slow, derated):
    [INFO FLW-0105] ECO: 93 cells on 93 ends from input ports under 20 ps: ...
    [INFO FLW-0064] ECO: 377 cells new, resized or moved, 739 nets to route

No SRAM came ahead of the window on this top. The clock-wire repeater did
not mend the ring clock: in the session, the slew at eco_ring25968/A rose
from 510.9 to 553.7 ps. Timed flat at SS on round 2's netlist and
extraction, ``clknet_3_5_1_ring_clk`` joins its driver
``clkbuf_3_5_1_ring_clk`` (BUFx12, in the channel west of u_chan5) to
u_chan5's ring clock pin 6 um away and to four eco_ring buffers 56, 57,
81 and 108 um away, three of them in other channels between partitions,
in three directions. It carries 59.2 fF of wire against 4.1 to 5.5 fF of
pins. The fragment takes all slow pins of a net as one group. The three
slow pins' centre lies 34 um east of the driver, so its one repeater sat
17 um from the driver with all three branches still behind it, and added
its own delay. Each far pin needs a repeater along its own branch,
as the clock-leaf split groups pins by tile; that is not yet written.

A second form of the fragment (commit after 4235967) groups each net's
slow clock pins by 40 um tile. Tried in a repair session of round 3 on
the same round-2 database (variant eco3test, not routed), it gave the net
three repeaters, and the eco_ring pins met the limit, but the repeaters'
own inputs read 365.4 and 369.0 ps. The legalizer put them in the
channels at x = 254.9, 306.7 and 315.2 um, since a repeater can't sit on
a partition, and the wires from the driver at x = 264 um to the two at
306.7 and 315.2 um cross u_chan5. The cause is the ring clock tree
itself: it feeds each partition's ring clock pin, in the 11.84 um channel
on the partition's west edge at mid-height, from drivers in other
channels, so its branches cross partitions. The fix lies in the top's
tree (a trunk above the partition row that drops into each channel), not
in a repair round, and is not yet made. Round 3 of this run routes the
first form of the fragment.

6 Routes stopped on pins without access
=======================================

Rounds 2 and 3 each lost two route attempts to a pin without an access
point, each found some 20 to 30 minutes into the attempt; the round's
retry cleared the nets around the pin and started again::

    route attempt 1 stopped at u_stage2/u_port_pc1/hold_data\[81\]$_DFF_P_/SI
    route attempt 2 stopped at u_stage5/u_port_pc1/hold_data\[41\]$_DFF_P_/SE
    route attempt 1 stopped at u_stage1/u_port_pc1/hold_data\[76\]$_DFF_P_/SE
    route attempt 2 stopped at u_stage2/u_port_pc1/hold_data\[94\]$_DFF_P_/SI

Every one of them, and the pin listed from run top_eco_1
(``flow/sheepshead_wds/eco_pins.txt``), is a scan input or scan enable of
a ``u_port_pc1/hold_data`` register. Clearing the neighbourhood of every
such register before the first attempt, rather than one pin per attempt,
is the next change to try; it was not made in this session.

7 Round 3 and its sign-off items
================================

Round 3's route lost two attempts to pins without access (section 6)
and routed clean in its third (2,214, 325, 281 and 0 violations). The
flow's extraction of the result gave setup +20.0 ps and hold +7.95 ps with
no pin over the slew limit. ``signoff run signoff/sheepshead_wds.toml
--only slack,electrical,clocks`` on it (12 threads, its own output
folder)::

    FAIL  slack        45 of 46 items passed, 94 s
            fail pending/*: nothing fails under the pending row sheepshead_wds:slack: remove the row
    FAIL  clocks       12 of 13 items passed, 668 s
            fail port_skew/func/SS/core_clk: 0.056389 ns (at most 0.04705), u_stage1/u_port_pc1/wp_valid$_SDFF_PP0_/CLK at 0.5072, mean 0.4508; 1 of 1762 port registers over
    figures: period_ns=0.941 setup_slack_ns=0.019999 hold_slack_ns=0.007286

Electrical passed. Setup and hold are met in both modes at SS, TT and FF:
setup +20.0 ps at SS, hold +13.4 ps at SS and +7.3 ps at FF, clock-pin
slew 47.4 ps at TT. So the ring clock, which read 553.7 ps in round 3's
session on estimated wires, meets the slew limit once routed and
extracted, and the input-port hold floor left no hold miss. The slack row
of the pending list is replaced by a clocks row for the one port register.
Its cause is not traced.

A whole sign-off run of this database (``make top-signoff``) and the own
checks on it had not finished at the end of the session.

8 Round 3, whole sign-off run and own checks
=============================================

The whole sign-off run of round 3's database (``make top-signoff``,
8 threads) stopped with the session after its first 14 checks, all of
which passed but slack, which failed only on the pending row that round 3
had made needless (section 7). The next session ran the rest with
``signoff run --only`` in a folder of its own, on the same database::

    PASS  bench        23 of 23 items passed, 426 s
    PASS  coverage     4 of 4 items passed, 457 s
    PASS  power        12 of 12 items passed, 774 s
    PASS  exceptions   3 of 3 items passed, 780 s
    OPEN  clocks       12 of 13 items passed
            fail port_skew/func/SS/core_clk: 0.056389 ns (at most 0.04705), u_stage1/u_port_pc1/wp_valid$_SDFF_PP0_/CLK at 0.5072, mean 0.4508; 1 of 1762 port registers over
    PASS  constrained  19 of 19 items passed, 781 s
    PASS  sdc          31 of 31 items passed, 784 s
    PASS  macros       11 of 11 items passed, 785 s
    PASS  gatesim      22 of 22 items passed, 800 s
    PASS  ir           2 of 2 items passed, 1044 s
    PASS  routing      6 of 6 items passed, 1217 s
    PASS  mutants      2 of 2 items passed, 1848 s
    PASS  drc          3 of 3 items passed, 2204 s
    PASS  levels       1 of 1 items passed, 0 s
    ERROR goals        1 of 2 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; ...
    OPEN  record       0 of 1 items passed, 0 s

The goal's figure comes from the placement check, which the first part
ran and passed; a run with ``--only`` that leaves placement out can't
judge it. IR drop reads 1.97% on VSS and 1.59% on VDD (2.25% allowed),
power 210.0 mW, of which 184.1 mW is the partitions' and SRAMs'. So on
round 3 every check of the top passes but the one port register's skew,
and the record, which the top writes once its run passes.

The own timing checks on the same netlist and extraction (``make
check-clock-tree check-flat-timing check-port-window``, with the
partition's sign-off run of this build)::

    core_clk     sram            24     441.6     513.5      71.9
    core_clk     top           6126     445.2     527.2      82.0
    core_clk     u_chan3       3341     491.8     542.1      50.3
    core_clk     all          32878     441.6     542.1     100.5  595/100   miss: skew
    core_clk     all          32878     272.4     354.5      82.1  595/100   ok        (FF)

    func   SS     setup       24.1   u_chan7/u_queue/xbs_dest[1] -> u_crossbar/xbs_grant[7]
    func   SS     hold        13.4   u_stage6/u_port_pc0/wp_data[54] -> wp_data[822]
    func   FF     hold         7.3   u_stage7/u_port_pc0/hold_data[110] -> u_stage7/u_port_pc1/wp_check[7] SI
    shift  FF     hold         7.3   (the same path)
    flat_timing PASS in both modes at SS and FF

    port_window PASS at SS and FF; spread 12.6 to 36.1 ps at SS, 7.3 to 20.1 ps at FF

Flat timing passes in both modes at both corners: the shift-mode miss of
run top_eco_3 from ``scan_in[30]`` is gone on this top. Core skew misses
by 0.5 ps at SS. Its earliest pin is an SRAM read clock,
u_stage5/u_ram_check's at 441.6 ps, 3.6 ps ahead of the earliest top
register. Timed in a session of its own (SS, sign-off's extraction, the
late derate of 1.05 included), every SRAM's write clock lay inside round
3's window and its read clock up to 21 ps earlier; ``eco_sram_clock.tcl``
lifts an SRAM only when both pins are early, so it lifted none.

The same session traced the port-skew register. Its clock runs from leaf
``clkbuf_leaf_20_core_clk`` (490.7 ps, derated) through two BUFx12
``eco_port_lift`` stages of round 2 to 543.5 ps, while the port's data
registers, on the port's gated clock, span 489.6 to 491.3 ps. Round 2's
port lift gives the clock gate, the strobe inverter and the valid
register the count that the port's earliest data register needs, but the
valid register hangs on a core-tree leaf that already came later. Three
ports' valid registers trail their data by 38 to 52 ps so; round 2's
port stage had driven wp_valid[3] by its inverter alone, 34.8 ps behind
the data pins even then (FLW-0085).

9 Round 4
=========

Round 4 (variant eco4, commit 7ca7ea3 with b5916d7's settings, which
change no script that it ran) repairs round 3's routed top with round 3's
settings and:

- ``eco_valid_unlift.tcl`` (ahead of pin access, since it removes cells):
  a write port's valid register that trails the port's latest data
  register by more than 20 ps (slow, derated) moves up its chain of
  ``eco_port_lift`` buffers, which are removed;
- ``ECO_PORT_VALID_OWN=1``: a port that the round lifts gives its valid
  register only the stages that its own arrival needs;
- ``ECO_SRAM_EACH_PIN=1``: each SRAM clock pin ahead of the window takes
  its own stages; rclk and wclk are on separate nets, and the SRAM's
  Liberty view has no arc between them;
- ``ECO_SKEW_GOAL=90`` in place of 93, since the partitions' latest
  register came 3.9 ps after round 3's estimate of the window's end;
- the nets around all five pins at which a route of this build stopped
  are cleared before the first attempt (``eco_pins_4.txt``).

The repair session (6 minutes)::

    [INFO FLW-0111] ECO: 4 lift stages removed ahead of 3 valid registers trailing their data by over 20.0 ps:
        u_stage1/u_port_pc1/wp_valid$_SDFF_PP0_/CLK 543.5 to 493.2 (data up to 491.3);
        u_stage2/u_port_pc1/wp_valid$_SDFF_PP0_/CLK 526.2 to 501.1 (data up to 485.4);
        u_stage5/u_port_pc1/wp_valid$_SDFF_PP0_/CLK 518.6 to 492.1 (data up to 480.5)
    [INFO FLW-0070] ECO: core clock window 476.6-571.1 ps (slow, derated), top registers up to 553.6
    [INFO FLW-0079] ECO: 12 clock stages added at the write ports
    [INFO FLW-0071] ECO: 161 clock stages added, earliest top register now 476.7 ps
    [INFO FLW-0063] ECO: 26 shift-mode hold ends took 26 delay cells
    [INFO FLW-0104] ECO: 12 SRAM clock stages added on 12 SRAMs or pins ahead of 476.6 ps (slow, derated): (12 read clocks, 463.7 to 474.6 ps)
    [INFO FLW-0105] ECO: 158 cells on 158 ends from input ports under 20 ps: (u_passthrough/return_stage1 and others, from 10.0 ps)
    [INFO FLW-0064] ECO: 786 cells new, resized or moved, 1568 nets to route

The window moved 6 ps later than round 3's, as the partitions' clock pins
are now read on round 3's extracted wires, so it took 161 top clock pins
that round 3 had left. The input-port hold floor put a cell on 158 ends
that the hold repair had brought to its 10 ps margin, most of them the
read-return pass-through's first stage.

The route cleared 798 nets around the five pins and routed in one
attempt with 3,997, 327, 236, 1 and 0 violations (34 minutes on 12
threads). The flow's extraction of the result: setup +19.9 ps, hold
+6.1 ps, no pin over the slew or capacitance limits. The whole round took
46 minutes.

Whole sign-off run of round 4 (``signoff run signoff/sheepshead_wds.toml
-j 12 --record``, 26 minutes)::

    PASS  slack        45 of 45 items passed, 126 s
    PASS  electrical   13 of 13 items passed, 126 s
    PASS  clocks       13 of 13 items passed, 910 s
    FAIL  ir           1 of 2 items passed, 1118 s
            fail drop/VSS: 2.2961 % (at most 2.25), 16.1 mV at u_stage0/u_ram_low/eco_sram_lift27992 (7.614, 234.9)
    PASS  drc          3 of 3 items passed, 1583 s
    SIGNOFF FAIL sheepshead_wds (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Port skew passes at 23.0 ps (56.4 ps on round 3), setup +19.9 ps at SS,
hold +4.6 ps at FF and +13.5 ps at SS, clock-pin slew 47.4 ps. The
``--record`` option wrote the top's row although the run failed; the row
was not kept. The own checks on it: flat timing passes in both modes at
SS and FF (worst hold +4.6 ps at FF), the port window passes, and core
skew reads 105.3 ps at SS (82.1 ps at FF)::

    core_clk     sram            24     436.9     512.3      75.5
    core_clk     top           6126     452.9     527.7      74.8
    core_clk     all          32878     436.9     542.1     105.3  595/100   miss: skew

Both misses come from the SRAM lift of this round, which put its
BUFx12 stage at the SRAM's clock pin:

- The VSS drop. u_stage0/u_ram_low's stage sits at x = 7.2 um on the
  short row stub between the west die edge and the SRAM. The ir check's
  voltage table reads 10.1 mV on that stub on round 3 and 16.1 mV with
  the stage. The VDD worst, 1.72%, is also at a lift stage
  (u_stage7/u_ram_check's).
- The skew. Every lifted read clock came about 20 ps later but one:
  u_stage6/u_ram_low's came 8.5 ps earlier (458.7 ps against 467.2,
  slow, derated). On round 3 its kept clock buffer
  ``clock_sram_rclk_u_stage6_u_ram_low_u_sram`` drove 34.9 fF over a
  long wire (65.7 ps of wire delay, 152 ps of slew at the pin); the new
  stage at the pin took the pin's load off that wire and made it a
  repeater.

Round 5 (next section) takes each lift stage off the pin and puts it
beside the stage's driver.

10 Round 5
==========

Round 5 (variant eco5, commit bb67f5a) repeats round 4 on its wires with
two more steps: ``eco_sram_relift.tcl`` removes every SRAM lift stage
that lies more than 10 um from its driver, and with
``ECO_SRAM_LIFT_AT_DRIVER=1`` each of those pins, and any new one, takes
one stage beside the driver of its net, so that the stage drives the long
wire to the pin rather than the pin alone. The repair session::

    [INFO FLW-0111] ECO: 0 lift stages removed ahead of 0 valid registers trailing their data by over 20.0 ps
    [INFO FLW-0115] ECO: 12 SRAM lift buffers removed from the pins: (17.8 to 78.5 um from their drivers)
    [INFO FLW-0070] ECO: core clock window 476.7-571.2 ps (slow, derated), top registers up to 554.1
    [INFO FLW-0079] ECO: 0 clock stages added at the write ports
    [INFO FLW-0071] ECO: 5 clock stages added, earliest top register now 476.8 ps
    [INFO FLW-0063] ECO: 1 shift-mode hold ends took 1 delay cells
    [INFO FLW-0104] ECO: 13 SRAM clock stages added on 13 SRAMs or pins ahead of 476.7 ps (slow, derated):
        the 12 read clocks above again, and u_stage1/u_ram_high/u_sram/rclk at 476.3
    [INFO FLW-0105] ECO: 2 cells on 2 ends from input ports under 20 ps
    [INFO FLW-0064] ECO: 40 cells new, resized or moved, 78 nets to route

The route cleared the same 798 nets around the five pins and routed in
one attempt with 2,221, 259, 176, 1 and 0 violations (27 minutes on 12
threads). The flow's extraction: setup +20.0 ps, hold +7.1 ps, no pin
over the slew or capacitance limits. The round took 41 minutes.

Whole sign-off run of round 5 (``signoff run signoff/sheepshead_wds.toml
-j 12 --record``, 28 minutes)::

    PASS  slack        45 of 45 items passed, 131 s
    PASS  ir           2 of 2 items passed, 841 s
    PASS  clocks       13 of 13 items passed, 1037 s
    PASS  drc          3 of 3 items passed, 1644 s
    figures: ... cell_area_um2=5695.3 wire_length_um=7.7709e+05 power_mw=210.84 period_ns=0.941 setup_slack_ns=0.019962 hold_slack_ns=0.004548 ...
    SIGNOFF PASS sheepshead_wds: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every check passes: setup +20.0 ps at SS, hold +4.5 ps at FF (+13.4 ps
at SS, +7.9 ps in shift mode at FF), IR drop 1.95% on VSS (13.6 mV at
``clkbuf_leaf_37_core_clk``) and 1.59% on VDD, port skew 23.4 ps at SS
(47.05 ps allowed), clock-pin slew 47.4 ps at TT, worst slew 283.5 ps
(``eco_ring25968/A``, 320 ps allowed), no DRC violation. The run wrote
the top's row into ``runs/signoff.csv``. The own checks on the same
netlist and extraction (``make check-clock-tree check-flat-timing
check-port-window``)::

    core_clk     sram            24     444.6     513.2      68.6
    core_clk     top           6126     452.9     527.5      74.6
    core_clk     all          32878     444.6     542.2      97.6  595/100   ok       (SS)
    core_clk     all          32878     275.1     354.5      79.4  595/100   ok       (FF)
    func   SS     setup       23.2   rdret_in[14] -> u_passthrough/return_stage1[14]
    func   FF     hold         7.9   u_stage1/read_key[5] -> u_stage1/stg_report_slot[0] SI
    shift  FF     hold         7.9   (the same path)
    flat_timing PASS, port_window PASS at SS and FF

Core skew through the hierarchy is 97.6 ps at SS and 79.4 ps at FF, with
insertion up to 542.2 ps (595 ps allowed). The earliest clock pins are
still SRAM read clocks, from 444.6 ps (436.9 ps on round 4, 441.6 ps on
round 3); the top's earliest register is at 452.9 ps.

11 Own checks and hand-off on the final top
===========================================

``make own-checks`` on round 5's netlist and sign-off extraction, with
the partition's sign-off run of this build:

======================  ====================================================
Check                   Result
======================  ====================================================
four_state              PASS
scan_shift              PASS: 32 chains on the top, 3 on the partition
slvt_share              PASS: 14.5% partition, 12.2% top, 14.0% of the whole
util_channels           PASS: 58.2% start utilization, channels 11.84 um
port_window             PASS at SS and FF: spread 12.6 to 30.8 ps at SS,
                        setup at least 66.5 ps, hold at least 13.4 ps
clock_tree              PASS: core skew 97.6 ps at SS, 79.4 ps at FF;
                        insertion 542.2 ps
flat_timing             PASS in both modes at SS and FF: setup +23.2 ps at
                        SS, hold +7.9 ps at FF
shift_false_path        PASS at both levels
ir_sum                  PASS: 1.91% VDD, 2.24% VSS against 3%
lane_clock              PASS: 197.8 ps and 18.0 ps at SS, 113.8 ps and
                        14.6 ps at FF, every lane
integration_timing      PASS at SS and FF, no joined pin unconstrained
top-check               PASS: die 416.00 x 260.00 um
======================  ====================================================

``make handoff`` rebuilt the hand-off from the final databases, and
``make port-report`` the window-and-spread report
(``runs/port_report_clean_1.rst``). ``make check-handoff``: every
hand-off SDC reads into a fresh session at SS and FF with no unmatched
name and no unconstrained endpoint (94,747 top endpoints), and the
comparison of the top's Liberty view with flat timing passes at FF and
fails at SS on three groups, all pessimistic::

    compare_boundary: group lane_data hold_rising lane_clk   agree  2048 figures, view minus flat  9.9 to 16.7 ps, pessimistic
    compare_boundary: group lane_header hold_rising lane_clk agree   272 figures, view minus flat 10.3 to 14.9 ps, pessimistic
    compare_boundary: group lane_valid hold_rising lane_clk  agree    16 figures, view minus flat 10.5 to 13.1 ps, pessimistic
    compare_boundary FAIL: SS, 3 arc groups out of bounds (optimism 5 ps, functional pessimism 10 ps)

As on run top_eco_3 (10.0 to 16.9 ps), the top's view takes its lane
checks from the partition's view, which is written for 25 to 30 ps clock
edges and an ideal data edge. The pending row stays, with this run's
figures.
