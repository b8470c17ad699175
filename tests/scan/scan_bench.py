#!/usr/bin/env python3
"""Write the scan shift testbench for a stitched netlist and its chain order file.

The chain file is the one that the layout's stitching writes: per chain a header line
"chain N clock PORT length L from scan_in[N] to scan_out[N]", then one indented line per
flop, from scan_in to scan_out, with the instance name as the layout database spells it
(brackets escaped with a backslash).
"""

import argparse
import pathlib
import random
import re
import sys

HEADER = re.compile(r"^chain (\d+) clock (\S+) length (\d+) from scan_in\[(\d+)\] to scan_out\[(\d+)\]$")
CELL_INSTANCE = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(?:R|L|SL))\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
STORAGE_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
SCAN_CELL = re.compile(r"^SDFHx\d_")

EXTRA_SHIFTS = 64
SNAPSHOTS = 32


def fail(message):
    sys.exit(f"scan_bench: {message}")


def read_chains(path):
    chains = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            header = HEADER.match(line)
            if header:
                index, clock, length, first, last = header.groups()
                if not index == first == last:
                    fail(f"{path}:{number}: chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
                chains.append({"index": int(index), "clock": clock, "length": int(length), "flops": []})
            elif line.startswith(" ") and chains:
                chains[-1]["flops"].append(line.strip().replace("\\", ""))
            else:
                fail(f"{path}:{number}: cannot read '{line}'")
    return chains


def read_netlist(path, top):
    text = pathlib.Path(path).read_text()
    module = re.search(rf"^module\s+{top}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        fail(f"{path} has no module {top}")
    body = module.group(2)

    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))

    cells = {}
    for cell, name in CELL_INSTANCE.findall(body):
        cells[name.lstrip("\\")] = cell
    return ports, cells


