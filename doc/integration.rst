Integration notes
=================

The controller's top level places four copies of ``nma``, one per DDR5 subchannel. Every copy is the
same hardened block with the same views, and is clocked from the chip's spine at its south-west
corner. This document gives what the top level needs beyond the interface specification
(Clementine-NMA interface).

Figures name the run that gave them. Those marked *signoff-8* come from that run, a whole
``make signoff`` from a clean checkout of 6982111, whose layout is release 1.3's patch of release
1.2's base. They come from the sign-off reports of ``nma`` and ``nma_fast``, which both ended in
SIGNOFF PASS, and from the project's own checks in the run, which passed. Every such figure also
equals that of release 1.2's layout (run signoff-7), since the patch moved no path that they name.
Those marked *hand-off* come from ``make eco-handoff`` in run signoff-8, on the patched layout,
those marked *spare-1* from the project's scripts on release 1.2's layout, and those marked *eco-1*
from the same scripts on the patched layout. Runs signoff-9 and signoff-10, whole ``make signoff``
runs from clean checkouts of 7c362e8 and 2c7394e with the compact derivative added, gave the same
slack, hold, drop, power and clock figures for ``nma`` and ``nma_fast``, and their views of them
equalled the committed ones, since their layout is unchanged.

Views
-----

The block comes in two speed grades, ``nma`` with ``clk`` at 941 ps (1.0625 GHz) and ``nma_fast``
with ``clk`` at 833 ps (1.2 GHz). Both grades use one layout, built with the constraints of the faster
grade, so the GDS, abstract, netlist, parasitics and timing models are one set. Only the constraints
handed to the top level differ between the grades.

Release 1.3 ships the patched layout (``build/eco/6_eco.odb``), which ``make eco-layout`` makes
from release 1.2's final database by rewiring spare cells on the metal and via layers alone.
``make eco-handoff`` builds every view from it into ``build/eco/handoff/``, and ``make handoff``
builds the same set from release 1.2's own layout into ``build/nma/handoff/``. ``make eco-views``
rebuilds the abstract and the two timing models of the patched layout and copies them into
``views/``, where they are committed. The sign-off command compares the committed copies with the
ones just built in every run ([[rebuilt]] in ``signoff/common.toml``).

Against release 1.2's views, the patched layout's abstract has the same pins, pin shapes and outline,
and only its obstructions on M2 to M5 follow the new wires. The timing models move by at most
0.02 ps, the GDS, netlist and parasitics hold the patch, and the pin order is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - File
     - Contents
     - Made by
   * - ``nma.gds``
     - layout, with the kit's cells as instances and the SRAM macros (the kit's fakeregfile cells) as
       empty cells
     - copy of the final GDS, merged from the routed DEF
   * - ``nma.lef``
     - abstract of the frozen die, signal pins on M4 (west and east) and M5 (south), obstructions
       up to M9, and VDD and VSS as pins on the block's M8 and M9 straps (committed)
     - ``flow/handoff.tcl``
   * - ``nma_ss.lib``, ``nma_ff.lib``
     - timing models of the ``func`` mode at SS and at FF (committed)
     - ``flow/handoff_view.tcl``, one session for each corner
   * - ``nma.v``
     - final netlist, scan stitched
     - copy of the final netlist
   * - ``nma_ss.spef``, ``nma_ff.spef``
     - parasitics of the final layout
     - ``flow/handoff_view.tcl``, with the kit's one set of extraction rules
   * - ``nma_func_ss.sdc``, ``nma_func_ff.sdc``
     - constraints of the ``func`` mode of grade ``nma``, with the clock arrivals of one corner
       written in
     - ``flow/handoff_sdc.tcl`` from ``constraints/func.sdc``
   * - ``nma_shift_ss.sdc``, ``nma_shift_ff.sdc``
     - the same for the ``shift`` mode
     - ``flow/handoff_sdc.tcl`` from ``constraints/shift.sdc``
   * - ``nma_fast_func_ss.sdc``, ``nma_fast_func_ff.sdc``
     - constraints of the ``func`` mode of grade ``nma_fast``
     - ``flow/handoff_sdc.tcl`` from ``constraints/func_fast.sdc``
   * - ``nma_fast_shift_ss.sdc``, ``nma_fast_shift_ff.sdc``
     - the same for the ``shift`` mode
     - ``flow/handoff_sdc.tcl`` from ``constraints/shift_fast.sdc``
   * - ``pin_order.txt``
     - edge, place and layer of every pin, checked against the order fixed at RTL freeze
     - ``flow/pin_order.tcl``

