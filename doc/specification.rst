Huashan-SHP specification
=========================

Huashan-SHP is the ATM cell shaper on the line card's OC-48 upstream trunk. It paces up to 1,024 VBR
connections. Each connection is held to a peak-rate GCRA (increment I_p, limit L_p, the CDV tolerance) and a
sustainable-rate GCRA (I_s, L_s, the burst tolerance), both in virtual-scheduling form. The queue manager
hands us cell pointers, which we link into one list per connection. Once every slot of 16 core cycles the
shaper can send the backlogged connection with the earliest eligible time to the trunk framer, which paces
us with credits. The block is one flat hard macro in IHP SG13G2 with twelve SRAMs, clocked at 115 MHz or, in
its faster speed grade, 125 MHz, and
software reaches its descriptors and status through an AXI4-Lite target.

The ports, the register map and the behaviour seen at them are given in *Huashan-SHP interface*
(``doc/interface.rst``) and are not repeated here.

Time base
---------

A slot is 16 cycles of ``clk``, 16 x 8.695 ns = 139.1 ns, so the shaper can make 1 / 139.1 ns = 7.19 M
departure decisions a second. The trunk carries 5.65 Mcells/s (the 2,396.16 Mbit/s payload of an OC-48c
frame in 424-bit cells), which leaves 27% headroom. Sixteen cycles is also what the connection sequencer
needs to run each of its five jobs once (see `Connection sequencer`_). At the 125 MHz speed grade a slot is
16 x 8.0 ns = 128 ns, 7.81 M decisions a second and 38% headroom (section `Speed grades`_).

``now`` counts slots in 20 bits. TAT_p, TAT_s and the eligible time E are 20-bit slot numbers too, and two
times are compared by the sign of their difference modulo 2^20. This is correct only while any two times in
use lie less than 2^19 slots apart. Three rules keep them inside that window.

* Descriptor fields are 16 bits, so I and L are below 2^16. A connection departs at t only when t is at or
  after TAT - L for both GCRAs, so TAT' = max(t, TAT) + I < t + 2^17. No TAT and no E lies more than 2^17
  slots ahead of ``now``.
* ``now`` stops advancing while E(S), the eligible time of the staged minimum, lies 2^18 or more slots behind
  it. S holds the smallest E, so no E lies more than 2^18 slots behind ``now``. This takes a credit stall of
  2^18 x 139.1 ns = 36.5 ms (33.6 ms at 125 MHz).
* The scrubber visits one connection a slot and moves a TAT that lies behind ``now`` up to ``now``, taken in
  the cycle in which its job is picked. It may yield for one slot to enqueues and register accesses, so it
  comes back to each connection within 2,048 slots, a TAT lags ``now`` by at most 2,048 slots, and TAT - L by
  at most 2,048 + 2^16.

The widest spread is therefore 2^17 + 2^18 = 393,216 slots, which is below 2^19 = 524,288 with 2^17 to spare.
Raising a stale TAT changes no GCRA outcome, because the next departure takes max(t, TAT) with t at or after the
scrub's ``now``. A departure decided in the cycle in which the scrub job is picked, or later, takes its t from
then on, and one decided earlier is already waiting and goes ahead of the scrub. The scrub must not take
``now`` in its last cycle instead: a job picked late in a slot ends in the next one, and would then raise the
TATs above the t of a departure decided in the old slot, whose update would come out one slot late. A frozen
``now`` keeps conformance as well, since S is then long eligible and t, the frozen value, is still at or after
E.

The GCRA update and the eligible times are written out in the interface specification. A cell sent at any t
at or after its connection's E conforms to both GCRAs, by the virtual scheduling algorithm (*Research and
Implementation of Multi-channel Flow Control Based on FPGA*, section 1.2).

Units
-----

The top module is ``shaper``. Each module is in a file of its own under ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 24 22 12 42

   * - instance
     - module
     - clock
     - function
   * - ``u_rst_core``, ``u_rst_axi``
     - ``shp_reset_sync``
     - own
     - three stages that both edges of the reset pass, bypassed in ``test_mode``
   * - ``u_axi``
     - ``shp_axi``
     - axi_aclk
     - AXI4-Lite target, handshake to the core
   * - ``u_enq``
     - ``shp_enq``
     - clk
     - one-entry enqueue buffer with a registered ``enq_ready``
   * - ``u_seq``
     - ``shp_seq``
     - clk
     - connection sequencer, slot timer, ``now``, scrubber and initialization
   * - ``u_gcra``
     - ``shp_gcra``
     - clk
     - dual GCRA in two pipeline stages
   * - ``u_heap``
     - ``shp_heap``, ``shp_heap_level``
     - clk
     - staged minimum S, operation arbiter and the ten-level heap
   * - ``u_dep``
     - ``shp_dep``
     - clk
     - credit counter, spacing counter, departure decision and the ``dep_*`` registers
   * - ``u_sta0`` to ``u_hp9`` (see `Memories`_)
     - ``shp_sram_*``
     - clk
     - memory wrappers, each holding its kit macro as ``u_mem``
   * -
     - ``shp_clock_gate``
     -
     - wrapper of ``sg13g2_slgcp_1`` (GATE is the enable, SCE is ``scan_en``)

Memories
--------

All memories are single-port ``RM_IHPSG13_1P_*_c2_bm_bist`` macros from the PDK. Their BIST inputs are tied
off, A_DLY is tied high, and they are not in the scan chains.

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 40 16

   * - instance
     - macro
     - words used
     - content
     - bank select
   * - ``u_sta0``, ``u_sta1``
     - 512x64
     - 512 each
     - connection state
     - conn[9]
   * - ``u_dsc0``, ``u_dsc1``
     - 512x64
     - 512 each
     - traffic descriptor
     - conn[9]
   * - ``u_lnk0`` to ``u_lnk3``
     - 512x16
     - 512 each
     - next pointer of each buffered cell
     - ptr[10:9]
   * - ``u_hp6``
     - 64x64
     - 32
     - heap level 6
     - pair index
   * - ``u_hp7``
     - 64x64
     - 64
     - heap level 7
     - pair index
   * - ``u_hp8``
     - 256x64
     - 128
     - heap level 8
     - pair index
   * - ``u_hp9``
     - 256x64
     - 256
     - heap level 9
     - pair index

The 1,024 connections take two banks of 512 words, and the 2,048 cells that 11-bit pointers can name take four
banks of 512 links. Every word is filled to its width.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - word
     - fields
   * - state (64)
     - [19:0] TAT_p, [39:20] TAT_s, [50:40] head, [61:51] tail, [62] backlogged, [63] spare
   * - descriptor (64)
     - [15:0] I_p, [31:16] L_p, [47:32] I_s, [63:48] L_s
   * - link (16)
     - [10:0] next pointer, [15:11] spare
   * - heap (64)
     - [1:0] left status, [11:2] left conn, [31:12] left E, [51:32] right E, [61:52] right conn,
       [63:62] right status

A descriptor half is one AXI word and is written alone through the SRAM bit mask, so a departure sees each
GCRA's (I, L) pair either wholly old or wholly new. In the heap word the two E fields sit in the middle of the
macro next to its address pins, where the compare logic and the next level's address meet.

The 512-word macros take 6.42 ns from clock to output at the slow corner. Each one's outputs go straight into
a bank of capture flops at its pins with no logic between, and nothing reads these memories combinationally in
the cycle after they are addressed.

Heap
----

The heap is a pipelined P-heap of ten levels keyed by E. Level k holds 2^k nodes, 1,023 in all, and a node is
{E[19:0], conn[9:0]}. Levels 0 to FLOP_LEVELS - 1 are flops and the rest are SRAMs, where one word holds the two
children of one parent so that a single read gives both. Above the root, the staged minimum S always holds the
smallest entry. S and the heap together hold 1,023 + 1 = 1,024 entries, one for each connection, and a
connection has an entry exactly while its list is not empty.

Each node carries its free count, the number of empty nodes in its subtree. A subtree at level k has
2^(10-k) - 1 nodes, so the count needs 10 - k bits, and a node is empty when its count equals its subtree
size. No separate valid bit is kept. Levels 0 to 5 keep the count with the node. The heap word has two status
bits per node, which hold level 8's count (0 to 3) and level 9's free flag (bit 0). Levels 6 and 7 need 4 and
3 bits, so their counts are flops in ``shp_heap``: 64 x 4 + 128 x 3 = 640 bits.

Operations
~~~~~~~~~~

Every operation enters at the root and moves down one level a cycle. In step k it holds an item X and a node p
of level k, reads p's two children from level k+1, and writes p.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - operation
     - when
     - what happens
   * - replace
     - the departed connection is still backlogged and its E' is later than the root
     - the root takes the new item, which sinks while the smaller child moves up, and the counts stay
   * - delete
     - the departed connection's list became empty
     - the root's hole sinks while the smaller valid child moves up, the last node on the path becomes
       empty, and the counts along the path rise by one
   * - insert
     - a connection became backlogged
     - the item goes down the leftmost child with a non-zero count, each node keeps the smaller of itself and
       the item, and the larger one goes on until it lands in an empty node, while the counts along the path
       fall by one

After a departure that leaves cells in the list, S takes the earlier of E' and the root, and the heap runs a
replace only when the root is earlier. After a departure that empties the list, S takes the root and the heap
runs a delete. An insert whose item is earlier than S swaps with S and inserts the old S instead. Inserts wait from the departure
decision until S has been rewritten, because a swap in that window would lose the inserted entry and leave the
departed connection with two.

Operation spacing
~~~~~~~~~~~~~~~~~

An operation that enters at cycle t0 runs step k in cycle t0 + k. For an SRAM level j, the read address is
presented in step j - 2 and the registered output is used in step j - 1. The node written in step j goes to its
SRAM one cycle later, in cycle t0 + j + 1, through the same port. One operation therefore uses level j's port
in cycles t0 + j - 2 and t0 + j + 1.

A second operation that enters d cycles later reads level j in cycle t0 + d + j - 2. At d = 3 that read falls on
the first operation's write, on a single port (for example a replace entering at cycle 0 writes level 6 in
cycle 7, and an insert entering at cycle 3 reads level 6 in cycle 7). At d = 1 or 2 the read comes before the
write and returns the old word. At d = 4 it comes one cycle after the write and sees the new word. Flop levels
are written at the end of their step and are safe from d = 2. The arbiter in ``shp_heap`` therefore starts an
operation at most once every four cycles, with a departure update ahead of an insert, and no result is
forwarded between operations. A slot carries at most one departure operation and one insert, so the spacing
costs no throughput.

The loop
~~~~~~~~

The one-cycle loop of the design is step k for k = 5 to 7. The children arrive from the registered output of
level k+1's SRAM, the step picks a child, and that one bit becomes bit 0 of the read address of level k+2's
SRAM in the same cycle. For an insert the bit says whether the left child's count is zero. For a replace or a
delete it says which child is taken (the earlier one, or the one that is not empty), and this is kept in a flag
for each SRAM pair, in flops (32, 64, 128 and 256 flags for levels 6 to 9). A flag is recomputed whenever a
node of its pair is written, from the written node and its sibling, which the operation read one step earlier
and carries along. The loop bit is then read from flops indexed by registers, and the read data only selects
the child's value and feeds the compares with X, which decide what p keeps. The other address bits come from
registers. Level 9 has no level below it, so step 8 is not in the loop. Since the write of a level goes through
the same port one cycle later, A_ADDR[0] of ``u_hp7``, ``u_hp8`` and ``u_hp9`` is a mux of the registered write
index bit and the loop bit. The memory test's address bit joins the registered side of that mux, so the mux
stays the pin's only driver (section `Memory test`_).

The first placement showed why the flags are needed. With the bit taken from a compare of the read data, the
SRAM's 5.47 ns clock-to-output, a 20-bit compare and the wire to the next macro missed the clock by 1.2 ns.
For the same reason the last flop level (level 5) is written one cycle after its step from registers, like the
SRAM levels, and the flop levels' grandchildren are read one step ahead so that each step compares registers.
Times are compared by a tree of less-than and equal terms (``shp_time_compare``) instead of a 20-bit
subtraction.

