#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

SUPPLY_USES = ("POWER", "GROUND")
SUPPLY_PINS = ("VDD", "VSS")
PAD_LAYER = "M7"
SHOWN = 3

# library blocks skipped to their END
NAMED_BLOCKS = ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE")
PLAIN_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING")


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.ports = []

    def shapes(self, layer=None):
        return Counter(shape for port in self.ports for shape in port if layer is None or shape[0] == layer)

    def geometry(self, layer=None):
        ports = [tuple(sorted(shape for shape in port if layer is None or shape[0] == layer)) for port in self.ports]
        return sorted(port for port in ports if port)


class Macro:
    def __init__(self, name):
        self.name = name
        self.fields = {}
        self.pins = []


def tokens(path):
    with open(path) as source:
        for number, line in enumerate(source, 1):
            for token in re.findall(r'"[^"]*"|#.*|;|[^\s;#"]+', line):
                if token.startswith("#"):
                    break
                yield token, number


class Reader:
    def __init__(self, path):
        self.stream = list(tokens(path))
        self.index = 0

    def line(self):
        if self.index < len(self.stream):
            return self.stream[self.index][1]
        return self.stream[-1][1] if self.stream else 0

    def fail(self, message):
        raise LefError(f"line {self.line()}: {message}")

    def next(self):
        if self.index >= len(self.stream):
            self.fail("file ends inside a statement or block")
        token = self.stream[self.index][0]
        self.index += 1
        return token

    def peek(self):
        return self.stream[self.index][0] if self.index < len(self.stream) else None

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def number(self, text):
        try:
            value = Decimal(text)
        except InvalidOperation:
            self.fail(f"{text} is not a number")
        if not value.is_finite():
            self.fail(f"{text} is not a number")
        return value

    def skip_to_end(self, name=None):
        while True:
            token = self.next()
            if token == "END" and (name is None or self.peek() == name):
                if name is not None:
                    self.next()
                return

    def library(self):
        macros = []
        while self.peek() is not None:
            keyword = self.next()
            if keyword == "MACRO":
                macros.append(self.macro(self.next()))
            elif keyword == "END" and self.peek() == "LIBRARY":
                self.next()
                break
            elif keyword in NAMED_BLOCKS and self.peek() not in (None, ";"):
                self.skip_to_end(self.next())
            elif keyword in PLAIN_BLOCKS:
                self.skip_to_end(keyword)
            elif keyword == "END":
                self.fail(f"END {self.peek()} closes nothing")
            else:
                self.statement()
        if not macros:
            raise LefError("no MACRO")
        return macros

    def macro(self, name):
        macro = Macro(name)
        names = set()
        while True:
            start = self.line()
            keyword = self.next()
            if keyword == "END":
                if self.next() != name:
                    self.fail(f"END does not close MACRO {name}")
                return macro
            if keyword == "PIN":
                pin = self.pin(self.next())
                if pin.name in names:
                    raise LefError(f"line {start}: PIN {pin.name} is listed twice")
                names.add(pin.name)
                macro.pins.append(pin)
            elif keyword in ("OBS", "DENSITY"):
                self.skip_to_end()
            elif keyword == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    self.fail("SIZE is not of the form X BY Y")
                macro.fields["SIZE"] = (self.number(words[0]), self.number(words[2]))
            elif keyword == "ORIGIN":
                words = self.statement()
                if len(words) != 2:
                    self.fail("ORIGIN is not of the form X Y")
                macro.fields["ORIGIN"] = tuple(self.number(word) for word in words)
            elif keyword == "CLASS":
                macro.fields["CLASS"] = tuple(self.statement())
            elif keyword == "SYMMETRY":
                macro.fields["SYMMETRY"] = tuple(sorted(self.statement()))
            else:
                self.statement()

    def pin(self, name):
        pin = Pin(name)
        while True:
            keyword = self.next()
            if keyword == "END":
                if self.next() != name:
                    self.fail(f"END does not close PIN {name}")
                return pin
            if keyword == "PORT":
                pin.ports.append(self.port(name))
            elif keyword == "DIRECTION":
                pin.direction = " ".join(self.statement())
            elif keyword == "USE":
                pin.use = " ".join(self.statement())
            else:
                self.statement()

    def port(self, pin):
        shapes = []
        layer = None
        width = None
        while True:
            keyword = self.next()
            if keyword == "END":
                return shapes
            if keyword in ("CLASS", "PROPERTY"):
                self.statement()
                continue
            words = self.statement()
            if keyword == "LAYER":
                if not words:
                    self.fail(f"LAYER of PIN {pin} has no name")
                layer = " ".join(words)
                width = None
                continue
            if keyword == "WIDTH":
                if len(words) != 1:
                    self.fail(f"WIDTH in PIN {pin} does not have one value")
                width = self.number(words[0])
                continue
            if keyword not in ("RECT", "POLYGON", "PATH", "VIA"):
                self.fail(f"{keyword} in a PORT of PIN {pin} is not read")
            if "ITERATE" in words:
                self.fail(f"{keyword} ITERATE in PIN {pin} is not read")
            mask = ""
            if words[:1] == ["MASK"] and len(words) > 1:
                mask = f"MASK {words[1]}"
                words = words[2:]
            if keyword == "VIA":
                if len(words) != 3:
                    self.fail(f"VIA in PIN {pin} is not of the form X Y NAME")
                shapes.append((words[2], keyword, mask, self.number(words[0]), self.number(words[1])))
                continue
            if layer is None:
                self.fail(f"{keyword} in PIN {pin} comes before any LAYER")
            values = [self.number(word) for word in words]
            if keyword == "RECT":
                if len(values) != 4:
                    self.fail(f"RECT in PIN {pin} does not have four values")
                x1, y1, x2, y2 = values
                values = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
            elif len(values) % 2 or len(values) < (4 if keyword == "PATH" else 6):
                self.fail(f"{keyword} in PIN {pin} has too few points")
            if keyword == "PATH":
                if width is None:
                    self.fail(f"PATH in PIN {pin} has no WIDTH")
                values.insert(0, width)
            shapes.append((layer, keyword, mask, *values))


