# slack of the worst end points of a sign-off timing run in the flow's readings of the
# same layout: the routed repair's extraction, the final report's and sign-off's own
# parasitics read by the layout tool; setup at the slow corner, or hold at the fast one

CORRELATION_OUT ?= $(FLOW)/correlation
CORRELATION_SIGNOFF ?= $(FLOW)/signoff-timing
CORRELATION_LAYOUT ?= $(FINAL)
CORRELATION_PERIOD ?= 7.50
CORRELATION_COUNT ?= 100
CORRELATION_CHECK ?= setup
CORRELATION_CORNER ?= $(if $(filter hold,$(CORRELATION_CHECK)),fast,slow)
CORRELATION_REPAIR ?= extract $(CORRELATION_CORNER) signoff
CORRELATION_FINAL ?= spef $(FINAL:.odb=_$(CORRELATION_CORNER).spef)

CORRELATION_SELECT = --count $(CORRELATION_COUNT) --check $(CORRELATION_CHECK) --corner $(CORRELATION_CORNER)

.PHONY: correlation

# $(1) name of the reading, $(2) the reading
correlation_reading = CORRELATION_READING="$(2)" CORRELATION_LAYOUT=$(CORRELATION_LAYOUT) \
	CORRELATION_ENDS=$(CORRELATION_OUT)/ends.txt CORRELATION_SDC=constraints/func.sdc \
	CORRELATION_CHECK=$(CORRELATION_CHECK) CORRELATION_CORNER=$(CORRELATION_CORNER) \
	CORE_PERIOD=$(CORRELATION_PERIOD) CORRELATION_REPORT=$(CORRELATION_OUT)/$(1).tsv \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -threads $(THREADS) -exit scripts/correlation.tcl \
	> $(CORRELATION_OUT)/$(1).log 2>&1 || { tail -5 $(CORRELATION_OUT)/$(1).log; exit 1; }

correlation:
	mkdir -p $(CORRELATION_OUT)
	python3 scripts/correlation.py ends $(CORRELATION_SIGNOFF) $(CORRELATION_SELECT) > $(CORRELATION_OUT)/ends.txt
	$(call correlation_reading,repair,$(CORRELATION_REPAIR))
	$(call correlation_reading,final,$(CORRELATION_FINAL))
	$(call correlation_reading,signoff,spef $$(ls $(CORRELATION_SIGNOFF)/parasitics/$(CORRELATION_CORNER)_*.spef))
	python3 scripts/correlation.py table $(CORRELATION_SIGNOFF) $(CORRELATION_SELECT) \
		--reading repair=$(CORRELATION_OUT)/repair.tsv --reading final=$(CORRELATION_OUT)/final.tsv \
		--reading signoff=$(CORRELATION_OUT)/signoff.tsv --reference signoff > $(CORRELATION_OUT)/table.txt
	cat $(CORRELATION_OUT)/table.txt
