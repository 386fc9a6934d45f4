#!/usr/bin/env python3
"""Nets whose wiring or connections differ between two DEFs"""

import argparse
import re
import sys
from collections import Counter

SECTIONS = ("SPECIALNETS", "NETS")
WIRING_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
SPECIAL_WIRING_KEYS = {"SHAPE", "STYLE", "MASK", "RECT", "POLYGON", "VIA"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TOKEN = re.compile(r"\(|\)|[^\s()]+")


class DefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_sections(path):
    """Return, for each nets section, the text of every entry by net name."""
    sections = {}
    with open(path) as file:
        lines = iter(enumerate(file, 1))
        for number, line in lines:
            words = line.split()
            if not words or words[0] not in SECTIONS:
                continue
            section, declared = words[0], int(words[1])
            entries = {}
            for number, line in lines:
                if line.startswith(f"END {section}"):
                    break
                match = re.match(r"\s*-\s+(\S+)", line)
                if not match:
                    raise DefError(f"{path}:{number}: not the start of a net in {section}")
                text = [line]
                while not line.rstrip().endswith(";"):
                    number, line = next(lines)
                    text.append(line)
                name = plain(match.group(1))
                if name in entries:
                    raise DefError(f"{path}:{number}: net {name} twice in {section}")
                entries[name] = "".join(text)
            else:
                raise DefError(f"{path}: {section} has no end")
            if len(entries) != declared:
                raise DefError(f"{path}: {section} declares {declared} nets and holds {len(entries)}")
            sections[section] = entries
    if "NETS" not in sections:
        raise DefError(f"{path}: no NETS section")
    return sections


def point(tokens, index, previous):
    """Read ( x y [ext] ) at index; '*' repeats the previous coordinate."""
    if tokens[index] != "(":
        raise DefError(f"expected a point at '{' '.join(tokens[index:index + 4])}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"bad point '{' '.join(tokens[index:end + 1])}'")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = values[2] if len(values) == 3 else None
    return (x, y), extension, end + 1


def parse_net(text, special):
    """Return the connections, other attributes and wiring shapes of one net entry."""
    tokens = TOKEN.findall(text.rstrip().rstrip(";"))
    if tokens[:1] != ["-"]:
        raise DefError(f"entry does not start with '-': {text[:60]}")
    index = 2
    pins = Counter()
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] == "MUSTJOIN":
            index += 1
            continue
        if tokens[index] != "(":
            raise DefError(f"bad connection at '{' '.join(tokens[index:index + 4])}'")
        end = tokens.index(")", index)
        pins[tuple(word for word in tokens[index + 1:end] if word not in ("+", "SYNTHESIZED"))] += 1
        index = end + 1

    attributes = []
    shapes = Counter()
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"expected '+' at '{' '.join(tokens[index:index + 4])}'")
        key = tokens[index + 1]
        if key in WIRING_KEYS:
            index = parse_wiring(tokens, index + 1, special, shapes)
        else:
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            attributes.append(tuple(tokens[index + 1:end]))
            index = end
    return pins, sorted(attributes), shapes


