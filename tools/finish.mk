# Clock tree, routing, fill and the partition's views run in laypnr on eight
# threads pinned to eight cores of their own. KLayout merges the GDS.
FINISH_THREADS ?= 8
FINISH_CPUS ?= 0-5,13-14
FINISH_TOOL ?= taskset -c $(FINISH_CPUS) laypnr
GDS_TOOL ?= klayout -zz

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# Sign-off holds the registers on port paths within 5 % of the period or
# 30 ps of the mean arrival, so the tree is held to 20 ps, and its slew at
# the registers to 50 ps at the slow corner, which keeps the typical corner
# under 60 ps.
FINISH_TREE_OPTIONS ?= -max_skew 20 -max_slew 50

# laypnr's repair also buffers nets into and over hardened blocks against
# crosstalk, which no sign-off limit asks for. At the top that took 15,000
# buffers at global route, so those cures are turned off in every stage.
FINISH_SETTINGS ?= set_signoff_parts -noise_cures 0

# laypnr times the inputs of a gate that carry one net as switching
# together, which sign-off's timer and the integrator's do not: on the top's
# worst path that added 20.5 ps, most of it in three cells with tied
# inputs. The view sessions time them one by one, so that the views and the
# slack they record agree with those timers. The layout stages keep the
# tool's default.
VIEW_SETTINGS ?= $(FINISH_SETTINGS); set_joint_inputs 0

# laypnr's hold repair also pads ends that already meet its margin, unless
# -hold_missed_only is given. Every hold repair of the flow passes it on.
FINISH_HOLD_OPTIONS ?= -hold_missed_only

# laypnr's check_wiring finds opens and dead ends by metal alone, which the
# router's rule check does not count. Scripts that need it read the command
# from WIRING_CHECK and fail without it.
FINISH_WIRING_CHECK ?= check_wiring -verbose

# $(call run_finish,LEVEL,SCRIPT,FOLDER[,ENVIRONMENT[,LOG]]): run flow/LEVEL/SCRIPT.tcl with its log in
# the stage's build folder
define run_finish
	@mkdir -p $(BUILD)/$(1)/$(3)
	@echo "layout $(1) $(2)$(if $(4), $(4))"
	@start=$$(date +%s); status=0; log=$(BUILD)/$(1)/$(3)/$(or $(5),$(1)).log; \
	BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=$(FINISH_THREADS) \
	CLOCK_TREE_OPTIONS="$(FINISH_TREE_OPTIONS)" TOOL_SETTINGS="$(if $(filter views,$(3)),$(VIEW_SETTINGS),$(FINISH_SETTINGS))" \
	HOLD_REPAIR_OPTIONS="$(FINISH_HOLD_OPTIONS)" WIRING_CHECK="$(FINISH_WIRING_CHECK)" $(LAYOUT_ENV_$(1)) $(4) \
	$(FINISH_TOOL) -no_init -no_splash -threads $(FINISH_THREADS) -exit flow/$(1)/$(2).tcl \
	  > $$log 2>&1 || status=$$?; \
	echo "$(1) $(2)$(if $(4), $(4)) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/stage_times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $$log; exit $$status; fi
endef

# $(call merge_gds_file,DEF,GDS,BLOCK_GDS,MACRO_LEFS,LOG): a DEF streamed with the platform's layer map, cells
# kept as instances and filled from the library GDS, hardened blocks from their own GDS
define merge_gds_file
	@$(GDS_TOOL) -r flow/merge_gds.py \
	  -rd def_file=$(1) \
	  -rd gds_file=$(2) \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd "lef_files=$(CELL_LEFS) $(4)" \
	  -rd "cell_gds_files=$(CELL_GDS)" \
	  -rd "block_gds_files=$(3)" \
	  -rd "allow_empty=fakeram7_*" \
	  > $(5) 2>&1 || { tail -20 $(5); rm -f $(2); exit 1; }
	@tail -1 $(5)
endef

# $(call merge_gds,LEVEL,BLOCK_GDS,MACRO_LEFS): the level's final DEF streamed to its final GDS
define merge_gds
	@echo "gds $(1)"
	$(call merge_gds_file,$(BUILD)/$(1)/final/$(1).def,$(BUILD)/$(1)/final/$(1).gds,$(2),$(3),$(BUILD)/$(1)/final/gds.log)
endef
