SYNTH = gatesyn
PNR = laypnr -no_splash -exit -threads $(THREADS)

# synth_run(log)
synth_run = $(SYNTH) tools/synth.tcl > $(1) 2>&1

# pnr_run(script, log)
pnr_run = $(PNR) $(1) > $(2) 2>&1
