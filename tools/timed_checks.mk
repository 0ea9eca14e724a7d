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
TIMED_PASS = timed rate switch passed
TIMED_BENCH = tests/checks/switch_timed_tb.sv

# flops whose input comes from another clock or from rst_n, where a timing
# check may fire without harm
TIMED_ASYNC_FLOPS = ^u_[a-z]+[.]u_[a-z_]+_sync[.]stage1[$$]

timed_side_ss = max
timed_side_ff = min

timed_run = SIM_MACROS="$(TIMED_MACROS)" CHECK_THREADS=$(TIMED_THREADS) SIM_TIMEOUT=$(TIMED_TIMEOUT) \
  TIMED_ASYNC_FLOPS='$(TIMED_ASYNC_FLOPS)' PDK_ROOT=$(PDK_ROOT) \
  bash tools/simulate_timed.sh $(1) switch_timed_tb "$(TIMED_PASS)" $(2) $(3) $(4) $(TIMED_BENCH)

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

check_switch_timed_ss check_switch_timed_ff: check_switch_timed_%: $(TIMED)/%/$(DESIGN).sdf $(TIMED_NETLIST)
	$(call timed_run,$(TIMED)/$*/switch,$(TIMED_NETLIST),$<,$(timed_side_$*))

# the bc2x enable flop clocked on the rising edge, and its clock-to-output
# delay made 5.5 ns longer, so that its enable moves inside a high phase; and
# the switch output rising 0.4 ns late, which shortens every steady high
# phase under the floor of half the period less 0.3 ns
TIMED_BAD = $(TIMED)/bad

check_switch_timed_bad: $(TIMED)/ss/$(DESIGN).sdf $(TIMED_NETLIST)
	@mkdir -p $(TIMED_BAD)
	python3 tests/checks/mutate_netlist.py rising-edge $(TIMED_NETLIST) $(TIMED_BAD)/edge.v --flop u_clocks.enable_bc2x
	@if $(call timed_run,$(TIMED_BAD)/edge,$(TIMED_BAD)/edge.v,$<,max); then \
	  echo "error: the timed switch check passed a switch enable clocked on the rising edge"; exit 1; fi
	@grep -q 'fmt_clk high phase of' $(TIMED_BAD)/edge/sim.log
	python3 tests/checks/mutate_netlist.py sdf-delay $< $(TIMED_BAD)/late_enable.sdf \
	  --instance u_clocks.enable_bc2x --path "CLK Q" --add 5.5
	@if $(call timed_run,$(TIMED_BAD)/late_enable,$(TIMED_NETLIST),$(TIMED_BAD)/late_enable.sdf,max); then \
	  echo "error: the timed switch check passed a switch enable that changes inside a high phase"; exit 1; fi
	@grep -q 'fmt_clk high phase of' $(TIMED_BAD)/late_enable/sim.log
	python3 tests/checks/mutate_netlist.py sdf-delay $< $(TIMED_BAD)/late_rise.sdf \
	  --instance u_clocks.u_fmt_nand --path "B Y" --add 0.4 --edge rise
	@if $(call timed_run,$(TIMED_BAD)/late_rise,$(TIMED_NETLIST),$(TIMED_BAD)/late_rise.sdf,max); then \
	  echo "error: the timed switch check passed a steady high phase 0.4 ns short"; exit 1; fi
	@grep -q 'fmt_clk high phase of .* shorter than 5.9375 ns' $(TIMED_BAD)/late_rise/sim.log
	@echo "the timed switch check fails on all three broken inputs"
