set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the notch's inner corner is the die polygon's one vertex off the bounding box
set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > 0 && $x < [$die xMax] && $y > 0 && $y < [$die yMax]} {
    set notch_x [expr {$x / double($dbu)}]
    set notch_y [expr {$y / double($dbu)}]
  }
}
set ::track 0.048
set ::offset 0.012

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# M5 tracks that the supply straps leave free, nearest first
set ::straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "M5"} {
        lappend ::straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
}
set ::straps [lsort -unique $::straps]
set ::taken {}

proc free_track {x} {
  set nearest [expr {round(($x - $::offset) / $::track)}]
  for {set shift 0} {$shift < 200} {incr shift} {
    foreach index [list [expr {$nearest + $shift}] [expr {$nearest - $shift}]] {
      set candidate [expr {$::offset + $index * $::track}]
      if {[dict exists $::taken $index]} {
        continue
      }
      set clear 1
      foreach strap $::straps {
        if {$candidate + 0.1 > [lindex $strap 0] && $candidate - 0.1 < [lindex $strap 1]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        dict set ::taken $index 1
        return $candidate
      }
    }
  }
  error "no free M5 track near $x"
}

proc bit_of {name} {
  regexp {\[([0-9]+)\]$} $name -> bit
  return $bit
}

# lane pins of the partitions, by partition and lane
set lane_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tl1_bank_group"} {
    regexp {u_bank_group([0-3])} [$inst getName] -> partition
    foreach iterm [$inst getITerms] {
      if {[regexp {^lanes\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> lane]} {
        dict set lane_x $partition $lane [expr {[lindex [$iterm getAvgXY] 1] / double($dbu)}]
      }
    }
  }
}

# Return bit ((p*4+x)*4+q)*32+b carries lane (p*4+x)*32+b of partition q.
# Partitions 2 and 3 return straight up through the strip, so each pin on the
# notch's south edge stands above its lane pin, or at the notch's corner for
# lanes west of it. Partitions 0 and 1 return across the northwest block to the
# notch's west edge, partition 1 below partition 0, each pin the higher the
# further west its lane pin lies, so that the routes do not cross.
set west_returns {}
foreach name [port_names ret_texel*] {
  set bit [bit_of $name]
  set partition [expr {($bit / 32) % 4}]
  set lane [expr {($bit / 128) * 32 + $bit % 32}]
  set x [dict get $lane_x $partition $lane]
  if {$partition >= 2} {
    set target [expr {max($x, $notch_x + 2.0)}]
    place_pin -pin_name $name -layer M5 -location [list [free_track $target] [expr {$notch_y - 0.096}]] -pin_size {0.024 0.192}
  } else {
    lappend west_returns [list [expr {1 - $partition}] [expr {-$x}] $name]
  }
}
set west_returns [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $west_returns]] {lindex $entry 2}]
set west_returns [concat $west_returns [port_names ret_valid*]]
set first [expr {ceil(($notch_y + 2.0 - $::offset) / $::track)}]
set step [expr {max(2, int(($die_height - 2.0 - $notch_y - 2.0) / [llength $west_returns] / $::track))}]
set index 0
foreach name $west_returns {
  set y [expr {$::offset + ($first + $index * $step) * $::track}]
  place_pin -pin_name $name -layer M4 -location [list [expr {$notch_x - 0.096}] $y] -pin_size {0.192 0.024}
  incr index
}

# fill data and partition scan chains on the south edge, each straight below the partition's pin
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tl1_bank_group"} {
    continue
  }
  regexp {u_bank_group([0-3])} [$inst getName] -> partition
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^fill_data\[([0-9]+)\]$} $pin -> bit]} {
      set port "fill_data\[[expr {$partition * 128 + $bit}]\]"
    } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $pin -> direction chain]} {
      set port "scan_$direction\[[expr {$partition * 6 + $chain}]\]"
    } else {
      continue
    }
    set x [free_track [expr {[lindex [$iterm getAvgXY] 1] / double($dbu)}]]
    place_pin -pin_name $port -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192}
  }
}

# requests on the west edge beside the hub
set_io_pin_constraint -region left:[expr {round($notch_y - 22.0)}]-[expr {round($die_height - 3.0)}] -pin_names [port_names {req_*}]

# Miss, control, fill handshake, clocks, resets, the scan enable and the
# top's own chains share the foot of the channel between partitions 1 and 2,
# between the ports below the pins of partition 1 and those of partition 2.
# Both clocks enter side by side at the channel's centre, from where one
# trunk runs up the channel to the strip and parts there for the hub, the
# return stage and the four partitions.
set foot_west 0.0
set foot_east 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tl1_bank_group"} {
    continue
  }
  regexp {u_bank_group([0-3])} [$inst getName] -> partition
  dict set partition_box $partition [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set x [expr {[lindex [$iterm getAvgXY] 1] / double($dbu)}]
    if {![string match fill_data* $pin] && ![string match scan_in* $pin] && ![string match scan_out* $pin]} {
      continue
    }
    if {$partition == 1} {
      set foot_west [expr {max($foot_west, $x + 1.0)}]
    } elseif {$partition == 2} {
      set foot_east [expr {min($foot_east, $x - 1.0)}]
    }
  }
}
set channel_west [expr {[[dict get $partition_box 1] xMax] / double($dbu)}]
set channel_east [expr {[[dict get $partition_box 2] xMin] / double($dbu)}]
set channel_centre [expr {($channel_west + $channel_east) / 2}]
place_pin -pin_name clk -layer M5 -location [list [free_track $channel_centre] 0.096] -pin_size {0.024 0.192}
place_pin -pin_name ctrl_clk -layer M5 -location [list [free_track [expr {$channel_centre - 2.0}]] 0.096] -pin_size {0.024 0.192}

set foot_west [expr {round($foot_west)}]
set foot_east [expr {round($foot_east)}]
set own_chains {}
for {set chain 24} {$chain < 40} {incr chain} {
  lappend own_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -region bottom:$foot_west-$foot_east -pin_names [concat \
  [port_names {miss_* fill_valid fill_credit axi_* rst_n ctrl_rst_n scan_en}] $own_chains]
