# The compact derivative (specification, section Derivative outline): the base die's
# flow on the change 2 copy of the sources that make patches for stepping B, in a die of
# its own (flow/derivative), with its own layout constraints (constraints/flow_s.sdc).
# Each s-TARGET runs the base die's TARGET on the derivative's build folder.

# defaults of the stepping B includes, which this one comes before
ECO_BUILD ?= build/eco
ECO_SDC ?= constraints/func.sdc
B_BENCH ?= build/bbench

S_BUILD ?= build/s
S_FLOW := $(S_BUILD)/flow
S_SOURCE := $(ECO_BUILD)/change2/source
S_OVERLAY := flow/derivative
S_SDC := constraints/flow_s.sdc
S_SYNTH_SDC := constraints/synth_s.sdc
# the clock tree check holds the derivative's skew bar (flow/derivative/clock.tcl)
S_CLOCK_LIMITS := 3.0 0.419 2.5 0.25
S_MAKE = $(MAKE) --no-print-directory FLOW=$(S_FLOW) SETTINGS_OVERLAY=$(S_OVERLAY) FLOW_SDC=$(S_SDC) SYNTH_SDC=$(S_SYNTH_SDC) \
	RTL="$(call eco_rtl,change2)" CHECKS=$(S_FLOW)/checks CLOCK_LIMITS="$(S_CLOCK_LIMITS)"

S_TARGETS := synth floorplan scan-swap pdn global-place spares scan-stitch detail-place clock-tree \
	repair global-route detail-route final gds timing layout-ci check-placement check-placed equiv \
	checks check-clock check-spares scan-sim xsim xsim-rtl xsim-netlist signoff-timing timing-paths \
	timing-placed timing-global-route correlation room-placed power-split tree-power

.PHONY: $(addprefix s-,$(S_TARGETS))

$(addprefix s-,$(S_TARGETS)): s-%: $(S_SOURCE)/design.json
	$(S_MAKE) $*

