# slew and capacitance in shift on the extracted wires of the earlier rounds'
# buffers, without margin, so that only a real miss is mended and the paths
# that the functional repairs closed stay as they are
repair_design -slew_margin 0 -cap_margin 0
