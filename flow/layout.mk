BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
include tools/layout.mk

# INPUTS
BANK_NETLIST ?= $(BUILD)/dru_bank/synth/dru_bank.v
BANK_SDC ?= constraints/dru_bank_func.sdc
TOP_NETLIST ?= $(BUILD)/capstan_dru/synth/capstan_dru.v
TOP_SDC ?= constraints/capstan_dru_func.sdc

LAYOUT_ENV_dru_bank = NETLIST=$(BANK_NETLIST) SDC=$(BANK_SDC)
LAYOUT_ENV_capstan_dru = NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) BANK_DIR=$(BUILD)/dru_bank

LAYOUT_COMMON = flow/common/flow.tcl flow/common/scan.tcl

# STAGES
# Each stage reads the database of the one before and writes its own
# database, DEF and netlist, so make restarts from the first stage that
# changed. Every stage reads the level's settings and the common scripts,
# so a change there restarts from the floorplan even where the floorplan
# itself comes out the same. Every stage of the top also lists the bank's
# slow timing view, which each of them reads.
define layout_stages
$(BUILD)/$(1)/floorplan/$(1).odb: $(call content,flow/$(1)/floorplan.tcl flow/$(1)/settings.tcl $(LAYOUT_COMMON) $(2))
	$$(call run_layout,$(1),floorplan)
$(BUILD)/$(1)/scan/$(1).odb: $(call content,flow/$(1)/scan.tcl $(BUILD)/$(1)/floorplan/$(1).odb $(3))
	$$(call run_layout,$(1),scan)
$(BUILD)/$(1)/taps/$(1).odb: $(call content,flow/$(1)/taps.tcl $(BUILD)/$(1)/scan/$(1).odb $(3))
	$$(call run_layout,$(1),taps)
$(BUILD)/$(1)/grid/$(1).odb: $(call content,flow/$(1)/grid.tcl $(BUILD)/$(1)/taps/$(1).odb $(3))
	$$(call run_layout,$(1),grid)
$(BUILD)/$(1)/place/$(1).odb: $(call content,flow/$(1)/place.tcl $(BUILD)/$(1)/grid/$(1).odb $(3))
	$$(call run_layout,$(1),place)
$(BUILD)/$(1)/stitch/$(1).odb: $(call content,flow/$(1)/stitch.tcl $(BUILD)/$(1)/place/$(1).odb $(3))
	$$(call run_layout,$(1),stitch)
$(BUILD)/$(1)/spares/$(1).odb: $(call content,flow/$(1)/spares.tcl flow/common/spares.tcl $(BUILD)/$(1)/stitch/$(1).odb $(3))
	$$(call run_layout,$(1),spares)
$(BUILD)/$(1)/detail/$(1).odb: $(call content,flow/$(1)/detail.tcl $(BUILD)/$(1)/spares/$(1).odb $(3))
	$$(call run_layout,$(1),detail)
endef

# With the release base installed, both levels' stages are the base's and no rule builds them.
ifeq ($(BASE_INSTALLED),)
$(eval $(call layout_stages,dru_bank,$(BANK_NETLIST) $(BANK_SDC) constraints/dru_bank_common.sdc flow/dru_bank/pins_release_1.2.1.txt,\
  flow/dru_bank/settings.tcl $(LAYOUT_COMMON)))
$(eval $(call layout_stages,capstan_dru,$(TOP_NETLIST) $(TOP_SDC) constraints/capstan_dru_common.sdc $(BUILD)/dru_bank/views/dru_bank_slow.lib \
  flow/capstan_dru/pins_release_1.1.txt,\
  flow/capstan_dru/settings.tcl $(LAYOUT_COMMON) $(BUILD)/dru_bank/views/dru_bank_slow.lib))
endif

# The early constraint check takes the bank's placed DEF.
BANK_EARLY_INPUT = $(BUILD)/dru_bank/place/dru_bank.def
$(BUILD)/dru_bank/place/dru_bank.def: $(BUILD)/dru_bank/place/dru_bank.odb ;

$(BUILD)/dru_bank/abstract/dru_bank.lef: $(call content,flow/dru_bank/abstract.tcl $(BUILD)/dru_bank/detail/dru_bank.odb)
	$(call run_layout,dru_bank,abstract)

# TARGETS
.PHONY: bank-place bank-layout top-layout layout check-floorplan check-floorplan-top check-floorplan-bad check-flow-bad \
  layout-checks pictures

