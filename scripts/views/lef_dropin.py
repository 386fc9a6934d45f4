#!/usr/bin/env python3
# LEF abstract drop-in comparison

import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

USAGE = "usage: lef_dropin.py [--macro NAME] REFERENCE_LEF LEF"
OUTLINE = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY")
LIMIT = 20


def fail(message):
    print(f"views: FAIL, {message}")
    sys.exit(1)


class Tokens:
    def __init__(self, path):
        try:
            with open(path, encoding="ascii") as file:
                text = file.read()
        except (OSError, UnicodeDecodeError) as error:
            fail(f"cannot read {path}: {error}")
        self.path = path
        self.words = []
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0].replace(";", " ; ")
            for column, word in enumerate(line.split()):
                self.words.append((word, number, column == 0))
        self.index = 0

    def at_end(self):
        return self.index >= len(self.words)

    def line(self):
        return self.words[min(self.index, len(self.words) - 1)][1] if self.words else 0

    def next(self):
        if self.at_end():
            fail(f"{self.path} ends inside a statement")
        word = self.words[self.index][0]
        self.index += 1
        return word

    def peek(self):
        return None if self.at_end() else self.words[self.index][0]

    def statement(self):
        # Read the rest of a statement up to its semicolon
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)


def number(word, tokens, where):
    try:
        value = Decimal(word)
    except InvalidOperation:
        fail(f"cannot parse '{word}' as a number {where} at line {tokens.line()} of {tokens.path}")
    if not value.is_finite():
        fail(f"cannot parse '{word}' as a number {where} at line {tokens.line()} of {tokens.path}")
    return format(value.normalize(), "f")


def plain(word):
    try:
        value = Decimal(word)
    except InvalidOperation:
        return word
    return format(value.normalize(), "f") if value.is_finite() else word


def read_shape(kind, words, tokens, where):
    mask = []
    if words[:1] == ["MASK"] and len(words) > 1:
        mask = ["MASK", words[1]]
        words = words[2:]
    if words[:1] == ["ITERATE"]:
        return None
    if kind == "RECT" and len(words) != 4:
        return None
    if kind == "POLYGON" and (len(words) < 6 or len(words) % 2):
        return None
    return " ".join([kind] + mask + [number(word, tokens, where) for word in words])


def read_port(tokens, pin):
    where = f"in pin {pin}"
    port_class = "NONE"
    layer = None
    shapes = []
    while True:
        line = tokens.line()
        word = tokens.next()
        if word == "END":
            break
        words = tokens.statement()
        if word == "CLASS" and len(words) == 1:
            port_class = words[0]
        elif word == "LAYER" and words:
            layer = " ".join(words)
        elif word in ("RECT", "POLYGON") and layer is not None:
            shape = read_shape(word, words, tokens, where)
            if shape is None:
                fail(f"cannot parse '{' '.join([word] + words)}' {where} at line {line} of {tokens.path}")
            shapes.append(f"{layer} {shape}")
        else:
            fail(f"cannot parse '{' '.join([word] + words)}' {where} at line {line} of {tokens.path}")
    if not shapes:
        fail(f"a port of pin {pin} has no shape, at line {tokens.line()} of {tokens.path}")
    prefix = "" if port_class == "NONE" else f"CLASS {port_class} "
    return prefix + ", ".join(sorted(shapes))


def read_pin(tokens, name):
    pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": Counter(), "antenna": 0}
    while True:
        line = tokens.line()
        word = tokens.next()
        if word == "END":
            end = tokens.next()
            if end != name:
                fail(f"pin {name} ends as '{end}' at line {line} of {tokens.path}")
            break
        if word == "PORT":
            pin["ports"][read_port(tokens, name)] += 1
            continue
        words = tokens.statement()
        if word in ("DIRECTION", "USE", "SHAPE") and pin[word] is None and words:
            pin[word] = " ".join(words)
        elif word.startswith("ANTENNA"):
            pin["antenna"] += 1
        else:
            fail(f"cannot parse '{' '.join([word] + words)}' in pin {name} at line {line} of {tokens.path}")
    if not pin["ports"]:
        fail(f"pin {name} has no port in {tokens.path}")
    return pin


def skip_obstructions(tokens):
    while True:
        if tokens.next() == "END":
            return
        tokens.statement()


