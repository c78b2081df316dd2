Integration notes
=================

The copy network is hardened as one block, ``copynet``, that sits between the
ingress port blocks on its west side and the point-to-point routing fabric,
which abuts its east side. These notes give what the chip must provide and
what the neighbours can rely on. The ports, formats and timing at the pins are
in the interface specification.

Outline and pins
----------------

The block is a rectangle of 1622.40 x 2273.04 um. Ingress ports and
``queue_ready`` are on the west edge, copy outputs on the east edge, and
clocks, reset, ``slot_sync``, test and scan pins on the north edge. Port 0
and output 0 sit at the north end of their edges. Signals use Metal1 to
TopMetal1 inside the block, and TopMetal2 is left to the chip.

Clock
-----

The core clock enters at ``clk`` on the north edge and the scan shift clock at
``scan_clk``. Both reach one tree through the block's clock multiplexer, which
``test_mode`` switches. The neighbours build their trees to the same
insertion delay, so that cells cross between blocks system-synchronously:

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - insertion delay of ``clk`` at the slow corner (1.08 V, 125 C), mean
       over the registers on port paths
     - 2.5 ns, with a tolerance of 0.25 ns, never above 3.0 ns
   * - skew over every sink, macro clock pins included, slow corner
     - at most 0.6 ns
   * - hold of every output after the block's own mean clock arrival
     - at least 0.55 ns, at every corner

The hold rule covers the whole spread that the tolerance allows between two
blocks (0.5 ns) plus the 50 ps hold uncertainty. Each block must meet it on
its outputs, so that no block needs hold buffers on its inputs for a
neighbour's tree.

Reset and slot strobe
---------------------

``rst_n`` is asynchronous at the pin and is synchronised inside in two
stages. The block is in reset in cycle u exactly when ``rst_n`` was low in
cycle u-2. ``slot_sync`` aligns the slot counter on its first pulse out of
reset, and a port block must sample ``queue_ready`` in cycle 31 of a slot to
decide whether to send in the next one.

Power
-----

The block's supplies, VDD and VSS, are vertical TopMetal1 straps, 5 um wide
and alternating 37.8 um apart, which are the block's supply pins. The chip
must provide horizontal TopMetal2 straps of VDD and of VSS, each net at a
pitch of at most 600 um, with each VSS strap midway between two VDD straps,
crossing every TopMetal1 strap of its net. The block's static IR drop from
those crossings is held to 1.5% per rail, and the chip must keep its own drop
up to the crossings at or below 0.5% of the supply, so that the cells see at
most 2%. At the 600 um pitch the block drops 0.22% on the worse rail (VSS)
at 94.9 mW (run 17).

Test
----

Mode ``shift`` has ``test_mode`` and ``scan_en`` high and ``scan_clk`` at
25 MHz, never while ``clk`` runs. The 16 chains run from ``scan_in[i]`` to
``scan_out[i]``. In mode ``func`` both test pins are low.
