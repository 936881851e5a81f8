BUILD ?= build

# RELEASE 1.2 BASE
# Release 1.2.1 is a metal-only ECO of the top on release 1.2's databases, which the current sources no longer
# build. The release commit's own tree is taken from git into the build folder and built there by its own make,
# and the released files must match the release record before anything is taken from them.
BASE_RELEASE = release-1.2
BASE_COMMIT ?= aeb009a92d9939b99b00bef58d1a95e9c219aa61
BASE_RECORD ?= eco/$(BASE_RELEASE).sha256
BASE_DIR ?= $(BUILD)/base/$(BASE_RELEASE)
BASE_SRC = $(BASE_DIR)/src
BASE_BUILD = $(BASE_DIR)/build
BASE_VERIFIED = $(BASE_DIR)/verified.sha256
BASE_FILES = build/dru_bank/final/dru_bank.def build/dru_bank/final/dru_bank.gds \
  build/capstan_dru/final/capstan_dru.def build/capstan_dru/final/capstan_dru.gds

# The release's make is called as plain make without this make's flags and command-line variables, so that it
# runs as in its own checkout and make -n does not start it.
BASE_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES \
  $(strip $(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),-u $(name)))) make -C $(BASE_SRC)

# $(call base_compare,RECORD)
base_compare = python3 scripts/compare_checksums.py $(1) $(BASE_SRC) $(BASE_FILES)

.PHONY: base base-compare base-install base-bad base-commit-force

# The commit is kept in a file that changes only with the commit, so that a commit given on the command line
# counts as a changed input too.
$(BASE_DIR)/commit.txt: base-commit-force
	@mkdir -p $(@D)
	@echo $(BASE_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# BUILD
# The release's build folder is kept while the commit stays the same, and its make then redoes only what its own
# content stamps ask for. Its make signoff built the bank and its views first and the top in a second call, which
# reads the bank's views.
$(BASE_VERIFIED): $(BASE_DIR)/commit.txt $(call content,$(BASE_RECORD) eco/base.mk scripts/compare_checksums.py)
	@git cat-file -e $(BASE_COMMIT)^{commit} 2> /dev/null || { \
	  echo "FAIL base: commit $(BASE_COMMIT) of $(BASE_RELEASE) is not in this clone's history, so its databases cannot be rebuilt."; \
	  echo "A shallow clone or a tree exported without its history lacks it. Fetch the full history (git fetch --unshallow)"; \
	  echo "or work in a full clone of the repository."; \
	  exit 1; }
	@rm -f $@
	@cmp -s $(BASE_DIR)/commit.txt $(BASE_DIR)/build-commit.txt || rm -rf $(BASE_BUILD)
	rm -rf $(BASE_SRC)
	mkdir -p $(BASE_SRC) $(BASE_BUILD)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC)
	ln -s ../build $(BASE_SRC)/build
	@cp $(BASE_DIR)/commit.txt $(BASE_DIR)/build-commit.txt
	@echo "base: the release's make bank-final bank-views, log in $(BASE_DIR)/make_bank.log"
	@date +%s > $(BASE_DIR)/start.txt
	@$(BASE_MAKE) bank-final bank-views > $(BASE_DIR)/make_bank.log 2>&1 || { tail -20 $(BASE_DIR)/make_bank.log; exit 1; }
	@echo "base: the release's make top-final, log in $(BASE_DIR)/make_top.log"
	@$(BASE_MAKE) top-final > $(BASE_DIR)/make_top.log 2>&1 || { tail -20 $(BASE_DIR)/make_top.log; exit 1; }
	@echo "base: built in $$(( $$(date +%s) - $$(cat $(BASE_DIR)/start.txt) )) s" | tee $(BASE_DIR)/time.txt
	$(call base_compare,$(BASE_RECORD))
	@cp $(BASE_RECORD) $@

base: $(BASE_VERIFIED)

# The comparison alone, on the built base
base-compare:
	$(call base_compare,$(BASE_RECORD))

