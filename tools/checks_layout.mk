# Flat timing and the target checks run in laypnr, which takes OpenROAD's Tcl, on four threads pinned to four
# cores.
CHECKS_LAYOUT_THREADS ?= 4
CHECKS_LAYOUT_CPUS ?= 11-14
CHECKS_LAYOUT_TOOL ?= taskset -c $(CHECKS_LAYOUT_CPUS) laypnr

# $(call run_flat_timing,CORNER,MODE): flow/flat_timing.tcl at one corner in one mode
define run_flat_timing
$(call flat_env,$(1),$(2)) FLAT_THREADS=$(CHECKS_LAYOUT_THREADS) \
  $(CHECKS_LAYOUT_TOOL) -no_init -no_splash -threads $(CHECKS_LAYOUT_THREADS) -exit flow/flat_timing.tcl
endef

# $(call run_check_targets,LEVEL,EDIT): flow/check_targets.tcl on one level, after an optional edit
define run_check_targets
$(call targets_env,$(1),$(2)) TARGETS_THREADS=$(CHECKS_LAYOUT_THREADS) \
  $(CHECKS_LAYOUT_TOOL) -no_init -no_splash -threads $(CHECKS_LAYOUT_THREADS) -exit flow/check_targets.tcl
endef
