# ============================================================================
# checks.mk : project checks beside the sign-off run
# ============================================================================

# Each check prints one line 'CHECK NAME: PASS|FAIL figure' and stops make on
# a miss. A check that cannot run fails the same way. The flat sessions take
# four threads each: run 'make -j3 checks' to keep three of them going.

CHECKS_BUILD   := $(BUILD)/checks$(TOP_SUFFIX)
CHECKS_THREADS ?= 4
CHECKS_TIMEOUT ?= 1800
STA            ?= sta

CHECKS_TILE      := multiply_tile
CHECKS_TOP       := segment_engine
CHECKS_PLACEMENT := u_tile_nw u_tile_sw u_tile_ne u_tile_se

checks_empty :=
checks_space := $(checks_empty) $(checks_empty)
checks_comma := ,

# ---------------------------------------------------------------- inputs
# The final netlists once they exist, else the latest stage with a tree
# A grade's levels, and an outline's top, stand in build folders of their own
CHECKS_TILE_DIR     := $(BUILD)/$(CHECKS_TILE)$(TILE_SUFFIX)
CHECKS_TOP_DIR      := $(BUILD)/$(CHECKS_TOP)$(TOP_SUFFIX)
checks_stage = $(if $(wildcard $(1)/6_final.v),6_final,3_cts)
CHECKS_TILE_STAGE ?= $(call checks_stage,$(CHECKS_TILE_DIR))
CHECKS_TOP_STAGE  ?= $(call checks_stage,$(CHECKS_TOP_DIR))

CHECKS_TILE_NETLIST ?= $(CHECKS_TILE_DIR)/$(CHECKS_TILE_STAGE).v
CHECKS_TOP_NETLIST  ?= $(CHECKS_TOP_DIR)/$(CHECKS_TOP_STAGE).v
CHECKS_TILE_DEF     ?= $(CHECKS_TILE_DIR)/$(CHECKS_TILE_STAGE).def
CHECKS_TOP_DEF      ?= $(CHECKS_TOP_DIR)/$(CHECKS_TOP_STAGE).def
CHECKS_TILE_VIEWS   ?= $(CHECKS_TILE_DIR)/views

# Constraints of the top by mode: the functional ones are the grade's own,
# scan shift is shared
checks_top_sdc = constraints/$(CHECKS_TOP)$(if $(filter func,$(1)),$(GRADE_SUFFIX)).$(1).sdc

# Parasitics of each level: a file given on the command line for a corner
# (CHECKS_TILE_SPEF_SS=... CHECKS_TOP_SPEF_FF=...), else extracted from a
# routed level's DEF, else estimated from a placed one
CHECKS_PARASITICS := $(CHECKS_BUILD)/parasitics
checks_spef = $(if $(CHECKS_$(1)_SPEF_$(2)),$(CHECKS_$(1)_SPEF_$(2)),$(CHECKS_PARASITICS)/$(3).spef)
checks_source = $(if $(CHECKS_$(1)_SPEF_$(2)),given,$(if $(filter 6_final,$(3)),extracted,estimated))
checks_parasitics = tile $(call checks_source,TILE,$(1),$(CHECKS_TILE_STAGE)), top $(call checks_source,TOP,$(1),$(CHECKS_TOP_STAGE))

CHECKS_CELL_LEFS := $(TECH_LEF) $(CELL_LEFS)
CHECKS_TILE_LEFS := $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_128x64.lef
CHECKS_TOP_LEFS  := $(LEF_DIR)/fakeram_256x128.lef $(CHECKS_TILE_VIEWS)/$(CHECKS_TILE).lef

# The levels can be rebuilt while a flat session runs, so the sessions and
# their parasitics read copies of the netlists, layouts and tile views
CHECKS_COPY := $(CHECKS_BUILD)/inputs

CHECKS_CLOCK_LAYER = $(shell sed -n 's/^set clock_wire_layer *//p' flow/$(1)/setup.tcl)

# ---------------------------------------------------------------- parasitics
# The levels' own files are never prerequisites here, so that a check does
# not start a level's build: each check reads what is built, and fails on
# what is missing. A session and its parasitics are redone on every call.

# $(call checks_parasitics_of,DEF,SPEF,MACRO_LEFS,MACRO_LIBS,LEVEL,STAGE)
define checks_parasitics_of
	@mkdir -p $(dir $(2))
	@rm -f $(2)
	@TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(3)" \
	LIBS="$(call corner_libs,SS)" MACRO_LIBS="$(4)" PLATFORM_DIR=$(PLATFORM_DIR) \
	CLOCK_WIRE_LAYER=$(call CHECKS_CLOCK_LAYER,$(5)) DEF=$(1) SPEF=$(2) \
	timeout $(CHECKS_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads $(CHECKS_THREADS) -exit \
	  checks/$(if $(filter 6_final,$(6)),extract,estimate)_parasitics.tcl \
	  > $(2:.spef=.log) 2>&1 || { tail -5 $(2:.spef=.log); rm -f $(2); }
	@grep "^parasitics:" $(2:.spef=.log) || true
endef

