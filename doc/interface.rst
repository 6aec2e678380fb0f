Huashan-SHP interface
=====================

This document gives what the shaper does as seen at its ports and registers. A testbench that holds the
block to the rules below needs nothing else. Times are counted in cycles of ``clk`` unless a port
belongs to ``axi_aclk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - core clock, 115 MHz (8.695 ns) or 125 MHz (8.0 ns) by speed grade
   * - ``axi_aclk``
     - in
     -
     - AXI4-Lite clock, 57.5 MHz or 62.5 MHz, from the same root as ``clk``, rising edges aligned with every second ``clk`` edge
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``axi_aresetn``
     - in
     - async
     - AXI reset, active low
   * - ``enq_valid``
     - in
     - clk
     - enqueue request
   * - ``enq_ready``
     - out
     - clk
     - enqueue accepted when high with ``enq_valid``
   * - ``enq_conn[9:0]``
     - in
     - clk
     - connection of the cell
   * - ``enq_ptr[10:0]``
     - in
     - clk
     - cell pointer
   * - ``dep_valid``
     - out
     - clk
     - one-cycle departure strobe
   * - ``dep_conn[9:0]``
     - out
     - clk
     - departing connection, valid with ``dep_valid``
   * - ``dep_ptr[10:0]``
     - out
     - clk
     - departing cell pointer, valid with ``dep_valid``
   * - ``dep_credit``
     - in
     - clk
     - one credit for each cycle in which it is high together with ``dep_credit_ready``
   * - ``dep_credit_ready``
     - out
     - clk
     - high while the credit counter counts; low during a core reset, a memory test and the credit hold (see `Credits`_)
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - in/out
     - axi_aclk
     - AXI4-Lite target: ``awaddr`` and ``araddr`` [15:0], ``wdata`` and ``rdata`` [31:0], ``wstrb[3:0]``,
       ``awprot`` and ``arprot`` [2:0] (ignored), ``bresp`` and ``rresp`` [1:0]
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     -
     - test mode, 0 in functional use
   * - ``scan_in[7:0]``
     - in
     -
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     -
     - scan chain outputs; 0 in the RTL, where the chains are not yet stitched

Both clocks must run while a reset is low. Every output has a known value from the fourth rising edge of
each clock with both resets low (``scan_out`` aside). Between departures ``dep_conn`` and
``dep_ptr`` hold the values of the last departure (0 after a core reset). ``s_axi_rdata`` is 0 while
``s_axi_rvalid`` is low, and ``s_axi_bresp`` and ``s_axi_rresp`` are always 0.

Time base
---------

A slot is 16 cycles of ``clk``. The slot counter ``now`` is 20 bits wide. Initialization after a core reset
ends in the first cycle in which ``enq_ready`` is high (see `Resets`_); ``now`` is 0 in that cycle and in
the 15 cycles after it, and advances by one every 16 cycles from then on. ``now`` wraps modulo 2^20.

All times (TAT_p, TAT_s, the eligible time E and ``now``) are 20-bit slot numbers. A time ``a`` is earlier
than ``b`` when ``(a - b) mod 2^20`` is at least 2^19. ``a`` is at or before ``b`` when it is earlier or equal.

``now`` stops advancing while the staged minimum's eligible time lies 2^18 or more slots behind it. This
happens only after a credit stall of over 36 ms (33 ms at 125 MHz), and keeps every stored time within 2^19 slots of
``now``. After the staged minimum that stopped ``now`` departs, ``now`` may stay stopped for one more slot. A
testbench of ordinary length never sees it.

Traffic descriptors and GCRA
----------------------------

Each connection ``c`` has a descriptor of four 16-bit fields: peak increment I_p and limit L_p (the CDV
tolerance), and sustainable increment I_s and limit L_s (the burst tolerance), all in slots. The GCRA
state of a connection is the pair of theoretical arrival times TAT_p and TAT_s, both 0 after a core reset.

At a departure of connection ``c`` at time ``t`` (the value of ``now`` in the cycle in which ``dep_valid``
is high), the shaper applies both GCRAs in virtual-scheduling form::

    TAT_p' = max(t, TAT_p) + I_p
    TAT_s' = max(t, TAT_s) + I_s

