# corners and design
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB)
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set start_cells [$inst getName] 1
  }
}
# The port budgets count from the clocks' mean arrival, so the constraints
# are read once the routed wires are extracted.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# the patched netlist's cones of the changed registers (eco_targets, eco_boundary, eco_cells)
source $::env(ECO_CONE)

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "function eco: no instance $name in the routed design"
  }
  return $inst
}

# registers, macros and the partitions end a cone
proc ends_cone {inst} {
  set master [[$inst getMaster] getName]
  expr {[[$inst getMaster] isBlock] || [string match DFF* $master] || [string match SDF* $master]
    || [string match ICG* $master] || [string match fakeram* $master] || $master eq "tl1_bank_group"}
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return NULL
  }
  return $net
}

# worst paths into the changed registers' data pins
proc report_counters {label} {
  set pins {}
  foreach target $::eco_targets {
    lappend pins [get_pins [db_name [lindex $target 0]]/D]
  }
  puts "function eco $label: worst setup path into the counters"
  report_checks -to $pins -path_delay max -corner slow -format full -digits 1
  puts "function eco $label: worst hold path into the counters"
  report_checks -to $pins -path_delay min -corner fast -format full -digits 1
  set setup 1e9
  set hold 1e9
  foreach pin $pins {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  puts [format "function eco %s: counters setup %.1f ps, hold %.1f ps" $label $setup $hold]
}

proc report_state {label} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  puts [format "function eco %s: setup %.1f ps (slow), hold %.1f ps (fast), setup tns %.1f ps" $label \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] [total_negative_slack -max]]
}

# changed registers
set targets {}
foreach target $eco_targets {
  lappend targets [find_inst [lindex $target 0]]
}
puts "function eco: [llength $targets] registers change their next state"

# old cones, traced back from the data pins to registers, macros and ports
set cone [dict create]
set pending {}
foreach inst $targets {
  lappend pending [signal_net [$inst findITerm D]]
}
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[ends_cone $driver] || [dict exists $cone [$driver getName]]} {
      continue
    }
    dict set cone [$driver getName] $driver
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        lappend pending [signal_net $input]
      }
    }
  }
}

# A cell of the old cones goes only if every load of its outputs goes too
# or is a changed register's data pin, since shared logic still serves the
# clock gates and other registers.
set data_pins [dict create]
foreach inst $targets {
  dict set data_pins [[$inst findITerm D] getId] 1
}
set removed $cone
set again 1
while {$again} {
  set again 0
  dict for {name inst} $removed {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set kept [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![dict exists $data_pins [$load getId]]
            && ![dict exists $removed [[$load getInst] getName]]} {
          set kept 1
        }
      }
      if {$kept} {
        dict unset removed $name
        set again 1
        break
      }
    }
  }
}
puts "function eco: old cones hold [dict size $cone] cells, [dict size $removed] of them serve only the changed registers"

report_counters before
report_state before
global_route -start_incremental

# nets whose pins change: the old cones' inputs and the registers' data nets
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}
dict for {name inst} $removed {
  foreach iterm [$inst getITerms] {
    touch [signal_net $iterm]
  }
}

# The register pin behind a net, through buffers and inverter pairs, as
# {instance pin} or {} where logic or an odd count of inverters lies between.
proc register_root {net} {
  set inverted 0
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[ends_cone $inst]} {
      if {$inverted} {
        return {}
      }
      return [list [$inst getName] [[$driver getMTerm] getName]]
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      return {}
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [signal_net $iterm]
      }
    }
    if {$input eq "NULL"} {
      return {}
    }
    set net $input
  }
}

# Where the old cones took a register's value from a branch of its buffer
# tree, the new cones take it from the same branch: the one that lost the
# most loads, so that every net keeps about the load that it was repaired for.
set branches [dict create]
dict for {name net} $touched {
  set lost 0
  set driven_by_removed 0
  foreach iterm [$net getITerms] {
    if {[dict exists $removed [[$iterm getInst] getName]]} {
      if {[$iterm isOutputSignal]} {
        set driven_by_removed 1
      } else {
        incr lost
      }
    }
  }
  if {$driven_by_removed || $lost == 0} {
    continue
  }
  set root [register_root $net]
  if {[llength $root]} {
    set key [join $root /]
    if {![dict exists $branches $key] || $lost > [lindex [dict get $branches $key] 1]} {
      dict set branches $key [list $net $lost]
    }
  }
}

