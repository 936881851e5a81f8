BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_CHECKS_OUT ?= $(BUILD)/ft
include tools/checks_layout.mk

# LIBRARIES
NLDM_DIR = $(PLATFORM_DIR)/lib/NLDM
TIMING_VTS = RVT LVT SLVT

# $(call cell_liberty,TAG): every cell group of the three threshold voltages at one corner
cell_liberty = $(foreach vt,$(TIMING_VTS),\
  $(NLDM_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(NLDM_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LAYOUT_CHECKS_OUT)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SRAM_LIBERTY = $(NLDM_DIR)/fakeram7_64x256.lib $(NLDM_DIR)/fakeram7_256x32.lib
TIMING_LIBERTY_slow = $(call cell_liberty,SS) $(SRAM_LIBERTY)
TIMING_LIBERTY_fast = $(call cell_liberty,FF) $(SRAM_LIBERTY)
CLOCK_GATE_LIBERTY = $(filter $(LAYOUT_CHECKS_OUT)/%,$(TIMING_LIBERTY_slow) $(TIMING_LIBERTY_fast))

# OpenSTA passes no clock edge through a clock gate whose scan enable is held at 1, which leaves every gated
# register untimed in shift mode. Run-time copies of the sequential libraries drop the condition on that arc,
# so that the result does not depend on the timer.
$(LAYOUT_CHECKS_OUT)/liberty/%.lib: $(NLDM_DIR)/%.lib flow/checks.mk
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@
	@grep -q 'cell (ICGx1_ASAP7_75t' $@ || { echo "no clock gate in $@"; rm -f $@; exit 1; }
	@! grep -q 'when : "(ENA)' $@ || { echo "clock gate condition left in $@"; rm -f $@; exit 1; }

# FLAT TIMING
# Both levels' final netlists and extracted parasitics as their sign-off runs leave them. A later run of the
# sign-off command empties its folder, so this follows the full runs directly.
FLAT_TOP_RUN ?= $(BUILD)/signoff/capstan_dru
FLAT_BANK_RUN ?= $(BUILD)/signoff/dru_bank
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_BANK_NETLIST ?= $(FLAT_BANK_RUN)/layout/final.v
FLAT_TOP_SPEF_slow ?= $(FLAT_TOP_RUN)/parasitics/SS.spef
FLAT_TOP_SPEF_fast ?= $(FLAT_TOP_RUN)/parasitics/FF.spef
FLAT_BANK_SPEF_slow ?= $(FLAT_BANK_RUN)/parasitics/SS.spef
FLAT_BANK_SPEF_fast ?= $(FLAT_BANK_RUN)/parasitics/FF.spef
FLAT_SDC_func ?= constraints/capstan_dru_func.sdc
FLAT_SDC_shift ?= constraints/capstan_dru_shift.sdc
FLAT_CORNERS = slow fast
FLAT_MODES = func shift
FLAT_OUT = $(LAYOUT_CHECKS_OUT)/flat

# $(call flat_env,CORNER,MODE)
flat_env = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
  FLAT_BANK_SPEF=$(FLAT_BANK_SPEF_$(1)) FLAT_SDC=$(FLAT_SDC_$(2)) FLAT_LIBERTY="$(TIMING_LIBERTY_$(1))" \
  FLAT_REPORT_DIR=$(FLAT_OUT)

# $(call flat_session,CORNER,MODE): one session with its log, which sets status on a failure
define flat_session
  log=$(FLAT_OUT)/$(2)_$(1).log; code=0; \
  $(call run_flat_timing,$(1),$(2)) > $$log 2>&1 || code=$$?; \
  echo "$(2) $(1):"; \
  grep -h -E '^(setup|hold)_(wns|tns)_ps|^FLAT TIMING' $$log || true; \
  if [ $$code -ne 0 ]; then \
    grep -q '^FLAT TIMING FAIL' $$log || grep -h -m 3 '^Error' $$log || tail -n 5 $$log; \
    echo "see $$log"; status=1; \
  fi;
endef

.PHONY: flat-timing flat-timing-bad check-targets check-targets-bad

flat-timing: $(CLOCK_GATE_LIBERTY)
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_session,$(corner),$(mode)))) \
	exit $$status

