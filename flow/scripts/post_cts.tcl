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

# Return registers clocked after the mean
# The output budgets count from the mean clock arrival with a minimum delay
# of 0 outside, so a return register must not change its output before the
# mean at FF, less the early derate on its own clock path: in top run 29 the
# 2,048 texel bits of the return outputs took 2,421 hold buffers. Their
# setup has hundreds of ps to spare (an output budget of 450 ps of 1,111).
# Each clock gate of the return stage gets one BUFx4 in front of its clock
# pin, which clocks its registers about 25 ps later at SS and 14 ps later
# at FF (a stage whose only load is the gate's clock pin). Together with
# the spread of the tree that keeps them inside sign-off's port register
# bar of 5% of the period (55.6 ps) from the mean; two stages would not.
# The gates' names hold brackets, which the new nets' names must not, or the
# extraction of the layout cannot be read back.
set late_gates {}
foreach inst [$block getInsts] {
  if {[string match u_return_stage.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend late_gates $inst
  }
}
foreach gate $late_gates {
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list [get_pins [$gate getName]/CLK]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name return_clock_late -net_name return_clock_late
}
if {[llength $late_gates]} {
  puts "clock tree: [llength $late_gates] clock gates of the return stage clocked one BUFx4 later"
}

# Ingress registers clocked before the mean
# The input budgets count from the mean clock arrival with a minimum delay
# of 0 outside, so a request bit must not reach its queue entry before the
# mean at FF plus the late derate on the entry's own clock path: in a routed
# trial of this tree with late return registers (top run 34), the 976
# request bits into the twelve entry registers of the ingress queues took
# 2,966 hold buffers, about three delay cells a bit. Their setup has
# hundreds of ps to spare (an input budget of 500 ps of 1,111). Each entry's
# clock gate and the buffers below it, up to its 244 registers, take the
# low-Vt flavour of the same cell, which keeps every footprint and wire. In
# top run 35 that moved the ingress registers from -6.5 to -25.3 ps of the
# mean at SS and from 0.0 to -6.2 ps at FF (the flow's extraction), inside
# sign-off's port register bar of 55.6 ps. The gain at FF is small, since
# low-Vt cells gain less at FF, and an earlier tap would break that bar at
# SS first.
proc faster_flavour {inst} {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_R $name]} {
    return 0
  }
  set twin [[ord::get_db] findMaster [string map {_ASAP7_75t_R _ASAP7_75t_L} $name]]
  if {$twin eq "NULL"} {
    return 0
  }
  $inst swapMaster $twin
  return 1
}
set early_cells 0
set early_gates 0
foreach inst [$block getInsts] {
  if {![string match u_admit.g_entry*u_quad_gate* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr early_gates
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending cell]
    incr early_cells [faster_flavour $cell]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
          lappend pending [$load getInst]
        }
      }
    }
  }
}
if {$::env(DESIGN_NAME) eq "tl1_top"} {
  if {$early_gates != 12} {
    error "clock tree: $early_gates clock gates of the ingress queue entries, 12 expected"
  }
  puts "clock tree: $early_gates ingress entry gates and the buffers below them, $early_cells cells, in low Vt"
}

# Hardened blocks onto the tree
# A block's registers are clocked its own mean insertion delay after its
# clock pin, taken at each corner as the midpoint of the shortest and longest
# clock tree path of that corner's view. Each block pin gets a trunk of strong
# buffers of its own from the clock's root, across the strip to above the pin
# and down to it. Where a trunk is too long for the block's registers to meet
# the mean of the top's own registers, the top's tree is delayed at its root
# instead, and the nearer blocks get buffers in front of their pins, so that
# every block's registers are clocked within about 10 ps of the top's mean.
proc late_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner $pin]
  if {[regexp {\([^ ]+ \^\) r [0-9.-]+:([0-9.-]+)} $text -> late]} {
    return $late
  }
  error "clock tree: no arrival at [get_full_name $pin] at the $corner corner"
}

