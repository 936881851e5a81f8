BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# HAND-OFF VIEWS
# Every view of both levels is written from the final databases and
# gathered in one folder, with a manifest of sizes and checksums. The pin
# order and spares list files are also copied to doc/, where they are kept
# under version control.
VIEWS_DIR = $(BUILD)/views
VIEW_LEVELS = capstan_dru dru_bank
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
TOP_VIEW_DIR = $(BUILD)/capstan_dru/views

# Top timing views, one corner a session, and the abstract from the slow one
$(TOP_VIEW_DIR)/capstan_dru_%.lib: $(call content,flow/capstan_dru/views.tcl flow/finish.tcl tools/finish.mk \
  $(BUILD)/capstan_dru/final/capstan_dru.odb $(BANK_VIEW_DIR)/dru_bank_%.lib)
	$(call run_finish,capstan_dru,views,views,VIEW_CORNER=$*,$*)
$(TOP_VIEW_DIR)/capstan_dru.lef: $(TOP_VIEW_DIR)/capstan_dru_slow.lib ;

# Constraints of each mode with the budgets resolved. The functional session
# also writes the netlist, and the bank's sessions its budgets.
# $(call handoff_rule,LEVEL,MODE,EXTRA_INPUTS)
define handoff_rule
$(BUILD)/$(1)/views/$(1)_$(2).sdc: $(call content,flow/$(1)/handoff.tcl flow/handoff.tcl flow/finish.tcl tools/finish.mk \
  constraints/$(1)_common.sdc constraints/$(1)_$(2).sdc $(BUILD)/$(1)/final/$(1).odb $(3))
	$$(call run_finish,$(1),handoff,views,VIEW_MODE=$(2) SDC=constraints/$(1)_$(2).sdc,handoff_$(2))
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call handoff_rule,dru_bank,$(mode),)))
$(foreach mode,$(VIEW_MODES),$(eval $(call handoff_rule,capstan_dru,$(mode),$(BANK_VIEWS))))
$(foreach level,$(VIEW_LEVELS),$(eval $(BUILD)/$(level)/views/$(level).v: $(BUILD)/$(level)/views/$(level)_func.sdc ;))
$(foreach mode,$(VIEW_MODES),$(eval $(BANK_VIEW_DIR)/dru_bank_budgets_$(mode).sdc: $(BANK_VIEW_DIR)/dru_bank_$(mode).sdc ;))

# Pin order along each edge, from the final DEF
define pin_order_rule
$(VIEWS_DIR)/$(1)_pins.txt: $(call content,$(BUILD)/$(1)/final/$(1).def scripts/pin_order.py)
	@mkdir -p $$(@D)
	python3 scripts/pin_order.py $(BUILD)/$(1)/final/$(1).def $$@ "the final DEF of $(1)"
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call pin_order_rule,$(level))))

# Every spare cell with its place, for registers its clock leaf net, and after a metal-only patch its use from the
# patch record. The bank has no patch.
SPARES_RECORD_dru_bank ?=
SPARES_RECORD_capstan_dru ?= $(TOP_PATCH_RECORD)

define spares_list_rule
$(VIEWS_DIR)/$(1)_spares.txt: $(call content,$(BUILD)/$(1)/final/$(1).def flow/$(1)/settings.tcl scripts/spares_list.py \
  $(SPARES_RECORD_$(1)))
	@mkdir -p $$(@D)
	python3 scripts/spares_list.py $(BUILD)/$(1)/final/$(1).def flow/$(1)/settings.tcl $$@ "the final DEF of $(1)" \
	  $(SPARES_RECORD_$(1))
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call spares_list_rule,$(level))))

# COPIES
# $(call view_copy,SOURCE,NAME)
define view_copy
$(VIEWS_DIR)/$(2): $(1)
	@mkdir -p $$(@D)
	cp -f $$< $$@
VIEW_FILES += $(VIEWS_DIR)/$(2)
endef