# Each case must stop the run with its own message: a bank netlist whose module is not dru_bank, a missing
# parasitics file, a setup uncertainty that leaves no room in the cycle, and constraints that place no port
# budget at the top's mean arrival.
FLAT_BAD_OUT = $(LAYOUT_CHECKS_OUT)/flat_bad

# $(call flat_bad_case,NAME,OVERRIDES,MESSAGE)
define flat_bad_case
  log=$(FLAT_BAD_OUT)/$(1).log; \
  if ($(MAKE) --no-print-directory -f flow/checks.mk flat-timing PLATFORM_DIR=$(PLATFORM_DIR) \
      FLAT_OUT=$(FLAT_BAD_OUT)/$(1) FLAT_CORNERS=slow FLAT_MODES=func $(2)) > $$log 2>&1; then \
    echo "FAIL $(1) passed flat timing"; exit 1; \
  fi; \
  grep -q "$(3)" $$log || { echo "FAIL $(1) did not stop on '$(3)'"; tail -n 5 $$log; exit 1; }; \
  echo "$(1) stops on '$(3)' as expected";
endef

flat-timing-bad: $(CLOCK_GATE_LIBERTY)
	@mkdir -p $(FLAT_BAD_OUT)
	@$(call flat_bad_case,flat_bad_bank_module,FLAT_BANK_NETLIST=tests/cases/flat_bad_bank_module.v,does not link)
	@$(call flat_bad_case,flat_bad_missing_spef,FLAT_BANK_SPEF_slow=$(FLAT_BAD_OUT)/missing.spef,is missing or empty)
	@$(call flat_bad_case,flat_bad_uncertainty,FLAT_SDC_func=tests/cases/flat_bad_uncertainty.sdc,^setup_wns_ps -)
	@$(call flat_bad_case,flat_bad_no_reference,FLAT_SDC_func=tests/cases/flat_bad_no_reference.sdc,placed no port budget)

# SLACK BY CLASS
# Setup endpoints at SS in mode func, counted by class: those that fail, with their total negative slack, and
# those within CLASS_WINDOW_PS of failing. The worst path of each class is written with its cell, wire and clock
# shares. Each level is timed in OpenSTA on its sign-off run's netlist and parasitics (the top on the bank's slow
# view), and both levels flat as the flat timing check times them.
CLASS_OUT ?= $(LAYOUT_CHECKS_OUT)/classes
CLASS_BANK_VIEW ?= $(BUILD)/dru_bank/views/dru_bank_slow.lib
CLASS_WINDOW_PS ?= 30
CLASS_BANK_SDC ?= constraints/dru_bank_func.sdc
CLASS_TOOL ?= taskset -c $(CHECKS_LAYOUT_CPUS) sta -no_init -exit
# Flat timing has no sign-off run to compare with, and runs in the timer of the project's flat timing check.
CLASS_FLAT_TOOL ?= $(CHECKS_LAYOUT_TOOL) -no_init -no_splash -threads $(CHECKS_LAYOUT_THREADS) -exit
# $(call class_env,LEVEL,NETLIST,SPEF,SDC)
class_env = CLASS_LEVEL=$(1) CLASS_NETLIST=$(2) CLASS_SPEF=$(3) CLASS_SDC=$(4) CLASS_LIBERTY="$(TIMING_LIBERTY_slow)" \
  CLASS_REFERENCE_SDC=$(dir $(2))../timing/func/SS/effective.sdc \
  CLASS_BANK_VIEW=$(CLASS_BANK_VIEW) CLASS_BANK_NETLIST=$(FLAT_BANK_NETLIST) CLASS_BANK_SPEF=$(FLAT_BANK_SPEF_slow) \
  CLASS_WINDOW_PS=$(CLASS_WINDOW_PS) CLASS_OUT=$(CLASS_OUT)/$(1)

