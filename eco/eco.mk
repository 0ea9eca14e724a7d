# tower mask ECO on the routed database of the released layout: the patch
# goes onto a copy of the design and bench, the copy is synthesized, and the
# changed registers' cones go into the database stage by stage

ECO ?= build/eco
ECO_SRC = $(ECO)/src
ECO_PATCH = eco/tower_mask.patch
ECO_SCRIPTS = eco/scripts
ECO_START = $(FLOW)/final/$(DESIGN).odb
ECO_SYNTH_NETLIST = $(ECO)/synth/$(DESIGN).v
ECO_SIGNOFF_CONFIG = signoff/kingaroy_tpp_mask.toml
ECO_COPIED = design.json $(RTL_FILES) $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# registers whose input cones the change touches, by the names that
# synthesis keeps: the new mask, the ET registers of every lane (noise cut
# and mask), the read-back of the mask and the AHB read data that it joins,
# and the decode error
ECO_REGISTERS = 'u_config.tower_mask[*' 'u_config.mask_read[*' 'g_lane[*].u_lane.et[*' 'u_ahb.ahb_rdata[*' 'u_config.access_error*'
ECO_PREFIX = eco_mask

# new registers that one clock leaf takes
ECO_LEAF_SHARE = 4

# new registers that one scan enable buffer of their own serves: six on a
# buf_2 left 0.53 ns of slew at ss (sign-off), and six on a buf_4 0.56 ns
# among the read-back registers (e11), which no repair sees on a net that is
# constant in every mode; two joined straight to a net of the layout left
# 0.79 ns on its own loads (e04)
ECO_SCAN_ENABLE_SHARE = 6
ECO_SCAN_ENABLE_CELL = sky130_fd_sc_hd__buf_8

# the new registers drive their own unit's loads and a long wire's first
# repeater, from sites that may lie some way off
ECO_REGISTER_CELL = sky130_fd_sc_hd__sdfxtp_4

# a new cell starts where its loads weigh this many times its drivers, so
# that a cone gathers at the register that it feeds
ECO_LOAD_WEIGHT = 8

# the mask registers start together in the band between the read
# multiplexer and lane 1, where 47% of the sites are taken in 120 um windows
# against 63% at the read multiplexer; from there the wires to the lanes are
# planned (e06 let the lanes' loads pull them 500 um east, and the write data
# followed them from the AHB end); the read-back registers follow their loads
ECO_REGISTER_AT = 1300 620
ECO_REGISTER_NAMES = u_config.tower_mask*

# a global placement of the new cells against the fixed layout before
# legalization: off, since it pulled the registers 700 um towards the lanes
# (e02)
ECO_GLOBAL_PLACE = 0

# repeaters of the new cells' long wires, one every ECO_REPEATER_UM along
# the run
ECO_REPEATER_UM = 800
ECO_REPEATER_CELL = sky130_fd_sc_hd__buf_16

# a new driver (the registers are sdfxtp_4) takes the first stretch of its
# long wire itself, up to this length, before the first repeater
ECO_REPEATER_FIRST_UM = 300

# setup margin of the repair of the new nets, against the placement
# estimates of the repair, which read one path into a lane's ET register
# 0.011 ns faster than sign-off; 0.1 cost 230 more cells for 0.02 ns
ECO_SETUP_MARGIN = 0.05

# margins of the last repairs on extracted wires, from this extraction
# against sign-off's on the nets of the ECO's cells in e02 (make
# eco_margins): setup read at most 0.028 ns optimistic, and slews over
# 0.2 ns at most 14% fast
ECO_FIX_SETUP_MARGIN = 0.03
ECO_FIX_SLEW_MARGIN = 15

# new loads of a net of the layout are fed through a buffer of their own
# beside its driver where one lies farther than this, or where there are this
# many (a decode net that feeds the input gates of many new registers); at
# 50 um, 8 of 51 such buffers served one load within 100 um (e09)
ECO_ISOLATE_UM = 100
ECO_ISOLATE_LOADS = 3
ECO_ISOLATE_CELL = sky130_fd_sc_hd__buf_4

.PHONY: eco_source eco_synth eco_import eco_place eco_scan eco_repeat eco_repair eco_route eco_fix eco_fix_shift eco_fix_route eco_fix_limits eco_fix_limits_route eco_fill eco_final eco_gds eco_layout

