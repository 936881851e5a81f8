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

$(BANK_SYNTH): $(call content,tools/synth.tcl $(BANK_RTL) constraints/dru_bank_func.sdc constraints/dru_bank_common.sdc)
	$(call synthesize,dru_bank)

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
