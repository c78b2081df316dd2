# synthesis: gatesyn; layout: laypnr; equivalence: eqcheck; simulation: poppy

THREADS ?= 4
export THREADS

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck
SIMULATOR := poppy

# synthesis: $(1) output folder, $(2) constraints
define synthesize
	mkdir -p $(1)
	SYNTH_OUT=$(1) SDC=$(2) $(SYNTHESIS_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 \
		|| { tail -30 $(1)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)|FLOW-040' $(1)/synth.log
endef

# options and steps of the layout tool's own, read by the flow's scripts
LAYOUT_HOOKS := tools/layout_hooks.tcl

# one layout stage: $(1) script, $(2) log; STAGE_IN and STAGE_OUT come from the caller
define layout
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
		|| { grep -E 'ERROR|Error|FAIL' $(2) | tail -20; tail -5 $(2); exit 1; }
endef

# equivalence of the placed netlist with the RTL, scan held off: $(1) job folder
define prove_equivalence
	python3 tools/eqcheck_job.py $(1)
	cd $(1) && $(EQUIVALENCE_TOOL) --config job.yaml > check.log 2>&1; status=$$?; \
		tail -15 check.log; exit $$status
endef

# reference of the RTL for equivalence, scan outputs removed: $(1) output file
define write_reference
	$(SYNTHESIS_TOOL) ref --top $(TOP) -G ADMIT_WINDOW=$(ADMIT_WINDOW) --ignore-assertions \
		$(foreach lib,$(LIBERTY),--lib $(lib)) \
		--remove-port scan_out --findings $(1).findings -o $(1) $(RTL) > $(1).log 2>&1 \
		|| { tail -20 $(1).log; exit 1; }
endef

# simulation in four states: $(1) file list, $(2) top, $(3) seed
define simulate
	$(SIMULATOR) sim -f $(1) --top $(2) --seed $(3)
endef

# a check script in the layout tool, which writes its report itself: $(1) script, $(2) log, $(3) report
define layout_check
	$(LAYOUT_TOOL) -threads $(THREADS) -exit $(1) > $(2) 2>&1; status=$$?; \
		if [ ! -s $(3) ]; then tail -5 $(2); echo "FAIL $(1) wrote no report, see $(2)"; exit 1; fi; \
		cat $(3); exit $$status
endef

# a testbench in four states, netlists with the kit's cell models and timing off, and
# the SRAM models in their functional view:
# $(1) file list, $(2) top, $(3) log, $(4) the line that the bench prints when it passes
define simulate_check
	$(SIMULATOR) sim -D FUNCTIONAL -f $(1) --top $(2) --seed 1 --threads $(THREADS) -nospecify > $(3) 2>&1; status=$$?; \
		grep -v -E '^[^ ]*: warning:' $(3) | tail -25; \
		if [ $$status -eq 0 ] && grep -q -x '$(4)' $(3); then echo "$(2) $(basename $(notdir $(1))) PASS"; \
		else echo "$(2) $(basename $(notdir $(1))) FAIL, see $(3)"; exit 1; fi
endef

# the same with the design's registers and memories started from random values in
# two states, so that registers without reset hold a value and not X; $(1) to $(4) as above
define simulate_random_check
	$(SIMULATOR) sim -D FUNCTIONAL -f $(1) --top $(2) --seed 1 --threads $(THREADS) -nospecify \
		--two-state=random:1 --two-state-module $(TOP) > $(3) 2>&1; status=$$?; \
		grep -v -E '^[^ ]*: warning:' $(3) | tail -25; \
		if [ $$status -eq 0 ] && grep -q -x '$(4)' $(3); then echo "$(2) $(basename $(notdir $(1))) PASS"; \
		else echo "$(2) $(basename $(notdir $(1))) FAIL, see $(3)"; exit 1; fi
endef

# a pairing that must not prove equal: passes only on the checker's verdict of unequal
# (exit 1), so that a crash or no answer (exit 2 and up) still fails; $(1) job folder
define refute_equivalence
	python3 tools/eqcheck_job.py $(1)
	cd $(1) && $(EQUIVALENCE_TOOL) --config job.yaml > check.log 2>&1; status=$$?; \
		grep -m1 'Verdict' check.log | sed 's/.*Verdict/Verdict/'; \
		if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' check.log; then \
			echo "found unequal, as expected"; \
		else echo "FAIL the pairing was not found unequal (exit $$status), see $(1)/check.log"; exit 1; fi
endef

# a revision whose clock gates took over load enables, against the release: every gate
# read as the enable of its flip-flops, registers paired one to one by name; $(1) job folder
define prove_gated_equivalence
	EQUIV_GATES_AS_ENABLES=1 EQUIV_REGISTERS=paired python3 tools/eqcheck_job.py $(1)
	cd $(1) && $(EQUIVALENCE_TOOL) --config job.yaml > check.log 2>&1; status=$$?; \
		tail -15 check.log; exit $$status
endef

# the same pairing found unequal at a pin, with registers free, since a wrong enable leaves
# the register by register proof undecided (exit 2) rather than unequal; $(1) job folder
define refute_gated_equivalence
	EQUIV_GATES_AS_ENABLES=1 $(call refute_equivalence,$(1))
endef
