#!/usr/bin/env python3
"""Drop every timing group of one pin in a Liberty model, tl_tx_data[0] by default, as a model that lost a pin's arcs."""
import sys

source, target = sys.argv[1:3]
pin = sys.argv[3] if len(sys.argv) > 3 else "tl_tx_data[0]"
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

kept = []
at = head
dropped = 0
while True:
    start = text.find("timing()", at, pin_end)
    if start < 0:
        break
    kept.append(text[at:start])
    at = group_end(start) + 1
    dropped += 1
if not dropped:
    sys.exit("%s has no timing group" % pin)
kept.append(text[at:])
open(target, "w").write(text[:head] + "".join(kept))
print("%s: dropped %d timing groups of %s" % (target, dropped, pin))
