# ============================================================================
# eco21_layout.mk : release 2.1 as a metal-only edit of the 2.0 top
# ============================================================================
# The released top of 2.0 (the 1.2 GHz grade, build folders *_1200) takes
# the patched RTL of 2.1 on its spare cells. The rules stand under
# GRADE=1200, whose constraints, settings and tile they use. The tile of 2.0
# is not touched.

ifeq ($(GRADE),1200)

ECO21_TOP_BUILD  := $(BUILD)/$(TOP)_1200_eco
ECO21_EDIT       := $(ECO21_TOP_BUILD)/edit
ECO21_TOP_SOURCES = $(patsubst $(ECO_SRC)/%,$(ECO21_SRC)/%,$(TOP_SOURCES))
ECO21_SPARE_MASTERS := $(shell sed -n '/^set spare_masters/,/}/p' flow/$(TOP)/grade_1200.tcl | tr -d '{}\\' | sed 's/set spare_masters//')
ECO21_SPARE_FLOP    := $(shell sed -n 's/^set spare_flop *//p' flow/$(TOP)/grade_1200.tcl)

# ---------------------------------------------------------------- synthesis of the patched top
# As the top of 2.0 was synthesized, from the sources of 2.1
$(ECO21_STAMP)/top_synth: $(ECO21_SRC)/applied FORCE
	$(call content_stamp,$@,$(ECO21_TOP_SOURCES) $(TOP_FUNC_SDC) $(TOP_SYNTH_SCRIPT),$(SYNTH_VERSION) $(DONT_USE) $(TOP_BLACKBOXES) $(call corner_libs,SS) $(MACRO_LIBS))

$(ECO21_TOP_BUILD)/synth/synth.v: SYNTH_SCRIPT := $(TOP_SYNTH_SCRIPT)
$(ECO21_TOP_BUILD)/synth/synth.v: export SYNTH_BLACKBOXES := $(TOP_BLACKBOXES)
$(ECO21_TOP_BUILD)/synth/synth.v: $(ECO21_STAMP)/top_synth
	@mkdir -p $(@D)
	$(call run_synthesis,$(TOP),$(ECO21_TOP_SOURCES),$(TOP_FUNC_SDC),$(@D))

# ---------------------------------------------------------------- the edit
# Changed pins and new flops found by simulation of both netlists, each
# changed pin kept on its released net and joined to a few others where
# that serves, written as a module with a map of its ports
ECO21_DERIVE_LIBS := $(call corner_libs,SS) $(LIB_DIR)/fakeram_256x128.lib $(TOP_TILE_LIB)

$(ECO21_EDIT)/edit.v $(ECO21_EDIT)/edit.map &: $(TOP_BUILD)/6_final.v $(ECO21_TOP_BUILD)/synth/synth.v flow/lib/eco_derive.py $(TOP_TILE_LIB)
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/lib/eco_derive.py --released $(TOP_BUILD)/6_final.v --patched $(ECO21_TOP_BUILD)/synth/synth.v \
	  --liberty $(ECO21_DERIVE_LIBS) --constant $(scan_enable_port)=0 \
	  --verilog $(ECO21_EDIT)/edit.v --map $(ECO21_EDIT)/edit.map | tee $(ECO21_EDIT)/derive.log

scan_enable_port := scan_en

# Arrival and required times of the edit's ports on the released top
ECO21_LAYOUT_ENV := $(subst BUILD_DIR=$(TOP_BUILD),BUILD_DIR=$(ECO21_TOP_BUILD),$(TOP_LAYOUT_ENV)) $(TOP_CORNER_ENV) \
                    ECO_START=$(TOP_BUILD)/6_final.odb EDIT_MAP=$(ECO21_EDIT)/edit.map

$(ECO21_EDIT)/edit.sdc: $(ECO21_EDIT)/edit.map $(TOP_BUILD)/6_final.odb flow/$(TOP)/eco_budget.tcl
	$(call run_layout,$(ECO21_LAYOUT_ENV) EDIT_SDC=$@,flow/$(TOP)/eco_budget.tcl,$(ECO21_EDIT)/budget.log)

