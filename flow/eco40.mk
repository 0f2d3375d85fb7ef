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

# ---------------------------------------------------------------- equivalence with release 2.1
# The RTL of 4.0 at each level, synthesized as that level's build does, is
# proved against the RTL of 2.1 at that level, from 16 cycles of reset with
# scan held off. The SRAM macros are compared at their pins, and at the top
# the tiles too. Each SRAM wrapper of 4.0 is then proved against that of 2.1
# with the SRAM's model taken in as logic, so that the clock gate is judged
# by what the macro does with its edges. The target records each run's
# outcome line, and fails when a run could not be made or when its outcome
# (proved equal, shown different or undecided) is not the one that the
# table of eco/4.0/README.rst gives for it.
ECO40_PROOF_BUILD := $(ECO40_DIR)/equivalence
ECO40_OUTCOMES    := $(ECO40_PROOF_BUILD)/outcomes.txt
ECO40_README      := eco/4.0/README.rst
ECO40_LEVELS      := tile top sram_256x64 sram_128x64 sram_256x128
ECO40_MODEL_sram_256x64  := fakeram_256x64
ECO40_MODEL_sram_128x64  := fakeram7_128x64
ECO40_MODEL_sram_256x128 := fakeram_256x128

# $(call eco40_files,SOURCES,ROOT): the same files under another copy
eco40_files = $(foreach file,$(1),$(2)/rtl/$(lastword $(subst /rtl/, ,/$(file))))

ECO40_SETTINGS_tile = MUTANT_TOP=$(TILE) MUTANT_SDC=constraints/$(TILE)_1200.func.sdc \
  MUTANT_SOURCES="$(call eco40_files,$(TILE_SOURCES),$(ECO40_SRC))" \
  MUTANT_REFERENCE="$(call eco40_files,$(TILE_SOURCES),$(ECO21_SRC))" \
  MUTANT_SYNTH_SCRIPT=$(SYNTH_SCRIPT) MUTANT_BLACKBOXES= SYNTH_MACRO_LIBS="$(MACRO_LIBS)"

ECO40_SETTINGS_top = MUTANT_TOP=$(TOP) MUTANT_SDC=constraints/$(TOP)_1200.func.sdc \
  MUTANT_SOURCES="$(call eco40_files,$(TOP_SOURCES),$(ECO40_SRC))" \
  MUTANT_REFERENCE="$(call eco40_files,$(TOP_SOURCES),$(ECO21_SRC))" \
  MUTANT_SYNTH_SCRIPT=$(TOP_SYNTH_SCRIPT) MUTANT_BLACKBOXES="$(TOP_BLACKBOXES)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)"

# $(call eco40_sram_files,WRAPPER,ROOT)
eco40_sram_files = $(2)/rtl/common/clock_gate.sv $(2)/rtl/common/$(1).sv $(2)/models/$(ECO40_MODEL_$(1)).sv

# $(call eco40_sram_settings,WRAPPER): no scan and no reset, and the model
# of up to 32,768 bits taken in as logic in place of the macro's library
eco40_sram_settings = EQ_SCAN=0 EQ_RESET_CYCLES=0 SYNTH_MEMORY_BITS=32768 \
  MUTANT_TOP=$(1) MUTANT_SDC= MUTANT_SYNTH_SCRIPT=tools/sram_synth.tcl MUTANT_BLACKBOXES= SYNTH_MACRO_LIBS= \
  MUTANT_SOURCES="$(call eco40_sram_files,$(1),$(ECO40_SRC))" \
  MUTANT_REFERENCE="$(call eco40_sram_files,$(1),$(ECO21_SRC))"

ECO40_SETTINGS_sram_256x64  = $(call eco40_sram_settings,sram_256x64)
ECO40_SETTINGS_sram_128x64  = $(call eco40_sram_settings,sram_128x64)
ECO40_SETTINGS_sram_256x128 = $(call eco40_sram_settings,sram_256x128)

.PHONY: eco40-equivalence
eco40-equivalence: eco40-sources
	@mkdir -p $(ECO40_PROOF_BUILD)
	$(foreach level,$(ECO40_LEVELS),$(call run_mutant_equivalence,$(level),$(ECO40_PROOF_BUILD)/$(level),control,$(ECO40_SETTINGS_$(level))))
	@for level in $(ECO40_LEVELS); do \
	  cat $(ECO40_PROOF_BUILD)/$$level/outcome 2>/dev/null || echo "$$level: no outcome"; \
	done > $(ECO40_OUTCOMES)
	@echo "outcomes of 4.0 against 2.1:"
	@cat $(ECO40_OUTCOMES)
	@status=0; for level in $(ECO40_LEVELS); do \
	  outcome=$$(sed -n "s/^$$level: \(proved equal\|shown different\|undecided\).*/\1/p" $(ECO40_OUTCOMES)); \
	  if [ -z "$$outcome" ]; then \
	    echo "eco40-equivalence: $$level has no outcome"; status=1; \
	  elif ! grep -q "^$$level  *$$outcome" $(ECO40_README); then \
	    echo "eco40-equivalence: $$level is $$outcome, which $(ECO40_README) does not say"; status=1; \
	  fi; \
	done; \
	[ $$status -eq 0 ] && echo "eco40-equivalence: every outcome stands in $(ECO40_README)"; \
	exit $$status

# ---------------------------------------------------------------- continuous integration
# The copy, the descriptions and their case, and the design and bench
# checks of both sign-off configurations of 4.0
.PHONY: ci-eco40
ci-eco40: eco40-sources
	$(MAKE) eco40-designs-check eco40-case-design-drift
	signoff run signoff/multiply_tile_1200_lp.toml --only design,bench --out $(SIGNOFF_OUT)/ci-multiply_tile_1200_lp-function
	signoff run signoff/segment_engine_1200_lp.toml --only design,bench --out $(SIGNOFF_OUT)/ci-segment_engine_1200_lp-function
