#!/usr/bin/env python3
"""Power report tables"""

import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict, deque

LANE_UNITS = [
    ("u_decoder", "decoder"),
    ("u_framer", "framer"),
    ("u_packer", "packer"),
    (None, "ECC encoders"),
    ("u_packet_buffer", "packet buffer"),
    ("u_record_fifo", "record FIFO"),
    ("u_read", "read port"),
]
TOP_UNITS = [
    ("u_order_queue", "order queue"),
    ("u_read_engine", "read engine"),
    ("u_crossbar", "crossbar"),
    ("u_egress_fifo", "egress FIFO"),
    ("u_control", "register block"),
]
# The check bit registers that the ECC encoders feed: a flat cell whose fan-out reaches only these is an encoder
ECC_ENDPOINTS = re.compile(r"^(u_packer\.store_check_(low|high)\[|u_read\.syndrome\[)")
PARTITIONS = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]

CLOCK_TREE = "clock tree"
UNPLACED = "unplaced"
SPARE = "spare cells, unused"

UNIT_RULES = """\
Unit rules, applied in this order to each cell of the level:
  R0 name     a cell whose name starts with a unit's instance (u_decoder. ...) is that unit's: flip-flops,
              macros, the RAM wrappers' clock gates and the cells that synthesis named
  R1 clock    a clock gate without a unit in its name takes the unit of most of the registers and macros
              that it clocks (through the tree's buffers); the tree's buffers and inverters form the row
              "clock tree" (with the switching of the clock nets that they drive)
  R2 fan-out  any other cell takes the unit of the registers, macros and named cells that its output
              reaches through unnamed cells, if that is one unit. Lane: the check bit registers
              u_packer.store_check_* and u_read.syndrome[*] count as the unit "ECC encoders" here, so
              the encoders' XOR trees and the syndrome's last XOR go there
  R3 fan-in   else the unit of the registers, macros and named cells that reach its inputs through
              unnamed cells, if that is one unit
  R4 vote     else the unit held by most of the cells on its output net (then on its input nets), among the
              units that R2 and R3 found, repeated until nothing changes
  R5 spare    else a spare cell (spare_*) that reaches no unit is an unused spare (a spare in use is
              placed by R2 to R4 like any other cell)
  R6 glue     else a cell that reaches only ports and the other level (lane pins at the top, the top at the
              lane), or nothing but scan pins (the scan enable tree, chain buffers), is glue
  otherwise   unplaced
  Scan inputs and scan enables (SI, SE) of flip-flops and clock gates are left out of the reach: with
  scan_en at 0 they carry no function, and the chains cross the units."""


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if match:
        return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)]
    if master.startswith("fakeregfile"):
        return "macro"
    return "other"


def kind_of(master, clock_flag):
    if master.startswith("fakeregfile"):
        return "macro"
    if master.startswith("ICG"):
        return "gate"
    if re.match(r"^(SDF|DFF|DHL|DLL|ASYNC)", master):
        return "register"
    if clock_flag:
        return "tree"
    return "comb"


def clean(name):
    return name.replace("\\", "")


def read_session(folder):
    figures = {}
    with open(f"{folder}/session.txt") as handle:
        for line in handle:
            key, _, value = line.rstrip("\n").partition("\t")
            figures[key] = value
    cells = {}
    with open(f"{folder}/instances.tsv") as handle:
        next(handle)
        for line in handle:
            name, master, clock, internal, switching, leakage = line.rstrip("\n").split("\t")
            if clean(name) in PARTITIONS:
                continue  # the lanes' hierarchical instances in a flat link: their cells are listed one by one
            cells[clean(name)] = {
                "master": master,
                "kind": kind_of(master, clock == "1"),
                "vt": vt_of(master),
                "internal": float(internal) * 1e3,
                "switching": float(switching) * 1e3,
                "leakage": float(leakage) * 1e3,
            }
    pins = []
    with open(f"{folder}/pins.tsv") as handle:
        next(handle)
        for line in handle:
            net, inst, pin, direction = line.rstrip("\n").split("\t")
            pins.append((clean(net), clean(inst), pin, direction))
    gates = {}
    with open(f"{folder}/gates.tsv") as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            gates[clean(fields[0])] = {
                "ena_density": float(fields[2]),
                "ena_duty": float(fields[3]),
                "clk_density": float(fields[4]),
                "gclk_density": float(fields[5]),
                "gclk_duty": float(fields[6]),
            }
    clock_nets = []
    with open(f"{folder}/clock_nets.tsv") as handle:
        next(handle)
        for line in handle:
            net, driver, wire, total, density, power = line.rstrip("\n").split("\t")
            clock_nets.append((clean(net), clean(driver), float(wire), float(total), float(density), float(power) * 1e3))
    return figures, cells, pins, gates, clock_nets


