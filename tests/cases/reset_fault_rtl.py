#!/usr/bin/env python3
# Bad input for the reset simulation: a patched RTL copy whose CTRL.ENABLE has lost its reset
#
# ENABLE feeds in_ready through the candidate queue and, in version 2, the stall register, so
# in_ready is unknown after release until CTRL is written. scripts/reset_sim must fail on the copy
# that this writes. Example:
#   tests/cases/reset_fault_rtl.py DIR/src/rtl /tmp/rtl_fault
#   scripts/reset_sim --rtl-dir /tmp/rtl_fault --work /tmp/reset_fault

import os
import re
import shutil
import sys

if len(sys.argv) != 3:
    sys.exit("usage: reset_fault_rtl.py RTL_DIR OUTPUT_DIR")
source, output = sys.argv[1:]
if os.path.exists(output):
    shutil.rmtree(output)
shutil.copytree(source, output)

# Drop the one reset assignment of enable
path = os.path.join(output, "spf_regs.sv")
with open(path) as handle:
    lines = handle.readlines()
matches = [i for i, line in enumerate(lines) if re.fullmatch(r"\s*enable <= 1'b0;\s*", line)]
if len(matches) != 1:
    sys.exit(f"reset_fault_rtl: expected one reset of enable in {path}, found {len(matches)}")
del lines[matches[0]]
with open(path, "w") as handle:
    handle.writelines(lines)
print(f"reset_fault_rtl: {output} holds {source} with the reset of enable dropped at {path} line {matches[0] + 1}")
