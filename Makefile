include flow/config.mk
include tools/tools.mk

# the layout extractor of sign-off's lvs check crashes at start-up where HOME
# is unset, so a run without one takes an empty folder under build/
ifeq ($(HOME),)
export HOME := $(CURDIR)/build/home
$(shell mkdir -p $(HOME))
endif

FLOW = build/flow
FLOW_SCRIPTS = flow/scripts
SDC ?= constraints/kingaroy_tpp.sdc
SDC_FILES = $(SDC) $(filter-out $(SDC),$(wildcard $(dir $(SDC))*.sdc))
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG = signoff/kingaroy_tpp.toml

SRAM_LIBS = $(foreach m,$(SRAMS),$(FLOW)/sram/$(m)_TT_1p8V_25C.lib)
SRAM_LEFS = $(foreach m,$(SRAMS),$(FLOW)/sram/$(m).lef)
SYNTH_NETLIST = $(FLOW)/synth/$(DESIGN).v

export DESIGN LANES THREADS TECH_LEF SC_LEF SLOW_LIB SRAM_LIBS SRAM_LEFS DONT_USE SDC SDC_READ_DIR
export SYNTH_NETLIST FLOW_SCRIPTS
export CORE_UTILIZATION ASPECT_RATIO CORE_MARGIN MACRO_HALO NORTH_CHANNEL SOUTH_CHANNEL WEST_GAP
export CHANNEL_BLOCKAGE NORTH_BAND SOUTH_BAND MIDDLE_BAND_MIN MACRO_TOP_PITCH MACRO_TOP_OFFSET SER_PIN_SPAN
export PIN_HOR_LAYER PIN_VER_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export POWER_NET GROUND_NET RAIL_WIDTH MET4_STRAP_WIDTH MET4_STRAP_PITCH MET4_STRAP_OFFSET
export MET5_STRAP_WIDTH MET5_STRAP_PITCH MET5_STRAP_OFFSET TAP_CELL TAP_DISTANCE
export SCAN_CHAINS PLACE_DENSITY PLACE_TIMING_REPAIR PADDED_MASTERS MAX_FANOUT PORT_REGISTER_GAP PORT_REGISTER_MARGIN PORT_BUFFER_CELL
export FAST_LIB TYPICAL_LIB CTS_TARGET CTS_SPINE_PITCH CTS_REGIONS_PER_STAGE CTS_MIN_TAP_SINKS CTS_GATE_CROSSING CTS_SPINE_SPREAD CTS_SCAN_CLOCK_BUFFER CTS_SPINE_LEAD_CELL CTS_FEED CTS_TRUNK_PITCH CTS_BAND_SPINES CTS_SPINE_CELL CTS_TAP_CELL CTS_TAP_INVERTER CTS_GATE_TAP_CELL CTS_GATE_TAP_INVERTER CTS_TAP_ROOT_CELL CTS_TAP_ROOT_INVERTER CTS_GATES_ON_SPINE CTS_SPLIT_SLEW CTS_ENABLE_DELAY_CELLS CTS_ROOT_BUFFER CTS_BUFFERS
export CTS_GATE_CELL CTS_MAX_SLEW CTS_PAD_CELLS CTS_INVERTED_PAD_CELLS CTS_PAD_ROUNDS CLOCK_INSERTION_LIMIT CLOCK_SKEW_LIMIT
export REPAIR_DONT_USE SETUP_MARGIN HOLD_MARGIN ROUTE_HOLD_MARGIN SLEW_MARGIN CAP_MARGIN
export CLOCK_MIN_ROUTING_LAYER CLOCK_MAX_ROUTING_LAYER GLOBAL_ROUTE_ADJUSTMENTS DIODE_CELL ANTENNA_DIODE_PINS ANTENNA_MARGIN ANTENNA_SIGNOFF_MARGIN DETAIL_ROUTE_ITERATIONS
export FILL_CELLS PHYSICAL_CELLS EXTRACTION_RULES CLOCK_TRIM_LIMIT CLOCK_TRIM_ALLOWANCE

