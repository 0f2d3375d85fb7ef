# ============================================================================
# Makefile : builds every level of the segment engine
# ============================================================================

SHELL        := /bin/bash
.DEFAULT_GOAL := all

BUILD        ?= build
THREADS      ?= 8
PYTHON       ?= python3
OPENROAD     ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# ---------------------------------------------------------------- kit views
VT_FLAVOURS := LVT RVT SLVT

# $(call corner_libs,SS|TT|FF): standard-cell Liberty of every flavour at one corner
corner_libs = $(foreach vt,$(VT_FLAVOURS), \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

TECH_LEF  := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# The SRAM macros have one typical view, which serves every corner
MACRO_NAMES := fakeram_256x64 fakeram7_128x64 fakeram_256x128
MACRO_LIBS  := $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
MACRO_LEFS  := $(foreach m,$(MACRO_NAMES),$(LEF_DIR)/$(m).lef)

# Cells kept out of synthesis and repair: the platform's small cells, which
# crowd the pins; scan flops and clock gates, which come only by hand or by
# the scan swap; DFFHQx4 and the other flops that have no scan twin; latches
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Layout may resize scan flops and clock gates, but adds no other kind
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# $(call count_flavours,NETLIST): cells of each threshold flavour, SRAMs apart
count_flavours = awk '/^ *[A-Za-z0-9_]+_ASAP7_75t_(L|R|SL) / { split($$1, name, "_"); n[name[length(name)]]++; total++ } \
  END { printf "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)\n", total, n["L"], n["R"], n["SL"], 100 * n["SL"] / total }' $(1)

# ---------------------------------------------------------------- content stamps
# A stage depends on a stamp of its inputs. The stamp is rewritten only when
# their content or the stage's settings change, so a touched file or a fresh
# checkout does not rebuild what is already built. Paths into the build
# folder are written alike however BUILD names it.
# $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | sed 's|  $(abspath $(BUILD))/|  BUILD/|; s|  $(BUILD)/|  BUILD/|'; echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:

# ---------------------------------------------------------------- speed grades
# GRADE=1200 builds the 1.2 GHz speed grade from the patched sources of
# release 1.1, with its own constraints, settings and build folders; without
# GRADE the rules build release 1.0
GRADE         ?=
GRADE_SUFFIX  := $(if $(GRADE),_$(GRADE))
GRADE_SOURCES := $(if $(GRADE),$(BUILD)/eco/src/)

# POWER=lp builds release 4.0: the grade's tile and the top in the
# rectangular outline with their power recovered, each in a build folder of
# its own, with settings files of their own read after the grade's
POWER        ?=
POWER_SUFFIX := $(if $(POWER),_$(POWER))

# OUTLINE=rect builds the grade's top in the rectangular outline of release
# 3.0 around the grade's tile, in a build folder of its own. Release 4.0
# keeps that outline. With POWER=lp, OUTLINE=compact builds the top of
# release 5.0, the top of 4.0 in a smaller rectangle around the tile of 4.0.
OUTLINE        ?= $(if $(POWER),rect)
OUTLINE_SUFFIX := $(if $(OUTLINE),_$(OUTLINE))
COMPACT        := $(filter compact,$(OUTLINE))

# The names of the levels' build folders and sign-off configurations
TILE_SUFFIX := $(GRADE_SUFFIX)$(POWER_SUFFIX)
TOP_SUFFIX  := $(GRADE_SUFFIX)$(if $(COMPACT),_compact,$(if $(POWER),$(POWER_SUFFIX),$(OUTLINE_SUFFIX)))

# ---------------------------------------------------------------- tools and levels
include tools/tools.mk
# The release ECO's rules read the levels' own, so they come last
-include $(filter-out flow/eco%.mk,$(sort $(wildcard flow/*.mk)))
-include $(sort $(wildcard flow/eco*.mk))

.PHONY: all
all: $(ALL_TARGETS)

# ---------------------------------------------------------------- continuous integration
# Locked limits, design, bench, coverage and mutants at both levels, the reset
# rules at the tile ports with the mutants that they must catch, the tile's flow
# through placement with its checks and proof, and the early constraint run of
# every level: the tile on its placed layout, the top on its netlist
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-lock ci-function ci-early ci-eco ci-1200
# The sign-off's function checks of 1.0 (mutants the longest of them) read
# only the sources and run beside the builds, which run one after another
ci: ci-lock
	$(MAKE) -j2 ci-function ci-builds
	$(MAKE) GRADE=1200 ci-eco21-proof
	@echo "ci: every step passed"

.PHONY: ci-builds
ci-builds:
	$(MAKE) -j1 reset-ports ci-tile ci-early ci-eco ci-1200 ci-eco21 ci-3.0 ci-eco40 ci-4.0 ci-5.0

ci-lock:
	signoff lock

ci-function:
	signoff run signoff/segment_engine.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-segment_engine-function
	signoff run signoff/multiply_tile.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-multiply_tile-function

# Release 1.1: the patches applied to a copy of the frozen sources, the
# design descriptions checked against those of 1.0, the design and bench
# checks of both levels on the copy, and the cases that must fail
ci-eco: eco-sources
	$(MAKE) eco-designs-check eco-case-design-drift eco-case-saturation
	signoff run signoff/segment_engine_eco.toml --only design,bench --out $(SIGNOFF_OUT)/ci-segment_engine-eco-function
	signoff run signoff/multiply_tile_eco.toml --only design,bench --out $(SIGNOFF_OUT)/ci-multiply_tile-eco-function

ci-early: $(TILE_BUILD)/2_place.def ci-early-top
	signoff run signoff/$(TILE)$(TILE_SUFFIX).toml --early $(TILE_BUILD)/2_place.def --out $(SIGNOFF_OUT)/ci-$(TILE)$(TILE_SUFFIX)-early

.PHONY: ci-early-top ci-3.0
ci-early-top: $(TOP_BUILD)/synth/synth.v
	signoff run signoff/$(TOP)$(TOP_SUFFIX).toml --early $(TOP_BUILD)/synth/synth.v \
	  --out $(SIGNOFF_OUT)/ci-$(TOP)$(TOP_SUFFIX)-early

# Release 3.0: the early run of the rectangular top on its netlist
ci-3.0: eco-sources eco21-sources
	$(MAKE) GRADE=1200 OUTLINE=rect ci-early-top

# Release 4.0: the early run of both levels of the power revision, the tile
# on its placed layout and the top on its netlist
.PHONY: ci-4.0
ci-4.0: eco-sources eco21-sources eco40-sources
	$(MAKE) GRADE=1200 POWER=lp ci-early

# Release 5.0: the early run of the compact top on its netlist
.PHONY: ci-5.0
ci-5.0: eco-sources eco21-sources eco40-sources
	$(MAKE) GRADE=1200 POWER=lp OUTLINE=compact ci-early-top

# The 1.2 GHz grade: its tile through placement with the floorplan, scan and
# constraint checks and the proof, and the early run of both its levels
ci-1200: eco-sources
	$(MAKE) GRADE=1200 ci-tile ci-early

# ---------------------------------------------------------------- sign-off
# Every level from its sources to GDS, the tile's whole run before the top's,
# which needs it, and then the project's own checks on the final layouts:
# first release 1.0, then release 1.1, the ECO on 1.0's routed layouts
# (flow/eco.mk), then release 2.0, the 1.2 GHz grade, then release 2.1,
# the metal-only ECO on the top of 2.0 (flow/eco21_layout.mk), then release
# 3.0, the top of 2.1 in a rectangular outline around the tile of 2.0,
# release 4.0, both levels of 3.0 built again with their power recovered,
# and last release 5.0, the top of 4.0 in a compact rectangle. SIGNOFF_FLAGS
# passes --record or --release to all eleven whole runs; RUN names the run
# record in the tables of the power breakdown.
.PHONY: signoff signoff-1.0 signoff-1200 signoff-2.1 signoff-3.0 signoff-4.0 signoff-5.0 signoff-tile signoff-top
signoff:
	$(MAKE) signoff-1.0
	$(MAKE) signoff-eco
	$(MAKE) signoff-1200
	$(MAKE) signoff-2.1
	$(MAKE) signoff-3.0
	$(MAKE) signoff-4.0
	$(MAKE) signoff-5.0

signoff-1.0:
	$(MAKE) signoff-tile
	$(MAKE) signoff-top
	$(MAKE) checks
	$(MAKE) floorplan-checks

# The grade builds from the patched sources of 1.1
signoff-1200: eco-sources
	$(MAKE) GRADE=1200 signoff-tile
	$(MAKE) GRADE=1200 signoff-top
	$(MAKE) GRADE=1200 checks
	$(MAKE) GRADE=1200 floorplan-checks

# Release 2.1 on a built 2.0: the edit, its layout and proof, the top's
# whole run, the project's checks and the floorplan check of the edited top
signoff-2.1: eco21-sources
	$(MAKE) GRADE=1200 eco21-layout
	signoff run signoff/$(TOP)_1200_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_1200-eco
	$(MAKE) GRADE=1200 checks-eco21
	$(MAKE) GRADE=1200 $(TOP)-check-floorplan-eco21

# Release 3.0 on a built 2.0 tile, whose sign-off run is the levels input
# of the new top: the top's build and whole run, the project's checks and
# the floorplan check of the outline with its cases
signoff-3.0: eco-sources eco21-sources
	$(MAKE) GRADE=1200 OUTLINE=rect signoff-top
	$(MAKE) GRADE=1200 OUTLINE=rect checks
	$(MAKE) GRADE=1200 OUTLINE=rect $(TOP)-check-floorplan $(TOP)-check-floorplan-cases

# Release 4.0 from the sources of 4.0: the tile's whole run before the
# top's, which reads it as its levels input, then the project's checks of
# the power build (drop-in and spare masters among them), the floorplan
# checks of both levels with their cases, and the power breakdown of 4.0
# beside that of 3.0, whose failing cases run on the tile's new run
signoff-4.0: eco-sources eco21-sources eco40-sources
	$(MAKE) GRADE=1200 POWER=lp signoff-tile
	$(MAKE) GRADE=1200 POWER=lp signoff-top
	$(MAKE) GRADE=1200 POWER=lp checks
	$(MAKE) GRADE=1200 POWER=lp $(TILE)-check-floorplan $(TILE)-check-floorplan-cases \
	  $(TOP)-check-floorplan $(TOP)-check-floorplan-cases
	$(MAKE) power-breakdown-4.0 RUN=$(or $(RUN),working)
	$(MAKE) power-breakdown-case
	$(MAKE) power-breakdown-case BREAKDOWN_CASES=tests/cases/power_breakdown_lp BREAKDOWN_CASE_LEVEL=$(TILE)_1200_lp

# Release 5.0 on the tile of 4.0, whose sign-off run is the levels input of
# the compact top (run by signoff-4.0 first, here only where it is missing):
# the top's build and whole run, the project's checks, the floorplan checks
# of the outline with their cases, and the top's power beside that of 4.0
signoff-5.0: eco-sources eco21-sources eco40-sources
	@test -f $(SIGNOFF_OUT)/$(TILE)_1200_lp/report.json || $(MAKE) GRADE=1200 POWER=lp signoff-tile
	$(MAKE) GRADE=1200 POWER=lp OUTLINE=compact signoff-top
	$(MAKE) GRADE=1200 POWER=lp OUTLINE=compact checks
	$(MAKE) GRADE=1200 POWER=lp OUTLINE=compact $(TOP)-check-floorplan $(TOP)-check-floorplan-cases
	$(MAKE) power-breakdown-5.0 RUN=$(or $(RUN),working)

# Floorplan targets of both levels on their final layouts, with the cases
# that each check must fail
.PHONY: floorplan-checks
floorplan-checks: multiply_tile-check-floorplan multiply_tile-check-floorplan-cases \
                  segment_engine-check-floorplan segment_engine-check-floorplan-cases

signoff-tile: $(TILE_BUILD)/6_final.gds $(TILE_BUILD)/views/$(TILE)_SS.lib \
              $(TILE_BUILD)/views/$(TILE)_TT.lib $(TILE_BUILD)/views/$(TILE)_FF.lib
	signoff run signoff/$(TILE)$(TILE_SUFFIX).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TILE)$(TILE_SUFFIX)

signoff-top: $(TOP_BUILD)/6_final.gds
	signoff run signoff/$(TOP)$(TOP_SUFFIX).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)$(TOP_SUFFIX)
