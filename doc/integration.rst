Integration notes
=================

The controller's top level places four copies of ``nma``, one per DDR5 subchannel. Each copy is the
same hardened block with the same views. This document gives what the top level needs beyond the
interface document.

Views
-----

``make handoff`` builds the views of the block into ``build/nma/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``nma.gds``
     - layout, with the kit's cells as instances and the register file macros as empty cells
   * - ``nma.lef``
     - abstract with the signal pins on M4 (west and east) and M5 (south), obstructions on every layer
       up to M9, and the block's own M8 and M9 straps as the VDD and VSS pins
   * - ``nma_ss.lib``, ``nma_ff.lib``
     - timing models at the slow and fast corners, each written in a session of its own
   * - ``nma.v``
     - final netlist with scan stitched
   * - ``nma_ss.spef``, ``nma_ff.spef``
     - parasitics of the final layout
   * - ``nma.sdc``
     - the functional constraints
   * - ``pin_order.txt``
     - edge and order of every pin, as fixed at RTL freeze

Each timing model is written in a session with only its own corner loaded, from the functional
constraints without their driving cells, because a driving cell on the clock port would be counted
into every arc. The models keep the 5% derates of the block's constraints, so the top level must not
derate the ``nma`` instance again. They leave out the bounded paths between ``clk`` and ``ring_clk``,
which stay inside the block. Both parasitic files come from the kit's one set of extraction rules.
``nma.sdc`` sources the sign-off helper ``/opt/signoff/sdc.tcl`` for the mean clock arrival.

Pins and clocks
---------------

Requests and responses leave from the west edge, the DRAM scheduler's ports are on the east edge, and
the clocks, resets, ring and scan ports are on the south edge, starting 3 um from the south-west
corner. The chip's clock spine must reach ``clk`` at that corner. The block's clock tree balances its
registers and the SRAM clock pins to a mean insertion delay that the run records give, and the
neighbouring blocks balance to the same spine. Port budgets are counted from that mean arrival.

``ring_in_`` of the first copy comes from the ring master, and ``ring_out_`` of each copy feeds
``ring_in_`` of the next. The hop count of a request addresses the copy by its place on the ring.

Power
-----

The block carries its own area of the chip's grid on M8 and M9 and has no power pins of its own below
them. The analysis feeds each rail at bump sites above the block: a square array with a pitch of
50 um for each rail, the two rails interleaved so that the sites of both form a 25 um checkerboard
centred on the die, and each site a 16 um pad over the M9 straps of its rail.
``flow/power_sources.tcl`` computes the feed points from the floorplan into ``signoff/power.toml``.
The static drop from bump to cell is measured whole at this level, so the chip adds no drop of its
own below the bumps, and the 2% limit applies here.

Scan
----

The 16 scan chains are stitched during layout. Chains 0 to 14 shift on ``clk`` and chain 15, which
holds the ring node's flops, shifts on ``ring_clk``. Every scan flop has only an inverted output, so
the value seen at ``scan_out`` after *n* shifts is the value at ``scan_in`` inverted *n* times. The
chain lengths and end flops are written to ``build/nma/reports/scan_chains.txt``.
