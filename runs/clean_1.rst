.. ============================================================================
.. clean_1.rst  make signoff from an empty build folder
.. ============================================================================

=========================================================
Run clean_1: ``make signoff`` from an empty build folder
=========================================================

1 Run
=====

``make signoff`` was started on a fresh checkout of commit 3a2cf67 with an
empty build folder, on 8 threads (the repair rounds route on 14, 14 and 12,
as ``flow/top.mk`` sets). It builds the partition to GDS, its views, the
top to GDS and its three repair rounds, then both whole sign-off runs and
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
top_eco_3 and round 2 here left (section 5).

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
