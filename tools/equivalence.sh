#!/bin/sh
# usage: equivalence.sh LEVEL STAGE_ODB RTL_FILES
# Proves the netlist of a saved stage equal to the RTL with eqcheck, in
# functional mode (scan_en at 0, scan outputs left out of the comparison).
set -e
level=$1
stage=$2
rtl=$3
root=$(pwd)
results=$(realpath build/$level/orfs/results/asap7/$level/base)
# eqcheck refuses paths through links, so it runs in the real build folder
work=$(realpath build)/$level/equivalence
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

rm -rf "$work"
mkdir -p "$work/in"
libs=""
for vt in L R SL; do
  for group in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz \
               SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
    libs="$libs $lib_dir/asap7sc7p5t_$group"
  done
done
libs="$libs $lib_dir/fakeram_256x128.lib"

# reference from the RTL, without the scan outputs that the layout adds
lib_options=""
for lib in $libs; do
  lib_options="$lib_options --lib $lib"
done
gatesyn ref --top "$level" $lib_options --remove-port scan_out \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" $(for file in $rtl; do echo "$root/$file"; done) > "$work/ref.log" 2>&1

# netlist of the stage, less tap cells and scan outputs
cat > "$work/netlist.tcl" <<TCL
read_db $results/$stage
write_verilog -remove_cells {TAPCELL*} $work/in/stage.v
TCL
"$PNR_EXE" -exit -no_init "$work/netlist.tcl" > "$work/netlist.log" 2>&1
python3 "$root/tools/drop_port.py" scan_out "$work/in/stage.v" "$work/in/net.v"

cp -r "$root/build/$level/synth/stages" "$work/in/stages"
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$(echo $libs | sed 's/ /, /g')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