Hold padding for that pin goes on the registered branch ahead of the mux and never on the mux output, in the
base flow and in the ECO. A delay cell on the output (0.2 to 0.6 ns) would come straight out of the loop's
3.02 ns.

Flop levels
~~~~~~~~~~~

FLOP_LEVELS = 6 is the main configuration, with twelve SRAMs. With FLOP_LEVELS = 5, level 5 moves into a
thirteenth SRAM, ``u_hp5`` (64x64, 16 words used), its 32 x 5 = 160 count bits stay in flops, the macros grow to
1.119 mm², and ``u_hp6``'s A_ADDR[0] then also becomes a loop pin.
This was first estimated to save about 2,000 cells; synthesis gives 417 (section `Five-level derivative`_).
``u_hp5`` is placed in the middle row above ``u_hp6``.

The trial synthesis counts cells at both settings. Five is taken only if its count lies nearer 30,000 than the
count at six. With five about 2,000 cells smaller, that happens only when six gives more than about 31,000
cells, above the whole estimate below, so we expect to keep six. The counts and the choice are recorded in
``runs/synthesis-trial.rst``.

Connection sequencer
--------------------

``shp_seq`` is the only unit that reaches the state, descriptor and link memories. It runs one job at a time,
each of a fixed length, and jobs never overlap on the memories. Since a job has written its result before the
next one reads, nothing needs to be forwarded between jobs, even when two jobs in a row touch one connection.

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - job
     - cycles
     - what it does
   * - departure
     - 4
     - starts in the cycle of ``dep_valid`` at the earliest, reads state, descriptor and link[departed pointer]
       in cycle 0, captures them in cycle 1, runs the GCRA in cycles 2 and 3 and writes the state in cycle 3;
       the heap update is offered from cycle 4, while the memories are already free
   * - head look-ahead
     - 3
     - reads the state and descriptor of S's connection, captures them, updates the prefetched head and
       checks E(S) against the descriptor in force
   * - scrub
     - 3
     - sets a TAT that lies behind ``now`` to ``now``, one connection a slot, with ``now`` taken when the job is
       picked
   * - enqueue
     - 3
     - reads the connection's state and descriptor, captures them, and writes link[tail] and the state, handing
       the E of a newly backlogged connection to a two-entry insert queue in front of the heap
   * - register access
     - 3
     - one AXI read or write of a descriptor or state word

Priority goes to the departure, then the look-ahead, then the enqueue, then register access, and last the
scrub, except that the first register access of each slot goes ahead of the enqueue. Neither can then starve
the other: a slot holds the departure, a look-ahead, one register access and one enqueue in 13 cycles. A scrub that has waited a whole slot moves up, ahead of enqueue and register access, so every connection
is still scrubbed within 2,048 slots. The jobs add up to 4 + 3 + 3 + 3 + 3 = 16 cycles. A look-ahead is needed
whenever S moves to another connection. In a slot where an insert swaps with S after the departure's update, a
second look-ahead is needed, and the slot then holds the departure, two look-aheads and two more 3-cycle jobs.
Keeping the scrub at the lowest priority until it is late is what keeps the departure interval at 16 cycles in
such slots.

A look-ahead of S's connection is not picked again in its own last cycle, when ``pf_conn`` is still being
written. Release 1.1 did pick it there, which cost every departure slot three cycles and left no room for
the enqueue once a register access and a late scrub came too (review case 73).

The testbench measures the enqueue rate with the queue manager offering cells without a gap to 62
backlogged connections (I_p = 64, L_p = 48, I_s = 1, L_s = 0) and plenty of credit, over 128 to 512 accepted
cells a phase (``test=enqueue_load``, its tightening-rate part):

.. list-table:: Mean enqueue interval, release 1.2 RTL
   :header-rows: 1
   :widths: 46 18 18 18

   * - register traffic
     - cycles a cell
     - largest r
     - longest wait
   * - none
     - 7.98
     - 0
     - 16 cycles
   * - one tightening descriptor write a slot (L_p lowered by one on the connection with the earliest E
       still ahead of ``now``)
     - 12.30
     - 5 (2.1 on average)
     - 19 cycles
   * - one write a slot to an idle connection
     - 10.67
     - 0
     - 19 cycles

Each write there took one slot on AXI, so the register traffic is as heavy as one master can make it. Every
cell was accepted within 48 + 16 r cycles. The mean rate under tightening writes is a measurement for this
load, not a bound, since a put-back can follow each write (*Huashan-SHP interface*, section Enqueue link).

An insert that swaps into S brings along the head that its enqueue wrote (the enqueued pointer), so S's head
is known at once and the swap itself needs no look-ahead. Without this, a load of enqueues to empty connections
with early eligible times took two look-aheads a slot and slowed the block to one cell every 19 cycles under
register traffic. A look-ahead that is running when an insert swaps a new connection into S still writes its own
connection and head into the prefetch register in its last cycle, over the swapped head, so S is looked up
again. A departure decided with the swapped head before that cycle keeps it. Such repeated look-aheads count
in the wait of a register access (section Credit hold) and of an enqueue.

The enqueue's bound comes from the same search as the register access's (``make access-bound``, section Credit
hold), run for a cell held in the enqueue buffer. Ahead of its job go departures, look-aheads (repeated ones
too), late scrubs and one register access a slot. While the insert queue is full the enqueue also waits for the
heap to take an insert, which it does in the first cycle that no departure, heap step or look-ahead's last
cycle holds it off, and any register access or scrub goes meanwhile. The longest order picks the job 42 cycles
after the cell entered the buffer, with three departures, two late scrubs, three register accesses and five
look-aheads. The buffer then takes the next cell 2 cycles later, so an offered cell is accepted within 44
cycles, inside the 48 that the interface gives. The mean rate of one cell every 16 cycles was not worked through
with the repeated look-aheads.

The look-ahead is tagged with its connection. Its head is used, either from the prefetch register or straight
from the capture register in the look-ahead's last cycle, only while that connection is S's connection in the
decision cycle, so a change of S during a look-ahead cancels its result. No insert enters the heap in the cycle
of a departure decision or later until the departure's update has been taken. The departure time t is ``now`` in
the cycle of ``dep_valid``, latched for the job, so a slot boundary during the job does not change it.

The look-ahead also checks S's eligible time. It forms the bound max(TAT_p - L_p, TAT_s - L_s) from the state
and descriptor it has just read. Without a descriptor write the bound is never later than E(S), since E was
made from the same values, and a scrubbed TAT only moves the bound up to ``now`` at most. When a write has made
the bound later than both ``now`` and E(S), the look-ahead offers no head and puts S back into the heap with the
bound as its time, through the same path as a departure's update (S takes the smaller of the bound and the root,
and the heap replaces at the root when the root wins). Inserts wait in the look-ahead's last cycle and until
that update is taken, so S cannot change under the check. For example, with I_p = 100, L_p = 1000 and
TAT_p = 1100, E is 100; after software writes L_p = 0 at slot 20 the bound is 1100, and the connection goes back
into the heap with E = 1100 instead of leaving at slot 100 under the old tolerance.

Every result computed from a descriptor is marked when a write to that connection's descriptor is taken: the
prefetched head loses its valid bit, so a new look-ahead checks again, and an insert waiting in the queue is
marked stale, so that it may still swap into S but its head is not taken as checked. A departure decision is
held back in the cycle in which a write to S's descriptor is taken, because the departure job would read the
new descriptor after the decision was made under the old one. A departure therefore uses one descriptor for its
eligibility and its update. E is never lowered by a write, since a late departure still conforms.

The new head after a departure is link[departed pointer], read inside the departure job and never ahead of it,
because an enqueue to a one-cell list rewrites that link. Every state write to S's connection also updates the
prefetched head, so the head is right even when S itself does not change. The slot timer (a 4-bit phase) and
``now`` with its freeze live in the sequencer too.

After a core reset the sequencer writes zero to all 512 words of both state banks, which takes 512 cycles and
empties every list. Descriptors are kept. In the same time ``shp_heap`` sets the status bits of levels 8 and 9
to empty in 256 cycles. ``now`` starts at 0 when initialization ends.

Departure port
--------------

The framer link is credit based (*Research on Internal Flow Control Mechanisms of High-Performance Routers*,
section 2.1.2). The 4-bit credit counter is 0 after a core reset, and the framer grants its free places with
``dep_credit`` pulses before returning one pulse for each cell it frees. The counter saturates at 15, and a pulse
beyond that sets the sticky ``credit_overflow`` bit.

A core reset of the shaper alone clears the counter. The framer's buffer may then be empty, with every credit
lost in the shaper, so the framer would never send another pulse and the trunk would stop. The output
``dep_credit_ready`` closes that gap. It is low while the counter is held in reset, and the framer sets the
credits it owes to its number of free places at every edge where it sees it low, then grants them once it is
high. Pulses are counted only at edges where ``dep_credit_ready`` is high, so none is lost unseen. A framer that
leaves reset before the shaper simply waits for ``dep_credit_ready``. The rule is part of the link protocol in
*Huashan-SHP interface*.

``shp_dep`` decides a departure when S is valid, E(S) is at or before ``now``, the counter is not zero, 16 cycles
have passed since the last departure, the prefetched head is valid and checked, no departure job or put-back is
in flight, and no write to S's descriptor is being taken.
``dep_valid``, ``dep_conn`` and ``dep_ptr`` come from registers.

Credit hold
~~~~~~~~~~~

The credit hold of *Huashan-SHP interface* lets the framer be reset alone. It was first built from spare
cells as release 1.2's metal-only revision and is part of the RTL from release 1.3.
``credit_hold`` is a register of ``shp_seq``, loaded from ``job_wdata[0]`` in cycle 0 of a register-access
write to 0x400C with ``wstrb[0]`` high, in the same way as the clear of ``credit_overflow``, and cleared by a
core reset. It reads back through the CSR word 3. In ``shp_dep`` it forces the next
value of ``dep_credit_ready`` and of the credit count to 0. The decision needs a count above 0, so it stops
one cycle after the count. Nothing else changes: the departure job of a cell already decided runs to its end,
and the sequencer, heap and ``now`` run on.

The change is the one that spare cells built in release 1.2. There is no new gate on the decision itself,
which is a long path from the heap's compare and the look-ahead, so the last departure can come at H + 1. That
cell was decided against a credit that the framer granted before the hold, so it has a place in the framer's
buffer. The hold register runs on the free ``clk`` tree and keeps its reset like the other readable registers.

A write to 0x400C raises the request to the core at the edge A that accepts it. The register job then waits
for the job under way, which picks its successor by A + 3, and for the jobs that outrank it: departures,
look-aheads and late scrubs, and also an enqueue while the slot's first register access has been taken. That
access was picked at least 11 cycles before A (3 cycles of job, then the acknowledge, the response and the
next handshake on ``axi_aclk``), so its slot ends by A + 4, and since an enqueue is never picked in the last
cycle of another, at most one enqueue goes ahead. Three kinds of look-ahead can go ahead: the one owed at A,
one after each departure whose update moves S, and one for each insert that swaps into S while a look-ahead
runs, because that look-ahead writes its own connection over the swapped head (section Connection sequencer).
At most three inserts reach the heap before the register job, two queued or being made at A and the one
enqueue's.

How many of these fit is set by their timing. Departures are decided at least 16 cycles apart, and the next
one not before the heap has taken the previous one's update, 5 cycles after that departure's pick. The heap
takes no insert from a decision until that update, nor for the three cycles of the heap step that follows it
when S moves. A repeated look-ahead is never picked straight after the look-ahead that lost the swapped head,
since the prefetch register still holds that head in its last cycle. A departure, a late scrub or the enqueue
comes between, or else the register job is picked there. After a late scrub, the next scrub waits for the
following slot end and turns late only at the one after.
``scripts/access_bound.py`` works through every order of picks that these rules allow (``make access-bound``).
The longest puts the register job 34 cycles after A:

