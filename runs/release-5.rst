Release 5: release 1.4, the 125 MHz speed grade
===============================================

Release 1.4 closes the block at 8.0 ns, so that one layout of each revision is signed off at 115 MHz and at
125 MHz. The function is release 1.3's, and the locked bench passes unchanged. The classes that missed at
8.0 ns and their fixes are in runs/speed-1.rst, the boundary against release 1.3 in runs/boundary-2.rst. The
build and figures come from commit ``f86714e``; its build inputs equal those of ``c280290`` and ``d7af41a``,
and the commits between them change documents, run records, pictures and the equivalence check's bad case,
which neither ``make signoff`` nor ``make release`` runs. Run 19 built release 1.4 in the working tree and
recorded its figures, and run 20 is the release run on a clean checkout.

Run 19: the record runs
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` in the working tree at ``c280290`` ran the four configurations side by
side. Three ended in SIGNOFF PASS. The fourth, ``shaper-125-eco``, was killed by the kernel for memory in its
last check, when the clean checkout's ``make signoff`` of run 20 was started beside it and eight sign-off runs
shared 47 GB; it ran again alone with ``--record`` on the same build and passed:

.. code-block:: text

   SIGNOFF PASS shaper: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS shaper-125: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS shaper-eco: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS shaper-125-eco: 31 passed; not applicable: rebuilt, levels, record

.. list-table:: Figures of run 19, 115 MHz / 125 MHz where they differ
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base
     - ECO
   * - setup slack, slow corner (``func``; ``shift`` and ``capture``)
     - +0.995 / +0.300 ns; +25.48 ns
     - +0.994 / +0.299 ns; +25.48 ns
   * - hold slack, fast corner, every mode
     - +0.125 ns
     - +0.104 ns (0.06 ns uncertainty)
   * - worst transition
     - 0.351 ns (limit 1.5 ns)
     - 0.892 ns (limit 0.9 ns)
   * - power on the workload, typical corner
     - 12.34 / 13.41 mW
     - 12.34 / 13.41 mW
   * - IR drop, worst rail
     - 0.075% / 0.082% (0.90 / 0.98 mV)
     - 0.075% / 0.082%
   * - placed cells, standard-cell area
     - 50,266, 840,869 µm²
     - 50,304, 841,239 µm²
   * - hold and delay cells (``make hold-share``)
     - 2.45%
     - 2.46%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - lines, branches
     - 99.3%, 99.0%
     - 99.3%, 99.0%
   * - memory test (``make mbist-power``)
     - 14,340 cycles, 124.7 / 114.7 µs; 90.33 / 98.18 mW; drop 0.23% / 0.25%
     -

The ECO stage, unchanged but for the setup margin of its hold repair, touched 74 of 50,278 instances (0.15%):
38 added, 36 resized, worst transition 1.030 to 0.764 ns in the flow's extraction, setup at 8.0 ns 0.409 to
0.388 ns. Sign-off's ``rtl`` check notes 43 of 23,971 compare points on random cycles (13 in release 1.3) and
268 heap SRAM inputs that are X in the RTL's random cycles, all of them proved. Mutants 7 and 90 survive, as in
release 1.3. The own checks of ``make signoff`` passed: scan shift of the eight chains (7 x 1,009 or 1,010 and
135 flops), four-state reset, hold share, reset pins, the layout check (177 port buffers, ``scan_in`` included,
at most 28.7 µm from their pins; port flops at most 68.0 µm), spares (55 groups, worst 246 µm), gate activity,
flop classes, the hold cases, the views with their bad cases, the port slack and clock gates at both grades.

Run 20: the release run
-----------------------

``make signoff`` on a clean checkout of ``d7af41a`` rebuilt everything in 77 minutes. Its layouts, netlist and
GDS equal run 19's (equal checksums of ``synth/shaper.v``, ``7_route.def`` and ``8_eco.def``). All its checks
passed but ``record`` in each of the four sign-off runs, since that checkout did not yet hold run 19's rows
(release 1.3's rows for ``shaper`` and ``shaper-eco``, none for the 125 MHz configurations):

.. code-block:: text

   SIGNOFF FAIL shaper (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels
   SIGNOFF FAIL shaper-125 (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels
   SIGNOFF FAIL shaper-eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels
   SIGNOFF FAIL shaper-125-eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

The checkout was then fast-forwarded to ``f86714e``, which adds the rows, and ``make release`` ran the four
``--release`` runs side by side on that build:

.. code-block:: text

   SIGNOFF PASS shaper: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS shaper-125: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS shaper-eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS shaper-125-eco: 32 passed; not applicable: rebuilt, levels

``make release`` took 59 minutes and exited 0, with nothing open in any of the four runs, so both revisions are
signed off at both grades. The figures equal run 19's. While it ran, ``make drc-extra`` in the working tree was
stopped twice to keep the machine's memory for the release runs (its four KLayout processes and two drivers
take about 11 GB beside the four runs' 27 GB) and run again after it.

``make drc-extra`` on run 19's layouts (equal to run 20's), after the release runs: the kit's deck with its extra
rules, 862 KLayout rules, found 0 markers on the base and on the ECO layout (72 minutes each, side by side),
with the GDS equal to the database in both. Density was not checked.

CI (``.ci/run`` on a clean clone of ``696bcee``, whose make rules and sources equal the release's, with an
empty HOME): 11 passed, 0 failed in 12 minutes. An earlier trial on ``f83d771`` had failed the equivalence
check's bad case, which ended without a verdict; the bad case was changed before the release commit (see the
Makefile's comment at ``fault-equiv``).

Not run: density and fill (as in every release).
