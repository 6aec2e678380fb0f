Release 3: release 1.2 with spares and a metal-only revision
============================================================

Release 1.2 puts spare cells into the base revision (runs/spares-1.rst), fixes the look-ahead pick that the
new enqueue-rate case found (design review case 73), rebuilds the ECO revision with its unchanged stage, and
adds a metal-only revision that builds the credit hold from spares (runs/metal-1.rst). Its build and figures
come from commit ``12857e1``. Runs 14 and trial-2 were the first builds with spares and of the metal-only
revision. Run 15 built release 1.2 in the working tree and recorded its figures, and run 16 is the release
run on a clean checkout.

Run 15: the record runs
-----------------------

The layout was built in the working tree at ``2dbb665``, and ``--record`` runs of the three configurations
wrote the figures of release 1.2 into ``runs/signoff.csv``, one run after the other:

.. code-block:: text

   SIGNOFF PASS shaper: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS shaper-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS shaper-metal: 30 passed; not applicable: rebuilt, levels, faults, record

A first ``--record`` run of the base had failed ``electrical`` (``port_buffers``: ``axi_aresetn`` met logic
with no buffer) and was stopped; the fix is in runs/spares-1.rst. The base and ECO record runs had the
testbench before mutant 104's case and the metal-only run the one after it. The bench figures that they
recorded come from ``test=workload``, which the case does not change, and the release run has the final
testbench throughout.

The metal-only revision's frozen check against the routed base:

.. code-block:: text

   ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes, placement 0 changes,
   base_layers 0 changes, clock_tree 0 changes, layer/TopVia1 0 changes, layer/TopMetal1 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 47

Its equivalence check proved 5,880 registers of the netlist against the synthesis of the patched RTL, and its
RTL check the netlist against the patched RTL (13 of 20,375 compare points on random cycles, as in the base).

.. list-table:: Figures of run 15
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - base
     - ECO
     - metal-only
   * - setup slack, slow corner
     - +0.371 ns
     - +0.372 ns
     - +0.371 ns
   * - hold slack, fast corner
     - +0.144 ns
     - +0.124 ns (0.06 ns uncertainty)
     - +0.144 ns
   * - worst transition
     - under 1.5 ns
     - 0.843 ns (limit 0.9 ns)
     - under 1.5 ns
   * - power on the workload
     - 10.79 mW
     - 10.80 mW
     - 10.80 mW
   * - IR drop, worst rail
     - 0.077% (0.92 mV)
     - 0.077% (0.92 mV)
     - 0.077% (0.93 mV)
   * - placed cells, standard-cell area
     - 42,108, 698,359 µm²
     - 42,145, 698,693 µm²
     - 42,108, 698,359 µm²
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - lines, branches
     - 99.0%, 98.5%
     - 99.0%, 98.5%
     - 99.1%, 98.6%

The ECO revision touched 54 of 42,120 instances (0.13%): 12 transitions over 0.9 ns before and none after.
Hold and delay cells take 2.67% of the logic's cell area in the base and 2.69% in the ECO revision
(``make hold-share``).

Extra DRC rules
---------------

``make drc-extra`` ran the kit's main and extra rules (862) on the routed base and the metal-only layout of
the working build (``2dbb665``), side by side, in 54 minutes each: 0 markers in either. The release run's
routed DEFs have the same checksums as those of the working build, and its GDS files hold the same records
but for the time stamps, so the result holds for the release.
Release 1.1's layouts never had these rules; release 1.0's had them (runs/drc-extra-1.rst).

Boundary against release 1.1
----------------------------

``make views-compare-release`` compared the base revision's views with those of release 1.1's release run
(run 13):

.. code-block:: text

   350 arcs: 350 in both, 0 only in release, 0 only in current; 350 differ by 0.001 ns or more, the largest by 1.270 ns
   LEF: differs, 2038 lines of release against 2049 of current

Every differing LEF line is an antenna figure; without them the files are identical. The arcs that moved are
in *Huashan-SHP integration notes*, section Hand-off views. The metal-only revision's LEF equals the base's,
antenna lines included, and 168 of its 350 arcs moved by 1 ps or more, the setup constraint of ``dep_credit``
most (+0.436 ns), since the credit count's next value passes the hold's AND.

Run 16: the release run
-----------------------

Commit ``12857e1`` was cloned into an empty folder with an empty build folder, and ``make signoff`` rebuilt
all three revisions: synthesis of the base and of the patched RTL, the base layout with its spares, the ECO
and metal-only stages, the views of all three, every own check with its bad case, and the three sign-off
runs (51 minutes, exit 0):

.. code-block:: text

   SIGNOFF PASS shaper: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS shaper-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS shaper-metal: 31 passed; not applicable: rebuilt, levels, faults

Its routed DEFs of the base, the ECO and the metal-only revision and the metal-only netlist have the same
checksums as those of run 15, so run 15's figures and pictures are the release's. ``make release`` then ran
``signoff run --release`` on the three configurations on that build, one after the other (43 minutes, exit 0):

.. code-block:: text

   SIGNOFF PASS shaper: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS shaper-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS shaper-metal: 31 passed; not applicable: rebuilt, levels, faults

Nothing was open. With the final testbench, sign-off's mutant check caught 28 of 30 and 19 of 20 in control
logic in all three (survivors 5, 11 and 90, runs/mutants-2.rst), and coverage was 99.0% of lines and 98.5%
of branches (99.1% and 98.6% on the patched RTL). The ECO revision's frozen check counted 37 cells added, 17
resized and 3 moved, 134 nets rerouted; the metal-only revision's 0 cells changed and 47 nets rerouted.

CI
--

``.ci/run`` on a clean clone of ``b0c9515`` with an empty HOME: 11 passed, 0 failed, 687 s; on ``fffbe12``,
the record's own commit, 11 passed, 0 failed, 625 s. The run on
``12857e1`` before it had failed its ``faults`` step: the equivalence bad case turned the netlist's first
NAND into a NOR, which now lies deep in the heap, and the checker ran out of its 15 minutes without a verdict
instead of finding the difference. The bad case now takes a NAND that an AXI target register feeds, and the
checker finds it not equivalent in about a minute.

Not run
-------

The kit's density rules and fill, as in every release. ``make hold-margin`` ran in ``make signoff`` but its
comparison of the flow's and sign-off's extraction was not studied again for release 1.2.
