Release 2: release 1.1 and the boundary of release 1.0
======================================================

Release 1.1 takes the reset off data registers and gates the clock of register groups (runs/area-power-1.rst)
at release 1.0's outline, pins, SRAM placement and grid. Three runs make its record: run 11 built release
1.0's boundary again from its commit, run 12 built release 1.1 in the working build and recorded its figures,
and run 13 is the release run on a clean checkout.

Run 11: release 1.0 rebuilt
---------------------------

Commit ``d4c6768`` was checked out into a worktree of its own with an empty build folder, and
``make build/pnr/views/shaper.lef build/pnr/views/shaper_slow.lib`` built synthesis, the base layout and the
two views. The released design still builds, and exactly as released: the routed DEF, the LEF and the
slow-corner Liberty have the same checksums as in release run 10.

.. code-block:: text

   63559daa587ec12f3b68dbc14ff47ea3  7_route.def        (run 10 and run 11)
   3165d0bdd1de135e4732bf7746a814d8  views/shaper.lef
   203c3a75ace10855dc3b65499458b1fd  views/shaper_slow.lib

``make views-compare-release`` compared them with release 1.1's base revision (``scripts/compare_views.py``,
``compare_release.txt``):

.. code-block:: text

   350 arcs: 350 in both, 0 only in release, 0 only in current; 349 differ by 0.001 ns or more, the largest by 1.230 ns
   range read: transitions up to 1.500 ns, loads up to 0.3 pF
   LEF: differs, 2548 lines of release against 2296 of current

Every differing LEF line is an antenna figure (``ANTENNA*``); with those lines removed the two files are
identical, so outline, pins, layers, obstructions and straps are equal. The largest arc changes and the
extremes over all ports are in *Huashan-SHP integration notes*, section Hand-off views.

The first layout of release 1.1 did not pass this comparison: the pin placer had put the pins next to the new
logic, and 189 pins had moved. The floorplan now fixes every pin at release 1.0's place, read from its abstract
into ``flow/pins.txt`` by ``scripts/pin_locations.py``; at the floorplan all 189 equal those of release 1.0's
routed DEF.

Run 12: release 1.1 in the working build
----------------------------------------

``make signoff`` on commit ``440dc98`` built both revisions and ran every own check. The sign-off runs of
both configurations passed every check but ``record``, whose figures had changed with the release:

.. code-block:: text

   SIGNOFF FAIL shaper (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL shaper-eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The layout check failed in that run: it still wanted the floorplan utilization to equal the 0.53 of the
settings, and the smaller netlist fills the fixed outline to 0.508. The check now requires the core to equal
the fixed outline and the utilization to stay at or below the setting, and a bad case off the outline was
added (``make check-layout-bad``). The other own checks passed. Whole runs of both configurations with
``--record`` then wrote the figures of release 1.1 into ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS shaper: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS shaper-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Two earlier runs of release 1.1 are part of the story. The first ``make signoff`` (commit ``1d3aab5``) failed
sign-off's ``rtl`` check: with the token fields clocked by a gate of each step, synthesis read the token arrays
as memories written from several clocks and could not map them. Commit ``de50170`` put each step's fields
into registers of their own behind the arrays. A second ``make signoff`` was then started in the same build
folder while the first was still running its ECO stage, so the ECO results of that pair were thrown away.
The trial on ``de50170`` passed every base check but ``record`` and showed the moved pins above.

Run 13: release run on a clean checkout
---------------------------------------

A fresh clone of ``ccb6297`` with an empty build folder ran ``make signoff``. It rebuilt synthesis, the base
layout to GDS, the ECO stage and every view, and ran every own check, in 1,766 s (29 minutes) on 8 threads,
ending with exit status 0:

.. code-block:: text

   SIGNOFF PASS shaper: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS shaper-eco: 31 passed; not applicable: rebuilt, levels, faults
   make signoff exit 0 in 1766 s

The layouts are those of run 12: the synthesized netlist, ``7_route.def`` and ``8_eco.def`` have the same
checksums in both builds, and so does the boundary comparison with release 1.0.

``make release`` followed on the same build, the two ``signoff run --release`` commands one after the other
(1,447 s together, exit 0). Nothing was open, and the pending list is empty:

.. code-block:: text

   signoff 1.6d: shaper (block, ihp-sg13g2)
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS shaper: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff 1.6d: shaper-eco (block, ihp-sg13g2)
   PASS  frozen       8 of 8 items passed, 188 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS shaper-eco: 31 passed; not applicable: rebuilt, levels, faults

Sign-off notes that the kit's extra DRC rules are not run in a release of over 10,000 cells. The record check
compared every figure with ``runs/signoff.csv`` as written by run 12, and all 19 matched.

The own checks passed on both revisions, and each bad input was refused as it should be: scan shift through
all eight chains (seven of 821 or 822 flops on ``clk``, one of 128 on ``axi_aclk``), the four-state reset on the
routed netlist, the hold-cell share (3.19% in both revisions, limit 8%), the reset pins, the layout check with
its fixed outline, the twelve testbench runs in the four-state simulator, the flop classes, the gate activity,
and the view comparison with its four bad cases. A clean clone of ``ccb6297`` also passed ``make ci`` through
``.ci/run`` with an empty home folder: 7 passed, 0 failed, in 599 s.

.. list-table::
   :header-rows: 1

   * - figure
     - base revision
     - ECO revision
   * - setup slack, func, slow corner
     - +0.223 ns (``u_hp8`` read into ``wr_half``)
     - +0.223 ns (same path)
   * - hold slack, worst mode and corner (fast)
     - +0.148 ns, 0.04 ns uncertainty
     - +0.130 ns, 0.06 ns uncertainty
   * - worst transition, slow corner
     - under 1.5 ns
     - 0.845 ns (limit 0.9 ns)
   * - clock-gate enables, setup / hold
     - +4.100 ns / +0.290 ns
     - same gates, untouched
   * - power on the workload, typical corner (estimate)
     - 10.1 mW
     - 10.1 mW
   * - static IR drop, worst rail
     - 0.09% (1.13 mV)
     - 0.09% (1.13 mV)
   * - routed cells, standard-cell area
     - 41,239, 686,580 µm²
     - 41,262, 686,761 µm²
   * - ECO instances touched
     -
     - 34 of 41,251 (0.08%)
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean
   * - die area (goal at most 3,120,000 µm²)
     - 3,119,853.5 µm²
     - 3,119,853.5 µm²

Not run for release 1.1: the kit's extra DRC rules (run on release 1.0's layouts only, runs/drc-extra-1.rst),
density and fill, and the port-slack comparison with sign-off's own port budgets. The picture
``runs/shaper-routed.png`` is this run's.
