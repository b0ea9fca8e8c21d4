.. ============================================================================
.. top_cts_2.rst  Top clock tree balanced by its own hook
.. ============================================================================

================================================
Run top_cts_2: top clock tree balanced by a hook
================================================

1 Run
=====

The top was synthesized and placed again on the views of run chan_route_2
(partition 129.06 um tall) and taken through the clock tree on 8 threads.
The clock tree was tried four times on one placement, and the last try
(run6 in the build logs) went on to global and detailed routing, recorded
in run top_route_1. Arrival figures come from one-corner sessions with
placement parasitics on the database saved before repair
(``4_1_balanced.odb``).

2 Cause
=======

The stock tree with ``-no_insertion_delay`` put the top's free registers at
416 ps on average at SS and the gated ones at 515 ps, and five in six
registers are gated. On the placement before, the gated means by gate type
ran from 500 to 561 ps and the latest register reached 628 ps. Hanging
the clock gates higher up the tree, the first idea, loaded the upper nets
with long wires and drove the free registers up to 777 ps. SRAM clock pins
hung straight on leaf nets added 50 fF each and missed their targets by up
to 538 ps.

3 Fix
=====

``flow/sheepshead_wds/balance_tree.tcl`` delays the free leaves to the
gated mean with delay cells, evens out early and late gates, and gives each
SRAM clock pin and the partitions' spine a buffer of its own at the nearest
pin of the chosen tree net (specification, section 4.5). Ahead of the
resizer, ``post_cts.tcl`` gives every endpoint more than 5 ps short of hold
an HB4xp67 where setup has 100 ps to spare, because the resizer repairs hold
with BUFx2 alone.

The table below compares the registers' clock arrival before and after the
hook, in ps at SS.

==============================  ===============  ===============
Group                           Stock tree       Balanced
==============================  ===============  ===============
Free registers, mean            416              509
Gated registers, mean           515              504 to 525 by gate type
Latest top register             not measured     580
Partition clock pins            held off         302 to 320
==============================  ===============  ===============

At FF the balanced groups lie at 308 to 322 ps on average, and the
partition pins at 205 to 222 ps. The partitions' own insertion of 206 to
268 ps at SS puts their registers at 508 to 588 ps.

The tries differ in hold repair as follows.

=================================  ==============  ==================================
Try                                Hold cells      Result
=================================  ==============  ==================================
SRAM pins on leaf nets             10,011 BUFx2    stopped, RSZ-0060, hold -170 ps left
Own SRAM buffers, resizer only     9,304 BUFx2     setup -82.7 ps, hold met
HB4xp67 ahead of the resizer       1,567 + 4,667   setup -94.1 ps, hold met
=================================  ==============  ==================================

Freeing the delay cells for the resizer (``unset_dont_use``) changed
nothing: it still chose BUFx2 only.

4 Open
======

Five clock-gate enables miss setup by up to 94 ps at SS with placement
parasitics, on the path from a partition's ``xbs_beat_valid`` across the die
to the write gates of the far stages, for example ``u_chan7`` to
``u_stage0/u_write_gate``. The gate's clock pin sits about 220 ps ahead of
the registers, since its gated subtree has three levels, and the ICGx1 needs
79 ps of setup. The fix is in the RTL (a registered enable) or a shallower
gated subtree, and it was not made in this run. The partition pins land
26 to 44 ps later than aimed.
