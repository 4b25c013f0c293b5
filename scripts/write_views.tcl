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
# router. Each pin's own area is cut out of every blockage on its layer, and
# the rest of that blockage stays, because it can hold wires of other nets.
proc cut_out {rect pin} {
  lassign $rect x0 y0 x1 y1
  lassign $pin px0 py0 px1 py1
  if {!($x0 < $px1 && $px0 < $x1 && $y0 < $py1 && $py0 < $y1)} {
    return [list $rect]
  }
  set pieces {}
  if {$px0 > $x0} {
    lappend pieces [list $x0 $y0 $px0 $y1]
  }
  if {$px1 < $x1} {
    lappend pieces [list $px1 $y0 $x1 $y1]
  }
  set middle0 [expr {max($x0, $px0)}]
  set middle1 [expr {min($x1, $px1)}]
  if {$py0 > $y0} {
    lappend pieces [list $middle0 $y0 $middle1 $py0]
  }
  if {$py1 < $y1} {
    lappend pieces [list $middle0 $py1 $middle1 $y1]
  }
  return $pieces
}

if {$::env(VIEW_CORNER) eq "typical"} {
  set lef $::env(VIEW_DIR)/$name.lef
  write_abstract_lef -bloat_factor 0 -edge_detail 1.0 $lef.full

  set file [open $lef.full]
  set lines [split [read $file] "\n"]
  close $file
  set pins {}
  set section ""
  foreach line $lines {
    if {[regexp {^\s*PIN } $line]} {
      set section pin
    } elseif {[regexp {^\s*OBS} $line]} {
      set section obs
    } elseif {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
    } elseif {$section eq "pin" && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x0 y0 x1 y1]} {
      dict lappend pins $layer,[expr {int($x0)}] [list $x0 $y0 $x1 $y1]
    }
  }
  set file [open $lef w]
  set section ""
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS} $line]} {
      set section obs
    } elseif {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
    } elseif {$section eq "obs" && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> indent x0 y0 x1 y1]} {
      set pieces [list [list $x0 $y0 $x1 $y1]]
      for {set bin [expr {int($x0) - 2}]} {$bin <= int($x1)} {incr bin} {
        if {![dict exists $pins $layer,$bin]} {
          continue
        }
        foreach pin [dict get $pins $layer,$bin] {
          set next {}
          foreach piece $pieces {
            lappend next {*}[cut_out $piece $pin]
          }
          set pieces $next
        }
      }
      if {[llength $pieces] != 1 || [lindex $pieces 0] ne [list $x0 $y0 $x1 $y1]} {
        incr cut
        foreach piece $pieces {
          puts $file [format "%sRECT %.4f %.4f %.4f %.4f ;" $indent {*}$piece]
        }
        continue
      }
    }
    puts $file $line
  }
  close $file
  file delete $lef.full
  puts "abstract: $cut blockages cut around pins"
}
