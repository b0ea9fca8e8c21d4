.. ============================================================================
.. README.rst  Table of implementation runs
.. ============================================================================

====================
Sheepshead-WDS Runs
====================

Each run that decided something has a record in this folder. The table
lists every run with the stage it reached. Slacks are at SS unless stated,
hold at FF, and area is standard-cell area.

==============  =========  ======  ===========  ==========  ====  ==========  =====  ============
Run             Level      Stage   WNS (ps)     TNS (ns)    Hold  Overflow    DRC    Area (um2)
==============  =========  ======  ===========  ==========  ====  ==========  =====  ============
chan_place_1    wds_chan   place   -518.2       -305.6      14.2  not run     not    2,887.6
                                                                              run
==============  =========  ======  ===========  ==========  ====  ==========  =====  ============
