.. ============================================================================
.. README.rst  Table of implementation runs
.. ============================================================================

====================
Sheepshead-WDS Runs
====================

Each run that decided something has a record in this folder. The table
lists every run with the stage it reached. Slacks are at SS unless stated,
hold at FF, and area is standard-cell area.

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
     - not recorded