class Netlist:
    """Connectivity: each net's drivers and loads, each instance's nets by pin."""

    def __init__(self, pins):
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.inst_pins = defaultdict(list)
        for net, inst, pin, direction in pins:
            if inst == "<port>":
                # An input port drives its net, an output port loads it
                if direction == "INPUT":
                    self.drivers[net].append((inst, pin))
                else:
                    self.loads[net].append((inst, pin))
                continue
            self.inst_pins[inst].append((pin, direction, net))
            if direction == "OUTPUT":
                self.drivers[net].append((inst, pin))
            elif direction == "INPUT":
                self.loads[net].append((inst, pin))
            else:
                self.drivers[net].append((inst, pin))
                self.loads[net].append((inst, pin))

    def outputs(self, inst):
        return [net for pin, direction, net in self.inst_pins[inst] if direction != "INPUT"]

    def inputs(self, inst):
        return [(pin, net) for pin, direction, net in self.inst_pins[inst] if direction != "OUTPUT"]


def level_of(name):
    head, sep, _ = name.partition("/")
    if sep and head in PARTITIONS:
        return head
    return "top"


def local_name(name):
    head, sep, rest = name.partition("/")
    if sep and head in PARTITIONS:
        return rest
    return name


def assign_units(cells, netlist, level, members, unit_list):
    """Place every cell of one level (members: full names) in a unit. Returns (unit, rule) by name."""
    prefixes = {prefix: unit for prefix, unit in unit_list if prefix}
    units = [unit for _, unit in unit_list]
    bit = {unit: 1 << index for index, unit in enumerate(units)}
    port_bit = 1 << len(units)
    other_bit = 1 << (len(units) + 1)
    unit_mask = port_bit - 1
    ecc_bit = bit.get("ECC encoders", 0)
    member_set = set(members)
    result = {}

    # R0: by name
    for name in members:
        prefix = local_name(name).split(".", 1)[0]
        if prefix in prefixes and "." in local_name(name):
            result[name] = (prefixes[prefix], "R0 name")

    # R1: clock gates by the sinks that they clock, the tree's buffers and inverters to the clock tree row
    def sinks_of(gate):
        found = []
        queue = list(netlist.outputs(gate))
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in netlist.loads[net]:
                if inst not in cells:
                    continue
                kind = cells[inst]["kind"]
                if kind == "tree" or (kind == "gate" and pin == "CLK"):
                    queue.extend(netlist.outputs(inst))
                    if kind == "gate":
                        found.append(inst)
                elif kind in ("register", "macro"):
                    found.append(inst)
        return found

    gate_sinks = {}
    for name in members:
        kind = cells[name]["kind"]
        if kind == "gate":
            gate_sinks[name] = sinks_of(name)
    for name in members:
        kind = cells[name]["kind"]
        if kind == "tree" and name not in result:
            result[name] = (CLOCK_TREE, "R1 clock")
    for name, sinks in gate_sinks.items():
        if name in result:
            continue
        votes = Counter(result[sink][0] for sink in sinks if sink in result and result[sink][0] in bit)
        if votes:
            ranked = votes.most_common()
            if len(ranked) == 1 or ranked[0][1] > ranked[1][1]:
                result[name] = (ranked[0][0], "R1 clock")

    # Stop points of the reach: what R0 and R1 placed, clock tree cells, ports and the other level
    def endpoint_mask(inst, pin, forward):
        if inst == "<port>":
            return port_bit
        if inst not in member_set:
            return other_bit
        if inst in result:
            unit = result[inst][0]
            if forward and ecc_bit and ECC_ENDPOINTS.match(local_name(inst)):
                return ecc_bit
            return bit.get(unit, 0)
        if cells[inst]["kind"] in ("tree", "gate", "macro"):
            return 0
        return None

    flat = [name for name in members if name not in result and cells[name]["kind"] not in ("tree", "gate")]
    flat_set = set(flat)
    successors = defaultdict(set)
    predecessors = defaultdict(set)
    forward = defaultdict(int)
    backward = defaultdict(int)
    def scan_pin(inst, pin):
        # Scan wiring (a flip-flop's or gate's scan input and scan enable) carries no function with scan_en at 0
        return pin in ("SI", "SE") and inst in cells and cells[inst]["kind"] in ("register", "gate")

    for name in flat:
        for net in netlist.outputs(name):
            for inst, pin in netlist.loads[net]:
                if scan_pin(inst, pin):
                    continue
                mask = endpoint_mask(inst, pin, True)
                if mask is None:
                    successors[name].add(inst)
                else:
                    forward[name] |= mask
        for pin, net in netlist.inputs(name):
            if scan_pin(name, pin):
                continue
            for inst, driver_pin in netlist.drivers[net]:
                mask = endpoint_mask(inst, driver_pin, False)
                if mask is None:
                    predecessors[name].add(inst)
                else:
                    backward[name] |= mask

    def propagate(own, links):
        # Least fixed point of mask(u) = own(u) | OR of mask(v) over links(u); the masks only grow, so cycles end
        masks = {name: own[name] for name in flat}
        users = defaultdict(set)
        for name in flat:
            for other in links[name]:
                users[other].add(name)
        work = deque(flat)
        queued = set(flat)
        while work:
            name = work.popleft()
            queued.discard(name)
            value = own[name]
            for other in links[name]:
                value |= masks[other]
            if value != masks[name]:
                masks[name] = value
                for user in users[name]:
                    if user not in queued:
                        queued.add(user)
                        work.append(user)
        return masks

    forward_mask = propagate(forward, successors)
    backward_mask = propagate(backward, predecessors)

    def single(mask):
        mask &= unit_mask
        if mask and mask & (mask - 1) == 0:
            return units[mask.bit_length() - 1]
        return None

    pending = []
    for name in flat:
        unit = single(forward_mask[name])
        if unit:
            result[name] = (unit, "R2 fan-out")
            continue
        unit = single(backward_mask[name])
        if unit:
            result[name] = (unit, "R3 fan-in")
            continue
        pending.append(name)

    # R4: vote of the neighbours, among the units that the reach found
    changed = True
    while changed and pending:
        changed = False
        left = []
        for name in pending:
            allowed = (forward_mask[name] | backward_mask[name]) & unit_mask
            if not allowed:
                left.append(name)
                continue
            placed = None
            for side in ("loads", "drivers"):
                votes = Counter()
                nets = netlist.outputs(name) if side == "loads" else \
                    [net for pin, net in netlist.inputs(name) if not scan_pin(name, pin)]
                for net in nets:
                    for inst, pin in (netlist.loads[net] if side == "loads" else netlist.drivers[net]):
                        if side == "loads" and scan_pin(inst, pin):
                            continue
                        if inst in result and result[inst][0] in bit and bit[result[inst][0]] & allowed:
                            votes[result[inst][0]] += 1
                ranked = votes.most_common()
                if ranked and (len(ranked) == 1 or ranked[0][1] > ranked[1][1]):
                    placed = ranked[0][0]
                    break
            if placed:
                result[name] = (placed, "R4 vote")
                changed = True
            else:
                left.append(name)
        pending = left

    def drives_scan_only(name):
        loads = [(inst, pin) for net in netlist.outputs(name) for inst, pin in netlist.loads[net]]
        return bool(loads) and all(scan_pin(inst, pin) for inst, pin in loads)

    glue = "lane glue" if level != "top" else "top glue"
    for name in pending:
        reach = forward_mask[name] | backward_mask[name]
        if local_name(name).startswith("spare_") and not reach & unit_mask:
            result[name] = (SPARE, "R5 spare")
        elif not reach & unit_mask and (reach & (port_bit | other_bit) or drives_scan_only(name)):
            result[name] = (glue, "R6 glue")
        else:
            result[name] = (UNPLACED, "unplaced")
    for name in members:
        if name not in result:
            result[name] = (UNPLACED, "unplaced")
    return result, gate_sinks