VIEW_FILES =
$(foreach level,$(VIEW_LEVELS),\
  $(eval $(call view_copy,$(BUILD)/$(level)/final/$(level).gds,$(level).gds)) \
  $(eval $(call view_copy,$(BUILD)/$(level)/views/$(level).lef,$(level).lef)) \
  $(eval $(call view_copy,$(BUILD)/$(level)/views/$(level).v,$(level).v)) \
  $(eval $(call view_copy,$(BUILD)/$(level)/final/$(level).spef,$(level).spef)) \
  $(foreach corner,$(VIEW_CORNERS),$(eval $(call view_copy,$(BUILD)/$(level)/views/$(level)_$(corner).lib,$(level)_$(corner).lib))) \
  $(foreach mode,$(VIEW_MODES),$(eval $(call view_copy,$(BUILD)/$(level)/views/$(level)_$(mode).sdc,$(level)_$(mode).sdc))) \
  $(eval VIEW_FILES += $(VIEWS_DIR)/$(level)_pins.txt $(VIEWS_DIR)/$(level)_spares.txt))
# The bank's budgets as its own constraints give them, widened where flat timing of the signed-off layouts shows
# the top taking more, so the views follow make signoff.
define widened_budgets_rule
$(VIEWS_DIR)/dru_bank_budgets_$(1).sdc: $(BANK_VIEW_DIR)/dru_bank_budgets_$(1).sdc flow/widen_budgets.tcl \
  flow/dru_bank/port_groups.tcl $(foreach corner,$(BUDGET_CORNERS),$(BUDGET_OUT)/raw_$(1)_$(corner).txt \
  $(BUDGET_OUT)/flat_$(1)_$(corner).txt)
	@mkdir -p $$(@D)
	tclsh flow/widen_budgets.tcl $(BUDGET_MARGIN_PS) $$< $$@ $(foreach corner,$(BUDGET_CORNERS),\
	  $(BUDGET_OUT)/raw_$(1)_$(corner).txt $(BUDGET_OUT)/flat_$(1)_$(corner).txt)
VIEW_FILES += $(VIEWS_DIR)/dru_bank_budgets_$(1).sdc
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call widened_budgets_rule,$(mode))))

$(VIEWS_DIR)/MANIFEST.txt: $(VIEW_FILES)
	@for path in $(sort $(VIEW_FILES)); do \
	  printf '%-28s %11d  %s\n' $$(basename $$path) $$(stat -c %s $$path) $$(sha256sum $$path | cut -d ' ' -f 1); \
	done > $@
	@cat $@

.PHONY: views check-views check-views-bad

views: $(VIEWS_DIR)/MANIFEST.txt
	@for level in $(VIEW_LEVELS); do \
	  for list in pins spares; do \
	    cmp -s $(VIEWS_DIR)/$${level}_$$list.txt doc/$${list}_$$level.txt \
	      || { cp $(VIEWS_DIR)/$${level}_$$list.txt doc/$${list}_$$level.txt; echo "doc/$${list}_$$level.txt rewritten"; }; \
	  done; \
	done

# INTEGRATOR LOAD
# The top's abstract, each timing view and its netlist are loaded as a chip
# would load them, each level's netlist is timed by its hand-off constraints
# of each mode alone, and each GDS is opened and compared with its abstract
# and netlist. The bank's budgets are checked against flat timing too.
VIEWS_LOAD_DIR = $(BUILD)/views_load
VIEWS_THREADS ?= 4
VIEW_TAG_slow = SS
VIEW_TAG_typical = TT
VIEW_TAG_fast = FF

# $(call view_cell_liberty,TAG): the kit's cell libraries at one corner, each cell group once
view_cell_liberty = $(foreach vt,RVT LVT SLVT,$(foreach file,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(file)))
VIEW_SRAM_LIBERTY = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
# OpenSTA passes no clock edge through a clock gate whose scan enable is
# held at 1, so the netlists are timed with the flat timing's copies of the
# sequential libraries, which drop that condition. Otherwise every gated
# register goes untimed in shift mode.
VIEW_LIBERTY_capstan_dru = $(call cell_liberty,SS) $(VIEW_SRAM_LIBERTY) $(VIEWS_DIR)/dru_bank_slow.lib
VIEW_LIBERTY_dru_bank = $(call cell_liberty,SS) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
VIEW_BLOCKS_capstan_dru = dru_bank fakeram7_64x256 fakeram7_256x32
VIEW_BLOCKS_dru_bank = fakeram7_64x256

