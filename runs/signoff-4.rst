Sign-off run 4: revised RTL
===========================

A second review of the plan showed three faults that needed RTL changes after the freeze: a core reset alone
could leave the framer without credits for good, an asynchronous reset assertion could reach SRAM pins and
the other clock domain between clock edges, and a descriptor write could let a cell leave on an eligible time
from the old tolerance. The fixes are a new output ``dep_credit_ready``, three-stage synchronizers on both
reset edges with a synchronous reset on every register, and an eligibility check in the head look-ahead that
puts S back into the heap (review cases 14 to 20 in *Huashan-SHP design review*). This run took the revised
RTL to GDS in a layout folder of its own and through a whole ``signoff run --record``.

Synthesis and outline
---------------------

The synchronous resets put a gate ahead of nearly every register. Synthesis grew from 29,774 to 33,639
cells (5,840 to 5,879 flops) and from 496,253 to 532,470 um2. In the old outline the floorplan then started
at 54.3% utilization, and the layout check refused it against the 53% target::

    FAIL utilization: floorplan utilization 0.543, settings 0.53

The outline was derived again from the new area at 53% and 4:1: the core is 3477.12 x 869.40 um (was
3437.28 x 858.06) and the die 3497.28 x 892.08 um. The power grid now has 46 TopMetal1 straps of each
supply, and the feed points in ``signoff/shaper.toml`` follow them.

Global route
------------

The first route of the revised netlist in the old outline stopped on one Metal2 gcell edge in the hub that
was one track over its adjusted capacity, with free tracks beside it::

    Metal2          173933         58109           33.41%             0 /  1 /  1
    comment: capacity:11 usage:12 congestion:1
    bbox = (1648.8000, 540.0000) - (1656.0000, 547.2000)

The Metal2 reserve went from 65% to 60% (``route_adjustments`` in ``flow/settings.tcl``). Global routing
then had no overflow, and detailed routing ended with no DRC marker in both outlines.

Results
-------

.. code-block:: text

   PASS  crossings    3 of 3 items passed
   PASS  slack        30 of 30 items passed
   PASS  sdc          23 of 23 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   SIGNOFF PASS shaper: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 2 (frozen RTL)
     - run 4 (revised RTL)
   * - setup slack, func, slow corner
     - 0.134 ns
     - 0.221 ns (``u_dsc1`` output to its capture register)
   * - hold slack, worst
     - 0.012 ns (``axi_aresetn`` removal, shift, fast)
     - 0.145 ns (``init_count`` to ``u_sta1`` address, fast)
   * - power, IR drop
     - 21.8 mW, 0.10 %
     - 21.9 mW, 0.11 %
   * - synthesized cells
     - 29,860
     - 33,639
   * - routed cells, cell area
     - 38,933, 659,983 um2
     - 47,725, 730,958 um2 (59.5 % of the core with the SRAMs)
   * - hold cells
     - 1.50 %
     - 1.33 %
   * - mutants overall, control
     - 27 of 30, 17 of 20
     - 30 of 30, 15 of 20
   * - lines, branches
     - 99.1 %, 97.9 %
     - 99.1 %, 97.4 %

The 12 ps hold slack of the base revision came from the reset pins' removal checks, which no longer exist:
every reset path is now a data path, and the worst of them is timed like any other. From the last stage of
the core synchronizer the worst assertion path, at the slow corner in func, ends at a state capture register
with 2.57 ns of slack; from the second stage to the AXI target's ``core_open`` there are 6.69 ns.

The project's own checks passed on this layout: scan shift through all eight chains (seven of 821 or 822 flops
on ``clk``, one of 128 on ``axi_aclk``), the four-state reset check, the hold-cell share (1.33 %), the layout
check and the new reset-pin check (5,879 asynchronous set and reset pins, all tied inactive). Each one's bad
input failed as it should. ``make views`` wrote the LEF, the three corners' Liberty and SPEF, and the SDC.

Five control mutants survive. Three are in the heap: the insert arbitration's ``!upd_valid``, which the
departure's hold on inserts already covers, and two reset values (level-5 node data and level-7 counts) that
no run tells apart. Two are in the new logic: bit 15 of ``now`` in the check of
the sustainable bound, which a run would need 32,768 slots to reach, and the stale mark of the second queued
insert stuck at 1, which only costs an extra look-ahead. The bar (14 of 20) is met.

Not checked here: density (no metal fill is drawn) and the kit's extra DRC rules, left out as at a release.
The equivalence proof of CI now takes an open bit of the reference as don't-care (``tools/README.rst``); the
sign-off ``equiv`` and ``rtl`` checks passed without that allowance.
