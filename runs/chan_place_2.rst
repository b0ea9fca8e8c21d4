.. ============================================================================
.. chan_place_2.rst  Partition placement with the pipelined release unit
.. ============================================================================

======================================================================
Run chan_place_2: wds_chan placed with the pipelined release unit
======================================================================

1 Run
=====

The partition flow of run chan_place_1 was repeated from synthesis with the
release unit pipelined as that record describes, on 4 threads, placement
stage, ideal clocks, SS and FF.

2 Figures
=========

The timing report of the placed database gave these lines.

.. code-block:: text

   slow  setup WNS     50.5 ps  TNS        0.0 ps  hold WNS     12.7 ps  TNS        0.0 ps
   fast  setup WNS    183.4 ps  TNS        0.0 ps  hold WNS      0.9 ps  TNS        0.0 ps

The change is summarized below.

==================================  ==============  ==============
Figure                              chan_place_1    chan_place_2
==================================  ==============  ==============
Setup WNS at SS                     -518.2 ps       +50.5 ps
Setup TNS at SS                     -305.6 ns       0
Release register to register        -558 ps         +167 ps
Worst path                          u_release       u_queue
Top ports into the release unit     failing         +87.5 ps
Release flops                       939             1,067
==================================  ==============  ==============

3 Diagnosis and fix
===================

The report inputs from the top now load a register at the partition edge
before any compare, the due time ``c + WL`` is precomputed for each stack so
that ``cmd_sid`` only drives a 4:1 select, and the overlap check and the key
search run side by side and meet in the last gates. Entry valid and matched
bits are plain flops, so the late decisions never reach a clock-gate enable.
The cost is 128 flops and about 6% of the unit's area, and a report deadline
one cycle earlier (edge ``c + WL - 2``), which still lets a command driven in
the cycle after its credit pulse meet its own burst at WL = 2.

4 Not run
=========

Clock tree, routing and extraction were not part of this run.
