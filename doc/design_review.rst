Huashan-SHP design review
=========================

Before design work started, the plan of the shaper was checked by working concrete cases through it step by
step: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Nine faults were shown, each with a failing case, and one slip was
corrected. *Huashan-SHP specification* carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Heap operations three cycles apart meet on a single-port SRAM. A replace entering at cycle 0 writes its
       level-6 word in cycle 7, the same cycle in which an insert entering at cycle 3 reads level 6. One access
       is lost, or on a common path the insert reads a stale word and an entry appears twice.
     - high
     - Operations start at least four cycles apart.
     - ``test=heap_spacing``, with the heap drained and checked afterwards, and an assertion in ``shp_heap``
       that no heap SRAM is read and written in one cycle.
   * - 2
     - S's connection holds one cell (head = tail = p1) and waits for credit. An enqueue appends p2 and writes
       link[p1], but S does not change, so a head read ahead goes stale. At the departure the new head is
       another connection's cell, and p2 is never sent.
     - high
     - link[departed pointer] is read inside the departure job, and every state write to S's connection also
       updates the prefetched head.
     - ``test=onecell``, which withholds credit, enqueues to S's connection and then grants credit. Both cells
       must leave in order and every pointer exactly once.
   * - 3
     - An insert swaps with S while S's departure is in flight. S = (n, c) departs, an insert (n-1, d) swaps in
       before S is rewritten and c is inserted, and the departure's update then sets S from the root. The entry
       of d is lost and c has two.
     - high
     - Inserts wait from the departure decision until S has been rewritten.
     - ``test=swap_window``, which lands an enqueue to an empty connection with an early E in each of the 16
       cycles after ``dep_valid``. An assertion that no connection holds two entries would need a
       per-connection index that the design does not keep, so the bench checks at the ports that every pointer
       leaves exactly once and every backlogged connection keeps departing.
   * - 4
     - A bound of 6 cycles from credit to pointer cannot hold with the 16-cycle spacing. The counter reaches 0 at
       a departure in cycle T, a credit arrives at T+1, and the spacing holds ``dep_valid`` back to T+16. This
       happens on every ramp into credit-limited running.
     - medium
     - ``dep_valid`` comes no later than 6 cycles after the last of a credit pulse, the end of the spacing, a new
       S, and ``now`` reaching E(S).
     - The latency assertion in every testbench run, and ``test=ramp`` with credits at the trunk rate.
   * - 5
     - Toggle handshakes across the two resets go out of step. After an AXI reset alone the core sees a phantom
       request built from reset values, and a write accepted in the first cycle after the reset is lost while
       BVALID returns OKAY. A core reset alone swallows the first read after initialization and returns stale
       data.
     - high
     - A four-phase level handshake. Each reset returns its half to idle, and a core job whose request has
       fallen ends without a response.
     - ``test=reset_core`` and ``test=reset_axi``, which reset each domain alone in the middle of AXI and cell
       traffic and present an access in the first cycle after each reset ends.
   * - 6
     - A credit counter set to 8 by a core reset overruns the framer. The framer holds 8 cells with the counter
       at 0, a core reset alone sets it to 8, and 8 more cells go into a full buffer. With the trunk running, the
       8 late credits are dropped and the overflow bit is set after a normal reset.
     - high
     - The counter is 0 after reset, and the framer grants its buffer depth by credit pulses. A reset can lose
       credits but never overrun the framer.
     - ``test=framer_reset``, a core reset alone while the framer model holds cells, with the model asserting
       that it is never overrun.
   * - 7
     - Five flop levels give about 2,000 fewer cells, so the rule "take the count nearer 30,000" picks six
       anywhere in the estimate, and there were no budgets for a thirteenth SRAM.
     - medium
     - Six levels and twelve SRAMs are the main configuration, and five is taken only if its count lies nearer
       30,000. The specification gives the area and the extra loop step of the 13-SRAM case.
     - Trial synthesis at both settings, with both counts and the choice in ``runs/synthesis-trial.rst``.
   * - 8
     - A_ADDR[0] of ``u_hp7`` to ``u_hp9`` is a mux of the registered write index and the loop bit, so it is
       critical for hold and for setup. A hold delay cell on the mux output (0.2 to 0.6 ns) comes straight out
       of the 3.02 ns loop.
     - medium
     - Hold padding goes on the registered branch ahead of the mux and never on its output, in the base flow
       and in the ECO.
     - The flow's check of the A_ADDR[0] loop pins, at placement, after the clock tree and after routing
       (``reports/*_heap_loop.rpt``): on the routed layout of the frozen RTL each of the three nets keeps its
       single logic driver and no buffer or delay cell. The ECO report is still to show the same.
   * - 9
     - ``clk`` and ``axi_aclk`` are not edge-aligned at their registers. The tree of ``clk`` reaches about 3 mm
       and that of ``axi_aclk`` stays near the west pins, so insertion differs by about 1 ns (fast) to 2 ns
       (slow), and each of about 70 crossing bits would miss hold by about 0.85 ns.
     - medium
     - The ``axi_aclk`` tree is padded at its root to the insertion delay of ``clk`` at both corners, and the
       crossing bits are in the hold-area estimate.
     - The clock-tree report (``reports/6_cts_clocks.rpt``). On the frozen RTL the tree of ``axi_aclk`` alone
       arrives 1.25 ns (slow) and 0.64 ns (fast) before that of ``clk``, and the worst crossing hold is
       -0.64 ns; twelve root buffers bring the mean arrivals within 0.02 ns (slow) and 0.11 ns (fast), and the
       crossings then hold by 0.05 ns or more before any hold repair.
   * - slip
     - The SRAM-to-SRAM loop was stated one step too long.
     - low
     - It is steps 5 to 7, since level 9 has no level below it.
     - Corrected in the specification.

The ``test=`` entries are runs of the testbench ``tb/shaper_tb.sv``, chosen by that plusarg.

The same cases found these parts to hold: the time base (TAT within 2^17 slots of ``now``, a scrub lag of at
most 1,024 slots, ``now`` frozen at 2^18 behind E(S), and conformance kept while ``now`` is frozen), the heap
and memory sizes (1,023 nodes plus S, 640 count bits, the word packing and 2,048 links), a delete on a full
heap followed by an insert, the macro area of 1.069 mm² with its two 3,138 µm rows in a core of about 3.25 by
0.81 mm, the pin counts (142 west, 23 north, 23 south), the port budgets, the 512-word capture path, and an IR
drop far under 3% at the estimated 20 to 40 mW.

Review of the sequencer change
------------------------------

The sequencer was changed after that review to run one job at a time with fixed lengths and no forwarding,
and the look-ahead's head was offered straight to the departure decision. That change was reviewed in the same
way, from the statement of work and the specification alone, by working cycle-by-cycle cases and a small cycle
model written from the stated rules.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 10
     - The slot has no slack. With a departure and an insert that swaps with S in every slot, the departure
       update, two look-aheads, the scrub and the enqueue take 17 cycles, and sparse register traffic keeps
       shifting the phase, so a third of the departure intervals came out at 17 to 19 cycles.
     - medium
     - The departure job starts in the cycle of ``dep_valid`` and offers its update a cycle sooner, and the
       scrub yields to enqueue and register access until it has waited a whole slot.
     - ``FIGURE decision_interval_cycles`` of ``test=workload``, and ``test=swap_window``.
   * - 11
     - The look-ahead's head is passed on for a connection that is no longer S: S changes to c2 in the
       look-ahead's last cycle for c1, and the direct offer sends c2 with c1's head.
     - high
     - The look-ahead and the prefetched head carry their connection, and either is used only while it
       equals S's connection in the decision cycle. No insert enters the heap in the decision cycle.
     - ``test=swap_window``, which lands inserts that swap with S in every cycle after ``dep_valid``, and the
       pointer check of every run.
   * - 12
     - A reset asserted without a clock edge reaches the level handshake, which has no synchronizers. A core
       reset that falls just before the ``axi_aclk`` edge sampling the acknowledge can give a metastable
       acknowledge and a part-cleared word; an AXI reset can clear the request's address and data while the
       core takes them up.
     - medium
     - The core latches the request's address, data and strobes when it takes the job. Closed with case 15
       below: every register now has a synchronous reset, asserted through the synchronizers.
     - ``test=reset_core`` and ``test=reset_axi`` cover the protocol, and the timing and reset-pin checks of
       case 15 cover the assertion.
   * - 13
     - The documents did not say which ``now`` the GCRA uses when a slot boundary falls inside the
       departure job.
     - low
     - t is ``now`` in the cycle of ``dep_valid``, latched for the job.
     - The GCRA check of every departure in every run.

The same review found these to hold: the 6-cycle latency bound from each event, a visibility of 35 cycles at
worst against the 48 stated, one insert a slot in the workload, a departure and an enqueue on one connection in
adjacent jobs in either order, a descriptor half written during a departure, a state read while its connection
changes, the prefetched head after other jobs' writes, and the absence of deadlock from an enqueue waiting for
the previous insert.

Two later changes of the sequencer were not put through this review: the first register access of each slot
going ahead of enqueues, and the two-entry insert queue. They are covered only by the bench runs.

Second review of the plan
-------------------------

A second reading of the plan against the statement of work raised three more cases. Each was worked through
the design as it stood, given a directed test or check, and held, so each led to a change of the design and of
*Huashan-SHP interface*.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 14
     - A core reset alone loses the framer's credits for good. The framer has 8 places and the idle shaper
       holds all 8 credits. ``rst_n`` clears the counter, the framer's buffer is empty, and it sends a pulse
       only when it frees a cell, so none ever comes and the trunk stops. A framer that leaves reset before
       the shaper has its first grant ignored in the same way.
     - high
     - A new output ``dep_credit_ready``, low while the counter is held in reset. The framer sets the credits
       it owes to its free places whenever it sees it low, and grants them once it is high. Pulses count only
       while it is high.
     - ``test=framer_reset``: a core reset in mid-traffic with cells in the framer, one with the framer idle
       and all credits in the shaper, and a power-up in which the framer pulses before the shaper leaves
       reset. Its framer model follows the specified rule and never grants again because ``rst_n`` was
       pulsed. ``test=reset_core`` puts credit pulses at the edges where a reset takes effect and ends.
   * - 15
     - Asynchronous reset assertion reaches SRAM pins and the other clock domain between clock edges. A core
       reset close to a ``clk`` edge clears the address and enables of ``u_dsc0`` inside the SRAM's hold
       window (up to 1.4 ns), so a kept descriptor can be corrupted. An AXI reset clears the request,
       address and data that the running core samples without synchronizers.
     - high
     - Both edges of each reset pass a three-stage synchronizer, and every register has a synchronous reset,
       so a reset is timed like data. The AXI target takes the core reset one stage early and closes its
       ports by the edge at which the core resets.
     - Static timing now covers every reset path (``slack`` in sign-off, both modes and corners). The
       project's reset-pin check fails on any register whose asynchronous set or reset pin is driven.
       ``test=reset_core`` drops ``rst_n`` 0 to 7 cycles after a descriptor write is taken, with traffic on,
       and reads every descriptor back; ``test=reset_axi`` drops ``axi_aresetn`` 1 to 10 cycles into a write
       while cells flow. Each half must read old or new.
   * - 16
     - After a descriptor write, a waiting cell departs on an eligible time from the old tolerance. With
       I_p = 100, L_p = 1000 and TAT_p = 1100, E is 100. Software writes L_p = 0 at slot 20, and the cell
       leaves at slot 100, 1,000 slots before the new pair allows, while its update already uses the new pair.
     - high
     - The look-ahead reads S's descriptor and checks E(S) against it. A bound later than both ``now`` and E(S)
       puts S back into the heap through the departure update. A write to a connection's descriptor marks the
       prefetched head and queued inserts of that connection as unchecked, and holds a decision back in the
       cycle the write is taken. A departure uses one descriptor for its eligibility and its update.
     - ``test=registers`` with the case above, a tightening write to a connection deep in the heap, a
       loosening write, a write while the connection waits for credit, and chains of 3 to 8 tightened
       connections that are put back one after another. The conformance check of every run now uses the
       pair that the update uses.

Review of those changes
-----------------------

The three changes were reviewed in the same way, from the statement of work and the specification alone,
by working cycle-level cases, some of them run on a scratch testbench written from the stated rules.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - Several connections tightened while they wait are put back one after another, each with its own
       look-ahead and heap update. With eight of them, a visible eligible entry waited 54 cycles for its
       departure against a bound of 22, and an offered cell waited over 48 cycles, since look-aheads
       outrank enqueues.
     - high
     - The bounds grow with the number r of backlogged connections whose descriptor was written since
       their last departure: 6 + 16 r cycles for a departure and 48 + 16 r for an enqueue, and the mean
       enqueue rate is bound only while r is 0.
     - ``test=registers``, with chains of 3, 5 and 8 tightened connections, the credit given at once and
       40 cycles later, and cells offered during the chain.
   * - 18
     - Each put-back started a second look-ahead of the same connection while its update was still in
       flight, and threw it away, so a put-back took 6 cycles instead of 3.
     - medium
     - No look-ahead starts while a heap update is in flight.
     - The chains of case 17, which now take about 3 cycles less for each connection.
   * - 19
     - With one tightening write a slot and a put-back for each, the slot needs 19 cycles and the
       enqueue is the job that loses, against "one cell every 16 cycles, whatever the register traffic".
     - medium
     - Not fixed in the design. The specification bounds the mean rate only while no E waits to be raised,
       so the enqueue rate under sustained tightening writes stays a known weakness.
     - Not tested at a sustained rate of one tightening write a slot.
   * - 20
     - The specification said that ``dep_credit_ready`` rises at the first edge after the reset ends,
       one edge later than the register rises.
     - low
     - It rises at the edge at which the reset ends.
     - ``test=framer_reset``, ``test=reset_core`` and ``test=registers`` check the edge; a design that
       raises it one edge late fails them.

The same review found these to hold: the credit sum of the framer, its owed credits and the shaper's count
while ``dep_credit_ready`` is high, and its repair at the first low edge after a pulse lost at the reset edge;
a ``dep_valid`` in the cycle before the reset edge; the framer leaving reset first; both reset edges taking
effect at the fourth clock edge; an AXI request accepted at the reset edge itself, which is carried out after
initialization; the acknowledge cleared under a raised request; no entry lost or doubled by a put-back, no
livelock, since a raised entry passes its next check; and E never lowered.

Review of both revisions before release
---------------------------------------

Both revisions had passed sign-off when everything that had landed was read once more, without running the
flow, for items still open or never checked. Seven classes of finding came up. Each was fixed at its cause or
is listed with its figure in *Huashan-SHP integration notes*, the README or the run records.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - no.
     - finding
     - severity
     - fix
     - covered by
   * - 21
     - The outline fixed at RTL freeze was held only by the flow's settings. A later change could grow the
       die and still pass, since the limits held no bound on it.
     - medium
     - The limits now hold ``die_area_um2`` at most 3,120,000 µm² as a goal, from 53% utilization and 4:1.
     - The goals check of both configurations (3,119,853.5 µm² in the release run).
   * - 22
     - The kit's extra DRC rules had last run on a layout before the RTL freeze. A whole run of a block this
       size leaves them out, so neither the frozen nor the ECO layout had met them.
     - high
     - ``make drc-extra`` runs them on both routed layouts with a configuration of their own.
     - runs/drc-extra-1.rst.
   * - 23
     - Five control mutants survived with no better test and no argument in the run records, and three earlier
       survivors were explained only outside them.
     - medium
     - Each got a directed test or an argument that no port or register read separates it, naming the logic
       that it shows to be redundant.
     - runs/mutants-1.rst.
   * - 24
     - The pending list held a row under which nothing fails (the cells bar is a ceiling at twice the planned
       size), and the planned size of about 30,000 cells no longer matched the revised RTL.
     - low
     - The row is removed, so the pending list holds only real misses. The README gives 33,639 cells against
       the estimate, with the cause (a synchronous reset on every register, +3,779 cells).
     - The release runs, in which nothing may be open.
   * - 25
     - The flow repaired hold to 0.1 ns with no derivation. The flow's extraction reads hold at the fast corner
       up to 0.105 ns better than sign-off's, so an endpoint repaired to exactly 0.1 ns could miss sign-off,
       and the ECO's 0.02 ns more on top.
     - high
     - The margin is derived in *Huashan-SHP specification*, section Hold, and raised to 0.13 ns. Its cost at
       the heap SRAMs' address and write-data pins is shown there.
     - ``make hold-margin`` (every endpoint at the fast corner with both extractions) on the layouts repaired
       to 0.10 and 0.13 ns, sign-off runs 7 and 8.
   * - 26
     - Two run records named a build folder that did not say what it held. The integration notes
       quoted power and IR drop of sign-off run 1. Some figures named no run, and the flow's worst transition
       (0.893 ns) and sign-off's (0.992 ns) were not told apart. The CI equivalence job's don't-care allowance
       named no bits.
     - low
     - Records and notes corrected. Every figure names its run, and the tool notes name the open reference
       bits (one out-of-range read of the heap's pair flags) and why the sign-off proof needs no allowance.
     - Reading only, no test.
   * - 27
     - The hand-off views existed for the base revision alone, with no SDC for the ``shift`` mode, and the
       integration notes gave no port slack, no clock alignment as a figure, no reset order between the
       framer and the core and no word on memory test.
     - medium
     - ``make views`` builds both revisions with an SDC for each mode and compares their port arcs and
       abstracts. The integration notes give the release run's figures, a skew limit of ±100 ps between the
       clock pins, the reset order and what test the SRAMs have.
     - ``make views``, ``make port-slack`` and ``make views-compare-bad`` in the release run.

Release 1.1: reset rule and clock gating
----------------------------------------

Before the RTL of release 1.1 was changed, the specification's sections Reset and Clocking, with their lists
of the registers that lose their reset and of the gated groups, were given to a reviewer with no part in the
change, together with *Huashan-SHP interface*. The reviewer worked a core reset alone in mid-traffic and with
the heap full, an AXI reset alone in each state of the target, a read of every readable register and an SRAM
access in the first cycle after each reset, scan shift and capture through gated groups, and an unknown value
from an unreset register reaching a clock-gate enable, an SRAM enable, a compare that sets a control bit or
a scan output. Thirteen findings came back. The cases that held are the resets with each job and operation in
flight, the full-heap reset, the AXI reset in each state, the readable registers after each reset, and that
every gated group with a reset register opens during reset.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 28
     - A core reset at ``now`` = 0x90000 leaves E(S) at a stale 0x90010 once S loses its reset. If the
       freeze of ``now`` compared it without a qualifier, ``now`` would stay at 0 with no connection
       backlogged, and in four-state simulation turn X at the first slot boundary.
     - high
     - Held in the design: the freeze term is ``s_valid`` and the lag compare. The specification now says so
       in section Reset.
     - The locked testbench's ``reset_core`` runs in Verilator and in the four-state simulator, and
       ``make reset-x`` (four-state, routed netlist), release 1.1 runs.
   * - 29
     - After a core reset, a descriptor write with the insert queue empty loaded the stale marks, which keep
       their reset, from compares with unreset connection fields, so they went unknown. Nothing read them
       before the next fill, but a reset register was no longer known after reset.
     - medium
     - Each mark's compare now counts only while its entry is filled (``ins_valid``, ``ins_second``,
       ``enq_new``, ``job_active``). The compare terms themselves stay.
     - ``make reset-x`` and the four-state runs of the testbench.
   * - 30
     - Chains stitched by location end on whatever flop lies next to the port, often an unreset data
       register, so ``scan_out`` is unknown after a reset in func mode, which the four-state reset test
       checks.
     - medium
     - The stitching stage moves the last register of each chain that keeps its reset to the chain's end
       (``scan_tail_patterns`` in the flow settings) and stops when a chain has none.
     - ``make reset-x`` on the routed netlist (``scan_out`` checked from the fourth edge) and
       ``make scan-shift`` (all eight chains), release 1.1 runs.
   * - 31
     - The specification's table of units said the reset synchronizer asserts asynchronously with two
       flops, against three synchronous stages everywhere else.
     - low
     - Table corrected; the RTL always had three synchronous stages.
     - Reading only, no test.
   * - 32
     - The planned enables of the step-0 token (taken requests, through ``dep_busy`` and the departure
       decision) and of the register-access job fields (the job selection, fed by the AXI request) passed
       through wide logic, and a missed gate setup on the second would write a descriptor with stale fields.
     - medium
     - The step-0 token is clocked while a request waits (``upd_valid`` or ``ins_valid``, registers). The
       register-access fields stay on the free clock (see 33). Every enable now comes from registers
       through a decoder or a few gates.
     - Clock-gating setup in the flow's and sign-off's timing at the slow corner, release 1.1 runs.
   * - 33
     - The register-access job fields and ``ack_data`` are crossing endpoints and start points between
       ``clk`` and ``axi_aclk``. Behind a gate their leaves sit later than the ``clk`` leaves to which
       ``axi_aclk``'s root padding is set, and every crossing bit loses that much hold.
     - medium
     - Both stay on the free clock, with a hold multiplexer and without reset, so no crossing register is
       gated and the ``axi_aclk`` domain has no gate.
     - Crossing slack in ``make port-slack`` and sign-off's hold at the fast corner, release 1.1 runs.
   * - 34
     - The first status write to ``u_hp8`` or ``u_hp9`` after a core reset might carry an address register
       that was never loaded.
     - low
     - Held: ``wr_pending`` and the write registers' gate take the same condition, so every cycle with
       ``wr_pending`` high follows a load of the address and data.
     - The locked testbench's ``reset_core`` (heap full at the reset) and the SRAM models' four-state runs.
   * - 35
     - The list of SRAM enable sources left out the bank selects, which come from the unreset
       ``job_conn``; disabled macros now see unknown addresses and data.
     - low
     - Specification completed: each enable is a bank select ANDed with an access term from reset
       registers. Pins of a disabled macro are don't-care in its model and in sign-off.
     - ``make reset-x`` and the gate-level runs of sign-off.
   * - 36
     - Reads of the control and status words might not load ``ack_data``.
     - low
     - Held: ``ack_data`` loads on every answer, status words included.
     - ``test=registers`` and ``test=reset_axi`` of the locked testbench.
   * - 37
     - Capture mode (``test_mode`` high, ``scan_en`` low) is not timed, and shift hold between neighbours
       under different gates is not called out.
     - low
     - Unchanged from release 1.0: shift is timed with every gate open, and capture is not a sign-off
       mode. Listed as open.
     - Sign-off's hold in ``shift``; capture not covered.
   * - 38
     - The block's worst setup path, an SRAM read into its capture bank, ends on gated flops.
     - low
     - Held: the capture banks were gated in release 1.0 as well.
     - Sign-off's setup at the slow corner, compared with release 1.0 in the synthesis and power record.
   * - 39
     - The specification pointed to a missing section, named a register-bank gate that no table holds, gave
       36 flops for a level-5 node (35), and did not say that its tables describe FLOP_LEVELS = 6.
     - low
     - Corrected.
     - Reading only, no test.
   * - 40
     - AXI acceptance around a core reset depends on the ready outputs taking ``core_open`` in the same
       cycle.
     - low
     - Held, unchanged from release 1.0: the ready outputs are ANDed with ``core_open``.
     - ``test=reset_axi`` and ``test=reset_core`` of the locked testbench.
