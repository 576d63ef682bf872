#!/usr/bin/env python3
# Bad input for the reset simulation: a patched RTL copy of which one register has lost its reset
#
# Without its reset, CTRL.ENABLE (the default) leaves in_ready unknown after release until CTRL is
# written, since it feeds in_ready through the candidate queue and, in version 2, the stall
# register. STALL_CYCLES (version 2) then reads unknown after reset. The reset simulation must fail
# on the copy that this writes. Example:
#   tests/cases/reset_fault_rtl.py DIR/src/rtl /tmp/rtl_fault [enable|stall_cycles]
#   make v2-reset-sim V2_CHECK_RTL_DIR=/tmp/rtl_fault V2_CHECK_DIR=/tmp/reset_fault

import os
import re
import shutil
import sys

if len(sys.argv) not in (3, 4):
    sys.exit("usage: reset_fault_rtl.py RTL_DIR OUTPUT_DIR [enable|stall_cycles]")
source, output = sys.argv[1:3]
register = sys.argv[3] if len(sys.argv) == 4 else "enable"
resets = {"enable": r"\s*enable <= 1'b0;\s*", "stall_cycles": r"\s*stall_cycles <= 32'd0;\s*"}
if register not in resets:
    sys.exit(f"reset_fault_rtl: no fault defined for {register}")
if os.path.exists(output):
    shutil.rmtree(output)
shutil.copytree(source, output)

# Drop the one reset assignment of the register
path = os.path.join(output, "spf_regs.sv")
with open(path) as handle:
    lines = handle.readlines()
matches = [i for i, line in enumerate(lines) if re.fullmatch(resets[register], line)]
if len(matches) != 1:
    sys.exit(f"reset_fault_rtl: expected one reset of {register} in {path}, found {len(matches)}")
del lines[matches[0]]
with open(path, "w") as handle:
    handle.writelines(lines)
print(f"reset_fault_rtl: {output} holds {source} with the reset of {register} dropped at {path} line {matches[0] + 1}")
