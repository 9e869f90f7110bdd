Clementine-NMA implementation plan
==================================

Clementine-NMA is the near-memory atomic and ECC data path of one DDR5 subchannel of a CXL
memory-expansion controller. It is hardened once in ASAP7, for 1.0625 GHz and 1.2 GHz, and placed
four times by the controller's top level. Requests from the transaction layer enter on the west
edge. Line fetches and write-through sectors leave for the DRAM scheduler on the east edge, and fill
sectors return there. A 200 MHz register ring and the clocks enter on the south edge at the
south-west corner. The ports, operations and registers are specified in the interface document.
This document gives the structure, the budgets and the floorplan.

Levels, clocks and modes
------------------------

The design is one flat level. It ships in two speed grades, which differ only in the period of
``clk``: ``nma`` at 1.0625 GHz (941 ps), with sign-off configuration ``signoff/nma.toml``, and
``nma_fast`` at 1.2 GHz (833 ps), with ``signoff/nma_fast.toml``. At about 50,000 cells a flat
layout takes minutes, so a partition would add budgets and views without shortening any run.

Two more levels, the compact derivative ``nma_compact`` at 941 ps (``signoff/nma_compact.toml``) and
``nma_compact_fast`` at 833 ps (``signoff/nma_compact_fast.toml``), are the same block in a narrower
die with base layers of its own, one layout for both grades. They are described in their own sections
below. The rest of this plan describes the released layout unless it names the derivative.

One layout serves both grades. It is built with the 833 ps constraints (``constraints/func_fast.sdc``
and ``constraints/shift_fast.sdc``, which set the period and then read ``func.sdc`` and
``shift.sdc``) and signed off under both configurations. The top level then gets one GDS, one
abstract and one pair of timing models whichever grade it runs, and the hold margin is repaired
once. The cost is that the 1.0625 GHz grade carries the faster grade's cells, which adds to its
power and leakage.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Name
     - Kind
     - Value
   * - ``clk``
     - core clock
     - 941 ps (``nma``) or 833 ps (``nma_fast``) in ``func``, 10 ns in ``shift``
   * - ``ring_clk``
     - ring clock
     - 5 ns in ``func``, 10 ns in ``shift``, asynchronous to ``clk``
   * - ``rst_n``
     - core reset
     - active low, synchronized to ``clk`` by two flops, then synchronous
   * - ``ring_rst_n``
     - ring reset
     - the same on ``ring_clk``
   * - ``func``
     - mode
     - functional, ``scan_en`` held at 0
   * - ``shift``
     - mode
     - scan shift, ``scan_en`` held at 1, both clocks at 100 MHz

Every flop has a synchronous reset or none, and every flop is a scan flop after layout. Clock gates,
synchronizers and SRAMs are instantiated only through ``nma_icg``, ``nma_sync`` and the
``nma_sram_*`` wrappers. The clock gate takes ``scan_en`` as its test enable.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``nma_intake``
     - west-edge request register, two-entry skid buffer, ``req_ready`` from a flop
   * - ``nma_olt``
     - 64-entry open-line table: 30-bit tags in flops, full compare, true LRU, entry state, two
       poison bits per entry, per-line pending lists
   * - ``nma_park``
     - 64 request slots, next-slot links in flops, metadata and pending-write SRAMs, replay
   * - ``nma_mrq``
     - fetch queue, ``mrq_`` output register and credit counter
   * - ``nma_dec``
     - ``rdd_`` input register and the three-stage Reed-Solomon decoder
   * - ``nma_exec``
     - P3 to P8: issue control, register file allocation and drain, data SRAM write port
   * - ``nma_opsel``
     - window match and the bypass into the operand and sibling registers
   * - ``nma_lane``
     - one 32-bit lane: integer operations in one cycle, pair links for the 64-bit forms, FP32 add
       in three stages, FP32 minimum and maximum
   * - ``nma_merge``
     - byte-enable merge of sector writes
   * - ``nma_rf``
     - register file of 8 windows of 32 x ``LANES`` bits, two write and three read ports
   * - ``nma_enc``
     - Reed-Solomon encoder, ``wrd_`` output register and credit counter
   * - ``nma_rsp``
     - eight-slot response queue and the west output register
   * - ``nma_ring``
     - ring node, registers, error counters and the crossings to and from ``clk``

Memories
--------

All nine macros are SRAM macros, the kit's two-port fakeregfile cells, with one read and one write
port.

.. list-table::
   :header-rows: 1
   :widths: 22 22 8 48

   * - Use
     - Macro
     - Count
     - Organization
   * - decoded line data
     - ``fakeregfile_128x64``
     - 4
     - row {entry, sector}; macro *k* holds bytes 8k to 8k+7 of the sector
   * - pending-write data
     - ``fakeregfile_64x64``
     - 4
     - row = request slot; macro *k* holds bytes 8k to 8k+7 of the parked request's data
   * - request metadata
     - ``fakeregfile_64x64``
     - 1
     - row = request slot; byte enables, tag, opcode, window and sector

The macros have typical timing only (218 ps read access, 50 ps setup), so sign-off derates them by
10%, and every figure that rests on them is an estimate. Their signal pins are all on the west edge,
on M4, so they are placed R0 or MY and face the logic that uses them. The project writes its own
simulation model of each (``sim/``), because the kit's model has other ports.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - P0
     - request taken into the west-edge register
   * - P1
     - tag compare against 64 entries, victim chosen a cycle ahead, allocation, parking, response
       slot, data SRAM read address
   * - P2
     - data SRAM read of the whole sector, LRU update
   * - P3
     - window match and operand select into the operand and sibling registers, issue
   * - P4
     - lanes execute (integer in one cycle), merge of sector writes, response pushed
   * - P5, P6
     - FP32 add stages, integer results carried alongside; the changed windows are written to the
       register file at the end of P6
   * - P7
     - encode, and the new sector written to the data SRAM unless a fill holds its write port
   * - P8
     - ``wrd_`` output register

A request transfers at the port in cycle 0, is compared in cycle 1, reads the SRAM in cycle 2,
selects its operands in cycle 3 and executes in cycle 4. The response is pushed at the end of P4 and
loaded into the west output register at the end of P5, so an uncontended hit is answered in cycle 6,
within the limit of 7.

Open lines and ordering
~~~~~~~~~~~~~~~~~~~~~~~

Each open-line entry is INVALID, FILLING or OPEN and holds a pending list (head, tail and count) of
parked requests in arrival order. The next-slot links are flops in ``nma_park``, so parking a request
writes one metadata row and the four pending-write rows of its slot. A request that hits an OPEN
entry with an empty list goes on to P2 and takes a response slot. A request that hits a FILLING
entry, or an OPEN entry whose list is not empty, is parked at the tail. A miss takes an INVALID
entry, or else the least recently used OPEN entry that has an empty list, no request in P1 to P8 and
no window in the register file. The entry becomes FILLING, the request is parked and a fetch is
queued. When no entry, request slot, response slot or fetch queue place is free, P1 holds its
request and ``req_ready`` falls.

