ifeq ($(and $(FLOW),$(FLOW_SCRIPTS),$(SDC_FILES)),)
$(error flow/views.mk reads FLOW, FLOW_SCRIPTS and SDC_FILES, so it is included after they are set)
endif

VIEWS = build/views
VIEWS_SOURCE ?= $(FLOW)/final
VIEWS_CHECKS = $(VIEWS)/check
VIEWS_MODES = func10g func5g shift
VIEWS_CORNERS = slow typical fast
VIEWS_COMPARE_MODES = func10g func5g

# two sessions side by side, two threads each
VIEWS_JOBS = 2
VIEWS_THREADS = 2

VIEWS_DB = $(VIEWS_SOURCE)/$(DESIGN).odb
VIEWS_CASES = $(foreach m,$(VIEWS_MODES),$(foreach c,$(VIEWS_CORNERS),$(m)_$(c)))
VIEWS_COMPARE_CASES = $(foreach m,$(VIEWS_COMPARE_MODES),$(foreach c,$(VIEWS_CORNERS),$(m)_$(c)))
VIEWS_EDGES = north south west

VIEWS_GDS = $(VIEWS)/gds/$(DESIGN).gds
VIEWS_NETLIST = $(VIEWS)/netlist/$(DESIGN).v
VIEWS_LEF = $(VIEWS)/lef/$(DESIGN).lef
VIEWS_LIBERTY = $(foreach c,$(VIEWS_CASES),$(VIEWS)/lib/$(DESIGN)_$(c).lib)
VIEWS_SPEF = $(foreach c,$(VIEWS_CORNERS),$(VIEWS)/spef/$(DESIGN)_$(c).spef)
VIEWS_SDC = $(foreach c,$(VIEWS_CASES),$(VIEWS)/sdc/$(DESIGN)_$(c).sdc)
VIEWS_PINS = $(foreach e,$(VIEWS_EDGES),$(VIEWS)/pins/$(e).csv)
VIEWS_REPORTS = $(VIEWS_CHECKS)/lef.rpt $(foreach c,$(VIEWS_CASES),$(VIEWS_CHECKS)/lib/$(c).rpt $(VIEWS_CHECKS)/sdc/$(c).rpt)

# timing models and their checks read the constraints without the driving cell
VIEWS_HANDOFF = HANDOFF_VIEWS=1
VIEWS_INPUTS = $(VIEWS_DB) $(FLOW_SCRIPTS)/load.tcl $(SRAM_LIBS) $(SRAM_LEFS)

.PHONY: views views_files views_gds views_netlist views_lef views_liberty views_spef views_sdc views_pins \
        views_compare views_model_error views_bad views_times

views:
	@$(MAKE) --no-print-directory -j$(VIEWS_JOBS) views_files
	@cat $(VIEWS_CHECKS)/lef.rpt
	@echo "views: $(words $(VIEWS_LIBERTY)) Liberty models, $(words $(VIEWS_SDC)) constraint files and the pin order in $(VIEWS)"

views_files: views_gds views_netlist views_lef views_liberty views_spef views_sdc views_pins $(VIEWS_REPORTS)

views_gds: $(VIEWS_GDS)
views_netlist: $(VIEWS_NETLIST)
views_lef: $(VIEWS_LEF) $(VIEWS_CHECKS)/lef.rpt
views_liberty: $(VIEWS_LIBERTY) $(foreach c,$(VIEWS_CASES),$(VIEWS_CHECKS)/lib/$(c).rpt)
views_spef: $(VIEWS_SPEF)
views_sdc: $(VIEWS_SDC) $(foreach c,$(VIEWS_CASES),$(VIEWS_CHECKS)/sdc/$(c).rpt)
views_pins: $(VIEWS_PINS)

views_times:
	@cat $(VIEWS)/times.txt

$(VIEWS)/% views_bad: override THREADS = $(VIEWS_THREADS)

# views_timed(command, name)
define views_timed
	@mkdir -p $(VIEWS)
	@start=$$(date +%s); $(1); status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start ))" >> $(VIEWS)/times.txt; exit $$status
endef

