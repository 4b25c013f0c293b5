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
# of its edge are kept, unmerged, and the rest is closed. The wire that joins
# each pin lies over the pin itself and would hide it from the top's router,
# so every blockage that overlaps a pin on its layer is taken out. It can only
# be that pin's own net.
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
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*OBS} $line]} {
      set section obs
    } elseif {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
    } elseif {$section eq "obs" && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x0 y0 x1 y1]} {
      set covers 0
      for {set bin [expr {int($x0) - 1}]} {$bin <= int($x1) && !$covers} {incr bin} {
        if {![dict exists $pins $layer,$bin]} {
          continue
        }
        foreach pin [dict get $pins $layer,$bin] {
          lassign $pin px0 py0 px1 py1
          if {$x0 < $px1 && $px0 < $x1 && $y0 < $py1 && $py0 < $y1} {
            set covers 1
            break
          }
        }
      }
      if {$covers} {
        incr dropped
        continue
      }
    }
    puts $file $line
  }
  close $file
  file delete $lef.full
  puts "abstract: $dropped blockages over pins taken out"
}