def escaped(name):
    return f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", required=True, nargs="+", metavar="PORT:COUNT",
                        help="chain clocks in chain order, with their number of chains")
    parser.add_argument("--limit", type=int, required=True, help="most flops a chain may hold")
    parser.add_argument("--period-ps", type=int, default=10000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    ports, cells = read_netlist(args.netlist, args.top)
    port_names = {name for _, _, name in ports}

    # chains per clock, as the interface gives them
    expected_clocks = []
    for entry in args.clocks:
        clock, count = entry.split(":")
        if clock not in port_names:
            fail(f"clock {clock} is not a port of {args.top}")
        expected_clocks += [clock] * int(count)
    if [chain["index"] for chain in chains] != list(range(len(expected_clocks))):
        fail(f"{args.chains} lists chains {[chain['index'] for chain in chains]}, "
             f"expected 0 to {len(expected_clocks) - 1} in order")

    listed = {}
    for chain in chains:
        index = chain["index"]
        if chain["clock"] != expected_clocks[index]:
            fail(f"chain {index} is on {chain['clock']}, expected {expected_clocks[index]}")
        if chain["length"] != len(chain["flops"]):
            fail(f"chain {index} gives length {chain['length']} and lists {len(chain['flops'])} flops")
        if not 0 < chain["length"] <= args.limit:
            fail(f"chain {index} has {chain['length']} flops, allowed 1 to {args.limit}")
        for flop in chain["flops"]:
            if flop in listed:
                fail(f"{flop} is listed in chain {listed[flop]} and in chain {index}")
            listed[flop] = index
            if flop not in cells:
                fail(f"{flop} of chain {index} is not an instance of {args.netlist}")
            if not SCAN_CELL.match(cells[flop]):
                fail(f"{flop} of chain {index} is a {cells[flop]}, not a scan flop")

    # every flop is a scan flop on a chain; clock gates are no flops
    for name, cell in cells.items():
        if STORAGE_CELL.match(cell) and not cell.startswith("ICG"):
            if not SCAN_CELL.match(cell):
                fail(f"{name} is a {cell}, which cannot shift")
            if name not in listed:
                fail(f"scan flop {name} is on no chain")

    # shift patterns, with both values inside the compared window of each chain
    generator = random.Random(args.seed)
    clocks = list(dict.fromkeys(expected_clocks))
    shifts = {clock: max(c["length"] for c in chains if c["clock"] == clock) + EXTRA_SHIFTS for clock in clocks}
    patterns = []
    for chain in chains:
        count = shifts[chain["clock"]]
        while True:
            bits = [generator.getrandbits(1) for _ in range(count)]
            window = bits[: count - chain["length"]]
            if 0 in window and 1 in window:
                break
        patterns.append(bits)

    write_bench(args, chains, ports, clocks, shifts, patterns)


def write_bench(args, chains, ports, clocks, shifts, patterns):
    half = args.period_ps // 2
    lines = [
        f"// generated by tests/scan/scan_bench.py from {args.netlist} and {args.chains}; do not edit",
        "`timescale 1ps / 1ps",
        "",
        "module scan_shift_tb;",
        "",
    ]

    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        initial = ""
        if direction == "input":
            initial = " = '1" if name == "scan_en" else " = '0"
        lines.append(f"  {kind} {width + ' ' if width else ''}{name}{initial};")
    lines += ["", f"  {args.top} dut (.*);", ""]

    lines += ["  int failures = 0;", "  int compared = 0;", f"  int chain_failures [{len(chains)}];", ""]
    lines += [
        "  task automatic fail(input int chain, input string message);",
        "    failures++;",
        "    chain_failures[chain]++;",
        "    if (failures <= 40) $display(\"scan: %s\", message);",
        "  endtask",
        "",
    ]

    # Each clock runs at the shift period; later clocks lag by a quarter period each, so that
    # a chain that strays into another clock's flops shows a wrong length.
    for number, clock in enumerate(clocks):
        lag = number * args.period_ps // 4
        lines += [
            "  initial begin",
            f"    #{lag};",
            f"    forever begin #{half} {clock} = 1'b1; #{half} {clock} = 1'b0; end",
            "  end",
            "",
        ]

    for number, clock in enumerate(clocks):
        group = [chain for chain in chains if chain["clock"] == clock]
        count = shifts[clock]
        lines.append(f"  // chains on {clock}")
        for chain in group:
            index = chain["index"]
            bits = "".join(str(bit) for bit in reversed(patterns[index]))
            lines.append(f"  localparam bit [{count - 1}:0] PATTERN_{index} = {count}'b{bits};")
        lines.append("")

        lines += [
            f"  task automatic check_stage_{clock}(input int shifted, input int chain, input int stage,",
            "                                 input string name, input bit source, input logic qn);",
            "    logic expected;",
            "    expected = source ^ ((stage + 1) % 2 == 1);",
            "    compared++;",
            "    if (qn !== expected)",
            "      fail(chain, $sformatf(\"chain %0d stage %0d (%s) holds %b after %0d shifts, expected %b\",",
            "                     chain, stage, name, qn, shifted, expected));",
            "  endtask",
            "",
            f"  task automatic check_positions_{clock}(input int shifted);",
        ]
        for chain in group:
            index = chain["index"]
            for stage, flop in enumerate(chain["flops"]):
                lines.append(f"    check_stage_{clock}(shifted, {index}, {stage}, \"{flop}\", "
                             f"PATTERN_{index}[shifted - {stage + 1}], dut.{escaped(flop)}.QN);")
        lines += ["  endtask", ""]

        lines += [
            f"  bit done_{clock} = 1'b0;",
            "",
            "  initial begin",
        ]
        for chain in group:
            lines.append(f"    scan_in[{chain['index']}] = PATTERN_{chain['index']}[0];")
        lines += [
            f"    for (int shifted = 1; shifted <= {count}; shifted++) begin",
            f"      @(posedge {clock});",
            f"      @(negedge {clock});",
        ]
        for chain in group:
            index = chain["index"]
            length = chain["length"]
            lines += [
                f"      if (shifted >= {length}) begin",
                "        compared++;",
                f"        if (scan_out[{index}] !== (PATTERN_{index}[shifted - {length}] ^ 1'b{length % 2}))",
                f"          fail({index}, $sformatf(\"scan_out[{index}] is %b after %0d shifts, expected %b\", scan_out[{index}],",
                f"                         shifted, PATTERN_{index}[shifted - {length}] ^ 1'b{length % 2}));",
                "      end",
            ]
        lines += [
            f"      if (shifted > {count - SNAPSHOTS}) check_positions_{clock}(shifted);",
            f"      if (shifted < {count}) begin",
        ]
        for chain in group:
            lines.append(f"        scan_in[{chain['index']}] = PATTERN_{chain['index']}[shifted];")
        lines += [
            "      end",
            "    end",
            f"    done_{clock} = 1'b1;",
            "  end",
            "",
        ]

    total = sum(chain["length"] for chain in chains)
    done = " && ".join(f"done_{clock}" for clock in clocks)
    lines += [
        "  initial begin",
        f"    wait ({done});",
        "    if (failures == 0) begin",
        f"      $display(\"SCAN PASS {len(chains)} chains, {total} flops, %0d comparisons\", compared);",
        "    end else begin",
        f"      for (int chain = 0; chain < {len(chains)}; chain++)",
        "        if (chain_failures[chain] != 0) $display(\"scan: chain %0d has %0d findings\", chain, chain_failures[chain]);",
        f"      $display(\"SCAN FAIL {len(chains)} chains, %0d findings\", failures);",
        "      $error(\"scan shift check failed\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines))


if __name__ == "__main__":
    main()