def clock_gating(cells, netlist, members, placement, period_ns):
    """For each register and macro of the level: the clock gate nearest to it on its clock path, if any."""
    member_set = set(members)
    nearest = {}
    for name in members:
        kind = cells[name]["kind"]
        if kind not in ("register", "macro"):
            continue
        clock_nets = [net for pin, net in netlist.inputs(name) if pin in ("CLK", "clk", "rclk", "wclk")]
        gates = []
        for net in clock_nets:
            gate = None
            seen = set()
            while net and net not in seen:
                seen.add(net)
                drivers = netlist.drivers.get(net, [])
                if not drivers:
                    break
                inst, pin = drivers[0]
                if inst == "<port>" or inst not in cells:
                    break
                driver_kind = cells[inst]["kind"]
                if driver_kind == "gate":
                    gate = inst
                    break
                if driver_kind != "tree":
                    break
                net = next((n for p, n in netlist.inputs(inst)), None)
            gates.append(gate)
        nearest[name] = gates
    return nearest


def fmt(value, digits=3):
    return f"{value:.{digits}f}"


def table(rows, headers, aligns=None):
    widths = [len(header) for header in headers]
    for row in rows:
        for index, cell in enumerate(row or []):
            widths[index] = max(widths[index], len(str(cell)))
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    lines = []
    lines.append("  ".join(f"{header:{align}{width}}" for header, align, width in zip(headers, aligns, widths)))
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        if row is None:
            lines.append("  ".join("-" * width for width in widths))
            continue
        lines.append("  ".join(f"{str(cell):{align}{width}}" for cell, align, width in zip(row, aligns, widths)))
    return "\n".join(lines)


def stated_mw(limits_files):
    stated = {}
    for path in limits_files:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
        stated.update(data.get("power", {}).get("macro_mw", {}))
    return stated


def macro_master(master):
    return master


