spare-1
=======

Release 1.2 puts spare cells and decap into the base layers of the one layout that serves both
grades. The RTL, the outline, the pin order, the macros and the constraints are those of release 1.1,
and synthesis gives the same netlist: 59,744 cells with 15,919 registers, and the same file, whose
SHA-1 is ``58768265`` both at fb583e3 and on the spare commits. The spares come from three stages:
``flow/spares.tcl`` in the placement stage after global placement, ``flow/decap.tcl`` in the route
stage before detailed routing, and the fillers in the final stage as before.

The layout of release 1.1 was rebuilt from a checkout of fb583e3 to compare the two with the same
scripts. It came out as signed off (loop +147.2 and +39.2 ps, 1,620 hold buffers). The flow figures
below come from the final stage of each build and from ``make path-classes``, ``make hold-buffers``
and ``make spares``. The sign-off figures come from signoff-6 for release 1.1 and from signoff-7 for
release 1.2.

Spares and decap
----------------

The placement stage printed::

    spares: 74 clusters on the grids, 8 grid sites with no legal place near them
    spares: 24 clusters added to bring every cell within 12.0 um of one, 25 bins with no legal place near enough
    spares: 0 clusters added for the ring node's registers
    spares: 98 clusters, 200.0 um2

The bins without a legal place are cells that global placement had left in the pin channels and
under the macros' halos, which legalization moves out. The route stage printed::

    decap: 5318 cells, 986.8 um2, 4428 by the clock, 890 by the lanes