def read_macro(tokens, name):
    macro = {"outline": {key: Counter() for key in OUTLINE}, "other": Counter(), "pins": {}}
    while True:
        line = tokens.line()
        word = tokens.next()
        if word == "END":
            end = tokens.next()
            if end != name:
                fail(f"macro {name} ends as '{end}' at line {line} of {tokens.path}")
            return macro
        if word == "PIN":
            pin = tokens.next()
            if pin in macro["pins"]:
                fail(f"pin {pin} is given twice, again at line {line} of {tokens.path}")
            macro["pins"][pin] = read_pin(tokens, pin)
        elif word == "OBS":
            skip_obstructions(tokens)
        else:
            words = tokens.statement()
            words = [plain(value) for value in words]
            if word in OUTLINE:
                macro["outline"][word][" ".join(words)] += 1
            else:
                macro["other"][" ".join([word] + words)] += 1


def read_lef(path, name):
    print(f"views: reading {path}")
    tokens = Tokens(path)
    macros = []
    while not tokens.at_end():
        word, line, first = tokens.words[tokens.index]
        tokens.index += 1
        if word == "MACRO" and first and not tokens.at_end():
            macros.append(tokens.next())
            if name is None or macros[-1] == name:
                macro = read_macro(tokens, macros[-1])
                macro["name"] = macros[-1]
                break
    else:
        if name is None and not macros:
            fail(f"no MACRO in {path}")
        fail(f"no MACRO {name} in {path}")
    if not macro["pins"]:
        fail(f"macro {macro['name']} has no pins in {path}")
    size = " ".join(macro["outline"]["SIZE"]).replace(" BY ", " by ") or "no size"
    supplies = sum(1 for pin in macro["pins"].values() if pin["USE"] in ("POWER", "GROUND"))
    shapes = sum(port.count(",") + 1 for pin in macro["pins"].values() for port in pin["ports"].elements())
    print(f"views: macro {macro['name']}, {size} um, {len(macro['pins'])} pins ({supplies} supply), "
          f"{shapes} port shapes")
    return macro


def describe(counter):
    return " | ".join(sorted(counter.elements())) or "(none)"


def compare(reference, candidate):
    differences = []

    # Outline and other macro statements
    for key in OUTLINE:
        if reference["outline"][key] != candidate["outline"][key]:
            differences.append(f"{key}: reference '{describe(reference['outline'][key])}', "
                               f"LEF '{describe(candidate['outline'][key])}'")
    for statement in sorted((reference["other"] - candidate["other"]).elements()):
        differences.append(f"statement '{statement}' is only in the reference")
    for statement in sorted((candidate["other"] - reference["other"]).elements()):
        differences.append(f"statement '{statement}' is only in the LEF")

    # Pins by name
    for name in sorted(set(reference["pins"]) - set(candidate["pins"])):
        differences.append(f"pin {name} is missing from the LEF")
    for name in sorted(set(candidate["pins"]) - set(reference["pins"])):
        differences.append(f"pin {name} is not in the reference")
    for name in sorted(set(reference["pins"]) & set(candidate["pins"])):
        old = reference["pins"][name]
        new = candidate["pins"][name]
        for key in ("DIRECTION", "USE", "SHAPE"):
            if old[key] != new[key]:
                differences.append(f"pin {name} {key}: reference {old[key] or '(none)'}, LEF {new[key] or '(none)'}")
        removed = sorted((old["ports"] - new["ports"]).elements())
        added = sorted((new["ports"] - old["ports"]).elements())
        if len(removed) == 1 and len(added) == 1:
            differences.append(f"pin {name} port: reference '{removed[0]}', LEF '{added[0]}'")
            continue
        for port in removed:
            differences.append(f"pin {name} port '{port}' is missing from the LEF")
        for port in added:
            differences.append(f"pin {name} port '{port}' is not in the reference")
    return differences


def main(arguments):
    name = None
    if arguments[:1] == ["--macro"]:
        if len(arguments) < 2:
            fail(USAGE)
        name = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 2:
        fail(USAGE)
    reference = read_lef(arguments[0], name)
    candidate = read_lef(arguments[1], reference["name"])

    # Antenna figures follow the gates behind each pin, so a new layout may change them
    antenna = sum(pin["antenna"] for pin in candidate["pins"].values())
    if antenna:
        print(f"views: {antenna} antenna statements of the LEF are not compared")
    print(f"views: comparing the outline and {len(reference['pins'])} pins, obstructions not compared")

    differences = compare(reference, candidate)
    for line in differences[:LIMIT]:
        print(f"views: {line}")
    if len(differences) > LIMIT:
        print(f"views: and {len(differences) - LIMIT} more differences")
    if differences:
        fail(f"{len(differences)} {'difference' if len(differences) == 1 else 'differences'} "
             f"from release 1.0's outline and pins")
    print(f"views: PASS, outline and {len(reference['pins'])} pins equal release 1.0's")


if __name__ == "__main__":
    main(sys.argv[1:])
