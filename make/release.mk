# stepping B sign-off and the release steps that follow stepping A's in make signoff

B_STEPPINGS := both change2
B_BENCH ?= build/bbench
both_config := signoff/copynet_b.toml
both_fast_config := signoff/copynet_b_fast.toml
change2_config := signoff/copynet_b_change2.toml
change2_fast_config := signoff/copynet_b_change2_fast.toml

.PHONY: release-b $(addprefix signoff-b-,$(B_STEPPINGS)) $(addprefix checks-b-,$(B_STEPPINGS)) \
	$(addprefix compare-layers-b-,$(B_STEPPINGS))

# Every step runs, and the target fails at the end if any one failed.
release-b:
	status=0; \
	for step in eco eco-equiv $(foreach stepping,$(B_STEPPINGS),signoff-b-$(stepping) checks-b-$(stepping) \
		compare-layers-b-$(stepping)) spare-map views; do \
		echo "== $$step"; $(MAKE) --no-print-directory $$step || { echo "FAIL $$step"; status=1; }; \
	done; exit $$status

# the whole sign-off of a stepping B database at both speed grades, one run at a time
$(addprefix signoff-b-,$(B_STEPPINGS)): signoff-b-%: $(ECO_BUILD)/%/flow/final.gds $(ECO_BUILD)/%/synth/copynet.v \
	$(B_BENCH)/%/model.log
	signoff run $($*_config) --out $(ECO_BUILD)/$*/signoff $(SIGNOFF_ARGS) > $(ECO_BUILD)/$*/signoff.log 2>&1; \
		status=$$?; tail -3 $(ECO_BUILD)/$*/signoff.log; \
		signoff run $($*_fast_config) --out $(ECO_BUILD)/$*/signoff-fast $(SIGNOFF_ARGS) \
		> $(ECO_BUILD)/$*/signoff-fast.log 2>&1 || status=1; tail -3 $(ECO_BUILD)/$*/signoff-fast.log; exit $$status

# the project's own checks on a stepping B database, with its patched RTL and the
# parasitics of its own sign-off run
$(addprefix checks-b-,$(B_STEPPINGS)): checks-b-%: $(ECO_BUILD)/%/flow/final.odb
	$(MAKE) --no-print-directory checks CHECKS=$(ECO_BUILD)/$*/checks \
		CLOCK_DEF=$(ECO_BUILD)/$*/flow/final.def SPARES_DEF=$(ECO_BUILD)/$*/flow/final.def \
		SCAN_NETLIST=$(ECO_BUILD)/$*/flow/final.v XSIM_NETLIST=$(ECO_BUILD)/$*/synth/copynet.v \
		RTL="$(call eco_rtl,$*)" \
		CLOCK_SPEF_SLOW="$$(ls $(ECO_BUILD)/$*/signoff/parasitics/*slow*.spef 2>/dev/null)" \
		CLOCK_SPEF_FAST="$$(ls $(ECO_BUILD)/$*/signoff/parasitics/*fast*.spef 2>/dev/null)"

# every layer below Metal1 of stepping B against stepping A's
$(addprefix compare-layers-b-,$(B_STEPPINGS)): compare-layers-b-%: $(ECO_BUILD)/%/flow/final.gds $(FINAL_GDS)
	$(MAKE) --no-print-directory compare-layers LAYERS_A=$(FINAL_GDS) LAYERS_B=$(ECO_BUILD)/$*/flow/final.gds \
		LAYERS_REPORT=$(ECO_BUILD)/$*/layers.txt

# The release bars on all ten levels after make signoff SIGNOFF_ARGS=--record, faults
# planted, RELEASE_JOBS runs side by side, each into its own folder; a summary line each.
# Three at once ran this machine's 47 GB out once (run 44), so two is the default.
RELEASE_CONFIGS := copynet copynet_fast copynet_b copynet_b_fast copynet_b_change2 copynet_b_change2_fast \
	copynet_s copynet_s_fast copynet_s_b copynet_s_b_fast
RELEASE_JOBS ?= 2
RELEASE_OUT ?= build/release-runs

.PHONY: signoff-release
signoff-release:
	mkdir -p $(RELEASE_OUT)
	printf '%s\n' $(RELEASE_CONFIGS) | xargs -P $(RELEASE_JOBS) -I CONFIG sh -c \
		'signoff run signoff/CONFIG.toml --release --out $(RELEASE_OUT)/CONFIG > $(RELEASE_OUT)/CONFIG.log 2>&1; \
		echo "CONFIG exit $$?: $$(tail -1 $(RELEASE_OUT)/CONFIG.log)"' | tee $(RELEASE_OUT)/summary.txt
	! grep -v ' exit 0: SIGNOFF PASS' $(RELEASE_OUT)/summary.txt
