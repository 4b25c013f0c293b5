set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round(10.0 * $dbu)}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# clock root of a flop, through buffers, inverters and clock gates
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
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
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc add_buffer {block master name input output location} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# a buffer or tie cell left without loads goes, with the ties behind it
proc remove_constant {inst} {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output ne "" && $output ne "NULL"} {
    return
  }
  set input ""
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set input [[$inst findITerm A] getNet]
  }
  odb::dbInst_destroy $inst
  if {$input ne "" && $input ne "NULL" && [llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
    set driver [[lindex [$input getITerms] 0] getInst]
    odb::dbNet_destroy $input
    remove_constant $driver
  }
}

# clock gate of a flop, or the empty string for a flop on the free tree
proc clock_gate {net} {
  while {1} {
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
    if {[string match ICG* $master]} {
      return [$inst getName]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

proc serpentine {x y strip} {
  set row [expr {int($y / $strip)}]
  list $row [expr {$row % 2 ? -$x : $x}]
}

# flops by clock domain and clock gate
set groups {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set root [clock_root $net]
  if {$root eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  dict lappend groups [list $root [clock_gate $net]] $inst
}
set roots [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]]

# Each chain runs through one clock gate's flops before the next gate's, so
# that consecutive flops share a leaf of the tree and a link needs no hold
# buffer. Gates are taken along a serpentine over 10 um strips by the centre
# of their flops, and flops within a gate the same way. Flops on the free
# tree form one group.
set domains {}
foreach root $roots {
  set ordered {}
  set gates 0
  dict for {key members} $groups {
    if {[lindex $key 0] ne $root} {
      continue
    }
    incr gates
    set sum_x 0.0
    set sum_y 0.0
    set placed {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend placed [list {*}[serpentine $x $y $strip] $inst]
    }
    set placed [lsort -integer -index 0 [lsort -real -index 1 $placed]]
    set centre [serpentine [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $strip]
    lappend ordered [list {*}$centre [lmap entry $placed {lindex $entry 2}]]
  }
  set flops {}
  foreach group [lsort -integer -index 0 [lsort -real -index 1 $ordered]] {
    lappend flops {*}[lindex $group 2]
  }
  dict set domains $root $flops
  puts "scan stitch: $root, [llength $flops] flops in $gates groups by clock gate"
}

# scan inputs that nothing reads yet
set free {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend free $index
  }
}
set free [lsort -integer $free]

# Each domain gets at least one chain and the rest in proportion to its
# flops. Domains take the free ports in order of clock name and port index,
# so ctrl_clk gets the last one.
set total 0
dict for {root flops} $domains {
  incr total [llength $flops]
}
set names [lsort [dict keys $domains]]
set spare [expr {[llength $free] - [llength $names]}]
if {$spare < 0} {
  error "scan stitch: [llength $free] free scan ports for [llength $names] clock domains"
}
set counts {}
foreach root $names {
  dict set counts $root [expr {1 + int(double($spare) * [llength [dict get $domains $root]] / $total)}]
}
set left [expr {[llength $free] - [tcl::mathop::+ {*}[dict values $counts]]}]
dict incr counts [lindex $names 0] $left

# stitch, SI from the previous flop's QN, so every link inverts
set next 0
foreach root $names {
  set flops [dict get $domains $root]
  set chains [dict get $counts $root]
  set length [expr {([llength $flops] + $chains - 1) / $chains}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set index [lindex $free $next]
    incr next
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set first [lindex $members 0]

    set in_port [$block findBTerm "scan_in\[$index\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
      $in_port connect $in_net
    }
    set link [odb::dbNet_create $block "scan_in_$index\_buffered"]
    add_buffer $block $buffer_master "scan_in_$index\_buffer" $in_net $link [$first getLocation]

    foreach inst $members {
      [$inst findITerm SI] connect $link
      set link [output_net $block [$inst findITerm QN] "[$inst getName]_scan"]
    }

    # The port leaves the constant that the RTL tied it to. Synthesis may
    # have joined all tied ports on one net, so the port gets a net of its own.
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set constant [$out_port getNet]
    $out_port disconnect
    set out_net [odb::dbNet_create $block "scan_out_$index\_chain"]
    $out_port connect $out_net
    if {[llength [$constant getBTerms]] == 0 && [llength [$constant getITerms]] == 1} {
      set driver [[lindex [$constant getITerms] 0] getInst]
      odb::dbNet_destroy $constant
      remove_constant $driver
    } elseif {[$constant getName] eq [$out_port getName]} {
      # A constant that still has loads keeps the port's name, which a netlist
      # would then drive from both the tie cell and the chain.
      $constant rename "scan_out_$index\_constant"
    }
    # The chain's last flop may lie far from its port, so the port's buffer
    # stands at the port and the wire to it is repaired like any other.
    set box [lindex [[lindex [$out_port getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    set port_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
    set port_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * $dbu)}]
    add_buffer $block $buffer_master "scan_out_$index\_buffer" $link $out_net [list $port_x $port_y]
    puts "scan chain $index: $root, [llength $members] flops"
  }
}

# the new buffers join the supply nets
global_connect
