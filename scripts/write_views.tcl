# One corner's timing view of the routed partition, and its abstract LEF.
# Needs VIEW_DB, VIEW_SDC, VIEW_LIBS, VIEW_CORNER and VIEW_DIR.
# The constraints are read without driving cells, which the timing model
# would otherwise add to every arc from the clock port.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(VIEW_CORNER) $::env(VIEW_DIR)/${name}_$::env(VIEW_CORNER).lib
# The routed block fills M1 to M6 everywhere, so only the shapes within 1 um
# of its edge are kept, and the rest is closed. The writer merges the shapes
# near the edge, so a blockage can reach over a pin and hide it from the top's
# router. The part of such a blockage in line with the pin is the pin's own
# wire, so it joins the pin, and the top's wire can end on it. The rest of the
# blockage stays, because it can hold wires of other nets.
proc split_at_pin {rect pin} {
  lassign $rect x0 y0 x1 y1
  lassign $pin px0 py0 px1 py1
  if {!($x0 < $px1 && $px0 < $x1 && $y0 < $py1 && $py0 < $y1)} {
    return [list {} [list $rect]]
  }
  set rest {}
  if {$py1 - $py0 >= $px1 - $px0} {
    set inline [list [expr {max($x0, $px0)}] $y0 [expr {min($x1, $px1)}] $y1]
    if {$px0 > $x0} {
      lappend rest [list $x0 $y0 $px0 $y1]
    }
    if {$px1 < $x1} {
      lappend rest [list $px1 $y0 $x1 $y1]
    }
  } else {
    set inline [list $x0 [expr {max($y0, $py0)}] $x1 [expr {min($y1, $py1)}]]
    if {$py0 > $y0} {
      lappend rest [list $x0 $y0 $x1 $py0]
    }
    if {$py1 < $y1} {
      lappend rest [list $x0 $py1 $x1 $y1]
    }
  }
  return [list $inline $rest]
}

if {$::env(VIEW_CORNER) eq "typical"} {
  set lef $::env(VIEW_DIR)/$name.lef
  write_abstract_lef -bloat_factor 0 -edge_detail 1.0 $lef.full

  set file [open $lef.full]
  set lines [split [read $file] "\n"]
  close $file

  # pin shapes by layer and micron column, then the blockages split at them;
  # a macro lists its pins before its blockages
  set pins {}
  set obs {}
  set grown {}
  set split 0
  set section ""
  foreach line $lines {
    if {[regexp {^\s*PIN (\S+)} $line -> pin_name]} {
      set section pin
    } elseif {[regexp {^\s*OBS} $line]} {
      set section obs
    } elseif {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
    } elseif {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x0 y0 x1 y1]} {
      if {$section eq "pin"} {
        dict lappend pins $layer,[expr {int($x0)}] [list $pin_name [list $x0 $y0 $x1 $y1]]
        continue
      }
      if {$section ne "obs"} {
        continue
      }
      set pieces [list [list $x0 $y0 $x1 $y1]]
      for {set bin [expr {int($x0) - 2}]} {$bin <= int($x1)} {incr bin} {
        if {![dict exists $pins $layer,$bin]} {
          continue
        }
        foreach entry [dict get $pins $layer,$bin] {
          lassign $entry pin_name pin
          set next {}
          foreach piece $pieces {
            lassign [split_at_pin $piece $pin] inline rest
            if {[llength $inline]} {
              dict lappend grown $pin_name [list $layer $inline]
            }
            lappend next {*}$rest
          }
          set pieces $next
        }
      }
      if {[llength $pieces] != 1 || [lindex $pieces 0] ne [list $x0 $y0 $x1 $y1]} {
        incr split
      }
      foreach piece $pieces {
        dict lappend obs $layer $piece
      }
    }
  }

  set file [open $lef w]
  set section ""
  set pin_name ""
  foreach line $lines {
    if {[regexp {^\s*PIN (\S+)} $line -> pin_name]} {
      set section pin
    } elseif {[regexp {^\s*OBS} $line]} {
      set section obs
      puts $file $line
      dict for {layer rects} $obs {
        puts $file "      LAYER $layer ;"
        foreach rect $rects {
          puts $file [format "        RECT %.4f %.4f %.4f %.4f ;" {*}$rect]
        }
      }
      continue
    }
    if {$section eq "obs" && ![regexp {^\s*END} $line]} {
      continue
    }
    if {$section eq "obs"} {
      set section ""
    }
    if {$section eq "pin" && [regexp {^\s*END\s*$} $line] && [dict exists $grown $pin_name]} {
      foreach shape [dict get $grown $pin_name] {
        lassign $shape layer rect
        puts $file "      LAYER $layer ;"
        puts $file [format "        RECT %.4f %.4f %.4f %.4f ;" {*}$rect]
      }
      dict unset grown $pin_name
    }
    puts $file $line
  }
  close $file
  file delete $lef.full
  puts "abstract: $split blockages split at pins"
}
