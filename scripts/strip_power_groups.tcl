# tclsh scripts/strip_power_groups.tcl SOURCE TARGET
# Writes a copy of a Liberty file without its internal and leakage power, so
# that the stated macro power can be added in their place.
lassign $argv source target
set in [open $source]
set out [open $target w]
set depth 0
while {[gets $in line] >= 0} {
  if {$depth == 0 && [regexp {^\s*(internal_power|leakage_power)\s*\(} $line]} {
    set depth 0
    foreach char [split $line ""] {
      if {$char eq "\{"} { incr depth }
      if {$char eq "\}"} { incr depth -1 }
    }
    continue
  }
  if {$depth > 0} {
    foreach char [split $line ""] {
      if {$char eq "\{"} { incr depth }
      if {$char eq "\}"} { incr depth -1 }
    }
    continue
  }
  if {[regexp {^\s*cell_leakage_power\s*:} $line]} {
    continue
  }
  puts $out $line
}
close $in
close $out
