Release 1.6: two RTL defects and the layouts of the mended RTL
==============================================================

Two defects of release 1.5's RTL, shared by the six-level block and the five-level derivative, were mended,
and both configurations were laid out again from the mended RTL. This record gives the causes, the bench cases
that show them, and the two layout runs that led to the release build (runs/release-7.rst).

The defects
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - defect
     - cause
     - fix (commit)
   * - a write offered when ``axi_aresetn`` falls is carried out without a handshake (``credit_hold``, a
       descriptor word or the memory test's start bit changes although no transfer took place)
     - ``shp_axi`` raised ``req`` in its take state at the first edge with the core open, whatever the valids
       did at that edge. The master drops its valids as soon as its reset begins, and the target hears of the
       reset three edges later through its synchronizer.
     - the take states pass the request on only at an edge where valids and readies are high and go back to
       idle otherwise, for reads and writes; the request fields load on the handshake only (``f657f79``)
   * - a scrub job that ends in the next slot raises the TATs of a connection whose departure was decided in
       the old slot, so TAT' and E come out one slot late
     - the scrub compared the TATs with ``now`` in its last cycle and wrote that ``now``, which is later than
       the t latched for a departure decided before the slot boundary; the departure job right after it read
       the raised TATs
     - the scrub takes ``now`` at its pick, in the job's time register, so it never raises a TAT above the t
       of a departure that waits to be applied (``0f88de2``). The other jobs that read ``now`` after their
       first cycle were read for the same fault: the enqueue's E may take ``now`` from any cycle up to 48
       after acceptance, and the look-ahead's check compares with the ``now`` of the cycle whose decision it
       feeds, so neither is affected.

The testbench accepted the first defect: its AXI reset task told the reference model that a write still offered
when the pin fell had been accepted. That allowance is gone (``cb350e4``), and two directed cases sit in the run
``test=resets`` (``e442943``, ``478abcb``):

* nine writes (1 to 0x400C, a descriptor word, 1 to the start bit 0x4010, each at three timings) offered until
  ``awready`` and ``wready`` rise, with the pin falling in that AXI cycle and the valids withdrawn before the
  next edge; afterwards ``credit_hold`` reads 0 and a cell still leaves, the descriptor keeps its value and no
  memory test has started;
* after a core reset of its own, eight connections (I_p = 300, I_s = 200) each send a lone cell in the slot in
  which the scrubber visits them, behind enqueues that push the scrub job late; each departure at t must leave
  TAT_p = t + I_p and TAT_s = t + I_s exactly, and each try must leave in its connection's scrub slot. Probes in
  scratch copies of the RTL (not part of the bench) showed the scrub ending at phase 0 of the next slot, with
  the departure decided during it, in 5 and in 6 of the 8 tries (two probes, both configurations alike);
* two reads withdrawn at each lag, of a state high word at 0x2004 + 8c (which the target answers itself from the
  word captured by a state low-word read just before) and of 0x4004; no ``rvalid`` may follow, and the high word
  must then read 0.

The first form of the cases went to a reviewer with no part in them, who found no check weakened, no case
dropped and no figure loosened, and three gaps: the TAT_s half of the scrub mend and the read half of the AXI
mend could each be undone with the bench still passing, and nothing checked that a try still met its slot.
All three were closed (``f3d6745``); the findings are in *Huashan-SHP design review*, section Release 1.6.

Results in the four-state simulator, both configurations alike (``test=resets`` now takes 72,128 cycles):

.. code-block:: text

   scrub mend undone                  FAIL test_resets: BENCH FAIL resets cycle 18165: state low word of
                                      connection 11 reads 0d500139 (TAT_p 312, TAT_s 212)
   scrub mend undone for TAT_s only   FAIL test_resets: BENCH FAIL resets cycle 18165: state low word of
                                      connection 11 reads 0d500138 (TAT_p 312, TAT_s 212)
   AXI mend undone for writes only    FAIL test_resets: BENCH FAIL resets cycle 66719: dep_credit_ready low
                                      outside a core reset or a credit hold
   AXI mend undone for reads only     FAIL test_resets: BENCH FAIL resets cycle 66883: rvalid with no read in
                                      flight
   mended RTL                         PASS test_resets cycles 72128; all twelve runs pass

On the unmended target each withdrawn write fails on its own, and with only the allowance removed the existing
sweep of ``reset_axi`` already fails (``descriptor word 001c reads 011c0002, expected 0017001d``). The bench's
own checks were each seen to fail alone, with the reference model's check of the same word taken out in a
scratch copy. The withdrawn read of 0x4004 alone does not catch the read fault, since the core's answer is
dropped with the reset and nothing shows at the ports. The E one slot late under load that the scrub defect also
caused is not a case of its own, since the TAT checks catch its cause.

Run mend-1a: the mended RTL through the unchanged flow
------------------------------------------------------

Both configurations went through synthesis, layout and the ECO stage at 8 threads (about five minutes each),
with 0 DRC, no overflow and no limit left. Sign-off's physical, logic and timing checks (``--only
timing,logic,layout,decks``) of ``shaper-125`` and ``shaper-fl5`` and the timing of ``shaper-125-eco`` all passed,
but at 8.0 ns with little to spare:

.. code-block:: text

   shaper-125      setup/func/slow_1p08V_125C  0.025259 ns, u_mbist_sd.select to u_dsc1.u_mem/A_DIN[46]
   shaper-125-eco  setup/func/slow_1p08V_125C  0.019602 ns
   shaper-fl5      setup/func/slow_1p08V_125C  0.81142 ns (8.695 ns)

The flow had read the same routed base at +0.312 ns. The path starts at the memory test's select register of the
state and descriptor row, passes 1.0 ns of hold delay cells at its output and then long buffered wires to
``u_dsc1``'s data pins, so most of its delay is wire. Sign-off times the slow corner with 12% more capacitance
than the extraction gives (its SPEF's ``C_UNIT`` is 1.12), while the flow read the same SPEF at both corners and
kept 0.1 ns of setup margin for the difference, which is too little on a path of that much wire.

Run mend-1b: the slow corner at sign-off's scale
------------------------------------------------

The routing and ECO stages now read the slow corner through a copy of their SPEF at sign-off's capacitance scale
(``c87abd7``), and keep their margins on top of it. The route's first repair round then saw -0.028 ns at 8.0 ns
and repaired it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - six-level block at 8.0 ns
     - mend-1a
     - mend-1b
     - release 1.5
   * - routed base, flow's timing
     - +0.312 ns
     - +0.113 ns
     - +0.300 ns
   * - routed base, sign-off
     - +0.025 ns
     - +0.198 ns
     - +0.300 ns
   * - ECO revision, sign-off
     - +0.020 ns
     - +0.268 ns
     - +0.299 ns
   * - ECO revision, hold at the fast corner
     - +0.074 ns
     - +0.079 ns
     - +0.104 ns
   * - routed base: cells, cell area
     - 49,399, 832,417.7 µm²
     - 49,402, 832,452.2 µm²
     - 50,266, 840,869.2 µm²
   * - ECO: instances touched
     - 0.17%
     - 0.39%
     - 0.15%

The derivative's routed base reads +0.173 ns at 8.0 ns in the flow (+0.209 ns in mend-1a); it is signed off at
8.695 ns. The project's own layout checks (scan shift, reset X, hold share, reset pins, the layout check, spares)
passed on both configurations of mend-1a. Run mend-1b's sign-off figures come from ``--only timing`` runs of
``shaper-125`` and ``shaper-125-eco``; its full sign-off is the release build.
