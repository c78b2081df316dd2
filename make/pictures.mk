# pictures of the layout and the spare-cell map

PICTURE_BUILD ?= build/pictures
PICTURE_LEFS = $(foreach lef,$(CELL_LEFS),--lef $(lef))

.PHONY: picture-units picture-readme spare-map spare-list

# cells by unit, on the routed layout so that the clock tree and repair buffers show,
# with the worst path of each class that make timing-paths lists, where it has run
UNIT_PICTURE_DEF ?= $(FINAL_DEF)
UNIT_PICTURE_PATHS ?= $(wildcard $(FLOW)/paths/worst.tsv)

picture-units:
	python3 scripts/unit_picture.py --def $(UNIT_PICTURE_DEF) $(PICTURE_LEFS) --width 1100 --legend --gates \
		$(if $(UNIT_PICTURE_PATHS),--paths $(UNIT_PICTURE_PATHS)) --out doc/placement.png

# The README's picture gives each repair buffer the colour of the unit it serves,
# because grey buffers blur the units at 360 pixels.
picture-readme:
	python3 scripts/unit_picture.py --def $(UNIT_PICTURE_DEF) $(PICTURE_LEFS) --width 360 --grid \
		--buffers-by-unit --out doc/layout.png

# spares taken by each stepping B change, from a layout of each change alone;
# an empty variable leaves that layout out, and a named file that is missing fails
SPARE_MAP_A ?= $(FINAL_DEF)
SPARE_MAP_B1 ?= build/eco/change1/flow/final.def
SPARE_MAP_B2 ?= build/eco/change2/flow/final.def
SPARE_MAP_INPUTS = --a $(SPARE_MAP_A) $(if $(SPARE_MAP_B1),--b1 $(SPARE_MAP_B1)) \
	$(if $(SPARE_MAP_B2),--b2 $(SPARE_MAP_B2)) $(PICTURE_LEFS)

spare-map:
	mkdir -p $(PICTURE_BUILD)
	python3 scripts/spare_map.py $(SPARE_MAP_INPUTS) --png doc/spare_map.png --table doc/spare_table.rst \
		--csv $(PICTURE_BUILD)/spares.csv

spare-list:
	mkdir -p $(PICTURE_BUILD)
	python3 scripts/spare_map.py $(SPARE_MAP_INPUTS) --csv $(PICTURE_BUILD)/spares.csv
