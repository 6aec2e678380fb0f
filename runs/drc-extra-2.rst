DRC 2: the kit's extra rules on release 1.6's layouts
=====================================================

Release 1.6 was signed off with the kit's main DRC deck only (590 rules, in every sign-off run), since the
extra rules were stopped beside the release runs for memory. We built both configurations' layouts again at
``3265550``, whose RTL, flow and constraints are release 1.6's, with ``make layout eco`` and
``make layout eco VARIANT=fl5`` at 8 threads, and ran ``make drc-extra`` at ``d557be6`` on each configuration
alone, the base and the ECO revision side by side. The first try of ``make drc-extra`` on this fresh build stopped at once, because
the target wrote its logs into a sign-off folder that no run had made yet. It now makes the folder (``d557be6``).

.. code-block:: text

   shaper-drc-extra-base       PASS  drc  3 of 3 items passed, 4728 s
   shaper-drc-extra-eco        PASS  drc  3 of 3 items passed, 4811 s
   shaper-fl5-drc-extra-base   PASS  drc  3 of 3 items passed, 3925 s
   shaper-fl5-drc-extra-eco    PASS  drc  3 of 3 items passed, 4000 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x16_c2_bm_bist,
                 RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked

.. list-table::
   :header-rows: 1

   * - figure
     - six-level base
     - six-level ECO
     - derivative base
     - derivative ECO
   * - KLayout rules run (main and extra)
     - 862
     - 862
     - 862
     - 862
   * - markers
     - 0
     - 0
     - 0
     - 0
   * - shapes of the database missing from the GDS, cells that differ
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - run time
     - 79 minutes
     - 80 minutes
     - 65 minutes
     - 67 minutes

The six-level pair ran beside a CI run, which explains its longer time. All four layouts are clean under the
extra rules, which closes release 1.6's open item.

The layouts were not compared bit for bit with release run 24's, since no checksum of that build was kept. They
come from the same sources at the same thread count, and the ECO stage touched the same instances as in run 24
(193 of 49,414 and 189 of 48,599). Not checked, as in DRC 1: the density rules (the block draws no fill) and the
inside of the kit's SRAM macros.
