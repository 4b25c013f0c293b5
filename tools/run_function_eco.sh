#!/bin/sh
# usage: run_function_eco.sh CONE OUT
# Runs the functional ECO script on the top's repaired routed database with
# laypnr, then streams the result to GDS with the flow's KLayout set-up. The
# DEF is written beside the start in the results folder, because the set-up
# finds its LEFs relative to it.
set -e
level=tl1_top
cone=$1
out=$2
root=$(pwd)
work=$root/build/$level/orfs
results=$work/results/asap7/$level/base
reports=$work/reports/asap7/$level/base
logs=$work/logs/asap7/$level/base

orfs() {
  make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/$level/config.mk" WORK_HOME="$work" \
    OPENROAD_EXE="$PNR_EXE" DONT_USE_CELLS="$DONT_USE" "$@"
}
value() {
  orfs print-$1 2>/dev/null | sed -n "s|^$1: ||p" | tail -1
}

export PLATFORM_DIR=$(value PLATFORM_DIR)
export FILL_CELLS="$(value FILL_CELLS)"
eco_hold=$(value ECO_HOLD_SLACK_MARGIN)
export HOLD_SLACK_MARGIN=${eco_hold:-$(value HOLD_SLACK_MARGIN)}
export SETUP_SLACK_MARGIN=$(value SETUP_SLACK_MARGIN)
export DONT_USE_CELLS="$DONT_USE"
export ECO_SLOW_LIBS="$(value SLOW_LIB_FILES)"
export ECO_FAST_LIBS="$(value FAST_LIB_FILES)"
export ECO_SDC=$root/constraints/$level.sdc
export ECO_DB=$results/7_eco.odb
export ECO_CONE=$root/$cone
export ECO_REPORTS=$reports
export ECO_OUT=$results/8_function_eco
export ECO_REMOVED=$root/$out/removed_cells.txt
mkdir -p "$out"
"$PNR_EXE" -exit -no_init -threads "$(value NUM_CORES)" "$root/flow/scripts/function_eco_tl1_top.tcl" \
  > "$logs/8_function_eco.log" 2>&1 || { tail -n 30 "$logs/8_function_eco.log"; exit 1; }
grep '^function eco' "$logs/8_function_eco.log" | grep -v 'routed again '

export GDS_ALLOW_EMPTY="$(value GDS_ALLOW_EMPTY)"
klayout -zz -rd design_name=$level -rd in_def=$results/8_function_eco.def \
  -rd in_files="$(value GDSOAS_FILES)" -rd seal_file="" -rd out_file=$results/8_function_eco.gds \
  -rd tech_file=$work/objects/asap7/$level/base/klayout.lyt -rd layer_map="$(value GDS_LAYER_MAP)" \
  -r "$FLOW_HOME/util/def2stream.py" > "$logs/8_function_eco_gds.log" 2>&1

mkdir -p "$out"
for kind in def gds v; do
  cp "$results/8_function_eco.$kind" "$out/final.$kind.new" && mv "$out/final.$kind.new" "$out/final.$kind"
done
cp "$logs/8_function_eco.log" "$out/function_eco.log"
