BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# METAL-ONLY ECO OF THE TOP
# A patch rewires spare cells in the released top and leaves a DEF whose
# changed nets have no wires, the list of those nets and a record of the
# spares it used. The ECO routes only those nets, holds every other wire and
# cell as released, and streams the result to GDS. The released top and the
# bank are the base, which the base step checked against the release record
# and installed, the top's final database in capstan_dru/base.
ECO_RELEASE_DEF = $(BUILD)/capstan_dru/base/capstan_dru.def
ECO_RELEASE_GDS = $(BUILD)/capstan_dru/base/capstan_dru.gds
ECO_BANK_GDS = $(BUILD)/dru_bank/final/dru_bank.gds
ECO_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
  $(BUILD)/dru_bank/views/dru_bank.lef

ECO_DIR = $(BUILD)/capstan_dru
ECO_RELEASE_CHECKED = $(BASE_INSTALL_MARK)

# PATCH
# The folder of a patch's DEF, changed nets and patch record. The synthetic
# patch of the test cases stands in with ECO_PATCH_DIR=$(ECO_DIR)/eco_patch.
ECO_PATCH_DIR ?= $(ECO_DIR)/patch
ECO_PATCH_DEF ?= $(ECO_PATCH_DIR)/capstan_dru.def
ECO_CHANGED_NETS ?= $(ECO_PATCH_DIR)/changed_nets.txt
ECO_USED_SPARES ?= $(ECO_PATCH_DIR)/used_spares.txt

# No stage of this release writes a patch, so one must be given.
$(ECO_DIR)/patch/%:
	@echo "FAIL eco: $@ is missing, and no patch stage writes $(ECO_DIR)/patch."
	@echo "Give ECO_PATCH_DIR, a folder with the patch's DEF, changed nets and used spares"
	@echo "(make eco-patch-synthetic writes one in $(ECO_DIR)/eco_patch)."
	@exit 1

# Layer ranges tried in turn until the changed nets route without a
# violation: M4 only where M2 and M3 do not close.
ECO_ROUTE_LAYERS ?= M2-M3 M2-M4

ECO_ROUTED_DEF = $(ECO_DIR)/patch_route/capstan_dru.def
ECO_CHECKED = $(ECO_DIR)/patch_check/passed.txt
ECO_LAYERS = $(ECO_DIR)/patch_check/layers.txt
ECO_FINAL = $(ECO_DIR)/final
ECO_GDS = $(ECO_FINAL)/capstan_dru.gds
ECO_MASKS = $(ECO_DIR)/patch_check/masks.rpt

ECO_ENV = ECO_PATCH_DEF=$(ECO_PATCH_DEF) ECO_CHANGED_NETS=$(ECO_CHANGED_NETS) ECO_ROUTE_LAYERS="$(ECO_ROUTE_LAYERS)" \
  ECO_ROUTED_DEF=$(ECO_ROUTED_DEF)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# $(call eco_step,NAME,COMMAND): a command of the ECO with its time in the level's stage times
eco_step = start=$$(date +%s); $(2); echo "capstan_dru $(1) $$(( $$(date +%s) - start )) s" >> $(ECO_DIR)/stage_times.txt

# SYNTHETIC PATCH
$(ECO_DIR)/eco_patch/capstan_dru.def: $(call content,tests/cases/eco_patch_synthetic.tcl flow/capstan_dru/settings.tcl \
  $(LAYOUT_COMMON)) $(ECO_RELEASE_CHECKED)
	@mkdir -p $(@D)
	@echo "layout capstan_dru synthetic ECO patch"
	@ECO_BASE_DEF=$(ECO_RELEASE_DEF) ECO_PATCH_DEF=$@ ECO_CHANGED_NETS=$(@D)/changed_nets.txt \
	  ECO_USED_SPARES=$(@D)/used_spares.txt \
	  $(call run_layout_script,capstan_dru,tests/cases/eco_patch_synthetic.tcl) > $(@D)/patch.log 2>&1 \
	  || { tail -20 $(@D)/patch.log; exit 1; }
	@grep "^spare_\|^changed nets" $(@D)/patch.log
$(ECO_DIR)/eco_patch/changed_nets.txt $(ECO_DIR)/eco_patch/used_spares.txt: $(ECO_DIR)/eco_patch/capstan_dru.def ;

