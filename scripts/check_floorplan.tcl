# Holds a placed partition and its flow settings to the floorplan and scan
# targets. Needs CHECK_DEF, CHECK_LEFS, CHECK_CONFIG (the level's config.mk)
# and CHECK_LIMITS (its limits file).
set failures {}
proc fail {message} {
  lappend ::failures $message
}

# settings
proc read_settings {path} {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $file
  return $settings
}
set settings [read_settings $::env(CHECK_CONFIG)]
set file [open $::env(CHECK_LIMITS)]
regexp -line {^top_layer\s*=\s*"(\w+)"} [read $file] -> top_layer
close $file

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

# routing layers
if {[dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], the limit is $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "supply [$net getName] has a shape on [$layer getName], above $top_layer"
        break
      }
    }
  }
}

# utilization with macros
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization < 43.0 || $utilization > 50.0} {
  fail [format "utilization %.1f%% is outside 43%% to 50%%" $utilization]
}

# macros: a pin edge faces a channel at least 20 um wide
set channel_least [expr {20 * $dbu}]
foreach inst $macros {
  set box [$inst getBBox]
  set pin_x [lindex [[$inst findITerm clk] getAvgXY] 1]
  set faces_east [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])}]
  set edge [expr {$faces_east ? [$box xMax] : [$box xMin]}]
  set room [expr {$faces_east ? [$core xMax] - $edge : $edge - [$core xMin]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$faces_east && [$other_box xMin] >= $edge} {
      set room [expr {min($room, [$other_box xMin] - $edge)}]
    } elseif {!$faces_east && [$other_box xMax] <= $edge} {
      set room [expr {min($room, $edge - [$other_box xMax])}]
    }
  }
  if {$room < $channel_least} {
    fail "macro [$inst getName] ([$inst getOrient]) faces [expr {$room / double($dbu)}] um of channel"
  }
}

# keep-outs around macros
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$box xMax] > [$keep xMin] - $halo_x &&
        [$box yMin] < [$keep yMax] + $halo_y && [$box yMax] > [$keep yMin] - $halo_y} {
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells lie in the keep-out around the macros"
}

# pin sides
proc side {bterm block} {
  set die [$block getDieArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= [$die yMax] - 1000} { return north }
  if {$y <= [$die yMin] + 1000} { return south }
  if {$x <= [$die xMin] + 1000} { return west }
  return east
}
set expected {
  north {lanes* mirror_wr_* grant_* fill_wr_* clk rst}
  south {fill_data* fill_valid scan_*}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  dict for {edge patterns} $expected {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  set actual [side $bterm $block]
  if {$wanted ne "" && $actual ne $wanted} {
    fail "pin $name is on the $actual edge, not the $wanted edge"
  }
}

# scan chains: every scan flop on exactly one chain from scan_in[k] to scan_out[k]
# The next link of a chain is the one SI pin or scan output that a net reaches
# through repair buffers and inverters.
proc next_link {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} {
          return [list port [$port getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[string match BUF* $master] || [string match INV* $master]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return {}
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chains 0
set stitched 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    lassign [next_link $net] kind what
    if {$kind eq "flop"} {
      incr length
      set net [[$what findITerm QN] getNet]
    } else {
      set end $what
      break
    }
  }
  if {$length > 0 && $end eq "scan_out\[$index\]"} {
    incr chains
    incr stitched $length
    puts "chain $index: $length flops"
  } elseif {$length > 0} {
    fail "chain from scan_in\[$index\] ends at '$end' after $length flops"
  }
}
set scan_ports [llength [lmap bterm [$block getBTerms] {expr {[string match {scan_in*} [$bterm getName]] ? 1 : [continue]}}]]
if {$chains != $scan_ports} {
  fail "$chains chains stitched, $scan_ports scan inputs"
}
if {$stitched != $scan_flops} {
  fail "$stitched of $scan_flops scan flops are on chains"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: clean"