.PHONY: clock_entry area_account power_account targets targets_bad all synth floorplan taps pdn scan_swap global_place stitch place report picture \
        check_floorplan check_floorplan_bad early times clean FORCE \
        cts cts_repair shift_repair global_route detail_route recover clock_trim eco_shift eco eco_limits fill final gds route clocks clocks_cts clocks_bad \
        timing routed_picture signoff_slack

all: report picture check_floorplan

# a stage is redone when the content of its inputs or settings changes:
# stamp(files, settings) rewrites the stamp only when the sums differ
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1) | sed 's/  .*\// /'; printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

define timed
	@start=$$(date +%s); $(1); status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start ))" >> $(FLOW)/times.txt; exit $$status
endef

# memory views without the 0.04 ns pin limit, with antenna gate area on inputs
$(FLOW)/sram/inputs.md5: FORCE
	$(call stamp,$(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib $(SRAM_DIR)/lef/$(m).lef),$(SRAMS))

$(SRAM_LIBS) $(SRAM_LEFS) &: $(FLOW)/sram/inputs.md5
	@for m in $(SRAMS); do \
	  sed '/max_transition *: *0\.04 *;/d' $(SRAM_DIR)/lib/$${m}_TT_1p8V_25C.lib > $(FLOW)/sram/$${m}_TT_1p8V_25C.lib; \
	  awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $(SRAM_DIR)/lef/$${m}.lef > $(FLOW)/sram/$${m}.lef; \
	done

# synthesis
synth: $(SYNTH_NETLIST)

$(FLOW)/synth/inputs.md5: $(SRAM_LIBS) $(SRAM_LEFS) FORCE
	@test -f $(SDC) || { echo "error: constraints $(SDC) not found"; exit 1; }
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(SLOW_LIB) $(TECH_LEF) $(SC_LEF) $(SRAM_LIBS) $(SRAM_LEFS),LANES=$(LANES) $(DONT_USE))

$(SYNTH_NETLIST): $(FLOW)/synth/inputs.md5
	@rm -rf $(FLOW)/synth/stages
	$(call timed,SYNTH_DIR=$(FLOW)/synth SYNTH_SDC=$(SDC) RTL_FILES="$(RTL_FILES)" $(call synth_run,$(FLOW)/synth/synth.log),synth)
	@cat $(FLOW)/synth/unit_cells.rpt

# layout stages: name, input database, settings that the stage reads, other
# inputs, environment of the run
define layout_stage
$(1): $(FLOW)/$(1)/$(DESIGN).odb

$(FLOW)/$(1)/inputs.md5: $(2) FORCE
	$$(call stamp,$(2) $(FLOW_SCRIPTS)/$(1).tcl $(FLOW_SCRIPTS)/load.tcl $(REPAIR_MARGINS) $(4) $(SRAM_LIBS) $(SRAM_LEFS),$(3))

$(FLOW)/$(1)/$(DESIGN).odb: $(FLOW)/$(1)/inputs.md5
	$$(call timed,STAGE_DIR=$(FLOW)/$(1) STAGE_INPUT=$(2) REPAIR_MARGINS=$(REPAIR_MARGINS) $(5) $$(call pnr_run,$(FLOW_SCRIPTS)/$(1).tcl,$(FLOW)/$(1)/$(1).log),$(1))
endef

FLOORPLAN_SETTINGS = $(LANES) $(CORE_UTILIZATION) $(ASPECT_RATIO) $(CORE_MARGIN) $(MACRO_HALO) \
  $(NORTH_CHANNEL) $(SOUTH_CHANNEL) $(WEST_GAP) $(NORTH_BAND) $(SOUTH_BAND) $(MIDDLE_BAND_MIN) \
  $(MACRO_TOP_PITCH) $(MACRO_TOP_OFFSET) $(SER_PIN_SPAN) $(CHANNEL_BLOCKAGE) $(PIN_HOR_LAYER) $(PIN_VER_LAYER)
