#!/usr/bin/env python3
# Scan shift testbench from a stitched netlist

import argparse
import re
import sys

SCAN_FLOPS = ("SDFH",)
BUFFERS = ("BUF", "HB", "CKBUF")
INVERTERS = ("INV", "CKINV")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


class CheckError(Exception):
    pass


def name(token):
    return token[1:] if token.startswith("\\") else token


# Read every module of a netlist written by the layout tool
def read_netlist(path, modules):
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    tokens = TOKEN.findall(text)
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = {"name": name(tokens[position + 1]), "ports": {}, "order": [], "instances": [], "assigns": []}
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            statement_end = tokens.index(";", position)
            statement = tokens[position:statement_end]
            position = statement_end + 1
            head = statement[0]
            if head in ("input", "output", "inout"):
                width = None
                words = statement[1:]
                if words[0] == "[":
                    width = (int(words[1]), int(words[3]))
                    words = words[5:]
                for word in words:
                    if word != ",":
                        module["ports"][name(word)] = (head, width)
                        module["order"].append(name(word))
            elif head == "assign":
                module["assigns"].append((bit_of(statement[1:statement.index("=")]),
                                          bit_of(statement[statement.index("=") + 1:])))
            elif head in ("wire", "supply0", "supply1"):
                continue
            else:
                module["instances"].append(read_instance(statement))
        modules[module["name"]] = module
        position += 1


def bit_of(words):
    if len(words) == 4 and words[1] == "[":
        return f"{name(words[0])}[{words[2]}]"
    if len(words) == 1:
        return name(words[0])
    raise CheckError(f"unparsed net: {' '.join(words)}")


# Split an instance into its master, name and pins, each pin a list of bits from the most significant
def read_instance(statement):
    master, instance = name(statement[0]), name(statement[1])
    pins = {}
    position = 3
    while position < len(statement) and statement[position] == ".":
        pin = name(statement[position + 1])
        depth = 0
        start = position + 3
        end = start
        while True:
            if statement[end] == "(":
                depth += 1
            elif statement[end] == ")":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        words = statement[start:end]
        bits = []
        if words and words[0] == "{":
            group = []
            for word in words[1:-1]:
                if word == ",":
                    bits.append(bit_of(group))
                    group = []
                else:
                    group.append(word)
            bits.append(bit_of(group))
        elif words:
            bits.append(bit_of(words))
        pins[pin] = bits
        position = end + 2
    return {"master": master, "name": instance, "pins": pins}


def bus_bits(module, port):
    _, width = module["ports"][port]
    if width is None:
        return [port]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


# Index the loads of every net of a module
def loads_of(module):
    if "loads" in module:
        return module["loads"]
    loads = {}
    for instance in module["instances"]:
        for pin, bits in instance["pins"].items():
            for index, bit in enumerate(bits):
                loads.setdefault(bit, []).append((instance, pin, index))
    for target, source in module["assigns"]:
        loads.setdefault(source, []).append(({"master": "assign", "name": target, "pins": {}}, "A", 0))
    module["loads"] = loads
    return loads


# Follow a chain from an input port bit to the output port bit that it reaches, counting flops and inversions
def trace(modules, module, net, partitions):
    flops = []
    inversions = 0
    loads = loads_of(module)
    outputs = set(bus_bits(module, "scan_out"))
    for _ in range(100000):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                found.append(("out", current, inverted))
            for instance, pin, index in loads.get(current, []):
                master = instance["master"]
                if master == "assign":
                    pending.append((instance["name"], inverted))
                elif master.startswith(SCAN_FLOPS) and pin == "SI":
                    found.append(("flop", instance, inverted))
                elif master.startswith(BUFFERS) and pin == "A":
                    pending.append((instance["pins"]["Y"][0], inverted))
                elif master.startswith(INVERTERS) and pin == "A":
                    pending.append((instance["pins"]["Y"][0], inverted ^ 1))
                elif master in partitions and pin == "scan_in":
                    found.append(("partition", (instance, index), inverted))
        if len(found) != 1:
            where = ", ".join(f"{kind} {item if kind == 'out' else ''}" for kind, item, _ in found) or "nothing"
            raise CheckError(f"{module['name']}: the chain at net {net} after {len(flops)} flops reaches {where}")
        kind, item, inverted = found[0]
        inversions += inverted
        if kind == "out":
            return flops, inversions, item
        if kind == "flop":
            flops.append(item["name"])
            inversions += 1
            net = item["pins"]["QN"][0]
            continue
        instance, index = item
        inner = modules[instance["master"]]
        inner_in = bus_bits(inner, "scan_in")[index]
        inner_flops, inner_inversions, inner_out = trace(modules, inner, inner_in, partitions)
        flops.extend(f"{instance['name']}/{flop}" for flop in inner_flops)
        inversions += inner_inversions
        out_index = bus_bits(inner, "scan_out").index(inner_out)
        net = instance["pins"]["scan_out"][out_index]
    raise CheckError(f"{module['name']}: chain from {net} does not end")


