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

The picture is the final top of run mend_1 (repair round 6), made by
`make layout-picture`.

**Status: the mended design is signed off at both levels (run mend_1).**
Release 1.1 (tag `v1.1`, commit b0aef61) passed sign-off at both levels
on the databases of run clean_1 (`runs/clean_1.rst`). Since then three RTL
defects and the partition's scan pin script have been mended, each with a
test that fails before the mend (commits ca82a08 and 49351c6), and the
partition outline is held at its frozen 40 x 129.06 um (e423a64). Run
mend_1 (`runs/mend_1.rst`) builds the mended design from RTL in a clean
checkout. Its partition passes its whole sign-off run (SIGNOFF PASS, 25
checks) and its own scan-shift, shift false-path and four-state checks.
Its top went through six repair rounds after routing. The whole sign-off
run of round 6, the final variant (eco6, commit 3485f89), gives SIGNOFF
PASS with 29 checks passed, and the rows of both levels are recorded in
`runs/signoff.csv`. Every own check on round 6 passes: scan shift through
all 32 chains, clock tree, flat timing, port window, lane clock,
integration timing, IR sum, floorplan, SLVT share, channels and shift
false path. The hand-off views have not been rebuilt from it (listed
under Open).

The figures in the table below are those of run mend_1 (the partition,
and the top's round 6 with the scripts of commit fdd7dce), except where a
row names run clean_1, whose figures are on the RTL of release 1.1.

## Targets and measured results

The top's figures come from the whole sign-off run of run mend_1's final
top (repair round 6, variant eco6) and the own checks on its netlist and
parasitics, made in the session that entered them. The partition's
figures come from its whole sign-off run in run mend_1, on commit e423a64
with the crossing names of commit a02dd8c (the RTL is that of commit
49351c6). Run clean_1's rounds run with the scripts of commit b5916d7;
since then round 5 also moves trailing write-port valid registers to an
earlier clock leaf and takes a chain of two SRAM lift stages off a pin as
one (commits adb7540, 48eeece and 574af50), and round 6 is new (cc410d7,
5dccd47, fdd7dce). Each row names the run that gave it, recorded under
`runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 941 ps | 941 ps in every run | all |
| Write throughput, permutation workload | at least 1980 bursts per 1000 cycles | 2000 | bench workload |
| Full rate at a command lag of 128 (32 outstanding) | full rate | 1693 (84.7%), open | bench lag128 |
| Release latency beyond WL | 5 cycles or fewer | 5 | every bench run |
| Pass-through stages | exactly 2 | 2 | bench core_reset |
| Coverage of lines and branches | 90% | 100% of lines and of branches, 2 points excluded with a reason | mend_1, sign-off coverage of the partition |
| Mutants caught | sign-off bars | the mutants check passes at both levels; its survivors are named in each run's report and discussed in the specification, section 11 | sign-off mutants |
| Partition sign-off, mended RTL | SIGNOFF PASS | SIGNOFF PASS, 25 checks passed, row recorded in `runs/signoff.csv` | mend_1 |
| Partition setup and hold, sign-off extraction | not negative | +16.2 ps at SS; hold +12.4 ps at FF in func, +5.3 ps at FF in shift | mend_1 |
| Partition IR drop | 0.75% | 0.27% VDD, 0.23% VSS | mend_1 |
| Partition cells | about 20,000 (limit 40,000) | 17,698 placed | mend_1 |
| Partition start utilization | 58% | 58.1% | mend_1, floorplan check |
| Channels between partitions | 12 um or less | 11.84 um | mend_1 round 6, `make check-util-channels` |
| Die outline | 416 x 260 um, 108,160 um2 | 416 x 260 um, held by the die-area goal and the floorplan check | mend_1 round 6, `make top-check` |
| Top sign-off, mended RTL | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, row recorded in `runs/signoff.csv` | mend_1 round 6 |
| Top setup, sign-off extraction | not negative | met in both modes at SS, TT and FF, worst +33.3 ps at SS | mend_1 round 6 |
| Top hold, sign-off extraction | not negative | met in both modes at SS, TT and FF, worst +8.7 ps at FF, +18.5 ps at SS | mend_1 round 6 |
| Slew | 320 ps | met at SS, TT and FF, worst 289.6 ps | mend_1 round 6 |
| Clock-pin slew at TT | 60 ps | met, worst 50.1 ps | mend_1 round 6 |
| Port skew of the core clock's port registers | 5% of the period (47.05 ps) | 26.6 ps at SS, 22.0 ps at TT, 21.5 ps at FF | mend_1 round 6 |
| Top IR drop | 2.25% | 1.64% VDD, 2.09% VSS | mend_1 round 6 |
| IR drop of both levels per rail | 3% | 1.91% VDD, 2.32% VSS | mend_1 round 6, `make check-ir-sum` |
| Core insertion and skew through the hierarchy | 595 ps, 100 ps | 523.3 ps and 97.9 ps at SS, 342.7 ps and 83.6 ps at FF | mend_1 round 6, `make check-clock-tree` |
| Lane clock insertion and skew from the top's pins | 350 ps, 80 ps | 191.2 ps and 12.2 ps at SS, 114.5 ps and 15.0 ps at FF, every lane | mend_1 round 6, `make check-lane-clock` |
| Flat timing across the hierarchy | not negative | met in both modes at SS and FF: setup +12.4 ps at SS, hold +8.7 ps at FF | mend_1 round 6, `make check-flat-timing` |
| Write-port window at SS and FF | 350 ps before, 300 ps after | met, at least 66.9 ps of setup and 26.6 ps of hold margin | mend_1 round 6, `make check-port-window` |
| Spread of 73 data pins per write port | 60 ps or less | 12.9 to 21.8 ps at SS, 5.8 to 15.5 ps at FF; worst pin rise-to-fall 4.5 ps | mend_1 round 6, `make check-port-window` |
| Interfaces with the neighbours' black boxes | met | met at SS and FF: TSV window at least 66.9 ps setup and 26.6 ps hold, lane inputs 61.0 ps hold, credit 62.8 ps hold, no joined pin unconstrained | mend_1 round 6, `make integration-timing` |
| Scan shift through every chain | every chain shifts | 32 chains pass on the top, 3 on the partition | mend_1 round 6, `make check-scan-shift` |
| SLVT share | 32% of cells or less | 15.5% partition, 12.3% top, 14.8% of the whole | mend_1 round 6, `make check-slvt-share` |
| Top power on the workload | none stated | 210.0 mW | mend_1 round 6 |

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
Commit 49351c6 changed the RTL after the freeze for three defects found
by verification against the interface specification (training beats
after data overflowing the elastic buffer, a ring write across a short
core reset answered 01 but done, and write-port data loaded once more at
a core reset). Its commit message names the failing test of each.

## Outline

The partition measures 40 x 129.06 um, sized for 58% start utilization,
and the channels between partitions are 11.84 um (12 um at most). With
6.34 um and 6.78 um at the ends the partition row is 416 um wide, and the
ratio of 1.6:1 gives a die of 416 x 260 um, 108,160 um2 (Sheepshead-WDS
Specification, section 6.1).

## What is closed and what is open

Closed: the specification, the interface specification and the design
review table; the two protocol models (`make model`); the reference model
and the self-checking testbench; the full-size RTL of both levels,
frozen, with three defects mended after the freeze and a test for each;
the constraints of both levels in both modes, with a proof behind the
shift-mode false paths; the partition through routing to GDS with its
views and a whole sign-off run that passes; the top routed to GDS and
repaired six times after routing, with a whole sign-off run that passes
(run mend_1; run clean_1 for release 1.1); the core skew through the
hierarchy (97.9 ps at SS); flat timing in both modes at both corners; the
top's IR drop and the sum of both levels' drop per rail; the write-port
window and spread (a balanced output stage); the neighbours' black-box
views and the integration timing run; the project's own checks, each
seen to fail on a bad input; CI on a clean checkout.

Open, with its figure in `signoff/pending` where a check measures it:

- The hand-off views of both levels (`make handoff`), the port report
  (`make port-report`) and the hand-off check (`make check-handoff`) were
  last made from run clean_1's databases, on the RTL of release 1.1. They
  were not rebuilt from run mend_1's final top and partition.
- The bench's own 40 s bound on all runs together (`make bench`). On this
  machine, with a flow run beside it, the runs take 57 to 63 s, 18 to 21 s
  of it in run `ring`; the runs of release 1.1 took about 54 s under the
  same load. Sign-off's bench, coverage and mutants checks pass.
- The bench runs every lane clock at the core clock's frequency with a
  fixed phase, moved only by stretched single cycles. A drift within the
  300 ppm that the interface allows is not simulated.
- Two core resets less than about two ring cycles apart are not
  simulated. Read in the ring node's RTL: the ring's copy of a core reset
  falls no earlier than one ring cycle after the core side's reset has
  ended, so the returned copy is high at core edges after the last of
  the two resets, and the core side waits for it to fall again, whatever
  the gap.
  No bench run puts a core reset inside a ring reset.

- The hand-off check of the top's Liberty view against flat timing
  (`make check-handoff`). Every hand-off SDC reads cleanly with no
  unconstrained endpoint, and the clock-to-output of the read-return and
  write-port pins agrees with flat timing within 2.7 ps at SS, but
  lane-input hold reads 9.9 to 16.7 ps pessimistic at SS (the check's
  own bound is 10 ps), since the partition's view, which the top's view
  is written with, gives its lane checks for 25 to 30 ps clock edges and
  an ideal data edge. The view is pessimistic there, not optimistic.
- Full rate at a command lag of 128 cycles. The staging size is fixed at
  three SRAMs per channel, and a slot is held `L + WL + 15` cycles, so full
  rate needs `L + WL + 15 <= 128`. At a lag of 128 and WL = 8 a channel
  runs at about 85%.
- Timing and power of the SRAM rest on its typical-only view and are
  estimates.
- One `make signoff` that runs through in one go. In run mend_1 the
  partition took about 1.5 hours to GDS, the top about 3 hours through
  detailed routing and 65 to 125 minutes for each of its six repair
  rounds, and each whole sign-off run about an hour, by the times of
  their logs: more than one working session. The chain ran in parts,
  going on from saved databases.
- The ring clock tree. It feeds each partition's ring clock pin, in the
  channel on the partition's west edge, from drivers in other channels,
  so its branches cross partitions. Its worst slew on the final top is
  246.3 ps at SS and 239.9 ps at FF, at `eco_ring26069/A`, a repeater
  of repair round 1, against 320 ps (runs/mend_1.rst, section 5); a
  trunk above the partition row that drops into each channel is not
  built.
- The top's hold margin at FF is small: +8.7 ps at sign-off, on the
  partition's views, and +8.7 ps in flat timing across the hierarchy
  (run mend_1, round 6). Both pass, with little margin beyond the SDC's
  8 ps hold uncertainty.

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
of commit 53aad5f with an empty HOME it took 10 min 42 s with nothing
beside it, and on commit a02dd8c 21 min 0 s, with a layout run and a
whole sign-off run beside it on the same 15 cores.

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
| `make top-eco4` | the fourth repair on the third one's final wires: the write ports' valid registers lose the clock stages they did not need, each SRAM clock pin ahead of the core window is lifted on its own, and the window is 90 ps |
| `make top-eco5` | the fifth repair, as the fourth, with each SRAM clock lift stage beside its driver rather than at the SRAM's pin, and each write port's valid register that trails its data by over 20 ps moved to an earlier clock leaf |
| `make top-eco6` | the sixth repair, as the fifth, with port registers more than 35 ps after the port registers' mean moved to an earlier clock leaf and ring outputs held to 15 ps of hold against the ring clock's mean; the final top, also made by `make top-final` |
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

## Releases

Release 1.1 is tagged `v1.1` on commit b0aef61. It is the first release
of a signed-off block: both levels' whole sign-off runs give SIGNOFF PASS
on the databases of run clean_1 (the top after repair round 5), every own
check passes, and the hand-off (`make handoff`) was rebuilt from those
databases: both levels' GDS, netlist, LEF, Liberty at SS, TT and FF,
SPEF and resolved SDC, and the neighbours' black-box views. In release
1.1 the hand-off check's lane-input bound was the one project check that
missed. No release has been tagged on the mended design, since its
hand-off views have not been rebuilt.

Release 1.0 is tagged `v1.0` on commit b713221. It was released from the
best routed databases of that time, run top_eco_2, and **was not signed
off**: that run of the top missed hold by up to 7.7 ps on 7 endpoints,
slew on 6 pins, clock-pin slew on 3 pins and the core skew through the
hierarchy (125.7 ps at SS against 100 ps).

To rebuild: on a machine with the tools above, `make signoff` builds the
partition, its views and the top from RTL to GDS, all six repair rounds
included, runs both sign-off configurations and the own checks; `make
handoff` then writes the hand-off views.
