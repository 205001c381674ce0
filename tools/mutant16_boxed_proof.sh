#!/bin/bash
# usage: tools/mutant16_boxed_proof.sh OUT_DIR [SECONDS]
# Mutant 16 of the top (reset value of u_slice3.u_epoch.state inverted in bit 0, RUN becomes DRAIN),
# rebuilt from rtl/ with that one change, against rtl/. Slices 0 to 2 are the same module in both
# designs and stand as boxes of the slice's hand-off Liberty view: their inputs are compared and their
# outputs are free inputs common to both, so a pass holds for any behaviour of those slices.
set -euo pipefail

mkdir -p "$1"
out=$(realpath "$1")
seconds=${2:-1800}
threads=${THREADS:-4}
project=$(realpath "$(dirname "$0")/..")
kit=$(realpath "$project/build/kit/asap7/lib/NLDM")
box=$(realpath "$project/build/ppu_slice/handoff/ppu_slice_ss.lib")
rtl=$project/rtl

# slice 3 as its own module, the mutant's with the changed reset value
mkdir -p "$out/src" "$out/in" "$out/lib"
cp "$box" "$out/lib/ppu_slice_box.lib"
sed 's/^  ppu_slice u_slice3 (/  ppu_slice_kept u_slice3 (/' "$rtl/ppu.sv" > "$out/src/ppu.sv"
sed 's/^module ppu_slice$/module ppu_slice_kept/' "$rtl/ppu_slice.sv" > "$out/src/ppu_slice_kept.sv"
sed -e 's/^module ppu_slice$/module ppu_slice_kept/' -e 's/^  ppu_slice_epoch u_epoch (/  ppu_slice_epoch_mutant u_epoch (/' \
  "$rtl/ppu_slice.sv" > "$out/src/ppu_slice_kept_mutant.sv"
sed -e 's/^module ppu_slice_epoch (/module ppu_slice_epoch_mutant (/' -e '0,/      state <= RUN;/s//      state <= DRAIN;/' \
  "$rtl/ppu_slice_epoch.sv" > "$out/src/ppu_slice_epoch_mutant.sv"
for file in ppu.sv ppu_slice_kept.sv ppu_slice_kept_mutant.sv ppu_slice_epoch_mutant.sv; do
  test -s "$out/src/$file"
done
test "$(diff "$rtl/ppu_slice_epoch.sv" "$out/src/ppu_slice_epoch_mutant.sv" | grep -c '^>')" = 2

common=$(python3 -c "
import json, sys
files = json.load(open('$project/design.json'))['files']
print(' '.join('$project/' + f for f in files if f not in ('rtl/ppu.sv', 'rtl/ppu_slice.sv')))")

# both designs lowered alike to gate cells, assertions dropped, undefined bits tied low
for design in original mutant; do
  if [ $design = original ]; then
    extra="$out/src/ppu.sv $out/src/ppu_slice_kept.sv"
  else
    extra="$out/src/ppu.sv $out/src/ppu_slice_kept_mutant.sv $out/src/ppu_slice_epoch_mutant.sv"
  fi
  yosys -q -l "$out/$design.lower.log" -p "read_liberty -lib $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $kit/fakeram_256x64.lib $kit/fakeram7_256x256.lib $out/lib/ppu_slice_box.lib; read_slang $common $extra --top ppu; \
    hierarchy -top ppu; proc; chformal -remove; flatten; opt; memory_collect; memory_map; opt; techmap; opt -fast; \
    setundef -zero; opt -fast; setattr -unset init; write_verilog -noexpr -noattr $out/in/$design.v"
done

# the designs may differ in the one register alone
changed=$(diff "$out/in/original.v" "$out/in/mutant.v" | grep -c '^[<>]' || true)
if [ "$changed" != 2 ]; then
  echo "lowered designs differ in $changed lines, expected 2"
  exit 5
fi

cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/original.v']
  - ['in/mutant.v']
verilog_design1_top: ppu
verilog_design2_top: ppu
liberty_files: ['$kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib', '$kit/fakeram_256x64.lib', '$kit/fakeram7_256x256.lib', '$out/lib/ppu_slice_box.lib']
mode: reset
reset: {rst_n: 0, reg_rst_n: 0}
reset_cycles: 4
fine_cells: both
clock: [clk, reg_clk]
control_rule: off
constants: {scan_en: 0}
threads: $threads
budget_wall_s: $seconds
report_json: report.json
JOB

# eqcheck takes no input through a link or in its working folder
cd "$out"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -E "Verdict|stayed unknown" eqcheck.log | cut -c1-300
exit $status