The entry becomes OPEN at the edge after the second of its two fill sectors transfers on ``rdd_``,
when that sector leaves the east register, three cycles before it leaves the decoder. Its list is
replayed one request per cycle, ahead of new requests. An entry waits for the walk while it is OPEN
and its list still holds requests that the walk has not given to P1. The replay walk starts in the
east register's cycle. When no entry waits, the walk takes the entry that the east register
completes, with its head slot, straight from the register's ``rdd_id`` and ``rdd_sector`` copies.
Otherwise the waiting entry with the lowest index goes first, and the new line follows from its OPEN
state like any other. A walk that has started holds its slot until P1 takes the request, whichever
way it started. The fill always has the data SRAM's write port, and each sector is written in
the cycle in which it leaves the decoder. The list count includes replayed requests that have not
yet left P1, so a new request to the line parks behind them. Writes are written through, so an
eviction only invalidates the entry.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Second fill sector
     - First parked request
   * - r
     - transfers on ``rdd_`` into the east register
     -
   * - r+1
     - east register, the entry becomes OPEN at the end of the cycle
     - the walk gives the head slot's address to the metadata and pending-write SRAMs
   * - r+2
     - syndromes
     - P1
   * - r+3
     - error location
     - P2, with the data SRAM row read at the end of P1, which may miss either fill sector
   * - r+4
     - leaves the decoder and is written to the data SRAM
     - P3, takes the sector from the decoder's output
   * - r+7
     -
     - response at the west port

Every ``rdd_`` pin reaches a flop at the edge. The entry's state is a flop that the east register
sets through a decode of its id. With nothing else in its way, the first request waiting on a fill is
therefore answered seven cycles after the later sector transfers, and the requests behind it follow
one per cycle. Each sector's poison bit is written when the sector leaves the decoder. A request that
reads the poison bits at P1, or again at P2 while it waits there, in the cycle in which its sector
leaves the decoder takes the bit from the decoder's output instead.

``mrq_up`` is low only from the first edge of a core reset until the drain after it ends, and that
first edge returns every entry to INVALID. A sector in the east register or the decoder is therefore
never dropped for an entry that is FILLING or OPEN. The east register's valid bit is loaded only
while the decoder takes sectors, and the same resets as the decoder's stages clear it, so a sector
that the decoder drops opens no entry. The marks of the sectors that have arrived are cleared when
the entry is allocated, so none is left from an earlier fill of the same entry.

Release 1.0 set the entry's state straight from the ``rdd_`` pins at the edge where the sector
transferred. That path used 400 of the 441 ps inside at 941 ps, and the rule below that every input
pin reaches a flop at the edge does not allow it at either grade. Starting the walk
from the east register keeps the cycle relation of release 1.0, because nothing but the walk reads
the OPEN state of an entry whose list is not empty, and the miss answer does not move. The walk
chooses between a waiting line and the east register's line by the waiting entries' state alone, so
the register's id only selects a head slot and stays off the priority choice.

Bypass
~~~~~~

The bypass works on whole sectors. At P3 the operand window and the sibling window of the request
are each taken from the newest of these sources:

#. the P4 result of an integer operation or a write merge, combinationally,
#. the sector registers of P5, P6, P7 and P8, which carry the whole new sector of a request that
   changed it,
#. the register file, through read ports 0 and 1,
#. the decoder's output and its two copies, which carry the corrected sector and its poison bit in
   the cycle in which it is written to the data SRAM and in the two cycles after,
#. the held row, which is the SRAM row read for the request.

While a request waits at P3, whatever the sources give is written over its held row in every cycle,
so the held row never goes stale once a source retires. The data SRAM reads at the end of P1, and a
request that waits at P2 reads its row again at every edge while it waits, so the read that it takes
into P3 is always the one made at the edge before it leaves P2. A request that waits at P1 reads at
the edge where it leaves. The row that a request holds at P3 therefore has every write made up to
three cycles before, and each source covers the writes after that. The decoder leg is the oldest
source, because a line opens only when both its sectors have transferred, and no request of the line
reaches P4 before the later sector has left the decoder. It joins the select below the register
file, farthest from the lane result, so the single-cycle loop from the lanes back into the operand
registers keeps one late input. The two copies
are registers beside the operand select, loaded from the decoder's output in the two cycles after it.
They are pipeline registers that hold a sector on its way into the data SRAM, not storage of the
register file, so the 60 um bound of the register file does not apply to them, and they stand
outside its regions.

The poison bit at P3 comes with the data. Only a request that changes its sector becomes a source in
P4 to P8 or in the register file, and a poisoned request changes nothing, so these sources give a
clean sector. The decoder leg gives its fill's poison bit, and the held row gives the bit that the
request read at P1 or P2. While the request waits at P3, the bit is overwritten together with the
held row, so it is the bit of the newest source seen so far. A full-sector WRITE clears the bit of
its sector at the edge where it leaves P3. When the fill of that sector sets the bit at the same
edge, the clear wins, because the WRITE is the later of the two.

Every request waits at P3 while an FP operation to the same sector is in P4, P5 or P6, because the FP
result is not final before the end of P6.

Register file
~~~~~~~~~~~~~

The register file holds the current value of every changed window from the end of P6 until its data
SRAM write has completed and no request can still hold an older copy of the row. A row that is read
at the edge where it is written returns the old data, and that request reaches P3 two cycles later,
so an entry stays readable for two cycles after its write edge. Read ports 0 and 1 give the operand
and sibling windows, and read port 2 drains windows whose P7 write lost the port to a fill. Port 2
feeds only the data SRAM's write port. A request needs at most two windows, its own and its sibling,
and ports 0 and 1 look both up by tag. The fill sectors reach the operand registers through the
decoder leg, not through the file, so port 2 would carry nothing that a request needs, and it is not
connected to the operand select. Ports 0 and 1 reach the operand registers in one cycle and port 2
does not, which is an open departure from the requirement that every read port do so. The file
keeps at most one entry per window, and a later write to the same window reuses it.

A request that changes windows reserves their entries when it leaves P3. An entry counts as free
again once its SRAM write is granted, because it is then released before a request reserved in that
cycle reaches P6. With full-sector writes every cycle this holds six entries, so eight entries
sustain one write per cycle. When the entries are not free the request waits at P3, and no stage
after P3 ever stalls.

Write credits
~~~~~~~~~~~~~

A request that will send a sector takes its ``wrd_`` credit when it leaves P3. A WRITE or an
atomic operation waits at P3 until a credit is available, but one that turns out to be poisoned or
unsupported at P3 leaves without taking it and sends nothing. The decision uses the poison bit
selected at P3, including the one from the decoder leg. A full-sector WRITE is never stopped by the
bit, because it replaces the whole sector: it takes its credit, sends the sector and clears the bit.
The sector then goes out from P8 without any further wait.

