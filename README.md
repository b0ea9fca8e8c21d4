<!-- ========================================================================
     README.md  Sheepshead-WDS implementation repository
     ======================================================================== -->

# Sheepshead-WDS

Sheepshead-WDS is the write-data stager and pseudo-channel router of an HBM4
logic base die. Eight host lanes deliver 64-byte write bursts on their own
forwarded clocks. Each burst is moved onto the 1.0625 GHz core clock,
protected with SEC-DED (72,64) check bits, steered through an 8x8 crossbar
into the staging SRAMs of its channel, and released on one of the channel's
two pseudo-channel write ports when its write command arrives, exactly
WL + 5 cycles after the command. A 257-bit read-return bus of the
neighbouring read path passes through in two stages. The block is built in
ASAP7 as eight hardened channel partitions (`wds_chan`) under the top
`sheepshead_wds`, with 24 `fakeregfile_128x64` SRAMs, on a die of
416 x 260 um.

![Top level after routing: eight partitions along the south edge, the crossbar band above them, three SRAMs above each partition and the write-port clusters at the north edge](runs/layout_top.png)

The picture is the final top of run top_eco_3, made by `make layout-picture`.

**Status: not signed off.** The partition passes its whole sign-off run
(SIGNOFF PASS, recorded against the revised limits). The top is routed to
GDS and repaired three times after routing (runs top_eco_1 to top_eco_3).
Its whole sign-off run of run top_eco_3 passes every check but one: hold
misses by 0.9 ps at SS on one input endpoint (`cmd_tag[1]`). Setup, hold at
TT and FF, slew, clock-pin slew, DRC, LVS, equivalence, the gate-level
simulation, the crossings and the IR drop pass. Of the project's own
checks, the core skew through the hierarchy misses at SS (109.0 ps against
100 ps) and flat timing misses shift-mode hold at FF by 7.6 ps on one input
path. The RTL is frozen (section below).

A `make signoff` from an empty build folder (run clean_1,
`runs/clean_1.rst`) rebuilt the partition exactly: its sign-off run
passes with every figure equal to the recorded row. The top it builds is
not the top of runs top_eco_1 to top_eco_3, since the partition's views
and the shift SDCs changed after run top_route_2, on which those rounds
were made. The build stopped twice in the repair rounds, on a load and on
a cell name that the earlier databases did not have; both are fixed
(commits 8835eac and 9e59ec7), and the build went on from the saved
databases. Its third round carries the changes for run top_eco_3's
misses, and on it `signoff run --only slack,electrical,clocks` passes
setup (+20.0 ps), hold (+7.3 ps) and electrical in both modes at SS, TT
and FF, and fails one item of clocks: the write-port valid register
`u_stage1/u_port_pc1/wp_valid` is clocked 56.4 ps after the core clock's
mean arrival at SS, against 47.05 ps. The whole sign-off run of that
database and the own checks on it had not finished when this README was
written. The table's rows for the top's setup, hold, slew, clock-pin slew
and sign-off come from that run; the other rows of the top still come
from run top_eco_3.

## Targets and measured results

