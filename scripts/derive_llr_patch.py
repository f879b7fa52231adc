#!/usr/bin/env python3
"""Finds the nets of a netlist that carry the merge's rounded LLRs, and the patch that clamps them to [-31, +31]."""

import argparse
import gzip
import random
import re
import sys
from collections import Counter, defaultdict

PATHS = 2
SLOTS = 4
BITS = 6
SAMPLES = 4096
MASK = (1 << SAMPLES) - 1
PARITIES = ("even", "odd")


# Liberty: direction and function of each pin, and which cells hold state

def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = block_at(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell)\b", body))}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body).group(1)
                if direction == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
                else:
                    cell["inputs"].append(pin.group(1))
            cells[name] = cell
    missing = wanted - set(cells)
    if missing:
        sys.exit(f"derive: no Liberty for {sorted(missing)[:5]}")
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    sys.exit("derive: unbalanced Liberty group")


# Liberty functions, evaluated on bit-parallel samples

def compile_function(function):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^']", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"({primary()} ^ MASK)"
        if token == "(":
            inner = expression()
            take()
            value = f"({inner})"
        elif token in ("0", "1"):
            value = "0" if token == "0" else "MASK"
        else:
            value = f"pins['{token}']"
        while peek() == "'":
            take()
            value = f"({value} ^ MASK)"
        return value

    def product():
        value = primary()
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def expression():
        value = product()
        while peek() in ("+", "|", "^"):
            operator = "|" if take() in ("+", "|") else "^"
            value = f"({value} {operator} {product()})"
        return value

    return eval(f"lambda pins: {expression()}", {"MASK": MASK})


# Netlist

def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module "):]
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(module):
        kind, name, body = match.groups()
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
        instances[name.lstrip("\\")] = (kind, pins)
    return instances


