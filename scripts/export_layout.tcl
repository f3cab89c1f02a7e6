# Layout export as DEF and netlist

set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
if {![file isfile $database]} {
    puts "FAIL  cannot run: no database '$database' (set ODB)"
    exit 1
}
set base [file rootname $database]

puts "reading $database"
read_db $database

puts "writing $base.def and $base.v"
write_def $base.def
write_verilog $base.v