.PHONY: slack-classes
slack-classes: $(CLOCK_GATE_LIBERTY)
	@mkdir -p $(CLASS_OUT)
	$(call class_env,dru_bank,$(FLAT_BANK_NETLIST),$(FLAT_BANK_SPEF_slow),$(CLASS_BANK_SDC)) \
	  $(CLASS_TOOL) flow/slack_classes.tcl > $(CLASS_OUT)/dru_bank.log 2>&1 || { tail -5 $(CLASS_OUT)/dru_bank.log; exit 1; }
	$(call class_env,capstan_dru,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF_slow),$(FLAT_SDC_func)) \
	  $(CLASS_TOOL) flow/slack_classes.tcl > $(CLASS_OUT)/capstan_dru.log 2>&1 || { tail -5 $(CLASS_OUT)/capstan_dru.log; exit 1; }
	$(call class_env,flat,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF_slow),$(FLAT_SDC_func)) \
	  $(CLASS_FLAT_TOOL) flow/slack_classes.tcl > $(CLASS_OUT)/flat.log 2>&1 || { tail -5 $(CLASS_OUT)/flat.log; exit 1; }
	@for level in dru_bank capstan_dru flat; do echo "$$level:"; cat $(CLASS_OUT)/$$level.classes.rpt; done

# CLOCK RANGES
# The late arrival of each clock's rising edge at every register and SRAM clock pin of both levels, timed flat on
# a sign-off run folder's netlists and parasitics under the top's hand-off constraints, one corner a session. The
# top's registers are also given as the hand-off constraints' mean takes them, late and midway between early and
# late.
CLOCK_RANGES_RUN ?= $(BUILD)/signoff
CLOCK_RANGES_SDC ?= $(BUILD)/views/capstan_dru_func.sdc
CLOCK_RANGES_CORNERS ?= SS TT FF
CLOCK_RANGES_THREADS ?= 4
CLOCK_RANGES_OUT ?= $(LAYOUT_CHECKS_OUT)/clock_ranges
CLOCK_RANGES_TOP_NETLIST ?= $(CLOCK_RANGES_RUN)/capstan_dru/layout/final.v
CLOCK_RANGES_BANK_NETLIST ?= $(CLOCK_RANGES_RUN)/dru_bank/layout/final.v
CLOCK_RANGES_TOP_SPEF_SS ?= $(CLOCK_RANGES_RUN)/capstan_dru/parasitics/SS.spef
CLOCK_RANGES_TOP_SPEF_TT ?= $(CLOCK_RANGES_RUN)/capstan_dru/parasitics/TT.spef
CLOCK_RANGES_TOP_SPEF_FF ?= $(CLOCK_RANGES_RUN)/capstan_dru/parasitics/FF.spef
CLOCK_RANGES_BANK_SPEF_SS ?= $(CLOCK_RANGES_RUN)/dru_bank/parasitics/SS.spef
CLOCK_RANGES_BANK_SPEF_TT ?= $(CLOCK_RANGES_RUN)/dru_bank/parasitics/TT.spef
CLOCK_RANGES_BANK_SPEF_FF ?= $(CLOCK_RANGES_RUN)/dru_bank/parasitics/FF.spef
CLOCK_RANGES_LIBERTY = $(filter $(LAYOUT_CHECKS_OUT)/%,$(foreach corner,$(CLOCK_RANGES_CORNERS),$(call cell_liberty,$(corner))))

# $(call clock_ranges_session,CORNER): one session with its log, which sets status unless it ends
define clock_ranges_session
  log=$(CLOCK_RANGES_OUT)/$(1).log; code=0; \
  RANGES_CORNER=$(1) RANGES_LIBERTY="$(call cell_liberty,$(1)) $(SRAM_LIBERTY)" \
    RANGES_TOP_NETLIST=$(CLOCK_RANGES_TOP_NETLIST) RANGES_BANK_NETLIST=$(CLOCK_RANGES_BANK_NETLIST) \
    RANGES_TOP_SPEF=$(CLOCK_RANGES_TOP_SPEF_$(1)) RANGES_BANK_SPEF=$(CLOCK_RANGES_BANK_SPEF_$(1)) \
    RANGES_SDC=$(CLOCK_RANGES_SDC) \
    sta -no_init -no_splash -threads $(CLOCK_RANGES_THREADS) -exit scripts/clock_ranges.tcl > $$log 2>&1 || code=$$?; \
  if [ $$code -eq 0 ] && grep -q '^CLOCK RANGES DONE $(1)$$' $$log; then \
    sed -n 's/^RANGE //p' $$log; \
  else \
    grep -h -m 3 '^Error' $$log || tail -n 5 $$log; echo "$(1) did not finish, see $$log"; status=1; \
  fi;