.PHONY: checks-copy
checks-copy:
	@rm -rf $(CHECKS_COPY)
	@mkdir -p $(CHECKS_COPY)
	@cp $(CHECKS_TILE_NETLIST) $(CHECKS_COPY)/tile.v; cp $(CHECKS_TILE_DEF) $(CHECKS_COPY)/tile.def; \
	cp $(CHECKS_TOP_NETLIST) $(CHECKS_COPY)/top.v; cp $(CHECKS_TOP_DEF) $(CHECKS_COPY)/top.def; \
	cp $(CHECKS_TILE_VIEWS)/$(CHECKS_TILE).lef $(CHECKS_TILE_VIEWS)/$(CHECKS_TILE)_SS.lib $(CHECKS_COPY); true

$(CHECKS_PARASITICS)/tile.spef: checks-copy
	$(call checks_parasitics_of,$(CHECKS_COPY)/tile.def,$@,$(CHECKS_TILE_LEFS),$(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib,$(CHECKS_TILE),$(CHECKS_TILE_STAGE))

$(CHECKS_PARASITICS)/top.spef: checks-copy
	$(call checks_parasitics_of,$(CHECKS_COPY)/top.def,$@,$(LEF_DIR)/fakeram_256x128.lef $(CHECKS_COPY)/$(CHECKS_TILE).lef,$(LIB_DIR)/fakeram_256x128.lib $(CHECKS_COPY)/$(CHECKS_TILE)_SS.lib,$(CHECKS_TOP),$(CHECKS_TOP_STAGE))

# ---------------------------------------------------------------- flat sessions
# One session for each corner and mode, named CORNER-MODE. A session that
# fails leaves no summary, so the check that needs it fails.
CHECKS_FLAT := $(CHECKS_BUILD)/flat

# Every SRAM macro of both levels takes 10% early and late at every corner,
# since it has a typical view only (Block Implementation Plan, section 3.2).
# The session sets it on the macros of both levels; the flat check measures
# it on each macro and needs all of them.
CHECKS_SRAM_DERATE ?= 0.90 1.10
CHECKS_SRAM_COUNT  := 40

# $(call checks_session,CORNER,MODE,SDC,REPORT_DIR[,SCRIPT]): the flat timing script unless named
define checks_session
	@mkdir -p $(4)
	@rm -f $(4)/summary.txt
	@echo "flat timing: $(1) $(2) on $(CHECKS_TILE_NETLIST) and $(CHECKS_TOP_NETLIST), $(call checks_parasitics,$(1)) parasitics"
	@CORNER=$(1) MODE=$(2) SDC=$(3) REPORT_DIR=$(4) TOP=$(CHECKS_TOP) \
	LIBS="$(call corner_libs,$(1))" MACRO_LIBS="$(MACRO_LIBS)" SRAM_DERATE="$(CHECKS_SRAM_DERATE)" \
	TILE_NETLIST=$(CHECKS_COPY)/tile.v TOP_NETLIST=$(CHECKS_COPY)/top.v TILE_INSTANCES="$(CHECKS_PLACEMENT)" \
	NETLISTS="$(CHECKS_TILE_NETLIST) $(CHECKS_TOP_NETLIST)" \
	TILE_SPEFS="$(foreach tile,$(CHECKS_PLACEMENT),$(call checks_spef,TILE,$(1),tile))" \
	TOP_SPEF=$(call checks_spef,TOP,$(1),top) PARASITICS="$(call checks_parasitics,$(1))" \
	timeout $(CHECKS_TIMEOUT) $(STA) -no_init -no_splash -threads $(CHECKS_THREADS) -exit $(or $(5),checks/flat_timing.tcl) \
	  > $(4)/session.log 2>&1 || { grep -v "^Warning" $(4)/session.log | tail -5; rm -f $(4)/summary.txt; }
endef

# Parasitics made here only where none are given
CHECKS_DERIVED := $(if $(CHECKS_TILE_SPEF_SS)$(CHECKS_TILE_SPEF_FF)$(CHECKS_TILE_SPEF_TT),,$(CHECKS_PARASITICS)/tile.spef) \
                  $(if $(CHECKS_TOP_SPEF_SS)$(CHECKS_TOP_SPEF_FF)$(CHECKS_TOP_SPEF_TT),,$(CHECKS_PARASITICS)/top.spef)

.PHONY: checks-parasitics
checks-parasitics: checks-copy $(CHECKS_DERIVED)

$(CHECKS_FLAT)/%/summary.txt: checks-parasitics
	$(call checks_session,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)),$(call checks_top_sdc,$(lastword $(subst -, ,$*))),$(@D))

CHECKS_TIMING_SESSIONS := SS-func SS-shift FF-func FF-shift
CHECKS_CLOCK_SESSIONS  := SS-func TT-func FF-func

# ---------------------------------------------------------------- 1 flat timing
.PHONY: check-flat-timing
check-flat-timing: $(foreach session,$(CHECKS_TIMING_SESSIONS),$(CHECKS_FLAT)/$(session)/summary.txt)
	@$(PYTHON) checks/judge_timing.py flat_timing --srams $(CHECKS_SRAM_COUNT) \
	  --need $(subst $(checks_space),$(checks_comma),$(CHECKS_TIMING_SESSIONS)) $(wildcard $^)

