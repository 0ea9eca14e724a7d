ifeq ($(and $(FLOW),$(DESIGN),$(pnr_run)),)
$(error flow/layout_checks.mk reads FLOW, DESIGN and pnr_run, so it is included after them)
endif

LAYOUT_CHECKS = build/layout_checks

# the routed layout under check, by default the flow's final files
CHECK_LAYOUT_NAME ?= final
CHECK_LAYOUT_DB ?= $(FLOW)/final/$(DESIGN).odb
CHECK_LAYOUT_SPEF_DIR ?= $(FLOW)/final
CHECK_LAYOUT_DRC ?= $(FLOW)/detail_route/drc.rpt
CHECK_LAYOUT_PENDING ?= signoff/pending
CHECK_LAYOUT_THREADS = 1

CHECK_LAYOUT_RUN = $(LAYOUT_CHECKS)/$(CHECK_LAYOUT_NAME)
CHECK_LAYOUT_MODES = func10g func5g shift
CHECK_LAYOUT_CORNERS = slow typical fast
CHECK_LAYOUT_TIMING = $(foreach m,$(CHECK_LAYOUT_MODES),$(foreach c,$(CHECK_LAYOUT_CORNERS),$(CHECK_LAYOUT_RUN)/timing_$(m)_$(c).txt))
CHECK_LAYOUT_RESULTS = $(CHECK_LAYOUT_RUN)/drc.txt $(CHECK_LAYOUT_RUN)/layout.txt $(CHECK_LAYOUT_TIMING)

.PHONY: check_layout check_layout_bad

# check_layout_session(part, result, environment) runs one part of the check.
# A session that crashes leaves no result, and the report fails its gates.
define check_layout_session
	@mkdir -p $(dir $(2))
	@rm -f $(2)
	@$(3) CHECK_LAYOUT_PART=$(1) CHECK_LAYOUT_RESULT=$(2) $(call pnr_run,scripts/check_layout.tcl,$(basename $(2)).log) \
	  || echo "check_layout: $(1) session ended in error, log $(basename $(2)).log"
endef

# check_layout_merge(pending, report, results, options)
check_layout_merge = python3 scripts/check_layout_report.py --pending $(1) --report $(2) $(4) \
  $(foreach r,$(3),$(if $(findstring /timing_,$(r)),timing,$(basename $(notdir $(r)))):$(r))

# a line per gate, and an error where a gate fails that signoff/pending does not list
check_layout: $(CHECK_LAYOUT_RESULTS)
	@$(call check_layout_merge,$(CHECK_LAYOUT_PENDING),$(CHECK_LAYOUT_RUN)/report.txt,$^)

$(CHECK_LAYOUT_RESULTS): private THREADS = $(CHECK_LAYOUT_THREADS)

$(CHECK_LAYOUT_RUN)/drc.txt: $(CHECK_LAYOUT_DB) FORCE
	$(call check_layout_session,drc,$@,CHECK_LAYOUT_DRC=$(CHECK_LAYOUT_DRC))

$(CHECK_LAYOUT_RUN)/layout.txt: $(CHECK_LAYOUT_DB) $(SRAM_LIBS) $(SRAM_LEFS) FORCE
	$(call check_layout_session,layout,$@,STAGE_INPUT=$(CHECK_LAYOUT_DB))

# one corner a session, since a generated clock's latency mixes across corners
$(CHECK_LAYOUT_RUN)/timing_%.txt: $(CHECK_LAYOUT_DB) $(SRAM_LIBS) $(SRAM_LEFS) FORCE
	$(call check_layout_session,timing,$@,STAGE_INPUT=$(CHECK_LAYOUT_DB) CHECK_LAYOUT_MODE=$(word 1,$(subst _, ,$*)) \
	  CORNER=$(word 2,$(subst _, ,$*)) CHECK_LAYOUT_SPEF=$(CHECK_LAYOUT_SPEF_DIR)/$(DESIGN)_$(word 2,$(subst _, ,$*)).spef)

# each gate must fail on a broken input of its own
BAD_LAYOUT = $(LAYOUT_CHECKS)/bad
BAD_LAYOUT_CASES = tests/cases/check_layout
BAD_LAYOUT_TIMING = STAGE_INPUT=$(CHECK_LAYOUT_DB) CHECK_LAYOUT_MODE=func10g CORNER=typical \
  CHECK_LAYOUT_SPEF=$(CHECK_LAYOUT_SPEF_DIR)/$(DESIGN)_typical.spef
