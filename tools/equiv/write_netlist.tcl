# Verilog netlist of a laid-out database, for eqcheck
#   DESIGN_DB=FILE NETLIST=FILE laypnr -exit tools/equiv/write_netlist.tcl

source flow/settings.tcl
set design $::env(DESIGN_DB)
if {[file extension $design] eq ".def"} {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}

# Leave out the cells without logic, which no Liberty file holds
write_verilog -remove_cells [physical_masters] $::env(NETLIST)
puts "wrote $::env(NETLIST) from $design"