# ---------------------------------------------------------------- 2 clock tree
# Insertion and skew are judged over the sinks of both levels. Each placement
# is also recorded on its own: the arrival at its clock pin and the spread of
# its sinks, clock gates included, in a table beside the check.
CHECKS_CLOCK_TABLE    ?= $(CHECKS_BUILD)/clock_tree.txt
CHECKS_PLACEMENT_LIST := $(subst $(checks_space),$(checks_comma),$(CHECKS_PLACEMENT))

.PHONY: check-clock-tree
check-clock-tree: $(foreach session,$(CHECKS_CLOCK_SESSIONS),$(CHECKS_FLAT)/$(session)/summary.txt)
	@$(PYTHON) checks/judge_timing.py clock_tree --insertion-limit 595 --skew-limit 100 --table $(CHECKS_CLOCK_TABLE) \
	  --placements $(CHECKS_PLACEMENT_LIST) --need $(subst $(checks_space),$(checks_comma),$(CHECKS_CLOCK_SESSIONS)) $(wildcard $^)

# ---------------------------------------------------------------- 3 threshold mix
CHECKS_VT = $(PYTHON) checks/vt_mix.py --tile-module $(CHECKS_TILE) --instances $(words $(CHECKS_PLACEMENT)) --limit 28

.PHONY: check-vt-mix
check-vt-mix:
	@$(CHECKS_VT) --tile $(CHECKS_TILE_NETLIST) --top $(CHECKS_TOP_NETLIST)

# ---------------------------------------------------------------- 4 utilization
# The tile's core is sized so that its cells, after the taps and the scan
# flop swap, and its SRAMs fill 52% of it at the floorplan, so that figure is
# judged. The clock tree and repair buffers come later into the same core, and
# the routed figure is printed for the record. The top has no utilization
# target; its own cells are held below the placement density of its flow over
# the core that its macros leave free.
CHECKS_TILE_FLOORPLAN_DEF ?= $(CHECKS_TILE_DIR)/1_floorplan.def

CHECKS_UTILIZATION = $(PYTHON) checks/utilization.py --tile-target 52 --tile-tolerance 1 \
                     --tile-lef $(CHECKS_CELL_LEFS) $(CHECKS_TILE_LEFS) \
                     --top-lef $(CHECKS_CELL_LEFS) $(CHECKS_TOP_LEFS) \
                     --top-free-high $(shell awk '/^set place_density/ { print 100 * $$3 }' flow/$(CHECKS_TOP)/setup.tcl)

.PHONY: check-utilization
check-utilization:
	@$(CHECKS_UTILIZATION) --tile-floorplan-def $(CHECKS_TILE_FLOORPLAN_DEF) --tile-routed-def $(CHECKS_TILE_DEF) \
	  --top-def $(CHECKS_TOP_DEF)

# ---------------------------------------------------------------- 5 four-state reset
# The RTL from unknown registers, held in reset for its minimum length and
# released; then the synthesized and the latest layout netlists alike
CHECKS_FOUR_STATE     := $(CHECKS_BUILD)/four_state
# The rectangular outline carries the function of release 2.1
CHECKS_DESIGN         := $(if $(POWER),eco/4.0/$(CHECKS_TOP).json,$(if $(OUTLINE),eco/2.1/$(CHECKS_TOP).json,$(if $(GRADE),eco/$(CHECKS_TOP).json,design.json)))
CHECKS_RTL            := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(CHECKS_DESIGN)'))['files']))")
CHECKS_FOUR_STATE_RTL ?= $(CHECKS_RTL)
CHECKS_TILE_SYNTH     ?= $(CHECKS_TILE_DIR)/synth/synth.v
CHECKS_TOP_SYNTH      ?= $(CHECKS_TOP_DIR)/synth/synth.v
CHECKS_SRAMS      := models/fakeram_256x128.sv models/fakeram_256x64.sv models/fakeram7_128x64.sv
CHECKS_CELLS      := $(CHECKS_BUILD)/cells/cells.v
CHECKS_KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell

$(CHECKS_CELLS): checks/cell_models.py
	@mkdir -p $(@D)
	@$(PYTHON) $< $(CHECKS_KIT_MODELS) $@

# $(call checks_four_state,NAME,KIND,FILES): one run, its figure in NAME.result
define checks_four_state
	@mkdir -p $(CHECKS_FOUR_STATE)
	@rm -f $(CHECKS_FOUR_STATE)/$(1).result
	@tools/simulate.sh $(2) $(CHECKS_FOUR_STATE)/$(1).log four_state_tb $(3) checks/four_state_tb.sv; status=$$?; \
	figure=$$(sed -n 's/^four_state: //p' $(CHECKS_FOUR_STATE)/$(1).log | tail -1); \
	if [ $$status -eq 0 ] && echo "$$figure" | grep -q "^every control output known"; then \
	  echo "$(1) passes" > $(CHECKS_FOUR_STATE)/$(1).result; \
	else \
	  echo "$(1) fails ($${figure:-no result, exit $$status})" > $(CHECKS_FOUR_STATE)/$(1).result; \
	fi
