# Metal density of both dies' routed stepping A as released, without fill, and a bound on
# what the chip's fill could cost their timing (integration notes, section Metal fill and
# density). None of it is part of make ci or make signoff: it reads the layouts that they
# build (make gds, make s-gds, and the stepping B layouts of make release-b and make s-eco).
DENSITY_OUT ?= build/density
# die name, stepping A's DEF, stepping A's GDS, stepping B's GDS, sign-off configuration
DENSITY_DIES ?= a s
density_a = $(FLOW)/final.def $(FLOW)/final.gds $(ECO_BUILD)/both/flow/final.gds copynet
density_s = $(S_FLOW)/final.def $(S_FLOW)/final.gds $(S_B)/flow/final.gds copynet_s
density_label_a = release 3.1
density_label_s = derivative
FILL_ITF ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/parasitics/itf/sg13g2_typ.itf
FILL_DISTANCES ?= 0.42 1.0 2.0 3.0 5.0
# fill cases timed: model (all: fill of the layers below and above may lie over a wire;
# kept: kept as far from it in plan view) and distance from the block's wires, um; or
# scale and the percent of its own capacitance that every net gains
FILL_CASES ?= all:0.42 kept:1.0 kept:2.0 kept:3.0 kept:5.0 scale:1 scale:2 scale:3 scale:5
FILL_JOBS ?= 6

.PHONY: density density-signoff density-windows fill-capacitance fill-parasitics fill-timing

density: density-signoff density-windows fill-timing

# sign-off's DRC with the kit's density rules, in configurations that are no level of
# make signoff. An unfilled block fails the minimums, so a FAIL verdict is expected and
# printed with each failed rule; an ERROR or a run with no verdict fails the target.
density-signoff:
	mkdir -p $(DENSITY_OUT)
	for file in $(foreach die,$(DENSITY_DIES),$(wordlist 1,2,$(density_$(die)))); do \
		test -f $$file || { echo "FAIL no $$file: build the released layouts first"; exit 1; }; done
	$(foreach die,$(DENSITY_DIES),signoff run signoff/$(word 4,$(density_$(die)))_density.toml --only drc \
		--out $(DENSITY_OUT)/signoff-$(die) > $(DENSITY_OUT)/signoff-$(die).log 2>&1 &) wait
	for die in $(DENSITY_DIES); do \
		grep -E '^(FAIL|PASS) +drc|fail rule/|^SIGNOFF' $(DENSITY_OUT)/signoff-$$die.log | cut -c1-160; \
		tail -1 $(DENSITY_OUT)/signoff-$$die.log | grep -qE '^SIGNOFF (PASS|FAIL) ' \
			|| { echo "FAIL the density run of $$die gave no verdict"; exit 1; }; \
	done

# each layer's global and window densities, over and beside the macros, the area where
# fill could go, and how far stepping B can move them
density-windows:
	mkdir -p $(DENSITY_OUT)
	$(foreach die,$(DENSITY_DIES),$(call density_windows,$(die),$(word 1,$(density_$(die))),$(word 2,$(density_$(die))),$(word 3,$(density_$(die)))))

define density_windows
	for file in $(2) $(3) $(4); do test -f $$file || { echo "FAIL no $$file"; exit 1; }; done
	python3 scripts/density_windows.py --gds $(3) --def $(2) --label "$(density_label_$(1)) stepping A" \
		--csv $(DENSITY_OUT)/windows-$(1).csv --against $(4) > $(DENSITY_OUT)/windows-$(1).txt 2>&1 \
		|| { cat $(DENSITY_OUT)/windows-$(1).txt; exit 1; }
	cat $(DENSITY_OUT)/windows-$(1).txt

endef

fill-capacitance: $(DENSITY_OUT)/fill_capacitance.csv

$(DENSITY_OUT)/fill_capacitance.csv: scripts/fill_capacitance.py
	mkdir -p $(DENSITY_OUT)
	python3 scripts/fill_capacitance.py --itf $(FILL_ITF) --distances $(FILL_DISTANCES) --jobs $(FILL_JOBS) \
		--csv $@.part > $(DENSITY_OUT)/fill_capacitance.txt || { cat $(DENSITY_OUT)/fill_capacitance.txt; exit 1; }
	mv $@.part $@
	cat $(DENSITY_OUT)/fill_capacitance.txt

# sign-off's own extraction of each die, every corner, in a run of its own
fill-parasitics:
	for die in $(DENSITY_DIES); do \
		config=$$( [ $$die = a ] && echo $(word 4,$(density_a)) || echo $(word 4,$(density_s)) ); \
		signoff run signoff/$$config.toml --only parasitics --out $(DENSITY_OUT)/parasitics-$$die \
			> $(DENSITY_OUT)/parasitics-$$die.log 2>&1 \
			|| { tail -3 $(DENSITY_OUT)/parasitics-$$die.log; exit 1; }; \
	done

FILL_LEFS = $(TECH_LEF) $(CELL_LEFS)
fill_sta = CORE_PERIOD=$(if $(7),$(7),7.50) FILL_LEFS="$(FILL_LEFS)" FILL_LIBERTY="$(1)" FILL_DEF=$(2) FILL_SPEF=$(3) \
	FILL_SDC=$(4) FILL_CHECK=$(5) FILL_TABLE=$(6) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	$(LAYOUT_TOOL) -threads $(THREADS) -exit scripts/fill_timing.tcl > $(6:.tsv=.log) 2>&1 \
	|| { tail -5 $(6:.tsv=.log); exit 1; }

