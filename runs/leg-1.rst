leg-1
=====

The decoder leg (ff3c376) opens a line when its second fill sector transfers on ``rdd_``, so that
the first parked request reaches P3 in the cycle the sector leaves the decoder, and P3 takes the
sector from the decoder's output or from one of its two copies. It added 530 flops and a 256-bit
source to the operand select. Synthesis gave 58,999 cells with 15,919 registers and 10,617 um2,
against 56,885 cells, 15,389 registers and 10,356 um2 before.

Miss latency
------------

The workload run's lone miss is measured from the request's transfer to its response's transfer,
with the scheduler model returning the fill one cycle behind the fetch (``FIGURE
miss_latency_cycles``). Both figures come from the bench of e3b82b4, on the RTL before the leg
(2c303f7) and with it (ff3c376).

.. list-table::
   :header-rows: 1

   * - RTL
     - Miss latency (cycles)
     - Hit latency (cycles)
   * - 2c303f7, without the leg
     - 17
     - 6
   * - ff3c376, with the leg
     - 12
     - 6

The five cycles saved are those that the design without the leg spent after the second sector had
left the decoder, setting the filled and open states, reading the slot and passing P1 and P2. They
now overlap the decoder's own stages, as the plan's cycle table gives them.

Loop timing
-----------

The leg joins the select below the register file, so the single-cycle loop from the operand
registers through the lanes back into them keeps its one late input. ``make loop-paths`` reports the
worst path inside that loop and the worst path into the operand and sibling registers from any
start, at SS in ``func``, with the wires estimated from placement or extracted after routing.

.. list-table::
   :header-rows: 1

   * - Layout
     - Loop, placed (ps)
     - Any start, placed (ps)
     - Loop, routed (ps)
     - Any start, routed (ps)
   * - c977e33, without the leg
     - +15.0
     - +15.0
     - +45.7
     - +45.7
   * - ff3c376 with the flow of c227ab1
     - +18.0
     - -23.8
     - +66.0
     - +52.6
   * - 3af9503, with the split register file region
     - -61.2
     - -89.2
     - +58.0
     - +55.8

The placed figures are taken before any repair. With the leg, the worst placed path into the
operand registers ran from a register file tag through the hit compare and the select, which the
leg made one level deeper. In the layout of 3af9503 the register file's slices pack the select logic
with its flops, and the placed figures are worse because the placer no longer spreads that logic
before repair. The routed layout repaired both, and its worst path into the operand registers now
starts at the P4 argument register::

    Startpoint: u_exec.p4_argument[10]$_DFF_P_
    Endpoint: u_exec.u_opsel.operand_q[46]$_DFFE_PP_
                           55.8   slack (MET)

The worst routed loop path runs from ``operand_q[96]`` to ``operand_q[110]`` with 58.0 ps of slack.
The whole design's slack is in the sign-off records.