# patched copy
eco_source: $(ECO_SRC)/design.json

$(ECO_SRC)/inputs.md5: FORCE
	$(call stamp,$(ECO_PATCH) scripts/eco_design.py $(ECO_COPIED),)

$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.md5
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	@for f in $(ECO_COPIED); do mkdir -p $(ECO_SRC)/$$(dirname $$f); cp $$f $(ECO_SRC)/$$f; done
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC)

ECO_RTL_FILES = $(foreach f,$(RTL_FILES),$(ECO_SRC)/$(f))

# synthesis of the copy with the design's own script
eco_synth: $(ECO_SYNTH_NETLIST)

$(ECO)/synth/inputs.md5: $(ECO_SRC)/design.json $(SRAM_LIBS) $(SRAM_LEFS) FORCE
	$(call stamp,$(ECO_RTL_FILES) tools/synth.tcl $(SDC_FILES) $(SLOW_LIB) $(TECH_LEF) $(SC_LEF) $(SRAM_LIBS) $(SRAM_LEFS),LANES=$(LANES) $(DONT_USE))

$(ECO_SYNTH_NETLIST): $(ECO)/synth/inputs.md5
	@rm -rf $(ECO)/synth/stages
	SYNTH_DIR=$(ECO)/synth SYNTH_SDC=$(SDC) RTL_FILES="$(ECO_RTL_FILES)" $(call synth_run,$(ECO)/synth/synth.log)
	@cat $(ECO)/synth/unit_cells.rpt

# eco_stage(name, input database, settings, other inputs, environment, script)
define eco_stage
$(1): $(ECO)/$(1)/$(DESIGN).odb

$(ECO)/$(1)/inputs.md5: $(2) $(4) FORCE
	$$(call stamp,$(2) $(6) $(FLOW_SCRIPTS)/load.tcl $(ECO_SCRIPTS)/common.tcl $(4) $(SRAM_LIBS) $(SRAM_LEFS),$(3))

$(ECO)/$(1)/$(DESIGN).odb: $(ECO)/$(1)/inputs.md5
	@mkdir -p $(ECO)/$(1)
	$$(call timed,STAGE_DIR=$(ECO)/$(1) STAGE_INPUT=$(2) ECO_SCRIPTS=$(ECO_SCRIPTS) $(5) $$(call pnr_run,$(6),$(ECO)/$(1)/$(1).log),$(1))
	@tail -n 1 $(ECO)/$(1)/$(1).log
endef

# the cones, as edits of the database
# gates are taken from the released layout's own netlist, since its repairs
# changed the function of some nets that keep their synthesis names
$(ECO)/eco_import/edits.tsv: $(ECO_SYNTH_NETLIST) $(FLOW)/final/$(DESIGN).odb $(FLOW)/final/$(DESIGN).def scripts/eco_cones.py
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --old $(FLOW)/final/$(DESIGN).v --new $(ECO_SYNTH_NETLIST) --def $(FLOW)/final/$(DESIGN).def \
	  --liberty $(SLOW_LIB) $(SRAM_LIBS) --registers $(ECO_REGISTERS) --prefix $(ECO_PREFIX) --out $@.new | tee $(@D)/cones.rpt
	@mv $@.new $@

ECO_ENV = ECO_PREFIX=$(ECO_PREFIX)
ECO_TIMING_ENV = CORNERS="slow fast" ESTIMATE_HOOK=$(ESTIMATE_HOOK) REPAIR_HOOK=$(REPAIR_HOOK)

