# Floorplan and placement stages run in laypnr, which takes OpenROAD's Tcl,
# on six threads pinned to six cores of their own.
LAYOUT_THREADS ?= 6
LAYOUT_CPUS ?= 6-11
LAYOUT_TOOL ?= taskset -c $(LAYOUT_CPUS) laypnr

# $(call run_layout,LEVEL,STAGE): run flow/LEVEL/STAGE.tcl with the stage's log
define run_layout
	@mkdir -p $(BUILD)/$(1)/$(2)
	@echo "layout $(1) $(2)"
	@start=$$(date +%s); status=0; \
	BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	$(LAYOUT_ENV_$(1)) \
	$(LAYOUT_TOOL) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit flow/$(1)/$(2).tcl \
	  > $(BUILD)/$(1)/$(2)/$(1).log 2>&1 || status=$$?; \
	echo "$(1) $(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/stage_times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(BUILD)/$(1)/$(2)/$(1).log; exit $$status; fi
endef

# $(call run_layout_check,LEVEL,STAGE,EDIT): the floorplan check on a saved stage, after an optional edit
define run_layout_check
	BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	$(LAYOUT_ENV_$(1)) CHECK_LEVEL=$(1) CHECK_STAGE=$(2) CHECK_EDIT=$(3) \
	$(LAYOUT_TOOL) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit flow/check_floorplan.tcl
endef

# $(call run_layout_script,LEVEL,SCRIPT): any script with a level's settings
define run_layout_script
	BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	$(LAYOUT_ENV_$(1)) $(LAYOUT_TOOL) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit $(2)
endef

# Late paths of each placed level, with the share of logic, buffers and wire
.PHONY: layout-paths
layout-paths: $(BUILD)/dru_bank/detail/dru_bank.odb $(BUILD)/capstan_dru/detail/capstan_dru.odb
	PATHS_LEVEL=dru_bank $(call run_layout_script,dru_bank,tools/layout_paths.tcl) \
	  > $(BUILD)/dru_bank/detail/failing_paths.log 2>&1
	PATHS_LEVEL=capstan_dru $(call run_layout_script,capstan_dru,tools/layout_paths.tcl) \
	  > $(BUILD)/capstan_dru/detail/failing_paths.log 2>&1

# Routability of a placed stage of the top, judged by the router's own check
# without timing: make routability ROUTABILITY_STAGE=cts
ROUTABILITY_STAGE ?= cts
.PHONY: routability
routability: $(BUILD)/capstan_dru/$(ROUTABILITY_STAGE)/capstan_dru.odb
	ROUTABILITY_STAGE=$(ROUTABILITY_STAGE) $(call run_layout_script,capstan_dru,tools/routability.tcl) \
	  > $(BUILD)/capstan_dru/$(ROUTABILITY_STAGE)/routability.log 2>&1 \
	  || { tail -5 $(BUILD)/capstan_dru/$(ROUTABILITY_STAGE)/routability.log; exit 1; }
	@grep -h "GRT-904\|^Routability" $(BUILD)/capstan_dru/$(ROUTABILITY_STAGE)/routability.log
