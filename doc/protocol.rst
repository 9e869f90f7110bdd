Open-line protocol models
=========================

The ordering and replay rules of the open-line table are checked by two Murphi
models in ``protocol/``. The message model follows the requests, fetches, fill
sectors, replays, evictions, credit returns and core resets that pass between
the transaction layer, the block and the DRAM scheduler. The pipeline model
follows P1 to P8 cycle by cycle with the open-line table, the request slots,
the decoder's stages and the two copies of its output, the data SRAM's read
and write ports, the poison bits and the register file, and a core reset can
arrive in any cycle. It holds only the stalls and bypasses that the plan
states. Both run at the smallest size at which requests collide: two lines,
two open-line entries, two request slots and one credit of each kind, with
the exceptions given below.

``make model`` generates each verifier with rumur, compiles it with
``cc -O2 -mcx16`` and runs it on four threads (``MODEL_THREADS``) with a limit
of five minutes. A counterexample, a verifier error or a run past the limit
fails the target. The target is not part of CI.

The models were written alongside the first RTL of the open-line table and the
request slots, not before it. The two rules that they changed, ``mrq_up``
held low until the drained writes have left and fill sectors refused while
``mrq_up`` is low, were applied to that RTL afterwards.

The decoder leg was added to the pipeline model when the plan moved the
opening of an entry to the transfer of its second fill sector. The east
register stage was added when every ``rdd_`` pin had to reach a flop at the
edge, so that the entry now opens one edge later, as its second sector leaves
the east register, and the replay walk may start from that register.

Checked properties
------------------

Data is modelled as a small counter for each 16-byte window, and an atomic adds
one to it. A reference memory is updated at the point where a request takes
effect, so a lost update or a stale read shows as a difference between the
reference and the value that the block or the scheduler holds. Values are kept
relative to the scheduler's memory, which removes states that differ only by a
constant.

Same-line order is checked with a sequence number for each accepted request,
counted from the oldest request of that line that has no response yet. A
response must carry number zero.

.. list-table::
   :header-rows: 1

   * - Property
     - Model
     - Fails when
   * - open line holds the current data
     - messages
     - an OPEN entry holds a value other than the reference
   * - memory is current when no write is pending
     - messages
     - the scheduler's memory misses a write that has left the block
   * - memory is current when no update is in flight
     - pipeline
     - the scheduler's memory misses an update that has left P8
   * - one entry per line
     - both
     - two live entries hold one line
   * - parked request belongs to its entry
     - messages
     - a pending list names a free slot or a slot of another line
   * - filling entry has a parked request
     - messages
     - a FILLING entry has an empty list
   * - mrq credits are conserved
     - messages
     - the block's fetch credits, pulses in flight and the scheduler's credits exceed one
   * - wrd credits are conserved
     - messages
     - the same for write credits, counting the answered write still in the block
   * - register file keeps one entry per window
     - pipeline
     - two register file entries hold one window
   * - register file window belongs to a live entry
     - pipeline
     - a register file window outlives the OPEN state of its entry
   * - pipeline request matches its entry
     - pipeline
     - a request in P2 to P8 finds its entry evicted or holding another line,
       except the writes that P7 and P8 drain after a core reset
   * - decoder sector belongs to its entry
     - pipeline
     - a sector in a decoder register or a copy names an entry that is invalid
       or holds another line
   * - request takes effect before its fill data is visible (assertion)
     - pipeline
     - a request leaves P3 while the fill data of its sector is neither in the
       row that it read from the data SRAM nor given by the decoder output or
       a copy
   * - poison bit is stale at P3 (assertion)
     - pipeline
     - a request leaves P3 with a poison bit other than the one that the fill
       gave its sector
   * - operand or sibling window is stale at P3 (assertion)
     - pipeline
     - a request leaves P3 with an operand or sibling window other than the reference
   * - fill carries stale data (assertion)
     - both
     - the scheduler answers a fetch with data older than the reference
   * - same-line response out of order (assertion)
     - both
     - a response is not the oldest outstanding one of its line
   * - unexpected message (assertions)
     - both
     - a fill sector reaches an entry that is not FILLING or already has that
       sector, a credit overflows its counter, or the scheduler receives a
       fetch or write beyond its credits
   * - every accepted request is answered (liveness)
     - messages
     - some reachable state has no path to a state in which every accepted
       request has been answered and both credits are back in the block
   * - deadlock
     - pipeline
     - a state with a request outstanding has no move that changes it

