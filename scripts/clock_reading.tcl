# Reading of a routed clock tree at one corner: where the latency goes.
#
# Needs READ_DB (the routed database), READ_SPEF (the extracted parasitics of
# the same layout, "extract" for the flow's own extraction, or empty for the
# placement estimate), READ_LIBS (the corner's Liberty files), READ_SDC and
# READ_OUT (a folder). For each clock it writes to READ_OUT:
#   CLOCK_sinks.tsv   every register clock pin with its late rising arrival,
#                     its place, its depth in cells from the root and the
#                     clock gate it sits behind
#   CLOCK_paths.txt   the path from the root to the register at the mean and
#                     to the earliest and the latest, stage by stage
#   CLOCK_gates.tsv   each clock gate with its depth, its arrival, the number
#                     of its registers and their distance from it
#   CLOCK_nets.txt    the names of the clock's nets, for the layer count
# and prints a summary. A hardened block's clock pin is listed with its pin
# arrival; the block's own registers come from its own reading.

foreach lib $::env(READ_LIBS) {
  read_liberty $lib
}
read_db $::env(READ_DB)
# without parasitics, the flow's own extraction of a routed database, or the
# placement estimate of one before routing
if {$::env(READ_SPEF) eq "extract"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
} elseif {$::env(READ_SPEF) ne ""} {
  read_spef $::env(READ_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(READ_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(READ_OUT)
file mkdir $out

proc is_port {object} {
  string match *_p_Port $object
}

# The arrival of the rising edge midway between its early and late values,
# as sign-off takes the latency for its mean, so that the derates on the
# clock path do not count.
proc arrival {pin} {
  if {[is_port $pin]} {
    return 0.0
  }
  set times {}
  foreach property {arrival_min_rise arrival_max_rise} {
    set value [get_property $pin $property]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
      error "clock reading: no $property at [get_full_name $pin]"
    }
    lappend times $value
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

proc place {pin} {
  if {[is_port $pin]} {
    set bterm [$::block findBTerm [get_full_name $pin]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# the driving pin of the net on a pin, and the cell's input on the way back
proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  foreach candidate [get_pins -of_objects $net -filter "direction==output"] {
    return $candidate
  }
  foreach port [get_ports -quiet -of_objects $net] {
    return $port
  }
  return ""
}

proc input_of {pin} {
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  if {[string match ICG* $master]} {
    return [get_pins [get_full_name $inst]/CLK]
  }
  foreach name {A CLK} {
    set found [get_pins -quiet [get_full_name $inst]/$name]
    if {[llength $found]} {
      return $found
    }
  }
  return ""
}

# the chain of pins from the root port to a sink, sink last
proc chain {sink} {
  set pins [list $sink]
  set pin $sink
  while {1} {
    set driver [driver_of $pin]
    if {$driver eq ""} {
      error "clock reading: no driver for [get_full_name $pin]"
    }
    set pins [linsert $pins 0 $driver]
    if {[is_port $driver]} {
      return $pins
    }
    set pin [input_of $driver]
    if {$pin eq ""} {
      error "clock reading: no input on the way back from [get_full_name $driver]"
    }
    set pins [linsert $pins 0 $pin]
  }
}

proc net_length {pin} {
  set net [$::block findNet [get_full_name [get_nets -of_objects $pin]]]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  expr {[$wire getLength] / double($::dbu)}
}

proc describe {pins file} {
  set previous ""
  set lines {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set time [arrival $pin]
    set slew [expr {[is_port $pin] ? 0.0 : [get_property $pin slew_max_rise]}]
    lassign [place $pin] x y
    if {[is_port $pin]} {
      set what "port"
    } else {
      set what [get_property [get_cells -of_objects $pin] ref_name]
    }
    set step [expr {$previous eq "" ? 0.0 : $time - $previous}]
    if {[get_property $pin direction] eq "output" || [is_port $pin]} {
      set net [get_nets -of_objects $pin]
      set fanout [llength [get_pins -of_objects $net -filter "direction==input"]]
      set length [net_length $pin]
      lappend lines [format "  %-60s %-24s (%6.1f, %6.1f)  %7.1f ps  +%5.1f  slew %5.1f  drives %3d over %6.1f um" \
        $name $what $x $y $time $step $slew $fanout $length]
    } else {
      lappend lines [format "  %-60s %-24s (%6.1f, %6.1f)  %7.1f ps  +%5.1f  slew %5.1f  (wire)" \
        $name $what $x $y $time $step $slew]
    }
    set previous $time
  }
  puts $file [join $lines "\n"]
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sinks [all_registers -clock $clock_name -clock_pins]
  if {![llength $sinks]} {
    continue
  }
  set rows {}
  set macros {}
  set total 0.0
  set gates {}
  set nets {}
  set depths {}
  foreach sink $sinks {
    set time [arrival $sink]
    set pins [chain $sink]
    set cells 0
    set gate ""
    foreach pin $pins {
      if {[get_property $pin direction] eq "output" && ![is_port $pin]} {
        incr cells
        set inst [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $inst ref_name]]} {
          set gate [get_full_name $inst]
          if {![dict exists $gates $gate]} {
            dict set gates $gate [list $cells [arrival $pin] [place $pin] {}]
          }
          dict with gates $gate {}
          set entry [dict get $gates $gate]
          lset entry 3 [concat [lindex $entry 3] [list [place $sink]]]
          dict set gates $gate $entry
        }
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
      } elseif {[is_port $pin]} {
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
    dict incr depths $cells
    lassign [place $sink] x y
    set master [get_property [get_cells -of_objects $sink] ref_name]
    set row [list [get_full_name $sink] $master $time $x $y $cells $gate]
    # SRAMs and hardened blocks are no registers of this level's tree
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $sink]] getMaster] isBlock]} {
      lappend macros $row
      continue
    }
    set total [expr {$total + $time}]
    lappend rows $row
  }
  set mean [expr {$total / [llength $rows]}]
  set sorted [lsort -real -index 2 $rows]
  set earliest [lindex $sorted 0]
  set latest [lindex $sorted end]
  set at_mean [lindex $sorted 0]
  foreach row $sorted {
    if {abs([lindex $row 2] - $mean) < abs([lindex $at_mean 2] - $mean)} {
      set at_mean $row
    }
  }

  set file [open $out/${clock_name}_sinks.tsv w]
  puts $file "pin\tcell\tarrival_ps\tx_um\ty_um\tcells_from_root\tclock_gate"
  foreach row $sorted {
    puts $file [join $row \t]
  }
  foreach row $macros {
    puts $file [join $row \t]\tmacro
  }
  close $file

  set file [open $out/${clock_name}_gates.tsv w]
  puts $file "gate\tcells_from_root\tgclk_arrival_ps\tx_um\ty_um\tregisters\tmean_distance_um\tlargest_distance_um"
  dict for {gate entry} $gates {
    lassign $entry cells time place registers
    lassign $place gx gy
    set sum 0.0
    set far 0.0
    foreach register $registers {
      lassign $register rx ry
      set distance [expr {abs($rx - $gx) + abs($ry - $gy)}]
      set sum [expr {$sum + $distance}]
      set far [expr {max($far, $distance)}]
    }
    set count [llength $registers]
    puts $file [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%d\t%.1f\t%.1f" $gate $cells $time $gx $gy $count \
      [expr {$count ? $sum / $count : 0.0}] $far]
  }
  close $file

  set file [open $out/${clock_name}_nets.txt w]
  puts $file [join [dict keys $nets] \n]
  close $file

  set file [open $out/${clock_name}_paths.txt w]
  foreach {label row} [list "earliest register" $earliest "register at the mean" $at_mean "latest register" $latest] {
    puts $file [format "%s: %s (%s) at %.1f ps" $label [lindex $row 0] [lindex $row 1] [lindex $row 2]]
    describe [chain [get_pins [lindex $row 0]]] $file
    puts $file ""
  }
  close $file

  set histogram [lmap depth [lsort -integer [dict keys $depths]] {format "%d:%d" $depth [dict get $depths $depth]}]
  set macro_text [join [lmap row $macros {format "%s %.1f" [lindex $row 0] [lindex $row 2]}] ", "]
  puts [format "clock reading: %s %d register clock pins, mean %.1f ps, earliest %.1f ps, latest %.1f ps; cells from the root %s; %d clock gates, %d nets; macro clock pins: %s" \
    $clock_name [llength $rows] $mean [lindex $earliest 2] [lindex $latest 2] [join $histogram " "] \
    [dict size $gates] [dict size $nets] $macro_text]
}

# the cells of the clock network, by master
set masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      dict incr masters $master
      break
    }
  }
}
puts "clock reading: cells driving clock nets, by master: [join [lmap {m n} $masters {format %s:%d $m $n}] { }]"

# the paths to pins named in READ_PINS, such as hardened blocks' clock pins
if {[info exists ::env(READ_PINS)] && $::env(READ_PINS) ne ""} {
  set file [open $out/pins_paths.txt w]
  foreach name $::env(READ_PINS) {
    set pin [get_pins $name]
    puts $file [format "%s at %.1f ps" $name [arrival $pin]]
    describe [chain $pin] $file
    puts $file ""
  }
  close $file
}