.. list-table:: Longest wait of a register access
   :header-rows: 1
   :widths: 18 82

   * - pick after A
     - job
   * - 0 to 2
     - the job under way, a look-ahead during which an insert swapped into S before A
   * - 2
     - enqueue, the slot's register access having been taken
   * - 5
     - look-ahead repeated for that swap, during which a queued insert swaps into S
   * - 8
     - departure of that connection, decided with its swapped head
   * - 12
     - look-ahead repeated for that swap, of the departing connection
   * - 15
     - look-ahead after the departure's update, during which the second queued insert swaps into S
   * - 18
     - late scrub
   * - 21
     - look-ahead repeated for that swap, during which the enqueue's insert swaps into S
   * - 24
     - departure
   * - 28
     - look-ahead repeated for that swap
   * - 31
     - look-ahead after the departure's update
   * - 34
     - register access

H follows its pick by 2 cycles, so H comes at most 36 cycles after the acceptance. Each raise after a descriptor
write can add a look-ahead, which 16 r covers, so the interface gives 36 + 16 r cycles. Every register access
runs the same 3-cycle job and answers in its last cycle, and the target sees the acknowledge at the next
``axi_aclk`` edge, 3 or 4 cycles after H. So every request is answered within 40 + 16 r cycles of its
acceptance, outside a core reset, initialization and a memory test. The search works on the job rules as read
from the RTL, not on the RTL itself. It leaves some rules out (a decision also needs S's head, and the heap
takes no insert in a look-ahead's last cycle), which can only lengthen the orders it finds. The credit hold's
latency case (``make hold-cases``) measured at most 9 cycles from acceptance to H under its own load.

Latency bound
~~~~~~~~~~~~~

``dep_valid`` comes no later than 6 cycles after the last of these events: a credit pulse, the end of the
16-cycle spacing, a new S, and ``now`` reaching E(S). A bound counted from the credit pulse alone cannot hold,
since after a departure that spends the last credit the spacing holds the next one back by 16 cycles.

Credit, spacing and ``now`` feed the decision directly. A new S is the slow case, because its head must be looked
up before it can leave. In the worst case a 3-cycle job has just taken the memories when S changes. The two
cycles that job has left, the three cycles of the look-ahead and the decision register add up to 6. The
look-ahead outranks every job but a departure, and no departure can be in flight while S waits. The bound has no
slack, so the testbench asserts it on every departure.

AXI4-Lite target
----------------

``shp_axi`` runs on ``axi_aclk``. It takes AW and W together, or AR, one request at a time, and passes each to
the core by a four-phase level handshake. The target raises its request only while the core's acknowledge is
low and holds it until the acknowledge rises. The core answers with a 64-bit word, from which the target picks
the 32-bit half and keeps the captured state high word, so a 64-bit state read is never torn.

The target passes a request on only at an edge where its valids and readies are all high. At any other edge in
its take state it goes back to idle, because a master drops its valids as soon as its AXI reset begins, while the
target hears of that reset only through its synchronizer, three edges later. A reset of either side returns its
half of the handshake to idle, and a core job whose request has fallen ends without a response. Neither reset
alone can therefore create or swallow a request. While the core is in reset or
initialization, ``awready``, ``wready`` and ``arready`` stay low.

Memory test
-----------

A memory test (*Huashan-SHP interface*, section Memory test) runs a march of March C- strength over all twelve
SRAMs at either speed grade. The logic sits in front of the SRAMs' functional ports, in the wrappers, and holds the core as
a core reset does while it runs.

Access
~~~~~~

Each macro has a second port set for BIST (``A_BIST_CLK``, ``A_BIST_EN`` and the rest), which the wrappers tie
off. We do not use it. In the kit's Liberty views ``A_DOUT`` is timed only from ``A_CLK`` and ``A_BIST_EN`` has
no timing arc, so the BIST ports would need ``A_BIST_CLK`` on the same clock as ``A_CLK`` at every macro (a
second clock pin per macro in the tree) and a proof that ``A_BIST_EN`` settles before either clock edge. A
multiplexer behind each wrapper, in front of the functional pins, needs neither. Every test path is then an
ordinary register-to-pin path in ``func``, and the test exercises the pins, drivers and bit masks that traffic
uses. The cost is a multiplexer on each macro input (140 on a 64-bit macro with 9 address bits, 1,288 in
all) and its delay, about 0.2 ns at the slow corner, on every path into a macro. The data and mask inputs take
one of two values per bit parity during a test, so synthesis reduces most of those multiplexers to an AND-OR
gate. ``A_DOUT`` gains one load a bit, the comparator's.

Structure
~~~~~~~~~

``shp_mbist`` holds the registers at 0x4010 to 0x401C, starts and ends a test and holds the core. A row
sequencer, ``shp_mbist_row``, drives the SRAMs of one row of the floorplan with one address, one operation and
the data and mask of each bit parity: the state and descriptor row (four 512 x 64), the link row (four
512 x 16) and the heap row (two 64 x 64 and two 256 x 64, with 256 addresses and the 64-word macros enabled
below address 64). Each wrapper holds its multiplexer and a checker, ``shp_mbist_check``. In the cycle after
a read the checker compares the read data bit by bit with the expected value of each bit parity into a
register at the SRAM's pins (576 flops in all), because ``A_DOUT`` of a 512-word macro arrives 6.4 ns into
the cycle at the slow corner and leaves no room for more logic. In the next cycle it sets the SRAM's fail bit
and stores the address, the lowest failing bit, the element, the background and the expected value of the
first failing read. The heap row ends after 7,168 cycles and waits for the others. On ``u_hp7``, ``u_hp8`` and
``u_hp9`` the wrapper passes A_ADDR[0] straight through, and the test's address bit enters the heap's loop
mux on its registered side (section `The loop`_).

A test starts at the first edge after the start write's answer at which no request is in the core, so the
hold never cuts a register access in half. It ends when every row has compared its last read, again at an
edge with no request in the core. While it runs, ``shp_mbist`` answers every AXI request itself, one cycle
after the request reaches the core, and the core units run in their synchronous reset, which is the core
reset ANDed with the inverted hold. When the hold ends, the sequencer and the heap initialize as after a core
reset. The AXI target's ready term is the core's ready ORed with the hold, so the target stays open during the
test and closes, as after a reset, for the initialization.

Timing, clocks and scan
~~~~~~~~~~~~~~~~~~~~~~~

All test paths are timed in ``func`` at 8.695 ns and 8.0 ns, with no exception: sequencer registers to the macro pins
through the multiplexers, ``A_DOUT`` through one XOR into the compare register, and that register through
the first-failure encoder. Each sequencer runs on ``clk`` behind a clock gate of its own, which opens at the
start and closes when the test ends, and each checker behind one that opens at the start, for a compare and
during a core reset, so that a reset clears its fail bit even outside a test. In traffic none of them sees a
clock edge. The control register's
select field and the start request take the ungated clock, since the core writes them. Every test register is a
scan flop in the chains, which still shift at 25 MHz in eight chains.

Test time and power
~~~~~~~~~~~~~~~~~~~

A test takes 14,336 operation cycles and ends 4 cycles after the last, or a few cycles more when a register
access is in the core then, in all at most 14,348 cycles or 124.8 µs at 115 MHz and 114.8 µs at 125 MHz. Initialization adds 512
cycles. The test finds stuck-at, transition and address faults, and coupling faults between words and between
bits of opposite parity in a word. A word-oriented march with seven backgrounds would also sensitize coupling
between bits of the same parity, for about 25,600 more cycles, and is not taken. The kit does not give the
macros' bit order, so the checkerboard is a logical one. Every SRAM but the heap row's works on every cycle, so the test draws more power than traffic. The
figures, measured on the test's own simulation, are in section `Power and IR drop`_.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - clock
     - func
     - shift and capture
     - note
   * - ``clk``
     - 8.695 ns (115 MHz)
     - 40 ns (25 MHz)
     - core
   * - ``axi_aclk``
     - 17.39 ns (57.5 MHz)
     - 40 ns (25 MHz)
     - AXI target, from the same root as ``clk`` and rising with every second ``clk`` edge at the ports; in
       test the tester gives both clocks the same edges

The two clocks are timed together as synchronous, and the handshake has no synchronizers. A crossing path has
one ``clk`` period, since every ``axi_aclk`` edge coincides with a ``clk`` edge. The two trees start from separate
ports, and ``clk``'s reaches about 3 mm further along the strip than ``axi_aclk``'s, which stays near the west
pins. Left alone, their insertion delays would differ by about 1 ns at the fast corner and 2 ns at the slow one,
and each of about 70 crossing bits would miss hold by about 0.85 ns. ``axi_aclk``'s tree is therefore padded at
its root to ``clk``'s insertion delay at both corners.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - reset
     - domain
     - effect
   * - ``rst_n``
     - core
     - empties every list and the heap, clears the credit counter, ``now``, ``credit_overflow``,
       ``credit_hold`` and every TAT, ends a memory test, then initializes for 512 cycles and keeps the
       descriptors
   * - ``axi_aresetn``
     - AXI
     - returns the target to idle and drops the response of any access in flight, while cell traffic goes on

Both edges of each reset pass three stages of ``shp_reset_sync`` in their own clock, and every register that
has a reset has a synchronous one (section `Reset`_ says which registers have one). A reset therefore changes
registers only at clock edges, timed like any other data, and never between edges. That matters at the SRAM pins, whose hold window is up to 1.4 ns: an asynchronous clear of
the address or enable registers inside that window could write a wrong descriptor word, although descriptors
are kept through a core reset. It matters as much at the crossings between the two clocks and at the link
outputs, where an asynchronous clear in one domain could reach a register of the other close to its edge. The
clock gates of groups that hold a reset register are open while that reset is low (section `Clocking`_). The AXI target takes the core
reset from the synchronizer's second stage, one cycle ahead of the core, so that it stops accepting requests by
the edge at which the core resets. In ``test_mode`` the synchronizers pass the reset pins straight to the reset
logic.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - mode
     - ``scan_en``
     - ``test_mode``
     - use
   * - ``func``
     - 0
     - 0
     - functional operation
   * - ``shift``
     - 1
     - 1
     - scan shift at 25 MHz on both clocks
   * - ``capture``
     - 0
     - 1
     - the capture cycles of stuck-at patterns, both clocks at 40 ns and every port 10 ns

In ``capture`` the reset synchronizers are bypassed, so ``rst_n`` and ``axi_aresetn`` are timed as
ordinary inputs of their clocks with the 10 ns port budget, and the tester must drive them that way. Every
other path is the same as in ``func`` with a longer period, so capture's hold equals func's. On release 1.2's
layout capture met setup by 24.71 ns and hold by 0.144 ns (0.124 ns in the ECO revision), and the layout flow,
whose own constraints leave ``scan_en`` and ``test_mode`` free, needed no change for it.

Timing targets
~~~~~~~~~~~~~~

Setup is checked at the slow corner (1.08 V, 125 °C) and hold at the slow and the fast corner (1.32 V, -40 °C,
where the SRAM views are characterized at -55 °C), with 5% early and late derates on cells and nets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - base revision
     - ECO revision
   * - setup uncertainty
     - 0.26 ns
     - 0.26 ns
   * - hold uncertainty
     - 0.04 ns
     - 0.06 ns
   * - maximum transition
     - 1.5 ns
     - 0.9 ns
   * - hold-buffer area
     - under 8% of cell area
     - under 8% of cell area

Setup and hold are met in the modes ``func``, ``shift`` and ``capture``. In ``capture`` (``test_mode`` 1,
``scan_en`` 0) the tester clocks both domains at 40 ns with aligned edges and gives every port 10 ns, as in
``shift``.

The ECO revision is a timing-only change on the routed database of the base revision. RTL, pins, SRAM
placement, the clock tree and the power grid stay frozen, at most 5% of instances are touched, and setup at
both speed grades must stay met. The stage ``flow/eco.tcl`` applies it to ``7_route.odb`` under the ECO's constraints
(``constraints/eco_*.sdc``): it repairs transitions and missed hold, legalizes only the new and resized cells,
reroutes the touched nets and writes ``8_eco.odb`` with a report of the figures before and after. The same
loop rule holds there: no delay cell goes on an A_ADDR[0] net of ``u_hp7`` to ``u_hp9``. The ECO has its own
sign-off configuration, ``signoff/shaper_eco.toml``, whose frozen table compares its layout with the base
revision's.

Release 1.2 also had a metal-only revision, which built the credit hold from spare cells on the routed base.
The credit hold is in the RTL from release 1.3, so that revision is not carried on. README.md says how to
build it from release 1.2's commit.

Speed grades
------------

Release 1.4 signs the block off at two speed grades from one netlist and one layout of each revision:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - grade
     - ``clk`` in ``func``
     - ``axi_aclk`` in ``func``
     - departures
   * - 115 MHz
     - 8.695 ns
     - 17.39 ns
     - 7.19 M a second
   * - 125 MHz
     - 8.0 ns
     - 16.0 ns
     - 7.81 M a second

``axi_aclk`` keeps half the core rate from the same root with aligned edges at both grades. Shift and capture
stay at 40 ns. The port budgets keep their nanoseconds, so at 125 MHz the block keeps less of each cycle
inside. The test ports and ``rst_n`` keep 10 of 40 parts of the ``clk`` cycle (2.174 ns and 2.0 ns), and
``axi_aresetn`` takes the same figure on ``axi_aclk``. Every other target of section `Timing targets`_ holds at
both grades. The layout flow closes at 8.0 ns (``constraints/shaper.sdc`` reads ``constraints/grade_125.sdc``),
so the 115 MHz grade is met with 0.695 ns more. Each grade has its own sign-off configurations,
``signoff/shaper.toml`` and ``signoff/shaper_eco.toml`` at 115 MHz and ``signoff/shaper_125.toml`` and
``signoff/shaper_125_eco.toml`` at 125 MHz, its own ``func`` constraints (``constraints/func.sdc``,
``constraints/func_125.sdc`` and the ECO's ``eco_`` forms) and its own design description, which sets the
bench's clock (``design.json``, ``design_125.json``).

The flow also times with the cells' Liberty that sign-off reads (the flow platform's revision). Up to release
1.3 it read the kit folder's later revision, about 4% slower on long paths, which is why its slack stood about
0.3 ns off sign-off's (release 1.2's open list).

