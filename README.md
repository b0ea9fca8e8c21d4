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
`sheepshead_wds`, with 24 `fakeregfile_128x64` SRAMs.

![Top level after routing: eight partitions along the south edge, the crossbar band above them, three SRAMs above each partition and the write-port clusters at the north edge](runs/layout_top.png)

The picture is the repaired top of run top_eco_1, made by
`make layout-picture`.

**Status: not signed off.** The partition passes its whole sign-off run
(SIGNOFF PASS). The top is routed to GDS and repaired after routing (run
top_eco_1). Its whole sign-off run meets setup in every mode and corner,
passes DRC, LVS, equivalence and the gate-level simulation, and misses
hold by up to 28.2 ps at FF, slew on 55 pins, clock-pin slew on 22 pins
and IR drop, listed below and in `signoff/pending`. The RTL is frozen
(section below).

## Targets and measured results

The top's figures below come from the whole sign-off run of run top_eco_1
(SIGNOFF OPEN: every failed check is on the pending list) and the own
checks on its netlist and parasitics, and were last brought up to date in
the commit that adds that run's record (see `git log runs/top_eco_1.rst`).
The partition's come from its whole sign-off run after the shift-mode
change of run top_eco_1 (see `git log runs/signoff.csv`). Each row names
the run that gave it, recorded under `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 941 ps | 941 ps in every run | all |
| Write throughput, permutation workload | at least 1980 bursts per 1000 cycles | 2000 | bench workload |
| Full rate at a command lag of 128 (32 outstanding) | full rate | 1693 (84.7%), open | bench lag128 |
| Release latency beyond WL | 5 cycles or fewer | 5 | every bench run |
| Pass-through stages | exactly 2 | 2 | bench core_reset |
| Coverage of lines and branches | 90% | 675 of 675 lines, 277 of 277 branches, 2 points excluded with a reason | sign-off coverage |
| Mutants caught | sign-off bars | 29 of 30, control 19 of 20; both survivors equivalent (specification, section 11) | sign-off mutants |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed, row recorded in `runs/signoff.csv` | chan_route_2 (rebuild) |
| Partition setup and hold, sign-off extraction | not negative | +12.5 ps at SS, +10.6 ps at FF | chan_route_2 |
| Partition IR drop | 1% | 0.32% | chan_route_2 |
| Partition cells | about 20,000 (limit 40,000) | 17,504 placed | chan_route_2 |
| Partition start utilization | 58% | 58.2% | chan_route_2, `make check-util-channels` |
| Channels between partitions | 12 um or less | 11.84 um | top_route_2 |
| Die outline | about 1.6:1 | 416 x 260 um, 108,160 um2 (1.6:1) | top_route_2 |
| Lane clock insertion and skew | 350 ps, 80 ps | partition 179 to 197 ps, 18.0 ps | chan_route_2 |
| Top setup, sign-off extraction | not negative | met in both modes at SS, TT and FF (-13.7 ps at SS before repair) | top_eco_1 |
| Top hold, sign-off extraction | not negative | -9.4 ps at SS, -28.2 ps at FF (35 endpoints) in functional mode; -2.0 ps at scan_out[4] in shift | top_eco_1 |
| Slew | 320 ps | 55 pins over at SS, worst 490 ps (437 before repair) | top_eco_1 |
| Clock-pin slew at TT | 60 ps | 22 core-clock pins over, worst 123.3 ps; the ring clock's 44 misses are gone | top_eco_1 |
| Top IR drop | 2% | 2.65% VSS, 2.55% VDD | top_eco_1 |
| Core insertion and skew through the hierarchy | 595 ps, 100 ps | 539.6 ps and 125.0 ps at SS, 342.9 ps and 85.0 ps at FF | top_eco_1, `make check-clock-tree` |
| Flat timing across the hierarchy | not negative | setup -7.8 ps at SS, hold -28.2 ps at FF | top_eco_1, `make check-flat-timing` |
| Write-port window at SS and FF | 350 ps before, 300 ps after | met, at least 31.9 ps of setup and 38.3 ps of hold margin | top_eco_1, `make check-port-window` |
| Spread of 73 data pins per write port | 60 ps or less | 76.3 to 102.7 ps at SS, 36.5 to 56.6 ps at FF | top_eco_1, `make check-port-window` |
| Scan shift through every chain | every chain shifts | 32 chains of 48 to 3,331 flops pass on the repaired top | top_eco_1, `make check-scan-shift` |
| SLVT share | 32% of cells or less | 14.5% partition, 12.9% top, 14.2% of the whole | chan_route_2, top_eco_1, `make check-slvt-share` |
| Top sign-off | SIGNOFF PASS | not passed; misses in electrical, slack, clocks and ir | top_eco_1 |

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
and the self-checking testbench (eleven runs, all passing on the RTL, with
coverage of every line and branch); the full-size RTL of both levels, now
frozen; the constraints of both levels in both modes, with a proof behind
the shift-mode false paths to the registers' D pins and the clock gates'
enables; the partition through routing to GDS with its abstract views and
a whole sign-off run that passes; the top routed to GDS and repaired after
routing (run top_eco_1), with a whole sign-off run; the project's own
checks, each seen to fail on a bad input; CI on a clean checkout.

Open, with the reason in `signoff/pending` where sign-off reports it:

- The top's hold (up to 28.2 ps at FF on 35 endpoints), slew (55 pins)
  and core clock-pin slew (22 pins). The repair sized its hold and slew
  buffers on the old wires, and its route then had to lay every net anew,
  since an incremental route stopped on a pin without access point. A
  second repair round on the final wires, routed incrementally, is next.
- The top's IR drop, 2.65% on VSS and 2.55% on VDD against 2%. The drop
  sits in the SRAM band and in the rows above the last M6 strap. The
  locked SRAM power, 3 mW, is added by sign-off to the SRAM Liberty's own
  5.85 mW, where the requirements take 3 mW per SRAM in all, so this limit
  as read by sign-off loads the SRAMs about three times harder than the
  requirements do.
- Core skew through the hierarchy, 125.0 ps at SS against 100 ps (met at
  FF). The partitions' branch gained 11 ps after routing, against 58 ps
  estimated, and needs a stronger or nearer root buffer.
- The spread of each write port's 73 pins, up to 102.7 ps at SS against
  60 ps. Each pin's own rising and falling edges differ by 53 to 57 ps at
  SS, so only an output stage with matched edges can meet the bound.
- Flat timing across the hierarchy: setup -7.8 ps at SS on u_chan7's
  crossbar request, which sign-off on the partition's Liberty view meets,
  and the hold misses above.
- Full rate at a command lag of 128 cycles. The staging size is fixed at
  three SRAMs per channel, and a slot is held `L + WL + 15` cycles, so full
  rate needs `L + WL + 15 <= 128`. At a lag of 128 and WL = 8 a channel
  runs at about 85%.
- The top's own LEF and Liberty, and the black-box views of the TSV write
  driver and the host PHY, are not built.
- Timing and power of the SRAM rest on its typical-only view and are
  estimates.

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
placed partition and on the top's synthesized netlist.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels from RTL to GDS, the partition's views between them, the top's post-route repair, both whole sign-off runs and the own checks |
| `make handoff` | GDS, netlist, LEF, Liberty, SPEF and SDC of both levels into `build/handoff` |
| `make bench` | every testbench run on the RTL with Verilator |
| `make model` | both protocol models (outside CI, about 5 minutes) |
| `make chan-synth chan-floorplan chan-place chan-cts chan-grt chan-route chan-final` | partition stages, each from the saved database of the one before |
| `make chan-views` | partition LEF and one Liberty view per corner, each in a session of its own |
| `make top-synth top-floorplan top-place top-cts top-grt top-route top-routed` | top stages |
| `make top-eco` | the top's post-route repair (`flow/sheepshead_wds/eco.tcl`) on a copy of the routed database: `top-eco-repair` up to global routing, then `top-eco-route` |
| `make chan-signoff top-signoff` | a whole sign-off run of one level |
| `make own-checks` | the project's own checks; `make check-cases` shows each failing on a bad input |
| `make layout-picture` | the README's picture |

The project's own checks are the scan shift simulation through every
chain, the proof behind the shift-mode false paths to the registers' D
pins and the clock gates' enables, the four-state reset simulation, flat
timing across the hierarchy, core and lane insertion and skew through the
hierarchy, the write-port window and spread, the SLVT share, and partition
utilization with channel widths.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `lib/` wrappers, `common/` ring node, `chan/` partition, `top/` top level |
| `tb/` | reference model, testbench and the SRAM simulation model |
| `model/` | Murphi models of staging and release ordering |
| `constraints/` | SDC of each level in each mode |
| `flow/` | flow settings and Tcl hooks by level |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | the project's own checks |
| `tests/cases/` | bad inputs that the own checks fail on |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | run table, run records and the layout picture |