endef

.PHONY: clock-ranges clock-ranges-bad

clock-ranges: $(CLOCK_RANGES_LIBERTY)
	@mkdir -p $(CLOCK_RANGES_OUT)
	@printf '%-8s %-6s %6s %9s %9s %9s %9s %11s\n' clock corner pins earliest latest "top regs" "top late" "top midway"
	@status=0; \
	$(foreach corner,$(CLOCK_RANGES_CORNERS),$(call clock_ranges_session,$(corner))) \
	exit $$status

# Each case must stop the session with its own message: a missing parasitics file of the bank, and a bank netlist
# whose module is not dru_bank.
CLOCK_RANGES_BAD_OUT = $(CLOCK_RANGES_OUT)/bad

# $(call clock_ranges_bad_case,NAME,OVERRIDES,MESSAGE)
define clock_ranges_bad_case
  log=$(CLOCK_RANGES_BAD_OUT)/$(1).log; \
  if ($(MAKE) --no-print-directory -f flow/checks.mk clock-ranges PLATFORM_DIR=$(PLATFORM_DIR) \
      CLOCK_RANGES_OUT=$(CLOCK_RANGES_BAD_OUT)/$(1) CLOCK_RANGES_CORNERS=SS $(2)) > $$log 2>&1; then \
    echo "FAIL $(1) passed the clock ranges"; exit 1; \
  fi; \
  grep -q "$(3)" $$log || { echo "FAIL $(1) did not stop on '$(3)'"; tail -n 5 $$log; exit 1; }; \
  echo "$(1) stops on '$(3)' as expected";
endef

clock-ranges-bad: $(CLOCK_RANGES_LIBERTY)
	@mkdir -p $(CLOCK_RANGES_BAD_OUT)
	@$(call clock_ranges_bad_case,ranges_bad_missing_spef,CLOCK_RANGES_BANK_SPEF_SS=$(CLOCK_RANGES_BAD_OUT)/missing.spef,is missing or empty)
	@$(call clock_ranges_bad_case,ranges_bad_bank_module,CLOCK_RANGES_BANK_NETLIST=tests/cases/flat_bad_bank_module.v,does not link)

# TARGETS
# The routed database of each level with its extracted parasitics, and the bank's slow view for the top.
TARGETS_OUT = $(LAYOUT_CHECKS_OUT)/targets
TARGETS_DB_dru_bank ?= $(BUILD)/dru_bank/final/dru_bank.odb
TARGETS_DB_capstan_dru ?= $(BUILD)/capstan_dru/final/capstan_dru.odb
TARGETS_PARASITICS_dru_bank ?= $(BUILD)/dru_bank/final/dru_bank.spef
TARGETS_PARASITICS_capstan_dru ?= $(BUILD)/capstan_dru/final/capstan_dru.spef
TARGETS_BANK_VIEW ?= $(BUILD)/dru_bank/views/dru_bank_slow.lib
# Spares are compared with the spare stage's DEF, or with a spares list
TARGETS_SPARES_REFERENCE_dru_bank ?= $(BUILD)/dru_bank/spares/dru_bank.def
TARGETS_SPARES_REFERENCE_capstan_dru ?= $(BUILD)/capstan_dru/spares/capstan_dru.def
# The spares that a metal-only patch used, from the record beside the final database (flow/eco_route.mk). Without
# one every spare must be unused.
TARGETS_SPARES_USED_dru_bank ?=
TARGETS_SPARES_USED_capstan_dru ?= $(TOP_PATCH_RECORD)
TARGETS_LIBERTY_dru_bank = $(TIMING_LIBERTY_slow)
TARGETS_LIBERTY_capstan_dru = $(TIMING_LIBERTY_slow) $(TARGETS_BANK_VIEW)

