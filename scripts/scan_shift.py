import argparse
import collections
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 2
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")
CLOCK_PASS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_", "sg13g2_slgcp_", "sg13g2_lgcp_", "sg13g2_mux2_")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def finish(ok, message):
    print(("PASS" if ok else "FAIL") + " scan-sim: " + message)
    sys.exit(0 if ok else 1)


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    start = text.find(");")
    instances = {}
    for match in INSTANCE.finditer(text, start):
        cell, name, pins = match.groups()
        if cell in ("module", "wire", "input", "output", "inout", "assign"):
            continue
        instances[name.strip()] = (cell, {pin: net.strip() for pin, net in PIN.findall(pins)})
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "p2c", "L_HI", "L_LO") or pin.endswith("_DOUT"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return instances, loads, drivers


def scan_loads(instances, loads, net):
    """Scan inputs and chain ends that a net reaches through buffers and inverters."""
    found = []
    ends = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads[current]:
            cell, pins = instances[name]
            if cell.startswith(PASS_THROUGH) and pin == "A":
                pending.append((pins.get("X") or pins.get("Y"), inversions + cell.startswith("sg13g2_inv_")))
            elif cell.startswith("sg13g2_sdf") and pin == "SCD":
                found.append((name, inversions))
            elif (cell.startswith("sg13g2_and2_") and pin == "A") or (cell.startswith("sg13g2_IOPadOut") and pin == "c2p"):
                ends.append((name, inversions))
    return found, ends


def reaches_scan_out(instances, loads, gate, chain):
    """The chain end drives pad u_pad_scan_out<chain>, directly or through the and gate and buffers."""
    if gate == f"u_pad_scan_out{chain}":
        return True
    pending = [instances[gate][1].get("X")]
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if name == f"u_pad_scan_out{chain}" and pin == "c2p":
                return True
            if cell.startswith("sg13g2_buf_") and pin == "A":
                pending.append(pins.get("X"))
    return False


def trace_chain(instances, loads, chain):
    pad = instances.get(f"u_pad_scan_in{chain}")
    if pad is None or not pad[1].get("p2c"):
        return None, 0, f"u_pad_scan_in{chain} drives no net"
    net = pad[1]["p2c"]
    members = []
    inversions = 0
    visited = set()
    while True:
        found, ends = scan_loads(instances, loads, net)
        # the last flop can also drive a functional output pad, such as rd_data[0]
        ending = [end for end in ends if reaches_scan_out(instances, loads, end[0], chain)]
        if len(found) == 0 and len(ending) == 1:
            return members, inversions + ending[0][1], None
        if len(found) == 0 and len(ends) > 0 and not ending:
            return members, inversions, f"chain {chain} ends on {ends[0][0]}, not on scan_out[{chain}]"
        if len(found) != 1:
            return members, inversions, f"chain {chain} forks or stops after {len(members)} flops"
        name, step = found[0]
        if name in visited:
            return members, inversions, f"chain {chain} loops at {name}"
        visited.add(name)
        members.append(name)
        inversions += step
        net = instances[name][1].get("Q")
        if not net:
            return members, inversions, f"chain {chain} stops at {name}, whose Q is open"


def falling_edge(instances, drivers, name):
    """Inversions on the clock path of a flop, through buffers, inverters, clock gates and muxes."""
    inversions = 0
    net = instances[name][1].get("CLK")
    for _ in range(64):
        source = drivers.get(net)
        if source is None:
            break
        cell, pins = instances[source[0]]
        if not cell.startswith(CLOCK_PASS):
            break
        inversions += cell.startswith("sg13g2_inv_")
        net = pins.get("A") or pins.get("CLK") or pins.get("A1")
    return inversions % 2 == 1


def reset_nets(instances, drivers):
    """Nets on the flops' reset pins that a tie cell does not hold."""
    nets = set()
    for cell, pins in instances.values():
        net = pins.get("RESET_B")
        if cell.startswith(("sg13g2_dfrb", "sg13g2_sdfrb")) and net:
            source = drivers.get(net)
            if source is None or not instances[source[0]][0].startswith("sg13g2_tie"):
                nets.add(net)
    return sorted(nets)


def reference(net):
    return "dut." + (net + " " if net.startswith("\\") else net)


def write_cells(kit, path):
    """The kit's cell models with 100 ps on every flop and latch output."""
    with open(os.path.join(kit, "sg13g2_stdcell.v")) as source:
        text = source.read()
    text = re.sub(r"\bbuf \((Q|Q_N), int_fwire_(IQ|IQN)\);", r"buf #(0.1) (\1, int_fwire_\2);", text)
    with open(path, "w") as cells:
        cells.write(text)
    return len(re.findall(r"buf #\(0\.1\)", text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    begun = time.time()

    pdk = os.environ.get("PDK_ROOT", "")
    stdcell = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    io = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v")
    sram = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    srams = [os.path.join(sram, name) for name in (
        "RM_IHPSG13_1P_256x48_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        "RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    for path in [args.netlist, os.path.join(stdcell, "sg13g2_stdcell.v"), os.path.join(stdcell, "sg13g2_udp.v"), io,
                 *srams]:
        if not os.path.exists(path):
            finish(False, f"{path} not found")

    instances, loads, drivers = read_netlist(args.netlist)
    scan_flops = [name for name, (cell, _) in instances.items() if cell.startswith("sg13g2_sdf")]
    stitched = [name for name in scan_flops if instances[name][1].get("SCD")]
    if not scan_flops:
        finish(False, f"no scan flops in {args.netlist}")

    lengths = []
    inversions = []
    chained = set()
    for chain in range(CHAINS):
        members, inverted, problem = trace_chain(instances, loads, chain)
        if problem:
            finish(False, problem)
        lengths.append(len(members))
        inversions.append(inverted % 2)
        chained.update(members)
    if len(chained) != len(stitched) or len(stitched) != len(scan_flops):
        finish(False, f"chains of {lengths} flops hold {len(chained)} of {len(stitched)} stitched "
                      f"and {len(scan_flops)} scan flops")
    falling = sum(falling_edge(instances, drivers, name) for name in chained)
    resets = reset_nets(instances, drivers)
    if not resets:
        finish(False, "no flop reset net found to watch")

    os.makedirs(args.out, exist_ok=True)
    header = os.path.join(args.out, "scan_chains.svh")
    with open(header, "w") as out:
        for chain in range(CHAINS):
            out.write(f"localparam int LENGTH{chain} = {lengths[chain]};\n")
            out.write(f"localparam bit INVERTED{chain} = {inversions[chain]};\n")
        out.write(f"localparam int RESET_NETS = {len(resets)};\n")
        out.write("wire [RESET_NETS-1:0] reset_level = {\n  " +
                  ",\n  ".join(reference(net) for net in resets) + "\n};\n")
    # flop and latch outputs get 100 ps, because at zero delay a flop deeper in the clock tree
    # can take the bit that its neighbour in the chain has just clocked out
    cells = os.path.join(args.out, "sg13g2_stdcell_q_delay.v")
    if write_cells(stdcell, cells) == 0:
        finish(False, "no flop output found to delay in the cell models")

    simulation = os.path.join(args.out, "scan_shift.vvp")
    log_path = os.path.join(args.out, "scan_shift.log")
    with open(log_path, "w") as log:
        compiled = subprocess.run(
            ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", simulation, "-s", "scan_shift_tb", "-I", args.out,
             os.path.join(stdcell, "sg13g2_udp.v"), cells, io, *srams,
             args.netlist, os.path.join(ROOT, "scripts/scan_shift_tb.sv")],
            stdout=log, stderr=subprocess.STDOUT)
        if compiled.returncode != 0:
            finish(False, f"iverilog failed, see {log_path}")
        try:
            ran = subprocess.run(["vvp", "-n", simulation], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                 text=True, timeout=3600)
        except subprocess.TimeoutExpired:
            finish(False, f"simulation did not end within an hour, see {log_path}")
        log.write(ran.stdout)
    lines = ran.stdout.splitlines()
    results = [line for line in lines if line.startswith("SCAN ")]
    seconds = time.time() - begun
    if ran.returncode != 0 or "SCAN PASS" not in results:
        detail = "; ".join(line[5:] for line in results if line != "SCAN FAIL") or f"no result, see {log_path}"
        finish(False, detail)
    finish(True, f"chains of {lengths[0]} and {lengths[1]} flops ({falling} on the falling edge) shift "
                 f"0101, 0011 and a single 1 bit for bit, {len(resets)} reset nets held high ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
