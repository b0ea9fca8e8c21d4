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
worst hold slack of +13.1 ps. Detailed routing was running when this
record was written.

Not run: the top's detailed route to its end, its five repair rounds,
its whole sign-off run, the own checks on the mended top and a single
uninterrupted ``make signoff``. CI on a clean clone of commit a02dd8c
passed in 21 min 0 s, with the flow and the partition's sign-off beside
it.