class Level:
    """One level's figures: lane, the top's own cells, or the block."""

    def __init__(self, label, cells, netlist, members, unit_list, gates, clock_nets, stated, period_ns,
                 unit_level):
        self.label = label
        self.cells = cells
        self.members = members
        self.stated = stated
        self.period_ns = period_ns
        self.gates = gates
        self.placement = {}
        self.gate_sinks = {}
        self.unit_list = unit_list
        self.is_lane = unit_level == "lane"
        if unit_list:
            levels = defaultdict(list)
            for name in members:
                levels[level_of(name)].append(name)
            for level, names in levels.items():
                level = "lane" if self.is_lane else level
                units = LANE_UNITS if level != "top" else TOP_UNITS
                placed, sinks = assign_units(cells, netlist, level, names, units)
                self.placement.update(placed)
                self.gate_sinks.update(sinks)
        self.nearest = clock_gating(cells, netlist, members, self.placement, period_ns)
        member_set = set(members)
        self.clock_nets = [entry for entry in clock_nets if entry[1].rsplit("/", 1)[0] in member_set]
        self.port_clock_nets = [entry for entry in clock_nets if "/" not in entry[1]]

    def sums(self, names):
        internal = sum(self.cells[name]["internal"] for name in names)
        switching = sum(self.cells[name]["switching"] for name in names)
        leakage = sum(self.cells[name]["leakage"] for name in names)
        return internal, switching, leakage

    def stated_of(self, names):
        return sum(self.stated.get(self.cells[name]["master"], 0.0) for name in names
                   if self.cells[name]["kind"] == "macro")

    def totals(self):
        internal, switching, leakage = self.sums(self.members)
        macros = [name for name in self.members if self.cells[name]["kind"] == "macro"]
        stated = self.stated_of(macros)
        return {
            "internal_mw": internal, "switching_mw": switching, "leakage_mw": leakage,
            "liberty_mw": internal + switching + leakage, "stated_macro_mw": stated,
            "power_mw": internal + switching + leakage + stated,
            "macros": len(macros), "cells": len(self.members) - len(macros),
        }

    def group_rows(self):
        kinds = defaultdict(list)
        for name in self.members:
            kinds[self.cells[name]["kind"]].append(name)
        total = self.totals()
        rows = []
        order = [("tree", "clock network: buffers, inverters"), ("gate", "clock network: clock gates"),
                 ("register", "registers"), ("comb", "combinational"), ("macro", "macros (Liberty)")]
        clock_sum = [0.0, 0.0, 0.0]
        for kind, label in order:
            names = kinds[kind]
            internal, switching, leakage = self.sums(names)
            if kind in ("tree", "gate"):
                clock_sum = [clock_sum[0] + internal, clock_sum[1] + switching, clock_sum[2] + leakage]
            rows.append([label, len(names), fmt(internal), fmt(switching), fmt(leakage),
                         fmt(internal + switching + leakage), pct(internal + switching + leakage, total["power_mw"])])
            if kind == "gate":
                wire = sum(entry[5] for entry in self.clock_nets)
                rows.append(["clock network: all", len(kinds["tree"]) + len(kinds["gate"]), fmt(clock_sum[0]),
                             fmt(clock_sum[1]), fmt(clock_sum[2]), fmt(sum(clock_sum)), pct(sum(clock_sum), total["power_mw"])])
                rows.append(["  of which clock nets' wires", len(self.clock_nets), "", fmt(wire), "", fmt(wire),
                             pct(wire, total["power_mw"])])
        masters = Counter(self.cells[name]["master"] for name in kinds["macro"])
        for master, count in sorted(masters.items()):
            each = self.stated.get(master, 0.0)
            rows.append([f"macros (stated, {count} x {each:g} mW {master})", count, "", "", "", fmt(count * each),
                         pct(count * each, total["power_mw"])])
        rows.append(None)
        rows.append(["total", total["cells"] + total["macros"], fmt(total["internal_mw"]), fmt(total["switching_mw"]),
                     fmt(total["leakage_mw"]), fmt(total["power_mw"]), "100.0%"])
        return table(rows, ["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share"])

    def unit_names(self):
        names = []
        for level in sorted({"lane" if self.is_lane else level_of(name) for name in self.members}, key=lambda l: l != "top"):
            units = LANE_UNITS if level != "top" else TOP_UNITS
            for _, unit in units:
                if unit not in names:
                    names.append(unit)
        return names + [CLOCK_TREE, "lane glue", "top glue", SPARE, UNPLACED]

    def unit_rows(self):
        by_unit = defaultdict(list)
        for name in self.members:
            by_unit[self.placement[name][0]].append(name)
        total = self.totals()
        rows = []
        for unit in self.unit_names():
            names = by_unit.get(unit, [])
            if not names and unit in (SPARE, UNPLACED, "lane glue", "top glue"):
                if unit != UNPLACED:
                    continue
            kinds = defaultdict(list)
            for name in names:
                kinds[self.cells[name]["kind"]].append(name)
            internal, switching, leakage = self.sums(names)
            stated = self.stated_of(names)
            part = {kind: sum(self.sums(kinds[kind])) for kind in ("register", "comb", "gate", "tree", "macro")}
            liberty = internal + switching + leakage
            rows.append([unit, len(names) - len(kinds["macro"]), len(kinds["register"]), len(kinds["macro"]),
                         fmt(part["register"]), fmt(part["comb"]), fmt(part["gate"] + part["tree"]), fmt(part["macro"]),
                         fmt(internal), fmt(switching), fmt(leakage), fmt(liberty), fmt(stated), fmt(liberty + stated),
                         pct(liberty + stated, total["power_mw"])])
        rows.append(None)
        rows.append(["total", total["cells"], sum(1 for n in self.members if self.cells[n]["kind"] == "register"),
                     total["macros"], "", "", "", "", fmt(total["internal_mw"]), fmt(total["switching_mw"]),
                     fmt(total["leakage_mw"]), fmt(total["liberty_mw"]), fmt(total["stated_macro_mw"]),
                     fmt(total["power_mw"]), "100.0%"])
        return table(rows, ["unit", "cells", "regs", "macros", "regs mW", "comb mW", "clock mW", "macro mW",
                            "internal", "switching", "leakage", "Liberty mW", "stated mW", "total mW", "share"])

    def rule_rows(self):
        counts = defaultdict(lambda: [0, 0.0])
        for name in self.members:
            rule = self.placement[name][1]
            counts[rule][0] += 1
            counts[rule][1] += sum(self.sums([name]))
        rows = [[rule, count, fmt(power)] for rule, (count, power) in sorted(counts.items())]
        return table(rows, ["rule", "cells", "Liberty mW"])

    def unplaced(self):
        return [name for name in self.members if self.placement[name][0] == UNPLACED]

    def vt_rows(self):
        groups = defaultdict(list)
        for name in self.members:
            groups[self.cells[name]["vt"]].append(name)
        total_leak = sum(self.cells[name]["leakage"] for name in self.members)
        cells_total = sum(len(groups[vt]) for vt in ("LVT", "RVT", "SLVT", "other"))
        rows = []
        for vt in ("LVT", "RVT", "SLVT", "other", "macro"):
            names = groups.get(vt, [])
            if not names and vt == "other":
                continue
            leak = sum(self.cells[name]["leakage"] for name in names)
            share_cells = pct(len(names), cells_total) if vt != "macro" else ""
            rows.append([vt, len(names), share_cells, fmt(leak, 4), pct(leak, total_leak)])
        rows.append(None)
        rows.append(["total", len(self.members), "", fmt(total_leak, 4), "100.0%"])
        return table(rows, ["threshold voltage", "cells", "of cells", "leakage mW", "of leakage"])

    def gating_rows(self):
        clock_density = 2.0 / (self.period_ns * 1e-9)
        stats = defaultdict(lambda: {"regs": 0, "gated": 0, "enabled": 0.0, "duty": 0.0, "gates": set(),
                                     "macro_clocks": 0, "macro_gated": 0, "macro_enabled": 0.0})
        for name, gates in self.nearest.items():
            unit = self.placement[name][0]
            entry = stats[unit]
            if self.cells[name]["kind"] == "register":
                entry["regs"] += 1
                gate = gates[0] if gates else None
                if gate:
                    entry["gated"] += 1
                    entry["gates"].add(gate)
                    activity = self.gates.get(gate)
                    if activity:
                        entry["enabled"] += activity["gclk_density"] / clock_density
                        entry["duty"] += activity["ena_duty"]
            else:
                for gate in gates:
                    entry["macro_clocks"] += 1
                    if gate:
                        entry["macro_gated"] += 1
                        activity = self.gates.get(gate)
                        if activity:
                            entry["macro_enabled"] += activity["gclk_density"] / clock_density
        rows = []
        sums = {"regs": 0, "gated": 0, "enabled": 0.0, "duty": 0.0, "gates": 0, "macro_clocks": 0,
                "macro_gated": 0, "macro_enabled": 0.0}
        for unit in self.unit_names():
            if unit not in stats:
                continue
            entry = stats[unit]
            if entry["regs"] == 0 and entry["macro_clocks"] == 0:
                continue
            gated = entry["gated"]
            rows.append([unit, entry["regs"], gated, pct(gated, entry["regs"]), len(entry["gates"]),
                         pct(entry["enabled"], gated) if gated else "-", pct(entry["duty"], gated) if gated else "-",
                         f"{entry['macro_gated']}/{entry['macro_clocks']}" if entry["macro_clocks"] else "-",
                         pct(entry["macro_enabled"], entry["macro_gated"]) if entry["macro_gated"] else "-"])
            for key in ("regs", "gated", "enabled", "duty", "macro_clocks", "macro_gated", "macro_enabled"):
                sums[key] += entry[key]
            sums["gates"] += len(entry["gates"])
        rows.append(None)
        rows.append(["total", sums["regs"], sums["gated"], pct(sums["gated"], sums["regs"]), sums["gates"],
                     pct(sums["enabled"], sums["gated"]) if sums["gated"] else "-",
                     pct(sums["duty"], sums["gated"]) if sums["gated"] else "-",
                     f"{sums['macro_gated']}/{sums['macro_clocks']}" if sums["macro_clocks"] else "-",
                     pct(sums["macro_enabled"], sums["macro_gated"]) if sums["macro_gated"] else "-"])
        return table(rows, ["unit", "flops", "gated", "gated share", "gates", "gated clock runs", "ENA high",
                            "macro clocks gated", "macro clocks run"])

    def gate_count(self):
        return sum(1 for name in self.members if self.cells[name]["kind"] == "gate")