The ``wrd_`` and ``mrq_`` credit counters are cleared by the core reset and count up again from the
credits that the scheduler grants after ``mrq_up`` rises. The up to three writes that leave P6 to P8
after the reset's first edge use credits that were taken before it. The scheduler takes them while
``mrq_up`` is low and grants all its credits again once it rises, so no credit is lost or counted
twice.

Core reset
~~~~~~~~~~

The synchronized core reset clears every unit at its first edge, except the valid bits of P7 and P8,
which are cleared one and two cycles later from delayed copies of the reset. The requests that were
in P6, P7 and P8 therefore finish their ``wrd_`` transfers. A response leaves from the west output
register no earlier than P6, so every write whose response has transferred reaches the scheduler,
which completes every write that it receives. The decoder and its two copies take no sector while
``mrq_up`` is low, and a sector that is refused then opens no entry.

Timing budgets
--------------

Every port is registered at its edge. The only logic between an input pin and its flop is the load
enable that ``rsp_ready`` drives, because a response transfers when ``rsp_valid`` and ``rsp_ready``
are both high at an edge. The outside budgets are absolute, so the inside shrinks with the period.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Path, at SS, 0.63 V, 100 C
     - ``nma``, 941 ps
     - ``nma_fast``, 833 ps
   * - period less setup uncertainty
     - 911 ps
     - 803 ps
   * - ``req_`` and ``rsp_`` ports, 380 ps outside
     - 531 ps inside from the pin to its flop
     - 423 ps inside
   * - ``mrq_``, ``rdd_`` and ``wrd_`` ports, 470 ps outside
     - 441 ps inside
     - 333 ps inside
   * - ``ring_`` ports, 2.25 ns outside on a 5 ns clock
     - 2.72 ns inside
     - 2.72 ns inside
   * - crossings and reset inputs, bounded by ``set_max_delay``
     - 941 ps
     - 833 ps
   * - SRAM read to held row
     - 218 ps access, 240 ps derated, registered at the end of P2
     - the same
   * - east register to the walk's head slot and the metadata and pending-write SRAM addresses
     - one cycle, across the die from the east edge to the open-line table
     - 803 ps
   * - ``rsp_ready`` to the west output register's load enable
     - 531 ps inside, over 270 flops and the queue's read pointer
     - 423 ps inside
   * - decoder output to the operand registers
     - one cycle, off the lane loop, through the select below the register file
     - the same

Port delays count from the mean clock arrival at the registers, because the neighbouring blocks
balance to the same spine.

Release 1.0's layout at 941 ps, timed at 833 ps, misses by about 50 ps on the single-cycle loop from
the lane result through the bypass into the operand registers, and the ``rsp_ready`` load enable
took 438 ps inside. Both are left to the layout built with the 833 ps constraints, which sizes them
for that period, and the RTL changes only where a report of that layout asks for it. The loop stays
one cycle, so dependent integer atomics still issue on consecutive cycles. The trial layouts at
833 ps (runs fast-1 and fast-2) settled each class of path as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Class
     - Fix at 833 ps
   * - east inputs
     - the line-open state is set from the decoder's east register (Open lines and ordering), so
       every ``rdd_`` pin reaches a flop at the edge
   * - west ports
     - none, the layout built for 833 ps sizes the ``rsp_ready`` enable tree
   * - single-cycle loop and operand select
     - none, the register file slices and the placement at 833 ps close them
   * - SRAM reads and addresses
     - the walk's priority choice stays on the entry state flops, so the east register's id only
       selects a head slot
   * - decoder, encoder and open-line table
     - none
   * - crossings and reset inputs
     - bounded at the grade's own period

Floorplan
---------

The outline is a rectangle of 1.2:1, wider than tall, sized so that the synthesized cells with their
scan flops and the nine macros take 53% of the core. The synthesis that the outline was derived from
gave 9,357.5 um2 of cells with scan flops and 2,294.0 um2 of macros (4 x 280.9 plus 5 x 234.1). At
53% that is a core of 21,983.9 um2, or 162.42 x 135.35 um. The height is rounded to whole groups of
eight rows (2.16 um), which also puts the macro pins on M4 tracks, and the width to 1.2 times that on
the 0.432 um grid. The outline is fixed from RTL freeze on (the core in the level's settings,
``flow/levels/nma.tcl``). The frozen RTL synthesized to 9,230.9 um2, which took 51.9% of that core. With the
decoder leg the cells take 9,530.1 um2 with their scan flops, and the cells and macros 53.2% of the
core.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - core
     - 163.296 x 136.080 um, at (2.16, 2.16)
   * - die
     - 167.616 x 140.400 um
   * - utilization at sizing
     - 52.4% when derived, 51.9% with the frozen RTL, 53.2% with the decoder leg (cells and macros,
       before taps)
   * - rows
     - 0.270 um high, 504 rows

Every macro stands flush with the north core edge, because rows shorter than 14 um beside a macro
get no taps, and the rows that would be cut that short are left out. The macros face their logic as
facing pairs around 6 um pin channels. Two macros back to back stand 0.432 um apart, since a closer
spacing broke the metal spacing rules on M1 to M3 at their edges.

.. list-table::
   :header-rows: 1
   :widths: 28 18 12 42

   * - Macros
     - Rows
     - x (um)
     - Arrangement
   * - metadata 64x64
     - north-west
     - 24.3 to 32.7
     - R0, pins west towards the request registers
   * - pending-write 64x64
     - north-west
     - 33.1 to 79.0
     - two pairs (MY, R0) around 6 um channels
   * - data 128x64
     - north-centre
     - 99.5 to 145.4
     - two pairs (MY, R0) around 6 um channels

The plan's regions are kept by the placer from the pins and macros alone, except the register file.
A storage flop of bit i feeds only the operand and sibling registers of bit i, so the file is split
into four slices of 32 bits. Each slice has a region of its own that holds its 256 storage flops, the
64 operand and sibling registers, the held row and the P5 and P6 sector registers of the same bits,
and the read, write and select logic within two levels of these flops that reaches no other slice.
The four regions are 30.0 x 24.0 um, filled to 55%, and stand two by two under the 128x64 row,
centred on it, 6 um below the macros and 8 um apart. The width and height of a region add up to 54 um,
so no storage flop can stand more than 60 um from the operand register that it feeds. The 12 clock
gates whose registers lie mostly in the slices are held in a 4 um square where the channels between
the regions cross. The placer keeps every other cell out of a region, so the regions hold the logic
of their flops. Soft blockages 6 um deep keep global placement off the rows under each macro pin edge,
where the loads of the read data gathered.

