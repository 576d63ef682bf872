#!/usr/bin/env python3
# Bad input for the reset skew test: an RTL copy whose in_ready and hit_valid gates take synchronizers of their own
#
# The copy gives each port gate its own spf_reset_sync of rst_core_n, as copies placed beside the
# pins would be, instead of the core synchronizer's output. With one of the three a clk_core edge
# late, a port then completes a transfer after the core logic has gone into reset, or the logic
# takes one that the port never showed, and the reset skew test must fail. Example:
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

path = os.path.join(output, "amrum_spf.sv")
with open(path) as handle:
    text = handle.read()
copies = "".join(f"""  logic {port}_rst_n;

  spf_reset_sync u_{port}_reset_sync (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     ({port}_rst_n)
  );

""" for port in ("in", "hit"))
edits = [("  // Stream input\n", copies + "  // Stream input\n"),
         ("  assign in_ready = in_ready_q & core_rst_n;\n", "  assign in_ready = in_ready_q & in_rst_n;\n"),
         ("  assign hit_valid = hit_valid_q & core_rst_n;\n", "  assign hit_valid = hit_valid_q & hit_rst_n;\n")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"split_reset_rtl: expected one {old.strip()!r} in {path}")
    text = text.replace(old, new)
with open(path, "w") as handle:
    handle.write(text)
print(f"split_reset_rtl: {output} holds {source} with in_ready and hit_valid gated by synchronizers of their own")
