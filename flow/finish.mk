BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
include tools/finish.mk

# LIBRARIES
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

BANK_VIEW_DIR = $(BUILD)/dru_bank/views
BANK_VIEWS = $(BANK_VIEW_DIR)/dru_bank.lef $(foreach corner,slow typical fast,$(BANK_VIEW_DIR)/dru_bank_$(corner).lib)
BANK_GDS = $(BUILD)/dru_bank/final/dru_bank.gds
BANK_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
TOP_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
  $(BANK_VIEW_DIR)/dru_bank.lef

# STAGES AFTER PLACEMENT
# Clock tree, routing and the final database each read the stage before and
# the extra inputs given, the bank's views among them at the top. The final
# DEF is streamed to GDS with the cells' and blocks' own layouts.
# $(call finish_stages,LEVEL,EXTRA_INPUTS)
define finish_stages
$(BUILD)/$(1)/cts/$(1).odb: $(call content,flow/$(1)/cts.tcl flow/finish.tcl $(BUILD)/$(1)/detail/$(1).odb $(2))
	$$(call run_finish,$(1),cts,cts)
$(BUILD)/$(1)/route/$(1).odb: $(call content,flow/$(1)/route.tcl $(BUILD)/$(1)/cts/$(1).odb $(2))
	$$(call run_finish,$(1),route,route)
endef

# $(call final_stage,LEVEL,EXTRA_INPUTS,BLOCK_GDS,MACRO_LEFS)
define final_stage
$(BUILD)/$(1)/final/$(1).odb: $(call content,flow/$(1)/finish.tcl $(BUILD)/$(1)/$(FINAL_INPUT_$(1))/$(1).odb $(2))
	$$(call run_finish,$(1),finish,final)
$(BUILD)/$(1)/final/$(1).def: $(BUILD)/$(1)/final/$(1).odb ;
$(BUILD)/$(1)/final/$(1).gds: $(call content,$(BUILD)/$(1)/final/$(1).def flow/merge_gds.py $(3))
	$$(call merge_gds,$(1),$(3),$(4))
endef

# Each level's routed database passes an ECO stage, which routes again the
# nets of any router marker and repairs timing on extracted wires.
FINAL_INPUT_dru_bank = eco
FINAL_INPUT_capstan_dru = eco

BANK_FINISH_INPUTS = flow/common/scan_order.tcl flow/dru_bank/settings.tcl $(LAYOUT_COMMON)
TOP_FINISH_INPUTS = $(BANK_VIEWS) flow/common/scan_order.tcl flow/capstan_dru/settings.tcl $(LAYOUT_COMMON)

# Both clock tree stages also read the script that orders the scan chains
# again, and every stage the level's settings and the common scripts. With
# the release base installed, the bank and the top's stages up to the ECO
# stage are the base's and no rule builds them.
ifeq ($(BASE_INSTALLED),)
$(BUILD)/capstan_dru/eco/capstan_dru.odb: $(call content,flow/capstan_dru/eco.tcl flow/common/eco_repair.tcl \
  $(BUILD)/capstan_dru/route/capstan_dru.odb $(BANK_VIEWS) flow/capstan_dru/settings.tcl $(LAYOUT_COMMON))
	$(call run_finish,capstan_dru,eco,eco)
$(BUILD)/dru_bank/eco/dru_bank.odb: $(call content,flow/dru_bank/eco.tcl flow/common/eco_repair.tcl \
  $(BUILD)/dru_bank/route/dru_bank.odb flow/dru_bank/settings.tcl $(LAYOUT_COMMON))
	$(call run_finish,dru_bank,eco,eco)

$(eval $(call finish_stages,dru_bank,$(BANK_FINISH_INPUTS)))
$(eval $(call final_stage,dru_bank,$(BANK_FINISH_INPUTS),,$(BANK_MACRO_LEFS)))
$(eval $(call finish_stages,capstan_dru,$(TOP_FINISH_INPUTS)))
endif
# With the base installed, the top's final database is the ECO's (flow/eco_route.mk).
ifeq ($(BASE_INSTALLED),)
$(eval $(call final_stage,capstan_dru,$(TOP_FINISH_INPUTS),$(BANK_GDS),$(TOP_MACRO_LEFS)))
endif

# PARTITION VIEWS
# Each corner's timing view is written in a session that loads that corner
# alone. The slow session also writes the abstract. The view sessions take
# their timer settings from the tool's make include, so it is an input too.
ifeq ($(BASE_INSTALLED),)
$(BANK_VIEW_DIR)/dru_bank_%.lib: $(call content,flow/dru_bank/views.tcl flow/finish.tcl tools/finish.mk flow/dru_bank/settings.tcl \
  $(BUILD)/dru_bank/final/dru_bank.odb)
	$(call run_finish,dru_bank,views,views,VIEW_CORNER=$*,$*)
$(BANK_VIEW_DIR)/dru_bank.lef: $(BANK_VIEW_DIR)/dru_bank_slow.lib ;
endif

# TARGETS
.PHONY: bank-final bank-views top-final

bank-final: $(BUILD)/dru_bank/final/dru_bank.gds
bank-views: $(BANK_VIEWS)
top-final: $(BUILD)/capstan_dru/final/capstan_dru.gds