def pct(part, whole):
    if not whole:
        return "-"
    return f"{100.0 * part / whole:.1f}%"


def read_signoff(path):
    if not path:
        return None
    try:
        with open(path) as handle:
            return json.load(handle).get("figures", {})
    except OSError:
        return None


def comparison_rows(mine, signoff, groups_mine):
    keys = [("internal, cells and macros' Liberty", "internal_mw", "internal_power_mw"),
            ("switching", "switching_mw", "switching_power_mw"),
            ("leakage", "leakage_mw", "leakage_power_mw"),
            ("stated macro power", "stated_macro_mw", None),
            ("total", "power_mw", "power_mw")]
    rows = []
    for label, mine_key, signoff_key in keys:
        value = mine[mine_key]
        other = signoff.get(signoff_key) if signoff and signoff_key else None
        rows.append([label, fmt(value), fmt(other) if other is not None else "-",
                     f"{100.0 * (value - other) / other:+.1f}%" if other else "-"])
    if signoff:
        for label, key, signoff_key in [("clock (tool's group)", "clock", "clock_power_mw"),
                                        ("sequential (tool's group)", "sequential", "sequential_power_mw"),
                                        ("combinational (tool's group)", "combinational", "combinational_power_mw")]:
            value = groups_mine.get(key)
            other = signoff.get(signoff_key)
            if value is None or other is None:
                continue
            rows.append([label, fmt(value), fmt(other), f"{100.0 * (value - other) / other:+.1f}%" if other else "-"])
        if "macro_power_mw" in signoff:
            value = mine["liberty_macro_mw"] + mine["stated_macro_mw"]
            other = signoff["macro_power_mw"]
            rows.append(["macro (Liberty and stated)", fmt(value), fmt(other),
                         f"{100.0 * (value - other) / other:+.1f}%" if other else "-"])
    return table(rows, ["figure", "this report mW", "sign-off mW", "difference"])


