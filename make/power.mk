# Power by cell group, wire by net class and the clock tree by level of a routed layout,
# from a sign-off run's per-instance power and typical parasitics (specification,
# section Clock tree): POWER_LAYOUT the layout's database, POWER_SIGNOFF the run folder.
POWER_LAYOUT ?= $(FLOW)/final.odb
POWER_SIGNOFF ?= $(FLOW)/signoff
POWER_OUT ?= $(FLOW)/power-split

.PHONY: power-split tree-power

power-split:
	mkdir -p $(POWER_OUT)
	NET_TABLE_DB=$(POWER_LAYOUT) NET_TABLE_OUT=$(POWER_OUT)/nets.tsv \
		$(LAYOUT_TOOL) -exit scripts/net_table.tcl > $(POWER_OUT)/nets.log 2>&1 \
		|| { tail -5 $(POWER_OUT)/nets.log; exit 1; }
	python3 scripts/power_split.py $(POWER_OUT)/nets.tsv $(POWER_SIGNOFF) | tee $(POWER_OUT)/split.txt

# the tree's power at the tree stage, the clock gates at the workload's rates of a
# sign-off run (TREE_ACTIVITY)
TREE_STAGE ?= $(CLOCK_TREE)
TREE_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl

tree-power:
	mkdir -p $(POWER_OUT)
	test -f $(TREE_ACTIVITY) || { echo "FAIL no activity file $(TREE_ACTIVITY)"; exit 1; }
	STAGE_IN=$(TREE_STAGE) TREE_ACTIVITY=$(TREE_ACTIVITY) TREE_POWER_OUT=$(POWER_OUT)/tree_power.tsv \
		LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -threads $(THREADS) -exit scripts/tree_power.tcl \
		> $(POWER_OUT)/tree_power.log 2>&1 || { tail -5 $(POWER_OUT)/tree_power.log; exit 1; }
	tail -1 $(POWER_OUT)/tree_power.log