endef

CHECKS_FOUR_STATE_RUNS := rtl synthesized layout

.PHONY: check-four-state
check-four-state: $(CHECKS_CELLS)
	$(call checks_four_state,rtl,rtl,$(CHECKS_FOUR_STATE_RTL) $(CHECKS_SRAMS) tb/clock_gate_cell.sv)
	$(call checks_four_state,synthesized,netlist,rtl/common/sbe_pkg.sv $(CHECKS_CELLS) $(CHECKS_SRAMS) \
	  $(CHECKS_TILE_SYNTH) $(CHECKS_TOP_SYNTH))
	$(call checks_four_state,layout,netlist,rtl/common/sbe_pkg.sv $(CHECKS_CELLS) $(CHECKS_SRAMS) \
	  $(CHECKS_TILE_NETLIST) $(CHECKS_TOP_NETLIST))
	@results="$$(cat $(foreach run,$(CHECKS_FOUR_STATE_RUNS),$(CHECKS_FOUR_STATE)/$(run).result) 2>/dev/null)"; \
	if [ $$(echo "$$results" | grep -c " passes$$") -eq $(words $(CHECKS_FOUR_STATE_RUNS)) ]; then \
	  echo "CHECK four_state: PASS control outputs known for 200 cycles after a 16-cycle reset from unknown state, in the RTL, the synthesized netlists and $(notdir $(CHECKS_TILE_NETLIST)) with $(notdir $(CHECKS_TOP_NETLIST))"; \
	else \
	  echo "CHECK four_state: FAIL $$(echo "$$results" | paste -s -d ';' | sed 's/;/; /g')"; exit 1; \
	fi

# ---------------------------------------------------------------- 6 scan shift
# Chains are traced in each level's netlist, the tile's first, then a pattern
# is shifted through every chain of the tile alone and of the whole top
CHECKS_SCAN        := $(CHECKS_BUILD)/scan
CHECKS_TILE_CHAINS := 4
CHECKS_TOP_CHAINS  := 8

