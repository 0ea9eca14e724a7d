include = ["signoff/kingaroy_tpp.limits.toml", "signoff/kingaroy_tpp.common.toml", "signoff/kingaroy_tpp_mask.frozen.toml"]
name = "kingaroy_tpp_mask"

# the patched copy of the design and bench, and the ECO's layout
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/kingaroy_tpp.v"
def = "build/eco/eco_final/kingaroy_tpp.def"
gds = "build/eco/eco_final/kingaroy_tpp.gds"

[[crossing]]
scheme = "qualified"
from = ["u_config.mask_read"]
reason = "the read-back of the tower mask is held in core registers from the acknowledge until the next request, as the read data that it joins, and the slave takes it only after its acknowledge synchronizer"

# the ECO's own targets on the frozen figures: no start cell moves, at most
# 1% of the 39,830 synthesized cells of the release are added, and at most 2%
# of its 73,677 nets are routed again
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 398

[[goal]]
figure = "nets_rerouted"
max = 1473

# power and cell area of the ECO against those of the released layout
[[goal]]
figure = "power_change_mw"
value = "power_mw - 233.6"

[[goal]]
figure = "cell_area_change_um2"
value = "cell_area_um2 - 666300"
