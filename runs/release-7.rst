Release 7: release 1.6, the two RTL mends laid out in both configurations
=========================================================================

Release 1.6 mends two defects of release 1.5's RTL (runs/mend-1.rst): the AXI target passes a request on only at
its handshake, and the scrub takes ``now`` at its pick. Both configurations, the six-level block and the
five-level derivative, were laid out again from the mended RTL with the flow that times its slow corner at
sign-off's scale. The release commit is ``8df962c``; the commits after it change documents and run records.

Run 24: make signoff with the record runs
-----------------------------------------

A clean clone of ``c87abd7`` with an empty build folder ran ``make signoff SIGNOFF_FLAGS=--record``. Its RTL,
flow, constraints and sign-off configurations are the release commit's; its bench is the first form of the new
cases (``478abcb``), before the review's three gaps were closed in ``f3d6745``. It built both configurations
from the RTL (synthesis, layout to GDS, the ECO stage: about five minutes each at 8 threads), ran the project's
own checks on all four layouts, and then the six sign-off runs as record runs, a wave of four at three cores each
(about 58 minutes) and a wave of two at six (about 30 minutes):

.. code-block:: text

   SIGNOFF PASS shaper: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS shaper-125: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS shaper-eco: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS shaper-125-eco: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS shaper-fl5: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS shaper-fl5-eco: 31 passed; not applicable: rebuilt, levels, record

The record check is not applicable in a run that records.

``make signoff`` took 100 minutes and exited 0. Every own check passed with its bad case on both configurations
(scan shift, four-state reset, hold share, reset pins, the layout check, spares after routing and after the ECO,
the four-state bench, gate activity, flop classes), and so did ``make mbist-power`` (90.44 mW and 0.238% drop for
the six-level block at 115 MHz, 98.30 mW and 0.258% at 125 MHz, 83.80 mW and 0.206% for the derivative), the
reports of both configurations (hold margin, the views with their comparisons and bad cases, port slack, clock
gates, the Liberty revision's tables and the spares' picture) and the credit hold's cases with their bad case.
No layout log holds a ``LAYOUT-FAIL`` line. Lines from the record runs' reports:

.. code-block:: text

   shaper          setup/func/slow_1p08V_125C  0.89279 ns, u_sta0.u_check.mismatch[62] to u_sta0.u_check.fail_bit[0]
   shaper-125      setup/func/slow_1p08V_125C  0.19779 ns, the same path
   shaper-eco      setup/func/slow_1p08V_125C  0.96312 ns, u_mbist_sd.select to u_dsc1.u_mem/A_DIN[46]
   shaper-125-eco  setup/func/slow_1p08V_125C  0.26812 ns, the same path
   shaper          hold/func/fast_1p32V_m40C   0.1297 ns, u_mbist_hp.op_addr[3] to u_hp7.u_mem/A_ADDR[3]
   shaper-eco      hold/func/fast_1p32V_m40C   0.078949 ns, u_seq.u_gcra.tat_peak_next[19] to u_sta1.u_mem/A_DIN[19]
   shaper-fl5      setup/func/slow_1p08V_125C  0.92062 ns, u_hp6.u_mem/A_DOUT[24] to u_heap.tok_active[6]
   shaper-fl5-eco  setup/func/slow_1p08V_125C  0.92319 ns, the same path
   shaper-fl5      hold/func/fast_1p32V_m40C   0.14289 ns, s_axi_wdata[15] to u_axi.req_wdata[15]
   shaper-fl5-eco  hold/func/fast_1p32V_m40C   0.10923 ns, u_heap.step[5].memory_write.wr_child_conn[9] to u_hp5 A_DIN[11]
   shaper-fl5-eco  slew/func/slow_1p08V_125C   0 pins over; worst _31855_/A1 0.787 ns (at most 0.9)

.. list-table:: Figures of run 24
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - six-level, base
     - six-level, ECO
     - derivative, base
     - derivative, ECO
   * - setup, ``func``, slow corner, 115 / 125 MHz
     - +0.893 / +0.198 ns
     - +0.963 / +0.268 ns
     - +0.921 ns
     - +0.923 ns
   * - setup, ``shift`` and ``capture``
     - +25.56 ns
     - +25.58 ns
     - +25.55 ns
     - +25.56 ns
   * - hold, fast corner, every mode
     - +0.130 ns
     - +0.079 ns
     - +0.143 ns
     - +0.109 ns
   * - ECO: instances touched, worst transition in the flow
     -
     - 193 of 49,414 (0.39%), 0.764 ns
     -
     - 189 of 48,599 (0.39%), 0.764 ns
   * - workload power, typical corner, 115 / 125 MHz; IR drop
     - 12.10 / 13.15 mW; 0.08% / 0.09%
     - 12.09 / 13.14 mW; 0.08% / 0.09%
     - 12.93 mW; 0.09%
     - 12.93 mW; 0.09%
   * - cells at synthesis (without buffers and ties), flops; placed cells, cell area
     - 30,991 (29,187), 7,089; 49,402, 832,452 µm²
     - 49,506, 833,419 µm²
     - 30,607 (28,936), 6,282; 48,586, 777,499 µm²
     - 48,692, 778,450 µm²
   * - hold cells (make hold-share)
     - 2.20%
     - 2.21%
     - 2.46%
     - 2.47%
   * - lines, branches; mutants, all and control
     - 99.1%, 98.8%; 29 of 30, 19 of 20
     - the same
     - 99.1%, 98.8%; 29 of 30, 19 of 20
     - the same

Against release 1.5, the six-level block lost 0.10 ns at 115 MHz and at 125 MHz in the base, which is now the
memory test's compare in ``u_sta0``; its workload power fell by 0.24 mW and its placed cells by 864. The
uncovered lines of the record runs include the AXI target's return to idle from its read state, which the final
bench's withdrawn reads reach (run 25).

Run 25: the release runs
------------------------

The clone was fast-forwarded to the release commit ``8df962c``, which adds the record rows, the final bench and
documents; no other build input changed. The four-state bench then passed all twelve runs in both
configurations (``test=resets`` 72,128 cycles), and ``make release`` ran the six ``--release`` runs on run 24's
build, in the same waves, in 80 minutes, exit 0, with nothing open and every record check passing:

.. code-block:: text

   SIGNOFF PASS shaper: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS shaper-125: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS shaper-eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS shaper-125-eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS shaper-fl5: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS shaper-fl5-eco: 32 passed; not applicable: rebuilt, levels

With the final bench, lines and branches reach 99.3% and 99.0% in both configurations, and the mutants stay at 29
of 30 and 19 of 20. ``make drc-extra`` was started beside the derivative's release runs, stopped after 20 minutes
because its KLayout runs took about 19 GB, and not run again, so the kit's extra DRC rules were not checked on
release 1.6's layouts in this run. They ran after the release on layouts built again from the same sources (runs/drc-extra-2.rst).
Density and fill were not checked, as in every release.
