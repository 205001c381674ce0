# Not a sign-off of the design. It measures the top's coverage and mutants at 1 GHz with the one bench
# run that sign-off's simulator fails, '+test=meet +seed=11', left out ("Project checks, Coverage and
# mutants without meet seed 11"): make measure-without-meet writes the design description without that
# run and runs only the coverage and mutant checks. The top's sign-off reads signoff/ppu.toml, whose
# design.json keeps every run. A mutant that only the run left out would catch counts as surviving, and
# lines only it reaches count as missed, so these figures are lower bounds of the whole bench's.
include = "signoff/ppu.limits.toml"
design = "$measure/design.json"
patience = 3

[vars]
measure = "build/measure"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]
