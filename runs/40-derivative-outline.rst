Run 40: outline of the compact derivative
=========================================

The derivative's outline is set by its die goal of 3,150,000 um² at 1:1.4
(specification, section Derivative outline). This run gives the inputs of that
section: release 3.1's zones as placed, and the derivative's standard-cell area
from its first synthesis.

Release 3.1 as placed
---------------------

Release 3.1's stepping A was rebuilt with ``make gds THREADS=4`` from the
working tree, on the release commit's flow. Its routed DEF has the SHA-256
``61eaee5f3423...`` of release 3.1 (run 39), so its placed DEF is release
3.1's, and ``make check-placed`` on ``build/flow/8_detail_place.def`` gave:

=============  =======  ===================  ===================
Zone           density  cells (um²)          free rows (um²)
=============  =======  ===================  ===================
north-west     0.500    99,839               199,761
beside T0, T1  0.337    77,569               230,259
north-east     0.234    41,087               175,749
west strip     0.556    285,837              514,207
channels       0.742    158,375              213,504
east strip     0.567    291,380              514,164
south-west     0.410    81,924               199,825
beside T2, T3  0.169    38,935               230,266
south-east     0.356    62,655               175,806
=============  =======  ===================  ===================

The placed utilization is 0.464 (1,137,602 um² of cells over 2,453,541 um²
of rows), and the floorplan planned 1,074,376 um² (856,248 um² of cells,
183,806 um² of scan twins, 34,322 um² of spares at 3.3%). Run 08 gave 0.30
to 0.51 in the corners and beside the tables; release 3.1 has 0.169 to 0.500
there.

The derivative's synthesis
--------------------------

The derivative is built from the change 2 copy of the sources that make patches
for stepping B (``build/eco/change2/source``), with its own settings
(``flow/derivative``) and layout constraints (``constraints/flow_s.sdc``),
by ``make s-TARGET`` into ``build/s``. Its first synthesis with the functional
constraints gave 37,699 cells (12,663 registers) and 856,694 um² of cells at
the floorplan, so change 2 in the RTL costs 446 um². The synthesis that the
derivative keeps (``constraints/synth_s.sdc``, run 41) gives 37,763 cells and
857,084 um²; with the scan twins and spares at 2% the plan is 1,061,708 um².

The die of 1500.00 x 2099.16 um then holds the plan at 55.6% by the
specification's definition. The zones of the derivative's floorplan and what
each would reach with release 3.1's cells are in the specification's section;
only the north-west corner (0.716) would pass its bound, and the west and east
strips (0.655, 0.667) would come within 0.05 of theirs.