.PHONY: check-scan-shift
check-scan-shift: $(CHECKS_CELLS)
	@mkdir -p $(CHECKS_SCAN)
	@rm -f $(CHECKS_SCAN)/*_chains.txt $(CHECKS_SCAN)/*_flops.txt
	@status=0; \
	$(PYTHON) checks/scan_chains.py --netlist $(CHECKS_TILE_NETLIST) --chains $(CHECKS_TILE_CHAINS) \
	  --out $(CHECKS_SCAN)/tile_chains.txt --flops $(CHECKS_SCAN)/tile_flops.txt > $(CHECKS_SCAN)/trace.log || status=1; \
	$(PYTHON) checks/scan_chains.py --netlist $(CHECKS_TOP_NETLIST) --chains $(CHECKS_TOP_CHAINS) \
	  --block $(CHECKS_TILE) --block-chains $(CHECKS_SCAN)/tile_chains.txt \
	  --out $(CHECKS_SCAN)/top_chains.txt --flops $(CHECKS_SCAN)/top_flops.txt >> $(CHECKS_SCAN)/trace.log || status=1; \
	tools/simulate.sh netlist $(CHECKS_SCAN)/tile.log scan_shift_tb +define+SCAN_LEVEL=$(CHECKS_TILE) \
	  +define+SCAN_CHAINS=$(CHECKS_TILE_CHAINS) +chains=$(CHECKS_SCAN)/tile_chains.txt \
	  $(CHECKS_CELLS) $(CHECKS_SRAMS) $(CHECKS_TILE_NETLIST) checks/scan_shift_tb.sv || status=1; \
	tools/simulate.sh netlist $(CHECKS_SCAN)/top.log scan_shift_tb +define+SCAN_LEVEL=$(CHECKS_TOP) \
	  +define+SCAN_CHAINS=$(CHECKS_TOP_CHAINS) +chains=$(CHECKS_SCAN)/top_chains.txt \
	  $(CHECKS_CELLS) $(CHECKS_SRAMS) $(CHECKS_TILE_NETLIST) $(CHECKS_TOP_NETLIST) checks/scan_shift_tb.sv || status=1; \
	$(PYTHON) checks/judge_scan.py --status $$status --trace $(CHECKS_SCAN)/trace.log \
	  --run tile=$(CHECKS_SCAN)/tile.log --run top=$(CHECKS_SCAN)/top.log

# ---------------------------------------------------------------- 7 port budgets
# Flat figures at every tile port of every placement, the worst bit of each
# port, against the budgets in the tile's functional constraints
CHECKS_PORTS         := $(CHECKS_BUILD)/port_budgets
CHECKS_PORT_SESSIONS := SS-func FF-func
CHECKS_PORT_TABLE    ?= $(CHECKS_BUILD)/port_budgets.txt
CHECKS_TILE_SDC      ?= constraints/$(CHECKS_TILE)$(GRADE_SUFFIX).func.sdc
TCLSH                ?= tclsh
CHECKS_PORT_BUDGETS   = $(TCLSH) checks/port_budgets.tcl table

$(CHECKS_PORTS)/%/ports.txt: checks-parasitics
	@rm -f $@
	$(call checks_session,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)),$(call checks_top_sdc,$(lastword $(subst -, ,$*))),$(@D),checks/port_budgets.tcl)

.PHONY: check-port-budgets
check-port-budgets: $(foreach session,$(CHECKS_PORT_SESSIONS),$(CHECKS_PORTS)/$(session)/ports.txt)
	@$(CHECKS_PORT_BUDGETS) $(CHECKS_PORT_TABLE) $(CHECKS_TILE_SDC) $^

# ---------------------------------------------------------------- 8 static drop by level
# The drops of the two levels add, so each placement is judged on the tile's
# own worst drop plus the top's drop at that placement, per rail, from the
# last sign-off run of each level. The analyses hold the rails at the
# library's 0.7 V, and the drops are taken in percent of the slow corner's
# 0.63 V, which is the stricter figure.
CHECKS_TILE_SIGNOFF ?= $(BUILD)/signoff/$(CHECKS_TILE)$(TILE_SUFFIX)
CHECKS_TOP_SIGNOFF  ?= $(BUILD)/signoff/$(CHECKS_TOP)$(TOP_SUFFIX)
CHECKS_TILE_IR      ?= $(CHECKS_TILE_SIGNOFF)/ir
CHECKS_TOP_IR       ?= $(CHECKS_TOP_SIGNOFF)/ir
CHECKS_IR_TABLE     ?= $(CHECKS_BUILD)/ir_levels.txt
CHECKS_IR_LEVELS     = $(PYTHON) checks/ir_levels.py --tile-module $(CHECKS_TILE) --placements $(CHECKS_PLACEMENT) \
                       --tile-report $(CHECKS_TILE_SIGNOFF)/report.json --top-report $(CHECKS_TOP_SIGNOFF)/report.json \
                       --tile-lef $(CHECKS_TILE_VIEWS)/$(CHECKS_TILE).lef --top-def $(CHECKS_TOP_DEF) \
                       --rails VDD VSS --supply 0.63 --limit 3

.PHONY: check-ir-levels
check-ir-levels:
	@mkdir -p $(dir $(CHECKS_IR_TABLE))
	@$(CHECKS_IR_LEVELS) --tile-ir $(CHECKS_TILE_IR) --top-ir $(CHECKS_TOP_IR) --table $(CHECKS_IR_TABLE)

# ---------------------------------------------------------------- 9 spare cells
# A grade's routed tile and top each map a gate and a flop onto their own
# spares, and must refuse a gate once every spare of its master is taken.
# The sessions load the routed databases and save nothing. They read the
# grade's own levels under checks-eco21 too, and the edited top of 2.1 has
# a check of its own there (check-spare-map-21).
CHECKS_SPARE_MAP := tests/cases/eco/spare_map.tcl

.PHONY: check-spare-map
check-spare-map:
	@mkdir -p $(CHECKS_BUILD)
	$(call run_layout,$(TILE_LAYOUT_ENV),$(CHECKS_SPARE_MAP),$(CHECKS_BUILD)/spare_map_tile.log)
	@grep "^CHECK spare_map_tile: PASS" $(CHECKS_BUILD)/spare_map_tile.log
	$(call run_layout,$(TOP_LAYOUT_ENV),$(CHECKS_SPARE_MAP),$(CHECKS_BUILD)/spare_map_top.log)
	@grep "^CHECK spare_map_top: PASS" $(CHECKS_BUILD)/spare_map_top.log

# ---------------------------------------------------------------- 10 spare masters
# Every spare of each routed level, gates, flops and tie cells alike, must
# stand under its own name with the master that the level's settings give
# it, and a free spare must be dont_touch where the settings hold spares.
# Each level's spares by master go to spare_masters_LEVEL.txt.
CHECKS_SPARE_MASTERS := checks/spare_masters.tcl

# $(call spare_masters,SETTINGS,CHECK)
define spare_masters
	@$(1) SPARE_REPORT=$(CHECKS_BUILD)/$(2).txt $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(CHECKS_SPARE_MASTERS) \
	  > $(CHECKS_BUILD)/$(2).log 2>&1; \
	grep "^CHECK $(2): " $(CHECKS_BUILD)/$(2).log || echo "CHECK $(2): FAIL no outcome in $(CHECKS_BUILD)/$(2).log"
endef

.PHONY: check-spare-masters
check-spare-masters:
	@mkdir -p $(CHECKS_BUILD)
	$(call spare_masters,$(TILE_LAYOUT_ENV),spare_masters_tile)
	$(call spare_masters,$(TOP_LAYOUT_ENV),spare_masters_top)
	@grep -q "^CHECK spare_masters_tile: PASS" $(CHECKS_BUILD)/spare_masters_tile.log
	@grep -q "^CHECK spare_masters_top: PASS" $(CHECKS_BUILD)/spare_masters_top.log

# ---------------------------------------------------------------- drop-in
# The power revision's tile replaces the tile of release 2.0 at its four
# placements: its abstract must have the committed abstract's size and
# signal pins, shape for shape
CHECKS_DROPIN_REFERENCE := views/multiply_tile_1200/multiply_tile.lef
CHECKS_DROPIN := $(PYTHON) flow/check_dropin.py --reference $(CHECKS_DROPIN_REFERENCE)

.PHONY: check-dropin checks-case-dropin_clock_pin_moved
check-dropin:
	@mkdir -p $(CHECKS_BUILD)
	@$(CHECKS_DROPIN) --lef $(CHECKS_TILE_VIEWS)/$(CHECKS_TILE).lef > $(CHECKS_BUILD)/dropin.txt; status=$$?; \
	cat $(CHECKS_BUILD)/dropin.txt; exit $$status

# A copy of the abstract with the clock pin moved one track must fail
checks-case-dropin_clock_pin_moved:
	@mkdir -p $(CHECKS_EDITED)
	@sed -f tests/cases/dropin/clock_pin_moved.sed $(CHECKS_TILE_VIEWS)/$(CHECKS_TILE).lef > $(CHECKS_EDITED)/dropin_clock_pin_moved.lef
	@if cmp -s $(CHECKS_TILE_VIEWS)/$(CHECKS_TILE).lef $(CHECKS_EDITED)/dropin_clock_pin_moved.lef; then \
	  echo "case dropin_clock_pin_moved: the edit changed nothing"; exit 1; fi
	@expected=$$(sed -n 's/^# fails: //p' tests/cases/dropin/clock_pin_moved.sed); \
	shows=$$(sed -n 's/^# shows: //p' tests/cases/dropin/clock_pin_moved.sed); \
	$(CHECKS_DROPIN) --lef $(CHECKS_EDITED)/dropin_clock_pin_moved.lef > $(CHECKS_EDITED)/dropin_clock_pin_moved.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q -F -e "$$shows" $(CHECKS_EDITED)/dropin_clock_pin_moved.log && grep -q "^CHECK $$expected: FAIL" $(CHECKS_EDITED)/dropin_clock_pin_moved.log; then \
	  echo "case dropin_clock_pin_moved: $$(grep "^CHECK $$expected: FAIL" $(CHECKS_EDITED)/dropin_clock_pin_moved.log | cut -c1-200)"; \
	else \
	  echo "case dropin_clock_pin_moved: expected a FAIL of $$expected showing '$$shows', got exit $$status"; \
	  cat $(CHECKS_EDITED)/dropin_clock_pin_moved.log; exit 1; \
	fi

# ---------------------------------------------------------------- SRAM paths
# The worst paths from an SRAM output at each level, timed flat in func at
# SS and FF, with the SRAM derate and without one of the session's own
# (make flat-sram-paths). A record of what the derate changes; it judges
# nothing.
CHECKS_SRAM_PATHS := $(CHECKS_BUILD)/sram_paths

$(CHECKS_SRAM_PATHS)/none-%/sram_paths.txt: CHECKS_SRAM_DERATE :=
$(CHECKS_SRAM_PATHS)/%/sram_paths.txt: checks-parasitics
	@rm -f $@
	$(call checks_session,$(lastword $(subst -, ,$*)),func,$(call checks_top_sdc,func),$(@D),checks/sram_paths.tcl)
	@test -s $@ || { echo "flat-sram-paths: the session $* wrote no figures"; exit 1; }

.PHONY: flat-sram-paths
flat-sram-paths: $(foreach variant,derate none,$(foreach corner,SS FF,$(CHECKS_SRAM_PATHS)/$(variant)-$(corner)/sram_paths.txt))
	@for figures in $^; do echo "== $$figures"; cat $$figures; done

# ---------------------------------------------------------------- all checks
# Only a grade carries spare cells, and only a power build holds them and
# checks their masters
.PHONY: checks
checks: check-flat-timing check-clock-tree check-vt-mix check-utilization check-four-state check-scan-shift check-port-budgets \
        check-ir-levels $(if $(GRADE),check-spare-map checks-case-spare_map_without_spares) \
        $(if $(POWER),check-spare-masters checks-case-spare_masters_flop_resized check-dropin checks-case-dropin_clock_pin_moved)

# ---------------------------------------------------------------- failing cases
# Each case in tests/cases/checks edits one input of one check with sed and
# names that check on a line '# fails: CHECK'. The case passes when the check
# exits non-zero with a FAIL line, and is listed as a miss otherwise. A case
# with a line '# shows: TEXT' also needs TEXT in that line, so that a check
# that fails for another reason, such as a stale input, does not pass it.
CHECKS_CASES  := tests/cases/checks
CHECKS_EDITED := $(CHECKS_BUILD)/cases

# $(call checks_case,NAME,COMMAND): COMMAND must fail with 'CHECK ...: FAIL'
define checks_case
	@mkdir -p $(CHECKS_EDITED)
	@expected=$$(sed -n 's/^# fails: //p' $(CHECKS_CASES)/$(1).sed); \
	shows=$$(sed -n 's/^# shows: //p' $(CHECKS_CASES)/$(1).sed); \
	$(2) > $(CHECKS_EDITED)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep "^CHECK $$expected: FAIL" $(CHECKS_EDITED)/$(1).log | grep -q -F -e "$$shows"; then \
	  echo "case $(1): $$(grep "^CHECK $$expected: FAIL" $(CHECKS_EDITED)/$(1).log | cut -c1-300)"; \
	else \
	  echo "case $(1): expected a FAIL of $$expected$${shows:+ showing '$$shows'}, got exit $$status"; \
	  cat $(CHECKS_EDITED)/$(1).log; exit 1; \
	fi
endef

CHECKS_CASE_NAMES := $(basename $(notdir $(wildcard $(CHECKS_CASES)/*.sed)))

.PHONY: checks-cases $(addprefix checks-case-,$(CHECKS_CASE_NAMES))
checks-cases: $(addprefix checks-case-,$(CHECKS_CASE_NAMES))

# Constraint cases: one functional session at the slow corner each. The
# SRAM derate case sets no derate of the session's own, so that the top's
# constraints alone decide it.
checks-case-flat_timing_sram_derate_top_sdc: CHECKS_SRAM_DERATE :=
checks-case-flat_timing_short_period checks-case-clock_tree_late_source checks-case-flat_timing_sram_derate_top_sdc: checks-case-%: checks-parasitics
	@mkdir -p $(CHECKS_EDITED)/$*
	@sed -f $(CHECKS_CASES)/$*.sed $(call checks_top_sdc,func) > $(CHECKS_EDITED)/$*/func.sdc
	$(call checks_session,SS,func,$(CHECKS_EDITED)/$*/func.sdc,$(CHECKS_EDITED)/$*)
	$(call checks_case,$*,$(PYTHON) checks/judge_timing.py $$expected --placements $(CHECKS_PLACEMENT_LIST) --srams $(CHECKS_SRAM_COUNT) \
	  --need SS-func $(CHECKS_EDITED)/$*/summary.txt)

