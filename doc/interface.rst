Clementine-NMA interface
========================

Clementine-NMA executes reads, writes and atomic operations on the lines of one DDR5 subchannel.
It keeps 64 lines open in its own SRAM, decodes the Reed-Solomon code of every sector that the
DRAM scheduler returns, and re-encodes every sector that it changes. This document gives what is
seen at the ports and registers. It is the reference for the testbench and the reference model.

Ports
-----

Every port is timed on ``clk`` except the ring ports, which are timed on ``ring_clk``. Every input
goes into a flop at its edge, and every output comes from a flop. The one exception is
``rsp_ready``, which drives the load enable of the response output register. The response register
also loads while ``rsp_valid`` is low, so ``rsp_valid`` can rise while ``rsp_ready`` is low.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0625 GHz (941 ps) in grade ``nma`` or 1.2 GHz (833 ps) in grade ``nma_fast``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous at the pin
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - request handshake; a request transfers at a rising edge of ``clk`` with both high, and
       until it transfers, ``req_valid`` may fall and the request may change
   * - ``req_addr``
     - in
     - 30
     - line address (a line is 64 bytes)
   * - ``req_sector``
     - in
     - 1
     - sector of the line (32 bytes each)
   * - ``req_window``
     - in
     - 1
     - 16-byte window of the sector that an atomic operation acts on
   * - ``req_opcode``
     - in
     - 5
     - operation, see `Operations`_
   * - ``req_tag``
     - in
     - 12
     - returned with the response
   * - ``req_data``
     - in
     - 256
     - write data or atomic operands, byte *b* of the sector in bits [8b+7:8b]
   * - ``req_be``
     - in
     - 32
     - byte enables, bit *b* for byte *b* of the sector
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1, 1
     - response handshake
   * - ``rsp_tag``
     - out
     - 12
     - tag of the request
   * - ``rsp_status``
     - out
     - 2
     - see `Responses`_
   * - ``rsp_data``
     - out
     - 256
     - the sector before the request
   * - ``mrq_valid``
     - out
     - 1
     - one line fetch, one cycle per fetch
   * - ``mrq_addr``, ``mrq_id``
     - out
     - 30, 6
     - line address and the open-line entry that the fill must name
   * - ``mrq_up``
     - out
     - 1
     - low while the core is in reset
   * - ``mrq_credit``
     - in
     - 1
     - returns one fetch credit per cycle that it is high
   * - ``rdd_valid``
     - in
     - 1
     - one coded fill sector, no back-pressure
   * - ``rdd_id``, ``rdd_sector``, ``rdd_data``
     - in
     - 6, 1, 288
     - entry of the fetch, sector, coded sector
   * - ``wrd_valid``
     - out
     - 1
     - one coded sector write, one cycle per sector
   * - ``wrd_addr``, ``wrd_sector``, ``wrd_data``
     - out
     - 30, 1, 288
     - line address, sector, coded sector
   * - ``wrd_credit``
     - in
     - 1
     - returns one write credit per cycle that it is high
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring beats from the previous node, on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring beats to the next node, on ``ring_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, held low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains

The module has one parameter, ``LANES``, the number of 32-bit atomic lanes. The ports do not change
with it. The built and tested value is 4.

Operations
----------

A line is 64 bytes in two sectors of 32 bytes. A window is a 16-byte half of a sector. Window 0 holds
bytes 0 to 15 of the sector (words 0 to 3) and window 1 holds bytes 16 to 31 (words 4 to 7). Word
*w* of the sector is ``data[32w+31:32w]``. A 64-bit pair *p* of a window is its words 2p (low half)
and 2p+1 (high half).

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Code
     - Name
     - Effect on the addressed sector
   * - 0x00
     - READ
     - none
   * - 0x01
     - WRITE
     - byte *b* takes ``req_data`` byte *b* where ``req_be[b]`` is set; with all 32 enables set it is a full-sector write
   * - 0x02
     - ADD
     - new = old + operand, modulo 2^32
   * - 0x03
     - SMIN
     - signed minimum
   * - 0x04
     - SMAX
     - signed maximum
   * - 0x05
     - UMIN
     - unsigned minimum
   * - 0x06
     - UMAX
     - unsigned maximum
   * - 0x07
     - AND
     - bitwise AND
   * - 0x08
     - OR
     - bitwise OR
   * - 0x09
     - XOR
     - bitwise exclusive OR
   * - 0x0A
     - SWAP
     - new = operand
   * - 0x0C
     - FADD
     - FP32 addition
   * - 0x0D
     - FMIN
     - FP32 minimum
   * - 0x0E
     - FMAX
     - FP32 maximum
   * - 0x12 to 0x1A
     - ADD64 to SWAP64
     - the operations 0x02 to 0x0A on 64-bit pairs
   * - 0x1B
     - CAS64
     - per pair, new = swap value if old equals the compare value
   * - 0x0B, 0x0F, 0x10, 0x11, 0x1C to 0x1F
     - reserved
     - none, status UNSUPPORTED