BAD_LAYOUT_TARGETS = $(addprefix check_layout_bad_,drc_marker drc_unparsed drc_missing result_unparsed \
  open macro supply unmatched unconstrained slack spef_missing)

.PHONY: $(BAD_LAYOUT_TARGETS)

check_layout_bad: $(BAD_LAYOUT_TARGETS)
	@echo "check_layout_bad: every gate failed on its broken input ($(words $^) cases)"

$(BAD_LAYOUT_TARGETS): private THREADS = $(CHECK_LAYOUT_THREADS)

$(BAD_LAYOUT)/pending:
	@mkdir -p $(@D)
	@touch $@

# check_layout_expect(case, kind, gate, text file) passes where the report
# fails the gate and the case's report or result holds each line of the text file
define check_layout_expect
	@if $(call check_layout_merge,$(BAD_LAYOUT)/pending,$(BAD_LAYOUT)/$(1)/report.txt,$(BAD_LAYOUT)/$(1)/$(2).txt,--kinds $(2)) \
	    > $(BAD_LAYOUT)/$(1)/merge.log; then \
	  echo "error: the layout check passed the broken input $(1)"; exit 1; fi
	@grep -q '^FAIL $(3) ' $(BAD_LAYOUT)/$(1)/report.txt || { echo "error: $(1) did not fail $(3)"; exit 1; }
	@while IFS= read -r line; do \
	  cat $(BAD_LAYOUT)/$(1)/report.txt $(BAD_LAYOUT)/$(1)/$(2).txt 2> /dev/null | grep -qF -- "$$line" \
	    || { echo "error: $(1) does not report '$$line'"; exit 1; }; \
	done < $(4)
	@grep '^FAIL $(3) ' $(BAD_LAYOUT)/$(1)/report.txt | sed 's/^/$(1): /'
endef

# check_layout_text(case, line) writes the line that check_layout_expect looks for
define check_layout_text
	@mkdir -p $(BAD_LAYOUT)/$(1)
	@printf '%s\n' '$(2)' > $(BAD_LAYOUT)/$(1)/expected.txt
endef

check_layout_bad_drc_marker: $(BAD_LAYOUT)/pending
	$(call check_layout_text,drc_marker,Short at)
	$(call check_layout_session,drc,$(BAD_LAYOUT)/drc_marker/drc.txt,CHECK_LAYOUT_DRC=$(BAD_LAYOUT_CASES)/drc_marker.rpt)
	$(call check_layout_expect,drc_marker,drc,router_drc,$(BAD_LAYOUT)/drc_marker/expected.txt)

check_layout_bad_drc_unparsed: $(BAD_LAYOUT)/pending
	$(call check_layout_text,drc_unparsed,could not run: input unreadable)
	$(call check_layout_session,drc,$(BAD_LAYOUT)/drc_unparsed/drc.txt,CHECK_LAYOUT_DRC=$(BAD_LAYOUT_CASES)/drc_unparsed.rpt)
	$(call check_layout_expect,drc_unparsed,drc,router_drc,$(BAD_LAYOUT)/drc_unparsed/expected.txt)

check_layout_bad_drc_missing: $(BAD_LAYOUT)/pending
	$(call check_layout_text,drc_missing,missing.rpt not found)
	$(call check_layout_session,drc,$(BAD_LAYOUT)/drc_missing/drc.txt,CHECK_LAYOUT_DRC=$(BAD_LAYOUT)/drc_missing/missing.rpt)
	$(call check_layout_expect,drc_missing,drc,router_drc,$(BAD_LAYOUT)/drc_missing/expected.txt)

# a result line that the report cannot read
check_layout_bad_result_unparsed: $(BAD_LAYOUT)/pending
	$(call check_layout_text,result_unparsed,could not run: unparsed line 1)
	$(call check_layout_session,drc,$(BAD_LAYOUT)/result_unparsed/drc.txt,CHECK_LAYOUT_DRC=$(BAD_LAYOUT_CASES)/drc_marker.rpt)
	@sed -i '1i gate router_drc none' $(BAD_LAYOUT)/result_unparsed/drc.txt
	$(call check_layout_expect,result_unparsed,drc,router_drc,$(BAD_LAYOUT)/result_unparsed/expected.txt)

