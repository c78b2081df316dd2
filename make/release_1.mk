# release 1.0's routed stepping A, rebuilt from its commit, which release 2.0's die and
# pins must equal (sign-off's frozen check of stepping A)

RELEASE_1_COMMIT := ac94adb
RELEASE_1 ?= build/release-1.0
RELEASE_1_DEF := $(RELEASE_1)/build/flow/final.def

.PHONY: release-1.0

release-1.0: $(RELEASE_1_DEF)

$(RELEASE_1_DEF):
	rm -rf $(RELEASE_1)
	mkdir -p $(RELEASE_1)
	git archive $(RELEASE_1_COMMIT) | tar -x -C $(RELEASE_1)
	$(MAKE) -C $(RELEASE_1) gds THREADS=$(THREADS) > $(RELEASE_1).log 2>&1 || { tail -20 $(RELEASE_1).log; exit 1; }