Budgets at 8.0 ns
~~~~~~~~~~~~~~~~~

Timing release 1.3's routed base at 8.0 ns with sign-off's parasitics (run speed-1, runs/speed-1.rst) left
262 setup endpoints short, worst -0.445 ns, in five classes. All were register or macro paths inside ``clk``;
the ports, the AXI paths at 16.0 ns and the crossings met. Every budget below is at the slow corner with the
5% late derate, and the 0.26 ns uncertainty comes off the cycle first (7.74 ns left). SRAM clock-to-output is
the slow Liberty's at the lightest load: 5.15 ns for a 64-word or 256-word macro and 6.42 ns for a 512-word
one, 5.41 ns and 6.74 ns with the derate; sign-off measured 5.48 ns on ``u_hp6`` and 6.81 ns on ``u_sta0``.
Setup is 0.49 ns at an SRAM's enables and about 0.35 ns at a flop, more behind a slow edge.

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - class (release 1.3 at 8.0 ns)
     - arithmetic at 8.0 ns
     - left for logic and wire
     - release 1.3's path
   * - heap SRAM read to the compare, the write-back registers and the next level's ``A_MEN``, ``A_REN``
       (189 endpoints, -0.445 ns)
     - 7.74 - 5.48 - 0.49 at an enable, - 0.35 at a flop
     - 1.77 ns to an enable, 1.91 ns to a flop, the buffer on ``A_DOUT`` included
     - 2.21 ns: a buffer on ``A_DOUT`` (0.49 ns), the 20-bit compare of the child with X, the step's continue
       term and the read enable of level k + 2
   * - sequencer: ``job_conn`` to ``upd_time``, ``upd_conn``, ``ins_time``, ``dep_ptr``, ``dep_pending``
       (50, -0.379 ns)
     - 7.74 - 0.41 clock-to-output - 0.35
     - 6.98 ns
     - 7.19 ns: the bank select of the 64-bit state and descriptor words (one register, 128 mux selects, a
       weak gate driving five loads at 0.85 ns slew), two subtract-and-compare stages of the look-ahead
       check, and the update's enable; launched 0.20 ns later than captured
   * - GCRA: ``sta_word`` to ``tat_peak_next``, ``tat_sust_next`` (9, -0.401 ns)
     - 7.74 - 0.38 - 0.35
     - 7.01 ns
     - 7.23 ns: bank select, compare of TAT with t, the max and a 20-bit add in series; launched 0.25 ns
       later than captured (two gated branches)
   * - memory test: SRAM read to ``mismatch`` (8), ``mismatch`` to ``fail_expected`` (5), -0.232 ns
     - 7.74 - 6.81 - 0.35 for a 512-word read
     - 0.58 ns
     - 0.94 ns: a buffer and wire (0.41 ns), the XOR with the expected value and the register's load-enable
       multiplexer; and the first-failure encoder followed by the expected value's select
   * - 512-word read into its capture register (``u_sta0`` to ``sta_word``, 1, -0.011 ns)
     - 7.74 - 6.81 - 0.48 behind a 0.5 ns edge
     - 0.45 ns
     - 0.53 ns: one buffer driving 0.16 pF of wire towards the sequencer
   * - ports (enq, dep, AXI), crossings
     - 8.0 - 3.5 - 0.26 (enq), 8.0 - 3.9 - 0.26 (dep), 16.0 - 9.6 - 0.26 (AXI), 8.0 - 0.26 (crossing)
     - 4.24, 3.84, 6.14, 7.74 ns
     - met on release 1.3 at 8.0 ns, with 1.72 ns at ``enq`` inputs and 1.22 ns at the worst crossing
       (``axi_aclk`` to ``clk``)

Fixes by class
~~~~~~~~~~~~~~

Each class is closed where it arises, in the order the statement prefers: less logic a cycle with every port
cycle kept, then placement from the data flow, then scheduled clock latency, then sizing. The testbench of
release 1.3 is held unchanged and passes on the RTL and on the netlists.

Heap.
   Two changes to ``shp_heap``, both inside the existing schedule. (a) The read of level k + 2 (k + 2 from
   FLOP_LEVELS to 9, so k = 4 to 7 with six flop levels) is enabled whenever an operation holds step k, not
   only when it goes on, so the read enables come from the token register and no longer wait for the compare.
   A read that nobody uses returns a word that is never looked at. It cannot meet a write of the same SRAM:
   a write of level k + 2 comes in cycle t0' + k + 3 for an operation that entered at t0', and operations
   enter at least four cycles apart, so it falls at least one cycle before or three cycles after the read in
   cycle t0 + k, the same argument as section `Operation spacing`_. Initialization starts no operation, and a
   core reset clears the tokens and the write pending bits at one edge. The assertion ``no_collision`` in
   ``shp_heap`` checks it on every cycle out of reset. (b) The written node no longer passes the compare's
   select in the step. The step registers the compare's outcome (``wr_take``) beside the two values it chooses
   between, the child read from the SRAM by the pair flag and the step's other value (X or P for an insert, X
   for a replace that stops, 0 for a delete with no child), and the written word is selected from those
   registers in the next cycle. That is the cycle in which the SRAM write, the pair flag's compare and the
   delayed node write of level 5 already take the word from registers, so the SRAM sees the same word in the
   same cycle. Initialization loads outcome 0, other value 0 and the initial status. The paths that remain
   from ``A_DOUT`` are the compare into a single register (``tok_active`` and the outcome), the candidate
   registers behind the pair flag's mux, and the loop bit of an insert into the next ``A_ADDR[0]`` (section
   `The loop`_).

Sequencer.
   Sizing and placement by the layout flow at 8.0 ns, with its timing on sign-off's Liberty. On release 1.4's
   routed base the class's worst endpoint had +0.30 ns at sign-off's slow corner, and it was the block's worst
   path (run speed-3). The RTL alternatives were four kept copies of the bank select (design review case 85),
   which the figure made unnecessary, and moving the look-ahead check into cycle 3, which would move the
   put-back's update by a cycle against the schedule that the bench checks.

GCRA.
   ``shp_gcra`` computes max(t, TAT) + I as two sums side by side, TAT + I and t + I, and the compare of TAT
   with t selects between them, so the compare and the add run in parallel instead of in series (about
   1.0 ns less). The registered result is the same in every case, wrap and a non-departure included.

Memory test.
   ``shp_mbist_check`` loads its compare register on every edge of its gated clock instead of behind a
   load-enable multiplexer: the register is read only in the cycle after a read of the test, when it holds
   that read's compare, so the loads in between change nothing that is seen. The expected value of the first
   failure is taken from two registered values (the even and the odd bits' expected values) by the
   registered lowest failing bit, instead of through the first-failure encoder into its own register. The
   status register reads the same value at every cycle.

512-word read into its capture register.
   No change: the flow at 8.0 ns sizes the buffer on the read data for its wire, and every ``A_DOUT`` path of
   the 512-word macros has at least +0.30 ns on the routed base.

No clock latency is scheduled apart in this release, so sign-off's window for registers on port paths (2% of
the period or 0.3 ns around the mean arrival) is not touched, and hold at the fast corner is repaired as in
release 1.3 (0.04 ns, and 0.06 ns in the ECO). Had the 512-word reads stayed short, an ``A_CLK`` of those four
macros 0.2 to 0.3 ns earlier would have been the next step, since macros are not port registers.

