# ============================================================================
# handoff.mk : hand-off views of both levels for chip integration
# ============================================================================

# The hand-off is taken from what is built, checked and signed off. Like the
# checks, it starts no build of a level: it stops on any view that is missing,
# and on figures that were made from another layout than the one handed off.
HANDOFF          := $(BUILD)/handoff
HANDOFF_SESSIONS  = $(CHECKS_TIMING_SESSIONS) TT-func
HANDOFF_REPORTS   = summary.txt setup_ends.rpt setup_path.rpt hold_ends.rpt hold_path.rpt \
                    $(foreach tile,$(CHECKS_PLACEMENT),$(foreach check,setup hold,$(check)_$(tile)_ends.rpt $(check)_$(tile)_path.rpt))
HANDOFF_RULES     = $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_RELEASE  ?= 1.1
HANDOFF_TILE_SIGNOFF ?= $(SIGNOFF_OUT)/$(TILE)$(TILE_SUFFIX)
HANDOFF_TOP_SIGNOFF  ?= $(SIGNOFF_OUT)/$(TOP)$(TOP_SUFFIX)

# ---------------------------------------------------------------- views
# LEVEL:VIEW:SCOPE:SOURCE:NAME, copied to $(HANDOFF)/LEVEL/NAME. The kit's
# extraction rules have one corner, so each level has one SPEF for all three.
HANDOFF_TILE_VIEWS = \
  $(TILE):abstract:-:$(TILE_BUILD)/views/$(TILE).lef:$(TILE).lef \
  $(foreach corner,SS TT FF,$(TILE):liberty:$(corner):$(TILE_BUILD)/views/$(TILE)_$(corner).lib:$(TILE)_$(corner).lib) \
  $(TILE):netlist:-:$(TILE_BUILD)/6_final.v:$(TILE).v \
  $(TILE):parasitics:SS,TT,FF:$(CHECKS_PARASITICS)/tile.spef:$(TILE).spef \
  $(TILE):layout:-:$(TILE_BUILD)/6_final.gds:$(TILE).gds \
  $(TILE):routed_DEF:-:$(TILE_BUILD)/6_final.def:$(TILE).def \
  $(TILE):constraints:func:$(TILE_FUNC_SDC):$(TILE).func.sdc \
  $(TILE):constraints:shift:$(TILE_SHIFT_SDC):$(TILE).shift.sdc

# The top's GDS holds the tile's own layout, merged in by its GDS rule
HANDOFF_TOP_VIEWS = \
  $(TOP):layout:tile_merged:$(TOP_BUILD)/6_final.gds:$(TOP).gds \
  $(TOP):routed_DEF:-:$(TOP_BUILD)/6_final.def:$(TOP).def \
  $(TOP):netlist:-:$(TOP_BUILD)/6_final.v:$(TOP).v \
  $(TOP):parasitics:SS,TT,FF:$(CHECKS_PARASITICS)/top.spef:$(TOP).spef \
  $(TOP):constraints:func:$(TOP_FUNC_SDC):$(TOP).func.sdc \
  $(TOP):constraints:shift:$(TOP_SHIFT_SDC):$(TOP).shift.sdc

HANDOFF_FLAT_VIEWS = \
  $(foreach session,$(HANDOFF_SESSIONS),$(foreach report,$(HANDOFF_REPORTS),flat:timing:$(session):$(CHECKS_FLAT)/$(session)/$(report):$(session)/$(report)))

# The flat checks read copies of the layouts and of the tile's views
HANDOFF_COPIES = \
  $(CHECKS_COPY)/tile.v=$(TILE_BUILD)/6_final.v $(CHECKS_COPY)/tile.def=$(TILE_BUILD)/6_final.def \
  $(CHECKS_COPY)/top.v=$(TOP_BUILD)/6_final.v $(CHECKS_COPY)/top.def=$(TOP_BUILD)/6_final.def \
  $(CHECKS_COPY)/$(TILE).lef=$(TILE_BUILD)/views/$(TILE).lef \
  $(CHECKS_COPY)/$(TILE)_SS.lib=$(TILE_BUILD)/views/$(TILE)_SS.lib

