#!/usr/bin/env python3
"""Move the clock pin of the first SRAM onto the leaf clock net with the most flops."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

components = re.search(r"^COMPONENTS .*?^END COMPONENTS", text, re.M | re.S).group(0)
srams = sorted(re.findall(r"^\s*- (\S+) fakeram_256x128 ", components, re.M),
               key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
sram = srams[0]
pin = f"( {sram} clk )"

start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end]
statements = nets.split(";\n")


def connections(statement):
    return statement.split("+", 1)[0]


leaf = max((index for index, statement in enumerate(statements) if "+ USE CLOCK" in statement),
           key=lambda index: len(re.findall(r"\(\s*\S+\s+CLK\s*\)", connections(statements[index]))))
owner = [index for index, statement in enumerate(statements) if pin in connections(statement)]
if len(owner) != 1 or owner[0] == leaf:
    sys.exit(f"{sram}: clock pin found on {len(owner)} nets, or already on the leaf net")

statements[owner[0]] = statements[owner[0]].replace(" " + pin, "", 1)
header = re.match(r"(\s*- \S+)", statements[leaf])
statements[leaf] = header.group(1) + " " + pin + statements[leaf][header.end():]
leaf_name = header.group(1).split()[-1]

with open(target, "w") as out:
    out.write(text[:start] + ";\n".join(statements) + text[end:])
print(f"{sram} clk moved to {leaf_name}")