PDN_SETTINGS = $(POWER_NET) $(GROUND_NET) $(RAIL_WIDTH) $(MET4_STRAP_WIDTH) $(MET4_STRAP_PITCH) \
  $(MET4_STRAP_OFFSET) $(MET5_STRAP_WIDTH) $(MET5_STRAP_PITCH) $(MET5_STRAP_OFFSET) $(MACRO_HALO)
PLACE_SETTINGS = $(PLACE_DENSITY) $(PLACE_TIMING_REPAIR) $(PADDED_MASTERS) $(MAX_FANOUT) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST),$(FLOORPLAN_SETTINGS),$(FLOW_SCRIPTS)/tracks.tcl))
$(eval $(call layout_stage,taps,$(FLOW)/floorplan/$(DESIGN).odb,$(TAP_CELL) $(TAP_DISTANCE) $(MACRO_HALO)))
$(eval $(call layout_stage,pdn,$(FLOW)/taps/$(DESIGN).odb,$(PDN_SETTINGS)))
$(eval $(call layout_stage,scan_swap,$(FLOW)/pdn/$(DESIGN).odb,))
$(eval $(call layout_stage,global_place,$(FLOW)/scan_swap/$(DESIGN).odb,$(PLACE_SETTINGS),$(SDC_FILES)))
$(eval $(call layout_stage,stitch,$(FLOW)/global_place/$(DESIGN).odb,$(SCAN_CHAINS)))
$(eval $(call layout_stage,place,$(FLOW)/stitch/$(DESIGN).odb,$(PLACE_SETTINGS) $(PORT_REGISTER_GAP) $(PORT_REGISTER_MARGIN) $(PORT_BUFFER_CELL),$(SDC_FILES)))

# clock trees, repair at all three corners, routing, fill and the final files
CTS_SETTINGS = $(CTS_TARGET) $(CTS_SPINE_PITCH) $(CTS_REGIONS_PER_STAGE) $(CTS_MIN_TAP_SINKS) $(CTS_GATE_CROSSING) $(CTS_SPINE_SPREAD) $(CTS_SCAN_CLOCK_BUFFER) $(CTS_SPINE_LEAD_CELL) $(CTS_FEED) $(CTS_TRUNK_PITCH) $(CTS_BAND_SPINES) $(CTS_SPINE_CELL) $(CTS_TAP_CELL) $(CTS_TAP_INVERTER) $(CTS_GATE_TAP_CELL) $(CTS_GATE_TAP_INVERTER) $(CTS_TAP_ROOT_CELL) $(CTS_TAP_ROOT_INVERTER) $(CTS_GATES_ON_SPINE) $(CTS_SPLIT_SLEW) $(CTS_ENABLE_DELAY_CELLS) \
  $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_GATE_CELL) $(CTS_MAX_SLEW) $(CTS_TOOL_ARGS) $(CTS_PAD_CELLS) $(CTS_INVERTED_PAD_CELLS) $(CTS_PAD_ROUNDS) $(REPAIR_DONT_USE)
REPAIR_SETTINGS = $(SETUP_MARGIN) $(HOLD_MARGIN) $(ROUTE_HOLD_MARGIN) $(SLEW_MARGIN) $(CAP_MARGIN) $(REPAIR_DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)
ROUTE_SETTINGS = $(REPAIR_DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_MIN_ROUTING_LAYER) $(CLOCK_MAX_ROUTING_LAYER) \
  $(GLOBAL_ROUTE_ADJUSTMENTS) $(DIODE_CELL) $(ANTENNA_MARGIN) $(ANTENNA_SIGNOFF_MARGIN) $(DETAIL_ROUTE_ITERATIONS)
ALL_CORNERS = CORNERS="slow typical fast" ESTIMATE_HOOK=$(ESTIMATE_HOOK) REPAIR_HOOK=$(REPAIR_HOOK)

