#!/usr/bin/env python3
"""Splice the ECO's newly routed nets into the ECO's DEF."""

import argparse
import re
import sys


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"def_splice: no {name} section")
    return match


def entries(body):
    nets = {}
    for entry in re.split(r"\n(?=\s*- )", body.rstrip("\n")):
        if not entry.strip():
            continue
        fields = entry.split()
        if fields[0] != "-" or not entry.rstrip().endswith(";"):
            sys.exit(f"def_splice: unparsed entry {entry[:80]!r}")
        nets[fields[1]] = entry
    return nets


def routed(entry):
    return re.search(r"\+ (ROUTED|FIXED|COVER)\b", entry) is not None


def terminals(entry):
    head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", head)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("original")
    parser.add_argument("output")
    parser.add_argument("routed", nargs="+")
    parser.add_argument("--names", help="write the names of the nets taken from the routed DEFs "
                        "from position --fresh on, one a line, for the check")
    parser.add_argument("--fresh", type=int, default=0)
    args = parser.parse_args()
    if not 0 <= args.fresh < len(args.routed):
        sys.exit(f"def_splice: --fresh {args.fresh} is not a position among {len(args.routed)} routed DEFs")

    with open(args.original) as file:
        original = file.read()
    scratches = []
    for path in args.routed:
        with open(path) as file:
            scratches.append(file.read())

    # Vias: each routing pass only adds to the list it read
    original_vias = section(original, "VIAS")
    scratch_vias = section(scratches[-1], "VIAS")
    via_names = lambda body: set(re.findall(r"^\s*- (\S+)", body, re.M))
    lost = via_names(original_vias.group(2)) - via_names(scratch_vias.group(2))
    if lost:
        sys.exit(f"def_splice: {len(lost)} vias missing from the last routed DEF")

    # Nets: take each net that the scratch routing wired
    original_nets = section(original, "NETS")
    nets = entries(original_nets.group(2))
    if len(nets) != int(original_nets.group(1)):
        sys.exit(f"def_splice: {len(nets)} nets read, header says {original_nets.group(1)}")
    spliced = 0
    rerouted = 0
    routed_nets = {}
    fresh = set()
    for position, scratch in enumerate(scratches):
        for name, entry in entries(section(scratch, "NETS").group(2)).items():
            if routed(entry):
                routed_nets[name] = entry
                if position >= args.fresh:
                    fresh.add(name)
    for name, entry in routed_nets.items():
        if name not in nets:
            sys.exit(f"def_splice: routed net {name} is not in the original")
        if routed(nets[name]):
            rerouted += 1
        if sorted(terminals(entry)) != sorted(terminals(nets[name])):
            sys.exit(f"def_splice: net {name} connects other terminals")
        nets[name] = entry
        spliced += 1
    supplies = set(re.findall(r"^\s*- (\S+)", section(original, "SPECIALNETS").group(2), re.M))
    unrouted = [name for name, entry in nets.items()
                if name not in supplies and not routed(entry) and len(terminals(entry)) > 1]
    if unrouted:
        sys.exit(f"def_splice: {len(unrouted)} nets still without wires, first {unrouted[0]}")
    if spliced == 0:
        sys.exit("def_splice: no routed net to splice")

    body = "\n".join(nets.values()) + "\n"
    output = (original[:original_vias.start()] + scratch_vias.group(0)
              + original[original_vias.end():original_nets.start()]
              + f"NETS {len(nets)} ;\n{body}END NETS\n" + original[original_nets.end():])
    with open(args.output, "w") as file:
        file.write(output)
    if args.names:
        if not fresh:
            sys.exit(f"def_splice: no routed net in the DEFs from position {args.fresh} on")
        with open(args.names, "w") as file:
            file.write("".join(f"{name}\n" for name in sorted(fresh)))
    added = len(scratch_vias.group(2).splitlines()) - len(original_vias.group(2).splitlines())
    print(f"def_splice: {spliced} nets spliced, {rerouted} of them rerouted, {added} via lines added")


if __name__ == "__main__":
    main()