# $(call load_abstract,LEF,LIBERTY,CORNER)
load_abstract = PLATFORM_DIR=$(PLATFORM_DIR) LOAD_DESIGN=capstan_dru LOAD_LEF=$(1) LOAD_LIBERTY=$(2) \
  LOAD_NETLIST=$(VIEWS_DIR)/capstan_dru.v LOAD_CELL_LIBERTY="$(call view_cell_liberty,$(VIEW_TAG_$(3)))" \
  LOAD_DIR=$(VIEWS_LOAD_DIR) \
  openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/load_abstract.tcl

# $(call load_netlist,LEVEL,MODE,SDC)
load_netlist = LOAD_DESIGN=$(1) LOAD_NETLIST=$(VIEWS_DIR)/$(1).v LOAD_SPEF=$(VIEWS_DIR)/$(1).spef LOAD_SDC=$(3) \
  LOAD_CLOCK_REPORT=$(BUILD)/$(1)/views/$(1)_$(2).clocks.rpt LOAD_LIBERTY="$(VIEW_LIBERTY_$(1))" \
  sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/load_netlist.tcl

# $(call load_gds,LEVEL,LEF)
load_gds = $(PYTHON_EXE) scripts/load_gds.py $(VIEWS_DIR)/$(1).gds $(2) $(VIEWS_DIR)/$(1).v $(VIEW_BLOCKS_$(1))

# $(call load_step,NAME,COMMAND): one step with its log, which sets status on a failure
define load_step
  log=$(VIEWS_LOAD_DIR)/$(1).log; code=0; \
  ($(2)) > $$log 2>&1 || code=$$?; \
  grep -h -E '^(FAIL|PASS) |^LOAD |^LEF macro|^supply pin|^path |^Liberty cell|^netlist |instances|^extent | cells, |^CORRELATION |^largest ' $$log || true; \
  if [ $$code -ne 0 ]; then grep -h -m 3 '^Error' $$log || tail -n 3 $$log; echo "see $$log"; status=1; fi;
endef

# CORRELATION
# The ten worst setup ends at SS and hold ends at FF of each level and mode,
# timed by the router on the final database as the layout stages time them,
# again with the view sessions' settings, and by OpenSTA on the views.
# At an end whose worst setup path starts or ends at a budgeted port, each
# session also reads the slack like for like: counted from the late arrival
# at the hand-off constraints' reference pin, with no reconvergence credit
# (scripts/correlation_ends.tcl). Port ends are held to the tolerance on
# that reading.
CORRELATION_DIR = $(VIEWS_LOAD_DIR)/correlation
CORRELATION_SIGNOFF_DIR ?= $(BUILD)/signoff
CORRELATION_SIDE_slow = max
CORRELATION_SIDE_fast = min
VIEW_LIBERTY_capstan_dru_slow = $(VIEW_LIBERTY_capstan_dru)
VIEW_LIBERTY_capstan_dru_fast = $(call cell_liberty,FF) $(VIEW_SRAM_LIBERTY) $(VIEWS_DIR)/dru_bank_fast.lib
VIEW_LIBERTY_dru_bank_slow = $(VIEW_LIBERTY_dru_bank)
VIEW_LIBERTY_dru_bank_fast = $(call cell_liberty,FF) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
CORRELATION_INPUTS_capstan_dru = $(BANK_VIEWS)
CORRELATION_INPUTS_dru_bank =

# $(call correlation_sta,LEVEL,CORNER,SDC,ENDS,OUT): OpenSTA on the views
correlation_sta = LOAD_DESIGN=$(1) LOAD_NETLIST=$(VIEWS_DIR)/$(1).v LOAD_SPEF=$(VIEWS_DIR)/$(1).spef LOAD_SDC=$(3) \
  LOAD_LIBERTY="$(VIEW_LIBERTY_$(1)_$(2))" CORRELATION_SIDE=$(CORRELATION_SIDE_$(2)) CORRELATION_ENDS=$(4) \
  CORRELATION_OUT=$(5) sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/correlation_sta.tcl \
  > $(5:.txt=.log) 2>&1 || { tail -n 5 $(5:.txt=.log); rm -f $(5); exit 1; }

