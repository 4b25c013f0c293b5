#!/bin/sh
# usage: write_views.sh LEVEL STAGE_ODB
# Each corner's timing model is written by laypnr in a session of its own,
# because a session with several corners gives every view the slow corner's
# clock-to-output.
set -e
level=$1
odb=$2
views=build/$level/views
mkdir -p "$views"
for corner in slow typical fast; do
  case $corner in
    slow) libs=$SLOW_LIBS ;;
    typical) libs=$TYPICAL_LIBS ;;
    fast) libs=$FAST_LIBS ;;
  esac
  VIEW_DB=$odb VIEW_SDC=constraints/$level.sdc VIEW_LIBS="$libs" VIEW_CORNER=$corner VIEW_DIR=$views \
    "$PNR_EXE" -exit -no_init scripts/write_views.tcl > "$views/$corner.log" 2>&1
done
