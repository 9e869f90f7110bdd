eco-1
=====

Release 1.3 clears CORRECTED and UNCORRECTABLE on read. It was made on release 1.2's final
database by ``make eco-layout``, which rewires seven spare gates of one cluster and routes only the
nets whose pins changed. The base was rebuilt first by ``make base``, which gave release 1.2's
netlist, DEF and database exactly (SHA-1 58768265, 180b6b87 and 45fdc741). The same target passed
on a copy of the tree with no git history or tags. The figures below come from that build: the ECO
stage's log, ``make eco-endpoints``, ``make eco-spares``, ``make eco-m1``, ``make eco-masks``,
``make eco-equiv`` and ``make path-classes``, and from ``signoff run`` with ``--only`` on the frozen,
logic, timing and deck checks of both grades. Run signoff-8 repeated all of it from a clean
checkout.

Patch
-----

The ECO stage derives its target from the base netlist by query. It finds each counter's bit 0 flop,
its hold OAI22, its value AOI22, the load NAND2 behind the count term's inverter, and the write
strobe behind the AOI22's B1, and it stops if a cell is not of the function that the patch was
derived for. It picks the nearest cluster whose gates are all free::

    eco: cluster 96, 3.9 um from the counters' bit 0 gates
    eco: _077435_/B moved from _033316_ to eco_access2_low
    eco: _077439_/B1 moved from net8927 to eco_access2
    eco: _077439_/B2 moved from _023685_ to eco_corrected_data0
    eco: _077472_/A moved from _033353_ to eco_access3_low
    eco: _077476_/B1 moved from _033354_ to eco_access3
    eco: _077476_/B2 moved from _023685_ to eco_uncorrectable_data0
    eco: _067744_ keeps its input and drives nothing

.. list-table:: Spares used, all RVT, in cluster 96
   :header-rows: 1
   :widths: 22 18 36 24

   * - Spare
     - Kind
     - Function
     - Farthest load
   * - ``spare_96_inv_0``
     - INVx2
     - held write bit
     - 1.2 um
   * - ``spare_96_ao22``
     - AO22x1
     - not (busy and address 2)
     - 4.5 um
   * - ``spare_96_nand2``
     - NAND2x1
     - not (busy and address 3)
     - 5.7 um
   * - ``spare_96_nor2``
     - NOR2x1
     - access to address 2, not in reset
     - 4.3 um
   * - ``spare_96_aoi21``
     - AOI21x1
     - access to address 3, not in reset
     - 5.0 um
   * - ``spare_96_aoi22``
     - AOI22x1
     - CORRECTED's bit 0 data: held data or event
     - 3.0 um
   * - ``spare_96_oai22``
     - OAI22x1
     - UNCORRECTABLE's bit 0 data: held data or event
     - 5.1 um

No cell was added, removed, resized or moved. The spare check on the patched database passed with
the seven listed in ``flow/spares_used.txt``::

    spares: worst register u_ring.u_ring_sync.first_stage\[0\]$_DFF_P_ at (9.4, 15.8) um, 14.0 um from spare_62_flop_1 (at most 20)
    spares: worst cell rebuffer4641 at (14.3, 71.4) um, 12.0 um from spare_97_buf (at most 15)
    spares: 1463 of 1470 created spares free, 7 used, 199.3 um2 free, 1.81% of the 11026.4 um2 of other cells
    spares: decap 5318 of 5318 inserted cells found, 986.8 um2
    spares: PASS

The first build of the stage moved the spare inputs off the cluster's tie net without taking up that
net's wires, which still reached the spare pins. The stage now reroutes the tie net with the rest.

Routing
-------

