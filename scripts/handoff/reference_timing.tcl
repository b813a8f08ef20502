# Port timing of the project's SDC on the final database, against which the hand-off SDC is checked
source scripts/handoff/timing.tcl

read_liberty_views $::env(BANK_LIBERTY)
read_db $::env(DATABASE)
foreach corner $corners {
  read_spef -corner $corner $::env(PARASITICS)
}
read_signoff_constraints constraints/$::env(LEVEL).$::env(MODE).sdc
set timing [dict merge [port_delays $::env(OUT).sdc] [port_timing]]
write_timing $timing $::env(OUT)
puts "handoff reference: $::env(OUT), [dict size $timing] figures"
