# Verilog netlist of a level's database, for the checks that simulate or time it
set database $::env(DATABASE)
if {![file exists $database]} {
  error "no database $database"
}
read_db $database
write_verilog $::env(NETLIST)
