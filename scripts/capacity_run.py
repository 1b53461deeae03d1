#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

LANE = 6
ADC_PERIOD_NS = 3.10303
CORE_PERIOD_NS = 0.941176
BENCH = Path("tb/mlse_tb.sv")
DESIGN = Path("designs/mlse_top.json")

# The testbench takes no plusarg for one lane's ADC period, so each run gets a
# patched copy of tb/mlse_tb.sv in its own folder. Percent fast is the cut in
# the ADC period, as for the testbench's own 1.8% lane (0.982 of the period).
PATCHES = {
    "registers": (
        "    adc_period[6] = ADC_PERIOD_NS * 0.982;\n",
        "    adc_period[6] = ADC_PERIOD_NS * {scale};\n",
    ),
    "workload": (
        "    for (int lane = 0; lane < LANES; lane++) adc_period[lane] = ADC_PERIOD_NS * adc_scale;\n",
        "    for (int lane = 0; lane < LANES; lane++) adc_period[lane] = ADC_PERIOD_NS * adc_scale;\n"
        "    adc_period[6] = ADC_PERIOD_NS * {scale};\n",
    ),
}

PROBE = """
  // CAPACITY PROBE ON LANE 6

  localparam int PROBE_ENGINES = $bits(dut.u_lane_6.engine_overrun);

  logic [PROBE_ENGINES-1:0] probe_start;
  logic [PROBE_ENGINES-1:0] probe_active;
  logic [PROBE_ENGINES-1:0] probe_last;
  logic [6:0] probe_position [PROBE_ENGINES];

  for (genvar e = 0; e < PROBE_ENGINES; e++) begin : g_probe
    assign probe_start[e] = dut.u_lane_6.g_engine[e].u_engine.block_start;
    assign probe_active[e] = dut.u_lane_6.g_engine[e].u_engine.block_active;
    assign probe_last[e] = dut.u_lane_6.g_engine[e].u_engine.read_now & dut.u_lane_6.g_engine[e].u_engine.read_last;
    assign probe_position[e] = {dut.u_lane_6.g_engine[e].u_engine.read_index, dut.u_lane_6.g_engine[e].u_engine.read_offset};
  end

  longint probe_cycle = 0;
  longint probe_blocks = 0;
  longint probe_last_read [PROBE_ENGINES];
  int probe_least_idle = 1000;
  longint probe_tight = 0;
  longint probe_overruns = 0;

  initial for (int e = 0; e < PROBE_ENGINES; e++) probe_last_read[e] = -1;

  always @(posedge core_clk) probe_cycle++;

  always @(adc_period[6]) begin
    $display("PROBE %0.3f ns cycle %0d: period %0.6f ns, least idle %0d cycles before", $realtime, probe_cycle,
             adc_period[6], probe_least_idle);
    probe_least_idle = 1000;
  end

  always @(dut.u_lane_6.sts_overrun) begin
    $display("PROBE %0.3f ns cycle %0d: sts_overrun %b", $realtime, probe_cycle, dut.u_lane_6.sts_overrun);
  end

  // Sampled at the falling edge, when every register of the cycle has settled.
  // Idle is the count of cycles from the previous block's last read to this
  // block's start on the same engine: 0 is a start in the cycle of that read,
  // and a negative count is the reads that the previous block still had left.
  always @(negedge core_clk) begin
    int idle;
    if (dut.u_lane_6.datapath_rst_n !== 1'b1) begin
      probe_blocks = 0;
      for (int e = 0; e < PROBE_ENGINES; e++) probe_last_read[e] = -1;
    end else begin
      for (int e = 0; e < PROBE_ENGINES; e++) begin
        if (probe_start[e] === 1'b1) begin
          if (probe_active[e] === 1'b1) begin
            idle = probe_last[e] ? 0 : -(71 - (8*int'(probe_position[e][6:3]) + int'(probe_position[e][2:0])));
          end else if (probe_last_read[e] >= 0) begin
            idle = int'(probe_cycle - probe_last_read[e]);
          end else begin
            idle = 1000;
          end
          if (idle < probe_least_idle) probe_least_idle = idle;
          if (idle <= 0) probe_tight++;
          if (idle < 0) probe_overruns++;
          if (idle < 0 && probe_overruns <= 40) begin
            $display("PROBE %0.3f ns cycle %0d: block %0d starts on engine %0d with %0d idle cycles%s", $realtime,
                     probe_cycle, probe_blocks, e, idle, (idle < 0) ? ", overrun" : "");
          end
        end
        if (probe_last[e] === 1'b1) probe_last_read[e] = probe_cycle;
      end
      if (dut.u_lane_6.block_start === 1'b1) probe_blocks++;
    end
  end

  final begin
    $display("PROBE end cycle %0d: least idle %0d; blocks started with no idle cycle %0d, engine overruns %0d",
             probe_cycle, probe_least_idle, probe_tight, probe_overruns);
  end

endmodule
"""


def scale_of(fast):
    return 1.0 - fast / 100.0


