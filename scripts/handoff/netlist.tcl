# Netlists of a level with and without supply pins. Needs HANDOFF_DB and HANDOFF_OUT.
read_db $::env(HANDOFF_DB)
set name [[ord::get_db_block] getName]
write_verilog $::env(HANDOFF_OUT)/$name.v
write_verilog -include_pwr_gnd $::env(HANDOFF_OUT)/$name.pg.v
