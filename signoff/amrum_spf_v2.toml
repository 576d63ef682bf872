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
# released gates of the old read_local cones that it removes once they have no load (the ECO
# lists them in build/amrum_spf_v2/reports/eco_v2_removed.txt)
except = [
    "eco_v2_*",
    "u_stream_in.stall$*", "u_regs.stall_seen*", "u_regs.is_stall_cycles*", "u_regs.stall_cycles*",
    "_47403_", "_47404_", "_47405_", "_47409_", "_47410_", "_47411_", "_47412_", "_47413_",
    "_47414_", "_47415_", "_47418_", "_47419_", "_47420_", "_47421_", "_47422_", "_47423_",
    "_47424_", "_47425_", "_47427_", "_47428_", "_47429_", "_47430_", "_47431_", "_47432_",
    "_47433_", "_47434_", "_47435_", "_47436_", "_47438_", "_47439_", "_47440_", "_47441_",
    "_47442_", "_47443_", "_47444_", "_47445_", "_47446_", "_47447_", "_47448_", "_47449_",
    "_47450_", "_47451_", "_47452_", "_47453_", "_49057_", "_49059_", "_49060_", "_49061_",
    "_49062_", "_49063_", "_49064_", "_49065_", "_49066_", "_49067_", "_49068_", "_49069_",
    "_49070_", "_49071_", "_49072_", "_49073_", "_49074_", "_49075_", "_49076_", "_49077_",
    "_49078_", "_49079_", "_49080_", "_49081_", "_49082_", "_49083_", "_49084_", "_49085_",
    "_49086_", "_49087_", "_49088_", "_49089_", "_49090_", "_49091_", "_49092_", "_49093_",
    "_49124_", "_49125_", "_49126_", "_49153_", "_49154_", "load_slew1183", "load_slew1191",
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