# a copy of the layout with one kind of fault, and the offenders it must give
define check_layout_broken
	@mkdir -p $(BAD_LAYOUT)/$(1)
	@rm -f $(BAD_LAYOUT)/$(1)/$(DESIGN).odb
	@STAGE_INPUT=$(CHECK_LAYOUT_DB) CHECK_LAYOUT_FAULT=$(1) CHECK_LAYOUT_BROKEN_DB=$(BAD_LAYOUT)/$(1)/$(DESIGN).odb \
	  CHECK_LAYOUT_EXPECTED=$(BAD_LAYOUT)/$(1)/expected.txt \
	  $(call pnr_run,scripts/check_layout_break.tcl,$(BAD_LAYOUT)/$(1)/break.log) \
	  || { tail -n 3 $(BAD_LAYOUT)/$(1)/break.log; exit 1; }
	$(call check_layout_session,layout,$(BAD_LAYOUT)/$(1)/layout.txt,STAGE_INPUT=$(BAD_LAYOUT)/$(1)/$(DESIGN).odb)
	@rm -f $(BAD_LAYOUT)/$(1)/$(DESIGN).odb
	$(call check_layout_expect,$(1),layout,$(2),$(BAD_LAYOUT)/$(1)/expected.txt)
endef

check_layout_bad_open: $(BAD_LAYOUT)/pending $(CHECK_LAYOUT_DB) $(SRAM_LIBS) $(SRAM_LEFS)
	$(call check_layout_broken,open,open_nets)

check_layout_bad_macro: $(BAD_LAYOUT)/pending $(CHECK_LAYOUT_DB) $(SRAM_LIBS) $(SRAM_LEFS)
	$(call check_layout_broken,macro,macros)

check_layout_bad_supply: $(BAD_LAYOUT)/pending $(CHECK_LAYOUT_DB) $(SRAM_LIBS) $(SRAM_LEFS)
	$(call check_layout_broken,supply,supply)

check_layout_bad_unmatched: $(BAD_LAYOUT)/pending $(CHECK_LAYOUT_DB) $(SRAM_LIBS) $(SRAM_LEFS)
	$(call check_layout_text,unmatched,u_ahb.hs_spare_reg/D)
	$(call check_layout_session,timing,$(BAD_LAYOUT)/unmatched/timing.txt,$(BAD_LAYOUT_TIMING) SDC=$(BAD_LAYOUT_CASES)/unmatched_pin.sdc)
	$(call check_layout_expect,unmatched,timing,unmatched_constraints,$(BAD_LAYOUT)/unmatched/expected.txt)

check_layout_bad_unconstrained: $(BAD_LAYOUT)/pending $(CHECK_LAYOUT_DB) $(SRAM_LIBS) $(SRAM_LEFS)
	$(call check_layout_text,unconstrained,unconstrained_endpoints func10g: ser_valid)
	$(call check_layout_session,timing,$(BAD_LAYOUT)/unconstrained/timing.txt,$(BAD_LAYOUT_TIMING) SDC=$(BAD_LAYOUT_CASES)/unconstrained_output.sdc)
	$(call check_layout_expect,unconstrained,timing,unconstrained_endpoints,$(BAD_LAYOUT)/unconstrained/expected.txt)

check_layout_bad_slack: $(BAD_LAYOUT)/pending $(CHECK_LAYOUT_DB) $(SRAM_LIBS) $(SRAM_LEFS)
	$(call check_layout_text,slack,offender hold_slack func10g typical: -)
	$(call check_layout_session,timing,$(BAD_LAYOUT)/slack/timing.txt,$(BAD_LAYOUT_TIMING) SDC=$(BAD_LAYOUT_CASES)/tight_uncertainty.sdc)
	$(call check_layout_expect,slack,timing,setup_slack,$(BAD_LAYOUT)/slack/expected.txt)
	@grep -q '^FAIL hold_slack ' $(BAD_LAYOUT)/slack/report.txt || { echo "error: slack did not fail hold_slack"; exit 1; }
	@grep '^FAIL hold_slack ' $(BAD_LAYOUT)/slack/report.txt | sed 's/^/slack: /'

check_layout_bad_spef_missing: $(BAD_LAYOUT)/pending $(CHECK_LAYOUT_DB) $(SRAM_LIBS) $(SRAM_LEFS)
	$(call check_layout_text,spef_missing,could not run: result $(BAD_LAYOUT)/spef_missing/timing.txt is unfinished)
	$(call check_layout_session,timing,$(BAD_LAYOUT)/spef_missing/timing.txt,$(BAD_LAYOUT_TIMING) \
	  CHECK_LAYOUT_SPEF=$(BAD_LAYOUT)/spef_missing/missing.spef)
	$(call check_layout_expect,spef_missing,timing,setup_slack,$(BAD_LAYOUT)/spef_missing/expected.txt)
