fast-1
======

The trial of the 1.2 GHz grade places and routes release 1.0's RTL (f8b7998, unchanged since
fdd5a16) at 833 ps, before any RTL change, in a build folder of its own::

    make gds NMA_BUILD=build/fast1 NMA_SDC=constraints/func_fast.sdc SYNTH_SDC=constraints/func_fast.sdc \
        THREADS=8 NMA_THREADS=8

Synthesis, the floorplan, the flow's settings and the repair margins are those of release 1.0, and
only the period differs. Synthesis gave 59,073 cells with 15,919 registers and 10,627 um2 (58,999 and
10,617 um2 at 941 ps). The run took about five minutes to GDS.

Slack by class
--------------

``make path-classes`` (``scripts/path_classes.tcl``) times the design at SS in ``func`` and sorts the
worst path to every endpoint into classes by its start and end. Placed is the database after global
placement and its electrical repair, before the first setup repair, on estimated wires. Routed is
the final database with its extracted parasitics. The last two columns time release 1.0's routed
layout, built at 941 ps, at 833 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Class
     - Placed WNS (ps)
     - Placed failing ends
     - Routed WNS (ps)
     - Routed failing ends
     - Release 1.0 at 833 WNS (ps)
     - Release 1.0 failing ends
   * - east inputs
     - -76.6
     - 187
     - +28.6
     - 0
     - -65.1
     - 188
   * - east outputs
     - +32.8
     - 0
     - +51.7
     - 0
     - -9.6
     - 2
   * - west inputs
     - +56.1
     - 0
     - +35.9
     - 0
     - -16.4
     - 1
   * - west outputs
     - +151.6
     - 0
     - +138.2
     - 0
     - +70.0
     - 0
   * - single-cycle loop
     - -265.7
     - 256
     - +59.7
     - 0
     - -50.0
     - 176
   * - other starts into the operand registers
     - -267.5
     - 256
     - +38.6
     - 0
     - -52.2
     - 218
   * - SRAM reads
     - +184.7
     - 0
     - +193.4
     - 0
     - +163.3
     - 0
   * - SRAM writes and addresses
     - -52.3
     - 54
     - +42.8
     - 0
     - -46.1
     - 71
   * - decoder and encoder
     - -162.8
     - 16
     - +34.8
     - 0
     - -59.2
     - 28
   * - open-line table
     - -69.2
     - 156
     - +28.9
     - 0
     - -58.0
     - 1,114
   * - crossings
     - +624.8
     - 0
     - +623.0
     - 0
     - +629.9
     - 0
   * - other
     - -215.9
     - 431
     - +21.5
     - 0
     - -67.0
     - 552
   * - all
     - -267.5
     - 1,093
     - +21.5
     - 0
     - -67.0
     - 2,138

The TNS follows the failing ends: placed -45,920 ps in all, routed 0, release 1.0 at 833 ps
-57,805 ps. After the clock tree and its setup repair the flow read -21.3 ps (TNS -703 ps), within
3% of the period before routing, and after the global route's repair +12.0 ps. Global routing had no
overflow, first and after repair.

Inside time on the interfaces, routed (the worst path, from the pin to its flop or from the flop to
the pin, less the mean clock arrival of 275.3 ps):

.. list-table::
   :header-rows: 1

   * - Interface
     - Worst path
     - Inside used (ps)
     - Budget at 833 ps (ps)
   * - east inputs
     - ``rdd_valid`` to ``u_olt.open[25]``
     - 230.7
     - 333
   * - east outputs
     - ``u_mrq.mrq_addr[27]`` to ``mrq_addr[27]``
     - 270.6
     - 333
   * - west inputs
     - ``rsp_ready`` to ``u_rsp.queue_count[2]``
     - 335.0
     - 423
   * - west outputs
     - ``u_intake.req_ready`` to ``req_ready``
     - 274.1
     - 423

Sign-off timing
---------------

The timing checks of the sign-off command ran on this layout at 833 ps::

    signoff run signoff/nma_fast.toml --only parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions \
        -D build=build/fast1 --out build/fast1/signoff_timing -j 8

All eight passed (SIGNOFF PARTIAL, since the others were left out)::

    figures: period_ns=0.833 setup_slack_ns=0.018013 hold_slack_ns=0.003472 timed_endpoints=66606

The worst setup path at SS is ``rdd_valid`` to ``u_olt.open[19]`` (+18.0 ps), and the next four are
the same path into other entries. Hold at FF is +3.5 ps in both modes.

What it decided
---------------

Release 1.0's RTL closes at 833 ps once the layout is built for that period. The loop, the ready
path and the decoder need no change of structure: the lanes and the operand select took +59.7 and
+38.6 ps routed, and ``rsp_ready`` used 335 of its 423 ps. The only class that a report names is the
east inputs. Their worst path is the line-open path from the ``rdd_`` pins through the decode of
``rdd_id`` into the 64 entry states. It is the worst setup path at sign-off, and it is the one path
that breaks the rule that every input pin reaches a flop at the edge. The plan's change for the
grade is therefore to open the line from the decoder's east register. Hold at FF, +3.5 ps, is short
of the 6 ps that a top level's flat timing needs, so the routed ECO stage takes a hold margin.

Not run here: the function, layout and deck checks of the sign-off command, power and drop.