On the routed base at 8.0 ns (run speed-3) no setup endpoint of either revision lies under +0.30 ns at
sign-off's slow corner: +0.300 ns in the base and +0.299 ns in the ECO revision. Hold at the fast corner is
+0.125 ns and +0.104 ns. At 115 MHz the same layouts have 0.695 ns more on every ``clk`` path. Release 1.6's
layouts of the mended RTL, with the slow corner timed at sign-off's scale in the flow, keep +0.198 ns in the base
(the memory test's compare in ``u_sta0``) and +0.268 ns in the ECO revision, and +0.130 ns and +0.079 ns of hold
(run 24).

The ECO revision is made by the same stage from the 125 MHz base: 0.06 ns hold uncertainty and 0.9 ns
transition, at most 5% of instances touched, with setup at 8.0 ns kept, since its constraints read the flow's.
The known risk is a hold cell on an SRAM's address or data pins eating the setup left at 8.0 ns: the windows
are 0.64 ns (address) and 0.48 ns (data) at the fast corner and up to 1.4 ns at the slow one, and a heap SRAM's
address pin keeps about 0.6 ns of setup. The ECO's hold repair therefore keeps 0.2 ns of setup on every path
it lengthens (``eco_hold_setup_margin``), the loop rule stays (no delay cell on an ``A_ADDR[0]`` of ``u_hp7``
to ``u_hp9``), and the ECO's report gives setup before and after.

Power and drop scale with the clock. Release 1.3's workload figure, 11.80 mW at 115 MHz, becomes about
12.8 mW at 125 MHz, and the unused heap reads add at most 0.78 mW at two operations a slot (limit 17.5 mW).
The memory test's 14,340 cycles take 114.7 µs instead of 124.7 µs at about 98 mW. The measured figures are
in section `Power and IR drop`_.


Five-level derivative
---------------------

Release 1.5 adds a derivative of the block for line cards that want less clock power and cell area: the same
RTL at FLOP_LEVELS = 5 (section `Flop levels`_), in the same outline, with the same pins, power grid, cell name
(``shaper``) and interface, so that it drops into the six-level block's slot in the chip. Level 5 moves from
flops into a thirteenth SRAM, ``u_hp5`` (64 x 64, 16 words used), at the same throughput of one departure
every 16 cycles. The derivative is signed off at the 115 MHz grade only. The six-level block stays as released
in 1.4, at both grades.

The top's parameter takes its default from the define ``SHP_FLOP_LEVELS`` when one is given, and 6 otherwise.
The derivative's design description, ``design_fl5.json``, gives ``SHP_FLOP_LEVELS=5`` to the RTL and to the
testbench, so that the bench and sign-off's function checks run the derivative without overriding a
parameter. The make variable ``VARIANT=fl5`` builds it under ``build/fl5``, and its sign-off configurations
are ``signoff/shaper_fl5.toml`` and ``signoff/shaper_fl5_eco.toml``.

Placement of ``u_hp5``
~~~~~~~~~~~~~~~~~~~~~~

Step 3 forms ``u_hp5``'s address from the level-4 node it chose, and ``u_hp5``'s read data feed step 4, whose
compares decide what the operation keeps (``tok_active[5]``, level 4's delayed write ``store_*``, step 4's
``p_time``). Nothing ties ``u_hp5`` to ``u_hp6`` itself: ``u_hp6``'s address and enables come from flops
(section `The new loop pin`_). What ``u_hp5`` needs is a pin edge that faces the heap's logic, with room for its
memory test band, without covering ``u_hp6``'s.

The first placement stood ``u_hp5`` on ``u_hp6``, pin edge to pin edge across a 64 µm channel (run fl5-1).
That channel then held both SRAMs' test bands, step 4 and step 5, and ``u_hp5`` obstructs Metal1 to Metal4 over
its 784 µm, so ``u_hp6``'s read had to go round it to its compares and back: -0.64 ns at 8.0 ns at placement,
where release 1.4 had +0.23 ns, and global routing came 270 tracks short at the channel's east end. A channel
twice as wide routed but missed 8.0 ns by 0.10 ns. ``u_hp5`` now stands in the middle row, at the link SRAMs'
height, above ``u_hp6`` (R0 at 333.60, 309.96 µm, its pins facing south into the hub, 230 µm above ``u_hp6``'s).
That layout routed with no overflow and +0.26 ns at 8.0 ns in the flow's timing. The other twelve SRAMs keep
release 1.4's places. Because ``u_hp5`` blocks the lower layers in the hub, the derivative routes with reserves
of 0.25 on Metal3 and 0.05 on Metal4 (0.35 and 0.10 in the block), and three of its loop nets take an inverter
pair beside their SRAM pin (run fl5-2). Sign-off measures +0.866 ns of setup at 8.695 ns and, with the same
parasitics, +0.170 ns at 8.0 ns.

The new loop pin
~~~~~~~~~~~~~~~~

Every heap SRAM whose address a step forms from SRAM data keeps the loop's pin structure: ``A_ADDR[0]`` has one
driver, the mux of the registered write bit and the loop bit, with the memory test's address bit on the
registered side, and the wrapper passes the bit straight through. At five levels that rule covers ``u_hp6`` as
well as ``u_hp7`` to ``u_hp9``, so the heap builds the loop mux for every level past the flop levels, and
``u_hp6``'s wrapper passes ``A_ADDR[0]`` through. The two changes go together: with the wrapper's alone, the
test's bit never reaches the pin, and ``test=mbist`` fails on a fault-free ``u_hp6`` (design review case 98).
``u_hp5`` keeps its wrapper's mux, since step 3 forms its address from flops.

The loop bit at ``u_hp6`` comes from flops alone: a replace or delete takes it from level 5's 16 pair flags and
an insert from level 5's counts, both indexed by ``tok_p[4]``. So no SRAM path ends on the pin, as at ``u_hp7``
and ``u_hp8`` in the six-level block, and the only SRAM-to-SRAM path in either configuration remains ``u_hp8``
into ``u_hp9``'s ``A_ADDR[0]``. What binds are the reads into registers:

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - path
     - arithmetic
     - left for logic and wire
   * - ``u_hp5`` or ``u_hp6`` read to a register of its step, 115 MHz
     - 8.695 - 0.26 - 5.48 - 0.35
     - 2.60 ns
   * - the same at 8.0 ns
     - 8.0 - 0.26 - 5.48 - 0.35
     - 1.91 ns
   * - ``u_hp8`` read to ``u_hp9``'s ``A_ADDR[0]`` at 8.0 ns, unchanged
     - 7.74 - 5.41
     - 2.33 ns, with about 0.5 ns of negative setup at the pin

Hold padding for a loop pin goes on the registered branch ahead of the mux in the base flow, and the flow's
list of loop pins gains ``u_hp6`` whenever ``u_hp5`` is in the netlist. The ECO keeps every loop net untouched
and leaves hold to its repair, which keeps 0.2 ns of setup on every path it lengthens. At ``u_hp6`` no SRAM
path lies behind the pin, so a hold cell on either branch costs no loop time. The fast corner's hold window is
the SRAM's (up to 0.7 ns), with the ECO's 0.06 ns of uncertainty on top.

Level 5 in SRAM
~~~~~~~~~~~~~~~

Level 5 in SRAM is not written by the initialization. Its 160 counts and 16 pair flags are flops that reset to
empty, as levels 6 and 7 do, so no step reads an unwritten word of ``u_hp5``: a child's validity comes from the
counts and the sibling's from ``tok_sib_valid``. Only ``u_hp8`` and ``u_hp9``, whose free state lives in the
status bits, are rewritten after a reset and a test. The written node is selected a cycle after its step from
the registered outcome and candidates (release 1.4), guarded by ``wr_pending``. Level 4 is the last flop level,
so it takes the one-cycle-late write that level 5 had at six levels: written at the end of cycle t0 + 5 and read
in cycle t0 + 6 by the next operation's step 2. A core reset in mid-operation drops every operation in flight,
as at six levels. The one-access-a-cycle assertion covers ``u_hp5`` as it covers ``u_hp6`` to ``u_hp9``. An
assertion in ``shaper`` stops any level count other than 5 or 6, since the heap's memory ports fit only those.

Thirteen SRAMs in the memory test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_hp5`` joins the heap row as SRAM 12, with the same algorithm, backgrounds, checker and fault details as
``u_hp6``: it takes part at the row's addresses below 64. The heap row still ends after 7,168 cycles and the
512-word rows set the test's length, so a test takes the same 14,336 operation cycles (at most 14,348 cycles,
124.8 µs at 115 MHz). 0x4014 bit 28 is ``u_hp5``'s fail bit, and select 12 shows its details. In the
six-level block bit 28 reads 0 and select 12 shows zero details, as selects 13 to 15 do in both.

The six-level block
~~~~~~~~~~~~~~~~~~~

The memory test's control takes the SRAM count as a parameter, and at six levels every change above reduces
to release 1.4's RTL. We check that by result, not by argument: release 1.5's RTL at FLOP_LEVELS = 6
synthesizes to release 1.4's netlist byte for byte, and the layout flow, whose scripts changed only where the
netlist holds ``u_hp5``, rebuilds release 1.4's routed DEF of both revisions byte for byte (run fl5-1). The
six-level block's sign-off runs are then those of release 1.4's layouts.

Scan, spares and size
~~~~~~~~~~~~~~~~~~~~~

Scan, spares and the port boundary keep their rules: eight chains at 25 MHz over every flop (seven on ``clk``,
one on ``axi_aclk``), every port's buffer within 30 µm and flop within 80 µm, and every logic cell within
300 µm of a spare group and 200 µm in the units. The trial synthesis at 8.0 ns (with ``u_hp5`` still outside the
test) gave 30,063 cells (28,344 without buffers and ties), 520,555 µm² and 6,196 flops behind 86 clock gates,
against the six-level block's 30,990 cells, 565,367 µm² and 7,089 flops, so five levels save 927 cells, not the
2,000 that section `Flop levels`_ first estimated. With ``u_hp5`` in the test the derivative synthesizes to
30,608 cells, and with its reset bypasses kept as muxes (run fl5-2) to 30,573 cells (28,879 without buffers and
ties), 527,131 µm² and 6,282 flops behind 86 clock gates, 417 cells and 807 flops fewer than the six-level block
and far below its ceiling of 56,000 (twice its own estimate of 28,000). Cell area falls by 38,236 µm² while the macros grow by one 64 x 64 macro (50,489 µm²) to 1.119 mm²,
in the same outline. At five levels the heap has 31 node gates where six levels have 63, and pair flags for
levels 5 to 9. The tables of sections `Reset`_, `Clocking`_ and `Gate activity`_ give the six-level block.

Power
~~~~~

In traffic ``u_hp5`` is read and written in every heap operation. The workload run at five levels makes 5,616
reads and 5,568 writes in 76,585 cycles, which at the typical Liberty's 39.05 and 50.50 pJ is 0.75 mW at
115 MHz, and level 5's node gates and their part of the tree save about 0.15 mW, so we expect the workload
about 0.6 mW above the six-level block's 12.34 mW (limit 17.5 mW). In a memory test the six-level block's held
reset keeps level 5's 32 node gates open, 1,120 flops clocked every cycle, where the derivative clocks 198 of
level 5's counts and flags and adds ``u_hp5``'s 896 reads and writes (0.64 mW), so the test should draw 2 to
3 mW less. The drop stays near 0.1% in traffic and 0.25% in a test, against 3%. All of these are estimates
(design review case 103). The measured figures of both configurations are in section `Power and IR drop`_.

Reset
-----

Release 1.1 resets only the registers whose value after a reset matters. A register keeps its synchronous
reset when it holds control state, when ports or the register map show it, or when it guards other
registers. A register that holds data loses its reset when a qualifier with a reset says whether it is
valid, and nothing reads it unless that qualifier says so. After a reset such a register holds an old or
unknown value until it is loaded. The table gives every register class and its rule. A register that the
table does not name keeps its reset.

.. list-table:: Registers that keep their reset
   :header-rows: 1
   :widths: 24 40 36

   * - class
     - registers
     - why
   * - state machines and job control
     - ``shp_axi``: ``state``, ``prefer_read``, ``take_write_ready``, ``take_read_ready``; ``shp_seq``:
       ``job_active``, ``job_kind``, ``job_cycle``
     - they select what every other register loads
   * - valid and occupancy bits
     - ``shp_heap``: ``s_valid``, ``tok_active``, ``store`` (level-5 write), ``wr_pending``,
       ``flag_update``, ``flag_valid``, ``flag_sib_valid``; ``shp_seq``: ``pf_valid``, ``ins_valid``,
       ``ins_second``, ``sta_capture``, ``dsc_capture``, ``lnk_capture``, the stale marks ``enq_stale``,
       ``ins_stale``, ``ins_second_stale``; ``shp_enq``: ``pending``
     - each is the qualifier of a data class below
   * - heap free counts and pair flags
     - ``node_free`` of levels 0 to 7, ``pair_right`` of levels 6 to 9
     - a reset heap is empty because every count equals its subtree size; the flags choose the child
       that replace and delete take
   * - counters and pointers
     - ``shp_seq``: ``init_count``, ``slot_phase``, ``now``, ``scrub_conn``, ``reg_turn``,
       ``scrub_pending``, ``scrub_late``; ``shp_heap``: ``init_count``, ``init_write``, ``cooldown``;
       ``shp_dep``: ``credit_count``, ``gap``
     - ``now`` and the credit count are fixed after a core reset; the others sequence initialization,
       slots and operation spacing
   * - handshakes
     - ``shp_seq``: ``dep_pending``, ``dep_inflight``, ``upd_valid``, ``upd_keep``, ``enq_new``,
       ``ack``; ``shp_axi``: ``req``, ``req_write``; ``shp_dep``: ``dep_credit_ready``
     - the enqueue, departure and register handshakes, and the credit rule of the framer link
   * - outputs and readable registers
     - ``shp_dep``: ``dep_valid``, ``dep_conn``, ``dep_ptr``, ``credit_overflow``; ``shp_seq``:
       ``core_ready``, ``credit_hold``; ``shp_mbist``: the test's control and status; ``shp_axi``: ``s_axi_bvalid``, ``s_axi_rvalid``, ``s_axi_rdata``, ``state_high``
     - *Huashan-SHP interface* fixes their values after a reset, or an AXI read shows them
       (``state_high`` is the high word of a state read, returned without a core access)
   * - reset synchronizers
     - ``shp_reset_sync`` stages, and ``core_open`` in ``shp_axi``
     - they carry the reset itself and have no reset pin; ``core_open`` samples the early core reset

The SRAM chip and write enables are not registers of their own. Each is a bank select, taken from the
unreset ``job_conn`` or ``job_ptr``, ANDed with an access term decoded from ``job_active``, ``job_kind``,
``job_cycle``, ``init_count`` or ``wr_pending``, all reset. While ``init_count`` is held at 0 the sequencer
writes 0 to address 0 of ``u_sta0`` and ``u_sta1`` in every cycle of a reset, which does no harm, since the
initialization clears the state anyway. No other SRAM is enabled in a reset. The address and data pins of a macro that is not enabled may be
unknown, which its model and sign-off ignore.

.. list-table:: Registers without reset
   :header-rows: 1
   :widths: 24 40 36

   * - class
     - registers
     - qualifier
   * - node data of flop levels 0 to 5
     - ``node_time``, ``node_conn``
     - the node's free count: a node whose count equals its subtree size is empty, and no step compares
       or moves its time or connection (a delete writes zeros into it, an insert overwrites it)
   * - token data fields
     - ``tok_op``, ``tok_x_time``, ``tok_x_conn``, ``tok_p``, ``tok_p_time``, ``tok_p_conn``,
       ``tok_p_free``, ``tok_l_*``, ``tok_r_*``, ``tok_sib_time``, ``tok_sib_valid`` of every step
     - ``tok_active`` of the same step; the SRAM read address that ``tok_p`` forms is used only with
       the read enable, which is ``tok_active`` of the next step
   * - pipeline data stages
     - the level-5 write (``index``, ``store_time``, ``store_conn``, ``store_free``); the pair-flag
       operands ``flag_time``, ``flag_sib_time``; the GCRA's first stage (``tat_peak_next``,
       ``tat_sust_next``, ``stage1_*``)
     - ``store``; ``flag_update``; the job that started the GCRA, whose last cycle or ``enq_new`` reads it
   * - held requests and job data
     - ``s_time``, ``s_conn``; ``upd_time``, ``upd_conn``; ``ins_time``, ``ins_conn``, ``ins_head``,
       ``ins_second_*``, ``ins_conn_hold``, ``ins_head_hold``; ``pf_conn``, ``pf_head``;
       ``dep_hold_conn``, ``dep_hold_ptr``, ``dep_hold_time``; ``job_conn``, ``job_ptr``, ``job_time``,
       ``job_write``, ``job_addr``, ``job_wdata``, ``job_wstrb``; ``shp_enq``: ``conn``, ``ptr``
     - ``s_valid``; ``upd_valid``; ``ins_valid``, ``ins_second``, ``enq_new``; ``pf_valid``;
       ``dep_pending``; ``job_active`` with ``job_kind``; ``pending``
   * - crossing data
     - ``shp_axi``: ``req_addr``, ``req_wdata``, ``req_wstrb``; ``shp_seq``: ``ack_data``
     - ``req``; ``ack``
   * - SRAM address and write data
     - ``wr_addr``, ``wr_right``, and the written node of the heap levels in SRAM (``wr_take``,
       ``wr_child_*``, ``wr_other_*``, ``wr_status``, loaded with 0 and the initial status in initialization)
     - ``wr_pending``, which is reset, so neither the address nor the data reaches a macro in a write
   * - read-data captures
     - ``sta_word``, ``dsc_word`` and ``next_ptr`` of each bank
     - the job that read the bank, in its later cycles
   * - level 5's delayed node write
     - ``store_take``, ``store_child_*``, ``store_other_*``, ``index``, ``store_free``
     - ``store``, which is reset