A departure at ``t`` conforms when ``t`` is at or after both TAT_p - L_p and TAT_s - L_s, taken before the
update, with the same (I, L) pairs that the update uses. Every departure conforms, also after a descriptor
write to a connection that is backlogged.

A connection is backlogged while its list holds at least one cell. It has an eligible time E:

* when its list becomes non-empty, E = max(n, TAT_p - L_p, TAT_s - L_s), where n is the value of ``now``
  in some cycle from the enqueue's acceptance to 48 cycles after it;
* after a departure that leaves cells in its list, E = max(TAT_p' - L_p, TAT_s' - L_s), exactly.

A descriptor write to a backlogged connection can make E too early for the new pair. For example, with
I_p = 100, L_p = 1000 and TAT_p = 1100, E is 100; a write of L_p = 0 at slot 20 means that the next cell may
not leave before slot 1100. The shaper checks E against the descriptor in force before every departure and
raises it to max(TAT_p - L_p, TAT_s - L_s) where that is later than both E and ``now``. It never lowers E.
From the write until the connection's next departure, E therefore lies anywhere from its old value to
max(E, TAT_p - L_p, TAT_s - L_s) under the new pair.

The shaper moves a TAT that lies behind ``now`` up to ``now`` (the scrubber, one connection a slot). This
changes no departure time and no GCRA outcome, since a TAT is never raised above the t of a departure that
has been decided and not yet applied, but it can show in a state read.

Enqueue link
------------

A cell is accepted at a rising edge of ``clk`` where ``enq_valid`` and ``enq_ready`` are both high. The
queue manager holds ``enq_valid``, ``enq_conn`` and ``enq_ptr`` steady until then. ``enq_ready`` does not
depend on ``enq_valid`` in the same cycle. An offered cell is accepted within 48 cycles. While the queue
manager offers cells continuously, the shaper accepts them at a mean rate of at least one every 16 cycles,
whatever the register traffic. It appends the pointer to the tail of the connection's list. Both figures
assume that no E is being raised after a descriptor write (see `Latency`_). With r as defined there, a cell
is accepted within 48 + 16 r cycles, and the mean rate is not bound while r is above zero.

A pointer must not be enqueued again until it has left on the departure link. Pointers are 11 bits, so at
most 2,048 cells are held at once.

``enq_ready`` is low during a core reset and during the initialization that follows it.

Departure link
--------------

The shaper sends a cell by raising ``dep_valid`` for one cycle with ``dep_conn`` and ``dep_ptr``. There is
no back-pressure: the trunk framer grants buffer space by credits.

Credits
~~~~~~~

The credit counter is 4 bits wide. A credit is given at a rising edge of ``clk`` where ``dep_credit`` and
``dep_credit_ready`` are both high, and each ``dep_valid`` spends one; both in one cycle leave the count
unchanged. A pulse at an edge where ``dep_credit_ready`` is low is not counted. A credit that would take the
count beyond 15 is dropped and sets the sticky bit ``credit_overflow``.

``dep_credit_ready`` falls at the edge where a core reset takes effect, together with the counter, and rises
again at the edge at which the reset ends, so credits are counted during initialization. It is low in no
other case, except during a memory test (see `Memory test`_) and under the credit hold (see `Credit hold`_).
A shaper reset therefore discards every credit that the shaper held, and the framer must grant
them again. The framer keeps the credits it owes, which are its free places not yet granted:

* at every edge where ``dep_credit_ready`` is low, it sets the credits owed to its number of free places,
  counting a cell that arrives at that edge;
* at every edge where ``dep_credit_ready`` and ``dep_credit`` are both high, one credit is given;
* every cell it frees adds one credit owed, and it holds ``dep_credit`` high while any credit is owed.

With this rule the credits held by the shaper, the credits owed and the cells in the framer's buffer add up
to the buffer's depth while ``dep_credit_ready`` stays high, and at most to the depth around a reset, so the
framer is never overrun. Traffic resumes after a core reset alone, a framer that leaves its own reset first
makes no grant that is lost, and the depth may be up to 15. A reset of the framer alone, with the shaper
holding credits, needs the credit hold.

Credit hold
~~~~~~~~~~~