Atomic operations act on the window that ``req_window`` selects. The operand of each word is the word
of ``req_data`` at the same position of the sector. For CAS64 the swap values are in the selected
window's position and the compare values are in the other window's position, pair for pair. A 32-bit
operation acts on a word whose four byte enables are all set. A 64-bit operation acts on a pair whose
eight byte enables are all set. Every other word of the sector is unchanged. An atomic operation on
which no word or pair acts is otherwise normal.

FP32 operations treat an input whose exponent field is zero as a zero of its own sign. A NaN input,
and the sum of two infinities of opposite sign, give the canonical NaN 0x7FC00000. FADD rounds to
nearest, ties to even, and gives infinity on overflow. A rounded result below 2^-126 in magnitude is
flushed to a zero of its sign. An exact zero sum of operands of opposite sign is +0, and
(-0) + (-0) is -0. FMIN and FMAX order the values as -inf, negative numbers, -0, +0, positive numbers,
+inf, and return the chosen input after the flush.

Every WRITE, and every supported atomic operation on a sector that is not poisoned, sends the whole
re-encoded sector on ``wrd_``, even when no byte changed. No other request sends anything.

Responses
---------

Every accepted request gets exactly one response unless a core reset intervenes.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Status
     - Name
     - Meaning
   * - 0
     - OK
     - ``rsp_data`` is the sector before the request (for READ, the sector)
   * - 1
     - POISON
     - the sector is poisoned; ``rsp_data`` is the sector when POLICY.poison_data is 1, else zero
   * - 2
     - UNSUPPORTED
     - reserved opcode, or an atomic operation while CTRL.atomic_enable is 0; ``rsp_data`` is zero; nothing changes
   * - 3
     - (unused)
     - never sent

A reserved opcode, or an atomic operation while CTRL.atomic_enable is 0, returns UNSUPPORTED even
when the sector is poisoned. A response transfers at a rising edge with ``rsp_valid`` and
``rsp_ready`` both high. Responses to
one line leave in request order. Responses to different lines may leave in any order.

Requests that meet
~~~~~~~~~~~~~~~~~~

Requests to one line take effect in the order in which they were accepted, whatever the state of the
line. Each sees the sector as the requests before it left it, and every ``wrd_`` sector of the line
leaves in that order. This holds for requests that wait for a fill, for requests that follow an
atomic operation on the other window of the same sector, and for requests that follow an FP
operation. Requests to different lines are independent, and the order in which they take effect and
answer is free. Two ``wrd_`` sectors of different lines may leave in either order.

Performance
~~~~~~~~~~~

A request that hits an open line with nothing ahead of it is answered six cycles after it
transfers (the limit is seven). On open-line hits the block accepts one request per cycle and
completes one 16-byte atomic operation per cycle, and dependent 32-bit integer atomic operations to
one word are accepted and executed on consecutive cycles. A request released by a fill takes one of
those cycles ahead of new requests, so a burst of misses is accepted more slowly. Fill sectors are
decoded at one per cycle, and changed sectors are encoded and sent at one per cycle.

A request that misses, or that parks behind a fill, takes effect only after both sectors of its line
have transferred on ``rdd_``. With nothing else in its way, the first request waiting on the line is
answered seven cycles after the later of the two sectors transfers, and the requests behind it follow
one per cycle.

Error-correcting code
---------------------

A coded sector is 36 symbols of 8 bits over GF(2^8) with the primitive polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 0x02. Symbol *k* is bits [8k+7:8k] of the 288-bit coded
sector. Symbols 0 to 3 are the check symbols and symbol 4+b is data byte *b*. The code is systematic,
c(x) = d(x) x^4 + (d(x) x^4 mod g(x)), where g(x) is the product of (x + alpha^j) for j = 0 to 3 and
d(x) has data byte *b* as the coefficient of x^b.

