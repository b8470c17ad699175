#!/usr/bin/env python3
"""Scale the late clock-to-output arc of one output pin in a Liberty model, 0.9 of phy_tx_data[0] by default."""
import re
import sys

source, target = sys.argv[1:3]
pin = sys.argv[3] if len(sys.argv) > 3 else "phy_tx_data[0]"
factor = float(sys.argv[4]) if len(sys.argv) > 4 else 0.9
text = open(source).read()


def group_end(start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    sys.exit("unbalanced group")


head = text.find('pin("%s")' % pin)
if head < 0:
    sys.exit("%s has no pin %s" % (source, pin))
pin_end = group_end(head)

# the late arc is the rising_edge group without an sdf_cond
late = None
at = head
while True:
    start = text.find("timing()", at, pin_end)
    if start < 0:
        break
    end = group_end(start)
    group = text[start:end]
    if "timing_type : rising_edge" in group and "sdf_cond" not in group:
        late = (start, end)
    at = end
if late is None:
    sys.exit("%s has no late clock-to-output arc" % pin)


def scale_values(match):
    numbers = re.sub(r"-?\d+(\.\d+)?", lambda number: "%.2f" % (float(number.group(0)) * factor), match.group(2))
    return match.group(1) + numbers


start, end = late
group = re.sub(r"(cell_(?:rise|fall)\(\w+\)\s*\{\s*values\()([^)]*)", scale_values, text[start:end])
open(target, "w").write(text[:start] + group + text[end:])
