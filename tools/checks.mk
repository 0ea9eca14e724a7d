ifeq ($(and $(FLOW),$(SYNTH_NETLIST)),)
$(error tools/checks.mk reads FLOW and SYNTH_NETLIST, so it is included after they are set)
endif

CHECKS = build/checks
CHECK_THREADS = 4

# netlist under check, by default written from the database of CHECK_STAGE
CHECK_STAGE ?= place
CHECK_DB ?= $(FLOW)/$(CHECK_STAGE)/$(DESIGN).odb
CHECK_NETLIST ?= $(CHECKS)/$(CHECK_STAGE)/$(DESIGN).v
CHECK_CHAINS ?= $(CHECKS)/$(CHECK_STAGE)/scan_chains.txt
CHECK_NAME ?= $(notdir $(patsubst %/,%,$(dir $(CHECK_NETLIST))))
CHECK_RUN = $(CHECKS)/$(CHECK_NAME)

EQ_STAGES = $(FLOW)/synth/stages
EQ_CLOCKS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
EQ_CONSTANTS = scan_en=0 scan_mode=0
EQ_REMOVED_PORTS = scan_out
EQ_BUDGET = 1800

SIM_MACROS = tests/checks/sram_boxes.v
SIM_TIMEOUT = 1200

export CHECK_THREADS EQ_STAGES EQ_CLOCKS EQ_CONSTANTS EQ_REMOVED_PORTS EQ_BUDGET SIM_MACROS SIM_TIMEOUT PDK_ROOT

.PHONY: checks checks_bad check_netlist check_equivalence check_scan check_reset check_switch \
        check_equivalence_bad check_scan_bad check_reset_bad check_switch_bad

checks: check_equivalence check_scan check_reset check_switch

# each passes only where its check fails on a broken input
checks_bad: check_equivalence_bad check_scan_bad check_reset_bad check_switch_bad

# netlist and scan chains from a layout database
check_netlist: $(CHECKS)/$(CHECK_STAGE)/$(DESIGN).v

$(CHECKS)/$(CHECK_STAGE)/$(DESIGN).v $(CHECKS)/$(CHECK_STAGE)/scan_chains.txt &: $(CHECK_DB) scripts/netlist_and_chains.tcl
	@mkdir -p $(CHECKS)/$(CHECK_STAGE)
	@rm -f $(CHECKS)/$(CHECK_STAGE)/$(DESIGN).v $(CHECKS)/$(CHECK_STAGE)/scan_chains.txt
	@CHECK_DB=$(CHECK_DB) CHECK_OUT=$(CHECKS)/$(CHECK_STAGE) \
	  laypnr -no_splash -exit -threads $(CHECK_THREADS) scripts/netlist_and_chains.tcl \
	  > $(CHECKS)/$(CHECK_STAGE)/netlist.log 2>&1 \
	  || { tail -n 5 $(CHECKS)/$(CHECK_STAGE)/netlist.log; rm -f $(CHECKS)/$(CHECK_STAGE)/scan_chains.txt; exit 1; }
	@grep -E '^(scan flops|flops outside)' $(CHECKS)/$(CHECK_STAGE)/netlist.log

# equivalence with the rtl
check_equivalence: $(CHECK_NETLIST) $(SYNTH_NETLIST)
	@echo "equivalence of $(CHECK_NETLIST) with the rtl"
	@RTL_FILES="$(RTL_FILES)" SRAM_LIBS="$(SRAM_LIBS)" bash tools/equivalence.sh $(CHECK_NETLIST) $(CHECK_RUN)/equivalence

check_equivalence_bad: $(CHECK_NETLIST) $(SYNTH_NETLIST)
	@mkdir -p $(CHECKS)/bad/equivalence
	python3 tests/checks/mutate_netlist.py retype $(CHECK_NETLIST) $(CHECKS)/bad/equivalence/$(DESIGN).v \
	  --cell sky130_fd_sc_hd__nand2_1 --into sky130_fd_sc_hd__nor2_1
	@if RTL_FILES="$(RTL_FILES)" SRAM_LIBS="$(SRAM_LIBS)" bash tools/equivalence.sh \
	    $(CHECKS)/bad/equivalence/$(DESIGN).v $(CHECKS)/bad/equivalence/run 2> $(CHECKS)/bad/equivalence/error.txt; then \
	  echo "error: the equivalence check passed a broken netlist"; exit 1; fi
	@cat $(CHECKS)/bad/equivalence/error.txt
	@grep -qE 'not equivalent|points differ' $(CHECKS)/bad/equivalence/error.txt

