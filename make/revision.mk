# release 2.0 against release 1.0 at the pins, register by register, with every
# clock gate taken as the load enable of the registers behind it

REVISION_BUILD ?= build/revision
REVISION_BASE ?= ac94adb
# the revision's sources: this checkout, or the commit, branch or folder named here
REVISION_REF ?=
REVISION_DEPTH ?= 1
REVISION_COPIED := rtl design.json

# the wrong revision: one gate enable changed, which both methods must find
REVISION_WRONG_FILE ?= rtl/cn_translator.sv
REVISION_WRONG_EDIT ?= /u_gfc_gate/,/);/s/(word\[0\])/(word[1])/

# The prerequisites inherit RTL before the copy exists, so a missing design.json gives no files.
revision_files = $(if $(wildcard $(1)/design.json),$(addprefix $(1)/,$(shell python3 -c \
	"import json; print(' '.join(json.load(open('$(1)/design.json'))['files']))")))

.PHONY: equiv-revision equiv-revision-rtl equiv-revision-netlist equiv-revision-own \
	equiv-revision-wrong equiv-revision-wrong-rtl equiv-revision-wrong-netlist FORCE

equiv-revision: equiv-revision-rtl equiv-revision-own equiv-revision-netlist
equiv-revision-wrong: equiv-revision-wrong-rtl equiv-revision-wrong-netlist

# sources of both releases, each copy replaced only when its files change
$(REVISION_BUILD)/release/source/design.json:
	rm -rf $(@D) && mkdir -p $(@D)
	git archive $(REVISION_BASE) $(REVISION_COPIED) | tar -x -C $(@D)
	test -f $@

$(REVISION_BUILD)/revision/source/design.json: FORCE
	rm -rf $(@D).new && mkdir -p $(@D).new
	if [ -d "$(REVISION_REF)" ]; then cp -r $(addprefix $(REVISION_REF)/,$(REVISION_COPIED)) $(@D).new/; \
	elif [ -n "$(REVISION_REF)" ]; then git archive $(REVISION_REF) $(REVISION_COPIED) | tar -x -C $(@D).new; \
	else cp -r $(REVISION_COPIED) $(@D).new/; fi
	test -f $(@D).new/design.json
	if diff -r -q $(@D).new $(@D) > /dev/null 2>&1; then rm -rf $(@D).new; \
	else rm -rf $(@D) && mv $(@D).new $(@D); fi

$(REVISION_BUILD)/wrong/source/design.json: $(REVISION_BUILD)/revision/source/design.json
	rm -rf $(@D) && mkdir -p $(dir $(@D)) && cp -r $(<D) $(@D)
	sed -i '$(REVISION_WRONG_EDIT)' $(@D)/$(REVISION_WRONG_FILE)
	! diff -q $(<D)/$(REVISION_WRONG_FILE) $(@D)/$(REVISION_WRONG_FILE) > /dev/null \
		|| { echo "FAIL the edit of $(REVISION_WRONG_FILE) changed nothing"; exit 1; }

FORCE:

# Yosys on both RTLs, registers paired by name and proved by induction
revision_prove_rtl = mkdir -p $(REVISION_BUILD)/$(1) && \
	REVISION_BEFORE=$(REVISION_BUILD)/release/source REVISION_AFTER=$(REVISION_BUILD)/$(1)/source \
	REVISION_OUT=$(REVISION_BUILD)/$(1)/rtl REVISION_DEPTH=$(REVISION_DEPTH) \
	yosys -q -l $(REVISION_BUILD)/$(1)/rtl.log -y scripts/revision_equiv.py > $(REVISION_BUILD)/$(1)/rtl.out 2>&1; \
	status=$$?; grep -E '^(gold|gate|registers|equivalence points|  |revision equivalence|ERROR)' \
	$(REVISION_BUILD)/$(1)/rtl.out | head -60

equiv-revision-rtl: $(REVISION_BUILD)/release/source/design.json $(REVISION_BUILD)/revision/source/design.json
	@$(call revision_prove_rtl,revision); exit $$status

# it must end in unproved points, not in an error before the proof
equiv-revision-wrong-rtl: $(REVISION_BUILD)/release/source/design.json $(REVISION_BUILD)/wrong/source/design.json
	@$(call revision_prove_rtl,wrong); \
	if [ $$status -ne 0 ] && grep -q -E '^equivalence points: .* unproved [1-9]' $(REVISION_BUILD)/wrong/rtl.out; then \
		echo "found unequal, as expected"; \
	else echo "FAIL the wrong revision was not found unequal, see $(REVISION_BUILD)/wrong/rtl.out"; exit 1; fi

# the equivalence checker: the release's RTL against the revision's synthesized netlist,
# with the revision's own RTL against the same netlist to close the chain
$(REVISION_BUILD)/%/reference.v: RTL = $(call revision_files,$(REVISION_BUILD)/$*/source)
$(REVISION_BUILD)/%/reference.v: $(REVISION_BUILD)/%/source/design.json
	$(call write_reference,$@)

$(REVISION_BUILD)/%/synth/copynet.v: RTL = $(call revision_files,$(REVISION_BUILD)/$*/source)
$(REVISION_BUILD)/%/synth/copynet.v: $(REVISION_BUILD)/%/source/design.json tools/synth.tcl constraints/func.sdc
	$(call synthesize,$(@D),constraints/func.sdc)

REVISION_EQUIV = LIBERTY="$(LIBERTY)" EQUIV_NETLIST=$(REVISION_BUILD)/$(1)/synth/copynet.v \
	EQUIV_STAGES=$(REVISION_BUILD)/$(1)/synth/stages

equiv-revision-netlist: $(REVISION_BUILD)/release/reference.v $(REVISION_BUILD)/revision/synth/copynet.v
	$(call REVISION_EQUIV,revision) EQUIV_REFERENCE=$< \
		$(call prove_gated_equivalence,$(REVISION_BUILD)/revision/equiv)

equiv-revision-own: $(REVISION_BUILD)/revision/reference.v $(REVISION_BUILD)/revision/synth/copynet.v
	$(call REVISION_EQUIV,revision) EQUIV_REFERENCE=$< \
		$(call prove_equivalence,$(REVISION_BUILD)/revision/equiv-own)

equiv-revision-wrong-netlist: $(REVISION_BUILD)/release/reference.v $(REVISION_BUILD)/wrong/synth/copynet.v
	$(call REVISION_EQUIV,wrong) EQUIV_REFERENCE=$< \
		$(call refute_gated_equivalence,$(REVISION_BUILD)/wrong/equiv)
