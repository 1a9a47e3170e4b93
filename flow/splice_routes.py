"""Splice the wiring that the scratch layout routed into the edited DEF.

Nets listed as route get the scratch wiring in place of none. Each branch net of the scratch
layout adds its wiring to the tree net that it taps, whose own wiring stays as it was.
"""

import re
import sys


def read_nets(path):
    """Return the DEF's lines and, for each net of the NETS section, its first and last line."""
    with open(path) as handle:
        lines = handle.readlines()
    nets = {}
    inside = False
    name = None
    for index, line in enumerate(lines):
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if text.startswith("END NETS"):
            break
        if not inside:
            continue
        if text.startswith("- "):
            name = text.split()[1]
            first = index
        if name is not None and text.endswith(";"):
            nets[name] = (first, index)
            name = None
    return lines, nets


def wiring(lines, span):
    """The routing statements of a net, without the closing semicolon."""
    first, last = span
    body = [line.rstrip("\n") for line in lines[first:last + 1]]
    body[-1] = re.sub(r"\s*;\s*$", "", body[-1])
    start = next((index for index, line in enumerate(body) if line.strip().startswith("+ ROUTED")), None)
    if start is None:
        return []
    routed = body[start:]
    for line in routed[1:]:
        if line.strip().startswith("+ "):
            sys.exit(f"splice: unexpected property after the routing: {line.strip()}")
    return [line for line in routed if line.strip()]


def pins(lines, span):
    text = " ".join(lines[span[0]:span[1] + 1])
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]))


def main():
    edited_path, scratch_path, record_path, out_path = sys.argv[1:5]
    edited, edited_nets = read_nets(edited_path)
    scratch, scratch_nets = read_nets(scratch_path)

    route = []
    branches = {}
    with open(record_path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "route":
                route.append(fields[1])
            elif fields and fields[0] == "branch":
                branches.setdefault(fields[1], []).append(fields[2])

    additions = {}
    for name in route:
        if name not in edited_nets or name not in scratch_nets:
            sys.exit(f"splice: net {name} is missing from a DEF")
        if wiring(edited, edited_nets[name]):
            sys.exit(f"splice: net {name} still has wiring in the edited DEF")
        if pins(edited, edited_nets[name]) != pins(scratch, scratch_nets[name]):
            sys.exit(f"splice: net {name} has other pins in the scratch layout")
        routed = wiring(scratch, scratch_nets[name])
        if not routed:
            sys.exit(f"splice: net {name} was not routed")
        additions[name] = routed

    for tree in branches:
        if not wiring(edited, edited_nets[tree]):
            sys.exit(f"splice: tree net {tree} has no wiring to keep")
        found = [name for name in scratch_nets if name.startswith(tree + "_branch_")]
        if not found:
            sys.exit(f"splice: no branch of {tree} in the scratch layout")
        for name in sorted(found):
            routed = wiring(scratch, scratch_nets[name])
            if not routed:
                sys.exit(f"splice: branch {name} was not routed")
            routed[0] = routed[0].replace("+ ROUTED", "NEW", 1)
            additions.setdefault(tree, []).extend(routed)
            print(f"splice: {name} joins {tree} with {len(routed)} statements")

    ends = {edited_nets[name][1]: name for name in additions}
    with open(out_path, "w") as out:
        for index, line in enumerate(edited):
            if index in ends:
                text = re.sub(r"\s*;\s*$", "", line.rstrip("\n"))
                out.write(text + "\n")
                for routed in additions[ends[index]]:
                    out.write(routed + "\n")
                out.write("      ;\n")
            else:
                out.write(line)
    print(f"splice: {len(route)} nets routed again, {len(branches)} tree nets with new branches")


if __name__ == "__main__":
    main()