Without a region the first placement had storage flops 97.8 um away. One region for every flop of
both units overflowed the routes along its edges. One region for the 1,280 storage, operand and
sibling flops alone left 246 tracks of global-route overflow along its edges, since the read and
write logic stood outside it and every wire to it crossed the edge.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Edge
     - Ports
     - Pitch
     - Order
   * - west
     - 611
     - 0.192 um on M4
     - north to south: ``req_``, then ``rsp_``, highest bit first
   * - east
     - 656
     - 0.192 um on M4
     - north to south: ``rdd_``, ``mrq_``, ``wrd_``
   * - south
     - 71
     - 0.24 um on M5
     - from 3 um east of the south-west corner: clocks and resets, ``ring_``, ``scan_``

The order is committed in ``flow/pin_order.txt``, and ``make pin-order`` compares a database with it.

Clock
~~~~~

``clk`` enters at the south-west corner. Two BUFx16f buffers on M6 and M7 carry it to the centre of
the registers at about (79, 62) um, where the tree builder balances the gated and free branches
below it. The 18 macro clock pins are taken off the clock net before the tree is built, and each gets
a leaf buffer of its own below its macro on the trunk's net, so that the builder balances them with
the registers instead of hanging them on far leaves. The 105 clock gates are sized to ICGx2 in LVT.
``ring_clk`` has its own small tree of 87 registers and the two spare flops beside the ring node. The
targets at SS are 350 ps of insertion delay
and 80 ps of skew over every register and macro clock pin, and ``scripts/clock_report.tcl`` fails
above them.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Layer
     - Width and pitch
     - Use
   * - M1, M2
     - 0.018 um rails
     - cell rows
   * - M5
     - 0.12 um at 4.32 um
     - core straps, and 0.408 um at 2.16 um over the macros, crossing their M4 rails
   * - M6
     - 0.288 um at 4.32 um
     - core straps, and 0.288 um at 2.16 um over the macros
   * - M7
     - 0.544 um at 10.8 um
     - core straps, and 0.544 um at 2.16 um over the macros, above their M5 straps
   * - M8, M9
     - 2.0 um at 6.0 um
     - the block's area of the chip grid

The SRAM macros draw about two thirds of the block's current through their M4 rails, so each macro
has a grid of its own on M5, M6 and M7 that replaces the core straps of those layers over the macro
and a 1 um halo. Its M7 straps take the current from every M8 strap that crosses the macro, and lie
over the M5 straps, so that the current reaches M5 through stacked vias and hardly runs along M6.
The core M7 straps stop at the halo. M6 belongs to the macro grid as well, because a core M6 strap
under the cut end of a core M7 strap got via arrays from both grids, which broke the V6 spacing.
M8 and M9 carry no signals and take the largest width that the layers allow at the least spacing
for that width, 1 um, so that each rail has a strap every 6 um.

The via arrays between M6, M7, M8 and M9 take cut pitches of 0.078, 0.078 and 0.114 um, which keep
them within the via spacing rules. The analysis feeds each rail at the bump sites above the block,
described in the integration notes, and the 2% limit of static drop applies to this level whole.

Scan
~~~~

The flops are swapped for scan flops after the floorplan and stitched by location after global
placement into 16 chains. Chains 0 to 14 hold the 15,832 flops on ``clk``, 1,055 or 1,056 each,
and chain 15 holds the 87 flops on ``ring_clk``. Each chain runs north and south through its strip of
the core, and takes the flops of one clock gate's tree together, looking sixteen flops ahead, because
a shift from one gated tree into another meets the skew between them and needs a hold buffer. No
chain ends on the first stage of a synchronizer. A shift takes 1,056 cycles of the 10 ns shift clock
at most.

Spare cells and decap
~~~~~~~~~~~~~~~~~~~~~

The base layers carry spare cells and decap, so that a later functional fix can be made on the metal
and via layers alone. The spares are added by the layout and never appear in the RTL or the
synthesized netlist. Every spare instance is named ``spare_N_ROLE``, where N numbers the cluster.

A cluster holds 15 cells in two rows, 4.1 um wide:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Cell
     - Count
     - Use
   * - SDFHx1, RVT
     - 2
     - spare flops, clocked, with D, SE and SI tied low
   * - TIELOx1
     - 2
     - one for the flops' inputs, one for the gates' inputs
   * - INVx2
     - 2
     - inverters, and the select inverter of a multiplexer
   * - BUFx4
     - 1
     - buffer
   * - NAND2x1, NOR2x1
     - 1 each
     - two-input gates
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - complex gates
   * - XOR2x1
     - 1
     - parity and compare fixes
   * - AO22x1
     - 1
     - a multiplexer with one of the inverters, since the kit has none

The gates and tie cells take RVT, the threshold voltage that most of the design uses (47,684 of
the 59,744 synthesized cells), except in clusters over the execute pipeline (lanes, operand select,
register file and the pipeline registers between them), where they take SLVT. A one-gate fix there
must fit into the 833 ps loop. The flops are RVT everywhere, like the design's own.

Sites
^^^^^

``flow/spares.tcl`` places the clusters after global placement and before legalization, so that the
buffer removal at the start of global placement cannot take them. Detailed placement then moves the
logic off them. The sites lie on two staggered grids. A grid of pitch p has its sites every 2p along
rows of sites p apart, offset by p from one row to the next, so that no point is more than p from a
site in x plus y. The 11.5 um grid serves the execute pipeline, the decoder, the encoder and the
open-line table, and the 15 um grid the rest. Each grid site takes the grid whose units hold the most
registers within 8 um of it. Afterwards, every 1 um bin that holds a cell and lies more than 12 um
from every cluster gets a cluster of its own. That leaves 3 um for legalization and the size of a
cluster.

A site is moved to the nearest legal place within 8 um, on whole rows, clear of the macros' 2 um
halos, the pin channels (which have no rows), the soft blockages under the macro pin edges, the
clock gate square and the taps, with four sites of room at each end. A cluster lies wholly inside a
register file slice's region, and then joins its group, or wholly outside it. The cells are FIRM, so
no later stage moves them.

The flops of a cluster where the ring node's registers are the majority within 6 um are clocked by
``ring_clk``, and all others by ``clk``. Both are free-running branches. The flops are not
dont_touch, because the tree builder stops at a dont_touch sink, and they are not on a scan chain
until a change stitches them in. The gates, the tie cells and the two tie nets are dont_touch, and
every spare output is left open.

.. list-table:: Spares of the release 1.2 layout
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Clusters
     - 98: 62 on the 11.5 um grid, 12 on the 15 um grid, 24 added to cover cells
   * - SLVT clusters
     - 28 (lanes 8, operand select 6, register file 7, execute 7)
   * - Clusters on ``ring_clk``
     - 1
   * - Spare cells
     - 1,470, 200.0 um2, 1.81% of the 11,026 um2 of other standard cells
   * - Worst register to a free spare flop of its clock
     - 14.0 um (limit 20 um)
   * - Worst cell to a free spare gate
     - 12.0 um (limit 15 um)

Distances are measured in x plus y between cell centres on the final layout.

Decap
^^^^^

