BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PIN_CPUS ?= 0-5
PIN = taskset -c $(PIN_CPUS)
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

RTL = $(wildcard rtl/*.sv)
BANK_RTL = rtl/dru_pkg.sv $(wildcard rtl/dru_bank*.sv) rtl/dru_ring_node.sv rtl/dru_sync.sv rtl/dru_clock_gate.sv \
  rtl/dru_sram_64x256.sv
BANK_SYNTH = $(BUILD)/dru_bank/synth/dru_bank.v
TOP_SYNTH = $(BUILD)/capstan_dru/synth/capstan_dru.v
BANK_SLOW_VIEW = $(wildcard $(BUILD)/dru_bank/views/dru_bank_slow.lib)

# SYNTHESIS
# $(call synthesize,LEVEL)
define synthesize
	@mkdir -p $(BUILD)/$(1)/synth
	@echo "synthesis $(1)"
	$(PIN) gatesyn tools/synth.tcl $(1) $(BUILD)/$(1)/synth > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(BUILD)/$(1)/synth/synth.log
endef

# With the release base installed, the bank's netlist is the base's and no rule builds it.
ifeq ($(BASE_INSTALLED),)
$(BANK_SYNTH): $(call content,tools/synth.tcl $(BANK_RTL) constraints/dru_bank_func.sdc constraints/dru_bank_common.sdc)
	$(call synthesize,dru_bank)
endif

$(TOP_SYNTH): $(call content,tools/synth.tcl $(RTL) constraints/capstan_dru_func.sdc constraints/capstan_dru_common.sdc \
  $(BANK_SLOW_VIEW))
	$(call synthesize,capstan_dru)

.PHONY: synth synth-bank synth-top
synth: synth-bank synth-top
synth-bank: $(BANK_SYNTH)
synth-top: $(TOP_SYNTH)

# EQUIVALENCE
# The proof takes the bank's last flow netlist, written from the DEF of the layout's last stage (placed, with
# scan swapped in and stitched). Without the layout scripts it is the synthesized netlist.
BANK_FLOW_STAGE ?= detail
ifneq ($(wildcard flow/dru_bank/$(BANK_FLOW_STAGE).tcl),)
BANK_FLOW_NETLIST ?= $(BUILD)/f1/dru_bank_$(BANK_FLOW_STAGE).v
else
BANK_FLOW_NETLIST ?= $(BANK_SYNTH)
endif

.PRECIOUS: $(BUILD)/f1/dru_bank_%.v
$(BUILD)/f1/dru_bank_%.v: $(call content,$(BUILD)/dru_bank/%/dru_bank.odb tools/eqcheck/write_netlist.tcl)
	@mkdir -p $(@D)
	DEF=$(BUILD)/dru_bank/$*/dru_bank.def NETLIST=$@ $(PIN) laypnr -no_init -no_splash \
	  -exit tools/eqcheck/write_netlist.tcl > $(@:.v=.log) 2>&1 || { tail -20 $(@:.v=.log); exit 1; }

EQ_BANK = $(BUILD)/f1/eqcheck-bank
EQ_LIBERTY = $(foreach flavour,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))
EQ_BUDGET_S ?= 1800

# The reference holds the RTL with the SRAMs as boxes and without scan_out, which the RTL ties low and the
# flow stitches. eqcheck refuses paths through links, so it runs in the physical folder with its inputs below.
.SECONDEXPANSION:
.PHONY: eqcheck-bank
eqcheck-bank: $$(BANK_FLOW_NETLIST) $(BANK_RTL) sim/fakeram7_64x256.v tools/eqcheck/dru_bank.yaml.in tools/eqcheck/drop_ports.tcl
	rm -rf $(EQ_BANK)
	mkdir -p $(EQ_BANK)/in
	$(PIN) gatesyn ref --top dru_bank --lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  --blackbox fakeram7_64x256 --remove-port scan_out \
	  -o $(EQ_BANK)/in/ref.v --findings $(EQ_BANK)/in/findings.txt \
	  rtl/dru_pkg.sv rtl/dru_bank.sv sim/fakeram7_64x256.v -y rtl +libext+.sv > $(EQ_BANK)/ref.log 2>&1 \
	  || { tail -20 $(EQ_BANK)/ref.log; exit 1; }
	@grep -v "^\(wire\|module\|file\|memory\|box\) " $(EQ_BANK)/in/findings.txt || true
	tclsh tools/eqcheck/drop_ports.tcl $< $(EQ_BANK)/in/net.v dru_bank scan_out
	sed -e "s|@LIBERTY@|$(foreach lib,$(EQ_LIBERTY),'$(lib)',)|; s|,\]|]|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
	  tools/eqcheck/dru_bank.yaml.in > $(EQ_BANK)/job.yaml
	cd -P $(EQ_BANK) && $(PIN) eqcheck --config job.yaml > eqcheck.out 2>&1 \
	  || { grep -i "verdict\|difference for\|diagnosis" eqcheck.out | cut -c1-300; exit 1; }
	@grep -h "Verdict" $(EQ_BANK)/eqcheck.out | cut -c1-300

