#!/usr/bin/env python3
"""Compare the block's signal pins: two pin files, or a LEF abstract against a pin file."""

import argparse
import sys

EDGES = ("south", "west", "north", "east")
SHOWN = 10


class PinError(Exception):
    pass


def read_pin_file(path):
    """{name: (edge, layer, box)} and the die box from the '# die' comment, if any."""
    pins = {}
    die = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0].startswith("#"):
                if len(words) == 6 and words[1] == "die":
                    die = tuple(float(value) for value in words[2:])
                continue
            if len(words) != 7 or words[1] not in EDGES:
                raise PinError("%s:%d: expected 'name edge layer x_min y_min x_max y_max'" % (path, number))
            if words[0] in pins:
                raise PinError("%s:%d: pin %s is listed twice" % (path, number, words[0]))
            try:
                box = tuple(float(value) for value in words[3:])
            except ValueError:
                raise PinError("%s:%d: the box is not numeric" % (path, number))
            pins[words[0]] = (words[1], words[2], box)
    if not pins:
        raise PinError("%s lists no pin" % path)
    return pins, die


def lef_statements(path):
    """The LEF as a list of statements, each a list of words, split at ';' and at block keywords."""
    statements = []
    current = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            for word in line.replace(";", " ; ").split():
                if word == ";":
                    if current:
                        statements.append(current)
                    current = []
                else:
                    current.append(word)
            # PIN, PORT, OBS, END and MACRO lines carry no ';'
            if current and current[0] in ("MACRO", "PIN", "PORT", "OBS", "END"):
                statements.append(current)
                current = []
    if current:
        statements.append(current)
    return statements


def read_lef_pins(path, macro):
    """{name: (use, [(layer, box), ...])} of the macro's pins, and its size."""
    statements = lef_statements(path)
    macros = [words[1] for words in statements if words[0] == "MACRO" and len(words) > 1]
    if not macros:
        raise PinError("%s has no MACRO" % path)
    if macro is None:
        if len(macros) > 1:
            raise PinError("%s has %d macros (%s); name one with --macro" % (path, len(macros), " ".join(macros)))
        macro = macros[0]
    elif macro not in macros:
        raise PinError("%s has no MACRO %s" % (path, macro))

    pins = {}
    size = None
    inside = False
    pin = None
    in_port = False
    layer = None
    for words in statements:
        keyword = words[0]
        if not inside:
            inside = keyword == "MACRO" and words[1:2] == [macro]
            continue
        if keyword == "END" and words[1:2] == [macro] and pin is None:
            break
        if pin is None:
            if keyword == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                if pin in pins:
                    raise PinError("%s: pin %s is defined twice" % (path, pin))
                pins[pin] = ["SIGNAL", []]
            continue
        if keyword == "END" and words[1:2] == [pin]:
            pin = None
        elif keyword == "USE":
            pins[pin][0] = words[1]
        elif keyword == "PORT":
            in_port = True
            layer = None
        elif keyword == "END" and in_port:
            in_port = False
        elif in_port and keyword == "LAYER":
            layer = words[1]
        elif in_port and keyword == "RECT":
            values = [word for word in words[1:] if word != "MASK"]
            if words[1:2] == ["MASK"]:
                values = values[1:]
            if layer is None or len(values) != 4:
                raise PinError("%s: pin %s has a RECT without a layer or with %d values" % (path, pin, len(values)))
            box = tuple(float(value) for value in values)
            pins[pin][1].append((layer, (min(box[0], box[2]), min(box[1], box[3]),
                                         max(box[0], box[2]), max(box[1], box[3]))))
        elif in_port and keyword in ("POLYGON", "VIA", "PATH"):
            raise PinError("%s: pin %s has a %s shape; only RECT is compared" % (path, pin, keyword))
    else:
        raise PinError("%s: MACRO %s has no END" % (path, macro))
    return macro, pins, size


def box_differs(first, second, tolerance):
    return any(abs(a - b) > tolerance for a, b in zip(first, second))


def show(values):
    return " ".join("%.3f" % value for value in values)


def edge_of(box, die, tolerance):
    x_min, y_min, x_max, y_max = die
    if abs(box[0] - x_min) <= tolerance:
        return "west"
    if abs(box[2] - x_max) <= tolerance:
        return "east"
    if abs(box[1] - y_min) <= tolerance:
        return "south"
    if abs(box[3] - y_max) <= tolerance:
        return "north"
    return "inside"


