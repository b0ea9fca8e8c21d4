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

The picture is the routed top of run top_route_2, made by
`make layout-picture`.

**Status: not signed off.** The partition passes its whole sign-off run
(SIGNOFF PASS). The top is routed to GDS, and its whole sign-off run
misses setup by 13.7 ps, hold, slew, clock-pin slew and IR drop, listed
below and in `signoff/pending`. The post-route repair that should close
timing and slew has not finished routing. RTL freeze is not declared,
because no RTL change is yet known to be the last.

## Targets and measured results

The figures below come from the whole sign-off run of run top_route_2
before its post-route repair (`-D variant=base`) and were last brought up
to date in the commit that adds that run's own-check table (see
`git log runs/top_route_2.rst`). Each row names the run
that gave it, recorded under `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 941 ps | 941 ps in every run | all |
| Write throughput, permutation workload | at least 1980 bursts per 1000 cycles | 2000 | bench workload |
| Full rate at a command lag of 128 (32 outstanding) | full rate | 1693 (84.7%), open | bench lag128 |
| Release latency beyond WL | 5 cycles or fewer | 5 | every bench run |
| Pass-through stages | exactly 2 | 2 | bench core_reset |
| Coverage of lines and branches | 90% | 675 of 675 lines, 277 of 277 branches, 2 points excluded with a reason | sign-off coverage |
| Mutants caught | sign-off bars | 29 of 30, control 19 of 20; both survivors equivalent (specification, section 11) | sign-off mutants |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | chan_route_2 (rebuild) |
| Partition setup and hold, sign-off extraction | not negative | +12.5 ps at SS, +10.6 ps at FF | chan_route_2 |
| Partition IR drop | 1% | 0.32% | chan_route_2 |
| Partition cells | about 20,000 (limit 40,000) | 17,504 placed | chan_route_2 |
| Partition start utilization | 58% | 58.2% | chan_route_2, `make check-util-channels` |
| Channels between partitions | 12 um or less | 11.84 um | top_route_2 |
| Die outline | about 1.6:1 | 416 x 260 um, 108,160 um2 (1.6:1) | top_route_2 |
| Lane clock insertion and skew | 350 ps, 80 ps | partition 179 to 197 ps, 18.0 ps | chan_route_2 |
| Top setup, sign-off extraction | not negative | -13.7 ps at SS, 2 endpoints | top_route_2 |
| Top hold, sign-off extraction | not negative | -10.9 ps at SS, -46.5 ps at FF in functional mode; -74.8 ps at the lane chain's scan_out[1] in shift | top_route_2 |
| Slew | 320 ps | 437 pins over at SS, worst 548 ps | top_route_2 |
| Clock-pin slew at TT | 60 ps | 44 ring-clock pins over, worst 136.8 ps | top_route_2 |
| Top IR drop | 2% | 2.84% VSS, 2.55% VDD (4.36% and 4.27% in top_route_1) | top_route_2 |
| Core insertion and skew through the hierarchy | 595 ps, 100 ps | 550.4 ps and 169.9 ps at SS, 345.4 ps and 105.5 ps at FF | top_route_2, `make check-clock-tree` |
| Write-port window at SS and FF | 350 ps before, 300 ps after | met, at least 31.0 ps of setup and 40.4 ps of hold margin | top_route_2, `make check-port-window` |
| Spread of 73 data pins per write port | 60 ps or less | 76.4 to 102.7 ps at SS, 36.5 to 56.6 ps at FF | top_route_2, `make check-port-window` |
| Scan shift through every chain | every chain shifts | 32 chains of 48 to 3,331 flops pass on the routed top | top_route_2, `make check-scan-shift` |
| SLVT share | 32% of cells or less | 14.5% partition, 11.3% top, 13.8% of the whole (earlier build) | chan_route_2, top_route_1 |
| Top sign-off | SIGNOFF PASS | not passed; misses in electrical, slack, clocks and ir | top_route_2 |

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
coverage of every line and branch); the full-size RTL of both levels; the
constraints of both levels in both modes, with a proof behind the
shift-mode false path; the partition through routing to GDS with its
abstract views and a whole sign-off run that passes; the top routed to GDS
(run top_route_2); the project's own checks, each seen to fail on a bad
input; CI on a clean checkout.

Open, with the reason in `signoff/pending` where sign-off reports it:

- The top's post-route repair (`make top-eco`). It adds 45 shift-mode
  delay cells, 107 slew buffers and 382 hold buffers, but the routing of
  the touched nets reopened the whole die and did not finish, so the
  repaired top has not been routed or judged. The sign-off figures above
  are those of the routed top before repair.
- The top's IR drop, 2.84% on VSS and 2.55% on VDD against 2%.
- Core skew through the hierarchy (169.9 ps at SS against 100 ps) and the
  spread of each write port's 73 pins (up to 102.7 ps at SS against 60 ps).
- The ring clock's pin slew at the top, over its 60 ps limit on 44 pins.
- Flat timing across the hierarchy reads only the top's SDC, so it times
  the partitions' internal crossings as plain paths; it needs the
  partitions' crossing exceptions.
- Full rate at a command lag of 128 cycles. The staging size is fixed at
  three SRAMs per channel, and a slot is held `L + WL + 15` cycles, so full
  rate needs `L + WL + 15 <= 128`. At a lag of 128 and WL = 8 a channel
  runs at about 85%.
- RTL freeze, which waits for a top that passes its timing.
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
| `make top-eco` | the top's post-route repair (`flow/sheepshead_wds/eco.tcl`) on a copy of the routed database |
| `make chan-signoff top-signoff` | a whole sign-off run of one level |
| `make own-checks` | the project's own checks; `make check-cases` shows each failing on a bad input |
| `make layout-picture` | the README's picture |

The project's own checks are the scan shift simulation through every chain,
the proof behind the shift-mode false path to the registers' D pins, the
four-state reset simulation, flat timing across the hierarchy, core and
lane insertion and skew through the hierarchy, the write-port window and
spread, the SLVT share, and partition utilization with channel widths.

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
