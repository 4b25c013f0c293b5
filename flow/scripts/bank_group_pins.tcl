set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# channel spans from the south row of macros, west to east
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    if {[$box yMin] == [[$block getCoreArea] yMin]} {
      lappend edges [list [$box xMin] [$box xMax]]
    }
  }
}
set edges [lsort -integer -index 0 $edges]
if {[llength $edges] != 4} {
  error "expected four macros along the south edge, found [llength $edges]"
}
set margin [expr {round(1.5 * $dbu)}]
proc span {west east margin dbu} {
  format "%.3f-%.3f" [expr {($west + $margin) / double($dbu)}] [expr {($east - $margin) / double($dbu)}]
}
set west_channel [span [lindex $edges 0 1] [lindex $edges 1 0] $margin $dbu]
set east_channel [span [lindex $edges 2 1] [lindex $edges 3 0] $margin $dbu]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# north edge
# Hub inputs enter at the mouth of the west channel. The lanes leave from the
# eastern 85 um, because one layout serves all four places and only there do
# the lanes of u_bank_group2 lie under the strip below the notch.
set core_x1 [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set lane_span [format "%.3f-%.3f" [expr {$core_x1 - 85.0}] [expr {$core_x1 - 1.0}]]
set_io_pin_constraint -region top:$west_channel -pin_names [port_names {clk rst mirror_wr_* grant_* fill_wr_*}]
set_io_pin_constraint -region top:$lane_span -pin_names [port_names lanes*]

# south edge
# The fill buffer gathers at the mouth of the east channel, so fill_valid,
# which enables its clock gates, and all fill data enter there.
set_io_pin_constraint -region bottom:$west_channel -pin_names [port_names {scan_en scan_in* scan_out*}]
set_io_pin_constraint -region bottom:$east_channel -pin_names [port_names {fill_valid fill_data*}]
