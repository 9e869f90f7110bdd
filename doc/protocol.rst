Open-line protocol models
=========================

The ordering and replay rules of the open-line table are checked by two Murphi
models in ``protocol/``. The message model follows the requests, fetches, fill
sectors, replays, evictions, credit returns and core resets that pass between
the transaction layer, the block and the DRAM scheduler. The pipeline model
follows P1 to P8 cycle by cycle with the open-line table, the request slots,
the register file and the data SRAM's write port, and holds only the stalls
and bypasses that the plan states. Both run at the smallest size at which
requests collide: two lines, two open-line entries, two request slots and one
credit of each kind, with the exceptions given below.

``make model`` generates each verifier with rumur, compiles it with
``cc -O2 -mcx16`` and runs it with a limit of five minutes. A counterexample,
a verifier error or a run past the limit fails the target. The target is not
part of CI.

The models were written alongside the first RTL of the open-line table and the
request slots, not before it. The two rules that they changed, ``mrq_up``
held low until the drained writes have left and fill sectors refused while
``mrq_up`` is low, were applied to that RTL afterwards.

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
     - a request in P2 to P8 finds its entry evicted or holding another line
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
by letting requests resume. A livelock in which the state keeps changing
without a response is not found by this check.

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
from the scheduler, an eviction, a credit return of each kind and a response
transfer.

The model holds P0 to P8, the open-line table with its pending lists, the
request slots, the fetch queue, the data SRAM rows, a register file of two
entries, the ``wrd_`` credit counter, the response queue and the fill write
request from the decoder. The write port of the data SRAM goes to the fill
first, then to the P7 write and then to the register file drain. The bypass
at P3 takes the P4 result of an integer atomic, then the P5 to P8 sector
registers, then the register file, then the held row S3, and S3 is refreshed
with that result in every cycle that the request waits. A request waits at P3
while a floating-point atomic to its entry is in P4 to P6, and a write or
atomic waits there for a ``wrd_`` credit and a register file reservation. A
register file entry is reserved when its request leaves P3 and counted free
once its SRAM write is granted. It stays readable for two cycles after that
write. P2 reads its row again in every cycle that it waits, and a row read at
the edge of a write returns the old data.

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
     - 21 s on two threads
   * - pipeline model
     - 1,427,764
     - 7,007,390
     - 210 s on two threads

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
* A replay enters P1 only when the entry was OPEN before the edge, so the
  first replay follows the edge at which the second fill sector is written.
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
   high. The top-level testbench's ``+test=core_reset`` run holds the reset
   for ten cycles or more and does not reach this case. The intended
   top-level case, ``reset_drain_credit``, is to issue atomics to one open line on
   consecutive cycles so that P6 to P8 all hold writes, and pulse ``rst_n``
   low for a single cycle once the first response has transferred. Check that
   ``mrq_up`` stays low until ``wrd_valid`` has fallen, that the scheduler
   model never holds more writes than the credits it has granted, and that a
   read of the line issued in the first cycle after the reset returns the
   value left by the answered atomics.

Broken rules
------------

Each property was seen to fail once on a copy of a model with one rule broken.
The copies are not kept in the repository.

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
     - operand or sibling window is stale at P3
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
     - same-line response out of order
   * - the list is never replayed
     - pipeline
     - deadlock
   * - a write or atomic leaves P3 without a register file reservation, with a
       register file of one entry
     - pipeline
     - range check of the reservation count

Two rules were not seen to fail when broken at the committed size. Without the
register file reservation the pipeline model explored 1,438,004 states and
found no error, because two outstanding requests never need more than the two
entries while the write port is taken. The reservation is therefore checked
only at one entry, as listed above. With P8 left out of the victim rule the run
was stopped after 160 seconds without an error, because a fetch for the evicted
line cannot leave before the write in P8 has left on ``wrd_``. The rule keeps
P8, since that margin is a single cycle.

What the models leave out
-------------------------

Both models leave out the poison bits, the error correcting code, partial and
full-sector writes, compare-and-swap and the ring. The message model leaves out
the timing of the pipeline, and the pipeline model leaves out the core reset,
which the message model covers. The pipeline model carries data in one sector
of two windows, and the second fill sector only takes the write port. The
decoder is one register, so a fill sector is written in the cycle after it
arrives. The intake is one register instead of the two-entry skid buffer, and
``req_ready`` is the emptiness of that register.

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
``RESPONSE_STALLS`` restore them for a longer run.

The pipeline model has two ``wrd_`` credits instead of one. With one credit
only one write or atomic can be past P3, so two updates never meet in P4 to P8
and the P4 result and the sector registers never feed a dependent atomic.
That model had 261,304 states and found no error. Two credits is the smallest
size at which the bypass sources are used.
