Sign-off run 2
==============

The second whole ``signoff run`` took the frozen RTL (``65a5a26``) through ``make layout`` with the Metal3
global-route adjustment at 0.45 (run ``route-2`` in the table) and the sign-off configuration fixed after run
1. It ran with ``--record``, which wrote ``runs/signoff.csv``, and took 18 minutes on 8 threads.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS shaper: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - setup slack, func, slow corner
     - 0.278 ns
     - 0.134 ns
   * - hold slack, worst (shift, fast corner)
     - 0.040 ns
     - 0.012 ns
   * - hold slack, func, fast corner
     - 0.140 ns
     - 0.140 ns
   * - power, IR drop
     - 22.0 mW, 0.14 %
     - 21.8 mW, 0.10 %
   * - placed cells, cell area
     - 38,833, 657,829 um2
     - 38,933, 659,983 um2
   * - mutants overall, control
     - 27 of 30, 16 of 20
     - 27 of 30, 17 of 20
   * - lines, branches
     - 99.2 %, 97.8 %
     - 99.1 %, 97.9 %

The worst hold slack, 12 ps, is the removal check of ``axi_aresetn`` at ``u_rst_axi.stage1`` in shift mode at
the fast corner. The flow's own constraints cut hold from the reset ports in func, so the flow never repairs
that check; it passes, but with little margin, and it is the first item to watch in the ECO at 60 ps of hold
uncertainty.

Not checked here: density (no metal fill is drawn) and the kit's extra DRC rules, left out as at a release.