Each timing model is written in a session that has only its own corner loaded, because with both
corners loaded the fast model takes the slow clock-to-output delays. The session reads the
functional constraints without their ``set_driving_cell`` lines, so that no driver on the clock port
is counted into the arcs. The generated files carry no date, path or tool version. Their first line
names the make target that writes them, and the writer's own first line, which holds its version,
is dropped. Two builds from one database, with one and with three threads, gave identical files.

The sign-off constraints count the port delays from the mean clock arrival at the registers, through
a procedure of the sign-off command that the top level does not have. The hand-off constraints have
the arrivals of the final layout written in as numbers, for one corner each, so they stand alone. An
input's latest arrival and an output's hold count from the late arrival, and the others from the
early one, as the derates give them. Each file names the commit and the database that it was
resolved from. The constraints of ``nma_fast`` set the core period to 833 ps and then read those of
``nma``. Their hand-off files hold that setting followed by the whole of the shared file, so they
too stand alone. The arrivals are resolved for each grade from its own constraints.

The timing models are written once, from the functional constraints of ``nma``, and serve both
grades. Written from those of ``nma_fast``, they differ only in the points of some tables, not in
the timing that they give. The top level reads them with the constraints of the grade that it
builds.

Pins and clocks
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 58

   * - Edge
     - Pins
     - Pitch, layer
     - Order
   * - west
     - 611
     - 0.192 um, M4
     - north to south: ``req_``, then ``rsp_``, highest bit first
   * - east
     - 656
     - 0.192 um, M4
     - north to south: ``rdd_``, ``mrq_``, ``wrd_``
   * - south
     - 71
     - 0.24 um, M5
     - from the south-west corner: ``clk`` at x = 2.988 um, ``rst_n``, ``ring_clk``,
       ``ring_rst_n``, then ``ring_``, then ``scan_``

The spine must reach ``clk`` at the south-west corner. The block's tree balances its registers to a
mean insertion delay, and the neighbouring blocks balance to the same spine, so the spine must bring
the registers of every block to the same mean time. The figures below are the delays from the
``clk`` pin to the registers. *From the pin* takes a sharp edge at the pin, as the timing
models do. *Behind the driver* adds the BUFx4 that the constraints put on every input, as sign-off
measures it. Late and early are the mean derated arrivals. The period does not enter these delays,
so they hold for both grades, and the hand-off constraints of ``nma`` and ``nma_fast`` carry the
same arrivals.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Figure
     - SS
     - FF
     - Run
   * - ``clk`` mean insertion from the pin
     - 245.9 ps
     - 154.2 ps
     - hand-off
   * - ``clk`` late and early from the pin
     - 265.6, 226.1 ps
     - 165.8, 142.6 ps
     - hand-off
   * - ``clk`` mean arrival behind the driver
     - 271.8 ps
     - 163.9 ps
     - signoff-8, ``nma``
   * - the same in the hand-off constraints
     - 273.5 ps
     - 164.4 ps
     - hand-off
   * - ``clk`` late and early in the hand-off constraints
     - 295.2, 251.9 ps
     - 176.6, 152.2 ps
     - hand-off
   * - ``clk`` skew over every register
     - 26.4 ps
     -
     - signoff-8, ``nma``
   * - spread of the port registers about the mean
     - 8.4 ps
     - 9.6 ps
     - signoff-8, ``nma``
   * - ``ring_clk`` mean insertion from the pin (87 registers and 2 spare flops)
     - 42.8 ps
     - 25.9 ps
     - hand-off
   * - ``ring_clk`` late and early from the pin
     - 46.6, 39.0 ps
     - 28.0, 23.9 ps
     - hand-off
   * - ``ring_clk`` mean arrival behind the driver
     - 54.7 ps
     - 31.2 ps
     - signoff-8, ``nma``
   * - the same in the hand-off constraints
     - 55.0 ps
     - 31.3 ps
     - hand-off
   * - ``ring_clk`` late and early in the hand-off constraints
     - 60.2, 49.9 ps
     - 33.9, 28.8 ps
     - hand-off

