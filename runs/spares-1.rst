Spares 1: spare cells in the base of release 1.2
=================================================

Release 1.2 puts spare cells into the base revision, so that a fix found after the base masks exist can be
made in metal alone (*Huashan-SHP specification*, section Spare cells). The place stage creates them after
the timing-driven global placement, from ``flow/spares.tcl``, and fixes them after legalization. The later
stages check that they are still where they were placed (``check_spares`` in the scan and clock-tree
stages, ``make spares-check`` on the routed and ECO layouts). The first layout with spares was built at the
commit that added them (``8edeecb``, run 14, 40 groups). The RTL fix of review case 73 then moved the
placement, and the layout of release 1.2 (run 15, commit ``2dbb665``) has 42 groups. The figures below are
run 15's unless run 14 is named.

The set
-------

.. list-table:: Groups (``reports/spares.rpt`` of the place stage)
   :header-rows: 1
   :widths: 22 12 66

   * - origin
     - groups
     - placed
   * - grid
     - 18
     - one per 580 x 300 µm tile, on the logic cell nearest the tile's centre
   * - ``u_seq``
     - 13
     - at the sequencer's median register, then wherever one of its cells was over 200 µm from a group
   * - ``u_dep``, ``u_axi``, ``u_enq``
     - 1, 2, 1
     - the same for the departure port, AXI target and enqueue manager
   * - fill
     - 7
     - wherever a logic cell was still over 300 µm from a group

Each of the 42 groups holds the 20 cells of the specification's table, so there are 840 spare cells: 84
scan flops, 84 inverters, 84 each of NAND2, NOR2 and AND2, and 42 of each other kind. Their inputs sit on 252
tie-low cells (at most eight loads each) and the flops' ``RESET_B`` on 42 tie-high cells. The two groups of
``u_axi`` clock their four flops from ``axi_aclk``, and the other 80 flops are on ``clk``. Run 14 had 40
groups (2 for ``u_dep`` and 4 fill groups).

.. list-table:: Spares apart from the logic, routed base
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - logic
     - spares
     - ties of the spares
   * - cells
     - 40,974
     - 840
     - 294
   * - area
     - 683,804 µm²
     - 12,421 µm²
     - 2,134 µm²
   * - leakage, typical corner (Liberty)
     -
     - 148 nW
     - 17 nW

Spares are 2.0% of the 42,108 routed instances (2.7% with their ties) and, with their ties, 2.1% of the
standard-cell area. The worst Manhattan distance from a logic cell to the centre of its nearest group is
294 µm over the block, and 190, 196, 179 and 160 µm in ``u_seq``, ``u_dep``, ``u_axi`` and ``u_enq``.

.. image:: shaper-spares.png
   :alt: routed base with the spare cells marked

*Routed base revision with every spare cell and tie marked in red (``make metal-pictures``). SRAMs are grey
blocks, standard cells grey dots.*

What they cost
--------------

Sign-off of the first base with spares (run 14, ``signoff/shaper.toml`` on the working build of ``8edeecb``)
passed 29 of its 30 checks. Only ``record`` failed, on power, because the recorded figure was still release
1.1's. The ``--record`` run of release 1.2's base (run 15) passed all 29 checks that apply.

.. list-table:: Base revision, sign-off figures
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.1 (run 13)
     - run 14
     - release 1.2 (run 15)
   * - placed cells, standard-cell area
     - 41,239, 686,580 µm²
     - 42,243, 698,862 µm²
     - 42,108, 698,359 µm²
   * - setup slack, slow corner
     - +0.223 ns
     - +0.240 ns
     - +0.371 ns
   * - hold slack, fast corner
     - +0.148 ns
     - +0.135 ns
     - +0.144 ns
   * - power on the workload (clock, sequential)
     - 10.13 mW (3.13, 3.96)
     - 10.79 mW (3.40, 4.34)
     - 10.79 mW (3.53, 4.34)
   * - clock skew, port skew (sign-off's figures)
     - 0.161 ns, 0.092 ns
     - 0.308 ns, 0.170 ns
     - 0.159 ns, 0.069 ns
   * - mean clock arrival, ``clk`` and ``axi_aclk``, slow corner
     - 1.769 ns, 1.800 ns
     - 1.750 ns, 1.920 ns
     - 1.850 ns, 1.899 ns
   * - IR drop
     - 0.09%
     - 0.08%
     - 0.08% (0.92 mV)
   * - hold cells, share of cell area (flow's count)
     - 3.04%
     - 3.16%
     - 2.53%

The 84 flops toggle their clock pins every cycle and keep a constant D, so they add clock and internal
power: about 0.66 mW in all, of which the flow's estimate at the typical corner puts 0.27 mW on the flops' own
clock pins. The rest comes from a larger tree and from the AXI clock's root padding, which grew from 7 to 11
buffers. In run 14 that padding brought ``axi_aclk`` 0.17 ns later than ``clk`` at the slow corner, in
sign-off's mean arrival; in run 15 the two lie 0.05 ns apart. The crossings between the two clocks are timed
and pass in both.

The timing model of run 14's base, written by ``make views``, gave a minimum period of 8.782 ns for ``clk``,
above the 8.695 ns period, while sign-off measured +0.240 ns of setup slack on the same database. The view
is timed with the flow's own wiring of the GCRA path from the state captures, which read that path about
0.3 ns worse than sign-off did. Run 15's model gives 8.445 ns (release 1.1's gave 8.614 ns), so the release
is not affected, but the two analyses can disagree by that much on one path.

The scan chains grew from 821 or 822 flops to 833, and the AXI chain from 128 to 132. ``make scan-shift``
flushed all eight, and every chain still ends on a register that keeps its reset.

Checks
------

* ``check_spares`` in the place, scan and clock-tree stages, and ``make spares-check`` on ``7_route.def`` and
  ``8_eco.def``: 840 cells and 294 ties in 42 groups, kept, fixed and tied. ``make spares-check-bad`` moves one
  spare by a site, and the check names the move.
* The layout check (``make check-layout``) counts the spares apart and checks the mix of every group.
* The ECO revision's stage ran unchanged on the base with spares: 54 of 42,120 instances touched (0.13%),
  12 transition violations over 0.9 ns before and none after (worst 0.763 ns), hold at the fast corner
  0.125 ns before and 0.130 ns after in the flow's extraction. It moved, resized or removed no spare.
* The first record run of release 1.2's base failed ``electrical``: the setup repair after the clock tree had
  taken out the input buffer of ``axi_aresetn``, so the port met logic directly. The nets between the ports
  and their buffers are now dont_touch from placement on, and the run was stopped and repeated (run 15).
* An ``[[allow]]`` of constant outputs naming ``spare_*`` was tried in a copy of the configuration. The
  structure check failed it, because it matched no finding: the check judges constant outputs at the ports,
  so no exception is listed for the spares.

Not run: density and fill (as in every release), and a timing report of the spare cells themselves, whose
outputs are open.
