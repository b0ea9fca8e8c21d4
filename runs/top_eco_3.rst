.. ============================================================================
.. top_eco_3.rst  Third post-route repair of the top
.. ============================================================================

=================================================
Run top_eco_3: third post-route repair of the top
=================================================

1 Run
=====

The third repair (``make top-eco3``, ``flow/sheepshead_wds/eco_final.tcl``
with the fragments ``eco_wire.tcl``, ``eco_slew.tcl`` and
``eco_hold_left.tcl`` and the settings ``TOP_ECO3_SETTINGS`` of
``flow/top.mk``) starts from the routed top of run top_eco_2, extracts it
again and repairs it on those wires. Untouched wires are kept. The scripts
are those of commit 063be33, and the route ran on 12 threads.

Run top_eco_2 left its misses on nets that its own repair had added. The
repair session read the extraction of the wires it started from, so a new
net had no parasitics at all: the hold repair took the new clock-leaf nets
as bare pins, and the slew repair drove 100 um nets with BUFx2 repeaters
that it judged to be short. The table gives the change for each miss.

==========================  ===============================================
Miss in run top_eco_2       Change in this run
==========================  ===============================================
New nets without            every net is estimated from its global route
parasitics                  and the extraction is read again over it, so
                            that only new and changed nets are estimated
Slew, 6 pins                the resizer's slew repair is skipped; a long
                            wire over 290 ps gets a BUFx12f halfway along
                            (``eco_wire.tcl``)
Clock-pin slew, 3 pins      clock leaves are split from 62 ps at SS (60 ps
                            at TT), a far group's buffer halfway along
Core skew, 125.7 ps         the two leaf buffers past the partitions'
                            latest register take their clock one level
                            higher through a repeater; early registers are
                            lifted to a 93 ps window
Hold, 7 endpoints           hold repair on estimated new nets, then one
                            cell for any end under 5 ps
                            (``eco_hold_left.tcl``)
Flat shift hold,            shift ends launched from an input port allow
scan_in[30]                 70.7 ps at SS and 41.7 ps at FF for flat
                            timing's earlier tester reference
==========================  ===============================================

2 Attempts
==========

Four repair sessions stopped before the one recorded here, each at its
first edit. Each left a change in the script.

- With every net estimated from placement before the extraction was read,
  the first buffer after incremental routing had begun stopped with::

      [ERROR EST-0104] inconsistent parasitics state

  In a timing session without routing, the same order worked as long as a
  buffer was inserted before any cell was resized. The estimate is now
  taken from the global route, once incremental routing has begun.
- With that estimate, the resizer legalizes each new cell, and the placer
  had no grid yet (signal 8 in ``dpl::Opendp::pointOffMacro``). The
  placer's grid is now built with every cell locked.
- A shift end at the output port ``wp_strobe[9]`` (13.5 ps at FF, under
  the 15 ps margin) could not take a delay cell (RSZ-3003). Write-port
  outputs are balanced against their strobe in functional mode, so they
  now take no delay cell for shift.
- The long-wire fragment did not find ``u_chan5/scan_in[1]``, since a
  partition's bus pin is found by its plain name and the fragment escaped
  its brackets.

3 Repair
========

The repair's own log::

    [INFO FLW-0098] ECO: eco_leaf26279 moved to clknet_2_1_0_u_stage6/write_clk through a repeater
    [INFO FLW-0098] ECO: eco_leaf26273 moved to clknet_2_3_0_u_stage0/write_clk through a repeater
    [INFO FLW-0070] ECO: core clock window 459.7-557.3 ps (slow, derated), top registers up to 546.1
    [INFO FLW-0079] ECO: 3 clock stages added at the write ports
    [INFO FLW-0071] ECO: 43 clock stages added, earliest top register now 459.7 ps
    [INFO FLW-0077] ECO: 3 clock leaf buffers added
    [INFO FLW-0063] ECO: 56 shift-mode hold ends took 58 delay cells
    [INFO FLW-0095] ECO: 5 long wires given a repeater halfway
    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO FLW-0096] ECO: 0 hold ends under 5.0 ps given a cell, 0 ports left ()
    [INFO FLW-0064] ECO: 255 cells new, resized or moved, 506 nets to route

The route kept every untouched wire, cleared 138 nets around the known
pin without access, and took 1,313, 282, 248, 3 and 0 violations in its
passes, about 45 minutes on 12 threads. The flow's extraction of the
result gave setup +37.0 ps and hold -0.5 ps.

4 Sign-off
==========