checks-case-vt_mix_tile_slvt:
	@mkdir -p $(CHECKS_EDITED)
	@sed -f $(CHECKS_CASES)/vt_mix_tile_slvt.sed $(CHECKS_TILE_NETLIST) > $(CHECKS_EDITED)/vt_mix_tile.v
	$(call checks_case,vt_mix_tile_slvt,$(CHECKS_VT) --tile $(CHECKS_EDITED)/vt_mix_tile.v --top $(CHECKS_TOP_NETLIST))

# The SRAMs are taken from the tile's floorplan alone, which is the figure
# judged, and its routed layout is left as built
checks-case-utilization_tile_without_srams:
	@mkdir -p $(CHECKS_EDITED)
	@sed -f $(CHECKS_CASES)/utilization_tile_without_srams.sed $(CHECKS_TILE_FLOORPLAN_DEF) > $(CHECKS_EDITED)/utilization_tile.def
	$(call checks_case,utilization_tile_without_srams,$(CHECKS_UTILIZATION) --tile-floorplan-def $(CHECKS_EDITED)/utilization_tile.def \
	  --tile-routed-def $(CHECKS_TILE_DEF) --top-def $(CHECKS_TOP_DEF))

# The IR case edits the top's VDD node file and takes the rest as they are
checks-case-ir_levels_deep_tile_node:
	@rm -rf $(CHECKS_EDITED)/ir_levels
	@mkdir -p $(CHECKS_EDITED)/ir_levels
	@ln -s $(abspath $(CHECKS_TOP_IR))/VDD.log $(abspath $(CHECKS_TOP_IR))/VSS.log \
	  $(abspath $(CHECKS_TOP_IR))/VSS.voltage.csv $(CHECKS_EDITED)/ir_levels
	@sed -f $(CHECKS_CASES)/ir_levels_deep_tile_node.sed $(CHECKS_TOP_IR)/VDD.voltage.csv > $(CHECKS_EDITED)/ir_levels/VDD.voltage.csv
	$(call checks_case,ir_levels_deep_tile_node,$(CHECKS_IR_LEVELS) --tile-ir $(CHECKS_TILE_IR) --top-ir $(CHECKS_EDITED)/ir_levels)