# remove the old cones, and list them for the sign-off's frozen table
set removed_count 0
set listing [open $::env(ECO_REMOVED) w]
dict for {name inst} [lsort -stride 2 $removed] {
  puts $listing $name
  odb::dbInst_destroy $inst
  incr removed_count
}
close $listing
foreach inst $targets {
  [$inst findITerm D] disconnect
}
set nets_removed 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr nets_removed
  }
}
puts "function eco: removed $removed_count cells and $nets_removed nets"

# nets of the new cones: inputs from the routed design, inner nets made new
set nets [dict create]
set from_branches 0
set inner_nets [dict create]
set taps {}

# A register that fed the old cones through no branch of the same polarity
# feeds the new ones through a buffer of its own beside it, so that its
# routed net gains one short stub and not a wire to the counters.
proc tap {net driver} {
  set index [llength $::taps]
  set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_R] eco1_tap_$index]
  set output [odb::dbNet_create $::block eco1_tap_net_$index]
  dict set ::inner_nets [$output getName] 1
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [$driver getLocation] x y
  lappend ::taps [list $buffer $x $y]
  return $output
}
foreach input $eco_boundary {
  lassign $input key kind where pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $where]
    set net [$bterm getNet]
  } else {
    set root_inst [find_inst $where]
    set branch "[$root_inst getName]/$pin"
    if {[dict exists $branches $branch]} {
      set net [lindex [dict get $branches $branch] 0]
      incr from_branches
    } else {
      set net [signal_net [$root_inst findITerm $pin]]
      if {$net ne "NULL"} {
        set net [tap $net $root_inst]
      }
    }
  }
  if {$net eq "NULL"} {
    error "function eco: input $where $pin of the new cones has no net"
  }
  dict set nets $key $net
  touch $net
}
puts "function eco: [llength $eco_boundary] inputs of the new cones, $from_branches of them from the old cones' branches,\
  [llength $taps] through a buffer beside their register"

proc new_net {key} {
  if {![dict exists $::nets $key]} {
    set net [odb::dbNet_create $::block $key]
    dict set ::inner_nets $key 1
    dict set ::nets $key $net
    touch $net
  }
  return [dict get $::nets $key]
}

# add the new cones
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "function eco: no cell $master_name in the libraries"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach connection $pins {
    lassign $connection pin key
    [$inst findITerm $pin] connect [new_net $key]
  }
  lappend added $inst
}
foreach target $eco_targets {
  lassign $target name key
  [[find_inst $name] findITerm D] connect [new_net $key]
}
puts "function eco: added [llength $added] cells and [expr {[dict size $nets] - [llength $eco_boundary]}] nets"

# first places: the mean of the counters and new cells that a new cell meets
set places [dict create]
proc neighbours_mean {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [signal_net $iterm]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      # The routed design's nets are left out, since some come from far
      # (resets, clear requests): the cones gather at the counters they feed.
      if {![dict exists $::inner_nets [$net getName]]} {
        continue
      }
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      set name [$neighbour getName]
      if {[dict exists $::places $name]} {
        lassign [dict get $::places $name] x y
      } elseif {[$neighbour isPlaced]} {
        lassign [$neighbour getLocation] x y
      } else {
        continue
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
foreach entry $taps {
  lassign $entry buffer x y
  dict set places [$buffer getName] [list $x $y]
  lappend added $buffer
}
set tap_names [dict create]
foreach entry $taps {
  dict set tap_names [[lindex $entry 0] getName] 1
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added {
    if {[dict exists $tap_names [$inst getName]]} {
      continue
    }
    set place [neighbours_mean $inst]
    if {[llength $place]} {
      dict set places [$inst getName] $place
    }
  }
}

# Fillers give way only within about 10 um of a new cell, in squares of
# 10 um around each.
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
set bins [dict create]
foreach inst $added {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set column [expr {int($x) / $bin}]
  set row [expr {int($y) / $bin}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      dict set bins [list [expr {$column + $dx}] [expr {$row + $dy}]] 1
    }
  }
}
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    if {[dict exists $bins [list [expr {$x / $bin}] [expr {$y / $bin}]]]} {
      odb::dbInst_destroy $inst
      incr fillers
    }
  }
}
puts "function eco: $fillers fillers removed in [dict size $bins] squares of 10 um"

