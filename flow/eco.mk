# ============================================================================
# eco.mk : release 1.1, a functional ECO on the released layouts of 1.0
# ============================================================================
# The frozen sources of release 1.0 stay as they are. The ECO's changes to
# the RTL, the model, the vector generator and the benches stand as patches
# in eco/, applied in the order of their names to a copy of the frozen
# sources in the build folder. The copy is what the ECO's synthesis, its
# sign-off configurations and its bench runs read.

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_STAMP   := $(ECO_DIR)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FROZEN  := rtl tb model models
ECO_FROZEN_FILES := $(sort $(shell find $(ECO_FROZEN) -type f -not -name '*.pyc'))

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

# ---------------------------------------------------------------- patched copy
# The copy is made again whenever a frozen file or a patch changes. Each patch
# must apply cleanly: a fuzzy or rejected hunk stops the build.
$(ECO_STAMP)/sources: FORCE
	$(call content_stamp,$@,$(ECO_FROZEN_FILES) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_STAMP)/sources
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_FROZEN) $(ECO_SRC)/
	@find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for p in $(ECO_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$p \
	    || { echo "eco: $$p does not apply to the frozen sources"; exit 1; }; \
	  echo "eco: applied $$p"; \
	done
	@$(PYTHON) $(ECO_SRC)/model/gen_vectors.py --out $(ECO_SRC)/tb/vectors > $(ECO_DIR)/vectors.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/vectors.log; exit 1; }
	@echo "eco: vectors written again by the patched generator into $(ECO_SRC)/tb/vectors"
	@touch $@

# ---------------------------------------------------------------- tile: synthesis of the patched RTL
# The netlist that the ECO's equivalence compares with: the patched RTL,
# synthesized as the tile of 1.0 was
ECO_TILE       := multiply_tile
ECO_TILE_BUILD := $(BUILD)/$(ECO_TILE)_eco
ECO_TILE_SOURCES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TILE_SOURCES))

$(ECO_STAMP)/tile_synth: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$@,$(ECO_TILE_SOURCES) $(TILE_FUNC_SDC) $(SYNTH_SCRIPT),$(SYNTH_VERSION) $(DONT_USE) $(call corner_libs,SS) $(MACRO_LIBS))

$(ECO_TILE_BUILD)/synth/synth.v: $(ECO_STAMP)/tile_synth
	@mkdir -p $(@D)
	$(call run_synthesis,$(ECO_TILE),$(ECO_TILE_SOURCES),$(TILE_FUNC_SDC),$(@D))
	@$(call count_flavours,$@) | tee $(@D)/reports/flavours.rpt

.PHONY: $(ECO_TILE)-eco-synth
$(ECO_TILE)-eco-synth: $(ECO_TILE_BUILD)/synth/synth.v

# ---------------------------------------------------------------- tile: the ECO stage on the routed 1.0 database
ECO_TILE_LAYOUT_ENV := $(subst BUILD_DIR=$(TILE_BUILD),BUILD_DIR=$(ECO_TILE_BUILD),$(TILE_LAYOUT_ENV)) \
                       FF_LIBS="$(call corner_libs,FF)" ECO_START=$(TILE_BUILD)/6_final.odb
ECO_TILE_INPUTS := $(TILE_BUILD)/6_final.odb $(TILE_SETUP) flow/lib/eco.tcl flow/$(ECO_TILE)/eco.tcl

$(ECO_STAMP)/tile_layout: $(TILE_BUILD)/6_final.odb FORCE
	$(call content_stamp,$@,$(ECO_TILE_INPUTS),$(LAYOUT_VERSION) $(THREADS) $(LAYOUT_DONT_USE))

$(ECO_TILE_BUILD)/6_final.odb $(ECO_TILE_BUILD)/6_final.def $(ECO_TILE_BUILD)/6_final.v &: $(ECO_STAMP)/tile_layout
	$(call run_layout,$(ECO_TILE_LAYOUT_ENV),flow/$(ECO_TILE)/eco.tcl,$(ECO_TILE_BUILD)/logs/6_eco.log)
	@grep "^6_eco" $(ECO_TILE_BUILD)/logs/6_eco.log