``flow/decap.tcl`` puts one DECAPx10, x6, x4 or x2 cell into each free gap of a row in two kinds of
zones. The first is the row of each clock buffer and the rows above and below it, within 2 um of the
buffer. The second is every 10 um tile where the lanes' registers are the majority. Each cell is the
widest that leaves a site free at both ends of the gap, for buffers that later repairs add, and it
takes the threshold voltage of its west neighbour, so that the implant runs on. The decap goes in
after the repaired global route and before detailed routing, so that the router sees it, and it is
LOCKED. The kit's decap cells have the fillers' LEF class, so a filler removal would take them too.
Fillers (the FILLER cells only) come after the routed ECO stage, and no stage removes fillers from
the whole block. The release 1.2 layout has 5,318 decap cells of 986.8 um2, 4,428 beside the clock
buffers and 890 in the lanes' tiles.

Metal-only fixes
^^^^^^^^^^^^^^^^

``make spare-trial`` puts the nearest free spare NAND2 into the middle net of the worst path into a
class, with both inputs on the old net, and compares the arrival at the old load pin on placement
estimates. The added delay covers the extra wire on the old driver, the gate and its two legs at SS
with the 5% derate.

.. list-table:: One-gate fix, final layout of release 1.2
   :header-rows: 1
   :widths: 30 18 16 18 18

   * - Path into
     - Spare
     - Distance
     - Added delay
     - Class
   * - lanes
     - NAND2 SLVT
     - 9.3 um
     - 51.9 ps
     - loop, other
   * - operand select
     - NAND2 SLVT
     - 9.3 um
     - 27.3 ps
     - operand select
   * - register file
     - NAND2 SLVT
     - 4.7 um
     - 28.4 ps
     - other
   * - open-line table
     - NAND2 RVT
     - 7.0 um
     - 49.4 ps
     - open-line table
   * - response queue
     - NAND2 RVT
     - 10.0 um
     - 112.1 ps
     - west inputs
   * - decoder
     - NAND2 RVT
     - 3.2 um
     - 78.8 ps
     - decoder and encoder
   * - lanes
     - NAND2 RVT
     - 26.9 um
     - 117.4 ps
     - loop, other

A one-gate fix is therefore taken to need 55 ps of setup slack with an SLVT spare in the execute
pipeline and 120 ps with an RVT spare elsewhere. At 941 ps every class of path has at least
127.9 ps, so any one-gate fix can be metal-only. At 833 ps only the west outputs (148.6 ps), the SRAM
reads (209.5 ps) and the scan paths have that much on their worst paths. A fix on a path of the
loop, the operand select, the decoder and encoder, the open-line table, the SRAM writes, the
response queue or the ports' input paths is metal-only at 1.2 GHz only where that path's own slack
exceeds the figure, which ``make path-classes`` and a timing report of the path show. The integration
notes list this by class.

Counters cleared on read
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 clears CORRECTED and UNCORRECTABLE at the edge that captures a read's data (the
interface's access edge), and keeps an event of that edge as a count of 1. It is made on release
1.2's base layers by rewiring spare cells on M2 to M7 and V1 to V6. The RTL, testbench and flow of
release 1.2 stay as they are, so that ``make base`` rebuilds its database. The change to the RTL and
the testbench is a set of patches in ``eco/``, which ``make eco-sources`` applies to a copy under
``build/eco/src``. The patched RTL is synthesized as release 1.2 was, and that netlist is what the
sign-off compares the patched layout with. A later base-layer release takes the patch into
synthesis, and CI runs the flow from the patched RTL through placement at 833 ps to keep that path
open.

Base
^^^^

``make base`` runs the frozen flow at 8 threads and compares the synthesized netlist, the final DEF
and the final database with the SHA-1 of a release 1.2 build, which ``eco/base.sha1`` holds
(``make base-checksums`` writes it from such a build). It needs no tag or history. The netlist's
SHA-1 starts with 58768265. The base has no signal wire or patch on M1. Its nets reach M1 only through
260,268 V1 via points on cell pins, as ``make eco-m1`` counts them.

Counter endpoints on the base
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make eco-endpoints`` times the 32 counter flops on release 1.2's final layout with the flow's
extraction. The worst setup slack into each flop at SS is:

.. list-table:: Setup slack into the counter flops on release 1.2, ps
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Bit
     - CORRECTED, 941 ps
     - CORRECTED, 833 ps
     - UNCORRECTABLE, 941 ps
     - UNCORRECTABLE, 833 ps
   * - 0
     - 312.8
     - 204.8
     - 290.8
     - 182.8
   * - 1
     - 314.2
     - 206.2
     - 289.2
     - 181.2
   * - 2
     - 313.4
     - 205.4
     - 281.6
     - 173.6
   * - 3
     - 305.5
     - 197.5
     - 275.2
     - 167.2
   * - 4
     - 283.7
     - 175.7
     - 298.3
     - 190.3
   * - 5
     - 275.2
     - 167.2
     - 277.6
     - 169.6
   * - 6
     - 283.9
     - 175.9
     - 253.6
     - 145.6
   * - 7
     - 277.7
     - 169.7
     - 283.3
     - 175.3
   * - 8
     - 281.2
     - 173.2
     - 203.6
     - 95.6
   * - 9
     - 273.8
     - 165.8
     - 279.5
     - 171.5
   * - 10
     - 286.0
     - 178.0
     - 283.4
     - 175.4
   * - 11
     - 261.9
     - 153.9
     - 273.3
     - 165.3
   * - 12
     - 252.2
     - 144.2
     - 281.8
     - 173.8
   * - 13
     - 184.8
     - 76.8
     - 272.2
     - 164.2
   * - 14
     - 171.6
     - 63.6
     - 232.4
     - 124.4
   * - 15
     - 185.0
     - 77.0
     - 235.2
     - 127.2

The worst of them are the increment's carry paths into the top bits and the reset's paths into
the low bits of CORRECTED. The paths from the event registers have 292.5 ps (CORRECTED) and 373.4 ps
(UNCORRECTABLE) at 833 ps, because the counters are short. Hold at FF is at least 29.2 ps on every
counter flop. An RVT gate on every D pin (up to 120 ps) would therefore fit at 941 ps but not into
bits 13 to 15 at 833 ps, so no new gate goes on a counter's D pin, event path or carry.

Patch logic
^^^^^^^^^^^

Every counter bit changes its next state, so all 32 flops are changed endpoints. None has a clock
gate: they are clocked by the free-running tree, and synthesis built each flop's enable into its D
logic. The base netlist gives each bit the same form. An OAI22 holds the bit unless it is loaded or
counting, and an AOI22 or an AOI21 before it gives the loaded value. The load term is one NAND2 per
counter, of the inverted reset and the inverted write strobe to the counter's address, whose output
(the reset or the write) forces every bit's count term off through one inverter and enables the
bit. Bit 0's value gate is an AOI22 whose B1 is the write strobe and whose B2 the held data bit 0.