The largest clock pin slew was 26.3 ps at TT, at a spare flop (signoff-8, ``nma``). The models give the earliest
and latest register of each clock as ``min_clock_tree_path`` and ``max_clock_tree_path``, as a
function of the edge's slew at the pin. ``scripts/clock_report.tcl`` measured 309.8 ps of late
derated insertion and 35.5 ps of skew on the final layout (signoff-8), against the specification's
limits of 350 and 80 ps. A slow edge at the pin adds to every figure, as those tables show.

Port timing
-----------

Every port budget counts from the mean clock arrival at the registers. The outside budget is what
the neighbour may use from its own register, which stands at the same mean time, and is the same
for both grades. The inside budget is the period less the setup uncertainty (30 ps) less the
outside budget, so it shrinks at ``nma_fast`` to 423 ps on the west edge and 333 ps on the east
edge. ``make check-views`` checks the budgets of both grades. The used and hold figures are those
of ``make check-views`` in signoff-8, on the committed models, with a sharp clock edge, a 40 ps
transition at the inputs and 10 fF on the outputs. The period enters neither, so they are the same
for both grades. The inside time used is the worst of every port of the interface. Hold at FF is the
least margin over the 10 ps hold uncertainty, with no outside delay.

.. list-table::
   :header-rows: 1
   :widths: 15 8 9 10 9 9 9 16 15

   * - Ports
     - Edge
     - Clock
     - Outside at SS
     - Inside at SS, ``nma``
     - Inside at SS, ``nma_fast``
     - Used at SS
     - Worst port at SS
     - Hold at FF
   * - ``req_``, ``rsp_``
     - west
     - ``clk``
     - 380 ps
     - 531 ps
     - 423 ps
     - 405.4 ps
     - ``rsp_ready``
     - 21.0 ps (``rsp_ready``)
   * - ``rdd_``, ``mrq_``, ``wrd_``
     - east
     - ``clk``
     - 470 ps
     - 441 ps
     - 333 ps
     - 291.1 ps
     - ``mrq_addr[22]``
     - 22.7 ps (``rdd_data[264]``)
   * - ``ring_in_``, ``ring_out_``
     - south
     - ``ring_clk``
     - 2,250 ps
     - 2,720 ps
     - 2,720 ps
     - 189.0 ps
     - ``ring_out_data[10]``
     - 28.4 ps (``ring_in_data[0]``)
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - south
     - chain's clock
     - 40% of the period
     -
     -
     -
     -
     -

The sign-off of ``nma`` gave 199.0 ps of output setup slack at SS (``mrq_addr[22]``) and 46.1 ps of
output hold slack at FF (``rsp_data[138]``) in signoff-8, and that of ``nma_fast`` 91.0 ps of output
setup slack at SS on the same port. The clock figures of both grades' sign-offs are equal, since the
layout and the arrivals are one. Every input goes into a flop at its edge
and every output comes from a flop, except ``rsp_ready``, which drives the load enable of the
response register.

The models' setup and hold checks include the block's 5% derates, and 10% on the SRAM macros.
Their clock-to-output arcs and clock tree paths do not, and the model writer has no setting
that puts them in: models written with and without the derates in the session differ only in
their checks. The top level must therefore derate the delays of every ``nma`` instance by 1.05
late and 0.95 early, and must not derate its checks, which would count the derate twice:

.. code-block:: tcl

   set_timing_derate -late -cell_delay 1.05 [get_cells $nma_instances]
   set_timing_derate -early -cell_delay 0.95 [get_cells $nma_instances]

