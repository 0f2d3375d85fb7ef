# ============================================================================
# power.mk : power breakdown of both levels from their sign-off
# ============================================================================

# Sign-off output folders, as make signoff leaves them, or those of a release
# run kept elsewhere (BREAKDOWN_SIGNOFF=...). RUN names the run record.
BREAKDOWN_SIGNOFF  ?= $(BUILD)/signoff
BREAKDOWN_TABLES   ?= doc/tables
BREAKDOWN_BUILD    := $(BUILD)/power_breakdown
BREAKDOWN_TILE_RTL ?= rtl/tile/multiply_tile.sv
BREAKDOWN_TOP_RTL  ?= rtl/top/segment_engine.sv

# $(call power_breakdown,RELEASE,TILE,TOP): both levels' tables into
# BREAKDOWN_TABLES/power_RELEASE, the tile first, since the top counts it
define power_breakdown
	@test -n "$(RUN)" || { echo "power-breakdown-$(1): FAIL name the sign-off's run, as RUN=<number of its run record>"; exit 1; }
	@for level in $(2) $(3); do \
	  test -f $(BREAKDOWN_SIGNOFF)/$$level/report.json || \
	    { echo "power-breakdown-$(1): FAIL $(BREAKDOWN_SIGNOFF)/$$level/report.json is missing (make signoff)"; exit 1; }; \
	done
	@$(PYTHON) flow/power_breakdown.py --signoff $(BREAKDOWN_SIGNOFF)/$(2) --limits signoff/$(2).limits.toml \
	  --rtl $(BREAKDOWN_TILE_RTL) --prefix tile --out $(BREAKDOWN_TABLES)/power_$(1) --run $(RUN) --target power-breakdown-$(1)
	@$(PYTHON) flow/power_breakdown.py --signoff $(BREAKDOWN_SIGNOFF)/$(3) --limits signoff/$(3).limits.toml \
	  --rtl $(BREAKDOWN_TOP_RTL) --block $(BREAKDOWN_SIGNOFF)/$(2) --prefix top --out $(BREAKDOWN_TABLES)/power_$(1) \
	  --run $(RUN) --target power-breakdown-$(1)
endef

.PHONY: power-breakdown-3.0 power-breakdown-4.0 power-breakdown-5.0 power-breakdown-compare power-breakdown-case

# ---------------------------------------------------------------- releases
power-breakdown-3.0:
	$(call power_breakdown,3.0,multiply_tile_1200,segment_engine_1200_rect)

# The comparison follows once both releases have their tables
power-breakdown-4.0:
	$(call power_breakdown,4.0,multiply_tile_1200_lp,segment_engine_1200_lp)
	@if [ -f $(BREAKDOWN_TABLES)/power_3.0/top.json ]; then $(MAKE) --no-print-directory power-breakdown-compare; fi

power-breakdown-compare:
	@$(PYTHON) flow/power_compare.py --before $(BREAKDOWN_TABLES)/power_3.0 --after $(BREAKDOWN_TABLES)/power_4.0 \
	  --names 3.0,4.0 --target power-breakdown-compare

# Release 5.0 keeps the tile of 4.0, so its top is set beside that of 4.0
power-breakdown-5.0:
	$(call power_breakdown,5.0,multiply_tile_1200_lp,segment_engine_1200_compact)
	@test -f $(BREAKDOWN_TABLES)/power_4.0/top.json || \
	  { echo "power-breakdown-5.0: FAIL $(BREAKDOWN_TABLES)/power_4.0/top.json is missing (make power-breakdown-4.0)"; exit 1; }
	@$(PYTHON) flow/power_compare.py --before $(BREAKDOWN_TABLES)/power_4.0 --after $(BREAKDOWN_TABLES)/power_5.0 \
	  --names 4.0,5.0 --target power-breakdown-5.0

# ---------------------------------------------------------------- failing cases
# Each case edits one file of a copy of the tile's sign-off folder, named on
# a line '# file: PATH', and passes only when the breakdown exits non-zero
# with a FAIL line holding the text of its '# shows: TEXT' line.
# The cases of tests/cases/power_breakdown edit the tile of 3.0, those of
# tests/cases/power_breakdown_lp the tile of 4.0, whose SRAMs are gated:
# make power-breakdown-case BREAKDOWN_CASES=tests/cases/power_breakdown_lp
# BREAKDOWN_CASE_LEVEL=multiply_tile_1200_lp
BREAKDOWN_CASES      ?= tests/cases/power_breakdown
BREAKDOWN_CASE_NAMES := $(basename $(notdir $(wildcard $(BREAKDOWN_CASES)/*.sed)))
BREAKDOWN_CASE_LEVEL ?= multiply_tile_1200

power-breakdown-case: $(addprefix power-breakdown-case-,$(BREAKDOWN_CASE_NAMES))

power-breakdown-case-%: $(BREAKDOWN_CASES)/%.sed
	@test -f $(BREAKDOWN_SIGNOFF)/$(BREAKDOWN_CASE_LEVEL)/report.json || \
	  { echo "case $*: FAIL $(BREAKDOWN_SIGNOFF)/$(BREAKDOWN_CASE_LEVEL)/report.json is missing"; exit 1; }
	@rm -rf $(BREAKDOWN_BUILD)/cases/$* && mkdir -p $(BREAKDOWN_BUILD)/cases/$*
	@source=$(abspath $(BREAKDOWN_SIGNOFF)/$(BREAKDOWN_CASE_LEVEL)); copy=$(BREAKDOWN_BUILD)/cases/$*; \
	edited=$$(sed -n 's/^# file: //p' $<); shows=$$(sed -n 's/^# shows: //p' $<); \
	for entry in report.json power activity layout; do cp -rs $$source/$$entry $$copy/$$entry; done; \
	rm -f $$copy/$$edited && sed -f $< $$source/$$edited > $$copy/$$edited; \
	$(PYTHON) flow/power_breakdown.py --signoff $$copy --limits signoff/$(BREAKDOWN_CASE_LEVEL).limits.toml \
	  --rtl $(BREAKDOWN_TILE_RTL) --prefix tile --out $$copy/tables --run case --target power-breakdown-case \
	  > $$copy.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep "FAIL" $$copy.log | grep -q -F -e "$$shows"; then \
	  echo "case $*: $$(grep FAIL $$copy.log | cut -c1-200)"; \
	else \
	  echo "case $*: expected a FAIL showing '$$shows', got exit $$status"; cat $$copy.log; exit 1; \
	fi