The liveness property of the message model is checked by rumur as stated:
from every reachable state, a state that satisfies it must be reachable. The
transaction layer can stop sending at any point, and the property only holds
in that phase, so the check asks whether every accepted request can still be
answered once no more arrive. A core reset is not allowed in that phase,
because it would answer the property by forgetting the requests. The check does
not assume fairness, so a request that a hostile schedule could starve forever
while another schedule answers it is not reported.

The pipeline model is too deep for rumur's liveness check, which needs one pass
over the states for every cycle of the longest drain. It uses the verifier's
deadlock check instead. Once the transaction layer stops, a state in which
every move leaves the state as it was is reported, and the empty state leaves
by letting requests resume. A core reset is not allowed once the transaction
layer has stopped, for the same reason as in the message model. A livelock in
which the state keeps changing without a response is not found by this check.

The new property of the pipeline model uses a flag that is not in the
hardware. A data SRAM row gets it when the fill writes the sector, a held row
gets it when it is read from a row that has it or takes the decoder output or
a copy, and a waiting request keeps it. Sources from P4 to P8 and the register
file do not set it, so the check at P3 holds only if the data SRAM read or the
decoder leg covers the fill of every sector, whatever newer source also
matches.

Message model
-------------

``protocol/olt_messages.m`` models each open-line entry with its state, line,
received fill sectors, data and pending list, the two request slots, a fetch
queue of two, a response queue of two, the answered write that has not yet left
on ``wrd_``, both credit counters and ``mrq_up``. The scheduler holds one fetch,
a memory for each line and its own view of both credits. Fill sectors and
credit returns travel as messages that can arrive at any later step. Fetches
and writes are taken by the scheduler in the order the block sends them.

The pipeline is one register between the tag compare and the point where a
request takes effect, which is where a write or atomic takes its ``wrd_``
credit. Eviction is a step of its own that may take any entry the victim rule
allows, so every LRU order is covered.

A fill sector arrives in this model when it leaves the east register, which is
where the entry opens, and the model has no decode latency. A message may
arrive at any later step, so the east register only adds delay that the model
already allows, and its rules stay as they were. Its data step at the arrival
stands for the decoder leg, whose timing the pipeline model checks.

A core reset clears the block, loses every fill sector and credit return in
flight and makes the scheduler drop its fetch and keep its credits. An
answered write that is still in the block leaves on ``wrd_`` during or after
the reset. An unanswered one either leaves or is lost, and the reference falls
back to its old value when it is lost. ``mrq_up`` rises in a step of its own
after the reset has ended, and the scheduler then grants its credits again.

Pipeline model
--------------

``protocol/olt_pipeline.m`` advances every stage at each clock edge. The inputs
of one cycle are chosen together and then the edge is taken, so no state is
stored between the two. The inputs are a request at the port, a fill sector
from the scheduler (sector 0 clean, sector 0 uncorrectable, or sector 1), an
eviction, a write credit return and a response transfer. A core reset edge is
a move of its own that can be taken in any cycle, and a longer reset is a run
of such edges.

The model holds P0 to P8, the open-line table with its pending lists, the
request slots, the fetch queue, the four decoder registers and the two copies
of the decoder output, the data SRAM rows, the poison bits, a register file of
two entries, the ``wrd_`` credit counter, the response queue and the count of
edges since the last reset edge.

A fill sector enters the east register at the edge where it transfers on
``rdd_``. The edge at the end of the register's cycle marks the sector as
received and, when it is the second sector of its fetch, sets the entry OPEN.
The sector moves through the syndrome and error location stages into the
decoder output, where it is four cycles after its transfer. In that cycle it
holds the write port of the data SRAM, and the edge at its end writes the
sector and its poison bit and loads copy 1. Copy 2 takes copy 1 at the next
edge.