def parse_wiring(tokens, index, special, shapes):
    """Add every segment, via and patch of one wiring statement to shapes."""
    status = tokens[index]
    index += 1
    if status == "SHIELD":
        status = f"SHIELD {tokens[index]}"
        index += 1
    layer = width = current = extension = last_via = None
    modifiers = {}

    def start_path(at):
        nonlocal layer, width, current, extension, modifiers
        layer = tokens[at]
        at += 1
        width = None
        if special and at < len(tokens) and re.fullmatch(r"-?\d+", tokens[at]):
            width = int(tokens[at])
            at += 1
        current, extension, modifiers = None, None, {}
        return at

    if index < len(tokens) and tokens[index] != "+":
        index = start_path(index)
    while index < len(tokens):
        word = tokens[index]
        if word == "+":
            key = tokens[index + 1]
            if key not in SPECIAL_WIRING_KEYS:
                return index
            if key in ("SHAPE", "STYLE", "MASK"):
                modifiers[key] = tokens[index + 2]
                index += 3
            elif key == "RECT":
                rect_layer = tokens[index + 2]
                corner, _, index = point(tokens, index + 3, (0, 0))
                other, _, index = point(tokens, index, corner)
                shapes[(status, "rect", rect_layer, corner, other, tuple(sorted(modifiers.items())))] += 1
            elif key == "POLYGON":
                polygon_layer = tokens[index + 2]
                index += 3
                corners = []
                previous = (0, 0)
                while index < len(tokens) and tokens[index] == "(":
                    previous, _, index = point(tokens, index, previous)
                    corners.append(previous)
                shapes[(status, "polygon", polygon_layer, tuple(corners), tuple(sorted(modifiers.items())))] += 1
            else:
                via, index = tokens[index + 2], index + 3
                orient = None
                if index < len(tokens) and tokens[index] in ORIENTS:
                    orient, index = tokens[index], index + 1
                previous = (0, 0)
                while index < len(tokens) and tokens[index] == "(":
                    previous, _, index = point(tokens, index, previous)
                    shapes[(status, "via", via, orient, previous, tuple(sorted(modifiers.items())))] += 1
        elif word == "NEW":
            index = start_path(index + 1)
        elif word == "(":
            location, point_extension, index = point(tokens, index, current or (0, 0))
            if current is not None:
                ends = tuple(sorted([(current, extension), (location, point_extension)], key=str))
                shapes[(status, "segment", layer, width, tuple(sorted(modifiers.items())), ends)] += 1
            current, extension = location, point_extension
        elif word == "RECT":
            end = tokens.index(")", index)
            offsets = tuple(int(value) for value in tokens[index + 2:end])
            if len(offsets) != 4 or current is None:
                raise DefError(f"bad patch at '{' '.join(tokens[index - 4:end + 1])}'")
            index = end + 1
            shapes[(status, "patch", layer, current, offsets, tuple(sorted(modifiers.items())))] += 1
        elif word == "VIRTUAL":
            current, extension, index = point(tokens, index + 1, current or (0, 0))
        elif word == "TAPER":
            modifiers["TAPER"] = ""
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            modifiers[word] = tokens[index + 1]
            index += 2
        elif word == "DO":
            # A via array, DO n BY m STEP dx dy, belongs to the via before it
            if last_via is None or tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                raise DefError(f"bad via array at '{' '.join(tokens[index:index + 7])}'")
            shapes[last_via] -= 1
            shapes[last_via + (tuple(tokens[index:index + 7]),)] += 1
            index += 7
        else:
            if current is None:
                raise DefError(f"via {word} without a point")
            orient = None
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTS:
                orient, index = tokens[index], index + 1
            last_via = (status, "via", word, orient, current, tuple(sorted(modifiers.items())))
            shapes[last_via] += 1
            # Later points of the path lie on the via's other layer
            layer = f"{layer}>{word}"
            modifiers = {}
    return index


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF at the start")
    parser.add_argument("after", help="DEF to compare with it")
    parser.add_argument("--allowed", help="file of nets that may differ, one a line")
    args = parser.parse_args()

    allowed = None
    if args.allowed:
        with open(args.allowed) as file:
            allowed = {plain(line.strip()) for line in file if line.strip()}
        print(f"wiring_diff: {len(allowed)} nets may differ")

    try:
        print(f"wiring_diff: reading {args.before}")
        before = read_sections(args.before)
        print(f"wiring_diff: reading {args.after}")
        after = read_sections(args.after)
        differences, identical, rewritten, compared, removed, added = compare(before, after)
    except (DefError, ValueError, IndexError, StopIteration) as error:
        print(f"wiring_diff: FAIL: could not read the DEFs: {error}")
        return 2

    refused = 0
    for name in sorted(differences):
        kinds, clock = differences[name]
        verdict = ""
        if allowed is not None:
            verdict = "allowed" if name in allowed else "NOT ALLOWED"
            refused += name not in allowed
        print(f"wiring_diff: {name}{' (clock)' if clock else ''}: {', '.join(kinds)} {verdict}".rstrip())
    print(f"wiring_diff: {compared} nets compared, {identical} with the same text, "
          f"{rewritten} written differently with the same shapes")
    print(f"wiring_diff: {len(differences)} nets differ")
    for label, counts in (("removed", removed), ("added", added)):
        if counts:
            listed = " ".join(f"{layer} {count}" for layer, count in sorted(counts.items()))
            print(f"wiring_diff: shapes {label} by layer or via: {listed}")
    if allowed is not None:
        missing = sorted(allowed - set(differences))
        if missing:
            print(f"wiring_diff: {len(missing)} allowed nets are unchanged: {' '.join(missing[:10])}")
        if refused:
            print(f"wiring_diff: FAIL: {refused} nets outside the allowed list differ")
            return 1
        print("wiring_diff: PASS: only allowed nets differ")
    return 0


def shape_layer(shape):
    """Layer of a segment or patch, or the name of a via."""
    return shape[2]


def compare(before, after):
    differences = {}
    removed, added = Counter(), Counter()
    identical = rewritten = 0
    names = set()
    for section in SECTIONS:
        names |= set(before.get(section, {})) | set(after.get(section, {}))
    for name in names:
        kinds = []
        clock = False
        for section in SECTIONS:
            old = before.get(section, {}).get(name)
            new = after.get(section, {}).get(name)
            for text in (old, new):
                if text and re.search(r"\+\s*USE\s+CLOCK\b", text):
                    clock = True
            if old == new:
                if old is not None:
                    identical += 1
                continue
            if old is None or new is None:
                kinds.append(f"{'added to' if old is None else 'removed from'} {section}")
                continue
            special = section == "SPECIALNETS"
            old_pins, old_attributes, old_shapes = parse_net(old, special)
            new_pins, new_attributes, new_shapes = parse_net(new, special)
            if old_pins != new_pins:
                kinds.append(f"connections in {section} (-{sum((old_pins - new_pins).values())} "
                             f"+{sum((new_pins - old_pins).values())})")
            if old_attributes != new_attributes:
                kinds.append(f"attributes in {section}")
            old_shapes, new_shapes = +old_shapes, +new_shapes
            for shape, count in (old_shapes - new_shapes).items():
                removed[shape_layer(shape)] += count
            for shape, count in (new_shapes - old_shapes).items():
                added[shape_layer(shape)] += count
            if old_shapes != new_shapes:
                kinds.append(f"wiring in {section} (-{sum((old_shapes - new_shapes).values())} "
                             f"+{sum((new_shapes - old_shapes).values())} shapes)")
            if old_pins == new_pins and old_attributes == new_attributes and old_shapes == new_shapes:
                rewritten += 1
        if kinds:
            differences[name] = (kinds, clock)
    return differences, identical, rewritten, len(names), removed, added


if __name__ == "__main__":
    sys.exit(main())
