#!/usr/bin/env python3
# Bad input for the scan check: a chain listing with two flops of one chain swapped
#
# scripts/scan_shift_sim must fail on the listing that this writes, at the two swapped places.
# Example, two neighbours of chain 3 and two flops two places apart in chain 5:
#   tests/cases/swap_scan_listing.py build/amrum_spf/reports/scan_chains.txt 3 1000 1 /tmp/bad.txt
#   scripts/scan_shift_sim --chains /tmp/bad.txt --work build/scan_sim_bad

import sys

if len(sys.argv) != 6:
    sys.exit("usage: swap_scan_listing.py LISTING CHAIN PLACE DISTANCE OUTPUT")
listing, chain, place, distance, output = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4]), sys.argv[5]
with open(listing) as handle:
    lines = handle.read().splitlines()
places = [i for i, line in enumerate(lines) if line.split()[:1] == [chain]]
if not 1 <= place <= len(places) - distance or distance < 1:
    sys.exit(f"chain {chain} has {len(places)} places; cannot swap place {place} with place {place + distance}")
first, second = places[place - 1], places[place - 1 + distance]
lines[first], lines[second] = lines[second], lines[first]
with open(output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"swap_scan_listing: chain {chain}, places {place} and {place + distance} swapped in {output}")
