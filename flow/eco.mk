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