$(ECO_TILE_BUILD)/6_final.gds: $(ECO_TILE_BUILD)/6_final.def flow/segment_engine/gds.py
	@$(PYTHON) flow/segment_engine/gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(TILE_KIT_GDS) \
	  --allow-empty 'fakeram.*' --out $@ > $(ECO_TILE_BUILD)/logs/6_gds.log 2>&1 || { tail $(ECO_TILE_BUILD)/logs/6_gds.log; exit 1; }
	@tail -1 $(ECO_TILE_BUILD)/logs/6_gds.log

.PHONY: $(ECO_TILE)-eco
$(ECO_TILE)-eco: $(ECO_TILE_BUILD)/6_final.gds

# ---------------------------------------------------------------- tile: proof of the edit
# The ECO's netlist against the patched RTL, ahead of the sign-off's own
# equivalence and RTL checks
.PHONY: $(ECO_TILE)-eco-equivalence
$(ECO_TILE)-eco-equivalence: $(ECO_TILE_BUILD)/6_final.v $(ECO_TILE_BUILD)/synth/synth.v
	$(call run_equivalence,$(ECO_TILE),$(ECO_TILE_BUILD)/6_final.v,$(ECO_TILE_BUILD)/synth/stages,$(ECO_TILE_BUILD)/equivalence,$(ECO_TILE_SOURCES))

# ---------------------------------------------------------------- tile: views of the ECO
# As for 1.0: one corner a session, from the SDC without driving cells, with
# the tree's latency and the extracted wires of the ECO's final layout
ECO_TILE_VIEW_ENV := VIEW_STAGE=6_final VIEW_TREE=yes VIEW_EXTRACT=yes VIEW_SDC=$(TILE_BUILD)/views/$(ECO_TILE).views.sdc
ECO_TILE_VIEW_HEADER = $(ECO_TILE) $(1), written by make $(ECO_TILE)-eco-views with flow/lib/views.tcl from the final layout of the ECO of the tile, release 1.1

# $(call eco_view_header,LEF|LIB,FILE,WHAT)
define eco_view_header
	@sed -i $(if $(filter LEF,$(1)),-e '1i\# $(call ECO_TILE_VIEW_HEADER,$(3))' -e '1{/^#/d}',-e '1i\/* $(call ECO_TILE_VIEW_HEADER,$(3)) */' -e '1{/^\/\*.*\*\/ *$$/d}') $(2)
	@! grep -n -i "$(LAYOUT_TOOL)" $(2) | head -3 | sed 's|^|$(2): names the router: |' | grep .
endef

$(ECO_TILE_BUILD)/views/$(ECO_TILE)_SS.lib $(ECO_TILE_BUILD)/views/$(ECO_TILE).lef &: $(ECO_TILE_BUILD)/6_final.odb $(TILE_BUILD)/views/$(ECO_TILE).views.sdc flow/lib/views.tcl
	$(call run_layout,$(ECO_TILE_LAYOUT_ENV) $(ECO_TILE_VIEW_ENV) VIEW_CORNER=SS VIEW_LIBS="$(call corner_libs,SS)" VIEW_LEF=yes,flow/lib/views.tcl,$(ECO_TILE_BUILD)/logs/views_SS.log)
	$(call eco_view_header,LEF,$(ECO_TILE_BUILD)/views/$(ECO_TILE).lef,abstract)
	$(call eco_view_header,LIB,$(ECO_TILE_BUILD)/views/$(ECO_TILE)_SS.lib,timing view at SS)