def report(label, count, differences, text):
    if differences:
        print("%s FAIL: %d difference%s over %d pins, %s" % (label, len(differences), "" if len(differences) == 1 else "s", count, text))
        for line in differences[:SHOWN]:
            print("  " + line)
        if len(differences) > SHOWN:
            print("  ... %d more" % (len(differences) - SHOWN))
        return 1
    print("%s PASS: %d pins equal, %s" % (label, count, text))
    return 0


def compare_pin_files(base_path, final_path, tolerance):
    base, base_die = read_pin_file(base_path)
    final, final_die = read_pin_file(final_path)
    differences = []
    if base_die != final_die:
        differences.append("die: base %s, final %s" % (base_die, final_die))
    for name in sorted(set(base) - set(final)):
        differences.append("%s: in the base only" % name)
    for name in sorted(set(final) - set(base)):
        differences.append("%s: in the final only" % name)
    for name in sorted(set(base) & set(final)):
        base_edge, base_layer, base_box = base[name]
        final_edge, final_layer, final_box = final[name]
        if base_edge != final_edge:
            differences.append("%s: edge %s in the base, %s in the final" % (name, base_edge, final_edge))
        if base_layer != final_layer:
            differences.append("%s: layer %s in the base, %s in the final" % (name, base_layer, final_layer))
        if box_differs(base_box, final_box, tolerance):
            differences.append("%s: box %s in the base, %s in the final" % (name, show(base_box), show(final_box)))
    return report("PINS", len(base), differences,
                  "%s (final, %d pins) against %s (base)" % (final_path, len(final), base_path))


def compare_lef(lef_path, pin_path, macro, tolerance):
    macro, lef_pins, size = read_lef_pins(lef_path, macro)
    pins, die = read_pin_file(pin_path)
    signals = {name: shapes for name, (use, shapes) in lef_pins.items() if use not in ("POWER", "GROUND")}
    differences = []

    # The LEF's origin is the die's lower left corner
    if die is not None and size is not None:
        die_size = (die[2] - die[0], die[3] - die[1])
        if box_differs(die_size, size, tolerance):
            differences.append("size: LEF %s, pin file die %s" % (show(size), show(die_size)))
    for name in sorted(set(pins) - set(signals)):
        differences.append("%s: in the pin file, not in the LEF" % name)
    for name in sorted(set(signals) - set(pins)):
        differences.append("%s: in the LEF, not in the pin file" % name)
    for name in sorted(set(signals) & set(pins)):
        shapes = signals[name]
        edge, layer, box = pins[name]
        if len(shapes) != 1:
            differences.append("%s: %d shapes in the LEF, one expected" % (name, len(shapes)))
            continue
        lef_layer, lef_box = shapes[0]
        if lef_layer != layer:
            differences.append("%s: layer %s in the LEF, %s in the pin file" % (name, lef_layer, layer))
        if die is not None:
            shifted = (box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1])
        else:
            shifted = box
        if box_differs(lef_box, shifted, tolerance):
            differences.append("%s: box %s in the LEF, %s in the pin file" % (name, show(lef_box), show(shifted)))
        elif size is not None and edge_of(lef_box, (0.0, 0.0) + size, tolerance) != edge:
            differences.append("%s: on the %s edge in the LEF, %s in the pin file"
                               % (name, edge_of(lef_box, (0.0, 0.0) + size, tolerance), edge))
    return report("LEF PINS", len(pins), differences,
                  "MACRO %s of %s (%d signal pins) against %s, boxes within %g um"
                  % (macro, lef_path, len(signals), pin_path, tolerance))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins", help="the final revision's pin file against the base's")
    pins.add_argument("base")
    pins.add_argument("final")
    pins.add_argument("--tolerance", type=float, default=0.0,
                      help="um; both files come from one writer at three decimals, so 0")
    lef = commands.add_parser("lef", help="a LEF abstract's signal pins against a pin file")
    lef.add_argument("lef")
    lef.add_argument("pins")
    lef.add_argument("--macro", help="the MACRO to read, if the LEF has several")
    # The LEF drops trailing zeros and the pin file rounds to 1 nm, so half a nanometre covers the rounding and
    # any real move (at least one 1 nm grid step) still fails.
    lef.add_argument("--tolerance", type=float, default=0.0005, help="um")
    options = parser.parse_args()

    label = "PINS" if options.command == "pins" else "LEF PINS"
    try:
        if options.command == "pins":
            return compare_pin_files(options.base, options.final, options.tolerance)
        return compare_lef(options.lef, options.pins, options.macro, options.tolerance)
    except (OSError, PinError, ValueError, IndexError) as error:
        print("%s FAIL: %s" % (label, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
