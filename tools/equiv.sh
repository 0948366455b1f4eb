#!/bin/sh
# Equivalence of a layout netlist with the RTL
set -e

# Take the netlist, then the RTL files in their order; LIBS_SLOW names the Liberty files
netlist=$1
shift

# eqcheck refuses paths through links and inputs in its own folder, so it works in the real folder below build/
work=$(realpath -m build)/equiv
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r build/synth/stages "$work/in/stages"
cp tools/equiv_pads.v "$work/in/pads.v"

echo "equiv: writing the reference of the RTL"
# The pads come in as logic from their own models, and the other cells from Liberty
cell_libs=$(for lib in $LIBS_SLOW; do case $lib in *sg13g2_io_*) ;; *) echo "$lib" ;; esac; done)
libs=""
for lib in $cell_libs; do libs="$libs --lib $lib"; done
boxes=""
for pad in sg13g2_IOPadTriOut16mA sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss; do
    boxes="$boxes --blackbox $pad"
done
gatesyn ref --threads 8 --top pipit_chip $libs $boxes --all-boxes -o "$work/in/ref.v" \
    --findings "$work/in/findings.txt" "$@" tools/equiv_pads.v tools/equiv_boxes.v

echo "equiv: comparing $netlist with the RTL, scan held off"
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/pads.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'pipit_chip'"
    echo "verilog_design2_top: 'pipit_chip'"
    printf "liberty_files: ["
    sep=""
    for lib in $cell_libs; do printf "%s'%s'" "$sep" "$lib"; sep=", "; done
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk_core', 'sensor_clk', 'spi_sclk']"
    echo "control_rule: off"
    echo "constants: {test_scan_en: 0, test_mode: 0}"
    echo "hints: ['in/stages']"
    echo "threads: 8"
    echo "budget_wall_s: 1800"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -eq 0 ]; then
    echo "equiv: PASS, the netlist equals the RTL"
else
    echo "equiv: FAIL, eqcheck ended with $status (only 0 passes); see $work/equiv.log"
fi
exit "$status"
