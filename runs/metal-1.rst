Metal 1: the credit hold as a metal-only revision
=================================================

The metal-only revision adds the credit hold of *Huashan-SHP interface* (control word 0x400C) to the routed
base of release 1.2 by rewiring spare cells, so every base layer stays as it is. The RTL change is
``eco/credit_hold.patch`` and the testbench's ``eco/credit_hold_tb.patch``. ``make metal`` runs
``flow/metal_eco.tcl`` on ``7_route.odb`` and writes ``9_metal.odb``, its DEF and netlist, and
``shaper_metal.gds``. This record is of the build at commit ``2dbb665`` (run 15). The stage is deterministic:
two runs on the same base gave the same DEF.

How the stage works
-------------------

No tool computes a functional patch here, so the patch is written in the stage as a gate list in the spare
kinds. The registers that it changes are found by name (``u_dep.credit_count[3:0]``,
``u_dep.dep_credit_ready``, ``u_seq.ack_data[0]`` and the ``u_seq.job_*`` fields), since synthesis keeps
register names. Three decodes that the base already computes are found by their logic function in the base
netlist (``scripts/metal_patch.py``): the CSR page select ``job_addr[15:4] == 0x400``, the inverted cycle-0
register write, and the inverted register answer. Of several equal nets the stage loads the one with the most
setup slack that is still under the library's fanout limit of 8. The same script checks that the D net of
``dep_credit_ready`` is the core's reset release and that the changed registers sit on the free ``clk``.

.. list-table:: The patch, 13 spare gates and one spare flop
   :header-rows: 1
   :widths: 22 14 64

   * - output
     - gate
     - inputs
   * - ``write_select_n``
     - NAND4
     - CSR page select, ``job_addr[3]``, ``job_addr[2]``, ``job_wstrb[0]``
   * - ``write``
     - NOR2
     - cycle-0 register write (inverted), ``write_select_n``
   * - ``data``
     - MUX2
     - ``credit_hold`` (0), ``job_wdata[0]`` (1), select ``write``
   * - ``next``, to the spare flop's D
     - AND2
     - ``data``, reset release
   * - ``hold_n``
     - INV
     - ``credit_hold``
   * - ``ready_next``, ``count_next_0`` to ``_3``
     - AND2 x 5
     - the old D net of ``dep_credit_ready`` and of each ``credit_count`` bit, ``hold_n``
   * - ``read_select_n``
     - NAND4
     - CSR page select, ``job_addr[3]``, ``job_addr[2]``, ``credit_hold``
   * - ``read``
     - NOR2
     - register answer (inverted), ``read_select_n``
   * - ``ack_next``, to ``ack_data[0]``'s D
     - OR2
     - the old D net of ``ack_data[0]``, ``read``

Each gate takes the nearest free spare of its kind to the centroid of the pins it joins, within 400 µm, and
the register takes the nearest free spare flop on ``clk`` (the four flops of the AXI target's groups are on
``axi_aclk`` and are passed over). Every input of a used gate is wired, so no tie sets its function. The
spare flop keeps its clock, scan and tie-high reset pins, so the clock tree and the scan chains do not
change. The new logic sits in groups g08, g18, g22, g31 and g32, around the sequencer's job registers and the
credit counter.

The stage then destroys the wires of every touched net inside an incremental global route and routes the
patch in detail with every other signal and clock net held as a special net. Where that leaves a violation,
it routes again with the signal nets free, and a third time with the clock nets free; it lists each net
outside the patch that moved. It checks that no cell was added, removed, moved, flipped or resized (fill
included), runs the router's check, the antenna check, the scan chains and the heap loop's nets, and times
the block again at both corners on extracted wires. The database takes its name only when all of that
passed.

Report
------

From ``reports/9_metal_eco.rpt``:

.. code-block:: text

    Spares used
      signal          master           instance                              location_um from_centroid
      credit_hold     sg13g2_sdfrbpq_1 spare_g31_ff_1                    (1529.5, 497.1)        33
      write_select_n  sg13g2_nand4_1   spare_g32_nand4_0                 (1235.0, 591.6)        76
      ...
    Nets rerouted (41 of 41 touched)
    Nets outside the patch that the router moved aside (6, routes run: 2)
    Signal wire length: 2703251.0 um before, 2707524.6 um after, 4273.7 um added
    Router: 0 DRC violations, 0 antenna violations
    Cells: 145389 before, 145389 after, 0 changed
    Slew, capacitance and fanout violations: 0

