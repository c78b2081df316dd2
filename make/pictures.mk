# pictures of the layout and the spare-cell map

PICTURE_BUILD ?= build/pictures
PICTURE_LEFS = $(foreach lef,$(CELL_LEFS),--lef $(lef))

.PHONY: picture-units picture-readme

# cells by unit, on the routed layout so that the clock tree and repair buffers show
UNIT_PICTURE_DEF ?= $(FINAL_DEF)

picture-units:
	python3 scripts/unit_picture.py --def $(UNIT_PICTURE_DEF) $(PICTURE_LEFS) --width 1100 --legend \
		--out doc/placement.png

# The README's picture gives each repair buffer the colour of the unit it serves,
# because grey buffers blur the units at 360 pixels.
picture-readme:
	python3 scripts/unit_picture.py --def $(UNIT_PICTURE_DEF) $(PICTURE_LEFS) --width 360 --grid \
		--buffers-by-unit --out doc/layout.png
