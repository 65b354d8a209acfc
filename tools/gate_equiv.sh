#!/bin/bash
# Proves each gated SRAM wrapper, macro model included, equal to the ungated wrapper of the commit before the gates.
# Usage: tools/gate_equiv.sh OUT_DIR [WRAPPER_FILE...]
set -euo pipefail

out=$(realpath -m "$1")
shift
if [ $# -eq 0 ]; then
  set -- rtl/fmw_sram_128x64.sv rtl/fmw_sram_64x64.sv
fi
wrappers=("$@")
ungated_commit=${UNGATED_COMMIT:-f93931b}
threads=${EQUIV_THREADS:-5}
rm -rf "$out" && mkdir -p "$out/ungated"

git archive "$ungated_commit" rtl | tar -x -C "$out/ungated"

# The ungated wrappers get an unread scan_en, so that the ports match and scan_en stays free.
sed -i 's/^  input  logic        clk,$/&\n  input  logic        scan_en,/' "$out"/ungated/rtl/fmw_sram_*.sv

liberty_files=$(ls $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_SS_nldm_*.lib* | sed "s/.*/'&'/" | paste -sd,)
status=0
for wrapper in "${wrappers[@]}"; do
  module=$(basename "$wrapper" .sv)
  macro=fakeregfile_${module#fmw_sram_}
  run="$out/$module"
  mkdir -p "$run/in"

  # The macro's model stays in both designs, so the memory itself is compared.
  printf '%s\n' "$out/ungated/rtl/models/$macro.sv" "$out/ungated/rtl/$module.sv" > "$run/ungated.f"
  printf '%s\n' "$(realpath rtl/models/$macro.sv)" "$(realpath flow/lib/fmw_clock_gate.v)" "$(realpath "$wrapper")" > "$run/synth.f"

  gatesyn ref --top "$module" -o "$run/in/ref.v" --findings "$run/in/ref.v.findings" --ignore-assertions \
    -f "$run/ungated.f" > "$run/ref.log" 2>&1
  : > "$run/none.sdc"
  # The 128-word model is flattened to registers, past the default memory limit.
  gatesyn -e 'set_memory_limit 8192' \
    "set argv {$module $run/synth $run/synth.f $run/none.sdc $threads {} {}}" 'source tools/synth.tcl' > "$run/synth.log" 2>&1
  cp "$run/synth/$module.v" "$run/in/net.v"
  cp -r "$run/synth/stages" "$run/in/stages"
  grep -c ICGx1_ASAP7_75t_R "$run/in/net.v" | sed 's/^/clock gates in the netlist: /'

  # The model's x on a read of the word written at the same edge may stand for any value.
  cat > "$run/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: [$liberty_files]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
clock_gates: as_enables
control_rule: off
hints: ['in/stages']
budget_wall_s: 1800
threads: $threads
report_json: 'report.json'
YAML

  (cd "$run" && eqcheck --config job.yaml > equiv.log 2>&1) && result=pass || { result="fail (exit $?)"; status=1; }
  echo "$module: $result"
  grep -E 'Verdict' "$run/equiv.log" | cut -c1-400
done
exit $status
