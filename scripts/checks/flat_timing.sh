#!/bin/sh
# usage: flat_timing.sh OUT PARTITION_DIR TOP_DIR
# A level's folder is a sign-off output (layout/final.v, parasitics/CORNER.spef)
# or the flow's results (6_final.v, 6_final.spef). Needs SLOW_LIBS and FAST_LIBS.
out=$1
partition_dir=$2
top_dir=$3
fail() {
  echo "$1"
  echo "flat timing FAIL: $2"
  exit 1
}

netlist() {
  for file in "$1/layout/final.v" "$1/6_final.v"; do
    [ -f "$file" ] && { echo "$file"; return; }
  done
}
parasitics() {
  case $2 in
    slow) name=SS ;;
    fast) name=FF ;;
  esac
  for file in "$1/parasitics/$name.spef" "$1/6_final.spef"; do
    [ -f "$file" ] && { echo "$file"; return; }
  done
}

partition_netlist=$(netlist "$partition_dir")
top_netlist=$(netlist "$top_dir")
[ -n "$partition_netlist" ] || fail "no routed netlist in $partition_dir" "inputs missing"
[ -n "$top_netlist" ] || fail "no routed netlist in $top_dir" "inputs missing"
rm -rf "$out"
mkdir -p "$out"

summary=""
status=0
for mode in func shift; do
  for corner in slow fast; do
    partition_spef=$(parasitics "$partition_dir" $corner)
    top_spef=$(parasitics "$top_dir" $corner)
    [ -n "$partition_spef" ] && [ -n "$top_spef" ] || fail "no $corner parasitics in $partition_dir or $top_dir" "inputs missing"
    if [ $corner = slow ]; then libs=$SLOW_LIBS; else libs=$FAST_LIBS; fi
    log=$out/${mode}_$corner.log
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS="$libs" FLAT_SDC=constraints/tl1_top.sdc \
      FLAT_PARTITION_NETLIST=$partition_netlist FLAT_TOP_NETLIST=$top_netlist \
      FLAT_PARTITION_SPEF=$partition_spef FLAT_TOP_SPEF=$top_spef \
      timeout 1800 sta -no_init -no_splash -exit scripts/checks/flat_timing.tcl > "$log" 2>&1
    line=$(grep '^flat ' "$log")
    [ -n "$line" ] || fail "$(tail -n 3 "$log")" "$mode at $corner did not finish"
    set -- $line
    setup=$5
    hold=$7
    echo "$mode $corner: setup WNS $setup ps, hold WNS $hold ps"
    summary="$summary $mode/$corner $setup/$hold"
    awk -v setup="$setup" -v hold="$hold" 'BEGIN { exit !(setup < 0 || hold < 0) }' && status=1
  done
done

verdict=PASS
[ $status -eq 0 ] || verdict=FAIL
echo "flat timing $verdict: setup/hold WNS in ps by mode and corner:$summary; $partition_netlist, $top_netlist"
exit $status