The replay walk keeps to one entry until its list is empty, and a new walk
starts only in a cycle in which no replay is in P1. It takes the OPEN entry
with a list that has the lowest index. When there is none, it takes the entry
whose second sector is in the east register, if that entry has a list, and
reads its head slot in the register's cycle. The first parked request is then
in P1 two cycles after the transfer and reaches P3 in the cycle in which the
second sector is in the decoder output, as before the east register. An entry
that cannot start in that cycle starts later from its OPEN state. A replayed
request in P1 goes on to P2 without a second tag compare as soon as P2 and a
response slot are free.

With one fetch credit, returned with the second sector, the second sectors of
two fetches are at least two cycles apart. Setting ``HELD_FETCHES`` to 2 lets
the scheduler take a second fetch once it has sent the first sector of the
first, and the credit then returns with that sector. The sectors of the two
fetches interleave, so two entries can open at consecutive edges, and the
second then finds the walk busy with the first while its own second sector is
in the east register. To keep that run short, the scheduler sends a sector in
every cycle in which it holds two fetches.

P2 holds the data SRAM output of the read issued at the end of P1, or of the
read that P2 issues again at the end of every cycle that it waits. A row read
at the edge of a write returns the old data, so the row that a request holds
at P3 has the writes made up to three cycles before. The poison bits are flops
read in P1 and again by a waiting P2, and in the cycle in which a sector leaves
the decoder that read takes the bit from the decoder output instead.

The write port of the data SRAM goes to the decoder output first, then to the
P7 write and then to the register file drain. The bypass at P3 takes the P4
result of an integer atomic, then the P5 to P8 sector registers, then the
register file, then the decoder output, copy 1 and copy 2, and then the held
row S3. The decoder leg gives the sector with its poison bit, and every other
source gives a sector that a request changed, which is never poisoned. S3 is
refreshed with the result in every cycle that the request waits. A request
waits at P3 while a floating-point atomic to its entry is in P4 to P6, and a
write or atomic waits there for a ``wrd_`` credit and a register file
reservation. A register file entry is reserved when its request leaves P3 and
counted free once its SRAM write is granted. It stays readable for two cycles
after that write.

A reset edge clears every unit except P7 and P8, which shift on, so the
requests that were in P6 to P8 leave on ``wrd_`` in the next three cycles and
those in P4 and P5 are lost. The reference of each line falls back to the
value that the drained writes leave. Requests are accepted again from the
second edge after the last reset edge. ``mrq_up`` rises at the third, and the
scheduler then grants the fetch credit and both write credits again. The
scheduler counts the credit of a write only while ``mrq_up`` is high, so a
drained write that left after ``mrq_up`` had risen would overflow its count.

The register file has two entries. That is the smallest size at which the
reservation can refuse a request while a window waits for the write port, and
at which a reused window and a held window exist at once.

The integer atomic has its result at P4 and the floating-point atomic at the
end of P6. Until then the sector registers of a floating-point atomic hold the
old sector, so a bypass that used them would be seen as a stale operand.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
   * - message model
     - 519,352
     - 3,489,350
     - 14 s on four threads
   * - pipeline model
     - 6,687,864
     - 29,209,561
     - 208 s on four threads
   * - pipeline model, ``HELD_FETCHES`` at 2
     - 7,224,952
     - 31,301,593
     - 316 s on four threads, past the limit

The first two rows come from one ``make model`` run on four threads with the
east register stage, for the commit that adds it. The third row is a run of
the same model by hand without the time limit, so ``make model`` keeps one
held fetch. Before the east register stage the pipeline model had 6,792,568
states in 180 s, and before the decoder leg it had 1,427,764. On two threads
it took 357 s before the east register stage, past the limit, so
``MODEL_THREADS`` is 4.

A replayed request in P1 used to pass the tag compare again, so it parked
behind the rest of its list. Two requests parked on one line then changed
places at every edge and were never answered, and the deadlock check did not
report it because the state kept changing. The figures before the east
register stage therefore did not cover the replay of a second parked request.

With the scheduler sending a sector in every cycle while it holds two fetches
the two-fetch run took 316 s. Without that limit it passed 24 million states
in four minutes with its queue still growing.

