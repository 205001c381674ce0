include = "signoff/ppu_eco2.limits.toml"
design = "designs/ppu_eco2.json"
patience = 3

# CI reads views of the placed slice instead (-D slice_views=...)
[vars]
slice_views = "build/ppu_slice/handoff"

[files]
synth = "build/ppu_eco2/1_synth.v"
def = "build/ppu_eco2/16_final.def"
gds = "build/ppu_eco2/16_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ppu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppu.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/ppu_eco2/src/rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["build/ppu_eco2/src/rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "ppu_slice"
lef = "$slice_views/ppu_slice.lef"
gds = "$slice_views/ppu_slice.gds"
lib = { slow = "$slice_views/ppu_slice_ss.lib", fast = "$slice_views/ppu_slice_ff.lib", typical = "$slice_views/ppu_slice_tt.lib" }
report = "build/flow_signoff/ppu_slice/report.json"

[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_awlen", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_araddr[8]",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]", "axi_awaddr[8]"]
reason = "every burst is 16 beats of 32 bytes from a 512-byte boundary, so the burst length and the nine low address bits are constant"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_stage1", "u_core_reset.sync_stage2", "u_core_reset_reg.sync_stage1", "u_core_reset_reg.sync_stage2"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.sync_stage1", "u_reg_reset.sync_stage2", "u_reg_reset_core.sync_stage1", "u_reg_reset_core.sync_stage2"]
modes = ["func"]
reason = "the register port reset is asserted asynchronously and released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_toggle", "u_bridge.answer_toggle"]
reason = "the register bridge's request and answer toggles, each through a two-flop synchronizer (u_bridge.u_request_sync, u_bridge.u_answer_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.port_write", "u_bridge.port_address", "u_bridge.port_write_data"]
to = ["u_bridge.access_write", "u_bridge.access_address", "u_bridge.access_write_data"]
gated_by = ["u_bridge.u_request_sync.sync_stage2"]
reason = "the port holds the request stable until it is acknowledged, and the core takes it only once the synchronized request toggle differs from its answer toggle"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_read_data"]
to = ["u_bridge.reg_rdata"]
gated_by = ["u_bridge.u_answer_sync.sync_stage2"]
reason = "the core holds the read data from its answer toggle on, and the port takes it only once the synchronized answer toggle matches its request"

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location during layout, and each slice chain is entered from a flop of the top next to the slice's scan_in pin"

# release 2.0: workload power at the typical corner with the four slices, every SRAM behind a clock gate
[[goal]]
figure = "power_mw"
max = 95

# ECO 2 on the routed 2.1 top, with spare cells and new wiring only
# The stage routes 53 nets again, those of the 23 spares and their ties, and the router moved the wires
# of 2 neighbours (runs 38 and 39).
[frozen]
start = "build/ppu/12_final.def"

[[goal]]
figure = "nets_rerouted"
max = 55