# Onto the spare gates' masters, by those times
$(ECO21_EDIT)/mapped.v: $(ECO21_EDIT)/edit.v $(ECO21_EDIT)/edit.sdc flow/$(TOP)/grade_1200.tcl
	$(call run_edit_mapping,$(ECO21_EDIT)/edit.v,$(ECO21_EDIT)/edit.sdc,$(ECO21_SPARE_MASTERS),$@)

# ---------------------------------------------------------------- the ECO stage
$(ECO21_TOP_BUILD)/6_final.odb $(ECO21_TOP_BUILD)/6_final.def $(ECO21_TOP_BUILD)/6_final.v &: $(ECO21_EDIT)/mapped.v \
    $(TOP_BUILD)/6_final.odb $(TOP_SETUP) flow/lib/eco.tcl flow/$(TOP)/eco_spare.tcl
	$(call run_layout,$(ECO21_LAYOUT_ENV) EDIT_NETLIST=$(ECO21_EDIT)/mapped.v,flow/$(TOP)/eco_spare.tcl,$(ECO21_TOP_BUILD)/logs/6_eco.log)

# The assembled GDS merges the released tile of 2.0
$(ECO21_TOP_BUILD)/6_final.gds: $(ECO21_TOP_BUILD)/6_final.def flow/$(TOP)/gds.py $(TILE_BUILD)/6_final.gds
	$(PYTHON_EXE) flow/$(TOP)/gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) \
	  --gds $(TOP_KIT_GDS) $(TILE_BUILD)/6_final.gds \
	  --allow-empty 'fakeram.*' --out $@ > $(ECO21_TOP_BUILD)/logs/6_gds.log 2>&1 || { tail $(ECO21_TOP_BUILD)/logs/6_gds.log; exit 1; }
	@tail -1 $(ECO21_TOP_BUILD)/logs/6_gds.log

.PHONY: eco21-layout
eco21-layout: $(ECO21_TOP_BUILD)/6_final.gds

# ---------------------------------------------------------------- project checks on the layout of 2.1
# The checks of the grade on the edited top with the released tile, into a
# folder of their own. The four-state run reads the RTL of 2.1, and the
# chains of both levels must equal those of 2.0, spare flops included.
ECO21_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('eco/2.1/$(TOP).json'))['files']))")
ECO21_CHECKS_BUILD := $(BUILD)/checks-eco21
ECO21_CHECKS_VARS = CHECKS_BUILD=$(ECO21_CHECKS_BUILD) \
  CHECKS_TOP_NETLIST=$(ECO21_TOP_BUILD)/6_final.v CHECKS_TOP_DEF=$(ECO21_TOP_BUILD)/6_final.def \
  CHECKS_TOP_SYNTH=$(ECO21_TOP_BUILD)/synth/synth.v CHECKS_FOUR_STATE_RTL="$(ECO21_RTL)" \
  CHECKS_TOP_SIGNOFF=$(SIGNOFF_OUT)/$(TOP)_1200-eco

.PHONY: checks-eco21 check-scan-unchanged-21
checks-eco21:
	$(MAKE) --no-print-directory checks $(ECO21_CHECKS_VARS)
	$(MAKE) --no-print-directory check-scan-unchanged-21 check-spare-map-21 checks-case-spare_map_2_1_or2x2_overdrawn

check-scan-unchanged-21:
	$(call eco_same_chains,$(CHECKS_SCAN),$(ECO21_CHECKS_BUILD)/scan,2.0)

# ---------------------------------------------------------------- spares left on the top of 2.1
# The spare check of the grade reads the top of 2.0. On the edited top each
# master must stand as the table gives it, take a gate and a flop, and give
# exactly its spares left before it refuses. The counts found go to
# spares_left.txt in the checks folder.
ECO21_SPARE_TABLE  := tests/cases/eco/spares_left_2_1.txt
ECO21_SPARE_REPORT := $(ECO21_CHECKS_BUILD)/spares_left.txt
ECO21_SPARE_ENV     = $(subst BUILD_DIR=$(TOP_BUILD),BUILD_DIR=$(ECO21_TOP_BUILD),$(TOP_LAYOUT_ENV)) \
                      SPARE_CHECK=spare_map_top_2.1 SPARE_TABLE=$(ECO21_SPARE_TABLE)

