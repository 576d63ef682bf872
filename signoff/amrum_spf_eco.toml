# Amrum-SPF block after the kit-update ECO

include = ["signoff/amrum_spf_eco.limits.toml", "signoff/amrum_spf.sources.toml"]
design = "design.json"

# The frozen level's build folder and the ECO's (signoff run ... -D build=DIR -D eco=DIR)
[vars]
build = "build/amrum_spf"
eco = "build/amrum_spf_eco"

[files]
synth = "$build/1_synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# Every corner is extracted with the kit update's rules, as scaled into the ECO's build folder
[[corner]]
name = "SS"
rcx = "$eco/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "$eco/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "$eco/kit_update/rcx_patterns.rules"

# The ECO may swap, resize and buffer cells, but keeps the outline, the pins and the ports
[frozen]
start = "$build/final.odb"
keep = ["outline", "pins", "ports", "logic"]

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
