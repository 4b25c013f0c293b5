#!/bin/sh
# usage: synth_counts.sh NETLIST COUNTS
# Counts the cells, flops, clock gates and macros of a synthesized netlist.
netlist=$1
awk '
  /^[ \t]+[A-Za-z][A-Za-z0-9_]*[ \t]+[^ \t(]+[ \t]*\($/ {
    cell = $1
    cells++
    if (cell ~ /^(DFF|SDF)/) flops++
    if (cell ~ /^ICG/) gates++
    if (cell ~ /^fakeram/) macros++
    if (cell ~ /_SL$/) slvt++
  }
  END {
    printf "cells %d\nflops %d\nclock_gates %d\nmacros %d\nslvt_pct %.1f\n", cells, flops, gates, macros, 100 * slvt / cells
  }
' "$netlist" | tee "$2"
