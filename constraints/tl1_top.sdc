# mode, func unless SIGNOFF_MODE says shift
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
# ctrl_clk is the core clock divided by two outside the block. It shares the
# origin of clk, so every other clk edge coincides with a ctrl_clk edge and the
# crossings between them are timed as ordinary synchronous paths.
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]
} else {
  create_clock -name clk -period 1111 [get_ports clk]
  create_clock -name ctrl_clk -period 2222 [get_ports ctrl_clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ctrl_clk may reach its pin up to 25 ps from the coinciding clk edge
set_clock_uncertainty -setup 55 -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -setup 55 -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 33 -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -hold 33 -from [get_clocks ctrl_clk] -to [get_clocks clk]

# scan shift
if {$mode eq "shift"} {
  # scan_en selects the scan input of every flop and the test enable of
  # every clock gate while the chains shift
  set_case_analysis 1 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the tag SRAM has a typical view only, so its derate is doubled
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# drivers and loads
# Views of the block are written without the driving cell, because the
# timing model would otherwise count the clock port's driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# interfaces
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctrl_clk]

set request_in [get_ports {req_valid* req_line_addr* req_line_valid* req_texel_sel*}]
set return_out [get_ports {ret_valid* ret_texel*}]
set miss_fill_in [get_ports {miss_ready fill_valid fill_data*}]
set miss_fill_out [get_ports {miss_valid miss_line_addr* fill_credit}]
set axi_in [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]

# scan chain 39 runs in the control domain, the others in the core domain
set core_chains {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_chains $chain
}
set scan_core_in [get_ports [concat scan_en [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]]
set scan_core_out [get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
set scan_control_in [get_ports {scan_in[39]}]
set scan_control_out [get_ports {scan_out[39]}]

if {$mode eq "shift"} {
  foreach ports [list $request_in $miss_fill_in $scan_core_in] {
    set_input_delay {*}$core -max 3000 $ports
    set_input_delay {*}$core -min 0 $ports
  }
  foreach ports [list [get_ports req_ready*] $return_out $miss_fill_out $scan_core_out] {
    set_output_delay {*}$core -max 3000 $ports
    set_output_delay {*}$core -min 0 $ports
  }
  foreach ports [list $axi_in $scan_control_in] {
    set_input_delay {*}$control -max 3000 $ports
    set_input_delay {*}$control -min 0 $ports
  }
  foreach ports [list $axi_out $scan_control_out] {
    set_output_delay {*}$control -max 3000 $ports
    set_output_delay {*}$control -min 0 $ports
  }
} else {
  set_input_delay {*}$core -max 500 $request_in
  set_input_delay {*}$core -min 0 $request_in
  set_output_delay {*}$core -max 500 [get_ports req_ready*]
  set_output_delay {*}$core -min 0 [get_ports req_ready*]

  set_output_delay {*}$core -max 450 $return_out
  set_output_delay {*}$core -min 0 $return_out

  set_input_delay {*}$core -max 610 $miss_fill_in
  set_input_delay {*}$core -min 0 $miss_fill_in
  set_output_delay {*}$core -max 610 $miss_fill_out
  set_output_delay {*}$core -min 0 $miss_fill_out

  set_input_delay {*}$control -max 1100 $axi_in
  set_input_delay {*}$control -min 0 $axi_in
  set_output_delay {*}$control -max 1100 $axi_out
  set_output_delay {*}$control -min 0 $axi_out

  set_input_delay {*}$core -max 222 $scan_core_in
  set_input_delay {*}$core -min 0 $scan_core_in
  set_output_delay {*}$core -max 222 $scan_core_out
  set_output_delay {*}$core -min 0 $scan_core_out
  set_input_delay {*}$control -max 222 $scan_control_in
  set_input_delay {*}$control -min 0 $scan_control_in
  set_output_delay {*}$control -max 222 $scan_control_out
  set_output_delay {*}$control -min 0 $scan_control_out
}

# resets
# rst_n and ctrl_rst_n are asynchronous and enter only the first stage of
# their reset synchronizers, so their arrival there is bounded from the pin
# instead of against a clock edge.
set async_resets [get_ports {rst_n ctrl_rst_n}]
if {$mode eq "shift"} {
  set async_resets [get_ports rst_n]
}
set_max_delay 1000 -ignore_clock_latency -from $async_resets -to [all_registers -data_pins]
# the synchronizer's first stage may sample either value, so no hold applies
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}] -to [all_registers -data_pins]
# ctrl_rst_n also forces axi_bvalid and axi_rvalid low through one gate,
# while the control logic waits for its synchronized reset. That path is
# timed as if the reset fell up to 100 ps after a control edge at the mean
# arrival, which bounds it to about 990 ps with the outputs' budget, and
# leaves the synchronizer's path within its max delay. In shift, where the
# resets are held, ctrl_rst_n is timed as every other control input.
if {$mode eq "shift"} {
  set_input_delay {*}$control -max 3000 [get_ports ctrl_rst_n]
} else {
  set_input_delay {*}$control -max 100 [get_ports ctrl_rst_n]
}
set_input_delay {*}$control -min 0 [get_ports ctrl_rst_n]