Neither model found an error against the plan or the east register stage. The
decoder leg has no cycle to spare. The data SRAM read covers the fill writes
made up to three cycles before P3, and the decoder output and its two copies
cover the three cycles after. Before the east register stage, leaving out
copy 2, or starting the replay walk in the cycle in which the second sector
transfers, failed the new property in a few thousand states.

The poison bit that P1 and a waiting P2 take from the decoder output is never
needed. A request reaches P3 two cycles after its last poison read at the
earliest, so a sector that left the decoder in the cycle of that read is still
in copy 2, and the leg's poison bit overrides the held one. Before the east
register stage, with that path removed the model explored the same 6,792,568
states without an error. The plan can drop the path. The model keeps it,
because the plan states it. The read that P2 repeats while it waits is still
needed for the data, as the broken rules below show.

Decisions
---------

The models needed these decisions, and the RTL must follow them:

* ``mrq_up`` rises only after the core reset has ended and the last answered
  write has left on ``wrd_``. This is the rule change described under
  counterexamples.
* A request takes effect, for ordering and for data, when it leaves P3. A
  read's data and an atomic's old value are those of that cycle.
* A request takes a response slot when it moves from P1 to P2. A request that
  parks at P1 takes none.
* An entry becomes OPEN at the edge where its second fill sector leaves the
  east register. The replay walk may start in that register's cycle, from the
  register's entry and the other sector's received mark, only when no OPEN
  entry with a list is waiting and no replay is in P1. The first replay is
  therefore in P1 two cycles after the transfer, as it was when the entry
  opened at the transfer.
* A replayed request in P1 goes to P2 without a second tag compare. The model
  before the east register sent it through the tag compare again, which
  parked it behind the rest of its list.
* Both fill sectors hold the data SRAM's write port, each in the cycle in
  which it leaves the decoder.
* The copies of the decoder output are matched by entry and sector, and so is
  the decoder output for the poison read at P1 and P2.
* A write or atomic to a poisoned sector waits at P3 for a ``wrd_`` credit and
  a register file reservation like any other, and takes neither when it
  leaves, because it changes nothing and sends nothing.
* The core reset clears the four decoder registers and both copies at its
  first edge. A copy of the model that leaves them has a sector for a cleared
  entry in the decoder.
* A register file write from P7 that wins the write port releases the entry of
  the same window. The entry is reused by the request now in P6 at the same
  edge, which then holds it again.
* The scheduler returns a fetch credit after it has sent both sectors of the
  fetch, and a write credit after it has completed the write.
* The ``rdd_`` input register takes no sector in a cycle in which ``mrq_up``
  is low. The message model loses every fill sector in flight at a reset, and
  with a reset of a single cycle this holds only if a sector that the
  scheduler sent before it saw ``mrq_up`` fall is refused after the reset has
  ended.

Counterexamples
---------------

Writes drained after a reset overrun the write credits
   A write or atomic passes P3 and takes the only ``wrd_`` credit. A core
   reset asserts for one edge while the write is in P7, and its response has
   already transferred. ``mrq_up`` rises with the end of the reset, the
   scheduler grants its credit again, and the block's counter reads one. The
   answered write then leaves on ``wrd_``, so the scheduler holds a write
   and has granted a credit for its only buffer. The next write overruns it.
   With the credit invariant removed, the scheduler's own count of free
   credits overflows when it completes the drained write.

   Rule: ``mrq_up`` stays low until the core reset has ended and the writes
   that were in P6 to P8 have all left on ``wrd_``. The scheduler grants its
   credits only after that, so every write that the block sends afterwards
   holds a credit that was granted after the reset.

   Test: the top-level smoke bench ``tb/unit/nma_smoke_tb.sv`` (``make
   units``) pulses the core reset for one cycle at the edge where an atomic's
   response transfers and fails if a drained write leaves with ``mrq_up``
   high. The top-level testbench's ``+test=core_reset`` run drives the same case
   in eight rounds. It issues atomics to one open line, some with another
   line's fill in flight, and pulses ``rst_n`` low for one cycle zero to three
   cycles after the first response has transferred. It fails if a write
   accepted before the reset leaves on ``wrd_`` with ``mrq_up`` high, and a
   read taken in the first cycle in which ``req_ready`` is high must return the
   value left by the answered atomics.

