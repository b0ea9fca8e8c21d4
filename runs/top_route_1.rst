.. ============================================================================
.. top_route_1.rst  First routed top and its first whole sign-off run
.. ============================================================================

=====================================================
Run top_route_1: first routed top and sign-off of it
=====================================================

1 Run
=====

The placement and clock tree of run top_cts_2 (its last try) went on to
global and detailed routing, fill and GDS on 8 threads, on the partition
views of run chan_route_2. Then ``signoff run signoff/sheepshead_wds.toml``
judged every check in both modes. The build folder of this run was lost
before its logs were copied, so the figures below are those noted while
the run was read, not excerpts of its logs.

2 Figures
=========

=======================================  =========================================
Item                                     Result
=======================================  =========================================
Top cells, fill and taps left out        37,740
Hold cells before repair                 1,567 HB4xp67 and 4,667 BUFx2
Global route                             no overflow, 14.3% of the resources used
Detailed route                           0 violations, 43 minutes, 26 GB peak
=======================================  =========================================

The sign-off run passed lock, size, placement, design, bench, coverage,
structure, crossings, parasitics, corners, rtl, equiv, grid, macros,
gatesim, power, lvs and routing, and found antenna without rules to judge
on ASAP7. The results of drc, clocks, sdc, constrained, exceptions, levels
and record were not read before the run's folder was lost. It missed the
following.

==============================  ========================================================
Check                           Miss
==============================  ========================================================
electrical                      839 pins over the 320 ps slew limit at SS, worst 466 ps
                                at ``u_stage3``; ``scan_in[31]`` without a buffer
slack, setup func SS            -51.5 ps at 4 write-gate enables, from a partition's
                                ``xbs_beat_valid`` across the die
slack, output_setup func SS     -404 ps at ``scan_out[21]``, which the flow did not
                                repair against its 470 ps budget
slack, hold func SS             -27.6 ps at 15 command inputs
slack, hold func FF             -16 ps at 79 SRAM write inputs
slack, hold shift SS            -130 ps at 65 ends, from the ring request into the
                                core synchronizer's first stage
slack, output_hold shift        -69 ps at ``scan_out[1]``, a lane chain's output, whose
                                registers sit about 200 ps ahead of the core mean
ir                              4.36% on VSS and 4.27% on VDD against 2%, at the
                                SRAMs ``u_stage0/u_ram_low`` and ``u_stage7/u_ram_check``
==============================  ========================================================

3 Cause and fix
===============

- Write-gate enables. The gate's clock pin sits about 220 ps ahead of its
  registers, and the enable came from across the die. The RTL now opens
  the gate on the stage's own ``receiving`` register for the whole burst
  (``wds_staging``); the registers load an unused value between beats.
- Slew. The tree balance, the delay cells and the resizer's hold buffers
  come after the placement's slew repair. The top now repairs slew and
  capacitance again after the tree, with 20% in hand (``post_cts.tcl``,
  ``SLEW_MARGIN``, ``CAP_MARGIN``).
- Hold after routing. The top keeps 30 ps of hold in the flow instead of
  15, and a post-route repair stage (``eco.tcl``) repairs what is left on
  extracted parasitics.
- Shift mode. The shift SDC now leaves the registers' D pins untimed, as
  the partition's does, since with ``scan_en`` high only SI is loaded.
  The lane chains' outputs get delay cells in the post-route stage, which
  lists the shift-mode hold misses in a session of its own.
- IR drop. Each SRAM draws about 4 mA from 8.36 by 33.6 um, and its current
  ran up to 5 um along 0.12 um M5 straps to the core grid's M6, 10.8 um
  apart. The SRAM grid now has M5 every 1 um and M6 every 2.16 um over each
  SRAM, joined to M7.
- Names. 1,110 nets bore the name of an instance (the delay cells took
  ``-net_name`` equal to ``-buffer_name``). They were renamed on the routed
  database by a one-off script before sign-off; the hooks now name the
  nets apart, so a rebuild needs no renaming.
