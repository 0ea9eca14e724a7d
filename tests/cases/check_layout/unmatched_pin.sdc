source [file join [file dirname [info script]] .. .. .. constraints kingaroy_tpp.sdc]

# a register that the netlist does not have
set_multicycle_path 2 -setup -to [get_pins u_ahb.hs_spare_reg/D]
