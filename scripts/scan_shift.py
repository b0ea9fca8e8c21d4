#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan shift simulation through every chain
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

KIT_FILES   = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
               "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
FLAVOURS    = ["R", "L", "SL"]

# Chains 3*i to 3*i+2 of the top pass through u_chan<i> (Interface
# Specification, section 1.2).
PARTITIONS        = 8
PARTITION_CHAINS  = 3

# Shift cycles beyond the longest reported chain. A chain up to this much
# longer than reported is still measured, and the last 32 cycles make a
# chance match of the pseudo-random pattern negligible.
EXTRA_CYCLES = 256
MATCH_WINDOW = 32


def fail(message):
    print(f"scan_shift FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def reported_lengths(log_folder):
    """Chain lengths that the flow's stitching printed, by chain number."""
    pattern = re.compile(r"(?:^scan: chain|Scan chain) (\d+) on (\S+) holds (\d+) flops", re.M)
    lengths = {}
    logs = sorted(Path(log_folder).glob("*.log")) if Path(log_folder).is_dir() else []
    for log in logs:
        for chain, clock, count in pattern.findall(log.read_text(errors="replace")):
            lengths[int(chain)] = (clock, int(count))
    if not lengths:
        fail(f"missing flow logs with stitched chains in {log_folder}")
    return lengths


def top_ports(netlist, top):
    """Direction and width of every port of the top module."""
    text = Path(netlist).read_text(errors="replace")
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        fail(f"{netlist} holds no module {top}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name] = (direction, width)
    return ports


# Kit models exist for RVT only. The LVT and SLVT cells are the same
# functions, so run-time copies under new names stand in for them, with the
# shared primitives left out of the copies.
def cell_models(folder):
    folder.mkdir(parents=True, exist_ok=True)
    if "FLOW_HOME" not in os.environ:
        fail("missing FLOW_HOME, which holds the kit's cell models")
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    models = [kit / name for name in KIT_FILES]
    missing = [str(model) for model in models if not model.exists()]
    if missing:
        fail(f"missing kit cell models: {', '.join(missing)}")
    text = "\n".join(model.read_text(errors="replace") for model in models)
    text = re.sub(r"^\s*`timescale.*$", "", text, flags=re.M)
    cells = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.M | re.S)
    written = [folder / "cells_R.v"]
    written[0].write_text("`timescale 1ns/1ps\n" + text)
    for flavour in FLAVOURS[1:]:
        renamed = re.sub(r"^(\s*module\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{flavour}", cells, flags=re.M)
        path = folder / f"cells_{flavour}.v"
        path.write_text("`timescale 1ns/1ps\n" + renamed)
        written.append(path)
    return written


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

def bench(top, ports, clocks, cycles, seed):
    width = ports["scan_in"][1]
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", "",
             "  logic clock;",
             "  int   seed;",
             f"  logic [{width - 1}:0] scan_in;",
             f"  wire  [{width - 1}:0] scan_out;", "",
             f"  {top} dut ("]
    connections = []
    for name, (direction, size) in sorted(ports.items()):
        if name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction == "output":
            value = ""
        elif name in clocks:
            value = "{%d{clock}}" % size
        elif name in ("scan_en", "scan_mode"):
            value = "1'b1"
        else:
            value = f"{size}'d0"
        connections.append(f"    .{name} ({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "",
              "  // Shift clock, 100 MHz",
              "  initial begin",
              "    clock = 1'b0;",
              "    forever #5 clock = ~clock;",
              "  end", "",
              "  // Each line holds the bit put on scan_in for the next shift edge and",
              "  // scan_out as it stands after the edges so far.",
              "  initial begin",
              f"    seed = {seed};",
              "    void'($urandom(seed));",
              "    scan_in = '0;",
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              "      @(negedge clock);",
              f"      scan_in = {width}'({{$urandom, $urandom}});",
              "      #1;",
              "      $display(\"S %b %b\", scan_in, scan_out);",
              "    end",
              "    $display(\"scan_shift: bench done\");",
              "    $finish;",
              "  end", "",
              "endmodule", ""]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

