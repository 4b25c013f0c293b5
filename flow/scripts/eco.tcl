# corners and design
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
# Sign-off's own extraction is used where a sign-off run has left it, so the
# repair aims at the slacks that sign-off reads. Otherwise the routed wires
# are extracted here with the platform's rules.
proc extract_routed {} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

proc read_parasitics {} {
  set spef_dir $::env(ECO_SPEF_DIR)
  if {[string match */7_eco.odb $::env(ECO_DB)]} {
    read_spef -corner slow $spef_dir/SS.spef
    read_spef -corner fast $spef_dir/FF.spef
    puts "eco: parasitics from $spef_dir"
  } else {
    extract_routed
    puts "eco: parasitics extracted from the routed wires"
  }
}
read_parasitics

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc report_state {label} {
  puts [format "eco %s: setup %.1f ps (slow), hold %.1f ps (fast), setup tns %.1f ps" $label \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] [total_negative_slack -max]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state before

# a level's own clock trim on the routed wires, where it has one
set trim [file join [file dirname [info script]] clock_trim_[$block getName].tcl]
if {[file exists $trim]} {
  source $trim
}

# cells as routed
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [[$inst getMaster] getName]
}

# repair
# Slew and capacitance first, then setup, then hold with a margin that leaves
# room for the flat timing of the top.
remove_fillers
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
# a level's own recovery of low-Vt cells, where it has one, before hold
set recover [file join [file dirname [info script]] vt_recover_[$block getName].tcl]
if {[file exists $recover]} {
  source $recover
}
# A level may first repair hold with setup slack kept in hand, so that an
# input shared by a setup path and a hold path is padded on its hold branch.
# The ends that this leaves are then repaired as usual.
if {[info exists ::env(ECO_HOLD_SETUP_MARGIN)]} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Only new and resized cells may move. Every cell that was routed in place is
# locked around legalization and released after it.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name] || [dict get $routed $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $changed] cells added or resized"

if {[llength $changed]} {
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The nets of every changed cell lose their wires and are routed again.
  global_route -start_incremental
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_drc.rpt -verbose 1
} else {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Timing is read again on the new wires before the result is saved.
if {[llength $changed]} {
  extract_routed
}
report_state after

write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(ECO_OUT).v
