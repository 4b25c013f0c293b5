set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid 0.192

proc on_grid {value grid} {
  expr {round($value / $grid) * $grid}
}

set partitions {}
set tag_srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    tl1_bank_group { lappend partitions $inst }
    fakeram7_64x28 { lappend tag_srams $inst }
  }
}
if {[llength $partitions] != 4 || [llength $tag_srams] != 8} {
  error "expected 4 partitions and 8 tag SRAMs, found [llength $partitions] and [llength $tag_srams]"
}

# The four partitions stand in one row along the south edge, 3.84 um above it
# and about 10 um apart. Origins are multiples of 0.192 um so that the
# partitions' M4 to M7 tracks fall on the top's. None is mirrored. With the
# two western partitions mirrored, every partition clock pin faced the
# channel at whose foot the clock enters, which brought the top's mean clock
# arrival about 4 ps forward at SS; but the tree builder then made 729 clock
# buffers against 573 on this floorplan, 115 of them single delay stages
# against 37, many in that channel beside the clock's root, and the top's IR
# drop with the partitions' power read 0.95% against 0.78% (top runs 40 and
# 51).
set width [expr {[[[lindex $partitions 0] getMaster] getWidth] / double($dbu)}]
set pitch [on_grid [expr {$width + 10.0}] $grid]
set south [on_grid 3.84 $grid]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set west [on_grid [expr {($die_width - 3 * $pitch - $width) / 2}] $grid]
foreach inst $partitions {
  regexp {u_bank_group([0-3])} [$inst getName] -> index
  place_macro -macro_name [$inst getName] -location [list [expr {$west + $index * $pitch}] $south] -orientation R0
}

# The tag SRAMs stand in one column in the hub, between the admission queues
# by the request pins and the compare and slot logic to the east. They are
# mirrored so that their pin edges face east.
set sram_height [expr {[[[lindex $tag_srams 0] getMaster] getHeight] / double($dbu)}]
set column_x [on_grid 80.0 $grid]
set column_top [expr {$die_height - 7.0}]
foreach inst $tag_srams {
  regexp {u_tag_sram([0-7])} [$inst getName] -> index
  set y [on_grid [expr {$column_top - ($index + 1) * ($sram_height + 12.0)}] $grid]
  place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation MY
}