# Tool-neutral name for the rest of the build
.PHONY: prove-bank
prove-bank: eqcheck-bank

# EQUIVALENCE WITH THE RELEASE
# The top's synthesized netlist, and its RTL, are proved against the RTL of release 1.0.1, which is taken from
# git. A case release_bad_MODULE.WHAT.sed edits a copy of rtl/MODULE.sv, which is synthesized and proved in the
# same way, and both proofs must then find a difference.
RELEASE_COMMIT ?= e644505
EQ_RELEASE = $(BUILD)/f1/eqcheck-top-release
RELEASE_BAD_CASES ?= $(wildcard tests/cases/release_bad_*.sed)
EQ_RELEASE_INPUTS = $(RTL) sim/fakeram7_256x32.v sim/fakeram7_64x256.v tools/eqcheck/prove_release.sh \
  tools/eqcheck/capstan_dru_release.yaml.in
PROVE_RELEASE = LIB_DIR=$(LIB_DIR) EQ_BUDGET_S=$(EQ_BUDGET_S) $(PIN) tools/eqcheck/prove_release.sh

.PHONY: eqcheck-top-release eqcheck-top-release-bad
eqcheck-top-release: $(TOP_SYNTH) $(EQ_RELEASE_INPUTS)
	rm -rf $(EQ_RELEASE)
	mkdir -p $(EQ_RELEASE)/release
	git archive $(RELEASE_COMMIT) rtl | tar -x -C $(EQ_RELEASE)/release
	$(PROVE_RELEASE) $(EQ_RELEASE)/release/rtl rtl $(TOP_SYNTH) $(EQ_RELEASE)

# The synthesis script reads the top from rtl/ whatever the copy holds, so a case cannot edit capstan_dru.sv.
eqcheck-top-release-bad: $(TOP_SYNTH) $(EQ_RELEASE_INPUTS)
	@test -n "$(RELEASE_BAD_CASES)" || { echo "FAIL: no release_bad cases in tests/cases"; exit 1; }
	rm -rf $(EQ_RELEASE)-bad
	mkdir -p $(EQ_RELEASE)-bad/release
	git archive $(RELEASE_COMMIT) rtl | tar -x -C $(EQ_RELEASE)-bad/release
	@for case in $(RELEASE_BAD_CASES); do \
	  name=$$(basename $$case .sed); module=$$(echo $${name#release_bad_} | cut -d . -f 1); \
	  copy=$(EQ_RELEASE)-bad/$$name; mkdir -p $$copy/rtl; cp rtl/*.sv $$copy/rtl/; \
	  if [ "$$module" = capstan_dru ]; then echo "FAIL $$case edits the top"; exit 1; fi; \
	  sed -f $$case rtl/$$module.sv > $$copy/rtl/$$module.sv; \
	  if cmp -s rtl/$$module.sv $$copy/rtl/$$module.sv; then echo "FAIL $$case changes nothing"; exit 1; fi; \
	  $(PIN) gatesyn tools/synth.tcl capstan_dru $$copy/synth $$copy/rtl > $$copy/synth.log 2>&1 \
	    || { echo "FAIL $$case does not synthesize (see $$copy/synth.log)"; exit 1; }; \
	  code=0; $(PROVE_RELEASE) $(EQ_RELEASE)-bad/release/rtl $$copy/rtl $$copy/synth/capstan_dru.v $$copy/proof \
	    > $$copy/proof.log 2>&1 || code=$$?; \
	  if [ $$code -ne 1 ]; then cat $$copy/proof.log; echo "FAIL $$case was not refused by both proofs"; exit 1; fi; \
	  echo "$$case is refused as expected:"; grep "exit\|Verdict" $$copy/proof.log | cut -c1-200; \
	done

# Tool-neutral names for the rest of the build
.PHONY: prove-top-release prove-top-release-bad
prove-top-release: eqcheck-top-release
prove-top-release-bad: eqcheck-top-release-bad