# midway between the early and the late arrival, as the mean takes it
proc mid_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner $pin]
  if {[regexp {\([^ ]+ \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "clock tree: no arrival at [get_full_name $pin] at the $corner corner"
}

# A block's view gives the shortest and longest clock tree path by the edge
# at its pin. They are read at 20 ps, the edge that the feed chains give
# (20 to 23 ps at SS in top run 29), and their midpoint is the block's mean.
proc insertion_delay {master corner} {
  set files [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
  set path [lsearch -inline -glob $files */${master}_${corner}.lib]
  set file [open $path]
  set text [read $file]
  close $file
  set edge 20.0
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern {timing_type : TYPE;\s*cell_rise\((\w+)\) \{\s*values\("([0-9.,]+)"}
    if {![regexp [string map [list TYPE $type] $pattern] $text -> template values]} {
      error "clock tree: no $type in $path"
    }
    set index_pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([0-9.,]+)"}]
    if {![regexp $index_pattern $text -> index]} {
      error "clock tree: no index for $template in $path"
    }
    set slews [split $index ,]
    set times [split $values ,]
    set found ""
    for {set i 1} {$i < [llength $slews]} {incr i} {
      set low [lindex $slews [expr {$i - 1}]]
      set high [lindex $slews $i]
      if {$edge >= $low && $edge <= $high} {
        set share [expr {($edge - $low) / ($high - $low)}]
        set found [expr {[lindex $times [expr {$i - 1}]] + $share * ([lindex $times $i] - [lindex $times [expr {$i - 1}]])}]
        break
      }
    }
    if {$found eq ""} {
      error "clock tree: $edge ps outside the index of $type in $path"
    }
    lappend delays $found
  }
  expr {([lindex $delays 0] + [lindex $delays 1]) / 2}
}

# how much later than the top's mean a block's registers are clocked
proc block_offset {iterm root corner} {
  set inst [$iterm getInst]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  expr {[mid_arrival $pin $corner] + [insertion_delay [[$inst getMaster] getName] $corner] \
    - [mean_clock_arrival $root $corner]}
}

proc report_block_offsets {label wanted} {
  foreach iterm $::block_clock_pins {
    set root [lindex [dict get $wanted $iterm] 0]
    set offsets [lmap corner {slow fast} {format %.1f [block_offset $iterm $root $corner]}]
    puts "clock tree: $label [[$iterm getInst] getName] registers [join $offsets { ps at SS, }] ps at FF from the top's mean"
  }
}

# the distance of a pair of offsets, at SS and FF, from the mean: the worse corner's
proc worse_distance {slow fast} {
  tcl::mathfunc::max [expr {abs($slow)}] [expr {abs($fast)}]
}

# the name of a cell that insert_buffer returned, as an object or as a name
proc cell_name {cell} {
  if {[catch {$cell getName} name]} {
    set name [get_full_name $cell]
  }
  return $name
}

if {[llength $::block_clock_pins]} {
  # Feed chains of BUFx16f every 120 um: in trials at the clock step (on a
  # tree with the gates split, with the same tree for each chain), the
  # farthest partition (482 um of path) came 84 ps after the top's mean at
  # SS over BUFx16f every 120 um, 109 ps after over BUFx16f every 80 um,
  # 113 and 117 ps after over BUFx24 every 150 and 100 um (whose input
  # loads the chain's wire), and 131 ps after over BUFx12f every 60 um.
  set spacing 120.0
  set feed_cell BUFx16f_ASAP7_75t_R
  set ::clock_tree_built 1
  source [file normalize [file join [file dirname [info script]] ../../constraints/$::env(DESIGN_NAME).sdc]]
  estimate_parasitics -placement

  # taps: the clock pin and every buffer of the free tree, with its place
  # and arrival. A chain hung on the pin's own net skips the root buffer;
  # since each chain starts with a buffer beside its tap, the pin's net takes
  # one more cell input and almost no wire.
  set root [lindex [dict get $wanted [lindex $::block_clock_pins 0]] 0]
  set port [$block findBTerm $root]
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set taps [list [list [$port getNet] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] 0.0]]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [ungated_root $net] ne [list $root 0]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend taps [list $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [late_arrival [get_pins [$inst getName]/Y] slow]]
  }
  set means [dict create slow [mean_clock_arrival $root slow] fast [mean_clock_arrival $root fast]]
  puts [format "clock tree: top's mean latency %.1f ps at SS, %.1f ps at FF, %d taps on the free tree" \
    [dict get $means slow] [dict get $means fast] [llength $taps]]

  set feeds [dict create]
  # Each block pin hangs on the latest tap from which a chain of feed buffers,
  # taken at 0.58 ps a micron, still reaches it early enough for the block's
  # registers to meet the top's mean, so that the block and the top share as
  # much of the tree as they can.
  foreach iterm $::block_clock_pins {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [expr {$pin_x / double($dbu)}]
    set pin_y [expr {$pin_y / double($dbu)}]
    set need [expr {[dict get $means slow] - [insertion_delay [[$inst getMaster] getName] slow] - 15.0}]
    set best [lindex $taps 0]
    foreach tap $taps {
      lassign $tap net x y arrival
      set reach [expr {$arrival + 0.58 * (abs($x - $pin_x) + abs($y - $pin_y))}]
      if {$reach <= $need && $arrival > [lindex $best 3]} {
        set best $tap
      }
    }
    lassign $best net tap_x tap_y arrival
    $iterm connect $net

    # places along the path, from the pin up to the turn, across and on to the tap
    set turn_y [expr {$pin_y + 3.0}]
    set legs [list 3.0 [expr {abs($tap_x - $pin_x)}] [expr {abs($tap_y - $turn_y)}]]
    set length [tcl::mathop::+ {*}$legs]
    # The chain starts with a buffer beside its tap, so that the tap's net
    # takes one cell input and no long wire: in a trial a block pin hung on
    # a net of the top's tree over 113 um of bare wire slowed the top's
    # registers by 51 ps at SS. The other buffers follow every spacing
    # towards the pin.
    set stops {}
    for {set along [expr {$length - 2.0}]} {$along > 0.0} {set along [expr {$along - $spacing}]} {
      set stops [linsert $stops 0 $along]
    }
    set places {}
    foreach along $stops {
      if {$along <= 3.0} {
        lappend places [list $pin_x [expr {$pin_y + $along}]]
      } elseif {$along <= 3.0 + [lindex $legs 1]} {
        set across [expr {$along - 3.0}]
        lappend places [list [expr {$pin_x + ($tap_x > $pin_x ? $across : -$across)}] $turn_y]
      } else {
        set up [expr {$along - 3.0 - [lindex $legs 1]}]
        lappend places [list $tap_x [expr {$turn_y + ($tap_y > $turn_y ? $up : -$up)}]]
      }
    }
    set load [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    foreach place $places {
      set buffer [insert_buffer -buffer_cell $feed_cell -load_pins [list $load] -location $place \
        -buffer_name [$inst getName]_clock_feed -net_name [$inst getName]_clock_feed]
      set load [get_pins [cell_name $buffer]/A]
    }
    dict set feeds $iterm [llength $places]
    puts [format "clock tree: %s on %s (%.1f ps at SS) over %d buffers along %.0f um" [$inst getName] \
      [$net getName] $arrival [llength $places] $length]
  }

  set ::clock_tree_built 1
  source [file normalize [file join [file dirname [info script]] ../../constraints/$::env(DESIGN_NAME).sdc]]
  estimate_parasitics -placement
  report_block_offsets "trunks built," $wanted

  # Where a block is late even from the root, the top's tree is delayed
  # behind the root, which the blocks hung on the root are not.
  set links 0
  set previous ""
  while {$links < 48} {
    set latest [tcl::mathfunc::max {*}[lmap iterm $::block_clock_pins {block_offset $iterm $root slow}]]
    if {$latest < 10.0} {
      break
    }
    # a block fed from inside the tree moves with it
    if {$previous ne "" && $latest > $previous - 1.0} {
      error "clock tree: delaying the top's tree does not bring the latest block closer ([format %.1f $latest] ps)"
    }
    set previous $latest
    set tree_pins {}
    foreach iterm [[$port getNet] getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && ![string match *_clock_feed* $name] && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend tree_pins [get_pins $name/[[$iterm getMTerm] getName]]
      }
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $tree_pins -location [list [lindex $taps 0 1] [expr {[lindex $taps 0 2] + 3.0}]] \
      -buffer_name ${root}_tree_delay -net_name ${root}_tree_delay
    estimate_parasitics -placement
    incr links
  }
  puts "clock tree: top's tree delayed by $links buffers behind its root"

  # Early blocks get BUFx4 stages in front of their pins, as long as the
  # last stage's step at each corner says that the next one brings the worse
  # of the two corners closer to the top's mean. A block pin that hangs on
  # the top's tree without feed buffers loads that tree, and a stage in
  # front of it speeds the tree up and brings the top's mean forward, which
  # makes every block later. Those blocks are padded first, so that the
  # others are padded against the mean as it ends.
  set order {}
  foreach iterm $::block_clock_pins {
    if {[dict get $feeds $iterm] == 0} {
      lappend order $iterm
    }
  }
  foreach iterm $::block_clock_pins {
    if {[dict get $feeds $iterm] > 0} {
      lappend order $iterm
    }
  }
  foreach iterm $order {
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lassign [$iterm getAvgXY] found x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 2.0}]]
    set slow [block_offset $iterm $root slow]
    set fast [block_offset $iterm $root fast]
    set step_slow 0.0
    set step_fast 0.0
    set links 0
    while {$links < 32 && $slow < -10.0} {
      if {$links > 0 && [worse_distance [expr {$slow + $step_slow}] [expr {$fast + $step_fast}]] >= [worse_distance $slow $fast]} {
        break
      }
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list $pin] -location $location \
        -buffer_name [$inst getName]_clock -net_name [$inst getName]_clock]
      estimate_parasitics -placement
      set new_slow [block_offset $iterm $root slow]
      set new_fast [block_offset $iterm $root fast]
      # The first stage's step cannot be predicted (a BUFx4 in front of a
      # block pin steps about 36 ps at SS), so it is tried in several sizes,
      # and the one whose offsets lie closest to the mean at the worse
      # corner stays.
      if {$links == 0} {
        set first [$block findInst [cell_name $buffer]]
        set best [list BUFx4_ASAP7_75t_R $new_slow $new_fast [worse_distance $new_slow $new_fast]]
        foreach cell {BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx6f_ASAP7_75t_R} {
          $first swapMaster [[ord::get_db] findMaster $cell]
          estimate_parasitics -placement
          set try_slow [block_offset $iterm $root slow]
          set try_fast [block_offset $iterm $root fast]
          set try [worse_distance $try_slow $try_fast]
          if {$try < [lindex $best 3]} {
            set best [list $cell $try_slow $try_fast $try]
          }
        }
        lassign $best cell new_slow new_fast
        $first swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        puts [format "clock tree: %s first stage %s, %.1f ps at SS, %.1f ps at FF from the top's mean" \
          [$inst getName] $cell $new_slow $new_fast]
      }
      set step_slow [expr {$new_slow - $slow}]
      set step_fast [expr {$new_fast - $fast}]
      set slow $new_slow
      set fast $new_fast
      incr links
    }
    puts "clock tree: [$inst getName] padded by $links buffers"
  }
  report_block_offsets "balanced," $wanted
}

