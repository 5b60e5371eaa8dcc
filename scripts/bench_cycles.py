import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BANKS = 8


def finish(ok, message):
    print(("PASS" if ok else "FAIL") + " bench-cycles: " + message)
    sys.exit(0 if ok else 1)


def io_models(source, path):
    """The kit's pad models with the pad pin as input or output, since verilator refuses an inout on a top input."""
    with open(source) as models:
        parts = re.split(r"(?=^module )", models.read(), flags=re.M)
    for index, part in enumerate(parts):
        if part.startswith("module sg13g2_IOPadIn "):
            parts[index] = part.replace("inout pad;", "input pad;")
        elif re.match(r"module sg13g2_IOPadOut\d+mA ", part):
            parts[index] = part.replace("inout pad;", "output pad;")
    with open(path, "w") as out:
        out.write("".join(parts))


# the flip-flop of the spare clusters as a process. verilator builds the kit's model, an
# edge-sensitive primitive behind timing checks, without error, but its Q never follows D,
# so the gate_low and configured registers of revision 1 stay at reset
FLOP_MODEL = """module sg13g2_dfrbp_1 (Q, Q_N, CLK, D, RESET_B);
  output reg Q;
  output Q_N;
  input CLK, D, RESET_B;
  always @(posedge CLK or negedge RESET_B) Q <= RESET_B ? D : 1'b0;
  assign Q_N = ~Q;
endmodule
"""


def cell_models(source, path):
    with open(source) as models:
        parts = re.split(r"(?=^module )", models.read(), flags=re.M)
    replaced = 0
    for index, part in enumerate(parts):
        if part.startswith("module sg13g2_dfrbp_1 "):
            parts[index] = FLOP_MODEL + part[part.index("endmodule") + len("endmodule"):]
            replaced += 1
    if replaced != 1:
        finish(False, f"{source}: {replaced} models of sg13g2_dfrbp_1, not one")
    with open(path, "w") as out:
        out.write("".join(parts))


def run_workload(out):
    with open(os.path.join(ROOT, "design.json")) as design:
        settings = json.load(design)
    pdk = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref")
    cells = [os.path.join(pdk, "sg13g2_stdcell/verilog", name) for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
    io = os.path.join(pdk, "sg13g2_io/verilog/sg13g2_io.v")
    models = sorted(os.path.join(ROOT, "tb/models", name) for name in os.listdir(os.path.join(ROOT, "tb/models")))
    bench = settings["bench"]
    sources = [os.path.join(ROOT, name) for name in settings["files"] + bench["files"]]
    for path in cells + [io] + models + sources:
        if not os.path.exists(path):
            finish(False, f"{path} not found")

    os.makedirs(out, exist_ok=True)
    pads = os.path.join(out, "sg13g2_io.v")
    io_models(io, pads)
    cells[1:] = [os.path.join(out, "sg13g2_stdcell.v")]
    cell_models(os.path.join(pdk, "sg13g2_stdcell/verilog/sg13g2_stdcell.v"), cells[1])
    # icarus reads neither the bench nor its sram models, so the workload is built with verilator, without
    # optimization because that builds in about a minute where -O1 took seven and the run takes 13 s
    build_log = os.path.join(out, "build.log")
    with open(build_log, "w") as log:
        built = subprocess.run(
            ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal",
             "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "-j", "4", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "--Mdir", os.path.join(out, "obj"), "-o", "bench", "--top-module", bench["top"], "-I" + ROOT,
             "-I" + os.path.join(ROOT, "tb"), *cells, pads, *models, *sources],
            cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        finish(False, f"verilator failed, see {build_log}")

    period = settings["clocks"][0]["period_ns"]
    log_path = os.path.join(out, "workload.log")
    with open(log_path, "w") as log:
        try:
            subprocess.run([os.path.join(out, "obj", "bench"), "+test=workload", f"+period_ns={period}"], cwd=ROOT,
                           stdout=log, stderr=subprocess.STDOUT, timeout=600)
        except subprocess.TimeoutExpired:
            finish(False, f"the workload run did not end within 10 minutes, see {log_path}")
    return log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", help="read this workload log instead of running the bench")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/bench"))
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff/jinhua_corr.limits.toml"))
    args = parser.parse_args()
    begun = time.time()

    if not os.path.exists(args.limits):
        finish(False, f"{args.limits} not found")
    with open(args.limits, "rb") as source:
        goals = {goal["figure"]: goal for goal in tomllib.load(source).get("goal", [])}
    for figure in ("bench_missed_updates", "bench_bin_cycles", "bench_tap_to_write_cycles"):
        if figure not in goals:
            finish(False, f"no goal for {figure} in {args.limits}")

    log_path = args.log or run_workload(args.out)
    if not os.path.exists(log_path):
        finish(False, f"{log_path} not found")
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()

    # the bench gives tap to write for each bank, but one bin_cycles and one missed_updates for all of them
    figures = {}
    banks = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (-?\d+)", line.strip())
        if match:
            figures[match.group(1)] = int(match.group(2))
        match = re.fullmatch(r"bank (\d+) tap_to_write_cycles (-?\d+)", line.strip())
        if match:
            banks[int(match.group(1))] = int(match.group(2))

    problems = []
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        problems.append("the workload run did not end with BENCH PASS")
    missing = [bank for bank in range(BANKS) if bank not in banks]
    if missing:
        problems.append(f"no tap_to_write_cycles for bank {', '.join(map(str, missing))}")
    limit = goals["bench_tap_to_write_cycles"]["max"]
    late = [f"bank {bank} {cycles}" for bank, cycles in sorted(banks.items()) if not 0 < cycles <= limit]
    if late:
        problems.append(f"tap to write over {limit} cycles or unmeasured: {', '.join(late)}")
    for name in ("bin_cycles", "missed_updates"):
        goal = goals[f"bench_{name}"]
        value = figures.get(name)
        if value is None:
            problems.append(f"no FIGURE {name}")
        elif value < goal.get("min", value) or value > goal.get("max", value):
            problems.append(f"{name} {value}, allowed {goal.get('min', '')} to {goal.get('max', '')}")

    where = os.path.relpath(log_path, ROOT)
    seconds = time.time() - begun
    if problems:
        finish(False, f"{where}: {'; '.join(problems)}")
    finish(True, f"{where}: tap to write {min(banks.values())} to {max(banks.values())} cycles over banks 0 to "
                 f"{BANKS - 1} (at most {limit}), bin_cycles {figures['bin_cycles']}, missed_updates "
                 f"{figures['missed_updates']} ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
