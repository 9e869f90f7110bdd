Design review
=============

The plan was reviewed nine times, each time from the requirements and the plan alone, by working
concrete cases through it. The first review covered ordinary operation, limits and mode changes, and
the budgets (DR-01 to DR-16). The second covered the pipeline's release, stall and reset rules
(DR-17 to DR-20). The third covered the decoder leg of the bypass, which was added after RTL freeze,
with fills and replays in the same cycle, split and poisoned fills, write port conflicts and core
resets during a fill (DR-21 to DR-28). The fourth and fifth covered the 1.2 GHz grade, whose
plan moves the line-open state behind the decoder's east register. The fourth reviewed a first form
of the change, in which the walk started from the OPEN state a cycle later, and the fifth the form
that was built, in which the walk starts from the east register (DR-29 to DR-40). The sixth covered
the spare cells and decap of release 1.2 (DR-41 to DR-46), and the seventh the counters cleared on
read of release 1.3, made on release 1.2's base layers (DR-47 to DR-50). The eighth covered the
compact derivative, its outline on the bump lattice, its density and the flow that serves both
outlines (DR-51 to DR-55). The ninth covered the derivative's rebuild with the 833 ps constraints for
both grades (DR-56 to DR-60). Each row gives the failing case, its severity, the fix now in
the plan or the reason for none, and the test or run that covers it. Bench runs are named by their
plusargs in ``design.json`` (``eco/design.json`` for release 1.3), and the protocol models are described in the protocol document.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Atomics to a different sector every cycle each wrote two windows into the register file while
       one drained, so issue stalled within eight cycles at half the required rate.
     - serious
     - Only changed windows enter the register file. P7 writes the new sector to the data SRAM when
       no fill holds the port, and read port 2 drains only windows that lost the port.
     - ``+test=workload`` (atomics_per_cycle, encode_sectors_per_cycle), ``+test=bypass`` (fills
       and writes together)
   * - DR-02
     - An atomic to window 1 one cycle after an atomic to window 0 of the same sector read the old
       window 0 as its sibling and wrote it back over the first result.
     - serious
     - The bypass works on whole sectors. The operand and sibling windows are each matched against
       the pipeline, the register file and the held row.
     - ``+test=bypass``
   * - DR-03
     - A match made at P2, or kept while a request waited at P3, missed a register file write of a
       later cycle.
     - serious
     - The match is made again in every cycle at P3 and sees that cycle's register file writes.
     - ``+test=bypass``, pipeline protocol model
   * - DR-04
     - A line was evicted while its changed window still waited in the register file, and the drain
       then wrote it over the new line's row.
     - serious
     - An entry with a window in the register file, a request in P1 to P8 or a parked request is
       never a victim.
     - ``+test=evict`` (with the victim order checked through ``mrq_id`` and a refetch of the evicted
       line), pipeline protocol model
   * - DR-05
     - Two requests parking on one filling line in consecutive cycles needed two metadata writes in
       one cycle.
     - serious
     - The next-slot links are flops, so parking writes one metadata row.
     - ``+test=ordering``
   * - DR-06
     - With write credits withheld, sectors piled up after P6 with nowhere to wait and were lost after
       their responses had gone.
     - serious
     - A write or atomic takes its write credit when it leaves P3 and waits there without one, so no
       stage after P3 stalls.
     - ``+test=stalls`` (including a read with no write credit left), pipeline protocol model
   * - DR-07
     - A registered ``rsp_ready`` let the output register show a taken response again, or lose one.
     - serious
     - ``rsp_ready`` drives the output register's load enable directly, the one logic exception at a
       port.
     - ``+test=stalls``, sign-off timing of the west ports
   * - DR-08
     - A partial write or atomic to a poisoned sector re-encoded bad data with valid checks.
     - serious
     - A poison bit for each sector of every open line. Atomics and partial writes to it return
       POISON and change nothing, and a full-sector write clears it.
     - ``+test=ecc`` (every kind of request to a poisoned sector), ``+test=decoder`` (poisoned fills
       whose parked requests replay)
   * - DR-09
     - After a core reset alone, fills for fetches sent before it arrived under reused entry numbers,
       and the credit counters disagreed with the scheduler.
     - serious
     - ``mrq_up`` is low in reset. The scheduler then sends nothing, drops its fetches and grants its
       credits again after ``mrq_up`` rises, and the block's counters restart at zero.
     - ``+test=core_reset`` (including resets of one cycle while answered writes drain), message
       protocol model, the one-cycle reset of ``tb/unit/nma_smoke_tb.sv``
   * - DR-10
     - A response slot reserved at intake for each of 64 request slots needed 17,280 flops.
     - serious
     - A response slot is taken when a request passes from P1 to P2, and parked requests hold none.
       The queue has 8 slots.
     - ``+test=stalls``
   * - DR-11
     - A ring reset cleared a ring-side copy of the configuration while the core kept the old one.
     - minor
     - The configuration lives only on ``clk`` and is read back across the handshake.
     - ``+test=ring`` (including a ring read lost to a ring reset)
   * - DR-12
     - The plan said that three symbol errors could be miscorrected, which distance 5 rules out.
     - minor
     - Four or more symbols can be miscorrected, and the interface says so.
     - ``+test=ecc``
   * - DR-13
     - A case at ``LANES`` = 2 was reported without detail.
     - not shown
     - The plan states that a window then takes consecutive passes. Only ``LANES`` = 4 is built, so
       no other value is run.
     - none; only the built value is run
   * - DR-14
     - Five 64x64 macros in a row did not fit their column, and pins facing south turned the M4 rails
       parallel to the M5 straps.
     - serious
     - Macros are placed R0 or MY only, in facing pairs around pin channels, flush with the north
       edge.
     - ``scripts/check_floorplan.tcl``, the placed layout picture in ``runs/``
   * - DR-15
     - The IR budget gave this level the whole 2% while feeding it at chip grid points whose own drop
       adds.
     - serious
     - No change of limit. The block carries the chip's M8 and M9 grid over its area and is fed at
       the bump sites above it, so the drop from bump to cell is measured whole here.
     - sign-off ``ir`` with the bump sources in ``signoff/power.toml``
   * - DR-16
     - Output delays counted from the clock pin left nothing for the east outputs.
     - minor
     - Port delays count from the mean clock arrival at the registers.
     - sign-off ``sdc`` and ``slack`` in ``func``
   * - DR-17
     - An atomic waiting at P3 for a write credit had read its row before its source wrote the SRAM.
       The register file entry was then released, and when the credit came the atomic used the stale
       row, losing the source's update.
     - serious
     - While a request waits at P3, every forwarded window is stored over its held row, so the row
       is never stale.
     - ``+test=bypass``
   * - DR-18
     - An integer atomic one cycle behind an FP add to the other window of the same sector carried
       the unfinished window and wrote it back over the FP result.
     - serious
     - Every request, of any type, waits at P3 while an FP operation to the same sector is in P4, P5
       or P6.
     - ``+test=bypass``
   * - DR-19
     - A full register file stalled P3 too late for the three requests already in P4 to P6, and
       reserving entries from P3 to P8 allowed only 0.8 full-sector writes per cycle.
     - serious
     - Entries are reserved when a request leaves P3 and counted free once their SRAM write is
       granted, since they are released before a request reserved then reaches P6.
     - ``+test=workload`` (encode_sectors_per_cycle), ``+test=bypass``
   * - DR-20
     - A core reset alone lost writes that had already been answered: the scheduler dropped what it
       held, and the pipeline was cleared with answered writes still in P7 and P8.
     - serious
     - The scheduler drops only fetches and completes every write. The last three pipeline stages
       finish their transfers after the core enters reset.
     - ``+test=core_reset`` (resets of many cycles, and of one cycle while answered writes are in P6
       to P8), message protocol model
   * - DR-21
     - A replayed READ of sector 1 read its row at the edge where the fill wrote it, then waited at
       P2 behind an atomic without a credit until both copies of the decoder's output had retired,
       and the plan did not say that a request waiting at P2 reads its row again.
     - serious
     - The plan states that a request waiting at P2 reads its row again at every edge, and one
       waiting at P1 reads at the edge where it leaves, as the RTL does. The held row then has every
       write up to three cycles before P3, and the leg covers the rest.
     - ``+test=decoder`` (a read held at P2 across the fill of its sector and both copies behind an
       atomic that waits for its credit, and a read or partial write held there behind two FADDs)
   * - DR-22
     - Read port 2 of the register file reaches only the data SRAM's write port, so requirement 4 is
       missed, while the plan called it met by ports 0 and 1.
     - minor
     - None in the design. A request needs two windows, which ports 0 and 1 give, and fill sectors
       reach the operand registers through the decoder leg, so port 2 would carry nothing that a
       request needs. The plan and the README list it as an open departure.
     - none, a stated departure
   * - DR-23
     - The plan said that every WRITE or atomic takes a ``wrd_`` credit at P3, so atomics onto a
       poisoned fill sector, which send nothing, would use up all 16 credits and stop the block.
     - serious
     - Only a request that will send a sector takes a credit, decided with the poison bit selected
       at P3, including the decoder leg's, as the RTL does.
     - ``+test=decoder`` (twenty atomics on a poisoned fill sector, then sixteen writes with no credit
       returned)
   * - DR-24
     - The plan did not say which source gives the poison bit at P3, or which of a full-sector
       WRITE's clear and a fill's set wins at one edge.
     - minor
     - The poison bit comes with the data. Sources that a request wrote are clean, the leg gives its
       fill's bit, and a clear at the same edge as a fill's set wins.
     - ``+test=decoder`` (a full-sector write at the edge where its poisoned fill sector leaves the
       decoder, read in the list and after it)
   * - DR-25
     - The path from ``rdd_`` to the start of the replay walk had no budget.
     - minor
     - The entry state is a flop set from the ``rdd_`` pins through a 6-bit decode, and the walk
       starts from it a cycle later. The budget table has the row.
     - sign-off ``slack`` in ``func``
   * - DR-26
     - The interface gave the seven-cycle answer of a request waiting on a fill without the
       condition that nothing else is in its way.
     - minor
     - The condition now covers the first request too.
     - ``+test=workload`` (miss_latency_cycles)
   * - DR-27
     - The copies of the decoder's output were not placed by the plan, and the chain lengths and
       areas of the frozen design were stale.
     - minor
     - The copies are pipeline registers that hold a sector on its way into the data SRAM, not
       storage of the register file, and stand outside its regions. The floorplan and scan figures
       are given again from the layout with the leg.
     - ``make rf-distance``, ``make scan-shift``, run signoff-5
   * - DR-28
     - The cycle table said the first replay's SRAM read misses both fill sectors, which holds only
       when they transfer within two cycles of each other.
     - minor
     - The row says that the read may miss either sector.
     - none, wording
   * - DR-29
     - ``mrq_up`` falling after a line had opened would drop its second sector inside the decoder or
       its copies, and the parked requests would then use stale data.
     - serious
     - The plan states that ``mrq_up`` is low only from the first edge of a core reset, which
       returns every entry to INVALID, until the drain ends, so no sector of a FILLING or OPEN entry
       is ever dropped.
     - ``+test=core_reset``, ``make bench-east`` (reset with the sector in the east register),
       pipeline protocol model
   * - DR-30
     - The plan said that the held row gives the poison bit read at P1 or P2, so a request waiting at
       P3 behind a full-sector WRITE to a poisoned sector would still read as poisoned.
     - serious
     - The bit is overwritten together with the held row while the request waits. The RTL already
       did so, and only the plan's wording changed.
     - ``+test=decoder`` (full-sector write on a poisoned fill sector, read behind it),
       ``make bench-east`` (poisoned second sector)
   * - DR-31
     - A request found poisoned at P3 could have been read as a P4 bypass source.
     - minor
     - Only a request that changes its sector becomes a source, and a poisoned one changes nothing.
     - ``+test=ecc``
   * - DR-32
     - A full-sector WRITE to a poisoned sector met two rules, one that stops it and one that clears
       the bit.
     - minor
     - A full-sector WRITE is never stopped by the bit. It takes its credit, sends the sector and
       clears the bit.
     - ``+test=decoder``, ``+test=ecc``
   * - DR-33
     - The plan did not say how the credit counters and the drained writes behave across a core
       reset.
     - minor
     - The counters are cleared, and the scheduler takes the drained writes while ``mrq_up`` is low
       and grants all its credits again once it rises.
     - ``+test=core_reset``
   * - DR-34
     - An entry whose sector was refused would stay FILLING with no way out.
     - minor
     - Sectors are refused only while the core reset has every entry INVALID (DR-29).
     - ``+test=core_reset``
   * - DR-35
     - "No OPEN entry waiting" was undefined. Read as a list count above zero, it held back the walk
       of a second line opening right behind the first.
     - minor
     - An entry waits while it is OPEN and its list holds requests that the walk has not yet given to
       P1.
     - ``make bench-east`` (lines opening 0 to 2 cycles apart), pipeline protocol model
   * - DR-36
     - A walk started from the east register might not be taken by P1 in its cycle, for example with
       every response slot taken, and its slot was not said to be held.
     - minor
     - A walk that has started holds its slot until P1 takes the request, whichever way it started.
     - ``+test=stalls``, ``make bench-east``
   * - DR-37
     - Which resets gate the east register was not stated, so a one-cycle reset might leave a stale
       arrival mark, or a refused sector be taken a cycle later.
     - minor
     - The east register's valid bit is loaded only while the decoder takes sectors and cleared by
       its resets, and an entry's arrival marks are cleared when it is allocated.
     - ``make bench-east`` (entry reused after a reset)
   * - DR-38
     - The one-cycle path from the east register to the walk's SRAM addresses crosses the die and had
       no budget.
     - note
     - The budget table has the row.
     - sign-off ``slack`` at both grades, ``make path-classes`` (SRAM writes and addresses)
   * - DR-39
     - Closing at 833 ps rested on the loop and the ``rsp_ready`` enable, which release 1.0's layout
       missed at that period, with no stated fallback.
     - note
     - The trial fast-1 built the layout for 833 ps and both closed without a change of structure
       (loop +59.7 ps, ``rsp_ready`` 335 of 423 ps inside).
     - run fast-1
   * - DR-40
     - Decoding and encoding a sector in the same cycle would both need the data SRAM's write port.
     - note
     - Unchanged from release 1.0: a fill always has the port, and a P7 write that loses it drains
       through the register file (DR-01).
     - ``+test=workload``, ``+test=bypass``
   * - DR-41
     - Spare flops with every input tied, the clock included, are unclocked registers whose D, SE and
       SI pins have no setup check, so the sign-off's unconstrained check fails in both modes at both
       grades.
     - serious
     - Each spare flop is clocked by a free-running branch of its domain's clock (``ring_clk`` in the
       one cluster by the ring node), with D, SE and SI tied. The flops are not dont_touch, so the
       tree builder takes them as sinks. The spare check exempts the flop's clock pin and checks that
       it reaches ``clk`` or ``ring_clk``.
     - sign-off ``constrained`` and ``clocks`` at both grades on the new base, ``make spares``
   * - DR-42
     - A one-gate fix with an RVT spare near the lanes' paths adds about 40 to 50 ps against
       +22.5 ps at 833 ps, while it would pass at 941 ps, so the grades could no longer share a layout
       after such a fix.
     - serious
     - SLVT spares over the lanes, the operand select, the register file and the execute pipeline.
       The plan gives the added delay of a one-gate fix from ``make spare-trial`` (up to 52 ps with an
       SLVT spare, up to 117 ps with an RVT one), the slack a fix needs at each grade, and the classes
       of path that have it. A fix on a path without it is not metal-only at 1.2 GHz, as the
       integration notes say.
     - run spare-1 (slack by class of path against that figure)
   * - DR-43
     - The kit's DECAP cells have the FILLER cells' LEF class, so a filler removal in a routed ECO
       round deletes every unlocked decap, and a later metal-only change shows them as removed base
       cells.
     - serious
     - Decap is inserted before detailed routing and LOCKED. Fill uses the FILLER cells only and
       comes after the ECO stage, and no stage removes fillers from the whole block. The spare check
       compares the decap with the list that the decap stage wrote, by zone.
     - run spare-1 (decap by zone after routing, after the ECO stage and at the end),
       ``make spares-faults`` (a missing decap)
   * - DR-44
     - A change that uses spares keeps their names, so their inputs are no longer tied and the spare
       check fails on every later change.
     - minor
     - The check reads ``flow/spares_used.txt`` and checks only the spares that it does not name.
     - ``make spares-faults`` (a used spare, failing unlisted and passing listed)
   * - DR-45
     - Spares created before global placement are stripped by its buffer removal and by timing repair.
     - minor
     - Spares are created after global placement, with the gates, tie cells and tie nets dont_touch,
       and placed FIRM.
     - ``make spares`` (the inventory after routing equals the one written at creation)
   * - DR-46
     - The floorplan check counts cells, taps and macros, so spares raise it over the plan's own
       figure, and two utilization figures disagree.
     - minor
     - Each utilization figure states whether it counts spares, decap and fillers.
     - run spare-1 (utilization with and without them)
   * - DR-47
     - The frozen comparison held M1 and the vias to it, while every spare pin is on M1, so each
       connection that the patch makes needs a new V1 and the check would fail at every patched pin.
     - serious
     - The change alters only M2 to M7 and V1 to V6. ``layers`` holds M1, M8, M9, V7 and V8. The
       check files a V1 via under M1, so the 21 nets that got new V1 vias on cell pins are excepted
       by name with that reason, and ``make eco-m1`` shows that neither layout has a signal wire or
       patch on M1 (the base's nets reach M1 only through 260,268 via points on cell pins).
     - the sign-off's frozen check on the patched layout at both grades, ``make eco-m1`` and
       ``make eco-m1-faults``, run eco-1
   * - DR-48
     - A clear on a register behind a clock gate is never loaded unless the gate's enable also opens
       on the clear, so a read would return the same count twice. Not shown on this design.
     - minor
     - The patch is derived for every changed endpoint, clock-gate enables included. The counters
       have no clock gate, since synthesis built their enables into the D logic.
     - the sign-off's equivalence of the patched netlist with the resynthesized RTL,
       ``make eco-equiv``, and the bench's read of each counter twice in a row
   * - DR-49
     - A clear gate on every counter bit's D pin adds up to 120 ps to every path into the 32 flops,
       the decoder's event paths included, against 63.6 ps on the worst counter flop at 833 ps.
     - serious
     - No new gate goes on a D pin, a carry or the increment. The clear joins each counter's load
       term, which already forces the count to zero on a reset, and bit 0 takes the event through
       its load path. The plan gives the 32 endpoints' slack at both grades on release 1.2 first.
     - ``make eco-endpoints`` on both layouts, the sign-off's slack check at both grades, run eco-1
   * - DR-50
     - A gate for every bit (about 65 gates) needs about seven clusters, while the ring's region
       holds one or two, so the rest would lie 40 to 50 um away.
     - serious
     - The load-term form needs seven gates for both counters, all in cluster 96, at most 5.7 um
       from the cells they drive. The plan gives the mapping with each spare's distance.
     - ``make eco-spares`` with the used spares listed, the mapping table in run eco-1
   * - DR-51
     - A die 15% smaller saves no chip area on the bump lattice. Every instance must stand on the
       bumps' 50 um lattice at one phase, so a die of 154.3 x 129.3 um needs the released 200 um
       pitch in line, and at another phase only 10 sites per rail lie over it, about 2.4% of drop
       on VDD by scaling the released figure.
     - serious
     - The derivative is at most 150.0 um wide with the released height, so four instances stand
       on a 150 um pitch. Its drop is analysed with its own bump sources, and the integration notes
       give the die's origin on the lattice for both dies.
     - the locked goals on die width, height and area, the sign-off's drop per rail with
       ``signoff/power_compact.toml``, and the placement rule in the integration notes
   * - DR-52
     - The density that binds is that of the free rows, not of the core. The macros, channels,
       halos and slice regions keep their size, so a first plan's core put the cells and taps
       outside the regions at about 77% of the free rows, 86% with decap, against 60% in the
       release, where route-3 found the overflow.
     - serious
     - The outline cuts the free rows by 15%. The project's own density figure is that of the free
       rows, with its limit of 72% set before placement. The width comes from the gap between the
       macro rows and the bands, never from the slices. The decap is sized by the clock tree's
       local charge.
     - ``make check-floorplan`` on the derivative, the free-row density and the overflow of each
       trial in run compact-1
   * - DR-53
     - The derivative's choices would overwrite the released levels' flow and sign-off files: the
       core size, the 833 ps constraints, the macro rows' fractions, the slice regions, the
       used-spares list, the floorplan check's window, the power sources and the shared
       ``[[rebuilt]]`` entries all serve one outline.
     - serious
     - Every floorplan choice comes from a settings file per level, with a build folder, power
       sources, used-spares list, check limits and views folder per level. A stage script reads a
       setting only where it held the value itself. Each level's configuration names its own
       ``[[rebuilt]]`` views, and CI places the derivative at 941 ps in its own outline.
     - ``make base`` and ``eco/base.sha1`` after each change to the scripts, and CI's placement and
       early sign-off of the derivative
   * - DR-54
     - A layout closed at 941 ps alone leaves less room for one-gate fixes. The released classes had
       128 to 155 ps at 941 ps only because the layout was closed at 833 ps; closed at 941 ps, they
       can end with 20 to 50 ps, where an RVT spare adds up to 120 ps.
     - minor
     - The derivative's spare threshold voltages follow its own routed slack by class, and its
       plan and integration notes state the slack that a one-gate fix needs and which classes
       have it.
     - ``make compact-path-classes`` and ``make compact-spare-trial``, the table of slack by class in
       run compact-1
   * - DR-55
     - The first plan's outline broke the eight-row step: a 1.2:1 core under a 20,003 um2 die
       needed 463 rows, off the released steps of 2.16 um.
     - minor
     - The derivative keeps the released height of 504 rows, so the step and the macros' M4 track
       alignment stand.
     - the floorplan check's rows and macro rules on the derivative
   * - DR-56
     - A zero overflow allowance stops the build and the released levels' sign-off. The route and
       ECO stages raise an error on any track over the allowance, compact-1 left 7 tracks after
       100 rounds, and ``make signoff`` built the derivative's views before it signed off ``nma``.
     - serious
     - Zero is the target. The stage still completes with the allowance lowered to the remainder
       of the layout built, and a remainder after three attempts is listed as open. ``make
       signoff`` signs off the released levels first and runs every later part before it fails.
     - the trials and the allowance of 8 tracks in run compact-2, and the order of ``make signoff``
       in run signoff-10
   * - DR-57
     - The free-row limit was judged where the 833 ps cost is absent and left the decap no room. The
       floorplan check read the placed database, about 65.5%, while the routed figure comes to
       about 72% before decap, and decap held within 72% would get about 40 um2.
     - serious
     - The free-row figure is also judged on the routed layout, with limits of 76% and 84% with
       decap set in the plan before the trials. The decap has its own budget of 1,055 um2 from the
       clock buffers' charge. The claim that a closure at 833 ps would cure the decap shortfall
       was dropped.
     - ``scripts/check_floorplan.tcl`` with ``NMA_CHECK_STAGE=routed`` in ``make compact-checks``,
       and the placed, routed and with-decap figures and the buffers short of their share in run
       compact-2
   * - DR-58
     - East outputs would pass sign-off at 833 ps and fail the hand-off budget. Release 1.4's timing
       model gave ``mrq_addr[23]`` 11.8 ps more inside than the flow, so a path repaired to zero at
       833 ps exceeds the 333 ps inside budget in the model.
     - serious
     - The derivative's stages repair the west and east port paths against the port delays plus
       12 ps (``flow/port_margin.tcl``). The views check at 833 ps judges each routed trial.
     - ``make compact-check-views`` at both grades in ``make compact-checks`` and every sign-off,
       and the views of trials 6 and 7 in run compact-2
   * - DR-59
     - Release 1.4's derivative is replaced under its own name. New settings, constraints and views
       overwrite it, main can no longer rebuild it, and the plan compares the new abstract with it.
     - serious
     - The integration notes and README state that release 1.4's derivative is withdrawn and
       buildable from tag v1.4. ``make compact-abstract-compare`` compares the new abstract with
       the tag's for outline, pin shapes and layers.
     - the comparison in ``make compact-checks`` (1,340 pins, no difference), its bad inputs in
       ``make compact-abstract-compare-faults``, and run signoff-10
   * - DR-60
     - The locked limits did not hold the outline that must stay exact. Only maxima on width,
       height and area were locked, so a narrower die would pass.
     - minor
     - Both grades' limits hold the die area at 21,046 to 21,047 um2 with the height at most
       140.4 um.
     - the sign-off's goals for ``nma_compact`` and ``nma_compact_fast`` in run signoff-10
