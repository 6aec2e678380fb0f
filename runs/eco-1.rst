ECO 1: hold and transition
==========================

The ECO revision tightens two targets of the base revision: the hold uncertainty goes from 0.04 to 0.06 ns
and the maximum transition on core nets from 1.5 to 0.9 ns. We ran the ECO stage (``make eco``,
``flow/eco.tcl``) on the routed database of sign-off run 4 (its ``7_route.odb``, revised RTL) and
then the ECO's own sign-off configuration with ``--record``.

Cause
-----

Under the ECO's constraints the base layout misses only the transition limit. The electrical check of the
ECO configuration, run alone on the base layout, found 17 pins over 0.9 ns::

    17 pins over; worst rebuffer8824/A 0.9919 ns (at most 0.9), rebuffer17092/X 0.9879 ns (at most 0.9)

Hold held by 0.116 ns at the fast corner with the 60 ps uncertainty, so no hold miss needed repair at first.

Fix
---

The stage repairs transition and capacitance with a 15% margin, then hold on missed endpoints only, and
legalizes the new and resized cells with every other cell locked. In the first round a buffer resized for
slew sped up a path into ``u_hp8``, and hold at the fast corner fell to 0.078 ns, under the repair margin of
0.1 ns; the second round added one delay cell there and brought it back to 0.116 ns. The touched nets were
rerouted incrementally with no DRC or antenna violation.

ECO report
----------

Figures of the stage, on the flow's extraction at both corners, before and after the change:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold slack, slow corner
     - 0.359 ns
     - 0.359 ns
   * - hold slack, fast corner
     - 0.116 ns
     - 0.116 ns
   * - worst transition
     - 0.893 ns (``rebuffer8824/A``)
     - 0.765 ns (``_31568_/A2``)
   * - setup slack (WNS), slow corner
     - 0.270 ns (0)
     - 0.270 ns (0)
   * - setup slack (WNS), fast corner
     - 3.511 ns (0)
     - 3.511 ns (0)
   * - hold-buffer area
     - 9,057.5 um2
     - 9,072.0 um2

The stage touched 24 of 47,737 instances (0.05%, against 5% allowed): 14 added (13 slew buffers and one
delay cell), 9 resized and 5 moved, with 50 nets rerouted in 2 rounds. Hold and delay cells take 1.33% of the
cell area (``make hold-share`` on the ECO netlist, limit 8%). The heap loop's A_ADDR[0] nets kept their single
gate drivers. The list of cells is in ``reports/8_eco_cells.rpt``.

Sign-off
--------

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   SIGNOFF PASS shaper-eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base revision (run 4)
     - ECO revision
   * - setup slack, func, slow corner
     - 0.221 ns
     - 0.221 ns
   * - hold slack, worst (fast corner)
     - 0.145 ns at 0.04 ns uncertainty
     - 0.111 ns at 0.06 ns uncertainty
   * - worst transition, slow corner
     - 0.992 ns (over the ECO's 0.9 ns)
     - 0.849 ns (``_31568_/A2``)
   * - power, IR drop
     - 21.9 mW, 0.11 %
     - 21.9 mW, 0.11 %
   * - cell area
     - 730,958 um2
     - 731,078 um2

The frozen check compared the ECO layout with the base routed DEF and found no change in ports, pins, pin
order, outline, clock trees, logic (beyond sizes and buffers) or the TopMetal1 grid; it counted 14 cells
added, 9 resized, 6 moved and 60 nets rerouted. The figures are in ``runs/signoff.csv`` under ``shaper-eco``.

The worst transition differs between the two tables because they come from two timers. The stage's 0.893 ns
before the ECO is the flow's figure, on its nominal extraction at both corners. Sign-off read 0.992 ns on the
same layout (its electrical check under the ECO's configuration), because it takes the slow corner with 12%
more capacitance. That is why the stage repairs transitions with a 15% margin below the limit.

At the time of this run the hand-off views were built for the base revision only, and neither density nor the
kit's extra DRC rules were run on this layout. Release 1.0 builds the views of both revisions
(runs/release-1.rst), and the extra rules ran on its layouts (runs/drc-extra-1.rst).