Note that ``-cell_check`` is left out. ``make check-views`` holds each model to the layout it was
written from. At each corner it times the block with its own parasitics and derates, an ideal edge
at the clock pin, no transition at the inputs and 10 fF on the outputs
(``port_timing_ss.txt`` and ``_ff.txt`` in the hand-off folder). Every clock-to-output arc,
multiplied by 1.05 for the latest and by 0.95 for the earliest arrival, and every setup and hold
check must come within 2 ps of those figures. In signoff-8 they came within 0.6 ps. The arcs are
read at the 10 fF plus the output pin's own capacitance, which is the wire from the last cell, as
the top level adds it. The budgets above use the same derated arcs. Read with the hand-off
constraints, output paths show 20.9 ps less slack at SS and 14.9 ps less at FF than with the
sign-off constraints, in setup and in hold, in both modes and at both grades, and input paths the
same within 0.4 ps (``make handoff-compare`` on the layout of spare-1). On the layout of signoff-3
the output difference was 34 ps at SS. Sign-off counts the output delays from a reference register that shares the
block's clock trunk with the launching register, and takes credit for that common path. A
neighbour's register shares only the spine, so the hand-off figures are the nearer to what the top
level will see.

Resets
------

Each reset pin is asynchronous, active low, and enters a two-flop synchronizer on its own clock. The
edges at which each domain is in reset are given in Clementine-NMA interface, section Resets. At
power-up both resets are held low with both clocks running for at least four cycles of
``ring_clk``, and either may then be released first. Either may later be asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Ports
     - Core reset alone
     - Ring reset alone
   * - ``req_ready``
     - Low. It rises at the first edge after the core leaves reset, and a request can transfer in
       that cycle.
     - Unchanged.
   * - ``rsp_valid``
     - Low. A request accepted before the core enters reset gets no response unless its response
       has already transferred.
     - Unchanged.
   * - ``mrq_valid``, ``mrq_up``
     - Low. ``mrq_up`` rises two edges after ``req_ready``.
     - Unchanged.
   * - ``mrq_credit``, ``wrd_credit``
     - Ignored. The block holds no credit afterwards, and the scheduler grants its credits again
       once ``mrq_up`` rises.
     - Unchanged.
   * - ``rdd_``
     - Ignored while ``mrq_up`` is low.
     - Unchanged.
   * - ``wrd_``
     - Valid for up to three cycles after the core enters reset, for the writes already in the last
       three stages.
     - Unchanged.
   * - ``ring_in_``
     - Beats pass on. An access to this node completes at once with the error bit set and changes
       nothing.
     - Ignored.
   * - ``ring_out_``
     - Beats pass on.
     - ``ring_out_valid`` is low. An access under way is lost, and the ring master sends it again.

A core reset also returns the ring registers to their reset values. A ring reset leaves the core
running and the registers unchanged.

Power
-----

Power was measured by sign-off of ``nma`` on the testbench's sustained workload, in ``func`` at TT,
with ``clk`` at 0.942 ns and ``ring_clk`` at 5 ns (signoff-8). The sign-off of ``nma_fast`` gave
115.7 mW on the same workload with ``clk`` at 0.834 ns, of which 79.1 mW are the macros' estimates,
8.7 mW the clock tree, 16.4 mW the registers, 11.5 mW the logic and 1.35 mW leakage (signoff-8,
nma_fast). The spare cells and decap add leakage only, since nothing switches in them but the
spare flops' clock pins. The SRAM macros have only a typical, abstract model, so every figure that
includes them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Value
     - Run
   * - total on the workload, TT
     - 104.8 mW
     - signoff-8
   * - SRAM macros (estimate)
     - 72.4 mW
     - signoff-8
   * - clock network
     - 7.7 mW
     - signoff-8
   * - registers
     - 14.5 mW
     - signoff-8
   * - combinational cells
     - 10.2 mW
     - signoff-8

Both grades have the one layout, so they have the same leakage.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Corner
     - Leakage
     - Run
   * - SS, 0.63 V, 100 C
     - 2.47 mW
     - hand-off
   * - TT
     - 1.35 mW
     - signoff-8
   * - FF
     - 1.28 mW
     - hand-off

Of each figure, 1.16 mW is the SRAM macros' estimate, which their typical model gives at
every corner (hand-off). The leakage at SS and FF is ``report_power`` in the view sessions
(``power_ss.txt`` and ``power_ff.txt`` in the hand-off folder).

Power grid and bumps
--------------------

