.. ============================================================================
.. top_place_1.rst  First placement of the top level
.. ============================================================================

==============================================
Run top_place_1: first placement of the top
==============================================

1 Run
=====

The top ``sheepshead_wds`` was synthesized with the eight partitions as
hardened blocks, using Liberty and LEF views written from the placed
partition one corner per session, floorplanned on a 416 x 260 um die and
placed on 8 threads, with ideal clocks at SS and FF.

2 Figures
=========

The main figures of the run are these.

=================================  ===================================
Figure                             Value
=================================  ===================================
Cells after synthesis              23,213, plus 8 partitions, 24 SRAMs
Cells after placement              29,045
Flops                              6,178
SLVT share                         13.8%
Setup WNS, TNS at SS               +55.1 ps, 0
Hold before the tree               -10.5 ps (SRAM write inputs)
Global-route overflow              none, 13.5% use
Channels between partitions        11.84 um
Partition outline                  40 x 128.52 um
Write-port spread at SS            13 to 28 ps
Write-port setup and hold at SS    74 to 88 ps, 128 to 131 ps
=================================  ===================================

The run took 56 s for synthesis, 65 s for the floorplan and 4 min 43 s for
placement.

3 Decisions
===========

Routability mode of global placement was turned off for the top, because it
counted the partitions' blocked layers as overflow and ran for up to 35
minutes, while global routing without it found no overflow.

Every constant SRAM pin had its own tie cell after the floorplan. Merging
them to one per level and SRAM removed about 1,700 cells.

Scan hops that leave a write port's cluster, and chain ends, have their own
buffer. Before that, single write-port pins arrived up to 106 ps late and the
spread exceeded 60 ps.

The shared stitch walked the whole die in columns and left the end of chain
30 about 400 um from its west pin, 59 ps over the 470 ps port budget. The
top now stitches in U-shaped strips so that both ends of every chain lie
near the west edge.

4 Open
======

The top is about 4,500 cells over the plan's 20,000 to 24,500 estimate,
mostly port buffers and the output inverters of the scan flops (SDFH has only
QN). The count is within the limit of 36,000. The beat selects of all eight
channels gather at the die centre, a hot spot of 80 to 89% routing use.
Clock tree, routing and IR drop were not part of this run.