$(eval $(call eco_stage,eco_import,$(ECO_START),$(ECO_PREFIX) $(ECO_REGISTER_CELL),$(ECO)/eco_import/edits.tsv,ECO_EDITS=$(ECO)/eco_import/edits.tsv ECO_REGISTER_CELL=$(ECO_REGISTER_CELL) $(ECO_ENV),$(ECO_SCRIPTS)/import.tcl))
$(eval $(call eco_stage,eco_place,$(ECO)/eco_import/$(DESIGN).odb,$(PADDED_MASTERS) $(ECO_GLOBAL_PLACE) $(PLACE_DENSITY) $(ECO_LOAD_WEIGHT) $(ECO_ISOLATE_LOADS) $(ECO_REGISTER_AT) $(ECO_REGISTER_NAMES),$(ECO)/eco_import/added.rpt $(ECO)/eco_import/edits.tsv,ECO_ADDED=$(ECO)/eco_import/added.rpt ECO_EDITS=$(ECO)/eco_import/edits.tsv ECO_ISOLATE_LOADS=$(ECO_ISOLATE_LOADS) ECO_OLD_NETS=$(ECO)/eco_import/old_nets.rpt ECO_GLOBAL_PLACE=$(ECO_GLOBAL_PLACE) ECO_LOAD_WEIGHT=$(ECO_LOAD_WEIGHT) ECO_REGISTER_AT='$(ECO_REGISTER_AT)' ECO_REGISTER_NAMES='$(ECO_REGISTER_NAMES)' $(ECO_ENV),$(ECO_SCRIPTS)/place.tcl))
$(eval $(call eco_stage,eco_scan,$(ECO)/eco_place/$(DESIGN).odb,$(ECO_LEAF_SHARE) $(ECO_SCAN_ENABLE_SHARE) $(ECO_SCAN_ENABLE_CELL) $(PADDED_MASTERS),$(ECO)/eco_import/edits.tsv,ECO_EDITS=$(ECO)/eco_import/edits.tsv ECO_LEAF_SHARE=$(ECO_LEAF_SHARE) ECO_SCAN_ENABLE_SHARE=$(ECO_SCAN_ENABLE_SHARE) ECO_SCAN_ENABLE_CELL=$(ECO_SCAN_ENABLE_CELL) $(ECO_ENV),$(ECO_SCRIPTS)/scan.tcl))
$(eval $(call eco_stage,eco_repeat,$(ECO)/eco_scan/$(DESIGN).odb,$(ECO_REPEATER_UM) $(ECO_REPEATER_FIRST_UM) $(ECO_REPEATER_CELL) $(PADDED_MASTERS),$(ECO)/eco_import/added.rpt,ECO_ADDED=$(ECO)/eco_import/added.rpt ECO_REPEATER_UM=$(ECO_REPEATER_UM) ECO_REPEATER_FIRST_UM=$(ECO_REPEATER_FIRST_UM) ECO_REPEATER_CELL=$(ECO_REPEATER_CELL) $(ECO_ENV),$(ECO_SCRIPTS)/repeaters.tcl))
$(eval $(call eco_stage,eco_repair,$(ECO)/eco_repeat/$(DESIGN).odb,$(REPAIR_SETTINGS) $(ECO_SETUP_MARGIN) $(ECO_ISOLATE_UM) $(ECO_ISOLATE_CELL) $(ECO_ISOLATE_LOADS),$(SDC_FILES) $(SLOW_LIB) $(FAST_LIB) $(ESTIMATE_HOOK) $(REPAIR_HOOK) $(ECO)/eco_import/added.rpt $(ECO)/eco_scan/added.rpt $(ECO)/eco_repeat/added.rpt,ECO_ADDED="$(ECO)/eco_import/added.rpt $(ECO)/eco_scan/added.rpt $(ECO)/eco_repeat/added.rpt" ECO_MODE=func10g ECO_PARASITICS=estimated ECO_TIMING_REPAIR=1 ECO_HOLD_REPAIR=1 ECO_STAGE_TAG=placed ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=$(SLEW_MARGIN) ECO_ISOLATE_UM=$(ECO_ISOLATE_UM) ECO_ISOLATE_CELL=$(ECO_ISOLATE_CELL) ECO_ISOLATE_LOADS=$(ECO_ISOLATE_LOADS) ECO_PREFIX=$(ECO_PREFIX) $(ECO_TIMING_ENV),$(ECO_SCRIPTS)/repair.tcl))
$(eval $(call eco_stage,eco_route,$(ECO)/eco_repair/$(DESIGN).odb,$(ROUTE_SETTINGS),$(ECO)/eco_import/touched.rpt $(ECO)/eco_place/touched.rpt $(ECO)/eco_scan/touched.rpt $(ECO)/eco_repeat/touched.rpt $(ECO)/eco_repair/touched.rpt,ECO_TOUCHED="$(ECO)/eco_import/touched.rpt $(ECO)/eco_place/touched.rpt $(ECO)/eco_scan/touched.rpt $(ECO)/eco_repeat/touched.rpt $(ECO)/eco_repair/touched.rpt",$(ECO_SCRIPTS)/route.tcl))
# the last repairs on the extracted wires of the routed ECO, in the
# functional mode and then in shift, where scan enable is not held constant,
# routed in turn
$(eval $(call eco_stage,eco_fix,$(ECO)/eco_route/$(DESIGN).odb,$(REPAIR_SETTINGS) $(ECO_FIX_SETUP_MARGIN) $(ECO_FIX_SLEW_MARGIN) $(ECO_ISOLATE_UM) $(ECO_ISOLATE_CELL) $(ECO_ISOLATE_LOADS) $(EXTRACTION_RULES),$(SDC_FILES) $(SLOW_LIB) $(FAST_LIB) $(ESTIMATE_HOOK) $(REPAIR_HOOK) $(ECO)/eco_import/added.rpt $(ECO)/eco_scan/added.rpt $(ECO)/eco_repeat/added.rpt $(ECO)/eco_repair/added.rpt,ECO_ADDED="$(ECO)/eco_import/added.rpt $(ECO)/eco_scan/added.rpt $(ECO)/eco_repeat/added.rpt $(ECO)/eco_repair/added.rpt" ECO_MODE=func10g ECO_PARASITICS=extracted ECO_TIMING_REPAIR=1 ECO_HOLD_REPAIR=0 ECO_STAGE_TAG=routed ECO_SETUP_MARGIN=$(ECO_FIX_SETUP_MARGIN) ECO_SLEW_MARGIN=$(ECO_FIX_SLEW_MARGIN) ECO_ISOLATE_UM=$(ECO_ISOLATE_UM) ECO_ISOLATE_CELL=$(ECO_ISOLATE_CELL) ECO_ISOLATE_LOADS=$(ECO_ISOLATE_LOADS) ECO_PREFIX=$(ECO_PREFIX) $(ECO_TIMING_ENV),$(ECO_SCRIPTS)/repair.tcl))
$(eval $(call eco_stage,eco_fix_shift,$(ECO)/eco_fix/$(DESIGN).odb,$(REPAIR_SETTINGS) $(ECO_FIX_SETUP_MARGIN) $(ECO_FIX_SLEW_MARGIN) $(ECO_ISOLATE_UM) $(ECO_ISOLATE_CELL) $(ECO_ISOLATE_LOADS) $(EXTRACTION_RULES),$(SDC_FILES) $(SLOW_LIB) $(FAST_LIB) $(ESTIMATE_HOOK) $(REPAIR_HOOK) $(ECO)/eco_import/added.rpt $(ECO)/eco_scan/added.rpt $(ECO)/eco_repeat/added.rpt $(ECO)/eco_repair/added.rpt $(ECO)/eco_fix/added.rpt,ECO_ADDED="$(ECO)/eco_import/added.rpt $(ECO)/eco_scan/added.rpt $(ECO)/eco_repeat/added.rpt $(ECO)/eco_repair/added.rpt $(ECO)/eco_fix/added.rpt" ECO_MODE=shift ECO_PARASITICS=extracted ECO_TIMING_REPAIR=1 ECO_HOLD_REPAIR=0 ECO_STAGE_TAG=shift ECO_SETUP_MARGIN=$(ECO_FIX_SETUP_MARGIN) ECO_SLEW_MARGIN=$(ECO_FIX_SLEW_MARGIN) ECO_ISOLATE_UM=$(ECO_ISOLATE_UM) ECO_ISOLATE_CELL=$(ECO_ISOLATE_CELL) ECO_ISOLATE_LOADS=$(ECO_ISOLATE_LOADS) ECO_PREFIX=$(ECO_PREFIX) $(ECO_TIMING_ENV),$(ECO_SCRIPTS)/repair.tcl))
$(eval $(call eco_stage,eco_fix_route,$(ECO)/eco_fix_shift/$(DESIGN).odb,$(ROUTE_SETTINGS),$(ECO)/eco_fix/touched.rpt $(ECO)/eco_fix_shift/touched.rpt,ECO_TOUCHED="$(ECO)/eco_fix/touched.rpt $(ECO)/eco_fix_shift/touched.rpt",$(ECO_SCRIPTS)/route.tcl))
# a last round on the extracted wires of that route mends the limits alone,
# since that route can leave a wire that no repair has seen (three slews over
# the margin in e09)
$(eval $(call eco_stage,eco_fix_limits,$(ECO)/eco_fix_route/$(DESIGN).odb,$(REPAIR_SETTINGS) $(ECO_FIX_SLEW_MARGIN) $(ECO_ISOLATE_UM) $(ECO_ISOLATE_CELL) $(ECO_ISOLATE_LOADS) $(EXTRACTION_RULES),$(SDC_FILES) $(SLOW_LIB) $(FAST_LIB) $(ESTIMATE_HOOK) $(REPAIR_HOOK) $(ECO)/eco_import/added.rpt $(ECO)/eco_scan/added.rpt $(ECO)/eco_repeat/added.rpt $(ECO)/eco_repair/added.rpt $(ECO)/eco_fix/added.rpt $(ECO)/eco_fix_shift/added.rpt,ECO_ADDED="$(ECO)/eco_import/added.rpt $(ECO)/eco_scan/added.rpt $(ECO)/eco_repeat/added.rpt $(ECO)/eco_repair/added.rpt $(ECO)/eco_fix/added.rpt $(ECO)/eco_fix_shift/added.rpt" ECO_MODE=func10g ECO_PARASITICS=extracted ECO_TIMING_REPAIR=0 ECO_HOLD_REPAIR=0 ECO_STAGE_TAG=limits ECO_SETUP_MARGIN=$(ECO_FIX_SETUP_MARGIN) ECO_SLEW_MARGIN=$(ECO_FIX_SLEW_MARGIN) ECO_ISOLATE_UM=$(ECO_ISOLATE_UM) ECO_ISOLATE_CELL=$(ECO_ISOLATE_CELL) ECO_ISOLATE_LOADS=$(ECO_ISOLATE_LOADS) ECO_PREFIX=$(ECO_PREFIX) $(ECO_TIMING_ENV),$(ECO_SCRIPTS)/repair.tcl))
$(eval $(call eco_stage,eco_fix_limits_route,$(ECO)/eco_fix_limits/$(DESIGN).odb,$(ROUTE_SETTINGS),$(ECO)/eco_fix_limits/touched.rpt,ECO_TOUCHED="$(ECO)/eco_fix_limits/touched.rpt",$(ECO_SCRIPTS)/route.tcl))
$(eval $(call eco_stage,eco_fill,$(ECO)/eco_fix_limits_route/$(DESIGN).odb,$(FILL_CELLS),,,$(FLOW_SCRIPTS)/fill.tcl))
$(eval $(call eco_stage,eco_final,$(ECO)/eco_fill/$(DESIGN).odb,$(PHYSICAL_CELLS) $(EXTRACTION_RULES) $(ROUTE_SETTINGS),,,$(FLOW_SCRIPTS)/final.tcl))