The block carries its own area of the chip's grid on M8 and M9, and has no other power pins. The
top level draws no grid of its own over the block, and feeds it from the bumps above it.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Layer
     - Width
     - Straps
   * - M9
     - 2.0 um
     - vertical, full height, VDD and VSS alternating every 3 um (each rail every 6 um), VDD centres
       from x = 3.96 to 159.96 um and VSS from 6.96 to 162.96 um, 27 of each
   * - M8
     - 2.0 um
     - horizontal, full width, VDD centres from y = 3.96 to 135.96 um (23) and VSS from 6.96 to
       132.96 um (22)

The bump sites form a 25 um checkerboard centred on the die, 7 columns by 5 rows from
(8.808, 20.2) um. A site belongs to VDD where its row and column add up to an even number (18 sites)
and to VSS otherwise (17 sites), so each rail has a bump every 50 um. Each site is a 16 um pad over
the M9 straps of its rail, and the analysis feeds every such strap under the pad
(``signoff/power.toml``, written by ``make power-sources``). The static drop from the bumps to the
cells was 1.36% (9.49 mV) on VDD and 1.26% (8.79 mV) on VSS at ``nma``, against the
specification's limit of 2% (signoff-8). At ``nma_fast``, whose workload runs at 833 ps, it was
1.49% (10.5 mV) on VDD and 1.38% (9.68 mV) on VSS (signoff-8, nma_fast).
That is the whole drop on the die below the bumps, since the block's straps are the chip's grid
there.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Length
     - Holds
   * - 0, 1, 3, 5, 7, 9, 11, 13
     - ``clk``
     - 1,055
     - core registers
   * - 2, 4, 6, 8, 10, 12, 14
     - ``clk``
     - 1,056
     - core registers
   * - 15
     - ``ring_clk``
     - 87
     - the ring node's registers

Both clocks shift at 100 MHz (10 ns) with ``scan_en`` high, and the longest chain takes 1,056 shift
cycles to load. Every scan flop has only an inverted output, so the value seen at ``scan_out`` after
*n* shifts is the value at ``scan_in`` inverted *n* times. The chain lengths and end flops of the
current layout are in ``build/nma/reports/scan_chains.txt``. ``make scan-shift`` flushes every
chain in simulation. The lengths above are those of signoff-8, in which that simulation passed on
every chain.

Register ring
-------------

The four copies form one ring on ``ring_clk``. ``ring_in_`` of the first copy comes from the ring
master, ``ring_out_`` of each copy feeds ``ring_in_`` of the next, and ``ring_out_`` of the last
returns to the master. A request's hop count is the number of copies that it passes before its
target, so the copy at place *k* on the ring, counted from 0 at the master's output, answers a hop
count of *k*. Each copy passes a beat on two edges after it arrives. The header fields and the
register map (CTRL, POLICY, CORRECTED and UNCORRECTABLE at 0x00 to 0x03) are specified in
Clementine-NMA interface, section Register ring.

From release 1.3 on, a read of CORRECTED or UNCORRECTABLE returns the count and clears it at the
same edge, and an event at that edge is kept as a count of 1. The controller's software therefore
reads a counter once and adds what it returns, with no write of zero after it. Release 1.2 and
earlier leave a counter unchanged on a read, and no register tells the releases apart, so software
that serves both takes the release from the chip's own identification. A write still loads the counter, and the
event at the write's edge is still lost.

A ring reset during a read of a counter loses the counts of that read. The copy's core side may
already have taken the read, and then it completes and clears the counter, while the ring node loses
the access and the ring master sends it again, which returns only the counts since the clear. Software
that needs every count reads the counters only after a ring reset has settled on every copy. A core
reset clears the counters in any case.

Spare cells and decap
---------------------

The base layers hold 98 clusters of spare cells and 5,318 decap cells, so that a later functional fix
can be made on metal and via layers alone. Their plan, sizes and rules are in the implementation
plan, section Spare cells and decap. Every spare instance is named ``spare_N_ROLE`` and stands in the
hand-off netlist and DEF with its inputs tied and its outputs open. The cluster sites are listed in
``build/nma/reports/spares_created.txt`` and drawn in the layout picture, and the decap cells are the
instances named ``decap_N``.

