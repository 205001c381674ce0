include = "signoff/ppu_slice.limits.toml"
design = "designs/ppu_slice.json"

[files]
synth = "build/ppu_slice/1_synth.v"
def = "build/ppu_slice/12_final.def"
gds = "build/ppu_slice/12_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ppu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppu_slice.shift.sdc"]

# slice ports face top flops a short way across the west band, so each side gets 40% of the period
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location during layout"