# The four-state case edits the RTL file that it names on '# edits:'
checks-case-four_state_running_unreset: $(CHECKS_CELLS)
	@source=$$(sed -n 's/^# edits: //p' $(CHECKS_CASES)/four_state_running_unreset.sed); \
	mkdir -p $(CHECKS_EDITED)/$$(dirname $$source); \
	sed -f $(CHECKS_CASES)/four_state_running_unreset.sed $$source > $(CHECKS_EDITED)/$$source; \
	echo $$source > $(CHECKS_EDITED)/four_state_source
	$(call checks_case,four_state_running_unreset,$(MAKE) --no-print-directory check-four-state \
	  CHECKS_FOUR_STATE=$(CHECKS_EDITED)/four_state \
	  CHECKS_FOUR_STATE_RTL="$$(echo $(CHECKS_RTL) | sed "s|$$(cat $(CHECKS_EDITED)/four_state_source)|$(CHECKS_EDITED)/&|")")

# The port case edits the slow corner's figures of the last port budget run
checks-case-port_budgets_unconstrained_bit:
	@mkdir -p $(CHECKS_EDITED)
	@sed -f $(CHECKS_CASES)/port_budgets_unconstrained_bit.sed $(CHECKS_PORTS)/SS-func/ports.txt > $(CHECKS_EDITED)/port_budgets_SS.txt
	$(call checks_case,port_budgets_unconstrained_bit,$(CHECKS_PORT_BUDGETS) $(CHECKS_EDITED)/port_budgets.txt \
	  $(CHECKS_TILE_SDC) $(CHECKS_EDITED)/port_budgets_SS.txt $(CHECKS_PORTS)/FF-func/ports.txt)

