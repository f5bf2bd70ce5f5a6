foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_FINAL_DEF)

# DATABASE AND NETLIST OF REVISION B
write_db $::env(ECO_FINAL_DB)
write_verilog -remove_cells $::env(ECO_PHYSICAL_CELLS) $::env(ECO_FINAL_NETLIST)
