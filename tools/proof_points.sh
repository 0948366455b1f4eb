#!/bin/bash
# Proof of the lanes' accumulators or correlators in a layout netlist
set -e -o pipefail

# Take the unit, the netlist, the work folder, then the golden's sources; LIBS_SLOW names the Liberty files, and
# FLIP_REGISTER a register whose first gate before its data pin the cut swaps, for a bad input
unit=$1
netlist=$2
work=$(realpath -m "$3")
shift 3
python=${PYTHON:-python3}
case $unit in
    accumulator)
        ports=(--port lane0_sample='u_core.u_lane0.u_window.window[11:0]'
               --port lane1_sample='u_core.u_lane1.u_window.window[11:0]'
               --port lane0_record=u_core.u_lane0.u_window.record --port lane1_record=u_core.u_lane1.u_window.record
               --port merge_window=u_core.u_regs.merge_window) ;;
    correlator)
        ports=(--port lane0_window=u_core.u_lane0.u_window.window --port lane1_window=u_core.u_lane1.u_window.window
               --port gain=u_core.u_regs.gain --port thresh_high=u_core.u_regs.thresh_high
               --port thresh_low=u_core.u_regs.thresh_low) ;;
    *)
        echo "proof_points: FAIL unknown unit '$unit', only accumulator and correlator"; exit 5 ;;
esac
top=${unit}_lanes
cell_lib=""
for lib in $LIBS_SLOW; do case $lib in *sg13g2_stdcell_*) cell_lib=$lib ;; esac; done
if [ -z "$cell_lib" ] || [ ! -f "$cell_lib" ]; then
    echo "proof_points: FAIL no cell Liberty among LIBS_SLOW"; exit 5
fi
if [ ! -f "$netlist" ]; then
    echo "proof_points: FAIL $netlist is missing"; exit 5
fi
rm -rf "$work"
mkdir -p "$work/in"

# Cut both lanes' units and what feeds them out of the netlist
echo "proof_points: cutting the ${unit}s out of $netlist"
$python scripts/register_cone.py "$netlist" --liberty "$cell_lib" --top "$top" --out "$work/in/net.v" \
    --group lane0=u_core.u_lane0.u_$unit. --group lane1=u_core.u_lane1.u_$unit. \
    "${ports[@]}" --port test_scan_en=test_scan_en_core --scan-data scan_data --registers "$work/registers.txt" \
    ${FLIP_REGISTER:+--flip "$FLIP_REGISTER"} | tee "$work/cut.log"
scan_bits=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_data,$/\1/p' "$work/in/net.v")
if [ -z "$scan_bits" ]; then
    echo "proof_points: FAIL the cut has no scan_data port"; exit 5
fi

echo "proof_points: writing the reference of the golden"
gatesyn ref --top "$top" -G SCAN_BITS=$((scan_bits + 1)) --lib "$cell_lib" -o "$work/in/ref.v" \
    --findings "$work/in/findings.txt" "$@"

# Registers pair by name, one to one; scan enable is held off as in the chip's equivalence
echo "proof_points: comparing the cut with the golden, registers paired, scan held off"
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cell_lib']
registers: paired
golden_x: free
coarse_cells: true
clock: ['lane0_clk', 'lane1_clk']
control_rule: off
constants: {test_scan_en: 0}
threads: 4
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equiv.log'
EOF

cd "$work"
status=0
eqcheck --config job.yaml || status=$?

# Print the figures of the report, and list the proved registers only when every register was compared
$python - report.json registers.txt "$status" <<'EOF' || status=5
import json, sys
report = json.load(open(sys.argv[1]))
registers = open(sys.argv[2]).read().split()
comparison = report["comparison"]
counted = report["counted"]
candidate = [design for design in report["designs"] if design["role"] == "candidate"][0]["compare_points"]
golden_inputs = [design for design in report["designs"] if design["role"] == "golden"][0]["free_variables"]
print(f"proof_points: verdict {report['verdict']}, exit {report['exit_code']}")
print(f"proof_points: registers {counted['stores'][0]} in the golden, {counted['stores'][1]} in the cut; inputs and "
      f"register outputs matched by name {golden_inputs['common']} of {golden_inputs['collected']}")
print(f"proof_points: compare points {comparison['compare_points_compared']} compared of "
      f"{comparison['compare_points_comparable']}, candidate pins {candidate['sequential_inputs']}, "
      f"open {candidate['open']}, broken {candidate['broken']}, differences {comparison['differences_found']}")
print(f"proof_points: {report['resources']['wall_s']:.1f} s")
if sys.argv[3] == "0":
    paired = report["registers"]["paired"]
    if not (len(registers) == paired == counted["stores"][1] == comparison["compare_points_compared"]):
        sys.exit(f"proof_points: FAIL the cut lists {len(registers)} registers, but {paired} were paired and "
                 f"{comparison['compare_points_compared']} compared")
    with open("proved.txt", "w") as handle:
        handle.write("".join(f"{name}\n" for name in registers))
    print(f"proof_points: {len(registers)} proved registers listed in proved.txt")
EOF
if [ "$status" -eq 0 ]; then
    echo "proof_points: PASS, both ${unit}s equal the golden"
else
    echo "proof_points: FAIL, the proof ended with $status (only 0 passes); see $work/equiv.log"
fi
exit "$status"
