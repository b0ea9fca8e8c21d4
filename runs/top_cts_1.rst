.. ============================================================================
.. top_cts_1.rst  Clock tree and global route of the top level
.. ============================================================================

===========================================================
Run top_cts_1: clock tree and global route of the top level
===========================================================

1 Run
=====

The placed top of run top_place_1 was taken through the clock tree, hold
repair and global routing on 8 threads, with the partition views written
from the routed partition of run chan_route_1. Figures come from one-corner
sessions with placement parasitics. Detailed routing was started, reached
18,004 violations after its first pass and about 13,900 in its second, and
was stopped when the session had to land. No routed top, GDS or sign-off run
exists.

2 Figures
=========

The stages reached are summarized below.

===========================  ===============  ====================
Figure                       Clock tree       Global route
===========================  ===============  ====================
Cells                        37,150           37,150
Hold buffers added           6,589            none
Setup WNS at SS              -37.7 ps         same
Setup WNS at FF              +33.5 ps         same
Hold at SS, FF               +23.7, +13.0 ps  same
Core insertion, skew at SS   629 ps, 252 ps   same
Core insertion, skew at FF   392 ps, 158 ps   same
Overflow                     not run          0, 14.2% use
===========================  ===============  ====================

The worst setup path at SS ends at ``scan_out[21]`` against its 470 ps
functional output delay. Insertion (limit 595 ps) and skew (limit 100 ps)
are missed because the gated branches land later than the free ones.

The write ports after the tree miss their window. At SS the setup margin is
-24.6 to -37.4 ps and the spread 122 to 192 ps; at FF the setup margin is
+34 to +43 ps and the spread 64 to 98 ps. Hold has 68 to 142 ps to spare.
The port's data registers are clocked through its clock gate and a
two-level subtree while ``wp_valid`` sits on the free tree, the strobe is
the falling core edge whose rise and fall delays differ at SS, and the
shared tree earns no common-path credit between core clock and strobe.

3 Decisions
===========

Partition clock pins, SRAM clock pins and strobe inverters were taken off
the tree before it was built and hung on chosen leaves after it. Delay
buffers in the tree fell from 89 to 33 and SS insertion from 695 to 629 ps.

Registers and clock gates share one tree (``-no_insertion_delay``). Setup
after repair went from -171 ps to -46.7 ps, and hold misses before repair
from 5,990 to 3,430 endpoints.

Inside the flow only, the write-port outputs are not repaired, because with
both corners loaded the strobe clocks mix the corners (port 14 read
-374.7 ps with two corners and -10.4 ps with one). The committed constraints
keep the window; the window is judged one corner at a time.

Repair at global route was skipped, because the two-corner repair chased a
hold miss on ``u_chan6/ring_in_data[2]`` that one-corner timing does not show
and stopped at -63.5 ps after 366 buffers. Antenna repair was skipped,
because the kit's technology LEF has no antenna rules and the repair had not
finished after five minutes. ``check_antennas`` still runs after routing.

4 Next
======

Put each write port's 73 registers on one leaf behind its clock gate and
rebalance its strobe delay, balance the gated branches of the core tree,
buffer ``scan_en``, rewrite the partition views from the partition rebuilt
on the current RTL, and route the top again.
