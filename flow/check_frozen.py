#!/usr/bin/env python3
"""Compare what the frozen outline fixes between two DEFs: macros and every supply shape."""

import argparse
import re
import sys


def sections(path, names):
    """Text of each named DEF section, without its header and END line."""
    found = {}
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if current is None and word in names:
                current = word
                lines = []
            elif current is not None and line.startswith("END " + current):
                found[current] = "".join(lines)
                current = None
            elif current is not None:
                lines.append(line)
    return found


def statements(text):
    """DEF statements of a section, each starting with '-' and ending with ';', with spaces normalized."""
    return [" ".join(item.split()) for item in re.split(r";\s*\n", text) if item.strip()]


def macros(text, masters):
    placed = {}
    for item in statements(text):
        words = item.split()
        if len(words) > 2 and words[0] == "-" and re.fullmatch(masters, words[2]):
            placed[words[1]] = " ".join(words[2:])
    return placed


def supply_shapes(text):
    """Each supply net's wire segments and vias as a sorted list, whatever order the writer used."""
    shapes = {}
    for item in statements(text):
        words = item.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head, _, routing = item.partition(" + ROUTED ")
        if not routing:
            head, _, routing = item.partition(" + FIXED ")
        if not routing:
            raise ValueError("supply net %s has no routing" % words[1])
        segments = sorted(part.strip() for part in routing.split(" NEW "))
        # the connection list names the cells on the net, which may differ; its use may not
        use = re.findall(r"\+ USE \w+", head)
        shapes[words[1]] = (use, segments)
    return shapes


def supply_pins(text):
    pins = {}
    for item in statements(text):
        if "+ SPECIAL" in item or "+ USE POWER" in item or "+ USE GROUND" in item:
            pins[item.split()[1]] = item
    return pins


def used_vias(text, shapes):
    names = set()
    for _, segments in shapes.values():
        for segment in segments:
            names.update(word for word in segment.split() if word.startswith("via"))
    defined = {}
    for item in statements(text):
        words = item.split()
        if len(words) > 1 and words[1] in names:
            defined[words[1]] = item
    return defined


def compare(label, base, final, failures):
    for key in sorted(set(base) | set(final)):
        if key not in final:
            failures.append("%s %s is missing from the final layout" % (label, key))
        elif key not in base:
            failures.append("%s %s is not in the base layout" % (label, key))
        elif base[key] != final[key]:
            failures.append("%s %s differs" % (label, key))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the base revision's DEF")
    parser.add_argument("final", help="the final revision's DEF of the same stage")
    parser.add_argument("--macros", default=r"fakeram\w*", help="pattern of the macro masters")
    options = parser.parse_args()

    wanted = ["COMPONENTS", "SPECIALNETS", "PINS", "VIAS"]
    base = sections(options.base, wanted)
    final = sections(options.final, wanted)
    for name in ["COMPONENTS", "SPECIALNETS", "PINS"]:
        for path, found in [(options.base, base), (options.final, final)]:
            if name not in found:
                print("FROZEN FAIL: %s has no %s section" % (path, name))
                return 1

    failures = []
    base_macros = macros(base["COMPONENTS"], options.macros)
    final_macros = macros(final["COMPONENTS"], options.macros)
    if not base_macros:
        print("FROZEN FAIL: no macro matches %s in %s" % (options.macros, options.base))
        return 1
    compare("macro", base_macros, final_macros, failures)

    base_shapes = supply_shapes(base["SPECIALNETS"])
    final_shapes = supply_shapes(final["SPECIALNETS"])
    if not base_shapes:
        print("FROZEN FAIL: no supply net in %s" % options.base)
        return 1
    for net in sorted(set(base_shapes) | set(final_shapes)):
        if net not in base_shapes or net not in final_shapes:
            failures.append("supply net %s is in one layout only" % net)
            continue
        if base_shapes[net][0] != final_shapes[net][0]:
            failures.append("supply net %s has another use" % net)
        base_set = base_shapes[net][1]
        final_set = final_shapes[net][1]
        if base_set != final_set:
            only_base = sorted(set(base_set) - set(final_set))
            only_final = sorted(set(final_set) - set(base_set))
            failures.append("supply net %s: %d of %d shapes differ, first base-only %s, first final-only %s"
                            % (net, max(len(only_base), len(only_final)), len(base_set),
                               only_base[:1], only_final[:1]))

    compare("supply pin", supply_pins(base["PINS"]), supply_pins(final["PINS"]), failures)
    compare("via", used_vias(base.get("VIAS", ""), base_shapes),
            used_vias(final.get("VIAS", ""), final_shapes), failures)

    shape_count = sum(len(segments) for _, segments in base_shapes.values())
    if failures:
        for line in failures[:20]:
            print("FROZEN FAIL: " + line)
        print("FROZEN FAIL: %d differences" % len(failures))
        return 1
    print("FROZEN PASS: %d macros at the same place and orientation, %d supply shapes on %d nets equal"
          % (len(base_macros), shape_count, len(base_shapes)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
