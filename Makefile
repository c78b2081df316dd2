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
CELL_GDS := $(call kit_view,gds,sg13g2_stdcell,sg13g2_stdcell.gds) \
	$(foreach macro,$(MACROS),$(call kit_view,gds,sg13g2_sram,$(macro).gds))
LIBERTY := $(call kit_view,lib,sg13g2_stdcell,sg13g2_stdcell_slow_1p08V_125C.lib) \
	$(foreach macro,$(MACROS),$(call kit_view,lib,sg13g2_sram,$(macro)_slow_1p08V_125C.lib))

include tools/tools.mk

# a derivative layout's own settings, read after flow/settings by every stage and check
SETTINGS_OVERLAY ?=
export SETTINGS_OVERLAY
SETTINGS := $(wildcard flow/settings/*.tcl) $(if $(SETTINGS_OVERLAY),$(wildcard $(SETTINGS_OVERLAY)/*.tcl)) \
	flow/load.tcl $(LAYOUT_HOOKS)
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
CLOCK_TREE := $(FLOW)/9_clock_tree.odb
REPAIR := $(FLOW)/10_repair.odb
GLOBAL_ROUTE := $(FLOW)/11_global_route.odb
DETAIL_ROUTE := $(FLOW)/12_detail_route.odb
FINAL := $(FLOW)/final.odb
FINAL_DEF := $(FINAL:.odb=.def)
FINAL_GDS := $(FINAL:.odb=.gds)

.PHONY: synth floorplan scan-swap pdn global-place spares scan-stitch detail-place \
	clock-tree repair global-route detail-route final gds signoff signoff-timing \
	timing layout-ci check-placement check-placed equiv early check-model function-checks ci clean-flow room-placed

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
scan-swap: $(SCAN_SWAP)
pdn: $(PDN)
global-place: $(GLOBAL_PLACE)
spares: $(SPARES)
scan-stitch: $(SCAN_STITCH)
detail-place: $(DETAIL_PLACE)
clock-tree: $(CLOCK_TREE)
repair: $(REPAIR)
global-route: $(GLOBAL_ROUTE)
detail-route: $(DETAIL_ROUTE)
final: $(FINAL)
gds: $(FINAL_GDS)

# synthesis, with the functional constraints unless SYNTH_SDC names others
SYNTH_SDC ?= constraints/func.sdc

$(NETLIST): $(RTL) tools/synth.tcl $(SYNTH_SDC) constraints/func.sdc
	$(call synthesize,$(FLOW)/1_synth,$(SYNTH_SDC))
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

$(CLOCK_TREE): $(DETAIL_PLACE) flow/clock_tree.tcl $(SETTINGS)
	STAGE_IN=$< STAGE_OUT=$@ $(call layout,flow/clock_tree.tcl,$(@:.odb=.log))
	grep -E '^(clock tree|[0-9]+ delay cells)' $(@:.odb=.log)

$(REPAIR): $(CLOCK_TREE) flow/repair.tcl $(SETTINGS)
	STAGE_IN=$< STAGE_OUT=$@ $(call layout,flow/repair.tcl,$(@:.odb=.log))
	grep -E '^(clock tree|(setup|hold) (slow|fast))' $(@:.odb=.log)

$(GLOBAL_ROUTE): $(REPAIR) flow/global_route.tcl $(SETTINGS)
	STAGE_IN=$< STAGE_OUT=$@ $(call layout,flow/global_route.tcl,$(@:.odb=.log))
	grep -E '^(setup|hold) (slow|fast)|GRT-0096|Total' $(@:.odb=.log) | tail -12

$(DETAIL_ROUTE): $(GLOBAL_ROUTE) flow/detail_route.tcl $(SETTINGS)
	STAGE_IN=$< STAGE_OUT=$@ $(call layout,flow/detail_route.tcl,$(@:.odb=.log))
	grep -E '^(antenna|router) violations|^(setup|hold) (slow|fast)' $(@:.odb=.log)

$(FINAL): $(DETAIL_ROUTE) flow/final.tcl $(SETTINGS)
	STAGE_IN=$< STAGE_OUT=$@ $(call layout,flow/final.tcl,$(@:.odb=.log))
	grep -E '^(clock tree|(setup|hold) (slow|fast))' $(@:.odb=.log)

# the routed layout with the cells' own layouts, merged by KLayout from the DEF
$(FINAL_GDS): $(FINAL) flow/merge_gds.py
	klayout -zz -rd def_file=$(FINAL_DEF) -rd gds_file=$@ -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
		-rd lef_files="$(call kit_view,lef,sg13g2_stdcell,sg13g2_tech.lef) $(CELL_LEFS)" \
		-rd cell_gds="$(CELL_GDS)" -r flow/merge_gds.py > $(@:.gds=_gds.log) 2>&1 \
		|| { tail -20 $(@:.gds=_gds.log); exit 1; }
	tail -1 $(@:.gds=_gds.log)

# Sign-off from a clean build of both dies. Release 3.1's die: every stage to GDS, the
# whole sign-off run at both speed grades (8.51 and 7.50 ns), the placement check on the
# placed DEF and the project's own checks on the final layout, then stepping B's
# databases, sign-off runs at both grades, checks and layer comparisons, the spare map
# and the hand-off views (make/release.mk). The compact derivative (make/derivative.mk,
# make signoff-s) runs beside it once release 3.1's stepping A stands, since its pins
# are frozen to that layout's. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_OUT := $(FLOW)/signoff
SIGNOFF_CHECKS := CLOCK_DEF=$(FINAL_DEF) SPARES_DEF=$(FINAL_DEF) SCAN_NETLIST=$(FINAL:.odb=.v) \
	CLOCK_SPEF_SLOW="$$(ls $(SIGNOFF_OUT)/parasitics/*slow*.spef 2>/dev/null)" \
	CLOCK_SPEF_FAST="$$(ls $(SIGNOFF_OUT)/parasitics/*fast*.spef 2>/dev/null)"
SIGNOFF_S_LOG = $(S_BUILD)/signoff-s.log

.PHONY: signoff-base signoff-shared

# what both dies' runs read from build/eco and build/bbench, made before they start
signoff-shared:
	$(MAKE) --no-print-directory $(B_BENCH)/change2/model.log $(B_BENCH)/both/model.log \
		$(ECO_BUILD)/both/synth/copynet.v $(ECO_BUILD)/both/equiv_reference.v $(ECO_BUILD)/change2/equiv_reference.v

signoff:
	$(MAKE) clean-flow
	$(MAKE) release-1.0
	$(MAKE) gds
	$(MAKE) --no-print-directory signoff-shared
	mkdir -p $(S_BUILD)
	$(MAKE) --no-print-directory signoff-s > $(SIGNOFF_S_LOG) 2>&1 & derivative=$$!; \
		$(MAKE) --no-print-directory signoff-base; status=$$?; \
		wait $$derivative || status=1; \
		echo "== the compact derivative ($(SIGNOFF_S_LOG))"; grep -E '^(== |FAIL|SIGNOFF)' $(SIGNOFF_S_LOG); \
		exit $$status

signoff-base:
	signoff run signoff/copynet.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(FLOW)/signoff.log 2>&1; \
		status=$$?; tail -3 $(FLOW)/signoff.log; \
		signoff run signoff/copynet_fast.toml --out $(SIGNOFF_OUT)-fast $(SIGNOFF_ARGS) > $(FLOW)/signoff-fast.log 2>&1 \
		|| status=1; tail -3 $(FLOW)/signoff-fast.log; \
		$(MAKE) check-placed || status=1; \
		$(MAKE) checks $(SIGNOFF_CHECKS) || status=1; \
		$(MAKE) release-b || status=1; exit $$status

# setup, hold and the electrical limits on the present layout, between full runs, at
# the 7.50 ns grade unless TIMING_CONFIG names the other
TIMING_CONFIG ?= signoff/copynet_fast.toml

signoff-timing:
	test -f $(FINAL_DEF)
	signoff run $(TIMING_CONFIG) --only slack,electrical --out $(FLOW)/signoff-timing \
		> $(FLOW)/signoff-timing.log 2>&1; status=$$?; tail -3 $(FLOW)/signoff-timing.log; exit $$status

# setup and hold at the slow corner in functional mode, clocks ideal
timing: $(DETAIL_PLACE)
	STAGE_IN=$< REPORT_SDC=constraints/func.sdc \
		$(call layout,flow/report_timing.tcl,$(FLOW)/8_timing.log)
	grep -E '^(worst slack|tns)' $(FLOW)/8_timing.log

# room for the stepping B changes on the placed design, as the final stage reports it
room-placed: $(DETAIL_PLACE)
	STAGE_IN=$< $(call layout,scripts/room_report.tcl,$(FLOW)/8_room.log)
	grep '^room' $(FLOW)/8_room.log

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
	$(MAKE) --no-print-directory check-placed

# the same on a placed DEF that stands already, so that it never starts a layout run
PLACEMENT_DEF ?= $(PLACED_DEF)

check-placed:
	python3 scripts/check_placement.py --def $(PLACEMENT_DEF) --settings flow/settings \
		$(if $(SETTINGS_OVERLAY),--settings $(SETTINGS_OVERLAY)) \
		$(foreach lef,$(CELL_LEFS),--lef $(lef))

# the placed netlist against the RTL, scan shift held off
equiv: $(DETAIL_PLACE)
	$(call write_reference,$(FLOW)/equiv_reference.v)
	LIBERTY="$(LIBERTY)" EQUIV_REFERENCE=$(FLOW)/equiv_reference.v EQUIV_NETLIST=$(DETAIL_PLACE:.odb=.v) \
		EQUIV_STAGES=$(FLOW)/1_synth/stages $(call prove_equivalence,$(FLOW)/equiv)

early: $(DETAIL_PLACE)
	signoff run signoff/copynet.toml --early $(PLACED_DEF)
	signoff run signoff/copynet_fast.toml --early $(PLACED_DEF)

# model self-checks, and sign-off's lock, design, testbench, coverage and mutants
check-model:
	python3 model/test_model.py

function-checks:
	signoff run signoff/copynet.toml --only lock,design,bench,coverage,mutants --out $(FLOW)/signoff-function

ci: check-model function-checks function-checks-b layout-ci equiv early ci-s

clean-flow:
	rm -rf $(FLOW) $(ECO_BUILD) $(VIEWS_BUILD) $(B_BENCH) $(S_BUILD)

# checks of the targets that sign-off does not measure: clock tree, spare cells,
# scan shift and four-state simulation, by default on the flow's newest outputs
.PHONY: checks check-clock check-spares scan-sim xsim xsim-rtl xsim-netlist

LATEST_DEF = $(lastword $(wildcard $(FLOW)/[2-9]_*.def) $(wildcard $(FLOW)/[1-9][0-9]_*.def) $(wildcard $(FLOW)/final.def))
LATEST_NETLIST = $(lastword $(wildcard $(FLOW)/[2-9]_*.v) $(wildcard $(FLOW)/[1-9][0-9]_*.v) $(wildcard $(FLOW)/final.v))
CHECKS = $(FLOW)/checks
TECH_LEF := $(call kit_view,lef,sg13g2_stdcell,sg13g2_tech.lef)
LIBERTY_FAST := $(call kit_view,lib,sg13g2_stdcell,sg13g2_stdcell_fast_1p32V_m40C.lib) \
	$(foreach macro,$(MACROS),$(call kit_view,lib,sg13g2_sram,$(macro)_fast_1p32V_m55C.lib))
SRAM_MODELS := $(KIT_ROOT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,$(MACROS),$(KIT_ROOT)/sg13g2_sram/verilog/$(macro).v)
CELL_MODELS := $(KIT_ROOT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_ROOT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
# the testbench reads the macros' enables from these models
BENCH_SRAM_MODELS := $(foreach macro,$(MACROS),tb/models/$(macro).v)

checks: check-clock check-spares scan-sim xsim

# clock tree at both corners, the limits at the slow one: insertion delay limit, skew
# limit, mean insertion delay at the port registers and its tolerance, in ns
CLOCK_DEF ?= $(LATEST_DEF)
CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_FAST ?=
CLOCK_LIMITS ?= 3.0 0.6 2.5 0.25
CLOCK_VIEWS = CLOCK_DEF="$(CLOCK_DEF)" CLOCK_LEFS="$(TECH_LEF) $(CELL_LEFS)" CLOCK_SDC=constraints/func.sdc

check-clock:
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/clock_fast.txt $(CHECKS)/clock_slow.txt
	$(CLOCK_VIEWS) CLOCK_CORNER=fast CLOCK_LIBERTY="$(LIBERTY_FAST)" CLOCK_SPEF="$(CLOCK_SPEF_FAST)" CLOCK_LIMITS= \
		CLOCK_REPORT=$(CHECKS)/clock_fast.txt \
		$(call layout_check,scripts/check_clock_tree.tcl,$(CHECKS)/clock_fast.log,$(CHECKS)/clock_fast.txt)
	$(CLOCK_VIEWS) CLOCK_CORNER=slow CLOCK_LIBERTY="$(LIBERTY)" CLOCK_SPEF="$(CLOCK_SPEF_SLOW)" \
		CLOCK_LIMITS="$(CLOCK_LIMITS)" CLOCK_REPORT=$(CHECKS)/clock_slow.txt \
		$(call layout_check,scripts/check_clock_tree.tcl,$(CHECKS)/clock_slow.log,$(CHECKS)/clock_slow.txt)

# spare coverage, share and flip-flops
SPARES_DEF ?= $(LATEST_DEF)

check-spares:
	python3 scripts/check_spares.py --def "$(SPARES_DEF)" $(foreach lef,$(CELL_LEFS),--lef $(lef))

# every chain flushed from scan_in to scan_out in mode shift
SCAN_NETLIST ?= $(LATEST_NETLIST)

scan-sim:
	mkdir -p $(CHECKS)/scan
	python3 scripts/scan_chains.py --netlist "$(SCAN_NETLIST)" --out $(CHECKS)/scan/chains.hex
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(SCAN_NETLIST) tb/scan_shift_tb.sv \
		+chains=$(CHECKS)/scan/chains.hex > $(CHECKS)/scan/netlist.f
	$(call simulate_check,$(CHECKS)/scan/netlist.f,scan_shift_tb,$(CHECKS)/scan/sim.log,SCAN PASS)

# no unknown control output after reset, in the RTL and the synthesized netlist
XSIM_NETLIST ?= $(NETLIST)
XSIM_CASE ?= tests/cases/workload.stim.hex
XSIM_CYCLES ?= 600
XSIM_RUN = tb/xprop_tb.sv +stimulus=$(XSIM_CASE) +cycles=$(XSIM_CYCLES)

xsim: xsim-rtl xsim-netlist

xsim-rtl:
	mkdir -p $(CHECKS)/xsim
	printf '%s\n' $(RTL) tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_mux2_2.v $(SRAM_MODELS) \
		$(XSIM_RUN) > $(CHECKS)/xsim/rtl.f
	$(call simulate_check,$(CHECKS)/xsim/rtl.f,xprop_tb,$(CHECKS)/xsim/rtl.log,XPROP PASS)

xsim-netlist:
	mkdir -p $(CHECKS)/xsim
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(XSIM_NETLIST) $(XSIM_RUN) > $(CHECKS)/xsim/netlist.f
	$(call simulate_check,$(CHECKS)/xsim/netlist.f,xprop_tb,$(CHECKS)/xsim/netlist.log,XPROP PASS)

# stepping B and hand-off targets
include $(sort $(wildcard make/*.mk))