A metal-only change may alter the signal wires on M2 to M7 and the vias V1 to V6 between them. The
cells and every layer up to M1 stay, with the fillers, the decap and the tie cells, and so do the
power grid's straps and vias on M2 to M9. The sign-off's ``[frozen]`` check with ``base_layers``
kept judges such a change. A change that uses spares lists them in ``flow/spares_used.txt``, and
``make spares`` then checks only the rest. The spare flops come clocked and tied, outside the scan
chains. A flop that takes a register's place must be stitched into a chain by the same change, or
its chain loses one position.

Release 1.3 is such a change (plan, section Counters cleared on read; run eco-1). It uses seven gates
of cluster 96, beside the ring node's counters, and changes no cell. The frozen check of both grades
found no cell added, removed, resized or moved, and 23 nets rerouted. In the GDS the wiring differs
on M2 to M6 and V1 to V5. The V1 vias' bottom plates on M1 lie inside the cells' pins, so the M1
mask is unchanged, and V6, M7, V7, M8, V8 and M9 are not touched at all (``make eco-masks``). A
foundry order for release 1.3 therefore replaces the masks of V1 to V5 and M2 to M6 alone.

After the patch, 1,463 of the 1,470 spares are free. Cluster 96 keeps its two flops, both tie cells,
one inverter, the buffer, the OAI21 and the XOR2. Every cell still lies within 12.0 um of a free spare
gate and every register within 14.0 um of a free spare flop. A later fix near the ring node's
registers finds whole clusters whose NAND2 stands 10.3 um (cluster 64), 11.2 um (78), 11.8 um (93)
and 12.4 um (62) from the counters' centre. It is made on the patched layout as its base, whose final DEF then becomes the
``[frozen]`` start, and it adds its spares to ``flow/spares_used.txt``.

A one-gate fix adds up to 55 ps to a path with an SLVT spare in the execute pipeline and up to
120 ps with an RVT spare elsewhere (plan, section Metal-only fixes). At 941 ps every class of path
has at least that much on its worst path, so any one-gate fix can be metal-only in ``nma``. At
833 ps most classes do not, and a fix there is metal-only in ``nma_fast`` only where the path's own
slack exceeds the figure. Otherwise the change needs new base layers for the 1.2 GHz grade, or it
ships in ``nma`` alone.

.. list-table:: Worst setup slack by class of path at SS, final layout of run spare-1, the same on the patched layout of run eco-1
   :header-rows: 1
   :widths: 28 14 14 22 22

   * - Class
     - 941 ps
     - 833 ps
     - One-gate fix at 941 ps
     - One-gate fix at 833 ps
   * - loop
     - 154.7 ps
     - 46.7 ps
     - yes
     - not on the worst paths
   * - operand select
     - 145.8 ps
     - 37.8 ps
     - yes
     - not on the worst paths
   * - decoder and encoder
     - 137.6 ps
     - 29.6 ps
     - yes
     - not on the worst paths
   * - open-line table
     - 141.2 ps
     - 33.2 ps
     - yes
     - not on the worst paths
   * - SRAM writes
     - 142.2 ps
     - 34.2 ps
     - yes
     - not on the worst paths
   * - SRAM reads
     - 317.5 ps
     - 209.5 ps
     - yes
     - yes
   * - west inputs
     - 127.9 ps
     - 19.9 ps
     - yes
     - not on the worst paths
   * - west outputs
     - 256.6 ps
     - 148.6 ps
     - yes
     - yes
   * - east inputs
     - 198.1 ps
     - 90.1 ps
     - yes
     - not on the worst paths
   * - east outputs
     - 160.7 ps
     - 52.7 ps
     - yes
     - not on the worst paths
   * - other
     - 129.4 ps
     - 21.4 ps
     - yes
     - not on the worst paths

A fix on a port's path also uses up inside time of the port budget. ``make path-classes`` gives the table for the current layout, at 833 ps by default and
at 941 ps with ``NMA_SDC=constraints/func.sdc``.

Compact derivative
------------------