# INSTALL
# The main build takes the whole bank (synthesis, stages, final database and views), and the top's stage folders
# up to the ECO stage, which the project checks and pictures read. The top's final database goes to capstan_dru/base
# as the input of release 1.2.1's ECO stage. The top's synthesis and final folders stay the main build's own. The
# copies get new dates, so that every content stamp taken from the files they replace is taken again.
BASE_INSTALL_MARK = $(BUILD)/base/installed.sha256
BASE_TOP_STAGES = floorplan scan taps grid place stitch spares detail cts route eco
BASE_TOP_DIR = $(BUILD)/capstan_dru/base
BASE_INSTALLED_FILES = build/dru_bank/final/dru_bank.def=dru_bank/final/dru_bank.def \
  build/dru_bank/final/dru_bank.gds=dru_bank/final/dru_bank.gds \
  build/capstan_dru/final/capstan_dru.def=capstan_dru/base/capstan_dru.def \
  build/capstan_dru/final/capstan_dru.gds=capstan_dru/base/capstan_dru.gds

# While the mark exists, the layout includes define no rule that builds the bank or the top's stages up to the
# ECO stage, so no make can build them from the current sources over the base. A missing file stops the build.
BASE_INSTALLED := $(wildcard $(BASE_INSTALL_MARK))

# The rules of this make were read before the install, so it installs alone.
ifneq ($(filter base-install $(BASE_INSTALL_MARK),$(MAKECMDGOALS)),)
ifneq ($(filter-out base base-install $(BASE_INSTALL_MARK),$(MAKECMDGOALS)),)
$(error make base-install runs alone or after make base, not with $(filter-out base base-install,$(MAKECMDGOALS)))
endif
endif

# The mark lists the checksum of every installed database and view, taken in the base's build folder and
# checked again on the copies.
BASE_INSTALL_LIST = find dru_bank $(addprefix capstan_dru/,$(BASE_TOP_STAGES) final) -type f \
  \( -name '*.odb' -o -name '*.def' -o -name '*.v' -o -name '*.gds' -o -name '*.spef' -o -name '*.lib' -o -name '*.lef' \)

$(BASE_INSTALL_MARK): $(BASE_VERIFIED)
	@rm -f $@
	$(call base_compare,$(BASE_RECORD))
	@echo "# $(BASE_RELEASE) from commit $(BASE_COMMIT), installed by make base-install" > $@.new
	cd $(BASE_BUILD) && $(BASE_INSTALL_LIST) | sort | xargs sha256sum | sed 's|  capstan_dru/final/|  capstan_dru/base/|' >> $(abspath $@.new)
	rm -rf $(BUILD)/dru_bank
	cp -r $(BASE_BUILD)/dru_bank $(BUILD)/dru_bank
	@mkdir -p $(BUILD)/capstan_dru
	@for stage in $(BASE_TOP_STAGES); do \
	  rm -rf $(BUILD)/capstan_dru/$$stage; \
	  cp -r $(BASE_BUILD)/capstan_dru/$$stage $(BUILD)/capstan_dru/$$stage || exit 1; \
	done
	rm -rf $(BASE_TOP_DIR)
	cp -r $(BASE_BUILD)/capstan_dru/final $(BASE_TOP_DIR)
	@mv $@.new $@

# $(call base_check_installed,MARK): the released files against the record and every installed file against
# the mark
base_check_installed = python3 scripts/compare_checksums.py $(BASE_RECORD) $(BUILD) $(BASE_INSTALLED_FILES) \
  | grep -v '^match ' && python3 scripts/compare_checksums.py $(1) $(BUILD) | grep -v '^match '

base-install: $(BASE_INSTALL_MARK)
	@$(call base_check_installed,$(BASE_INSTALL_MARK)) \
	  || { echo "FAIL base-install: the main build no longer holds the base; remove $(BASE_INSTALL_MARK) and install again"; \
	       exit 1; }