# $(call correlation_rules,LEVEL,MODE,CORNER)
define correlation_rules
$(CORRELATION_DIR)/$(1)_$(2)_$(3).router.txt: $(call content,flow/correlation.tcl flow/$(1)/correlation.tcl \
  scripts/correlation_ends.tcl tools/finish.mk constraints/$(1)_$(2).sdc $(BUILD)/$(1)/final/$(1).odb \
  $(VIEWS_DIR)/$(1)_$(2).sdc $(CORRELATION_INPUTS_$(1)))
	$$(call run_finish,$(1),correlation,correlation,CORRELATION_CORNER=$(3) SDC=constraints/$(1)_$(2).sdc \
	  CORRELATION_REFERENCE_SDC=$(VIEWS_DIR)/$(1)_$(2).sdc CORRELATION_OUT=$$@,$(2)_$(3))
$(CORRELATION_DIR)/$(1)_$(2)_$(3).views.txt: $(CORRELATION_DIR)/$(1)_$(2)_$(3).router.txt
	$$(call run_finish,$(1),correlation,views,CORRELATION_CORNER=$(3) SDC=constraints/$(1)_$(2).sdc \
	  CORRELATION_REFERENCE_SDC=$(VIEWS_DIR)/$(1)_$(2).sdc CORRELATION_OUT=$$@ CORRELATION_ENDS=$$<,correlation_$(2)_$(3))
$(CORRELATION_DIR)/$(1)_$(2)_$(3).sta.txt: $(CORRELATION_DIR)/$(1)_$(2)_$(3).router.txt $(VIEWS_DIR)/MANIFEST.txt \
  scripts/correlation_sta.tcl scripts/correlation_ends.tcl $(CLOCK_GATE_LIBERTY)
	$$(call correlation_sta,$(1),$(3),$(VIEWS_DIR)/$(1)_$(2).sdc,$$<,$$@)
CORRELATION_FILES += $(foreach timer,router views sta,$(CORRELATION_DIR)/$(1)_$(2)_$(3).$(timer).txt)
endef

CORRELATION_FILES =
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,\
  $(eval $(call correlation_rules,$(level),$(mode),$(corner))))))

.PHONY: views-correlation
views-correlation: $(CORRELATION_FILES)
	python3 scripts/correlation_table.py $(CORRELATION_DIR) $(CORRELATION_SIGNOFF_DIR) \
	  $(CORRELATION_DIR)/correlation.txt $(CORRELATION_DIR)/correlation.rst

check-views: $(VIEWS_DIR)/MANIFEST.txt $(CLOCK_GATE_LIBERTY) $(CORRELATION_FILES) check-budgets check-access check-dropin
	@mkdir -p $(VIEWS_LOAD_DIR)
	@status=0; \
	$(foreach corner,$(VIEW_CORNERS),$(call load_step,abstract_$(corner),$(call \
	  load_abstract,$(VIEWS_DIR)/capstan_dru.lef,$(VIEWS_DIR)/capstan_dru_$(corner).lib,$(corner)))) \
	$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(call load_step,netlist_$(level)_$(mode),$(call \
	  load_netlist,$(level),$(mode),$(VIEWS_DIR)/$(level)_$(mode).sdc)))) \
	$(foreach level,$(VIEW_LEVELS),$(call load_step,gds_$(level),$(call load_gds,$(level),$(VIEWS_DIR)/$(level).lef))) \
	$(call load_step,correlation,python3 scripts/correlation_table.py $(CORRELATION_DIR) $(CORRELATION_SIGNOFF_DIR) \
	  $(CORRELATION_DIR)/correlation.txt $(CORRELATION_DIR)/correlation.rst) \
	exit $$status

# Each case spoils one view, gives the bank a setup uncertainty that moves its
# slack between registers off the writer's, gives the pin order a pin off every edge,
# leaves a spare group without one role, or gives the spares list a patch record
# that names a spare the DEF does not hold, and the step must stop with its own
# message.
VIEWS_BAD_DIR = $(VIEWS_LOAD_DIR)/bad

# $(call views_bad_case,NAME,COMMAND,MESSAGE)
define views_bad_case
  log=$(VIEWS_BAD_DIR)/$(1).log; \
  if ($(2)) > $$log 2>&1; then echo "FAIL $(1) passed"; exit 1; fi; \
  grep -q "$(3)" $$log || { echo "FAIL $(1) did not stop on '$(3)'"; tail -n 5 $$log; exit 1; }; \
  echo "$(1) stops on '$(3)' as expected";
endef

