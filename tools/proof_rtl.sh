#!/bin/sh
# Equivalence of a changed module with its release 1.0 version
set -e

# Arguments: module, release commit, work folder, then the candidate's RTL files
# PROOF_CLOCKS names the clocks and PROOF_RESETS the active-low resets, which are held for the first cycles. Files
# named in PROOF_KEEP stand in the reference as they are, and the reference is read with PROOF_GOLDEN defined.
module=$1
release=$2
work=$(realpath -m "$3")
shift 3

# eqcheck refuses paths through links and inputs in its own folder, so it works in a real folder with inputs below
rm -rf "$work"
mkdir -p "$work/in/golden" "$work/in/candidate"
cell_lib=$(for lib in $LIBS_SLOW; do case $lib in *sg13g2_stdcell_*) echo "$lib" ;; esac; done)
macro_libs=$(for lib in $LIBS_SLOW; do case $lib in *RM_IHPSG13_*) echo "$lib" ;; esac; done)
lib_args="--lib $cell_lib"
for lib in $macro_libs; do lib_args="$lib_args --lib $lib"; done

echo "proof-rtl: $module, taking its sources at $release"
golden_files=""
for file in "$@"; do
    name=$(basename "$file")
    case " $PROOF_KEEP " in
        *" $name "*) cp "$file" "$work/in/golden/$name" ;;
        *) git show "$release:rtl/$name" > "$work/in/golden/$name" ;;
    esac
    golden_files="$golden_files $work/in/golden/$name"
done

echo "proof-rtl: writing the reference of release $release"
gatesyn ref --threads 4 --top "$module" $lib_args -D PROOF_GOLDEN -o "$work/in/ref.v" --findings "$work/in/findings.txt" \
    $golden_files > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

echo "proof-rtl: synthesizing the candidate"
gatesyn --top "$module" $lib_args --threads 4 --same-polarity -o "$work/in/net.v" "$@" \
    > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 1; }

echo "proof-rtl: comparing, clock gates taken as load enables"
boxes=""
[ -f "$work/in/ref.v.boxes" ] && boxes=", 'in/ref.v.boxes'"
{
    echo "input_paths:"
    echo "  - ['in/ref.v'$boxes]"
    echo "  - ['in/net.v'$boxes]"
    echo "verilog_design1_top: '$module'"
    echo "verilog_design2_top: '$module'"
    printf "liberty_files: ['%s'" "$cell_lib"
    for lib in $macro_libs; do printf ", '%s'" "$lib"; done
    echo "]"
    echo "mode: reset"
    printf "reset: {"
    sep=""
    for reset in $PROOF_RESETS; do printf "%s%s: 0" "$sep" "$reset"; sep=", "; done
    echo "}"
    echo "reset_cycles: 4"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock_gates: as_enables"
    printf "clock: ["
    sep=""
    for clock in $PROOF_CLOCKS; do printf "%s'%s'" "$sep" "$clock"; sep=", "; done
    echo "]"
    echo "control_rule: off"
    echo "threads: 4"
    echo "budget_wall_s: 900"
    echo "report_json: 'report.json'"
    echo "log_file: 'proof.log'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
if [ "$status" -eq 0 ]; then
    echo "proof-rtl: PASS, $module equals its release $release version"
else
    echo "proof-rtl: FAIL, eqcheck ended with $status (only 0 passes); see $work/proof.log"
fi
exit "$status"