The shaper can give up its credits without a core reset, so the framer can be reset alone
while the shaper keeps its lists, its GCRA state and ``now``. The control word at 0x400C holds
``credit_hold`` in bit 0. A core reset clears it and an AXI reset leaves it. A write with ``wstrb[0]`` low
leaves it unchanged. A write to 0x400C that the target accepted before a core reset takes effect after
initialization ends, as section `Core reset`_ states for every access. Let H be the ``clk`` edge at which a
write to 0x400C takes effect in the core. Without a core reset in between, H comes at most 36 + 16 r cycles
after the target accepts the write, with r as in `Latency`_, and ``bvalid`` rises three or four ``clk``
cycles after H.

A write of 1 sets the hold at H. Then:

* ``dep_credit_ready`` falls at H + 1 and stays low while the hold is set;
* the credit count is 0 from H + 1 on, so a credit given at H + 1 is dropped with the rest. No pulse is
  counted after it. A pulse at H + 1 that finds the count at 15 still sets ``credit_overflow``, as at any
  other edge;
* ``dep_valid`` is low from H + 2 on. It can still rise at H + 1, for a departure decided before the count
  was cleared, and that departure's job completes as usual.

So the hold is in force once the write's response arrives, whatever departure was being decided. Enqueues
are still accepted, ``now`` advances (and, while a cell waits, stops as `Time base`_ describes, after
36 ms), and the heap keeps
every entry, so the connections that became eligible leave in order of E once the hold ends.

A write of 0 ends the hold at H. ``dep_credit_ready`` rises at H + 1 with the count at 0, and a pulse at
H + 2 or later is counted. The framer follows its rule above, so it grants again every free place it has.

A reset of the framer alone takes four steps:

#. Write 1 to 0x400C and wait for the response. If an AXI reset drops the response, read 0x400C and repeat
   the write until it reads 1. Release 1.2's base and ECO revisions have no hold and read the word as 0, so
   with them the shaper's core must be reset with the framer.
#. Assert the framer's reset. The framer drops the cells in its buffer.
#. Release the framer's reset.
#. Write 0 to 0x400C.

The framer is never overrun. From H + 1 on the shaper holds no credit, and its last cell, sent at H + 1 at
the latest, reached the framer before the response. While ``dep_credit_ready`` is low the framer sets the
credits it owes to its free places at every edge, before and after its own reset, so when the hold ends the
credits it owes and the cells in its buffer add up to its depth, and the shaper holds none. The shaper loses
nothing of its own: its lists, heap, TATs and descriptors are untouched, and every cell that it sent before
the hold was handed to the framer. The cells lost are those that the framer drops at its reset.

Departure rule
~~~~~~~~~~~~~~

A departure of connection ``c`` at cycle T requires all of:

* ``c`` is backlogged and E(c) is at or before ``now``;
* the credit count is not zero;
* no ``dep_valid`` in the 15 cycles before T (two departures are at least 16 cycles apart).

The cell sent is the head of ``c``'s list, so the cells of one connection leave in the order in which they
were enqueued, each exactly once.

Choice of connection
~~~~~~~~~~~~~~~~~~~~

The shaper sends the connection with the earliest E among those whose entries it can see. An entry is
visible:

* for a connection that became backlogged, from 48 cycles after the enqueue that made it so;
* for a connection that stays backlogged after a departure, from 16 cycles after that departure.

An entry may be seen earlier than this. At every departure of ``c``, no other backlogged connection with a
visible entry has an E strictly earlier than E(c). Among equal times the order is free.

Latency
~~~~~~~

If, from a cycle T on, the credit count is not zero, the last departure was at least 16 cycles ago, and a
backlogged connection has a visible entry with E at or before ``now``, then ``dep_valid`` is high in some
cycle from T to T + 6. In terms of events: a departure follows within 6 cycles of the last of a credit
pulse, the end of the 16-cycle spacing, ``now`` reaching E, and the entry becoming visible.

Descriptor writes to backlogged connections loosen the bound. Let r be the number of backlogged connections
that count as written. A connection counts from the acceptance of a write to its descriptor until its first
departure after that write's response (or, where an AXI reset drops the response, after the time in which the
write takes effect). The bound is then 6 + 16 r cycles. The shaper checks a connection's E again when it next comes up for a departure, and
each raise puts it back into the heap, which costs up to 16 cycles.

Throughput
~~~~~~~~~~

