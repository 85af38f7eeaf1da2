#!/usr/bin/env bash
# Equivalence of a dmc netlist with the RTL
set -euo pipefail

netlist=$1
work=$2
synth_netlist=$3
stages=$4
shift 4
sources=("$@")

cell_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=${SRAM_LIB:?SRAM_LIB names the run-time SRAM Liberty}
budget=${EQCHECK_BUDGET_S:-3600}

# Check the inputs
for file in "$netlist" "$synth_netlist" "$cell_lib" "$sram_lib" "$stages/hints.lec" "${sources[@]}"; do
  test -f "$file" || { echo "equivalence: missing $file" >&2; exit 2; }
done
test ${#sources[@]} -gt 0 || { echo "equivalence: no RTL sources" >&2; exit 2; }
sram_lib=$(realpath "$sram_lib")

# Work in the real folder, with the inputs one folder below it
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

# Copy a netlist without scan_out, which the flow rewires to the chains
strip_scan_out() {
  python3 - "$1" "$2" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
start = re.search(r"\bmodule\s+dmc\b", text)
if not start:
    sys.exit("equivalence: no module dmc in " + sys.argv[1])
end = text.index(";", start.end())
header, body = text[:end], text[end:]
header, ports = re.subn(r",\s*scan_out\b", "", header)
body, outputs = re.subn(r"^(\s*)output(\s*\[8:0\]\s*scan_out\s*;)", r"\1wire\2", body, count=1, flags=re.M)
if ports != 1 or outputs != 1:
    sys.exit("equivalence: scan_out is not an output port of dmc in " + sys.argv[1])
open(sys.argv[2], "w").write(header + body)
EOF
}

# Run one job; only exit 0 passes
prove() {
  local job=$1
  echo "equivalence: $job, at most $budget s"
  local status=0
  (cd "$work" && timeout $((budget + 300)) "${EQCHECK:-eqcheck}" --config "$job.yaml" > "out/$job.log" 2>&1) || status=$?
  grep -h "Verdict" "$work/out/$job.log" || tail -5 "$work/out/$job.log"
  if [ "$status" -ne 0 ]; then
    echo "equivalence: FAIL in $job (exit $status), see $work/out" >&2
    exit 1
  fi
}

# Write the reference without the scan outputs, which the RTL ties low
echo "equivalence: reference from ${#sources[@]} sources"
"${GATESYN:-gatesyn}" ref --top dmc --lib "$cell_lib" --lib "$sram_lib" --remove-port scan_out --threads 4 \
  -o "$work/in/ref.v" --findings "$work/in/ref.found" "${sources[@]}" > "$work/out/ref.log" 2>&1 \
  || { tail -20 "$work/out/ref.log" >&2; exit 2; }
strip_scan_out "$synth_netlist" "$work/in/synth.v"
cp -r "$stages" "$work/in/stages"

# Let an x of the RTL take any value where the reference holds one
golden_x=free
if cut -f1 "$work/in/ref.found" | grep -qx -e x -e undriven -e full_case -e parallel_case; then
  golden_x=dont_care
fi
echo "equivalence: golden_x $golden_x"

# Prove the synthesized netlist against the RTL, guided by the synthesis stages
cat > "$work/rtl.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: 'dmc'
verilog_design2_top: 'dmc'
liberty_files: ['$cell_lib', '$sram_lib']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'lane_clk0', 'lane_clk1', 'lane_clk2', 'apb_clk', 'scan_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: $budget
threads: 4
report_json: 'out/rtl.json'
log_file: 'out/rtl.eqcheck.log'
EOF
prove rtl

# Prove a later netlist against the synthesized one, register by register
if [ "$(realpath "$netlist")" != "$(realpath "$synth_netlist")" ]; then
  echo "equivalence: netlist $netlist against $synth_netlist"
  strip_scan_out "$netlist" "$work/in/net.v"
  cat > "$work/netlist.yaml" <<EOF
input_paths:
  - ['in/synth.v']
  - ['in/net.v']
verilog_design1_top: 'dmc'
verilog_design2_top: 'dmc'
liberty_files: ['$cell_lib', '$sram_lib']
registers: paired
clock: ['core_clk', 'lane_clk0', 'lane_clk1', 'lane_clk2', 'apb_clk', 'scan_clk']
control_rule: off
constants: {scan_en: 0}
budget_wall_s: $budget
threads: 4
report_json: 'out/netlist.json'
log_file: 'out/netlist.eqcheck.log'
EOF
  prove netlist
fi
echo "equivalence: PASS"
