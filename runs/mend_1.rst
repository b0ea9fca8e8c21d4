.. ============================================================================
.. mend_1.rst  The mended RTL from a clean checkout
.. ============================================================================

==================================================
Run mend_1: the mended RTL from a clean checkout
==================================================

1 Run
=====

Three RTL defects and the partition's scan pin script were mended after
release 1.1 (commits ca82a08 and 49351c6). The layout of release 1.1 was
not on the machine, so no ECO on it was possible, and run mend_1 builds
the mended design from RTL. It runs the steps of ``make signoff`` on a
fresh clone with an empty build folder, on 8 threads (the top's repair
rounds route on 14, 14, 12, 12, 12 and 12): ``make chan-final
chan-views``, then ``make top-final``, then both whole sign-off runs and
the own checks.

The run was started three times:

============  ==========================  ==========================================
Commit        Stopped                     Why
============  ==========================  ==========================================
49351c6 (1)   partition detailed route    the ring node's RTL changed once more
              (stopped by hand)           before it was committed: the core side
                                          also waits for its reset's copy to come
                                          back from the ring side
49351c6 (2)   partition placement         CI's floorplan check on that commit:
              (stopped by hand)           ``FAIL outline/height die 129.60 um
                                          tall, plan 129.06 um``. The few new flops
                                          took the area-sized row count over the
                                          next even number.
e423a64       (runs on)                   the outline is held at its frozen
                                          40 x 129.06 um by ``CHAN_HEIGHT_UM``
============  ==========================  ==========================================

The third start's placed partition passes the floorplan check
(``make chan-check`` on ``3_5_place_dp.odb``)::

    PASS  outline/height  die 129.06 um tall, plan 129.06 um
    PASS  utilization/start  58.1% of the core at the floorplan with scan flops, plan 58%
    PASS  pins/west  15 pins on the west edge
    check_floorplan: 23 passed, 0 failed

2 Pin script
============

CI's placement check (``make ci-chan-check``) was run on the pin script
of release 1.1 with the west-edge rule for scan pins, on the RTL of
commit b0aef61, and fails::

    FAIL  pins/west  off the west edge: scan_in[0] (north), scan_out[0] (east)
    check_floorplan: 22 passed, 1 failed

With the script of commit ca82a08 on the same netlist it passes
(``PASS pins/west 15 pins on the west edge``, 23 passed, 0 failed).

3 Function checks
=================

CI (``.ci/run``, empty HOME, on a clean clone of commit 49351c6) ran in
18 min 21 s with the flow beside it. Sign-off's bench, coverage and
mutants checks passed at both levels (bench 16 and 24 items, mutants 2
of 2 items at each level); it failed only on the outline height above.

4 Partition
===========

The partition ran from synthesis to GDS in about 90 minutes, with CI and
the sign-off runs beside it (load above 20 on 15 cores); its detailed
route took 3,512 s and ended with 0 violations. Its views were written
one corner to a session. Its whole sign-off run (``signoff run
signoff/wds_chan.toml -j 6 --record``) first failed crossings::

    fail synchroniser/u_ring_node.u_core_rst_sync.sync_stage2*: matches no
      crossing that an earlier entry has not taken
    fail qualified/u_ring_node.*: u_ring_node.u_core_rst_return.sync_stage1
      takes u_ring_node.u_core_rst_sync.q with no select, enable or clock gate

The synchronizer's last stage is named by its output in the netlist.
With the entry naming ``u_ring_node.u_core_rst_sync.q`` (commit a02dd8c,
both levels) crossings passed alone, and the whole run was started again
and gave::

    SIGNOFF PASS wds_chan: 25 passed; not applicable: lock, frozen, macros,
      antenna, rebuilt, levels, goals, faults, record
    N/A   record       17 figures were written to runs/signoff.csv, not compared

The figures against release 1.1's row (run chan_route_2):

