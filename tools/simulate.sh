#!/bin/sh
# usage: [SIM_TOP=MODULE] simulate.sh FILE_LIST LOG VCD|- PLUSARGS...
# Runs the testbench in Poppy, in four states, and writes each error that
# the simulator reports to LOG.errors as "TIME_PS SCOPE MESSAGE". The top
# is tl1_tb unless SIM_TOP names another, or several, separated by spaces.
file_list=$1
log=$2
vcd=$3
shift 3

dump=""
if [ "$vcd" != "-" ]; then
  rm -f "$vcd"
  dump="-vcd $vcd +vcd_arrays"
fi

tops=""
for top in ${SIM_TOP:-tl1_tb}; do
  tops="$tops --top $top"
done

timeout 900 poppy sim -f "$file_list" $tops --threads 2 --timescale 1ns/1ps $dump "$@" > "$log" 2>&1
status=$?

awk '
  /^ERROR: / { message = $0; sub(/^ERROR: /, "", message); next }
  message != "" && /Time:/ {
    printf "%s %s %s\n", $2, $4, message
    message = ""
  }
' "$log" > "$log.errors"

echo "simulator exit $status" >> "$log"
exit $status