With ``a2`` the access to address 2 (``busy`` and held address 2) and ``hw`` the held write bit,
the patch for CORRECTED is:

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - Pin or net
     - Release 1.2
     - Release 1.3
   * - load NAND2, B
     - not (write strobe and ``a2``)
     - not ``a2``, so the load is reset or ``a2``
   * - bit 0 AOI22, B1
     - write strobe and ``a2``
     - ``a2`` and not reset
   * - bit 0 AOI22, B2
     - held data bit 0
     - held data bit 0 if ``hw``, else the event

On a read, the load term then forces bits 1 to 15 to zero through their reset term, and bit 0
loads the event through its existing load path. On a write, every bit loads the held data as
before, and otherwise nothing changes. UNCORRECTABLE takes the same three changes with address 3
and its own event. The patched netlist is proved equal to the patched RTL (``make eco-equiv``),
and the sign-off's equivalence check compares it with the resynthesized netlist.

Mapping
^^^^^^^

Seven gates serve both counters, all in cluster 96, which lies between the two counters' bit 0
gates (3.9 um from their midpoint). The ECO stage picks the nearest cluster whose gates are all
free. Distances are from the spare's centre to the centre of each cell it drives, in x plus y.

.. list-table:: Spares of cluster 96
   :header-rows: 1
   :widths: 18 16 40 26

   * - Spare
     - Cell
     - Function
     - Drives, distance
   * - ``spare_96_inv_0``
     - INVx2
     - ``hw`` from the held write bit's QN
     - the two bit 0 gates, 1.2 and 0.7 um
   * - ``spare_96_ao22``
     - AO22x1
     - not ``a2``, as an OR of QN of ``busy`` and not address 2, each input pair tied
     - NOR2, 3.0 um; CORRECTED's load NAND2, 4.5 um
   * - ``spare_96_nand2``
     - NAND2x1
     - not ``a3``, of ``busy`` and address 3
     - AOI21, 0.7 um; UNCORRECTABLE's load NAND2, 5.7 um
   * - ``spare_96_nor2``
     - NOR2x1
     - ``a2`` and not reset
     - CORRECTED's bit 0 AOI22, 4.3 um
   * - ``spare_96_aoi21``
     - AOI21x1
     - ``a3`` and not reset, as a NOR2 with A1 and A2 tied
     - UNCORRECTABLE's bit 0 AOI22, 5.0 um
   * - ``spare_96_aoi22``
     - AOI22x1
     - held data bit 0 if ``hw``, else CORRECTED's event
     - CORRECTED's bit 0 AOI22, 3.0 um
   * - ``spare_96_oai22``
     - OAI22x1
     - held data bit 0 if ``hw``, else UNCORRECTABLE's event
     - UNCORRECTABLE's bit 0 AOI22, 5.1 um

Every input comes from a net that already runs beside the counters: the QN of ``busy``, the held
write bit, the held data bit 0 and the held address bits, their existing inverters and decodes,
the reset net that the ring's synchronizer samples, and the inverted events on the nets that feed
the counters' increment terms. The cluster's other eight cells (the two flops, the two tie cells, an
inverter, the buffer, the OAI21 and the XOR2) stay free and tied.

The base's inverter of held data bit 0 (``_067744_``) drove only the two bit 0 gates and is left
without a load. It stays in place with its input on its old net, so that the held data register
drives the same load and no wire is added for a tie. Its output net has no wire.

What the patch adds
^^^^^^^^^^^^^^^^^^^

New gates sit only on the paths from the access registers and the reset, which have over 160 ps
at 833 ps, and on a second event path into bit 0, through one new gate and bit 0's value gate,
which is shorter than the increment's path that the event still takes. The new loads on the event
nets cost those paths 7.5 ps (CORRECTED) and 19.8 ps (UNCORRECTABLE). The reset no longer reaches
CORRECTED's load term through the write strobe, so its bits 0 to 10 gain 50 to 70 ps. The patched
layout's figures are in the change's run record. At 833 ps the worst counter flop keeps
61.9 ps (bit 14 of CORRECTED, 1.7 ps less, from the rerouted nets), the worst path through a used
spare has 165.7 ps, and the event paths keep 285.0 and 353.6 ps. Hold at FF on the counter flops
is at least 29.3 ps.

RTL freeze
----------

The RTL was frozen at commit 36ad9ad. From then on the outline is fixed at a die of 167.616 x
140.400 um with the core of 163.296 x 136.080 um at (2.16, 2.16), and the pin order is fixed by
``flow/pin_order.txt``, which ``make pin-order`` holds every layout to. A later change to the RTL
needs a reason from a report, a review finding or a failing test, written in its commit. Coverage and
the mutant checks run in CI from freeze on.

The decoder leg changed the RTL after freeze, in commit ff3c376, because requirement 8 names the
decoder as the third leg of the bypass and the frozen design left it out. The change was reviewed
as a plan first (DR-21 to DR-28 in the design review). It adds the two copies of the decoder's
output, 530 flops, and keeps the outline and the pin order.

The 1.2 GHz grade changed the RTL after release 1.0, in commit 65150a0, because the trial layout at 833 ps (run fast-1)
had its worst sign-off path from the ``rdd_`` pins into the entry states, the one path that broke
the pin-to-flop rule. The open-line table now takes each arrival from the decoder's east register.
The change was reviewed as a plan first (DR-29 to DR-40). It adds no register and keeps the outline,
the pin order and every cycle relation at the ports.

Compact derivative
------------------

This section describes release 1.4's derivative, laid out at 941 ps alone. It is withdrawn and stays
buildable from tag v1.4. Release 1.5's base layers keep its outline, pins and floorplan and supersede
it under the same level name, and the next section gives where they differ.

A cost-reduced controller places its four subchannel blocks side by side at a 150 um pitch on the
chip's bump lattice. The bumps stand on a 25 um checkerboard, 50 um apart for each rail, and each
block's static drop is signed off for one phase of that pattern, so every instance must stand on the
50 um lattice at that phase. The released die, 167.616 um wide, needs a 200 um pitch in line. The
derivative ``nma_compact`` is the same block with release 1.3's function, laid out at 941 ps in a die
at most 150.0 um wide and 140.4 um tall, with base layers of its own. Its limits are those of ``nma``
with goals on the die's width, height and area, in ``signoff/nma_compact.limits.toml``. ``nma`` and
``nma_fast`` keep release 1.3's patched layout.

Sources and settings
~~~~~~~~~~~~~~~~~~~~

The derivative's sources are release 1.3's: ``rtl/`` and ``tb/`` with the patches in ``eco/`` applied
to a copy under ``build/eco/src``. It is synthesized with the 833 ps constraints, as the released
layout is. Synthesized with the 941 ps constraints, the netlist had 45 um2 less area, but synthesis
estimated it 280 ps short of 941 ps against 171 ps short of 833 ps for the netlist built at 833 ps,
so the faster netlist was kept. The layout is built with ``constraints/func.sdc`` at 941 ps.

