# stepping B sources: rtl, model, testbench and cases copied and patched by eco/

ECO_BUILD ?= build/eco
ECO_VARIANTS := change1 change2 both
ECO_COPIED := rtl model tb tests design.json
eco_patches = $(if $(filter both,$(1)),$(sort $(wildcard eco/change1_*.patch)) \
	$(sort $(wildcard eco/change2_*.patch)),$(sort $(wildcard eco/$(1)_*.patch)))
ECO_SOURCE_INPUTS := $(shell git ls-files rtl model tb tests design.json 2>/dev/null) $(wildcard eco/*.patch)

.PHONY: eco-sources $(addprefix eco-source-,$(ECO_VARIANTS))
eco-sources: $(addprefix eco-source-,$(ECO_VARIANTS))
$(addprefix eco-source-,$(ECO_VARIANTS)): eco-source-%: $(ECO_BUILD)/%/source/design.json

# design.json of the copy names its files from the repository root, as sign-off reads it
$(ECO_BUILD)/%/source/design.json: $(ECO_SOURCE_INPUTS)
	rm -rf $(ECO_BUILD)/$*/source
	mkdir -p $(ECO_BUILD)/$*/source
	cp -r $(ECO_COPIED) $(ECO_BUILD)/$*/source/
	for patch in $(call eco_patches,$*); do \
		patch -p1 -s -N -d $(ECO_BUILD)/$*/source < $$patch || exit 1; \
	done
	python3 scripts/relocate_design.py $(ECO_BUILD)/$*/source/design.json $(ECO_BUILD)/$*/source
