Release 4: release 1.3 with the memory test, capture and a fixed boundary
=========================================================================

Release 1.3 is the next full-mask base revision after release 1.2. It adds the memory test of the twelve SRAMs
(runs/mbist-1.rst), folds the credit hold into the RTL, signs capture off as a mode (runs/capture-1.rst),
and places the port boundary before anything else (runs/boundary-1.rst). The ECO revision is rebuilt on the
new base by its unchanged stage. Its build and figures come from commit ``522aa9f``. Trial-3 was the first
pair of whole sign-off runs, run 17 built release 1.3 in the working tree and recorded its figures, and run 18
is the release run on a clean checkout.

Run 17: the record runs
-----------------------

The layout was built in the working tree, and ``--record`` runs of both configurations at ``aa631d1`` wrote
the figures of release 1.3 into ``runs/signoff.csv``, one after the other:

.. code-block:: text

   SIGNOFF PASS shaper: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS shaper-eco: 31 passed; not applicable: rebuilt, levels, record

Trial-3, the whole runs before them, had failed ``gatesim`` in both configurations, because the SRAM models
did not find their instances in the flattened netlist and so planted no fault there (runs/mbist-1.rst). Its
mutant check had left mutant 95 alive, which a new case now kills.

.. list-table:: Figures of run 17
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base
     - ECO
   * - setup slack, slow corner (``func``; ``shift`` and ``capture``)
     - +0.250 ns; +25.04 ns
     - +0.250 ns; +25.04 ns
   * - hold slack, fast corner, every mode
     - +0.156 ns
     - +0.124 ns (0.06 ns uncertainty)
   * - worst transition
     - 0.361 ns (limit 1.5 ns)
     - 0.868 ns (limit 0.9 ns)
   * - power on the workload, typical corner
     - 11.80 mW
     - 11.80 mW
   * - IR drop, worst rail
     - 0.082% (0.98 mV)
     - 0.082% (0.98 mV)
   * - placed cells, standard-cell area
     - 51,254, 843,408 µm²
     - 51,331, 844,072 µm²
   * - hold and delay cells (``make hold-share``)
     - 2.89%
     - 2.93%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - lines, branches
     - 99.3%, 99.0%
     - 99.3%, 99.0%

The ECO revision touched 121 of 51,266 instances (0.24%): 13 transitions over 0.9 ns before and none after.
Its frozen check counted 77 cells added, 44 resized and 12 moved. The memory test's power run
(``make mbist-power``'s configuration at ``c42bb16``, on run 17's base) measured 90.64 mW and a drop of 0.23%.

Extra DRC rules
---------------

``make drc-extra`` ran the kit's main and extra rules (862) on the routed base and ECO layouts of the working
build, side by side, in 74 minutes each: 0 markers in either. The release run's routed DEFs and netlists have the same checksums as those of the working build, so the result holds for the release. The ECO revision's layout had not had
these rules since release 1.0.

Run 18: the release run
-----------------------

Commit ``522aa9f`` was cloned into an empty folder with an empty build folder, and ``make signoff`` rebuilt
both revisions: synthesis, the base layout with its boundary, bands and spares, the ECO stage, the views of
both from sign-off's parasitics with their comparisons, every own check with its bad case, the memory test's
power run and the two sign-off runs (54 minutes, exit 0):

.. code-block:: text

   SIGNOFF PASS shaper: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS shaper-eco: 32 passed; not applicable: rebuilt, levels
   shaper-mbist: power 90.64 mW, IR drop 0.23% (2.76 mV), --only power,ir

Its routed DEFs and netlists of both revisions have the same checksums as those of run 17, so run 17's
figures and pictures are the release's. The two ``--release`` runs of ``make release`` were then started by
hand side by side, with the target's own commands, which saved half an hour against running them one after the
other:

.. code-block:: text

   SIGNOFF PASS shaper: 31 passed; not applicable: frozen, rebuilt, levels        (21 minutes)
   SIGNOFF PASS shaper-eco: 32 passed; not applicable: rebuilt, levels           (21 minutes)

Nothing was open. Sign-off's mutant check caught 29 of 30 and 19 of 20 in control logic in both (survivors 7
and 90, runs/mutants-2.rst), coverage was 99.3% of lines and 99.0% of branches, and the ``[[fault]]`` with a
stuck bit in ``u_lnk0``'s model failed the bench as it must. Setup was +0.250 ns and hold +0.156 ns in the
base (+0.124 ns in the ECO), in ``func``, ``shift`` and ``capture`` alike for hold.

CI
--

``.ci/run`` on a clean clone of ``b85d4e6``, with an empty HOME, ran ``make ci``: 9 passed, 0 failed in 11
minutes. Between ``522aa9f`` and ``b85d4e6`` only documents, run records and pictures changed, and the make
rules and sources that CI uses are the same.

Not covered
-----------

The memory test's power and the workload's are estimates from simulations without cell delays at the typical
corner. The block draws no fill, and its density was not checked. Release 1.2's metal-only revision was not
rebuilt; its commit builds it.