$(ECO_TILE_BUILD)/views/$(ECO_TILE)_%.lib: $(ECO_TILE_BUILD)/6_final.odb $(TILE_BUILD)/views/$(ECO_TILE).views.sdc flow/lib/views.tcl
	$(call run_layout,$(ECO_TILE_LAYOUT_ENV) $(ECO_TILE_VIEW_ENV) VIEW_CORNER=$* VIEW_LIBS="$(call corner_libs,$*)" VIEW_LEF=,flow/lib/views.tcl,$(ECO_TILE_BUILD)/logs/views_$*.log)
	$(call eco_view_header,LIB,$@,timing view at $*)

ECO_TILE_VIEWS := $(addprefix $(ECO_TILE_BUILD)/views/,$(TILE_VIEW_FILES))

.PHONY: $(ECO_TILE)-eco-views $(ECO_TILE)-eco-views-commit
$(ECO_TILE)-eco-views: $(ECO_TILE_VIEWS)

# Committed copies in views/multiply_tile_eco, compared by the ECO's sign-off
$(ECO_TILE)-eco-views-commit:
	@for view in $(TILE_VIEW_FILES); do \
	  built=$(ECO_TILE_BUILD)/views/$$view; \
	  test -s $$built || { echo "views: $$built is missing"; exit 1; }; \
	  test $$built -nt $(ECO_TILE_BUILD)/6_final.odb || { echo "views: $$built is older than $(ECO_TILE_BUILD)/6_final.odb"; exit 1; }; \
	  head -1 $$built | grep -q "written by make $(ECO_TILE)-eco-views" || { echo "views: $$built lacks the project header on its first line"; exit 1; }; \
	  ! grep -q -i "$(LAYOUT_TOOL)" $$built || { echo "views: $$built names the router"; exit 1; }; \
	done
	@mkdir -p views/$(ECO_TILE)_eco
	@cp $(ECO_TILE_VIEWS) views/$(ECO_TILE)_eco/
	@echo "views: $(TILE_VIEW_FILES) copied from $(ECO_TILE_BUILD)/views to views/$(ECO_TILE)_eco/"

# ---------------------------------------------------------------- top: the ECO stage on the routed 1.0 database
# The released top, read with the ECO's tile views; repaired only where
# those views call for it (flow/segment_engine/eco.tcl)
ECO_TOP       := segment_engine
ECO_TOP_BUILD := $(BUILD)/$(ECO_TOP)_eco
ECO_TILE_LEF    := $(ECO_TILE_BUILD)/views/$(ECO_TILE).lef
ECO_TILE_LIB_SS := $(ECO_TILE_BUILD)/views/$(ECO_TILE)_SS.lib
ECO_TILE_LIB_FF := $(ECO_TILE_BUILD)/views/$(ECO_TILE)_FF.lib

ECO_TOP_LAYOUT_ENV := LEVEL=$(ECO_TOP) BUILD_DIR=$(ECO_TOP_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
                      TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" \
                      MACRO_LEFS="$(LEF_DIR)/fakeram_256x128.lef $(ECO_TILE_LEF)" \
                      SS_LIBS="$(call corner_libs,SS)" FF_LIBS="$(call corner_libs,FF)" \
                      MACRO_LIBS="$(LIB_DIR)/fakeram_256x128.lib $(ECO_TILE_LIB_SS)" \
                      SS_MACRO_LIBS="$(LIB_DIR)/fakeram_256x128.lib $(ECO_TILE_LIB_SS)" \
                      FF_MACRO_LIBS="$(LIB_DIR)/fakeram_256x128.lib $(ECO_TILE_LIB_FF)" \
                      FLOW_SDC=$(TOP_FLOW_SDC) LAYOUT_DONT_USE="$(LAYOUT_DONT_USE)" \
                      ECO_START=$(TOP_BUILD)/6_final.odb ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
ECO_TOP_INPUTS := $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_SETUP) \
                  flow/$(ECO_TOP)/corners.tcl flow/lib/eco.tcl flow/$(ECO_TOP)/eco.tcl \
                  $(ECO_TILE_LEF) $(ECO_TILE_LIB_SS) $(ECO_TILE_LIB_FF)

