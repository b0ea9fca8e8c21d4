.. ============================================================================
.. top_eco_1.rst  Post-route repair of the top, first full pass
.. ============================================================================

=================================================
Run top_eco_1: post-route repair of the top level
=================================================

1 Run
=====

The repair (``make top-eco``, ``flow/sheepshead_wds/eco.tcl``) starts from
the routed top of run top_route_2 and works on its extracted parasitics.
It moves the clock trees first, then repairs shift-mode hold, slew,
functional hold and setup, legalizes only the new and resized cells, and
routes again.

The clock moves answer three misses of run top_route_2: core skew of
169.9 ps at SS across the hierarchy, 44 ring-clock pins over the 60 ps
slew limit, and setup of -13.7 ps from u_chan7's crossbar request, which
the late partition clock caused.

- The partitions' branch lost its feed buffer. Its pins come 58 ps
  earlier at SS.
- 29 top leaves whose registers landed more than 92 ps before the latest
  register of the hierarchy got one clock buffer stage each.
- 13 groups of ring-clock pins more than 25 um from their driver got a
  buffer each. The groups include the ring-clock pins of partitions 0 to
  2, which saw up to 403 ps of slew at SS on one long net.

A first try deleted the feed buffer after the router's pin access had
run, and global routing then crashed in pin access (signal 11 in
``FlexPA::genInstRowPattern``). The branch is now edited ahead of pin
access.

2 Repair
========

The repair's own log gives the figures below, on the flow's extraction
with the OCV derates of the SDC (new nets without parasitics in the last
column).

=============================  ===========  ================  ============
Item                           before       after clock moves after repair
=============================  ===========  ================  ============
Worst setup, both corners      -13.72 ps    +45.66 ps         +45.66 ps
Worst hold, both corners       -37.02 ps    -22.11 ps         +10.03 ps
Setup TNS                      -19.77 ps    0                 0
=============================  ===========  ================  ============

::

    [INFO FLW-0069] ECO: partition clock pins 245.5-270.9 ps before, 183.8-209.3 ps after (slow, derated)
    [INFO FLW-0071] ECO: 29 clock stages added, earliest top register now 421.1 ps
    [INFO FLW-0072] ECO: 13 ring clock buffers added
    [INFO FLW-0063] ECO: 168 shift-mode hold ends took 170 delay cells
    [INFO RSZ-0038] Inserted 107 buffers in 113 nets.
    [INFO RSZ-0032] Inserted 365 hold buffers.
    [INFO RSZ-0098] No setup violations found
    [INFO FLW-0064] ECO: 686 cells new, resized or moved, 1298 nets to route

The shift-mode list holds 2,416 hold ends within 105 ps of the margin,
each with the pin that launches it and the clock pin that captures it.
Each end's slack was moved by the change of arrival at both pins, and 168
ends fell short of 15 ps.

3 Routing
=========

Routed incrementally, with the old wires kept, the router brought the
die from 9,664 violations after its first pass to 833 in its third, and
then stopped::

    [ERROR DRT-1231] Pin u_stage6/u_port_pc1/hold_data\[55\]$_DFF_P_/SI does not have access point

The pin is fed by a new hold buffer beside it, and pin access had found
an access point for every pin at the start. The route session now removes
every signal wire and routes the die again from its guides, on 14
threads.

The second route removed every signal wire and routed the die from its
guides on 14 threads. It took 56 minutes and passed 18,826, 2,597, 1,915,
51, 1, 1 and 0 violations. The repair's session then extracted the
result again::

    ECO after routing
    worst slack max 18.23
    worst slack min -31.30
    u_ring_node/place16728/A              320.00  490.37 -170.37 (VIOLATED)

Setup held, but hold and slew lost part of what the repair had gained,
since the hold and slew buffers were sized on the old wires and every
net was routed anew.

4 Sign-off
==========