A cost-reduced controller can use the compact derivative in place of ``nma``: the same function and
ports in a die 17.7 um narrower, with base layers of its own (plan, section Compact derivative at
both grades). Like the released block it comes in two grades on one layout, ``nma_compact`` at
941 ps and ``nma_compact_fast`` at 833 ps, built with the 833 ps constraints. Its views are in
``views/nma_compact/``, whose LEF macro is also named ``nma``, so a top level takes the views of one
die or the other. Everything in the sections above holds for it, with the figures below in place of
those of ``nma`` and ``nma_fast``, and its hand-off constraints are written for each grade, mode and
corner from its own layout.

Release 1.5's base layers supersede release 1.4's derivative under the same level name. Release
1.4's derivative, laid out at 941 ps alone, is withdrawn. It stays buildable from tag v1.4, and a
chip floorplanned for it takes the new views in place: ``make compact-abstract-compare`` found the
new abstract's outline and all 1,340 pins, with their shapes and layers, equal to those at the tag.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - ``nma`` and ``nma_fast``
     - the derivative
   * - die
     - 167.616 x 140.400 um
     - 149.904 x 140.400 um
   * - west pins
     - at x = 0, 611 at 0.192 um on M4
     - the same places
   * - east pins
     - at x = 167.616 um, 656 at 0.192 um on M4
     - at x = 149.904 um, at the same heights
   * - south pins
     - 71 at 0.24 um on M5, ``clk`` at x = 2.988 um
     - the same places
   * - M9 straps
     - VDD from x = 3.96 to 159.96 um, VSS from 6.96 to 162.96 um, 27 each
     - VDD from x = 3.96 to 141.96 um, VSS from 6.96 to 144.96 um, 24 each
   * - M8 straps
     - VDD from y = 3.96 to 135.96 um (23), VSS from 6.96 to 132.96 um (22)
     - the same
   * - bump sites over the die
     - 7 x 5, 18 VDD and 17 VSS
     - 6 x 5, 15 VDD and 15 VSS
   * - VDD site nearest the origin
     - (8.808, 20.200) um
     - (12.452, 20.200) um
   * - pitch of four dies in line
     - 200 um
     - 150 um

Each die's static drop was analysed with the bumps at one phase of the chip's 25 um checkerboard,
so each instance must stand with a VDD bump at the site nearest its origin that the table gives:
the die's origin stands 8.808 um (``nma``) or 12.452 um (the derivative) west of a VDD bump column
and 20.200 um south of a VDD bump row. Instances in line then stand a multiple of 50 um apart, 150 um
for the derivative. At another phase the analysis does not hold. ``signoff/power_compact.toml``
holds the derivative's feed points, written by ``make compact-power-sources``.

Figures marked *signoff-10* come from that run, *hand-off* from ``make compact-handoff`` in it, and
*compact-2* from the project's scripts on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 44 20 20 16

   * - Figure
     - ``nma_compact``
     - ``nma_compact_fast``
     - Run
   * - static drop, VDD and VSS, limit 2%
     - 1.58% (11.0 mV), 1.29% (9.0 mV)
     - 1.74% (12.1 mV), 1.42% (9.9 mV)
     - signoff-10
   * - total power on the workload, TT
     - 104.3 mW
     - 115.1 mW
     - signoff-10
   * - SRAM macros (estimate)
     - 72.4 mW
     - 79.1 mW
     - signoff-10
   * - clock network, registers, combinational cells
     - 7.8, 14.5, 9.7 mW
     - 8.8, 16.3, 10.9 mW
     - signoff-10
   * - leakage at SS, TT and FF, 1.16 mW of each the macros' estimate
     - 2.43, 1.34, 1.28 mW
     - the same
     - hand-off, signoff-10, hand-off
   * - ``clk`` mean insertion from the pin, SS and FF
     - 246.8, 154.9 ps
     - the same
     - hand-off
   * - ``clk`` late and early from the pin, SS
     - 266.5, 227.2 ps
     - the same
     - hand-off
   * - ``clk`` mean arrival behind the driver, SS
     - 274.3 ps
     - the same
     - signoff-10
   * - ``clk`` skew over every register
     - 31.8 ps
     - the same
     - signoff-10
   * - late derated insertion and skew over every register and macro, own script
     - 313.4, 30.8 ps
     - the same
     - signoff-10
   * - ``ring_clk`` mean insertion from the pin, SS and FF
     - 41.8, 25.4 ps
     - the same
     - hand-off
   * - worst setup slack at SS in ``func`` and ``shift``
     - +132.7, +745.1 ps
     - +24.7, +637.1 ps
     - signoff-10
   * - hold at FF in both modes
     - +8.0 ps
     - +8.0 ps
     - signoff-10
   * - inside time in the timing model at SS: west (``rsp_ready``)
     - 401.7 of 531 ps
     - 401.7 of 423 ps
     - hand-off
   * - the same, east (``mrq_addr[7]``)
     - 263.3 of 441 ps
     - 263.3 of 333 ps
     - hand-off
   * - the same, ring (``ring_out_data[15]``)
     - 194.6 of 2,720 ps
     - the same
     - hand-off