$(eval $(call layout_stage,cts,$(FLOW)/place/$(DESIGN).odb,$(CTS_SETTINGS),$(SDC_FILES) $(SLOW_LIB) $(ESTIMATE_HOOK),ESTIMATE_HOOK=$(ESTIMATE_HOOK)))
$(eval $(call layout_stage,cts_repair,$(FLOW)/cts/$(DESIGN).odb,$(REPAIR_SETTINGS),$(SDC_FILES) $(SLOW_LIB) $(TYPICAL_LIB) $(FAST_LIB) $(ESTIMATE_HOOK) $(REPAIR_HOOK),$(ALL_CORNERS)))
$(eval $(call layout_stage,shift_repair,$(FLOW)/cts_repair/$(DESIGN).odb,$(REPAIR_SETTINGS),$(SDC_FILES) $(SLOW_LIB) $(TYPICAL_LIB) $(FAST_LIB) $(ESTIMATE_HOOK) $(REPAIR_HOOK),$(ALL_CORNERS)))
$(eval $(call layout_stage,global_route,$(FLOW)/shift_repair/$(DESIGN).odb,$(ROUTE_SETTINGS) $(REPAIR_SETTINGS),$(SDC_FILES) $(SLOW_LIB) $(TYPICAL_LIB) $(FAST_LIB) $(ESTIMATE_HOOK) $(REPAIR_HOOK),$(ALL_CORNERS)))
$(eval $(call layout_stage,detail_route,$(FLOW)/global_route/$(DESIGN).odb,$(ROUTE_SETTINGS) $(REPAIR_SETTINGS),$(FLOW_SCRIPTS)/antenna.tcl $(SDC_FILES) $(SLOW_LIB) $(TYPICAL_LIB) $(FAST_LIB) $(ESTIMATE_HOOK) $(REPAIR_HOOK) $(ROUTED_REPAIR_HOOK),$(ALL_CORNERS) ROUTED_REPAIR_HOOK=$(ROUTED_REPAIR_HOOK)))
# edits of the routed database, each routed and extracted again: the
# recovery of area and power on paths with slack, the clock pads trimmed on
# the extracted wires, then the last repairs, which also mend what the
# recovery's new routes cost
ECO_INPUTS = $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/antenna.tcl $(SDC_FILES) $(SLOW_LIB) $(FAST_LIB) $(ESTIMATE_HOOK) $(REPAIR_HOOK)
ECO_ENV = CORNERS="slow fast" ESTIMATE_HOOK=$(ESTIMATE_HOOK) REPAIR_HOOK=$(REPAIR_HOOK) REPAIR_MARGINS=
$(eval $(call layout_stage,recover,$(FLOW)/detail_route/$(DESIGN).odb,$(ROUTE_SETTINGS) $(EXTRACTION_RULES) $(RECOVER_SETUP_MARGIN) $(SLEW_MARGIN) $(CAP_MARGIN),$(ECO_INPUTS) $(RECOVER_EDITS),$(ECO_ENV) ECO_EDITS=$(RECOVER_EDITS) RECOVER_SETUP_MARGIN=$(RECOVER_SETUP_MARGIN)))
$(eval $(call layout_stage,clock_trim,$(FLOW)/recover/$(DESIGN).odb,$(ROUTE_SETTINGS) $(EXTRACTION_RULES) $(CLOCK_TRIM_LIMIT) $(CLOCK_TRIM_ALLOWANCE),$(ECO_INPUTS) $(CLOCK_TRIM_EDITS),$(ECO_ENV) CLOCK_TRIM_EDITS=$(CLOCK_TRIM_EDITS)))
$(eval $(call layout_stage,eco_shift,$(FLOW)/clock_trim/$(DESIGN).odb,$(ROUTE_SETTINGS) $(EXTRACTION_RULES),$(ECO_INPUTS) $(ECO_SHIFT_EDITS),$(ECO_ENV) ECO_EDITS=$(ECO_SHIFT_EDITS)))
$(eval $(call layout_stage,eco,$(FLOW)/eco_shift/$(DESIGN).odb,$(ROUTE_SETTINGS) $(EXTRACTION_RULES) $(ANTENNA_DIODE_PINS),$(ECO_INPUTS) $(ECO_EDITS),$(ECO_ENV) ECO_EDITS=$(ECO_EDITS)))
$(eval $(call layout_stage,eco_limits,$(FLOW)/eco/$(DESIGN).odb,$(ROUTE_SETTINGS) $(EXTRACTION_RULES),$(ECO_INPUTS) $(ECO_LIMITS_EDITS),$(ECO_ENV) ECO_EDITS=$(ECO_LIMITS_EDITS)))
$(eval $(call layout_stage,fill,$(FLOW)/eco_limits/$(DESIGN).odb,$(FILL_CELLS)))
$(eval $(call layout_stage,final,$(FLOW)/fill/$(DESIGN).odb,$(PHYSICAL_CELLS) $(EXTRACTION_RULES) $(ROUTE_SETTINGS)))