====================================  ==============  ==============
Figure                                release 1.1     mend_1
====================================  ==============  ==============
Setup slack, SS                       +12.5 ps        +16.2 ps
Hold slack, worst of both modes       +10.6 ps        +5.3 ps
Hold slack, FF, func                  not recorded    +12.4 ps
Synthesized cells                     15,409          15,515
Placed cells                          17,504          17,698
Cell area                             3,144.07 um2    3,158.42 um2
Wire length                           106,521 um      105,051 um
Power on the workload                 5.42 mW         5.53 mW
IR drop, VDD and VSS                  0.32%, 0.29%    0.27%, 0.23%
DRC violations                        0               0
====================================  ==============  ==============

Release 1.1's IR figures are run clean_1's. The worst hold end is in
shift mode at FF. The partition's own checks are given in section 6.

5 Top
=====

The top started from the partition's views at 21:43 and reached global
routing with no overflow (``Total ... 14.56% 0 / 0 / 0``, 837,996 um of
wire). The clock-tree stage hung 65 sink groups on the tree in six
rounds, with the partition pins at 303.3 to 320.6 ps against 244.6 ps,
and its hold repair gave 1,438, 296 and 14 endpoints a delay cell in
three rounds. That stage's log reads a worst setup slack of +19.2 ps and a
worst hold slack of +13.1 ps.

The session that started the run ended during detailed routing. The
next one pulled the clone to commit f88efec, which changes no input of
the flow, and ran ``make top-final`` there; the flow went on from the
saved global route. Detailed routing took 1 h 56 min on 8 threads, with
17,504, 2,499, 1,746, 26, 3 and 0 violations after its six passes.

Round 1 (variant eco), 90 minutes, from its own log (flow's extraction,
both corners in one session; slacks in ps)::

    ECO before repair
    worst slack max -4.20
    worst slack min -110.15
    ECO: partition clock pins 249.4-275.9 ps before, 179.7-206.2 ps after (slow, derated)
    ECO: 11 clock stages added, earliest top register now 420.6 ps
    ECO: 16 ring clock buffers added
    ECO: 179 shift-mode hold ends took 182 delay cells
    ECO: 1221 cells new, resized or moved, 2220 nets to route
    ECO after routing
    worst slack max 22.57
    worst slack min -81.12

It routed in one attempt (17,880, 2,416, 1,791, 46 and 0 violations, on
14 threads). A sign-off run of the timing, power and drop checks on it
(``signoff run signoff/sheepshead_wds.toml -D variant=eco --only
slack,clocks,electrical,power,ir -j 2``) gives::

    PASS  power        12 of 12 items passed
    FAIL  electrical   slew/func/SS: 2 pins over; worst u_ring_node/place16758/A 0.4981 ns (at most 0.32)
    FAIL  slack        hold/func/FF: -0.073508 ns, scan_in[5] to u_chan1/scan_in[2]; 16 of 15560 endpoints miss
                       (setup +22.6 ps; hold misses at SS, TT and FF in func, at FF in shift)
    FAIL  ir           drop/VSS: 2.283 % (at most 2.25), 16 mV at clock_sram_rclk_u_stage0_u_ram_high_u_sram (27.594, 255.42)
    FAIL  clocks       port_skew/func/SS/core_clk: 0.056905 ns (at most 0.04705),
                       u_stage5/u_port_pc0/wp_valid$_SDFF_PP0_/CLK; 4 of 1762 port registers over
                       slew/func/TT: 92.511 ps (at most 60), u_stage7/write_addr[6]$_DFF_P_/CLK; 14 of 6182 pins over
    figures: power_mw=209.4 setup_slack_ns=0.022566 hold_slack_ns=-0.073508

