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

![Top level after placement: eight partitions along the south edge, three SRAMs above each, the crossbar band between them and the write-port clusters at the north edge](runs/layout_top.png)

The picture is the placed top of run top_place_1, made by
`make layout-picture`.

**Status: not signed off.** Both levels are placed at 941 ps, the
partition is routed to GDS, and the top has been through clock tree and
global routing but not detailed routing. `signoff run` has not passed at
either level.

## Targets and measured results

The figures below were last brought up to date in the commit that adds run chan_route_2 (see `git log runs/chan_route_2.rst`). Each row names the run that gave it, recorded under `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 941 ps | 941 ps in every run | all |
| Write throughput, permutation workload | at least 1980 bursts per 1000 cycles | 2000 | bench workload |
| Full rate at a command lag of 128 (32 outstanding) | full rate | 1693 (84.7%), open | bench lag128 |
| Release latency beyond WL | 5 cycles or fewer | 5 | every bench run |
| Pass-through stages | exactly 2 | 2 | bench core_reset |
| Partition setup at SS after placement | WNS no worse than -47 ps | +50.5 ps | chan_place_2 |
| Top setup at SS after placement | WNS no worse than -47 ps | +55.1 ps | top_place_1 |
| Partition setup and hold after routing, sign-off extraction | not negative | +12.5 ps at SS, +10.6 ps at FF | chan_route_2 |
| Partition cells | about 20,000 (limit 40,000) | 17,504 placed | chan_route_2 |
| Top cells | 18,000 planned, 20,000 to 24,500 revised (limit 36,000) | 29,045 placed | top_place_1 |
| SLVT share | 32% of cells or less | 23.0% partition, 13.8% top | chan_place_1, top_place_1 |
| Partition start utilization | 58% | 57.9% after the scan swap, 63.9% routed | chan_route_2 |
| Channels between partitions | 12 um or less | 11.84 um | top_place_1 |
| Die outline | about 1.6:1 | 416 x 260 um (1.6:1) | top_place_1 |
| Write-port setup and hold margin at SS | 350 ps before, 300 ps after | placed, ideal clock: 74 to 88 ps, 128 to 131 ps; after the tree: -24.6 to -37.4 ps, 68 to 142 ps (open) | top_place_1, top_cts_1 |
| Spread of 73 data pins per write port | 60 ps or less | placed: 13 to 28 ps at SS; after the tree: 122 to 192 ps at SS, 64 to 98 ps at FF (open) | top_place_1, top_cts_1 |
| Core insertion and skew through the hierarchy | 595 ps, 100 ps | 629 ps, 252 ps at SS after the top's tree (open); partition alone 235 to 285 ps, 50.3 ps | top_cts_1, chan_route_2 |
| Lane clock insertion and skew | 350 ps, 80 ps | partition 179 to 197 ps, 18.0 ps | chan_route_2 |
| Static IR drop | 1% partition, 2% top | 0.32% partition, top not measured | chan_route_2 |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | partition: every check but `record`, which needs a first recorded run; top: not run | chan_route_2 |

## What is closed and what is open

Closed: the specification, the interface specification and the design
review table; the two protocol models (`make model`); the reference model
and the self-checking testbench (eleven runs, all passing on the RTL); the
full-size RTL of both levels; the constraints of both levels in both modes;
the partition through routing to GDS with its abstract views; the top
through clock tree and global routing; the project's own checks, each seen to fail on a bad
input.

Open, with the reason in `signoff/pending` where sign-off reports it:

- Full rate at a command lag of 128 cycles. The staging size is fixed at
  three SRAMs per channel, and a slot is held `L + WL + 15` cycles, so full
  rate needs `L + WL + 15 <= 128`. At a lag of 128 and WL = 8 a channel
  runs at about 85%.
- The top's detailed routing, GDS and IR drop, and therefore a whole
  sign-off run of the top. After the top's clock tree the write ports miss
  their window (setup at SS and the 60 ps spread), and core insertion and
  skew are over their limits (run top_cts_1 gives the causes).
- The partition's sign-off run still needs `--record` to write its row in
  `runs/signoff.csv`. The top was placed on views of an earlier partition
  (128.52 um tall) and must be rebuilt on the current ones (129.06 um).
- The core insertion and skew through the hierarchy, the window-and-spread
  report on the routed top, flat timing and the scan shift simulation of the
  top, which need the routed top.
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

It runs `signoff run --only lock,design,bench,mutants` at both levels, the
partition through global placement with its constraint, macro and supply
checks and the floorplan check, and `signoff run --early` on the placed
partition and on the top's synthesized netlist.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | every testbench run on the RTL with Verilator |
| `make model` | both protocol models (outside CI, about 5 minutes) |
| `make chan-synth chan-floorplan chan-place chan-cts chan-grt chan-route chan-final` | partition stages, each from the saved database of the one before |
| `make chan-views` | partition LEF and one Liberty view per corner |
| `make top-synth top-floorplan top-place` | top stages |
| `make own-checks` | the project's own checks |
| `make layout-picture` | the README's picture |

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
