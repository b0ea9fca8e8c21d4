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

A whole sign-off run of the routed database (``-D variant=base``, 6
threads, 72 minutes, drc the longest at 4,306 s) passed lock, size,
placement, design, bench, coverage, mutants, gatesim, equiv, rtl,
structure, macros, grid, routing, power, drc, lvs, corners, parasitics,
sdc, constrained, exceptions and levels. Those checks failed only on
pending rows written before the run, which are now removed. It gave
280.2 mW on the workload, 23,213 synthesized cells and 5,323.9 um2 of top
cells. Its misses in timing, slew, clocks and IR drop follow.

::

    fail setup/func/SS: -0.013717 ns (at least 0), u_chan7/xbs_req to u_crossbar/xbs_grant[5]$_SDFF_PP0_/D; 2 of 15550 endpoints miss
    fail hold/func/SS: -0.010942 ns (at least 0), cmd_tag[22] to u_command/chan_cmd_tag[22]$_DFF_P_/D; 10 of 15553 endpoints miss
    fail hold/func/FF: -0.046487 ns (at least 0), ring_in_valid to u_chan0/ring_in_valid; 63 of 15553 endpoints miss
    fail output_hold/shift/SS: -0.074777 ns (at least 0), u_chan0/scan_out[1] to scan_out[1]; 2 of 1490 endpoints miss
    fail hold/shift/FF: -0.019989 ns (at least 0), u_stage0/write_beat[28]$_DFF_P_/QN to u_stage0/u_ram_low/u_sram/wdata_in[28]; 43 of 9380 endpoints miss
    fail slew/func/SS: 437 pins over; worst place17295/A 0.5478 ns (at most 0.32)
    fail slew/func/TT: 136.8 ps (at most 60), u_ring_node/req$_SDFFE_PP0P_/CLK; 44 of 6178 pins over
    fail drop/VSS: 2.8401 % (at most 2), 19.9 mV at clock_sram_rclk_u_stage1_u_ram_low_u_sram (25.056, 227.34)
    fail drop/VDD: 2.5544 % (at most 2), 17.9 mV at clkbuf_3_6_0_u_stage7/u_port_pc0/port_clk (384.426, 255.69)
    fail unlisted/func: 24 crossings with no [[crossing]] entry: scan_in[10] (asynchronous) to u_chan3.scan_in[1] (lane_clk3), ...

The crossings miss came from the new false path on the chain inputs'
setup, which makes ``scan_in`` an asynchronous input in functional mode.
It now has a static entry, since no register loads SI there, and a run of
crossings alone on the same database then passed (13 of 13 items).

4 Post-route repair
===================

The post-route repair (``make top-eco``) listed 45 shift-mode hold ends
short of 10 ps. Its first try stopped on a port's net (RSZ-3001), which is
now taken from the port's terminal. The second try read the same setup as
sign-off before repair (``worst slack max -13.72``, ``worst slack min
-37.02``) and then made these changes::

    [INFO FLW-0063] ECO: 43 shift-mode hold ends took 45 delay cells
    [INFO RSZ-0038] Inserted 107 buffers in 113 nets.
    [INFO RSZ-0032] Inserted 382 hold buffers.
    [INFO FLW-0064] ECO: 538 cells new, resized or moved, 1020 nets to route

Detailed routing of the touched nets then worked over the whole die and
still held 4,896 violations 19 minutes into its first iteration, so the
run was stopped before it ended. Why the router reopened so much for 1,020
nets was not found. The repaired database has therefore not been routed
or judged.

5 Own checks
============

The own checks read the sign-off extraction of the routed database before
repair.

==================================  ==================================  =========================
Check                               Result                              Limit
==================================  ==================================  =========================
Write-port window at SS             setup 31.0 to 77.6 ps, hold 40.4    met
                                    to 80.3 ps of margin
Spread of the 73 pins at SS         76.4 to 102.7 ps                    60 ps, missed on all 16
Window and spread at FF             spread 36.5 to 56.6 ps, setup       met
                                    45.7 ps, hold 94.1 ps of margin
Core insertion through the levels   550.4 ps SS, 345.4 ps FF            595 ps, met
Core skew through the levels        169.9 ps SS, 105.5 ps FF            100 ps, missed
Lane clocks                         179.9 to 197.8 ps, skew 18.0 ps     350 ps and 80 ps, met
Shift false path proof              43,531 scan flops, 143 others       passes
Scan shift simulation               32 chains, 48 to 3,331 flops,       passes
                                    3,587 shift cycles
==================================  ==================================  =========================

The top's own registers span 380.5 to 489.6 ps at SS and the partitions'
470.7 to 550.4 ps, so the partitions sit about 60 ps late and the top's
earliest registers about 100 ps early.