The decoder leg found no counterexample against the plan. The three cases in
which its broken copies failed are driven by the top-level testbench's
``+test=decoder`` run, because an RTL that gets the leg wrong fails only there.
In each, the addressed entry first holds another line with different data, so
that a stale row shows at the ports. A line that was open before a
core reset serves when the fetch after the reset names the same ``mrq_id``,
because the data SRAM keeps its rows through a reset.

Fill sector in copy 2 (``leg_copy2``)
   An atomic misses on sector 0 of a line. The scheduler sends sector 0 in
   cycle t and sector 1 in cycle t+2. The atomic is in P3 in cycle t+6, while
   sector 0 is in copy 2. It must be answered in cycle t+9 with the fill data
   as the old value, and its ``wrd_`` sector must carry the fill data changed
   by the operand. The same holds with sector 1 sent one cycle or three
   cycles after sector 0, which puts sector 0 in copy 1 or in the data SRAM,
   and for a second atomic to the same word parked behind the first, which
   must see the first atomic's result.

Fill sector in the decoder output (``leg_open``)
   An atomic misses on sector 0, and the scheduler sends sector 1 in cycle t
   and sector 0 in cycle t+1. The walk starts in cycle t+2 from the east
   register, the entry opens at the end of that cycle, and the atomic is in P3
   in cycle t+5, when sector 0 leaves the decoder. It must be
   answered in cycle t+8 with the fill data. A replay that starts one cycle
   early returns the stale row.

Poisoned sector in copy 1 (``leg_poison``)
   An atomic misses on sector 0, and the scheduler sends sector 0 with two
   corrupted symbols in cycle t and sector 1 in cycle t+1. The atomic is in P3
   in cycle t+5, while sector 0 is in copy 1. It must be answered POISON,
   nothing may leave on ``wrd_``, and UNCORRECTABLE must count one. The same
   holds with sector 0 sent one cycle after sector 1, which puts it in the
   decoder output, and two cycles before, which puts it in copy 2.

Broken rules
------------

Each property was seen to fail once on a copy of a model with one rule broken.
The copies are not kept in the repository. Every pipeline row was run again on
the model with the decoder leg. Two of them now fail the new property first,
because the request in question reaches P3 before the fill data does. Only the
last row was run on the model with the east register stage.

.. list-table::
   :header-rows: 1

   * - Broken rule
     - Model
     - Property that failed
   * - an atomic does not update the entry's data
     - messages
     - open line holds the current data
   * - a request to a FILLING line is taken as a miss
     - messages
     - one entry per line
   * - the scheduler ignores a write
     - messages
     - memory is current when no write is pending
   * - a replay leaves its slot on the list
     - messages
     - parked request belongs to its entry
   * - a FILLING entry replays its list
     - messages
     - filling entry has a parked request
   * - a fetch takes no credit
     - messages
     - mrq credits are conserved
   * - ``mrq_up`` rises with the end of reset
     - messages
     - wrd credits are conserved
   * - a hit on an OPEN line with a pending list goes straight to the pipeline
     - messages
     - same-line response out of order
   * - the victim rule ignores the answered write still in the block
     - messages
     - fill carries stale data
   * - the list is never replayed
     - messages
     - every accepted request is answered
   * - P8 does not update the scheduler's memory
     - pipeline
     - memory is current when no update is in flight
   * - a request to a FILLING line is taken as a miss
     - pipeline
     - one entry per line
   * - a register file write never reuses the entry of its window
     - pipeline
     - register file keeps one entry per window
   * - the victim rule ignores the register file
     - pipeline
     - register file window belongs to a live entry
   * - the victim rule ignores P1 to P8
     - pipeline
     - pipeline request matches its entry
   * - S3 is not refreshed while a request waits at P3
     - pipeline
     - request takes effect before its fill data is visible
   * - no wait at P3 behind a floating-point atomic
     - pipeline
     - operand or sibling window is stale at P3
   * - a register file window stays readable for one cycle after its SRAM write
     - pipeline
     - operand or sibling window is stale at P3
   * - the P4 result is not a bypass source
     - pipeline
     - operand or sibling window is stale at P3
   * - P2 does not read its row again while it waits
     - pipeline
     - operand or sibling window is stale at P3
   * - a hit on an OPEN line with a pending list goes straight to P2
     - pipeline
     - request takes effect before its fill data is visible
   * - the list is never replayed
     - pipeline
     - deadlock
   * - a write or atomic leaves P3 without a register file reservation, with a
       register file of one entry
     - pipeline
     - range check of the reservation count
   * - copy 2 is not a bypass source
     - pipeline
     - request takes effect before its fill data is visible
   * - the replay walk starts at the edge where the entry opens
     - pipeline
     - request takes effect before its fill data is visible
   * - the decoder output and its copies give no poison bit
     - pipeline
     - poison bit is stale at P3
   * - the core reset leaves the decoder registers and copies
     - pipeline
     - decoder sector belongs to its entry
   * - the walk starts from the east register without the other sector's
       received mark
     - pipeline
     - pipeline request matches its entry

