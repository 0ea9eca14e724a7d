ifeq ($(and $(FLOW),$(DESIGN),$(SDC_FILES)),)
$(error tools/timed_checks.mk reads FLOW, DESIGN and SDC_FILES, so it is included after they are set)
endif

# rate switch on the routed netlist with SDF delays from the extracted
# parasitics, at the slow corner with the late delays and at the fast corner
# with the early ones
TIMED = build/timed
TIMED_FROM ?= $(FLOW)/final
TIMED_DB = $(TIMED_FROM)/$(DESIGN).odb
TIMED_NETLIST = $(TIMED_FROM)/$(DESIGN).v
TIMED_THREADS = 2
TIMED_TIMEOUT = 1800
TIMED_MACROS = tb/tpp_model_pkg.sv tb/tpp_sram_models.sv
TIMED_PASS = timed rate switch passed\( but for the listed high phase miss\)\?
TIMED_BENCH = tests/checks/switch_timed_tb.sv
# the pending row CHECK.high_phase accepts a miss of the high phase floor at
# a corner down to the figure that it gives for it
TIMED_PENDING = signoff/pending
TIMED_CHECK = check_switch_timed

# flops whose input comes from another clock or from rst_n, where a timing
# check may fire without harm
TIMED_ASYNC_FLOPS = ^u_[a-z]+[.]u_[a-z_]+_sync[.]stage1[$$]

timed_side_ss = max
timed_side_ff = min

timed_run = SIM_MACROS="$(TIMED_MACROS)" CHECK_THREADS=$(TIMED_THREADS) SIM_TIMEOUT=$(TIMED_TIMEOUT) \
  TIMED_ASYNC_FLOPS='$(TIMED_ASYNC_FLOPS)' PDK_ROOT=$(PDK_ROOT) \
  bash tools/simulate_timed.sh $(1) switch_timed_tb '$(TIMED_PASS)' $(2) $(3) $(4) $(TIMED_BENCH) $(5)

# timed_listed(corner): sets the shell variable listed to the tb's plusarg
timed_listed = listed=$$(python3 scripts/timed_pending.py --pending $(TIMED_PENDING) --check $(TIMED_CHECK) --corner $(1)) \
  || { echo "error: the pending list's $(TIMED_CHECK).high_phase row cannot be read"; exit 1; }; \
  listed=$${listed:++listed_high_phase=$$listed}

.PHONY: check_switch_timed check_switch_timed_ss check_switch_timed_ff check_switch_timed_bad timed_sdf

check_switch_timed: check_switch_timed_ss check_switch_timed_ff

timed_sdf: $(TIMED)/ss/$(DESIGN).sdf $(TIMED)/ff/$(DESIGN).sdf

define timed_sdf_rule
$(TIMED)/$(1)/$(DESIGN).sdf: $(TIMED_DB) $(TIMED_FROM)/$(DESIGN)_$(2).spef scripts/write_sdf.tcl $(SDC_FILES) $(SRAM_LIBS)
	@mkdir -p $$(@D)
	CORNER=$(2) STAGE_INPUT=$(TIMED_DB) SDF_SPEF=$(TIMED_FROM)/$(DESIGN)_$(2).spef SDF_FILE=$$@ \
	  laypnr -no_splash -exit -threads $(TIMED_THREADS) scripts/write_sdf.tcl > $$(@D)/sdf.log 2>&1 \
	  || { tail -n 5 $$(@D)/sdf.log; exit 1; }
	@tail -n 1 $$(@D)/sdf.log
endef

$(eval $(call timed_sdf_rule,ss,slow))
$(eval $(call timed_sdf_rule,ff,fast))

check_switch_timed_ss check_switch_timed_ff: check_switch_timed_%: $(TIMED)/%/$(DESIGN).sdf $(TIMED_NETLIST) scripts/timed_pending.py
	@$(call timed_listed,$*); \
	$(call timed_run,$(TIMED)/$*/switch,$(TIMED_NETLIST),$<,$(timed_side_$*),$$listed)

# with the pending list's figure for the corner: at ss the bc2x enable flop
# clocked on the rising edge, and its clock-to-output delay made 5.5 ns
# longer, so that its enable moves inside a high phase, and the switch output
# rising 0.4 ns late; at ff, where the high phase lies nearest the floor, the
# switch output rising 0.1 ns late; each late rise shortens every steady high
# phase by as much; and a pending row whose reason gives no figure
TIMED_BAD = $(TIMED)/bad

check_switch_timed_bad: $(TIMED)/ss/$(DESIGN).sdf $(TIMED)/ff/$(DESIGN).sdf $(TIMED_NETLIST) scripts/timed_pending.py
	@mkdir -p $(TIMED_BAD)
	python3 tests/checks/mutate_netlist.py rising-edge $(TIMED_NETLIST) $(TIMED_BAD)/edge.v --flop u_clocks.enable_bc2x
	@$(call timed_listed,ss); if $(call timed_run,$(TIMED_BAD)/edge,$(TIMED_BAD)/edge.v,$<,max,$$listed); then \
	  echo "error: the timed switch check passed a switch enable clocked on the rising edge"; exit 1; fi
	@grep -q 'fmt_clk high phase of' $(TIMED_BAD)/edge/sim.log
	python3 tests/checks/mutate_netlist.py sdf-delay $< $(TIMED_BAD)/late_enable.sdf \
	  --instance u_clocks.enable_bc2x --path "CLK Q" --add 5.5
	@$(call timed_listed,ss); if $(call timed_run,$(TIMED_BAD)/late_enable,$(TIMED_NETLIST),$(TIMED_BAD)/late_enable.sdf,max,$$listed); then \
	  echo "error: the timed switch check passed a switch enable that changes inside a high phase"; exit 1; fi
	@grep -q 'fmt_clk high phase of' $(TIMED_BAD)/late_enable/sim.log
	python3 tests/checks/mutate_netlist.py sdf-delay $< $(TIMED_BAD)/late_rise.sdf \
	  --instance u_clocks.u_fmt_nand --path "B Y" --add 0.4 --edge rise
	@$(call timed_listed,ss); if $(call timed_run,$(TIMED_BAD)/late_rise,$(TIMED_NETLIST),$(TIMED_BAD)/late_rise.sdf,max,$$listed); then \
	  echo "error: the timed switch check passed a steady high phase 0.4 ns short"; exit 1; fi
	@grep -q 'fmt_clk high phase of .* shorter than 6.2375 ns' $(TIMED_BAD)/late_rise/sim.log
	python3 tests/checks/mutate_netlist.py sdf-delay $(TIMED)/ff/$(DESIGN).sdf $(TIMED_BAD)/short_high.sdf \
	  --instance u_clocks.u_fmt_nand --path "B Y" --add 0.1 --edge rise
	@$(call timed_listed,ff); if $(call timed_run,$(TIMED_BAD)/short_high,$(TIMED_NETLIST),$(TIMED_BAD)/short_high.sdf,min,$$listed); then \
	  echo "error: the timed switch check passed a steady high phase 0.1 ns short"; exit 1; fi
	@grep -q 'fmt_clk high phase of .* shorter than 6.2375 ns' $(TIMED_BAD)/short_high/sim.log
	@printf '%s.high_phase   high phases are short\n' $(TIMED_CHECK) > $(TIMED_BAD)/pending
	@if python3 scripts/timed_pending.py --pending $(TIMED_BAD)/pending --check $(TIMED_CHECK) --corner ss; then \
	  echo "error: the timed switch check read a pending row without its figures"; exit 1; fi
	@echo "the timed switch check fails on all five broken inputs"
