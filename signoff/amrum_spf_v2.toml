# Amrum-SPF version 2

include = ["signoff/amrum_spf_v2.limits.toml", "signoff/amrum_spf.sources.toml"]
design = "$v2/src/design.json"

# The kit-update level's build folder and version 2's (signoff run ... -D eco=DIR -D v2=DIR)
[vars]
eco = "build/amrum_spf_eco"
v2 = "build/amrum_spf_v2"

# The reference synthesis of the patched RTL is the level's synthesized netlist
[files]
synth = "$v2/1_synth.v"
odb = "$v2/final.odb"
gds = "$v2/final.gds"

# Every corner is extracted with the kit update's rules, as copied into the version-2 folder
[[corner]]
name = "SS"
rcx = "$v2/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "$v2/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "$v2/kit_update/rcx_patterns.rules"

# The ECO adds and removes cells, but keeps the outline, the pins, the ports and every other cell
[frozen]
start = "$eco/final.odb"
keep = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
reason = "version 2 is a functional ECO on the kit-update level's routed database, and only its own cells may differ"
# The ECO's own cells: the eco_v2_ prefix, the new registers under the reference's names, and the
# released gates of the old read_local cones that it removes once they have no load. The ECO
# lists them in build/amrum_spf_v2/reports/eco_v2_removed.txt, whose names follow the synthesis of
# the released RTL; the names below are that report's from run r36, on the RTL of commit 71e9193.
except = [
    "eco_v2_*",
    "u_stream_in.stall$*", "u_regs.stall_seen*", "u_regs.is_stall_cycles*", "u_regs.stall_cycles*",
    "_47378_", "_47379_", "_47380_", "_47384_", "_47385_", "_47386_", "_47387_", "_47388_",
    "_47389_", "_47390_", "_47393_", "_47394_", "_47395_", "_47396_", "_47397_", "_47398_",
    "_47399_", "_47400_", "_47402_", "_47403_", "_47404_", "_47405_", "_47406_", "_47407_",
    "_47408_", "_47409_", "_47410_", "_47411_", "_47413_", "_47414_", "_47415_", "_47416_",
    "_47417_", "_47418_", "_47419_", "_47420_", "_47421_", "_47422_", "_47423_", "_47424_",
    "_47425_", "_47426_", "_47427_", "_47428_", "_49032_", "_49034_", "_49035_", "_49036_",
    "_49037_", "_49038_", "_49039_", "_49040_", "_49041_", "_49042_", "_49043_", "_49044_",
    "_49045_", "_49046_", "_49047_", "_49048_", "_49049_", "_49050_", "_49051_", "_49052_",
    "_49053_", "_49054_", "_49055_", "_49056_", "_49057_", "_49058_", "_49059_", "_49060_",
    "_49061_", "_49062_", "_49063_", "_49064_", "_49065_", "_49066_", "_49067_", "_49068_",
    "_49099_", "_49100_", "_49101_", "_49128_", "_49129_", "wire1154", "wire1157", "wire1160",
]

# Judge the static IR drop at SS, as the specification's power grid section sets it
[power]
corner = "SS"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/amrum_spf.func.sdc", "constraints/amrum_spf.crossings.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/amrum_spf.scan_shift.sdc", "constraints/amrum_spf.crossings.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and the chains are stitched in layout; the RTL leaves scan_in unread and ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset pin is asserted and released through one two-flop synchronizer of its own clock (u_core_reset_sync on clk_core, u_reg_reset_sync on clk_reg), whose output also gates the ports of its domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
reason = "register port request, held until acknowledged, into clk_core through u_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
reason = "core acknowledge of the four-phase handshake into clk_reg through u_reg_port.u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.second_stage"]
reason = "core reset state into clk_reg through u_reg_port.u_core_reset_sync, so that the port gives no reg_ack while it sees the core in reset and carries out the held access after the release"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_we", "u_reg_port.held_addr", "u_reg_port.held_wdata"]
reason = "access held in clk_reg registers from the start of a request until its acknowledge, and taken by clk_core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "read data held in clk_core registers while the handshake is open, and taken into reg_rdata only after the synchronized acknowledge"
