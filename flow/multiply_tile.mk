# ============================================================================
# multiply_tile.mk : build rules of the multiply tile
# ============================================================================

TILE       := multiply_tile
TILE_BUILD := $(BUILD)/$(TILE)$(TILE_SUFFIX)
TILE_STAMP := $(TILE_BUILD)/stamps

# Release 4.0 builds from its own patched copy (flow/eco40.mk)
TILE_SOURCE_ROOT := $(if $(POWER),$(BUILD)/eco-4.0/src/,$(GRADE_SOURCES))
TILE_SOURCES := $(addprefix $(TILE_SOURCE_ROOT),rtl/common/sbe_pkg.sv \
                                             rtl/common/clock_gate.sv \
                                             rtl/common/sram_256x64.sv \
                                             rtl/common/sram_128x64.sv \
                                             $(sort $(wildcard rtl/tile/*.sv)))

TILE_FUNC_SDC  := constraints/$(TILE)$(GRADE_SUFFIX).func.sdc
TILE_SHIFT_SDC := constraints/$(TILE)$(GRADE_SUFFIX).shift.sdc
TILE_FLOW_SDC  := constraints/$(TILE)$(GRADE_SUFFIX).flow.sdc

TILE_LAYOUT_LIB := flow/lib/common.tcl flow/lib/scan.tcl $(if $(GRADE),flow/lib/spare.tcl)
TILE_SETUP      := flow/$(TILE)/setup.tcl $(if $(GRADE),flow/$(TILE)/grade_$(GRADE).tcl) \
                   $(if $(POWER),flow/$(TILE)/power_$(POWER).tcl) \
                   $(TILE_LAYOUT_LIB) $(TILE_FUNC_SDC) $(TILE_FLOW_SDC)

# Settings that every layout step of the tile reads
TILE_LAYOUT_ENV := LEVEL=$(TILE) GRADE=$(GRADE) POWER=$(POWER) BUILD_DIR=$(TILE_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
                   TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
                   SS_LIBS="$(call corner_libs,SS)" MACRO_LIBS="$(MACRO_LIBS)" FLOW_SDC=$(TILE_FLOW_SDC) \
                   LAYOUT_DONT_USE="$(LAYOUT_DONT_USE)"

ALL_TARGETS += $(TILE)-place

.PHONY: $(TILE)-synth $(TILE)-floorplan $(TILE)-place

# ---------------------------------------------------------------- synthesis
# A power revision's synthesis settings (TILE_SYNTH_CLOCK_GATE and the
# fewest bits behind one gate) come from its own make file
TILE_SYNTH_SETTINGS = $(if $(TILE_SYNTH_CLOCK_GATE), clock gate $(TILE_SYNTH_CLOCK_GATE) $(TILE_SYNTH_CLOCK_GATE_BITS))

$(TILE_STAMP)/synth: FORCE
	$(call content_stamp,$@,$(TILE_SOURCES) $(TILE_FUNC_SDC) $(SYNTH_SCRIPT),$(SYNTH_VERSION) $(DONT_USE) $(call corner_libs,SS) $(MACRO_LIBS)$(TILE_SYNTH_SETTINGS))

$(TILE_BUILD)/synth/synth.v: export SYNTH_CLOCK_GATE = $(TILE_SYNTH_CLOCK_GATE)
$(TILE_BUILD)/synth/synth.v: export SYNTH_CLOCK_GATE_BITS = $(TILE_SYNTH_CLOCK_GATE_BITS)
$(TILE_BUILD)/synth/synth.v: $(TILE_STAMP)/synth
	@mkdir -p $(@D)
	$(call run_synthesis,$(TILE),$(TILE_SOURCES),$(TILE_FUNC_SDC),$(@D))
	@$(call count_flavours,$@) | tee $(@D)/reports/flavours.rpt

$(TILE)-synth: $(TILE_BUILD)/synth/synth.v

# ---------------------------------------------------------------- floorplan, power grid, scan flops
TILE_FLOORPLAN_INPUTS := $(TILE_BUILD)/synth/synth.v $(TILE_SETUP) \
                         flow/$(TILE)/floorplan.tcl flow/$(TILE)/pdn.tcl flow/$(TILE)/scan.tcl

$(TILE_STAMP)/floorplan: $(TILE_BUILD)/synth/synth.v FORCE
	$(call content_stamp,$@,$(TILE_FLOORPLAN_INPUTS),$(LAYOUT_VERSION) $(THREADS) $(LAYOUT_DONT_USE))

$(TILE_BUILD)/1_floorplan.odb: $(TILE_STAMP)/floorplan
	$(call run_layout,$(TILE_LAYOUT_ENV) NETLIST=$(TILE_BUILD)/synth/synth.v,flow/$(TILE)/floorplan.tcl,$(TILE_BUILD)/logs/1_floorplan.log)

$(TILE)-floorplan: $(TILE_BUILD)/1_floorplan.odb

# ---------------------------------------------------------------- placement and scan chains
TILE_PLACE_INPUTS := $(TILE_STAMP)/floorplan $(TILE_SETUP) flow/$(TILE)/scan.tcl flow/$(TILE)/place.tcl

$(TILE_STAMP)/place: $(TILE_BUILD)/1_floorplan.odb FORCE
	$(call content_stamp,$@,$(TILE_PLACE_INPUTS),$(LAYOUT_VERSION) $(THREADS) $(LAYOUT_DONT_USE))

$(TILE_BUILD)/2_place.odb $(TILE_BUILD)/2_place.def &: $(TILE_STAMP)/place
	$(call run_layout,$(TILE_LAYOUT_ENV),flow/$(TILE)/place.tcl,$(TILE_BUILD)/logs/2_place.log)

$(TILE)-place: $(TILE_BUILD)/2_place.odb

# ---------------------------------------------------------------- pictures
TILE_PICTURE_ENV := TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)"

$(TILE_BUILD)/pictures/%.png: $(TILE_BUILD)/%.def flow/lib/picture.tcl
	@mkdir -p $(@D)
	@$(TILE_PICTURE_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/lib/picture.tcl > $(@D)/$*.log 2>&1 || { tail $(@D)/$*.log; exit 1; }
	@echo "picture: $@"

.PHONY: $(TILE)-pictures
$(TILE)-pictures: $(TILE_BUILD)/pictures/1_floorplan.png $(TILE_BUILD)/pictures/2_place.png

# The small picture of the routed tile in the release notes, committed
doc/images/$(TILE)$(TILE_SUFFIX).png: $(TILE_BUILD)/6_final.def flow/lib/picture.tcl
	@mkdir -p $(@D)
	@$(TILE_PICTURE_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=300 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/lib/picture.tcl > $(TILE_BUILD)/logs/6_picture.log 2>&1 || { tail $(TILE_BUILD)/logs/6_picture.log; exit 1; }
	@echo "picture: $@"

.PHONY: $(TILE)-readme-picture
$(TILE)-readme-picture: doc/images/$(TILE)$(TILE_SUFFIX).png

# The routed tile with its cells coloured by unit. PICTURE_BUILD may name
# another build folder of the tile, and the picture takes that folder's name.
TILE_PICTURE_BUILD := $(or $(PICTURE_BUILD),$(TILE_BUILD))
TILE_PICTURE_UNITS := --unit "dispatch port (u_dispatch)=u_dispatch" \
                      --unit "row buffer (u_rows)=u_rows" \
                      --unit "weight store (u_weights)=u_weights" \
                      --unit "scale store (u_scales)=u_scales" \
                      --unit "array sequencer (u_sequencer)=u_sequencer" \
                      --unit "MAC array (u_array)=u_array" \
                      --unit "output scaler (u_scaler)=u_scaler" \
                      --unit "pooling unit (u_pooling)=u_pooling" \
                      --unit "result port (u_results)=u_results" \
                      --group "clock tree=clkbuf_" --group "spare cells=spare_"

.PHONY: $(TILE)-floorplan-picture
$(TILE)-floorplan-picture:
	@test -f $(TILE_PICTURE_BUILD)/6_final.def || { echo "no routed tile in $(TILE_PICTURE_BUILD)"; exit 1; }
	$(PYTHON_EXE) flow/lib/floorplan_picture.py --def $(TILE_PICTURE_BUILD)/6_final.def \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) $(TILE_PICTURE_UNITS) \
	  --title "$(notdir $(TILE_PICTURE_BUILD)), routed (6_final.def)" --width 1200 \
	  --out doc/images/$(notdir $(TILE_PICTURE_BUILD))_units.png

# ---------------------------------------------------------------- floorplan and scan check
TILE_CHECK := $(PYTHON) flow/check_floorplan.py --level tile --setup flow/$(TILE)/setup.tcl \
              --floorplan-def $(TILE_BUILD)/1_floorplan.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

.PHONY: $(TILE)-check-floorplan $(TILE)-check-floorplan-cases
$(TILE)-check-floorplan: $(TILE_BUILD)/2_place.def
	$(TILE_CHECK) --def $<

# Each case edits a copy of a DEF with sed and names, on a line
# '# fails: CHECK', the check that must fail on it
# $(call floorplan_cases,CASE FOLDER,DEF,CHECK COMMAND,WORK FOLDER)
define floorplan_cases
	@mkdir -p $(4)
	@for case in $(1)/*.sed; do \
	  name=$$(basename $$case .sed); \
	  expected=$$(sed -n 's/^# fails: //p' $$case); \
	  sed -f $$case $(2) > $(4)/$$name.def; \
	  if cmp -s $(2) $(4)/$$name.def; then echo "case $$name: the edit changed nothing"; exit 1; fi; \
	  $(3) --def $(4)/$$name.def > $(4)/$$name.log; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL $$expected" $(4)/$$name.log; then \
	    echo "case $$name: fails in $$expected, as it must"; \
	  else \
	    echo "case $$name: expected a failure in '$$expected', got exit $$status"; cat $(4)/$$name.log; exit 1; \
	  fi; \
	done
endef

$(TILE)-check-floorplan-cases: $(TILE_BUILD)/2_place.def
	$(call floorplan_cases,tests/cases/check_floorplan,$<,$(TILE_CHECK),$(TILE_BUILD)/cases)

# ---------------------------------------------------------------- constraints as read
# A constraint that matches no object is only a warning to the timer, so the
# logs of the layout steps are searched for it
.PHONY: $(TILE)-check-constraints
$(TILE)-check-constraints: $(TILE_BUILD)/2_place.odb
	@! grep -H -E "WARNING STA-[0-9]+\].* not found" $(TILE_BUILD)/logs/1_floorplan.log $(TILE_BUILD)/logs/2_place.log
	@echo "constraints: every object named in the constraints was found"

# ---------------------------------------------------------------- equivalence
.PHONY: $(TILE)-equivalence
$(TILE)-equivalence: $(TILE_BUILD)/2_place.odb
	$(call run_equivalence,$(TILE),$(TILE_BUILD)/2_place.v,$(TILE_BUILD)/synth/stages,$(TILE_BUILD)/equivalence,$(TILE_SOURCES))

# ---------------------------------------------------------------- continuous integration
# The flow through placement, which itself stops on an unconstrained endpoint,
# an illegal macro or an open supply, then the constraint, floorplan and scan
# checks and the proof of the placed netlist against the RTL
.PHONY: ci-tile
ci-tile: $(TILE)-check-constraints $(TILE)-check-floorplan $(TILE)-check-floorplan-cases $(TILE)-equivalence

# ---------------------------------------------------------------- views for the top
# The functional constraints without their driving cells, so that the top's
# own drivers set the input slews
$(TILE_BUILD)/views/$(TILE).views.sdc: $(TILE_FUNC_SDC)
	@mkdir -p $(@D)
	@echo "# Written by make from $(TILE_FUNC_SDC) without set_driving_cell" > $@
	@grep -v "^set_driving_cell" $< >> $@

# Views come from the routed tile, with the tree's latency and extracted
# wires; VIEW_STAGE=2_place gives early views for a first floorplan of the top
TILE_VIEW_STAGE := $(if $(VIEW_STAGE),$(VIEW_STAGE),6_final)
TILE_VIEW_ENV   := VIEW_STAGE=$(TILE_VIEW_STAGE) VIEW_TREE=$(if $(filter 2_place,$(TILE_VIEW_STAGE)),,yes) \
                   VIEW_EXTRACT=$(if $(filter 5_route 6_final,$(TILE_VIEW_STAGE)),yes,) \
                   VIEW_SDC=$(TILE_BUILD)/views/$(TILE).views.sdc

# The router writes its own name on the first line of each view. That line
# is replaced by the project's header, which names the make target and the
# script, so that the views can be committed and compared with a rebuild.
TILE_VIEW_HEADER = $(TILE) $(1), written by make $(TILE)-views$(if $(GRADE), GRADE=$(GRADE))$(if $(POWER), POWER=$(POWER)) with flow/lib/views.tcl from the $(TILE_VIEW_STAGE) layout of the tile$(if $(GRADE), of the $(GRADE) MHz grade)

# $(call tile_view_header,LEF|LIB,FILE,WHAT)
define tile_view_header
	@sed -i $(if $(filter LEF,$(1)),-e '1i\# $(call TILE_VIEW_HEADER,$(3))' -e '1{/^#/d}',-e '1i\/* $(call TILE_VIEW_HEADER,$(3)) */' -e '1{/^\/\*.*\*\/ *$$/d}') $(2)
	@! grep -n -i "$(LAYOUT_TOOL)" $(2) | head -3 | sed 's|^|$(2): names the router: |' | grep .
endef

$(TILE_BUILD)/views/$(TILE)_SS.lib $(TILE_BUILD)/views/$(TILE).lef &: $(TILE_BUILD)/$(TILE_VIEW_STAGE).odb $(TILE_BUILD)/views/$(TILE).views.sdc flow/lib/views.tcl
	$(call run_layout,$(TILE_LAYOUT_ENV) $(TILE_VIEW_ENV) VIEW_CORNER=SS VIEW_LIBS="$(call corner_libs,SS)" VIEW_LEF=yes,flow/lib/views.tcl,$(TILE_BUILD)/logs/views_SS.log)
	$(call tile_view_header,LEF,$(TILE_BUILD)/views/$(TILE).lef,abstract)
	$(call tile_view_header,LIB,$(TILE_BUILD)/views/$(TILE)_SS.lib,timing view at SS)

$(TILE_BUILD)/views/$(TILE)_%.lib: $(TILE_BUILD)/$(TILE_VIEW_STAGE).odb $(TILE_BUILD)/views/$(TILE).views.sdc flow/lib/views.tcl
	$(call run_layout,$(TILE_LAYOUT_ENV) $(TILE_VIEW_ENV) VIEW_CORNER=$* VIEW_LIBS="$(call corner_libs,$*)" VIEW_LEF=,flow/lib/views.tcl,$(TILE_BUILD)/logs/views_$*.log)
	$(call tile_view_header,LIB,$@,timing view at $*)

.PHONY: $(TILE)-views
$(TILE)-views: $(TILE_BUILD)/views/$(TILE).lef $(TILE_BUILD)/views/$(TILE)_SS.lib \
               $(TILE_BUILD)/views/$(TILE)_TT.lib $(TILE_BUILD)/views/$(TILE)_FF.lib

# ---------------------------------------------------------------- committed views
# Copies of the built views in views/, which the sign-off compares with each
# rebuild. The rule starts no build: it stops on a view that is missing, older
# than the layout it came from, without the project's header, or naming the router.
TILE_COMMITTED_VIEWS := views/$(TILE)$(TILE_SUFFIX)
TILE_VIEW_FILES      := $(TILE).lef $(TILE)_SS.lib $(TILE)_TT.lib $(TILE)_FF.lib

.PHONY: $(TILE)-views-commit
$(TILE)-views-commit:
	@for view in $(TILE_VIEW_FILES); do \
	  built=$(TILE_BUILD)/views/$$view; \
	  test -s $$built || { echo "views: $$built is missing"; exit 1; }; \
	  test $$built -nt $(TILE_BUILD)/$(TILE_VIEW_STAGE).odb || { echo "views: $$built is older than $(TILE_BUILD)/$(TILE_VIEW_STAGE).odb"; exit 1; }; \
	  head -1 $$built | grep -q "written by make $(TILE)-views" || { echo "views: $$built lacks the project header on its first line"; exit 1; }; \
	  ! grep -q -i "$(LAYOUT_TOOL)" $$built || { echo "views: $$built names the router"; exit 1; }; \
	done
	@mkdir -p $(TILE_COMMITTED_VIEWS)
	@cp $(addprefix $(TILE_BUILD)/views/,$(TILE_VIEW_FILES)) $(TILE_COMMITTED_VIEWS)/
	@echo "views: $(TILE_VIEW_FILES) copied from $(TILE_BUILD)/views to $(TILE_COMMITTED_VIEWS)/"

# ---------------------------------------------------------------- timing by mode
$(TILE_BUILD)/reports/2_place_%/setup_wns.rpt: $(TILE_BUILD)/2_place.odb $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC) flow/lib/timing.tcl
	$(call run_layout,$(TILE_LAYOUT_ENV) TIMING_STAGE=2_place TIMING_MODE=$* TIMING_SDC=$(if $(filter func,$*),$(TILE_FUNC_SDC),$(TILE_SHIFT_SDC)),flow/lib/timing.tcl,$(TILE_BUILD)/logs/2_place_$*.log)

.PHONY: $(TILE)-timing
$(TILE)-timing: $(TILE_BUILD)/reports/2_place_func/setup_wns.rpt $(TILE_BUILD)/reports/2_place_shift/setup_wns.rpt

# ---------------------------------------------------------------- clock tree
TILE_CLOCK_INPUTS := $(TILE_STAMP)/place $(TILE_SETUP) flow/$(TILE)/clock.tcl

$(TILE_STAMP)/clock: $(TILE_BUILD)/2_place.odb FORCE
	$(call content_stamp,$@,$(TILE_CLOCK_INPUTS),$(LAYOUT_VERSION) $(THREADS) $(LAYOUT_DONT_USE))

$(TILE_BUILD)/3_cts.odb $(TILE_BUILD)/3_cts.def &: $(TILE_STAMP)/clock
	$(call run_layout,$(TILE_LAYOUT_ENV) FF_LIBS="$(call corner_libs,FF)",flow/$(TILE)/clock.tcl,$(TILE_BUILD)/logs/3_cts.log)

.PHONY: $(TILE)-clock
$(TILE)-clock: $(TILE_BUILD)/3_cts.odb

# ---------------------------------------------------------------- routing and hand-off
TILE_ROUTE_INPUTS := $(TILE_STAMP)/clock $(TILE_SETUP) flow/$(TILE)/route.tcl

$(TILE_STAMP)/route: $(TILE_BUILD)/3_cts.odb FORCE
	$(call content_stamp,$@,$(TILE_ROUTE_INPUTS),$(LAYOUT_VERSION) $(THREADS) $(LAYOUT_DONT_USE))

$(TILE_BUILD)/5_route.odb $(TILE_BUILD)/5_route.def &: $(TILE_STAMP)/route
	$(call run_layout,$(TILE_LAYOUT_ENV) FF_LIBS="$(call corner_libs,FF)",flow/$(TILE)/route.tcl,$(TILE_BUILD)/logs/5_route.log)

$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.def &: $(TILE_BUILD)/5_route.odb flow/$(TILE)/final.tcl
	$(call run_layout,$(TILE_LAYOUT_ENV),flow/$(TILE)/final.tcl,$(TILE_BUILD)/logs/6_final.log)

# The kit's cells of every threshold flavour; the SRAMs have no layout in
# the kit and stay empty cells
TILE_KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.def flow/segment_engine/gds.py
	@$(PYTHON) flow/segment_engine/gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(TILE_KIT_GDS) \
	  --allow-empty 'fakeram.*' --out $@ > $(TILE_BUILD)/logs/6_gds.log 2>&1 || { tail $(TILE_BUILD)/logs/6_gds.log; exit 1; }
	@tail -1 $(TILE_BUILD)/logs/6_gds.log

.PHONY: $(TILE)-route $(TILE)-final
$(TILE)-route: $(TILE_BUILD)/5_route.odb
$(TILE)-final: $(TILE_BUILD)/6_final.gds
