# The compact derivative: settings that differ from the base die's, read after
# flow/settings by every stage and by the placement check. The derivation of each
# figure is in the specification, section Derivative outline.

# The die is the derivative chip's allocation, at most 3,150,000 um2 at 1:1.4 on the
# row grid, from the origin, so that the abstract is the die: 1500.00 x 2099.16 um, with a
# core of 3083 sites by 549 rows from 11.34 um, the first row line at least 10.08 um
# inside the die. With the die 1.26 um above the origin, as the base die's, 550 rows fit
# but the abstract measured 1500.00 x 2100.42 um, 3,150,630 um2 (floorplan F9, run 41).
set die_width 1500.00
set die_height 2099.16
set die_at_origin 1

# spare clusters at about 2% of the standard-cell area, counted before they exist
set spare_share 0.02

# limits held at placement: the band around the placed utilization that the outline
# gives, 0.59; the zone bounds stay the base die's
set utilization_range {0.55 0.63}
