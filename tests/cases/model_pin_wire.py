#!/usr/bin/env python3
"""Lengthen one port's wire in a SPEF: 40 fF more ground capacitance and 6 kohm more resistance on phy_rx_data[31]."""
import sys

source, target = sys.argv[1:3]
port = sys.argv[3] if len(sys.argv) > 3 else "phy_rx_data[31]"
added_cap = float(sys.argv[4]) if len(sys.argv) > 4 else 40.0
added_res = float(sys.argv[5]) if len(sys.argv) > 5 else 6000.0

cap_units = {"FF": 1.0, "PF": 1e3}
res_units = {"OHM": 1.0, "KOHM": 1e3}
lines = open(source).read().split("\n")

# units and the port's net
cap_unit = res_unit = None
index = None
for line in lines:
    fields = line.split()
    if line.startswith("*C_UNIT"):
        cap_unit = float(fields[1]) * cap_units[fields[2].upper()]
    elif line.startswith("*R_UNIT"):
        res_unit = float(fields[1]) * res_units[fields[2].upper()]
    elif len(fields) == 2 and fields[0].startswith("*") and fields[1].replace("\\", "") == port:
        index = fields[0]
        break
if cap_unit is None or res_unit is None or index is None:
    sys.exit("%s: no units or no name for %s" % (source, port))
head = next((number for number, line in enumerate(lines) if line.split()[:2] == ["*D_NET", index]), None)
if head is None:
    sys.exit("%s has no net %s (%s)" % (source, index, port))
end = lines.index("*END", head)

# Ground capacitances (three fields) and resistors are scaled so that the net gains the whole amount, as the same
# route made longer would.
section = None
ground = resistance = 0.0
for line in lines[head + 1:end]:
    fields = line.split()
    if line.startswith("*"):
        section = fields[0]
    elif section == "*CAP" and len(fields) == 3:
        ground += float(fields[2]) * cap_unit
    elif section == "*RES" and len(fields) == 4:
        resistance += float(fields[3]) * res_unit
if not ground or not resistance:
    sys.exit("%s: net of %s has no ground capacitance or no resistor" % (source, port))
cap_scale = (ground + added_cap) / ground
res_scale = (resistance + added_res) / resistance

for number in range(head + 1, end):
    fields = lines[number].split()
    if lines[number].startswith("*"):
        section = fields[0]
    elif section == "*CAP" and len(fields) == 3:
        lines[number] = "%s %s %.6g" % (fields[0], fields[1], float(fields[2]) * cap_scale)
    elif section == "*RES" and len(fields) == 4:
        lines[number] = "%s %s %s %.6g" % (fields[0], fields[1], fields[2], float(fields[3]) * res_scale)
fields = lines[head].split()
lines[head] = "*D_NET %s %.6g" % (index, float(fields[2]) + added_cap / cap_unit)

open(target, "w").write("\n".join(lines))
print("%s: %s ground capacitance %.1f to %.1f fF, resistance %.0f to %.0f ohm"
      % (target, port, ground, ground + added_cap, resistance, resistance + added_res))
