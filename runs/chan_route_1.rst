.. ============================================================================
.. chan_route_1.rst  Partition routed to GDS and judged by sign-off
.. ============================================================================

=================================================
Run chan_route_1: wds_chan routed and signed off
=================================================

1 Run
=====

The partition was taken from placement through clock tree, global and
detailed routing, antenna repair, fill and GDS on 8 threads, and then judged
by a whole ``signoff run signoff/wds_chan.toml`` in both modes at SS, TT
and FF. The layout was built while the release unit was being pipelined, so
it predates commits 68f4888 (the final release pipeline) and 0bcde80 (the
training gate). The outline is 40 x 128.52 um, sized at 58% after the scan
swap.

2 Figures
=========

The verdict was SIGNOFF FAIL, with every check passing but two. The main
figures of the run are given below.

=================================  =========================================
Figure                             Value
=================================  =========================================
Placed cells                       17,605 (4,664 registers)
Utilization                        63.9%
Setup slack, func, SS              +18.3 ps (xbs_grant to the lane queue)
Hold slack, func, FF               +6.5 ps
Core clock arrival at SS           242 ps, port registers within 16 ps
Lane clock arrival at SS           186 ps, port registers within 9 ps
Clock skew, sign-off figure        199 ps (shift mode, scan_clk over all trees)
Router violations, DRC markers     0, 0 (16,788 stock markers)
LVS                                clean
Static IR drop                     0.26% VDD, 0.23% VSS (limit 1%)
Power on the workload, TT          5.38 mW
Coverage, lines and branches       100%, 100%
Mutants caught                     90% of all, 95% in control logic
=================================  =========================================

The two failing checks are these.

.. code-block:: text

   rtl     registers: 14 of 4701 registers' next states differ from the RTL:
           u_release.g_port[0].u_schedule.write_due[0] ... and 9 more
   record  runs/signoff.csv has no row for wds_chan

3 Diagnosis
===========

The ``rtl`` failure is the layout being older than the release RTL: the
due-time registers of the schedule changed after the flow read the sources.
The ``record`` check needs a first recorded run. Both stand in
``signoff/pending``. The sign-off figure of 199 ps is the largest over modes and comes from shift
mode, where scan_clk spans the ring, lane and core trees. The functional
core skew of this run was about 40 ps.

4 Next
======

The partition was rebuilt from the current RTL in run chan_route_2.