# ---------------------------------------------------------------- flat figures
# Each session must have read the extracted wires of both levels, and be
# newer than the parasitics that the hand-off takes
define handoff_sessions
	@for session in $(HANDOFF_SESSIONS); do \
	  summary=$(CHECKS_FLAT)/$$session/summary.txt; \
	  test -s $$summary || { echo "handoff: $$summary is missing (make checks)"; exit 1; }; \
	  grep -qx "parasitics tile extracted, top extracted" $$summary || \
	    { echo "handoff: $$summary did not read extracted parasitics of both levels"; exit 1; }; \
	  for spef in $(CHECKS_PARASITICS)/tile.spef $(CHECKS_PARASITICS)/top.spef; do \
	    test $$summary -nt $$spef || { echo "handoff: $$summary is older than $$spef (make checks)"; exit 1; }; \
	  done; \
	done
	@for ports in $(foreach session,$(CHECKS_PORT_SESSIONS),$(CHECKS_PORTS)/$(session)/ports.txt); do \
	  test $$ports -nt $(CHECKS_PARASITICS)/tile.spef || { echo "handoff: $$ports is missing or older than the parasitics (make check-port-budgets)"; exit 1; }; \
	done
endef

# A verdict line of each check, judged again on the sessions handed off. A
# miss is written down and handed off. A judge that prints no verdict line
# stops the hand-off, since handoff.py reads every verdict file. The drops of
# both levels are added at each placement from the sign-off runs handed off.
HANDOFF_JUDGED := $(HANDOFF)/flat
HANDOFF_IR     := $(HANDOFF)/ir

# The clock check takes the placements, and writes its table of them, where
# the check's own rule does so
HANDOFF_CLOCK_OPTIONS = $(if $(CHECKS_PLACEMENT_LIST),--placements $(CHECKS_PLACEMENT_LIST)) \
                        $(if $(CHECKS_CLOCK_TABLE),--table $(HANDOFF_JUDGED)/clock_placements.txt)

define handoff_verdicts
	@mkdir -p $(HANDOFF_JUDGED)
	@$(PYTHON) checks/judge_timing.py flat_timing --srams $(CHECKS_SRAM_COUNT) --need $(subst $(checks_space),$(checks_comma),$(CHECKS_TIMING_SESSIONS)) \
	  $(foreach session,$(CHECKS_TIMING_SESSIONS),$(CHECKS_FLAT)/$(session)/summary.txt) > $(HANDOFF_JUDGED)/flat_timing.txt 2>&1 || true
	@$(PYTHON) checks/judge_timing.py clock_tree --insertion-limit 595 --skew-limit 100 $(HANDOFF_CLOCK_OPTIONS) \
	  --need $(subst $(checks_space),$(checks_comma),$(CHECKS_CLOCK_SESSIONS)) \
	  $(foreach session,$(CHECKS_CLOCK_SESSIONS),$(CHECKS_FLAT)/$(session)/summary.txt) > $(HANDOFF_JUDGED)/clock_tree.txt 2>&1 || true
	@$(CHECKS_PORT_BUDGETS) $(HANDOFF_JUDGED)/port_budgets.txt $(CHECKS_TILE_SDC) \
	  $(foreach session,$(CHECKS_PORT_SESSIONS),$(CHECKS_PORTS)/$(session)/ports.txt) > $(HANDOFF_JUDGED)/port_budgets_check.txt 2>&1 || true
	@mkdir -p $(HANDOFF_IR)
	@$(CHECKS_IR_LEVELS) --tile-ir $(HANDOFF_TILE_SIGNOFF)/ir --top-ir $(HANDOFF_TOP_SIGNOFF)/ir \
	  --table $(HANDOFF_IR)/ir_levels.txt > $(HANDOFF_IR)/ir_levels_check.txt 2>&1 || true
endef

# The scan chains, traced again in the netlists handed off, the tile's first
HANDOFF_SCAN := $(HANDOFF)/scan

define handoff_scan
	@mkdir -p $(HANDOFF_SCAN)
	@$(PYTHON) checks/scan_chains.py --netlist $(TILE_BUILD)/6_final.v --chains $(CHECKS_TILE_CHAINS) \
	  --out $(HANDOFF_SCAN)/tile_chains.txt > $(HANDOFF_SCAN)/trace.log 2>&1 || { cat $(HANDOFF_SCAN)/trace.log; exit 1; }
	@$(PYTHON) checks/scan_chains.py --netlist $(TOP_BUILD)/6_final.v --chains $(CHECKS_TOP_CHAINS) \
	  --block $(TILE) --block-chains $(HANDOFF_SCAN)/tile_chains.txt \
	  --out $(HANDOFF_SCAN)/top_chains.txt >> $(HANDOFF_SCAN)/trace.log 2>&1 || { cat $(HANDOFF_SCAN)/trace.log; exit 1; }
