# worst late path of each end point under a slack bound, timed on the parasitics of a
# sign-off run at its slow corner, and the end points sorted into path classes

PATHS_OUT ?= $(FLOW)/paths
PATHS_SIGNOFF ?= $(FLOW)/signoff-fast
PATHS_DEF ?= $(FINAL_DEF)
PATHS_SLACK ?= 0.3
PATHS_PERIOD ?= 7.50
# a stage's database timed on the flow's estimate instead: placement or global_route
PATHS_STAGE ?=
PATHS_ESTIMATE ?= placement

.PHONY: timing-paths timing-placed timing-global-route

timing-paths:
	mkdir -p $(PATHS_OUT)
	rm -f $(PATHS_OUT)/paths.tsv
	CORE_PERIOD=$(PATHS_PERIOD) PATHS_LEFS="$(TECH_LEF) $(CELL_LEFS)" PATHS_LIBERTY="$(LIBERTY)" \
		PATHS_DEF=$(PATHS_DEF) PATHS_SPEF="$$(ls $(PATHS_SIGNOFF)/parasitics/*slow*.spef 2>/dev/null)" \
		PATHS_SDC=constraints/func.sdc PATHS_SLACK=$(PATHS_SLACK) PATHS_REPORT=$(PATHS_OUT)/paths.tsv \
		PATHS_STAGE=$(PATHS_STAGE) PATHS_ESTIMATE=$(PATHS_ESTIMATE) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
		$(LAYOUT_TOOL) -threads $(THREADS) -exit scripts/timing_paths.tcl > $(PATHS_OUT)/paths.log 2>&1 \
		|| { tail -5 $(PATHS_OUT)/paths.log; exit 1; }
	python3 scripts/timing_classes.py $(PATHS_OUT)/paths.tsv --period $(PATHS_PERIOD) --draw $(PATHS_OUT)/worst.tsv \
		| tee $(PATHS_OUT)/classes.txt

# the go/no-go readings of a floorplan, by class at the 7.50 ns grade: the placed design
# with ideal clocks, and the design behind the clock tree on its global routes
timing-placed: $(DETAIL_PLACE)
	$(MAKE) --no-print-directory timing-paths PATHS_STAGE=$(DETAIL_PLACE) PATHS_ESTIMATE=placement \
		PATHS_OUT=$(FLOW)/paths-placed PATHS_SLACK=1.0

timing-global-route: $(GLOBAL_ROUTE)
	$(MAKE) --no-print-directory timing-paths PATHS_STAGE=$(GLOBAL_ROUTE) PATHS_ESTIMATE=global_route \
		PATHS_OUT=$(FLOW)/paths-global-route PATHS_SLACK=1.0