check-views-bad: $(VIEWS_DIR)/MANIFEST.txt $(CLOCK_GATE_LIBERTY) $(CORRELATION_FILES) check-budgets-bad check-access-bad \
  check-dropin-bad
	@mkdir -p $(VIEWS_BAD_DIR)
	@sed -f tests/cases/views_bad_liberty_pin.sed $(VIEWS_DIR)/capstan_dru_slow.lib > $(VIEWS_BAD_DIR)/capstan_dru_slow.lib
	@sed -f tests/cases/views_bad_lef_size.sed $(VIEWS_DIR)/capstan_dru.lef > $(VIEWS_BAD_DIR)/capstan_dru.lef
	@sed -f tests/cases/views_bad_sdc_arrival.sed $(VIEWS_DIR)/capstan_dru_func.sdc > $(VIEWS_BAD_DIR)/capstan_dru_func.sdc
	@$(call views_bad_case,views_bad_liberty_pin,$(call load_abstract,$(VIEWS_DIR)/capstan_dru.lef,$(VIEWS_BAD_DIR)/capstan_dru_slow.lib,slow),not a pin of the Liberty view)
	@$(call views_bad_case,views_bad_lef_size,$(call load_gds,capstan_dru,$(VIEWS_BAD_DIR)/capstan_dru.lef),the LEF size is)
	@$(call views_bad_case,views_bad_sdc_arrival,$(call load_netlist,capstan_dru,func,$(VIEWS_BAD_DIR)/capstan_dru_func.sdc),calls at_mean_arrival)
	@sed -f tests/cases/correlation_bad_uncertainty.sed $(VIEWS_DIR)/dru_bank_func.sdc > $(VIEWS_BAD_DIR)/dru_bank_func.sdc
	@rm -rf $(VIEWS_BAD_DIR)/correlation && cp -r $(CORRELATION_DIR) $(VIEWS_BAD_DIR)/correlation
	@$(call correlation_sta,dru_bank,slow,$(VIEWS_BAD_DIR)/dru_bank_func.sdc,$(CORRELATION_DIR)/dru_bank_func_slow.router.txt,$(VIEWS_BAD_DIR)/correlation/dru_bank_func_slow.sta.txt)
	@$(call views_bad_case,views_bad_register_slack,$(call load_netlist,dru_bank,func,$(VIEWS_BAD_DIR)/dru_bank_func.sdc),FAIL register_setup)
	@$(call views_bad_case,correlation_bad_uncertainty,python3 scripts/correlation_table.py $(VIEWS_BAD_DIR)/correlation \
	  $(CORRELATION_SIGNOFF_DIR) $(VIEWS_BAD_DIR)/correlation.txt $(VIEWS_BAD_DIR)/correlation.rst,in the router with inputs one by one)
	@$(call views_bad_case,pin_order_bad_inner_pin,python3 scripts/pin_order.py tests/cases/pin_order_bad_inner_pin.def \
	  $(VIEWS_BAD_DIR)/pins.txt case,does not lie on exactly one edge)
	@$(call views_bad_case,spares_list_bad_missing_role,python3 scripts/spares_list.py \
	  tests/cases/spares_list_bad_missing_role.def flow/dru_bank/settings.tcl $(VIEWS_BAD_DIR)/spares.txt case,lacks role xor0)
	@$(call views_bad_case,spares_list_bad_unknown_spare,python3 scripts/spares_list.py \
	  tests/cases/spares_list_bad_unknown_spare.def flow/dru_bank/settings.tcl $(VIEWS_BAD_DIR)/spares.txt case \
	  tests/cases/spares_list_bad_unknown_spare.txt,spare_0_1_or0 of the patch record is not a spare of the DEF)

# DROP-IN FOR RELEASE 1.2.1
# The block must take release 1.2.1's place on the chip with no change there, so both levels keep the released
# outline and pins. Each level's abstract is written as a listing of its outline and of every pin with the shapes of
# its ports, which must equal release 1.2.1's listing in eco/. Obstructions are left out, since they follow the
# routing inside. Each pin order file must equal the release commit's byte for byte. The copy in doc/ is not
# compared, because make views rewrites it. DROPIN_VIEWS can name the views folder of another build, which is then
# only read.
DROPIN_RELEASE = 1.2.1
DROPIN_COMMIT = 12ae28eb6a5b1c779f81ed7d33ab28118721b901
DROPIN_VIEWS ?= $(VIEWS_DIR)
DROPIN_DIR = $(BUILD)/dropin
dropin_reference = eco/release-$(DROPIN_RELEASE)-$(1)-abstract.txt

