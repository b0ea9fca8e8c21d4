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
rounds route on 14, 14, 12, 12 and 12): ``make chan-final chan-views``,
then ``make top-final``, then both whole sign-off runs and the own checks.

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
shift mode at FF. The partition's own scan-shift simulation was not run
on this netlist.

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

No sign-off check was run on round 2's database.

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

Sign-off checks on repair round 2, rounds 3 to 5 of the top, its whole sign-off
run, the own checks on the mended top (clock tree, flat timing, port
window, IR sum, lane clock, integration timing, scan shift of the top,
SLVT share), and a
single uninterrupted ``make signoff``. The chain was set to stop after
round 2, since round 3 could not end within the working time. ``make
top-final`` starts again from round 1; to go on from round 2's database,
run ``make top-eco3 top-eco4 top-eco5``.

CI on a clean clone of commit a02dd8c passed in 21 min 0 s, with the flow
and the partition's sign-off beside it.
