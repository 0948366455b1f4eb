#!/bin/sh
# Equivalence of the ECO's patched RTL, with a register's output tied by a patch, with the frozen RTL
set -e

# Arguments: the tie patch, the work folder, the folder of the patched sources (rtl/ and constraints/), then the
# frozen RTL files in the order of design.json. The patched copy takes the same files from its own rtl/ folder.
# ECO_TIE_REGISTER names the tied register (u_core.u_regs.min_count) and ECO_TIE_BITS its width; the candidate must
# hold exactly these bits beyond the frozen design's registers, and eqcheck must count them.
# LIBS_SLOW names the Liberty files; TECH_LEF, CELL_LEF, SIGNOFF_SDC_DIR and DESIGN_TOP are as for synthesis.
# Exit: eqcheck's own status (0 equal, 1 unequal, 2 no answer, 3 and 4 refused, 5 could not run), 5 where a step
# before or after eqcheck failed, and 6 where eqcheck ran past its wall budget and was stopped.
tie_patch=$1
work=$(realpath -m "$2")
eco_src=$3
shift 3
python=${PYTHON:-python3}
threads=${ECO_TIE_THREADS:-4}
budget=${ECO_TIE_BUDGET_S:-1200}
register=${ECO_TIE_REGISTER:-u_core.u_regs.min_count}
bits=${ECO_TIE_BITS:-6}
top=pipit_chip

for file in "$tie_patch" "$eco_src/.applied" tools/synth.tcl tools/equiv_pads.v tools/equiv_boxes.v "$@"; do
    [ -f "$file" ] || { echo "eco_tie: FAIL $file is missing"; exit 5; }
done

# eqcheck refuses paths through links and inputs in its own folder, so it works in the real folder with inputs below
rm -rf "$work"
mkdir -p "$work/in/synth" "$work/src"
cp -r "$eco_src/rtl" "$eco_src/constraints" "$work/src/"

echo "eco_tie: applying $tie_patch to a copy of $eco_src"
out=$(patch -p1 -F 0 -d "$work/src" --no-backup-if-mismatch < "$tie_patch") || {
    echo "$out"; echo "eco_tie: FAIL $tie_patch does not apply"; exit 5; }
if echo "$out" | grep -Eq 'offset|fuzz'; then
    echo "$out"; echo "eco_tie: FAIL $tie_patch applies only with an offset or fuzz"; exit 5
fi

cell_libs=$(for lib in $LIBS_SLOW; do case $lib in *sg13g2_io_*) ;; *) echo "$lib" ;; esac; done)
libs=""
for lib in $cell_libs; do libs="$libs --lib $lib"; done
boxes=""
for pad in sg13g2_IOPadTriOut16mA sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss; do
    boxes="$boxes --blackbox $pad"
done
cp tools/equiv_pads.v "$work/in/pads.v"

# The golden is the frozen RTL, written as a reference as for the layout's equivalence
echo "eco_tie: writing the reference of the frozen RTL"
gatesyn ref --threads "$threads" --top $top $libs $boxes --all-boxes -o "$work/in/ref.v" \
    --findings "$work/in/findings.txt" "$@" tools/equiv_pads.v tools/equiv_boxes.v > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; echo "eco_tie: FAIL the reference was not written"; exit 5; }

# The candidate is the tied copy, synthesized by the project's script with two changes: the thread count, and the
# tied register kept by set_dont_touch. Synthesis would otherwise drop it, since nothing reads it, and eqcheck would
# never see it.
echo "eco_tie: synthesizing the tied copy, keeping $register"
sed -e "s/^set_thread_count [0-9]*$/set_thread_count $threads/" \
    -e "s/^link_design \\\$top$/&\\nset_dont_touch [get_cells {$register*}]/" tools/synth.tcl > "$work/synth.tcl"
if ! grep -qx "set_thread_count $threads" "$work/synth.tcl" \
    || ! grep -qxF "set_dont_touch [get_cells {$register*}]" "$work/synth.tcl"; then
    echo "eco_tie: FAIL tools/synth.tcl has no 'set_thread_count' or 'link_design \$top' line to change"; exit 5
