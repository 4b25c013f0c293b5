# Abstract LEF of the top from its final database, and a table of its pins.
# Needs HANDOFF_DB, HANDOFF_LEF and HANDOFF_PINS.
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [[$block getDataBase] getTech]
set dbu [$block getDbUnitsPerMicron]
set name [$block getName]

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc rect_line {rect} {
  lassign $rect x0 y0 x1 y1
  return "      RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# rects minus one rect, as at most four pieces each
proc subtract {rects cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set pieces {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$cx1 <= $x0 || $cx0 >= $x1 || $cy1 <= $y0 || $cy0 >= $y1} {
      lappend pieces $rect
      continue
    }
    if {$cx0 > $x0} {
      lappend pieces [list $x0 $y0 $cx0 $y1]
    }
    if {$cx1 < $x1} {
      lappend pieces [list $cx1 $y0 $x1 $y1]
    }
    set mx0 [expr {max($x0, $cx0)}]
    set mx1 [expr {min($x1, $cx1)}]
    if {$cy0 > $y0} {
      lappend pieces [list $mx0 $y0 $mx1 $cy0]
    }
    if {$cy1 < $y1} {
      lappend pieces [list $mx0 $cy1 $mx1 $y1]
    }
  }
  return $pieces
}

# outline
# The die is the L itself. Its edges are kept with the side on which the
# block lies, so that a pin can be named by edge and a band laid inside it.
set points [[$block getDieAreaPolygon] getPoints]
set count [llength $points]
set area 0
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $points $i] xa ya
  lassign [lindex $points [expr {($i + 1) % $count}]] xb yb
  set area [expr {$area + $xa * $yb - $xb * $ya}]
}
set turn [expr {$area > 0 ? 1 : -1}]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set edges {}
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $points $i] xa ya
  lassign [lindex $points [expr {($i + 1) % $count}]] xb yb
  # for a counterclockwise outline the inside lies left of each edge
  if {$xa == $xb} {
    set inside [expr {($yb > $ya ? -1 : 1) * $turn}]
    set side [expr {$xa == 0 ? "west" : ($xa == $width ? "east" : "notch_west")}]
    lappend edges [list $side x $xa [expr {min($ya, $yb)}] [expr {max($ya, $yb)}] $inside]
  } else {
    set inside [expr {($xb > $xa ? 1 : -1) * $turn}]
    set side [expr {$ya == 0 ? "south" : ($ya == $height ? "north" : "notch_south")}]
    lappend edges [list $side y $ya [expr {min($xa, $xb)}] [expr {max($xa, $xb)}] $inside]
  }
}

# the L as rectangles, cut along the notch's inner edges
set outline [list [list 0 0 $width $height]]
foreach edge $edges {
  lassign $edge side axis at from to inside
  if {$side eq "notch_west"} {
    set notch_x $at
  } elseif {$side eq "notch_south"} {
    set notch_y $at
  }
}
set outline [subtract $outline [list $notch_x $notch_y $width $height]]

proc edge_of {rect} {
  lassign $rect x0 y0 x1 y1
  foreach edge $::edges {
    lassign $edge side axis at from to inside
    if {$axis eq "x" && ($x0 == $at || $x1 == $at) && $y0 >= $from && $y1 <= $to} {
      return $edge
    }
    if {$axis eq "y" && ($y0 == $at || $y1 == $at) && $x0 >= $from && $x1 <= $to} {
      return $edge
    }
  }
  return ""
}

# signal pins
set lef [open $::env(HANDOFF_LEF) w]
set table [open $::env(HANDOFF_PINS) w]
puts $table "pin\tdirection\tlayer\tedge\tx_um\ty_um"
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $name 0 0 ;"
puts $lef "  SIZE [um $width] BY [um $height] ;"

set channels {}
set depth [expr {round(1.0 * $dbu)}]
set unplaced 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set direction [$bterm getIoType]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  if {![llength $shapes]} {
    incr unplaced
    continue
  }
  puts $lef "  PIN [$bterm getName]\n    DIRECTION $direction ;\n    USE [expr {[$bterm getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}] ;\n    PORT"
  foreach shape $shapes {
    lassign $shape layer rect
    puts $lef "    LAYER $layer ;"
    puts $lef [rect_line $rect]
    set edge [edge_of $rect]
    lassign $rect x0 y0 x1 y1
    puts $table [format "%s\t%s\t%s\t%s\t%s\t%s" [$bterm getName] $direction $layer \
      [expr {$edge eq "" ? "inside" : [lindex $edge 0]}] [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]]
    if {$edge ne ""} {
      dict lappend channels $layer [list $edge $rect]
    }
  }
  puts $lef "    END\n  END [$bterm getName]"
}