bank-place: $(BUILD)/dru_bank/place/dru_bank.odb
bank-layout: $(BUILD)/dru_bank/detail/dru_bank.odb
top-layout: $(BUILD)/capstan_dru/detail/capstan_dru.odb
layout: bank-layout top-layout
layout-checks: check-floorplan check-floorplan-bad check-flow-bad

# FLOORPLAN CHECKS
# The check reads a stitched stage. Each bad case edits the bank in one way
# that the check must refuse, and its name ends in the rule that must fail.
CHECK_STAGE ?= detail
FLOORPLAN_CASES = $(wildcard tests/cases/floorplan_bad_*.tcl)

check-floorplan: $(BUILD)/dru_bank/$(CHECK_STAGE)/dru_bank.odb
	$(call run_layout_check,dru_bank,$(CHECK_STAGE),)

check-floorplan-top: $(BUILD)/capstan_dru/$(CHECK_STAGE)/capstan_dru.odb
	$(call run_layout_check,capstan_dru,$(CHECK_STAGE),)

check-floorplan-bad: $(BUILD)/dru_bank/$(CHECK_STAGE)/dru_bank.odb
	@test -n "$(FLOORPLAN_CASES)" || { echo "no bad floorplan cases"; exit 1; }
	@mkdir -p $(BUILD)/dru_bank/check_bad
	@for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case .tcl); log=$(BUILD)/dru_bank/check_bad/$$name.log; \
	  rule=$${name#floorplan_bad_}; rule=$${rule%%_*}; \
	  if ($(call run_layout_check,dru_bank,$(CHECK_STAGE),$$case)) > $$log 2>&1; then \
	    echo "$$case passed the floorplan check"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$rule:" $$log || { echo "$$case did not fail rule $$rule"; tail -5 $$log; exit 1; }; \
	  echo "$$case fails rule $$rule as expected"; \
	done

# BAND CROSSINGS
# Nets across the middle of the top's band and across each band SRAM's west
# and east edge, against the free horizontal tracks there, at a saved stage
# of the top. Each bad case edits the top so that the check must fail.
CROSSING_STAGE ?= place
CROSSING_CASES = $(wildcard tests/cases/crossing_bad_*.tcl)

.PHONY: check-crossing check-crossing-bad

check-crossing: $(BUILD)/capstan_dru/$(CROSSING_STAGE)/capstan_dru.odb
	@mkdir -p $(BUILD)/capstan_dru/$(CROSSING_STAGE)
	@log=$(BUILD)/capstan_dru/$(CROSSING_STAGE)/crossing.log; status=0; \
	CROSSING_STAGE=$(CROSSING_STAGE) $(call run_layout_script,capstan_dru,flow/check_crossing.tcl) > $$log 2>&1 || status=$$?; \
	grep -E "^(cut |PASS crossing|FAIL crossing)" $$log || tail -5 $$log; exit $$status

check-crossing-bad: $(BUILD)/capstan_dru/$(CROSSING_STAGE)/capstan_dru.odb
	@test -n "$(CROSSING_CASES)" || { echo "no bad crossing cases"; exit 1; }
	@mkdir -p $(BUILD)/capstan_dru/crossing_bad
	@for case in $(CROSSING_CASES); do \
	  log=$(BUILD)/capstan_dru/crossing_bad/$$(basename $$case .tcl).log; \
	  if (CROSSING_STAGE=$(CROSSING_STAGE) CHECK_EDIT=$$case \
	      $(call run_layout_script,capstan_dru,flow/check_crossing.tcl)) > $$log 2>&1; then \
	    echo "$$case passed the crossing check"; exit 1; \
	  fi; \
	  grep -q "^FAIL crossing:" $$log || { echo "$$case did not fail the crossing check"; tail -5 $$log; exit 1; }; \
	  echo "$$case fails as expected: $$(grep -m1 '^FAIL crossing:' $$log)"; \
	done

# PICTURES
PICTURE_DIR ?= doc/pictures
PICTURE_WIDTH ?= 500

define layout_picture
$(PICTURE_DIR)/$(1)_placed.png: $(BUILD)/$(1)/detail/$(1).odb scripts/pictures.tcl
	@mkdir -p $(PICTURE_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(BUILD)/$(1)/detail/$(1).def PICTURE_PNG=$$(abspath $$@) \
	PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_LEFS="$(2)" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/pictures.tcl > $(BUILD)/$(1)/picture.log 2>&1
	@test -s $$@ || { tail -5 $(BUILD)/$(1)/picture.log; exit 1; }
endef

$(eval $(call layout_picture,dru_bank,))
$(eval $(call layout_picture,capstan_dru,$(BUILD)/dru_bank/views/dru_bank.lef))

# Routed pictures show the wires instead of the density map.
define routed_picture
$(PICTURE_DIR)/$(1)_routed.png: $(BUILD)/$(1)/final/$(1).odb scripts/pictures.tcl
	@mkdir -p $(PICTURE_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(BUILD)/$(1)/final/$(1).def PICTURE_PNG=$$(abspath $$@) \
	PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_LEFS="$(2)" PICTURE_HEATMAP=0 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/pictures.tcl > $(BUILD)/$(1)/picture_routed.log 2>&1
	@test -s $$@ || { tail -5 $(BUILD)/$(1)/picture_routed.log; exit 1; }
endef

$(eval $(call routed_picture,dru_bank,))
$(eval $(call routed_picture,capstan_dru,$(BUILD)/dru_bank/views/dru_bank.lef))

# The top's spare groups, highlighted on the routed top without its wires
$(PICTURE_DIR)/capstan_dru_spares.png: $(BUILD)/capstan_dru/final/capstan_dru.odb scripts/pictures.tcl
	@mkdir -p $(PICTURE_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(BUILD)/capstan_dru/final/capstan_dru.def PICTURE_PNG=$(abspath $@) \
	PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_LEFS="$(BUILD)/dru_bank/views/dru_bank.lef" PICTURE_HEATMAP=0 PICTURE_SPARES=1 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/pictures.tcl > $(BUILD)/capstan_dru/picture_spares.log 2>&1
	@test -s $@ || { tail -5 $(BUILD)/capstan_dru/picture_spares.log; exit 1; }

pictures: $(PICTURE_DIR)/dru_bank_placed.png $(PICTURE_DIR)/capstan_dru_placed.png \
  $(PICTURE_DIR)/dru_bank_routed.png $(PICTURE_DIR)/capstan_dru_routed.png $(PICTURE_DIR)/capstan_dru_spares.png

# FLOW GUARDS
# Each case breaks the placed bank in one way that a stage must stop on, and
# the stop must name that fault.
FLOW_CASES = $(wildcard tests/cases/flow_bad_*.tcl)

check-flow-bad: $(BUILD)/dru_bank/place/dru_bank.odb
	@test -n "$(FLOW_CASES)" || { echo "no bad flow cases"; exit 1; }
	@mkdir -p $(BUILD)/dru_bank/flow_bad
	@for case in $(FLOW_CASES); do \
	  name=$$(basename $$case .tcl); log=$(BUILD)/dru_bank/flow_bad/$$name.log; \
	  case $$name in \
	    *constraint*) expected="match nothing" ;; \
	    *endpoint*) expected="check_setup is not clean" ;; \
	    *macro*) expected="illegal macro placement" ;; \
	    *supply*) expected="supply pins are not connected" ;; \
	    *scan_chain*) expected="branches or stops" ;; \
	    *scan_pin*) expected="ordering the chains moved" ;; \
	    *) echo "$$case has no expected fault"; exit 1 ;; \
	  esac; \
	  if ($(call run_layout_script,dru_bank,$$case)) > $$log 2>&1; then \
	    echo "$$case passed the flow's guards"; exit 1; \
	  fi; \
	  grep -q "$$expected" $$log || { echo "$$case did not stop on '$$expected'"; tail -5 $$log; exit 1; }; \
	  echo "$$case stops on '$$expected' as expected"; \
	done

# SHIFT PATH CELLS
# Buffers, inverters and delay cells between scan neighbours at one stage of
# each level, against the level's whole cell count.
SHIFT_STAGE ?= final

# $(call shift_cells,LEVEL)
define shift_cells
	SHIFT_LEVEL=$(1) SHIFT_STAGE=$(SHIFT_STAGE) $(call run_layout_script,$(1),flow/shift_cells.tcl) \
	  > $(BUILD)/$(1)/$(SHIFT_STAGE)/shift_cells.log 2>&1 || { tail -5 $(BUILD)/$(1)/$(SHIFT_STAGE)/shift_cells.log; exit 1; }
	@echo "$(1) $(SHIFT_STAGE):"; cat $(BUILD)/$(1)/$(SHIFT_STAGE)/shift_cells.rpt
endef

.PHONY: shift-cells
shift-cells: $(BUILD)/dru_bank/$(SHIFT_STAGE)/dru_bank.odb $(BUILD)/capstan_dru/$(SHIFT_STAGE)/capstan_dru.odb
	$(call shift_cells,dru_bank)
	$(call shift_cells,capstan_dru)