Two rules were not seen to fail when broken at the committed size, on the
model before the east register stage. Without the register file reservation
the pipeline model explored 6,796,024 states and found no error, because two
outstanding requests never need more than the two entries while the write
port is taken. The reservation is therefore checked only at one entry, as
listed above. With P8 left out of the victim rule the model explored
6,792,568 states without an error, because a fetch for the evicted line
cannot leave before the write in P8 has left on ``wrd_``. The rule keeps P8,
since that margin is a single cycle.

What the models leave out
-------------------------

Both models leave out the error correcting code itself, partial and
full-sector writes, compare-and-swap and the ring. The message model leaves out
the timing of the pipeline and the poison bits. The pipeline model carries data
and a poison bit in sector 0 only, in two windows. Sector 1 passes the decoder,
opens the entry and takes the write port, but carries no data and is not loaded
into the copies, since no request of the model reads it. Without full-sector
writes a poison bit is never cleared while its line is open. The intake is one
register instead of the two-entry skid buffer, and ``req_ready`` is the
emptiness of that register. The pipeline model does not measure latency, so
the seven cycles from the later fill sector to the first response are not
checked by it.

The scheduler of the pipeline model returns the fetch credit in the cycle in
which it sends the second sector, or the first with ``HELD_FETCHES`` at 2. A
later return would only delay the next fetch, which the scheduler can also do
by holding the fetch before it sends a sector, and with two lines the fetch
queue never fills. The message model keeps the delayed return.

The intake and the replay share P1 in the pipeline model, so a new request
that cannot leave P1 holds off a walk. In the RTL the walk takes P1 ahead of
the intake, so a line whose walk the model delays starts there from its OPEN
state instead of from the east register.

With two lines and two entries a miss always finds an entry, because each line
takes at most one. A miss that waits at P1 for a victim is therefore not
covered. Such a miss would hold P1 against the replay of the very list that
keeps the other entries from being victims, so the front end must not let a
miss without a victim or a free slot hold P1 while a replay is waiting.

The pipeline model is cut down to fit in five minutes. At most two requests
are outstanding over both lines, a window counts modulo two, only atomics are
issued, and the transaction layer takes every response at once. With reads,
response stalls and one ``wrd_`` credit it had passed two million states after
four minutes with its queue still growing, and without those limits it had
passed thirty million. Reads add no check of their own, because every atomic
makes the same data check at P3, and the response queue's back-pressure is
covered by the message model. The two constants ``ISSUE_READS`` and
``RESPONSE_STALLS`` restore them for a longer run. These limits were set
before the decoder leg was added, and the leg with its reset and poison took
the model from 1.4 to 6.8 million states within them.

The pipeline model has two ``wrd_`` credits instead of one. With one credit
only one write or atomic can be past P3, so two updates never meet in P4 to P8
and the P4 result and the sector registers never feed a dependent atomic.
Before the decoder leg, that model had 261,304 states and found no error. Two
credits is the smallest size at which the bypass sources are used.