def measure(inputs, outputs):
    """Delay and inversion parity at which outputs follow inputs, or None."""
    cycles   = len(inputs)
    toggles  = "0" in outputs and "1" in outputs
    unknown  = max((index for index, bit in enumerate(outputs) if bit not in "01"), default=-1)
    inverted = inputs.translate(str.maketrans("01", "10"))
    for delay in range(max(1, unknown + 1), cycles - MATCH_WINDOW + 1):
        tail = outputs[delay:]
        if tail == inputs[:cycles - delay]:
            return delay, 0, toggles
        if tail == inverted[:cycles - delay]:
            return delay, 1, toggles
    return None, None, toggles


def shown(value):
    return "-" if value is None else str(value)


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the top's netlist first")
    parser.add_argument("--logs", required=True, help="flow log folder of the top level")
    parser.add_argument("--partition-logs", help="flow log folder of wds_chan, for a top whose chains pass through it")
    parser.add_argument("--model", action="append", default=[], help="macro models")
    parser.add_argument("--clocks", default="core_clk,lane_clk,ring_clk")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in options.netlist + options.model:
        if not Path(path).exists():
            fail(f"missing input {path}")

    # Reported lengths
    lengths = reported_lengths(options.logs)
    if options.partition_logs:
        inner = reported_lengths(options.partition_logs)
        for partition in range(PARTITIONS):
            for chain in range(PARTITION_CHAINS):
                if chain in inner:
                    clock, count = inner[chain]
                    lengths[PARTITION_CHAINS * partition + chain] = (f"u_chan{partition}/{clock}", count)

    ports = top_ports(options.netlist[0], options.top)
    for name in ("scan_in", "scan_out", "scan_en", "scan_mode"):
        if name not in ports:
            fail(f"{options.top} has no port {name}")
    chains = ports["scan_in"][1]
    if ports["scan_out"][1] != chains:
        fail("scan_in and scan_out differ in width")

    # Simulation
    cycles = max(count for _, count in lengths.values()) + EXTRA_CYCLES
    bench_file = work / "scan_shift_tb.sv"
    bench_file.write_text(bench(options.top, ports, options.clocks.split(","), cycles, options.seed))
    sources = [str(bench_file)] + options.netlist + options.model + [str(path) for path in cell_models(work / "cells")]
    compiled = work / "scan_shift.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-o", str(compiled), "-s", "scan_shift_tb"] + sources,
                           capture_output=True, text=True)
    (work / "iverilog.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        fail(f"iverilog failed, see {work / 'iverilog.log'}")
    run = subprocess.run(["vvp", "-n", str(compiled)], capture_output=True, text=True)
    (work / "vvp.log").write_text(run.stdout + run.stderr)
    if "scan_shift: bench done" not in run.stdout:
        fail(f"simulation did not finish, see {work / 'vvp.log'}")

    samples = [line.split()[1:] for line in run.stdout.splitlines() if line.startswith("S ")]
    if len(samples) != cycles:
        fail(f"{len(samples)} samples for {cycles} cycles")

    # Table
    print(f"scan_shift: {options.top}, {chains} chains, {cycles} shift cycles")
    print(f"{'chain':>5}  {'clock':<20} {'reported':>8} {'measured':>8} {'parity':>6} {'toggles':>7}  verdict")
    failures = 0
    for chain in range(chains):
        column = -1 - chain
        inputs  = "".join(sample[0][column] for sample in samples)
        outputs = "".join(sample[1][column].lower() for sample in samples)
        delay, parity, toggles = measure(inputs, outputs)
        clock, reported = lengths.get(chain, ("-", None))
        if reported is None:
            verdict = "no reported length"
        elif delay is None:
            verdict = "broken"
        elif delay < reported:
            verdict = "shorter than reported"
        elif delay > reported:
            verdict = "longer than reported"
        elif parity != reported % 2:
            verdict = "inversion parity wrong"
        elif not toggles:
            verdict = "scan_out never toggles"
        else:
            verdict = "ok"
        failures += verdict != "ok"
        print(f"{chain:>5}  {clock:<20} {shown(reported):>8} {shown(delay):>8} {shown(parity):>6} "
              f"{'yes' if toggles else 'no':>7}  {verdict}")

    extra = sorted(set(lengths) - set(range(chains)))
    if extra:
        failures += len(extra)
        print(f"scan_shift: reported chains with no port: {extra}")
    if failures:
        fail(f"{failures} of {chains} chains wrong")
    print(f"scan_shift PASS: {chains} chains")


if __name__ == "__main__":
    main()