eco_gds: $(ECO)/eco_final/$(DESIGN).gds

$(ECO)/eco_final/$(DESIGN).gds: $(ECO)/eco_final/$(DESIGN).odb $(FLOW_SCRIPTS)/gds.py
	$(call timed,klayout -zz -r $(FLOW_SCRIPTS)/gds.py -rd source=$(ECO)/eco_final/$(DESIGN).def -rd target=$@ \
	  -rd layer_map=$(LAYER_MAP) -rd lefs="$(TECH_LEF) $(SC_LEF) $(SRAM_LEFS)" -rd gds="$(SC_GDS) $(SRAM_GDS)" \
	  -rd top=$(DESIGN) > $(ECO)/eco_final/gds.log 2>&1,eco_gds)
	@tail -1 $(ECO)/eco_final/gds.log

eco_layout: eco_gds

# picture of the ECO's routed layout, as routed_picture draws the release's
.PHONY: eco_picture
eco_picture: $(ECO)/eco_final/routed.png

$(ECO)/eco_final/routed.png: $(ECO)/eco_final/$(DESIGN).odb $(FLOW_SCRIPTS)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO)/eco_final/$(DESIGN).def PICTURE_FILE=$@ PICTURE_RESOLUTION=5 PICTURE_WIRES=1 \
	  openroad -no_init -no_splash -exit -threads $(THREADS) $(FLOW_SCRIPTS)/picture.tcl > $(ECO)/eco_final/picture.log 2>&1