# Every cell of the routed design is locked until the end of the stage, so
# that legalization and repair move none of them.
set new_cells [dict create]
foreach inst $added {
  dict set new_cells [$inst getName] 1
}
set unlocked [dict create]
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {![dict exists $new_cells [$inst getName]] && $status in {PLACED FIRM}} {
    dict set unlocked [$inst getName] $status
    $inst setPlacementStatus LOCKED
  }
}
proc legalize_new {} {
  detailed_placement -max_displacement {20 10}
}
legalize_new

# Repair touches only the new cells and their own nets: every other cell and
# net of the routed design is held as it is, the nets that feed the new cones
# too, since their loads are close to those of the old cones. A round returns
# the nets of the cells that it added or resized.
proc counter_clock_pins {} {
  set pins {}
  foreach target $::eco_targets {
    lappend pins [get_pins [db_name [lindex $target 0]]/CLK]
  }
  return $pins
}

proc repair_round {extra_uncertainty} {
  set before [dict create]
  set held {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    dict set before $name [[$inst getMaster] getName]
    if {![dict exists $::new_cells $name] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set held_nets {}
  foreach net [$::block getNets] {
    if {![dict exists $::inner_nets [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }

  repair_design
  set_clock_uncertainty -setup [expr {30 + $extra_uncertainty}] [counter_clock_pins]
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  set_clock_uncertainty -setup 30 [counter_clock_pins]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }

  set changed [dict create]
  set added 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      dict set ::new_cells $name 1
      incr added
      foreach iterm [$inst getITerms] {
        set net [signal_net $iterm]
        if {$net ne "NULL"} {
          dict set ::inner_nets [$net getName] 1
        }
      }
    } elseif {[dict get $before $name] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [signal_net $iterm]
      if {$net ne "NULL"} {
        touch $net
        dict set changed [$net getName] $net
      }
    }
  }
  puts "function eco: repair added $added cells and changed the nets of [dict size $changed] pins' cells"
  legalize_new
  return $changed
}

# The edits of each round lie between the two calls of the incremental
# global route, so only the nets that they touched get new guides. Their
# wires are kept and the router goes on from what is left of them.
proc route_touched {} {
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_REPORTS)/function_eco_drc.rpt -verbose 1
}

# Placement estimates read the new cones' paths about 25 ps better than
# their routed wires do (a trial of this stage repaired them to +20 ps and
# routed them at -3.5 ps). The counters' clock pins get 30 ps more setup
# uncertainty while the cones are repaired, because a larger margin for the
# whole design would stop the repair at held paths elsewhere.
estimate_parasitics -placement
repair_round 30
route_touched

# a second round on the routed wires, whose changed cells are routed again
report_state routed
report_counters routed
global_route -start_incremental
repair_round 5
route_touched

set rerouted [lsort [dict keys $touched]]
puts "function eco: [llength $rerouted] nets routed again"
foreach name $rerouted {
  puts "function eco: routed again $name ([llength [[$block findNet $name] getITerms]] pins)"
}
puts "function eco: antenna violations [check_antennas]"

dict for {name status} $unlocked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}

filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

report_state after
report_counters after
# cells added and removed against the start, fillers aside
set now [dict create]
set cells_added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set now [$inst getName] 1
    if {![dict exists $start_cells [$inst getName]]} {
      incr cells_added
    }
  }
}
set cells_removed 0
dict for {name value} $start_cells {
  if {![dict exists $now $name]} {
    incr cells_removed
  }
}
puts "function eco: $cells_added cells added, $cells_removed removed, [llength $rerouted] nets routed again"

write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(ECO_OUT).v
