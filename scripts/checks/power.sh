#!/bin/sh
# usage: power.sh OUT SIM_DIR PARTITION_DEF TOP_DEF
# Needs PNR_EXE, FLOW_HOME, PARTITION_LEFS, TOP_LEFS, TYPICAL_LIBS and
# PARTITION_VIEW (the partition's typical Liberty). PARTITION_SPEF and
# TOP_SPEF are read when set, else parasitics are estimated from placement.
out=$1
sim=$2
partition_def=$3
top_def=$4
workloads="full_load quarter_load idle"
fail() {
  echo "$1"
  echo "power FAIL: $2"
  exit 1
}

for file in "$partition_def" "$top_def" "$PARTITION_VIEW"; do
  [ -f "$file" ] || fail "missing $file" "no placed design"
done
rm -rf "$out"
mkdir -p "$out"

# activity of each workload's window, for the top and each partition
for workload in $workloads; do
  [ -f "$sim/$workload.vcd" ] || fail "missing $sim/$workload.vcd" "no simulation of $workload"
  levels="--level tl1_tb.dut $top_def $out/${workload}_top.tcl"
  for index in 0 1 2 3; do
    levels="$levels --level tl1_tb.dut.u_bank_group$index $partition_def $out/${workload}_partition$index.tcl"
  done
  python3 scripts/checks/power_activity.py --vcd "$sim/$workload.vcd" --log "$sim/$workload.log" \
    --period-ps 1111 $levels > "$out/${workload}_activity.log" 2>&1 ||
    fail "$(tail -n 1 "$out/${workload}_activity.log")" "no activity for $workload"
  grep -h "annotated" "$out/${workload}_activity.log" | sed "s/^/$workload /"
done

# partition, every copy with its own activity
activity=""
for workload in $workloads; do
  for index in 0 1 2 3; do
    activity="$activity ${workload}_partition$index $out/${workload}_partition$index.tcl"
  done
done
POWER_LEFS="$PARTITION_LEFS" POWER_LIBS="$TYPICAL_LIBS" POWER_DEF=$partition_def \
  POWER_SDC=constraints/tl1_bank_group.sdc POWER_SPEF="${PARTITION_SPEF:-}" POWER_ACTIVITY="$activity" \
  POWER_OUT=$out timeout 1800 "$PNR_EXE" -exit -no_init -threads 4 scripts/checks/power.tcl > "$out/partition.log" 2>&1 ||
  fail "$(tail -n 3 "$out/partition.log")" "partition report stopped"

# top, with the partitions as their typical view
activity=""
for workload in $workloads; do
  activity="$activity ${workload}_top $out/${workload}_top.tcl"
done
POWER_LEFS="$TOP_LEFS" POWER_LIBS="$TYPICAL_LIBS $PARTITION_VIEW" POWER_DEF=$top_def \
  POWER_SDC=constraints/tl1_top.sdc POWER_SPEF="${TOP_SPEF:-}" POWER_ACTIVITY="$activity" \
  POWER_OUT=$out timeout 1800 "$PNR_EXE" -exit -no_init -threads 4 scripts/checks/power.tcl > "$out/top.log" 2>&1 ||
  fail "$(tail -n 3 "$out/top.log")" "top report stopped"

describe() {
  echo "$1 $(basename "$2") with $(grep -h '^parasitics:' "$3" | sed 's/^parasitics: //; s|.*/||')"
}
python3 scripts/checks/power_ratios.py --dir "$out" --ratio idle 15 --ratio quarter_load 40 --table "$out/split.tsv" \
  --source "$(describe partition "$partition_def" "$out/partition.log"), $(describe top "$top_def" "$out/top.log")"