# the [frozen] table of the ECO's sign-off configuration, from the reports of
# the import and placement; eco_frozen_check fails where the committed table
# differs from the one that the layout gives
ECO_FROZEN = signoff/kingaroy_tpp_mask.frozen.toml
.PHONY: eco_frozen eco_frozen_check
eco_frozen: $(ECO)/eco_place/$(DESIGN).odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --start $(FLOW)/final/$(DESIGN).def --added $(ECO)/eco_import/added.rpt \
	  --removed $(ECO)/eco_place/removed.rpt --out $(ECO_FROZEN)

eco_frozen_check: $(ECO)/eco_place/$(DESIGN).odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --start $(FLOW)/final/$(DESIGN).def --added $(ECO)/eco_import/added.rpt \
	  --removed $(ECO)/eco_place/removed.rpt --out $(ECO)/frozen.toml
	@cmp $(ECO)/frozen.toml $(ECO_FROZEN) || { echo "error: $(ECO_FROZEN) differs from the layout's; run make eco_frozen"; exit 1; }

# the project's own checks on the ECO's layout, each with the ECO's files
# in place of the release's
ECO_FINAL = $(ECO)/eco_final
.PHONY: eco_clocks eco_checks eco_check_layout eco_check_switch_timed eco_views eco_views_diff eco_targets

