# Slack of every data port on the timing model at one corner, timed as the
# routed block was. Needs HANDOFF_MODEL, HANDOFF_WRAPPER, HANDOFF_CLOCKS,
# HANDOFF_LOAD_FF, HANDOFF_DERATE (early and late) and HANDOFF_PORTS.
source [file dirname [info script]]/port_clocks.tcl
read_liberty $::env(HANDOFF_MODEL)
read_verilog $::env(HANDOFF_WRAPPER)
link_design [file rootname [file tail $::env(HANDOFF_WRAPPER)]]
source $::env(HANDOFF_CLOCKS)
set_propagated_clock [all_clocks]
set_load $::env(HANDOFF_LOAD_FF) [all_outputs]

# The model's clock-to-output arcs carry no derate, while its setup and hold
# arcs do, so the cell derate that the chip sets on every cell is set here too.
lassign $::env(HANDOFF_DERATE) early late
set_timing_derate -early $early -cell_delay
set_timing_derate -late $late -cell_delay

set ports [port_clocks]
constrain_ports $ports
port_slacks $ports $::env(HANDOFF_PORTS)
