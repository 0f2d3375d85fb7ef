# ============================================================================
# mutants.mk : equivalence trial of the surviving mutants
# ============================================================================

MUTANT_BUILD    := $(BUILD)/mutants
MUTANT_CASES    := tests/cases/mutants
MUTANT_BUDGET_S ?= 600

# Each run is LEVEL/MUTATION, with the mutation's file in MUTANT_CASES. The
# controls come first, then the survivors of release 1.0's sign-off.
MUTANT_RUNS := tile/control tile_sram/control top/control top_flat/control \
               tile/1_weight_bank_enable tile_sram/1_weight_bank_enable \
               top/20_collector_tile_register_reset top_flat/20_collector_tile_register_reset \
               tile/91_feed_gate_enable tile/90_ring_drain_enable tile/107_load_valid_reset
MUTANT_FAILING_CASE := tile/12_dispatch_idle_reset

# ---------------------------------------------------------------- levels
# Every level stands behind the reset guard. Macros and boxes are compared
# at their pins: tile_sram splits the 256x64 SRAMs into a boxed array and a
# read register, top keeps its tiles as boxes, and top_flat takes them in.
MUTANT_GUARD := $(MUTANT_CASES)/reset_minimum.sv

MUTANT_SETTINGS_tile = MUTANT_TOP=trial_multiply_tile MUTANT_SDC=$(TILE_FUNC_SDC) \
  MUTANT_SOURCES="$(TILE_SOURCES) $(MUTANT_GUARD) $(MUTANT_CASES)/trial_multiply_tile.sv" \
  MUTANT_SYNTH_SCRIPT=$(SYNTH_SCRIPT) MUTANT_BLACKBOXES= SYNTH_MACRO_LIBS="$(MACRO_LIBS)"

MUTANT_SETTINGS_tile_sram = MUTANT_TOP=trial_multiply_tile MUTANT_SDC=$(TILE_FUNC_SDC) \
  MUTANT_SOURCES="$(TILE_SOURCES) $(MUTANT_GUARD) $(MUTANT_CASES)/trial_multiply_tile.sv \
                  $(MUTANT_CASES)/fakeram_256x64_split.sv $(MUTANT_CASES)/sram_array_256x64.sv" \
  MUTANT_SYNTH_SCRIPT=$(TOP_SYNTH_SCRIPT) MUTANT_BLACKBOXES=sram_array_256x64 \
  SYNTH_MACRO_LIBS="$(filter-out %/fakeram_256x64.lib,$(MACRO_LIBS))"

MUTANT_SETTINGS_top = MUTANT_TOP=trial_segment_engine MUTANT_SDC=$(TOP_FUNC_SDC) \
  MUTANT_SOURCES="$(TOP_SOURCES) $(MUTANT_GUARD) $(MUTANT_CASES)/trial_segment_engine.sv" \
  MUTANT_SYNTH_SCRIPT=$(TOP_SYNTH_SCRIPT) MUTANT_BLACKBOXES="$(TOP_BLACKBOXES)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)"

MUTANT_SETTINGS_top_flat = MUTANT_TOP=trial_segment_engine MUTANT_SDC=$(TOP_FUNC_SDC) \
  MUTANT_SOURCES="$(sort $(TILE_SOURCES) $(TOP_SOURCES)) $(MUTANT_GUARD) $(MUTANT_CASES)/trial_segment_engine.sv" \
  MUTANT_SYNTH_SCRIPT=$(SYNTH_SCRIPT) MUTANT_BLACKBOXES= SYNTH_MACRO_LIBS="$(MACRO_LIBS)"

# $(call mutant_level,RUN), $(call mutant_file,RUN)
mutant_level = $(firstword $(subst /, ,$(1)))
mutant_file  = $(if $(filter %/control,$(1)),control,$(or $(wildcard $(addsuffix /$(notdir $(1)).sed,$(MUTANT_CASES) $(MUTANT_CASES)/changes_output)),$(MUTANT_CASES)/$(notdir $(1)).sed))

# $(call mutant_trial,RUN)
mutant_trial = $(call run_mutant_equivalence,$(1),$(MUTANT_BUILD)/$(1),$(call mutant_file,$(1)),$(MUTANT_SETTINGS_$(call mutant_level,$(1))))

# ---------------------------------------------------------------- trial
# Passes only when every control and every survivor is proved equal
.PHONY: mutant-equivalence mutant-equivalence-case
mutant-equivalence:
	@mkdir -p $(MUTANT_BUILD)
	$(foreach run,$(MUTANT_RUNS),$(call mutant_trial,$(run)))
	@for run in $(MUTANT_RUNS); do cat $(MUTANT_BUILD)/$$run/outcome 2>/dev/null || echo "$$run: no outcome"; done > $(MUTANT_BUILD)/outcomes.txt
	@echo "outcomes:"
	@cat $(MUTANT_BUILD)/outcomes.txt
	@proved=$$(grep -c ": proved equal" $(MUTANT_BUILD)/outcomes.txt); \
	echo "mutant-equivalence: $$proved of $(words $(MUTANT_RUNS)) proved equal"; \
	[ $$proved -eq $(words $(MUTANT_RUNS)) ]

# A mutant that changes a tile output must come out shown different
mutant-equivalence-case:
	@mkdir -p $(MUTANT_BUILD)
	$(call mutant_trial,$(MUTANT_FAILING_CASE))
	@if grep -q ": shown different" $(MUTANT_BUILD)/$(MUTANT_FAILING_CASE)/outcome; then \
	  echo "case $(MUTANT_FAILING_CASE): shown different, as it must"; \
	else \
	  echo "case $(MUTANT_FAILING_CASE): expected shown different"; exit 1; \
	fi