eco_clocks: $(foreach c,$(CLOCK_CASES),$(ECO)/clocks/$(c).rpt)

$(ECO)/clocks/%.rpt: $(ECO_FINAL)/$(DESIGN).odb scripts/clock_report.tcl $(SDC_FILES) $(CLOCK_PENDING)
	$(call clock_report,$(ECO_FINAL)/$(DESIGN).odb,$(ECO_FINAL)/$(DESIGN)_$(word 2,$(subst _, ,$*)).spef)

# equivalence with the patched RTL, and scan, reset and rate switch on the
# ECO's netlist
ECO_CHECK = CHECK_STAGE=eco_final CHECK_DB=$(ECO_FINAL)/$(DESIGN).odb
eco_checks: $(ECO_FINAL)/$(DESIGN).odb
	@$(MAKE) --no-print-directory check_netlist $(ECO_CHECK)
	@echo "equivalence of $(CHECKS)/eco_final/$(DESIGN).v with the patched rtl"
	@RTL_FILES="$(ECO_RTL_FILES)" SRAM_LIBS="$(SRAM_LIBS)" EQ_STAGES=$(ECO)/synth/stages \
	  bash tools/equivalence.sh $(CHECKS)/eco_final/$(DESIGN).v $(CHECKS)/eco_final/equivalence
	@$(MAKE) --no-print-directory check_scan check_reset check_switch $(ECO_CHECK)

eco_check_layout: $(ECO_FINAL)/$(DESIGN).odb
	@$(MAKE) --no-print-directory -j4 check_layout CHECK_LAYOUT_NAME=eco_final CHECK_LAYOUT_DB=$(ECO_FINAL)/$(DESIGN).odb \
	  CHECK_LAYOUT_SPEF_DIR=$(ECO_FINAL) CHECK_LAYOUT_DRC=$(ECO)/eco_route/drc.rpt

eco_check_switch_timed: $(ECO_FINAL)/$(DESIGN).odb
	@$(MAKE) --no-print-directory check_switch_timed TIMED=$(ECO)/timed TIMED_FROM=$(ECO_FINAL) TIMED_CHECK=eco_check_switch_timed

# hand-off views of the ECO's layout, and their changes against the release's
eco_views: $(ECO_FINAL)/$(DESIGN).odb
	@$(MAKE) --no-print-directory views views_compare VIEWS=$(ECO)/views VIEWS_SOURCE=$(ECO_FINAL)

eco_views_diff: scripts/views_diff.py
	python3 scripts/views_diff.py --release build/views --eco $(ECO)/views --design $(DESIGN) --pending signoff/pending > $(ECO)/views_diff.rpt; \
	  status=$$?; cat $(ECO)/views_diff.rpt; exit $$status

eco_targets:
	@$(MAKE) --no-print-directory targets SIGNOFF_RUN=build/signoff/kingaroy_tpp_mask

# timing of the ECO's layout in every mode at both corners, with the update
# loop of each lane
.PHONY: eco_timing
eco_timing: $(foreach c,$(CLOCK_CASES),$(ECO)/timing/$(c).rpt)