# supply pins: the M8 and M9 straps, on which the bumps land
set supply_layers {M8 M9}
set straps {}
foreach net_name {VDD VSS} use {POWER GROUND} {
  set net [$block findNet $net_name]
  puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
  foreach layer_name $supply_layers {
    puts $lef "    LAYER $layer_name ;"
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} {
          continue
        }
        set rect [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        puts $lef [rect_line $rect]
        dict lappend straps $layer_name $rect
      }
    }
  }
  puts $lef "    END\n  END $net_name"
}

# obstructions
# Signal layers are closed over the whole L but for the pins themselves.
# Wires of other nets run up to the edge next to the pins and right behind
# their inner ends, so an opening any larger would hide them from the chip's
# router. The supply layers are closed between the straps. Cut layers are
# closed over the whole L, since no pin is reached by a via inside the outline.
puts $lef "  OBS"
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  # the L less its bands, and the square at the notch's inner corner that no band reaches
  set rects [list [list $depth $depth [expr {$notch_x - $depth}] [expr {$height - $depth}]] \
    [list $depth $depth [expr {$width - $depth}] [expr {$notch_y - $depth}]] \
    [list [expr {$notch_x - $depth}] [expr {$notch_y - $depth}] $notch_x $notch_y]]

  # bands along each edge, open at the pins
  foreach edge $edges {
    lassign $edge side axis at from to inside
    set low [expr {$inside > 0 ? $at : $at - $depth}]
    set high [expr {$low + $depth}]
    set spans {}
    if {[dict exists $channels $layer_name]} {
      foreach entry [dict get $channels $layer_name] {
        lassign $entry pin_edge pin
        if {[lindex $pin_edge 0] ne $side} {
          continue
        }
        lassign $pin x0 y0 x1 y1
        if {$axis eq "x"} {
          lappend spans [list $y0 $y1 $x0 $x1]
        } else {
          lappend spans [list $x0 $x1 $y0 $y1]
        }
      }
    }
    set cursor $from
    set pieces {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span along_low along_high across_low across_high
      if {$along_low > $cursor} {
        lappend pieces [list $cursor $along_low $low $high]
      }
      if {$across_low > $low} {
        lappend pieces [list $along_low $along_high $low $across_low]
      }
      if {$across_high < $high} {
        lappend pieces [list $along_low $along_high $across_high $high]
      }
      set cursor [expr {max($cursor, $along_high)}]
    }
    if {$cursor < $to} {
      lappend pieces [list $cursor $to $low $high]
    }
    foreach piece $pieces {
      lassign $piece along_low along_high across_low across_high
      if {$axis eq "x"} {
        lappend rects [list $across_low $along_low $across_high $along_high]
      } else {
        lappend rects [list $along_low $across_low $along_high $across_high]
      }
    }
  }
  puts $lef "    LAYER $layer_name ;"
  foreach rect $rects {
    puts $lef [rect_line $rect]
  }
}
foreach layer_name $supply_layers {
  set rects $outline
  foreach strap [dict get $straps $layer_name] {
    set rects [subtract $rects $strap]
  }
  puts $lef "    LAYER $layer_name ;"
  foreach rect $rects {
    puts $lef [rect_line $rect]
  }
}
set polygon [join [lmap point $points {format "%s %s" [um [lindex $point 0]] [um [lindex $point 1]]}] " "]
foreach layer_name {V1 V2 V3 V4 V5 V6 V7 V8} {
  puts $lef "    LAYER $layer_name ;\n      POLYGON $polygon ;"
}
puts $lef "  END\nEND $name\n\nEND LIBRARY"
close $lef
close $table

puts "abstract: [llength [$block getBTerms]] ports, $unplaced without shapes, outline $polygon"
if {$unplaced} {
  error "abstract: $unplaced ports have no shapes"
}
