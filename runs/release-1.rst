Release 1: sign-off runs 9 and 10 on a clean checkout
=====================================================

Release 1.0 takes both revisions of the block from one clean checkout. Run 9 (commit ``0de0e12``) ran
``make signoff`` in a fresh clone with an empty build folder. Both sign-off runs passed, but the target failed
at one of the project's own checks: ``views-compare-bad-cut-short`` cuts a Liberty view at half its lines and
expects the comparison to stop, and it did stop, but inside a timing group ("group fall_constraint from line
6417 is not closed") and not between groups as on an earlier layout, so the expected message was not found.
Commit ``d4c6768`` accepts either message. Run 10 repeated ``make signoff`` in another fresh clone of
``d4c6768``, then the release runs of both configurations.

Run 10
------

``make signoff`` rebuilt synthesis, the base layout to GDS, the ECO stage and every view, and ran every
check, in 1,647 s (27 minutes) on 8 threads. It ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS shaper: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS shaper-eco: 31 passed; not applicable: rebuilt, levels, faults
   make signoff exit 0 in 1647 s

The release runs followed on the same build: ``signoff run --release`` on each configuration, the two
commands of ``make release``, side by side (1,046 s and 1,149 s). Nothing was open, and the pending list is
empty:

.. code-block:: text

   signoff 1.6d: shaper (block, ihp-sg13g2)
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS shaper: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff 1.6d: shaper-eco (block, ihp-sg13g2)
   PASS  frozen       8 of 8 items passed, 426 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS shaper-eco: 31 passed; not applicable: rebuilt, levels, faults

A release run compares its figures with ``runs/signoff.csv`` and can't write them, so one more whole run of
each configuration with ``--record`` on the same build wrote the figures of this release into the file
(SIGNOFF PASS with 29 and 30 checks, record not applicable while it writes). Against the file's earlier
figures, from sign-off run 4 and eco-1, setup slack rose from 0.221 to 0.332 ns, hold slack from 0.145 to
0.170 ns (base) and from 0.111 to 0.140 ns (ECO), and the cell area by 0.8%, all on the layout rebuilt with
the larger hold margin.

The project's own checks passed on both revisions, and each one's bad input was refused as it should be:
scan shift through all eight chains (seven of 821 or 822 flops on ``clk``, one of 128 on ``axi_aclk``), the
four-state reset, the hold-cell share (1.87% of the standard-cell area in both revisions, limit 8%), the
reset pins (all 5,879 asynchronous set and reset pins tied inactive), the layout check, and the view
comparison with its four bad cases.

The twelve runs of the RTL testbench, which the sign-off bench check runs in Verilator, also passed in the
four-state simulator with the kit's SRAM models, run outside make with the options of the netlist checks
(``test=reset_core`` took 64,403 cycles there, against 64,680 in Verilator).

The layouts are those of run 8 and run 9: ``7_route.def`` and ``8_eco.def`` have the same checksums, and so do
the port-slack, hold-margin and view-comparison reports, which the integration notes quote.

.. list-table::
   :header-rows: 1

   * - figure
     - base revision
     - ECO revision
   * - setup slack, func, slow corner
     - 0.332 ns (``u_sta0`` read into ``sta_word[14]``)
     - 0.333 ns (same path)
   * - hold slack, worst mode and corner (fast)
     - 0.170 ns, 0.04 ns uncertainty
     - 0.140 ns, 0.06 ns uncertainty (into ``u_hp8`` write data)
   * - worst transition, sign-off
     - within 1.5 ns
     - 0.845 ns (at most 0.9)
   * - power on the workload, IR share
     - 21.9 mW, 0.11% (1.33 mV)
     - 21.9 mW, 0.11% (1.33 mV)
   * - routed cells, standard-cell area
     - 48,222, 736,543 µm²
     - 48,239, 736,704 µm²
   * - die area (goal at most 3,120,000 µm²)
     - 3,119,853.5 µm²
     - 3,119,853.5 µm²
   * - clock skew
     - 0.127 ns
     - 0.127 ns
   * - mutants overall, control; lines, branches
     - 30 of 30, 17 of 20; 99.1%, 97.4%
     - same RTL and bench
   * - DRC (main rules), LVS
     - 0 markers, clean
     - 0 markers, clean

ECO stage
---------

The ECO stage ran on the routed base under 0.06 ns of hold uncertainty and a 0.9 ns transition limit. Its
figures, on the flow's extraction at both corners (``reports/8_eco_summary.rpt``):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold slack, slow and fast corner
     - 0.428 ns, 0.142 ns
     - 0.428 ns, 0.142 ns
   * - worst transition
     - 0.960 ns (``_37913_/B1``), 9 pins over 0.9 ns
     - 0.766 ns (``_28407_/A2``), none over
   * - setup slack, slow and fast corner
     - 0.363 ns, 3.485 ns
     - 0.360 ns, 3.485 ns
   * - hold-cell area
     - 13,149.0 µm²
     - 13,174.4 µm²

It touched 33 of 48,234 instances (0.07%, against 5% allowed): 17 added (15 slew buffers and two delay
cells), 16 resized and 10 moved, with 66 nets rerouted in one round, and no DRC or antenna violation. The
base layout already met hold at 0.06 ns, because the flow repairs hold to 0.13 ns (runs/hold-margin-1.rst),
so the stage was driven by the nine transition misses. Its hold repair, which runs after the resizing, added
the two cells ``hold22845`` and ``hold22846``. The list is in ``reports/8_eco_cells.rpt``.

Not run here: the kit's extra DRC rules, which a release of this size leaves out (they ran on the same
layouts in runs/drc-extra-1.rst), and density, since the block draws no fill.
