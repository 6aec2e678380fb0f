Releases
========

A checkout of main carries no tags, so each release is named by the commit that its build and figures come
from. Commits after that one, up to the next release, change only documents and run records unless the table
says otherwise. To rebuild a release, check its commit out into a worktree of its own and run ``make signoff``
there (see the README, section Building an earlier release).

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 58

   * - release
     - commit
     - release run
     - content
   * - 1.0
     - ``d4c6768``
     - run 10, runs/release-1.rst
     - Base and ECO revisions, every register reset synchronously; 33,639 cells, 21.9 mW on the workload.
       Both revisions SIGNOFF PASS in ``--release`` runs.
   * - 1.1
     - ``ccb6297``
     - run 13, runs/release-2.rst
     - Reset only on control state, 98 clock gates, pins and outline of 1.0; 25,426 cells, 10.1 mW on the
       workload. Base and ECO revisions, signed off in ``--release`` runs (see the record).
   * - 1.2
     - ``12857e1``
     - run 16, runs/release-3.rst
     - 840 spare cells in 42 groups, the look-ahead fix, and a third revision, metal-only, which adds the
       credit hold from spares with every base layer kept; 25,509 cells, 10.8 mW on the workload. The three
       revisions signed off in ``--release`` runs (see the record). Two later commits changed make rules
       that no release build of 1.2 ran: the bad case of the CI equivalence job (``b0c9515``), and the scan
       and reset checks of the metal-only netlist in ``make signoff``, which were run by hand on the release's
       netlist.
   * - 1.3
     - ``522aa9f``
     - run 18, runs/release-4.rst
     - Memory test of the twelve SRAMs over AXI (March C- with mask elements, two backgrounds, a result for each
       SRAM), the credit hold in the RTL, capture as a sign-off mode, and the port boundary fixed at the pins;
       the metal-only revision not carried on; 32,300 cells, 11.8 mW on the workload, 90.6 mW during a memory
       test. Base and ECO revisions.
   * - 1.4
     - ``f86714e``
     - run 20, runs/release-5.rst
     - The 125 MHz speed grade beside 115 MHz on one layout of each revision: the heap's reads and written word
       off the compare's path, the GCRA's sums beside its compare, the memory test's compare without load
       enable, the layout closed at 8.0 ns with sign-off's cell Liberty; ``scan_in`` buffers at the pins;
       30,990 cells, 12.3 / 13.4 mW on the workload, 90.3 / 98.2 mW during a memory test. Base and ECO
       revisions, each in two sign-off configurations.
   * - 1.5
     - ``5f8f99d``
     - run 22, runs/release-6.rst
     - The five-level derivative beside the six-level block: heap level 5 in a thirteenth SRAM, ``u_hp5``, in the
       same outline, pins and power grid, in the memory test as SRAM 12; 30,573 cells and 6,282 flops, 12.55 mW
       on the workload, 83.6 mW during a memory test, signed off at 115 MHz in base and ECO revisions. The
       six-level block is release 1.4's byte for byte and signed off again at both grades.
   * - 1.6
     - ``8df962c``
     - runs 24 and 25, runs/release-7.rst
     - Two RTL mends in both configurations: the AXI target passes a request on only at its handshake, so one
       withdrawn at an AXI reset is not carried out, and the scrub takes ``now`` at its pick, so a departure
       beside a late scrub updates its TATs exactly; the flow times its slow corner at sign-off's scale. Both
       configurations laid out anew; 30,991 and 30,607 cells, 12.10 / 13.15 mW and 12.93 mW on the workload.
       Six configurations signed off (see the record).