The first detailed route, with every other net held, left 8 spacing violations next to pins. The second, with
the signal nets free, closed them and moved six nets outside the patch a little (``_07620_``, ``_08787_``,
``_14802_``, ``net14947``, ``u_heap.s_conn[1]`` and the tie net ``spare_g08_lo_5``). The 41 touched nets are the 16 new nets, the
spares' old tie nets and Q net, the old D nets of the six changed registers and the base nets that the patch
loads (``job_addr[3:2]``, ``job_wdata[0]``, ``job_wstrb[0]``, the three decodes and the reset release), whose
whole wiring was routed again.

.. list-table:: Slack of the new and changed paths, flow's extraction (ns, before and after)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - endpoint
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - ``credit_hold`` D (the write into the hold register)
     - none, 4.940
     - none, 7.020
     - none, 1.550
     - none, 0.600
   * - ``credit_count[0..3]`` D (the hold into the count)
     - 2.06-2.21, 1.66-1.91
     - 3.51-3.56, 3.35-3.44
     - 0.67-0.83, 1.00-1.17
     - 0.25-0.32, 0.38-0.45
   * - ``dep_credit_ready`` D
     - 6.210, 5.820
     - 7.520, 7.360
     - 1.590, 1.890
     - 0.620, 0.740
   * - ``ack_data[0]`` D (the read-back)
     - 4.870, 4.300
     - 6.960, 6.750
     - 0.870, 1.300
     - 0.330, 0.490
   * - ``dep_credit_ready`` port, against its budget
     - 2.890, 2.890
     - 3.850, 3.850
     - 1.080, 1.080
     - 0.410, 0.410

The block's worst slack did not move: setup +0.299 ns at the slow corner and hold +0.145 ns at the fast corner
in the flow's extraction, before and after. No new path needed a hold buffer, which a metal-only change could
not add.

.. image:: shaper-metal.png
   :alt: metal-only revision with the rerouted nets and the used spares marked

*The metal-only revision: rerouted nets in blue, the 14 spares used in red (``make metal-pictures``). The long
wires to the west are the base nets ``job_wdata[0]`` and ``job_wstrb[0]``, whose whole wiring was routed
again.*

Development runs
----------------

A trial sign-off of the first metal-only layout (on the base of runs/spares-1.rst, run trial-2) passed 22 of
its checks, including frozen with ``base_layers`` and ``placement``, equivalence with the synthesis of the
patched RTL and the RTL check, but failed ``electrical``: the inverted register answer had been taken from a
net with 8 loads, and the patch made it 9, over the library's limit. The stage now loads such a net only
below the limit and stops on any fanout violation. ``make metal-fault`` takes every spare multiplexer's
select off its tie, and the stage stops with ``no free sg13g2_mux2_1 within 400 um``.

Sign-off
--------

``signoff/shaper_metal.toml`` (``shaper-metal``) includes the locked limits and holds the base's targets. Its
``[frozen]`` table starts from the routed base. The ``--record`` run of run 15 passed all 30 checks that
apply, and the release run of run 16 all of them with nothing open (runs/release-3.rst). The frozen check of
run 15:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
         ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes, placement 0 changes,
         base_layers 0 changes, clock_tree 0 changes, layer/TopVia1 0 changes, layer/TopMetal1 0 changes
         cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 47

Equivalence proved the 5,880 registers of the netlist against the synthesis of the patched RTL (25,274
cells), with ``scan_en`` at 0. The function checks ran on the patched RTL and testbench, and the credit-hold
case, at the end of ``test=framer_reset``, passed in Verilator, in the four-state simulator and in the
gate-level check of the revision's netlist. It resets the framer alone in mid-traffic with 1,024 connections
backlogged: the hold was in force from the set's response to the clear, 5 cells were dropped by the framer,
and 153 departures followed in the 3,000 cycles after the clear with the framer at most full (8 of 8).

.. list-table:: Run 15, metal-only against base
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base
     - metal-only
   * - setup slack, slow corner
     - +0.371 ns
     - +0.371 ns
   * - hold slack, fast corner
     - +0.144 ns
     - +0.144 ns
   * - power on the workload, IR drop
     - 10.79 mW, 0.077%
     - 10.80 mW, 0.077%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - port slack, framer input (setup)
     - 1.995 ns
     - 1.551 ns

The scan chains shift through the revision's netlist (``make scan-shift`` with
``ROUTED_NETLIST=build/pnr/9_metal.v``: all eight chains, 849 and 148 bits out as shifted in) and the
four-state reset check passes on it (``make reset-x``). Both were run by hand on the working build, whose
netlist equals the release run's, and ``make signoff`` runs them after release 1.2. Not run on this revision:
``make spares-check``, whose rule that every spare sits on its ties no longer holds for the 14 used ones.
