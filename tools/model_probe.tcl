# Probe of the timing model writer on one input port of the routed top, at
# one corner, with the derates taken off so that only the delay calculation
# is compared. It times the port's falling-input hold paths on the block,
# writes the model, and then gives the last cell arc of each of the worst
# paths the delay that the block's own timing computed for it (with
# set_assigned_delay, laypnr's name for set_annotated_delay) and writes the
# model again. If the model's requirement then equals the block's, the
# writer computes those arcs differently from the timer.
# Run by laypnr; needs PROBE_DB, PROBE_LIBS, PROBE_SPEF, PROBE_SDC,
# PROBE_PORT, PROBE_PATHS and PROBE_OUT (a folder for the models).
source [file join [file dirname [info script]] .. scripts handoff port_clocks.tcl]
foreach lib $::env(PROBE_LIBS) {
  read_liberty $lib
}
read_db $::env(PROBE_DB)
read_spef $::env(PROBE_SPEF)
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
unset_timing_derate

set port [get_ports $::env(PROBE_PORT)]
set ports [port_clocks]
constrain_ports $ports

# the model's hold requirement for a falling input at zero slews: the first
# value of the fall constraint of the port's hold arc
proc model_requirement {tag} {
  set path [file join $::env(PROBE_OUT) model_$tag.lib]
  write_timing_model -library_name probe_$tag $path
  set file [open $path]
  set text [read $file]
  close $file
  set pin [string first "pin(\"$::env(PROBE_PORT)\")" $text]
  set arc [string first hold_rising $text $pin]
  set fall [string first fall_constraint $text $arc]
  if {$pin < 0 || $arc < 0 || $fall < 0 || ![regexp -start $fall {values\("([-0-9.]+)} $text -> value]} {
    error "probe: no falling hold arc of $::env(PROBE_PORT) in $path"
  }
  return $value
}

proc block_requirement {port} {
  set ends [find_timing_paths -fall_from $port -path_delay min]
  return [expr {-[get_property [lindex $ends 0] slack]}]
}

set ends [find_timing_paths -fall_from $port -path_delay min -group_path_count $::env(PROBE_PATHS) -endpoint_path_count 1]
puts [format "probe: block %.2f ps, model %.2f ps, derates off" [block_requirement $port] [model_requirement before]]

foreach end $ends {
  set points [lmap point [get_property $end points] {
    list [get_full_name [get_property $point pin]] [get_property $point arrival]
  }]
  # the endpoint's pin, the driver's output and the driver's input
  lassign [lindex $points end] d_pin d_time
  lassign [lindex $points end-1] y_pin y_time
  lassign [lindex $points end-2] a_pin a_time
  set cell [get_cells -of_objects [get_pins $y_pin]]
  set_assigned_delay -cell -min -from [get_pins $a_pin] -to [get_pins $y_pin] [expr {$y_time - $a_time}]
  set_assigned_delay -net -min -from [get_pins $y_pin] -to [get_pins $d_pin] [expr {$d_time - $y_time}]
  puts [format "probe: %s, slack %.2f ps; its last arc %s -> %s (%s) held at %.2f ps" $d_pin \
    [get_property $end slack] $a_pin $y_pin [get_property $cell ref_name] [expr {$y_time - $a_time}]]
}
puts [format "probe: block %.2f ps, model %.2f ps, with those arcs held at the timer's delays" \
  [block_requirement $port] [model_requirement after]]
