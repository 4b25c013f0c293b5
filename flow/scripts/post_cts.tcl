# Port delays count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source [file normalize [file join [file dirname [info script]] ../../constraints/$::env(DESIGN_NAME).sdc]]
estimate_parasitics -placement

# Clocks that are timed together must reach their registers together, but
# each tree is built for its own clock alone. A clock that arrives early is
# delayed at its root by a chain of buffers until its mean latency at the slow
# corner is within 20 ps of the latest clock's.
set means {}
foreach clock [all_clocks] {
  dict set means [get_name $clock] [mean_clock_arrival [get_name $clock] slow]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
dict for {name mean} $means {
  set root [get_full_name [get_nets -of_objects [get_ports $name]]]
  set links 0
  while {$latest - $mean > 20.0 && $links < 64} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $root -buffer_name ${name}_balance -net_name ${name}_balance
    estimate_parasitics -placement
    set mean [mean_clock_arrival $name slow]
    incr links
  }
  puts [format "clock %s: mean latency %.1f ps after %d balancing buffers" $name $mean $links]
}

repair_timing_helper
detailed_placement
check_placement -verbose
