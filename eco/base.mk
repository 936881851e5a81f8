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

.PHONY: base base-compare base-bad base-commit-force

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

# BAD INPUTS
# A commit that is not in the history must stop the base before anything is taken from git, and copies of the
# record with one checksum changed or one file left out must stop the comparison on the built base.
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
