Five-level derivative: from the first sign-off runs to a clean layout
=====================================================================

The floorplan of run fl5-1c went to sign-off's physical and timing checks (``signoff run
signoff/shaper_fl5.toml`` and ``shaper_fl5_eco.toml`` with ``--only`` every check but the bench, gate-level,
coverage, mutant, rtl and record checks, in folders of their own) and to the project's own layout checks.
Four problems came up, each only in the derivative. Every fix below leaves the six-level netlist and its routed
DEF of both revisions byte for byte as released in 1.4, which was checked after each one (``sha256sum`` of
``build/pnr/7_route.def`` and ``8_eco.def``).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - problem
     - cause
     - fix (commit)
   * - check_layout: ``output dep_valid comes from sg13g2_inv_8, not a flop``
     - the derivative's synthesis drives the port through four inverters, which also feed a clock gate
     - the port boundary passes a pair of inverters like a buffer, so the port buffer takes the flop's Q
       (``214fc05``)
   * - global route: one Metal3 edge under ``u_sta1`` a track short, later a second one at ``u_lnk1``'s pins
     - ``u_hp5`` blocks Metal1 to Metal4 over 784 µm of the hub
     - the derivative's reserves are 0.25 on Metal3 and 0.05 on Metal4, against 0.35 and 0.10 in the block
       (``efea591``, ``dead274``)
   * - sign-off electrical: ``u_hp7.u_mem/A_ADDR[0] 0.6449 ns (at most 0.5952)`` at the slow corner
     - the loop net's driver is an ``sg13g2_o21ai_1``, which has no stronger size, and a loop net takes no
       buffer
     - a violating loop driver without a stronger size hands the net to an inverter pair beside the pin,
       whose second inverter (``sg13g2_inv_16``, dont_touch) is the net's one driver (``36a025c``)
   * - sign-off crossings: ``rst_n to u_axi.core_open: stage 1 of 2 (u_axi.core_open) must feed one flip-flop``
     - synthesis folded the core reset's early bypass (``test_mode ? rst_n : stage2``) into the AXI ready
       term with ``rst_n`` in two gates, so the structural check saw the pin reach ``u_axi.core_open`` in
       ``func``
     - the derivative keeps each reset bypass a mux of its own (``KEEP_BYPASS`` of ``shp_reset_sync``);
       the six-level synthesis already made a ``sg13g2_mux2_1``, and keeping it there too changed 208,000
       lines of its netlist (``36a025c``)

A failed stage left its older outputs in place once: the first global route with an overflow of 1 kept the
previous run's ``7_route.def`` in the build, and the layout checks then read that file. The build used for the
figures below was made whole again by ``make layout eco VARIANT=fl5`` with every stage ending without error.

The derivative's layout
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO revision
   * - synthesis: cells (without buffers and ties), flops, clock gates, cell area
     - 30,573 (28,879), 6,282, 86, 527,131 µm²
     -
   * - placed cells, utilization at the floorplan
     - 45,067, 0.545
     -
   * - routed: the flow's worst setup at 8.0 ns, hold at the fast corner
     - +0.303 ns, +0.155 ns
     - +0.304 ns, +0.134 ns with the ECO's 0.06 ns
   * - global route overflow, DRC markers, antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - hold cells' share of the logic's cell area (make hold-share)
     - 2.43%
     - 2.44%
   * - instances touched by the ECO
     -
     - 87 of 48,566 (0.18%)
   * - port buffers, worst distance from the pin (limit 30 µm)
     - 177, 28.7 µm
     -
   * - port flops, worst distance from the edge (limit 80 µm)
     - 385, 68.0 µm
     -
   * - spares: groups, cells, ties; worst distance (rule 300 µm), in the units (rule 200 µm)
     - 53, 1,060, 371; 256.5 µm, 167.8 µm
     -
   * - scan: chains and flops (106 spares among them), make scan-shift
     - 7 x 893 on ``clk``, 137 on ``axi_aclk``, 6,388; all pass
     -

The loop drivers of ``u_hp6``, ``u_hp7`` and ``u_hp9`` took inverter pairs in the last placement (their cells
had no stronger size); ``u_hp8``'s met its limit. The base's worst path at 8.0 ns in the flow's timing is
``u_hp7``'s read into ``u_heap.tok_active[7]`` (+0.303 ns). In the run before the last reserve change it was a
memory test checker's (``u_sta0.u_check.mismatch[62]`` to ``fail_bit[0]``, +0.116 ns): the derivative's
margin at 8.0 ns moves by 0.2 ns from one placement to the next.

The project's own checks on this build all passed (``make checks check-layout bench-four-state gate-activity
flop-classes spares-check`` with their bad cases, ``VARIANT=fl5``), and so did the bad cases of the
derivative's RTL (make loop-pin-bad, make levels-bad). The make gate-activity report still names its groups
by the six-level block (``flop-level nodes, levels 0 to 5`` holds levels 0 to 4 in the derivative). Sign-off
of this build is in runs/release-6.rst.
