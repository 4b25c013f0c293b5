# ctrl_clk against clk on the routed wires, before the repair
# The clock tree step delays ctrl_clk behind a chain of BUFx4 at its pin until
# its mean meets the placement estimate of clk's mean, scaled by what that
# estimate read high in an earlier layout. The estimate of clk's tree of long
# wires is off by 5 to 9% from one tree to the next, the chain's by 1 to 2%,
# so the routed ctrl_clk can land 60 ps after clk at SS. Here, on the routed
# and extracted layout, stages of the chain take a faster flavour of the same
# cell, which keeps every footprint, one at a time, the stage that brings the
# worse of the SS and FF offsets closest first, while that improves. Since a
# cell speeds up about twice as much at SS as at FF, the end balances the two
# corners rather than zeroing either. Hold is repaired after this, so the
# crossings between the two clocks are repaired on the clocks as they end.
set flavours {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}
set clk_means [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]

proc ctrl_offsets {} {
  set slow [expr {[mean_clock_arrival ctrl_clk slow] - [dict get $::clk_means slow]}]
  set fast [expr {[mean_clock_arrival ctrl_clk fast] - [dict get $::clk_means fast]}]
  list $slow $fast [expr {max(abs($slow), abs($fast))}]
}

set chain {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ctrl_clk_balance* [$inst getName]]} {
    lappend chain $inst
  }
}
if {![llength $chain]} {
  error "clock trim: no balancing chain of ctrl_clk"
}
lassign [ctrl_offsets] slow fast distance
puts [format "clock trim: ctrl_clk %.1f ps at SS and %.1f ps at FF from clk's mean, %d chain cells" \
  $slow $fast [llength $chain]]

set swaps 0
while 1 {
  set best ""
  foreach inst $chain {
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $flavours [string range $master [string last _ASAP7 $master] end]]
    if {$index < 0 || $index == [llength $flavours] - 1} {
      continue
    }
    set twin [[ord::get_db] findMaster [string map [list [lindex $flavours $index] [lindex $flavours $index+1]] $master]]
    if {$twin eq "NULL"} {
      continue
    }
    $inst swapMaster $twin
    lassign [ctrl_offsets] try_slow try_fast try_distance
    $inst swapMaster [[ord::get_db] findMaster $master]
    if {$try_distance < $distance - 0.5 && ($best eq "" || $try_distance < [lindex $best 2])} {
      set best [list $inst $twin $try_distance]
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best inst twin
  $inst swapMaster $twin
  lassign [ctrl_offsets] slow fast distance
  incr swaps
}
puts [format "clock trim: ctrl_clk %.1f ps at SS and %.1f ps at FF from clk's mean after %d swaps" \
  $slow $fast $swaps]