The decoder computes S_j = c(alpha^j) for j = 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Outcome
     - Condition
     - Result
   * - clean
     - all four syndromes zero
     - data stored as received
   * - corrected
     - S0 is nonzero, S1^2 = S0 S2, S2^2 = S1 S3, and S1 = S0 alpha^k for exactly one k from 0 to 35
     - S0 is added to symbol k; CORRECTED counts it
   * - uncorrectable
     - anything else, or a single-symbol error while CTRL.correct_enable is 0
     - data stored as received, the sector is poisoned; UNCORRECTABLE counts it

The minimum distance is 5, so every error of one symbol is corrected and every error of two or three
symbols is detected. An error of four or more symbols can be miscorrected or pass as clean.

Poison
------

Each sector of an open line has a poison bit. A fill sets it when the sector is uncorrectable. A
full-sector WRITE clears it. A READ of a poisoned sector returns POISON. An atomic operation or a
partial WRITE to a poisoned sector returns POISON, changes nothing and sends nothing on ``wrd_``. A
full-sector WRITE to a poisoned sector returns OK and sends the new sector. The poison bit is lost
when the line is evicted, and a later fetch decodes the sector afresh.

DRAM scheduler links
--------------------

The block sends a line fetch on ``mrq_`` for every request that misses, whatever its opcode.
``mrq_id`` names the open-line entry (0 to 63) that the fill must carry back on ``rdd_id``. A miss
takes a free entry if there is one, and otherwise the least recently used open line that has no
request waiting, parked or in the pipeline. A line that is evicted is simply dropped, since every
change was already sent on ``wrd_``. The scheduler answers every fetch with both sectors of the
line, in either order and not necessarily on consecutive cycles, and with the data of every ``wrd_``
sector of that line that the block sent before the fetch.

Both links run on credits. The block holds no credit after a core reset. The scheduler grants each
credit by holding ``mrq_credit`` or ``wrd_credit`` high for one cycle, and grants at most 16 of each
kind in all. A fetch or a sector write takes one credit, and the scheduler grants it again once it
has taken the transfer.

While ``mrq_up`` is low the scheduler sends nothing on ``rdd_`` and drops every fetch that it holds
for this subchannel. It takes and completes every ``wrd_`` sector, both those it already holds and
those that arrive while ``mrq_up`` is low. It keeps its credits and grants them again after
``mrq_up`` rises.

Resets
------

``rst_n`` is synchronized to ``clk`` by two flops. The core is in reset at a rising edge of ``clk``
when ``rst_n`` was low at the edge two before it, so it enters reset at the third edge at which
``rst_n`` is low, stays in reset for two edges after ``rst_n`` rises, and does not see a low pulse
that spans no edge of ``clk``. The first edge at which the core is in reset clears the open-line
table, the request slots, the queues, the pipeline, the credit counters and the registers. While in
reset, ``req_ready``, ``rsp_valid``, ``mrq_valid`` and ``mrq_up`` are low and ``rdd_``, ``mrq_credit``
and ``wrd_credit`` are ignored. The requests in the last three pipeline stages finish their ``wrd_``
transfers, so ``wrd_valid`` can be high for up to three cycles after the core enters reset. Every
WRITE or atomic operation whose response has transferred is therefore sent on ``wrd_``. Other
requests accepted before the core enters reset get no response and may or may not have been sent.
``req_ready`` rises at the first edge after the core leaves reset, and a request can transfer in
that cycle. ``mrq_up`` rises two edges later than that, so that it never rises while a drained write
is still leaving on ``wrd_``, even after a reset of a single cycle. The ``rdd_`` input takes no
sector while ``mrq_up`` is low.

``ring_rst_n`` is synchronized to ``ring_clk`` the same way. A ring reset clears the ring node and
its half of the register access. The core goes on running, and the registers keep their values,
except that a counter read that the core side has taken still clears the counter (see `Outcomes at
one counter`_). A ring access that was under way is lost, and the ring master sends it again.

Register ring
-------------

