.. ============================================================================
.. chan_route_2.rst  Partition rebuilt from the current RTL and signed off
.. ============================================================================

======================================================================
Run chan_route_2: wds_chan rebuilt from the current RTL and signed off
======================================================================

1 Run
=====

The partition was built from synthesis to GDS on the RTL of commit 2b96132
on 8 threads in 42 minutes, 29 of them in detailed routing, and judged by a
whole ``signoff run signoff/wds_chan.toml``.

2 Figures
=========

Every check passed except ``record``, which needs a first recorded run. The
``rtl`` check passed, which left the pending row written for run
chan_route_1 covering nothing, so that row was removed.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Outline                             40.000 x 129.060 um, 57.9% after the swap
Placed cells                        17,504, SLVT 14.5%
Utilization, routed                 63.9%
Setup, func, SS and FF              +12.5 ps, +162.3 ps, TNS 0
Hold, func, SS and FF               +33.9 ps, +10.6 ps
Hold, shift, SS and FF              +37.1 ps, +12.2 ps
Core clock at SS                    235 to 285 ps, skew 50.3 ps (FF 34.4 ps)
Lane clock at SS                    179 to 197 ps, skew 18.0 ps (FF 14.6 ps)
Global-route overflow               none
Router violations, DRC, LVS         0, 0, clean
Static IR drop                      0.32% (limit 1%)
Power on the workload, TT           5.42 mW
==================================  ==========================================

3 Decisions
===========

Setup repair had moved the buffers above a critical clock gate to SLVT and
pulled one table entry 23 ps early, so every clock-tree driver is now kept
from repair. Clock gates are clustered eight at a time within 30 um, which
took core skew from 79.6 ps with the stock tree to 50.3 ps after routing.
This setting is not robust: on an older placement it gave 49.5 ps against
45.7 ps with the stock tree. One HB4xp67 cell before each of the 146 lane
capture registers covers the 120 ps minimum input delay and took the worst
lane hold at SS from -77.4 to +3.5 ps, with about 290 cells on the lane
inputs in place of about 1,050 buffers.

4 Open
======

Of the 1,024 hold buffers, 778 sit on scan hops and come from the flow's
15 ps hold margin. The top has to be rebuilt on the views written from this
database, because the partition is now 129.06 um tall.

5 Rebuild
=========

The partition was built again from the same RTL and scripts in a new build
folder, on 8 threads, and gave the same figures (setup 0.012485 ns, hold
0.010604 ns, 15,409 synthesized cells, 3,144.1 um2 of cells). Its whole
sign-off run, at patience 3 on a loaded machine, ended as follows. A first
run at the default patience had stopped the shift-mode timing audit by its
time-out, so clocks, sdc, constrained and exceptions could not run.

::

    PASS  slack        33 of 33 items passed, 893 s
    PASS  drc          3 of 3 items passed, 2247 s
    PASS  ir           2 of 2 items passed, 2272 s
    PASS  mutants      2 of 2 items passed, 2743 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wds_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
