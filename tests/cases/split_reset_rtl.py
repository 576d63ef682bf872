#!/usr/bin/env python3
# Bad input for the reset skew test: an RTL copy whose port copies of the core reset sample rst_core_n
#
# Each spf_reset_copy gets a first stage of its own on the pin, as three separate synchronizers
# would have, instead of taking u_core_reset_sync's first stage. With one copy a clk_core edge late,
# a port then completes a transfer after the core logic has gone into reset, or the logic takes one
# that the port never showed, and the reset skew test must fail. Example:
#   tests/cases/split_reset_rtl.py rtl /tmp/rtl_split
#   make reset-skew-sim RESET_SKEW_RTL_DIR=/tmp/rtl_split RESET_SKEW_DIR=/tmp/reset_skew_split

import os
import shutil
import sys

if len(sys.argv) != 3:
    sys.exit("usage: split_reset_rtl.py RTL_DIR OUTPUT_DIR")
source, output = sys.argv[1:]
if os.path.exists(output):
    shutil.rmtree(output)
shutil.copytree(source, output)

path = os.path.join(output, "spf_reset_copy.sv")
with open(path) as handle:
    text = handle.read()
old = "    second_stage <= first_stage_n;\n"
if text.count(old) != 1:
    sys.exit(f"split_reset_rtl: expected one second stage fed from first_stage_n in {path}")
text = text.replace("  logic second_stage;\n", "  logic own_first_stage;\n  logic second_stage;\n", 1)
text = text.replace(old, "    own_first_stage <= rst_pin_n;\n    second_stage <= own_first_stage;\n")
with open(path, "w") as handle:
    handle.write(text)
print(f"split_reset_rtl: {output} holds {source} with each port copy sampling rst_core_n in a first stage of its own")
