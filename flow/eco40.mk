# ============================================================================
# eco40.mk : release 4.0 sources, descriptions and equivalence trial
# ============================================================================
# Release 4.0 changes the RTL of both levels and nothing else. Its patches in
# eco/4.0 are applied in the order of their names to a copy of the sources
# of release 2.1, which the descriptions and sign-off configurations of 4.0
# read.

ECO40_DIR     := $(BUILD)/eco-4.0
ECO40_SRC     := $(ECO40_DIR)/src
ECO40_STAMP   := $(ECO40_DIR)/stamps
ECO40_CASES   := $(ECO40_DIR)/cases
ECO40_PATCHES := $(sort $(wildcard eco/4.0/*.patch))
ECO40_FOLDERS := rtl tb model models

# The model is that of 2.1, so its vectors are copied and not written again
ECO40_BASE_FILES = $(sort $(shell find $(addprefix $(ECO21_SRC)/,$(ECO40_FOLDERS)) -type f -not -name '*.pyc'))

.PHONY: eco40-sources
eco40-sources: $(ECO40_SRC)/applied

# ---------------------------------------------------------------- patched copy
# Made again whenever a file of the 2.1 copy or a patch of 4.0 changes. A
# fuzzy or rejected hunk stops the build.
$(ECO40_STAMP)/sources: $(ECO21_SRC)/applied FORCE
	$(call content_stamp,$@,$(ECO40_BASE_FILES) $(ECO40_PATCHES),$(ECO40_PATCHES))

$(ECO40_SRC)/applied: $(ECO40_STAMP)/sources
	@rm -rf $(ECO40_SRC)
	@mkdir -p $(ECO40_SRC)
	@cp -r $(addprefix $(ECO21_SRC)/,$(ECO40_FOLDERS)) $(ECO40_SRC)/
	@find $(ECO40_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for p in $(ECO40_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -s -d $(ECO40_SRC) < $$p \
	    || { echo "eco40: $$p does not apply to the sources of release 2.1"; exit 1; }; \
	  echo "eco40: applied $$p"; \
	done
	@touch $@

# ---------------------------------------------------------------- design descriptions
# eco/4.0/multiply_tile.json comes from the tile's description of 1.1 and
# eco/4.0/segment_engine.json from the top's of 2.1, with their paths moved
# into the copy of 4.0. The check fails when a committed one has drifted.
.PHONY: eco40-designs eco40-designs-check eco40-case-design-drift
eco40-designs:
	$(PYTHON) eco/4.0/design_json.py

eco40-designs-check:
	$(PYTHON) eco/4.0/design_json.py --check eco/4.0

# A tile description that reads the SRAM wrapper of 2.1 must fail the check
eco40-case-design-drift:
	@rm -rf $(ECO40_CASES)/design_drift
	@mkdir -p $(ECO40_CASES)/design_drift
	@cp eco/4.0/multiply_tile.json eco/4.0/segment_engine.json $(ECO40_CASES)/design_drift/
	@sed -i -f tests/cases/eco/design_4_0_sram_of_2_1.sed $(ECO40_CASES)/design_drift/multiply_tile.json
	@if $(PYTHON) eco/4.0/design_json.py --check $(ECO40_CASES)/design_drift > $(ECO40_CASES)/design_drift.log 2>&1; then \
	  echo "case design_4_0_sram_of_2_1: the edited description passes the check"; \
	  cat $(ECO40_CASES)/design_drift.log; exit 1; \
	elif grep -q "multiply_tile.json differs" $(ECO40_CASES)/design_drift.log; then \
	  echo "case design_4_0_sram_of_2_1: $$(grep 'differs' $(ECO40_CASES)/design_drift.log)"; \
	else \
	  echo "case design_4_0_sram_of_2_1: the check failed for another reason"; \
	  cat $(ECO40_CASES)/design_drift.log; exit 1; \
	fi

# ---------------------------------------------------------------- continuous integration
# The copy, the descriptions and their case, and the design and bench
# checks of both sign-off configurations of 4.0
.PHONY: ci-eco40
ci-eco40: eco40-sources
	$(MAKE) eco40-designs-check eco40-case-design-drift
	signoff run signoff/multiply_tile_1200_lp.toml --only design,bench --out $(SIGNOFF_OUT)/ci-multiply_tile_1200_lp-function
	signoff run signoff/segment_engine_1200_lp.toml --only design,bench --out $(SIGNOFF_OUT)/ci-segment_engine_1200_lp-function