def session_lines(figures, title, workload):
    lines = [title, "=" * len(title), ""]
    lines.append(f"Workload: {workload}")
    lines.append(f"Activity: {figures.get('vcd')} (scope {figures.get('scope')}"
                 + (f", from {figures['window_begin_ns']} ns to the end" if "window_begin_ns" in figures else ", whole run")
                 + ")")
    lines.append(f"Clock: {figures.get('sdc_period_ns')} ns in the constraints, {figures.get('dump_period_ns')} ns in the"
                 " dump; the timer takes the ungated tree's activity from the constraints' clock")
    share = float(figures.get("annotated_share", 0))
    lines.append(f"Annotated pins: {figures.get('pins_annotated')} of {figures.get('pins')} ({100 * share:.2f}%, at least"
                 " 95% required)")
    lines.append(f"Loaded nets without parasitics: {figures.get('nets_without_parasitics')}; typical corner (TT, 0.7 V,"
                 " 25 C) Liberty of LVT, RVT and SLVT and the macros' typical-only Liberty")
    lines.append("")
    return lines


def tool_groups(figures):
    groups = {}
    for key in ("sequential", "combinational", "clock", "macro"):
        value = figures.get(f"tool_{key}_mw")
        if value:
            groups[key] = float(value.split()[3])
    return groups


def write_level(level, path, title, workload, figures, signoff, comparison_note, extra=None):
    totals = level.totals()
    lines = session_lines(figures, title, workload)
    lines.append("1. Power by group (mW)")
    lines.append("")
    lines.append(level.group_rows())
    lines.append("")
    lines.append("Clock network: the tree's buffers and inverters and the clock gates, with the switching power of the")
    lines.append("nets that they drive (wires and the sinks' pins); the wires' own share is the row below it. The")
    lines.append("stated macro power is the specification's estimate per macro, added to the Liberty figure.")
    lines.append("")
    if level.unit_list:
        lines.append("2. Power by unit (mW)")
        lines.append("")
        lines.append(level.unit_rows())
        lines.append("")
        lines.append("regs/comb/clock/macro mW: the unit's registers, combinational cells, clock gates (and, for")
        lines.append("the clock tree row, its buffers), macros (Liberty). Cells placed by each rule:")
        lines.append("")
        lines.append(level.rule_rows())
        unplaced = level.unplaced()
        lines.append("")
        lines.append(f"Cells that no rule could place: {len(unplaced)}"
                     + (f" ({', '.join(sorted(unplaced)[:8])}{' ...' if len(unplaced) > 8 else ''})" if unplaced else ""))
        lines.append("")
        lines.append(UNIT_RULES)
        lines.append("")
    lines.append("3. Leakage by threshold voltage")
    lines.append("")
    lines.append(level.vt_rows())
    lines.append("")
    lines.append("4. Clock gating of each unit's flip-flops")
    lines.append("")
    lines.append(level.gating_rows())
    lines.append("")
    lines.append("gated: flip-flops whose clock comes from a clock gate (ICG*), through the tree's buffers. gated clock")
    lines.append("runs: share of cycles in which the nearest gate passes a clock edge (its GCLK's toggle rate against")
    lines.append("the clock's), over the gated flip-flops; ENA high: share of time the gate's enable is high, over the")
    lines.append("gated flip-flops. macro clocks: the macros' read and write clock pins behind a gate, and how often")
    lines.append("those run.")
    lines.append("")
    lines.append("5. Total beside the sign-off command's figure")
    lines.append("")
    mine = dict(totals)
    mine["liberty_macro_mw"] = sum(sum(level.sums([name])) for name in level.members
                                   if level.cells[name]["kind"] == "macro")
    groups = tool_groups(figures) if extra is None else extra
    lines.append(comparison_rows(mine, signoff, groups))
    lines.append("")
    lines.extend(comparison_note)
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return mine


