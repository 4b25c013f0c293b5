# A level's hand-off netlist linked against the LEF views, in a fresh session.
# Needs READ_LEFS, READ_NETLIST and READ_TOP; READ_MACRO names a block LEF
# whose pins must be the netlist's ports.
foreach lef $::env(READ_LEFS) {
  read_lef $lef
}
read_verilog $::env(READ_NETLIST)
link_design $::env(READ_TOP)

set block [ord::get_db_block]
set instances [llength [$block getInsts]]
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq ""} {
    incr unplaced
  }
}
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
puts "read back: $::env(READ_TOP) linked, [llength $ports] ports, $instances instances"

if {[info exists ::env(READ_MACRO)] && $::env(READ_MACRO) ne ""} {
  set master [[ord::get_db] findMaster $::env(READ_MACRO)]
  if {$master eq "NULL"} {
    error "read back: no LEF macro $::env(READ_MACRO)"
  }
  # a netlist without supply pins is held to the signal pins alone
  set supplies [expr {"VDD" in $ports}]
  set pins [lsort [lmap mterm [$master getMTerms] {
    expr {$supplies || [$mterm getSigType] ni {POWER GROUND} ? [$mterm getName] : [continue]}
  }]]
  set missing [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]
  set extra [lmap pin $pins {expr {$pin in $ports ? [continue] : $pin}}]
  puts "read back: LEF macro $::env(READ_MACRO) has [llength $pins] pins, [llength $missing] ports missing, [llength $extra] pins not in the netlist"
  if {[llength $missing] || [llength $extra]} {
    error "read back: LEF pins differ from the netlist's ports: [lrange [concat $missing $extra] 0 9]"
  }
}
