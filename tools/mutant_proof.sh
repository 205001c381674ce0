#!/bin/bash
# usage: tools/mutant_proof.sh MUTANTS_DIR NUMBER OUT_DIR [SECONDS]
set -euo pipefail

mutants=$(realpath "$1")
number=$2
mkdir -p "$3"
out=$(realpath "$3")
seconds=${4:-1800}
threads=${THREADS:-3}
project=$(realpath "$(dirname "$0")/..")
kit=$(realpath "$project/build/kit/asap7/lib/NLDM")

# the mutated design with its selection fixed, once without a mutant and once with this one
python3 - "$mutants/mutated.v" "$out" "$number" <<'EOF'
import sys
text = open(sys.argv[1]).read()
head = text[:text.index("module signoff_select")]
for name, value in (("original", "150'd0"), ("mutant", "150'd1 << %s" % sys.argv[3])):
    with open("%s/%s.v" % (sys.argv[2], name), "w") as f:
        f.write(head + "module signoff_select(output [149:0] on);\n  assign on = %s;\nendmodule\n" % value)
EOF

# eqcheck reads gate cells but no word cells in the candidate, and no x on a gate pin, so both
# designs are lowered the same way and their undefined bits tied low
mkdir -p "$out/in"
for design in original mutant; do
  yosys -q -l "$out/$design.lower.log" -p "read_verilog -sv -lib $mutants/boxes.v; read_verilog -sv $out/$design.v; \
    hierarchy -top ppu; proc; flatten; opt; memory_collect; memory_map; opt; techmap; opt -fast; setundef -zero; opt -fast; \
    setattr -unset init; write_verilog -noexpr -noattr $out/in/$design.v"
done

cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/original.v']
  - ['in/mutant.v']
verilog_design1_top: ppu
verilog_design2_top: ppu
liberty_files: ['$kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib', '$kit/fakeram_256x64.lib', '$kit/fakeram7_256x256.lib']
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
EOF

# eqcheck takes no input through a link or in its working folder
cd "$out"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep "Verdict" eqcheck.log | cut -c1-240
exit $status
