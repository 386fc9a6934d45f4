#!/usr/bin/env python3
"""Splice the touched nets' new wiring into the patched DEF"""

import argparse
import re
import sys

WIRING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
VIA_STEP = re.compile(r"\)\s+([^\s()+;]+)")


def plain(name):
    return name.replace("\\", "")


def fail(message):
    print(f"splice: FAIL: {message}")
    sys.exit(1)


def read_section(lines, section):
    """Return the entries of a DEF section by name, with the range of lines that they take."""
    start = next((i for i, line in enumerate(lines) if line.startswith(f"{section} ")), None)
    if start is None:
        return None
    declared = int(lines[start].split()[1])
    entries = {}
    index = start + 1
    while not lines[index].startswith(f"END {section}"):
        match = re.match(r"\s*-\s+(\S+)", lines[index])
        if not match:
            fail(f"line {index + 1} of {section} is not the start of an entry: {lines[index].strip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[plain(match.group(1))] = (first, index + 1)
        index += 1
    if len(entries) != declared:
        fail(f"{section} declares {declared} entries and holds {len(entries)}")
    return {"start": start, "end": index, "entries": entries}


def connections(text):
    head = re.sub(r"\+\s*SYNTHESIZED", "", text).split("+", 1)[0]
    return sorted(CONNECTION.findall(head.split(None, 2)[-1]))


def vias_used(text):
    wiring = WIRING.search(text)
    if wiring is None:
        return set()
    return {name for name in VIA_STEP.findall(text[wiring.start():]) if name not in ("NEW", "RECT", "VIRTUAL", "MASK")}


def via_definitions(lines):
    section = read_section(lines, "VIAS")
    if section is None:
        return None, {}
    return section, {name: "".join(lines[first:last]) for name, (first, last) in section["entries"].items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="patched DEF, the touched nets without wires")
    parser.add_argument("scratch", help="DEF of the scratch routing session")
    parser.add_argument("touched", help="file of touched net names, one a line")
    parser.add_argument("output", help="DEF to write")
    args = parser.parse_args()

    with open(args.touched) as file:
        touched = [plain(line.strip()) for line in file if line.strip()]
    if not touched:
        fail(f"{args.touched} names no net")
    print(f"splice: {len(touched)} touched nets")

    print(f"splice: reading {args.patched}")
    with open(args.patched) as file:
        patched = file.readlines()
    print(f"splice: reading {args.scratch}")
    with open(args.scratch) as file:
        scratch = file.readlines()

    patched_nets = read_section(patched, "NETS")
    scratch_nets = read_section(scratch, "NETS")
    scratch_special = read_section(scratch, "SPECIALNETS")
    if patched_nets is None or scratch_nets is None:
        fail("a DEF has no NETS section")

    # Take each touched net's entry from the scratch DEF
    replacements = {}
    needed_vias = set()
    for name in touched:
        if name not in patched_nets["entries"]:
            fail(f"touched net {name} is not in the patched DEF")
        if name not in scratch_nets["entries"]:
            fail(f"touched net {name} is missing in the scratch DEF")
        if scratch_special and name in scratch_special["entries"]:
            first, last = scratch_special["entries"][name]
            if WIRING.search("".join(scratch[first:last])):
                fail(f"touched net {name} has special wiring in the scratch DEF")
        first, last = patched_nets["entries"][name]
        old = "".join(patched[first:last])
        first, last = scratch_nets["entries"][name]
        new = "".join(scratch[first:last])
        if connections(old) != connections(new):
            fail(f"touched net {name} connects other pins in the scratch DEF than in the patched DEF")
        if WIRING.search(new) is None:
            if len(connections(new)) > 1:
                fail(f"touched net {name} is unrouted in the scratch DEF")
            print(f"splice: {name} has fewer than two pins and no wiring, taken as it is")
        if WIRING.search(old):
            print(f"splice: {name} had wiring in the patched DEF, now replaced")
        needed_vias |= vias_used(new)
        replacements[patched_nets["entries"][name][0]] = (patched_nets["entries"][name][1], new)

    # Carry over any via that the new wiring uses and only the scratch DEF defines
    patched_via_section, patched_vias = via_definitions(patched)
    _, scratch_vias = via_definitions(scratch)
    added_vias = []
    for name in sorted(needed_vias):
        if name in scratch_vias:
            if name in patched_vias:
                if patched_vias[name] != scratch_vias[name]:
                    fail(f"via {name} is defined differently in the two DEFs")
            else:
                added_vias.append(scratch_vias[name])
    if added_vias and patched_via_section is None:
        fail(f"the new wiring uses {len(added_vias)} vias that the patched DEF has no VIAS section for")

    # Write the patched DEF with the new entries
    with open(args.output, "w") as out:
        index = 0
        while index < len(patched):
            if patched_via_section and added_vias and index == patched_via_section["start"]:
                count = len(patched_vias) + len(added_vias)
                out.write(f"VIAS {count} ;\n")
                index += 1
                continue
            if patched_via_section and added_vias and index == patched_via_section["end"]:
                out.writelines(added_vias)
            if index in replacements:
                last, text = replacements[index]
                out.write(text)
                index = last
                continue
            out.write(patched[index])
            index += 1
    print(f"splice: {len(replacements)} touched nets taken from the scratch DEF, "
          f"{len(patched_nets['entries']) - len(replacements)} nets kept as they were, "
          f"{len(added_vias)} vias added")
    print(f"splice: wrote {args.output}")


if __name__ == "__main__":
    main()