$(ECO_STAMP)/top_layout: $(TOP_BUILD)/6_final.odb $(ECO_TILE_LEF) $(ECO_TILE_LIB_SS) $(ECO_TILE_LIB_FF) FORCE
	$(call content_stamp,$@,$(ECO_TOP_INPUTS),$(LAYOUT_VERSION) $(THREADS) $(LAYOUT_DONT_USE) $(ECO_HOLD_MARGIN))

$(ECO_TOP_BUILD)/6_final.odb $(ECO_TOP_BUILD)/6_final.def $(ECO_TOP_BUILD)/6_final.v &: $(ECO_STAMP)/top_layout
	$(call run_layout,$(ECO_TOP_LAYOUT_ENV),flow/$(ECO_TOP)/eco.tcl,$(ECO_TOP_BUILD)/logs/6_eco.log)
	@grep "^6_eco" $(ECO_TOP_BUILD)/logs/6_eco.log

# The assembled GDS merges the ECO's tile
$(ECO_TOP_BUILD)/6_final.gds: $(ECO_TOP_BUILD)/6_final.def flow/$(TOP)/gds.py $(ECO_TILE_BUILD)/6_final.gds
	$(PYTHON_EXE) flow/$(TOP)/gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(LEF_DIR)/fakeram_256x128.lef $(ECO_TILE_LEF) \
	  --gds $(TOP_KIT_GDS) $(ECO_TILE_BUILD)/6_final.gds \
	  --allow-empty 'fakeram.*' --out $@ > $(ECO_TOP_BUILD)/logs/6_gds.log 2>&1 || { tail $(ECO_TOP_BUILD)/logs/6_gds.log; exit 1; }
	@tail -1 $(ECO_TOP_BUILD)/logs/6_gds.log

.PHONY: $(ECO_TOP)-eco
$(ECO_TOP)-eco: $(ECO_TOP_BUILD)/6_final.gds

# ---------------------------------------------------------------- sign-off of the ECO
# Both levels of release 1.1 after both of 1.0, which they start from: the
# tile's whole run before the top's, whose levels check reads it, then the
# project's checks and the floorplan checks on the ECO's final layouts
.PHONY: signoff-eco signoff-tile-eco signoff-top-eco
signoff-eco:
	$(MAKE) signoff-tile-eco
	$(MAKE) signoff-top-eco
	$(MAKE) checks-eco
	$(MAKE) floorplan-checks-eco

signoff-tile-eco: $(ECO_SRC)/applied $(ECO_TILE_BUILD)/synth/synth.v $(ECO_TILE_BUILD)/6_final.gds $(ECO_TILE_VIEWS)
	signoff run signoff/$(ECO_TILE)_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(ECO_TILE)-eco

signoff-top-eco: $(ECO_SRC)/applied $(ECO_TOP_BUILD)/6_final.gds
	signoff run signoff/$(ECO_TOP)_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(ECO_TOP)-eco

# ---------------------------------------------------------------- project checks on the ECO's layouts
# The checks of 1.0 (flow/checks.mk), run on the ECO's netlists, layouts,
# tile views and sign-off runs, into a folder of their own. The tile's
# utilization is judged at its floorplan, which the ECO keeps, with the
# ECO's routed figure beside it. The four-state run reads the patched RTL.
ECO_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('eco/$(ECO_TOP).json'))['files']))")
ECO_CHECKS_BUILD := $(BUILD)/checks-eco
ECO_CHECKS_VARS = CHECKS_BUILD=$(ECO_CHECKS_BUILD) \
  CHECKS_TILE_NETLIST=$(ECO_TILE_BUILD)/6_final.v CHECKS_TILE_DEF=$(ECO_TILE_BUILD)/6_final.def \
  CHECKS_TOP_NETLIST=$(ECO_TOP_BUILD)/6_final.v CHECKS_TOP_DEF=$(ECO_TOP_BUILD)/6_final.def \
  CHECKS_TILE_VIEWS=$(ECO_TILE_BUILD)/views CHECKS_TILE_FLOORPLAN_DEF=$(TILE_BUILD)/1_floorplan.def \
  CHECKS_TILE_SYNTH=$(ECO_TILE_BUILD)/synth/synth.v CHECKS_FOUR_STATE_RTL="$(ECO_RTL)" \
  CHECKS_TILE_SIGNOFF=$(SIGNOFF_OUT)/$(ECO_TILE)-eco CHECKS_TOP_SIGNOFF=$(SIGNOFF_OUT)/$(ECO_TOP)-eco

