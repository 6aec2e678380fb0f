Memory test 1: the built-in test of the twelve SRAMs
====================================================

Release 1.3 tests its twelve SRAMs itself (*Huashan-SHP interface*, section Memory test, and *Huashan-SHP
specification*, section Memory test). A row sequencer drives each row of SRAMs through a multiplexer in front
of the functional pins, a checker beside each SRAM registers the bit-by-bit compare and keeps the first
failure, and the control at 0x4010 to 0x401C holds the core in reset and answers the AXI target while a test
runs. The figures below come from the ``--record`` runs of release 1.3 (run 17, commit ``aa631d1``) and from
the base layout that they judged, unless another run is named.

Faults found and attributed
---------------------------

The bench (``tb/shp_sram_models.sv``) models the four macros itself, with one plantable fault per instance,
and sign-off takes that model for the RTL bench and for its gate-level runs. ``test=mbist_faults`` runs six
rounds. In round k SRAM n holds fault kind (n + k) mod 6 (stuck-at 0, stuck-at 1, alias, transition,
coupling, none), so every SRAM meets each fault once and is clean once, and two SRAMs are clean in every
round. The faults sit at the ends of each SRAM's address range and word (words 1 to 3 and the last two,
bits 0, 1, 15 and 63), and in the 64-word heap SRAMs at words 62 and 63, which the 256-address heap row
drives. The bench computes each fault's first failing read with its own model of the march and checks the
fail bits of 0x4014, and 0x4018 and 0x401C of every SRAM, failing or clean.

.. code-block:: text

    mbist_faults: round 0, fail bits 7df, 0:stuck-at-0@511.63 1:stuck-at-1@510.63 2:alias@510.0 3:transition@3.0 4:coupling@511.15 ...
    mbist_faults: round 1, fail bits bef, 0:stuck-at-1@1.0 1:alias@511.0 2:transition@511.63 3:coupling@1.0 5:stuck-at-0@2.1 ...
    ...
    mbist_faults: round 5, fail bits fbe, 1:stuck-at-0@2.1 2:stuck-at-1@1.0 3:alias@511.0 4:transition@511.15 5:coupling@1.0 ...
    mbist_faults: a fault that appears in the heap row's solid background is reported there

Every planted fault was found in its own SRAM alone, at the planted address and bit, on the RTL in the bench
and in the four-state simulator. Sign-off's first whole runs of release 1.3 (trial-3, commit ``a048c99``) read
every SRAM as clean at gate level: the flattened netlist names a macro ``\u_u_sta0.u_mem``, and the model did
not find its instance behind the added prefix, so ``test=mbist_faults`` failed there. With the model fixed
(``2bc6cd5``) every run passed on the synthesized and the routed netlist from three random starts and from all
ones, in run 17 as in the gate-level run before it.

The bench's checks were seen to fail on bad inputs: with the stuck-at faults made inert ``test=mbist_faults``
fails (``word 4014 reads 071c0002, expected 07df0002``), and with a stuck-at reported one bit off it fails on
the detail word. The configuration also holds a ``[[fault]]``, a bit of ``u_lnk0`` stuck in the model
(``tests/faults/mbist_stuck_lnk0.patch``), which must fail the bench, and sign-off's faults check passed on it.

The mode change
---------------

``test=mbist`` runs a test on clean SRAMs in mid-traffic and checks the ports and registers at every edge
against the interface. S came within the 4 cycles after ``bvalid`` that the interface allows, F came 14,340
cycles after S, and initialization ended 514 cycles after F. The run also takes a core reset and an AXI reset
each alone in mid-test, a second start, a write with ``wstrb`` 0, status reads during the test and in the
first cycle after each end, and traffic afterwards with the bench's checks on every departure.

Time, power and drop
--------------------

A test takes 14,340 cycles, 124.7 µs at 115 MHz, and initialization adds 514. The power and static drop come
from sign-off's power and IR checks with the activity of ``test=mbist`` between S and F
(``signoff/shaper_mbist_power.toml``, run at commit ``c42bb16`` on the base layout of run 17), at the typical
corner:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - memory test
     - workload (run 17)
   * - total power
     - 90.64 mW
     - 11.80 mW
   * - SRAMs
     - 44.88 mW
     -
   * - registers
     - 26.00 mW
     -
   * - clock tree
     - 15.52 mW
     -
   * - combinational logic
     - 4.25 mW
     -
   * - static drop, VDD
     - 0.230% (2.76 mV)
     -
   * - static drop, VSS
     - 0.205% (2.47 mV)
     -

The test draws about 76 mA at 1.2 V for 124.7 µs, 11.3 µJ in all. The review's estimate was 65 to 75 mW
(design review case 76). The registers take more than it assumed, because the hold keeps every clock gate
with a reset term open for the whole test. The drop stays far inside the 3% limit. These figures rest on the
kit's typical SRAM Liberty and a simulation without cell delays, so they are estimates. In traffic the
memory test's 15 clock gates were open in 0.01% of the workload's cycles (``make gate-activity``), the reset
cycles only.

Timing and placement
--------------------

A first synthesis put the row's decode of element and phase ahead of the 64-load mask nets and read
-4.218 ns. The rows now drive the SRAMs from registers, and synthesis reads -0.522 ns on a sequencer path, as
before the test. Behind a 512-word macro the read arrives 6.4 ns into the cycle, so each checker registers
the bit-by-bit compare at the SRAM's pins (design review case 74). Those registers and their XOR gates sit in
a placement band along their SRAM's pins. In the base layout the test's registers lie as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - cells
     - where
   * - compare registers and XORs
     - in their SRAM's band, three or four rows deep along its pins
   * - other checker registers
     - between their SRAM and the control, up to about 1.3 mm from the SRAM (``u_lnk3``), since they feed
       the control's detail multiplexer
   * - state and descriptor sequencer
     - centre (1859, 579) µm, below the middle of the north row
   * - link sequencer
     - centre (2087, 531) µm, west of the link row
   * - heap sequencer
     - centre (1991, 274) µm, above the middle of the heap row
   * - control
     - centre (1220, 467) µm, in the hub near the sequencer's register access

Sign-off timed every test path in ``func`` with no exception, and the base met setup by +0.250 ns and hold by
+0.156 ns.

Mutants
-------

In trial-3 the new draw caught 29 of 30 over all modules and 18 of 20 in control logic. Mutant 95 loaded the heap
row's late background register on the wrong condition. It changes a report only when the first failure is
the first read of the solid background, so ``test=mbist_faults`` now ends with a fault in ``u_hp6`` that
appears after the checkerboard has passed, and must be reported there (``aa631d1``), and run 17 caught 29 of 30
and 19 of 20. Survivor 7 is release
1.2's survivor 5 (the inverted clock of level-4 node 14's gate), and 90 is release 1.1's, with their
arguments in runs/mutants-2.rst.

Not covered
-----------

The macros' physical bit order is not in the kit, so the checkerboard is a logical one. Coupling between two
bits of the same parity in one word is not sensitized. The fault models act at the macro's pins, so a fault
inside the macro's own periphery is covered only as far as it looks like one of the five kinds.