# the router's congestion and results, from its log
route: $(FLOW)/detail_route/$(DESIGN).odb
	@sed -n '/Final congestion report/,/Routed nets/p' $(FLOW)/global_route/global_route.log > $(FLOW)/global_route/congestion_summary.rpt
	@grep -q 'Total' $(FLOW)/global_route/congestion_summary.rpt || { echo "error: no congestion table in the global route log"; exit 1; }
	@sed -n '/Total wire length =/,/^ *[0-9]* *$$/p' $(FLOW)/detail_route/detail_route.log >> $(FLOW)/global_route/congestion_summary.rpt
	@echo "router_markers $$(grep -c 'violation type' $(FLOW)/detail_route/drc.rpt)" >> $(FLOW)/global_route/congestion_summary.rpt
	@echo "antenna_violations $$(awk '/Found [0-9]+ net violations/ {print $$4}' $(FLOW)/detail_route/detail_route.log)" \
	  >> $(FLOW)/global_route/congestion_summary.rpt
	@cat $(FLOW)/global_route/congestion_summary.rpt

# GDS from the final DEF, with the layouts of the kit's cells and the memories
SRAM_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
gds: $(FLOW)/final/$(DESIGN).gds

$(FLOW)/final/$(DESIGN).gds: $(FLOW)/final/$(DESIGN).odb $(FLOW_SCRIPTS)/gds.py
	$(call timed,klayout -zz -r $(FLOW_SCRIPTS)/gds.py -rd source=$(FLOW)/final/$(DESIGN).def -rd target=$@ \
	  -rd layer_map=$(LAYER_MAP) -rd lefs="$(TECH_LEF) $(SC_LEF) $(SRAM_LEFS)" -rd gds="$(SC_GDS) $(SRAM_GDS)" \
	  -rd top=$(DESIGN) > $(FLOW)/final/gds.log 2>&1,gds)
	@tail -1 $(FLOW)/final/gds.log

# cells and area that each stage adds, by role
AREA_STAGES = floorplan taps scan_swap global_place stitch place cts cts_repair shift_repair global_route detail_route recover clock_trim eco_shift eco eco_limits
area_account: $(foreach s,$(AREA_STAGES),$(FLOW)/area/$(s).txt) scripts/area_account.py
	@python3 scripts/area_account.py $(foreach s,$(AREA_STAGES),$(s)=$(FLOW)/area/$(s).txt) | tee $(FLOW)/area/account.txt

$(FLOW)/area/%.txt: $(FLOW)/%/$(DESIGN).odb scripts/area_account.tcl
	@mkdir -p $(@D)
	@AREA_DB=$< AREA_OUT=$@.new $(call pnr_run,scripts/area_account.tcl,$(@D)/$*.log) || { tail -3 $(@D)/$*.log; exit 1; }
	@mv $@.new $@

# power of the sign-off workload by role, from the roles of the final database
SIGNOFF_RUN ?= build/signoff/kingaroy_tpp
$(FLOW)/area/roles.tsv: $(FLOW)/final/$(DESIGN).odb scripts/area_account.tcl
	@mkdir -p $(@D)
	@AREA_DB=$< AREA_OUT=$(@D)/roles_final.txt AREA_ROLES=$@.new $(call pnr_run,scripts/area_account.tcl,$(@D)/roles.log) || { tail -3 $(@D)/roles.log; exit 1; }
	@mv $@.new $@