One set of stage scripts serves both outlines. Each level's floorplan choices stand in its settings
file, and a script reads a choice from there only where it used to hold the value itself.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Released layout
     - Derivative
   * - settings
     - ``flow/levels/nma.tcl``
     - ``flow/levels/nma_compact.tcl``
   * - make variables
     - defaults of ``flow/flow.mk``
     - ``flow/levels/nma_compact.mk``
   * - build folder
     - ``build/nma``, patched in ``build/eco``
     - ``build/nma_compact``
   * - layout constraints
     - ``constraints/func_fast.sdc`` (833 ps)
     - ``constraints/func.sdc`` (941 ps)
   * - bump sources
     - ``signoff/power.toml``
     - ``signoff/power_compact.toml``
   * - used spares
     - ``flow/spares_used.txt``
     - ``flow/levels/nma_compact_spares_used.txt`` (none)
   * - views
     - ``views/``
     - ``views/nma_compact/``

``make base`` still rebuilds release 1.2's netlist, DEF and database from the generalized scripts
and compares them with ``eco/base.sha1``. They matched bit for bit after each change to the
scripts.

Outline
~~~~~~~

The height stays at the released 504 rows, 136.080 um of core, so the eight-row step and the macros'
M4 track alignment stand, and every west and east pin keeps its place. The south pins keep their
places from the south-west corner. A die of at most 150.0 um leaves at most 145.68 um of core inside
the 2.16 um margins, and the largest width on the 0.432 um grid is 337 columns.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Released layout
     - Derivative
   * - core
     - 163.296 x 136.080 um
     - 145.584 x 136.080 um
   * - die
     - 167.616 x 140.400 um, 23,533.3 um2
     - 149.904 x 140.400 um, 21,046.5 um2
   * - core width left by the macro rows
     - 62.7 um
     - 45.0 um
   * - west band, gap between the rows, east band
     - 22.1, 20.5, 20.0 um
     - 22.1, 1.1, 21.8 um
   * - free rows
     - 15,775.7 um2
     - 13,445.0 um2 (14.8% less)
   * - free-row density before placement
     - 51.1%
     - 59.9%
   * - free-row density after placement
     - 57.0%
     - 65.5%
   * - free-row density of the final layout, and with decap
     - 60.7%, 66.6% (release 1.3)
     - 69.3%, 75.7%
   * - core utilization of the final layout (cells, taps, spares and macros)
     - 61.2% (release 1.3)
     - 67.1%

The free rows are the rows outside the register file's four slice regions and the clock gate square.
Macros, their 2 um halos and the pin channels hold no rows. The free-row density is the area of the
standard cells, taps and spares that stand in them over their area, without decap and fillers.
The floorplan prints it before placement and ``scripts/check_floorplan.tcl`` holds it to the level's
limit after placement. The derivative's limit, 72%, was set before its first placement from the
estimate of 69% with spares, and 3 points for the repair buffers of placement.

Macro rows
~~~~~~~~~~

The narrower core takes 17.7 um from the free width. A row piece under 14 um beside a macro gets no
tap and is left out, so a band or a gap under 16 um, the 14 um and a 2 um halo, holds no rows at all.
The first trial took the width from the bands and kept the gap at its 18 um minimum, which left a
west band of 12.0 um and an east band of 14.9 um without rows. Its free-row density after placement
was 73.2%, over the limit. No pin edge faces the gap between the rows, since the east macro of the
64x64 row and the west macro of the 128x64 row turn their backs to it, so the gap holds nothing that
the bands need. The rows now stand 1.08 um apart, and the bands keep their released widths.

The 128x64 row starts at x = 80.082 um, 19.44 um west of its released place. That is nine steps of
the 2.16 um core straps and a whole number of M4 and M5 tracks, so the core straps and the tracks
meet its pin edges as in the released layout. At 79.434 um, 0.648 um off that step, the detailed route
left 536 violations on M4 at the row's pin edges (trial 3 of run compact-1).

Register file and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~

The four slice regions keep the released size, fill, channels and depth: 30.0 x 24.0 um at 55%,
8 um apart, 6 um below the 128x64 row and centred on it, now at x = 69.0 to 137.0 um. The channels
between them carry the slices' shared selects, the gated clocks from the clock gate square and nets
from the west half to the east pins. In the first trial that was routed, they held 8 of the 12 gcells
over capacity after the first global route. A placement blockage at 50% density over both channels keeps global placement to half
their rows, and the legalizer, which takes every blockage as a hard one, runs after the blockages
are removed.

Each SRAM write-mask pin is tied high. The repair gives every such pin a tie cell of its own, which
legalization puts into the nearest row at the pin's height. For a pin in a channel that row lies
beyond the facing macro, so 64 tie wires per macro crossed over a macro where the macro grid leaves
few tracks. The derivative's ties are gathered eight pins to a cell, placed in the first row below
the macro's halo at the mouth of its channel (``flow/macro_ties.tcl``): 589 pins on 74 ties.

Clock, grid and scan
~~~~~~~~~~~~~~~~~~~~

The clock, grid and scan are built by the released scripts. The trunk of two BUFx16f runs from the
south-west corner to the register centre at (65.8, 60.0) um, 3 um west of the slices, where the
loop's registers and, east of them, the decoder take the clock, as in the released layout. The straps keep their widths and
pitches from the die's origin, so the M9 straps under the bumps keep their place relative to the
die. ``signoff/power_compact.toml`` holds the derivative's own bump sources, from
``make compact-power-sources``: 6 x 5 sites from (12.45, 20.20) um at 25 um, 15 for each rail, with
35 feed points a rail on the M9 straps under the pads.

Global route
~~~~~~~~~~~~

With the channels capped and the ties gathered, the repaired global route of the derivative leaves
11 to 13 tracks over the capacity that the 25% adjustment leaves, one track in each gcell. Nine of
the thirteen in trial 4 lay at macro pin edges, where that capacity is 3 to 9 tracks, and the
router reported free tracks beside each. The derivative's settings let the detailed route start with
up to 16 tracks over the adjusted capacity, where the released layout allows none. In the final
layout the first route leaves 5 tracks and the repaired one 11, and the detailed route and the
routed repair end with no violation (run compact-1, trial 6).

Spares and decap
~~~~~~~~~~~~~~~~

The spare grid, clusters and cover are the released ones. Closed at 941 ps alone, the derivative's
classes of path keep less slack than the released layout does at 941 ps, which was closed at 833 ps.
A one-gate trial with an RVT spare added 42 to 141 ps, so every unit of the dense grid takes SLVT
gates: the execute pipeline, the decoder, the encoder and the open-line table. The ports, the
response queue, the ring and the other units of the coarse grid keep RVT.