# views_session(environment, script, name): a session of the layout tool,
# with the end of its log shown on failure
define views_session
	@mkdir -p $(VIEWS_CHECKS)/log
	$(call views_timed,$(1) $(call pnr_run,$(2),$(VIEWS_CHECKS)/log/$(3).log) || { tail -n 5 $(VIEWS_CHECKS)/log/$(3).log; false; },$(3))
endef

# the layout's netlist, DEF and extraction are written beside its database
$(VIEWS_SOURCE)/$(DESIGN).v $(VIEWS_SOURCE)/$(DESIGN).def: $(VIEWS_DB)
	@test -f $@ || { echo "error: no $@ beside $(VIEWS_DB)"; exit 1; }

$(VIEWS_SOURCE)/$(DESIGN)_%.spef: $(VIEWS_DB)
	@test -f $@ || { echo "error: no $@ beside $(VIEWS_DB)"; exit 1; }

# copies of the final layout, netlist and extraction
$(VIEWS_GDS): $(VIEWS_SOURCE)/$(DESIGN).gds
	@mkdir -p $(@D)
	$(call views_timed,cp $< $@.new && mv $@.new $@,gds)

$(VIEWS_NETLIST): $(VIEWS_SOURCE)/$(DESIGN).v
	@mkdir -p $(@D)
	$(call views_timed,cp $< $@.new && mv $@.new $@,netlist)

$(VIEWS)/spef/$(DESIGN)_%.spef: $(VIEWS_SOURCE)/$(DESIGN)_%.spef
	@mkdir -p $(@D)
	$(call views_timed,cp $< $@.new && mv $@.new $@,spef_$*)

# abstract, and its check against the layout
$(VIEWS_LEF): $(VIEWS_INPUTS) $(FLOW_SCRIPTS)/views_lef.tcl
	@mkdir -p $(@D)
	$(call views_session,VIEWS_LEF=$@ STAGE_INPUT=$(VIEWS_DB),$(FLOW_SCRIPTS)/views_lef.tcl,lef)

$(VIEWS_CHECKS)/lef.rpt: $(VIEWS_LEF) $(VIEWS_SOURCE)/$(DESIGN).def $(FLOW_SCRIPTS)/views_lef_check.tcl
	$(call views_session,VIEWS_LEF=$< VIEWS_DEF=$(VIEWS_SOURCE)/$(DESIGN).def VIEWS_LEF_CHECK=$@.new STAGE_INPUT=$(VIEWS_DB),$(FLOW_SCRIPTS)/views_lef_check.tcl,lef_check)
	@mv $@.new $@

# one timing model for each mode and corner, each in a session of its own:
# with several corners loaded, the fast model takes the slow clock-to-output
define views_liberty_rule
$(VIEWS)/lib/$(DESIGN)_$(1)_$(2).lib: $(VIEWS_INPUTS) $(VIEWS_SOURCE)/$(DESIGN)_$(2).spef $(FLOW_SCRIPTS)/views_liberty.tcl $(SDC_FILES)
	@mkdir -p $$(@D)
	$$(call views_session,$(VIEWS_HANDOFF) VIEWS_MODE=$(1) CORNER=$(2) VIEWS_SPEF=$(VIEWS_SOURCE)/$(DESIGN)_$(2).spef \
	  VIEWS_LIBERTY=$$@ STAGE_INPUT=$(VIEWS_DB),$(FLOW_SCRIPTS)/views_liberty.tcl,liberty_$(1)_$(2))

$(VIEWS_CHECKS)/lib/$(1)_$(2).rpt: $(VIEWS)/lib/$(DESIGN)_$(1)_$(2).lib $(FLOW_SCRIPTS)/views_liberty_check.tcl
	@mkdir -p $$(@D)
	$$(call views_session,$(VIEWS_HANDOFF) VIEWS_MODE=$(1) CORNER=$(2) VIEWS_LIBERTY=$$< VIEWS_LIBERTY_CHECK=$$@.new \
	  STAGE_INPUT=$(VIEWS_DB),$(FLOW_SCRIPTS)/views_liberty_check.tcl,liberty_check_$(1)_$(2))
	@mv $$@.new $$@
endef