# $(call targets_env,LEVEL,EDIT)
targets_env = TARGETS_LEVEL=$(1) TARGETS_DB=$(TARGETS_DB_$(1)) TARGETS_PARASITICS=$(TARGETS_PARASITICS_$(1)) \
  TARGETS_SDC=constraints/$(1)_func.sdc TARGETS_LIBERTY="$(TARGETS_LIBERTY_$(1))" \
  TARGETS_SETTINGS=flow/$(1)/settings.tcl TARGETS_SPARES_REFERENCE=$(TARGETS_SPARES_REFERENCE_$(1)) \
  TARGETS_SPARES_USED=$(TARGETS_SPARES_USED_$(1)) \
  TARGETS_REPORT=$(TARGETS_OUT)/$(1)$(if $(2),_$(basename $(notdir $(2)))).rpt TARGETS_EDIT=$(2) \
  PLATFORM_DIR=$(PLATFORM_DIR)

# $(call targets_level,LEVEL): one level with its log, which sets status on a failure
define targets_level
  log=$(TARGETS_OUT)/$(1).log; code=0; \
  $(call run_check_targets,$(1),) > $$log 2>&1 || code=$$?; \
  grep -h -E '^(PASS|FAIL|TARGETS|band|spares) |registers, latency|without spares' $$log || true; \
  if [ $$code -ne 0 ]; then \
    grep -h -m 3 '^Error' $$log || true; echo "see $$log"; status=1; \
  fi;
endef

check-targets: $(CLOCK_GATE_LIBERTY)
	@mkdir -p $(TARGETS_OUT)
	@status=0; \
	$(call targets_level,dru_bank) \
	$(call targets_level,capstan_dru) \
	exit $$status

# Each case targets_bad_LEVEL_RULE.tcl or targets_bad_LEVEL_RULE_WHAT.tcl (LEVEL bank or top) edits one level's
# database in memory, and the check must then fail that rule, which the unedited level passes. The case that ties
# a used spare again takes it from the top's patch record, and stops without one.
TARGETS_BAD_CASES = $(wildcard tests/cases/targets_bad_*.tcl)
case_level = $(if $(filter targets_bad_bank_%,$(1)),dru_bank,$(if $(filter targets_bad_top_%,$(1)),capstan_dru))
case_rule = $(word 4,$(subst _, ,$(1)))

# $(call targets_bad_case,FILE,NAME,LEVEL,RULE)
define targets_bad_case
  test -n "$(3)" || { echo "FAIL $(1) names no level"; exit 1; }; \
  good=$(TARGETS_OUT)/$(3).log; bad=$(TARGETS_OUT)/$(2).log; \
  if ! grep -q "^PASS $(4):" $$good || grep -q "^FAIL $(4):" $$good; then \
    echo "FAIL $(3) does not pass rule $(4) unedited, see $$good"; exit 1; \
  fi; \
  if ($(call run_check_targets,$(3),$(1))) > $$bad 2>&1; then \
    echo "FAIL $(1) passed the target checks"; exit 1; \
  fi; \
  grep -h "^FAIL $(4):" $$bad || { echo "FAIL $(1) did not fail rule $(4)"; tail -n 5 $$bad; exit 1; }; \
  echo "$(1) fails rule $(4) as expected";
endef

check-targets-bad: $(CLOCK_GATE_LIBERTY)
	@test -n "$(TARGETS_BAD_CASES)" || { echo "no bad target cases in tests/cases"; exit 1; }
	@mkdir -p $(TARGETS_OUT)
	@status=0; \
	$(call targets_level,dru_bank) \
	$(call targets_level,capstan_dru) \
	$(foreach case,$(TARGETS_BAD_CASES),$(call targets_bad_case,$(case),$(basename $(notdir $(case))),$(call \
	  case_level,$(basename $(notdir $(case)))),$(call case_rule,$(basename $(notdir $(case))))))

