# corners and design
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_OUT).odb
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# the midpoint of the early and late arrival, as the port budgets' mean takes it
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {[regexp {\([^ ]+ \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "clock eco: no arrival at [get_full_name $pin]"
}

# Registers that the tree clocks more than 35 ps after the mean at SS get the
# cells between their leaf and their clock pin in LVT. The flavours share
# their layout, so the wires stay as routed. A port register may lie 5% of
# the period (55.6 ps) from the mean. The flow's extraction puts the late
# registers up to 14 ps closer to the mean than sign-off's does, so the
# round starts 20 ps short of the limit.
set threshold 35.0
set mean [mean_clock_arrival clk slow]
set late {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set arrival [arrival $pin]
  if {$arrival - $mean > $threshold} {
    lappend late [list $inst $pin $arrival]
  }
}
puts [format "clock eco: mean %.1f ps at SS, %d registers more than %.0f ps later" $mean [llength $late] $threshold]

set swapped {}
foreach entry $late {
  lassign $entry inst pin arrival
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set name [[$driver getMaster] getName]
    if {![regexp {^(BUF|ICG|INV|CKINV)} $name]} {
      break
    }
    if {[string match *_ASAP7_75t_R $name] && ![dict exists $swapped [$driver getName]]} {
      set twin [$db findMaster [string map {_ASAP7_75t_R _ASAP7_75t_L} $name]]
      if {$twin ne "NULL"} {
        $driver swapMaster $twin
        dict set swapped [$driver getName] $name
      }
    }
    # a leaf of the free tree is the last cell taken
    if {[regexp {^clkbuf_leaf_[0-9]+_clk$} [$driver getName]]} {
      break
    }
    set input [expr {[string match ICG* $name] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
}
puts "clock eco: [dict size $swapped] clock cells swapped to LVT"

set mean [mean_clock_arrival clk slow]
set worst -1e9
foreach entry $late {
  lassign $entry inst pin arrival
  set worst [expr {max($worst, [arrival $pin] - $mean)}]
}
if {[llength $late]} {
  puts [format "clock eco: mean %.1f ps at SS, latest of those registers %.1f ps after it" $mean $worst]
} else {
  puts [format "clock eco: mean %.1f ps at SS, no register to move" $mean]
}
puts [format "clock eco: setup %.1f ps (slow), hold %.1f ps (fast)" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(ECO_OUT).v