# $(call dropin_abstract,LEVEL,LEF,LISTING)
dropin_abstract = python3 scripts/lef_listing.py write $(2) $(3) "$(2)" \
  && python3 scripts/lef_listing.py compare $(call dropin_reference,$(1)) $(3)

# $(call dropin_pins,LEVEL,PINS)
dropin_pins = released=$(DROPIN_DIR)/$(1)_pins_released.txt; \
  git show $(DROPIN_COMMIT):doc/pins_$(1).txt > $$released \
  || { echo "FAIL dropin $(1): this clone lacks commit $(DROPIN_COMMIT) (a shallow clone does)"; exit 1; }; \
  if cmp -s $$released $(2); then echo "PASS dropin $(1): $(2) is release $(DROPIN_RELEASE)'s pin order"; \
  else echo "FAIL dropin $(1): $(2) differs from release $(DROPIN_RELEASE)'s doc/pins_$(1).txt, first lines:"; \
  diff $$released $(2) | grep '^[<>]' | head -n 6 || true; exit 1; fi

.PHONY: check-dropin check-dropin-bad dropin-references

check-dropin: $(foreach level,$(VIEW_LEVELS),$(DROPIN_VIEWS)/$(level).lef $(DROPIN_VIEWS)/$(level)_pins.txt \
  $(call dropin_reference,$(level))) scripts/lef_listing.py
	@mkdir -p $(DROPIN_DIR)
	@status=0; \
	for level in $(VIEW_LEVELS); do \
	  ($(call dropin_abstract,$${level},$(DROPIN_VIEWS)/$${level}.lef,$(DROPIN_DIR)/$${level}.txt)) || status=1; \
	  ($(call dropin_pins,$${level},$(DROPIN_VIEWS)/$${level}_pins.txt)) || status=1; \
	done; \
	exit $$status

# Both cases move the north pin disp_credit[4] of the top by 96 nm along its edge, in the abstract and in the pin
# order file, and the check must name it.
DROPIN_BAD_DIR = $(DROPIN_DIR)/bad
DROPIN_BAD_TOP = $(DROPIN_BAD_DIR)/capstan_dru

# $(call dropin_spoil,CASE,FILE,COPY)
dropin_spoil = sed -f tests/cases/$(1).sed $(2) > $(3); \
  ! cmp -s $(2) $(3) || { echo "FAIL $(1) left $(notdir $(2)) as it was"; exit 1; }

check-dropin-bad: $(DROPIN_VIEWS)/capstan_dru.lef $(DROPIN_VIEWS)/capstan_dru_pins.txt scripts/lef_listing.py
	@mkdir -p $(DROPIN_BAD_DIR) $(VIEWS_BAD_DIR)
	@$(call dropin_spoil,dropin_bad_pin_moved,$(DROPIN_VIEWS)/capstan_dru.lef,$(DROPIN_BAD_TOP).lef)
	@$(call dropin_spoil,dropin_bad_pin_order,$(DROPIN_VIEWS)/capstan_dru_pins.txt,$(DROPIN_BAD_TOP)_pins.txt)
	@$(call views_bad_case,dropin_bad_pin_moved,$(call \
	  dropin_abstract,capstan_dru,$(DROPIN_BAD_TOP).lef,$(DROPIN_BAD_TOP).txt),1 pin changed: disp_credit\[4\])
	@$(call views_bad_case,dropin_bad_pin_order,$(call \
	  dropin_pins,capstan_dru,$(DROPIN_BAD_TOP)_pins.txt),> north 13 disp_credit\[4\] input M7 7.728)

# References from release 1.2.1's own views folder, given as DROPIN_RELEASE_VIEWS
dropin-references:
	@test -n "$(DROPIN_RELEASE_VIEWS)" \
	  || { echo "FAIL dropin-references: give DROPIN_RELEASE_VIEWS, release $(DROPIN_RELEASE)'s views folder"; exit 1; }
	@commit=$(DROPIN_COMMIT); \
	for level in $(VIEW_LEVELS); do \
	  python3 scripts/lef_listing.py write $(DROPIN_RELEASE_VIEWS)/$${level}.lef $(call dropin_reference,$${level}) \
	    "$${level}.lef of release $(DROPIN_RELEASE), views of commit $${commit:0:7} (make dropin-references)" || exit 1; \
	done

