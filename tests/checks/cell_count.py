#!/usr/bin/env python3
# Cells as placed over all levels

import argparse
import re
import sys

# Row order of the report, and the sums built from the classes
CLASSES = [
    ("flops", "flip-flops and latches"),
    ("gates", "logic gates"),
    ("ties", "tie cells"),
    ("hold", "hold buffers"),
    ("port", "port buffers"),
    ("repair", "repair buffers"),
    ("scan", "scan buffers"),
    ("clock_buffers", "clock tree buffers"),
    ("clock_gates", "clock gates"),
    ("spares", "spare cells"),
    ("taps", "tap cells"),
    ("fill", "fill and decap"),
    ("macros", "macros"),
    ("partitions", "partitions"),
]
SUMS = {
    "logic": ("logic cells (flops and gates)", ["flops", "gates"]),
    "buffers": ("buffers", ["hold", "port", "repair", "scan"]),
    "clock": ("clock cells", ["clock_buffers", "clock_gates"]),
    "standard": ("standard cells, without taps",
                 ["flops", "gates", "ties", "hold", "port", "repair", "scan", "clock_buffers", "clock_gates",
                  "spares"]),
    "with_taps": ("standard cells, with taps",
                  ["flops", "gates", "ties", "hold", "port", "repair", "scan", "clock_buffers", "clock_gates",
                   "spares", "taps"]),
    "all": ("all components", [key for key, _ in CLASSES]),
}
ROWS = ["flops", "gates", "logic", "ties", "hold", "port", "repair", "scan", "buffers", "clock_buffers",
        "clock_gates", "clock", "spares", "standard", "taps", "with_taps", "fill", "macros", "partitions", "all"]

# Master families of the cell library, after the threshold suffix and drive strength
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
FLOP_FAMILY = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE_FAMILY = re.compile(r"^ICG")
BUFFER_FAMILY = re.compile(r"^(BUF|HB[1-4])x")
INVERTER_FAMILY = re.compile(r"^(INV|CKINVDC)x")
GATE_FAMILY = re.compile(r"^(A2O1A1I|A2O1A1O1I|O2A1O1I|AND[2-5]|NAND[2-5]|OR[2-5]|NOR[2-5]|XOR2|XNOR2|"
                         r"AOI?[0-9]+|OAI?[0-9]+|FA|HA|MAJI?)x")

# Instance names of the cells that the layout flow and its hooks add on buffer masters
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
HOLD_BUFFER = re.compile(r"^hold\d+$")
REPAIR_BUFFER = re.compile(r"^(rebuffer|load_slew|split|wire|max_cap|max_length)\d+$")
SCAN_BUFFER = re.compile(r"^(scan_enable_\d+_\d+|scan_enable_root|scan_in_buffer_\d+|scan_out_buffer_\d+)$")
CLOCK_BUFFER = re.compile(r"^(clkbuf_|clkload\d)")

# Spare cells that the layout flow adds, with their tie cells, whether an ECO uses them or not
SPARE = re.compile(r"^spare_[a-z0-9]+_[a-z0-9_]+$")


class CountError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path, encoding="ascii", errors="replace") as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise CountError(f"cannot read {what} {path}: {error.strerror}")


def read_lefs(paths):
    masters = {}
    for path in paths:
        print(f"Reading LEF {path}")
        name = None
        pin = None
        for line in read_text(path, "LEF"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"class": None, "area": None, "outputs": set()}
                pin = None
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                if masters[name]["class"] is None or masters[name]["area"] is None:
                    raise CountError(f"LEF {path} gives macro {name} no CLASS or SIZE")
                name = None
            elif words[0] == "CLASS" and masters[name]["class"] is None and pin is None:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and len(words) > 1 and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
        if name is not None:
            raise CountError(f"LEF {path} ends inside macro {name}")
    if not masters:
        raise CountError("the LEF files define no macro")
    return masters


def statements(path, lines, start):
    # Join the lines of each DEF statement of a section, from its "- " line to its ";"
    current = []
    for index in range(start, len(lines)):
        line = lines[index]
        stripped = line.strip()
        if stripped.startswith("END "):
            if current:
                raise CountError(f"DEF {path}: statement before line {index + 1} ends without ';'")
            return
        if not current and not stripped.startswith("- "):
            if stripped:
                raise CountError(f"DEF {path}: line {index + 1} is not a statement: {stripped[:60]}")
            continue
        current.append(line)
        if stripped.endswith(";"):
            yield current
            current = []
    raise CountError(f"DEF {path} ends inside a section")


