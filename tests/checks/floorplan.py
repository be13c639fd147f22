#!/usr/bin/env python3
# Floorplan and scan targets

import argparse
import ast
import fnmatch
import operator
import re
import sys

# ASAP7 cell families
FLOP_MASTERS = ("DFF*", "SDF*", "ASYNC_DFF*", "DHL*", "DLL*")
SCAN_FLOP_MASTERS = ("SDF*",)
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")
TIE_MASTERS = ("TIEHI*", "TIELO*")
BUFFER_MASTERS = ("BUF*", "HB*", "INV*", "CKINV*")
INVERTER_MASTERS = ("INV*", "CKINV*")
CLOCK_GATE_MASTERS = ("ICG*",)

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


class CheckError(Exception):
    pass


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# Read the cell and macro sizes and pin directions
def read_lefs(paths):
    masters = {}
    sites = {}
    layers = []
    for path in paths:
        master = None
        pin = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if site is not None:
                    if words[0] == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif words[0] == "END":
                        site = None
                elif words[0] == "SITE" and master is None:
                    site = words[1]
                elif words[0] == "LAYER" and master is None and len(words) >= 2:
                    if words[1] not in layers:
                        layers.append(words[1])
                elif words[0] == "MACRO":
                    master = {"name": words[1], "size": None, "class": "", "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master["name"]:
                    master = None
    for name, master in masters.items():
        if master["size"] is None:
            raise CheckError(f"LEF macro {name} has no size")
    return masters, sites, layers


# Split a DEF into its statements, each a list of words
def def_statements(path):
    with open(path) as source:
        text = re.sub(r"^\s*#.*$", "", source.read(), flags=re.MULTILINE)
    words = text.replace(";", " ; ").split()
    statement = []
    for word in words:
        if word == ";":
            yield statement
            statement = []
        elif statement == ["END"]:
            yield ["END", word]
            statement = []
        else:
            statement.append(word)
    if statement:
        raise CheckError(f"{path} ends inside a statement: {' '.join(statement[:8])}")


def read_def(path):
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}, "special_layers": set()}
    section = None
    for statement in def_statements(path):
        if not statement:
            continue
        head = statement[0]
        if section is None:
            if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS",
                        "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "GROUPS", "REGIONS", "FILLS"):
                section = head
            elif head == "UNITS":
                design["units"] = int(statement[3])
            elif head == "DIEAREA":
                numbers = [int(word) for word in statement if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise CheckError("DIEAREA is not a rectangle")
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif head == "ROW":
                design["rows"].append(read_row(statement))
            continue
        if head == "END":
            section = None
            if len(statement) > 1 and statement[1] == "DESIGN":
                break
            continue
        if head != "-":
            continue
        if section == "COMPONENTS":
            read_component(design, statement)
        elif section == "PINS":
            read_pin(design, statement)
        elif section == "NETS":
            read_net(design, statement)
        elif section == "SPECIALNETS":
            read_special_net(design, statement)
    for key in ("units", "die"):
        if design[key] is None:
            raise CheckError(f"{path} has no {key.upper()}")
    return design


def read_row(statement):
    # ROW name site x y orient DO nx BY ny STEP sx sy
    try:
        x, y = int(statement[3]), int(statement[4])
        count_x, count_y = int(statement[7]), int(statement[9])
        step_x, step_y = int(statement[11]), int(statement[12])
    except (IndexError, ValueError):
        raise CheckError(f"unparsed row: {' '.join(statement)}")
    return {"site": statement[2], "x": x, "y": y, "count_x": count_x, "count_y": count_y,
            "step_x": step_x, "step_y": step_y}


def read_component(design, statement):
    name, master = statement[1], statement[2]
    component = {"name": name, "master": master, "location": None, "orient": None}
    for index, word in enumerate(statement):
        if word in ("PLACED", "FIXED", "COVER"):
            component["location"] = (int(statement[index + 2]), int(statement[index + 3]))
            component["orient"] = statement[index + 5]
    design["components"][name] = component


def read_pin(design, statement):
    name = statement[1]
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": [], "location": None, "orient": None}
    index = 2
    while index < len(statement):
        word = statement[index]
        if word == "DIRECTION":
            pin["direction"] = statement[index + 1]
        elif word == "USE":
            pin["use"] = statement[index + 1]
        elif word == "LAYER":
            numbers = [int(statement[index + offset]) for offset in (3, 4, 7, 8)]
            pin["shapes"].append((statement[index + 1], numbers))
            index += 9
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            pin["location"] = (int(statement[index + 2]), int(statement[index + 3]))
            pin["orient"] = statement[index + 5]
        index += 1
    design["pins"][name] = pin


def read_net(design, statement):
    name = statement[1]
    connections = []
    index = 2
    while index < len(statement) and statement[index] == "(":
        connections.append((statement[index + 1], statement[index + 2]))
        index += 4
    design["nets"][name] = connections


def read_special_net(design, statement):
    for index, word in enumerate(statement):
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(statement):
            design["special_layers"].add(statement[index + 1])


# Read the make settings of the flow, with no expansion of variables
def read_settings(path):
    settings = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"^\s*(?:export\s+|override\s+export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# Evaluate the integer constants of the package
def read_package(path):
    constants = {}
    operators = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.FloorDiv: operator.floordiv,
                 ast.Div: operator.floordiv}

    def value(node):
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in constants:
            return constants[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in operators:
            return operators[type(node.op)](value(node.left), value(node.right))
        raise ValueError

    with open(path) as source:
        for match in re.finditer(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", source.read()):
            try:
                constants[match.group(1)] = value(ast.parse(match.group(2), mode="eval").body)
            except (ValueError, SyntaxError):
                continue
    return constants


class Floorplan:
    def __init__(self, design, masters, sites, settings, options):
        self.design = design
        self.masters = masters
        self.sites = sites
        self.settings = settings
        self.options = options
        self.units = design["units"]
        self.faults = []
        self.net_of = {}
        for net, connections in design["nets"].items():
            for connection in connections:
                self.net_of[connection] = net

    def fault(self, message):
        print(f"FAULT: {message}")
        self.faults.append(message)

    def master(self, component):
        name = component["master"]
        if name not in self.masters:
            raise CheckError(f"no LEF for {name} (instance {component['name']})")
        return self.masters[name]

    def box(self, component):
        width, height = self.master(component)["size"]
        if component["location"] is None:
            raise CheckError(f"instance {component['name']} has no place")
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = component["location"]
        return (x, y, x + round(width * self.units), y + round(height * self.units))

    def blocks(self):
        return [component for component in self.design["components"].values()
                if self.master(component)["class"].startswith("BLOCK")]

    def standard_cells(self):
        return [component for component in self.design["components"].values()
                if not self.master(component)["class"].startswith("BLOCK")]

    # The core is the extent of the rows
    def core(self):
        rows = self.design["rows"]
        if not rows:
            raise CheckError("the DEF has no rows, so its core is unknown")
        boxes = []
        for row in rows:
            if row["site"] not in self.sites:
                raise CheckError(f"no LEF for site {row['site']}")
            site_width, site_height = (round(size * self.units) for size in self.sites[row["site"]])
            width = row["step_x"] * (row["count_x"] - 1) + site_width
            height = row["step_y"] * (row["count_y"] - 1) + site_height
            boxes.append((row["x"], row["y"], row["x"] + width, row["y"] + height))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes)), boxes

    def microns(self, value):
        return value / self.units

    # Cells and macros over the core
    def check_utilization(self):
        core, rows = self.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1]) / self.units ** 2
        cell_area = 0.0
        macro_area = 0.0
        physical = 0
        for component in self.design["components"].values():
            master = self.master(component)
            width, height = master["size"]
            if master["class"].startswith("BLOCK"):
                macro_area += width * height
            elif master["class"].startswith(PHYSICAL_CLASSES):
                physical += 1
            else:
                cell_area += width * height
        utilization = (cell_area + macro_area) / core_area
        target = self.options.utilization
        tolerance = self.options.tolerance
        print(f"Utilization {100 * utilization:.1f}% ({cell_area:.1f} um2 of cells and {macro_area:.1f} um2 "
              f"of macros over a {core_area:.1f} um2 core, {physical} physical cells left out), "
              f"target {100 * target:.1f}% +/- {100 * tolerance:.1f}")
        if abs(utilization - target) > tolerance:
            self.fault(f"utilization {100 * utilization:.1f}% is outside {100 * (target - tolerance):.1f}% "
                       f"to {100 * (target + tolerance):.1f}%")

    # Halos, routing layers and chains in the flow's settings
    def check_settings(self, layers, constants):
        halo = self.options.halo
        for key in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
            if key not in self.settings:
                self.fault(f"the settings give no {key}")
            elif float(self.settings[key]) < halo - 1e-9:
                self.fault(f"{key} is {self.settings[key]} um, less than the {halo} um halo")
        top = self.options.top_layer
        setting = self.settings.get("MAX_ROUTING_LAYER")
        if setting != top:
            self.fault(f"MAX_ROUTING_LAYER is {setting}, not {top}")
        if top not in layers:
            raise CheckError(f"layer {top} is not in the technology LEF")
        own_expected = self.constant(constants, self.options.own_chain_constant)
        if "SCAN_CHAIN_PORTS" in self.settings:
            words = self.settings["SCAN_CHAIN_PORTS"].split()
            planned = sum(int(count) for count in words[2::3])
            if planned != own_expected:
                self.fault(f"SCAN_CHAIN_PORTS sets {planned} chains, "
                           f"the package's {self.options.own_chain_constant} is {own_expected}")
        print(f"Settings: halos {self.settings.get('MACRO_ROWS_HALO_X')} and {self.settings.get('MACRO_ROWS_HALO_Y')} um, "
              f"routing up to {setting}, chains {self.settings.get('SCAN_CHAIN_PORTS', 'not stitched')}")

    def constant(self, constants, name):
        if name not in constants:
            raise CheckError(f"the package has no {name}")
        return constants[name]

    # No rows inside the halos
    def check_halos(self):
        halo = self.options.halo
        margin = round(halo * self.units)
        _, rows = self.core()
        for block in self.blocks():
            x0, y0, x1, y1 = self.box(block)
            keep_out = (x0 - margin, y0 - margin, x1 + margin, y1 + margin)
            for row in rows:
                if row[0] < keep_out[2] and keep_out[0] < row[2] and row[1] < keep_out[3] and keep_out[1] < row[3]:
                    self.fault(f"a row at y {self.microns(row[1]):.3f} um from x {self.microns(row[0]):.3f} "
                               f"to {self.microns(row[2]):.3f} um enters the {halo} um halo of {block['name']}")
                    break
        print(f"Halos checked on {len(self.blocks())} macros and {len(rows)} rows")

    # Every signal pin on the edge of the first rule that names it
    def check_pin_sides(self):
        die = self.design["die"]
        counts = {}
        for pin in self.design["pins"].values():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["location"] is None or not pin["shapes"]:
                self.fault(f"pin {pin['name']} has no place")
                continue
            sides = self.pin_sides(pin, die)
            wanted = None
            for side, patterns in self.options.pins:
                if matches(pin["name"], patterns):
                    wanted = side
                    break
            if wanted is None:
                self.fault(f"pin {pin['name']} matches no side rule")
            elif wanted not in sides:
                where = ", ".join(sorted(sides)) if sides else "no edge"
                self.fault(f"pin {pin['name']} is on {where}, not on the {wanted} edge")
            else:
                counts[wanted] = counts.get(wanted, 0) + 1
        print("Pins on their sides: " + ", ".join(f"{count} {side}" for side, count in sorted(counts.items())))

    def pin_sides(self, pin, die):
        x, y = pin["location"]
        turn = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a),
                "E": lambda a, b: (b, -a), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
                "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a)}[pin["orient"]]
        sides = set()
        for _, (x0, y0, x1, y1) in pin["shapes"]:
            corners = [turn(x0, y0), turn(x1, y1)]
            left = x + min(corner[0] for corner in corners)
            right = x + max(corner[0] for corner in corners)
            bottom = y + min(corner[1] for corner in corners)
            top = y + max(corner[1] for corner in corners)
            if left <= die[0]:
                sides.add("west")
            if right >= die[2]:
                sides.add("east")
            if bottom <= die[1]:
                sides.add("south")
            if top >= die[3]:
                sides.add("north")
        return sides

    def check_orientations(self):
        for block in self.blocks():
            orient = ORIENTATIONS.get(block["orient"], block["orient"])
            allowed = self.options.orientations
            if block["master"] == self.options.partition:
                allowed = self.options.partition_orientations
            if orient not in allowed:
                self.fault(f"macro {block['name']} is placed {orient}, only {' or '.join(allowed)} are allowed")
        print(f"Orientation checked on {len(self.blocks())} macros")

    # No supply or pin shapes above the top routing layer
    def check_layers(self, layers):
        top = self.options.top_layer
        allowed = set(layers[:layers.index(top) + 1])
        routing = [layer for layer in layers if re.fullmatch(r"M\d+", layer)]
        above = [layer for layer in routing if layer not in allowed]
        used = set(self.design["special_layers"])
        for pin in self.design["pins"].values():
            used.update(layer for layer, _ in pin["shapes"])
        for layer in sorted(used & set(above)):
            self.fault(f"shapes on {layer}, above the top layer {top}")
        print(f"Layers: shapes on {', '.join(sorted(used & set(routing)))}")

    # Channels between the partitions in their column and the die edges
    def check_channels(self):
        die = self.design["die"]
        limit = round(self.options.max_channel * self.units)
        partitions = [component for component in self.blocks() if component["master"] == self.options.partition]
        if not partitions:
            self.fault(f"no {self.options.partition} partitions are placed")
            return
        boxes = sorted((self.box(component), component["name"]) for component in partitions)
        boxes.sort(key=lambda entry: -entry[0][3])
        channels = [(f"north edge to {boxes[0][1]}", die[3] - boxes[0][0][3])]
        for (upper, upper_name), (lower, lower_name) in zip(boxes, boxes[1:]):
            channels.append((f"{upper_name} to {lower_name}", upper[1] - lower[3]))
        channels.append((f"{boxes[-1][1]} to south edge", boxes[-1][0][1] - die[1]))
        for box, name in boxes:
            channels.append((f"west edge to {name}", box[0] - die[0]))
        for label, width in channels:
            if width < 0:
                self.fault(f"channel {label} is negative ({self.microns(width):.2f} um): the partitions overlap")
            elif width > limit:
                self.fault(f"channel {label} is {self.microns(width):.2f} um, wider than {self.options.max_channel} um")
        print("Channels: " + ", ".join(f"{label} {self.microns(width):.2f} um" for label, width in channels))

    # Netlist helpers
    def driver(self, net):
        for instance, pin in self.design["nets"].get(net, []):
            if instance == "PIN":
                port = self.design["pins"].get(pin)
                if port and port["direction"] in ("INPUT", "INOUT"):
                    return instance, pin
            elif self.pin_direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def pin_direction(self, instance, pin):
        component = self.design["components"].get(instance)
        if component is None:
            raise CheckError(f"net names instance {instance}, which the DEF lacks")
        return self.master(component)["pins"].get(pin, "INPUT")

    def master_of(self, instance):
        return self.design["components"][instance]["master"]

    # Follow a net back through buffers, inverters and clock gates to its port
    def source_port(self, net, through_gates):
        inversions = 0
        for _ in range(64):
            driver = self.driver(net)
            if driver is None:
                return None, inversions
            instance, pin = driver
            if instance == "PIN":
                return pin, inversions
            master = self.master_of(instance)
            if matches(master, BUFFER_MASTERS):
                inversions += matches(master, INVERTER_MASTERS)
                net = self.net_of.get((instance, "A"))
            elif through_gates and matches(master, CLOCK_GATE_MASTERS):
                net = self.net_of.get((instance, "CLK"))
            else:
                return None, inversions
            if net is None:
                return None, inversions
        return None, inversions

    # Loads of a net that continue a chain, through buffers and inverters
    def chain_loads(self, net, seen=None):
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        loads = []
        for instance, pin in self.design["nets"].get(net, []):
            if instance == "PIN":
                if re.fullmatch(r"scan_out\[\d+\]", pin):
                    loads.append(("port", pin))
                continue
            master = self.master_of(instance)
            if pin == "SI" and matches(master, SCAN_FLOP_MASTERS):
                loads.append(("flop", instance))
            elif pin == "A" and matches(master, BUFFER_MASTERS):
                output = self.net_of.get((instance, "Y"))
                if output:
                    loads.extend(self.chain_loads(output, seen))
            elif self.master(self.design["components"][instance])["class"].startswith("BLOCK") and pin.startswith("scan_in"):
                loads.append(("block", instance, pin))
        return loads

    def check_scan(self, constants):
        excluded = self.settings.get("SCAN_EXCLUDE", "").split()
        flops = []
        scan_flops = []
        for component in self.standard_cells():
            if matches(component["master"], FLOP_MASTERS):
                flops.append(component["name"])
                if matches(component["master"], SCAN_FLOP_MASTERS):
                    scan_flops.append(component["name"])
                elif not matches(component["name"], excluded):
                    self.fault(f"flop {component['name']} ({component['master']}) is not a scan flop")
        print(f"{len(scan_flops)} of {len(flops)} flops are scan flops, "
              f"{sum(matches(name, excluded) for name in flops)} left out by SCAN_EXCLUDE")

        # Scan enable on every scan flop
        wrong_enable = 0
        for name in scan_flops:
            net = self.net_of.get((name, "SE"))
            port, inversions = self.source_port(net, False) if net else (None, 0)
            if port != "scan_en" or inversions % 2:
                wrong_enable += 1
                if wrong_enable <= 5:
                    self.fault(f"scan flop {name} does not take scan_en on its SE pin")
        if wrong_enable > 5:
            self.fault(f"{wrong_enable} scan flops in all do not take scan_en")

        # Chain ports as the package counts them
        expected = self.constant(constants, self.options.chain_constant)
        inputs = sorted((name for name in self.design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)), key=bit_index)
        outputs = sorted((name for name in self.design["pins"] if re.fullmatch(r"scan_out\[\d+\]", name)), key=bit_index)
        if len(inputs) != expected or len(outputs) != expected:
            self.fault(f"{len(inputs)} scan inputs and {len(outputs)} scan outputs, "
                       f"the package's {self.options.chain_constant} is {expected}")

        # Chains are traced once the flow stitches them
        stitched = []
        for name in scan_flops:
            net = self.net_of.get((name, "SI"))
            driver = self.driver(net) if net else None
            if driver is not None and not (driver[0] != "PIN" and matches(self.master_of(driver[0]), TIE_MASTERS)):
                stitched.append(name)
        if not stitched:
            if "SCAN_CHAIN_PORTS" in self.settings:
                self.fault("the settings stitch the chains (SCAN_CHAIN_PORTS), but every scan input is tied")
            else:
                print(f"Scan chains are not stitched yet: all {len(scan_flops)} scan inputs are tied, "
                      "so chain order, length and clock are not checked")
            return
        self.trace_chains(inputs, scan_flops, excluded, constants)

    def trace_chains(self, inputs, scan_flops, excluded, constants):
        on_chain = {}
        own_chains = 0
        for start in inputs:
            index = re.search(r"\d+", start).group()
            net = self.net_of.get(("PIN", start))
            members = []
            clocks = set()
            partitions = []
            end = None
            for _ in range(len(scan_flops) + 64):
                loads = self.chain_loads(net) if net else []
                if len(loads) != 1:
                    where = f"after {members[-1]}" if members else "at its start"
                    self.fault(f"chain from {start} has {len(loads)} loads {where}")
                    break
                load = loads[0]
                if load[0] == "port":
                    end = load[1]
                    break
                if load[0] == "block":
                    partitions.append(load[1])
                    out_pin = load[2].replace("scan_in", "scan_out")
                    net = self.net_of.get((load[1], out_pin))
                    continue
                flop = load[1]
                if flop in on_chain:
                    self.fault(f"flop {flop} is on the chains from {on_chain[flop]} and {start}")
                    break
                on_chain[flop] = start
                members.append(flop)
                clock_net = self.net_of.get((flop, "CLK"))
                clocks.add(self.source_port(clock_net, True)[0] if clock_net else None)
                net = self.net_of.get((flop, "QN")) or self.net_of.get((flop, "Q"))
            if end is None:
                continue
            if end != f"scan_out[{index}]":
                self.fault(f"chain from {start} ends at {end}")
            if len(clocks) > 1 or None in clocks:
                self.fault(f"chain from {start} runs on clocks {sorted(str(clock) for clock in clocks)}")
            if len(members) > self.options.max_chain:
                self.fault(f"chain from {start} holds {len(members)} flops, more than {self.options.max_chain}")
            if members and not partitions:
                own_chains += 1
            if partitions:
                print(f"Chain {start} to {end}: through {', '.join(partitions)}, "
                      f"and {len(members)} flop{'' if len(members) == 1 else 's'} of this level")
            else:
                print(f"Chain {start} to {end}: {len(members)} flop{'' if len(members) == 1 else 's'} "
                      f"on {', '.join(sorted(str(clock) for clock in clocks))}")
        off_chain = [name for name in scan_flops if name not in on_chain and not matches(name, excluded)]
        on_excluded = [name for name in on_chain if matches(name, excluded)]
        if off_chain:
            self.fault(f"{len(off_chain)} scan flops are on no chain, such as {off_chain[0]}")
        if on_excluded:
            self.fault(f"{len(on_excluded)} flops that SCAN_EXCLUDE leaves out are on a chain, such as {on_excluded[0]}")
        own_expected = self.constant(constants, self.options.own_chain_constant)
        if own_chains != own_expected:
            self.fault(f"{own_chains} chains run through this level's own flops, "
                       f"the package's {self.options.own_chain_constant} is {own_expected}")


