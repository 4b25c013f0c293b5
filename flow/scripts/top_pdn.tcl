# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid and mesh
# M8 and M9 carry the supply from bumps on a 50 um pitch in a VDD and VSS
# checkerboard, centred at 25 + 50k um. Each bump row and column has a VSS
# strap 4 um below or left of the centre and a VDD strap 4 um above or right
# of it, so a bump of either net lands on a strap of its own net.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 6.4 -pitch 50.0 -offset 21.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 6.4 -pitch 50.0 -offset 21.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via array between M6 and M7 breaks the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their M6 supply pins are joined by M7 straps across each partition.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells tl1_bank_group -halo {1 1 1 1}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partition -layers {M7 M8}

# tag SRAMs
define_pdn_grid -name tag_sram -voltage_domains CORE -macro -cells fakeram7_64x28 -halo {2 2 2 2}
add_pdn_connect -grid tag_sram -layers {M4 M5}
