# ============================================================================
# segment_engine.mk : build rules of the top level
# ============================================================================

TOP       := segment_engine
TOP_BUILD := $(BUILD)/$(TOP)$(TOP_SUFFIX)
TOP_STAMP := $(TOP_BUILD)/stamps

# The tiles are hardened apart: the top reads only their port list. The
# rectangular outline carries the function of release 2.1, whose patched
# copy flow/eco21.mk writes; release 4.0 reads the copy of flow/eco40.mk.
TOP_SOURCE_ROOT := $(if $(POWER),$(BUILD)/eco-4.0/src/,$(if $(OUTLINE),$(BUILD)/eco-2.1/src/,$(GRADE_SOURCES)))
TOP_SOURCES := $(addprefix $(TOP_SOURCE_ROOT),rtl/common/sbe_pkg.sv \
                                            rtl/common/clock_gate.sv \
                                            rtl/common/sram_256x128.sv \
                                            rtl/tile/multiply_tile.sv \
                                            $(sort $(wildcard rtl/top/*.sv)))
TOP_BLACKBOXES   := multiply_tile
TOP_SYNTH_SCRIPT := tools/$(TOP)_synth.tcl

TOP_FUNC_SDC  := constraints/$(TOP)$(GRADE_SUFFIX).func.sdc
TOP_SHIFT_SDC := constraints/$(TOP).shift.sdc
TOP_FLOW_SDC  := constraints/$(TOP)$(GRADE_SUFFIX)$(if $(COMPACT),_compact).flow.sdc

# The tile's abstract and slow-corner view, written by the tile's own flow
TOP_TILE_VIEWS ?= $(BUILD)/multiply_tile$(TILE_SUFFIX)/views
TOP_TILE_LEF   := $(TOP_TILE_VIEWS)/multiply_tile.lef
TOP_TILE_LIB   := $(TOP_TILE_VIEWS)/multiply_tile_SS.lib

TOP_MACRO_LEFS := $(LEF_DIR)/fakeram_256x128.lef $(TOP_TILE_LEF)
TOP_MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(TOP_TILE_LIB)

# Spare cells come with the speed grade, so release 1.0 does not read their script
TOP_LAYOUT_LIB := $(filter-out $(if $(GRADE),,flow/lib/spare.tcl),$(sort $(wildcard flow/lib/*.tcl)))
TOP_SETUP      := flow/$(TOP)/setup.tcl $(if $(GRADE),flow/$(TOP)/grade_$(GRADE).tcl) \
                  $(if $(OUTLINE),flow/$(TOP)/grade_$(GRADE)$(OUTLINE_SUFFIX).tcl) $(if $(POWER),flow/$(TOP)/power_$(POWER).tcl) \
                  flow/$(TOP)/scan.tcl \
                  $(TOP_LAYOUT_LIB) $(TOP_FUNC_SDC) $(TOP_FLOW_SDC)

# Settings that every layout step of the top reads. An outline's settings
# come with the grade's, in a file of their own.
TOP_LAYOUT_ENV := LEVEL=$(TOP) GRADE=$(GRADE)$(OUTLINE_SUFFIX) POWER=$(POWER) BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
                  TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TOP_MACRO_LEFS)" \
                  SS_LIBS="$(call corner_libs,SS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" FLOW_SDC=$(TOP_FLOW_SDC) \
                  LAYOUT_DONT_USE="$(LAYOUT_DONT_USE)"

.PHONY: $(TOP)-synth $(TOP)-floorplan $(TOP)-place $(TOP)-congestion $(TOP)-picture

# ---------------------------------------------------------------- synthesis
# A power revision's synthesis settings come from its own make file
TOP_SYNTH_SETTINGS = $(if $(TOP_SYNTH_CLOCK_GATE), clock gate $(TOP_SYNTH_CLOCK_GATE) $(TOP_SYNTH_CLOCK_GATE_BITS))

$(TOP_STAMP)/synth: FORCE
	$(call content_stamp,$@,$(TOP_SOURCES) $(TOP_FUNC_SDC) $(TOP_SYNTH_SCRIPT),$(SYNTH_VERSION) $(DONT_USE) $(TOP_BLACKBOXES) $(call corner_libs,SS) $(MACRO_LIBS)$(TOP_SYNTH_SETTINGS))

$(TOP_BUILD)/synth/synth.v: export SYNTH_CLOCK_GATE = $(TOP_SYNTH_CLOCK_GATE)
$(TOP_BUILD)/synth/synth.v: export SYNTH_CLOCK_GATE_BITS = $(TOP_SYNTH_CLOCK_GATE_BITS)
$(TOP_BUILD)/synth/synth.v: SYNTH_SCRIPT := $(TOP_SYNTH_SCRIPT)
$(TOP_BUILD)/synth/synth.v: export SYNTH_BLACKBOXES := $(TOP_BLACKBOXES)
$(TOP_BUILD)/synth/synth.v: $(TOP_STAMP)/synth
	@mkdir -p $(@D)
	$(call run_synthesis,$(TOP),$(TOP_SOURCES),$(TOP_FUNC_SDC),$(@D))

$(TOP)-synth: $(TOP_BUILD)/synth/synth.v

# ---------------------------------------------------------------- floorplan and power grid
# The compact outline of 5.0 has a grid and a clock tree script of its own
TOP_FLOORPLAN := flow/$(TOP)/floorplan$(OUTLINE_SUFFIX).tcl
TOP_PDN       := flow/$(TOP)/pdn$(if $(COMPACT),_compact).tcl
TOP_CLOCK     := flow/$(TOP)/clock$(if $(COMPACT),_compact).tcl
TOP_FLOORPLAN_INPUTS := $(TOP_BUILD)/synth/synth.v $(TOP_SETUP) $(TOP_TILE_LEF) \
                        $(TOP_FLOORPLAN) $(TOP_PDN)

$(TOP_STAMP)/floorplan: $(TOP_BUILD)/synth/synth.v $(TOP_TILE_LEF) FORCE
	$(call content_stamp,$@,$(TOP_FLOORPLAN_INPUTS),$(LAYOUT_VERSION) $(THREADS) $(LAYOUT_DONT_USE))

$(TOP_BUILD)/1_floorplan.odb: $(TOP_STAMP)/floorplan
	$(call run_layout,$(TOP_LAYOUT_ENV) NETLIST=$(TOP_BUILD)/synth/synth.v,$(TOP_FLOORPLAN),$(TOP_BUILD)/logs/1_floorplan.log)

$(TOP)-floorplan: $(TOP_BUILD)/1_floorplan.odb

# ---------------------------------------------------------------- placement
TOP_PLACE_INPUTS := $(TOP_STAMP)/floorplan $(TOP_SETUP) $(TOP_TILE_LIB) flow/$(TOP)/place.tcl

$(TOP_STAMP)/place: $(TOP_BUILD)/1_floorplan.odb $(TOP_TILE_LIB) FORCE
	$(call content_stamp,$@,$(TOP_PLACE_INPUTS),$(LAYOUT_VERSION) $(THREADS) $(LAYOUT_DONT_USE))

$(TOP_BUILD)/2_place.odb $(TOP_BUILD)/2_place.def &: $(TOP_STAMP)/place
	$(call run_layout,$(TOP_LAYOUT_ENV),flow/$(TOP)/place.tcl,$(TOP_BUILD)/logs/2_place.log)

$(TOP)-place: $(TOP_BUILD)/2_place.odb

# ---------------------------------------------------------------- congestion under the notch and in the bin store
$(TOP_BUILD)/reports/2_place/congestion.rpt: $(TOP_BUILD)/2_place.odb flow/$(TOP)/congestion.tcl
	$(call run_layout,$(TOP_LAYOUT_ENV),flow/$(TOP)/congestion.tcl,$(TOP_BUILD)/logs/2_congestion.log)

$(TOP)-congestion: $(TOP_BUILD)/reports/2_place/congestion.rpt

# ---------------------------------------------------------------- picture
$(TOP_BUILD)/2_place.png: $(TOP_BUILD)/2_place.def flow/$(TOP)/picture.tcl
	TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/$(TOP)/picture.tcl > $(TOP_BUILD)/logs/2_picture.log 2>&1

$(TOP)-picture: $(TOP_BUILD)/2_place.png

# The small picture of the routed top in the README and the release notes, committed
doc/images/segment_engine$(TOP_SUFFIX).png: $(TOP_BUILD)/6_final.def flow/$(TOP)/picture.tcl
	@mkdir -p $(@D) $(TOP_BUILD)/logs
	$(TOP_LAYOUT_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=480 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/$(TOP)/picture.tcl > $(TOP_BUILD)/logs/6_picture.log 2>&1

.PHONY: $(TOP)-readme-picture
$(TOP)-readme-picture: doc/images/segment_engine$(TOP_SUFFIX).png

# The routed top with its cells coloured by unit, for the README. PICTURE_BUILD
# may name another build folder of the top, with TOP_TILE_VIEWS naming the
# views of its tile, and the picture takes that folder's name.
TOP_PICTURE_BUILD := $(or $(PICTURE_BUILD),$(TOP_BUILD))
TOP_PICTURE_UNITS := --unit "segment input port (u_input_port)=u_input_port" \
                     --unit "bucketing unit (u_bucketing)=u_bucketing" \
                     --unit "bin store (u_bin_store)=u_bin_store,clock_u_bin_store_" \
                     --unit "dispatch unit (u_dispatch)=u_dispatch" \
                     --unit "dispatch tile registers (u_dispatch.u_tile_register_*)=u_dispatch.u_tile_register_" \
                     --unit "result collector (u_collector)=u_collector" \
                     --unit "result tile registers (u_collector.u_tile_register_*)=u_collector.u_tile_register_" \
                     --group "clock tree=clkbuf_" --group "spare cells=spare_"

# The compact outline's regions, framed in its picture (plan, section 15.2)
ifneq ($(COMPACT),)
TOP_PICTURE_REGIONS := --region "north end=139.644,236,199.692,289.98" \
                       --region "west strip=139.644,55,151.948,235" --region "east strip=187.388,55,199.692,235" \
                       --region "read band=139.644,140,199.692,150" --region "south end=139.644,0,199.692,54"
endif

.PHONY: $(TOP)-floorplan-picture
$(TOP)-floorplan-picture:
	@test -f $(TOP_PICTURE_BUILD)/6_final.def || { echo "no routed top in $(TOP_PICTURE_BUILD)"; exit 1; }
	$(PYTHON_EXE) flow/lib/floorplan_picture.py --def $(TOP_PICTURE_BUILD)/6_final.def \
	  --lef $(CELL_LEFS) $(TOP_MACRO_LEFS) $(TOP_PICTURE_UNITS) $(TOP_PICTURE_REGIONS) \
	  --title "$(notdir $(TOP_PICTURE_BUILD)), routed (6_final.def)" --width 1400 \
	  --out doc/images/$(notdir $(TOP_PICTURE_BUILD))_units.png

# ---------------------------------------------------------------- corners
# Hold is repaired at the fast corner with the tiles' fast view; the SRAM's
# single typical view serves both corners
TOP_TILE_LIB_FF  := $(TOP_TILE_VIEWS)/multiply_tile_FF.lib
TOP_CORNER_ENV   := FF_LIBS="$(call corner_libs,FF)" \
                    SS_MACRO_LIBS="$(LIB_DIR)/fakeram_256x128.lib $(TOP_TILE_LIB)" \
                    FF_MACRO_LIBS="$(LIB_DIR)/fakeram_256x128.lib $(TOP_TILE_LIB_FF)"
TOP_CORNER_SETUP := $(TOP_SETUP) flow/$(TOP)/corners.tcl $(TOP_TILE_LIB) $(TOP_TILE_LIB_FF)

.PHONY: $(TOP)-clock $(TOP)-route $(TOP)-final $(TOP)-gds

# ---------------------------------------------------------------- clock tree
TOP_CLOCK_INPUTS := $(TOP_STAMP)/place $(TOP_CORNER_SETUP) $(TOP_CLOCK)

$(TOP_STAMP)/clock: $(TOP_BUILD)/2_place.odb $(TOP_TILE_LIB_FF) FORCE
	$(call content_stamp,$@,$(TOP_CLOCK_INPUTS),$(LAYOUT_VERSION) $(THREADS) $(LAYOUT_DONT_USE))

$(TOP_BUILD)/3_cts.odb $(TOP_BUILD)/3_cts.def &: $(TOP_STAMP)/clock
	$(call run_layout,$(TOP_LAYOUT_ENV) $(TOP_CORNER_ENV),$(TOP_CLOCK),$(TOP_BUILD)/logs/3_cts.log)

$(TOP)-clock: $(TOP_BUILD)/3_cts.odb

# ---------------------------------------------------------------- routing
TOP_ROUTE_INPUTS := $(TOP_STAMP)/clock $(TOP_CORNER_SETUP) flow/$(TOP)/route.tcl

$(TOP_STAMP)/route: $(TOP_BUILD)/3_cts.odb FORCE
	$(call content_stamp,$@,$(TOP_ROUTE_INPUTS),$(LAYOUT_VERSION) $(THREADS) $(LAYOUT_DONT_USE))

$(TOP_BUILD)/4_route.odb $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/5_route.def &: $(TOP_STAMP)/route
	$(call run_layout,$(TOP_LAYOUT_ENV) $(TOP_CORNER_ENV),flow/$(TOP)/route.tcl,$(TOP_BUILD)/logs/5_route.log)

$(TOP)-route: $(TOP_BUILD)/5_route.odb

# ---------------------------------------------------------------- fill and final database
TOP_FINAL_INPUTS := $(TOP_STAMP)/route $(TOP_CORNER_SETUP) flow/$(TOP)/finish.tcl

$(TOP_STAMP)/final: $(TOP_BUILD)/5_route.odb FORCE
	$(call content_stamp,$@,$(TOP_FINAL_INPUTS),$(LAYOUT_VERSION) $(THREADS) $(LAYOUT_DONT_USE))

$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v &: $(TOP_STAMP)/final
	$(call run_layout,$(TOP_LAYOUT_ENV) $(TOP_CORNER_ENV),flow/$(TOP)/finish.tcl,$(TOP_BUILD)/logs/6_final.log)

$(TOP)-final: $(TOP_BUILD)/6_final.odb

# ---------------------------------------------------------------- GDS
# The kit's cells of every threshold flavour and the tile's own GDS. The
# SRAMs have no layout in the kit and stay empty cells.
PYTHON_EXE    ?= python3
TOP_TILE_GDS  ?= $(BUILD)/multiply_tile$(TILE_SUFFIX)/6_final.gds
TOP_KIT_GDS   := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def flow/$(TOP)/gds.py $(TOP_TILE_GDS)
	$(PYTHON_EXE) flow/$(TOP)/gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) \
	  --gds $(TOP_KIT_GDS) $(TOP_TILE_GDS) \
	  --allow-empty 'fakeram.*' --out $@ > $(TOP_BUILD)/logs/6_gds.log 2>&1 || { tail $(TOP_BUILD)/logs/6_gds.log; exit 1; }
	@tail -1 $(TOP_BUILD)/logs/6_gds.log

$(TOP)-gds: $(TOP_BUILD)/6_final.gds

# ---------------------------------------------------------------- floorplan check
# SRAM pin edges clear of the supply straps, and the channels between tiles
# The rectangular outline has checks of its own: outline, orientations, pin
# sides, keep-outs and layers besides those above
TOP_CHECK_LEVEL := $(or $(OUTLINE),top)
TOP_CHECK := $(PYTHON) flow/check_floorplan.py --level $(TOP_CHECK_LEVEL) --setup flow/$(TOP)/setup.tcl \
             --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)

.PHONY: $(TOP)-check-floorplan $(TOP)-check-floorplan-cases
$(TOP)-check-floorplan: $(TOP_BUILD)/6_final.def
	$(TOP_CHECK) --def $<

$(TOP)-check-floorplan-cases: $(TOP_BUILD)/6_final.def
	$(call floorplan_cases,tests/cases/check_floorplan_$(TOP_CHECK_LEVEL),$<,$(TOP_CHECK),$(TOP_BUILD)/cases)

# ---------------------------------------------------------------- feed points
# The compact outline's bumps, written from its floorplan into the committed
# sign-off settings
.PHONY: feeds-compact
feeds-compact:
	$(MAKE) GRADE=1200 POWER=lp OUTLINE=compact $(TOP)-floorplan
	$(PYTHON) flow/feed_points.py --def $(BUILD)/segment_engine_1200_compact/1_floorplan.def \
	  --out signoff/segment_engine_compact.feeds.toml