ifneq ($(BASE_INSTALLED),)
# $(call base_frozen,FOLDER)
define base_frozen
$(1)/%:
	@echo "FAIL $$@ is missing. $(1) comes from $(BASE_RELEASE) (make base-install), and this build makes none of it."
	@echo "Remove $(BASE_INSTALL_MARK) and run make base-install again."
	@exit 1
endef
$(eval $(call base_frozen,$(BUILD)/dru_bank))
$(foreach stage,$(BASE_TOP_STAGES),$(eval $(call base_frozen,$(BUILD)/capstan_dru/$(stage))))
endif

# BAD INPUTS
# A commit that is not in the history must stop the base before anything is taken from git, and copies of the
# record with one checksum changed or one file left out must stop the comparison on the built base. A copy of the
# install mark with the checksum of the bank's slow view changed must fail the check of the installed base.
BASE_BAD_OUT = $(BUILD)/base/bad
BASE_BAD_COMMIT = tests/cases/base_bad_missing_commit.txt

# $(call base_bad_case,NAME,COMMAND,MESSAGE)
define base_bad_case
  log=$(BASE_BAD_OUT)/$(1).log; \
  if ($(2)) > $$log 2>&1; then echo "FAIL $(1) passed"; cat $$log; exit 1; fi; \
  grep -q "$(3)" $$log || { echo "FAIL $(1) did not stop on '$(3)'"; tail -n 5 $$log; exit 1; }; \
  echo "$(1) stops as expected:"; grep -h "$(3)" $$log
endef

# $(call base_bad_record,NAME): the record edited by tests/cases/NAME.sed
define base_bad_record
  sed -f tests/cases/$(1).sed $(BASE_RECORD) > $(BASE_BAD_OUT)/$(1).sha256; \
  ! cmp -s $(BASE_RECORD) $(BASE_BAD_OUT)/$(1).sha256 || { echo "FAIL $(1) leaves the record as it was"; exit 1; }
endef

base-bad: $(BASE_VERIFIED)
	@rm -rf $(BASE_BAD_OUT)
	@mkdir -p $(BASE_BAD_OUT)
	@commit=$$(cat $(BASE_BAD_COMMIT)); \
	! git cat-file -e $$commit^{commit} 2> /dev/null || { echo "FAIL $(BASE_BAD_COMMIT) names a commit in the history"; exit 1; }; \
	$(call base_bad_case,base_bad_missing_commit,make --no-print-directory base BASE_COMMIT=$$commit \
	  BASE_DIR=$(BASE_BAD_OUT)/missing_commit,is not in this clone's history)
	@test ! -e $(BASE_BAD_OUT)/missing_commit/src || { echo "FAIL base_bad_missing_commit extracted a tree"; exit 1; }
	@$(call base_bad_record,base_bad_checksum); \
	$(call base_bad_case,base_bad_checksum,$(call base_compare,$(BASE_BAD_OUT)/base_bad_checksum.sha256),: recorded .*built)
	@$(call base_bad_record,base_bad_short_record); \
	$(call base_bad_case,base_bad_short_record,$(call base_compare,$(BASE_BAD_OUT)/base_bad_short_record.sha256),has no checksum of)
	@test -f $(BASE_INSTALL_MARK) || { echo "FAIL base_bad_installed_view needs the installed base (make base-install)"; exit 1; }
	@sed -f tests/cases/base_bad_installed_view.sed $(BASE_INSTALL_MARK) > $(BASE_BAD_OUT)/base_bad_installed_view.sha256; \
	! cmp -s $(BASE_INSTALL_MARK) $(BASE_BAD_OUT)/base_bad_installed_view.sha256 \
	  || { echo "FAIL base_bad_installed_view leaves the mark as it was"; exit 1; }; \
	$(call base_bad_case,base_bad_installed_view,$(call base_check_installed,$(BASE_BAD_OUT)/base_bad_installed_view.sha256),dru_bank_slow.lib: recorded .*built)
