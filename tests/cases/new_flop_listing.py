#!/usr/bin/env python3
# Bad input for the version-2 scan check: an ECO chain listing with two new flops swapped or one left out
#
# The new flops are those that the start's listing lacks. scripts/scan_shift_sim must fail on the
# listing that this writes. Example, the first two new flops of one chain swapped:
#   tests/cases/new_flop_listing.py build/amrum_spf/reports/scan_chains.txt DIR/reports/scan_chains.txt swap /tmp/bad.txt

import sys

if len(sys.argv) != 5 or sys.argv[3] not in ("swap", "drop"):
    sys.exit("usage: new_flop_listing.py START_LISTING LISTING swap|drop OUTPUT")
start_listing, listing, action, output = sys.argv[1:]


def read_lines(path):
    with open(path) as handle:
        return [line.split() for line in handle if len(line.split()) == 2]


# Find the new flops in listed order
known = {name for chain, name in read_lines(start_listing)}
lines = read_lines(listing)
new = [i for i, (chain, name) in enumerate(lines) if name not in known]
print(f"new_flop_listing: {len(new)} new flops in {listing}")
if not new:
    sys.exit(f"new_flop_listing: {listing} lists no flop beyond {start_listing}")


def place(i):
    chain = lines[i][0]
    return sum(1 for line in lines[:i + 1] if line[0] == chain)


# Swap the first two new flops of one chain, or leave out the first new flop
if action == "swap":
    pairs = [(a, b) for a, b in zip(new, new[1:]) if lines[a][0] == lines[b][0]]
    if not pairs:
        sys.exit("new_flop_listing: no chain holds two new flops")
    first, second = pairs[0]
    print(f"new_flop_listing: chain {lines[first][0]}, {lines[first][1]} at place {place(first)} "
          f"swapped with {lines[second][1]} at place {place(second)}")
    lines[first], lines[second] = lines[second], lines[first]
else:
    first = new[0]
    print(f"new_flop_listing: chain {lines[first][0]}, {lines[first][1]} at place {place(first)} left out")
    del lines[first]

with open(output, "w") as handle:
    handle.write("".join(f"{chain} {name}\n" for chain, name in lines))
print(f"new_flop_listing: wrote {output}")