A whole sign-off run (``signoff run signoff/sheepshead_wds.toml``,
variant eco3, 12 threads) passed every check but one endpoint of hold.
Its verdict was SIGNOFF FAIL only because the pending list still held the
rows of electrical and clocks, under which the run found nothing to fail::

    fail pending/*: nothing fails under the pending row sheepshead_wds:electrical: remove the row
    fail hold/func/SS: -0.000898 ns (at least 0), cmd_tag[1] to u_command/chan_cmd_tag[1]$_DFF_P_/D; 1 of 15553 endpoints miss
    fail pending/*: nothing fails under the pending row sheepshead_wds:clocks: remove the row
    PASS  drc          3 of 3 items passed, 2529 s
    Percentage drop  : 2.01 %   (VSS)
    Percentage drop  : 1.67 %   (VDD)
    SIGNOFF FAIL sheepshead_wds (not signed off): 26 passed; failed: clocks, electrical; open: slack, record

The two rows are removed. The table compares the run with run top_eco_2.

==================================  ===================  ===================
Item                                top_eco_2            top_eco_3
==================================  ===================  ===================
Setup, worst of modes and corners   +37.8 ps             +37.0 ps
Hold, functional, SS                -3.0 ps, 1 end       -0.9 ps, 1 end
Hold, functional, FF                -7.7 ps, 6 ends      +5.9 ps
Hold, shift, FF                     -7.7 ps              +7.9 ps
Pins over the slew limit            6, worst 429 ps      none
Clock pins over 60 ps at TT         3, worst 77.2 ps     none, worst 50.9 ps
IR drop, VDD and VSS                1.67%, 2.01%         1.67%, 2.01%
Core skew at SS and FF              125.7, 92.8 ps       109.0, 79.1 ps
Top cell area                       5,481.4 um2          5,510.8 um2
Power on the workload               208.9 mW             209.1 mW
==================================  ===================  ===================

5 Own checks
============

On the sign-off run's netlist and parasitics: ``make check-clock-tree``
misses skew at SS and passes at FF. It now lists the SRAMs' clock pins as
a group of their own. They were always counted in the skew, although the
script's own list of macros to leave out was never applied, since it
searched its pattern for the cell name instead of the other way round.

::

    core_clk     sram            24     421.5     498.0      76.5
    core_clk     top           6126     437.0     519.4      82.4
    core_clk     u_chan4       3341     480.2     530.5      50.3
    core_clk     all          32878     421.5     530.5     109.0  595/100   miss: skew

``make check-flat-timing`` meets setup and hold in functional mode at SS
and FF (hold +18.7 ps at SS on the ``cmd_tag[1]`` path that sign-off
misses by 0.9 ps) and in shift mode at SS, and misses shift hold at FF by
7.6 ps on ``scan_in[30]``. ``make check-port-window``,
``check-lane-clock``, the shift false-path proof, the SLVT share, the
four-state reset run, partition utilization, the floorplan check of the
final top and ``make check-ir-sum`` (1.99% on VDD and 2.30% on VSS against
3%) pass. The window-and-spread report of all 16 ports at SS and FF,
written by ``make port-report`` from this run's extraction, is
``runs/port_report_top_eco_3.rst``. It passes on every port: spread 10.5
to 32.7 ps at SS and 6.4 to 19.9 ps at FF, setup margin at least 59.1 ps
and hold margin at least 26.8 ps. ``make integration-timing`` passes at
SS and FF (TSV window at least 59.1 ps setup and 26.8 ps hold). ``make
handoff`` wrote the views of both levels from this run, and ``make
check-handoff`` reads every hand-off SDC without an unmatched name or an
unconstrained endpoint. Its comparison of the top's view with flat timing
agrees within 2.9 ps on the outputs and fails on lane-input hold at SS::

    compare_boundary: lane_data hold_rising lane_clk pessimistic by 16.9 ps (lane_data[612] lane_clk[4] rise)
    compare_boundary FAIL: SS, 3 arc groups out of bounds (optimism 5 ps, functional pessimism 10 ps)

6 Cause of what is left
=======================

The hold repair left every end at 10 ps or more in its session, and
``cmd_tag[1]`` lost 10.9 ps of that by sign-off. The top's input budgets
count from the core clock's mean arrival, which the round's 46 clock
stages moved from 444.0 to 445.5 ps at SS, and that accounts for 1.5 ps.
The rest was not traced. The SRAMs' clock pins
sit at the start of the core window, 15.5 ps ahead of the earliest
register, since the lift loop of the repair leaves the SRAMs out. Flat
timing's shift miss at FF is an input-port path, and the repair's shift
listing, with both corners in one session, took the slow corner's mean
arrival as the tester's reference at the fast corner too, so it never
listed the end. A further round would lift the SRAMs' clock pins by one
stage, list shift ends one corner at a time, and give the command port's
input a delay cell.