def write_bench(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = BENCH.read_text()

    old, new = PATCHES[args.test]
    if text.count(old) != 1:
        sys.exit(f"capacity_run: the {args.test} line that sets lane 6's ADC period is not in {BENCH} exactly once")
    scale = scale_of(args.fast)
    text = text.replace(old, new.format(scale=f"{scale:.6f}"))

    end = text.rstrip().rfind("endmodule")
    if end < 0 or text[end:].strip() != "endmodule":
        sys.exit(f"capacity_run: {BENCH} does not end in endmodule")
    text = text[:end] + PROBE.lstrip("\n")
    (out / BENCH.name).write_text(text)

    design = json.loads(DESIGN.read_text())
    files = list(design["files"])
    files += sorted(str(path) for path in Path("rtl/models").glob("*.sv"))
    for name in design["bench"]["files"]:
        files.append(str(out / BENCH.name) if Path(name) == BENCH else name)
    (out / "files.f").write_text("\n".join(files) + "\n")
    (out / "run.json").write_text(json.dumps(
        {"test": args.test, "lane": LANE, "fast_percent": args.fast, "period_scale": scale,
         "timescale": design["bench"]["timescale"]}, indent=2) + "\n")
    print(f"capacity_run: lane {LANE} at {scale:.6f} of the ADC period in test {args.test}, bench in {out}")


def summarize(args):
    out = Path(args.out)
    log_path = out / "sim.log"
    run = json.loads((out / "run.json").read_text())
    if not log_path.exists():
        sys.exit(f"capacity_run: no log {log_path}")
    lines = log_path.read_text(errors="replace").splitlines()

    # rising edges of core_clk up to and including the time, as the probe counts them
    cycle = lambda ns: int((ns - CORE_PERIOD_NS / 2) / CORE_PERIOD_NS + 1e-6) + 1
    verdict = None
    first_wrong = None
    lane_errors = []
    rises = []
    overruns = []
    periods = []
    probe_end = None
    simulator_exit = None

    wrong_block = re.compile(rf"^ERROR ([\d.]+) ns: lane {LANE} stream (\d+) block (\d+) ")
    lane_error = re.compile(rf"^ERROR ([\d.]+) ns: .*\blane {LANE}\b")
    status = re.compile(r"^PROBE ([\d.]+) ns cycle (\d+): sts_overrun (\S+)")
    start = re.compile(r"^PROBE ([\d.]+) ns cycle (\d+): block (\d+) starts on engine (\d+) with (-?\d+) idle")
    period = re.compile(r"^PROBE ([\d.]+) ns cycle (\d+): period ([\d.]+) ns, least idle (-?\d+)")
    for line in lines:
        if line in ("BENCH PASS", "BENCH FAIL"):
            verdict = line
        elif m := wrong_block.match(line):
            if first_wrong is None:
                first_wrong = (float(m[1]), int(m[2]), int(m[3]))
        elif m := status.match(line):
            if m[3] == "1":
                rises.append((float(m[1]), int(m[2])))
        elif m := start.match(line):
            if int(m[5]) < 0:
                overruns.append((float(m[1]), int(m[2]), int(m[3]), int(m[4]), int(m[5])))
        elif m := period.match(line):
            periods.append((float(m[1]), int(m[2]), float(m[3]), int(m[4])))
        elif m := re.match(r"^PROBE end cycle (\d+): least idle (-?\d+); (.*)", line):
            probe_end = (int(m[1]), int(m[2]), m[3])
        elif line.startswith("simulator exit "):
            simulator_exit = line
        if m := lane_error.match(line):
            lane_errors.append(line)

    if verdict is None or probe_end is None:
        print(f"capacity_run: {log_path} has no BENCH verdict or no probe summary, the run did not finish")
        return 2

    print(f"test {run['test']}, lane {LANE} {run['fast_percent']:.2f}% fast "
          f"(period {run['period_scale']:.6f} x {ADC_PERIOD_NS} ns = {run['period_scale'] * ADC_PERIOD_NS:.6f} ns)")
    print(f"bench: {verdict}, {simulator_exit or 'simulator exit not logged'}")
    # each period line closes the stretch before it with that stretch's least idle count
    ends = [(at, least) for _, at, _, least in periods[1:]] + [probe_end[:2]]
    for (_, at, value, _), (end, least) in zip(periods, ends):
        least_text = "no block" if least == 1000 else f"least idle {least} cycles"
        print(f"period {value:.6f} ns from cycle {at} to {end}: {least_text}")
    print(probe_end[2])
    if first_wrong:
        ns, stream, block = first_wrong
        print(f"first wrong block: stream {stream} block {block}, presented at {ns:.3f} ns (cycle {cycle(ns)})")
    else:
        print("first wrong block: none, every decision of the lane was right")
    if overruns:
        ns, at, block, engine, idle = overruns[0]
        print(f"first engine overrun: block {block} on engine {engine} at {ns:.3f} ns (cycle {at}), "
              f"{-idle} reads of the previous block left")
    else:
        print("first engine overrun: none")
    if rises:
        print(f"sts_overrun rose at {rises[0][0]:.3f} ns (cycle {rises[0][1]})")
    else:
        print("sts_overrun: never rose")
    print(f"errors on lane {LANE}: {len(lane_errors)} printed")
    for line in lane_errors[:6]:
        print(f"  {line}")
    return 1 if first_wrong else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("--fast", type=float, required=True, help="percent by which lane 6's ADC period is shorter")
    bench.add_argument("--test", choices=sorted(PATCHES), default="registers")
    bench.add_argument("--out", required=True)
    summary = commands.add_parser("summary")
    summary.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "bench":
        if not 0.0 <= args.fast < 50.0:
            sys.exit("capacity_run: --fast must lie in [0, 50)")
        write_bench(args)
        return 0
    return summarize(args)


if __name__ == "__main__":
    sys.exit(main())