The top level derates the derivative's models as it does those of ``nma`` (section Port timing):
1.05 late and 0.95 early on the delays of every instance, and no derate on the checks.

The derivative's base layers hold 88 clusters of spares, 1,320 cells, all free, and 7,110 decap
cells. Every cell lies within 12.7 um of a spare gate and every register within 16.3 um of a spare
flop. Its spare gates are SLVT in the execute pipeline, the decoder, the encoder, the open-line
table and the pending-write store, and RVT elsewhere. A metal-only fix follows the rules of section
Spare cells and decap, with the derivative's final DEF as the ``[frozen]`` start and its spares
listed in ``flow/levels/nma_compact_spares_used.txt``. A one-gate trial takes 44 to 97 ps of slack
with an SLVT spare within 11 um and 122 ps with an RVT spare 30 um away (run compact-2).

.. list-table:: Worst setup slack by class at SS, derivative's final layout (compact-2)
   :header-rows: 1
   :widths: 28 14 14 44

   * - Class
     - 941 ps
     - 833 ps
     - One-gate fix with the unit's spare
   * - other
     - 131.4 ps
     - 23.4 ps
     - at 941 ps only
   * - west inputs
     - 132.5 ps
     - 24.5 ps
     - at 941 ps only
   * - decoder and encoder
     - 138.7 ps
     - 30.7 ps
     - at 941 ps only
   * - SRAM writes
     - 140.3 ps
     - 32.3 ps
     - at 941 ps only
   * - open-line table
     - 142.2 ps
     - 34.2 ps
     - at 941 ps only
   * - operand select
     - 147.4 ps
     - 39.4 ps
     - at 941 ps only
   * - loop
     - 155.9 ps
     - 47.9 ps
     - at both, narrowly at 833 ps
   * - east outputs
     - 194.2 ps
     - 86.2 ps
     - at 941 ps only (RVT spares)
   * - east inputs
     - 209.6 ps
     - 101.6 ps
     - at both
   * - west outputs
     - 232.5 ps
     - 124.5 ps
     - at both, narrowly at 833 ps (RVT spares)
   * - scan
     - 203.1 ps
     - 138.3 ps
     - at both
   * - SRAM reads
     - 306.2 ps
     - 198.2 ps
     - at both

At 941 ps a one-gate fix is metal-only on any path. At 833 ps a fix on a path of a class marked
"at 941 ps only" is metal-only only where that path's own slack exceeds what the fix takes, which
``make compact-path-classes`` and a timing report of the path show. Otherwise the faster grade
needs new base layers.

What the views leave out
------------------------

* The paths between ``clk`` and ``ring_clk`` stay inside the block. They are bounded at the core
  period of the grade (941 or 833 ps) by ``set_max_delay``, with no hold check, and have no arc in
  the models.
* ``rst_n`` and ``ring_rst_n`` appear in the models with a setup check against their clocks. They
  are asynchronous, so the top level times them with the same bound and no hold check.
* The models are of the ``func`` mode. The ``shift`` mode is timed at the top level from the
  netlist, the parasitics and the hand-off ``shift`` constraints.
* The SRAM macros have typical timing only, derated by 10%, and no layout. Every path and
  every power figure that passes through them is an estimate, and they are empty cells in the GDS.
* The top level must derate the models' delays, as described under Port timing.
