# ============================================================================
# eco21.mk : release 2.1 sources, top description and bench case
# ============================================================================
# Release 2.1 changes the top alone. Its patches in eco/2.1 are applied in
# the order of their names to a copy of the patched sources of release 1.1,
# and the copy is what the top description of 2.1 and its sign-off read.

ECO21_DIR     := $(BUILD)/eco-2.1
ECO21_SRC     := $(ECO21_DIR)/src
ECO21_STAMP   := $(ECO21_DIR)/stamps
ECO21_CASES   := $(ECO21_DIR)/cases
ECO21_PATCHES := $(sort $(wildcard eco/2.1/*.patch))
ECO21_FOLDERS := rtl tb model models

# The copy of 1.1 is listed only once make has written it, and its vectors
# are left out because the generator of 2.1 writes them all again
ECO21_BASE_FILES = $(sort $(shell find $(addprefix $(ECO_SRC)/,$(ECO21_FOLDERS)) -type f \
                     -not -name '*.pyc' -not -path '$(ECO_SRC)/tb/vectors/*'))

.PHONY: eco21-sources
eco21-sources: $(ECO21_SRC)/applied

# ---------------------------------------------------------------- patched copy
# Made again whenever a file of the 1.1 copy or a patch of 2.1 changes. A
# fuzzy or rejected hunk stops the build.
$(ECO21_STAMP)/sources: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$@,$(ECO21_BASE_FILES) $(ECO21_PATCHES),$(ECO21_PATCHES))

$(ECO21_SRC)/applied: $(ECO21_STAMP)/sources
	@rm -rf $(ECO21_SRC)
	@mkdir -p $(ECO21_SRC)
	@cp -r $(addprefix $(ECO_SRC)/,$(ECO21_FOLDERS)) $(ECO21_SRC)/
	@find $(ECO21_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@rm -f $(ECO21_SRC)/tb/vectors/*
	@for p in $(ECO21_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -s -d $(ECO21_SRC) < $$p \
	    || { echo "eco21: $$p does not apply to the sources of release 1.1"; exit 1; }; \
	  echo "eco21: applied $$p"; \
	done
	@$(PYTHON) $(ECO21_SRC)/model/gen_vectors.py --out $(ECO21_SRC)/tb/vectors > $(ECO21_DIR)/vectors.log 2>&1 \
	  || { tail -20 $(ECO21_DIR)/vectors.log; exit 1; }
	@echo "eco21: vectors written by the patched generator into $(ECO21_SRC)/tb/vectors"
	@touch $@

# ---------------------------------------------------------------- top description
# eco/2.1/segment_engine.json is written from that of release 1.1 with every
# path into build/eco/src moved to the copy of 2.1. The check fails when the
# committed one has drifted.
.PHONY: eco21-designs eco21-designs-check eco21-case-design-drift
eco21-designs:
	$(PYTHON) eco/2.1/design_json.py

eco21-designs-check:
	$(PYTHON) eco/2.1/design_json.py --check eco/2.1

# A description that reads the result collector of 2.0 must fail the check
eco21-case-design-drift:
	@rm -rf $(ECO21_CASES)/design_drift
	@mkdir -p $(ECO21_CASES)/design_drift
	@cp eco/2.1/segment_engine.json $(ECO21_CASES)/design_drift/
	@sed -i -f tests/cases/eco/design_2_1_collector_of_2_0.sed $(ECO21_CASES)/design_drift/segment_engine.json
	@if $(PYTHON) eco/2.1/design_json.py --check $(ECO21_CASES)/design_drift > $(ECO21_CASES)/design_drift.log 2>&1; then \
	  echo "case design_2_1_collector_of_2_0: the edited description passes the check"; \
	  cat $(ECO21_CASES)/design_drift.log; exit 1; \
	elif grep -q "segment_engine.json differs" $(ECO21_CASES)/design_drift.log; then \
	  echo "case design_2_1_collector_of_2_0: $$(grep 'differs' $(ECO21_CASES)/design_drift.log)"; \
	else \
	  echo "case design_2_1_collector_of_2_0: the check failed for another reason"; \
	  cat $(ECO21_CASES)/design_drift.log; exit 1; \
	fi

# ---------------------------------------------------------------- bench case
# The error cause runs of the 2.1 bench must fail on the RTL of 2.0, on the
# data of error beats alone, and pass on the RTL of 2.1
.PHONY: eco21-case-error-cause
eco21-case-error-cause: eco21-sources
	bash tests/cases/bench/error_cause_on_release_2_0.sh $(ECO21_CASES)/error_cause

# ---------------------------------------------------------------- continuous integration
# The checks of 2.1 that need no layout: the description and its case, the
# bench case, and the design and bench checks of the sign-off configuration
.PHONY: ci-eco21
ci-eco21: eco21-sources
	$(MAKE) eco21-designs-check eco21-case-design-drift eco21-case-error-cause
	signoff run signoff/segment_engine_1200_eco.toml --only design,bench --out $(SIGNOFF_OUT)/ci-segment_engine_1200-eco-function