checks-case-scan_shift_first_flop_held: $(CHECKS_CELLS)
	@mkdir -p $(CHECKS_EDITED)
	@sed -f $(CHECKS_CASES)/scan_shift_first_flop_held.sed $(CHECKS_TILE_NETLIST) > $(CHECKS_EDITED)/scan_tile.v
	$(call checks_case,scan_shift_first_flop_held,$(MAKE) --no-print-directory check-scan-shift \
	  CHECKS_TILE_NETLIST=$(CHECKS_EDITED)/scan_tile.v CHECKS_SCAN=$(CHECKS_EDITED)/scan)

# ---------------------------------------------------------------- bench case
# The result latency check of the top bench, run one cycle tighter, must fail
.PHONY: checks-case-latency_bound_tightened
checks-cases: checks-case-latency_bound_tightened
checks-case-latency_bound_tightened:
	bash tests/cases/bench/latency_bound_tightened.sh $(CHECKS_BUILD)/cases/latency

# ---------------------------------------------------------------- spare case
# The spare check on the routed tile of release 1.0, which has no spares,
# must fail
.PHONY: checks-case-spare_map_without_spares
checks-cases: checks-case-spare_map_without_spares
checks-case-spare_map_without_spares:
	@mkdir -p $(CHECKS_EDITED)
	@test -s $(BUILD)/$(CHECKS_TILE)/6_final.odb || { echo "case spare_map_without_spares: the routed tile of release 1.0 is missing from $(BUILD)/$(CHECKS_TILE) (make signoff-1.0 builds it)"; exit 1; }
	@status=0; \
	$(subst GRADE=$(GRADE) POWER=$(POWER) BUILD_DIR=$(TILE_BUILD),GRADE= POWER= BUILD_DIR=$(BUILD)/$(CHECKS_TILE),$(TILE_LAYOUT_ENV)) \
	  $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(CHECKS_SPARE_MAP) \
	  > $(CHECKS_EDITED)/spare_map_without_spares.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^CHECK spare_map_tile: FAIL the level has no INVx2 spare" $(CHECKS_EDITED)/spare_map_without_spares.log; then \
	  echo "case spare_map_without_spares: $$(grep '^CHECK spare_map_tile: FAIL' $(CHECKS_EDITED)/spare_map_without_spares.log)"; \
	else \
	  echo "case spare_map_without_spares: expected a FAIL of spare_map_tile, got exit $$status"; \
	  tail -20 $(CHECKS_EDITED)/spare_map_without_spares.log; exit 1; \
	fi

# ---------------------------------------------------------------- spare masters case
# A copy of the routed top with one spare flop swapped to SDFHx2 by the
# case script, as route-stage repair did to a spare flop of the 2.0 top,
# must fail the spare master check with the line that the case names
CHECKS_SPARE_CASE        := tests/cases/checks/spare_masters_flop_resized.tcl
CHECKS_SPARE_CASE_EDITED := $(CHECKS_EDITED)/spare_masters_flop_resized

.PHONY: checks-case-spare_masters_flop_resized
checks-case-spare_masters_flop_resized:
	@rm -rf $(CHECKS_SPARE_CASE_EDITED)
	@mkdir -p $(CHECKS_SPARE_CASE_EDITED)
	$(call run_layout,$(TOP_LAYOUT_ENV) CASE_DATABASE=$(CHECKS_SPARE_CASE_EDITED)/6_final.odb,$(CHECKS_SPARE_CASE),$(CHECKS_SPARE_CASE_EDITED)/edit.log)
	@expected=$$(sed -n 's/^# fails: //p' $(CHECKS_SPARE_CASE)); \
	shows=$$(sed -n 's/^# shows: //p' $(CHECKS_SPARE_CASE)); \
	status=0; \
	$(subst BUILD_DIR=$(TOP_BUILD),BUILD_DIR=$(CHECKS_SPARE_CASE_EDITED),$(TOP_LAYOUT_ENV)) \
	  $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(CHECKS_SPARE_MASTERS) \
	  > $(CHECKS_SPARE_CASE_EDITED)/check.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep "^CHECK $$expected: FAIL" $(CHECKS_SPARE_CASE_EDITED)/check.log | grep -q -F -e "$$shows"; then \
	  echo "case spare_masters_flop_resized: $$(grep "^CHECK $$expected: FAIL" $(CHECKS_SPARE_CASE_EDITED)/check.log | cut -c1-300)"; \
	else \
	  echo "case spare_masters_flop_resized: expected a FAIL of $$expected showing '$$shows', got exit $$status"; \
	  tail -20 $(CHECKS_SPARE_CASE_EDITED)/check.log; exit 1; \
	fi