Each miss is of a kind that a later round was written for: hold ends from
input ports and left ends (round 3), the ring clock's long wires
(round 3), the north supply straps (round 2; the VSS hot spot is a group
of output and clock cells 4.6 um below the north edge), port skew
(rounds 2 and 4) and clock-pin slew (round 3's leaf split).

Round 2 (variant eco2), from its own log::

    ECO before repair
    worst slack max 22.57
    worst slack min -81.12
    port stage: 1168 pins on INVx2_ASAP7_75t_L and BUFx4_ASAP7_75t_L, 2336 cells resized, 3 extra buffers removed
    port stage: 1 valid pins driven by their inverter alone, 15 on other sizes
    ECO: core clock window 448.6-543.1 ps (slow, derated), top registers up to 536.7
    ECO: 15 clock stages added at the write ports
    ECO: 6 clock leaf buffers added
    ECO: 26 shift-mode hold ends took 27 delay cells
    ECO: 2624 cells new, resized or moved, 4041 nets to route
    ECO after repair, before routing (new nets without parasitics)
    worst slack max 73.47
    worst slack min 10.02

Its first route attempt stopped after 50 minutes (3,864 and 513
violations in its first two passes) at a pin without an access point::

    [ERROR DRT-1231] Pin u_stage2/u_port_pc1/hold_data\[78\]$_DFF_P_/SI does not have access point

This is a scan pin of a u_port_pc1/hold_data register again, like every
such stop listed in runs/clean_1.rst. The round cleared the nets around
it and started its second attempt, which routed (4,127, 530, 494, 15,
2, 2 and 0 violations) and gave, on the flow's extraction::

    ECO after routing
    worst slack max 60.06
    worst slack min -14.53

Sign-off's timing, power and drop checks on round 2 (``-D variant=eco2``,
same checks as round 1)::

    PASS  power        12 of 12 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        hold/func/SS: -0.001531 ns, cmd_pc[5] to u_command/chan_cmd_pc[5]; 2 of 15560 endpoints miss
                       hold/func/FF: -0.002324 ns, u_passthrough/return_stage1[225] to u_stage6/u_port_pc1/wp_data[53] SI;
                       3 of 15560 endpoints miss (the same in shift at FF); setup +60.1 ps
    PASS  ir           drop/VSS 2.163 %, drop/VDD 1.591 % (at most 2.25)
    FAIL  clocks       port_skew/func/SS/core_clk: 0.052139 ns (at most 0.04705), u_stage5/u_port_pc0/wp_valid
                       at 0.4957, mean 0.4435; 4 of 1762 port registers over
                       slew/func/TT: 70.66 ps (at most 60), u_stage7/write_addr[0]; 2 of 6182 pins over

Round 2's supply straps took the VSS drop from 2.28% to 2.16%.

Round 3 (variant eco3), 70 minutes, from its own log::

    ECO before repair
    worst slack max 60.06
    worst slack min -14.53
    ECO: core clock window 442.7-540.4 ps (slow, derated), top registers up to 530.8
    ECO: 7 clock leaf buffers added
    ECO: 15 shift-mode hold ends took 15 delay cells
    ECO: 1 long wires given a repeater halfway
    ECO: 0 SRAM clock stages added on 0 SRAMs or pins ahead of 442.7 ps (slow, derated)
    ECO: 250 cells on 250 ends from input ports under 20 ps
    ECO: 464 cells new, resized or moved, 919 nets to route
    ECO after routing
    worst slack max 60.79
    worst slack min 8.80

It routed in one attempt (1,614, 257, 239, 7, 4, 4 and 0 violations).
Its timing, power and drop checks::

    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed (setup +54.8 ps at SS; hold +8.6 ps at FF in func, +10.1 ps in shift)
    PASS  power        12 of 12 items passed
    PASS  ir           drop/VSS 2.164 %, drop/VDD 1.595 %
    FAIL  clocks       port_skew/func/SS/core_clk: 0.052254 ns (at most 0.04705), u_stage5/u_port_pc0/wp_valid
                       at 0.4958, mean 0.4435; 4 of 1762 port registers over
                       (clock-pin slew at TT now 50.2 ps)