$(ECO)/timing/%.rpt: $(ECO_FINAL)/$(DESIGN).odb $(FLOW_SCRIPTS)/timing.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	TIMING_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) TIMING_REPORT=$@.new STAGE_INPUT=$< \
	  TIMING_SPEF=$(ECO_FINAL)/$(DESIGN)_$(word 2,$(subst _, ,$*)).spef \
	  $(call pnr_run,$(FLOW_SCRIPTS)/timing.tcl,$(@D)/$*.log) || { tail -3 $(@D)/$*.log; exit 1; }
	@mv $@.new $@
	@sed -n '1,/^$$/p' $@

# per lane, the planned repeaters of the mask bits and the worst setup slack
# at ss from the lane's four mask registers to its ET registers, beside that
# of its update loop
.PHONY: eco_mask_paths
eco_mask_paths: $(ECO_FINAL)/$(DESIGN).odb $(ECO_SCRIPTS)/mask_paths.tcl $(SDC_FILES)
	STAGE_INPUT=$< ECO_SCRIPTS=$(ECO_SCRIPTS) ECO_PREFIX=$(ECO_PREFIX) CORNER=slow TIMING_SPEF=$(ECO_FINAL)/$(DESIGN)_slow.spef \
	  MASK_PATHS_REPORT=$(ECO)/mask_paths.rpt $(call pnr_run,$(ECO_SCRIPTS)/mask_paths.tcl,$(ECO)/mask_paths.log) || { tail -3 $(ECO)/mask_paths.log; exit 1; }
	@cat $(ECO)/mask_paths.rpt

# accounting of the ECO against the released layout: added cells by stage
# and kind, and the nets whose wiring differs, by cause
ECO_ADDING_STAGES = import scan repeat repair fix fix_shift fix_limits
ECO_STAGES_ADDED = $(foreach s,$(ECO_ADDING_STAGES),$(s)=$(ECO)/eco_$(s)/added.rpt)
ECO_TOUCHED_ALL = $(foreach s,import place scan repeat repair fix fix_shift fix_limits,$(ECO)/eco_$(s)/touched.rpt)
.PHONY: eco_account eco_margins
eco_account: scripts/eco_account.py
	@test -f $(ECO_FINAL)/$(DESIGN).def || { echo "error: no ECO layout $(ECO_FINAL)/$(DESIGN).def; run make eco_layout"; exit 1; }
	python3 scripts/eco_account.py --start $(FLOW)/final/$(DESIGN).def --final $(ECO_FINAL)/$(DESIGN).def \
	  --touched $(ECO_TOUCHED_ALL) --stages $(ECO_STAGES_ADDED) --out $(ECO)/account.rpt

# the repair's extraction against sign-off's on the nets of the ECO's cells,
# from the SPEF of a sign-off run of the ECO's configuration
ECO_SIGNOFF_SPEF ?= build/signoff/kingaroy_tpp_mask/parasitics/ss_100C_1v60.spef
eco_margins: $(ECO_SCRIPTS)/margins.tcl
	@test -f $(ECO_FINAL)/$(DESIGN).odb || { echo "error: no ECO layout $(ECO_FINAL)/$(DESIGN).odb; run make eco_layout"; exit 1; }
	@test -f $(ECO_SIGNOFF_SPEF) || { echo "error: no sign-off SPEF $(ECO_SIGNOFF_SPEF)"; exit 1; }
	@cat $(foreach s,$(ECO_ADDING_STAGES),$(ECO)/eco_$(s)/added.rpt) > $(ECO)/margins_added.rpt
	STAGE_INPUT=$(ECO_FINAL)/$(DESIGN).odb ECO_SCRIPTS=$(ECO_SCRIPTS) ECO_ADDED=$(ECO)/margins_added.rpt \
	  SIGNOFF_SPEF=$(ECO_SIGNOFF_SPEF) MARGINS_REPORT=$(ECO)/margins.rpt ESTIMATE_HOOK=$(ESTIMATE_HOOK) \
	  $(call pnr_run,$(ECO_SCRIPTS)/margins.tcl,$(ECO)/margins.log) || { tail -3 $(ECO)/margins.log; exit 1; }
	@cat $(ECO)/margins.rpt
