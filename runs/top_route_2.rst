.. ============================================================================
.. top_route_2.rst  Top routed on the SRAM grid and the new write gates
.. ============================================================================

=====================================================
Run top_route_2: top routed on the new grid and gates
=====================================================

1 Run
=====

The top was built from synthesis to GDS on 8 threads, on the views of the
rebuilt partition (run chan_route_2), with the changes that run
top_route_1 called for: the write gates open on the stage's receiving
register, the shift SDC leaves D pins untimed, the chain ends' setup is
not timed in functional mode, slew is repaired again after the tree, and
each SRAM has its own M5, M6 and M7 straps up to M8.

A first try of this run stopped in the tree step. The added slew repair
could not buffer ``scan_en`` ahead of kept clock gates::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'clone_1_u_stage7/u_select_gate/u_icg/SE' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net17884

A second try with 30 ps of hold margin stopped in hold repair::

    [INFO RSZ-0032] Inserted 10380 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Clock gates are no longer kept, and the hold margin stayed at 15 ps. A
third try, on the first SRAM grid, left four SRAMs without supply, since
their M6 straps met no core M7 strap. It was stopped in detailed routing.

2 Figures
=========

The table compares the run with run top_route_1.

==================================  ===================  ===================
Item                                top_route_1          top_route_2
==================================  ===================  ===================
Setup after the tree, placement RC  -94.1 ps             +15.2 ps
Hold after the tree                 met                  +12.8 ps
Hold cells before repair            1,567 HB4xp67        1,747 HB4xp67
Hold buffers from repair            4,667                4,331
Global-route overflow               0 (14.3%)            0 (14.7%)
Detailed route                      0 violations, 43 min 0 violations, 99 min
==================================  ===================  ===================

Detailed routing took 18,237, 2,455, 1,874, 20, 4, 4 and 0 violations
over its iterations. It ran at the same time as other jobs, and the SRAM
straps on M6 and M7 leave fewer tracks over the SRAMs.

3 Sign-off before the post-route repair
=======================================

A sign-off run of the routed database (``-D variant=base``) gave the
following misses in timing and slew.

::

    fail setup/func/SS: -0.013717 ns (at least 0), u_chan7/xbs_req to u_crossbar/xbs_grant[5]$_SDFF_PP0_/D; 2 of 15550 endpoints miss
    fail hold/func/SS: -0.010942 ns (at least 0), cmd_tag[22] to u_command/chan_cmd_tag[22]$_DFF_P_/D; 10 of 15553 endpoints miss
    fail hold/func/FF: -0.046487 ns (at least 0), ring_in_valid to u_chan0/ring_in_valid; 63 of 15553 endpoints miss
    fail output_hold/shift/SS: -0.074777 ns (at least 0), u_chan0/scan_out[1] to scan_out[1]; 2 of 1490 endpoints miss
    fail hold/shift/FF: -0.019989 ns (at least 0), u_stage0/write_beat[28]$_DFF_P_/QN to u_stage0/u_ram_low/u_sram/wdata_in[28]; 43 of 9380 endpoints miss
    fail slew/func/SS: 437 pins over; worst place17295/A 0.5478 ns (at most 0.32)

The post-route repair (``make top-eco``) lists 45 shift-mode hold ends
short of 10 ps for its delay cells. Its first try stopped on a port's net
(RSZ-3001), which was fixed by taking the net from the port's terminal.
