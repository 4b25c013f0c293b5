#!/bin/sh
# usage: run_eco.sh LEVEL
# Runs the repair script on the level's routed database with laypnr, then
# streams the result to GDS with the flow's KLayout set-up. The DEF stays in
# the results folder, because the set-up finds its LEFs relative to it.
set -e
level=$1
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
# a level may repair hold on the routed database to a margin of its own
eco_hold=$(value ECO_HOLD_SLACK_MARGIN)
export HOLD_SLACK_MARGIN=${eco_hold:-$(value HOLD_SLACK_MARGIN)}
# and may keep setup slack in hand while it does
eco_hold_setup=$(value ECO_HOLD_SETUP_MARGIN)
if [ -n "$eco_hold_setup" ]; then
  export ECO_HOLD_SETUP_MARGIN=$eco_hold_setup
fi
export SETUP_SLACK_MARGIN=$(value SETUP_SLACK_MARGIN)
export DONT_USE_CELLS="$DONT_USE"
export ECO_SLOW_LIBS="$(value SLOW_LIB_FILES)"
export ECO_FAST_LIBS="$(value FAST_LIB_FILES)"
export ECO_SDC=$root/constraints/$level.sdc
export ECO_SPEF_DIR=${ECO_SPEF_DIR:-$root/build/signoff/$level/parasitics}

# The stage starts from the final database of the flow, so that make gives the
# same result whatever sign-off runs have left behind. A round asked for with
# ECO_SIGNOFF_ROUND=1 starts instead from the database that the last sign-off
# run read, and times it with that run's parasitics.
export ECO_DB=$results/6_final.odb
if [ "${ECO_SIGNOFF_ROUND:-0}" = 1 ]; then
  [ -f "$ECO_SPEF_DIR/SS.spef" ] || { echo "run_eco.sh: no sign-off parasitics in $ECO_SPEF_DIR" >&2; exit 1; }
  export ECO_DB=$results/7_eco.odb
fi
export ECO_REPORTS=$reports
export ECO_OUT=$results/7_eco
"$PNR_EXE" -exit -no_init -threads "$(value NUM_CORES)" "$root/flow/scripts/eco.tcl" 2>&1 | tee "$logs/7_eco.log"

# a level's own clock round on the repaired database, where it has one
clock_eco=$root/flow/scripts/clock_eco_$level.tcl
if [ -f "$clock_eco" ]; then
  "$PNR_EXE" -exit -no_init -threads "$(value NUM_CORES)" "$clock_eco" > "$logs/7_eco_clock.log" 2>&1 || {
    tail -n 20 "$logs/7_eco_clock.log"; exit 1; }
  grep '^clock eco:' "$logs/7_eco_clock.log"
fi

export GDS_ALLOW_EMPTY="$(value GDS_ALLOW_EMPTY)"
klayout -zz -rd design_name=$level -rd in_def=$results/7_eco.def \
  -rd in_files="$(value GDSOAS_FILES)" -rd seal_file="" -rd out_file=$results/7_eco.gds \
  -rd tech_file=$work/objects/asap7/$level/base/klayout.lyt -rd layer_map="$(value GDS_LAYER_MAP)" \
  -r "$FLOW_HOME/util/def2stream.py" > "$logs/7_eco_gds.log" 2>&1