With enough credit and at least one eligible connection, a departure is decided every 16 cycles, 7.19 M a
second at 115 MHz and 7.81 M at 125 MHz. At the same time the shaper takes one cell a slot from the queue manager, so a
connection that empties in every slot and is refilled in every slot keeps the heap inserting once a slot.

Requests that meet
~~~~~~~~~~~~~~~~~~

* An enqueue and a departure on one connection: an enqueue accepted before or in the cycle of the
  ``dep_valid`` may be applied before or after that departure. The cells sent and their order are the same
  either way, and so are the GCRA updates. Only the connection's next E may differ, by the max with ``now``
  of a newly backlogged connection.
* A connection that becomes backlogged with an E earlier than every visible entry is sent first, once
  visible.
* Equal eligible times: the order is free.
* A descriptor half written while its connection departs: the departure uses that half's (I, L) pair
  either wholly old or wholly new, for its conformance and its update alike. The two halves are
  independent. A departure after the write's response uses the new pair.
* A state read while the connection changes: the 64-bit word comes from one instant, before or after the
  change (see the state registers). A state read whose ``rvalid`` rises 6 or more cycles after a ``dep_valid``
  of its connection shows that departure, and one whose ``rvalid`` rises 54 or more cycles after an enqueue's
  acceptance shows that cell. Before then either may show.

AXI4-Lite target
----------------

