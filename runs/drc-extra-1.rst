DRC 1: the kit's extra rules on both layouts
============================================

A whole or release sign-off run of a block over 10,000 cells runs the kit's main DRC rules alone. The extra
rules had last run on an early layout before the RTL freeze. We ran them once on each routed layout of sign-off
run 8 (hold margin 0.13 ns, commit ``327ee6d``): ``make drc-extra`` on copies of ``shaper.gds``,
``7_route.def``, ``shaper_eco.gds`` and ``8_eco.def``, each revision in a sign-off run of its own with
``signoff/shaper_drc_extra.toml`` (``--only drc``), side by side.

.. code-block:: text

   signoff 1.6d: shaper-drc-extra-base (block, ihp-sg13g2)
   PASS  drc          3 of 3 items passed, 3566 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x16_c2_bm_bist,
                 RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked
   signoff 1.6d: shaper-drc-extra-eco (block, ihp-sg13g2)
   PASS  drc          3 of 3 items passed, 3603 s

.. list-table::
   :header-rows: 1

   * - figure
     - base revision
     - ECO revision
   * - KLayout rules run (main and extra)
     - 862
     - 862
   * - markers, in all nine rule groups
     - 0
     - 0
   * - shapes of the database missing from the GDS
     - 0
     - 0
   * - run time
     - 59 minutes
     - 60 minutes

A release run of the same layout ran 590 rules of the main deck alone, also with no marker. Both layouts are
clean under the extra rules, so nothing in the flow needed a change.

Not checked: the kit's density rules, because the block draws no metal or Activ fill and the chip's fill
covers it (*Huashan-SHP integration notes*, section Fill and density), and the inside of the kit's SRAM macros,
which both decks treat as black boxes. The layouts of the release runs 9 and 10 were rebuilt from a clean
checkout and have the same ``7_route.def`` and ``8_eco.def`` as run 8 (equal checksums), so these results hold
for them; their GDS was not checked again with the extra rules.
