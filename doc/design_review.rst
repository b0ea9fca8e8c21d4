.. ============================================================================
.. design_review.rst  Review findings, fixes and covering runs
.. ============================================================================

===============================
Sheepshead-WDS Design Review
===============================

1 Findings
==========

The architecture was reviewed before design work by reviewers who had no
part in it and were given only the requirements and the plan. They worked
concrete cases through it, recomputed its budgets, and reported only faults
that they could show with a failing case. Findings R1 to R12 come from that
round. R13 to R18 were found on a second reading of the corrected plan.
R19 and R20 come from the review of the plan's revisions after the first
full pass, which changed the drop split, the SRAM load and the outline and
restated the write-port spread. R21 to R23 come from the review of the
changes to the elastic buffer, the ring node's handshake at a core reset
and the write port's output register. Every fault but R1 was fixed in the
Sheepshead-WDS Specification or the Interface Specification, and no
requirement was eased.

The findings, their fixes and the runs that cover them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A channel at full rate with WL = 8 and a command lag of 128 holds
       each slot 150 cycles and needs 37.5 slots, but has 32. It runs at
       about 85% of full rate.
     - serious
     - None possible, because the staging size is fixed. The bound
       L + WL + 15 <= 128 is stated and the shortfall is listed as open.
     - workload, lag128
   * - R2
     - A lane reset alone moves the elastic buffer's write pointer from
       0101 to 0000 while the core side runs, and the core reads stale
       beats.
     - serious
     - Both sides of the buffer are reset together and resume only after
       both have left reset.
     - lane_reset, core_reset
   * - R3
     - A core reset alone leaves the host with credits that the block no
       longer honours, and lane and host then wait on each other.
     - serious
     - ``lane_credit`` is held high while a lane is down. Pulses are never
       adjacent, so a high of two cycles tells the host to retrain.
     - core_reset
   * - R4
     - A lane reset after beats 0 and 1 of a granted burst leaves the
       slot half written and blocks the output for every lane.
     - serious
     - A lane requests the crossbar only for a complete burst, and a
       granted burst finishes streaming before the reset empties the queue.
     - lane_reset
   * - R5
     - With eight lanes sending to one channel, a command 30 cycles behind
       its data arrives before the burst reaches the table and is lost.
     - serious
     - An unmatched command waits and is compared with each report until
       its deadline. The minimum lag is stated.
     - collide, errors
   * - R6
     - With WL1 = 14 written over the ring, a core reset alone clears the
       core copy but not the ring copy, and the burst leaves 14 cycles
       early.
     - serious
     - One copy of each write latency and counter, in the core domain,
       reached over the ring by a handshake
     - ring, core_reset
   * - R7
     - With the strobe from an inverter alone, the latest data pin of a
       write port fails the driver window by 52 ps at SS and 10 ps at FF.
     - serious
     - About 100 ps of delay cells at SS in each strobe path, balanced
       against the port's 73 registers
     - window-and-spread report of the top
   * - R8
     - An entry held from the grant gives lag 122 with 32 entries and 90
       with 24, not 128 and 96.
     - moderate
     - The entry bound L + 8 <= 4 x entries is stated, and the table has
       ``OUTSTANDING`` + 2 entries.
     - entries
   * - R9
     - A core reset alone clears both pass-through stages and loses the
       neighbouring read path's returns.
     - moderate
     - The pass-through stages have no reset.
     - core_reset
   * - R10
     - The top's units sum to 15,300 cells, not 18,800, and its hold
       buffers and repeaters were left out.
     - moderate
     - Totals corrected to 20,000 to 24,500 placed cells, reported against
       the estimate of 18,000
     - cell counts at synthesis and placement
   * - R11
     - A stacked column of three SRAMs is 113 um tall and turns the die to
       about 1.3:1, and turning the macros puts their gates across.
     - moderate
     - Three SRAMs side by side, R0 or MY, each pin edge facing a gap of
       at least 4 um into the crossbar band
     - floorplan check in CI
   * - R12
     - The top's supply feed had no pitch, so its share of the drop could
       not be checked.
     - moderate
     - Feed points on M9 at a 50 um pitch for each rail
     - top IR-drop run
   * - R13
     - A burst reported in the same cycle as its command's table lookup is
       missed by both the lookup and the comparison of later reports.
     - serious
     - Each report is also compared with the command in the lookup stage
       (Interface Specification, section 5.3, first row).
     - collide
   * - R14
     - A burst that arrives after its command missed stays live and later
       gives stale data to the next use of its key, and misses leak slots
       until the channel blocks.
     - serious
     - One live burst per key, a newer one replacing it (``REPLACED``), and
       a live burst not taken within 257 to 384 cycles retired (``STALE``)
     - errors
   * - R15
     - After a lane reset the host cannot tell which uncredited bursts were
       staged, so bursts are lost or written twice.
     - serious
     - Every credit due is sent, each followed by a low cycle, before the
       lane goes down, and the host resends the bursts it holds no credit
       for. Only a training beat accepted after the reset raises the lane.
       Training beats that trail the first credit are discarded silently,
       and only one after a data beat counts in ``TRAIN_ERROR``.
     - lane_reset
   * - R16
     - A lane reset reaches running core logic asynchronously and can leave
       it partly reset.
     - serious
     - The asynchronously cleared synchronizer stages are followed by two
       plain flops, so assertion is synchronous as well.
     - lane_reset, crossings check
   * - R17
     - A table of 24 entries gives L <= 88 and cannot hold full rate at
       the required lag of 96.
     - moderate
     - The table has ``OUTSTANDING`` + 2 entries, and a depth of 24 would
       have needed exactly 26. The depth chosen at trial synthesis is 32.
       Every held entry also holds one of the 32 slots, so its 34 entries
       never stop a grant and the staging bound binds.
     - entries
   * - R18
     - The top IR-drop run had no load for the eight partitions, so the
       drop at their supply pins was understated.
     - moderate
     - The top run applies each partition's power from the workload at its
       supply pins, which is the sign-off default for a hardened block.
     - top IR-drop run
   * - R19
     - A port whose 73 rising edges arrive within 20 ps and whose falling
       edges each come 55 ps later has a same-direction skew of 20 ps and
       passes, while its pins switch over 75 ps of the bit time.
     - serious
     - The spread stays the latest minus the earliest arrival over all 73
       pins, both edges pooled, at each corner, and the output stage must
       have balanced edges.
     - ``make check-port-window``, which pools both edges: open at SS in
       run top_eco_1, met on the final top, run mend_1's round 6 (12.9
       to 21.8 ps at SS, 5.8 to 15.5 ps at FF). Its case is
       ``case-port-window``.
   * - R20
     - A 520 x 208 um die has exactly 108,160 um2 and passes a goal on the
       die area alone.
     - moderate
     - The goal holds the die area at exactly 108,160 um2, and the
       floorplan check holds the width at 416 um and the height at 260 um.
     - floorplan check, items ``outline/width`` and ``outline/height``,
       whose case ``case-floorplan-outline`` runs in ``make check-cases``
   * - R21
     - Channel j's slots are all held. Lane B1 to B3 fill the lane queue,
       B4 and B5 follow, and a training beat after B5 would overwrite an
       unread entry if the encode stage stayed empty while the queue is
       full, leaving 8 data beats in the buffer. The plan gave the credit
       split as two bursts of buffer entries.
     - moderate
     - The Specification, section 5.1, gives the split as 12 beats in the
       lane queue, 1 in the encode stage and 7 in the buffer, with the
       encode stage loading whenever it is empty and training beats
       dropped as they are read. The eighth entry holds at most one
       training beat.
     - bench run ``train_overflow``, which sends two training beats after
       the fifth burst and between the fourth and fifth
   * - R22
     - Two training beats four lane cycles apart behind a full lane queue
       count once, while the table of requests that meet and the
       register table said that every training beat after data counts.
     - minor
     - Both tables and the first paragraph of the Interface
       Specification, section 3.2, except a training beat that finds no
       room.
     - bench run ``train_overflow``, which reads ``TRAIN_ERROR`` after
       each round
   * - R23
     - A core reset inside a ring reset, or at power-up with the core
       reset released first, would leave the ring's copy of the core
       reset low if the ring reset cleared its synchronizer, and the core
       side would then never take a request.
     - serious if built so
     - The stages of ``wds_sync`` have no reset and follow their input in
       every reset (Specification, section 4.3).
     - read in the synchronizer's RTL; no bench run puts a core reset
       inside a ring reset

The findings of the two protocol models, and the rules decided from them,
are listed in the Sheepshead-WDS Specification, section 10.3.