endef

HANDOFF_JUDGED_VIEWS = \
  scan:scan_chains:$(TILE):$(HANDOFF_SCAN)/tile_chains.txt:tile_chains.txt \
  scan:scan_chains:$(TOP):$(HANDOFF_SCAN)/top_chains.txt:top_chains.txt \
  $(foreach check,flat_timing clock_tree port_budgets_check,flat:verdict:-:$(HANDOFF_JUDGED)/$(check).txt:$(check).txt) \
  flat:port_budgets:func:$(HANDOFF_JUDGED)/port_budgets.txt:port_budgets.txt \
  ir:verdict:-:$(HANDOFF_IR)/ir_levels_check.txt:ir_levels_check.txt \
  ir:static_drop:VDD,VSS:$(HANDOFF_IR)/ir_levels.txt:ir_levels.txt \
  $(if $(CHECKS_CLOCK_TABLE),flat:clock_tree:SS$(checks_comma)TT$(checks_comma)FF:$(HANDOFF_JUDGED)/clock_placements.txt:clock_placements.txt)

# ---------------------------------------------------------------- hand-off
# make handoff collects release 1.1: the ECO's layouts of both levels, their
# checks and sign-off runs, and the ECO's committed tile views. make
# handoff-1.0 collects release 1.0 into a folder of its own, make
# handoff-1200 release 2.0, the 1.2 GHz speed grade, and make handoff-2.1
# the edited top of release 2.1 with the unchanged tile of 2.0.
.PHONY: handoff handoff-1.0 handoff-1200 handoff-2.1 handoff-3.0 handoff-4.0 handoff-views
handoff:
	$(MAKE) --no-print-directory handoff-views HANDOFF_RELEASE=1.1 HANDOFF=$(BUILD)/handoff \
	  TILE_BUILD=$(BUILD)/$(TILE)_eco TOP_BUILD=$(BUILD)/$(TOP)_eco CHECKS_BUILD=$(BUILD)/checks-eco \
	  TILE_COMMITTED_VIEWS=views/$(TILE)_eco \
	  HANDOFF_TILE_SIGNOFF=$(SIGNOFF_OUT)/$(TILE)-eco HANDOFF_TOP_SIGNOFF=$(SIGNOFF_OUT)/$(TOP)-eco

handoff-1.0:
	$(MAKE) --no-print-directory handoff-views HANDOFF_RELEASE=1.0 HANDOFF=$(BUILD)/handoff-1.0

handoff-1200:
	$(MAKE) --no-print-directory handoff-views GRADE=1200 HANDOFF_RELEASE=1200 HANDOFF=$(BUILD)/handoff-1200

handoff-2.1:
	$(MAKE) --no-print-directory handoff-views GRADE=1200 HANDOFF_RELEASE=2.1 HANDOFF=$(BUILD)/handoff-2.1 \
	  TOP_BUILD=$(BUILD)/$(TOP)_1200_eco CHECKS_BUILD=$(BUILD)/checks-eco21 \
	  HANDOFF_TOP_SIGNOFF=$(SIGNOFF_OUT)/$(TOP)_1200-eco CHECKS_TOP_SIGNOFF=$(SIGNOFF_OUT)/$(TOP)_1200-eco

# Release 3.0: the top of the rectangular outline beside the tile of 2.0
handoff-3.0:
	$(MAKE) --no-print-directory handoff-views GRADE=1200 OUTLINE=rect HANDOFF_RELEASE=3.0 HANDOFF=$(BUILD)/handoff-3.0

# Release 4.0: both levels of the power revision, the tile of 4.0 in the
# placements of 3.0
handoff-4.0:
	$(MAKE) --no-print-directory handoff-views GRADE=1200 POWER=lp HANDOFF_RELEASE=4.0 HANDOFF=$(BUILD)/handoff-4.0

# Release 5.0: the top of the compact outline beside the tile of 4.0
handoff-5.0:
	$(MAKE) --no-print-directory handoff-views GRADE=1200 POWER=lp OUTLINE=compact HANDOFF_RELEASE=5.0 HANDOFF=$(BUILD)/handoff-5.0

