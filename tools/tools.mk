# ============================================================================
# tools.mk : the tools behind each step of the flow
# ============================================================================

# ---------------------------------------------------------------- synthesis
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# $(call run_synthesis,TOP,SOURCES,SDC,OUT_DIR)
define run_synthesis
	@echo "synthesis: $(1) -> $(4)/synth.v"
	@SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) \
	SYNTH_OUT=$(4)/synth.v SYNTH_STAGES=$(4)/stages SYNTH_REPORTS=$(4)/reports \
	SYNTH_LIBS="$(call corner_libs,SS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(THREADS) \
	gatesyn --run-record $(4)/run.json $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1 \
	  || { tail -20 $(4)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-042" $(4)/synth.log || true
endef

# ---------------------------------------------------------------- place and route
# The router reads OpenROAD's Tcl, so the flow's scripts run on it unchanged.
# LAYOUT_TOOL lets other make files test a view for the tool's own name.
LAYOUT_TOOL    := laypnr
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) -version 2>/dev/null)

# $(call run_layout,SETTINGS,SCRIPT,LOG): SETTINGS are VAR=value words for the script
define run_layout
	@mkdir -p $(dir $(3))
	@echo "layout: $(2) -> $(3)"
	@$(1) $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(2) > $(3) 2>&1 \
	  || { tail -30 $(3); exit 1; }
	@grep -E "^(floorplan|scan [a-z]+|[0-9]_[a-z_]+):" $(3) || true
endef

# ---------------------------------------------------------------- equivalence
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)

# $(call run_equivalence,TOP,NETLIST,STAGES,WORK,SOURCES)
define run_equivalence
	@echo "equivalence: $(2) against the RTL of $(1) in $(4)"
	@EQ_LIBS="$(call corner_libs,SS) $(MACRO_LIBS)" THREADS=$(THREADS) \
	tools/equivalence.sh $(1) $(2) $(3) $(4) $(5) > $(4).log 2>&1 \
	  || { tail -30 $(4).log; exit 1; }
	@tail -3 $(4).log
endef

# ---------------------------------------------------------------- edit onto spare masters
# $(call run_edit_mapping,MODULE_FILE,SDC,MASTERS,OUT): synthesis of an
# edit module with every cell of the masters' libraries kept out but MASTERS
edit_mapping_libs = $(sort $(foreach master,$(3),$(foreach lib,$(call corner_libs,SS),$(if $(findstring _$(call edit_flavour,$(master))_SS_,$(lib)),$(lib)))))
edit_flavour      = $(patsubst L,LVT,$(patsubst R,RVT,$(patsubst SL,SLVT,$(lastword $(subst _, ,$(1))))))

define run_edit_mapping
	@mkdir -p $(dir $(4))
	@echo "synthesis: edit $(1) onto $(words $(3)) spare masters -> $(4)"
	@libs="$(call edit_mapping_libs,$(1),$(2),$(3))"; \
	cells=$$(for lib in $$libs; do case $$lib in *.gz) zcat $$lib;; *) cat $$lib;; esac; done \
	  | sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p' | sort -u); \
	kept=""; for cell in $$cells; do case " $(3) " in *" $$cell "*) ;; *) kept="$$kept --dont-use $$cell";; esac; done; \
	gatesyn --run-record $(4:.v=.json) --top eco_edit $$(for lib in $$libs; do echo --lib $$lib; done) $$kept \
	  --sdc $(2) -o $(4) $(1) > $(4:.v=.log) 2>&1 || { tail -20 $(4:.v=.log); exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(4:.v=.log) || true
endef

# ---------------------------------------------------------------- mutant equivalence
# $(call run_mutant_equivalence,NAME,WORK,MUTATION,SETTINGS): synthesis of a
# mutated copy and its proof against the unmutated RTL. SETTINGS are
# VAR=value words naming the level and its macro libraries. The outcome line
# stands in WORK/outcome, and make goes on whatever it is.
define run_mutant_equivalence
	@$(4) SYNTH_LIBS="$(call corner_libs,SS)" SYNTH_DONT_USE="$(DONT_USE)" \
	THREADS=$(THREADS) EQ_BUDGET_S=$(MUTANT_BUDGET_S) tools/mutant_equivalence.sh $(1) $(2) $(3) || true

endef