def group_totals(level):
    kinds = defaultdict(list)
    for name in level.members:
        kinds[level.cells[name]["kind"]].append(name)
    return {
        "clock": sum(level.sums(kinds["tree"] + kinds["gate"])),
        "sequential": sum(level.sums(kinds["register"])),
        "combinational": sum(level.sums(kinds["comb"])),
    }


def record(level, mine, figures, signoff_total):
    return {
        "label": level.label,
        "power_mw": mine["power_mw"], "internal_mw": mine["internal_mw"], "switching_mw": mine["switching_mw"],
        "leakage_mw": mine["leakage_mw"], "liberty_macro_mw": mine["liberty_macro_mw"],
        "stated_macro_mw": mine["stated_macro_mw"], "cells": mine["cells"], "macros": mine["macros"],
        "clock_mw": group_totals(level)["clock"], "register_mw": group_totals(level)["sequential"],
        "combinational_mw": group_totals(level)["combinational"],
        "unplaced": len(level.unplaced()) if level.unit_list else None,
        "annotated_share": float(figures.get("annotated_share", 0)),
        "dump_period_ns": figures.get("dump_period_ns"),
        "signoff_power_mw": signoff_total,
    }


def command_lane(args):
    figures, cells, pins, gates, clock_nets = read_session(args.session)
    netlist = Netlist(pins)
    stated = stated_mw(args.limits)
    period = float(figures["sdc_period_ns"])
    level = Level("lane", cells, netlist, list(cells), LANE_UNITS, gates, clock_nets, stated, period, "lane")
    signoff = read_signoff(args.signoff)
    note = ["The sign-off figure is the sign-off command's power_mw of the lane (build/signoff/cib_lane/report.json),",
            "from its own workload run; this report's is its own measurement of the same workload."]
    mine = write_level(level, args.out, args.title, args.workload, figures, signoff, note, group_totals(level))
    result = {"lane": record(level, mine, figures, signoff.get("power_mw") if signoff else None)}
    with open(args.json, "w") as handle:
        json.dump({"title": args.title, "workload": args.workload, "levels": result}, handle, indent=1)