# Read a chain order file: {chain index: length}
def read_chain_file(path):
    lengths = {}
    with open(path) as chains:
        for line in chains:
            words = line.split()
            if words and words[0] == "chain":
                lengths[int(words[1])] = int(words[5])
    if not lengths:
        raise CheckError(f"{path} lists no chains")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", default=[], action="append",
                        help="MODULE or MODULE=INSTANCE_PATTERN whose chains are checked through the top")
    parser.add_argument("--chains", action="append", default=[],
                        help="chain order file, as FILE or FILE@OFFSET,STRIDE for a partition's chains")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held for the whole run")
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("--bits", type=int, default=48)
    parser.add_argument("--testbench", required=True)
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        read_netlist(path, modules)
    if args.top not in modules:
        raise CheckError(f"module {args.top} is in none of {args.netlist}")
    top = modules[args.top]
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in top["ports"]:
            raise CheckError(f"{args.top} has no port {port}")
    for partition in args.partition:
        if partition not in modules:
            raise CheckError(f"partition {partition} is in none of {args.netlist}")
    print(f"Read {len(modules)} modules, {len(top['instances'])} instances in {args.top}")

    # Trace every chain of the netlist
    chains = []
    inputs = bus_bits(top, "scan_in")
    outputs = bus_bits(top, "scan_out")
    for port_bit in inputs:
        index = int(port_bit.split("[")[1].rstrip("]"))
        flops, inversions, out_bit = trace(modules, top, port_bit, set(args.partition))
        out_index = int(out_bit.split("[")[1].rstrip("]"))
        if out_index != index:
            raise CheckError(f"scan_in[{index}] reaches scan_out[{out_index}]")
        chains.append((index, len(flops), inversions % 2))
        print(f"Chain {index}: {len(flops)} flops, {'inverting' if inversions % 2 else 'not inverting'}")
    chains.sort()
    if len(chains) != len(outputs):
        raise CheckError(f"{len(chains)} chains for {len(outputs)} scan outputs")

    # Hold the traced lengths to the order files that the layout flow wrote
    expected = {}
    for entry in args.chains:
        path, _, mapping = entry.partition("@")
        offset, stride, copies = (int(word) for word in mapping.split(",")) if mapping else (0, 0, 1)
        for copy in range(copies):
            for chain, length in read_chain_file(path).items():
                expected[offset + copy * stride + chain] = length
    for index, length, _ in chains:
        if expected and index not in expected:
            raise CheckError(f"chain {index} is in no chain order file")
        if index in expected and expected[index] != length:
            raise CheckError(f"chain {index} has {length} flops in the netlist and {expected[index]} in its order file")
    if expected:
        print(f"Chain lengths agree with {len(expected)} entries of the order files")

    # Write the testbench
    cycles = max(length for _, length, _ in chains) + args.bits
    holds = dict(entry.split("=") for entry in args.hold)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    for port in top["order"]:
        direction, bits = top["ports"][port]
        width = f" [{bits[0]}:{bits[1]}]" if bits else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind}{width} {port};")
    lines.append(f"  logic pattern [{len(inputs)}][{cycles + 1}];")
    lines.append("")
    lines.append(f"  {args.top} dut (")
    lines.append(",\n".join(f"    .{port}({port})" for port in top["order"]))
    lines.append("  );")
    lines += ["", "  // Drive the clocks in step, and hold the other inputs"]
    half = args.period / 2
    for clock in args.clock:
        lines.append(f"  initial {clock} = 1'b0;")
        lines.append(f"  always #{half} {clock} = !{clock};")
    lines.append("  initial begin")
    for port in top["order"]:
        direction, _ = top["ports"][port]
        if direction == "input" and port not in args.clock and port != "scan_in":
            value = holds.get(port, "1" if port == "scan_en" else "0")
            lines.append(f"    {port} = '{value};")
    lines.append("  end")
    lines += ["", "  // Shift a random pattern through every chain and compare what leaves it",
              "  int mismatches = 0;", "  int compared = 0;", f"  int differ [{len(inputs)}];", "  initial begin",
              f"    for (int chain = 0; chain < {len(inputs)}; chain++)",
              f"      for (int cycle = 0; cycle <= {cycles}; cycle++)",
              "        pattern[chain][cycle] = $urandom_range(1, 0);",
              f"    $display(\"Shifting {cycles} cycles through {len(chains)} chains\");",
              f"    #{half / 2};",
              f"    for (int cycle = 1; cycle <= {cycles}; cycle++) begin"]
    for index, _, _ in chains:
        lines.append(f"      scan_in[{index}] = pattern[{index}][cycle];")
    lines += [f"      #{args.period};"]
    for index, length, invert in chains:
        lines += [f"      if (cycle >= {length}) begin",
                  f"        compared++;",
                  f"        if (scan_out[{index}] !== (pattern[{index}][cycle - {length} + 1] ^ 1'b{invert})) begin",
                  f"          mismatches++;",
                  f"          differ[{index}]++;",
                  f"          if (mismatches <= 20)",
                  f"            $display(\"MISMATCH chain {index}: shift %0d, scan_out %b, expected %b\", cycle, "
                  f"scan_out[{index}], pattern[{index}][cycle - {length} + 1] ^ 1'b{invert});",
                  "        end",
                  "      end"]
    lines += ["      if (cycle % 200 == 0)",
              "        $display(\"Shift %0d, %0d bits compared, %0d mismatches\", cycle, compared, mismatches);",
              "    end"]
    for index, length, invert in chains:
        lines.append(f"    $display(\"Chain {index}: {length} flops, {cycles - length + 1} bits compared after "
                     f"exactly {length} shifts, %0d differ\", differ[{index}]);")
    lines += ["    if (mismatches == 0 && compared > 0)",
              "      $display(\"SCAN SHIFT PASS: %0d chains, %0d bits compared\", " + str(len(chains)) + ", compared);",
              "    else",
              "      $error(\"SCAN SHIFT FAIL: %0d of %0d bits differ\", mismatches, compared);",
              "    $finish;",
              "  end", "", "endmodule"]
    with open(args.testbench, "w") as bench:
        bench.write("\n".join(lines) + "\n")
    print(f"Wrote {args.testbench}: {len(chains)} chains, {cycles} shifts")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        sys.exit(1)