``make spares`` on the routed, the ECO and the final database gave the same inventory (1,470 spares
as created, 5,318 decap cells, 4,428 by the clock and 890 in the lanes' tiles), so no stage removed or
moved a spare or a decap cell. On the final database::

    spares: worst register u_ring.u_ring_sync.first_stage\[0\]$_DFF_P_ at (9.4, 15.8) um, 14.0 um from spare_62_flop_1 (at most 20)
    spares: worst cell rebuffer4641 at (14.3, 71.4) um, 12.0 um from spare_97_buf (at most 15)
    spares: 1470 of 1470 created spares free, 0 used, 200.0 um2 free, 1.81% of the 11026.4 um2 of other cells
    spares: decap 5318 of 5318 inserted cells found, 986.8 um2
    spares: PASS

.. list-table:: Spares by kind
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Cell
     - RVT
     - SLVT
     - Area (um2)
     - Clusters
   * - SDFHx1
     - 196
     - 0
     - 71.4
     - 98, two each
   * - TIELOx1
     - 140
     - 56
     - 8.6
     - 98, two each
   * - INVx2
     - 140
     - 56
     - 11.4
     - 98, two each
   * - BUFx4, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x1, AO22x1
     - 70 each
     - 28 each
     - 108.6
     - 98, one each

``make spares-faults`` ran the check on four bad inputs and one good one::

    spares-faults: open_input fails as it must: spares: spare_0_nand2/A is open
    spares-faults: used_gate fails as it must: spares: spare_0_nand2/B is driven by u_mrq.mrq_id\[0\]$_DFFE_PP_, not a tie cell
    spares-faults: far_register fails as it must: spares: register u_exec.lane\[0\].u_lane.two_direct\[7\]$_DFF_P_ is further than 20.0 um from every free spare of its kind
    spares-faults: missing_decap fails as it must: spares: decap decap_0 is missing
    spares-faults: used_gate_listed passes as it must

The register 30 um from any spare flop was made by listing every spare flop within 30 um of the
register nearest the core's centre as used. The missing decap was removed from the ECO stage's
database.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 1.2
   * - logic cells placed (without taps, macros, spares, decap and fillers)
     - 73,681
     - 74,293
   * - spare cells, area
     - none
     - 1,470 in 98 clusters, 200.0 um2
   * - decap cells, area
     - none
     - 5,318, 986.8 um2
   * - filler cells
     - 272,364
     - 230,926
   * - utilization after placement, by the floorplan check (cells, taps and macros)
     - 57.3%
     - 58.2% (the spares included)
   * - final utilization: cells, taps and macros
     - 60.0%
     - 60.3%
   * - with the spares
     - 60.0%
     - 61.2%
   * - with the spares and the decap
     - 60.0%
     - 65.6%
   * - with the fillers as well
     - 94.3%
     - 94.3%
   * - setup after the tree, placement estimates, 833 ps
     - +17.1 ps
     - +17.5 ps
   * - setup at the flow's final stage, 833 ps
     - +15.0 ps
     - +19.8 ps
   * - hold at the flow's final stage, FF
     - +10.1 ps
     - +9.3 ps
   * - hold buffers (``make hold-buffers``), area
     - 1,620, 118.3 um2
     - 1,672, 121.4 um2
   * - global-route overflow after repair
     - 0
     - 0
   * - router violations after detailed routing
     - 0
     - 0
   * - clock insertion and skew at SS (``scripts/clock_report.tcl``, final)
     - 305.9 ps, 40.2 ps
     - 309.8 ps, 35.5 ps
   * - SLVT share
     - 15.9%
     - 17.2% (392 of the SLVT cells are spares)
   * - register file flop to operand register
     - 37.7 um
     - 37.7 um
   * - setup at SS in ``func`` and ``shift``, 941 ps (sign-off)
     - +130.5 ps, +660.7 ps, TNS 0
     - +129.7 ps, +670.2 ps, TNS 0
   * - setup at SS in ``func`` and ``shift``, 833 ps (sign-off)
     - +22.5 ps, +552.7 ps, TNS 0
     - +21.7 ps, +562.2 ps, TNS 0
   * - worst setup path at SS (sign-off, both grades)
     - a lane's FP adder (``one_aligned[2]`` to ``two_zeros[3]``)
     - ``rsp_ready`` into ``u_rsp.queue_count[2]``
   * - hold at FF, both modes (sign-off)
     - +7.0 ps
     - +8.1 ps
   * - power on the workload at TT, 941 ps and 833 ps
     - 104.1 mW, 114.8 mW
     - 104.8 mW, 115.7 mW
   * - static drop VDD and VSS, 941 ps
     - 1.35%, 1.26%
     - 1.36%, 1.26%
   * - static drop VDD and VSS, 833 ps
     - 1.49%, 1.38%
     - 1.49%, 1.38%
   * - clock latency and skew by sign-off
     - 267.2 ps, 32.7 ps
     - 271.8 ps, 26.4 ps

Slack by class of path
----------------------

Worst setup slack at SS on the flow's extraction of the final layout (``make path-classes``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - 1.1 at 941 ps
     - 1.2 at 941 ps
     - 1.1 at 833 ps
     - 1.2 at 833 ps
   * - loop
     - +147.2
     - +154.7
     - +39.2
     - +46.7
   * - operand select
     - +151.8
     - +145.8
     - +43.8
     - +37.8
   * - decoder and encoder
     - +149.5
     - +137.6
     - +41.5
     - +29.6
   * - open-line table
     - +143.8
     - +141.2
     - +35.8
     - +33.2
   * - SRAM writes
     - +146.6
     - +142.2
     - +38.6
     - +34.2
   * - SRAM reads
     - +239.9
     - +317.5
     - +131.9
     - +209.5
   * - west inputs
     - +124.2
     - +127.9
     - +16.2
     - +19.9
   * - west outputs
     - +260.3
     - +256.6
     - +152.3
     - +148.6
   * - east inputs
     - +180.6
     - +198.1
     - +72.6
     - +90.1
   * - east outputs
     - +160.7
     - +160.7
     - +52.7
     - +52.7
   * - scan
     - +200.7
     - +160.6
     - +135.9
     - +95.8
   * - other
     - +123.0
     - +129.4
     - +15.0
     - +21.4

Against the delay of a one-gate fix (``make spare-trial``: 27.3 to 51.9 ps with the nearest SLVT
NAND2, 49.4 to 117.4 ps with an RVT one), every class has room for a one-gate fix at 941 ps, and at
833 ps only the SRAM reads, the west outputs and scan do on their worst paths. The plan and the
integration notes give the rule that follows.

Hand-off constraints against the sign-off's
-------------------------------------------

``make handoff-compare`` timed the final layout with the sign-off constraints and with the hand-off
constraints of each grade, mode and corner, one corner to a session (16 sessions, 45 s). The largest
differences, hand-off less sign-off, came out the same in both grades and both modes. The ports
named are those of ``nma`` in ``func``:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - SS
     - -0.11 ps (``rdd_data[107]``)
     - -0.09 ps (``rdd_data[0]``)
     - -20.88 ps (``rsp_data[110]``)
     - -20.89 ps (``req_ready``)
   * - FF
     - +0.39 ps (``rdd_data[16]``)
     - +0.34 ps (``rdd_data[119]``)
     - -14.94 ps (``scan_out[2]``)
     - -14.89 ps (``scan_out[2]``)

The sign-off constraints count the output delays from a reference register near the mean clock
arrival and take credit for the clock path that it shares with the launching register (20.78 ps
of reconvergence pessimism on ``rsp_data[110]`` at SS), while the hand-off constraints write the
mean arrival in as a number. Inputs get no such credit. The comparison fails on a missing or cut
slack file and on a port timed on one side only, which was seen once on a cut copy.

Mutant check alone
------------------

``signoff run signoff/nma.toml --only mutants -j 1 --out build/signoff_mutants`` ran alone from
10:44 to 11:20 UTC (36 minutes). The largest process reached 44.1 GB. Both whole-design proofs, the
equivalence of the survivors and the search for differences that no output uses, were still running
at their 15-minute limits::

    note: survivors were not tried for equivalence: yosys had not finished after 15 minutes
    note: survivors were not tried for differences that no output uses: yosys had not finished after 15 minutes
    note: survivor 0 (all): rtl/nma_lane.v:63: u_exec.lane[3].u_lane.equal stuck at 0 in 'pair ? pair_equal : equal'
    note: survivor 103 (control): rtl/nma_olt.v:290: u_olt.p2_valid stuck at 1 in 'for (i = 0; i < 64; i = i + 1) begin'

So neither survivor is decided. In the sign-off's mutated netlist, survivor 103 turns out to be one
age bit: ``older[15][50]`` is cleared on every edge where P2 holds entry 15 without a valid request.
The victim order bench (``bench/nma_age_tb.sv``) first caught only a wider form, with P2 valid stuck
for the whole matrix. Its round of a miss behind a stalled hit to the least recently used line
(674ff5c) catches the one bit as well: the miss's fetch leaves one edge early. That was seen on the
sign-off's mutant build, run by hand with ``+signoff_mutant=103``, and not yet in a whole mutant
check.

Not done
--------

* The one-gate fix was tried on placement estimates with the gate used as an inverter, not routed
  and extracted, and on the worst path of seven classes only.
* No change has yet used a spare, so the ``[frozen]`` check with ``base_layers`` has not been run.
* Neither mutant survivor is proved, for lack of memory and time.
