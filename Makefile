TOP := copynet
ADMIT_WINDOW ?= 8
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
FLOW ?= build/flow
export TOP ADMIT_WINDOW MACROS RTL

# views from the flow's platform where it has them, as sign-off reads them, else from the PDK
KIT_ROOT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export KIT_ROOT PLATFORM_DIR
kit_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(3)) $(KIT_ROOT)/$(2)/$(1)/$(3))
CELL_LEFS := $(call kit_view,lef,sg13g2_stdcell,sg13g2_stdcell.lef) \
	$(foreach macro,$(MACROS),$(call kit_view,lef,sg13g2_sram,$(macro).lef))
LIBERTY := $(call kit_view,lib,sg13g2_stdcell,sg13g2_stdcell_slow_1p08V_125C.lib) \
	$(foreach macro,$(MACROS),$(call kit_view,lib,sg13g2_sram,$(macro)_slow_1p08V_125C.lib))

include tools/tools.mk

SETTINGS := $(wildcard flow/settings/*.tcl) flow/load.tcl
FLOW_SDC := constraints/flow.sdc
export FLOW_SDC

NETLIST := $(FLOW)/1_synth.v
FLOORPLAN := $(FLOW)/2_floorplan.odb
SCAN_SWAP := $(FLOW)/3_scan_swap.odb
PDN := $(FLOW)/4_pdn.odb
GLOBAL_PLACE := $(FLOW)/5_global_place.odb
SPARES := $(FLOW)/6_spares.odb
SCAN_STITCH := $(FLOW)/7_scan_stitch.odb
DETAIL_PLACE := $(FLOW)/8_detail_place.odb
PLACED_DEF := $(DETAIL_PLACE:.odb=.def)

.PHONY: synth floorplan scan-swap pdn global-place spares scan-stitch detail-place \
	timing layout-ci check-placement equiv early picture check-model function-checks ci clean-flow

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
scan-swap: $(SCAN_SWAP)
pdn: $(PDN)
global-place: $(GLOBAL_PLACE)
spares: $(SPARES)
scan-stitch: $(SCAN_STITCH)
detail-place: $(DETAIL_PLACE)

# synthesis, with the functional constraints
$(NETLIST): $(RTL) tools/synth.tcl constraints/func.sdc
	$(call synthesize,$(FLOW)/1_synth,constraints/func.sdc)
	cp $(FLOW)/1_synth/copynet.v $@

# each layout stage reads the database of the one before and saves its own
$(FLOORPLAN): $(NETLIST) flow/floorplan.tcl $(SETTINGS) $(FLOW_SDC)
	NETLIST=$< STAGE_OUT=$@ $(call layout,flow/floorplan.tcl,$(@:.odb=.log))
	grep -E '^(cell area|core|utilization)' $(@:.odb=.log)

$(SCAN_SWAP): $(FLOORPLAN) flow/scan_swap.tcl $(SETTINGS)
	STAGE_IN=$< STAGE_OUT=$@ $(call layout,flow/scan_swap.tcl,$(@:.odb=.log))

$(PDN): $(SCAN_SWAP) flow/pdn.tcl $(SETTINGS)
	STAGE_IN=$< STAGE_OUT=$@ $(call layout,flow/pdn.tcl,$(@:.odb=.log))

$(GLOBAL_PLACE): $(PDN) flow/global_place.tcl $(SETTINGS)
	STAGE_IN=$< STAGE_OUT=$@ $(call layout,flow/global_place.tcl,$(@:.odb=.log))

$(SPARES): $(GLOBAL_PLACE) flow/spares.tcl $(SETTINGS)
	STAGE_IN=$< STAGE_OUT=$@ $(call layout,flow/spares.tcl,$(@:.odb=.log))
	grep 'spare clusters' $(@:.odb=.log)

$(SCAN_STITCH): $(SPARES) flow/scan_stitch.tcl $(SETTINGS)
	STAGE_IN=$< STAGE_OUT=$@ $(call layout,flow/scan_stitch.tcl,$(@:.odb=.log))

$(DETAIL_PLACE): $(SCAN_STITCH) flow/detail_place.tcl $(SETTINGS)
	STAGE_IN=$< STAGE_OUT=$@ $(call layout,flow/detail_place.tcl,$(@:.odb=.log))

# setup and hold at the slow corner in functional mode, clocks ideal
timing: $(DETAIL_PLACE)
	STAGE_IN=$< REPORT_SDC=constraints/func.sdc \
		$(call layout,flow/report_timing.tcl,$(FLOW)/8_timing.log)
	grep -E '^(worst slack|tns)' $(FLOW)/8_timing.log

# the CI layout: constraints complete in every mode, macros legal, supplies joined,
# and the floorplan and scan targets held
layout-ci: $(DETAIL_PLACE)
	for sdc in constraints/func.sdc constraints/shift.sdc; do \
		STAGE_IN=$< CHECK_SDC=$$sdc CHECK_ENDPOINTS=0 \
			$(call layout,flow/check_layout.tcl,$(FLOW)/check_$$(basename $$sdc .sdc).log) || exit 1; \
	done
	STAGE_IN=$< CHECK_SDC=$(FLOW_SDC) CHECK_ENDPOINTS=1 $(call layout,flow/check_layout.tcl,$(FLOW)/check_flow.log)
	$(MAKE) check-placement

check-placement: $(DETAIL_PLACE)
	python3 scripts/check_placement.py --def $(PLACED_DEF) --settings flow/settings \
		$(foreach lef,$(CELL_LEFS),--lef $(lef))

# the placed netlist against the RTL, scan shift held off
equiv: $(DETAIL_PLACE)
	$(call write_reference,$(FLOW)/equiv_reference.v)
	LIBERTY="$(LIBERTY)" EQUIV_REFERENCE=$(FLOW)/equiv_reference.v EQUIV_NETLIST=$(DETAIL_PLACE:.odb=.v) \
		EQUIV_STAGES=$(FLOW)/1_synth/stages $(call prove_equivalence,$(FLOW)/equiv)

early: $(DETAIL_PLACE)
	signoff run signoff/copynet.toml --early $(PLACED_DEF)

# picture of the placed design for the README
picture: $(DETAIL_PLACE)
	mkdir -p doc
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(abspath doc/layout_placed.png) PICTURE_WIDTH=360 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW)/picture.log 2>&1
	test -s doc/layout_placed.png

# model self-checks, and sign-off's lock, design, testbench, coverage and mutants
check-model:
	python3 model/test_model.py

function-checks:
	signoff run signoff/copynet.toml --only lock,design,bench,coverage,mutants --out $(FLOW)/signoff-function

ci: check-model function-checks layout-ci equiv early

clean-flow:
	rm -rf $(FLOW)
