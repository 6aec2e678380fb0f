Five-level derivative: first synthesis, placement and the place of ``u_hp5``
============================================================================

The derivative is the block's RTL at FLOP_LEVELS = 5, where heap level 5 moves into a thirteenth SRAM,
``u_hp5``. Every run here used the layout flow at 8.0 ns (``constraints/shaper.sdc``), 8 threads, and the
slack figures are the flow's own timing at the slow corner, not sign-off's.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - without buffers and ties
     - flops
     - clock gates
     - cell area (µm²)
     - macros
   * - six levels (release 1.4, and release 1.5's RTL byte for byte)
     - 30,990
     - 29,367
     - 7,089
     - 113
     - 565,367
     - 12
   * - five levels, release 1.4's RTL (``u_hp5`` outside the test)
     - 30,063
     - 28,344
     - 6,196
     - 86
     - 520,555
     - 13
   * - five levels, release 1.5's RTL (commit ``80e431d``)
     - 30,608
     - 28,913
     - 6,282
     - 86
     - 527,884
     - 13

``u_hp5``'s multiplexers and checker take 545 cells and 86 flops. The release's netlist, after the reset
bypass change of run fl5-2, has 30,573 cells (28,879), 527,131 µm² and the same 6,282 flops. Against the six-level block the derivative
has 382 cells, 807 flops and 37,484 µm² of cells fewer, and one 64 x 64 macro (50,489 µm²) more. Release
1.5's RTL at six levels gives release 1.4's netlist byte for byte (``cmp`` of ``build/synth/shaper.v``).

Run fl5-1a: ``u_hp5`` stacked on ``u_hp6``
------------------------------------------

The floorplan first stood ``u_hp5`` on ``u_hp6``, unflipped, pin edge to pin edge across a channel of 60.48 µm
(snapped to 64.16 µm). With release 1.4's RTL the placement missed 8.0 ns by 0.641 ns on ``u_hp6`` to
``u_heap.tok_active[6]`` and step 5's ``wr_take``, where release 1.4's placement had +0.226 ns. ``u_hp5``
obstructs Metal1 to Metal4 over its 784 µm, so ``u_hp6``'s read went round it to the compares and back. With
release 1.5's RTL, whose ``u_hp5`` band shares the channel with ``u_hp6``'s, the placement read -0.358 ns and
the clock tree stage -0.156 ns, and global routing stopped::

    [INFO GRT-9011] Tightest area (1094.4, 100.8) (1123.2, 129.6) um: 115% of what detailed routing can fill
    LAYOUT-FAIL: global route left an overflow of 270

All 270 tracks were horizontal, at the channel's east end, where both bands' wires leave it past ``u_hp7``.

Run fl5-1b: a channel of 120.96 µm
----------------------------------

Doubling the channel routed with no overflow but left ``u_hp5`` to level 4's ``store_take`` and to
``tok_active[5]`` short: -0.203 ns after the clock tree and -0.097 ns routed.

Run fl5-1c: ``u_hp5`` in the middle row
---------------------------------------

Nothing ties ``u_hp5`` to ``u_hp6``'s pins: ``u_hp6``'s address and enables come from flops (design review
case 97). ``u_hp5`` was moved up to the middle row, at the link SRAMs' height, still above ``u_hp6`` (R0 at
333.60, 309.96 µm), so that its pins face the heap's logic and ``u_hp6``'s pin edge is free as in release 1.4.
This is the floorplan that the flow keeps (commit ``9f17a51``).

.. list-table::
   :header-rows: 1

   * - figure
     - fl5-1a (release 1.5 RTL)
     - fl5-1b
     - fl5-1c
   * - placement, worst setup
     - -0.358 ns
     - -2.246 ns
     - -0.289 ns
   * - clock trees, worst setup / hold (fast)
     - -0.156 / +0.130 ns
     - -0.203 / +0.130 ns
     - +0.217 / +0.130 ns
   * - global route overflow
     - 270
     - 0
     - 0
   * - routed, worst setup / hold (fast)
     - not routed
     - -0.097 / +0.160 ns
     - +0.260 / +0.144 ns
   * - routed cells, hold cells' share
     - 
     - 2.52%
     - 48,224, 2.21%
   * - wire length
     - 
     - 3.31 m
     - 3.27 m

The routed base of fl5-1c has no DRC marker and no antenna violation. The ECO stage, unchanged, touched 75 of
48,237 instances (0.16%) in two rounds and rerouted 159 nets, with no DRC marker. Placement and routing of
fl5-1c take 2 minutes 11 s.

Release 1.5's flow at six levels rebuilds release 1.4's routed DEF and netlist of both revisions byte for byte
(``sha256sum`` of ``7_route.def``, ``8_eco.def``, ``7_route.v`` and ``8_eco.v`` against release run 20's
build). The GDS files differ only in their time stamps: KLayout's layout comparison finds release run 22's
``shaper.gds`` and ``shaper_eco.gds`` identical to release run 20's.

Pictures: ``runs/shaper-fl5-placed.png`` and ``runs/shaper-fl5-routed.png``. Not yet checked here: sign-off of
the derivative, which runs/release-6.rst records.
