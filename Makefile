include flow/config.mk
include tools/tools.mk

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
export SCAN_CHAINS PLACE_DENSITY MAX_FANOUT

.PHONY: all synth floorplan taps pdn scan_swap global_place stitch place report picture \
        check_floorplan check_floorplan_bad early times clean FORCE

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

# layout stages: name, input database, settings that the stage reads
define layout_stage
$(1): $(FLOW)/$(1)/$(DESIGN).odb

$(FLOW)/$(1)/inputs.md5: $(2) FORCE
	$$(call stamp,$(2) $(FLOW_SCRIPTS)/$(1).tcl $(FLOW_SCRIPTS)/load.tcl $(4) $(SRAM_LIBS) $(SRAM_LEFS),$(3))

$(FLOW)/$(1)/$(DESIGN).odb: $(FLOW)/$(1)/inputs.md5
	$$(call timed,STAGE_DIR=$(FLOW)/$(1) STAGE_INPUT=$(2) $$(call pnr_run,$(FLOW_SCRIPTS)/$(1).tcl,$(FLOW)/$(1)/$(1).log),$(1))
endef

FLOORPLAN_SETTINGS = $(LANES) $(CORE_UTILIZATION) $(ASPECT_RATIO) $(CORE_MARGIN) $(MACRO_HALO) \
  $(NORTH_CHANNEL) $(SOUTH_CHANNEL) $(WEST_GAP) $(NORTH_BAND) $(SOUTH_BAND) $(MIDDLE_BAND_MIN) \
  $(MACRO_TOP_PITCH) $(MACRO_TOP_OFFSET) $(SER_PIN_SPAN) $(CHANNEL_BLOCKAGE) $(PIN_HOR_LAYER) $(PIN_VER_LAYER)
PDN_SETTINGS = $(POWER_NET) $(GROUND_NET) $(RAIL_WIDTH) $(MET4_STRAP_WIDTH) $(MET4_STRAP_PITCH) \
  $(MET4_STRAP_OFFSET) $(MET5_STRAP_WIDTH) $(MET5_STRAP_PITCH) $(MET5_STRAP_OFFSET) $(MACRO_HALO)
PLACE_SETTINGS = $(PLACE_DENSITY) $(MAX_FANOUT) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST),$(FLOORPLAN_SETTINGS),$(FLOW_SCRIPTS)/tracks.tcl))
$(eval $(call layout_stage,taps,$(FLOW)/floorplan/$(DESIGN).odb,$(TAP_CELL) $(TAP_DISTANCE) $(MACRO_HALO)))
$(eval $(call layout_stage,pdn,$(FLOW)/taps/$(DESIGN).odb,$(PDN_SETTINGS)))
$(eval $(call layout_stage,scan_swap,$(FLOW)/pdn/$(DESIGN).odb,))
$(eval $(call layout_stage,global_place,$(FLOW)/scan_swap/$(DESIGN).odb,$(PLACE_SETTINGS),$(SDC_FILES)))
$(eval $(call layout_stage,stitch,$(FLOW)/global_place/$(DESIGN).odb,$(SCAN_CHAINS)))
$(eval $(call layout_stage,place,$(FLOW)/stitch/$(DESIGN).odb,$(PLACE_SETTINGS),$(SDC_FILES)))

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
