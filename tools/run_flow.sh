#!/bin/sh
# usage: run_flow.sh LEVEL STEP...
# Runs the named steps of the OpenROAD flow scripts with laypnr, on the
# netlist build/LEVEL/synth.v, and writes a DEF of each saved stage.
set -e
level=$1
shift
root=$(pwd)
work=$root/build/$level/orfs
results=$work/results/asap7/$level/base

mkdir -p "$results"
if ! cmp -s build/$level/synth.v "$results/1_2_yosys.v"; then
  cp build/$level/synth.v "$results/1_2_yosys.v"
fi
cp constraints/$level.sdc "$results/1_2_yosys.sdc"

make -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$root/flow/$level/config.mk" \
  WORK_HOME="$work" \
  OPENROAD_EXE="$PNR_EXE" \
  DONT_USE_CELLS="$DONT_USE" \
  "$@"

# openroad cannot read laypnr's database, so each stage is also written as DEF
for odb in "$results"/[1-6]_*.odb; do
  def=${odb%.odb}.def
  [ -f "$def" ] && [ "$def" -nt "$odb" ] && continue
  RESULTS_DIR=$results STAGE_DB=$odb STAGE_DEF=$def "$PNR_EXE" -exit -no_init "$root/tools/write_def.tcl" > "$def.log" 2>&1
done