def read(path, name):
    try:
        macros = Reader(path).library()
    except OSError as error:
        return None, f"not read: {error.strerror}"
    except (LefError, UnicodeDecodeError) as error:
        return None, f"not parsed: {error}"
    if name is not None:
        macros = [macro for macro in macros if macro.name == name]
    if len(macros) != 1:
        listed = "none" if not macros else " ".join(macro.name for macro in macros)
        return None, f"holds {len(macros)} macros{' of ' + name if name else ''} ({listed}), not one"
    return macros[0], None


def text(shape):
    return " ".join(format(item.normalize(), "f") if isinstance(item, Decimal) else item for item in shape if item != "")


def field_text(field, value):
    if value is None:
        return "none"
    if field == "SIZE":
        return f"{text(value[:1])} BY {text(value[1:])}"
    return text(value)


def first(items):
    shown = ", ".join(items[:SHOWN])
    return shown + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def shape_difference(name, ours, theirs):
    added = sorted((ours - theirs).elements())
    removed = sorted((theirs - ours).elements())
    if added and removed:
        return f"{name} {text(added[0])} where the reference has {text(removed[0])}"
    if added:
        return f"{name} {text(added[0])} not in the reference"
    if removed:
        return f"{name} has no {text(removed[0])}"
    return f"{name} groups its shapes into other ports"


class Check:
    def __init__(self):
        self.failures = 0

    def rule(self, name, differences, summary):
        if differences:
            print(f"FAIL  {name}: {summary}, first {first(differences)}")
        else:
            print(f"pass  {name}: {summary}")
        self.failures += bool(differences)

    def fail(self, name, message):
        print(f"FAIL  {name}: {message}")
        self.failures += 1


def outline_rule(check, abstract, reference):
    fields = ("SIZE", "CLASS", "ORIGIN", "SYMMETRY")
    differences = ["the reference has no SIZE"] if "SIZE" not in reference.fields else []
    if abstract.name != reference.name:
        differences.append(f"MACRO {abstract.name} against {reference.name}")
    for field in fields:
        ours = abstract.fields.get(field)
        theirs = reference.fields.get(field)
        if ours != theirs:
            differences.append(f"{field} {field_text(field, ours)} against {field_text(field, theirs)}")
    summary = ", ".join(f"{field} {field_text(field, reference.fields[field])}" for field in fields
                        if field in reference.fields)
    check.rule(f"macro {reference.name}", differences, summary or "no fields")


