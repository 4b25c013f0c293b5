# The platform's clock wire estimate is 51 ohm/um, while the tree is routed
# on M5 at 19 ohm/um. Estimating on M5 keeps the builder from inserting
# buffers for resistance that the routed tree does not have.
set_wire_rc -clock -layer M5

# SRAM and block clock pins
# The builder would put the SRAMs on a macro tree of their own, clocked well
# before the registers that feed them, and would delay every register of a
# top to the latest register inside its hardened blocks. Both kinds of clock
# pin are taken off the tree here and hung on the register tree once it is
# built.
set ::sram_clock_pins {}
set ::block_clock_pins {}
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  dict set ::sram_clock_nets $iterm [$iterm getNet]
  if {[string match fakeram* [$master getName]]} {
    lappend ::sram_clock_pins $iterm
  } else {
    lappend ::block_clock_pins $iterm
  }
  $iterm disconnect
}
puts "clock tree: [llength $::sram_clock_pins] SRAM and [llength $::block_clock_pins] block clock pins held off the tree"
