fast-2
======

The closure of the 1.2 GHz grade on the RTL whose open-line table takes each arrival from the
decoder's east register (65150a0), and the hold margin for the top level. Every run is a full
``make gds`` at 833 ps in a build folder of its own, with the flow's settings of fast-1 except where
a row says otherwise. The flow's figures are its own multi-corner estimate. The sign-off figures
come from ``signoff run ... --only parasitics,corners,slack`` on the same database.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 12 12 24

   * - Run
     - RTL and flow
     - After the tree (ps)
     - Routed, flow (ps)
     - Sign-off SS / FF hold (ps)
     - Outcome
   * - fast-1
     - release 1.0's RTL
     - -21.3
     - +21.5
     - +18.0 / +3.5
     - closes, with the ``rdd_`` pins reaching the entry states through logic
   * - fast2
     - walk from the east register when no open line waits, arrival test by three 64-way selects
     - +22.0
     - not routed
     - 
     - 2 tracks of global-route overflow in 2 gcells at (52, 40) um, over the entry state flops,
       so the route stage stopped before detailed routing
   * - fast3
     - the arrival counted as OPEN for the walk, one head-slot select
     - -46.2
     - -30.2
     - 
     - no overflow, but the decode of ``in_id`` now fed the 64-way priority choice, and
       ``u_dec.in_id[4]`` to ``u_park.u_write_sram2`` address missed by 30.2 ps
   * - fast4
     - walk from the east register when no open line waits, arrival test by an OR of the entries'
       arrival terms; hold repair to 7 ps, missed ends only
     - +17.1
     - +15.0
     - +22.5 / +5.2
     - no overflow; hold at a register file pin 1.9 ps worse at sign-off than in the flow
   * - nma 8 ps
     - as fast4, hold repair aimed at 8 ps
     - +17.1
     - +15.0
     - +22.5 / +5.7
     - an input port 2.4 ps worse at sign-off than in the flow
   * - nma
     - as fast4, hold repair aimed at 10 ps
     - +17.1
     - +15.0
     - +22.5 / +7.2
     - the layout that is signed off, at 941 ps +130.5 ps setup

fast3 showed why the walk must not wait for the decode of the east register's id: the register
sits at the east edge, the open-line table near the west of the die, and the path from one to the
metadata and pending-write SRAM addresses then held the 6-bit compare, the 64-way priority choice
and the head-slot select in one cycle. fast2 and fast4 keep the priority choice on the entry state
flops and let the register's id only select a head slot. fast2's three selects of the arrival marks,
the valid and pending bits by ``in_id`` crowded the entry state flops, and fast4's OR of the 64
arrival terms, which the OPEN flops' inputs already compute, routed clean. fast4 and the final build
in ``build/nma`` gave the same figures at every stage, with 6 and 8 threads.

Slack by class, fast4 routed (``make path-classes``):

.. code-block:: none

    class                  wns ps     tns ps failing endpoints  inside
    east inputs              72.6        0.0       0       298   202.6  rdd_id[4] -> u_dec.in_id[4]
    east outputs             52.7        0.0       0       358   286.2  u_enc.wrd_addr[0] -> wrd_addr[0]
    west inputs              16.2        0.0       0       630   335.9  rsp_ready -> u_rsp.queue_count[2]
    west outputs            152.4        0.0       0       272   276.6  u_intake.req_ready -> req_ready
    loop                     39.2        0.0       0       256       -  operand_q[99] -> operand_q[86]
    operand select           43.8        0.0       0       256       -  p4_argument[74] -> sibling_q[117]
    sram writes              38.7        0.0       0       697       -  u_olt.open[60] -> u_park.u_meta_sram address
    decoder and encoder      41.5        0.0       0       878       -
    open-line table          35.8        0.0       0      6095       -
    all                      15.0        0.0       0     33303       -  lane[2] FP adder

Hold margin
-----------

Release 1.0 left +3.0 ps of hold at FF, and fast-1 +3.5 ps. A top level's flat timing can read
hold inside a block 4 to 6 ps worse than the block alone, so the routed ECO stage now counts the ends
within 6 ps of hold, with the scan enable free so that shift paths count too, and repairs only
those. The first form used ``repair_timing -hold -hold_margin 7``, which also padded ends that met
the margin: 1,403 buffers for 35 ends (fast3). With ``-hold_missed_only`` fast4 changed 53 cells.
Sign-off then read a register file write pin at +5.2 ps that the flow had at +7.1, and with the
repair aimed at 8 ps an input port at +5.7 ps (``req_data[22]`` to ``u_intake.edge_request[54]``)
that the flow had at +8.1. The repair now aims at 10 ps, so the ends that sign-off reads within 6 ps
are all covered. The flow then counted 20 ends within 6 ps and 236 within 10 ps, and repaired the
236 with 217 buffers and 26 resized cells. Sign-off read +7.2 ps at FF in both modes, the same
figure for both grades, since hold does not depend on the period.

The whole sign-off of that layout (8923337) then failed ``electrical``: the repair had resized the
buffer of ``req_addr[14]`` into a delay cell, which drove 88 um of wire to a new hold buffer at
0.342 ns against the 0.32 ns limit. The flow's own final report showed the same two pins, but no
stage read it. The port buffers are now kept out of the hold repair, which pads that path near its
flop instead (241 buffers and 2 resized cells in all), and the final stage fails on any pin over a
slew, load or fanout limit (0ca8254).

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold buffers
     - Area (um2)
     - Workload power at 941 ps (mW)
     - Hold at FF, sign-off (ps)
   * - release 1.0 (signoff-5)
     - 1,398
     - 106.0
     - 0.25
     - +3.0
   * - this layout before the margin (``4_route.odb``)
     - 1,379
     - 104.0
     - 0.255
     - 
   * - this layout, final (0ca8254)
     - 1,620
     - 118.3
     - 0.276
     - +7.0 (signoff-6)

The power is the sum of the buffers' figures in signoff-6's power check (``power/instances.tsv``,
TT, ``func``, the workload at 941 ps). For the layout before the margin it sums the 1,379 buffers
that ``4_route.odb`` already held, as they stand in the final layout.

By class (``make hold-buffers``, final): 647 at input ports, 251 before register file pins, 571 on
scan paths across clock gate branches and 71 within one, 49 on functional paths across branches, 17
in the ring and 14 more. The workload power of the buffers is given in the sign-off record.