def bit_index(name):
    return int(re.search(r"\[(\d+)\]", name).group(1))


def parse_sides(values):
    rules = []
    for value in values:
        side, _, patterns = value.partition(":")
        if side not in ("north", "south", "east", "west") or not patterns:
            raise argparse.ArgumentTypeError(f"bad pin rule {value}")
        rules.append((side, patterns.split(",")))
    return rules


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", help="placed design; without it only the settings are checked")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--utilization", type=float)
    parser.add_argument("--tolerance", type=float, default=0.0)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--pins", action="append", default=[], help="SIDE:PATTERN,PATTERN, first match wins")
    parser.add_argument("--orientations", default="R0,MY")
    parser.add_argument("--partition-orientations", default="R0,MX",
                        help="a partition may be mirrored north to south, which keeps its pins on their edges")
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--partition", help="master of the partitions whose channels are checked")
    parser.add_argument("--max-channel", type=float, default=12.0)
    parser.add_argument("--chain-constant", required=True)
    parser.add_argument("--own-chain-constant", required=True)
    parser.add_argument("--max-chain", type=int, default=1000)
    options = parser.parse_args()
    options.pins = parse_sides(options.pins)
    options.orientations = options.orientations.split(",")
    options.partition_orientations = options.partition_orientations.split(",")

    try:
        masters, sites, layers = read_lefs(options.lef)
        settings = read_settings(options.settings)
        constants = read_package(options.package)
        if options.def_file:
            print(f"Checking {options.def_file} and {options.settings}")
            design = read_def(options.def_file)
        else:
            print(f"Checking {options.settings} alone, with no placed design")
            design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}}
        floorplan = Floorplan(design, masters, sites, settings, options)
        floorplan.check_settings(layers, constants)
        if options.def_file:
            if options.utilization is not None:
                floorplan.check_utilization()
            floorplan.check_halos()
            floorplan.check_pin_sides()
            floorplan.check_orientations()
            floorplan.check_layers(layers)
            if options.partition:
                floorplan.check_channels()
            floorplan.check_scan(constants)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAULT: the check could not run: {error!r}")
        return 2
    if floorplan.faults:
        print(f"Floorplan check failed with {len(floorplan.faults)} faults")
        return 1
    print("Floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