def signal_rules(check, abstract, reference):
    ours = [pin for pin in abstract.pins if pin.use not in SUPPLY_USES]
    theirs = [pin for pin in reference.pins if pin.use not in SUPPLY_USES]
    our_pins = {pin.name: pin for pin in ours}
    their_pins = {pin.name: pin for pin in theirs}

    # names
    empty = [f"the {owner} has none" for owner, pins in (("reference", theirs), ("abstract", ours)) if not pins]
    absent = [pin.name for pin in theirs if pin.name not in our_pins]
    extra = [pin.name for pin in ours if pin.name not in their_pins]
    check.rule("signal pin names", empty + [f"{name} missing" for name in absent] + [f"{name} extra" for name in extra],
               f"{len(ours)} in the abstract, {len(theirs)} in the reference, {len(absent)} missing, {len(extra)} extra")
    common = [pin.name for pin in theirs if pin.name in our_pins]
    if not common:
        check.fail("signal pins", "no pin in common to compare")
        return

    # directions and uses
    differences = []
    for name in common:
        pair = [(pin.direction or "none", pin.use) for pin in (our_pins[name], their_pins[name])]
        if pair[0] != pair[1]:
            differences.append(f"{name} {' '.join(pair[0])} against {' '.join(pair[1])}")
    check.rule("signal pin directions", differences, f"{len(differences)} of {len(common)} pins differ")

    # layers, shapes and positions
    differences = []
    for name in common:
        if not their_pins[name].shapes():
            differences.append(f"{name} has no shapes in the reference")
        elif our_pins[name].geometry() != their_pins[name].geometry():
            differences.append(shape_difference(name, our_pins[name].shapes(), their_pins[name].shapes()))
    layers = Counter(shape[0] for name in common for shape in their_pins[name].shapes().elements())
    count = sum(sum(our_pins[name].shapes().values()) for name in common)
    check.rule("signal pin shapes", differences,
               f"{len(differences)} of {len(common)} pins differ, {sum(layers.values())} shapes ("
               + ", ".join(f"{layer} {number}" for layer, number in sorted(layers.items()))
               + f") in the reference, {count} in the abstract")

    # order as listed
    our_order = [pin.name for pin in ours if pin.name in their_pins]
    differences = [f"position {position} {name} where the reference has {other}"
                   for position, (name, other) in enumerate(zip(our_order, common)) if name != other]
    check.rule("signal pin order", differences, f"{len(differences)} of {len(common)} positions differ")


def supply_rule(check, abstract, reference):
    differences = []
    summary = []
    for name in SUPPLY_PINS:
        pins = [next((pin for pin in macro.pins if pin.name == name), None) for macro in (abstract, reference)]
        for owner, pin in zip(("abstract", "reference"), pins):
            if pin is None:
                differences.append(f"the {owner} has no {name}")
            elif pin.use not in SUPPLY_USES:
                differences.append(f"{name} of the {owner} is USE {pin.use}")
            elif not pin.shapes(PAD_LAYER):
                differences.append(f"{name} of the {owner} has no {PAD_LAYER} shapes")
        if None in pins:
            continue
        pads = pins[1].geometry(PAD_LAYER)
        summary.append(f"{name} {len(pads)} pads of {sum(len(pad) for pad in pads)} shapes")
        if pins[0].geometry(PAD_LAYER) != pads:
            differences.append(shape_difference(name, pins[0].shapes(PAD_LAYER), pins[1].shapes(PAD_LAYER)))
    check.rule(f"supply pads on {PAD_LAYER}", differences, ", ".join(summary) or "none")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--macro", help="macro to compare where a file holds more than one")
    args = parser.parse_args()

    check = Check()
    reference, error = read(args.reference, args.macro)
    if error:
        check.fail("reference", f"{args.reference} {error}")
    abstract, error = read(args.abstract, args.macro)
    if error:
        check.fail("abstract", f"{args.abstract} {error}")
    if check.failures:
        sys.exit(1)

    # OBS and supply shapes below the pads are left out, because the derivative may differ there
    outline_rule(check, abstract, reference)
    signal_rules(check, abstract, reference)
    supply_rule(check, abstract, reference)
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
