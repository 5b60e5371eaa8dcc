import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bench_cycles import io_models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROBE = os.path.join(ROOT, "scripts/gate_duty_probe.sv")

# gate instance path patterns, in the order of the power table
GROUPS = [
    ("lanes", r"g_lane\[\d\]\.u_lane\.u_gate"),
    ("tap line", r"u_taps\.g_pair\[\d\]\.u_gate"),
    ("coarse stage counts", r"u_coarse\.g_stage\[\d\]\.g_phase\[\d\]\.u_gate"),
    ("readout FIFO", r"u_readout\.u_fifo_gate"),
    ("readout requests", r"u_readout\.u_request_gate"),
]


def fail(message):
    print("FAIL gate-duty: " + message)
    sys.exit(1)


def build_and_run(out):
    with open(os.path.join(ROOT, "design.json")) as design:
        settings = json.load(design)
    pdk = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref")
    cells = [os.path.join(pdk, "sg13g2_stdcell/verilog", name) for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
    io = os.path.join(pdk, "sg13g2_io/verilog/sg13g2_io.v")
    models = sorted(os.path.join(ROOT, "tb/models", name) for name in os.listdir(os.path.join(ROOT, "tb/models")))
    bench = settings["bench"]
    sources = [os.path.join(ROOT, name) for name in settings["files"] + bench["files"]]
    for path in cells + [io, PROBE] + models + sources:
        if not os.path.exists(path):
            fail(f"{path} not found")

    os.makedirs(out, exist_ok=True)
    pads = os.path.join(out, "sg13g2_io.v")
    io_models(io, pads)
    build_log = os.path.join(out, "build.log")
    with open(build_log, "w") as log:
        built = subprocess.run(
            ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal",
             "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "-j", "4", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "--Mdir", os.path.join(out, "obj"), "-o", "bench", "--top-module", bench["top"], "-I" + ROOT,
             "-I" + os.path.join(ROOT, "tb"), *cells, pads, *models, *sources, PROBE],
            cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        fail(f"verilator failed, see {build_log}")

    period = settings["clocks"][0]["period_ns"]
    log_path = os.path.join(out, "workload.log")
    with open(log_path, "w") as log:
        try:
            subprocess.run([os.path.join(out, "obj", "bench"), "+test=workload", f"+period_ns={period}"], cwd=ROOT,
                           stdout=log, stderr=subprocess.STDOUT, timeout=600)
        except subprocess.TimeoutExpired:
            fail(f"the workload run did not end within 10 minutes, see {log_path}")
    return log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", help="read this probed workload log instead of running the bench")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/gate_duty"))
    args = parser.parse_args()

    log_path = args.log or build_and_run(args.out)
    with open(log_path) as log:
        text = log.read()
    if not re.search(r"^BENCH PASS", text, re.M):
        fail(f"the workload run did not pass, see {log_path}")
    gates = {}
    for line in text.splitlines():
        if line.startswith("DUTY "):
            fields = line.split()
            if len(fields) != 6:
                fail(f"unparsed line: {line}")
            path = re.sub(r"\.u_duty_probe$", "", fields[1])
            gates[path] = [int(value) for value in fields[2:]]
    if not gates:
        fail(f"no DUTY line in {log_path}")

    grouped = {name: [] for name, _ in GROUPS}
    for path, counts in gates.items():
        names = [name for name, pattern in GROUPS if re.search(pattern + "$", path)]
        if len(names) != 1:
            fail(f"{path} belongs to {len(names)} groups")
        grouped[names[0]].append(counts)

    print(f"{'group':<22}{'gates':>6}{'run duty %':>12}{'window duty %':>15}")
    for name, _ in GROUPS:
        rows = grouped[name]
        if not rows:
            fail(f"no gate in group {name}")
        cycles = sum(row[0] for row in rows)
        opened = sum(row[1] for row in rows)
        window = sum(row[2] for row in rows)
        window_opened = sum(row[3] for row in rows)
        if cycles == 0 or window == 0:
            fail(f"group {name} saw no clock edge in the run or its window")
        print(f"{name:<22}{len(rows):>6}{100.0 * opened / cycles:>12.3f}{100.0 * window_opened / window:>15.3f}")
    for path in sorted(gates):
        cycles, opened, window, window_opened = gates[path]
        print(f"  {path:<60} {opened:>8} of {cycles:>8}   {window_opened:>8} of {window:>8}")
    print(f"PASS gate-duty: {len(gates)} gates")


if __name__ == "__main__":
    main()
