#!/usr/bin/env python3
"""Net wiring of the version-2 route"""

import argparse
import re
import sys

SUPPLY_USE = re.compile(r"\+ USE (POWER|GROUND)\b")


def read_sections(path):
    """Return the header lines, the named sections as line lists, and the NETS entries by name."""
    header = []
    sections = {}
    entries = {}
    order = []
    section = None
    entry = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                match = re.match(r"(VIAS|NONDEFAULTRULES|NETS|COMPONENTS|PINS|SPECIALNETS)\b", line)
                if match:
                    section = match.group(1)
                    sections[section] = []
                elif not line.startswith(("ROW ", "TRACKS ", "GCELLGRID ", "END DESIGN")):
                    header.append(line)
                continue
            if line.startswith("END " + section):
                section = None
                entry = None
                continue
            if section != "NETS":
                sections[section].append(line)
                continue
            if line.startswith("    - "):
                entry = line.split()[1]
                entries[entry] = [line]
                order.append(entry)
            elif entry is not None:
                entries[entry].append(line)
    return header, sections, entries, order


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def strip_connections(lines):
    """Drop a net entry's connection list, so that a DEF without components can carry its wiring."""
    text = "".join(lines)
    head, plus, rest = text.partition("+")
    name = head.split()[1]
    return f"    - {name}\n      {plus}{rest}"


def wiring(lines):
    """Return a net entry's text from its routing on, since the order of its connections may differ."""
    text = "".join(lines)
    start = text.find("+ ROUTED")
    return text[start:] if start >= 0 else ""


def cut(arguments):
    header, sections, entries, _ = read_sections(arguments.routed_def)
    names = read_names(arguments.nets)
    missing = [name for name in names if name not in entries]
    if missing:
        sys.exit(f"eco_v2_nets: {len(missing)} routed nets missing from {arguments.routed_def}: {missing[:10]}")
    with open(arguments.out, "w") as out:
        out.writelines(header)
        for section in ("VIAS", "NONDEFAULTRULES"):
            if section in sections:
                count = sum(1 for line in sections[section] if line.startswith("    - "))
                out.write(f"{section} {count} ;\n")
                out.writelines(sections[section])
                out.write(f"END {section}\n")
        out.write(f"NETS {len(names)} ;\n")
        for name in names:
            out.write(strip_connections(entries[name]))
        out.write("END NETS\nEND DESIGN\n")
    print(f"eco_v2_nets: cut {len(names)} routed nets from {arguments.routed_def} into {arguments.out}")


def compare(arguments):
    _, _, start, start_order = read_sections(arguments.start_def)
    _, _, final, _ = read_sections(arguments.final_def)
    routed = set(read_names(arguments.nets))
    held = 0
    changed = []
    supplies = 0
    for name in start_order:
        if name in routed:
            continue
        if SUPPLY_USE.search("".join(start[name])):
            supplies += 1
            continue
        held += 1
        if final.get(name) != start[name]:
            changed.append(name)
    new_nets = [name for name in final if name not in start and name not in routed]
    lost = [name for name in routed if name not in final]
    rewired = []
    if arguments.routed_def:
        _, _, scratch, _ = read_sections(arguments.routed_def)
        expected = {name: scratch.get(name) for name in routed}
        # A net routed again by a mend round carries the last such round's wiring
        for mend_def, mend_nets in arguments.mend or []:
            _, _, mend_scratch, _ = read_sections(mend_def)
            for name in read_names(mend_nets):
                if name not in routed:
                    sys.exit(f"eco_v2_nets: {name} of {mend_nets} is not a routed net of {arguments.nets}")
                expected[name] = mend_scratch.get(name)
        for name in sorted(routed):
            if name in final and (expected[name] is None or wiring(final[name]) != wiring(expected[name])):
                rewired.append(name)
    with open(arguments.report, "w") as report:
        for name in changed:
            report.write(f"changed {name}\n")
        for name in new_nets:
            report.write(f"unlisted {name}\n")
        for name in lost:
            report.write(f"lost {name}\n")
        for name in rewired:
            report.write(f"rewired {name}\n")
    print(f"eco_v2_nets: {held} held nets compared byte for byte in NETS, {len(changed)} changed; "
          f"{len(routed) - len(lost)} routed nets present, {len(lost)} lost; {len(new_nets)} nets neither held nor routed; "
          f"{supplies} supply nets left out")
    if arguments.routed_def:
        print(f"eco_v2_nets: {len(routed) - len(rewired)} routed nets carry the scratch route's wiring exactly, {len(rewired)} differ")
    if changed or new_nets or lost or rewired:
        sys.exit(f"eco_v2_nets: differences listed in {arguments.report}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cut_parser = commands.add_parser("cut", help="write the routed nets' wiring alone into a small DEF")
    cut_parser.add_argument("--routed-def", required=True)
    cut_parser.add_argument("--nets", required=True)
    cut_parser.add_argument("--out", required=True)
    cut_parser.set_defaults(run=cut)
    compare_parser = commands.add_parser("compare", help="check that every held net's NETS entry is unchanged")
    compare_parser.add_argument("--start-def", required=True)
    compare_parser.add_argument("--final-def", required=True)
    compare_parser.add_argument("--nets", required=True)
    compare_parser.add_argument("--routed-def", help="the scratch route's DEF, whose wiring the routed nets must carry")
    compare_parser.add_argument("--mend", nargs=2, action="append", metavar=("DEF", "NETS"),
                                help="a mend round's scratch DEF and its nets, which carry that round's wiring instead")
    compare_parser.add_argument("--report", required=True)
    compare_parser.set_defaults(run=compare)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
