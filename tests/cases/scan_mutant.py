#!/usr/bin/env python3
"""Copy a stitched netlist with one scan chain cut or two neighbouring stages swapped."""

import argparse
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scan"))
from scan_bench import read_chains  # noqa: E402


def instance_span(text, name):
    # an escaped identifier ends at white space, a plain one may touch the parenthesis
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        pattern = re.escape(name) + r"\s*\("
    else:
        pattern = re.escape("\\" + name) + r"\s+\("
    start = re.search(r"^\s*\w+\s+" + pattern, text, re.M)
    if not start:
        sys.exit(f"scan_mutant: no instance {name}")
    end = text.index(");", start.end())
    return start.start(), end


def scan_input(text, name):
    begin, end = instance_span(text, name)
    found = re.search(r"\.SI\(([^()]*)\)", text[begin:end])
    if not found:
        sys.exit(f"scan_mutant: {name} has no SI connection")
    return found.group(1).strip()


def connect_scan_input(text, name, net):
    begin, end = instance_span(text, name)
    body = re.sub(r"\.SI\(([^()]*)\)", lambda _: f".SI({net})", text[begin:end], count=1)
    return text[:begin] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--cut", metavar="CHAIN:STAGE", help="tie the stage's scan input low")
    mode.add_argument("--swap", metavar="CHAIN:STAGE", help="swap the stage with the next one")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    chains = {chain["index"]: chain["flops"] for chain in read_chains(args.chains)}
    chain, stage = (int(part) for part in (args.cut or args.swap).split(":"))
    flops = chains.get(chain, [])
    if stage + 2 >= len(flops):
        sys.exit(f"scan_mutant: chain {chain} has no stages {stage} to {stage + 2}")

    text = open(args.netlist).read()
    if args.cut:
        text = connect_scan_input(text, flops[stage], "1'b0")
        print(f"chain {chain} cut before stage {stage} ({flops[stage]})")
    else:
        # prev -> A -> B -> next becomes prev -> B -> A -> next
        first, second, after = flops[stage:stage + 3]
        into_first = scan_input(text, first)
        into_second = scan_input(text, second)
        into_after = scan_input(text, after)
        text = connect_scan_input(text, second, into_first)
        text = connect_scan_input(text, first, into_after)
        text = connect_scan_input(text, after, into_second)
        print(f"chain {chain} stages {stage} and {stage + 1} swapped ({first}, {second})")

    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
