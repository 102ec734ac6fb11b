# Netlist of a layout database for the equivalence check
read_db $::env(EQUIV_DB)
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $::env(EQUIV_NET)
