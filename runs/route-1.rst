Route 1
=======

The first routed layout of the shaper took the placed design through scan stitching, the clock trees,
repair, global and detailed routing, fill and the GDS merge (``make layout``). The netlist was
synthesized from the RTL of commit ``cfc1a67`` with ``FLOP_LEVELS=6``. It has 29,774 cells and
496,253 um2 of cell area next to 1,068,986 um2 of SRAM, so the core is 3437.28 x 858.06 um.
Every run used 8 threads. From the floorplan to the picture the stages took 3 minutes 10 seconds:

.. list-table::
   :header-rows: 1

   * - target
     - stage
     - time (s)
   * - ``place``
     - floorplan, scan flop swap, power grid, placement
     - 20
   * - ``scan``
     - scan stitching
     - 3
   * - ``cts``
     - clock trees, root padding, repair
     - 70
   * - ``route``
     - global and detailed route, repair on extracted wires, fill
     - 73
   * - ``gds``
     - GDS merge and picture
     - 24

.. image:: route-1-routed.png
   :alt: routed layout: state and descriptor SRAMs along the north edge, heap SRAMs along the south edge,
         link SRAMs in the middle row at the east end, logic and its wiring in between

The picture was written by ``flow/picture.tcl`` from ``build/pnr/7_route.def`` at 1000 pixels.

Results
-------

Placement and scan stitching are timed at the slow corner with ideal clocks, as in the placement run.
From the clock trees on, the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) libraries are loaded together.
The routed figures use parasitics extracted with the platform's rules, one model for both corners.

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack slow / fast (ns)
     - hold slack slow / fast (ns)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - hold cells
   * - placed
     - -0.068 (TNS -0.459) / -
     - -0.634 / -
     -
     -
     - 36,715
     - 632,572
     -
   * - scan stitched
     - -0.068 (TNS -0.461) / -
     - -0.543 / -
     -
     -
     - 36,795
     - 633,178
     -
   * - clock trees and repair
     - 0.184 / 3.168
     - 0.111 / 0.100
     -
     -
     - 37,692
     - 648,521
     - 0.42 %
   * - global route, before repair
     - 0.386 / 3.455
     - -0.276 / -0.097
     - 0
     -
     -
     -
     -
   * - global route, repaired
     - 0.363 / 3.455
     - 0.194 / 0.101
     - 0
     -
     -
     -
     -
   * - routed, extracted
     - 0.231 / 3.472
     - 0.340 / 0.122
     - 0
     - 0
     - 38,833
     - 657,829
     - 1.22 %

No antenna violation is left, and repair put one diode in. Routing uses 19 % of the global routing
capacity, with the tightest spot at 89 % just north of ``u_hp8``. The signal wire is 2.57 m long.

Scan chains and clocks
----------------------

The eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Each core chain takes a band of the flops
sorted by height, runs east along its upper half and comes back west along the lower half, so both of its
ends lie near the pins. The wire column is the sum of the distances between neighbours.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - wire each (mm)
   * - 0 to 6
     - ``clk``
     - 816 or 817
     - 15.5 to 20.6
   * - 7
     - ``axi_aclk``
     - 127
     - 6.0

Each reset synchronizer's first stage is followed by its second stage on the chain, and no chain starts or
ends on one. The ``scan_out`` ties are gone and each port buffer is driven by the last flop of its chain.
``scan_en`` drives 1,144 buffers in up to 19 levels with a fanout of 8 at most.

The core tree was built with a skew bound of 0.3 ns. The AXI tree then arrived 0.80 ns earlier at the slow
corner, and seven ``sg13g2_buf_2`` at its root brought it to the core tree's mean arrival at both corners:

.. list-table::
   :header-rows: 1

   * - mean clock arrival (ns)
     - slow
     - fast
   * - ``clk``
     - 1.554
     - 0.750
   * - ``axi_aclk``, tree alone
     - 0.752
     - 0.366
   * - ``axi_aclk``, padded
     - 1.571
     - 0.708

