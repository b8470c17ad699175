#!/usr/bin/env python3
"""Stage a netlist, the reference and the synthesis stages for an equivalence job, and write the job file."""

import argparse
import pathlib
import re
import shutil
import sys


def drop_outputs(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"prepare: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"prepare: the netlist has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"prepare: no output declaration of {port}")
    return text


def drop_physical(text, masters):
    """Remove instances of cells that carry no function, such as taps, which have no signal pins."""
    pattern = r"^[ \t]*(" + "|".join(masters) + r")\s+(\\\S+|\w+)\s*\((.*?)\);[ \t]*\n"
    def check(match):
        if match.group(3).strip():
            sys.exit(f"prepare: {match.group(2)} of {match.group(1)} has connections")
        return ""
    return re.sub(pattern, check, text, flags=re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True, help="folder with ref.v and ref.v.boxes")
    parser.add_argument("--stages", required=True)
    parser.add_argument("--template", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--drop-output", action="append", default=[])
    parser.add_argument("--drop-cells", action="append", default=[], help="regular expression for a cell name")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--budget", required=True)
    parser.add_argument("--threads", required=True)
    args = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder.
    work = pathlib.Path(args.work).resolve()
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)

    for name in ("ref.v", "ref.v.boxes"):
        shutil.copyfile(pathlib.Path(args.reference) / name, inputs / name)
    shutil.copytree(args.stages, inputs / "stages")
    netlist = pathlib.Path(args.netlist).read_text()
    if args.drop_output:
        netlist = drop_outputs(netlist, args.top, args.drop_output)
    if args.drop_cells:
        netlist = drop_physical(netlist, args.drop_cells)
    (inputs / "net.v").write_text(netlist)

    libraries = []
    for library in args.lib:
        source = pathlib.Path(library).resolve()
        if not source.is_file():
            sys.exit(f"prepare: no library {library}")
        libraries.append(f"'{source}'")

    job = pathlib.Path(args.template).read_text()
    for key, value in {"TOP": args.top, "LIBS": ", ".join(libraries),
                       "BUDGET": args.budget, "THREADS": args.threads}.items():
        job = job.replace(f"@{key}@", value)
    if "@" in job:
        sys.exit("prepare: the job template has a field left unfilled")
    (work / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()
