import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RTL = os.path.join(ROOT, "rtl")
TOP = "jinhua_corr"
TIES = ("sg13g2_tiehi", "sg13g2_tielo")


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


def enclosed(text, start):
    """Text between the parenthesis at start and its partner, and the index after the partner."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
    raise RtlError(f"unbalanced parentheses after {text[start:start + 60]!r}")


def named_list(text):
    """Named connections or parameter values: .name(expression), or .name alone for .name(name)."""
    found = {}
    position = 0
    while True:
        match = re.compile(r"\.(\w+)\s*").search(text, position)
        if match is None:
            return found
        position = match.end()
        if position < len(text) and text[position] == "(":
            inner, position = enclosed(text, position)
            found[match.group(1)] = inner.strip() or None
        else:
            found[match.group(1)] = match.group(1)


def instances(file_name, module):
    """Instances of module in an RTL file: name, parameter values and port connections."""
    text = read(file_name)
    found = []
    for match in re.finditer(rf"^\s*{module}\b\s*", text, re.M):
        position = match.end()
        values = {}
        if text.startswith("#", position):
            opening = text.index("(", position)
            inner, position = enclosed(text, opening)
            values = named_list(inner)
        name = re.compile(r"\s*(\w+)\s*").match(text, position)
        if name is None or not text.startswith("(", name.end()):
            raise RtlError(f"unparsed instance of {module} in rtl/{file_name}: {text[match.start():][:80]!r}")
        ports, position = enclosed(text, name.end())
        if not re.compile(r"\s*;").match(text, position):
            raise RtlError(f"no semicolon after instance {name.group(1)} in rtl/{file_name}")
        found.append({"name": name.group(1), "parameters": values, "ports": named_list(ports)})
    return found


def bit_value(text, where):
    match = re.fullmatch(r"(?:1?'[bB])?([01])|'([01])", text.strip())
    if match is None:
        raise RtlError(f"parameter value {text!r} of {where} is not a single bit")
    return int(match.group(1) or match.group(2))


def module_view(file_name):
    """Parameters with their defaults, port directions, tie cells, selects and kit cells of a module."""
    text = read(file_name)
    defaults = {name: bit_value(value, f"{name} in rtl/{file_name}") for name, value in
                re.findall(r"\bparameter\s+(?:bit\s+|logic\s+)?(\w+)\s*=\s*([^,;)\s]+)", text)}
    directions = dict((name, direction) for direction, name in
                      re.findall(r"\b(input|output)\s+logic\s+(?:\[[^\]]*\]\s*)?(\w+)", text))

    cells = []
    for master, name, pins in re.findall(r"^\s*(?:\(\*[^*]*\*\)\s*)?(sg13g2_\w+)\s+(\w+)\s*\((.*?)\)\s*;",
                                         text, re.M | re.S):
        cells.append({"name": name, "master": master, "pins": named_list(pins)})
    if not cells:
        raise RtlError(f"no kit cell instances in rtl/{file_name}")

    selects = {}
    for line in re.findall(r"^\s*assign\s+([^;]*);", text, re.M):
        match = re.fullmatch(r"(\w+)\s*=\s*(\w+)\s*\?\s*(.+?)\s*:\s*(.+?)", line.strip(), re.S)
        if match is None or match.group(2) not in defaults:
            raise RtlError(f"unparsed assignment in rtl/{file_name}: assign {line.strip()}")
        name, parameter, chosen, otherwise = match.groups()
        selects[name] = (parameter, bits(chosen, file_name), bits(otherwise, file_name))
    return {"file": file_name, "defaults": defaults, "directions": directions, "cells": cells,
            "selects": selects, "ties": tie_drivers(cells)}


def bits(expression, file_name):
    """Signals of an expression of names, concatenations and replications, least significant first."""
    expression = expression.strip()
    replication = re.fullmatch(r"\{\s*(\d+)\s*\{\s*(\w+)\s*\}\s*\}", expression)
    if replication:
        return [replication.group(2)] * int(replication.group(1))
    concatenation = re.fullmatch(r"\{([\w\s,]*)\}", expression)
    if concatenation:
        return [part.strip() for part in concatenation.group(1).split(",")][::-1]
    if re.fullmatch(r"\w+", expression):
        return [expression]
    raise RtlError(f"unparsed select operand {expression!r} in rtl/{file_name}")


def resolve(view, signal, values):
    """Where a kit cell pin's signal comes from with the given parameter values.

    Gives the tie cell and pin that drive it, or the module port that it reaches through
    the USE selects, and the parameter of the select that chose a port.
    """
    chosen_by = None
    for _ in range(8):
        match = re.fullmatch(r"(\w+)\s*(?:\[\s*(\d+)\s*\])?", signal or "")
        if match is None:
            return {"tie": None, "port": None, "parameter": None}
        name, index = match.group(1), int(match.group(2) or 0)
        if name in view["ties"]:
            return {"tie": view["ties"][name], "port": None, "parameter": chosen_by}
        if name in view["selects"]:
            parameter, chosen, otherwise = view["selects"][name]
            picked = chosen if values[parameter] else otherwise
            if index >= len(picked):
                raise RtlError(f"{signal} is wider than its select in rtl/{view['file']}")
            signal = picked[index]
            if values[parameter]:
                chosen_by = parameter
            continue
        if name in view["directions"]:
            return {"tie": None, "port": name, "parameter": chosen_by}
        raise RtlError(f"signal {signal} in rtl/{view['file']} is neither a port, a tie nor a select")
    raise RtlError(f"selects of rtl/{view['file']} do not end at a port or a tie")


def instance_cells(view, instance, where):
    """Kit cells of one instance of a wrapper, each pin with its tie or its port and connection."""
    unknown = set(instance["parameters"]) - set(view["defaults"])
    if unknown:
        raise RtlError(f"{where} sets unknown parameters {sorted(unknown)}")
    values = dict(view["defaults"])
    values.update({name: bit_value(value, where) for name, value in instance["parameters"].items()})

    # a used port that the instance joins to one of its own tie outputs sits on that tie
    tie_ports = {instance["ports"].get(port): view["ties"][port] for port in view["ties"]
                 if view["directions"].get(port) == "output" and instance["ports"].get(port)}

    cells = []
    for cell in view["cells"]:
        pins = {}
        for pin, signal in cell["pins"].items():
            source = resolve(view, signal, values)
            port = source["port"]
            connection = instance["ports"].get(port) if port else None
            tie = source["tie"] or tie_ports.get(connection)
            pins[pin] = {"signal": signal, "tie": tie, "port": port,
                         "direction": view["directions"].get(port), "connection": connection,
                         "used": source["parameter"] is not None and port is not None}
        used = any(entry["used"] for entry in pins.values())
        for entry in pins.values():
            if used and entry["direction"] == "output" and entry["connection"] and entry["tie"] is None:
                entry["used"] = True
        cells.append({"name": cell["name"], "master": cell["master"], "pins": pins, "used": used})
    return values, cells


def single(found, what):
    if len(found) != 1:
        raise RtlError(f"{len(found)} instances of {what}, not one")
    return found[0]["name"]


def parse():
    """Spare clusters and revision cells of the RTL, with flattened instance paths.

    Each cluster carries its clock, reset, parameter values and kit cells. A cell pin
    is either on one of the cluster's tie cells or used, which means that the cell's USE
    parameter is set in that instance and the pin is driven from a port of the wrapper.
    """
    core = single(instances("jinhua_corr.sv", module_of("corr_core.sv")), "corr_core in rtl/jinhua_corr.sv")
    ring = single(instances("corr_core.sv", module_of("config_ring.sv")), "config_ring in rtl/corr_core.sv")

    cluster_module = module_of("spare_cluster.sv")
    cluster_view = module_view("spare_cluster.sv")
    clusters = []
    for instance in instances("corr_core.sv", cluster_module):
        path = f"{core}.{instance['name']}"
        values, cells = instance_cells(cluster_view, instance, f"{instance['name']} in rtl/corr_core.sv")
        clusters.append({"name": instance["name"], "path": path, "parameters": values, "cells": cells,
                         "clock": instance["ports"].get("clk") or "clk",
                         "reset": instance["ports"].get("rst_n") or "rst_n"})
    if not clusters:
        raise RtlError(f"no {cluster_module} instances in rtl/corr_core.sv")

    revision_module = module_of("revision_cell.sv")
    revision_view = module_view("revision_cell.sv")
    revisions = []
    for instance in instances("config_ring.sv", revision_module):
        where = f"{instance['name']} in rtl/config_ring.sv"
        values, cells = instance_cells(revision_view, instance, where)
        driving = [cell for cell in cells for entry in cell["pins"].values()
                   if entry["tie"] and resolve(revision_view, "value", values)["tie"] == entry["tie"]]
        if len(driving) != 1:
            raise RtlError(f"{where}: the value port is not on exactly one tie cell")
        revisions.append({"name": instance["name"], "path": f"{core}.{ring}.{instance['name']}",
                          "parameters": values, "value": int(driving[0]["master"] == "sg13g2_tiehi"), "cells": cells,
                          "driving": driving[0]["name"], "connection": instance["ports"].get("value")})
    if not revisions:
        raise RtlError(f"no {revision_module} instances in rtl/config_ring.sv")

    ring_text = read("config_ring.sv")
    vector = re.match(r"\w+", revisions[0]["connection"] or "")
    word = vector and re.search(rf"^\s*assign\s+(\w+)\s*=\s*\{{[^;]*\b{vector.group(0)}\b", ring_text, re.M)
    register = word and re.search(rf"^\s*(\w+)\s*<=\s*{word.group(1)}\s*;", ring_text, re.M)
    if register is None:
        raise RtlError("no ring register that loads the revision number in rtl/config_ring.sv")

    return {"clusters": clusters, "cluster_cells": cluster_view["cells"], "revisions": revisions,
            "revision_cells": revision_view["cells"], "ring_register": f"{core}.{ring}.{register.group(1)}"}


def kind(master):
    return re.sub(r"^sg13g2_|_\d+$", "", master)


def tie_drivers(cells):
    """Signal of each tie cell's output, mapped to the tie cell and its pin."""
    ties = {}
    for cell in cells:
        if cell["master"] in TIES:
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


def driver_name(net):
    """The pin or port that drives a net, for listings."""
    if net is None:
        return "no net"
    driver = driver_of(net)
    if driver is not None:
        return f"{driver.getInst().getName()}/{driver.getMTerm().getName()}"
    ports = [bterm.getName() for bterm in net.getBTerms()]
    return f"port {ports[0]}" if ports else "no driver"


def clock_source(iterm):
    """Walks a clock pin back through buffers, inverters and clock gates to its source in func.

    A test clock mux passes its functional input A0. Gives the source instance (a clock
    pad or the divider's flip-flop) or None where the net has no driving cell.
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
        elif re.match(r"sg13g2_mux2_", master):
            iterm = inst.findITerm("A0")
        else:
            return inst
    return None