# ACCESS FROM A PARENT
# The top's abstract is placed in a parent outline and a sample of its pins
# and both supply pins are routed from the parent's edges. The router's own
# DRC must be clean and every sampled pin reached.
ACCESS_LEF ?= $(VIEWS_DIR)/capstan_dru.lef
ACCESS_DIR = $(BUILD)/access
ACCESS_PER_GROUP ?= 8
ACCESS_OVERHEAD ?= 8
ACCESS_THREADS ?= 2
ACCESS_CPUS ?= 0-1

# $(call access_run,LEF,FOLDER)
access_run = mkdir -p $(2) && PLATFORM_DIR=$(PLATFORM_DIR) ACCESS_LEF=$(1) ACCESS_DIR=$(2) \
  ACCESS_PER_GROUP=$(ACCESS_PER_GROUP) ACCESS_OVERHEAD=$(ACCESS_OVERHEAD) ACCESS_THREADS=$(ACCESS_THREADS) \
  taskset -c $(ACCESS_CPUS) openroad -no_init -no_splash -threads $(ACCESS_THREADS) -exit scripts/access_route.tcl \
  && taskset -c $(ACCESS_CPUS) openroad -python -no_init -no_splash scripts/access_connect.py \
  $(2)/access_parent.odb $(2)/access_nets.txt

.PHONY: check-access check-access-bad access-picture

check-access: $(ACCESS_LEF)
	@mkdir -p $(ACCESS_DIR)
	@rm -f $(ACCESS_DIR)/access_parent.odb
	@($(call access_run,$(ACCESS_LEF),$(ACCESS_DIR))) > $(ACCESS_DIR)/access.log 2>&1 \
	  || { grep -h '^FAIL\|^Error' $(ACCESS_DIR)/access.log | head -n 20; echo "see $(ACCESS_DIR)/access.log"; exit 1; }
	@grep -h -E '^(parent|corner|SAMPLE|SUPPLY|ROUTING|DRC|UNROUTED|ANTENNA|RUN|ACCESS|CONNECT) ' $(ACCESS_DIR)/access.log

# Each case spoils the abstract and the check must stop with its own
# message: a north pin moved under an M8 strap, and M8 and M9 blocked over
# the die, as the router's abstract has them before the view script frees
# them.
ACCESS_BAD_DIR = $(ACCESS_DIR)/bad

# $(call access_bad_case,NAME,MESSAGE)
define access_bad_case
  mkdir -p $(ACCESS_BAD_DIR)/$(1); \
  sed -f tests/cases/$(1).sed $(ACCESS_LEF) > $(ACCESS_BAD_DIR)/$(1)/capstan_dru.lef; \
  ! cmp -s $(ACCESS_LEF) $(ACCESS_BAD_DIR)/$(1)/capstan_dru.lef || { echo "FAIL $(1) left the abstract as it was"; exit 1; }; \
  log=$(ACCESS_BAD_DIR)/$(1).log; \
  if ($(call access_run,$(ACCESS_BAD_DIR)/$(1)/capstan_dru.lef,$(ACCESS_BAD_DIR)/$(1))) > $$log 2>&1; then \
    echo "FAIL $(1) passed"; exit 1; \
  fi; \
  grep -q "$(2)" $$log || { echo "FAIL $(1) did not stop on '$(2)'"; tail -n 5 $$log; exit 1; }; \
  echo "$(1) stops on '$(2)' as expected";
endef

check-access-bad: $(ACCESS_LEF)
	@$(call access_bad_case,access_bad_pin_under_strap,does not lie on exactly one edge)
	@$(call access_bad_case,access_bad_upper_blocked,routes from the side ports crosses the top)

# Picture of the routed parent, from the check's DEF
ACCESS_PICTURE ?= doc/pictures/access_parent.png

access-picture:
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ACCESS_DIR)/access_parent.def PICTURE_LEFS=$(ACCESS_LEF) \
	  PICTURE_HEATMAP=0 PICTURE_WIDTH=1000 PICTURE_PNG=$(ACCESS_PICTURE) QT_QPA_PLATFORM=offscreen \
	  taskset -c $(ACCESS_CPUS) openroad -no_init -no_splash -exit scripts/pictures.tcl > $(ACCESS_DIR)/picture.log 2>&1
