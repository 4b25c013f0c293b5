#!/bin/sh
# usage: scan_shift.sh OUT LEVEL PARTITION_LAYOUT [TOP_LAYOUT]
# A layout is a routed netlist (.v) or a placed DEF, which is written to
# Verilog first. Needs CELL_LIBS (Liberty of every flavor), PARTITION_LEFS and
# TOP_LEFS.
out=$1
level=$2
partition_layout=$3
top_layout=$4
fail() {
  echo "$1"
  echo "scan shift FAIL: $level, $2"
  exit 1
}

mkdir -p "$out"

verilog() {
  case "$1" in
    *.v) [ -f "$1" ] && echo "$1" ;;
    *.def)
      [ -f "$1" ] || return
      NETLIST_LEFS="$3" NETLIST_DEF=$1 NETLIST_OUT=$out/$2.v \
        timeout 900 openroad -exit -no_init scripts/checks/write_netlist.tcl > "$out/$2.netlist.log" 2>&1 &&
        echo "$out/$2.v" ;;
  esac
}

# netlists
partition_netlist=$(verilog "$partition_layout" tl1_bank_group "$PARTITION_LEFS")
[ -n "$partition_netlist" ] || fail "no netlist from $partition_layout" "no stitched netlist"
netlists=$partition_netlist
flops=$(grep -cE '^\s*SDF\w+ ' "$partition_netlist")
chains=6
if [ "$level" = tl1_top ]; then
  top_netlist=$(verilog "$top_layout" tl1_top "$TOP_LEFS")
  [ -n "$top_netlist" ] || fail "no netlist from $top_layout" "no stitched netlist"
  netlists="$netlists $top_netlist"
  flops=$((4 * flops + $(grep -cE '^\s*SDF\w+ ' "$top_netlist")))
  chains=40
fi
[ "$flops" -gt 0 ] || fail "no scan flops in $netlists" "no stitched netlist"

# cell models from Liberty, with the clock gate's own model
if [ ! -s "$out/cells.v" ]; then
  mkdir -p "$out/libs"
  reads=""
  for lib in $CELL_LIBS; do
    name=$(basename "$lib" .gz)
    case "$lib" in
      *.gz) gzip -dc "$lib" > "$out/libs/$name" ;;
      *) cp "$lib" "$out/libs/$name" ;;
    esac
    reads="$reads read_liberty -ignore_miss_func $out/libs/$name;"
  done
  yosys -q -p "$reads write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 ||
    fail "$(tail -n 3 "$out/cells.log")" "no cell models"
fi

# harness and build
cycles=$((4 * flops / chains + 256))
python3 scripts/checks/scan_harness.py --netlist "$(echo $netlists | awk '{print $NF}')" --top $level \
  --cycles $cycles > "$out/${level}_harness.sv" || fail "" "no harness"
rm -rf "$out/${level}_build"
timeout 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique -j 4 \
  --top-module scan_harness -Mdir "$out/${level}_build" -o shift \
  "$out/cells.v" scripts/checks/icg_model.v tb/models/*.sv $netlists "$out/${level}_harness.sv" \
  > "$out/${level}_build.log" 2>&1 || fail "$(grep -m 3 '%Error' "$out/${level}_build.log")" "the harness did not build"

# shift from a random start
timeout 600 "$out/${level}_build/shift" +verilator+rand+reset+2 +verilator+seed+7 > "$out/${level}_shift.log" 2>&1 ||
  fail "$(tail -n 3 "$out/${level}_shift.log")" "the shift did not run"
python3 scripts/checks/scan_chains.py --log "$out/${level}_shift.log" --chains $chains --flops $flops \
  --name "$level ($(echo $netlists | tr ' ' '\n' | xargs -n 1 basename | tr '\n' ' ' | sed 's/ $//'))"
