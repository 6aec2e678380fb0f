Sign-off run 1
==============

The first whole ``signoff run`` took the layout of commit ``241ca02`` (RTL ``cfc1a67`` plus assertion
changes), rebuilt with ``make layout`` into a build folder of its own, through every check in both modes
at the slow, typical and fast corners. It took 21 minutes on 8 threads with the kit's extra DRC rules
left out, as at a release of a block over 10,000 cells. Twenty-six checks passed and four failed.

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output":
                s_axi_bresp[0], s_axi_bresp[1], s_axi_rresp[0], s_axi_rresp[1]
           fail unread_input: 10 unread inputs not listed under [[allow]] what = "unread_input":
                s_axi_araddr[0], s_axi_araddr[1], s_axi_arprot[0], s_axi_arprot[1], s_axi_arprot[2] and 5 more
   FAIL  sdc          21 of 23 items passed
           fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
   FAIL  rtl          4 of 6 items passed
           fail registers: 812 of 4906 registers' next states differ from the RTL:
                u_heap.step[6].memory_write.pair_right[0], ... and 807 more
           note: 954 registers of the RTL have no partner: u_heap.tok_sib_valid[0], ...
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for shaper: run once with --record, and commit it

Causes and fixes
----------------

The constant and unread AXI bits are the interface specification's: every response is OKAY, registers are
whole 32-bit words, and the protection bits are ignored. They are now listed under ``[[allow]]`` with that
reason.

The locked port limits give the scan ports a budget only in shift. In func the chains' first and last flops
still reach ``scan_in`` and ``scan_out``, and the SDC gives them 2.174 ns, the share of the cycle that shift
gives them (10 of 40 ns). A ``[[timing.port]]`` entry for ``scan_*`` in func now states that budget.

The rtl check could not pair the heap's per-level register arrays, which live in generate blocks, with the
netlist's flops, so every next state that reads them came out different. The equivalence checker proves the
placed netlist equal to the RTL in every CI run, and the routed one was proved equal as well, so the heap is
listed under ``[[retimed]]``, as the machine's notes advise for registers that the checker proves.

A check-only run of structure, sdc and rtl on the same layout then passed all three. The record row is
written by run 2.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typical / fast
     - 0.278 / 2.992 / 3.604 ns
   * - hold slack, worst (shift, fast corner, ``axi_aresetn`` removal)
     - 0.040 ns
   * - clock skew, latency, slew at typical
     - 0.207 ns, 1.606 ns, 58 ps
   * - power (workload), static IR drop
     - 22.0 mW, 0.14 % (1.7 mV)
   * - cells placed, cell area, utilization
     - 38,833, 657,829 um2, 58.5 %
   * - DRC, LVS
     - 0 markers, clean
   * - mutants, coverage
     - 27 of 30 and 16 of 20; 99.2 % lines, 97.8 % branches

Not checked here: density (no metal fill is drawn), the kit's extra DRC rules (they passed on the earlier
layout of ``cfc1a67`` in a separate 76-minute run), and anything of the ECO revision.
