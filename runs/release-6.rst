Release 6: release 1.5, the five-level derivative beside the six-level block
============================================================================

Release 1.5 holds two configurations of the block for the same slot of the chip: the six-level block, which
release 1.5's RTL and flow rebuild byte for byte as released in 1.4, and the five-level derivative
(``FLOP_LEVELS = 5``), whose thirteenth SRAM ``u_hp5`` stands in the middle row above ``u_hp6``. Its floorplan
and fixes are in runs/fl5-1.rst and runs/fl5-2.rst, the bench's diff and review in runs/bench-1.rst, the timing
with the kit's cell Liberty in runs/liberty-1.rst and the trace of the rtl check's X inputs in runs/xtrace-1.rst.
The release commit is ``5f8f99d``; the commits after it change documents, run records and the tools README.

Run 21: the derivative's record runs
------------------------------------

The six-level block's record rows are release 1.4's (run 19): its layouts are the same byte for byte, so its
figures are too. The derivative's two configurations ran with ``--record`` in the working build at ``dead274``
(the layout of the release commit, equal by checksum to run 22's), six cores each, with the bench of
``9bca030`` (the release commit's bench adds the checks of design review cases 107 and 108):

.. code-block:: text

   SIGNOFF PASS shaper-fl5: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS shaper-fl5-eco: 31 passed; not applicable: rebuilt, levels, record

.. list-table:: Figures of run 21
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base
     - ECO
   * - setup slack, slow corner, ``func`` at 8.695 ns; ``shift`` and ``capture``
     - +0.866 ns; +25.33 ns
     - +0.883 ns; +25.33 ns
   * - setup slack at 8.0 ns on the same parasitics (make liberty-revision, not signed off)
     - +0.170 ns
     - +0.187 ns
   * - hold slack, fast corner, every mode
     - +0.146 ns
     - +0.098 ns (0.06 ns uncertainty)
   * - worst transition
     - 1.298 ns (limit 1.5 ns)
     - 0.871 ns (limit 0.9 ns); 87 of 48,566 instances touched (0.18%)
   * - power on the workload, typical corner; IR drop
     - 12.55 mW; 0.076% (0.92 mV)
     - 12.55 mW; 0.076%
   * - memory test (make mbist-power): cycles, time, power, drop
     - 14,340 cycles, 124.7 µs; 83.65 mW; 0.29% (3.49 mV)
     -
   * - cells at synthesis (without buffers and ties), flops; placed cells, cell area
     - 30,573 (28,879), 6,282; 48,553, 777,071 µm²
     - the same netlist; 777,519 µm²
   * - hold cells (make hold-share)
     - 2.43%
     - 2.44%
   * - mutants, all and control; lines, branches
     - 29 of 30, 19 of 20; 99.3%, 99.0%
     - the same

The surviving mutants are the six-level block's 7 and 90 (numbered 6 and 90 in the derivative's draw: the
clock of a level-4 node gate inverted, and the heap's insert taken beside an update), argued in
runs/mutants-2.rst. Sign-off's rtl check of the derivative passes with the notes of runs/xtrace-1.rst. The
project's own checks of the derivative's layouts passed (runs/fl5-2.rst).

CI (``.ci/run`` on a clean clone with an empty HOME): 12 passed, 0 failed at ``8eebf05`` (17 minutes, beside
the record runs), at ``67cb942`` (16 minutes) and at ``1940a0f``, whose make rules and sources equal the
release's (9 minutes), and at ``0ea766e``, after run 23's record (14 minutes).

Run 22: the release run
-----------------------

A clean clone of the release commit ``5f8f99d``, which holds run 21's rows, with an empty build folder, ran
``make signoff`` and then ``make release``.

``make signoff`` took 105 minutes and exited 0. It built both configurations from the RTL, and its netlists and
routed DEFs equal the working build's by checksum (``synth/shaper.v``, ``7_route.def`` and ``8_eco.def`` of
each), so the six-level ones equal release 1.4's. Every own check passed with its bad case on both
configurations (scan shift, four-state reset, hold share, reset pins, the layout check, spares after routing
and after the ECO, the four-state bench, gate activity, flop classes), and then the six sign-off runs, in a wave
of four at three cores each (about an hour) and a wave of two at six (about half an hour), all passed with their record
checks:

.. code-block:: text

   SIGNOFF PASS shaper: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS shaper-125: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS shaper-eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS shaper-125-eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS shaper-fl5: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS shaper-fl5-eco: 32 passed; not applicable: rebuilt, levels

make mbist-power measured the memory test at 90.33 mW (0.231% drop) and 98.18 mW (0.251%) for the six-level
block at 115 and 125 MHz, and 83.65 mW (0.291%) for the derivative at 115 MHz. The reports of both
configurations followed: hold margin, the views with their comparisons and bad cases, port slack and clock gates,
the Liberty revision's tables (equal to runs/liberty-1.rst) and the spares' picture. The six-level views equal
release 1.4's (350 arcs the same to 1 ps, LEF identical); the derivative's LEF equals release 1.4's but for the
antenna lines, and 48 of its 350 arcs differ from release 1.4's by more than 0.2 ns (integration notes). The
credit hold's cases passed with their bad case.

``make release`` then ran the six ``--release`` runs on that build, in the same waves, and exited 0 after 84
minutes, with nothing open in any run:

.. code-block:: text

   SIGNOFF PASS shaper: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS shaper-125: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS shaper-eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS shaper-125-eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS shaper-fl5: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS shaper-fl5-eco: 32 passed; not applicable: rebuilt, levels

So both revisions of the six-level block are signed off at both grades, and both revisions of the derivative at
115 MHz. The figures equal runs 19 and 21. Lines from the derivative's release reports:

.. code-block:: text

   shaper-fl5      setup/func/slow_1p08V_125C  0.8659 ns, level5.u_hp5.u_check.mismatch[63] to fail_bit[0]
   shaper-fl5      cells                       28879 cells (at most 84000), buffers and ties aside; 56000 planned
   shaper-fl5      total power                 12.55 mW on the run test=workload, mode func, corner typ_1p20V_25C
   shaper-fl5      drop/VDD                    0.07625 % (at most 3), 0.915 mV
   shaper-fl5-eco  setup/func/slow_1p08V_125C  0.88253 ns, u_seq.wide_bank[0].sta_word[27] to u_seq.u_gcra.tat_sust_next[19]
   shaper-fl5-eco  slew/func/slow_1p08V_125C   0 pins over; worst 0.8706 ns (at most 0.9)
   shaper-fl5-eco  drc deck                    ran 590 KLayout rules, 0 markers

The six-level layouts are release 1.4's (KLayout's layout comparison finds run 22's GDS files identical to run
20's), whose extra rules gave 0 markers on both revisions (runs/release-5.rst). ``make drc-extra`` on the
derivative's layouts did not run with runs 21 and 22: its KLayout runs (about 11 GB, an hour) may not run beside
the sign-off runs. Run 23 below ran it afterwards.
Density and fill were not checked, as in every release.

Run 23: the derivative's extra DRC rules
----------------------------------------

The build folder of run 22 was lost with its machine. On a new machine, a clean clone of the release commit
``5f8f99d`` with an empty build folder ran ``make eco VARIANT=fl5`` (synthesis, the base layout and the ECO
stage, 8 threads; its logs span four minutes) and ``make layout VARIANT=fl5`` (the base GDS), alone on the machine. Their
figures equal run fl5-2's and run 21's layouts: the routed base has 48,553 cells and 777,071.2 µm² of cell area,
+0.303 ns at 8.0 ns and +0.155 ns hold at the fast corner in the flow's timing, and the ECO touched 87 of 48,566
instances (777,519.4 µm²). Run 22's files were not compared byte for byte, since they are gone; the SHA-256 sums
of this build's files are kept here for later comparisons:

.. code-block:: text

   bbd1a7d0ffe39ea5be5145e0bcdb86a21acededb818ae04e7cc46d56364e6b02  build/fl5/synth/shaper.v
   59cedec8eef27d30570e2a882b0961a8b5e0a6ddb77324aceafec15d107df4d3  build/fl5/pnr/7_route.def
   29851801b452931df0a768b5f513e2e984e26de96770587bd69d8934fed58024  build/fl5/pnr/8_eco.def
   76d0dbef260315f31b1d2497fcd2bebc4838bd923e885c9be3b961445daf46f2  build/fl5/pnr/shaper.gds
   7d14bb04e5d95664be7376e53b7c76e0f6f584320cd05fdbbecb1da3d59a093b  build/fl5/pnr/shaper_eco.gds

``make drc-extra VARIANT=fl5`` then ran the kit's main deck and its extra rules on the base and the ECO layout,
each in a sign-off run of its own (``--only drc``), side by side and alone on the machine, in 51 minutes:

.. code-block:: text

   signoff 1.6d: shaper-drc-extra-base (block, ihp-sg13g2)
   PASS  drc          3 of 3 items passed, 3049 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x16_c2_bm_bist,
                 RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked
   signoff 1.6d: shaper-drc-extra-eco (block, ihp-sg13g2)
   PASS  drc          3 of 3 items passed, 3036 s

Each run reports 0 shapes of the database missing from the GDS, 0 cells that differ between the GDS and the
database, and 862 KLayout rules run; the nine marker databases of each run (``front``, ``back``, ``wells`` and
``extra0`` to ``extra5``) hold no marker. So all four layouts of release 1.5 are clean under the kit's extra
rules. As in every release, the inside of the kit's SRAM macros (black boxes to both decks), density and fill
were not checked.