# Clocks that are timed together must reach their registers together, but
# each tree is built for its own clock alone. An early clock is delayed at
# its root by a chain of BUFx4, as long as the next stage brings it closer to
# the latest clock at the worse of SS and FF. The step's estimate puts the
# latest clock's tree of long trunk wires above the routed layout, by 4.6%
# at SS and 4.0% at FF (582.6 against 556.0 ps and 336.4 against 323.1 ps in
# top run 29), and the chain within 1%, so the chain aims at the latest
# clock's means scaled by those factors.
set routed_share {slow 0.954 fast 0.960}
set means {}
foreach clock [all_clocks] {
  dict set means [get_name $clock] [mean_clock_arrival [get_name $clock] slow]
}
set latest_mean [tcl::mathfunc::max {*}[dict values $means]]
set latest_clock [lindex [dict keys $means] [lsearch -exact [dict values $means] $latest_mean]]
set targets [dict map {corner share} $routed_share {
  expr {$share * [mean_clock_arrival $latest_clock $corner]}
}]
proc clock_offsets {name targets} {
  lmap corner {slow fast} {expr {[mean_clock_arrival $name $corner] - [dict get $targets $corner]}}
}
dict for {name mean} $means {
  if {$name eq $latest_clock} {
    continue
  }
  set root [get_full_name [get_nets -of_objects [get_ports $name]]]
  lassign [clock_offsets $name $targets] slow fast
  set links 0
  while {$links < 64 && ($links > 0 || $slow < -10.0)} {
    if {$links > 0 && [worse_distance [expr {$slow + $step_slow}] [expr {$fast + $step_fast}]] >= [worse_distance $slow $fast]} {
      break
    }
    set stage [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $root -buffer_name ${name}_balance -net_name ${name}_balance]
    estimate_parasitics -placement
    lassign [clock_offsets $name $targets] new_slow new_fast
    set step_slow [expr {$new_slow - $slow}]
    set step_fast [expr {$new_fast - $fast}]
    set slow $new_slow
    set fast $new_fast
    incr links
  }

  # The chain scales from FF to SS by about 1.9 and the tree of clk by 1.7,
  # so whole BUFx4 stages leave one corner up to half a stage off. The last
  # stage, nearest the pin, is tried in cells of other delays.
  if {$links > 0} {
    set last [[ord::get_db_block] findInst [cell_name $stage]]
    set best [list BUFx4_ASAP7_75t_R $slow $fast [worse_distance $slow $fast]]
    foreach cell {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R} {
      $last swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      lassign [clock_offsets $name $targets] try_slow try_fast
      if {[worse_distance $try_slow $try_fast] < [lindex $best 3]} {
        set best [list $cell $try_slow $try_fast [worse_distance $try_slow $try_fast]]
      }
    }
    lassign $best cell slow fast
    $last swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
  }
  puts [format "clock %s: %.1f ps at SS and %.1f ps at FF from %s's scaled mean after %d balancing buffers" \
    $name $slow $fast $latest_clock $links]
}
puts [format "clock %s: mean latency %.1f ps at SS, %.1f ps at FF" $latest_clock \
  [mean_clock_arrival $latest_clock slow] [mean_clock_arrival $latest_clock fast]]

repair_timing_helper

# Input ports keep a buffer
# Setup repair may take out the only buffer behind an input (top run 71 left
# rst_n wired straight to its synchronizer), and sign-off wants a buffer
# between every port and the logic. At the top, a port with no buffer among
# its loads gets one in front of them all, which later repairs leave in
# place. The partition is left as it was signed off.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [expr {$::env(DESIGN_NAME) eq "tl1_top" ? [$block getBTerms] : {}}] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set loads {}
  set buffered 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
      set buffered 1
    }
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  if {$buffered || ![llength $loads]} {
    continue
  }
  regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ name
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads \
    -buffer_name ${name}_port -net_name ${name}_port]
  set_dont_touch [get_cells [cell_name $buffer]]
  puts "ports: [$bterm getName] gets a buffer before [llength $loads] loads"
}

detailed_placement
check_placement -verbose