# constraints that stand alone, each read back against the project's
define views_sdc_rule
$(VIEWS)/sdc/$(DESIGN)_$(1)_$(2).sdc $(VIEWS_CHECKS)/sdc/$(1)_$(2)_reference.rpt $(VIEWS_CHECKS)/sdc/$(1)_$(2)_reference.sdc &: \
    $(VIEWS_INPUTS) $(VIEWS_SOURCE)/$(DESIGN)_$(2).spef scripts/standalone_sdc.tcl $(FLOW_SCRIPTS)/slack_figures.tcl $(SDC_FILES)
	@mkdir -p $(VIEWS)/sdc $(VIEWS_CHECKS)/sdc
	$$(call views_session,VIEWS_MODE=$(1) CORNER=$(2) VIEWS_SPEF=$(VIEWS_SOURCE)/$(DESIGN)_$(2).spef \
	  VIEWS_SDC=$(VIEWS)/sdc/$(DESIGN)_$(1)_$(2).sdc VIEWS_SDC_REFERENCE=$(VIEWS_CHECKS)/sdc/$(1)_$(2)_reference \
	  STAGE_INPUT=$(VIEWS_DB),scripts/standalone_sdc.tcl,sdc_$(1)_$(2))

$(VIEWS_CHECKS)/sdc/$(1)_$(2).rpt: $(VIEWS)/sdc/$(DESIGN)_$(1)_$(2).sdc $(FLOW_SCRIPTS)/views_sdc_check.tcl $(FLOW_SCRIPTS)/slack_figures.tcl
	$$(call views_session,CORNER=$(2) VIEWS_SPEF=$(VIEWS_SOURCE)/$(DESIGN)_$(2).spef VIEWS_SDC=$$< \
	  VIEWS_SDC_REFERENCE=$(VIEWS_CHECKS)/sdc/$(1)_$(2)_reference VIEWS_SDC_CHECK=$$@.new \
	  STAGE_INPUT=$(VIEWS_DB),$(FLOW_SCRIPTS)/views_sdc_check.tcl,sdc_check_$(1)_$(2))
	@mv $$@.new $$@
endef

# the Liberty arcs against flat timing of the layout at the ports
# the models carry errors of their own: the late clock-to-output tables
# stand up to 6.1 ps above flat timing at their index points, and the writer
# drops load points, so interpolation between those kept reads up to 5.8 ps
# early. Over every load and clock slew within the models' limits no output
# arc is off by more than 6.1 ps and no input arc by more than 1.1 ps (r29,
# flow/scripts/views_model_error.tcl); 8 ps leaves room for another layout
VIEWS_COMPARE_TOLERANCE = 0.008

define views_compare_rule
$(VIEWS)/compare/$(1)_$(2).rpt: $(VIEWS)/lib/$(DESIGN)_$(1)_$(2).lib $(VIEWS_INPUTS) $(FLOW_SCRIPTS)/views_compare.tcl $(FLOW_SCRIPTS)/views_ports.tcl $(SDC_FILES) flow/views.mk
	@mkdir -p $$(@D) $(VIEWS_CHECKS)/compare
	$$(call views_session,$(VIEWS_HANDOFF) VIEWS_COMPARE_SIDE=flat VIEWS_MODE=$(1) CORNER=$(2) \
	  VIEWS_SPEF=$(VIEWS_SOURCE)/$(DESIGN)_$(2).spef VIEWS_COMPARE=$$@.new VIEWS_COMPARE_WORK=$(VIEWS_CHECKS)/compare/$(1)_$(2) \
	  STAGE_INPUT=$(VIEWS_DB),$(FLOW_SCRIPTS)/views_compare.tcl,compare_flat_$(1)_$(2))
	$$(call views_session,VIEWS_COMPARE_SIDE=model VIEWS_MODE=$(1) VIEWS_LIBERTY=$$< VIEWS_COMPARE=$$@.new \
	  VIEWS_COMPARE_TOLERANCE=$(VIEWS_COMPARE_TOLERANCE) VIEWS_COMPARE_WORK=$(VIEWS_CHECKS)/compare/$(1)_$(2),$(FLOW_SCRIPTS)/views_compare.tcl,compare_model_$(1)_$(2))
	@mv $$@.new $$@
	@cat $$@
endef

