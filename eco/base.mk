BUILD ?= build

# RELEASE BASES
# A release's databases are rebuilt from its release commit, whose tree is taken from git into the build folder and
# built there by its own make. The released files must match the release record before anything is taken from them.
# The record eco/RELEASE.sha256 names the commit on a line of its own (commit HASH) and gives the checksums of both
# levels' final DEF and GDS. The ECO stage's base is release 1.3, and make base BASE_RELEASE=RELEASE rebuilds and
# compares any other release that has a record.
BASE_RELEASE ?= release-1.3
BASE_RECORD ?= eco/$(BASE_RELEASE).sha256
BASE_COMMIT ?= $(shell sed -n 's/^commit \([0-9a-f]\{40\}\)$$/\1/p' $(BASE_RECORD) 2> /dev/null)
BASE_DIR ?= $(BUILD)/base/$(BASE_RELEASE)
BASE_SRC = $(BASE_DIR)/src
BASE_BUILD = $(BASE_DIR)/build
BASE_VERIFIED = $(BASE_DIR)/verified.sha256
BASE_FILES = build/dru_bank/final/dru_bank.def build/dru_bank/final/dru_bank.gds \
  build/capstan_dru/final/capstan_dru.def build/capstan_dru/final/capstan_dru.gds

# The release's make signoff up to its sign-off runs, one make call a word with its goals joined by commas. The bank
# and its views come first and the top, which reads them, in a call of its own. Release 1.2.1 installed release 1.2's
# base before either.
BASE_CALLS_release-1.2 = bank-final,bank-views top-final
BASE_CALLS_release-1.2.1 = base-install bank-final,bank-views,synth-top top-final
BASE_CALLS_release-1.3 = bank-final,bank-views,synth-top top-final
BASE_CALLS ?= $(BASE_CALLS_$(BASE_RELEASE))

# The release's make is called as plain make without this make's flags and command-line variables, so that it
# runs as in its own checkout and make -n does not start it. The extracted tree has no history of its own, and
# GIT_DIR lends it this clone's, from which release 1.2.1's make takes its own base.
BASE_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES \
  $(strip $(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),-u $(name)))) \
  GIT_DIR=$(shell git rev-parse --absolute-git-dir) make -C $(BASE_SRC)

# $(call base_compare,RECORD): the built files against a record, which must name the commit they were built from
base_compare = python3 scripts/compare_checksums.py $(1) $(BASE_SRC) $(BASE_FILES) \
  --commit $$(cat $(BASE_DIR)/build-commit.txt 2> /dev/null || echo none)

.PHONY: base base-compare base-install base-bad base-install-bad base-commit-force

# A record is written when its release is made, never by a build.
$(BASE_RECORD):
	@echo "FAIL base: $@ does not exist, so $(BASE_RELEASE) has no commit or checksums to be rebuilt against."
	@echo "The record is written when the release is made: its commit on a line 'commit HASH', then the SHA-256"
	@echo "of $(BASE_FILES)."
	@exit 1

