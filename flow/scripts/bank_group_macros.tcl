set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  error "expected 8 fakeram_256x128 macros, found [llength $macros]"
}

set master [[lindex $macros 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set channel [expr {($core_x1 - $core_x0 - 4 * $width) / 2}]

# Banks 0 and 1 form the south row and banks 2 and 3 the north row. Each bank
# is a facing pair: macro 0 is mirrored so that its pin edge faces east, and
# macro 1 faces west across the bank's logic channel. The two pairs of a row
# stand back to back, so the band between the rows and the two channels hold
# the slot mirror, the crossbar and the lanes. The north row is also flipped
# north to south, so that every clock pin, which sits at one end of the pin
# edge, faces the band where the clock tree and the registers are.
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {u_bank([0-3])_m([01])} $name -> bank macro]} {
    error "cannot tell bank and macro of $name"
  }
  set pair [expr {$bank % 2}]
  set x [expr {$core_x0 + $pair * (2 * $width + $channel) + $macro * ($width + $channel)}]
  if {$bank < 2} {
    set y $core_y0
  } else {
    set y [expr {$core_y1 - $height}]
  }
  if {$bank < 2} {
    set orient [expr {$macro == 0 ? "MY" : "R0"}]
  } else {
    set orient [expr {$macro == 0 ? "R180" : "MX"}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}