The decap is sized by the clock tree's local charge. A clock edge draws the charge of its buffer's
output net from the rails within a few tens of picoseconds, and decap near the buffer supplies it
before the grid can. Each clock buffer gets decap of the capacitance that its output net switches,
pins and global-route wires at SS, in the free sites of its row and the two rows above and below,
within 4 um to either side. A gate pair of a DECAPxN cell is counted at the input capacitance of an
INVx1 (0.579 fF), whose devices are the same. The 1,433 clock buffers switch 17.5 pF. The decap
stage placed 15.2 pF in 5,158 cells (918.0 um2), and 978 buffers have their whole share beside
them, the rest as much as the free sites allow. The decap has no effect on the static drop that the
2% limit judges, and no dynamic drop analysis was run.

Figures
~~~~~~~

The derivative's layout and its figures are recorded in run compact-1, and its sign-off in the
sign-off run records. At placement the cells, taps, spares and macros take 64.4% of the core by the
floorplan check's count, whose window for the derivative is 52 to 72%, and 65.5% of the free rows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - core, die
     - 145.584 x 136.080 um at (2.16, 2.16), 149.904 x 140.400 um
   * - macro rows
     - x = 24.30 to 79.00 and 80.08 to 125.98 um
   * - slice regions
     - x = 69.0 to 137.0 um, y = 42.6 to 98.6 um
   * - spares
     - 89 clusters, 1,335 cells, 181.7 um2
   * - decap
     - 5,158 cells, 918.0 um2, 15.2 pF

Compact derivative at both grades
---------------------------------

Release 1.4's derivative was closed at 941 ps alone, so its core classes of path kept 31 to 76 ps
on their worst paths, where a one-gate fix adds about 60 ps with an SLVT spare and 120 ps with an
RVT one. Release 1.5 rebuilds its base layers the way the released layout is built: one layout,
built with the 833 ps constraints, signed off as ``nma_compact`` at 941 ps and as ``nma_compact_fast``
at 833 ps (``signoff/nma_compact_fast.toml`` with the locked ``signoff/nma_compact_fast.limits.toml``).
The outline, the pins and ``flow/pin_order.txt`` stay exactly those of release 1.4's derivative, and
the locked limits of both grades hold the die area to 21,046 to 21,047 um2. Release 1.4's derivative
is withdrawn. It stays buildable from tag v1.4, and the section above describes it.

Density limits and decap budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These limits were set before the first trial at 833 ps, from run compact-1. The free rows hold
13,445.0 um2.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Limit
     - Derivation
   * - free-row density at placement
     - 72%
     - as set for release 1.4, from the 69% estimate with spares and 3 points of placement repair
   * - free-row density routed, before decap
     - 76%
     - the placement limit and the 3.8 points that the tree, the hold buffers and the routed repair
       added between placement and the final layout in compact-1 (65.5% to 69.3%)
   * - decap budget
     - 1,055 um2
     - the charge that the clock buffers switch, 17.5 pF in compact-1, at the 16.6 fF/um2 of the
       mix of DECAPx10 to DECAPx2 placed there
   * - free-row density routed, with decap
     - 84%
     - the routed limit and the decap budget, 7.8 points of the free rows, rounded up

The 833 ps repair adds about 320 um2 (2.4 points) to release 1.4's 69.3%, so the layout is expected
near 72% routed. The routed figure and the figure with decap are judged by
``scripts/check_floorplan.tcl`` on the final layout with ``NMA_CHECK_STAGE=routed``.

The placement target of the global placer bounds the local density of its bins. A bin at the target
gains about 4 points to the final layout and needs about 7.8 points of decap beside its clock
buffers, so the target must stay at 72% or below for the decap to find room in the fullest bins.
Release 1.4's target of 0.72 is kept, and the trials judge lower ones by their overflow.

In release 1.4 the decap stage placed one cell in each free gap, and only where the gap was two
sites wider than the cell. That left free sites beside the clock buffers that lacked their share,
in wide gaps and in gaps under eight sites. Release 1.5 fills a gap with abutting cells, down to
DECAPx1, for as long as a buffer whose zone holds the gap lacks charge, and gives each cell to the
buffer in that zone that lacks the most.

Port margin
~~~~~~~~~~~

Release 1.4's timing model gave ``mrq_addr[23]`` 11.8 ps more inside the block than the flow's path.
The derivative's stages therefore repair the west and east port paths against the port delays plus
12 ps (``flow/port_margin.tcl``, with ``port_margin`` in the settings), so that a port path repaired
to zero at 833 ps still meets its inside budget in the model. The sign-off constraints are not
changed. ``make compact-check-views`` judges the models of each routed trial at both periods.

Floorplan and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~

Built with the 833 ps constraints, compact-1's floorplan places at 66.3% of the free rows and routes
at about 70.5%, 77.7% with the decap, within the limits above. Its repaired global route leaves one
track over the adjusted capacity in each of a few gcells, with free tracks beside each, in the logic
and at the macro pin edges. Three trials against their causes, recorded in run compact-2, moved that
remainder without removing it: global placement judging congestion against the router's adjusted
capacity, each macro's pin ties placed beside its own pin edge, and both with a placement target of
0.68. None was kept. The layout built keeps compact-1's settings, the port margin, the decap fill and
SLVT spares in the pending-write store, and its repaired route leaves 8 tracks in 8 gcells: four in
the logic, two over the request-metadata macro beside its pin edge, and two at the clock pins of the
128x64 macro at x = 103.25 um, whose pin edge lies 0.11 um inside its gcell. The level's allowance is
that remainder, 8 tracks, where the released levels allow none, and it is listed as open. The
detailed route ends with no violation.

Spares and the one-gate fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Built at 833 ps, the derivative's classes of path keep 131 to 306 ps at 941 ps on their worst
paths, against 31 to 274 ps in release 1.4, and 23 to 198 ps at 833 ps. A one-gate trial takes 44
to 97 ps of slack with an SLVT spare and 122 ps with the response queue's RVT spare, 30 um away.
Every unit of the dense grid keeps SLVT spare gates, and the pending-write store takes them too,
because its worst path ends at a write macro's address pin in a channel, where the nearest RVT spare
stood 51 um away and took 328 ps. At 941 ps every class keeps what a one-gate fix with its unit's
spare takes. At 833 ps the scan, east input, west output, SRAM read and crossing classes keep it,
and the loop just does (47.9 ps against 43.8 ps). The table is in run compact-2 and the integration
notes.

Decap
~~~~~

The 1,536 clock buffers switch 17.3 pF. The decap stage places 16.4 pF in 7,110 cells (1,035.7 um2,
within the budget of 1,055 um2), and 1,228 buffers have their whole share beside them. The other 308
stand where the free sites of their zones lie in gaps too narrow for a DECAPx1 with a site at each
end, or where the fill from a gap's west end put the cells beyond their reach (run compact-2). The
shortfall is listed as open. The decap has no effect on the static drop that the 2% limit judges,
and no dynamic drop analysis was run.