The top's figures below come from the whole sign-off run of run top_eco_3
and the own checks on its netlist and parasitics. Its databases were made
by the scripts of commit 063be33 on the databases of run top_eco_2, and
the figures were entered in the commit that adds `runs/top_eco_3.rst`.
Those databases are no longer on the build machine, and the committed
flow now builds a different top (run clean_1).
The run's verdict was SIGNOFF FAIL only because the pending list still
held the rows of electrical and clocks, under which it found nothing to
fail; with the rows removed, `signoff run --only electrical,clocks,slack`
on the same database passes electrical and clocks and leaves slack open.
The partition's figures come from its whole sign-off run against the
revised limits (`runs/signoff.csv`). Each row names the run that gave it,
recorded under `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 941 ps | 941 ps in every run | all |
| Write throughput, permutation workload | at least 1980 bursts per 1000 cycles | 2000 | bench workload |
| Full rate at a command lag of 128 (32 outstanding) | full rate | 1693 (84.7%), open | bench lag128 |
| Release latency beyond WL | 5 cycles or fewer | 5 | every bench run |
| Pass-through stages | exactly 2 | 2 | bench core_reset |
| Coverage of lines and branches | 90% | 675 of 675 lines, 277 of 277 branches, 2 points excluded with a reason | sign-off coverage |
| Mutants caught | sign-off bars | the mutants check passes at both levels; its survivors are named in each run's report and discussed in the specification, section 11 | sign-off mutants |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed, row recorded in `runs/signoff.csv` | chan_route_2 |
| Partition setup and hold, sign-off extraction | not negative | +12.5 ps at SS, +10.6 ps at FF | chan_route_2 |
| Partition IR drop | 0.75% | 0.32% | chan_route_2 |
| Partition cells | about 20,000 (limit 40,000) | 17,504 placed | chan_route_2 |
| Partition start utilization | 58% | 58.2% | chan_route_2, `make check-util-channels` |
| Channels between partitions | 12 um or less | 11.84 um | top_route_2 |
| Die outline | 416 x 260 um, 108,160 um2 | 416 x 260 um, held by the die-area goal and the floorplan check | top_eco_3, `make top-check` |
| Lane clock insertion and skew from the top's pins | 350 ps, 80 ps | 197.8 ps and 18.0 ps at SS, 113.8 ps and 14.6 ps at FF, every lane | top_eco_3, `make check-lane-clock` |
| Top setup, sign-off extraction | not negative | met in both modes at SS, TT and FF, worst +20.0 ps (+37.0 ps in top_eco_3) | clean_1 round 3, `signoff run --only slack,electrical,clocks` |
| Top hold, sign-off extraction | not negative | met in both modes at SS, TT and FF, worst +7.3 ps at FF, +13.4 ps at SS (-0.9 ps at SS in top_eco_3) | clean_1 round 3, `signoff run --only slack,electrical,clocks` |
| Slew | 320 ps | met at SS, TT and FF (the electrical check) | clean_1 round 3, `signoff run --only slack,electrical,clocks` |
| Clock-pin slew at TT | 60 ps | met, worst 47.4 ps | clean_1 round 3, `signoff run --only slack,electrical,clocks` |
| Top IR drop | 2.25% | 1.67% VDD, 2.01% VSS | top_eco_3 |
| IR drop of both levels per rail | 3% | 1.99% VDD, 2.30% VSS | chan_route_2, top_eco_3, `make check-ir-sum` |
| Core insertion and skew through the hierarchy | 595 ps, 100 ps | 530.5 ps and 109.0 ps at SS (93.5 ps without the SRAMs' clock pins), 345.6 ps and 79.1 ps at FF | top_eco_3, `make check-clock-tree` |
| Flat timing across the hierarchy | not negative | met in functional mode at SS and FF and in shift mode at SS; shift hold -7.6 ps at FF from `scan_in[30]` | top_eco_3, `make check-flat-timing` |
| Write-port window at SS and FF | 350 ps before, 300 ps after | met, at least 59.1 ps of setup and 26.8 ps of hold margin | top_eco_3, `make check-port-window` |
| Spread of 73 data pins per write port | 60 ps or less | 10.5 to 32.7 ps at SS, 6.4 to 19.9 ps at FF; worst pin rise-to-fall 4.6 ps | top_eco_3, `make check-port-window` |
| Interfaces with the neighbours' black boxes | met | met at SS and FF: TSV window at least 59.1 ps setup and 26.8 ps hold, lane inputs 64.5 ps hold, credit 53.4 ps hold, no joined pin unconstrained | top_eco_3, `make integration-timing` |
| Scan shift through every chain | every chain shifts | 32 chains pass on the final top, 3 on the partition | top_eco_2, `make check-scan-shift` |
| SLVT share | 32% of cells or less | 14.5% partition, 12.7% top, 14.1% of the whole | chan_route_2, top_eco_3, `make check-slvt-share` |
| Top sign-off | SIGNOFF PASS | not passed: one write-port valid register, `u_stage1/u_port_pc1/wp_valid`, is clocked 56.4 ps after the core clock's mean arrival at SS against 47.05 ps (port skew); slack and electrical pass; the whole run had not finished | clean_1 round 3 |

The write-port spread is taken within one delay analysis, both edges
pooled (Sheepshead-WDS Specification, section 9.2). Run top_eco_1's
figure of 76.3 to 102.7 ps mixed each pin's late and early arrivals,
whose difference is a bound shared by every pin and the strobe.

## RTL freeze

The RTL under `rtl/` is frozen at commit bf7b376, whose change opens each
stage's write gate on its own receiving register. The whole sign-off runs
of both levels and the project's own checks since then call for no RTL
change, since every remaining miss lies in the layout, the clock trees or
the supply grid. From this commit on, a change under `rtl/` needs a reason
from a report, a review finding or a failing test, named in its commit
message. Testbench changes after the freeze are listed in `git log tb/`.

## Outline

The partition measures 40 x 129.06 um, sized for 58% start utilization,
and the channels between partitions are 11.84 um (12 um at most). With
6.34 um and 6.78 um at the ends the partition row is 416 um wide, and the
ratio of 1.6:1 gives a die of 416 x 260 um, 108,160 um2 (Sheepshead-WDS
Specification, section 6.1).

## What is closed and what is open

Closed: the specification, the interface specification and the design
review table; the two protocol models (`make model`); the reference model
and the self-checking testbench; the full-size RTL of both levels, frozen;
the constraints of both levels in both modes, with a proof behind the
shift-mode false paths; the partition through routing to GDS with its
views and a whole sign-off run that passes against the revised limits;
the top routed to GDS and repaired three times after routing, with a
whole sign-off run whose slew, clock-pin slew and FF hold now pass; the
top's IR drop (1.67% and 2.01% against 2.25%, after one
M6 strap per rail over the northmost rows); the write-port window and
spread (a balanced output stage); flat setup at u_chan7's crossbar request
(partition views written for the top's clock slews, and a crossbar fix);
the neighbours' black-box views and the integration timing run; the
hand-off views of both levels (`make handoff`); the project's own checks,
each seen to fail on a bad input; CI on a clean checkout.

Open, with its figure in `signoff/pending`:

- The top's port skew at SS on the clean build's round 3: the write-port
  valid register `u_stage1/u_port_pc1/wp_valid` is clocked 56.4 ps after
  the core clock's mean arrival (0.4508 ns) against 47.05 ps. Hold, which
  missed by 0.9 ps at SS in run top_eco_3, passes there (+13.4 ps at SS).
- Core skew through the hierarchy, 109.0 ps at SS against 100 ps (met at
  FF, 79.1 ps). The 24 SRAMs' clock pins come first at 421.5 ps, and
  without them the window is 93.5 ps. Four attempts are recorded in
  runs/top_eco_1.rst to runs/top_eco_3.rst.
- Flat timing, shift-mode hold at FF by 7.6 ps on the input path from
  `scan_in[30]`. Flat timing takes the tester's reference over the
  partitions' registers too, 36 ps earlier than sign-off, and the repair's
  shift listing did not list the end. Its listing had both corners in one
  session, but on the clean build such a session reads the scan-input
  ends 1.5 to 7.4 ps lower at FF than a session with FF alone, not
  higher, so why the end was left is not settled.
- The hand-off check of the top's Liberty view against flat timing
  (`make check-handoff`). Every hand-off SDC reads cleanly with no
  unconstrained endpoint, and the output arcs agree within 5 ps, but
  lane-input hold reads up to 16.9 ps pessimistic at SS (bound 10 ps),
  since the partition's view writes its lane checks for 25 to 30 ps clock
  edges and an ideal data edge.
- Full rate at a command lag of 128 cycles. The staging size is fixed at
  three SRAMs per channel, and a slot is held `L + WL + 15` cycles, so full
  rate needs `L + WL + 15 <= 128`. At a lag of 128 and WL = 8 a channel
  runs at about 85%.
- Timing and power of the SRAM rest on its typical-only view and are
  estimates.
- One `make signoff` from a clean checkout that passes at both levels.
  Run clean_1 started it from an empty build folder: the partition
  passes, and the top's build stopped in repair rounds 1 and 2 on a load
  and a cell name that the earlier databases did not have (fixed), and
  its second round's route stopped twice on new pins without an access
  point, which the round's retry clears. The whole chain takes longer
  than one working session (the partition 44 minutes, the top to GDS 81,
  repair rounds 1 and 2 67 and 81 minutes), so it runs in parts, each
  from the saved database of the stage before.
- The ring clock on the clean build's top. Its tree feeds each
  partition's ring clock pin, in the channel on the partition's west edge,
  from drivers in other channels, so its branches cross partitions, and
  after repair round 2 three buffers on one such net saw 387 to 511 ps of
  slew against 320 ps. Round 3's repeater read 553.7 ps in its session on
  estimated wires, yet the electrical check passes once round 3 is routed
  and extracted. The tree's branches across partitions remain
  (runs/clean_1.rst, section 5).
- Round 3 now also lifts the SRAMs' clock pins, holds hold ends from
  input ports to 20 ps, lists shift ends one corner at a time and gives
  long clock wires a repeater, for the misses of run top_eco_3 and the
  ring clock slew that the clean build's second round left. These were
  tried in repair sessions on the clean build's databases. The clean
  build's third round, still routing at the end of this session, is the
  first to route them, with the clock-wire fragment in its first form
  (one repeater a net; it now gives each far branch its own).

## Using the repository

The tools are the ones installed on the build machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, rumur (Debian package) and the sign-off command
`signoff`, which is the project's sign-off and is required. The ASAP7 kit
comes from the flow's platform folder.

Test command (what CI runs through `.ci/run`):

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the partition through global placement with its constraint, macro
and supply checks and the floorplan check, and `signoff run --early` on the
placed partition and on the top's synthesized netlist. The groups run side
by side, and each prints its output whole when it ends. On a clean clone
of commit 2164e31 with an empty HOME it took 542 s, with a repair round
of the top routing beside it.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels from RTL to GDS, the partition's views between them, the top's post-route repair, both whole sign-off runs and the own checks |
| `make handoff` | GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF and resolved SDC of both levels, and the neighbours' black-box views, into `build/handoff`; `make check-handoff` checks them |
| `make port-report` | the window-and-spread report of all 16 write ports at SS and FF |
| `make integration-timing` | the top joined to 16 TSV-driver and 8 host-PHY black boxes, timed at SS and FF |
| `make blackbox-views` | the black-box views in `views/` |
| `make bench` | every testbench run on the RTL with Verilator |
| `make model` | both protocol models (outside CI, about 5 minutes) |
| `make chan-synth chan-floorplan chan-place chan-cts chan-grt chan-route chan-final` | partition stages, each from the saved database of the one before |
| `make chan-views` | partition LEF and one Liberty view per corner, each in a session of its own |
| `make top-synth top-floorplan top-place top-cts top-grt top-route top-routed` | top stages |
| `make top-eco` | the top's first post-route repair (`flow/sheepshead_wds/eco.tcl`) on a copy of the routed database: `top-eco-repair` up to global routing, then `top-eco-route` |
| `make top-eco2` | the second repair on the first one's final wires (`flow/sheepshead_wds/eco_final.tcl` and its fragments), routed incrementally, with the north supply straps |
| `make top-eco3` | the third repair on the second one's final wires, with new nets estimated, long signal and clock wires given repeaters, the late clock leaves moved up, the SRAMs' clock pins lifted and a hold floor on input-port ends |
| `make top-eco4` | the fourth repair on the third one's final wires: the write ports' valid registers lose the clock stages they did not need, each SRAM clock pin ahead of the core window is lifted on its own, and the window is 90 ps; the final top |
| `make top-outline top-check` | the floorplan check on the configured outline (in CI) and on the final top |
| `make chan-signoff top-signoff` | a whole sign-off run of one level |
| `make own-checks` | the project's own checks; `make check-cases` shows each failing on a bad input |
| `make layout-picture` | the README's picture |

The project's own checks are the scan shift simulation through every
chain, the proof behind the shift-mode false paths to the registers' D
pins and the clock gates' enables, the four-state reset simulation, flat
timing across the hierarchy, core and lane insertion and skew through the
hierarchy, the write-port window and spread, the SLVT share, partition
utilization with channel widths, the sum of both levels' IR drop per
rail, the integration timing with the neighbours' black boxes, and the
floorplan check of the final top.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `lib/` wrappers, `common/` ring node, `chan/` partition, `top/` top level |
| `tb/` | reference model, testbench and the SRAM simulation model |
| `model/` | Murphi models of staging and release ordering |
| `constraints/` | SDC of each level in each mode |
| `flow/` | flow settings and Tcl hooks by level |
| `signoff/` | sign-off configurations and the locked limits |
| `views/` | black-box views of the TSV write driver and the host PHY lane (generated) |
| `scripts/` | the project's own checks |
| `tests/cases/` | bad inputs that the own checks fail on |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | run table, run records and the layout picture |

## Release 1.0

Release 1.0 is tagged `v1.0` on commit b713221. It was released from the
best routed databases of that time, run top_eco_2, and **the block is not
signed off**: the partition passes its sign-off run, and that run of the
top missed hold by up to 7.7 ps on 7 endpoints, slew on 6 pins, clock-pin
slew on 3 pins and the core skew through the hierarchy (125.7 ps at SS
against 100 ps). The hand-off (`make handoff`) holds both levels' GDS,
netlist, LEF, Liberty at SS, TT and FF, SPEF and SDC, and the neighbours'
black-box views. `make signoff` was not run from a clean checkout for
that release.

Since the release, run top_eco_3 has closed slew, clock-pin slew and hold
at FF, and leaves 0.9 ps of hold at SS and the core skew, as given above.
No new release is tagged, since the top is still not signed off.

To rebuild: on a machine with the tools above, `make signoff` builds the
partition, its views and the top from RTL to GDS, all three repair rounds
included, runs both sign-off configurations and the own checks; `make
handoff` then writes the hand-off views.