HANDOFF_NOTE_1.0  := release 1.0
HANDOFF_NOTE_1.1  := release 1.1: release 1.0 with the saturating result as an ECO on its routed layouts
HANDOFF_NOTE_1200 := release 2.0: the 1.2 GHz speed grade$(checks_comma) the function of release 1.1 at 833 ps with spare cells
HANDOFF_NOTE_2.1  := release 2.1: release 2.0 with the error cause as a metal-only ECO of its top on spare cells$(checks_comma) the tile of 2.0 unchanged
HANDOFF_NOTE_3.0  := release 3.0: the function of release 2.1 at 833 ps in a rectangular outline around four placements of the tile of 2.0$(checks_comma) the tile unchanged
HANDOFF_NOTE_4.0  := release 4.0: release 3.0 with its power recovered$(checks_comma) both levels built again with gated SRAM clocks$(checks_comma) the tile a drop-in for that of 2.0
HANDOFF_NOTE_5.0  := release 5.0: the engine of release 4.0 in a compact rectangle of 98$(checks_comma)401 um2$(checks_comma) the tile of 4.0 unchanged

handoff-views:
	@rm -rf $(HANDOFF)/$(TILE) $(HANDOFF)/$(TOP) $(HANDOFF)/flat $(HANDOFF)/ir $(HANDOFF_SCAN) $(HANDOFF)/manifest.txt $(HANDOFF)/SHA256SUMS
	$(handoff_sessions)
	$(handoff_verdicts)
	$(handoff_scan)
	@$(PYTHON) flow/handoff.py --out $(HANDOFF) --rules $(HANDOFF_RULES) \
	  $(addprefix --view ,$(HANDOFF_TILE_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_FLAT_VIEWS) $(HANDOFF_JUDGED_VIEWS)) \
	  $(addprefix --copy-of ,$(HANDOFF_COPIES)) \
	  $(foreach view,$(TILE_VIEW_FILES),--committed $(TILE_COMMITTED_VIEWS)/$(view)=$(TILE_BUILD)/views/$(view)) \
	  --signoff $(TILE)=$(HANDOFF_TILE_SIGNOFF) --signoff $(TOP)=$(HANDOFF_TOP_SIGNOFF) \
	  $(addprefix --verdict ,$(foreach check,flat_timing clock_tree port_budgets_check,$(HANDOFF_JUDGED)/$(check).txt)) \
	  --verdict $(HANDOFF_IR)/ir_levels_check.txt \
	  --note "$(HANDOFF_NOTE_$(HANDOFF_RELEASE))" \
	  --note "figures through an SRAM rest on the typical-only timing and power views of the kit's SRAMs and are estimates"
	@sed -n '3,/^$$/p' $(HANDOFF)/manifest.txt | cut -c1-200

# ---------------------------------------------------------------- integration tables
# The tables that the integration notes include, read from the hand-off. RUN
# names the run record of the layouts handed off, and every table names it.
INTEGRATION_TABLES ?= doc/tables
# The feed points of the outline: the L-shaped outline's own file, or the
# rectangular outline's sign-off configuration
INTEGRATION_FEEDS  ?= signoff/$(TOP)$(OUTLINE_SUFFIX).feeds.toml

.PHONY: integration-tables
integration-tables:
	@test -n "$(RUN)" || { echo "integration-tables: name the run of the hand-off, as RUN=<number of its run record>"; exit 1; }
	@$(PYTHON) flow/integration_tables.py --handoff $(HANDOFF) --run $(RUN) --tile $(TILE) --top $(TOP) \
	  --sessions $(HANDOFF_SESSIONS) --power-config $(INTEGRATION_FEEDS) --out $(INTEGRATION_TABLES)

# A table of the rebudget record, from the port budget check's table of the
# same final layouts: REBUDGET_SIDE=before for the grade's budgets ahead of
# its rebudget, after by default
REBUDGET_SIDE ?= after
REBUDGET_TABLE ?= $(INTEGRATION_TABLES)/rebudget$(GRADE_SUFFIX)_$(REBUDGET_SIDE).inc

.PHONY: rebudget-table
rebudget-table:
	@test -n "$(RUN)" || { echo "rebudget-table: name the run of the layouts, as RUN=<number of its run record>"; exit 1; }
	@$(PYTHON) flow/rebudget_table.py --table $(CHECKS_PORT_TABLE) --run $(RUN) --out $(REBUDGET_TABLE)