A whole sign-off run of the repaired top (``signoff run
signoff/sheepshead_wds.toml``, variant eco, 12 threads) passed lock, size,
structure, placement, design, equiv, parasitics, corners, crossings, rtl,
grid, macros, bench, power, lvs, coverage, gatesim, exceptions,
constrained, sdc, routing, mutants, drc, levels and goals in 42 minutes,
drc the longest at 2,419 s. It ends SIGNOFF OPEN, since every check that
failed is on the pending list. It gave 280.5 mW on the workload, setup
slack +18.2 ps and 5,388.8 um2 of top cells. Its misses follow.

::

    fail slew/func/SS: 55 pins over; worst u_ring_node/place16728/A 0.4904 ns (at most 0.32), u_stage4/_2052_/B1 0.3627 ns (at most 0.32)
    fail hold/func/SS: -0.00944 ns (at least 0), scan_in[14] to u_chan4/scan_in[2]; 6 of 15553 endpoints miss
    fail hold/func/FF: -0.028223 ns (at least 0), u_stage7/read_addr[1]$_DFF_P_/QN to u_stage7/u_ram_high/u_sram/raddr_in[1]; 35 of 15553 endpoints miss
    fail output_hold/shift/FF: -0.002043 ns (at least 0), u_chan1/scan_out[1] to scan_out[4]; 1 of 1490 endpoints miss
    fail slew/func/TT: 123.32 ps (at most 60), u_stage0/write_addr[1]$_DFF_P_/CLK; 22 of 6178 pins over
    fail drop/VSS: 2.65 % (at most 2), 18.6 mV at u_stage0/u_ram_check/eco_skew25574 (24.408, 228.96)
    fail drop/VDD: 2.5549 % (at most 2), 17.9 mV at clkbuf_3_6_0_u_stage7/u_port_pc0/port_clk (384.426, 255.69)

The table compares it with the run before repair.

==================================  ===================  ===================
Item                                top_route_2          top_eco_1
==================================  ===================  ===================
Setup, worst of modes and corners   -13.7 ps (SS)        met
Hold, functional, FF                -46.5 ps, 63 ends    -28.2 ps, 35 ends
Hold, shift, scan_out               -74.8 ps (SS)        -2.0 ps (FF)
Pins over the slew limit at SS      437, worst 548 ps    55, worst 490 ps
Clock pins over 60 ps at TT         44 (ring clock)      22 (core clock)
IR drop, VSS and VDD                2.84%, 2.55%         2.65%, 2.55%
Core skew at SS and FF              169.9, 105.5 ps      125.0, 85.0 ps
Core insertion at SS                550.4 ps             539.6 ps
==================================  ===================  ===================

5 Own checks
============

On the sign-off run's netlist and parasitics: ``make check-clock-tree``
misses skew at SS (125.0 ps) and passes at FF; ``make check-port-window``
meets the window at both corners and misses the spread at SS (76.3 to
102.7 ps); ``make check-flat-timing``, now with the partitions'
exceptions, gives setup -7.8 ps at SS and the hold misses listed above;
``make check-shift-false-path-top`` passes, with 585 clock gates proved;
``make check-slvt-share`` passes (14.2% of the whole design);
``make check-scan-shift-top`` shifts all 32 chains of the repaired
netlist (``scan_shift PASS: 32 chains``).

6 Next
======

A second repair round on this routing, with hold, slew and the clock-pin
slew repaired on the final wires and routed incrementally, is the next
step. A trial of that round (the repair session up to its clock moves, on this
run's database) read the partition clock pins at 234.0 to 259.3 ps at SS
with the derate, against 245.5 to 270.9 ps before this run, so the branch
gained 11 ps and not the 58 ps estimated, since the root's new input wire
had no parasitics in the estimate. The branch needs its root buffer nearer
the feed net's driver, or a stronger one. The trial then stopped on a core
leaf whose loads cannot take a buffer (RSZ-3006), which the lifting loop
must skip.
