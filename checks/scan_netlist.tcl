read_db $::env(SCAN_ODB)

# taps have neither function nor Liberty model
write_verilog -remove_cells {TAPCELL*} $::env(SCAN_NETLIST)