def read_def(path):
    print(f"Reading DEF {path}")
    lines = read_text(path, "DEF")
    design = None
    units = None
    die = None
    sections = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN" and len(words) > 1:
            design = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        elif words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
            sections[words[0]] = (index + 1, int(words[1]))
    found = {"DESIGN": design, "UNITS": units, "DIEAREA": die, "COMPONENTS": sections.get("COMPONENTS"),
             "NETS": sections.get("NETS")}
    for item, value in found.items():
        if value is None:
            raise CountError(f"DEF {path} has no {item} section")
    if len(die) != 4:
        raise CountError(f"DEF {path}: DIEAREA is not a rectangle")

    # Components with their masters and placement
    components = {}
    start, declared = sections["COMPONENTS"]
    for statement in statements(path, lines, start):
        words = " ".join(statement).split()
        name, master = words[1], words[2]
        if not any(status in words for status in ("PLACED", "FIXED", "COVER")):
            raise CountError(f"DEF {path}: component {name} ({master}) is not placed")
        components[name] = master
    if len(components) != declared:
        raise CountError(f"DEF {path} declares {declared} components and holds {len(components)}")

    # Instance pins on clock nets
    clock_pins = set()
    start, declared = sections["NETS"]
    nets = 0
    for statement in statements(path, lines, start):
        nets += 1
        if not any("USE CLOCK" in line for line in statement):
            continue
        head = " ".join(statement).split(" + ")[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance != "PIN":
                clock_pins.add((instance, pin))
    if nets != declared:
        raise CountError(f"DEF {path} declares {declared} nets and holds {nets}")

    area = (die[2] - die[0]) * (die[3] - die[1]) / units / units
    print(f"  {design}: {len(components)} components, {nets} nets, {len(clock_pins)} pins on clock nets")
    return {"design": design, "area": area, "components": components, "clock_pins": clock_pins}


def classify(name, master, cell, partitions, clock_pins):
    if master in partitions:
        return "partitions"
    if cell is None:
        raise CountError(f"master {master} of {name} is in no LEF")
    lef_class = cell["class"]
    family = KIT_SUFFIX.sub("", master)
    if lef_class.startswith("BLOCK"):
        return "macros"
    if SPARE.match(name):
        return "spares"
    if lef_class == "CORE WELLTAP":
        return "taps"
    if lef_class == "CORE SPACER":
        return "fill"
    if lef_class in ("CORE TIEHIGH", "CORE TIELOW"):
        return "ties"
    if lef_class != "CORE":
        raise CountError(f"{name} ({master}) has LEF class {lef_class}, which no rule places")
    if FLOP_FAMILY.match(family):
        return "flops"
    if CLOCK_GATE_FAMILY.match(family):
        return "clock_gates"

    # Buffers and inverters by name, then by the net that they drive
    if BUFFER_FAMILY.match(family) or INVERTER_FAMILY.match(family):
        drives_clock = any((name, pin) in clock_pins for pin in cell["outputs"])
        if CLOCK_BUFFER.match(name) or drives_clock:
            return "clock_buffers"
        if HOLD_BUFFER.match(name):
            return "hold"
        if PORT_BUFFER.match(name):
            return "port"
        if REPAIR_BUFFER.match(name):
            return "repair"
        if SCAN_BUFFER.match(name):
            return "scan"
        if INVERTER_FAMILY.match(family):
            return "gates"
        raise CountError(f"buffer {name} ({master}) has a name that no rule places")
    if GATE_FAMILY.match(family):
        return "gates"
    raise CountError(f"{name} ({master}) is of no known cell family")


def count_level(level, masters, partitions):
    counts = {key: 0 for key, _ in CLASSES}
    areas = {key: 0.0 for key, _ in CLASSES}
    instances = {}
    for name, master in level["components"].items():
        kind = classify(name, master, masters.get(master), partitions, level["clock_pins"])
        counts[kind] += 1
        areas[kind] += partitions[master] if kind == "partitions" else masters[master]["area"]
        if kind == "partitions":
            instances.setdefault(master, []).append(name)
    return counts, areas, instances


def add_sums(values):
    for key, (_, parts) in SUMS.items():
        values[key] = sum(values[part] for part in parts)
    return values


def label(key):
    return dict(CLASSES).get(key) or SUMS[key][0]


def table(title, columns, values, digits):
    widths = [max(12, len(column) + 2) for column in columns]
    lines = [title, "", f"{'':32s}" + "".join(f"{column:>{width}s}" for column, width in zip(columns, widths))]
    for key in ROWS:
        cells = "".join(f"{value[key]:>{width},.{digits}f}" for value, width in zip(values, widths))
        lines.append(f"{label(key):32s}{cells}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Count the cells as placed in each level and over all levels.")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--partition", required=True, help="final DEF of the hardened partition")
    parser.add_argument("--top", action="append", required=True, metavar="NAME=DEF",
                        help="final DEF of a top revision, under a column name")
    parser.add_argument("--output", help="file to write the report to")
    options = parser.parse_args()

    try:
        masters = read_lefs(options.lef)

        # Read the partition, then each top revision that places it
        partition = read_def(options.partition)
        partition_areas = {partition["design"]: partition["area"]}
        partition_counts, partition_cell_areas, _ = count_level(partition, masters, {})
        columns = [partition["design"]]
        counts = [add_sums(partition_counts)]
        areas = [add_sums(partition_cell_areas)]
        totals = []
        expansions = []
        for entry in options.top:
            if "=" not in entry:
                raise CountError(f"--top {entry} is not NAME=DEF")
            column, path = entry.split("=", 1)
            top = read_def(path)
            top_counts, top_areas, instances = count_level(top, masters, partition_areas)
            placed = instances.get(partition["design"], [])
            if not placed:
                raise CountError(f"{column} ({path}) places no instance of {partition['design']}")
            print(f"  {column} places {partition['design']} {len(placed)} times: {' '.join(sorted(placed))}")
            columns.append(column)
            counts.append(add_sums(top_counts))
            areas.append(add_sums(top_areas))

            # Expand each placed partition into its own cells
            total_counts = {key: top_counts[key] + len(placed) * partition_counts[key] for key, _ in CLASSES}
            total_areas = {key: top_areas[key] + len(placed) * partition_cell_areas[key] for key, _ in CLASSES}
            total_counts["partitions"] = 0
            total_areas["partitions"] = 0.0
            total_counts = add_sums(total_counts)
            total_areas = add_sums(total_areas)
            totals.append((f"all levels, {column}", total_counts, total_areas))
            expansions.append(f"{column} and {len(placed)} x {partition['design']}")
    except CountError as error:
        print(f"CELL COUNT FAIL: {error}")
        return 1

    # Levels side by side, then all levels of each revision
    all_columns = columns + [title for title, _, _ in totals]
    report = [f"Cells as placed, from {options.partition} and "
              + ", ".join(entry.split("=", 1)[1] for entry in options.top), ""]
    report += table("Cells", all_columns, counts + [total for _, total, _ in totals], 0)
    report.append("")
    report += table("Area (um2)", all_columns, areas + [area for _, _, area in totals], 1)
    report += [
        "",
        f"The columns of all levels hold {', '.join(expansions)}, each partition counted by its own cells.",
        "Standard cells are the logic cells, tie cells, buffers, clock cells and spare cells. Taps, fill and",
        "decap are not. Spare cells are those named spare_, with their tie cells, used by an ECO or not.",
        "Clock tree buffers are the buffers and inverters named clkbuf_ or clkload, or driving a clock net.",
        "Clock gates are the ICG cells. Buffers are named hold, input or output, rebuffer, load_slew, split,",
        "wire, max_cap or max_length, scan_enable, scan_in_buffer or scan_out_buffer. Other inverters are",
        "logic gates.",
        "",
    ]
    for (total_title, total, _), expansion in zip(totals, expansions):
        report.append(f"CELL COUNT {expansion}: {total['standard']:,} standard cells, "
                      f"{total['with_taps']:,} with taps, {total['macros']} macros")
    text = "\n".join(report) + "\n"
    print(text, end="")
    if options.output:
        with open(options.output, "w") as handle:
            handle.write(text)
        print(f"Report written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