Each controller has four instances of the block on one ring. A node takes every beat into its
south-edge input register and passes it on to ``ring_out_`` from its output register one
``ring_clk`` cycle later, so a beat that arrives at an edge leaves two edges later. A packet is two beats on
consecutive cycles with ``ring_in_valid`` high on both, the header and then the data.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Header bits
     - Field
     - Meaning
   * - 15
     - response
     - 0 for a request, 1 for a response
   * - 14
     - error
     - set in a response to an access that failed
   * - 13
     - write
     - 1 for a write, 0 for a read
   * - 12:8
     - hops
     - nodes still to pass before the target
   * - 7:0
     - address
     - register address

A request whose hop count is nonzero leaves with the hop count less one. A request whose hop count
is zero is for this node: the node takes both beats off the ring, performs the access, and sends a
response packet whose header leaves at most seven ``ring_clk`` edges after the request's data beat
arrives. The response has the response bit set, the error bit as the access gave it, the other
header fields as in the request, and the read data, or for a write the written data, as the data
beat. Responses pass unchanged. The ring master has one request outstanding at a time.

The registers are on ``clk`` and are reset by the core reset only. While the core is in reset, an
access completes at once with the error bit set and changes nothing. An access that the core side
takes after a core reset has ended is performed then, on the values after the reset.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 10 48

   * - Address
     - Name
     - Access
     - Reset
     - Bits and behaviour
   * - 0x00
     - CTRL
     - read, write
     - 0x0003
     - [0] atomic_enable, [1] correct_enable, others read 0
   * - 0x01
     - POLICY
     - read, write
     - 0x0000
     - [0] poison_data, others read 0
   * - 0x02
     - CORRECTED
     - read and clear, write
     - 0x0000
     - [15:0] corrected fill sectors, saturating at 0xFFFF. A read returns the count and clears it.
   * - 0x03
     - UNCORRECTABLE
     - read and clear, write
     - 0x0000
     - [15:0] poisoned fill sectors, saturating at 0xFFFF. A read returns the count and clears it.
   * - 0x04 to 0xFF
     - (unused)
     - none
     - none
     - reads as zero, ignores a write, and answers with the error bit set

An access crosses from ``ring_clk`` to ``clk`` by a request and acknowledge handshake. The core side
takes the access at the first rising edge of ``clk`` at which it sees the synchronized request with
no access in progress. The next rising edge, called the access edge below, captures the register
value for the response and performs a write. A write of CTRL or POLICY takes effect at its access
edge. A request accepted after the write's response sees the new value, one in flight at that edge
sees the old or the new, and a request of a line never sees an older value than an earlier request
of that line. A read of a counter clears it at the access edge, so the count returned and the count
cleared are the same value. A fill sector that is corrected or poisoned counts at the fourth rising
edge of ``clk`` after it transfers on ``rdd_``, called its event edge. Release 1.2 and earlier leave
a counter unchanged on a read.

Outcomes at one counter
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Case
     - Response
     - Counter afterwards
   * - read
     - the count before the access edge
     - 0
   * - read whose access edge is an event edge
     - the count before the access edge
     - 1, so the event is kept
   * - read at 0xFFFF, without or with an event at the access edge
     - 0xFFFF
     - 0 without the event, 1 with it
   * - write, without or with an event at the access edge
     - the written data
     - the written value, and the event of that edge is lost
   * - read or write while the core is in reset
     - error bit set, data beat zero for a read
     - unchanged by the access
   * - core reset during a read
     - error bit set and a data beat of zero if the core side meets the reset when it would take
       the read or at its access edge, else the count before the access edge, counted from the
       reset when the core side takes the read after the reset has ended
     - 0, cleared by the reset
   * - core reset during a write
     - error bit set if the core side meets the reset when it would take the write or at its access
       edge, else the written data
     - the written value if the core side took the write after the reset had ended, else 0
   * - ring reset during a read
     - none, the ring master sends the read again
     - as for a read if the node has already passed the read to the core side, which completes it,
       else unchanged
   * - read or write of CTRL, POLICY or an unused address
     - as in the register table
     - counts as before

A ring reset during a read of a counter loses the counts of that read. The ring node loses the
access, while the core side completes it and clears the counter, so the read that the ring master
sends again returns only the counts since the access edge. Software that needs every count therefore
reads the counters only after a ring reset has settled, once every node on the ring has left reset.

Scan
----

``scan_in`` and ``scan_out`` carry 16 chains. With ``scan_en`` high, every flop shifts from its
predecessor on its own clock. Each chain is clocked by one clock, and the ring node's flops form a
chain of their own. The flops have only an inverted output, so bits alternate in polarity along a
chain. The order of the flops in each chain is given by the layout.