# setup at the slow corner at both grades (functional mode), hold at the fast corner
# (both modes), on sign-off's parasitics as extracted and with each fill case's capacitance
fill-timing: fill-capacitance fill-parasitics
	$(foreach die,$(DENSITY_DIES),$(call fill_timing,$(die),$(word 1,$(density_$(die)))))

define fill_timing
	mkdir -p $(DENSITY_OUT)/fill-$(1)
	$(call fill_sta,$(LIBERTY),$(2),$(DENSITY_OUT)/parasitics-$(1)/parasitics/slow_1p08V_125C.spef,constraints/func.sdc,max,$(DENSITY_OUT)/fill-$(1)/setup_plain.tsv)
	$(call fill_sta,$(LIBERTY),$(2),$(DENSITY_OUT)/parasitics-$(1)/parasitics/slow_1p08V_125C.spef,constraints/func.sdc,max,$(DENSITY_OUT)/fill-$(1)/setup851_plain.tsv,8.51)
	$(call fill_sta,$(LIBERTY_FAST),$(2),$(DENSITY_OUT)/parasitics-$(1)/parasitics/fast_1p32V_m40C.spef,constraints/func.sdc,min,$(DENSITY_OUT)/fill-$(1)/hold_func_plain.tsv)
	$(call fill_sta,$(LIBERTY_FAST),$(2),$(DENSITY_OUT)/parasitics-$(1)/parasitics/fast_1p32V_m40C.spef,constraints/shift.sdc,min,$(DENSITY_OUT)/fill-$(1)/hold_shift_plain.tsv)
	rm -f $(DENSITY_OUT)/fill-$(1)/bounds.txt
	for case in $(FILL_CASES); do \
		model=$${case%%:*}; distance=$${case##*:}; tag=$$model-$$distance; \
		for corner in slow_1p08V_125C fast_1p32V_m40C; do \
			python3 scripts/fill_spef.py --def $(2) --spef $(DENSITY_OUT)/parasitics-$(1)/parasitics/$$corner.spef \
				--table $(DENSITY_OUT)/fill_capacitance.csv --distance $$distance --model $$model \
				--out $(DENSITY_OUT)/fill-$(1)/$$corner-$$tag.spef || exit 1; \
		done; \
		$(call fill_sta,$(LIBERTY),$(2),$(DENSITY_OUT)/fill-$(1)/slow_1p08V_125C-$$tag.spef,constraints/func.sdc,max,$(DENSITY_OUT)/fill-$(1)/setup_$$tag.tsv); \
		$(call fill_sta,$(LIBERTY),$(2),$(DENSITY_OUT)/fill-$(1)/slow_1p08V_125C-$$tag.spef,constraints/func.sdc,max,$(DENSITY_OUT)/fill-$(1)/setup851_$$tag.tsv,8.51); \
		$(call fill_sta,$(LIBERTY_FAST),$(2),$(DENSITY_OUT)/fill-$(1)/fast_1p32V_m40C-$$tag.spef,constraints/func.sdc,min,$(DENSITY_OUT)/fill-$(1)/hold_func_$$tag.tsv); \
		$(call fill_sta,$(LIBERTY_FAST),$(2),$(DENSITY_OUT)/fill-$(1)/fast_1p32V_m40C-$$tag.spef,constraints/shift.sdc,min,$(DENSITY_OUT)/fill-$(1)/hold_shift_$$tag.tsv); \
		{ echo "$(density_label_$(1)), fill $$model at $$distance um (setup at 7.50 ns, setup at 8.51 ns, hold func, hold shift):"; \
		  python3 scripts/fill_bound.py --check max --plain $(DENSITY_OUT)/fill-$(1)/setup_plain.tsv \
			--filled $(DENSITY_OUT)/fill-$(1)/setup_$$tag.tsv --worst 1 && \
		  python3 scripts/fill_bound.py --check max --plain $(DENSITY_OUT)/fill-$(1)/setup851_plain.tsv \
			--filled $(DENSITY_OUT)/fill-$(1)/setup851_$$tag.tsv --worst 1 && \
		  python3 scripts/fill_bound.py --check min --plain $(DENSITY_OUT)/fill-$(1)/hold_func_plain.tsv \
			--filled $(DENSITY_OUT)/fill-$(1)/hold_func_$$tag.tsv --worst 1 && \
		  python3 scripts/fill_bound.py --check min --plain $(DENSITY_OUT)/fill-$(1)/hold_shift_plain.tsv \
			--filled $(DENSITY_OUT)/fill-$(1)/hold_shift_$$tag.tsv --worst 1; } \
			>> $(DENSITY_OUT)/fill-$(1)/bounds.txt || { tail -3 $(DENSITY_OUT)/fill-$(1)/bounds.txt; exit 1; }; \
		rm -f $(DENSITY_OUT)/fill-$(1)/*-$$tag.spef; \
	done
	cat $(DENSITY_OUT)/fill-$(1)/bounds.txt

endef
