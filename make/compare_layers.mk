# layer comparison of stepping A with a stepping B GDS

LAYERS_BUILD ?= build/layers
LAYERS_A ?= $(FINAL_GDS)
LAYERS_B ?=
LAYERS_REPORT ?= $(LAYERS_BUILD)/layers.rpt
LAYERS_JOBS ?= 4
LAYER_PROPERTIES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
COMPARE_LAYERS = python3 scripts/compare_layers.py --layer-properties $(LAYER_PROPERTIES) --jobs $(LAYERS_JOBS)
ECO_BUILD ?= build/eco
LAYER_STEPPINGS := both change2

.PHONY: compare-layers compare-layers-selftest compare-layers-moved-b $(addprefix compare-layers-,$(LAYER_STEPPINGS))

compare-layers:
	test -n "$(LAYERS_B)" || { echo "LAYERS_B names no stepping B GDS"; exit 1; }
	mkdir -p $(dir $(LAYERS_REPORT))
	$(COMPARE_LAYERS) $(LAYERS_A) $(LAYERS_B) --report $(LAYERS_REPORT)

# Neither GDS is made from here, so that a comparison never starts a layout run. A
# file that is missing fails the comparison.
$(addprefix compare-layers-,$(LAYER_STEPPINGS)): compare-layers-%:
	mkdir -p $(LAYERS_BUILD)
	$(COMPARE_LAYERS) $(LAYERS_A) $(ECO_BUILD)/$*/flow/final.gds --report $(LAYERS_BUILD)/$*.rpt

# copies of A, edited or broken, each with the outcome it must give
LAYER_CASES = $(LAYERS_BUILD)/cases

compare-layers-selftest:
	rm -rf $(LAYER_CASES)
	python3 scripts/layer_test_cases.py $(LAYERS_A) $(LAYER_CASES)

	$(COMPARE_LAYERS) $(LAYERS_A) $(LAYER_CASES)/copy.gds --report $(LAYER_CASES)/copy.rpt
	grep -qx 'base layers differing: none' $(LAYER_CASES)/copy.rpt
	grep -qx 'metal layers differing: none' $(LAYER_CASES)/copy.rpt

	! $(COMPARE_LAYERS) $(LAYERS_A) $(LAYER_CASES)/moved.gds --report $(LAYER_CASES)/moved.rpt
	grep -q '^base layers differing: Activ.drawing 1/0, GatPoly.drawing 5/0, ' $(LAYER_CASES)/moved.rpt

	! $(COMPARE_LAYERS) $(LAYERS_A) $(LAYER_CASES)/cell.gds --report $(LAYER_CASES)/cell.rpt
	grep -qx 'base layers differing: GatPoly.drawing 5/0' $(LAYER_CASES)/cell.rpt
	grep -qx 'metal layers differing: none' $(LAYER_CASES)/cell.rpt

	$(COMPARE_LAYERS) $(LAYERS_A) $(LAYER_CASES)/metal2.gds --report $(LAYER_CASES)/metal2.rpt
	grep -qx 'base layers differing: none' $(LAYER_CASES)/metal2.rpt
	grep -qx 'metal layers differing: Metal2.drawing 10/0' $(LAYER_CASES)/metal2.rpt

	! $(COMPARE_LAYERS) $(LAYERS_A) $(LAYER_CASES)/label.gds --report $(LAYER_CASES)/label.rpt
	grep -qx 'base layers differing: TEXT.drawing 63/0' $(LAYER_CASES)/label.rpt
	grep -qx 'metal layers differing: none' $(LAYER_CASES)/label.rpt

	for name in renamed truncated missing; do \
		if $(COMPARE_LAYERS) $(LAYERS_A) $(LAYER_CASES)/$$name.gds --report $(LAYER_CASES)/$$name.rpt \
			2> $(LAYER_CASES)/$$name.log; then exit 1; fi; \
		cat $(LAYER_CASES)/$$name.log; \
		grep -q '^cannot compare: ' $(LAYER_CASES)/$$name.log || exit 1; \
		test ! -e $(LAYER_CASES)/$$name.rpt || exit 1; \
	done
	@echo "LAYER COMPARISON SELFTEST PASS"

# a stepping B GDS with one cell moved must fail against stepping A
LAYER_CASES_B = $(LAYERS_BUILD)/cases_b

compare-layers-moved-b:
	rm -rf $(LAYER_CASES_B)
	python3 scripts/layer_test_cases.py $(ECO_BUILD)/both/flow/final.gds $(LAYER_CASES_B)
	! $(COMPARE_LAYERS) $(LAYERS_A) $(LAYER_CASES_B)/moved.gds --report $(LAYER_CASES_B)/moved.rpt
	grep -q '^base layers differing: Activ.drawing 1/0, GatPoly.drawing 5/0, ' $(LAYER_CASES_B)/moved.rpt
	@echo "LAYER COMPARISON FAILS ON THE MOVED CELL, AS IT MUST"
