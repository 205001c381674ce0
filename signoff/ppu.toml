include = "signoff/ppu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ppu/1_synth.v"
def = "build/ppu/6_final.def"
gds = "build/ppu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ppu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppu.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "ppu_slice"
lef = "build/ppu_slice/handoff/ppu_slice.lef"
gds = "build/ppu_slice/6_final.gds"
lib = { slow = "build/ppu_slice/handoff/ppu_slice_ss.lib", fast = "build/ppu_slice/handoff/ppu_slice_ff.lib", typical = "build/ppu_slice/handoff/ppu_slice_tt.lib" }
report = "build/signoff/ppu_slice/report.json"

[[crossing]]
scheme = "synchroniser"
from = ["reg_rst_n", "rst_n"]
reason = "asynchronous resets, released through two-stage synchronizers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location during layout"