The worst hold slack between registers of the two clocks, from ``reports/6_cts_clocks.rpt``::

    Crossings before root padding
      hold slow axi_aclk -> clk      worst slack 0.057 ns
      hold fast axi_aclk -> clk      worst slack -0.067 ns
    Crossings after root padding, before hold repair
      hold slow clk      -> axi_aclk worst slack 0.477 ns
      hold slow axi_aclk -> clk      worst slack 0.830 ns
      hold fast clk      -> axi_aclk worst slack 0.188 ns
      hold fast axi_aclk -> clk      worst slack 0.256 ns

So no crossing register needed hold padding after the root was padded. The heap loop nets into
``A_ADDR[0]`` of ``u_hp7`` to ``u_hp9`` kept their single drivers (``sg13g2_inv_2``, ``sg13g2_inv_1``,
``sg13g2_inv_8``) through every repair, and none of them missed hold, so no loop padding was placed.

Causes and fixes
----------------

The first route of this flow stopped at global routing with an overflow of 18, all of it in the 4.8 um
gap between ``u_hp6`` and ``u_hp7``::

    violation type: Vertical congestion
        srcs: net:dep_conn[0] net:dep_conn[5] net:dep_conn[8] ... net:dep_valid
        comment: capacity:10 usage:12 congestion:2

The departure pins had spread up to 904 um along the south edge, beneath ``u_hp6``, and their wires came
up through that gap. The pin regions now end at the halo of the first macro of their row, which is the
gap at the west end that the floorplan plans for them. The overflow went to 0.

On an earlier netlist the tree builder, left unbounded, spread the core registers over 1.25 to 2.02 ns to
help setup. A mean arrival then stands for few of them, while sign-off wants the registers on port paths
within 0.3 ns of it, and the padding of the AXI root aims at that mean. With the skew bound of 0.3 ns the
core registers span 0.27 ns, sign-off's ``clocks`` check passes, and the padding helps the
crossings in both directions, as the table above shows.

A partial sign-off run on an earlier layout failed ``electrical`` on the slew into SRAM data pins
(0.708 ns against the SRAMs' 0.595 ns) and the load of one SRAM output (69 fF against 64 fF). Sign-off
extracts the slow corner with more resistance and capacitance than the flow, and the drivers were weak
hold cells on long wires. Design repair after the trees and on the global routes now keeps 40 % of the
slew limit and 20 % of the load limit in hand. The routed design also gets one round of repair on its
extracted wires, placed and routed again, with 15 % in hand. That round also mends setup on SRAM
enable paths, which extraction found up to 0.36 ns slower than the global routes. In this run it took
setup from -0.074 ns to 0.231 ns and cleared one slew violation. The rerouted nets left 456 markers in the
router's first pass and none after the second.

Sign-off and equivalence
------------------------

``signoff run`` with ``--only slack,electrical,clocks,routing,antenna,placement,macros,grid`` passed all
eight checks on this layout (6 minutes 20 seconds), with a setup slack of 0.278 ns and a hold slack of
0.040 ns. A second run with ``--only drc,lvs`` on ``build/pnr/shaper.gds`` passed both (76 minutes, most
of it in the extra rules on one core). The kit's SRAMs are black boxes to both decks, and the density
rules were not checked. The routed netlist ``build/pnr/7_route.v`` was proved equivalent to the RTL by the
project's equivalence job with ``scan_en`` held at 0 (7 minutes).

The flow's checks of these stages were each seen to fail on a bad input (``make finish-faults``): two
scan inputs swapped between the clocks, a buffer on a heap loop net, a blocked square of the die at
global route, an obstruction across routed wires, delay cells over the hold cell limit and a GDS merge
without the cell layouts.

Not checked
-----------

The sign-off checks ``power`` and ``ir`` and the function and logic checks were not part of these runs. No
scan shift was simulated, so the chains are known only from tracing the netlist. The flow times the
functional periods with both test inputs free. The least hold slack in sign-off, 0.040 ns, is in its shift
mode at the fast corner, on the removal check from ``axi_aresetn`` to ``u_rst_axi.stage1``. The flow does
not time that check, because its constraints cut hold from the reset ports, and an earlier layout had only
0.013 ns there. Fill is filler cells only. No metal fill was drawn, so metal density is open.