fi
for file in "$@"; do echo "$work/src/$file"; done > "$work/files.f"
gatesyn --run-record "$work/synth.json" "$work/synth.tcl" "$work/in/synth" "$work/files.f" \
    "$work/src/constraints/func.sdc" $LIBS_SLOW > "$work/synth.log" 2>&1 \
    || { tail -20 "$work/synth.log"; echo "eco_tie: FAIL the synthesis of the tied copy failed"; exit 5; }
grep '\[FLOW-040\]' "$work/synth.log" | sed 's/^/eco_tie: synthesis: /' | cut -c1-119
kept=$(grep -c "^ *sg13g2_[a-z0-9_]* \\\\$register\\[[0-9]*\\]" "$work/in/synth/pipit.v" || true)
echo "eco_tie: the candidate holds $kept register bits of $register"
if [ "$kept" -ne "$bits" ]; then
    echo "eco_tie: FAIL the candidate should hold $bits bits of $register"; exit 5
fi

# Registers are free, as in the layout's equivalence: pairing them one to one by name fails at the 13 registers
# that reset to 1, which the library's flip-flops store as their complement. Scan enable and test mode are held at
# 0. The synthesis stages are not given as hints, since they name the pads, which eqcheck does not find there; so
# no_guess holds: nothing may be dropped or guessed.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/synth/pipit.v', 'in/pads.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    sep=""
    for lib in $cell_libs; do printf "%s'%s'" "$sep" "$lib"; sep=", "; done
    echo "]"
    echo "mode: replace"
    echo "no_guess: true"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk_core', 'sensor_clk', 'spi_sclk']"
    echo "control_rule: off"
    echo "constants: {test_scan_en: 0, test_mode: 0}"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

echo "eco_tie: comparing the tied copy with the frozen RTL, scan enable and test mode held at 0"
cd "$work"
status=0
timeout $((budget + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
if [ "$status" -eq 124 ]; then
    echo "eco_tie: FAIL eqcheck ran past its wall budget of $budget s and was stopped"
    exit 6
fi
grep 'Verdict:' equiv.log | tail -n 1 | sed 's/.*\] Verdict:/eco_tie: eqcheck verdict:/' || tail -5 eqcheck.out

# Print the report's figures: the registers of each side, and the differences
if [ ! -f report.json ]; then
    echo "eco_tie: FAIL eqcheck wrote no report (exit $status)"
    [ "$status" -ne 0 ] && exit "$status"
    exit 5
fi
$python - report.json "$bits" "$status" <<'EOF' || { [ "$status" -ne 0 ] || status=5; }
import json, sys
report = json.load(open(sys.argv[1]))
bits = int(sys.argv[2])
designs = {design["role"]: design for design in report["designs"]}
counted = report["counted"]
comparison = report["comparison"]
print(f"eco_tie: verdict {report['verdict']}, exit {report['exit_code']}, {report['resources']['wall_s']:.1f} s")
print(f"eco_tie: stores as eqcheck counts them: {counted['stores'][0]} in the frozen RTL, {counted['stores'][1]} in "
      f"the tied copy; instances dropped {counted['instances_dropped']}")
for role in ("golden", "candidate"):
    free = designs[role]["free_variables"]
    points = designs[role]["compare_points"]
    print(f"eco_tie: {role}: register outputs {free['sequential_outputs']}, constant {free['constant']}, "
          f"one-sided {free['one_sided']}; compare points {points['collected']}, one-sided {points['one_sided']}, "
          f"open {points['open']}")
print(f"eco_tie: compare points {comparison['compare_points_compared']} compared of "
      f"{comparison['compare_points_comparable']}, outputs {counted['outputs_compared']}, box pins "
      f"{counted['box_pins_compared']}, differences {comparison['differences_found']}")
for difference in comparison["differences"]:
    print(f"eco_tie: difference {json.dumps(difference)[:400]}")
if sys.argv[3] == "0" and counted["stores"][1] - counted["stores"][0] != bits:
    sys.exit(f"eco_tie: FAIL eqcheck counted {counted['stores'][1] - counted['stores'][0]} more stores in the tied "
             f"copy, not the {bits} bits of the tied register")
EOF

if [ "$status" -eq 0 ]; then
    echo "eco_tie: PASS, the tied copy equals the frozen RTL"
else
    echo "eco_tie: FAIL, the proof ended with $status (only 0 passes); see $work/equiv.log"
fi
exit "$status"
