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
       so the enqueue rate under sustained tightening writes stays a known weakness. Release 1.2 measured
       it: 12.3 cycles a cell with one tightening write a slot (case 73 found and fixed a wasted look-ahead
       first).
     - ``test=enqueue_load``, which ends with the tightening-rate case (``+test=tighten_rate`` alone): one
       tightening write a slot to backlogged connections, every cell accepted within 48 + 16 r cycles, mean
       rate printed.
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
     - Unchanged from release 1.0 to 1.2: shift is timed with every gate open, and capture was not a sign-off
       mode. From release 1.3 capture is a sign-off mode of both configurations.
     - Sign-off's hold in ``shift``, and from release 1.3 setup and hold in ``capture`` at every corner
       (runs/capture-1.rst).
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

Release 1.2: credit hold and spare cells
----------------------------------------

Before the metal-only revision was built, the interface and specification text of the credit hold, the plan
of the spare cells, the RTL patch and the list of logic that the ECO would touch went to a reviewer with no
part in the change. The reviewer applied the patch to a copy of the RTL and wrote a directed testbench of
nine cases with a framer model of depth 8 that flags any overrun. That testbench is now
``tb/credit_hold_cases_tb.sv``, run by ``make hold-cases``. The cases worked were a hold written in each
cycle of the decision latency, credit pulses in the cycles of the set and the release, a hold across a core
reset and an AXI reset, set and clear back to back, reads after each reset, partial strobes,
``credit_overflow`` under the hold, a long hold, the latency bound, the framer-reset sequence, and whether the
spares within reach can build the patch. Thirty-two findings came back, four of them high.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - no.
     - finding
     - severity
     - fix
     - covered by
   * - 41
     - Register terms against the patch. The five terms of the ECO list match the patched RTL literal by
       literal. ``hold_write`` has 22 literals (7 true, 15 inverted), ``credit_hold``'s reset is the
       synchronous core reset, the forcing of ``dep_credit_ready`` and ``credit_count[3:0]`` equals the
       patch's last-assignment-wins ``if (credit_hold)``, and the read-back term carries ``req`` exactly as
       ``answer`` does. Neither ``hold_write`` nor ``overflow_clear`` contains ``req``.
     - low
     - Held: the terms and the patch are equal. The missing ``req`` matches the W1C clear and is what makes a
       write cut by an AXI reset "may or may not" (row 48).
     - signoff equiv of the metal netlist against the synthesis of the patched RTL
   * - 42
     - Hold written while a departure is being decided. A credit pulse counted at H gives a decision in
       cycle H and ``dep_valid`` at H + 1, with ``bvalid`` at H + 3 or H + 4. A pulse at H + 1 is dropped and
       no departure follows. A pulse at H - 1 gives ``dep_valid`` at H (``pulse_sweep``, 24 offsets).
     - low
     - Held: ``decide`` needs ``credit_count != 0`` and the count is 0 in every cycle from H + 1, so
       ``dep_valid`` cannot rise after H + 1.
     - ``make hold-cases`` case ``pulse_sweep``; test=credit_hold
   * - 43
     - Hold taking effect in each of the 6 cycles of the decision latency (credit pulse, end of spacing, new S
       with its look-ahead, ``now`` reaching E). 32 write offsets after a departure at full rate
       (``sweep``) and 80 in the credit-limited case (``credit_sweep``). No ``dep_valid`` after H + 1, count
       0 and ``dep_credit_ready`` low from H + 1 in every case, and 16 framer resets without overrun.
     - low
     - Held for the same reason, whichever event comes last. The waiting S keeps its heap entry and its
       prefetched head, and leaves first once credit returns.
     - ``make hold-cases`` case ``sweep`` and ``credit_sweep``; test=credit_hold
   * - 44
     - Credit pulse in the cycle of the write. A pulse at H is counted, a pulse at H + 1 is counted by the
       framer (``dep_credit_ready`` is still high in cycle H) and dropped by the shaper's count at H + 1.
       From H + 2 the framer sees ``dep_credit_ready`` low and sets what it owes to its free places.
     - low
     - Held: both credits are lost in the shaper and given back by the framer's rule. No count is left over.
     - ``make hold-cases`` case ``pulse_sweep``
   * - 45
     - Credit pulse in the cycle of the release. With a write of 0 at H, ``dep_credit_ready`` rises at H + 1,
       pulses at H and H + 1 are not counted, the first counted pulse is at H + 2, and the count is 0 at H + 1.
     - low
     - Held.
     - ``make hold-cases`` case ``sweep`` (checks the rise at H + 1 and a counted pulse from H + 2)
   * - 46
     - ``credit_overflow`` at H + 1. A pulse at H + 1 that finds the count at 15 still sets
       ``credit_overflow``, because the patch forces only the count (status read 0x3 in ``overflow``). The
       text says "``credit_overflow`` is not set either". Such a pulse breaks the framer rule (depth over 15),
       so it is only a mismatch between text and RTL.
     - low
     - Text corrected: the pulse at H + 1 sets ``credit_overflow`` as at any other edge. One more AND on the
       overflow set would cost a spare for a case that a legal framer never makes.
     - ``make hold-cases`` case ``overflow``
   * - 47
     - Hold write in flight across a core reset. A write of 1 accepted just before ``rst_n`` fell was applied,
       cleared by the reset, and applied again after initialization (``req`` stays high, the job reruns):
       accepted at 4635, hold set before the reset edge, 0x400C reads 1 after ``enq_ready`` rose at 5158,
       and ``dep_credit_ready`` was high through initialization and fell after it. The text says "A core
       reset clears it" and "H comes at most 36 + 16 r cycles after the target accepts the write", neither of
       which holds here.
     - medium
     - Text corrected: a write accepted before a core reset takes effect after initialization, as section
       Core reset says of every access, and the bound excludes that case. No overrun results, since the
       framer rule covers the late fall of ``dep_credit_ready``.
     - ``make hold-cases`` case ``corereset``; test=credit_hold should add a hold write that meets a core reset
   * - 48
     - Hold set during a core reset or initialization by a new write. The target accepts nothing from the
       reset edge until initialization ends, so only the in-flight case of row 47 exists. The first read of
       0x400C after initialization returns 0.
     - low
     - Held.
     - ``make hold-cases`` case ``corereset``
   * - 49
     - AXI reset with a hold write in flight. For an ``axi_aresetn`` pulse 0 to 11 cycles after acceptance,
       the hold was lost in 2 of 12 cases (the job had not been picked when ``req`` fell) and set in 10, with
       no response in any. Step 1 of the framer-reset sequence ("wait for the response") then never ends,
       and software cannot tell which case it is in without a read.
     - medium
     - Text corrected: after an AXI reset during the sequence, software reads 0x400C and writes 1 again
       until it reads 1, before asserting the framer's reset. The behaviour matches section AXI reset.
     - ``make hold-cases`` case ``axireset``; test=credit_hold should add it
   * - 50
     - Read of 0x400C in the first cycle after each reset. After a core reset the first accepted read returns
       0 (or 1 in row 47's case). After an AXI reset the first read returns the kept value, 1 when the hold
       was set.
     - low
     - Held.
     - ``make hold-cases`` case ``corereset``, ``axireset``
   * - 51
     - Set and clear back to back. The two H are 12 cycles apart (4090, 4102), ``dep_credit_ready`` is low
       from 4091 to 4103, so the framer sees it low at 11 edges. Clear then set: the ready rises and falls
       again, and credits counted in between can give one departure, decided against a credit granted
       after the clear.
     - low
     - Held: the two AXI transactions keep the H at least about 12 cycles apart.
     - ``make hold-cases`` case ``backtoback``
   * - 52
     - Write with ``wstrb`` 0, with ``wstrb`` 1110 and data 1, with data 0xFFFFFFFD (bit 0 set) and with data 3.
       The hold stays 0 for the first two and is set by the last two. A write to 0x400C with bit 1 set does
       not touch ``credit_overflow``.
     - low
     - Held.
     - ``make hold-cases`` case ``strobe``
   * - 53
     - ``credit_overflow`` and its clear during a hold. Under the hold ``credit_in`` is 0, so a write of 2 to
       0x4000 clears the bit, which it cannot do while a framer keeps pulsing at count 15 (status 0x3, then
       0x1 after the hold).
     - low
     - Held.
     - ``make hold-cases`` case ``overflow``
   * - 54
     - GCRA and ``now`` after a long hold. ``now`` stops only while a connection is backlogged and E(S) lags
       by 2^18 slots, which the hold causes like any credit stall. When the hold ends every eligible
       connection leaves in order of E at one cell per 16 cycles. Each departure at t applies max(t, TAT), so
       each connection conforms, and it also conforms in real time, since ``now`` runs no faster than real
       time. The text's "stops ... after 36 ms" applies only when a cell waits.
     - low
     - Held. The text now says that ``now`` stops only while a cell waits.
     - Reading only, no test (a 36 ms hold is 4.2 M cycles)
   * - 55
     - Bound "H comes at most 36 + 16 r cycles after the target accepts the write". ``req`` rises at the
       acceptance edge A. ``reg_turn`` can be 0 at A only if a register job was picked earlier in the same
       slot, and that job's answer, the response and the next handshake put A at least 11 cycles after its
       pick, so ``reg_turn`` returns to 1 within 5 cycles of A. Worst order before the register job: the
       rest of the current job (3), one enqueue (3), a departure (4), a look-ahead (3), a late scrub (3) and a
       second look-ahead (3). So the pick is by A + 19 and H by A + 21. The worst value seen was 17, under
       full enqueue load and back-to-back accesses.
     - low
     - Held, except across a core reset (row 47), until case 117: the count left out look-aheads repeated after
       a swap into S. The derivation is in the specification, section Credit hold, and the interface gives
       36 + 16 r cycles.
     - ``make hold-cases`` case ``latency``; test=credit_hold should record the largest H - A
   * - 56
     - "``bvalid`` rises three or four ``clk`` cycles after H". ``ack`` is set at H + 2 (answer in job cycle
       2), and the target samples it at the next ``axi_aclk`` edge after H + 2, which is H + 3 or H + 4.
     - low
     - Held: 3 or 4 in every one of the 130 or so hold writes simulated.
     - ``make hold-cases`` case ``sweep``, ``pulse_sweep``
   * - 57
     - Framer-reset sequence and its no-overrun argument. The last cell is sent at H + 1 and reaches the
       framer at H + 2, before ``bvalid`` at H + 3 or later. Note that H + 2 is also the first edge at which
       the framer sees ``dep_credit_ready`` low, which never happens around a core reset (there the last cell
       arrives one edge earlier). A framer that computes its free places without the cell arriving at that
       edge owes one credit too many for that edge.
     - low
     - Held: the rule sets what is owed again at every later edge with the ready low (at least about 11 of
       them before a release), so it corrects itself. The rule now says "counting a cell that arrives at that
       edge". 16 framer resets in mid-traffic gave no overrun.
     - ``make hold-cases`` case ``sweep``; test=credit_hold with 1,024 connections backlogged
   * - 58
     - Clock of the new register. ``flow/spares.tcl`` puts the flops of the groups made for ``u_axi`` on
       ``axi_aclk``. In the 1.1 base the median ``u_axi`` cell is at (1259, 605) µm, among the job registers
       (x 1257 to 1530, y 514 to 563). ``take_spare`` in ``flow/metal_eco.tcl`` picks the nearest free
       ``sg13g2_sdfrbpq_1`` by master only. With an ``axi_aclk`` flop, ``credit_hold`` samples the one-cycle
       ``hold_write`` at every second ``clk`` edge and misses half the writes. The specification says only
       that the spare flops are on the free ``clk`` tree.
     - high
     - Fixed in the ECO stage: it takes the register only from spare flops whose clock traces back to the
       ``clk`` port, 80 of the 84 (the other four are on ``axi_aclk``). The specification says which groups
       clock their flops from ``axi_aclk``.
     - ``make metal`` (``Metal spares: 80 of 84 free flops on clk``); sign-off's equiv (clocks) and frozen
       ``clock_tree`` of the metal-only revision
   * - 59
     - Spares are dont_touch. ``fix_spares`` marks every spare gate and tie dont_touch, and
       ``create_spare_group`` marks the tie nets. In the router, disconnecting a pin of such an instance or
       net fails: on ``7_route.odb`` it gave ``[ERROR ODB-0372] Attempt to disconnect iterm ... of
       dont_touch net`` and ``[ERROR ODB-0370] ... of dont_touch instance``. ``move_pin`` in
       ``flow/metal_eco.tcl`` clears neither.
     - high
     - Fixed in the ECO stage: it lifts dont_touch on each spare and net that it edits and sets it again after
       the edit. ``make spares-check`` runs on the base and ECO layouts only, where every spare is still on its
       ties.
     - ``make metal``, which rewires 14 spares
   * - 60
     - Spare kinds within reach. The gate list in ``flow/metal_eco.tcl`` (13 gates and the flop) needs six
       ``and2_1`` (five forcings and the reset), two ``nand4_1``, two ``nor2_1``, a mux, an ``or2``, an
       inverter. A group has two ``and2_1``, so the ANDs alone take the whole stock of three groups. The
       list also relies on single base nets for ``reg_csr``, cycle-0 register write and ``answer``. If
       synthesis split those, the decode is built from scratch: 15 inverted literals need more NORs than one
       group has (11 inverted inputs: NOR4, NOR3 and two NOR2), giving about 20 gates over three or four
       groups.
     - medium
     - Held on release 1.2's base: the patch took 13 gates and one flop from five groups (g08, g18, g22, g31
       and g32), at most 171 µm from the centroid of their pins, and found single base nets for the three
       decodes. Three or four AND2 a group were not added, since 78 remain.
     - ``reports/9_metal_eco.rpt`` (runs/metal-1.rst)
   * - 61
     - Drive strength and distance. In the 1.1 base ``job_wdata[0]`` is at (616, 624) µm and
       ``job_wstrb[0]`` at (499, 620), about 0.9 to 1 mm west of the job kind, cycle and address registers
       and of ``credit_count`` (1547 to 1580, 548 to 571). ``dep_credit_ready`` is 250 µm south of the count
       at (1537, 314). An ``_1`` output with about 1 mm of wire (about 0.2 pF) has a slow-corner transition
       of about 1.2 to 1.3 ns (``and2_1`` table: 1.13 ns at 0.18 pF, 1.88 ns at 0.3 pF). That is close to the
       base's 1.5 ns and over the ECO revision's 0.9 ns. The 400 µm reach of ``take_spare`` is measured
       from a centroid, so it does not bound these wires. The added load also slows ``job_wdata[0]``'s
       paths to the descriptor SRAMs' data pins.
     - medium
     - Held: the metal-only layout has no slew, capacitance or fanout violation, and the new paths keep 1.66 ns
       of setup or more. A trial found one fanout violation on a decode net (9 loads of 8), so the stage now
       loads a base net only below the library's limit and stops on any fanout violation.
     - sign-off's electrical check of the metal-only revision; ``reports/9_metal_limits.rpt``
   * - 62
     - Hold timing of the new paths. ``credit_hold`` to ``credit_count[3:0]`` and ``dep_credit_ready`` runs
       through an inverter and an AND, the shortest new paths, between leaves of the ``clk`` tree that the
       base never balanced for them. A metal-only change cannot add a hold buffer. ``flow/metal_eco.tcl``
       stops on negative hold but has no way to mend it.
     - medium
     - Held: the new and changed paths keep 0.38 ns of hold or more at the fast corner in the flow's
       extraction, with no buffer added. The report gives each path's setup and hold before and after.
     - ``reports/9_metal_eco.rpt``; sign-off's slack check of the metal-only revision at every corner
   * - 63
     - Equivalence of a spare flop against the synthesized register. The flop keeps its name
       ``spare_g<group>_ff_<index>`` while the reference has ``u_seq.credit_hold``. About 70 unused spare
       flops have no counterpart (D on tie-low, Q only on the chain).
     - medium
     - Held without a rename: sign-off's equivalence paired the spare flop with ``u_seq.credit_hold`` and
       proved 5,880 registers, with ``scan_en`` held at 0, so the 83 unused spare flops are unobservable there.
     - sign-off's equiv of the metal-only netlist against the synthesis of the patched RTL
   * - 64
     - Reset and scan of the new register. The spare keeps ``RESET_B`` on its tie-high, and the synchronous
       reset comes through the AND with the net at ``dep_credit_ready``'s D, as the list says. The flop
       stays in its chain position (SCE and SCD unchanged), so scan shift overwrites ``credit_hold``, and a
       core reset clears it after test. The base's patterns expect 0 captured in that position.
     - low
     - Held for function. The specification says that a spare flop's ``RESET_B`` is on a tie-high, and the
       integration notes that the metal-only revision needs capture patterns of its own.
     - ``make scan-shift`` and ``make reset-x`` on the base; capture patterns are the chip's
   * - 65
     - Start database. The metal revision starts from ``7_route.odb``, the base. The ECO revision has
       other base layers (resized and added cells), and ``doc/integration.rst`` lets the chip place either
       revision. A chip built on the ECO revision cannot take a metal change made on the base.
     - medium
     - Text added to the specification (section Timing targets): a chip built on the ECO revision needs a metal
       change of its own from ``8_eco.odb``.
     - Reading only, no test
   * - 66
     - Testbench of the metal revision. ``eco/credit_hold_tb.patch`` is named in the Makefile and the
       specification but does not exist, so ``make metal-sources`` fails. The base bench treats 0x400C as
       unmapped (``unmapped_addr``) and writes random data there. On the patched RTL, ``+test=random
       +seed=2`` fails with ``BENCH FAIL random cycle 19134: dep_credit_ready low outside a core reset``,
       and ``+test=registers`` writes 0xDEADBEEF to such words and expects 0 (it passed only because 0x400C
       was not drawn).
     - high
     - Fixed: ``eco/credit_hold_tb.patch`` moves the unused test word to 0x4014, gives the reference model the
       hold, and runs the credit-hold case at the end of ``test=framer_reset``.
     - ``make bench-metal`` (sign-off's function checks on the patched sources) and ``make bench-four-state-
       metal``
   * - 67
     - Software and the revisions. The base and ECO revisions ignore writes to 0x400C. A driver that uses
       the sequence on such a chip resets the framer while the shaper holds credits, which can overrun it.
     - medium
     - Text added to the interface (step 1 of the framer reset) and to the integration notes.
     - Reading only, no test
   * - 68
     - Interplay with ``dep_hold`` and the stale marks. A write to 0x400C is a CSR access, so
       ``desc_write_pick`` is 0, no decision is held and no stale mark is set.
     - low
     - Held. The names ``dep_hold`` (descriptor write to S), ``dep_hold_*`` (departure hold registers) and
       ``credit_hold`` are easily confused. The specification can say so once.
     - Reading only, no test
   * - 69
     - Spare cell section of the specification. The table lists 19 cells and gives a total of 20, and it
       leaves out ``sg13g2_a22oi_1``, which ``flow/settings.tcl`` places. "Inputs on tie cells and output
       open" is not true of the flops: CLK, SCE and SCD are connected and Q feeds the chain. The same
       section does not say that ``u_axi``'s groups use ``axi_aclk`` (row 58). ``runs/spares-1.rst`` does
       not exist yet.
     - low
     - Text corrected: the table holds the 20 cells with ``sg13g2_a22oi_1``, the section says how a spare
       flop is wired and that the groups of ``u_axi`` clock their flops from ``axi_aclk``, and the record is
       runs/spares-1.rst.
     - Reading only, no test
   * - 70
     - The edit to the specification removed the heading "Budgets". Its underline now stands as a
       transition after the spare table, so the budget table and the Hold subsection fall under
       Spare cells.
     - low
     - Corrected: the title line is back.
     - docutils build of doc/
   * - 71
     - Smaller text gaps. The port table says ``dep_credit_ready`` is "low during a core reset" only. The
       reset table in section Clocks, resets and modes lists what ``rst_n`` clears without
       ``credit_hold``. The spare flops add about 70 free-running clock sinks that section Power and IR
       drop does not yet count.
     - low
     - Text corrected in the port and reset tables. The power figure of release 1.2 counts the spares
       (section Power and IR drop).
     - Reading only; signoff power on the base with spares
   * - 72
     - Make rule and stage disagree. The rule for ``9_metal.odb`` passes ``LAYOUT_DIR`` and ``LAYOUT_SDC``
       and expects its outputs in ``$(LAYOUT_DIR)``, while ``flow/metal_eco.tcl`` reads ``METAL_DIR`` and
       writes ``9_metal.*`` there. It also calls ``scripts/metal_patch.py`` to find the base nets by
       function.
     - low
     - Fixed: the make rule passes ``METAL_DIR`` as the layout folder, so the revision's files sit beside the
       base's.
     - ``make metal``
   * - 73
     - Found by the tightening-rate case of release 1.2, not by the reviewer. A look-ahead of S's connection
       has not written ``pf_conn`` in its last cycle, so ``look_needed`` is still high there and the
       scheduler picks a second look-ahead of the same connection. Every slot with a departure loses three
       cycles, and with a register access and a late scrub the slot has no room for an enqueue: an offered
       cell waited over 64 cycles (against 48 + 16 r), and with one write a slot to an idle connection
       (r = 0) the mean was 27.6 cycles a cell, against the interface's 16 whatever the register traffic.
     - high
     - Fixed in the RTL of release 1.2: ``look_needed`` is low while a look-ahead of S's connection is the
       job in flight. The mean is now 12.3 cycles a cell under tightening writes and 10.7 under writes to an
       idle connection, and the longest wait 19 cycles.
     - ``test=enqueue_load`` (tightening-rate case), which fails on the RTL of release 1.1

Release 1.3: memory test, capture mode and port boundary
--------------------------------------------------------

The specification and interface text of the memory test and of the capture mode (commit ``6f623ad``), the
plan of the port boundary, the RTL as it stood and the kit's SRAM views went to a reviewer with no part in
the change. The reviewer worked through each reset and mode change of the test cycle by cycle, a test of the
smallest and the largest SRAM, a bit-mask write, the timing of the test path and the choice of the
functional pins over the macros' BIST ports, scan and capture through the new logic, the test's power and
drop, and whether the ports' flops fit near their edges. The review ran no simulation or timing, so its
delays and power figures are estimates from the Liberty views. The first draft of the test RTL was in the
working tree during the review and was read only where the text left a gap. Eleven findings came back, one of
them high.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - no.
     - finding
     - severity
     - fix
     - covered by
   * - 74
     - The checker can't meet 8.695 ns behind a 512-word macro. ``A_CLK`` to ``A_DOUT`` of ``u_sta0`` is
       6.42 ns at the slow corner, which leaves 8.695 - 0.26 - 6.42 x 1.05 = 1.69 ns for an XOR, a 64-input
       OR, the first-failure encoder and setup, about 2.5 ns in all. The block's worst path is already this
       read into a plain register, at +0.33 ns.
     - high
     - The checker registers the bit-by-bit compare at the SRAM's pins and takes the fail bit and the first
       failure a cycle later, in all twelve checkers (576 flops). The row carries the address and element
       one more cycle. A test now ends 14,340 cycles after it starts without requests, inside the 14,348 of
       the interface.
     - Sign-off ``func`` setup on the routed layout, and ``test=mbist``, which measures F - S.
   * - 75
     - The test multiplexer sits inside the heap loop. With it in the wrapper, the net from the heap's loop
       mux to ``A_ADDR[0]`` of ``u_hp7`` to ``u_hp9`` passes a second gate, whose inner net the loop rule
       and the flow's loop check don't cover. Hold repair could put a delay cell there, and the loop padding
       in the clock-tree stage would stop, since the last gate's input then carries both the register and
       the SRAM paths.
     - medium
     - For those three pins the test's address bit joins the registered branch ahead of the heap's loop
       mux (its select is the write pending or the test's select), and the wrapper passes bit 0 straight to
       the pin, so the loop mux stays the pin's only driver. ``u_hp6`` keeps the multiplexer in its wrapper.
     - The flow's heap-loop check after placement, the tree and routing, and the fault runs of
       ``test=mbist_faults`` on the heap SRAMs.
   * - 76
     - Test power and drop are not given. From the typical Liberty (a 512x64 read takes 68.9 pJ and a write
       80.0 pJ), the SRAMs alone draw about 60 mW while the heap row runs and 44 mW after it. The hold keeps
       every clock gate with a reset term open for the whole test, about 3,700 flops that see under one edge
       in eight in traffic, so the estimate is 65 to 75 mW, about 60 mA.
     - medium
     - The power and static drop of the test are measured by sign-off on the test's own run
       (``signoff/shaper_mbist_power.toml``, the window from S to F), and the current is given to the chip in
       the integration notes.
     - The sign-off power and IR-drop run on ``test=mbist``, with its drop against the 3% limit.
   * - 77
     - Coupling between bits of one parity in a word is never sensitized. Bits 0 and 2 of a word always hold
       equal values under both backgrounds and are written together in element 6, so a state-coupling fault
       between them passes.
     - medium
     - The specification states what the test covers: stuck-at, transition and address faults, and coupling
       between words and between bits of opposite parity in a word. A word-oriented march with seven
       backgrounds would add about 25,600 cycles and is not taken. The kit does not give the macros' bit
       order, so the checkerboard is a logical one.
     - ``test=mbist_faults`` plants a coupling fault between two words in every SRAM.
   * - 78
     - How faults are planted and what the bench reads back is not specified. All twelve macros share the
       kit's behavioral model, so a fault needs a model of its own per instance. Without expected detail
       words the bench sees only that some fail bit is set.
     - medium
     - The bench uses its own models of the four macros, named to sign-off as the macros' models, with a
       fault chosen per instance by the bench. Each planted fault's SRAM, address and bit are checked against
       0x4014, 0x4018 and 0x401C, and the other SRAMs must pass.
     - ``test=mbist_faults``, on the RTL and in sign-off's gate-level runs.
   * - 79
     - The port boundary is not in the specification: distances, ports without a buffer or flop, duplicated
       registers and the views' extraction are missing. ``dep_conn`` and ``dep_ptr`` also feed the
       sequencer. ``dep_credit`` must stay unregistered, since a flop there would make the 6-cycle latency
       bound, which has no slack, 7 cycles.
     - medium
     - A section Port boundary in the specification, with the distances derived, the exceptions and the
       copies, and ``dep_credit`` left unregistered. The views take sign-off's parasitics.
     - The layout check of every port's buffer and flop distance, with a bad case, and the views'
       comparison against release 1.2.
   * - 80
     - The state high word is not 0 during a test. The target answers 0x2004 itself from the word captured
       by the last 0x2000 read, so during a test it returns the high word of the last read before it.
     - low
     - The interface states it: 0x2004 returns the word captured by the last 0x2000 read, and a 0x2000 read
       during a test captures 0.
     - Reading only.
   * - 81
     - A cell accepted at S + 1 is lost, but the text dropped only cells accepted before S + 1, since
       ``enq_ready`` is still high in the cycle from S to S + 1.
     - low
     - The interface says "up to S + 1", as for a core reset.
     - ``test=mbist``, which starts a test in mid-traffic and holds the reference model to that rule.
   * - 82
     - ``done`` had two meanings. The interface said "a test has run to its end since the last core reset",
       so ``pass`` could read 1 while a second test runs. The RTL clears it at the start.
     - low
     - The interface now says that ``done`` is set when the last test started has run to its end, and that a
       start clears it.
     - ``test=mbist``, with status reads during the test.
   * - 83
     - Text left behind: no ``capture`` row in the modes table, the new units missing from the units table,
       the count of clock gates, the checker's gate enable, the integration notes' memory test, and the
       floorplan's pin count (24 south pins with ``dep_credit_ready``).
     - low
     - Tables and sections brought up to date. The checkers' gates open at the start, on a compare and
       during a core reset, so that a reset clears the fail bits.
     - Reading only, and a core reset after a failing test in ``test=mbist_faults``.
   * - 84
     - Section Reset says no SRAM is enabled in a reset. While ``init_count`` is held at 0 the sequencer
       writes 0 to address 0 of ``u_sta0`` and ``u_sta1`` in every reset cycle, and so on the functional
       side of the multiplexer through a whole test. The content does not suffer, since the state is cleared
       anyway.
     - low
     - The sentence is corrected.
     - Reading only.

The same cases found these to hold: the reasons for the functional pins over the BIST ports (``A_DOUT`` is
timed from ``A_CLK`` only and ``A_BIST_EN`` has no arc), the counts of 1,288 multiplexers and 14,336 cycles,
the all-zero content after a test, a complete march of the 64-word macros, the bounds on S and F, the ports'
behaviour at S and F, each reset and request during a test, the capture constraints with the reset bypass
timed, room for the port flops near their edges, and the workload power.

Release 1.4: the 125 MHz speed grade
------------------------------------

The section Speed grades of the specification (commit ``b5984a1``), with the RTL of release 1.3 and the timing
of its routed base at 8.0 ns (run speed-1), went to a reviewer with no part in the change before any RTL was
changed. The reviewer worked through a heap level's read, compare and write-back at the slow corner, the chained
path from one heap SRAM's read to the next one's enable and address, the GCRA update, the sequencer's path,
hold at the fast corner, the ECO's hold uncertainty against setup on the SRAM pins, the port budgets at 8.0 ns,
the memory test's compare, and power and drop at 125 MHz. The review ran no simulation, timing or layout, so
its figures are estimates from the Liberty views and the reports. Twelve findings came back, one of them high.
The covering runs are those of runs/speed-1.rst.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - no.
     - finding
     - severity
     - fix
     - covered by
   * - 85
     - The sequencer class is left to the flow's sizing, and nothing shows that sizing closes it. On release
       1.3 at 8.0 ns, 1.32 ns of the path is the fan-out of ``job_conn[9]`` to 128 selects, the launch comes
       0.20 ns after the capture, and sign-off's slow corner reads 12% more capacitance than nominal. The only
       run at 8.0 ns then stopped at global route. The reviewer proposed four kept copies of the bank select.
     - high
     - The routed base at 8.0 ns was timed with sign-off's parasitics before any RTL for this class was
       written: the sequencer's worst endpoint has +0.30 ns, and it is the block's worst path, above the
       +0.15 ns that the finding asked for. The copies are not made. The specification gives the figure and
       the class's check.
     - Run speed-3 (``flow/class_slack.tcl`` on the routed base and ECO layout at 8.0 ns, sign-off's
       parasitics), and the sign-off runs at 125 MHz.
   * - 86
     - The layout at 8.0 ns did not route: one overflow at global route, north of ``u_hp6``'s pin edge, where
       change (b) adds about 75 flops and 120 muxes. Most candidates already sit in the next step's token
       registers during the write cycle.
     - medium
     - With the RTL changes the overflow moved to the band under ``u_sta1`` that carries the state and
       descriptor words west (one track short on a horizontal edge in two layouts), not the heap row. Metal3's
       global-route reserve goes from 0.40 to 0.35, and both revisions route with no overflow and no DRC.
       Taking the candidates from the next step's tokens would run longer wires to the write pins, and is not
       taken.
     - Run speed-3: global route with 0 overflow in the last layout of the run.
   * - 87
     - A fifth class is missing: a 512-word read into its capture flop (``u_sta0`` to ``sta_word``,
       -0.011 ns), with 0.16 pF on the ``A_DOUT`` buffer.
     - medium
     - Added to the specification's table. At 8.0 ns the flow closes it with the rest: every ``A_DOUT`` path of
       the 512-word macros has at least +0.30 ns on the routed base. No split of the load is made.
     - Run speed-3.
   * - 88
     - Without the load enable the memory test's compare still comes to about -0.02 ns, since the wire and the
       XOR take 0.70 ns of the 0.65 ns left.
     - medium
     - Kept, and measured rather than estimated: the class is empty under +0.30 ns on the routed base. The
       13 endpoints of run speed-1 were 7 compares of ``u_sta0``, one of ``u_dsc1`` and 5 ``fail_expected``
       registers; ``fail_bit`` met there.
     - Run speed-3, ``test=mbist`` and ``test=mbist_faults`` on the RTL and in sign-off's gate-level runs.
   * - 89
     - The heap's new schedule is right, but the path that remains from ``A_DOUT`` to the compare's register
       is thinner than the plan says, since the buffer on ``A_DOUT`` (0.49 ns) was left out: about +0.1 ns.
     - medium
     - The budget in the specification counts the buffer (1.91 ns from ``A_DOUT``). The routed base gives the
       class no endpoint under +0.30 ns, so no capacitance rule or placement group is added.
     - Run speed-3, and the bench on the RTL and the netlists.
   * - 90
     - The compare's outcome register needs a defined value during the status writes of levels 8 and 9 after a
       reset, or X reaches every status bit in the four-state run; the Reset tables do not name it.
     - medium
     - In initialization the write registers take outcome 0 and the other value 0, and the status bits are a
       register of their own outside the select. The new registers are listed in section Reset.
     - ``shaper_reset_x_tb`` (make reset-x), the four-state bench, ``test=resets`` and ``test=mbist``.
   * - 91
     - The speculative reads cannot collide, but the collision assertion is switched off through
       initialization as well as reset, and the plan's k = 4 to 7 holds only at FLOP_LEVELS = 6.
     - low
     - The assertion is disabled in reset only. The read enable already follows the generate condition
       (level k + 2 from FLOP_LEVELS to 9); the text now says so.
     - Every bench run on the RTL.
   * - 92
     - The power estimate at 125 MHz leaves out the unused reads: at most 0.78 mW at two operations a slot.
     - low
     - The bound is in the specification; the figures come from the 125 MHz sign-off runs.
     - Sign-off power at 125 MHz and make mbist-power at both grades.
   * - 93
     - The ECO's hold repair has no setup margin, and the 1.4 ns hold window is the slow corner's (0.64 ns
       for the address and 0.48 ns for the data at fast). At 8.0 ns a heap SRAM's address pin keeps about
       0.6 ns of setup, which one delay cell can take.
     - medium
     - The ECO's hold repair keeps 0.2 ns of setup on the paths it lengthens (``eco_hold_setup_margin``). The
       corner is corrected. The loop rule stays; the read branch ahead of ``u_hp9``'s loop mux is not made
       dont_touch, since the setup margin already covers it.
     - The ECO stage's report and sign-off setup of ``shaper-125-eco``.
   * - 94
     - No clock scheduling is needed for hold, but the plan should keep an earlier ``A_CLK`` of the 512-word
       macros as the fallback for findings 87 and 88.
     - low
     - Named in the specification; not needed on the routed base.
     - Run speed-3.
   * - 95
     - The ports meet at 8.0 ns, but "1.72 ns or more" is wrong (the AXI-to-core crossing has 1.217 ns), and
       ``axi_aresetn``'s 2.0 ns is an eighth of its cycle, not 10 of 40.
     - low
     - Text corrected; the port slack of the new base is recorded.
     - make port-slack at both grades.
   * - 96
     - Figures of the 115 MHz grade alone remain in the interface, the specification and the integration notes
       (a credit stall of 36 ms is 33.6 ms at 125 MHz, 124.7 us of test time, 76 mA).
     - low
     - The 125 MHz values are given beside them.
     - Reading only.

The same cases found these to hold: the GCRA's two sums equal the old form in every case, wrap and a
non-departure included; the written word, the pair flag and the delayed level-5 node are those of release 1.3
in the same cycles; the speculative reads meet no write through initialization, a core reset in mid-operation
and the memory test, and nothing loads an unused read's data; hold needs no clock scheduling; every port and
crossing meets at 8.0 ns; and power and drop stay inside their limits. The reviewer did not check the link
macros' paths, FLOP_LEVELS = 5, the shift and capture modes, scan stitching or the ECO's 5% limit.

Release 1.5: the five-level derivative
--------------------------------------

The section Five-level derivative of the specification (commit ``952d913``), read with its sections Heap, The
loop, Flop levels, Memory test, Speed grades, Budgets, Hold, Power and IR drop and Size, and the RTL of release
1.4 went to a reviewer with no part in the change before any RTL was changed. The reviewer worked the reads of
``u_hp5`` and ``u_hp6`` into their steps at the slow corner, hold on ``u_hp6``'s ``A_ADDR[0]`` at the fast corner
under the ECO's uncertainty, level 5's initialization, a core reset in mid-operation and the collision assertion
at five levels, the memory test's thirteenth SRAM, the pins and boundary against release 1.4, and power and drop.
It read the derivative's first placement (``build/pnr/fl5``, run fl5-1) and both synthesized netlists, and ran,
in ``build/review-fl5``: traces of the netlists' fan-in cones; the flow's timing (slow corner, placement
estimate, ideal clocks, 8.0 ns) of the trial's and release 1.4's placed databases; four placements of the
derivative's netlist with the flow of ``952d913``, one reproducing the trial (-0.641 ns) and three with ``u_hp5``
elsewhere; and RTL bench runs in the four-state simulator on copies of release 1.4's RTL with the top parameter's
default set to 5, under release 1.4's bench and SRAM models: the six runs workload, heap_spacing, resets, random
(seed 1), mbist and mbist_faults, two RTL variants of the loop pin, a spacing mutant and a run at four flop
levels. It ran no clock tree, routing, sign-off, equivalence or power analysis: its slacks are placement
estimates, and its power figures estimates from the typical Liberty and the bench's access counts. Ten findings
came back, one of them high.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - no.
     - finding
     - severity
     - fix
     - covered by
   * - 97
     - The new loop step does not exist, and the place chosen for it costs the read of ``u_hp6`` 0.87 ns. At
       FLOP_LEVELS = 5 the bit into ``u_hp6``'s ``A_ADDR[0]`` is step 4's ``go_right``, which a replace or delete
       takes from level 5's pair flags and an insert from level 5's counts, both flops indexed by ``tok_p[4]``:
       the pin's fan-in cone in ``shaper_fl5.v`` holds 106 flops and no SRAM, the flow finds no path from
       ``u_hp5`` through that pin or through ``u_hp6``'s ``A_MEN`` (``tok_active[4]`` or ``wr_pending[1]``), and
       the worst path through the pin has +1.989 ns at 8.0 ns in the trial. The same holds for ``u_hp7`` and
       ``u_hp8`` at six levels (171 and 268 flops): the only SRAM-to-SRAM path in either netlist is ``u_hp8``
       into ``u_hp9``'s ``A_ADDR[0]``, an insert's bit from level 8's status bits (+1.134 ns in the trial). The
       3.02 and 2.33 ns rows budget nothing; what binds are the reads into registers at 1.91 ns (8.0 ns) or 2.60
       ns (8.695 ns). In the trial, with ``u_hp5`` stacked on ``u_hp6``'s pin edge: ``u_hp6`` to
       ``tok_active[6]`` -0.641 ns, to step 5's ``wr_take`` -0.640 ns, to step 6's ``p_time`` -0.212 ns;
       ``u_hp5`` to level 4's ``store_take`` -0.036 ns and to ``tok_active[5]`` -0.027 ns. Release 1.4's
       placement had +0.226 ns on ``u_hp6`` to ``tok_active[6]`` (+0.441 ns routed). ``u_hp5`` obstructs Metal1
       to Metal4 over its 784 µm and Metal5 runs east-west, so nothing leaves the channel northwards but at its
       two ends: the worst path runs from ``A_DOUT[31]`` (x = 693 µm) through a buffer driving 0.163 pF to the
       compare's first gates north of ``u_hp5`` (y = 215 µm), then through a buffer driving 0.135 pF back to
       ``tok_active[6]`` in the channel, about 1.4 ns in the two buffers and their wires; ``u_hp5``'s own read
       crosses its macro the same way to step 4's registers. The floorplan snaps the channel to 64.16 µm, 11 rows
       between the halos, of which ``u_hp6``'s band takes 4 and ``u_hp5``'s would take 4 more (113.40 to 128.52
       µm), leaving 3 rows for steps 4 and 5 and two wrappers' multiplexers; the trial has no band for ``u_hp5``,
       whose checker is tied off. The spare grid's tile centre near (880, 160) µm falls inside ``u_hp5``, and its
       group lands in the channel (``spare_g01``). At 8.695 ns the worst path keeps +0.054 ns before the clock
       tree and routing, and the flow closes at 8.0 ns for both variants.
     - high
     - The derivative's budget names its two read classes into registers (``u_hp5`` into step 4:
       ``tok_active[5]``, level 4's ``store_*``, step 5's ``p_time`` and sibling; ``u_hp6`` into step 5) and
       drops the loop rows. ``u_hp5`` stands where its pin edge faces open hub area rather than ``u_hp6``'s pin
       edge, since nothing ties it to ``u_hp6``. The review placed it in the middle row above ``u_hp6`` (R0 at
       333.60, 309.96 µm, 234 µm above ``u_hp6``'s pins): worst +0.092 ns at 8.0 ns (``u_hp5`` to
       ``store_take``), ``u_hp6`` to ``tok_active[6]`` +0.197 ns, ``u_hp5`` to ``tok_active[5]`` +0.100 ns; west
       of ``u_lnk0`` (R0 at 1734.72 µm) worst -0.017 ns, and the first place in MX (pins north) worst -0.105 ns
       (sequencer paths), all without ``u_hp5``'s band and unrouted. (Commit ``9f17a51``, which landed during the
       review, moves ``u_hp5`` to the first of these places.)
     - The derivative's placement with ``u_hp5``'s band, global route with no overflow, and its routed base timed
       by class at 8.0 ns (``flow/class_slack.tcl``) with both read classes listed; sign-off setup of
       ``shaper-fl5`` and ``shaper-fl5-eco``.
   * - 98
     - As the RTL stands, ``u_hp6``'s ``A_ADDR[0]`` at five levels is no loop pin: the port block makes
       ``loop_pin`` only for ``k >= 7``, so level 6 takes the plain mux of the write and read address, and
       ``u_hp6``'s wrapper (``LOOP_BIT`` 0) puts the test's bit after it, the two-gate structure of finding 75.
       The two changes must come together. With ``LOOP_BIT`` set on ``u_hp6`` alone, the heap's mux at level 6
       passes no test bit, and the test's address bit 0 is step 4's ``go_right`` of the held heap: ``test=mbist``
       fails at cycle 3,895 with status 0x01000001, ``u_hp6``'s fail bit set on a fault-free SRAM. The heap's
       change alone keeps two gates. The layout's loop check cannot tell either: synthesis merges both muxes into
       one ``a22oi`` and ``nand2`` at the pin (an ``a221oi`` and ``inv`` at six levels), one driver and no
       buffer.
     - medium
     - ``loop_pin`` for ``k >= FLOP_LEVELS + 1``, the levels whose address a step forms from SRAM data, and
       ``u_hp6``'s ``LOOP_BIT`` = (FLOP_LEVELS < 6); ``u_hp5`` keeps ``LOOP_BIT`` 0, since step 3 forms its
       address from flops. At six levels both reduce to release 1.4's RTL. The review's variant with both passes
       ``test=mbist``, ``test=mbist_faults``, ``test=workload`` and ``test=resets`` at five levels.
     - ``test=mbist`` and ``test=mbist_faults`` on the derivative's RTL and gate-level netlist, with a bad case
       (``LOOP_BIT`` on ``u_hp6`` without the heap's change) that must fail ``test=mbist``.
   * - 99
     - "The memory test's module takes the SRAM count as a parameter, so that the six-level block's netlist stays
       release 1.4's" does not follow. The edits to ``shp_heap.sv``, ``shaper.sv`` (define, generate,
       ``LOOP_BIT``, test wiring) and ``shp_mbist.sv`` change the six-level synthesis's inputs, so its stage
       digests rerun synthesis and layout (and ``make layout`` of commit ``9f17a51`` builds both variants). A
       slip such as ``k >= 6`` for the loop pin keeps the six-level bench passing (the test bit is then applied
       twice, to the same value) while its netlist and layout change.
     - medium
     - The specification says how the six-level block stays release 1.4's: its databases, views and sign-off
       records are kept and not rebuilt, and release 1.5's RTL at FLOP_LEVELS = 6 is proven equivalent to release
       1.4's routed netlists; a rebuilt six-level layout is a new revision with its own sign-off.
     - eqcheck of release 1.4's ``7_route.v`` and ``8_eco.v`` against release 1.5's RTL at FLOP_LEVELS = 6, and
       the release record naming release 1.4's six-level databases.
   * - 100
     - Section Level 5 in SRAM says the heap writes every word of ``u_hp5`` with empty nodes and the status after
       a reset and a test, with initialization loading outcome 0, and that a core reset leaves the SRAM levels
       rewritten. The RTL writes only levels 8 and 9 (``init_level`` is ``k >= 8``), whose free state lives in
       the status bits; levels 5 to 7 keep their counts in flops, which reset to empty, so nothing reads an
       unwritten word of ``u_hp5``, ``u_hp6`` or ``u_hp7`` (a child's validity comes from the counts, and the
       sibling's from ``tok_sib_valid``). Level 5's ``wr_take`` and candidates load nothing in initialization,
       guarded by ``wr_pending``. Taken as written, the text would add 256 writes through an 8-bit counter into a
       6-bit address, each word four times, with a half-word mask, since ``write_whole`` covers only levels 8 and
       9.
     - low
     - The text says that ``u_hp5`` is not written in initialization: its 160 counts and 16 pair flags reset, as
       levels 6 and 7 do, and only ``u_hp8`` and ``u_hp9`` are rewritten.
     - ``test=resets``, ``test=mbist`` (traffic after a test) and the four-state runs on the derivative's RTL,
       and make reset-x on its routed netlist.
   * - 101
     - The rule "the list gains ``u_hp6`` whenever ``u_hp5`` is in the netlist" has three homes in the flow of
       ``952d913``. ``flow/place.tcl`` makes the loop nets dont_touch from ``heap_loop_macros`` itself, while
       ``cts.tcl``, ``route.tcl`` and ``eco.tcl`` read ``loop_nets`` of ``common.tcl``: a rule added to one stops
       the clock-tree stage at ``check_loop_nets 6_cts_input`` (the net lost its dont_touch) or lets the
       placement buffer it. ``hold_margin.tcl`` lists ``u_hp6`` to ``u_hp9`` and finds pins as ``$macro.u_mem``,
       and ``place.tcl``'s bands match ``$macro_name.u_check.mismatch*``, but the generate block puts the
       derivative's SRAM at ``level5.u_hp5``: naming ``u_hp5`` stops with "no pins u_hp5.u_mem/A_ADDR*" or "no
       compare register", and leaving it out drops its 70 address and data pins from the hold table.
     - low
     - One proc gives the loop list and one the band list, to every stage, and every lookup goes through
       ``find_macro``, which accepts the generate prefix. (Commit ``9f17a51``, which landed during the review,
       does this for the loop list, the bands and ``hold_margin.tcl``.)
     - The derivative's ``4_place``, ``6_cts``, ``7_route`` and ``8_eco`` heap-loop reports listing ``u_hp6``,
       the band line of ``u_hp5`` in the placement log, and make hold-margin listing ``u_hp5``.
   * - 102
     - Hold at the new pin holds, but two sentences of the loop rule don't match the flow. The fallback pad in
       ``cts.tcl`` aims at ``loop_hold_margin`` = 0.0 ns, not the 0.13 ns that covers sign-off's extraction and
       the ECO's 0.02 ns, and the ECO has no pad step: it keeps the pin net dont_touch and leaves hold to
       ``repair_timing``, which pads upstream, not necessarily on the registered branch. The rule also guards one
       net of a two-gate mux: at ``u_hp9`` the inner net carries both the write bit and ``u_hp8``'s status bit,
       and in the trial a slew buffer sits there (``load_slew17262``, 0.39 ns of the only SRAM-to-SRAM path),
       with the pin at 0.89 ns slew against 0.60 ns before its driver was moved; a hold miss on that branch stops
       ``cts.tcl``, since the gate input carries the SRAM path. At ``u_hp6`` no SRAM path exists, so a cell on
       any branch costs no loop time; release 1.4 kept its address pins at +0.211 ns at sign-off's fast corner
       with one hold cell, and the ECO asks 0.02 ns more.
     - low
     - ``loop_hold_margin`` equal to ``hold_margin``. The text says the ECO keeps the loop nets untouched and
       protects setup with ``eco_hold_setup_margin``, and that the ``u_hp8`` to ``u_hp9`` class is the loop's
       measure.
     - make hold-margin on the derivative's base and ECO layouts (``u_hp6`` and ``u_hp5`` address groups at
       sign-off's fast corner with 0.06 ns), and the heap-loop reports' paths at ``u_hp9``.
   * - 103
     - Both power estimates are off. In traffic ``u_hp5`` is read and written in every operation: the workload
       run at five levels made 5,616 reads and 5,568 writes in 76,585 cycles (levels 6 to 9 the same as at six
       levels), which at 39.05 and 50.50 pJ (typical Liberty) is 0.75 mW at 115 MHz, and 1.29 mW at two
       operations a slot. Dropping level 5's 32 node gates and their part of the tree saves about 0.15 mW, so the
       workload rises by about 0.6 mW, past the 0.5 mW either way and towards 13 mW (limit 17.5 mW). In a test
       ``u_hp5`` adds 896 reads and 896 writes, 0.64 mW, but the held reset opens level 5's 32 node gates for the
       whole test at six levels: 1,120 flops clocked every cycle against 198 of level 5's counts, flags and flag
       operands at five, about 3 mW. The test draws about 2 to 3 mW less, not 1 mW more. All figures are
       estimates.
     - low
     - The estimates are corrected, and the derivative's clock and SRAM power are reported apart from sign-off's
       figures.
     - Sign-off power and drop of ``shaper-fl5``, and make mbist-power for the derivative
       (``signoff/shaper_fl5_mbist_power.toml``).
   * - 104
     - Section Flop levels says five saves about 2,000 cells; the trial synthesis gives 927 (30,990 to 30,063),
       about 550 to 630 once ``u_hp5``'s multiplexers and checker are in. Cell area falls by 44,812 µm² while the
       macros grow by 50,489 µm², so cells and macros together grow by 5,677 µm² before that test logic, in the
       same outline. The tables of sections Reset, Clocking, Gate activity and Scan describe six levels only: at
       five, 70 functional gates (31 node gates instead of 63, three count gates, five each of flag, operand and
       write gates) and 16 test gates, pair flags of levels 5 to 9; ``scripts/gate_activity.py`` and
       ``flow/clock_gates.tcl`` would label level 4's delayed write "level-5 write".
     - low
     - Section Flop levels takes the trial's figures, and the tables give the derivative's counts or say where
       they differ.
     - Reading only, and the derivative's make gate-activity and clock-gate reports.
   * - 105
     - Slips in the new section: ``u_hp5`` is addressed in step 3 (from the level-4 node it chose) and its data
       feed step 4, not 4 and 5; the channel is 64.16 µm, not 60.48 µm; ``u_hp6``'s ``A_MEN`` comes from
       ``tok_active[4]``, not from ``u_hp5``'s data; the path from ``A_DOUT`` into ``A_ADDR[0]`` is not "the
       select of the child and the continue term, as at ``u_hp7``", since neither has one. The interface still
       says twelve SRAMs, fail in [27:16] and ``select`` above 11.
     - low
     - Text corrected; the interface gives index 12, [28:16] and "above 12" for the derivative.
     - Reading only.
   * - 106
     - ``SHP_FLOP_LEVELS`` takes any value, but the heap's five memory ports (``[4:0]``, index ``k - 5``) fit
       only 5 and 6. At 4 the RTL elaborates without a message and runs out of order: ``test=heap_spacing`` fails
       at cycle 10,110 with connection 113 (E >= 593) sent while 106 (E <= 592) waits.
     - low
     - An elaboration check in ``shaper`` that FLOP_LEVELS is 5 or 6.
     - An elaboration run with ``SHP_FLOP_LEVELS=4`` that must stop.

The same cases found these to hold: at five levels release 1.4's RTL runs release 1.4's bench (workload,
heap_spacing, resets, random, mbist and mbist_faults pass, the workload in the same 76,585 cycles); the
one-access assertion covers ``u_hp5`` (a start every three cycles fires it on ``port[5]`` first); level 4 takes
the delayed write, written at the end of cycle t0 + 5 and read in cycle t0 + 6 by the next operation's step 2;
the ``[4:0]`` port arrays, the 9-bit initialization counter and the generate branches for
``k == FLOP_LEVELS - 1`` and ``k >= FLOP_LEVELS`` fit five levels; the test's length stays 14,336 operation
cycles with ``u_hp5`` at the heap row's 64 lowest addresses, and bit 28 and select 12 follow from a 13-wide fail
vector; the new pin's hold has no SRAM path behind it; pins, outline and the LEF's geometry stay (its antenna
figures and the port arcs will differ, as between releases 1.3 and 1.4), and ``u_hp5`` keeps clear of the west
and south port buffers and flops (``dep_*`` at x = 301 to 323 µm, flops below y = 80 µm); and the static drop
stays near 0.1% in traffic, by estimate. The reviewer did not check routing or congestion, the clock tree,
sign-off timing, power or drop of the derivative, the shift and capture modes, scan stitching, the ECO's 5%
limit, gate-level runs or equivalence, or the flow, bench and interface changes that landed during the review
(commit ``9f17a51`` and the working tree), which were read only where a finding names them.

The covering runs gave these results. Case 97: with ``u_hp5`` in the middle row the derivative routes with no
overflow and sign-off of ``shaper-fl5`` and ``shaper-fl5-eco`` passes at 8.695 ns (+0.866 and +0.883 ns), with
+0.170 ns at 8.0 ns (runs/fl5-1.rst, runs/liberty-1.rst). Case 98: make loop-pin-bad fails ``test=mbist`` at cycle
3,895 with ``u_hp6``'s fail bit, as the review found, and runs in CI. Case 99: the six-level synthesis, routed
DEFs and views equal release 1.4's byte for byte (runs/fl5-1.rst). Case 100: the text is corrected and
``test=resets`` and ``test=mbist`` pass at five levels. Case 101: the loop reports list ``u_hp6`` and the
placement log a band for ``u_hp5``. Case 102: the text is corrected; ``loop_hold_margin`` was left at 0.0 ns,
since no loop pin took a pad and a change would touch the six-level layout. Case 103: the workload measured
12.55 mW, 0.21 mW above the six-level block. Case 104: the counts are corrected, and make gate-activity still
names its groups by the six-level block. Case 106: make levels-bad stops on the assertion, in CI.

Release 1.5: the testbench diff
-------------------------------

Release 1.5 lets the testbench run both configurations, the six-level block and the five-level derivative with
``u_hp5`` as SRAM 12 of the memory test. The diff of ``tb/`` from release 1.4 (``f86714e``) to the current commit
``8eebf05``, which touches ``tb/shaper_tb.sv`` and ``tb/shp_sram_models.sv``, went to a reviewer with no part in
the change (the bench has not changed since ``9bca030``). The question was whether every case and check of
release 1.4's bench still stands at six levels, and whether the new checks prove that ``u_hp5`` is tested and
its faults attributed to it at five. The reviewer read the diff whole, with the memory test's part of the bench
around it (``mb_server``, ``mb_status_after``, ``mb_clean``, ``mb_busy_reads``, ``mb_words``, ``mb_plant``,
``march_first_fail``, ``mb_faults_round`` and ``mb_late_fault``) and ``test_registers``, against
*Huashan-SHP interface*, section Memory test, and *Huashan-SHP specification*, section Five-level derivative.

The runs below were made in ``build/review-bench``, all through sign-off's design and bench checks. Release 1.4's
bench was run on release 1.5's RTL to compare the two benches at six levels. The remaining runs take a copy of
one RTL or bench file with a single change, at five levels. Everything else was read only. The RTL commits that
landed during the review keep the reset synchronizer's bypass a mux of its own in the derivative, which changes
nothing that the bench sees. Two findings came back, neither of them a weakened check.

.. list-table::
   :header-rows: 1
   :widths: 16 30 24 30

   * - run
     - RTL
     - bench
     - result
   * - ``six``
     - release 1.5, six levels
     - release 1.5
     - 16 of 16 items passed, ``test=mbist_faults`` in 112,079 cycles
   * - ``five``
     - release 1.5, five levels
     - release 1.5
     - 16 of 16 items passed, ``test=mbist_faults`` in 112,103 cycles
   * - ``r14_bench``
     - release 1.5, six levels
     - release 1.4
     - registers, mbist and mbist_faults pass with the same report lines as ``six``, in 57,603, 63,366 and
       110,663 cycles (``six``: 57,727, 63,366 and 112,079)
   * - ``no_hp5``
     - five levels, SRAM 12's fail bit and details held at 0 in ``shp_mbist``
     - release 1.5
     - fails in round 0: "word 4014 reads 07df0002, expected 17df0002"
   * - ``no_hp5_six_bench``
     - as ``no_hp5``
     - release 1.5 with FLOP_LEVELS fixed at 6
     - ``test=mbist`` and ``test=mbist_faults`` pass
   * - ``hp6_details``
     - five levels, select 12 showing ``u_hp6``'s detail words (bit 28 correct)
     - release 1.5
     - fails in round 0: "SRAM 12 with a stuck-at-0 fault: detail reads 8000003e, expected 803f003f"
   * - ``hp5_background``
     - five levels, ``u_hp5``'s ``late_background`` tied to 0
     - release 1.5
     - ``test=mbist_faults`` passes
   * - ``hp5_background_late``
     - as ``hp5_background``
     - release 1.5, ``mb_late_fault`` also planting in ``u_hp5``
     - fails in the late case: "word 401c reads 00000101, expected 00000111"
   * - ``late_hp5``
     - release 1.5, five levels
     - as ``hp5_background_late``
     - ``test=mbist_faults`` passes

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - no.
     - finding
     - severity
     - fix
     - covered by
   * - 107
     - The bench takes its level count from ``SHP_FLOP_LEVELS`` alone and never compares it with the design it
       runs, so every check of ``u_hp5`` hangs on that define. A bench that sees six levels only asks bit 28 and
       select 12 to read 0, and a five-level design does that whenever ``u_hp5`` is fault-free. A derivative
       whose ``u_hp5`` result never reaches the control fails ``test=mbist_faults`` in round 0 with the bench as
       committed (run ``no_hp5``), but passes both ``test=mbist`` and ``test=mbist_faults`` when the bench is
       built at six levels (run ``no_hp5_six_bench``). The runs we know of are safe. Sign-off's bench check
       passes the description's defines to the bench (``-DSHP_FLOP_LEVELS=5`` in its build command), as do the
       four-state and gate-activity runs, and in an RTL compile ``shaper.sv``'s default define comes ahead of the
       bench. What is exposed is a run that sets the level count through the top's parameter, as the
       equivalence reference does with ``-G FLOP_LEVELS``, or a netlist run whose file list leaves out the
       bench's define.
     - medium
     - The bench checks its count against the design before the first test. Each SRAM model marks its index
       present in ``shp_sram_fault`` as it elaborates (``sram_index`` already finds flattened netlist names),
       and the bench fails unless the present set equals ``MB_PRESENT``, so ``u_hp5`` must exist exactly when
       FLOP_LEVELS is below 6.
     - make bench-levels-bad, in CI: the derivative's RTL, its level count set by the top's parameter, under
       the bench built for six levels stops at cycle 527 on ``SRAM 12 (u_hp5) is in the design``. The opposite
       case (a bench built for five levels on the six-level RTL) takes the same check and was not made a run.
   * - 108
     - ``u_hp5``'s background bit in 0x401C is only ever seen at 0. Every fault that ``mb_faults_round``
       plants in ``u_hp5`` first fails in the checkerboard, and ``mb_late_fault``, the one case whose first
       failing read lies in the solid background, plants in ``u_hp6`` alone. ``u_hp5`` takes the heap row's
       ``late_background`` through its own port list in the ``level5`` generate block, and a derivative with that
       port tied to 0 passes ``test=mbist_faults`` (run ``hp5_background``). Nothing was weakened here, since
       release 1.4 also sees the bit at 1 for ``u_hp6`` only.
     - low
     - At five levels ``mb_late_fault`` plants the same late bit in ``u_hp5`` (word 0, bit 0, at S + 3,400),
       expects fail bits 0x1100 and reads select 12 as 0x8000_0000 and 0x0000_0111, as for ``u_hp6``. This holds
       because ``u_hp5`` takes part at the same addresses in the same order (run ``late_hp5``).
     - ``test=mbist_faults`` at five levels, with the tied-off port as its bad case (run
       ``hp5_background_late``).

Nothing in the diff weakens a check of release 1.4, drops a case or loosens a figure. At six levels
``MB_PRESENT`` is 0xFFF, so the status read during a test still rejects bit 28, and the exact compare of
``mb_status_after`` still expects bit 28 at 0, because the fail vector's bit 12 is never set there. The clean
check, the plant loop and the detail loop keep their twelve SRAMs. The check of select 12 after each round
became selects 12 to 15 with the control word read back, and ``test_registers`` gained the read-back of select
12 and lost nothing. ``MB_CYCLES_MIN``, ``MB_CYCLES_MAX``, ``MB_START_MAX``, ``MB_SLACK``, ``MB_ROUNDS``,
``MB_STARTS``, the AXI and enqueue timeouts and every watchdog are unchanged. Release 1.4's bench and the new
one print the same report lines on the six-level RTL, the new one taking 124 and 1,416 more cycles for its added
reads (``test=mbist_faults`` at 112,079 cycles against a watchdog of 140,000). At five levels ``u_hp5`` meets
each of the five fault kinds once in rounds 0 to 4, at words 1, 16, 62 and 63 and bits 0 and 63, as ``u_hp6``
does. A design that never reports ``u_hp5`` or that shows ``u_hp6``'s details under select 12 fails in round
0, and one that put ``u_hp6``'s fail bit on bit 28 would fail in rounds 3 and 5, where exactly one of the two
has a fault (by reading). The fault-free ``test=mbist`` cannot tell such a design by itself, so the proof rests
on ``test=mbist_faults``, which both design descriptions run. ``mb_words(12)`` is 64, the SRAM models map
``u_hp5`` to index 12, and the bench's fault patch for sign-off still applies, two lines further down. The
reviewer did not run the new bench in the four-state simulator or on a netlist, nor sign-off's gatesim,
coverage or mutant stages, so whether the gate-level runs hand the bench its define was read in the sign-off
tool's bench setup, not seen in a run. The other benches (reset-X, scan, credit hold and the trace bench), the
reference model and the RTL beyond the mutants above were not reviewed.

Release 1.6: two defects of the released RTL
--------------------------------------------

Two defects of release 1.5's RTL came to light after the release, each with a failing input. They are kept here
as cases, since each broke an argument of the plan: the AXI target's "neither reset alone can create a request"
and the time base's "every use takes max(t, TAT) with t at or after ``now``". The bench's new cases then went to
a reviewer with no part in them, who read the diff of ``tb/`` and ran ``test=resets`` on copies of the RTL with
one half of a mend undone at a time. Cases 111 to 115 are the reviewer's findings; case 116 came from sign-off's
timing of the first layout of the mended RTL (runs/mend-1.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 109
     - With the target idle, a write of 1 to 0x400C is offered; ``awready`` and ``wready`` rise, the host pulls
       ``axi_aresetn`` low in that AXI cycle and the master drops its valids before the next edge. There is no
       handshake, but the target raises ``req`` at that edge with the bus's address and data, and
       ``credit_hold`` is set, which an AXI reset keeps. A descriptor word or the memory test's start bit is
       carried out the same way. The bench hid it: its AXI reset task counted an offered write as in flight.
     - high
     - The take states pass a request on only at an edge where its valids and readies are high and go back to
       idle otherwise, for reads and writes alike. The bench's allowance is removed.
     - ``test=resets``: nine withdrawn writes and six withdrawn reads, each of which must leave no trace.
   * - 110
     - Connection 11 (I_p = 40, one cell) is alone at the top of the heap; enqueues to another connection keep
       the sequencer busy, so the scrub of connection 11 is picked at phase 13 of slot 0xC and ends at phase 0
       of slot 0xD, while a departure of connection 11 is decided with t = 0xC. The scrub writes TAT_p = 0xD,
       and the departure job right after it writes 0x35 instead of 0x34.
     - medium
     - The scrub takes ``now`` at its pick. A departure decided by then is picked ahead of the scrub, and one
       decided later has its t at or after that value.
     - ``test=resets``: eight departures beside a late scrub, each leaving TAT_p = t + I_p and
       TAT_s = t + I_s exactly.
   * - 111
     - The scrub case's connections had I_s = 0, and a TAT_s behind ``now`` passes the model's check, so the
       scrub mend undone for TAT_s alone passed the bench.
     - medium
     - I_s = 200 on the tried connections, and TAT_s = t + I_s checked from both state words.
     - ``test=resets`` fails with the TAT_s half undone.
   * - 112
     - Nothing checked that a try still met its condition, so a change of the sequencer's timing could turn the
       scrub case into one that tests nothing.
     - medium
     - Each try must leave in its connection's scrub slot, or the bench fails. The bench probes no internal
       signal, since it also runs on netlists, so whether the scrub ends past the boundary is shown by probes
       in scratch copies only (5 and 6 of the 8 tries).
     - ``test=resets``; the check fails with each try's credit moved one slot later.
   * - 113
     - A read withdrawn at an AXI reset was not tested; the AXI mend undone for reads alone passed the bench.
     - medium
     - Withdrawn reads of a state high word, which the target answers itself, and of 0x4004, after a state
       low-word read that captures a non-zero high word; no ``rvalid`` may follow and the high word then reads 0.
     - ``test=resets`` fails with the read half undone (``rvalid with no read in flight``). The read of 0x4004
       alone does not catch it, since the core's answer is dropped with the reset.
   * - 114
     - The E one slot late that the scrub defect caused under load is not a case of its own.
     - low
     - Not added: the TAT checks of case 110 catch its cause, and a lone cell has no E after its departure.
     - Open.
   * - 115
     - At lag 1 the withdrawn request's valids stay high one ``clk`` cycle after the pin falls, which AXI does
       not allow.
     - low
     - No ``axi_aclk`` edge falls in that cycle, so the target sees the three lags alike at RTL; the bench's
       comment says so.
     - Comment only.
   * - 116
     - The first layout of the mended RTL met 8.0 ns at sign-off by 0.025 ns (ECO 0.020 ns) where the flow read
       +0.312 ns. The worst path, from the memory test's select register to ``u_dsc1``'s data pins, is mostly
       wire, and sign-off's slow corner has 12% more capacitance than the flow's extraction, for which the flow
       kept 0.1 ns of margin.
     - medium
     - The routing and ECO stages time the slow corner at sign-off's scale. Sign-off then read +0.198 ns
       (ECO +0.268 ns).
     - Sign-off timing of ``shaper-125`` and ``shaper-125-eco``.

After release 1.6: the register access bound
--------------------------------------------

A load of enqueues to empty connections with early eligible times, a departure every 16 cycles and credit had a
state read answered 26 cycles after its acceptance, where the interface gave 25 + 16 r with r = 0. That trace
was read, not run again for this change. The count behind the figure (case 55) took it that only the
departure's own change of S needs a look-ahead.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 117
     - A look-ahead that is running when an insert swaps a new connection into S writes its own connection and
       head over the swapped head in its last cycle, so S is looked up again. A register access then waits
       behind more look-aheads than the count allowed (four in the failing case, three of them repeats).
       No cell, time or read value is wrong.
     - low
     - Documents only. The specification counts the repeated look-aheads (sections Connection sequencer and
       Credit hold), and the interface gives 36 + 16 r cycles to H and 40 + 16 r to every response, from a
       search of every pick order that the job rules allow (longest: register job picked at A + 34).
     - ``make access-bound``, which fails if the search finds a longer order than 34 cycles, and
       ``make access-bound-bad``. The same search for an enqueue finds its job picked at most 42 cycles after
       the cell is buffered (accepted within 44, against 48); the enqueue's mean rate was not counted again.
