t20-w: first full pass
======================

The flow of t20-v16 was taken through detailed routing, filler cells and the GDS, and the whole sign-off ran on the
result in both modes (``make place cts global-route route final views``, then ``signoff run signoff/hawkmoth.toml
--record`` with eight jobs). It is the first run of the design through every stage.

Layout
------

.. code-block:: text

   global route overflow: 85 tracks within the detailed router's share, 0 edges over their tracks
   router violations: 0
   slow setup wns 0.330 tns 0.000
   slow hold wns 0.436 tns 0.000
   fast setup wns 2.893 tns 0.000
   fast hold wns 0.073 tns 0.000

The slack lines are the flow's own final report on its extracted parasitics, the largest for the slow corner and the
smallest for the fast one. The detailed route left no violation. The antenna check after the global route's repair
counted four violations, and sign-off's antenna check on the final layout found none.

Sign-off
--------

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
           note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of sky130_sram_2kbyte_1rw1r_32x512_8
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS hawkmoth: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with the figures setup slack +0.443 ns, hold slack +0.078 ns, 31,753 cells at synthesis, 510,994 um² of cell area,
a die of 5,062,730 um² and 125.4 mW at the typical corner. No item failed, so there is no pending row from this run.

Three notes of the run call for work. The antenna check did not judge the memory inputs, because sign-off read the
kit's LEF, which states no gate area; the flow repairs with its run-time copy, which does. The configuration now names
that copy under ``[[macro]]``, and t20-x is judged with it. Setup and hold on paths through the memories are estimates,
because the memory has a typical view only. DRC did not check the density rules (``decks.density`` is not set).

Not run here: the project's own checks on this layout (scan shift through the final netlist, the floorplan and chain
check, the read-register check), which ``make signoff`` runs since t20-x. The template read-register check would have
failed on this placement: in the placement of the same flow (t20-v16), 124 of the 320 read-data pins reached a
register more than 100 um away.

Next
----

The read registers are moved to their pins after global placement (t20-x), and the full pass is repeated with ``make
signoff``.
