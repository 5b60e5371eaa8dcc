import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RTL = os.path.join(ROOT, "rtl")
TOP = "jinhua_corr"


class RtlError(Exception):
    pass


def read(name):
    path = os.path.join(RTL, name)
    if not os.path.exists(path):
        raise RtlError(f"{path} not found")
    with open(path) as source:
        return re.sub(r"//[^\n]*", "", source.read())


def module_of(file_name):
    match = re.search(r"^\s*module\s+(\w+)", read(file_name), re.M)
    if match is None:
        raise RtlError(f"no module in rtl/{file_name}")
    return match.group(1)


def instances(file_name, module):
    """Names of the instances of module in an RTL file."""
    pattern = rf"^\s*{module}\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\("
    return re.findall(pattern, read(file_name), re.M)


def connections(text):
    return {pin: signal.strip() for pin, signal in re.findall(r"\.(\w+)\s*(?:\(([^()]*)\))?", text)}


def kit_cells(file_name):
    """Kit cell instances of a wrapper: name, master and pin connections."""
    cells = []
    for master, name, pins in re.findall(r"^\s*(?:\(\*[^*]*\*\)\s*)?(sg13g2_\w+)\s+(\w+)\s*\((.*?)\)\s*;",
                                         read(file_name), re.M | re.S):
        cells.append({"name": name, "master": master, "pins": connections(pins)})
    if not cells:
        raise RtlError(f"no kit cell instances in rtl/{file_name}")
    return cells


def single(names, what):
    if len(names) != 1:
        raise RtlError(f"{len(names)} instances of {what}, not one")
    return names[0]


def parse():
    """Expected spare clusters and revision cells, with their flattened instance paths."""
    core = single(instances("jinhua_corr.sv", module_of("corr_core.sv")), "corr_core in rtl/jinhua_corr.sv")
    ring = single(instances("corr_core.sv", module_of("config_ring.sv")), "config_ring in rtl/corr_core.sv")

    cluster_module = module_of("spare_cluster.sv")
    clusters = []
    for match in re.finditer(rf"^\s*{cluster_module}\s+(\w+)\s*\((.*?)\)\s*;", read("corr_core.sv"), re.M | re.S):
        ports = connections(match.group(2))
        clusters.append({"name": match.group(1), "path": f"{core}.{match.group(1)}",
                         "clock": ports.get("clk") or "clk", "reset": ports.get("rst_n") or "rst_n"})
    revision_module = module_of("revision_cell.sv")
    revisions = [{"name": name, "path": f"{core}.{ring}.{name}"}
                 for name in instances("config_ring.sv", revision_module)]
    ring_text = read("config_ring.sv")
    vector = re.search(rf"^\s*{revision_module}\s+\w+\s*\(\s*\.\w+\s*\(\s*(\w+)", ring_text, re.M)
    word = vector and re.search(rf"^\s*assign\s+(\w+)\s*=\s*\{{[^;]*\b{vector.group(1)}\b", ring_text, re.M)
    register = word and re.search(rf"^\s*(\w+)\s*<=\s*{word.group(1)}\s*;", ring_text, re.M)
    if register is None:
        raise RtlError("no ring register that loads the revision number in rtl/config_ring.sv")
    if not clusters:
        raise RtlError(f"no {cluster_module} instances in rtl/corr_core.sv")
    if not revisions:
        raise RtlError(f"no {revision_module} instances in rtl/config_ring.sv")

    cluster_cells = kit_cells("spare_cluster.sv")
    revision_cells = kit_cells("revision_cell.sv")
    return {"clusters": clusters, "cluster_cells": cluster_cells,
            "revisions": revisions, "revision_cells": revision_cells, "ring_register": f"{core}.{ring}.{register.group(1)}"}


def tie_drivers(cells):
    """Signal of each tie cell's output, mapped to the tie cell and its pin."""
    ties = {}
    for cell in cells:
        if cell["master"] in ("sg13g2_tiehi", "sg13g2_tielo"):
            for pin, signal in cell["pins"].items():
                if signal:
                    ties[signal] = (cell["name"], pin)
    return ties


def scan_twins():
    """Flip-flop masters and their scan twins, as the flow's scan replacement swaps them."""
    path = os.path.join(ROOT, "flow/hooks/scan_common.tcl")
    with open(path) as source:
        match = re.search(r"set ::scan_twin \{(.*?)\}", source.read(), re.S)
    if match is None:
        raise RtlError(f"no scan_twin list in {path}")
    words = match.group(1).split()
    return dict(zip(words[::2], words[1::2]))


def is_register(inst):
    master = inst.getMaster()
    if not master.getType().startswith("CORE") or re.match(r"sg13g2_s?l?gcp", master.getName()):
        return False
    return master.findMTerm("CLK") is not None


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_source(iterm):
    """Walks a clock pin back through buffers, inverters and clock gates to its source.

    Gives the source instance (the clock pad, a test clock mux, the divider's flip-flop)
    or None where the net has no driving cell.
    """
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if re.match(r"sg13g2_(buf_|dlygate|inv_)", master):
            iterm = inst.findITerm("A")
        elif re.match(r"sg13g2_s?lgcp_", master):
            iterm = inst.findITerm("CLK")
        else:
            return inst
    return None