# PORT BUDGETS
# The bank alone under the budgets SDC of each mode from its hand-off views, against flat timing of both levels
# through the same pins of every bank instance. Each session reports setup and hold, so that the slow corner
# gives setup and the fast one hold, and each corner also shows the other check.
BUDGET_VIEWS ?= $(BUILD)/views
BUDGET_RAW_DIR ?= $(BUILD)/dru_bank/views
BUDGET_BANK_NETLIST ?= $(BUDGET_VIEWS)/dru_bank.v
BUDGET_BANK_SPEF ?= $(BUDGET_VIEWS)/dru_bank.spef
BUDGET_SDC_func ?= $(BUDGET_VIEWS)/dru_bank_budgets_func.sdc
BUDGET_SDC_shift ?= $(BUDGET_VIEWS)/dru_bank_budgets_shift.sdc
BUDGET_OUT ?= $(LAYOUT_CHECKS_OUT)/budgets
BUDGET_MODES = func shift
BUDGET_CORNERS = slow fast
BUDGET_CPUS ?= 0-14
BUDGET_THREADS ?= 2
# Both sides run in the same timer on the same libraries and the same bank connectivity, the slacks are written to
# 0.01 ps and the budgets to 0.001 ps, so a gap above a few hundredths of a picosecond is a real difference in
# timing. 1 ps leaves room for the order of the timer's own arithmetic and is far below the tens of picoseconds
# in which a budget is set. A difference between the hand-off SPEF and sign-off's extraction is counted in the
# gap, not tolerated.
BUDGET_TOLERANCE_PS = 1
# Budgets that the top exceeds are widened to what it takes plus this margin. The bank alone is timed on the
# hand-off SPEF and flat timing on sign-off's extraction, whose port group slacks differed by -1.7 to +3.1 ps on
# the bank alone (budgets record), so 5 ps keeps a widened budget stricter than flat timing.
BUDGET_MARGIN_PS = 5

# $(call budget_session,SIDE,MODE,CORNER,SDC,RESULT): one session of flow/budget_timing.tcl with its log
define budget_session
  BUDGET_SIDE=$(1) BUDGET_MODE=$(2) BUDGET_CORNER=$(3) BUDGET_SDC=$(4) BUDGET_RESULT=$(5) \
  BUDGET_LIBERTY="$(TIMING_LIBERTY_$(3))" \
  BUDGET_BANK_NETLIST=$(if $(filter flat,$(1)),$(FLAT_BANK_NETLIST),$(BUDGET_BANK_NETLIST)) \
  BUDGET_BANK_SPEF=$(if $(filter flat,$(1)),$(FLAT_BANK_SPEF_$(3)),$(BUDGET_BANK_SPEF)) \
  BUDGET_TOP_NETLIST=$(FLAT_TOP_NETLIST) BUDGET_TOP_SPEF=$(FLAT_TOP_SPEF_$(3)) \
  taskset -c $(BUDGET_CPUS) sta -no_init -no_splash -threads $(BUDGET_THREADS) -exit flow/budget_timing.tcl \
    > $(basename $(5)).log 2>&1 \
  && grep -q '^BUDGET TIMING DONE' $(basename $(5)).log \
  || { grep -h -m 3 '^Error' $(basename $(5)).log || tail -n 5 $(basename $(5)).log; \
       echo "$(1) $(2) $(3) did not finish, see $(basename $(5)).log"; rm -f $(5); false; }
endef

BUDGET_SCRIPTS = flow/budget_timing.tcl flow/dru_bank/port_groups.tcl

# Flat timing on sign-off's netlists and extraction, the bank alone under the budgets that its own constraints
# give (raw) and under the hand-off budgets.
# $(call budget_rules,MODE,CORNER)
define budget_rules
$(BUDGET_OUT)/flat_$(1)_$(2).txt: $(call content,$(BUDGET_SCRIPTS) $(FLAT_SDC_$(1)) $(FLAT_TOP_NETLIST) \
  $(FLAT_TOP_SPEF_$(2)) $(FLAT_BANK_NETLIST) $(FLAT_BANK_SPEF_$(2))) | $(CLOCK_GATE_LIBERTY)
	@mkdir -p $$(@D)
	@$$(call budget_session,flat,$(1),$(2),$(FLAT_SDC_$(1)),$$@)
$(BUDGET_OUT)/raw_$(1)_$(2).txt: $(call content,$(BUDGET_SCRIPTS) $(BUDGET_RAW_DIR)/dru_bank_budgets_$(1).sdc \
  $(BUDGET_BANK_NETLIST) $(BUDGET_BANK_SPEF)) | $(CLOCK_GATE_LIBERTY)
	@mkdir -p $$(@D)
	@$$(call budget_session,bank,$(1),$(2),$(BUDGET_RAW_DIR)/dru_bank_budgets_$(1).sdc,$$@)
