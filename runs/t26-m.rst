t26-m: the trial bases and the spare mixes of release 1.4
==========================================================

Each grade's spare bank holds clusters of spare gates where the metal-only ECO stage needs them (Hawkmoth-TTV
specification, section Spare bank and metal-only ECO). In this release the clusters come from the stage itself: it ran
as a trial (``SPARE_TRIAL=1``) on each grade's routed base, built with the settings of a base with spares but without
the bank, moved the revision strap, sized and placed the patch as on a spare base, listed each cell with its master,
place and estimated slack, and ended before binding. ``scripts/spare_mix.py`` wrote the grade's table from that list
(``make spare-mix SPARE_BANK=0 SPARE_TRIAL=1``, commit 0d39518, where both tables are committed). No ECO synthesis or
equivalence runs inside the base's flow. Sign-off was not run on either trial base. Timing figures are the flow's own
at the slow corner (setup) and the fast corner (hold) on the extracted layout.

Why release 1.3's clusters stood elsewhere
------------------------------------------

Release 1.3 took its clusters from a trial of the ECO that adds cells (run t25-m). That stage places its new cells at
their wire-cost places, repairs them with every master of the library and then legalizes them among the base's cells,
which moves cells of the dense checker rows to the nearest free sites. The stage on spares placed the same patch again
at its own wire-cost places, sized it with the spares' masters alone and never legalized it, so a cell's place in the
trial and in the stage could differ by a cell row or by the width of a crowded region, and the drives differed with the
masters. Bound to the nearest spare of its master, a cell could land up to 403 um from its place (run t25-b). The trial
of this release is the stage on spares itself, stopped before binding, so the clusters stand where the stage puts the
cells and hold the drives that its sizing picks.

Trial bases
-----------

The 88.8 MHz trial base keeps 0.1 ns of setup slack in hand during repair, as a base with spares does (review row M3).
At 100 MHz the settings of the two bases are the same, and the trial base came out equal to the base without spares
that was built beside it in the same session (setup +0.597 ns, hold +0.096 ns on both).

.. list-table::
   :header-rows: 1

   * - figure
     - 88.8 MHz
     - 100 MHz
   * - base setup at ss, hold at ff
     - +0.378, +0.078 ns
     - +0.597, +0.096 ns
   * - strap bits moved by the stage
     - 0 and 1 (``ID`` bits 8 and 9)
     - 0 and 1
   * - changed registers
     - the 20 ``local_fail`` registers
     - the 20 ``local_fail`` registers
   * - patch cells after sizing and buffering
     - 262
     - 275
   * - worst estimated slack of a patch cell
     - +1.408 ns
     - +0.645 ns

The 88.8 MHz trial's sized cells were 123 ``maj3_1``, 19 ``a21o_1``, 15 ``inv_1``, 13 ``buf_2``, 12 ``buf_4``, 10
``nor2b_1`` and 70 others of 25 masters.

Mixes
-----

The writer bins the cells by place on a 100 um grid, and each bin is a cluster at the mean place of its cells, with the
nearest register named beside it for reference. For each master a cluster holds as many spares as it has cells and
half as many again, rounded up, of the next stronger drive. The floorplan check gave the floorplan's cell area and the
free area of each trial base.

.. list-table::
   :header-rows: 1

   * - figure
     - 88.8 MHz
     - 100 MHz
   * - clusters, cluster spares
     - 50, 448
     - 50, 458
   * - bank area: clusters with their ties, flip-flops, general set
     - 6,469 um²: 4,712, 240, 1,516 (12 groups)
     - 6,550 um²: 4,793, 240, 1,516 (12 groups)
   * - floorplan cells, free area
     - 444,914 um², 963,581 um²
     - 444,932 um², 963,581 um²
   * - floorplan cells and bank, bound 47%
     - 46.84%
     - 46.85%
   * - release 1.3's bank, for comparison
     - 514 cluster spares in 63 clusters, 6,586 um² (46.84%)
     - 662 cluster spares in 57 clusters, placed figures not recorded

The 100 MHz bank fits the bound with its full general set, where release 1.3's larger mix would have exceeded it
(review row N2). The writer's bound was seen to fail on a small trial whose clusters and flip-flops exceed the free
area (``make spare-mix-cases``).

.. code-block:: text

   spare mix: 262 trial cells, 448 cluster spares in 50 clusters; bank 6469 um2 (clusters 4712, flip-flops 240,
     12 general groups 1516); floorplan cells 444914 um2 and bank 46.84% of 963581 um2 free, bound 47%
   spare mix: 275 trial cells, 458 cluster spares in 50 clusters; bank 6550 um2 (clusters 4793, flip-flops 240,
     12 general groups 1516); floorplan cells 444932 um2 and bank 46.85% of 963581 um2 free, bound 47%