A compare that reads an unreset register sets no control bit while its qualifier is low, because every
such compare stands in a term with the qualifier. For example, ``now`` freezes only while ``s_valid`` is high
and E(S) lags it by 2^18 slots or more, so a stale E(S) after a core reset cannot stop ``now``. The stale
marks take a descriptor write's compare with a queue entry's connection only while that entry is filled
(``ins_valid``, ``ins_second``, ``enq_new``, and ``job_active`` for ``enq_stale``), so they stay known after
a reset. Scan chains end on a register that keeps its reset (section `Scan and clock gating`_), so that
``scan_out`` is known after a reset in functional mode.

The tables describe FLOP_LEVELS = 6. At FLOP_LEVELS = 5 the free counts of level 5 join those of levels 6
and 7, and the rules are the same.

Unknown values in random runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``rtl`` check also runs the RTL and the netlist side by side on random inputs, and it leaves 268
heap SRAM inputs out of that comparison because they are unknown in every random cycle of the RTL (run
xtrace-1). They are ``A_ADDR``, ``A_DIN`` and ``A_BM`` of the first two SRAM levels (``u_hp6`` and ``u_hp7``).
Their registers, the token fields of steps 3 and 4 and the write registers of those levels, have no reset and
load only while an operation passes, as this section lays down. In the random runs no operation gets past step
1, because the first enqueue reads a descriptor that nothing wrote, and the interface requires software to write
a connection's descriptor before its first cell. ``u_hp8`` and ``u_hp9`` are spared by the initialization. No
port or macro sees such a value: a macro uses its address and data only with ``A_MEN`` high, and ``A_MEN`` comes
from reset registers and is high only when the same operation loaded those registers a cycle earlier. A monitor
in the bench found no unknown input at any heap SRAM access in four tests. The 43 compare points that rest on
random cycles are registers that only ever load 0 (a position bit past its level's size, level 6's write
address bit 5, the status bits of levels 6 and 7, and the leaf's child) and that neither a reset nor the
initialization loads. The one X that the RTL made itself, a pair flag read past its array, is gone since release
1.5 at no cost in the netlist.

Clocking
--------

A register group that holds its value in most cycles takes its clock through a ``shp_clock_gate`` whose
enable is the group's load condition, in place of a hold multiplexer ahead of each flop. Every enable comes
from registers through a decoder or a few gates. None comes from SRAM read data, from a step of the heap or
from a compare of two times, so none lies on the heap loop (section `The loop`_), and each meets the gate's
setup with most of the cycle to spare. A group that holds a register with a reset has its gate open while
that reset is low, so the reset reaches the register. ``scan_en`` opens every gate during shift.

Registers that cross between ``clk`` and ``axi_aclk`` stay on the free clock: the register-access job fields
(``job_write``, ``job_addr``, ``job_wdata``, ``job_wstrb``) and ``ack_data``. The crossings are timed against
the alignment of the two trees, and a gate ahead of their leaves would move them away from it.

Gate activity
~~~~~~~~~~~~~

``make gate-activity`` counts, in the workload run of the testbench, the cycles in which each gate's enable
is high (``scripts/gate_activity.py`` sums them by group). The heap's node gates open least, since a node is
written about once in 140 cycles, and the step-0 token most, since requests wait there while operations are
spaced. Every flop behind a gate therefore sees under one clock edge in eight.

.. list-table:: Share of cycles with the gate open, workload run (76,585 cycles)
   :header-rows: 1
   :widths: 60 12 28

   * - group
     - gates
     - open
   * - flop-level nodes, levels 0 to 5
     - 63
     - 0.71%
   * - free counts, levels 6 and 7
     - 2
     - 7.11%
   * - pair flags, levels 6 to 9
     - 4
     - 6.69%
   * - token, step 0
     - 1
     - 12.19%
   * - tokens, steps 1 to 9
     - 9
     - 7.20%
   * - level-5 write
     - 1
     - 7.27%
   * - pair-flag operands, levels 6 to 9
     - 4
     - 6.69%
   * - heap SRAM write registers, levels 6 to 9
     - 4
     - 6.85%
   * - read-data captures
     - 8
     - 5.29%
   * - GCRA first stage
     - 1
     - 7.35%
   * - departure hold
     - 1
     - 4.01%

.. list-table:: Gated groups
   :header-rows: 1
   :widths: 26 8 34 32

   * - group
     - gates
     - enable
     - flops of each gate
   * - flop-level node, levels 0 to 5 (one gate a node)
     - 63
     - the level's write (``tok_active`` of the step, or ``store`` for level 5) with the node's index,
       or the core reset
     - the node's time, connection and free count (35 to 40)
   * - free counts of levels 6 and 7 (one gate a level)
     - 2
     - ``tok_active`` of the step, or the core reset
     - 256 and 384
   * - pair flags of levels 6 to 9 (one gate a level)
     - 4
     - ``flag_update`` of the level, or the core reset
     - 32, 64, 128 and 256
   * - token of step 0
     - 1
     - ``upd_valid`` or ``ins_valid``, high in every cycle that can start an operation; loads in other
       cycles are ignored, since ``tok_active`` marks the data of an operation
     - operation kind, time and connection
   * - token of steps 1 to 9 (one gate a step)
     - 9
     - ``tok_active`` of the step before
     - the token's data fields
   * - level-5 write
     - 1
     - ``tok_active`` of step 5
     - index, time, connection and count
   * - pair-flag operands of levels 6 to 9 (one gate a level)
     - 4
     - ``tok_active`` of the step, or the core reset
     - ``flag_time``, ``flag_sib_time``, ``flag_valid``, ``flag_sib_valid``
   * - heap SRAM write registers of levels 6 to 9 (one gate a level)
     - 4
     - ``tok_active`` of the step; for levels 8 and 9 also the status initialization
     - ``wr_addr``, ``wr_right``, ``wr_half``
   * - read-data captures (one gate a bank)
     - 8
     - the bank's capture bit
     - 64 (state, descriptor) or 11 (link)
   * - GCRA first stage
     - 1
     - ``gcra_start``
     - the two TATs, the reference, the limits and the departure flag
   * - departure hold
     - 1
     - ``dep_valid``
     - ``dep_hold_conn``, ``dep_hold_ptr``, ``dep_hold_time``

All gates are in the ``clk`` domain; the ``axi_aclk`` domain has none, so its tree and the padding that aligns
it with ``clk`` are as in release 1.0.

Scan and clock gating
---------------------

Every flop is a scan flop. There are eight chains, seven in the ``clk`` domain and one in the ``axi_aclk``
domain, so no chain crosses clocks. They are stitched by location after global placement, on ``scan_in[7:0]`` and
``scan_out[7:0]``. Release 1.3 has 7,002 flops at synthesis, 1,115 of them in the memory test, so with the
spares a core chain holds about 990 and the AXI chain about 135. A load then takes about 990 x 40 ns = 40 µs
at 25 MHz.

Clock gates are ``shp_clock_gate`` instances, 113 in all: 98 for the groups listed in section `Clocking`_, one
for each memory test sequencer and one for each checker.
``scan_en`` drives the gate's SCE pin, which opens every gate during shift. Each chain ends on a register that
keeps its reset: the stitching moves the last such register of the chain to its end.

Floorplan
---------

The block is a 4:1 strip between the queue manager to the north and the trunk framer to the south. Its core
area is (synthesized cell area + macro area) / 0.53, and the outline is fixed from the first synthesis. The
measured cell area is in ``runs/synthesis-trial.rst``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 22 34

   * - macro
     - count
     - size (µm)
     - area (µm²)
   * - 512x64
     - 4
     - 784.48 x 191.34
     - 600,410
   * - 512x16
     - 4
     - 236.80 x 191.34
     - 181,237
   * - 64x64
     - 2
     - 784.48 x 64.36
     - 100,978
   * - 256x64
     - 2
     - 784.48 x 118.78
     - 186,361
   * - total
     - 12
     -
     - 1,068,986

The plan started from an estimate of 0.30 to 0.40 mm² of cells, which gave about 3.25 x 0.81 mm. The
synthesis of the first frozen RTL measured 0.496 mm² (29,774 cells), which gave a core of 3437.28 x 858.06 µm.
The revised RTL, with synchronous resets, measures 0.533 mm² (33,639 cells), so the outline was fixed again:
the core is (0.533 + 1.069) / 0.53 = 3.02 mm², and at 4:1 it is 3477.12 x 869.40 µm on the site and row grid.
The die is 3497.28 x 892.08 µm. The macro rows need 3152 µm, which leaves 325 µm at the west end for the hub's
west strip and the AXI logic.

.. code-block:: text

    north: enq_* (gap at the west end)
    +--+--------------+--------------+--------------+--------------+
    |  |    u_sta0    |    u_sta1    |    u_dsc0    |    u_dsc1    |  R0, pins face south
    |  +--------------+--------------+--------------+--------------+
    |  hub: departure, sequencer, GCRA, enqueue,      u_lnk0..u_lnk3 |  middle row, east
    |  heap levels 0-5 and S           heap steps 7-9               |
    |  +----------+----------+---------------+---------------+      |
    |  |  u_hp6   |  u_hp7   |     u_hp8     |     u_hp9     |      |  MX, pins face north
    +--+----------+----------+---------------+---------------+------+
    south: dep_* (gap at the west end)
    west edge: s_axi_*, scan, test_mode, clocks, resets

The PDK's SRAMs have all their pins on one long edge, so each row faces the hub. The north row holds the state
and descriptor memories in R0 with their pins facing south. The heap row runs west to east along the south
edge in MX with pins facing north, level 6 next to the flop levels, so each heap step's wires run from the
middle of one macro to the middle of the next. The state memories sit north of the hub because the departure
path starts there. The descriptors, captured at their pins and used a cycle later, and the link memories can
sit further east. The link row is a first placement and may move where a run record shows a better one from
data flow or congestion.

Both long rows are 4 x 784.48 = 3,138 µm, so they fit the core width for any cell area above 0.24 mm². At
0.30 mm² they leave 76 µm at the west end for the halos and the AXI logic near its pins. Their heights add up to
191.34 + 118.78 = 310 µm, which leaves about 500 µm of height for the hub and the link row.

.. list-table::
   :header-rows: 1
   :widths: 12 74 14

   * - edge
     - pins
     - count
   * - west
     - ``s_axi_*`` (120), ``clk``, ``axi_aclk``, ``rst_n``, ``axi_aresetn``, ``scan_en``, ``test_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - 142
   * - north
     - ``enq_valid``, ``enq_ready``, ``enq_conn[9:0]``, ``enq_ptr[10:0]``
     - 23
   * - south
     - ``dep_valid``, ``dep_conn[9:0]``, ``dep_ptr[10:0]``, ``dep_credit``, ``dep_credit_ready``
     - 24

In release 1.0 the pin placer set each pin along its edge next to the logic that it serves. From release 1.1 on,
every pin keeps release 1.0's shape and place: ``flow/pins.txt`` is generated from release 1.0's abstract by
``scripts/pin_locations.py``, and the floorplan fixes each pin there, so the chip's floorplan stays valid.

Port boundary
~~~~~~~~~~~~~

From release 1.3 the block's boundary is placed before anything else, so that the port timing arcs stay from
one layout to the next. Every port but the two clocks and ``scan_in`` gets its own ``sg13g2_buf_2`` on the free
site nearest its pin, fixed before global placement, and the net from the pin to it is dont_touch. The clocks
start their trees at the pins, and ``scan_in`` takes its buffer when the chains are stitched. Pins sit 10.08 µm
(west) or 11.34 µm (north and south) outside the first row, at a 0.84 µm pitch on Metal3 or 0.96 µm on
Metal2. A buffer is 2.40 µm wide and a row 3.78 µm high, so the 23 pins of the north edge, which span 21 µm,
need 55 µm of buffers over two rows and about 15 µm past each end of the group. A pin at the end of the group
therefore finds its buffer up to 29 µm away, and the limit is 30 µm from pin centre to buffer centre.

Every output comes from a flop, which is placed beside its buffer and fixed with it. An output flop that also
feeds the core has a port copy (``enq_ready``, the three AXI readies and ``dep_credit_ready``, each loaded with
the next value, so the port's cycles stay), or, for ``dep_valid``, ``dep_conn`` and ``dep_ptr``, a fixed buffer
beside it that takes the core's loads, so that the port's arc does not see their wires. Between an output flop
and its buffer sits a delay cell (``sg13g2_dlygate4sd2_1``): without it, hold repair after the tree put up to
three buffers into nine output arcs, because the port budgets count from the mean clock arrival. The flops that
capture an input are found by tracing from its buffer through logic to their data pins, and are fixed near the
buffer too. Every such flop must lie within 80 µm of its port's edge, which is the core margin, a buffer and four
scan flops (10.08 + 2.40 + 4 x 16.80 µm). The exceptions are the clocks, ``scan_en`` and ``test_mode`` (no
flop), ``scan_out`` (the chains' last flops, chosen by location at stitching), and ``s_axi_bresp`` and
``s_axi_rresp``, which are constant. ``dep_credit`` goes into the credit counter without a port register,
because one would make the 6-cycle latency bound, which has no slack, 7 cycles. The layout check measures every
port against both limits.

Memory test placement
~~~~~~~~~~~~~~~~~~~~~

Each checker's compare registers and the XOR gates ahead of them sit in a band along their SRAM's pin edge, three
or four rows deep and half full, so that the read of a 512-word macro, which arrives 6.4 ns into the cycle, has
only a short wire left. The band is a placement region that holds those cells alone. The checkers' other
registers, the row sequencers and the control are placed by the placer from their data flow: the
sequencers' registers lie between their row's SRAMs and the hub, and the control next to the sequencer's
register access. Trials with the whole checkers in the bands, or the sequencers in boxes of their own at the
middle of their rows, left global routing a few tracks short next to the link SRAMs and under the state SRAMs.
runs/mbist-1.rst gives the positions measured in the release layout.

Signals route on Metal1 to Metal5. The power grid has Metal1 rails, Metal5 straps over the SRAMs that cross
their Metal4 supply pins (VDD!, VDDARRAY! and VSS!), and TopMetal1 straps, which are the block's supply pins.
TopMetal2 is left to the chip. This is a first floorplan, and the first placement judges it.

Spare cells
-----------

From release 1.2 the base revision carries spare cells, so that a functional fix found after its masks are
made can be built by changing metal alone. A spare gate has its inputs on tie cells and its output open. A
spare flop takes the clock and the scan enable like every other scan flop and sits in a scan chain, with D on
a tie-low and ``RESET_B`` on a tie-high. Its clock is ``clk``, except in the groups placed for ``u_axi``,
whose flops are on ``axi_aclk``, so that a fix in either domain finds a register of its own clock nearby. The
place stage creates the spares after global placement, legalizes them and fixes them before the clock tree,
so no later stage moves, resizes or removes one. Every spare and its tie cells are
named ``spare_g<group>_<kind>_<index>``, so the ECO stage and the sign-off exceptions find them by name.

A late fix is usually a decode of a few register bits, a changed enable or a forced value, and sometimes a new
register. A group therefore holds the gates of such a fix of four or five gates, with both polarities:

.. list-table:: One spare group
   :header-rows: 1
   :widths: 40 12 48

   * - cell
     - count
     - use
   * - ``sg13g2_inv_1``
     - 2
     - polarity
   * - ``sg13g2_buf_2``
     - 1
     - a long wire or a fanout split
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1``
     - 2 each
     - forcing a value, gating an enable
   * - ``sg13g2_or2_1``, ``sg13g2_nand3_1``, ``sg13g2_nor3_1``, ``sg13g2_nand4_1``, ``sg13g2_nor4_1``,
       ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``
     - 1 each
     - decodes of up to 12 bits in two levels
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1 each
     - a load enable, a compare
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a new register, with scan
   * - total
     - 20
     -

Every input of a group's gates is on one of six tie-low cells, each with at most eight loads (the
library's fanout limit), and the flops' ``RESET_B`` pins share a tie-high.

The set is sized from the block. The base routes to about 42,000 instances, and 1 to 2% of that is 400 to
800 cells. The number of groups comes from the reach we want rather than from the share. The sequencer alone
spreads over 2.5 mm of the hub, and a fix there should find a group within 200 µm (Manhattan), which takes
thirteen groups. We place the groups in three passes over the global placement:

* a grid of 580 x 300 µm tiles over the core, one group on the logic cell nearest each tile's centre, so none
  lands in an SRAM row (18 groups);
* a group at the median register of each of ``u_seq``, ``u_dep``, ``u_axi`` and ``u_enq``, then more until
  every cell of the unit has a group within 200 µm (13, 1, 2 and 1 groups in release 1.2);
* groups until every logic cell has one within 300 µm (7 groups).

In release 1.2 that gives 42 groups and 840 cells, 2.0% of the 42,137 routed instances and, with the 294 tie
cells, 2.1% of the standard-cell area. The worst distance from a logic cell to its nearest group is 294 µm
over the block, and 190, 196, 179 and 160 µm in the four units. The spares and their ties leak 165 nW at the
typical corner. The counts follow the placement, so a new layout can give a group more or less.

Release 1.3 derives the set again on its own placement: 40 groups and 800 cells (18 on the grid, 12, 2, 2 and
1 for the four units, and 5 fill groups), 1.6% of the 51,254 routed instances, with 280 tie cells, and 80
spare flops (76 on ``clk``, 4 on ``axi_aclk``). The worst distance from a logic cell to its nearest group is
303 µm after legalization (a compare register of ``u_hp8``'s checker, in its band along the SRAM), since the
fill pass works on the global placement, and 193 µm in the sequencer. They leak 157 nW at the typical corner.

Release 1.4 aims both passes 30 µm inside their rules on the global placement (``spare_margin``), since
legalization moves cells and groups afterwards: in release 1.3 it left a cell 303 µm from its group, and in a
first 1.4 layout a cell of ``u_axi`` 224 µm from the unit's only group. The set grows to 55 groups, 1,100 cells
and 385 ties (2.4% of the placed instances, 19,060 µm² with the ties), and after legalization every logic cell
lies within 246 µm of a group, and within 157, 91, 149 and 66 µm in ``u_seq``, ``u_dep``, ``u_axi`` and
``u_enq`` (run 19). On release 1.6's layouts the same passes give 50 groups (1,000 cells and 350 ties) in the
six-level block and 53 (1,060 and 371) in the derivative, with every logic cell within 268.9 and 267.2 µm of a
group and within 169.1 and 168.1 µm in ``u_seq`` (run 24).

The 84 spare flops (80 on ``clk``, 4 on ``axi_aclk``) are clock sinks in the base. We keep them on the tree,
so that a new register costs no change to the clock tree, its balance or its sign-off. The tree builder
balances them with the rest. They cost about 0.27 mW of clock power at the typical corner in the flow's
estimate without activity, and the AXI clock's root padding needs more buffers to keep the two trees
aligned (runs/spares-1.rst). They are scan flops and join the chains by location, which grow from 821 or 822
flops to 833 (the AXI chain from 128 to 132). A chain never ends on a spare.

In sign-off the spares are ordinary cells, and they need no exception. The structure check judges constant
outputs at the block's ports, where ``s_axi_bresp`` and ``s_axi_rresp`` are listed, and not at cell pins. An
``[[allow]]`` of constant outputs that names ``spare_*`` matched no finding in a trial run and failed the
check, so none is listed. The figures above are from the build of runs/spares-1.rst.

Budgets
-------

Every budget is at the slow corner. An SRAM delay includes 5% OCV, and port budgets count from the mean
clock arrival at the block's registers. The table is the 115 MHz grade's; section `Speed grades`_ gives the
budgets at 8.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - path
     - arithmetic
     - budget
   * - heap step (SRAM out, compare, next A_ADDR[0])
     - 8.695 - 0.26 - 5.15 x 1.05
     - 3.02 ns, plus about 0.5 ns of negative setup at the address pin
   * - 512-word SRAM out to its capture flop
     - 8.695 - 0.26 - 6.42 x 1.05
     - 1.69 ns, wire and setup only
   * - ``enq_*``, 3.5 ns outside
     - 8.695 - 3.5 - 0.26
     - 4.9 ns inside
   * - ``dep_*``, 3.9 ns outside
     - 8.695 - 3.9 - 0.26
     - 4.5 ns inside
   * - ``s_axi_*``, 9.6 ns outside
     - 17.39 - 9.6 - 0.26
     - 7.5 ns inside
   * - scan ports in shift, 10 ns outside
     - 40 - 10 - 0.26
     - 29.7 ns inside
   * - ``clk`` to ``axi_aclk`` crossing
     - 8.695 - 0.26
     - 8.4 ns

The SRAM delays are the slow Liberty's figures at the lightest load and the sharpest clock edge (5.15 ns for
the 64x64 and 256x64 macros, 6.42 ns for the 512x64). A realistic output load adds a few tens of picoseconds.

Hold
~~~~

The SRAMs ask for up to 1.4 ns of hold on their address, data, mask and enable pins at the slow corner and up to
0.7 ns at the fast one. Those pins are driven from registers, so their delay cells never sit in the heap loop
(with the A_ADDR[0] rule above). Hold buffers must stay under 8% of the standard-cell area in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 30 34 18 18

   * - cause
     - delay cells
     - area (µm²)
     - share of 0.30 to 0.40 mm²
   * - SRAM inputs, about 600 distinct nets (tied pins need none)
     - one ``sg13g2_dlygate4sd1_1`` (14.5 µm²) to two ``sg13g2_dlygate4sd3_1`` (16.3 µm²) a net
     - 8,700 to 19,600
     - 2.2 to 6.5%
   * - ``clk`` to ``axi_aclk`` crossings, about 70 bits, only with unbalanced trees
     - three to four ``sg13g2_dlygate4sd3_1`` a bit (0.24 to 0.29 ns each at the fast corner)
     - 3,400 to 4,600
     - 0.9 to 1.5%

At the worst end the two add up to 8.05%, over the limit. This is a second reason to balance the clock trees.
With them balanced the crossing bits need no padding, and the SRAM inputs stay within 6.5%.

The layout flow repairs hold to a margin above these targets, because its own timing reads hold better than
sign-off does. The flow extracts the routed wires once and reads that nominal extraction at both corners, while
sign-off takes the fast corner with 12% less capacitance and its own via resistances. Less capacitance speeds
up a long data wire more than the buffered clock tree, so the flow's figure is the more optimistic one. We
measured the difference endpoint by endpoint (``make hold-margin``, which times the routed database with each
extraction under the ``func`` constraints and writes ``reports/7_route_hold_margin.rpt``). On the 12,918 hold
endpoints of the base layout repaired to 0.10 ns (sign-off run 7), the flow's slack at the fast corner was
higher by 5 ps at the median, 81 ps at the 99.9th percentile and 105 ps at most, at ``u_lnk2`` pin
``A_DIN[9]``, a long wire into an SRAM data pin. The margin is that worst case plus the ECO revision's 0.02 ns
of extra uncertainty, so that the base layout already meets both revisions: 0.105 + 0.02 = 0.125 ns, which the
flow rounds up to ``hold_margin`` = 0.13 ns. The layout repaired to 0.13 ns (sign-off run 8) measured 107 ps at
most, at the same pin, which the margin still covers. The slew limit has the same cause
at the slow corner, where sign-off's 12% more capacitance made the worst transition 0.992 ns against the flow's
0.893 ns.

The margin costs hold cells, and the paths at risk are those into the heap SRAMs, whose setup slack is the
smallest after the SRAM read paths. The table compares the base layout repaired to 0.10 ns and to 0.13 ns
(sign-off runs 7 and 8, ``reports/7_route_hold_margin.rpt`` of each, sign-off's parasitics).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 0.10 ns
     - 0.13 ns
   * - worst setup slack at a heap SRAM address pin (``u_hp9``), slow corner
     - 1.342 ns
     - 1.290 ns
   * - worst setup slack at a heap SRAM write-data pin (``u_hp6``), slow corner
     - 6.140 ns
     - 6.150 ns
   * - hold cells on the heap SRAMs' address and write-data nets
     - 411
     - 475
   * - hold cells in the block, and their share of the cell area
     - 972, 1.24%
     - 1,484, 1.79%
   * - worst hold slack at sign-off, fast corner
     - 0.145 ns
     - 0.170 ns
   * - worst setup slack at sign-off, slow corner
     - 0.221 ns
     - 0.332 ns

The address pins keep more than 1.2 ns of setup slack and the write-data pins more than 6 ns, so the margin
costs no timing there, and the block's worst setup path (an SRAM read into its capture register) carries no
hold cell. The hold cells stay far below the 8% limit.

Release 1.1 was checked against the same derivation (run 12): the flow's extraction read at most 0.100 ns
more hold slack than sign-off's at the fast corner, inside the 0.105 ns that the margin allows for, and sign-off
measured +0.148 ns. Its 2,479 hold cells take 3.19% of the cell area (``make hold-share``); the rise from
release 1.0 comes from the gated leaves and from the pins that stay at release 1.0's places
(runs/area-power-1.rst).

Power and IR drop
-----------------

We estimate 20 to 40 mW in the workload, 17 to 33 mA at 1.2 V. The static drop must stay under 3% of the
supply on each rail, and that limit covers the chip as well, whose drop to our supply pins adds to ours. Inside
the block the drop is small. A Metal1 rail (0.44 µm wide, 307 Ω/mm) serving one 3.78 µm row, with 40 mW spread
over the 1.6 mm² of logic, carries 79 µA/mm. Fed from both ends by TopMetal1 straps 200 µm apart it drops
79 µA/mm x 307 Ω/mm x (0.2 mm)² / 8 = 0.12 mV, about 0.01% of 1.2 V. The figure that counts is the sign-off
run's, which feeds the block at its TopMetal1 pins: release run 10 measured 21.9 mW and a drop of 0.11%
(1.33 mV) in both revisions of release 1.0, and run 12 measured 10.1 mW and 0.09% (1.13 mV) in both revisions
of release 1.1, whose gated registers see a clock edge in under one cycle in eight. Release 1.2 measured
10.8 mW and 0.08% (0.92 mV) in each of its three revisions (run 15). The 84 spare flops on the free clock
trees account for most of the 0.7 mW more.

Release 1.3 measured 11.80 mW and 0.08% (0.98 mV) in both revisions (run 17). The memory test's gates stay shut
in traffic (open in 0.01% of the workload's cycles), and the 1,122 more flops and the larger clock tree account
for the 1.0 mW more. A memory test draws 90.64 mW at the typical corner (44.88 mW in the SRAMs, 26.00 mW in the
registers, 15.52 mW in the clock tree), with a static drop of 0.23% (2.76 mV) on VDD and 0.21% (2.47 mV) on
VSS, from sign-off's power and IR checks on the activity of ``test=mbist`` between S and F
(``signoff/shaper_mbist_power.toml``, ``make mbist-power``). The review had estimated 65 to 75 mW; the hold
keeps every clock gate with a reset term open for the whole test, which costs more in the registers than it
assumed. Both figures are estimates from simulations without cell delays and the SRAMs' typical Liberty
power.

Release 1.4 measured 12.34 mW and 0.08% (0.90 mV) at 115 MHz and 13.41 mW and 0.08% (0.98 mV) at 125 MHz in
the base revision (run 19), and the same to 0.01 mW in the ECO revision. Against release 1.3's 11.80 mW, the
55 spare groups (40 before), the unused heap reads and the layout sized for 8.0 ns add 0.54 mW; the share of
each was not measured. The memory test draws 90.33 mW at 115 MHz and 98.18 mW at 125 MHz (48.77 mW in the
SRAMs), with a static drop of 0.23% (2.77 mV) and 0.25% (3.01 mV) on the worse rail (``make mbist-power``, one
run for each grade). All are estimates as above.

Release 1.5's six-level block is release 1.4's. The five-level derivative draws 12.55 mW on the workload at
115 MHz with a static drop of 0.08% (0.92 mV) in both revisions (run 21), 0.21 mW more than the six-level
block: ``u_hp5``'s reads and writes in every heap operation (the review estimated 0.75 mW) outweigh the clock
power of the 807 flops it saves. Its clock tree draws 4.31 mW and its SRAMs 2.06 mW of the total. A memory test
draws 83.65 mW at 115 MHz (45.58 mW in the SRAMs, 21.63 mW in the registers, 12.60 mW in the clock tree), 6.7 mW
less than the six-level block, whose held reset keeps level 5's node gates open; the review had estimated 2 to
3 mW. Its static drop is 0.29% (3.49 mV) on VDD and 0.23% on VSS, the worst point at a gate tree's root buffer
just east of ``u_hp5``, which interrupts the rails there (``signoff/shaper_fl5_mbist_power.toml``, make
mbist-power). All are estimates as above.

Release 1.6's layouts draw 12.10 mW at 115 MHz and 13.15 mW at 125 MHz in the six-level base (the ECO revision
0.01 mW less) and 12.93 mW in the derivative, with static drops of 0.08%, 0.09% and 0.09%. The memory test draws
90.44, 98.30 and 83.80 mW, with drops of 0.24%, 0.26% and 0.21% (run 24, ``make mbist-power``). All are
estimates as above.

Size
----

At FLOP_LEVELS = 6 we estimate about 4,000 flops and 15,000 to 22,000 cells, below the 30,000 cells that the
block was expected to need. The heap alone holds 2,900 of the flops: 63 nodes x 30 bits and 372 count bits in
levels 0 to 5, the 640 count bits of levels 6 and 7, and S. Synthesis counted more: 29,774 cells and 5,840
flops in the frozen RTL, because the heap also keeps pair flags, prefetched grandchildren and delayed writes
that placement showed it needs, and the sequencer a two-entry insert queue. The synchronous resets of the
revised RTL added a gate ahead of nearly every register: release 1.0 synthesized to 33,639 cells (31,436
without buffers and ties) and 5,879 flops, 13% more than the frozen RTL, so the outline was fixed again at
53% utilization (section Floorplan). Release 1.1 keeps the reset only where section Reset asks for it and
gates the node, token and pipeline groups of section Clocking, which takes away most hold multiplexers: it
synthesizes to 25,426 cells (24,020 without buffers and ties) with the same 5,879 flops, of which 1,726 keep
a reset and 5,248 sit behind 98 clock gates (runs/area-power-1.rst). The outline of release 1.0 stays.
Release 1.2 fixes the look-ahead pick (review case 73) and synthesizes to 25,509 cells (24,098 without buffers
and ties), with the same flops. Its spare cells are placed by the layout and counted apart (section `Spare
cells`_).

Release 1.3 synthesizes to 32,300 cells (30,385 without buffers and ties), 575,975 µm², with 7,002 flops behind
113 clock gates. The RTL just before the memory test, with the credit hold, synthesizes to 25,274 cells (23,955
without buffers and ties) and 464,861 µm² with 5,880 flops, and the same RTL with the memory test to 32,115
cells and 574,132 µm². The memory test therefore takes 6,841 cells (6,244 without buffers and ties), 109,271
µm² and 1,115 flops, 576 of them compare registers, and the port copies of the boundary take 185 cells and 7
flops. With the outline of release 1.2 kept, the cells fill 54.4% of the core at the floorplan, against 53%
when the outline was fixed.

Release 1.4 synthesizes at 8.0 ns, with the cells' Liberty that sign-off reads, to 30,990 cells (29,367 without
buffers and ties), 565,367 µm², with 7,089 flops behind the same 113 clock gates. Release 1.3's RTL under the
same synthesis gives 33,082 cells (30,954) and 583,831 µm² with 7,002 flops, so the new target and Liberty
alone cost 782 cells against release 1.3's 32,300, and the speed work's RTL then saves 2,092 cells and
18,463 µm². The netlist is flat, so the saving was not split by unit. The 87 new flops are the heap's registered outcome and candidates (net of the
registers they replace) and one flop a checker for the split expected value. The memory test's own share was
not measured again; its RTL changed by those 12 flops and the dropped load enables.

Release 1.5 keeps release 1.4's six-level netlist byte for byte. The five-level derivative synthesizes to
30,573 cells (28,879 without buffers and ties), 527,131 µm², with 6,282 flops behind 86 clock gates: 417 cells,
807 flops and 38,236 µm² fewer than the six-level block, and far below its ceiling of 56,000 cells. The macros
grow by one 64 x 64 SRAM to 1.119 mm². Its routed base holds 48,553 cells in 777,071 µm² (run 21).

Release 1.6's mends add one cell to the six-level netlist (30,991 cells, 29,187 without buffers and ties,
566,394 µm²) and 34 to the derivative's (30,607 and 28,936, 527,618 µm²), with the same flops. The routed bases
hold 49,402 cells in 832,452 µm² and 48,586 cells in 777,499 µm² (run 24).

Acceptance
----------

The testbench must show, with 1,024 connections backlogged, one departure decision and one heap insert every
16 cycles and GCRA conformance of every departure. It must pass the credit-hold case, and the memory test
must pass on fault-free SRAMs and catch, in the SRAM that holds it, each planted fault: a bit stuck at 0 and
one stuck at 1, an address that reaches another word, a transition fault and a coupling fault between two
cells. Both revisions must pass sign-off at every corner in every mode.
