source [file join [file dirname [info script]] .. .. .. constraints kingaroy_tpp.sdc]

unset_output_delay -clock fmt_clk [get_ports ser_valid]