.PHONY: check-spare-map-21
check-spare-map-21:
	@test -s $(ECO21_TOP_BUILD)/6_final.odb || { echo "CHECK spare_map_top_2.1: FAIL no routed top of 2.1 in $(ECO21_TOP_BUILD) (make GRADE=1200 eco21-layout builds it)"; exit 1; }
	@rm -f $(ECO21_SPARE_REPORT)
	$(call run_layout,$(ECO21_SPARE_ENV) SPARE_REPORT=$(ECO21_SPARE_REPORT),$(CHECKS_SPARE_MAP),$(ECO21_CHECKS_BUILD)/spare_map_top_2.1.log)
	@cat $(ECO21_SPARE_REPORT)
	@grep "^CHECK spare_map_top_2.1: PASS" $(ECO21_CHECKS_BUILD)/spare_map_top_2.1.log

# One OR2x2 more than the edit left, the master that it left shortest, must
# be refused with the check's FAIL line that the case names
ECO21_SPARE_CASE   := spare_map_2_1_or2x2_overdrawn
ECO21_SPARE_EDITED := $(ECO21_CHECKS_BUILD)/cases/$(ECO21_SPARE_CASE)

.PHONY: checks-case-$(ECO21_SPARE_CASE)
checks-case-$(ECO21_SPARE_CASE):
	@test -s $(ECO21_TOP_BUILD)/6_final.odb || { echo "case $(ECO21_SPARE_CASE): no routed top of 2.1 in $(ECO21_TOP_BUILD) (make GRADE=1200 eco21-layout builds it)"; exit 1; }
	@mkdir -p $(ECO21_SPARE_EDITED)
	@sed -f tests/cases/eco/$(ECO21_SPARE_CASE).sed $(ECO21_SPARE_TABLE) > $(ECO21_SPARE_EDITED)/demand.txt
	@expected=$$(sed -n 's/^# fails: //p' tests/cases/eco/$(ECO21_SPARE_CASE).sed); \
	shows=$$(sed -n 's/^# shows: //p' tests/cases/eco/$(ECO21_SPARE_CASE).sed); \
	status=0; \
	$(ECO21_SPARE_ENV) SPARE_REPORT=$(ECO21_SPARE_EDITED)/spares_left.txt SPARE_DEMAND=$(ECO21_SPARE_EDITED)/demand.txt \
	  $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(CHECKS_SPARE_MAP) > $(ECO21_SPARE_EDITED)/check.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep "^CHECK $$expected: FAIL" $(ECO21_SPARE_EDITED)/check.log | grep -q -F -e "$$shows"; then \
	  echo "case $(ECO21_SPARE_CASE): $$(grep "^CHECK $$expected: FAIL" $(ECO21_SPARE_EDITED)/check.log)"; \
	else \
	  echo "case $(ECO21_SPARE_CASE): expected a FAIL of $$expected showing '$$shows', got exit $$status"; \
	  tail -20 $(ECO21_SPARE_EDITED)/check.log; exit 1; \
	fi

.PHONY: $(TOP)-check-floorplan-eco21
$(TOP)-check-floorplan-eco21: $(ECO21_TOP_BUILD)/6_final.def
	$(TOP_CHECK) --def $<

# ---------------------------------------------------------------- continuous integration
# The proof of the edit on a 2.0 built from its sources: the sign-off's
# equivalence of the edited netlist with the RTL of 2.1, and its frozen
# table. The sign-off reads the tile's views of all three corners.
.PHONY: ci-eco21-proof
ci-eco21-proof: eco21-layout $(foreach corner,SS TT FF,$(TILE_BUILD)/views/$(TILE)_$(corner).lib)
	signoff run signoff/$(TOP)_1200_eco.toml --only equiv,frozen --out $(SIGNOFF_OUT)/ci-$(TOP)_1200-eco-proof

endif
