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

# Port budgets: the largest top's share of each path over the top's placements, with 10% of the
# period added, rounded up to a whole percent and never under 40%
[[timing.port]]
name = ["smp_valid", "smp_page[*]", "smp_requester[*]", "smp_home[*]"]
modes = ["func"]
input_pct = [0, 59]

[[timing.port]]
name = ["smp_ready"]
modes = ["func"]
output_pct = [0, 74]

[[timing.port]]
name = ["crd_valid", "crd_page[*]"]
modes = ["func"]
input_pct = [0, 52]

[[timing.port]]
name = ["crd_ready", "crd_rvalid"]
modes = ["func"]
output_pct = [0, 71]

[[timing.port]]
name = ["crd_rdata[*]"]
modes = ["func"]
output_pct = [0, 47]

[[timing.port]]
name = ["epo_req", "epo_discard"]
modes = ["func"]
input_pct = [0, 51]

[[timing.port]]
name = ["epo_done"]
modes = ["func"]
output_pct = [0, 77]

[[timing.port]]
name = ["cnd_ready"]
modes = ["func"]
input_pct = [0, 51]

[[timing.port]]
name = ["cnd_valid", "cnd_last"]
modes = ["func"]
output_pct = [0, 77]

[[timing.port]]
name = ["cnd_page[*]", "cnd_home[*]", "cnd_target[*]", "cnd_key[*]"]
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = ["cfg_threshold[*]"]
modes = ["func"]
input_pct = [0, 53]

[[timing.port]]
name = ["evt_update", "evt_insert", "evt_drop"]
modes = ["func"]
output_pct = [0, 57]

[[timing.port]]
name = ["rst_n", "scan_en"]
modes = ["func"]
input_pct = [0, 66]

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

# release 2.0: workload power at the typical corner, with every counter macro behind a clock gate
[[goal]]
figure = "power_mw"
max = 18.0
