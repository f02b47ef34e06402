t25-m: the trials for the spare mix
===================================

The spare bank of each grade holds clusters of spare gates in the mix and at the places that a trial of the ECO needed
(Hawkmoth-TTV specification, section Spare bank and metal-only ECO). These trials ran the ECO that adds cells, release
1.2's stage, on each grade's base built without spares but with the settings of a base with spares, and
``flow/spare_mix.tcl`` wrote the grade's table from the result. Sign-off was not run on any trial. Timing figures are
the flow's own at the slow and fast corners on the extracted layout.

Trials
------

At 88.8 MHz the settings of a spare base differ from release 1.2's, since repair keeps 0.1 ns of setup slack in hand.
``make spare-mix SPARE_BANK=0 SPARE_TRIAL=1`` therefore lays the base out again with that margin and runs the ECO on
it. At 100 MHz repair already keeps 0.4 ns in hand and nothing else differs, so the trial is release 1.2's ECO on the
layout of run t24-a, rebuilt identically (run t24-e).

.. list-table::
   :header-rows: 1

   * - figure
     - 88.8 MHz
     - 100 MHz
   * - base setup at ss after the tree, after global routing, final
     - +0.718, +0.301, +0.090 ns
     - +0.644, +0.584, +0.365 ns
   * - base hold at ff
     - +0.087 ns
     - +0.093 ns
   * - ECO cells added, stage count
     - 277, none removed
     - 281, one removed (269 by sign-off's count in run t24-e)
   * - ECO nets rerouted, stage count
     - 1,029
     - 1,147
   * - ECO setup at ss, hold at ff
     - +0.090, +0.089 ns
     - +0.363, +0.093 ns
   * - router violations of the ECO
     - 0
     - 0

On the 88.8 MHz trial base the ECO removes no old cell, where release 1.2's removed eleven. Its setup slack is
+0.090 ns, as the base's, with a slew of 1.55 ns on ``_25354_/X`` against a limit of 1.49 ns. The read-data bit 8 that
the ECO rebuilds only just meets its setup on this base, even with cells that the ECO adds and sizes itself.

.. code-block:: text

   cells added 277
   cells removed 0
   cells resized 0
   cells moved 0
   nets rerouted 1029
   base:
   slow setup wns 0.090 tns 0.000
   slow hold wns 0.390 tns 0.000
   fast setup wns 2.778 tns 0.000
   fast hold wns 0.087 tns 0.000
   ECO:
   slow setup wns 0.090 tns 0.000
   slow hold wns 0.390 tns 0.000
   fast setup wns 2.780 tns 0.000
   fast hold wns 0.089 tns 0.000

Mix
---

The table counts the trial's cells by master before the repair of the ECO stage (the synthesized patch) and after it,
and each cluster holds 1.5 times the larger count, rounded up.

.. list-table::
   :header-rows: 1

   * - figure
     - 88.8 MHz, attempt 3b (commit be841df)
     - 88.8 MHz, attempt 4 (commit 642cc04)
     - 100 MHz
   * - trial's cells before and after repair
     - 231, 277
     - 231, 277
     - 228, 281
   * - clusters
     - 50
     - 63
     - 57
   * - cluster spares
     - 510
     - 514
     - 662
   * - read-data cells of the revision byte
     - 17 cells in one cluster of 31 spares beside the read multiplexer, named ``_24622_``
     - 13 cells in 11 clusters of 27 spares, each beside the base cell that it connects to
     - binned with the other cells
   * - ``maj3_1``, ``maj3_2``, ``maj3_4`` spares
     - 214, 2, 2
     - 214, 2, 2
     - 208, 109, 13

The 100 MHz trial's repair made 70 ``maj3_2`` and 7 ``maj3_4`` of the majority chains (run t24-e), and the mix keeps
those drives. The 88.8 MHz trial's repair made one ``maj3_2`` and one ``maj3_4``, so its clusters hold ``maj3_1`` but
for two spares of each stronger drive.

The way the trial's cells become clusters changed with the attempts of run t25-b. In attempt 1 each cell went to the
cluster of the changed register that its fan-out reaches, and the 88.8 MHz trial's placement differed from the spare
base's. From attempt 2 on, the clusters stand where the trial placed its cells, in bins of 100 um named by the nearest
flip-flop, with 1.5 times the larger of the counts before and after repair, and the 88.8 MHz trial is laid out with
the settings of the spare base. In attempt 3b the read-data cells of the revision byte stood in one cluster beside the
read multiplexer. The trial spreads those cells along the long path of the base that they follow, so the spares of a
single cluster stood far from the places that the patch wanted, and attempt 4 gives each of them a cluster of its own,
named by the nearest cell of the base that it connects to. The second 88.8 MHz trial, for attempt 4, gave 277 cells
again.

Not run
-------

Sign-off was not run on either trial, and the slew on ``_25354_/X`` was not followed up, since no grade kept its bank.
The 100 MHz table was not written again for attempt 4, which ran at 88.8 MHz alone. The placed figures of the 100 MHz
bank were not recorded.
