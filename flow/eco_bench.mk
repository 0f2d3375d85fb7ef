# ============================================================================
# eco_bench.mk : release 1.1 design descriptions and bench case
# ============================================================================

ECO_CASES := $(ECO_DIR)/cases

# ---------------------------------------------------------------- design descriptions
# eco/segment_engine.json and eco/multiply_tile.json are written from the
# descriptions of release 1.0, with every path into the frozen folders moved
# to the patched copy. The check fails when a committed one has drifted.
.PHONY: eco-designs eco-designs-check eco-case-design-drift
eco-designs:
	$(PYTHON) eco/design_json.py

eco-designs-check:
	$(PYTHON) eco/design_json.py --check eco

# A description that reads the frozen output scaler must fail the check
eco-case-design-drift:
	@rm -rf $(ECO_CASES)/design_drift
	@mkdir -p $(ECO_CASES)/design_drift
	@cp eco/segment_engine.json eco/multiply_tile.json $(ECO_CASES)/design_drift/
	@sed -i -f tests/cases/eco/design_frozen_scaler.sed $(ECO_CASES)/design_drift/segment_engine.json
	@if $(PYTHON) eco/design_json.py --check $(ECO_CASES)/design_drift > $(ECO_CASES)/design_drift.log 2>&1; then \
	  echo "case design_frozen_scaler: the edited description passes the check"; \
	  cat $(ECO_CASES)/design_drift.log; exit 1; \
	elif grep -q "segment_engine.json differs" $(ECO_CASES)/design_drift.log; then \
	  echo "case design_frozen_scaler: $$(grep 'differs' $(ECO_CASES)/design_drift.log)"; \
	else \
	  echo "case design_frozen_scaler: the check failed for another reason"; \
	  cat $(ECO_CASES)/design_drift.log; exit 1; \
	fi

# ---------------------------------------------------------------- bench case
# The saturation run of the patched top bench must fail on the frozen RTL
.PHONY: eco-case-saturation
eco-case-saturation: eco-sources
	bash tests/cases/bench/saturation_on_release_1_0.sh $(ECO_CASES)/saturation