.PHONY: checks-eco check-scan-unchanged check-top-as-released
checks-eco:
	$(MAKE) --no-print-directory checks $(ECO_CHECKS_VARS)
	$(MAKE) --no-print-directory check-scan-unchanged
	$(MAKE) --no-print-directory check-top-as-released

# Where the top's ECO stage found nothing called for, the ECO's top must be
# the released top: its DEF (placement, fill, wires, vias, pins) and its
# netlist equal to those of 1.0, byte for byte. The sign-off's frozen table
# of the top covers the netlist only, since it takes no start that equals
# the final layout.
# $(call eco_top_as_released,ECO DEF,ECO NETLIST)
define eco_top_as_released
	@if ! grep -q "^nothing" $(ECO_TOP_BUILD)/reports/6_eco/called_for.txt 2>/dev/null; then \
	  echo "CHECK top_as_released: FAIL the top's ECO stage found repair called for, or left no record: $$(head -1 $(ECO_TOP_BUILD)/reports/6_eco/called_for.txt 2>&1)"; exit 1; \
	fi; \
	status=0; for pair in "$(1) $(TOP_BUILD)/6_final.def" "$(2) $(TOP_BUILD)/6_final.v"; do \
	  set -- $$pair; \
	  if cmp -s $$1 $$2; then echo "$$(basename $$1) equal"; else echo "$$1 differs from $$2: $$(cmp $$1 $$2 2>&1 | head -1)"; status=1; fi; \
	done > $(ECO_DIR)/top_as_released.log; \
	if [ $$status -eq 0 ]; then \
	  echo "CHECK top_as_released: PASS the ECO's top is the released top ($$(paste -s -d ';' $(ECO_DIR)/top_as_released.log | sed 's/;/, /g'); nothing called for)"; \
	else \
	  echo "CHECK top_as_released: FAIL $$(paste -s -d ';' $(ECO_DIR)/top_as_released.log | sed 's/;/; /g')"; exit 1; \
	fi
endef

check-top-as-released:
	$(call eco_top_as_released,$(ECO_TOP_BUILD)/6_final.def,$(ECO_TOP_BUILD)/6_final.v)
	$(MAKE) --no-print-directory eco-case-top-cell-moved

# The case: one cell of the ECO's top DEF moved by a site must fail it
.PHONY: eco-case-top-cell-moved eco-top-compare
eco-case-top-cell-moved:
	@mkdir -p $(ECO_DIR)/cases
	@sed -f tests/cases/eco/top_cell_moved.sed $(ECO_TOP_BUILD)/6_final.def > $(ECO_DIR)/cases/top_cell_moved.def
	@if $(MAKE) --no-print-directory eco-top-compare ECO_TOP_DEF_UNDER_TEST=$(ECO_DIR)/cases/top_cell_moved.def > $(ECO_DIR)/cases/top_cell_moved.log 2>&1; then \
	  echo "case top_cell_moved: the check passed"; cat $(ECO_DIR)/cases/top_cell_moved.log; exit 1; \
	elif grep -q "^CHECK top_as_released: FAIL .*top_cell_moved.def differs" $(ECO_DIR)/cases/top_cell_moved.log; then \
	  echo "case top_cell_moved: $$(grep '^CHECK' $(ECO_DIR)/cases/top_cell_moved.log | cut -c1-200)"; \
	else \
	  echo "case top_cell_moved: the check failed for another reason"; cat $(ECO_DIR)/cases/top_cell_moved.log; exit 1; \
	fi

