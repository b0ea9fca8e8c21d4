.. ============================================================================
.. chan_place_1.rst  First placement of the channel partition
.. ============================================================================

==============================================
Run chan_place_1: first placement of wds_chan
==============================================

1 Run
=====

The first full-size synthesis and placement of ``wds_chan`` at 941 ps, with
``OUTSTANDING`` = 32, scan flops swapped to SDFH, clock gates in, 5% OCV and
30 ps setup uncertainty, timed at SS and FF with ideal clocks. It ran with 8
threads in 5.5 minutes (synthesis 48 s, floorplan 2 min 03 s, placement
2 min 14 s).

2 Figures
=========

The run's timing report gave these lines.

.. code-block:: text

   slow  setup WNS   -518.2 ps  TNS  -305558.2 ps  hold WNS     27.7 ps  TNS        0.0 ps
   fast  setup WNS   -139.6 ps  TNS   -64834.9 ps  hold WNS     14.2 ps  TNS        0.0 ps

The cell count by unit at synthesis is given below.

====================  =======  ======
Unit                  Cells    Flops
====================  =======  ======
u_release             7,305    936
u_queue               3,733    1,952
u_buffer              2,122    1,166
u_encode              602      159
u_regs                596      76
u_ring_node           347      68
u_capture             292      146
u_credit              50       7
reset synchronizers   40       16
total                 15,092   4,526
====================  =======  ======

The outline is 40.000 x 110.700 um, sized at 58% of the synthesized area.
Placement reached 67.8% because the swap to SDFH comes after the outline is
sized. SLVT cells are 23.0% of the total.

3 Diagnosis
===========

All 730 failing endpoints are in ``u_release``. The command input register
feeds about 1,445 ps of logic in series: the overlap check of one schedule,
the 34-entry key compare of the table, the other schedule, the table entry
update and the slot pool's free vector. The ``stg_report_key`` input arrives
565 ps into the cycle and feeds the waiting-command match, the table and the
pool in the same cycle.

4 Fix
=====

The release unit is pipelined: report inputs are registered at the partition
edge, frees from replacement and stale retirement are registered before the
pool, and the overlap check and key compare run side by side. The outline is
sized from the area after the scan swap so that the floorplan starts at 58%.
Depths of 24 and 28 synthesized to 14,165 and 14,726 cells, so
``OUTSTANDING`` stays at 32, the depth nearest 20,000 placed cells.