power_account: $(FLOW)/area/roles.tsv scripts/power_account.py
	python3 scripts/power_account.py --roles $< --instances $(SIGNOFF_RUN)/power/instances.tsv \
	  --activity $(SIGNOFF_RUN)/activity/activity.tcl --report $(SIGNOFF_RUN)/report.json \
	  --limits signoff/kingaroy_tpp.limits.toml --liberty $(SRAM_LIBS) --predict | tee $(FLOW)/area/power.txt

# power and area of the last whole sign-off run against the targets of 1.2,
# set from 1.1's s05: memory power 30% below 171.1 mW and within 5% of the
# prediction of r30, power outside the memories 10% below 120.0 mW, and
# standard-cell area 15% below 741,236 um2
TARGET_MEMORY_MW = 119.8
MEMORY_PREDICTION_MW = 131.1
MEMORY_PREDICTION_TOLERANCE = 0.05
TARGET_OTHER_MW = 108.0
TARGET_CELL_AREA_UM2 = 630050
targets:
	python3 scripts/check_targets.py --report $(SIGNOFF_RUN)/report.json --memory-mw $(TARGET_MEMORY_MW) \
	  --prediction-mw $(MEMORY_PREDICTION_MW) --prediction-tolerance $(MEMORY_PREDICTION_TOLERANCE) \
	  --other-mw $(TARGET_OTHER_MW) --cell-area-um2 $(TARGET_CELL_AREA_UM2)

# the target check fails on misses, on a broken report and on a broken pending list
targets_bad:
	python3 tests/cases/check_targets/run_cases.py

# rise and fall delays of the candidate clock entries, with the loads of the
# layout, at the slow and fast corners
clock_entry:
	python3 scripts/clock_entry.py --out build/clock_entry

# clock reports in every mode at both corners: after the tree on placed wires,
# and on the final layout with extracted wires
CLOCK_MODES = func10g func5g shift
CLOCK_CORNERS = slow fast
CLOCK_CASES = $(foreach m,$(CLOCK_MODES),$(foreach c,$(CLOCK_CORNERS),$(m)_$(c)))
CLOCK_DUTY_LIMIT ?= 0.3
CLOCK_PENDING = signoff/pending
clocks: $(foreach c,$(CLOCK_CASES),$(FLOW)/clocks/$(c).rpt)
clocks_cts: $(foreach c,$(CLOCK_CASES),$(FLOW)/clocks_cts/$(c).rpt)

# clock_report_env(database, parasitics, pending list)
clock_report_env = STAGE_INPUT=$(1) CLOCK_SPEF=$(2) CLOCK_PENDING=$(3) CLOCK_DUTY_LIMIT=$(CLOCK_DUTY_LIMIT) ESTIMATE_HOOK=$(ESTIMATE_HOOK)

define clock_report
	@mkdir -p $(@D)
	CLOCK_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) CLOCK_REPORT=$@.new $(call clock_report_env,$(1),$(2),$(CLOCK_PENDING)) \
	  $(call pnr_run,scripts/clock_report.tcl,$(@D)/$*.log) || { sed -n '4,/^$$/p' $@.new 2>/dev/null; tail -3 $(@D)/$*.log; exit 1; }
	@mv $@.new $@
	@sed -n '4,/^$$/p' $@
endef

$(FLOW)/clocks/%.rpt: $(FLOW)/final/$(DESIGN).odb scripts/clock_report.tcl $(SDC_FILES) $(CLOCK_PENDING)
	$(call clock_report,$(FLOW)/final/$(DESIGN).odb,$(FLOW)/final/$(DESIGN)_$(word 2,$(subst _, ,$*)).spef)

$(FLOW)/clocks_cts/%.rpt: $(FLOW)/cts_repair/$(DESIGN).odb scripts/clock_report.tcl $(SDC_FILES) $(CLOCK_PENDING)
	$(call clock_report,$(FLOW)/cts_repair/$(DESIGN).odb,)

# the report fails on a limit made tighter than the tree can meet, each
# case with a pending list that holds every other item, and on missing
# parasitics or pending list
CLOCK_BAD = $(FLOW)/clocks_bad
CLOCK_ITEMS = skew insertion duty_cycle