$(foreach m,$(VIEWS_MODES),$(foreach c,$(VIEWS_CORNERS),$(eval $(call views_liberty_rule,$(m),$(c)))))
$(foreach m,$(VIEWS_MODES),$(foreach c,$(VIEWS_CORNERS),$(eval $(call views_sdc_rule,$(m),$(c)))))
$(foreach m,$(VIEWS_COMPARE_MODES),$(foreach c,$(VIEWS_CORNERS),$(eval $(call views_compare_rule,$(m),$(c)))))

# every report must end on its verdict, and each verdict must pass
VIEWS_COMPARE_REPORTS = $(foreach c,$(VIEWS_COMPARE_CASES),$(VIEWS)/compare/$(c).rpt)

views_compare:
	@$(MAKE) --no-print-directory -j$(VIEWS_JOBS) $(VIEWS_COMPARE_REPORTS)
	@for report in $(VIEWS_COMPARE_REPORTS); do \
	  test -f $$report || { echo "error: no $$report"; exit 1; }; \
	  tail -n 1 $$report | grep -q '^views_compare: pass, ' || { echo "error: $$report ends without a passing verdict"; exit 1; }; \
	done
	@echo "views_compare: $(words $(VIEWS_COMPARE_REPORTS)) models agree with the flat layout within $(VIEWS_COMPARE_TOLERANCE) ns"

# the models' own error: each compared port timed flat and read from its
# model at every index point of its tables and halfway between them
VIEWS_ERROR_REPORTS = $(foreach c,$(VIEWS_COMPARE_CASES),$(VIEWS)/error/$(c).rpt)

define views_error_rule
$(VIEWS)/error/$(1)_$(2).rpt: $(VIEWS)/compare/$(1)_$(2).rpt $(FLOW_SCRIPTS)/views_model_error.tcl $(FLOW_SCRIPTS)/views_ports.tcl
	@mkdir -p $$(@D)
	$$(call views_session,$(VIEWS_HANDOFF) VIEWS_ERROR_SIDE=flat VIEWS_MODE=$(1) CORNER=$(2) \
	  VIEWS_SPEF=$(VIEWS_SOURCE)/$(DESIGN)_$(2).spef VIEWS_LIBERTY=$(VIEWS)/lib/$(DESIGN)_$(1)_$(2).lib VIEWS_ERROR=$$@.new \
	  VIEWS_COMPARE_WORK=$(VIEWS_CHECKS)/compare/$(1)_$(2) STAGE_INPUT=$(VIEWS_DB),$(FLOW_SCRIPTS)/views_model_error.tcl,error_flat_$(1)_$(2))
	$$(call views_session,VIEWS_ERROR_SIDE=model VIEWS_MODE=$(1) VIEWS_LIBERTY=$(VIEWS)/lib/$(DESIGN)_$(1)_$(2).lib \
	  VIEWS_ERROR=$$@.new VIEWS_COMPARE_WORK=$(VIEWS_CHECKS)/compare/$(1)_$(2),$(FLOW_SCRIPTS)/views_model_error.tcl,error_model_$(1)_$(2))
	@mv $$@.new $$@
	@tail -n 2 $$@
endef

$(foreach m,$(VIEWS_COMPARE_MODES),$(foreach c,$(VIEWS_CORNERS),$(eval $(call views_error_rule,$(m),$(c)))))

views_model_error:
	@$(MAKE) --no-print-directory -j$(VIEWS_JOBS) $(VIEWS_ERROR_REPORTS)

# pin order of each edge, read from the DEF
$(VIEWS_PINS) &: $(VIEWS_SOURCE)/$(DESIGN).def scripts/pin_order.py
	$(call views_timed,python3 scripts/pin_order.py $< $(VIEWS)/pins,pins)

# each check fails on a broken input, and for the reason that it gives
VIEWS_BAD = $(VIEWS)/bad
VIEWS_BAD_LEF = VIEWS_DEF=$(VIEWS_SOURCE)/$(DESIGN).def STAGE_INPUT=$(VIEWS_DB)
VIEWS_BAD_SDC = CORNER=slow VIEWS_SPEF=$(VIEWS_SOURCE)/$(DESIGN)_slow.spef VIEWS_SDC_REFERENCE=$(VIEWS_CHECKS)/sdc/func10g_slow_reference \
  STAGE_INPUT=$(VIEWS_DB)