def command_block(args):
    figures, cells, pins, gates, clock_nets = read_session(args.session)
    netlist = Netlist(pins)
    stated = stated_mw(args.limits)
    period = float(figures["sdc_period_ns"])
    everything = list(cells)
    top_members = [name for name in everything if level_of(name) == "top"]
    top = Level("top", cells, netlist, top_members, TOP_UNITS, gates, clock_nets, stated, period, "top")
    signoff = read_signoff(args.signoff)
    signoff_lane = read_signoff(args.signoff_lane)
    top_signoff = None
    if signoff and signoff_lane:
        # The sign-off figure of the top counts each lane as a macro at the lane's own sign-off power
        top_signoff = {key: signoff[key] for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw")}
        top_signoff["power_mw"] = signoff["power_mw"] - len(PARTITIONS) * signoff_lane["power_mw"]
        top_signoff["macro_power_mw"] = signoff["macro_power_mw"] - len(PARTITIONS) * signoff_lane["power_mw"]
    note = ["Sign-off's top figure counts each lane as a macro at the lane's own sign-off power; the figure here is",
            f"its power_mw less {len(PARTITIONS)} x the lane's power_mw. Its internal, switching and leakage are the top's",
            "own cells with the top's macros' Liberty, as here. This report links the lanes' netlists flat, so nets",
            "into a lane carry the lane's wire, counted at the top cell that drives them."]
    mine_top = write_level(top, args.out_top, args.title + ": top's own cells", args.workload, figures, top_signoff,
                           note, group_totals(top))

    block = Level("block", cells, netlist, everything, TOP_UNITS, gates, clock_nets, stated, period, None)
    note = ["Sign-off's figure for the block is the top's power_mw, which holds the four lanes at their own",
            "sign-off power each; this report simulates and times the top with the four lanes flat."]
    lines_extra = group_totals(block)
    mine_block = write_level(block, args.out_block, args.title + ": block (top with its four lanes)", args.workload,
                             figures, {"power_mw": signoff["power_mw"]} if signoff else None, note, lines_extra)
    # Each lane of the block, as a short table after the block's
    lanes = {}
    rows = []
    for partition in PARTITIONS:
        names = [name for name in everything if level_of(name) == partition]
        lane = Level(partition, cells, netlist, names, None, gates, clock_nets, stated, period, partition)
        totals = lane.totals()
        lanes[partition] = totals
        rows.append([partition, totals["cells"], fmt(totals["internal_mw"]), fmt(totals["switching_mw"]),
                     fmt(totals["leakage_mw"]), fmt(totals["stated_macro_mw"]), fmt(totals["power_mw"])])
    with open(args.out_block, "a") as handle:
        handle.write("6. Each lane in the block (mW)\n\n")
        handle.write(table(rows, ["lane", "cells", "internal", "switching", "leakage", "stated", "total"]))
        handle.write("\n")
    result = {
        "top": record(top, mine_top, figures, top_signoff["power_mw"] if top_signoff else None),
        "block": record(block, mine_block, figures, signoff.get("power_mw") if signoff else None),
        "lanes": {partition: totals["power_mw"] for partition, totals in lanes.items()},
    }
    with open(args.json, "w") as handle:
        json.dump({"title": args.title, "workload": args.workload, "levels": result}, handle, indent=1)


def command_summary(args):
    lines = ["Dordogne-CIB power report: summary", "=" * 34, ""]
    lines.append("Typical corner, clk at 0.909 ns, own gate-level activity (VCD) of the final netlists, sign-off's")
    lines.append("extracted TT parasitics. Totals in mW: cells and macros by their Liberty, plus the specification's")
    lines.append("stated power per macro (1.0 mW each fakeregfile_128x64, 0.8 mW each fakeregfile_64x64).")
    lines.append("")
    rows = []
    for path in args.json:
        with open(path) as handle:
            data = json.load(handle)
        for key, entry in data["levels"].items():
            if key == "lanes":
                continue
            # Sign-off's figure is of the workload, so it stands beside the workload's rows only
            signoff = entry.get("signoff_power_mw") if "workload" in data["title"] else None
            rows.append([data["title"], entry["label"], fmt(entry["internal_mw"]), fmt(entry["switching_mw"]),
                         fmt(entry["leakage_mw"]), fmt(entry["clock_mw"]), fmt(entry["liberty_macro_mw"]),
                         fmt(entry["stated_macro_mw"]), fmt(entry["power_mw"]),
                         fmt(signoff) if signoff is not None else "-",
                         f"{100.0 * entry['annotated_share']:.1f}%",
                         "-" if entry["unplaced"] is None else entry["unplaced"]])
    lines.append(table(rows, ["run", "level", "internal", "switching", "leakage", "clock net.", "macro Lib.",
                              "stated", "total", "sign-off", "annotated", "unplaced"],
                       ["<", "<"] + [">"] * 10))
    lines.append("")
    lines.append("internal, switching and leakage hold every cell and the macros' Liberty; clock net.: the clock")
    lines.append("network's share of them; sign-off: power_mw of build/signoff/NAME/report.json (for the top's own")
    lines.append("cells, the top's figure less four lanes' figures), of the workload run, so it stands beside the")
    lines.append("workload rows only. Tables of each level: build/power/tables/.")
    if args.times:
        lines.append("")
        lines.append("Run time of each step (s):")
        try:
            with open(args.times) as handle:
                for line in handle:
                    step, _, seconds = line.strip().rpartition(" ")
                    lines.append(f"  {step:<44} {seconds:>6}")
        except OSError:
            pass
    # Hold the block's leakage to its bound, in every run given
    failed = []
    if args.leakage_limit is not None:
        lines.append("")
        for path in args.json:
            with open(path) as handle:
                data = json.load(handle)
            entry = data["levels"].get("block")
            if entry is None:
                continue
            verdict = "PASS" if entry["leakage_mw"] <= args.leakage_limit else "FAIL"
            if verdict == "FAIL":
                failed.append(data["title"])
            lines.append(f"LEAKAGE {verdict} {data['title']}: block {entry['leakage_mw']:.4f} mW "
                         f"(at most {args.leakage_limit:g})")
        if not any(line.startswith("LEAKAGE") for line in lines):
            lines.append("LEAKAGE FAIL: no block in the runs given")
            failed.append("none")
    lines.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    if failed:
        print("\n".join(lines))
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    lane = commands.add_parser("lane")
    lane.add_argument("--session", required=True)
    lane.add_argument("--out", required=True)
    lane.add_argument("--json", required=True)
    lane.add_argument("--signoff")
    lane.add_argument("--limits", nargs="*", default=[])
    lane.add_argument("--title", default="cib_lane")
    lane.add_argument("--workload", default="")
    block = commands.add_parser("block")
    block.add_argument("--session", required=True)
    block.add_argument("--out-top", required=True)
    block.add_argument("--out-block", required=True)
    block.add_argument("--json", required=True)
    block.add_argument("--signoff")
    block.add_argument("--signoff-lane")
    block.add_argument("--limits", nargs="*", default=[])
    block.add_argument("--title", default="cib")
    block.add_argument("--workload", default="")
    summary = commands.add_parser("summary")
    summary.add_argument("--json", nargs="+", required=True)
    summary.add_argument("--out", required=True)
    summary.add_argument("--times")
    summary.add_argument("--leakage-limit", type=float)
    args = parser.parse_args()
    {"lane": command_lane, "block": command_block, "summary": command_summary}[args.command](args)


if __name__ == "__main__":
    main()
