.. ============================================================================
.. README.rst  Table of implementation runs
.. ============================================================================

====================
Sheepshead-WDS Runs
====================

Each run that decided something has a record in this folder. The table
lists every run with the stage it reached. Slacks are at SS unless stated,
hold at FF, and area is standard-cell area. The area of the top counts its
own cells, without the partitions and SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - chan_place_1
     - wds_chan
     - place
     - -518.2
     - -305.6
     - 14.2
     - not run
     - not run
     - 2,887.6
   * - chan_place_2
     - wds_chan
     - place
     - +50.5
     - 0
     - 0.9
     - not run
     - not run
     - not recorded
   * - top_place_1
     - top
     - place
     - +55.1
     - 0
     - -10.5
     - none
     - not run
     - not recorded
   * - chan_route_1
     - wds_chan
     - route, sign-off
     - +18.3
     - 0
     - 6.5
     - none
     - 0
     - 3,133.1
   * - top_cts_1
     - top
     - clock tree, global route
     - -37.7
     - not recorded
     - 13.0
     - 0
     - not run
     - not recorded
   * - chan_route_2
     - wds_chan
     - route, sign-off
     - +12.5
     - 0
     - 10.6
     - none
     - 0
     - 3,144.1
   * - top_cts_2
     - top
     - clock tree
     - -94.1
     - not recorded
     - met
     - not run
     - not run
     - not recorded
   * - top_route_1
     - top
     - route, sign-off
     - -51.5 (registers), -404 (``scan_out[21]``)
     - not recorded
     - -27.6 at SS, -16 at FF, -130 in shift
     - 0
     - not recorded
     - not recorded
   * - top_route_2
     - top
     - route, sign-off before repair
     - -13.7
     - -0.020
     - -10.9 at SS, -46.5 at FF, -74.8 in shift
     - 0
     - 0
     - 5,323.9
   * - top_eco_1
     - top
     - post-route repair, sign-off
     - met
     - 0
     - -9.4 at SS, -28.2 at FF, -2.0 in shift
     - not recorded
     - 0
     - 5,388.8
   * - top_eco_2
     - top
     - second post-route repair, sign-off
     - +37.8 (met)
     - 0
     - -3.0 at SS, -7.7 at FF, -7.7 in shift
     - not recorded
     - 0
     - 5,481.4
   * - top_eco_3
     - top
     - third post-route repair, sign-off
     - +37.0 (met)
     - 0
     - -0.9 at SS, +5.9 at FF, +7.9 in shift
     - not recorded
     - 0
     - 5,510.8
   * - clean_1
     - wds_chan
     - route, sign-off, from an empty build folder
     - +12.5
     - 0
     - 10.6
     - none
     - 0
     - 3,144.1
   * - clean_1
     - top
     - route, before repair (flow's extraction)
     - -40.9
     - -0.101
     - -83.1
     - 0 (14.77%)
     - not run
     - not recorded
   * - clean_1
     - top
     - repair round 1, routed (flow's extraction)
     - -3.5
     - -0.003
     - -48.2
     - not recorded
     - not run
     - not recorded
   * - clean_1
     - top
     - repair round 2, routed (flow's extraction)
     - +22.5
     - 0
     - -6.5
     - not recorded
     - not run
     - not recorded
   * - clean_1
     - top
     - repair round 3, whole sign-off run in two parts (fails port skew)
     - +20.0
     - 0
     - +13.4 at SS, +7.3 at FF (both modes)
     - not recorded
     - 0
     - not recorded
   * - clean_1
     - top
     - repair round 4, whole sign-off run (fails IR drop on VSS)
     - +19.9
     - 0
     - +13.5 at SS, +4.6 at FF (both modes)
     - not recorded
     - 0
     - 5,692.2
   * - clean_1
     - top
     - repair round 5, whole sign-off run, SIGNOFF PASS
     - +20.0
     - 0
     - +13.4 at SS, +4.5 at FF (both modes)
     - not recorded
     - 0
     - 5,695.3
   * - mend_1
     - wds_chan
     - route, sign-off, mended RTL from a clean checkout
     - +16.2
     - 0
     - 5.3
     - none
     - 0
     - 3,158.4
   * - mend_1
     - top
     - repair round 1, sign-off's slack, clocks, electrical, power and ir checks
     - +22.6
     - 0
     - -73.5 (16 endpoints)
     - 0 (14.56%)
     - not run
     - not recorded
   * - mend_1
     - top
     - repair round 3, sign-off's slack, clocks, electrical, power and ir checks (fails port skew)
     - +54.8
     - 0
     - +8.6
     - not recorded
     - not run
     - not recorded
   * - mend_1
     - top
     - repair round 5, whole sign-off run (fails port skew; own checks miss core skew and one flat hold)
     - +58.0
     - 0
     - +18.5 at SS, +8.9 at FF (func), +9.8 at FF (shift)
     - not recorded
     - 0
     - 5,605.6
   * - mend_1
     - top
     - repair round 6, whole sign-off run, SIGNOFF PASS
     - +33.3
     - 0
     - +18.5 at SS, +8.7 at FF (both modes)
     - not recorded
     - 0
     - 5,606.7
