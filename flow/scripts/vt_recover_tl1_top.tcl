# SLVT cells back to LVT where setup allows, after the setup repair
# Synthesis maps with all three flavours and the setup repair swaps cells to
# SLVT on its way to its margin, so cells on paths that end with tens of ps
# to spare stay SLVT. Here each SLVT cell outside the clock network, in order
# of the setup slack through it (most first), takes its LVT twin, which keeps
# the footprint and the pins (the repair stage routes its nets again all the
# same, as for any changed cell). The swap stays only where
# the worst setup slack through the cell at SS is still at least
# recover_margin afterwards; otherwise the cell goes back. A slower cell
# lengthens its paths, so hold, which is repaired after this, mostly gains
# (top run 48: 4,761 hold buffers against 4,883 without the recovery).
#
# recover_margin: paths into and out of the partitions read worse in flat
# timing than with the partition's views. With a margin of 35 ps here the
# routed top read +34.4 ps of setup at sign-off with the views and +23.5 ps
# flat (top runs 48 and 49), 1.5 ps above the aim of 22 ps; 40 ps leaves
# about 5 ps more for the flat paths.
set recover_margin 40.0

proc vt_twin {master} {
  if {![string match *_ASAP7_75t_SL $master]} {
    return NULL
  }
  [ord::get_db] findMaster [string range $master 0 end-2]L
}

# the worst setup slack at SS through a cell's outputs
proc vt_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}

set candidates {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[vt_twin $master] eq "NULL"} {
    continue
  }
  incr slvt
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [dict exists $clock_nets [$net getName]]} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    continue
  }
  set slack [vt_slack $inst]
  if {$slack >= $recover_margin} {
    lappend candidates [list $inst $slack]
  }
}

set swapped 0
foreach entry [lsort -real -decreasing -index 1 $candidates] {
  lassign $entry inst
  set master [$inst getMaster]
  $inst swapMaster [vt_twin [$master getName]]
  if {[vt_slack $inst] < $recover_margin} {
    $inst swapMaster $master
  } else {
    incr swapped
  }
}
puts [format "vt recovery: %d SLVT cells, %d with at least %.0f ps of setup, %d now LVT; setup %.1f ps (slow)" \
  $slvt [llength $candidates] $recover_margin $swapped [worst_slack -max -corner slow]]