The target follows the AXI4-Lite protocol on ``axi_aclk``. It takes a write when both ``awvalid`` and
``wvalid`` are high, raising ``awready`` and ``wready`` together for one cycle. It takes a read on
``arvalid`` and ``arready``. A request counts as accepted only at an edge where its valids and readies are
all high, and one withdrawn before such an edge is not carried out. One read and one write may be in flight
at once; the target serves them one after the other in either order. A read and a write to one address in
flight together may be ordered either way. Every response is OKAY (``2'b00``). ``awprot`` and ``arprot`` are
ignored.

Outside a core reset, initialization and a memory test, every request is answered within 40 + 16 r cycles of
``clk`` after its acceptance, with r as in `Latency`_.

Register map
~~~~~~~~~~~~

Byte addresses, 32-bit words. A write honours ``wstrb`` byte by byte. Bits that the map does not name read 0,
and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - address
     - access
     - content
   * - 0x0000 + 8c
     - RW
     - descriptor low word of connection c: [15:0] I_p, [31:16] L_p
   * - 0x0004 + 8c
     - RW
     - descriptor high word of connection c: [15:0] I_s, [31:16] L_s
   * - 0x2000 + 8c
     - RO
     - state low word of connection c: [19:0] TAT_p, [31:20] TAT_s[11:0]; the read also captures the high
       word
   * - 0x2004 + 8c
     - RO
     - the high word captured by the last state low-word read, whatever its connection:
       [7:0] TAT_s[19:12], [18:8] head, [29:19] tail, [30] backlogged, [31] 0
   * - 0x4000
     - RO, W1C
     - status: [0] ``init_done`` (RO), [1] ``credit_overflow`` (sticky, a write of 1 clears it)
   * - 0x4004
     - RO
     - [19:0] ``now``
   * - 0x4008
     - RO
     - [3:0] credit count
   * - 0x400C
     - RW
     - [0] ``credit_hold`` (see `Credit hold`_)
   * - 0x4010 to 0x401C
     - RW, RO
     - memory test control, status and detail (see `Memory test`_)
   * - other
     - RO
     - read as 0, writes ignored

Descriptors are not initialized by any reset; software writes a connection's descriptor before its first
cell. Head and tail of an empty list read as the last values held. A write to a read-only word is ignored
and answered OKAY.

Resets
------

``rst_n`` resets the core and ``axi_aresetn`` the AXI target. Both the assertion and the release of each pin
pass a synchronizer in its own clock, and every register that a reset clears takes it synchronously, so that
a reset changes no register or memory pin between clock edges. Registers that hold data keep their value
through a reset until they are loaded again, behind a valid bit that the reset clears (*Huashan-SHP
specification*, section Reset). Every value that a port or a register read shows is defined as this section
states. A reset takes effect at the fourth rising edge of its clock
after the pin falls: the registers hold their reset values from that edge on. It ends at the fourth rising
edge after the pin rises, which is the first edge at which the logic runs again. The pin must stay low for
at least four cycles of its clock, and the clock must run meanwhile.

Core reset
~~~~~~~~~~

A core reset empties every list and the heap, sets the credit count, ``now``, ``credit_overflow``,
``credit_hold`` and every connection's TAT_p and TAT_s to 0, ends a memory test, and keeps the descriptors
(including one whose write meets the reset) unless a memory test was running.
Initialization then takes 512 cycles. Right after the edge at which the reset takes effect, and until
initialization ends, ``enq_ready`` and ``dep_valid`` are low, and the AXI target accepts no new request
(``awready``, ``wready`` and ``arready`` low at every ``axi_aclk`` edge after that one). ``dep_credit_ready``
is low from that edge until the reset ends (see `Credits`_). Cells accepted up to that edge are dropped
with the lists. A read or write that the target accepted before the core reset is carried out
and answered after initialization ends. A request whose response rises by the edge at which the reset takes
effect is answered with its values from before the reset and is not carried out again. Initialization ends in the first cycle in which ``enq_ready`` is
high, which is at most 520 cycles after ``rst_n`` rises.

AXI reset
~~~~~~~~~

An AXI reset returns the target to idle: ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid``
are low from the edge at which it takes effect until it ends, and the response of any access in flight is
dropped. A write in flight may or may not have taken effect, but a descriptor half then holds either its
old or its new value, never a mixture. A request that was offered but not accepted when the pin fell is not
carried out. An AXI reset clears the captured state high word to 0, so 0x2004 reads 0 until the next state
low-word read. The core goes on: cells are accepted and sent as before, and ``credit_hold`` keeps its value. The first
request after the reset ends is accepted and answered as usual.

Memory test
-----------

The shaper tests its twelve SRAMs (thirteen in the five-level derivative) itself, on ``clk`` at full speed, when
software writes the start bit. Each
SRAM has its own result, so a failure names the SRAM, and the first failing address and bit of the SRAM
selected in the control word can be read for diagnosis. A test destroys every SRAM's content, so it belongs to
bring-up and to the chip's production test, not to traffic.

.. list-table::
   :header-rows: 1
   :widths: 10 24 10 10 46

   * - index
     - SRAM
     - words
     - bits
     - content in traffic
   * - 0, 1
     - ``u_sta0``, ``u_sta1``
     - 512
     - 64
     - connection state
   * - 2, 3
     - ``u_dsc0``, ``u_dsc1``
     - 512
     - 64
     - descriptors
   * - 4 to 7
     - ``u_lnk0`` to ``u_lnk3``
     - 512
     - 16
     - links
   * - 8, 9
     - ``u_hp6``, ``u_hp7``
     - 64
     - 64
     - heap levels 6 and 7
   * - 10, 11
     - ``u_hp8``, ``u_hp9``
     - 256
     - 64
     - heap levels 8 and 9
   * - 12
     - ``u_hp5``, five-level derivative only
     - 64
     - 64
     - heap level 5 (16 words used)

Algorithm
~~~~~~~~~

The test runs a march of March C- strength under two data backgrounds, first the checkerboard, in which bit i of
word a holds (i + a) mod 2, then the solid background of all ones. With D the background word of an
address, each background runs eight elements over every word, in the order given (up for increasing addresses,
down for decreasing ones):

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - element
     - order
     - operations at each address
   * - 0
     - up
     - write D
   * - 1
     - up
     - read D, write ~D
   * - 2
     - up
     - read ~D, write D
   * - 3
     - down
     - read D, write ~D
   * - 4
     - down
     - read ~D, write D
   * - 5
     - up
     - read D
   * - 6
     - up
     - write ~D with only the even bits enabled in the bit mask, read D with its even bits inverted
   * - 7
     - up
     - write ~D with only the odd bits enabled in the bit mask, read ~D

Elements 0 to 5 are March C- (10 operations a word). Elements 6 and 7 write through the bit mask, with each
bit once enabled and once disabled next to an enabled neighbour. The test finds stuck-at, transition and
address faults, and coupling faults between words and between bits of opposite parity in one word. Coupling
between two bits of the same parity in one word is not sensitized. Every operation takes one cycle, so a
background takes 14 cycles a word. The SRAMs of a row run side by side: the state and descriptor SRAMs and the
link SRAMs take 2 x 14 x 512 = 14,336 cycles, and the heap SRAMs 2 x 14 x 256 = 7,168 cycles. A 64-word heap
SRAM takes part only at the addresses below 64, in the same order. After the test every word of every SRAM
is 0.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - address
     - access
     - content
   * - 0x4010
     - RW
     - control: [0] ``start`` (a write of 1 with ``wstrb[0]`` high starts a test if none runs; reads 0),
       [11:8] ``select`` (the SRAM index whose detail 0x4018 and 0x401C show; written with ``wstrb[1]``)
   * - 0x4014
     - RO
     - status: [0] ``busy``, [1] ``done`` (a test has run to its end since the last core reset), [2]
       ``pass`` (``done`` and no fail bit set), [27:16] ``fail`` (bit n set when SRAM n failed a read),
       [28] ``fail`` of SRAM 12 in the five-level derivative (reads 0 in the six-level block). ``done`` is
       set when the last test started has run to its end, and a start clears it.
   * - 0x4018
     - RO
     - detail of the selected SRAM: [8:0] address and [21:16] bit of its first failing read (the lowest failing
       bit of that read), [31] its fail bit. The word reads 0 while the fail bit is 0 or ``select`` names no SRAM
       (above 11 in the six-level block, above 12 in the derivative).
   * - 0x401C
     - RO
     - detail of the selected SRAM's first failing read: [2:0] element, [4] background (0 checkerboard, 1
       solid), [8] the value that the failing bit should have read. Reads 0 as 0x4018 does.

