Hold margin 1: the flow's extraction against sign-off's
========================================================

The layout flow repaired hold to ``hold_margin`` = 0.10 ns, a figure that no document derived. Sign-off run 7
(``make signoff`` on commit ``4ab5de6``, the revised RTL with the limits' new die-area goal) passed both
revisions with that margin. We then timed its routed database endpoint by endpoint with ``make hold-margin``:
the flow's own nominal extraction against sign-off's fast-corner parasitics, one corner a session, under the
``func`` constraints.

Cause
-----

The flow reads one nominal extraction at both corners. Sign-off takes the fast corner with 12% less
capacitance and its own via resistances, which speeds up long data wires more than the buffered clock tree,
so the flow's hold figure is the more optimistic one. From ``reports/7_route_hold_margin.rpt`` of run 7::

    endpoints, flow's extraction                    12918
    flow less sign-off slack, median                0.005 ns
    flow less sign-off slack, 99.9th percentile     0.081 ns
    flow less sign-off slack, most                  0.105 ns
    most optimistic endpoint: u_lnk2.u_mem/A_DIN[9]

An endpoint repaired to exactly 0.10 ns could therefore miss sign-off by 5 ps, and the ECO revision asks
0.02 ns more. Run 7 passed because no endpoint with that much optimism sat at the margin.

Fix
---

``hold_margin`` is now 0.105 + 0.02 = 0.125 ns, rounded up to 0.13 ns (commit ``327ee6d``), with the derivation
in *Huashan-SHP specification*, section Hold. Sign-off run 8 (``make signoff`` on the same tree with the new
margin) rebuilt both revisions and passed both. The optimism measured on its layout was 0.107 ns at most, at
the same pin, which the margin covers.

.. list-table::
   :header-rows: 1

   * - figure
     - run 7 (0.10 ns)
     - run 8 (0.13 ns)
   * - worst setup slack, sign-off, slow corner
     - 0.221 ns
     - 0.332 ns
   * - worst hold slack, sign-off, fast corner
     - 0.145 ns
     - 0.170 ns
   * - worst hold slack, ECO revision, fast corner
     - 0.111 ns (the layout and ECO of eco-1, rebuilt alike)
     - 0.140 ns
   * - worst setup slack at a heap SRAM address pin (``u_hp9``)
     - 1.342 ns
     - 1.290 ns
   * - worst setup slack at a heap SRAM write-data pin (``u_hp6``)
     - 6.140 ns
     - 6.150 ns
   * - hold cells on the heap SRAMs' address and write-data nets
     - 411
     - 475
   * - hold cells in the block, area, share
     - 972, 9,057.5 µm², 1.24%
     - 1,484, 13,149.0 µm², 1.79%
   * - routed cells, cell area
     - 47,725, 730,958 µm²
     - 48,222, 736,543 µm²
   * - ECO stage: instances touched, worst transition after
     - 24, 0.765 ns (flow)
     - 33, 0.766 ns (flow)

The heap SRAM figures come from ``make hold-margin`` on sign-off's parasitics. The figures of run 7 were taken
with both corners loaded in one session, those of run 8 one corner a session, which moved them by under 10 ps.
The extra hold cells cost the heap SRAM paths no setup that matters: the address pins keep more than 1.2 ns and
the write-data pins more than 6 ns, and the block's worst setup path (an SRAM read into its capture register)
has no hold cell.

Not checked here: the optimism at the slow corner for hold (the slow corner's hold slack is 0.43 ns at
sign-off), and whether a smaller margin with a flow extraction scaled like sign-off's would serve as well.