# clock_bad_case(name, mode, corner, limit setting, item)
define clock_bad_case
	@printf 'clock_report.%s accepted in this case\n' $(filter-out $(5),$(CLOCK_ITEMS)) > $(CLOCK_BAD)/$(1).pending
	@if CLOCK_MODE=$(2) CORNER=$(3) CLOCK_REPORT=$(CLOCK_BAD)/$(1).rpt $(call clock_report_env,$<,,$(CLOCK_BAD)/$(1).pending) $(4) \
	  $(call pnr_run,scripts/clock_report.tcl,$(CLOCK_BAD)/$(1).log); then \
	  echo "error: the clock report passed with $(4)"; exit 1; fi
	@grep '^FAIL *$(5) ' $(CLOCK_BAD)/$(1).rpt || { echo "error: the clock report failed with $(4) but not on $(5)"; exit 1; }
endef

clocks_bad: $(FLOW)/cts_repair/$(DESIGN).odb
	@mkdir -p $(CLOCK_BAD)
	$(call clock_bad_case,skew,func10g,slow,CLOCK_SKEW_LIMIT=0.05,skew)
	$(call clock_bad_case,insertion,shift,fast,CLOCK_INSERTION_LIMIT=1.0,insertion)
	$(call clock_bad_case,duty_cycle,func5g,fast,CLOCK_DUTY_LIMIT=0.01,duty_cycle)
	@if CLOCK_MODE=func10g CORNER=slow CLOCK_REPORT=$(CLOCK_BAD)/spef.rpt \
	  $(call clock_report_env,$<,$(CLOCK_BAD)/missing.spef,$(CLOCK_PENDING)) $(call pnr_run,scripts/clock_report.tcl,$(CLOCK_BAD)/spef.log); then \
	  echo "error: the clock report passed without its parasitics"; exit 1; fi
	@grep 'parasitics .* not found' $(CLOCK_BAD)/spef.log
	@if CLOCK_MODE=func10g CORNER=slow CLOCK_REPORT=$(CLOCK_BAD)/pending.rpt \
	  $(call clock_report_env,$<,,$(CLOCK_BAD)/missing.pending) $(call pnr_run,scripts/clock_report.tcl,$(CLOCK_BAD)/pending.log); then \
	  echo "error: the clock report passed without its pending list"; exit 1; fi
	@grep 'pending list .* unreadable' $(CLOCK_BAD)/pending.log
	@echo "clock report fails on a tight skew, insertion or duty cycle limit and on missing parasitics or pending list"

# timing of the final layout in every mode at both corners, on extracted wires
timing: $(foreach c,$(CLOCK_CASES),$(FLOW)/timing/$(c).rpt)

$(FLOW)/timing/%.rpt: $(FLOW)/final/$(DESIGN).odb $(FLOW_SCRIPTS)/timing.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	TIMING_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) TIMING_REPORT=$@.new STAGE_INPUT=$< \
	  TIMING_SPEF=$(FLOW)/final/$(DESIGN)_$(word 2,$(subst _, ,$*)).spef \
	  $(call pnr_run,$(FLOW_SCRIPTS)/timing.tcl,$(@D)/$*.log) || { tail -3 $(@D)/$*.log; exit 1; }
	@mv $@.new $@
	@sed -n '1,/^$$/p' $@

# the routed block, wires shown
routed_picture: $(FLOW)/final/routed.png

$(FLOW)/final/routed.png: $(FLOW)/final/$(DESIGN).odb $(FLOW_SCRIPTS)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/final/$(DESIGN).def PICTURE_FILE=$@ PICTURE_RESOLUTION=5 PICTURE_WIRES=1 \
	  openroad -no_init -no_splash -exit -threads $(THREADS) $(FLOW_SCRIPTS)/picture.tcl > $(FLOW)/final/picture.log 2>&1

# slack, limits and clocks of the routed layout by the sign-off command
signoff_slack: $(FLOW)/final/$(DESIGN).gds
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out $(FLOW)/so_slack

