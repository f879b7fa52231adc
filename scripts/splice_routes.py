#!/usr/bin/env python3
"""Splices the routed wiring of a patch's nets from a scratch DEF into the patched DEF."""

import argparse
import sys


def nets_section(data, path):
    """Start and end offsets of the NETS section's entries, and the entries by name in file order."""
    start = data.find(b"\nNETS ")
    end = data.find(b"\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"splice: {path} has no NETS section")
    start = data.index(b"\n", start + 1) + 1
    end += 1

    entries = {}
    order = []
    position = start
    while position < end:
        stop = data.find(b";\n", position, end)
        if stop < 0:
            sys.exit(f"splice: {path} has an unfinished net entry at byte {position}")
        stop += 2
        entry = data[position:stop]
        words = entry.split(None, 2)
        if len(words) < 2 or words[0] != b"-":
            sys.exit(f"splice: {path} has no net entry at byte {position}")
        name = words[1].decode()
        if name in entries:
            sys.exit(f"splice: {path} lists {name} twice")
        entries[name] = entry
        order.append(name)
        position = stop
    return start, end, entries, order


def routed(entry):
    return b"+ ROUTED" in entry or b"+ FIXED" in entry or b"+ COVER" in entry


def connections(entry):
    """The entry up to its wiring: name, pins and properties, with the layout of lines ignored."""
    for keyword in (b"+ ROUTED", b"+ FIXED", b"+ COVER"):
        index = entry.find(keyword)
        if index >= 0:
            entry = entry[:index]
    return b" ".join(entry.rstrip(b";\n ").split())


def pin_count(entry):
    return connections(entry).count(b"(")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nets", required=True, help="the patch's nets, one a line")
    parser.add_argument("patched", help="DEF of the patched connections, the patch's nets without wiring")
    parser.add_argument("routed", help="DEF of the scratch session, the patch's nets routed")
    parser.add_argument("output", help="the patched DEF with the patch's nets routed")
    arguments = parser.parse_args()

    with open(arguments.nets) as file:
        patch_nets = set(file.read().split())
    with open(arguments.patched, "rb") as file:
        patched = file.read()
    with open(arguments.routed, "rb") as file:
        scratch = file.read()
    start, end, patched_entries, order = nets_section(patched, arguments.patched)
    _, _, routed_entries, routed_order = nets_section(scratch, arguments.routed)

    faults = []
    if order != routed_order:
        faults.append("the two DEFs list other nets or another order of nets")
    for name in sorted(patch_nets):
        if name not in patched_entries or name not in routed_entries:
            faults.append(f"patch net {name} is missing from a DEF")
            continue
        before = patched_entries[name]
        after = routed_entries[name]
        if routed(before):
            faults.append(f"patch net {name} has wiring in the patched DEF")
        if connections(before) != connections(after):
            faults.append(f"patch net {name} has other pins or properties in the scratch DEF")
        if pin_count(before) > 1 and not routed(after):
            faults.append(f"patch net {name} has no wiring in the scratch DEF")
    held = 0
    for name in order:
        if name in patch_nets:
            continue
        if patched_entries[name] != routed_entries.get(name):
            faults.append(f"net {name} differs between the two DEFs")
        held += 1
    if faults:
        for fault in faults[:20]:
            print(f"splice: {fault}")
        if len(faults) > 20:
            print(f"splice: {len(faults) - 20} more faults")
        sys.exit(1)

    body = b"".join(routed_entries[name] if name in patch_nets else patched_entries[name] for name in order)
    with open(arguments.output, "wb") as file:
        file.write(patched[:start] + body + patched[end:])
    print(f"splice: {len(patch_nets)} patch nets routed from {arguments.routed}, "
          f"{held} other nets the same in both DEFs")


if __name__ == "__main__":
    main()