The fail bits and the details are live while a test runs. A start clears them. A core reset clears every bit of
these four words.

Running a test
~~~~~~~~~~~~~~

Let S be the ``clk`` edge at which ``busy`` rises, and F the one at which it falls.

#. Software writes 1 to 0x4010 and waits for the response. S comes at most 4 cycles after the edge at which
   ``bvalid`` rises.
#. From S + 1 to F, the core is held as in a core reset (see `Core reset`_): ``enq_ready``, ``dep_valid``
   and ``dep_credit_ready`` are low, the lists, the heap, the credit count, ``now``, ``credit_overflow`` and
   ``credit_hold`` are cleared, and no cell is accepted or sent. A cell accepted up to S + 1 is dropped with
   the lists.
#. The AXI target keeps accepting requests. Reads and writes of 0x4010 to 0x401C act as the table says.
   Every other word reads 0 and ignores writes, the descriptors and state included, and each is answered
   OKAY. The one exception is 0x2004, which the target answers from the high word captured by the last read
   of a state low word, as always. A state low-word read during the test captures 0. A write of 1 to ``start`` while ``busy`` is high is ignored, and a write with ``wstrb[0]`` low
   changes no ``start``.
#. F comes once the last compare of every SRAM is done and no request is in the core, at most 14,348 cycles
   after S. ``done`` rises and ``busy`` falls at F.
#. From F the core initializes as after a core reset (512 cycles, the state SRAMs written to 0).
   ``awready``, ``wready`` and ``arready`` are low from the first ``axi_aclk`` edge after F until
   initialization ends. A request accepted at that edge waits for initialization and is then carried out as
   usual.
   ``enq_ready`` rises at most 520 cycles after F, and ``dep_credit_ready`` rises at F + 1.
#. Software reads 0x4014, and 0x4018 and 0x401C for each failing SRAM after selecting it.
#. Before traffic, software writes the descriptor of every connection that it will use, since every
   descriptor reads 0 after a test. The state, link and heap SRAMs need nothing, and the credit rule of
   `Credits`_ restores the framer's credits.

A core reset during a test ends it at the edge at which the reset takes effect. ``busy``, ``done`` and every
fail bit read 0 afterwards, and every SRAM's content, the descriptors included, is unknown. A core reset also
cancels a test whose start was answered but which has not yet begun. An AXI reset during
a test leaves the test running and drops the responses in flight, as section `AXI reset`_ states; the first
request after it is answered by the rules above.

Test inputs
-----------

``scan_en`` and ``test_mode`` are 0 in functional use. ``test_mode`` bypasses the reset synchronizers so
that the reset pins reach the registers' reset logic directly, and ``scan_en`` shifts the chains. The chains are stitched in
the layout; at the RTL ``scan_out`` is 0.