def rounded_llr(product_high):
    rounded = (product_high >> 1) + (product_high & 1)
    middle = (rounded >> 5) & 0x1FFF
    if not rounded >> 18 & 1 and middle:
        return 31
    if rounded >> 18 & 1 and middle != 0x1FFF:
        return 32
    return rounded & 0x3F


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sites", help="file for the sites, one a line: name, the nets of bits 0 to 5, the pins that move")
    parser.add_argument("--patched", help="file for the netlist with the patch applied, its cells named patch_*")
    parser.add_argument("--cells", help="file for the patch's cells and moved pins, one a line, for the layout")
    parser.add_argument("--form", choices=("any", "register"), default="any",
                        help="register: the per-register form, whatever nets the netlist keeps")
    arguments = parser.parse_args()

    # Cells without connections (taps) need no Liberty
    instances = {name: cell for name, cell in read_netlist(arguments.netlist).items() if cell[1]}
    cells = read_liberty(arguments.liberty, {kind for kind, _ in instances.values()})

    driver = {}
    loads = defaultdict(list)
    for name, (kind, pins) in instances.items():
        for pin, net in pins.items():
            if pin in cells[kind]["outputs"]:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # LLR registers and their product registers, by RTL name
    register = re.compile(r"^u_merge\.g_path\[(\d)\]\.(llr|product_even|product_odd|round_zero)(?:\[(\d+)\])?\$")
    llr_inputs = {}
    llr_names = {}
    state_nets = {}
    for name, (kind, pins) in instances.items():
        match = register.match(name)
        if not match:
            continue
        path, field, bit = int(match.group(1)), match.group(2), int(match.group(3) or 0)
        if field == "llr":
            llr_inputs[(path, bit)] = pins["D"]
            llr_names[(path, bit)] = name
        for pin in ("Q", "QN"):
            if pin in pins:
                state_nets[pins[pin]] = (path, field, bit, pin == "QN")
    if len(llr_inputs) != PATHS * SLOTS * 2 * BITS:
        sys.exit(f"derive: {len(llr_inputs)} LLR register bits found, {PATHS * SLOTS * 2 * BITS} expected")

    # Fan-in cones of the register inputs, with each net's depth from the register
    def cone(net):
        depths = {net: 0}
        queue = [net]
        while queue:
            current = queue.pop(0)
            if current not in driver:
                continue
            name, _ = driver[current]
            kind, pins = instances[name]
            if cells[kind]["sequential"] or not cells[kind]["outputs"][driver[current][1]]:
                continue
            for pin in cells[kind]["inputs"]:
                source = pins.get(pin)
                if source and source not in depths:
                    depths[source] = depths[current] + 1
                    queue.append(source)
        return depths

    cones = {key: cone(net) for key, net in llr_inputs.items()}

    # Product values: three quarters near the unsaturated range (product bits -80 to +79), the rest
    # anywhere, every value from -80 to +79 once; round_zero random, every other source random
    random.seed(arguments.seed)
    products = {}
    for path in range(PATHS):
        for parity in PARITIES:
            values = [random.randrange(-80, 80) & 0xFFFFF if index % 4 else random.getrandbits(20)
                      for index in range(SAMPLES)]
            values[:160] = [value & 0xFFFFF for value in range(-80, 80)]
            values[160:164] = [0x7FFFF, 0x80000, 0x7FFFE, 0x80001]
            products[(path, parity)] = values
    round_zero = {path: random.getrandbits(SAMPLES) for path in range(PATHS)}

    def pack(values, bit):
        word = 0
        for index, value in enumerate(values):
            word |= (value >> bit & 1) << index
        return word

    functions = {}
    source_values = {}
    memo = {}

    def value_of(net):
        if net in memo:
            return memo[net]
        if net in state_nets:
            path, field, bit, inverted = state_nets[net]
            if field.startswith("product_"):
                word = pack(products[(path, field[len("product_"):])], bit)
            elif field == "round_zero":
                word = round_zero[path]
            else:
                word = source_values.setdefault(net, random.getrandbits(SAMPLES))
            memo[net] = word ^ MASK if inverted else word
            return memo[net]
        if net in driver:
            name, pin = driver[net]
            kind, pins = instances[name]
            function = cells[kind]["outputs"][pin]
            if function and not cells[kind]["sequential"]:
                if (kind, pin) not in functions:
                    functions[(kind, pin)] = compile_function(function)
                inputs = {input_pin: value_of(pins[input_pin]) for input_pin in cells[kind]["inputs"] if input_pin in pins}
                memo[net] = functions[(kind, pin)](inputs) & MASK
                return memo[net]
        memo[net] = source_values.setdefault(net, random.getrandbits(SAMPLES))
        return memo[net]

    # The rounded value of each instance, before round_zero (free) and after it (gated)
    expected = {}
    for (path, parity), values in products.items():
        rounded = [rounded_llr(value) for value in values]
        clamped = [33 if value == 32 else value for value in rounded]
        for bit in range(BITS):
            expected[(path, parity, "free", bit)] = pack(rounded, bit)
            expected[(path, parity, "gated", bit)] = pack(rounded, bit) & (round_zero[path] ^ MASK)
        expected[(path, parity, "free", "clamped")] = pack(clamped, 0)
        expected[(path, parity, "gated", "clamped")] = pack(clamped, 0) & (round_zero[path] ^ MASK)

    # Each bit's net lies in the cones of its four slot registers and equals the rounded bit, or its
    # complement, on every sample. Bit 0's loads move to the patch, so no other bit may read its net,
    # and the other bits must be taken at the same point (free or gated) as bit 0.
    print("derive: rounding instance, point, bit, net, polarity, depth from the slot registers")
    sites = []
    for path in range(PATHS):
        for index, parity in enumerate(PARITIES):
            for point in ("gated", "free"):
                nets = {}
                for bit in range(BITS):
                    keys = [(path, 12 * slot + 6 * index + bit) for slot in range(SLOTS)]
                    shared = set.intersection(*(set(cones[key]) for key in keys))
                    others = set()
                    for key, depths in cones.items():
                        if key[0] != path or key[1] % 12 // 6 != index or key[1] % 6 != bit:
                            others |= set(depths)
                    candidates = sorted(shared, key=lambda net: (net in others, max(cones[key][net] for key in keys)))
                    if bit == 0:
                        candidates = [net for net in candidates if net not in others]
                    target = expected[(path, parity, point, bit)]
                    for net in candidates:
                        value = value_of(net)
                        if value in (target, target ^ MASK):
                            nets[bit] = (net, value != target)
                            depth = max(cones[key][net] for key in keys)
                            note = ", read by other bits too" if net in others else ""
                            print(f"derive: path {path} {parity} {point} bit {bit}: {net} "
                                  f"{'inverted' if value != target else 'true'} depth {depth}{note}")
                            break
                    else:
                        print(f"derive: path {path} {parity} {point} bit {bit}: no net carries it ({len(candidates)} candidates)")
                        break
                if len(nets) == BITS and not any(inverted for _, inverted in nets.values()):
                    value = {bit: value_of(net) for bit, (net, _) in nets.items()}
                    patched = value[0] | (value[5] & ((value[4] | value[3] | value[2] | value[1]) ^ MASK))
                    if patched != expected[(path, parity, point, "clamped")]:
                        sys.exit(f"derive: the patch of path {path} {parity} differs from the clamped value")
                    moved = [(name, pin) for name, pin in loads[nets[0][0]]]
                    sites.append((f"path{path}_{parity}", nets, moved))
                    break

    if len(sites) == PATHS * 2 and arguments.form == "any":
        form = "rounding instance"
    else:
        form = "LLR register"
        sites = []
        for path in range(PATHS):
            for llr in range(SLOTS * 2):
                nets = {bit: (llr_inputs[(path, 6 * llr + bit)], False) for bit in range(BITS)}
                sites.append((f"path{path}_llr{llr}", nets, [(llr_names[(path, 6 * llr)], "D")]))

    # Bit 0 alone changes, since -32 (100000) becomes -31 (100001):
    # clamped0 = bit0 | (bit5 & ~(bit4 | bit3 | bit2 | bit1)), in five cells a site
    cells_per_site = {"NOR2": 2, "NAND2": 1, "INV": 1, "AO21": 1}
    kinds = Counter()
    for _ in sites:
        kinds.update(cells_per_site)
    print(f"derive: form per {form}, {len(sites)} sites")
    print("derive: cells " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) + f", total {sum(kinds.values())}")
    for site, nets, moved in sites:
        print(f"derive: site {site}: " + " ".join(f"{bit}={net}" for bit, (net, _) in sorted(nets.items()))
              + " moves " + " ".join(f"{name}/{pin}" for name, pin in moved))
    if arguments.sites:
        with open(arguments.sites, "w") as stream:
            for site, nets, moved in sites:
                fields = [site] + [nets[bit][0].lstrip("\\").strip() for bit in range(BITS)]
                fields += [f"{name}/{pin}" for name, pin in moved]
                stream.write(" ".join(fields) + "\n")
    if arguments.patched:
        write_patched(arguments.netlist, arguments.patched, sites)
    if arguments.cells:
        write_cells(arguments.cells, sites)