# views_refused(environment, script, case, reason)
define views_refused
	@if $(1) $(call pnr_run,$(2),$(VIEWS_BAD)/$(3).log); then echo "error: the check passed $(3)"; exit 1; fi
	@grep -m 1 '$(4)' $(VIEWS_BAD)/$(3).rpt || { echo "error: $(3) failed for another reason, see $(VIEWS_BAD)/$(3).log"; exit 1; }
endef

VIEWS_BAD_COMPARE = VIEWS_COMPARE_SIDE=model VIEWS_MODE=func10g VIEWS_COMPARE_TOLERANCE=$(VIEWS_COMPARE_TOLERANCE) \
  VIEWS_COMPARE_WORK=$(VIEWS_BAD)/compare

views_bad: $(VIEWS_LEF) $(VIEWS)/lib/$(DESIGN)_func10g_slow.lib $(VIEWS)/sdc/$(DESIGN)_func10g_slow.sdc $(VIEWS_SOURCE)/$(DESIGN).def \
    $(VIEWS)/compare/func10g_slow.rpt
	@mkdir -p $(VIEWS_BAD)
	sed '/^    LAYER met2 ;/{n;s/RECT  0 0 [0-9.]* /RECT  0 0 100 /}' $(VIEWS_LEF) > $(VIEWS_BAD)/gap.lef
	$(call views_refused,$(VIEWS_BAD_LEF) VIEWS_LEF=$(VIEWS_BAD)/gap.lef VIEWS_LEF_CHECK=$(VIEWS_BAD)/gap.lef.rpt,$(FLOW_SCRIPTS)/views_lef_check.tcl,gap.lef,met2 is open)
	sed '/^  PIN dig_bcr$$/,/^  END dig_bcr$$/d' $(VIEWS_LEF) > $(VIEWS_BAD)/pin.lef
	$(call views_refused,$(VIEWS_BAD_LEF) VIEWS_LEF=$(VIEWS_BAD)/pin.lef VIEWS_LEF_CHECK=$(VIEWS_BAD)/pin.lef.rpt,$(FLOW_SCRIPTS)/views_lef_check.tcl,pin.lef,port dig_bcr has no pin)
	sed '/^  PIN VDD$$/,/^  END VDD$$/s/LAYER met5 ;/LAYER met4 ;/' $(VIEWS_LEF) > $(VIEWS_BAD)/supply.lef
	$(call views_refused,$(VIEWS_BAD_LEF) VIEWS_LEF=$(VIEWS_BAD)/supply.lef VIEWS_LEF_CHECK=$(VIEWS_BAD)/supply.lef.rpt,$(FLOW_SCRIPTS)/views_lef_check.tcl,supply.lef,supply pin VDD has a shape on met4)
	sed 's/pin("dig_bcr")/pin("dig_bcx")/' $(VIEWS)/lib/$(DESIGN)_func10g_slow.lib > $(VIEWS_BAD)/pin.lib
	$(call views_refused,$(VIEWS_HANDOFF) VIEWS_MODE=func10g CORNER=slow VIEWS_LIBERTY=$(VIEWS_BAD)/pin.lib VIEWS_LIBERTY_CHECK=$(VIEWS_BAD)/pin.lib.rpt STAGE_INPUT=$(VIEWS_DB),$(FLOW_SCRIPTS)/views_liberty_check.tcl,pin.lib,port dig_bcr has no pin in the model)
	sed '0,/^set_false_path -hold/{/^set_false_path -hold/d}' $(VIEWS)/sdc/$(DESIGN)_func10g_slow.sdc > $(VIEWS_BAD)/exception.sdc
	$(call views_refused,$(VIEWS_BAD_SDC) VIEWS_SDC=$(VIEWS_BAD)/exception.sdc VIEWS_SDC_CHECK=$(VIEWS_BAD)/exception.sdc.rpt,$(FLOW_SCRIPTS)/views_sdc_check.tcl,exception.sdc,missing from the read-back constraints: set_false_path)
	{ echo 'source constraints/clocks.sdc'; cat $(VIEWS)/sdc/$(DESIGN)_func10g_slow.sdc; } > $(VIEWS_BAD)/source.sdc
	$(call views_refused,$(VIEWS_BAD_SDC) VIEWS_SDC=$(VIEWS_BAD)/source.sdc VIEWS_SDC_CHECK=$(VIEWS_BAD)/source.sdc.rpt,$(FLOW_SCRIPTS)/views_sdc_check.tcl,source.sdc,sources a file)
	{ cat $(VIEWS)/sdc/$(DESIGN)_func10g_slow.sdc; echo 'set_load 0.020 [get_ports ser_word_x]'; } > $(VIEWS_BAD)/message.sdc
	$(call views_refused,$(VIEWS_BAD_SDC) VIEWS_SDC=$(VIEWS_BAD)/message.sdc VIEWS_SDC_CHECK=$(VIEWS_BAD)/message.sdc.rpt,$(FLOW_SCRIPTS)/views_sdc_check.tcl,message.sdc,read_sdc: )
	cp $(VIEWS_CHECKS)/compare/func10g_slow.wrapper.v $(VIEWS_BAD)/compare.wrapper.v
	cp $(VIEWS_CHECKS)/compare/func10g_slow.flat.sdc $(VIEWS_BAD)/compare.flat.sdc
	cp $(VIEWS_CHECKS)/compare/func10g_slow.flat $(VIEWS_BAD)/compare.flat
	awk '/^    pin\("/ { pin = index($$0, "\"dig_bcr\"") > 0; setup = 0 } /timing_type/ { setup = pin && /setup_rising/ } \
	  setup && /"[-0-9]/ { rest = $$0; $$0 = ""; while (match(rest, /-?[0-9.]+/)) { \
	  $$0 = $$0 substr(rest, 1, RSTART - 1) (substr(rest, RSTART, RLENGTH) + 0.05); rest = substr(rest, RSTART + RLENGTH) } $$0 = $$0 rest } \
	  { print }' $(VIEWS)/lib/$(DESIGN)_func10g_slow.lib > $(VIEWS_BAD)/shifted.lib
	$(call views_refused,$(VIEWS_BAD_COMPARE) VIEWS_LIBERTY=$(VIEWS_BAD)/shifted.lib VIEWS_COMPARE=$(VIEWS_BAD)/shifted.lib.rpt,$(FLOW_SCRIPTS)/views_compare.tcl,shifted.lib,1 beyond $(VIEWS_COMPARE_TOLERANCE) ns (dig_bcr setup))
	sed '/^dig_bcr setup /s/ [-0-9.]*$$/ 0.38x/' $(VIEWS_CHECKS)/compare/func10g_slow.flat > $(VIEWS_BAD)/compare.flat
	@if $(VIEWS_BAD_COMPARE) VIEWS_LIBERTY=$(VIEWS)/lib/$(DESIGN)_func10g_slow.lib VIEWS_COMPARE=$(VIEWS_BAD)/unparsed.rpt \
	  $(call pnr_run,$(FLOW_SCRIPTS)/views_compare.tcl,$(VIEWS_BAD)/unparsed.log); then echo "error: the check passed unparsed.flat"; exit 1; fi
	@grep -m 1 "unparsed line in $(VIEWS_BAD)/compare.flat: 'dig_bcr setup 0.38x'" $(VIEWS_BAD)/unparsed.log
	sed '/^END PINS/q' $(VIEWS_SOURCE)/$(DESIGN).def \
	  | sed '/^    - dig_bcr /,/PLACED/s/PLACED ( [0-9]* [0-9]* )/PLACED ( 0 600000 )/' > $(VIEWS_BAD)/pins.def
	@if python3 scripts/pin_order.py $(VIEWS_BAD)/pins.def $(VIEWS_BAD)/pins 2> $(VIEWS_BAD)/pins.def.rpt; then \
	  echo "error: the check passed pins.def"; exit 1; fi
	@grep -m 1 'dig_bcr lies on west' $(VIEWS_BAD)/pins.def.rpt
	@echo "views_bad: the abstract, Liberty, constraint, comparison and pin order checks each fail on a broken input"
