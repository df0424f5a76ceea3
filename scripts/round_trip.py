#!/usr/bin/env python3
"""Sustained cycles a rank-16 token against the ring round trip, on the testbench."""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import gen_cases  # noqa: E402

BUILD = ROOT / "build" / "round_trip"
CELLS = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
TRIPS = {2: [256, 960, 980, 1000, 1060], 4: [256, 440, 460, 480, 540]}

# Verilator options of the sign-off's bench build
VERILATOR = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
             "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", "lra_tile_tb", "-o", "bench",
             "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000"]

# Round trip from the edge that takes a beat off ring_tx to the edge that takes its sum off ring_rx,
# and the gap between the beats of one token
PROBE = """\
module round_trip_probe (
  input logic core_clk,
  input logic ring_tx_valid,
  input logic [127:0] ring_tx_data,
  input logic ring_rx_valid,
  input logic [127:0] ring_rx_data
);
  int cycle = 0;
  int sent [0:4095];
  int trip_min = -1;
  int trip_max = -1;
  int gap_min = -1;
  int gap_max = -1;

  initial for (int i = 0; i < 4096; i++) sent[i] = -1;

  // Beats are keyed by {beat, tag}, bits 107:96
  always @(posedge core_clk) begin
    int key;
    int gap;
    int trip;
    cycle <= cycle + 1;
    if (ring_tx_valid) begin
      key = int'(ring_tx_data[107:96]);
      sent[key] = cycle;
      if (key >= 256 && sent[key - 256] >= 0) begin
        gap = cycle - sent[key - 256];
        if (gap_min < 0 || gap < gap_min) gap_min = gap;
        if (gap > gap_max) gap_max = gap;
      end
    end
    if (ring_rx_valid && sent[int'(ring_rx_data[107:96])] >= 0) begin
      trip = cycle - sent[int'(ring_rx_data[107:96])];
      if (trip_min < 0 || trip < trip_min) trip_min = trip;
      if (trip > trip_max) trip_max = trip;
    end
  end

  final $display("ROUND_TRIP trip %0d %0d gap %0d %0d", trip_min, trip_max, gap_min, gap_max);
endmodule

bind lra_tile round_trip_probe round_trip_probe (
  .core_clk(core_clk),
  .ring_tx_valid(ring_tx_valid),
  .ring_tx_data(ring_tx_data),
  .ring_rx_valid(ring_rx_valid),
  .ring_rx_data(ring_rx_data)
);
"""


def write_case(trip, tokens):
    """Rank-16 tokens on four adapters, measured from token 12 to the eighth from last as in workload.
    The bench offers a sum one cycle after its ring_trip knob runs out, so the knob is T - 1."""
    run = gen_cases.Run(f"t{trip:04d}", 1, ring_trip=trip - 1, ring_credit_delay=1, watchdog=400000)
    adapters = [run.adapter(16) for _ in range(4)]
    for ident in adapters:
        run.token(ident)
    while len(run.tokens) < tokens:
        run.token(run.rng.choice(adapters))
    run.knobs.update(measure16_first=12, measure16_last=tokens - 8)
    gen_cases.CASES = BUILD / "tests" / "cases"
    run.write()
    return run.name


def build(lanes, jobs):
    folder = BUILD / f"l{lanes}"
    folder.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]

    # Verilator sets parameters of the top module only, and the bench instantiates lra_tile with
    # its default, so the other lane count is built from a copy with that default changed.
    if lanes != 2:
        text = (ROOT / "rtl" / "lra_tile.sv").read_text()
        changed, count = re.subn(r"parameter int L = 2\b", f"parameter int L = {lanes}", text)
        if count != 1:
            raise SystemExit("rtl/lra_tile.sv: cannot find the default of L")
        (folder / "lra_tile.sv").write_text(changed)
        sources = [folder / "lra_tile.sv" if path.name == "lra_tile.sv" else path for path in sources]

    # The project's SRAM models and the kit's clock gate
    (folder / "probe.sv").write_text(PROBE)
    models = [ROOT / "tests" / "reset" / "fakeram_model.sv", CELLS / "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              CELLS / "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]
    bench = [ROOT / name for name in design["bench"]["files"]]
    command = VERILATOR + ["--Mdir", str(folder / "obj"), f"-I{ROOT / 'tb'}", f"-I{ROOT / 'rtl'}", f"-I{ROOT}"]
    command += [str(path) for path in models + sources + bench + [folder / "probe.sv"]]
    with open(folder / "build.log", "w") as log:
        subprocess.run(command, check=True, stdout=log, stderr=subprocess.STDOUT)
        subprocess.run(["make", "-s", "-C", str(folder / "obj"), "-f", "Vbench.mk", "-j", str(jobs), "OPT_FAST=-O1",
                        "OPT_GLOBAL=-O1", "OBJCACHE="], check=True, stdout=log, stderr=subprocess.STDOUT)
    return folder / "obj" / "bench"


def simulate(lanes, trip, case):
    log = BUILD / f"l{lanes}_{case}.log"
    binary = BUILD / f"l{lanes}" / "obj" / "bench"
    with open(log, "w") as output:
        subprocess.run([str(binary), "+verilator+seed+1", f"+test={case}", "+period_ns=0.937"], cwd=BUILD,
                       stdout=output, stderr=subprocess.STDOUT)
    text = log.read_text()
    figure = re.search(r"^FIGURE cycles_per_token (\S+)", text, re.M)
    probe = re.search(r"^ROUND_TRIP trip (-?\d+) (-?\d+) gap (-?\d+) (-?\d+)", text, re.M)
    verdict = "BENCH PASS" if re.search(r"^BENCH PASS", text, re.M) else "BENCH FAIL"
    return dict(lanes=lanes, trip=trip, figure=figure.group(1) if figure else "none",
                probe=probe.groups() if probe else ("none",) * 4, verdict=verdict, log=log)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, nargs="+", default=[2, 4], choices=[2, 4])
    parser.add_argument("--trips", type=int, nargs="+", help="round trips T in cycles, for every lane count")
    parser.add_argument("--tokens", type=int, default=56)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    plan = [(lanes, trip) for lanes in args.lanes for trip in (args.trips or TRIPS[lanes])]
    cases = {trip: write_case(trip, args.tokens) for trip in sorted({trip for _, trip in plan})}
    for lanes in args.lanes:
        build(lanes, args.jobs)

    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda item: simulate(item[0], item[1], cases[item[1]]), plan))

    print(f"{'L':>2} {'T':>5} {'cycles/token':>12} {'trip min':>8} {'trip max':>8} {'beat gap':>8}  result")
    failed = False
    for result in results:
        trip_min, trip_max, gap_min, gap_max = result["probe"]
        gap = gap_min if gap_min == gap_max else f"{gap_min}-{gap_max}"
        print(f"{result['lanes']:>2} {result['trip']:>5} {result['figure']:>12} {trip_min:>8} {trip_max:>8} "
              f"{gap:>8}  {result['verdict']}")
        if result["verdict"] != "BENCH PASS" or result["figure"] == "none" or trip_min != str(result["trip"]):
            print(f"   see {result['log']}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
