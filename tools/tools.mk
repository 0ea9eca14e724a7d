SYNTH = gatesyn
PNR = laypnr -no_splash -exit -threads $(THREADS)

# synth_run(log)
synth_run = $(SYNTH) tools/synth.tcl > $(1) 2>&1

# pnr_run(script, log)
pnr_run = $(PNR) $(1) > $(2) 2>&1

# estimates after the clock tree follow the extraction rules
ESTIMATE_HOOK = tools/estimates.tcl

# the repairs' own settings after the clock tree
REPAIR_HOOK = tools/repair_settings.tcl

# repair on extracted wires after detailed routing
ROUTED_REPAIR_HOOK = tools/routed_repair.tcl

# the tree builder's own options: the slew aim at the registers, no copies
# of the clock gates, which the clock-tree stage has already placed by region,
# a bound on skew, without which it clocks some memories a nanosecond early,
# and leaf clusters of up to 40 registers over 250 um, which take a level out
# of the trees that climb the channels between the memories
CTS_TOOL_ARGS = -max_slew $(CTS_MAX_SLEW) -no_gate_clones -max_skew 0.25 \
  -sink_clustering_max_diameter 250 -sink_clustering_size 40
export CTS_TOOL_ARGS
