# stepping B databases: each change is a script on the routed stepping A database

ECO_BUILD ?= build/eco
ECO_BASE ?= $(FINAL)
ECO_STAGES ?= $(dir $(ECO_BASE))1_synth/stages
ECO_SCRIPTS := flow/eco/common.tcl $(SETTINGS)

# Stepping B is timed by the functional mode's constraints, as sign-off times it. The
# layout's merged constraints hold the paths of change 1 a margin inside the clock for
# stepping A, which the change itself need not keep.
ECO_SDC ?= constraints/func.sdc
eco_rtl = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_BUILD)/$(1)/source/design.json'))['files']))")
ECO_SUMMARY := '^(gates|spare|count bit|nets routed|antenna violations|router violations|wiring faults|(setup|hold) (slow|fast)|clock tree|gate) '

.PHONY: eco eco-change1 eco-change2 eco-both eco-synth \
	eco-equiv eco-equiv-change1 eco-equiv-change2 eco-equiv-both eco-equiv-wrong

eco: eco-change1 eco-change2 eco-both
eco-change1: $(ECO_BUILD)/change1/flow/final.gds
eco-change2: $(ECO_BUILD)/change2/flow/final.gds
eco-both: $(ECO_BUILD)/both/flow/final.gds

# change 2 on stepping A, change 1 on stepping A and on the result of change 2
$(ECO_BUILD)/change2/flow/final.odb: $(ECO_BASE) flow/eco/change2.tcl $(ECO_SCRIPTS) $(ECO_SDC)
	mkdir -p $(@D)
	STAGE_IN=$< STAGE_OUT=$@ FLOW_SDC=$(ECO_SDC) $(call layout,flow/eco/change2.tcl,$(@:.odb=.log))
	grep -E $(ECO_SUMMARY) $(@:.odb=.log)

$(ECO_BUILD)/change1/flow/final.odb: $(ECO_BASE) flow/eco/change1.tcl $(ECO_SCRIPTS) $(ECO_SDC)
	mkdir -p $(@D)
	STAGE_IN=$< STAGE_OUT=$@ FLOW_SDC=$(ECO_SDC) $(call layout,flow/eco/change1.tcl,$(@:.odb=.log))
	grep -E $(ECO_SUMMARY) $(@:.odb=.log)

$(ECO_BUILD)/both/flow/final.odb: $(ECO_BUILD)/change2/flow/final.odb flow/eco/change1.tcl $(ECO_SCRIPTS) $(ECO_SDC)
	mkdir -p $(@D)
	STAGE_IN=$< STAGE_OUT=$@ FLOW_SDC=$(ECO_SDC) $(call layout,flow/eco/change1.tcl,$(@:.odb=.log))
	grep -E $(ECO_SUMMARY) $(@:.odb=.log)

# the same merge as stepping A's GDS
$(ECO_BUILD)/%/flow/final.gds: $(ECO_BUILD)/%/flow/final.odb flow/merge_gds.py
	klayout -zz -rd def_file=$(<:.odb=.def) -rd gds_file=$@ -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
		-rd lef_files="$(call kit_view,lef,sg13g2_stdcell,sg13g2_tech.lef) $(CELL_LEFS)" \
		-rd cell_gds="$(CELL_GDS)" -r flow/merge_gds.py > $(@:.gds=_gds.log) 2>&1 \
		|| { tail -20 $(@:.gds=_gds.log); exit 1; }
	tail -1 $(@:.gds=_gds.log)

# the patched RTL, synthesized as stepping A, for sign-off's comparison
eco-synth: $(foreach variant,change1 change2 both,$(ECO_BUILD)/$(variant)/synth/copynet.v)

$(ECO_BUILD)/%/synth/copynet.v: RTL = $(call eco_rtl,$*)
$(ECO_BUILD)/%/synth/copynet.v: $(ECO_BUILD)/%/source/design.json tools/synth.tcl constraints/func.sdc
	$(call synthesize,$(@D),constraints/func.sdc)

# each database against its patched RTL, and one wrong pairing that must fail
$(ECO_BUILD)/%/equiv_reference.v: RTL = $(call eco_rtl,$*)
$(ECO_BUILD)/%/equiv_reference.v: $(ECO_BUILD)/%/source/design.json
	$(call write_reference,$@)

ECO_EQUIV := LIBERTY="$(LIBERTY)" EQUIV_STAGES=$(ECO_STAGES)

eco-equiv: eco-equiv-change1 eco-equiv-change2 eco-equiv-both eco-equiv-wrong

eco-equiv-change1: $(ECO_BUILD)/change1/equiv_reference.v $(ECO_BUILD)/change1/flow/final.odb
	$(ECO_EQUIV) EQUIV_REFERENCE=$< EQUIV_NETLIST=$(ECO_BUILD)/change1/flow/final.v \
		$(call prove_equivalence,$(ECO_BUILD)/change1/equiv)

eco-equiv-change2: $(ECO_BUILD)/change2/equiv_reference.v $(ECO_BUILD)/change2/flow/final.odb
	$(ECO_EQUIV) EQUIV_REFERENCE=$< EQUIV_NETLIST=$(ECO_BUILD)/change2/flow/final.v \
		$(call prove_equivalence,$(ECO_BUILD)/change2/equiv)

eco-equiv-both: $(ECO_BUILD)/both/equiv_reference.v $(ECO_BUILD)/both/flow/final.odb
	$(ECO_EQUIV) EQUIV_REFERENCE=$< EQUIV_NETLIST=$(ECO_BUILD)/both/flow/final.v \
		$(call prove_equivalence,$(ECO_BUILD)/both/equiv)

eco-equiv-wrong: $(ECO_BUILD)/change2/equiv_reference.v $(ECO_BUILD)/change1/flow/final.odb
	$(ECO_EQUIV) EQUIV_REFERENCE=$< EQUIV_NETLIST=$(ECO_BUILD)/change1/flow/final.v \
		$(call refute_equivalence,$(ECO_BUILD)/equiv-wrong)