# Five cells a site, by kind, name and connections, and the new net of bit 0. Cell names differ from
# the net names, which one namespace holds in a netlist.
def site_gates(site, nets):
    bit = {index: net.strip().lstrip("\\") for index, (net, _) in nets.items()}
    wire = {name: f"patch_{site}_{name}" for name in ("high_zero", "low_zero", "nonzero", "zero", "clamped")}
    gates = [
        ("NOR2x1", f"patch_{site}_nor_high", {"A": bit[4], "B": bit[3], "Y": wire["high_zero"]}),
        ("NOR2x1", f"patch_{site}_nor_low", {"A": bit[2], "B": bit[1], "Y": wire["low_zero"]}),
        ("NAND2x1", f"patch_{site}_nand", {"A": wire["high_zero"], "B": wire["low_zero"], "Y": wire["nonzero"]}),
        ("INVx1", f"patch_{site}_inv", {"A": wire["nonzero"], "Y": wire["zero"]}),
        ("AO21x1", f"patch_{site}_ao", {"A1": bit[5], "A2": wire["zero"], "B": bit[0], "Y": wire["clamped"]}),
    ]
    return gates, wire


# The patch as a list for the layout: each cell with the register it serves, and each moved pin
def write_cells(path, sites):
    with open(path, "w") as stream:
        for site, nets, moved in sites:
            gates, wire = site_gates(site, nets)
            for kind, name, pins in gates:
                stream.write(" ".join(["cell", name, kind, moved[0][0]] + [f"{pin}={net}" for pin, net in pins.items()]) + "\n")
            for instance, pin in moved:
                stream.write(f"move {instance} {pin} {wire['clamped']}\n")


# The patch in the netlist's own text, and bit 0's loads moved to its output
def write_patched(netlist, patched, sites):
    text = open(netlist).read()
    wires = []
    cells = []
    for site, nets, moved in sites:
        gates, wire = site_gates(site, nets)
        wires += wire.values()
        for kind, name, pins in gates:
            connections = ", ".join(f".{pin}({escaped(net)})" for pin, net in pins.items())
            cells.append(f"  {kind}_ASAP7_75t_L {name} ({connections});")
        for instance, pin in moved:
            pattern = re.compile(r"(" + re.escape(escaped(instance)) + r"\s*\((?:[^;]*?))\." + pin + r"\(([^()]*)\)", re.S)
            text, count = pattern.subn(lambda match: match.group(1) + f".{pin}({wire['clamped']})", text, count=1)
            if count != 1:
                sys.exit(f"derive: {instance}/{pin} not found in {netlist}")
    declarations = "".join(f"  wire {wire};\n" for wire in wires)
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(cells) + "\n" + text[end:]
    first = re.search(r"^\s*wire ", text, re.M).start()
    text = text[:first] + declarations + text[first:]
    with open(patched, "w") as stream:
        stream.write(text)
    print(f"derive: {len(cells)} patch cells written into {patched}")


def escaped(name):
    name = name.strip()
    if name.startswith("\\"):
        return name + " "
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


if __name__ == "__main__":
    main()
