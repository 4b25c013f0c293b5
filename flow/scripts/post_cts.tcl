set block [ord::get_db_block]

# SRAM clock pins onto the register tree
# Each takes a leaf net that clocks registers straight from the SRAM's own
# clock, through no clock gate and an even number of inverters, so the SRAM
# is clocked with the registers around it.
proc ungated_root {net} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inversions % 2}]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master] || [string match CKINV* $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return ""
    }
  }
}

set wanted {}
foreach iterm [concat $::sram_clock_pins $::block_clock_pins] {
  dict set wanted $iterm [ungated_root [dict get $::sram_clock_nets $iterm]]
}

# leaf nets, each with the places of the register and clock gate pins that it reaches
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && ([string match SDF* $master] || [string match ICG* $master])} {
      lappend sinks [lrange [$iterm getAvgXY] 1 2]
    }
  }
  if {[llength $sinks]} {
    dict set leaves $net [list [ungated_root $net] $sinks]
  }
}

# Each SRAM joins the leaf whose nearest register or clock gate is closest to
# its clock pin, and a leaf takes no second SRAM while another leaf is within
# 10 um. Most registers sit behind clock gates, which are sinks of the leaves
# as well, so the SRAM's own buffer below the leaf clocks it about as late as
# the gated registers.
set dbu [$block getDbUnitsPerMicron]
set taken {}
foreach iterm $::sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set ranked {}
  dict for {net leaf} $leaves {
    lassign $leaf root sinks
    if {$root ne [dict get $wanted $iterm]} {
      continue
    }
    set nearest ""
    foreach sink $sinks {
      lassign $sink sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {[dict exists $taken $net]} {
      set nearest [expr {$nearest + 10 * $dbu}]
    }
    lappend ranked [list $nearest $net]
  }
  if {![llength $ranked]} {
    error "clock tree: no leaf of [dict get $wanted $iterm] for [[$iterm getInst] getName]"
  }
  lassign [lindex [lsort -real -index 0 $ranked] 0] distance best
  $iterm connect $best
  dict set taken $best 1

  # The SRAM gets a buffer of its own beside the leaf's nearest sink, so that
  # its pin and the wire to it do not slow the clock of the leaf's registers.
  set nearest ""
  foreach sink [lindex [dict get $leaves $best] 1] {
    lassign $sink sink_x sink_y
    set gap [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
      set place [list [expr {$sink_x / double($dbu)}] [expr {$sink_y / double($dbu)}]]
    }
  }
  set sram [[$iterm getInst] getName]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list [get_pins $sram/clk]] -location $place \
    -buffer_name ${sram}_clock -net_name ${sram}_clock
  puts [format "clock tree: %s/clk on %s, %.1f um from its nearest sink" [[$iterm getInst] getName] \
    [$best getName] [expr {$distance / double($dbu)}]]
}

# Port delays count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source [file normalize [file join [file dirname [info script]] ../../constraints/$::env(DESIGN_NAME).sdc]]
estimate_parasitics -placement

# Hardened blocks onto the tree
# A block's registers are clocked its own mean insertion delay after its
# clock pin. That delay is taken as the midpoint of the shortest and longest
# clock tree path of its slow view. Each block pin gets a chain of strong
# buffers of its own from the clock's root, up from the root and then across
# to the pin, with further buffers in front of the pin until the clock
# reaches it that much before the mean of the top's own registers.
proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow $pin]
  if {[regexp {\([^ ]+ \^\) r [0-9.-]+:([0-9.-]+)} $text -> late]} {
    return $late
  }
  return 0.0
}

proc insertion_delay {master} {
  set path [lsearch -inline -glob $::env(SLOW_LIB_FILES) */${master}_slow.lib]
  set file [open $path]
  set text [read $file]
  close $file
  set delays {}
  set pattern {timing_type : TYPE;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    regexp [string map [list TYPE $type] $pattern] $text -> delay
    lappend delays $delay
  }
  expr {([lindex $delays 0] + [lindex $delays 1]) / 2}
}

if {[llength $::block_clock_pins]} {
  set spacing 80.0
  foreach iterm $::block_clock_pins {
    set inst [$iterm getInst]
    set root [lindex [dict get $wanted $iterm] 0]
    set port [$block findBTerm $root]
    $iterm connect [$port getNet]
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set root_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set root_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [expr {$pin_x / double($dbu)}]
    set pin_y [expr {$pin_y / double($dbu)}]
    set turn_y [expr {$pin_y + 3.0}]

    # places along the path, from the pin back to the root
    set length [expr {abs($turn_y - $root_y) + abs($pin_x - $root_x)}]
    set places {}
    for {set along [expr {$length - 3.0}]} {$along > $spacing / 2} {set along [expr {$along - $spacing}]} {
      if {$along <= abs($turn_y - $root_y)} {
        lappend places [list $root_x [expr {$root_y + $along}]]
      } else {
        set across [expr {$along - abs($turn_y - $root_y)}]
        lappend places [list [expr {$root_x + ($pin_x > $root_x ? $across : -$across)}] $turn_y]
      }
    }
    set load [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    foreach place $places {
      set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [list $load] -location $place \
        -buffer_name [$inst getName]_clock_feed -net_name [$inst getName]_clock_feed]
      if {[catch {$buffer getName} name]} {
        set name [get_full_name $buffer]
      }
      set load [get_pins $name/A]
    }
    puts "clock tree: [$inst getName] fed over [llength $places] buffers along [format %.0f $length] um"
  }

  set ::clock_tree_built 1
  source [file normalize [file join [file dirname [info script]] ../../constraints/$::env(DESIGN_NAME).sdc]]
  estimate_parasitics -placement
  foreach iterm $::block_clock_pins {
    set inst [$iterm getInst]
    set root [lindex [dict get $wanted $iterm] 0]
    set target [expr {[mean_clock_arrival $root slow] - [insertion_delay [[$inst getMaster] getName]]}]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lassign [$iterm getAvgXY] found x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 2.0}]]
    set links 0
    while {[late_arrival $pin] < $target - 10.0 && $links < 32} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list $pin] -location $location \
        -buffer_name [$inst getName]_clock -net_name [$inst getName]_clock
      estimate_parasitics -placement
      incr links
    }
    puts [format "clock tree: %s after %d buffers, %.1f ps for a target of %.1f ps" \
      [$inst getName] $links [late_arrival $pin] $target]
  }
}

# Clocks that are timed together must reach their registers together, but
# each tree is built for its own clock alone. A clock that arrives early is
# delayed at its root by a chain of buffers until its mean latency at the slow
# corner is within 20 ps of the latest clock's.
set means {}
foreach clock [all_clocks] {
  dict set means [get_name $clock] [mean_clock_arrival [get_name $clock] slow]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
dict for {name mean} $means {
  set root [get_full_name [get_nets -of_objects [get_ports $name]]]
  set links 0
  while {$latest - $mean > 20.0 && $links < 64} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $root -buffer_name ${name}_balance -net_name ${name}_balance
    estimate_parasitics -placement
    set mean [mean_clock_arrival $name slow]
    incr links
  }
  puts [format "clock %s: mean latency %.1f ps after %d balancing buffers" $name $mean $links]
}

repair_timing_helper
detailed_placement
check_placement -verbose