# The derivative's stepping B: change 1 by the ECO script on the derivative's routed
# database, timed by the functional constraints as the base die's stepping B. Its RTL is
# the copy with both changes, whose synthesis and reference the base die's stepping B
# already makes.
S_B := $(S_BUILD)/eco/both
S_B_SOURCE := $(ECO_BUILD)/both/source
S_SETTINGS := $(SETTINGS) $(wildcard $(S_OVERLAY)/*.tcl)

.PHONY: s-eco s-eco-equiv s-eco-equiv-wrong s-checks-b s-compare-layers-b

s-eco: $(S_B)/flow/final.gds

$(S_B)/flow/final.odb: $(S_FLOW)/final.odb flow/eco/change1.tcl flow/eco/common.tcl $(S_SETTINGS) $(ECO_SDC)
	mkdir -p $(@D)
	STAGE_IN=$< STAGE_OUT=$@ FLOW_SDC=$(ECO_SDC) SETTINGS_OVERLAY=$(S_OVERLAY) \
		$(call layout,flow/eco/change1.tcl,$(@:.odb=.log))
	grep -E $(ECO_SUMMARY) $(@:.odb=.log)

$(S_B)/flow/final.gds: $(S_B)/flow/final.odb flow/merge_gds.py
	klayout -zz -rd def_file=$(<:.odb=.def) -rd gds_file=$@ -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
		-rd lef_files="$(call kit_view,lef,sg13g2_stdcell,sg13g2_tech.lef) $(CELL_LEFS)" \
		-rd cell_gds="$(CELL_GDS)" -r flow/merge_gds.py > $(@:.gds=_gds.log) 2>&1 \
		|| { tail -20 $(@:.gds=_gds.log); exit 1; }
	tail -1 $(@:.gds=_gds.log)

# stepping B against the RTL with both changes, and against the change 2 RTL alone,
# which it must not equal
s-eco-equiv: $(ECO_BUILD)/both/equiv_reference.v $(S_B)/flow/final.odb
	LIBERTY="$(LIBERTY)" EQUIV_STAGES=$(S_FLOW)/1_synth/stages EQUIV_REFERENCE=$< \
		EQUIV_NETLIST=$(S_B)/flow/final.v $(call prove_equivalence,$(S_B)/equiv)

s-eco-equiv-wrong: $(ECO_BUILD)/change2/equiv_reference.v $(S_B)/flow/final.odb
	LIBERTY="$(LIBERTY)" EQUIV_STAGES=$(S_FLOW)/1_synth/stages EQUIV_REFERENCE=$< \
		EQUIV_NETLIST=$(S_B)/flow/final.v $(call refute_equivalence,$(S_B)/equiv-wrong)

# the project's own checks on stepping B, with the RTL of both changes and the
# parasitics of its own sign-off run
s-checks-b: $(S_B)/flow/final.odb $(S_B_SOURCE)/design.json
	$(MAKE) --no-print-directory checks CHECKS=$(S_B)/checks SETTINGS_OVERLAY=$(S_OVERLAY) \
		CLOCK_LIMITS="$(S_CLOCK_LIMITS)" CLOCK_DEF=$(S_B)/flow/final.def SPARES_DEF=$(S_B)/flow/final.def \
		SCAN_NETLIST=$(S_B)/flow/final.v XSIM_NETLIST=$(ECO_BUILD)/both/synth/copynet.v \
		RTL="$(call eco_rtl,both)" \
		CLOCK_SPEF_SLOW="$$(ls $(S_B)/signoff/parasitics/*slow*.spef 2>/dev/null)" \
		CLOCK_SPEF_FAST="$$(ls $(S_B)/signoff/parasitics/*fast*.spef 2>/dev/null)"

# every layer below Metal1 of stepping B against the derivative's stepping A
s-compare-layers-b: $(S_B)/flow/final.gds $(S_FLOW)/final.gds
	$(MAKE) --no-print-directory compare-layers LAYERS_A=$(S_FLOW)/final.gds LAYERS_B=$(S_B)/flow/final.gds \
		LAYERS_REPORT=$(S_B)/layers.txt

# the derivative's spare map: stepping A and its stepping B, change 1 alone
.PHONY: s-spare-map
s-spare-map:
	mkdir -p $(PICTURE_BUILD)
	python3 scripts/spare_map.py --a $(S_FLOW)/final.def --b1 $(S_B)/flow/final.def $(PICTURE_LEFS) \
		--heading "Spare cells of the compact derivative" --png doc/spare_map_s.png \
		--table doc/spare_table_s.rst --csv $(PICTURE_BUILD)/spares_s.csv

# hand-off views of the derivative's two steppings, with the views and scan description
# checks, by the base die's view targets on the derivative's folders
S_VIEWS := $(S_BUILD)/views
.PHONY: s-views s-views-a s-views-b
s-views: s-views-a s-views-b
s-views-a s-views-b: s-views-%: $(S_SOURCE)/design.json
	$(S_MAKE) ECO_BUILD=$(S_BUILD)/eco VIEWS_BUILD=$(S_VIEWS) views-$*

# The derivative's whole sign-off, after release 3.1's stepping A stands in build/flow
# (its pins are the derivative's frozen start): the layout, both grades of stepping A, the
# placement check and the own checks, then stepping B by change 1, its equivalence, both
# grades, its own checks and layer comparison, the spare map and the views. Every step
# runs, and the target fails at the end if any one failed. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
S_SIGNOFF_STEPS := s-signoff-a s-check-placed s-checks-a s-eco s-eco-equiv s-eco-equiv-wrong s-signoff-b \
	s-checks-b s-compare-layers-b s-spare-map s-views

.PHONY: signoff-s s-signoff-a s-signoff-b s-checks-a

signoff-s:
	test -f $(FINAL_DEF) || { echo "FAIL signoff-s needs release 3.1's stepping A in $(FINAL_DEF)"; exit 1; }
	$(MAKE) --no-print-directory s-gds
	status=0; \
	for step in $(S_SIGNOFF_STEPS); do \
		echo "== $$step"; $(MAKE) --no-print-directory $$step || { echo "FAIL $$step"; status=1; }; \
	done; exit $$status

s-signoff-a: $(B_BENCH)/change2/model.log
	test -f $(S_FLOW)/final.gds
	signoff run signoff/copynet_s.toml --out $(S_FLOW)/signoff $(SIGNOFF_ARGS) > $(S_FLOW)/signoff.log 2>&1; \
		status=$$?; tail -3 $(S_FLOW)/signoff.log; \
		signoff run signoff/copynet_s_fast.toml --out $(S_FLOW)/signoff-fast $(SIGNOFF_ARGS) \
		> $(S_FLOW)/signoff-fast.log 2>&1 || status=1; tail -3 $(S_FLOW)/signoff-fast.log; exit $$status

s-checks-a:
	$(S_MAKE) checks CLOCK_DEF=$(S_FLOW)/final.def SPARES_DEF=$(S_FLOW)/final.def SCAN_NETLIST=$(S_FLOW)/final.v \
		XSIM_NETLIST=$(S_FLOW)/1_synth.v \
		CLOCK_SPEF_SLOW="$$(ls $(S_FLOW)/signoff/parasitics/*slow*.spef 2>/dev/null)" \
		CLOCK_SPEF_FAST="$$(ls $(S_FLOW)/signoff/parasitics/*fast*.spef 2>/dev/null)"

s-signoff-b: $(S_B)/flow/final.gds $(ECO_BUILD)/both/synth/copynet.v $(B_BENCH)/both/model.log
	signoff run signoff/copynet_s_b.toml --out $(S_B)/signoff $(SIGNOFF_ARGS) > $(S_B)/signoff.log 2>&1; \
		status=$$?; tail -3 $(S_B)/signoff.log; \
		signoff run signoff/copynet_s_b_fast.toml --out $(S_B)/signoff-fast $(SIGNOFF_ARGS) \
		> $(S_B)/signoff-fast.log 2>&1 || status=1; tail -3 $(S_B)/signoff-fast.log; exit $$status

# CI on the derivative: sign-off's lock and design checks on its four levels (where no
# lock stands beside the project, as in CI, the lock check has nothing to compare), the
# placed layout's checks, its equivalence with the change 2 RTL and sign-off's checks
# before routing
.PHONY: function-checks-s s-early ci-s
function-checks-s: $(S_SOURCE)/design.json $(S_B_SOURCE)/design.json
	for config in copynet_s copynet_s_fast copynet_s_b copynet_s_b_fast; do \
		signoff run signoff/$$config.toml --only lock,design --out $(S_BUILD)/signoff-function-$$config || exit 1; \
	done

# the derivative's bench figures: sign-off's testbench, coverage and mutant checks of
# stepping A (change 2 in the RTL) and of stepping B (the stepping B bench), each in a
# run of its own
.PHONY: s-bench-figures
s-bench-figures: bench-b-cases
	for config in copynet_s copynet_s_b; do \
		signoff run signoff/$$config.toml --only lock,design,bench,coverage,mutants \
			--out $(S_BUILD)/signoff-bench-$$config > $(S_BUILD)/signoff-bench-$$config.log 2>&1 \
			|| { tail -5 $(S_BUILD)/signoff-bench-$$config.log; exit 1; }; \
		tail -1 $(S_BUILD)/signoff-bench-$$config.log; \
		python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
			[print(" ", name, item["name"] + ":", item["text"]) for name in ("coverage", "mutants") \
			 for item in checks[name]["items"]]' $(S_BUILD)/signoff-bench-$$config/report.json || exit 1; \
	done

s-early: s-detail-place
	signoff run signoff/copynet_s.toml --early $(S_FLOW)/8_detail_place.def --out $(S_BUILD)/signoff-early
	signoff run signoff/copynet_s_fast.toml --early $(S_FLOW)/8_detail_place.def --out $(S_BUILD)/signoff-early-fast

ci-s: function-checks-s s-layout-ci s-equiv s-early

# the derivative's scan description alone, and its check, for a run that needs no views
.PHONY: s-scan-def-a s-check-scan-def-a
s-scan-def-a s-check-scan-def-a: s-%: $(S_SOURCE)/design.json
	$(S_MAKE) ECO_BUILD=$(S_BUILD)/eco VIEWS_BUILD=$(S_VIEWS) \
		$(if $(filter scan-def-a,$*),$(S_VIEWS)/a/copynet_scan.def,check-scan-def-a)

# the derivative's cells by unit on its routed layout, with the worst path of each class
.PHONY: s-picture-units
s-picture-units:
	python3 scripts/unit_picture.py --def $(S_FLOW)/final.def $(PICTURE_LEFS) --width 1100 --legend --gates \
		$(if $(wildcard $(S_FLOW)/paths/worst.tsv),--paths $(S_FLOW)/paths/worst.tsv) --out doc/placement_s.png
