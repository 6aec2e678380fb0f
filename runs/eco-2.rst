ECO 2: hold and transition on release 1.1
=========================================

The ECO stage of release 1.0 (runs/eco-1.rst), unchanged, ran on the routed base of release 1.1 (run 12,
commit ``440dc98``): ``make eco`` applies ``flow/eco.tcl`` to ``7_route.odb`` under the ECO's constraints, 0.06 ns
of hold uncertainty and a 0.9 ns transition limit, and writes ``8_eco.odb``.

Under those constraints the base layout met the transition limit in the flow's extraction (worst 0.894 ns at
a token register's D pin), and missed the flow's 0.13 ns hold repair margin at a few endpoints at the fast
corner (worst 0.124 ns). One round repaired hold on the missed endpoints and resized cells for transition
margin; the touched nets were rerouted with no DRC or antenna violation.

.. list-table:: ECO report, flow's extraction at both corners
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold slack, slow corner
     - 0.373 ns
     - 0.373 ns
   * - hold slack, fast corner
     - 0.124 ns
     - 0.130 ns
   * - worst transition
     - 0.894 ns (``u_heap.step[7].advance.x_time_q[1]`` D)
     - 0.764 ns (``_20444_/A1``)
   * - setup slack (WNS), slow corner
     - 0.141 ns (0)
     - 0.141 ns (0)
   * - setup slack (WNS), fast corner
     - 3.483 ns (0)
     - 3.483 ns (0)
   * - hold-cell area
     - 20,854.7 µm²
     - 20,878.3 µm²

The stage touched 34 of 41,251 instances (0.08%, against 5% allowed): 23 added, 11 resized and 9 moved, with
69 nets rerouted in one round. Hold and delay cells take 3.19% of the cell area (``make hold-share`` on the
ECO netlist, limit 8%). The heap loop's A_ADDR[0] nets kept their single gate drivers, and no clock gate or
gated branch was touched (the frozen check compares the clock tree).

Sign-off of the ECO revision (``signoff/shaper_eco.toml``, run 12), against the base:

.. list-table::
   :header-rows: 1

   * - figure
     - base revision
     - ECO revision
   * - setup slack, slow corner
     - +0.223 ns
     - +0.223 ns
   * - hold slack, fast corner
     - +0.148 ns (0.04 ns uncertainty)
     - +0.130 ns (0.06 ns uncertainty)
   * - worst transition, slow corner
     - under 1.5 ns
     - 0.845 ns (``_20444_/A1``, limit 0.9 ns)
   * - frozen: ports, pins, outline, clock tree, logic, TopMetal1
     -
     - 0 changes
   * - cells, standard-cell area
     - 41,239, 686,580 µm²
     - 41,262, 686,761 µm²

The release run of both revisions is recorded in runs/release-2.rst.
