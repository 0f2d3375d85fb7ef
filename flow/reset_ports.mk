# ============================================================================
# reset_ports.mk : reset rules at the tile ports, with mutants 1 and 20
# ============================================================================

RESET_PORTS_BUILD   := $(BUILD)/reset-ports
RESET_PORTS_SCRIPT  := tests/cases/reset_ports/reset_ports.sh
RESET_PORTS_MUTANTS := 1_weight_bank_enable 20_collector_tile_register_reset

# $(call reset_ports_release,NAME,SOURCES): the unmodified release must pass,
# and each mutant must fail on a rule of tile_reset_check
define reset_ports_release
	@THREADS=$(THREADS) $(RESET_PORTS_SCRIPT) $(2) $(RESET_PORTS_BUILD)/$(1)/unmutated
	@for mutant in $(RESET_PORTS_MUTANTS); do \
	  THREADS=$(THREADS) $(RESET_PORTS_SCRIPT) $(2) $(RESET_PORTS_BUILD)/$(1)/$$mutant $(MUTANT_CASES)/$$mutant.sed; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "tile_reset_check" $(RESET_PORTS_BUILD)/$(1)/$$mutant/outcome; then \
	    echo "reset-ports $(1): mutant $$mutant must fail a reset rule of the tile"; exit 1; \
	  fi; \
	done
endef

.PHONY: reset-ports reset-ports-releases
reset-ports:
	$(call reset_ports_release,1.0,.)

# Release 1.1 and 2.0 share their RTL, as do 2.1 and 3.0; 4.0 adds the
# SRAM clock gates
reset-ports-releases: eco-sources eco21-sources eco40-sources
	$(call reset_ports_release,1.1,$(ECO_SRC))
	$(call reset_ports_release,2.1,$(ECO21_SRC))
	$(call reset_ports_release,4.0,$(BUILD)/eco-4.0/src)
