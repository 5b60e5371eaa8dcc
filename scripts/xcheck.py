import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def finish(ok, message):
    print(("PASS" if ok else "FAIL") + " xcheck: " + message)
    sys.exit(0 if ok else 1)


def without_properties(path, folder):
    """A copy of an RTL file with its concurrent assertions blanked, lines kept in place."""
    with open(path) as source:
        text = source.read()
    pieces = []
    position = 0
    for match in re.finditer(r"(\w+\s*:\s*)?\b(assert|assume|cover)\s+property\b", text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end()
        while end < len(text) and not (depth == 0 and text[end] == ";"):
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            end += 1
        pieces.append(text[position:match.start()])
        pieces.append(re.sub(r"[^\n]", " ", text[match.start():end + 1]))
        position = end + 1
    if not pieces:
        return path
    pieces.append(text[position:])
    copy = os.path.join(folder, os.path.basename(path))
    with open(copy, "w") as out:
        out.write("".join(pieces))
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--cycles", type=int, default=24000)
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the design file RTL")
    args = parser.parse_args()
    begun = time.time()

    with open(os.path.join(ROOT, "design.json")) as design:
        files = [os.path.join(ROOT, name) for name in json.load(design)["files"]]
    for replacement in args.replace:
        original, copy = replacement.split("=", 1)
        original = os.path.join(ROOT, original)
        if original not in files:
            finish(False, f"{original} is not a design file")
        files[files.index(original)] = os.path.abspath(copy)

    # sram models from the kit, whose memories start unknown
    pdk = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref")
    kit = [os.path.join(pdk, name) for name in (
        "sg13g2_stdcell/verilog/sg13g2_udp.v", "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        "sg13g2_io/verilog/sg13g2_io.v",
        "sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
        "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    for path in kit + files:
        if not os.path.exists(path):
            finish(False, f"{path} not found")

    # icarus parses no property implication, and assertions are no part of this check
    stripped = os.path.join(args.out, "rtl")
    os.makedirs(stripped, exist_ok=True)
    files = [without_properties(path, stripped) for path in files]

    simulation = os.path.join(args.out, "xcheck.vvp")
    log_path = os.path.join(args.out, "xcheck.log")
    with open(log_path, "w") as log:
        compiled = subprocess.run(
            ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-o", simulation, "-s", "xcheck_tb",
             *kit, *files, os.path.join(ROOT, "scripts/xcheck_tb.sv")],
            stdout=log, stderr=subprocess.STDOUT)
        if compiled.returncode != 0:
            finish(False, f"iverilog failed, see {log_path}")
        try:
            ran = subprocess.run(["vvp", "-n", simulation, f"+cycles={args.cycles}"], stdout=subprocess.PIPE,
                                 stderr=subprocess.STDOUT, text=True, timeout=1800)
        except subprocess.TimeoutExpired:
            finish(False, f"simulation did not end within 30 minutes, see {log_path}")
        log.write(ran.stdout)

    results = [line[7:] for line in ran.stdout.splitlines() if line.startswith("XCHECK ")]
    seconds = time.time() - begun
    summary = "; ".join(line for line in results if line not in ("PASS", "FAIL")) or f"no result, see {log_path}"
    finish(ran.returncode == 0 and "PASS" in results, f"{summary} ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