# The commit is kept in a file that changes only with the commit, so that a commit given on the command line
# counts as a changed input too.
$(BASE_DIR)/commit.txt: base-commit-force
	@mkdir -p $(@D)
	@echo $(BASE_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# BUILD
# The release's build folder is kept while the commit stays the same, and its make then redoes only what its own
# content stamps ask for.
$(BASE_VERIFIED): $(BASE_DIR)/commit.txt $(call content,$(BASE_RECORD) eco/base.mk scripts/compare_checksums.py)
	@test -n "$(BASE_COMMIT)" || { echo "FAIL base: $(BASE_RECORD) names no commit (a line 'commit HASH')."; exit 1; }
	@test -n "$(BASE_CALLS)" || { echo "FAIL base: eco/base.mk gives no make calls for $(BASE_RELEASE)."; exit 1; }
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
	@date +%s > $(BASE_DIR)/start.txt
	@for call in $(BASE_CALLS); do \
	  goals=$${call//,/ }; log=$(BASE_DIR)/make_$${call%%,*}.log; \
	  echo "base: the release's make $$goals, log in $$log"; \
	  $(BASE_MAKE) $$goals > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	@echo "base: built in $$(( $$(date +%s) - $$(cat $(BASE_DIR)/start.txt) )) s" | tee $(BASE_DIR)/time.txt
	$(call base_compare,$(BASE_RECORD))
	@cp $(BASE_RECORD) $@

base: $(BASE_VERIFIED)

# The comparison alone, on the built base
base-compare: $(BASE_RECORD)
	$(call base_compare,$(BASE_RECORD))

# INSTALL
# The main build takes the whole bank (synthesis, stages, final database and views), and the top's stage folders
# up to the ECO stage, which the project checks and pictures read. The top's final database goes to capstan_dru/base
# as the input of the ECO stage. The top's synthesis and final folders stay the main build's own. The copies get
# new dates, so that every content stamp taken from the files they replace is taken again.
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

# The mark names the release and lists the checksum of every installed database and view, taken in the base's
# build folder and checked again on the copies.
BASE_INSTALL_LIST = find dru_bank $(addprefix capstan_dru/,$(BASE_TOP_STAGES) final) -type f \
  \( -name '*.odb' -o -name '*.def' -o -name '*.v' -o -name '*.gds' -o -name '*.spef' -o -name '*.lib' -o -name '*.lef' \)

# The release asked for is kept like the commit, so that asking for another one installs it.
$(BUILD)/base/release.txt: base-commit-force
	@mkdir -p $(@D)
	@echo $(BASE_RELEASE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BASE_INSTALL_MARK): $(BASE_VERIFIED) $(BUILD)/base/release.txt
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

# $(call base_check_release,MARK): the mark names the release asked for
base_check_release = grep -q "^\# $(BASE_RELEASE) from commit " $(1) || { \
  echo "FAIL base-install: the main build holds another base ($$(head -n 1 $(1)))."; \
  echo "Remove $(BASE_INSTALL_MARK) to install $(BASE_RELEASE)."; exit 1; }

base-install: $(BASE_INSTALL_MARK)
	@$(call base_check_release,$(BASE_INSTALL_MARK))
	@$(call base_check_installed,$(BASE_INSTALL_MARK)) \
	  || { echo "FAIL base-install: the main build no longer holds the base; remove $(BASE_INSTALL_MARK) and install again"; \
	       exit 1; }

ifneq ($(BASE_INSTALLED),)
# $(call base_frozen,FOLDER)
define base_frozen
$(1)/%:
	@echo "FAIL $$@ is missing. $(1) comes from the installed release base ($(BASE_INSTALL_MARK)), and this build makes none of it."
	@echo "Remove $(BASE_INSTALL_MARK) and run make base-install again."
	@exit 1
endef
$(eval $(call base_frozen,$(BUILD)/dru_bank))
$(foreach stage,$(BASE_TOP_STAGES),$(eval $(call base_frozen,$(BUILD)/capstan_dru/$(stage))))
endif

# BAD INPUTS
# A missing record, a record without a commit and one whose commit is not in the history must each stop the base
# before anything is taken from git. On the built base, the comparison must refuse that record, whose commit is not
# the one built, and copies of the record with one checksum changed or one file left out.
BASE_BAD_OUT = $(BUILD)/base/bad
BASE_BAD_COMMIT = tests/cases/base_bad_missing_commit.txt

# $(call base_bad_case,NAME,COMMAND,MESSAGE)
define base_bad_case
  log=$(BASE_BAD_OUT)/$(1).log; \
  if ($(2)) > $$log 2>&1; then echo "FAIL $(1) passed"; cat $$log; exit 1; fi; \
  grep -q "$(3)" $$log || { echo "FAIL $(1) did not stop on '$(3)'"; tail -n 5 $$log; exit 1; }; \
  echo "$(1) stops as expected:"; grep -h "$(3)" $$log
endef

# $(call base_bad_record,NAME,EDIT): the record edited by a sed script, tests/cases/NAME.sed unless EDIT is given
define base_bad_record
  sed $(or $(2),-f tests/cases/$(1).sed) $(BASE_RECORD) > $(BASE_BAD_OUT)/$(1).sha256; \
  ! cmp -s $(BASE_RECORD) $(BASE_BAD_OUT)/$(1).sha256 || { echo "FAIL $(1) leaves the record as it was"; exit 1; }
endef

# $(call base_bad_start,NAME,RECORD,MESSAGE): make base on another record in a folder of its own, which must stop
# before it extracts a tree
define base_bad_start
  $(call base_bad_case,$(1),make --no-print-directory base BASE_RECORD=$(2) BASE_DIR=$(BASE_BAD_OUT)/$(1),$(3)); \
  test ! -e $(BASE_BAD_OUT)/$(1)/src || { echo "FAIL $(1) extracted a tree"; exit 1; }
endef

base-bad: $(BASE_VERIFIED)
	@rm -rf $(BASE_BAD_OUT)
	@mkdir -p $(BASE_BAD_OUT)
	@$(call base_bad_start,base_bad_missing_record,$(BASE_BAD_OUT)/missing.sha256,does not exist)
	@$(call base_bad_record,base_bad_no_commit); \
	$(call base_bad_start,base_bad_no_commit,$(BASE_BAD_OUT)/base_bad_no_commit.sha256,names no commit)
	@commit=$$(cat $(BASE_BAD_COMMIT)); \
	! git cat-file -e $$commit^{commit} 2> /dev/null || { echo "FAIL $(BASE_BAD_COMMIT) names a commit in the history"; exit 1; }; \
	$(call base_bad_record,base_bad_missing_commit,"s/^commit .*/commit $$commit/"); \
	$(call base_bad_start,base_bad_missing_commit,$(BASE_BAD_OUT)/base_bad_missing_commit.sha256,is not in this clone's history); \
	$(call base_bad_case,base_bad_other_commit,$(call base_compare,$(BASE_BAD_OUT)/base_bad_missing_commit.sha256),were built from commit)
	@$(call base_bad_record,base_bad_checksum); \
	$(call base_bad_case,base_bad_checksum,$(call base_compare,$(BASE_BAD_OUT)/base_bad_checksum.sha256),: recorded .*built)
	@$(call base_bad_record,base_bad_short_record); \
	$(call base_bad_case,base_bad_short_record,$(call base_compare,$(BASE_BAD_OUT)/base_bad_short_record.sha256),has no checksum of)

# Copies of the install mark with the checksum of the bank's slow view changed, or naming another release, must fail
# the checks of the installed base.
base-install-bad:
	@test -f $(BASE_INSTALL_MARK) || { echo "FAIL base_bad_installed_view needs the installed base (make base-install)"; exit 1; }
	@mkdir -p $(BASE_BAD_OUT)
	@sed -f tests/cases/base_bad_installed_view.sed $(BASE_INSTALL_MARK) > $(BASE_BAD_OUT)/base_bad_installed_view.sha256; \
	! cmp -s $(BASE_INSTALL_MARK) $(BASE_BAD_OUT)/base_bad_installed_view.sha256 \
	  || { echo "FAIL base_bad_installed_view leaves the mark as it was"; exit 1; }; \
	$(call base_bad_case,base_bad_installed_view,$(call base_check_installed,$(BASE_BAD_OUT)/base_bad_installed_view.sha256),dru_bank_slow.lib: recorded .*built)
	@sed -f tests/cases/base_bad_installed_release.sed $(BASE_INSTALL_MARK) > $(BASE_BAD_OUT)/base_bad_installed_release.sha256; \
	! cmp -s $(BASE_INSTALL_MARK) $(BASE_BAD_OUT)/base_bad_installed_release.sha256 \
	  || { echo "FAIL base_bad_installed_release leaves the mark as it was"; exit 1; }; \
	$(call base_bad_case,base_bad_installed_release,$(call base_check_release,$(BASE_BAD_OUT)/base_bad_installed_release.sha256),holds another base)
