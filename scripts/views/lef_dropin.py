#!/usr/bin/env python3
# LEF abstract drop-in comparison

import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

USAGE = "usage: lef_dropin.py [--macro NAME] CONTRACT LEF [LEF ...]"
OUTLINE = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY")
SUPPLY = ("POWER", "GROUND")
LIMIT = 20
TAG = "views"


def fail(message):
    print(f"{TAG}: FAIL, {message}")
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

    def statement(self):
        # Read the rest of a statement up to its semicolon
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)


def number(word, path, line, where):
    try:
        value = Decimal(word)
    except InvalidOperation:
        value = None
    if value is None or not value.is_finite():
        fail(f"cannot parse '{word}' as a number {where} at line {line} of {path}")
    return format(value.normalize(), "f")


def plain(word):
    try:
        value = Decimal(word)
    except InvalidOperation:
        return word
    return format(value.normalize(), "f") if value.is_finite() else word


def read_shape(kind, words, tokens, line, where):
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
    return " ".join([kind] + mask + [number(word, tokens.path, line, where) for word in words])


def port_key(port_class, shapes):
    prefix = "" if port_class == "NONE" else f"CLASS {port_class} "
    return prefix + ", ".join(f"{layer} {shape}" for layer, shape in sorted(shapes))


def new_pin():
    return {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": Counter(), "shapes": [], "antenna": 0}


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
            shape = read_shape(word, words, tokens, line, where)
            if shape is None:
                fail(f"cannot parse '{' '.join([word] + words)}' {where} at line {line} of {tokens.path}")
            shapes.append((layer, shape))
        else:
            fail(f"cannot parse '{' '.join([word] + words)}' {where} at line {line} of {tokens.path}")
    if not shapes:
        fail(f"a port of pin {pin} has no shape, at line {tokens.line()} of {tokens.path}")
    return port_class, sorted(shapes)


def read_pin(tokens, name):
    pin = new_pin()
    while True:
        line = tokens.line()
        word = tokens.next()
        if word == "END":
            end = tokens.next()
            if end != name:
                fail(f"pin {name} ends as '{end}' at line {line} of {tokens.path}")
            break
        if word == "PORT":
            port_class, shapes = read_port(tokens, name)
            pin["ports"][port_key(port_class, shapes)] += 1
            pin["shapes"].append((port_class, shapes))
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


def new_macro(name):
    return {"name": name, "outline": {key: Counter() for key in OUTLINE}, "other": Counter(), "pins": {}}


def read_macro(tokens, name):
    macro = new_macro(name)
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


def summary(macro, path):
    size = " ".join(macro["outline"]["SIZE"]).replace(" BY ", " by ") or "no size"
    supplies = sum(1 for pin in macro["pins"].values() if pin["USE"] in SUPPLY)
    shapes = sum(port.count(",") + 1 for pin in macro["pins"].values() for port in pin["ports"].elements())
    print(f"{TAG}: macro {macro['name']} in {path}, {size} um, {len(macro['pins'])} pins ({supplies} supply), "
          f"{shapes} port shapes")


def read_lef(path, name):
    print(f"{TAG}: reading {path}")
    tokens = Tokens(path)
    macros = []
    while not tokens.at_end():
        word, line, first = tokens.words[tokens.index]
        tokens.index += 1
        if word == "MACRO" and first and not tokens.at_end():
            macros.append(tokens.next())
            if name is None or macros[-1] == name:
                macro = read_macro(tokens, macros[-1])
                break
    else:
        if name is None and not macros:
            fail(f"no MACRO in {path}")
        fail(f"no MACRO {name} in {path}")
    if not macro["pins"]:
        fail(f"macro {macro['name']} has no pins in {path}")
    summary(macro, path)
    return macro


# Pin contract: the outline and every pin of the released abstract, one statement a line
#   macro NAME
#   outline CLASS|FOREIGN|ORIGIN|SIZE|SYMMETRY WORDS
#   statement WORDS                      any other macro statement
#   pin NAME DIRECTION USE [SHAPE]
#   port LAYER X1 Y1 X2 Y2 [LAYER X1 Y1 X2 Y2 ...]     one line a port, of the pin above
def read_contract(path, name):
    print(f"{TAG}: reading the contract {path}")
    try:
        with open(path, encoding="ascii") as file:
            lines = file.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    macro = None
    pin = None
    pin_name = None
    for index, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        where = f"at line {index} of {path}"
        if keyword == "macro" and len(words) == 2 and macro is None:
            macro = new_macro(words[1])
            continue
        if macro is None:
            fail(f"cannot parse '{line.strip()}' ahead of the macro line, {where}")
        if keyword == "outline" and len(words) > 2 and words[1] in OUTLINE:
            macro["outline"][words[1]][" ".join(plain(word) for word in words[2:])] += 1
        elif keyword == "statement" and len(words) > 1:
            macro["other"][" ".join(plain(word) for word in words[1:])] += 1
        elif keyword == "pin" and len(words) in (4, 5):
            if words[1] in macro["pins"]:
                fail(f"pin {words[1]} is given twice, again {where}")
            pin_name = words[1]
            pin = new_pin()
            pin["DIRECTION"], pin["USE"] = words[2], words[3]
            pin["SHAPE"] = words[4] if len(words) == 5 else None
            macro["pins"][pin_name] = pin
        elif keyword == "port" and pin is not None and len(words) > 1 and (len(words) - 1) % 5 == 0:
            shapes = []
            for start in range(1, len(words), 5):
                corners = [number(word, path, index, f"in pin {pin_name}") for word in words[start + 1:start + 5]]
                shapes.append((words[start], " ".join(["RECT"] + corners)))
            pin["ports"][port_key("NONE", shapes)] += 1
            pin["shapes"].append(("NONE", sorted(shapes)))
        else:
            fail(f"cannot parse '{line.strip()}' {where}")
    if macro is None:
        fail(f"no macro line in {path}")
    if name is not None and macro["name"] != name:
        fail(f"the contract {path} is for macro {macro['name']}, not {name}")
    if not macro["pins"]:
        fail(f"the contract {path} has no pins")
    for pin_name, entry in macro["pins"].items():
        if not entry["ports"]:
            fail(f"pin {pin_name} has no port in {path}")
    summary(macro, path)
    return macro


def describe(counter):
    return " | ".join(sorted(counter.elements())) or "(none)"


def compare(reference, candidate):
    differences = []

    # Outline and other macro statements
    for key in OUTLINE:
        if reference["outline"][key] != candidate["outline"][key]:
            differences.append(f"{key}: contract '{describe(reference['outline'][key])}', "
                               f"LEF '{describe(candidate['outline'][key])}'")
    for statement in sorted((reference["other"] - candidate["other"]).elements()):
        differences.append(f"statement '{statement}' is only in the contract")
    for statement in sorted((candidate["other"] - reference["other"]).elements()):
        differences.append(f"statement '{statement}' is only in the LEF")

    # Pins by name
    for name in sorted(set(reference["pins"]) - set(candidate["pins"])):
        differences.append(f"pin {name} is missing from the LEF")
    for name in sorted(set(candidate["pins"]) - set(reference["pins"])):
        differences.append(f"pin {name} is not in the contract")
    for name in sorted(set(reference["pins"]) & set(candidate["pins"])):
        old = reference["pins"][name]
        new = candidate["pins"][name]
        for key in ("DIRECTION", "USE", "SHAPE"):
            if old[key] != new[key]:
                differences.append(f"pin {name} {key}: contract {old[key] or '(none)'}, LEF {new[key] or '(none)'}")
        removed = sorted((old["ports"] - new["ports"]).elements())
        added = sorted((new["ports"] - old["ports"]).elements())
        if len(removed) == 1 and len(added) == 1:
            differences.append(f"pin {name} port: contract '{removed[0]}', LEF '{added[0]}'")
            continue
        for port in removed:
            differences.append(f"pin {name} port '{port}' is missing from the LEF")
        for port in added:
            differences.append(f"pin {name} port '{port}' is not in the contract")
    return differences


def check(contract, path):
    candidate = read_lef(path, contract["name"])

    # Antenna figures follow the gates behind each pin, so a new layout may change them
    antenna = sum(pin["antenna"] for pin in candidate["pins"].values())
    if antenna:
        print(f"{TAG}: {antenna} antenna statements of {path} are not compared")
    print(f"{TAG}: comparing {path} with the contract's outline and {len(contract['pins'])} pins, "
          f"obstructions not compared")

    differences = compare(contract, candidate)
    for line in differences[:LIMIT]:
        print(f"{TAG}: {line}")
    if len(differences) > LIMIT:
        print(f"{TAG}: and {len(differences) - LIMIT} more differences")
    if differences:
        print(f"{TAG}: {path}: {len(differences)} {'difference' if len(differences) == 1 else 'differences'} "
              f"from the contract")
        return False
    print(f"{TAG}: {path}: outline and {len(contract['pins'])} pins equal the contract's")
    return True


def main(arguments):
    name = None
    if arguments[:1] == ["--macro"]:
        if len(arguments) < 2:
            fail(USAGE)
        name = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 2:
        fail(USAGE)
    contract = read_contract(arguments[0], name)
    paths = arguments[1:]
    failed = [path for path in paths if not check(contract, path)]
    abstracts = "LEF abstract" if len(paths) == 1 else "LEF abstracts"
    if failed:
        fail(f"{len(failed)} of {len(paths)} {abstracts} {'differs' if len(failed) == 1 else 'differ'} "
             f"from the pin contract: {' '.join(failed)}")
    print(f"{TAG}: PASS, {'the' if len(paths) == 1 else len(paths)} {abstracts} "
          f"{'equals' if len(paths) == 1 else 'equal'} the pin contract on the outline and {len(contract['pins'])} pins")


if __name__ == "__main__":
    main(sys.argv[1:])