eco-top-compare:
	$(call eco_top_as_released,$(ECO_TOP_DEF_UNDER_TEST),$(ECO_TOP_BUILD)/6_final.v)

# The ECO adds no flop, so every chain of both levels, traced in the ECO's
# netlists, must equal the chain of 1.0: its length and inversion, and its
# scan flops in shift order
# $(call eco_same_chains,BASE FOLDER,ECO FOLDER[,BASE RELEASE])
define eco_same_chains
	@status=0; for file in tile_chains tile_flops top_chains top_flops; do \
	  released=$(1)/$$file.txt; eco=$(2)/$$file.txt; \
	  if [ ! -s $$released ] || [ ! -s $$eco ]; then echo "$$file: $$released or $$eco is missing"; status=1; \
	  elif ! cmp -s $$released $$eco; then echo "$$file: differs from $(if $(3),$(3),1.0) at line $$(cmp $$released $$eco | sed 's/.*line //')"; status=1; \
	  else echo "$$file: $$(grep -c . $$eco) lines equal"; fi; \
	done > $(ECO_DIR)/scan_unchanged.log; \
	if [ $$status -eq 0 ]; then \
	  echo "CHECK scan_unchanged: PASS chains of both levels equal to $(if $(3),$(3),1.0) ($$(paste -s -d ';' $(ECO_DIR)/scan_unchanged.log | sed 's/;/; /g'))"; \
	else \
	  echo "CHECK scan_unchanged: FAIL $$(paste -s -d ';' $(ECO_DIR)/scan_unchanged.log | sed 's/;/; /g')"; exit 1; \
	fi
endef

check-scan-unchanged:
	$(call eco_same_chains,$(CHECKS_SCAN),$(ECO_CHECKS_BUILD)/scan)
	$(MAKE) --no-print-directory eco-case-scan-swapped

# The case: two flops of the ECO's tile chain swapped must fail it
.PHONY: eco-case-scan-swapped
eco-case-scan-swapped:
	@rm -rf $(ECO_DIR)/cases/scan_swapped && mkdir -p $(ECO_DIR)/cases/scan_swapped
	@cp $(ECO_CHECKS_BUILD)/scan/*_chains.txt $(ECO_CHECKS_BUILD)/scan/top_flops.txt $(ECO_DIR)/cases/scan_swapped/
	@sed -f tests/cases/eco/scan_flops_swapped.sed $(ECO_CHECKS_BUILD)/scan/tile_flops.txt > $(ECO_DIR)/cases/scan_swapped/tile_flops.txt
	@if $(MAKE) --no-print-directory eco-scan-compare ECO_SCAN_A=$(CHECKS_SCAN) ECO_SCAN_B=$(ECO_DIR)/cases/scan_swapped \
	     > $(ECO_DIR)/cases/scan_swapped.log 2>&1; then \
	  echo "case scan_flops_swapped: the check passed"; cat $(ECO_DIR)/cases/scan_swapped.log; exit 1; \
	elif grep -q "^CHECK scan_unchanged: FAIL .*tile_flops: differs" $(ECO_DIR)/cases/scan_swapped.log; then \
	  echo "case scan_flops_swapped: $$(grep '^CHECK' $(ECO_DIR)/cases/scan_swapped.log | cut -c1-200)"; \
	else \
	  echo "case scan_flops_swapped: the check failed for another reason"; cat $(ECO_DIR)/cases/scan_swapped.log; exit 1; \
	fi

.PHONY: eco-scan-compare
eco-scan-compare:
	$(call eco_same_chains,$(ECO_SCAN_A),$(ECO_SCAN_B))

# ---------------------------------------------------------------- floorplan checks on the ECO's layouts
.PHONY: floorplan-checks-eco
floorplan-checks-eco:
	$(TILE_CHECK) --def $(ECO_TILE_BUILD)/6_final.def
	$(TOP_CHECK) --def $(ECO_TOP_BUILD)/6_final.def
