# PROJECT CHECKS

CHECKS_BUILD = $(or $(BUILD),build)
CHECKS_OUT ?= $(CHECKS_BUILD)/p
CHECKS_THREADS ?= 4
CHECKS_SEED ?= 1
CHECKS_SIM = poppy sim --seed $(CHECKS_SEED) --timescale 1ns/1ps --threads $(CHECKS_THREADS) \
  --build-threads $(CHECKS_THREADS)

# CELL MODELS
# The kit models its RVT cells only. LVT and SLVT cells behave alike, so renamed run-time copies stand in for them.
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v))
ICG_MODEL = $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELL_VARIANTS = $(CHECKS_OUT)/cells/asap7sc7p5t_L.v $(CHECKS_OUT)/cells/asap7sc7p5t_SL.v
SRAM_MODELS = sim/fakeram7_64x256.v sim/fakeram7_256x32.v
GATE_MODELS = $(SRAM_MODELS) $(CELL_MODELS) $(CELL_VARIANTS)

$(CHECKS_OUT)/cells/asap7sc7p5t_%.v: $(CELL_MODELS) tools/checks.mk
	@test -n "$(CELL_MODELS)" || { echo "FAIL: no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(CELL_MODELS) > $@

.PHONY: checks-tools x-after-reset x-after-reset-bad scan-shift scan-shift-bad

checks-tools:
	@command -v poppy > /dev/null || { echo "FAIL: the simulator (poppy) is not installed"; exit 1; }
	@test -f $(ICG_MODEL) || { echo "FAIL: no cell models in $(CELL_MODEL_DIR)"; exit 1; }

# X AFTER RESET
X_RTL_DIR ?= rtl
X_RTL = $(X_RTL_DIR)/dru_pkg.sv $(filter-out %/dru_pkg.sv,$(sort $(wildcard $(X_RTL_DIR)/*.sv)))
X_TOP_NETLIST ?= $(CHECKS_BUILD)/capstan_dru/synth/capstan_dru.v
X_BANK_NETLIST ?= $(CHECKS_BUILD)/dru_bank/synth/dru_bank.v
X_RESET_CYCLES ?= 1 8

# $(call x_run,NAME,FILES,OPTIONS): one run for each reset length. A run passes on exit 0 with the pass line.
define x_run
  printf '%s\n' $(2) tests/x_after_reset_tb.sv > $(CHECKS_OUT)/x_$(1).f; \
  for cycles in $(X_RESET_CYCLES); do \
    log=$(CHECKS_OUT)/x_$(1)_reset$$cycles.log; code=0; \
    $(CHECKS_SIM) $(3) -f $(CHECKS_OUT)/x_$(1).f --top x_after_reset_tb +reset_cycles=$$cycles \
      > $$log 2>&1 || code=$$?; \
    if [ $$code -eq 0 ] && grep -qx 'X CHECK PASS' $$log; then \
      echo "PASS x-after-reset $(1), reset length $$cycles"; \
    else \
      echo "FAIL x-after-reset $(1), reset length $$cycles (exit $$code, see $$log)"; \
      grep -m 8 -E '^(UNKNOWN|X CHECK)' $$log || tail -n 5 $$log; status=1; \
    fi; \
  done
endef

x-after-reset: checks-tools $(CELL_VARIANTS)
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	$(call x_run,rtl,$(X_RTL) $(SRAM_MODELS) $(ICG_MODEL),); \
	if [ -f $(X_TOP_NETLIST) ] && [ -f $(X_BANK_NETLIST) ]; then \
	  $(call x_run,netlist,$(X_TOP_NETLIST) $(X_BANK_NETLIST) $(GATE_MODELS),-nospecify); \
	else \
	  echo "FAIL x-after-reset netlist: $(X_TOP_NETLIST) or $(X_BANK_NETLIST) does not exist"; status=1; \
	fi; \
	exit $$status

# Each case x_bad_MODULE.sed edits a copy of rtl/MODULE.sv, and the RTL run must then fail its output checks.
X_BAD_CASES = $(wildcard tests/cases/x_bad_*.sed)

x-after-reset-bad: checks-tools
	@test -n "$(X_BAD_CASES)" || { echo "FAIL: no x_bad cases in tests/cases"; exit 1; }
	@for case in $(X_BAD_CASES); do \
	  name=$$(basename $$case .sed); module=$${name#x_bad_}; copy=$(CHECKS_OUT)/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp rtl/*.sv $$copy/; \
	  sed -f $$case rtl/$$module.sv > $$copy/$$module.sv; \
	  if cmp -s rtl/$$module.sv $$copy/$$module.sv; then echo "FAIL $$case changes nothing"; exit 1; fi; \
	  status=0; \
	  files="$$copy/dru_pkg.sv $$(ls $$copy/*.sv | grep -v /dru_pkg.sv)"; \
	  $(call x_run,bad_$${module},$$files $(SRAM_MODELS) $(ICG_MODEL),); \
	  if [ $$status -eq 0 ]; then echo "FAIL $$case passed the check"; exit 1; fi; \
	  if ! grep -q '^X CHECK FAIL' $(CHECKS_OUT)/x_bad_$${module}_reset*.log; then \
	    echo "FAIL $$case did not reach the output checks"; exit 1; \
	  fi; \
	  echo "$$case is refused as expected"; \
	done

# SCAN SHIFT
# The netlists are taken from the last layout stage that wrote one ahead of fill, whose cells have no model. The
# clock tree stage orders the chains again, so its netlist and the later ones hold the chains as built. Chains 5 of
# the bank, and 20 and 21 + 6b + 5 of the top, are the ring_clk chains of the interface specification.
SCAN_MAX_FLOPS ?= 1000
SCAN_BANK_RING_CHAINS = 5
SCAN_TOP_RING_CHAINS = 20,26,32,38,44

checks_reverse = $(if $(1),$(call checks_reverse,$(wordlist 2,$(words $(1)),$(1))) $(firstword $(1)))
SCAN_STAGES ?= $(call checks_reverse,$(or $(LAYOUT_STAGES),stitch detail cts route eco))
scan_netlist = $(firstword $(foreach stage,$(SCAN_STAGES),$(wildcard $(CHECKS_BUILD)/$(1)/$(stage)/$(1).v)))
SCAN_BANK_NETLIST ?= $(call scan_netlist,dru_bank)
# A top patched in metal alone has no stage netlist ahead of fill: its final stage writes one without the cells
# that have no logic.
SCAN_TOP_NETLIST ?= $(if $(TOP_PATCH_RECORD),\
  $(wildcard $(CHECKS_BUILD)/capstan_dru/final/capstan_dru.v),$(call scan_netlist,capstan_dru))
# The spares that a metal-only patch of the top used. A used spare register counts as a functional register and
# must be on a chain, and every other spare register must stay off the chains. The record lies beside the final
# database (flow/eco_route.mk). The bank has no patch.
SCAN_TOP_USED_SPARES ?= $(TOP_PATCH_RECORD)

# $(call scan_run,NAME,TOP,TRACED,SIMULATED,RING_CHAINS,USED_SPARES): trace the chains of the netlists TRACED
# and shift through the netlists SIMULATED. Leaves trace_code and sim_code behind, and sets status on a failure.
define scan_run
  dir=$(CHECKS_OUT)/scan_$(1); mkdir -p $$dir; trace_code=0; sim_code=none; \
  python3 tests/scan_shift_gen.py --top $(2) $(foreach netlist,$(3),--netlist $(netlist)) \
    $(foreach model,$(GATE_MODELS),--models $(model)) --ring-chains $(5) --max-length $(SCAN_MAX_FLOPS) \
    $(if $(6),--used-spares $(6)) --out $$dir > $$dir/trace.log 2>&1 || trace_code=$$?; \
  echo "Chains of $(2) in $(3)$(if $(6), with the used spares of $(6)):"; cat $$dir/trace.log; \
  if [ $$trace_code -ne 0 ]; then echo "FAIL scan-shift $(1): chain trace (exit $$trace_code)"; status=1; fi; \
  if [ -f $$dir/scan_shift_chains.svh ]; then \
    printf '%s\n' $(4) $(GATE_MODELS) tests/scan_shift_tb.sv > $$dir/files.f; sim_code=0; \
    $(CHECKS_SIM) -nospecify -f $$dir/files.f +incdir+$$dir --top scan_shift_tb +seed=$(CHECKS_SEED) \
      > $$dir/shift.log 2>&1 || sim_code=$$?; \
    if [ $$sim_code -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $$dir/shift.log; then \
      echo "PASS scan-shift $(1): shift simulation"; \
    else \
      [ $$sim_code -ne 0 ] || sim_code=1; \
      echo "FAIL scan-shift $(1): shift simulation (see $$dir/shift.log)"; \
      grep -m 12 -E '^(ERROR|chain .* [1-9][0-9]* mismatches|SCAN)' $$dir/shift.log || tail -n 5 $$dir/shift.log; \
      status=1; \
    fi; \
  else \
    echo "NOT RUN scan-shift $(1): shift simulation, no chain table"; \
  fi
endef

scan-shift: checks-tools $(CELL_VARIANTS)
	@test -n "$(SCAN_BANK_NETLIST)" || { echo "FAIL scan-shift: no netlist in $(CHECKS_BUILD)/dru_bank"; exit 1; }
	@test -n "$(SCAN_TOP_NETLIST)" || { echo "FAIL scan-shift: no netlist in $(CHECKS_BUILD)/capstan_dru"; exit 1; }
	@status=0; \
	$(call scan_run,bank,dru_bank,$(SCAN_BANK_NETLIST),$(SCAN_BANK_NETLIST),$(SCAN_BANK_RING_CHAINS)); \
	$(call scan_run,top,capstan_dru,$(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST),$(SCAN_TOP_NETLIST) \
	  $(SCAN_BANK_NETLIST),$(SCAN_TOP_RING_CHAINS),$(SCAN_TOP_USED_SPARES)); \
	exit $$status

# The bank netlist with one SI pin rewired must fail the trace, and must fail the shift simulation when the
# chains are taken from the intact netlist. The bank netlist with a spare register spliced into a chain must fail
# the trace, which names the spare. A patch record that names a spare register must fail the trace of the intact
# netlist, where that register is on no chain, and must pass both steps on the spliced one when the record names
# the spliced spare.
SCAN_BAD = $(CHECKS_OUT)/scan_bad/dru_bank.v
SCAN_SPARE_BAD = $(CHECKS_OUT)/scan_bad/dru_bank_spare_on_chain.v
SCAN_USED_BAD = tests/cases/scan_bad_used_off_chain.txt

scan-shift-bad: checks-tools $(CELL_VARIANTS)
	@test -n "$(SCAN_BANK_NETLIST)" || { echo "FAIL scan-shift-bad: no netlist in $(CHECKS_BUILD)/dru_bank"; exit 1; }
	@mkdir -p $(dir $(SCAN_BAD))
	@python3 tests/cases/scan_bad_si_rewired.py $(SCAN_BANK_NETLIST) $(SCAN_BAD)
	@status=0; \
	$(call scan_run,bad_trace,dru_bank,$(SCAN_BAD),$(SCAN_BAD),$(SCAN_BANK_RING_CHAINS)); \
	if [ $$trace_code -eq 0 ]; then echo "FAIL the rewired netlist passed the chain trace"; exit 1; fi; \
	echo "The rewired netlist is refused by the chain trace as expected"; \
	status=0; \
	$(call scan_run,bad_shift,dru_bank,$(SCAN_BANK_NETLIST),$(SCAN_BAD),$(SCAN_BANK_RING_CHAINS)); \
	if [ "$$sim_code" = none ] || [ "$$sim_code" -eq 0 ]; then \
	  echo "FAIL the rewired netlist passed the shift simulation"; exit 1; \
	fi; \
	echo "The rewired netlist is refused by the shift simulation as expected"
	@python3 tests/cases/scan_bad_spare_on_chain.py $(SCAN_BANK_NETLIST) $(SCAN_SPARE_BAD)
	@status=0; \
	$(call scan_run,bad_spare,dru_bank,$(SCAN_SPARE_BAD),$(SCAN_SPARE_BAD),$(SCAN_BANK_RING_CHAINS)); \
	if [ $$trace_code -eq 0 ]; then echo "FAIL the netlist with a spare register on a chain passed the chain trace"; exit 1; fi; \
	grep -q '^FAULT spare register' $(CHECKS_OUT)/scan_bad_spare/trace.log \
	  || { echo "FAIL the chain trace did not name the spare register on the chain"; exit 1; }; \
	echo "The netlist with a spare register on a chain is refused by the chain trace as expected"
	@status=0; \
	$(call scan_run,bad_used,dru_bank,$(SCAN_BANK_NETLIST),$(SCAN_BANK_NETLIST),$(SCAN_BANK_RING_CHAINS),$(SCAN_USED_BAD)); \
	if [ $$trace_code -eq 0 ]; then echo "FAIL a used spare register on no chain passed the chain trace"; exit 1; fi; \
	grep -q '^FAULT used spare register .* is on no chain' $(CHECKS_OUT)/scan_bad_used/trace.log \
	  || { echo "FAIL the chain trace did not name the used spare register on no chain"; exit 1; }; \
	echo "A used spare register on no chain is refused by the chain trace as expected"
	@status=0; \
	$(call scan_run,used_on_chain,dru_bank,$(SCAN_SPARE_BAD),$(SCAN_SPARE_BAD),$(SCAN_BANK_RING_CHAINS),$(SCAN_USED_BAD)); \
	if [ $$status -ne 0 ]; then echo "FAIL the spliced spare register named by the patch record was refused"; exit 1; fi; \
	echo "The spliced spare register named by the patch record passes as a functional register"
