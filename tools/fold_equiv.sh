#!/bin/bash
# Proves the RTL equal to release 1.5's sources: release 1.2's RTL with eco/rail_enable.patch and
# eco/rail_spread.patch applied, as they stand at commit 084dfd1.
# Usage: tools/fold_equiv.sh OUT_DIR [SOURCE_COMMIT]
set -euo pipefail

out=$(realpath -m "$1")
source_commit=${2:-084dfd1}
threads=${EQUIV_THREADS:-8}
rm -rf "$out" && mkdir -p "$out/patched" "$out/run/in"

git archive "$source_commit" rtl eco model tb | tar -x -C "$out/patched"
(cd "$out/patched" && patch -s -p1 < eco/rail_enable.patch && patch -s -p1 < eco/rail_spread.patch)

# Files equal to the patched copy need no proof; each module that differs is proved on its own.
design_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/fmw_top.json"))["files"]))')
changed=()
for file in $design_files; do
  if cmp -s "$file" "$out/patched/$file"; then
    echo "same $file"
  else
    echo "differs $file"
    changed+=("$file")
  fi
done > "$out/files.txt"
cat "$out/files.txt"

liberty_files=$(ls $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_SS_nldm_*.lib* | sed "s/.*/'&'/" | paste -sd,)
status=0
for file in "${changed[@]}"; do
  module=$(basename "$file" .sv)
  run="$out/$module"
  mkdir -p "$run/in"
  : > "$run/patched.f"
  : > "$run/synth.f"
  for source in $design_files; do
    echo "$out/patched/$source" >> "$run/patched.f"
    echo "$(realpath "${source/rtl\/fmw_clock_gate.sv/flow/lib/fmw_clock_gate.v}")" >> "$run/synth.f"
  done

  gatesyn ref --top "$module" -o "$run/in/ref.v" --findings "$run/in/ref.v.findings" --ignore-assertions \
    -f "$run/patched.f" > "$run/ref.log" 2>&1
  : > "$run/none.sdc"
  gatesyn tools/synth.tcl "$module" "$run/synth" "$run/synth.f" "$run/none.sdc" "$threads" "" "" > "$run/synth.log" 2>&1
  cp "$run/synth/$module.v" "$run/in/net.v"
  cp -r "$run/synth/stages" "$run/in/stages"
  clocks=$(grep -oE 'input +(logic +)?[a-z_]*clk\b' "$file" | awk '{print "'"'"'"$NF"'"'"'"}' | paste -sd,)
  resets=$(grep -oE 'input +(logic +)?[a-z_]*rst_n\b' "$file" | awk '{print $NF": 0"}' | paste -sd,)

  cat > "$run/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: [$liberty_files]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
control_rule: off
reset: {$resets}
reset_cycles: 4
hints: ['in/stages']
budget_wall_s: 1800
threads: $threads
report_json: 'report.json'
YAML

  (cd "$run" && eqcheck --config job.yaml > equiv.log 2>&1) && result=pass || { result="fail (exit $?)"; status=1; }
  echo "$module: $result"
  grep -E 'Verdict' "$run/equiv.log" | cut -c1-300
done
exit $status