# placed timing in each functional mode, and the global route once
REPORT_MODES = func10g func5g
report: $(foreach m,$(REPORT_MODES),$(FLOW)/report/timing_$(m).rpt)

$(FLOW)/report/inputs.md5: $(FLOW)/place/$(DESIGN).odb FORCE
	$(call stamp,$(FLOW)/place/$(DESIGN).odb $(FLOW_SCRIPTS)/report.tcl $(FLOW_SCRIPTS)/load.tcl $(SDC_FILES) $(SRAM_LIBS) $(SRAM_LEFS),$(PLACE_SETTINGS))

$(FLOW)/report/timing_%.rpt: $(FLOW)/report/inputs.md5
	$(call timed,REPORT_MODE=$* STAGE_DIR=$(FLOW)/report STAGE_INPUT=$(FLOW)/place/$(DESIGN).odb $(call pnr_run,$(FLOW_SCRIPTS)/report.tcl,$(FLOW)/report/report_$*.log),report_$*)
	@cat $@ | sed -n '1,12p'

$(FLOW)/report/$(DESIGN).odb: $(FLOW)/report/timing_func10g.rpt

floorplan: $(FLOW)/pdn/$(DESIGN).odb

# pictures come from the open viewer, which reads the DEF
PICTURE_RESOLUTION = 2.5
picture: $(FLOW)/pdn/$(DESIGN).png $(FLOW)/place/$(DESIGN).png $(FLOW)/report/north_channels.png

$(FLOW)/report/north_channels.png: $(FLOW)/place/$(DESIGN).odb $(FLOW_SCRIPTS)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/place/$(DESIGN).def PICTURE_FILE=$@ PICTURE_RESOLUTION=2 PICTURE_NORTH=1 \
	  openroad -no_init -no_splash -exit -threads $(THREADS) $(FLOW_SCRIPTS)/picture.tcl > $(FLOW)/report/picture.log 2>&1

$(FLOW)/%/$(DESIGN).png: $(FLOW)/%/$(DESIGN).odb $(FLOW_SCRIPTS)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/$*/$(DESIGN).def PICTURE_FILE=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) $(FLOW_SCRIPTS)/picture.tcl > $(FLOW)/$*/picture.log 2>&1

# floorplan and scan targets
check_floorplan: $(FLOW)/report/$(DESIGN).odb
	python3 scripts/check_floorplan.py --flow $(FLOW) --config flow/config.mk --design $(DESIGN) --lanes $(LANES)

check_floorplan_bad: $(FLOW)/place/$(DESIGN).odb
	LANES=$(LANES) python3 tests/cases/check_floorplan/run_cases.py

# constraints and taps before routing, on the placed layout
early: $(FLOW)/place/$(DESIGN).odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/place/$(DESIGN).def

times:
	@cat $(FLOW)/times.txt

clean:
	rm -rf $(FLOW)
include tools/checks.mk
include tools/timed_checks.mk

# the test command of CI: every step runs, and the last line counts them
check:
	FLOW_STAGE=final scripts/check_all.sh

# sign-off from a clean build: the whole flow, the command and the own
# checks, each of which runs whatever an earlier one gave; the status is that
# of the worst
SIGNOFF_OWN_CHECKS = clocks check_floorplan "checks CHECK_STAGE=final" "-j4 check_layout" \
  check_switch_timed "views views_compare" targets
# then the tower mask ECO on the release's routed database, its own
# configuration and the same checks on its layout
ECO_OWN_CHECKS = eco_frozen_check eco_clocks eco_timing eco_checks eco_check_layout eco_check_switch_timed \
  eco_views eco_views_diff eco_targets
signoff: gds
	@status=0; signoff run $(SIGNOFF_CONFIG) -j 8 || status=1; \
	for target in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: make $$target failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory eco_layout || { echo "signoff: make eco_layout failed"; exit 1; }; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j 8 || status=1; \
	for target in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: make $$target failed"; status=1; }; \
	done; exit $$status

.PHONY: check signoff
include flow/layout_checks.mk
include flow/views.mk
include eco/eco.mk