# scan shift through every chain
check_scan: $(CHECK_NETLIST) $(CHECK_CHAINS)
	bash tools/simulate.sh $(CHECK_RUN)/scan scan_shift_tb "scan shift passed on $(SCAN_CHAINS) chains" \
	  $(CHECK_NETLIST) tests/checks/scan_shift_tb.sv +chains=$(CHECK_CHAINS)

# chain 0 then reaches scan_out[5] and chain 5 scan_out[0]
check_scan_bad: $(CHECK_NETLIST) $(CHECK_CHAINS)
	@mkdir -p $(CHECKS)/bad/scan
	python3 tests/checks/mutate_netlist.py swap-scan-links $(CHECK_NETLIST) $(dir $(CHECK_CHAINS))scan_members.txt \
	  $(CHECKS)/bad/scan/$(DESIGN).v --link 0:10 --link 5:20
	@if bash tools/simulate.sh $(CHECKS)/bad/scan/run scan_shift_tb "scan shift passed on $(SCAN_CHAINS) chains" \
	    $(CHECKS)/bad/scan/$(DESIGN).v tests/checks/scan_shift_tb.sv +chains=$(CHECK_CHAINS); then \
	  echo "error: the scan check passed a netlist with exchanged links"; exit 1; fi
	@grep -q 'scan shift failed on' $(CHECKS)/bad/scan/run/sim.log

# four-state reset from an unknown start
RST_N_NS = 200
HRESETN_NS = 100

check_reset: $(CHECK_NETLIST)
	bash tools/simulate.sh $(CHECK_RUN)/reset reset_tb "reset passed" \
	  $(CHECK_NETLIST) tests/checks/reset_tb.sv +rst_n_ns=$(RST_N_NS) +hresetn_ns=$(HRESETN_NS)

check_reset_bad: $(CHECK_NETLIST)
	@if bash tools/simulate.sh $(CHECKS)/bad/reset reset_tb "reset passed" \
	    $(CHECK_NETLIST) tests/checks/reset_tb.sv +rst_n_ns=20 +hresetn_ns=$(HRESETN_NS); then \
	  echo "error: the reset check passed a reset shorter than one bc_clk period"; exit 1; fi
	@grep -q 'reset left a control output' $(CHECKS)/bad/reset/sim.log

# rate changes and resets under traffic, with behavioural memories so that
# frames are defined
# the memory models take their random streams and reporting from the
# bench package, so it comes first
SWITCH_MACROS = tb/tpp_model_pkg.sv tb/tpp_sram_models.sv
SWITCH_BAD = $(CHECKS)/bad/switch

check_switch: $(CHECK_NETLIST)
	SIM_MACROS="$(SWITCH_MACROS)" bash tools/simulate.sh $(CHECK_RUN)/switch switch_tb "rate switch passed" \
	  $(CHECK_NETLIST) tests/checks/switch_tb.sv

# the bc2x enable blind to the bc enable, then clocked on the rising edge
check_switch_bad: $(CHECK_NETLIST)
	@mkdir -p $(SWITCH_BAD)
	python3 tests/checks/mutate_netlist.py tie-in-cone $(CHECK_NETLIST) $(SWITCH_BAD)/interlock.v \
	  --flop u_clocks.enable_bc2x --net u_clocks.enable_bc
	@if SIM_MACROS="$(SWITCH_MACROS)" bash tools/simulate.sh $(SWITCH_BAD)/interlock switch_tb "rate switch passed" \
	    $(SWITCH_BAD)/interlock.v tests/checks/switch_tb.sv; then \
	  echo "error: the switch check passed a switch without its interlock"; exit 1; fi
	@grep -q 'both switch legs enabled' $(SWITCH_BAD)/interlock/sim.log
	python3 tests/checks/mutate_netlist.py rising-edge $(CHECK_NETLIST) $(SWITCH_BAD)/edge.v \
	  --flop u_clocks.enable_bc2x
	@if SIM_MACROS="$(SWITCH_MACROS)" bash tools/simulate.sh $(SWITCH_BAD)/edge switch_tb "rate switch passed" \
	    $(SWITCH_BAD)/edge.v tests/checks/switch_tb.sv; then \
	  echo "error: the switch check passed a switch enable clocked on the rising edge"; exit 1; fi
	@grep -q 'fmt_clk pulse shorter than' $(SWITCH_BAD)/edge/sim.log

# the testbench fails each broken design of tests/cases/bench/cases.py with
# its expected message, and passes the same tests on the unchanged RTL, which
# for the cases of the tower mask ECO is its patched copy
.PHONY: bench_bad
bench_bad: eco_source
	python3 tools/bench_cases.py $(CHECKS)/bench_bad --threads $(CHECK_THREADS) --eco-source $(ECO_SRC)
