Boundary 1: a port boundary that stays put
==========================================

From release 1.1 to 1.2 every one of the block's 350 port arcs moved, ``enq_ready``'s clock-to-output by
+1.27 ns, because the logic behind each port was placed and buffered anew, and the buffers of ``axi_aresetn``
and ``dep_credit`` sat 1.2 and 0.7 mm from their pins. Release 1.3 places the boundary before anything else
(*Huashan-SHP specification*, section Port boundary): every port's buffer on the free site nearest its pin,
every port flop beside it, both fixed before global placement, and every output from a flop. The figures
below are from the base layout of release 1.3 (run 17) and its views, built from sign-off's parasitics.

Distances
---------

The layout check (``make check-layout``) measures every port against the limits derived in the
specification, and fails a buffer moved off its pin in its bad case (``make check-layout-bad``, 154 µm off
``dep_valid``'s pin).

.. code-block:: text

    PASS port-buffers: 169 port buffers fixed, worst 28.7 um from its pin (enq_conn[0]), limit 30.0 um
    PASS port-flops: 385 port flops, worst 68.0 um from its edge (u_dep.dep_conn[0]$_DFFE_PP_ of dep_conn[0]), limit 80.0 um

The 385 port flops are the 60 flops that drive outputs and the flops that capture an input, 325 of them, most
of them the AXI target's request registers. Two ports have no buffer of their own: the clocks start their trees
at the pins. ``scan_in`` takes its buffer when the chains are stitched, which is after the check, and
``scan_out`` comes from the chains' last flops, which the stitching picks by location.

Trials
------

The first version of the boundary had no delay cell between an output flop and its buffer. Hold repair after
the tree then put up to three buffers into nine output arcs, because the port budgets count from the mean clock
arrival and a flop at the pin launches early, so each output now has an ``sg13g2_dlygate4sd2_1`` fixed beside
its flop. With the memory test added, the first global route was one Metal4 track short under ``u_lnk1``, where
the test's multiplexers and ties crowd the narrow macro's pins; the Metal4 route adjustment went from 0.15 to
0.10, and routing has been clean since.

Arcs against release 1.2
------------------------

``make views-compare-release`` compares the base's LEF and slow Liberty view with release 1.2's, both from
sign-off's parasitics (``views/release-1.2/``). Without the antenna lines the two LEF files are identical. Of
the 350 port arcs, 349 moved by 1 ps or more, and 187 by more than 0.2 ns, each listed in
runs/boundary-1-arcs.txt:

.. list-table:: Arcs that moved by more than 0.2 ns, by class (slow corner, current minus release 1.2)
   :header-rows: 1
   :widths: 32 10 20 38

   * - arcs
     - count
     - change
     - cause
   * - clock to output, ``dep_*`` and ``enq_ready``, late and early
     - 24, 24
     - -1.06 to -2.68 ns, -0.35 to -1.00 ns
     - the output flops now sit beside their pins, and ``enq_ready``, once ``core_ready && !pending`` from the
       sequencer, comes from a flop of its own
   * - clock to output, AXI, late and early
     - 37, 28
     - -0.78 to -1.22 ns, -0.20 to -0.45 ns
     - the same; the three readies were an AND of a flop and ``core_open`` and are now port flops
   * - clock to output, ``scan_out``, late and early
     - 5, 5
     - -0.51 to +0.57 ns
     - the chains were stitched anew around 1,122 more flops
   * - input setup, ``enq_*``, ``dep_credit`` and AXI
     - 28
     - -0.20 to -0.55 ns
     - the capture flops are fixed near their buffers, so the path from the pin is shorter
   * - input hold, the same ports
     - 29
     - +0.21 to +0.69 ns
     - the same shorter path, so the chip must hold the inputs longer (most at ``s_axi_bready``); every one
       stays inside the port budget of the integration notes
   * - input setup and hold, ``scan_in``
     - 5
     - -0.31 to +0.44 ns
     - the chains' new first flops
   * - minimum period, ``clk`` and ``axi_aclk``
     - 2
     - +0.27 and -0.47 ns
     - the memory test and the new placement; the base's setup slack fell from +0.371 to +0.250 ns

The clock trees' insertion moved by under 0.1 ns. The chip must time release 1.3 with its own models once more.
From this release on, the arcs follow the pins' own buffer and flop, so a later placement of the core moves
them only by the flop's clock arrival.

Extraction of the views
-----------------------

The views now take sign-off's parasitics of the same database, one corner a session, with checks that the file
fits its corner and the database (``make views-parasitics-bad`` shows each check failing on a bad file).
Release 1.2's slow view regenerated that way differed from its flow-extracted original by at most 0.116 ns
(the hold of ``axi_aresetn``), so about a third of the 0.3 ns that release 1.2 noted between the views and
sign-off came from the extraction.

Not covered
-----------

``scan_in``'s buffer is placed at stitching and not fixed at the pin, and ``scan_en``'s tree takes a delay cell
at its root after the hold repair. The arcs of the ECO revision follow the base's, with the ECO's own models.