# ROUTING
# The router works in a scratch session where every other net is special,
# and the changed nets' new wiring is spliced into the patched DEF.
$(ECO_DIR)/patch_route/scratch.def: $(call content,flow/capstan_dru/patch_route.tcl flow/common/patch.tcl \
  flow/capstan_dru/settings.tcl $(LAYOUT_COMMON) $(ECO_PATCH_DEF) $(ECO_CHANGED_NETS)) $(ECO_RELEASE_CHECKED)
	$(call run_finish,capstan_dru,patch_route,patch_route,$(ECO_ENV))
	@cat $(@D)/router_summary.rpt

$(ECO_ROUTED_DEF): $(call content,$(ECO_DIR)/patch_route/scratch.def scripts/eco_splice.py scripts/def_entries.py)
	@$(call eco_step,splice,python3 scripts/eco_splice.py $(ECO_PATCH_DEF) $(ECO_DIR)/patch_route/scratch.def \
	  $(ECO_CHANGED_NETS) $@)

# CHECKS
# The spliced DEF is checked as a whole by the router's rules and the
# wiring check, the changed nets against the clock rule spacing, and the
# file against the released DEF.
$(ECO_CHECKED): $(call content,flow/capstan_dru/patch_check.tcl flow/common/patch.tcl $(ECO_ROUTED_DEF) \
  $(ECO_CHANGED_NETS))
	$(call run_finish,capstan_dru,patch_check,patch_check,$(ECO_ENV))
	@cat $(@D)/changed_nets.rpt
	@touch $@

$(ECO_LAYERS): $(call content,scripts/eco_def_check.py scripts/def_entries.py $(ECO_ROUTED_DEF)) $(ECO_RELEASE_CHECKED)
	@mkdir -p $(@D)
	@$(call eco_step,def_check,python3 scripts/eco_def_check.py $(ECO_RELEASE_DEF) $(ECO_ROUTED_DEF) $(ECO_CHANGED_NETS) \
	  --tech-lef $(TECH_LEF) --layers-out $@.part | tee $(@D)/def_check.log)
	@mv $@.part $@

# GDS AND MASKS
# The GDS diff may only find layers that the changed nets use, before or
# after the ECO.
# FINAL DATABASE
# The routed DEF, as its checks passed it, is the top's final DEF, and the
# final stage writes the database, the netlists and the extracted timing
# from it. The patch record goes beside it, and the spares and scan checks
# read it there. Only with the base installed: otherwise the final stage
# of the layout from the RTL stands (flow/finish.mk).
ifneq ($(BASE_INSTALLED),)
$(ECO_FINAL)/capstan_dru.def: $(call content,$(ECO_ROUTED_DEF) $(ECO_USED_SPARES)) $(ECO_CHECKED) $(ECO_LAYERS)
	@mkdir -p $(@D)
	cp $(ECO_USED_SPARES) $(@D)/used_spares.txt
	cp $(ECO_ROUTED_DEF) $@

$(ECO_FINAL)/capstan_dru.odb: $(call content,flow/capstan_dru/patch_final.tcl flow/finish.tcl tools/finish.mk \
  flow/capstan_dru/settings.tcl $(LAYOUT_COMMON) $(ECO_FINAL)/capstan_dru.def $(BANK_VIEWS))
	$(call run_finish,capstan_dru,patch_final,final)

$(ECO_GDS): $(call content,$(ECO_FINAL)/capstan_dru.def flow/merge_gds.py $(BANK_GDS))
	$(call merge_gds,capstan_dru,$(BANK_GDS),$(TOP_MACRO_LEFS))

top-final: $(ECO_FINAL)/capstan_dru.odb $(ECO_GDS) $(ECO_MASKS)
endif

# The patch record of the top's final database, while a base is installed
TOP_PATCH_RECORD = $(if $(BASE_INSTALLED),$(wildcard $(ECO_FINAL)/used_spares.txt))

$(ECO_MASKS): $(call content,scripts/gds_mask_diff.py $(ECO_GDS)) $(ECO_LAYERS)
	@$(call eco_step,masks,python3 scripts/gds_mask_diff.py $(ECO_RELEASE_GDS) $(ECO_GDS) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --allowed $(ECO_LAYERS) --report $@.part)
	@mv $@.part $@

# TARGETS
.PHONY: eco-patch-synthetic eco-route eco-masks eco eco-route-bad eco-masks-bad

eco-patch-synthetic: $(ECO_DIR)/eco_patch/capstan_dru.def
eco-route: $(ECO_CHECKED) $(ECO_LAYERS)
eco-masks: $(ECO_MASKS)
eco: eco-route eco-masks

