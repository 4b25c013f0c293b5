# mode, func unless SIGNOFF_MODE says shift
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clock
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 1111 [get_ports clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift
if {$mode eq "shift"} {
  # scan_en selects the scan input of every flop and the test enable of
  # every clock gate while the chains shift
  set_case_analysis 1 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the data SRAM has a typical view only, so its derate is doubled
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drivers and loads
# Views of the block are written without the driving cell, because the
# timing model would otherwise count the clock port's driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# interfaces
# Hub inputs and lane outputs leave 40% of the period inside the partition.
# fill_data comes straight from the top's pins, whose 610 ps budget plus the
# wire to the partition gives 660 ps. fill_valid is one top pin that reaches
# all four partitions over up to 280 um from the foot of the middle channel,
# so it is given 850 ps and goes straight into the partition's input register. Scan ports join top pins with
# a 222 ps budget through a buffered wire of up to 180 ps, which leaves 400 ps
# outside.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set hub_in [get_ports {rst mirror_wr_* grant_* fill_wr_*}]
set fill_in [get_ports fill_data*]
set fill_valid_in [get_ports fill_valid]
set scan_in [get_ports {scan_en scan_in*}]
set lanes_out [get_ports lanes*]
set scan_out [get_ports scan_out*]

if {$mode eq "shift"} {
  foreach ports [list $hub_in $fill_in $fill_valid_in $scan_in] {
    set_input_delay {*}$core -max 3000 $ports
    set_input_delay {*}$core -min 0 $ports
  }
  foreach ports [list $lanes_out $scan_out] {
    set_output_delay {*}$core -max 3000 $ports
    set_output_delay {*}$core -min 0 $ports
  }
} else {
  set_input_delay {*}$core -max 667 $hub_in
  set_input_delay {*}$core -min 0 $hub_in
  set_output_delay {*}$core -max 667 $lanes_out
  set_output_delay {*}$core -min 0 $lanes_out

  set_input_delay {*}$core -max 660 $fill_in
  set_input_delay {*}$core -min 0 $fill_in
  set_input_delay {*}$core -max 850 $fill_valid_in
  set_input_delay {*}$core -min 0 $fill_valid_in

  set_input_delay {*}$core -max 400 $scan_in
  set_input_delay {*}$core -min 0 $scan_in
  set_output_delay {*}$core -max 400 $scan_out
  set_output_delay {*}$core -min 0 $scan_out
}