The stage took up the wires of 22 nets: the seven new nets, the cluster's tie net, the nets that lost
or gained a pin (``_033316_``, ``net8927``, ``_023685_``, ``_033353_`` and ``_033354_``) and those that
feed the spares (the QN of ``busy``, the held write bit and held data bit 0, the address decodes, the
reset net and the two inverted events). Incremental global routing left 0 tracks of overflow and the
detailed router 0 violations, and the antenna check found none. The frozen check counted 23 rerouted
nets, the 22 and ``net5566`` (CORRECTED's enable), whose pin via the router moved while clearing the
new wires.

The wiring of the GDS, compared with the base's mask by mask (``make eco-masks``):

.. list-table:: Wiring that differs, um2
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - Mask
     - Removed
     - Added
     - Removed, beyond the cells' shapes
     - Added, beyond the cells' shapes
   * - M1
     - 0.0139
     - 0.0162
     - 0
     - 0
   * - V1
     - 0.0113
     - 0.0133
     - 0.0113
     - 0.0133
   * - M2
     - 0.0947
     - 0.2484
     - 0.0937
     - 0.2474
   * - V2
     - 0.0123
     - 0.0233
     - 0.0123
     - 0.0233
   * - M3
     - 0.1221
     - 0.6761
     - 0.1221
     - 0.6761
   * - V3
     - 0.0095
     - 0.0238
     - 0.0095
     - 0.0238
   * - M4
     - 0.9749
     - 1.0176
     - 0.9749
     - 1.0176
   * - V4
     - 0.0058
     - 0.0132
     - 0.0058
     - 0.0132
   * - M5
     - 1.2787
     - 1.6387
     - 1.2787
     - 1.6387
   * - V5
     - 0.0015
     - 0.0015
     - 0.0015
     - 0.0015
   * - M6
     - 0.0045
     - 0.3087
     - 0.0045
     - 0.3087

M1's differences are the bottom plates of the V1 vias, which lie inside the cells' M1 pins, so the
M1 mask is unchanged. V6, M7 and the grid's V7, M8, V8 and M9 have no difference at all. The comparison
failed, as it must, on the patched GDS with one M1 box added (``make eco-masks-faults``). Neither
DEF has a signal wire or patch on M1 (``make eco-m1``)::

    m1: build/nma/5_final.def: 260268 via points on cell pins, 0 signal wires or patches on M1
    m1: build/eco/6_eco.def: 260274 via points on cell pins, 0 signal wires or patches on M1

Frozen check
------------

The first sign-off of the frozen check, with M1 held and no exception, failed::

    fail layer/M1: 21 changes: _012431_ (VIA12 new at 13.689 12.501), _015759_ (VIA12 new at 14.985 12.609), ...

The check files a via under its bottom layer, so each new V1 via on a cell pin reads as an M1
change, which every connection of a metal-only change needs. The nets that got new V1 vias are now
excepted by name, with that reason, in ``signoff/patched.toml``, and ``make eco-m1`` and ``make
eco-masks`` stand in for M1 on those nets. Two nets of the first except list (``_023238_`` and
``_033353_``) had no M1 change, which the check also failed, and ``net5566`` had one, so the list was
corrected to the 21 that the check names. Then both grades passed::

    PASS  frozen       10 of 10 items passed
          note: layer/M1: frozen.except allows 21 changes

with cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 23, keeping
base_layers, pins, pin_order and outline and holding M1, M8, M9, V7 and V8.

Function
--------

``make eco-equiv`` proved the patched layout's netlist equal to the patched RTL, and the sign-off's
equivalence check proved it equal to the resynthesized netlist (6 of 6 items) and its rtl check
matched it to the RTL (7 of 7, 66 of 49,684 compare points of the decoder's syndrome on random
cycles, as before). The scan chains are those of the base: ``make scan-shift`` on the patched
netlist shifted every chain intact, and ``make reset-xcheck`` passed.

Timing
------

Every path that the patch did not touch kept its slack, so both grades' worst paths are release
1.2's. The counter flops and the paths through the spares, on the flow's extraction:

.. list-table:: Patched paths, slack at SS (setup) and FF (hold), ps
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path
     - 941 ps, before
     - 941 ps, after
     - 833 ps, before
     - 833 ps, after
   * - worst counter flop (CORRECTED bit 14, the carry)
     - 171.6
     - 169.9
     - 63.6
     - 61.9
   * - CORRECTED bit 0, worst path
     - 312.8
     - 368.0
     - 204.8
     - 260.0
   * - UNCORRECTABLE bit 0, worst path
     - 290.8
     - 289.6
     - 182.8
     - 181.6
   * - CORRECTED's event into any bit
     - 400.5
     - 393.0
     - 292.5
     - 285.0
   * - UNCORRECTABLE's event into any bit
     - 481.4
     - 461.6
     - 373.4
     - 353.6
   * - worst path through a used spare (``spare_96_nand2``)
     - 
     - 273.7
     - 
     - 165.7
   * - hold, worst counter flop
     - 29.2
     - 29.3
     - 29.2
     - 29.3

The reset reached CORRECTED's load term through the write strobe's NAND3 in the base. The new
access term carries no reset, so bits 0 to 10 of CORRECTED gained 50 to 70 ps. The event nets took
one more load each, which cost their paths 7.5 and 19.8 ps.

.. list-table:: Both grades, release 1.2 (signoff-7) against the patched layout
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - ``nma`` before
     - ``nma`` after
     - ``nma_fast`` before
     - ``nma_fast`` after
   * - setup WNS at SS, ``func``
     - +129.7 ps
     - +129.7 ps
     - +21.7 ps
     - +21.7 ps
   * - setup WNS at SS, ``shift``
     - +670.2 ps
     - +659.8 ps
     - +562.2 ps
     - +551.8 ps
   * - TNS, both modes
     - 0
     - 0
     - 0
     - 0
   * - hold at FF, both modes
     - +8.1 ps
     - +8.1 ps
     - +8.1 ps
     - +8.1 ps
   * - loop (flow's extraction)
     - +154.7 ps
     - +154.7 ps
     - +46.7 ps
     - +46.7 ps
   * - west inside time (``rsp_ready``)
     - 405.4 of 531 ps
     - 405.4 of 531 ps
     - 405.4 of 423 ps
     - 405.4 of 423 ps
   * - east inside time (``mrq_addr[22]``)
     - 291.1 of 441 ps
     - 291.1 of 441 ps
     - 291.1 of 333 ps
     - 291.1 of 333 ps
   * - ring inside time
     - 189.0 of 2,720 ps
     - 189.0 of 2,720 ps
     - 189.0 of 2,720 ps
     - 189.0 of 2,720 ps
   * - clock insertion and skew (sign-off)
     - 271.8, 26.4 ps
     - 271.8, 26.4 ps
     - the same
     - the same

The shift mode's worst path runs from the core reset's synchronizer into the ring's synchronizer of
it, on the reset net that the patch rerouted, which is 10.4 ps longer. In run signoff-8 the IR drop
and power of the patched layout equalled release 1.2's: VDD 1.36% and VSS 1.26% at 104.8 mW for
``nma``, VDD 1.49% and VSS 1.38% at 115.7 mW for ``nma_fast``.

Failed or not checked
---------------------

* The frozen check cannot hold M1 on a net that gets a new V1 via, so it holds M1 on every other
  net, and two own checks (``make eco-m1``, ``make eco-masks``) stand in on the 21 excepted nets.
* The router moved one via of ``net5566``, a net that the patch did not touch.
* The spares' delay was judged on the flow's extraction and the sign-off's slack check, not on a
  separate trial, since every patched path has over 60 ps left at 833 ps.