A timing session on that check's extraction (SS, late derate) put the
valid register of u_stage5/u_port_pc0 at 530.9 ps and the port's data
registers at 473.2 to 474.8 ps. The valid register hangs on
``clkbuf_leaf_45_core_clk``, behind three delay cells that the clock-tree
stage put in its branch; no lift stage of an earlier round stands ahead
of it. Four other valid registers trailed their data by 29 to 31 ps in
the same way. Round 4's eco_valid_unlift.tcl gives back lift stages only,
so it could not mend this, and round 5 was given eco_valid_retap.tcl
(commits adb7540 and 574af50): each valid register that trails its
port's data by over 20 ps on a core-tree leaf moves to the leaf within
40 um that comes nearest its data.

Round 4 (variant eco4), 66 minutes: no valid register behind lift stages
trailed (0 stages removed), 10 SRAM clock stages were added at the read
clock pins of 9 SRAMs (two on u_stage6/u_ram_check's, at 424.5 ps), and
827 nets around the listed pins were cleared before routing. It routed
in one attempt (1,948, 236, 189, 4 and 0 violations) and reads setup
+60.8 ps and hold +9.0 ps on the flow's extraction.
Its timing, power and drop checks fail as round 4 of run clean_1 did, on
a stage at an SRAM pin by the west die edge, and on the same port skew as
round 3::

    PASS  power, electrical, slack (setup +55.7 ps, hold +8.4 ps)
    FAIL  ir           drop/VSS: 2.2937 % (at most 2.25), 16.1 mV at u_stage0/u_ram_low/eco_sram_lift28021 (7.614, 234.9)
    FAIL  clocks       port_skew/func/SS/core_clk: 0.05231 ns (at most 0.04705), u_stage5/u_port_pc0/wp_valid

Round 5 (variant eco5) stopped twice in its repair session before it ran
through:

- ``[ERROR FLW-0114] ECO: SRAM lift buffer u_stage6/u_ram_check/eco_sram_lift28026
  does not drive one SRAM pin alone``. Round 4 had given that read clock
  two stages, and eco_sram_relift.tcl took only single stages off a pin.
  It now removes the whole chain, and eco_sram_clock.tcl gives the pin as
  many stages again beside the driver (commit 48eeece).
- ``[ERROR EST-0104] inconsistent parasitics state``, at every buffer that
  followed eco_valid_retap.tcl, which had estimated its two changed nets
  from placement after incremental routing had begun. It now runs among
  the early fragments and estimates nothing itself (commit 574af50).

From its own log::

    ECO before repair
    worst slack max 60.78
    worst slack min 9.02
    ECO: 0 lift stages removed ahead of 0 valid registers trailing their data by over 20.0 ps
    ECO: 5 valid registers trailing their data by over 20.0 ps moved to an earlier leaf:
      u_stage0/u_port_pc0 499.6 to 471.3, u_stage0/u_port_pc1 499.4 to 471.3, u_stage2/u_port_pc0 492.4 to 462.7,
      u_stage2/u_port_pc1 492.8 to 462.2, u_stage5/u_port_pc0 530.9 to 478.9 (leaf output arrivals)
    ECO: 9 SRAM lift buffers removed from the pins (one a chain of 2)
    ECO: 10 SRAM clock stages added on 9 SRAMs or pins ahead of 445.9 ps (slow, derated), each beside its driver
    ECO: 29 cells new, resized or moved, 63 nets to route
    ECO after repair, before routing (new nets without parasitics)
    worst slack max 60.78
    worst slack min 10.09

It routed in one attempt (2,134, 225, 151 and 0 violations) and reads
setup +60.8 ps and hold +10.0 ps on the flow's extraction. Its whole
sign-off run (``signoff run signoff/sheepshead_wds.toml -j 10 --record``,
65 minutes beside the own checks and round 6) gives::

    SIGNOFF FAIL sheepshead_wds (not signed off): 27 passed; failed: clocks;
      not applicable: lock, frozen, antenna, rebuilt, faults, record
    FAIL  clocks       port_skew/func/SS/core_clk: 0.050758 ns (at most 0.04705),
                       u_passthrough/return_stage1[180] at 0.4941, mean 0.4434; 3 of 1762 port registers over

Every other check passes: setup +58.0 ps at SS; hold +18.5 ps at SS,
+8.9 ps at FF in func and +9.8 ps in shift; slew 286.9 ps; clock-pin slew
50.1 ps at TT; IR drop 2.09% VSS and 1.64% VDD; power 210.0 mW; DRC (258
rules), LVS, equivalence, gate simulation of all 12 runs, bench, coverage
and mutants (29 of 30 and 19 of 20 caught). Its lock check found no lock
folder beside the clone; ``signoff run ... --only lock`` with the locked
limits beside it passes at both levels (2 of 2 items each). The record
check wrote its figures to the clone's ``runs/signoff.csv``; they are not
entered here, since the run failed.

The three port registers over, return_stage1[180] to [182], hang on
``clkbuf_leaf_45_core_clk``, the late leaf that round 5 took
u_stage5/u_port_pc0's valid register from. The mean moved by 0.1 ps.

The own checks on round 5's netlist and sign-off extraction::

    clock_tree    FAIL at SS: core skew 107.4 ps (100 allowed), earliest an SRAM read clock at 415.8 ps,
                  latest u_chan7 at 523.3 ps, insertion 523.3 ps; FF passes, 83.6 ps
    flat_timing   func SS setup +39.1, hold +18.5; shift SS hold +18.5; shift FF hold +9.8 (all pass)
                  func FF FAIL: hold -5.6 ps, u_ring_node/ring_out_data[5] to ring_out_data[5]
    port_window   PASS at SS and FF
    lane_clock    PASS, 8 lanes at SS and FF
    integration_timing  PASS at SS and FF (TSV hold at least 26.7 ps, lane-input hold 61.0 ps)
    shift_false_path, slvt_share, util_channels, top-check (27 passed)  PASS

The earliest SRAM read clocks are u_stage6/u_ram_high's (415.8 ps) and
u_stage3/u_ram_high's (421.2 ps): their round-5 stages beside the driver
drive the long wire to the pin harder and bring the pin no later. The
ring output is timed from the ring clock's mean arrival, which the flat
check takes over every ring register, partitions included (302.1 ps at
FF), and sign-off over those it sees (a top register at 196.4 ps); its
register hangs on an early ring leaf at 166.7 ps.

Round 6 (variant eco6, commits cc410d7, 5dccd47 and fdd7dce) repeats
round 5 on its wires with two more fragments: eco_port_retap.tcl moves
port registers more than 35 ps after the port registers' mean to an
earlier leaf, and eco_hold_ring_out.tcl gives ring outputs delay cells
against an estimate of the flat mean. From its own log::

    ECO: port register mean 469.4 ps over 1505 registers; 3 more than 35.0 ps after it moved to an earlier leaf:
      u_passthrough/return_stage1[180] to [182], 529.2 ps on clkbuf_leaf_45_core_clk to clkbuf_leaf_42_core_clk at 481.1
    ECO: 2 SRAM clock stages added on 2 SRAMs or pins ahead of 445.9 ps (slow, derated):
      u_stage3/u_ram_high/u_sram/rclk 442.3, u_stage6/u_ram_high/u_sram/rclk 436.6
    ECO: ring mean 295.8 ps at FF estimated; 4 ring outputs under 15.0 ps took delay cells:
      ring_out_data[5] -6.4 (1), ring_out_data[3] 13.6 (1), ring_out_data[1] -1.5 (1), scan_out[31] 3.2 (1)

It routed in one attempt (1,912 violations after the first pass, 12
before the last, 0 after it) and reads setup +44.9 ps and hold +10.1 ps
on the flow's extraction. Commit 3485f89 makes it the final variant of
the flow and of the top's sign-off configuration.

Its whole sign-off run (``signoff run signoff/sheepshead_wds.toml -j 12
--record``, 50 minutes beside the own checks, with the locked limits
beside the clone) gives::

    SIGNOFF PASS sheepshead_wds: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    N/A   record       17 figures were written to runs/signoff.csv, not compared

    setup    +33.3 ps at SS (rdret_in[182] to u_passthrough/return_stage1[182])
    hold     +18.5 ps at SS, +14.6 ps at TT, +8.7 ps at FF in func, +9.7 ps at FF in shift
    slew     289.6 ps at SS (320 allowed); clock-pin slew 50.1 ps at TT (60 allowed)
    port skew, core clock   26.6 ps at SS, 22.0 ps at TT, 21.5 ps at FF (47.05 allowed)
    IR drop  2.09% VSS, 1.64% VDD (2.25 allowed)
    power    210.0 mW; DRC (258 rules), LVS, equivalence, gate simulation, bench, coverage, mutants pass

The own checks on round 6's netlist and sign-off extraction all pass::

    clock_tree    core insertion 523.3 ps and skew 97.9 ps at SS (earliest a top register at 425.4 ps,
                  SRAMs from 425.7 ps), 342.7 ps and 83.6 ps at FF
    flat_timing   func: setup +12.4 ps at SS, hold +18.5 ps at SS and +8.7 ps at FF;
                  shift: hold +18.5 ps at SS and +9.7 ps at FF
    port_window   PASS at SS and FF; spread 12.9 to 21.8 ps at SS, 5.8 to 15.5 ps at FF;
                  at least 66.9 ps of setup and 26.6 ps of hold margin
    lane_clock    8 lanes, insertion 191.2 ps and skew 12.2 ps at SS, 114.5 ps and 15.0 ps at FF
    integration_timing  TSV setup 66.9 ps and hold 26.6 ps, lane-input hold 61.0 ps, credit hold 62.8 ps
    ir_sum        1.91% VDD, 2.32% VSS (3% allowed)
    slvt_share    15.5% partition, 12.3% top, 14.8% of the whole
    util_channels, top-check (27 passed), shift_false_path  PASS
    scan_shift    PASS: 32 chains (3,594 shift cycles; partition chains 3,338, 1,300 and 48 flops,
                  top chains 24 to 29 875 flops, chain 30 876, chain 31 48)

The scan-shift simulation (``make check-scan-shift-top`` in the clone)
shifts a pattern through every chain of round 6's netlist with the
partition's netlist on every instance and the functional logic running.
Its first run was stopped before it ended; the run recorded here took
53 minutes. Chain 31 ends at ``scan_out[31]``,
behind the delay cell that round 6 added there.

The flat setup of +12.4 ps at SS is on u_passthrough/return_stage1[182],
whose capture clock round 6 moved 48 ps earlier; sign-off reads +33.3 ps
on the same end.

The ring clock tree of round 6 was read in a timing session on sign-off's
netlist and extraction with the functional SDC, one session per corner,
walking from ``ring_clk`` through its buffers to the 52 ring registers and
the 8 partition pins (100 input pins on 41 nets). Its worst slew is
246.3 ps at SS and 239.9 ps at FF, at ``eco_ring26069/A``, a repeater of
repair round 1 (320 ps allowed).

6 Partition's own checks
========================

On the partition's final netlist (``make check-scan-shift-chan
check-shift-false-path-chan``) and on the RTL (``make check-four-state``)::

    scan_shift PASS: 3 chains (3338, 1300 and 48 flops, parity 0, toggles seen)
    shift_false_path: 4686 of 4686 SI pins fed by a chain bit
    shift_false_path: 4686 of 4686 SE pins fed by scan_en
    shift_false_path: 66 of 66 clock gate test pins fed by scan_en
    shift_false_path PASS
    four_state: lanes up 8 of 8, ring bytes out 4, write ports with a half beat 8 of 16
    four_state PASS

7 Not run
=========

The hand-off views, the port report and the hand-off check were not
rebuilt from the mended design, and a single uninterrupted ``make
signoff`` was not made.

CI (``.ci/run`` with an empty HOME and the locked limits beside it) on a
clean clone of commit 53aad5f passed in 10 min 42 s (rc=0) with nothing
beside it, and on commit 16d6f29 in 11 min 2 s, with the top's
scan-shift simulation beside it. On commit a02dd8c it had passed in
21 min 0 s, with the flow and the partition's sign-off beside it.