# BAD CASES
# Each DEF case edits a copy of the routed DEF, or of the changed net list,
# in one way that the DEF check must refuse; its name gives the rule. The
# clock spacing case adds a wire to a changed net beside a clock rule wire,
# which the check of the spliced DEF must refuse.
ECO_BAD_DIR = $(ECO_DIR)/eco_bad
ECO_DEF_CASES = $(wildcard tests/cases/eco_def_bad_*.sed) $(wildcard tests/cases/eco_list_bad_*.sed)

eco-route-bad: $(ECO_CHECKED) $(ECO_LAYERS)
	@test -n "$(ECO_DEF_CASES)" || { echo "no bad ECO cases"; exit 1; }
	@mkdir -p $(ECO_BAD_DIR)
	@for case in $(ECO_DEF_CASES); do \
	  name=$$(basename $$case .sed); rule=$${name#eco_*_bad_}; rule=$${rule%%_*}; \
	  def=$(ECO_ROUTED_DEF); nets=$(ECO_CHANGED_NETS); \
	  case $$name in \
	    eco_def_*) def=$(ECO_BAD_DIR)/$$name.def; sed -f $$case $(ECO_ROUTED_DEF) > $$def; \
	      ! cmp -s $$def $(ECO_ROUTED_DEF) || { echo "$$case changes nothing"; exit 1; } ;; \
	    *) nets=$(ECO_BAD_DIR)/$$name.txt; sed -f $$case $(ECO_CHANGED_NETS) > $$nets; \
	      ! cmp -s $$nets $(ECO_CHANGED_NETS) || { echo "$$case changes nothing"; exit 1; } ;; \
	  esac; \
	  log=$(ECO_BAD_DIR)/$$name.log; \
	  if python3 scripts/eco_def_check.py $(ECO_RELEASE_DEF) $$def $$nets --tech-lef $(TECH_LEF) > $$log 2>&1; then \
	    echo "$$case passed the DEF check"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$rule:" $$log || { echo "$$case did not fail rule $$rule"; tail -5 $$log; exit 1; }; \
	  echo "$$case fails as expected: $$(grep -m1 "^FAIL $$rule:" $$log)"; \
	done
	@python3 tests/cases/eco_check_bad_clock_spacing.py $(ECO_ROUTED_DEF) $(ECO_CHANGED_NETS) $(ECO_BAD_DIR)/clock_spacing.def
	@log=$(ECO_BAD_DIR)/clock_spacing.log; \
	if $(ECO_ENV) ECO_ROUTED_DEF=$(ECO_BAD_DIR)/clock_spacing.def ECO_CHECK_FOLDER=eco_bad \
	  WIRING_CHECK="$(FINISH_WIRING_CHECK)" $(call run_layout_script,capstan_dru,flow/capstan_dru/patch_check.tcl) \
	  > $$log 2>&1; then echo "the clock spacing case passed the check"; exit 1; fi; \
	grep -q "^Clock rule spacing: " $$log || { echo "the clock spacing case did not fail on spacing"; tail -5 $$log; exit 1; }; \
	echo "tests/cases/eco_check_bad_clock_spacing.py fails as expected: $$(grep -m1 '^Clock rule spacing: ' $$log)"

# The mask case draws one box on M6 into a copy of the ECO's GDS, which the
# mask report must list and refuse.
eco-masks-bad: $(ECO_MASKS)
	@mkdir -p $(ECO_BAD_DIR)
	@python3 tests/cases/eco_masks_bad_extra_layer.py $(ECO_GDS) $(ECO_BAD_DIR)/extra_layer.gds
	@if python3 scripts/gds_mask_diff.py $(ECO_RELEASE_GDS) $(ECO_BAD_DIR)/extra_layer.gds \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --allowed $(ECO_LAYERS) > $(ECO_BAD_DIR)/extra_layer.log 2>&1; then \
	  echo "the extra layer case passed the mask report"; exit 1; fi
	@grep -q "^FAIL masks: layers outside the changed nets' layers differ: M6$$" $(ECO_BAD_DIR)/extra_layer.log \
	  || { echo "the extra layer case did not fail on M6"; tail -5 $(ECO_BAD_DIR)/extra_layer.log; exit 1; }
	@grep "masks to remake\|^FAIL" $(ECO_BAD_DIR)/extra_layer.log