$(BUDGET_OUT)/bank_$(1)_$(2).txt: $(call content,$(BUDGET_SCRIPTS) $(BUDGET_SDC_$(1)) $(BUDGET_BANK_NETLIST) \
  $(BUDGET_BANK_SPEF)) | $(CLOCK_GATE_LIBERTY)
	@mkdir -p $$(@D)
	@$$(call budget_session,bank,$(1),$(2),$(BUDGET_SDC_$(1)),$$@)
endef

$(foreach mode,$(BUDGET_MODES),$(foreach corner,$(BUDGET_CORNERS),$(eval $(call budget_rules,$(mode),$(corner)))))

# $(call budget_compare,BANK,FLAT,LOG): the table of one mode and corner, which sets status on a fault
define budget_compare
  tclsh flow/compare_budgets.tcl $(BUDGET_TOLERANCE_PS) $(1) $(2) > $(3) 2>&1 || status=1; cat $(3);
endef

.PHONY: check-budgets check-budgets-bad

check-budgets: $(foreach mode,$(BUDGET_MODES),$(foreach corner,$(BUDGET_CORNERS),\
  $(BUDGET_OUT)/bank_$(mode)_$(corner).txt $(BUDGET_OUT)/flat_$(mode)_$(corner).txt))
	@status=0; \
	$(foreach mode,$(BUDGET_MODES),$(foreach corner,$(BUDGET_CORNERS),\
	  $(call budget_compare,$(BUDGET_OUT)/bank_$(mode)_$(corner).txt,$(BUDGET_OUT)/flat_$(mode)_$(corner).txt,\
	    $(BUDGET_OUT)/$(mode)_$(corner).rpt))) \
	exit $$status

# The bad case moves the latest arrival of cand_credit, a group of its own that passes unedited, from 500 to
# 100 ps. The bank alone then sees 400 ps more setup slack than before, and the comparison must fault the
# candidates group on the edited budgets and not on the unedited ones.
BUDGET_BAD_OUT = $(BUDGET_OUT)/bad
BUDGET_BAD_FAULT = ^FAULT candidates input setup:

check-budgets-bad: $(BUDGET_OUT)/flat_func_slow.txt $(BUDGET_OUT)/bank_func_slow.txt $(CLOCK_GATE_LIBERTY)
	@mkdir -p $(BUDGET_BAD_OUT)
	@sed -f tests/cases/budgets_bad_credit_delay.sed $(BUDGET_SDC_func) > $(BUDGET_BAD_OUT)/dru_bank_budgets_func.sdc
	@! cmp -s $(BUDGET_SDC_func) $(BUDGET_BAD_OUT)/dru_bank_budgets_func.sdc \
	  || { echo "FAIL budgets_bad_credit_delay changed nothing"; exit 1; }
	@$(call budget_session,bank,func,slow,$(BUDGET_BAD_OUT)/dru_bank_budgets_func.sdc,$(BUDGET_BAD_OUT)/bank_func_slow.txt)
	@good=$(BUDGET_BAD_OUT)/good_func_slow.rpt; bad=$(BUDGET_BAD_OUT)/func_slow.rpt; \
	tclsh flow/compare_budgets.tcl $(BUDGET_TOLERANCE_PS) $(BUDGET_OUT)/bank_func_slow.txt \
	  $(BUDGET_OUT)/flat_func_slow.txt > $$good 2>&1 || true; \
	grep -q '^BUDGETS \(PASS\|FAIL\) func slow' $$good || { echo "FAIL no verdict in $$good"; exit 1; }; \
	! grep -q "$(BUDGET_BAD_FAULT)" $$good || { echo "FAIL candidates faults unedited, see $$good"; exit 1; }; \
	if tclsh flow/compare_budgets.tcl $(BUDGET_TOLERANCE_PS) $(BUDGET_BAD_OUT)/bank_func_slow.txt \
	    $(BUDGET_OUT)/flat_func_slow.txt > $$bad 2>&1; then \
	  echo "FAIL budgets_bad_credit_delay passed the budget check"; exit 1; \
	fi; \
	grep -h "$(BUDGET_BAD_FAULT)" $$bad \
	  || { echo "FAIL budgets_bad_credit_delay did not fault the candidates group"; tail -n 5 $$bad; exit 1; }; \
	echo "budgets_bad_credit_delay fails the budget check as expected"
