t31-r: release rebuild of release 1.9
=====================================

``make signoff`` ran in a clean checkout placed beside the lock, with ``build/`` in a new folder. The layouts, views
and the revisions' netlists were built first at commit 8e20500, by the prerequisites of ``make signoff`` and ``make
final eco-layout fix-layout eco-fix-layout views-grade dropin`` at each grade, both grades side by side. The checkout
was then fast-forwarded to c0f5a79, which adds the sign-off record of run t31-a and the bench's lane cases on all ten
memories, and ``make signoff`` ran from there. Its eight final DEFs equal run t31-a's by ``cmp``.

.. code-block:: text

   [88.8] SIGNOFF PASS hawkmoth: 31 passed; not applicable: frozen, levels, faults
   [100] SIGNOFF PASS hawkmoth_100: 31 passed; not applicable: frozen, levels, faults
   [88.8] SIGNOFF PASS hawkmoth_eco: 32 passed; not applicable: levels, faults
   [100] SIGNOFF PASS hawkmoth_eco_100: 32 passed; not applicable: levels, faults
   [100] SIGNOFF FAIL hawkmoth_fix_100 (not signed off): 31 passed; failed: record; not applicable: levels, faults
   [88.8] SIGNOFF FAIL hawkmoth_fix (not signed off): 31 passed; failed: record; not applicable: levels, faults
   [100] SIGNOFF PASS hawkmoth_eco_fix_100: 32 passed; not applicable: levels, faults
   [88.8] SIGNOFF PASS hawkmoth_eco_fix: 32 passed; not applicable: levels, faults

``make signoff`` ended with exit 2, for two causes.

- The record runs of run t31-a recorded the checks that give the main figures but not the frozen and goals checks, so
  the record still held release 1.8's count of the cells that 0x03 adds:

  .. code-block:: text

     fail eco_cells_added_or_moved: 40, recorded as 25 (within 0.5)

  The fix configurations recorded that figure with ``--record --only frozen,goals`` on run t31-a's build (33 at
  88.8 MHz, 40 at 100 MHz), and commit 204cb55 carries it.
- The 100 MHz context check refused the base set's models, which were more optimistic on hold than the flat timing
  by 24.6 ps (``layer_argb[17]``) and 13.4 ps (``layer_argb[22]``) at the slow corner and by 12.7 ps at the typical
  corner, with the 10 ps guard band. The check stops at the first set, so the other three 100 MHz sets were not timed
  there. Raising the 100 MHz guard band to 40 ps gave a worst optimism of 2.1 ps on the base set of run t31-a's build,
  and commit e5d9804 carries it.

The checkout was fast-forwarded to 204cb55 while the 88.8 MHz grade's ECO revision with the fix was being signed off,
which read neither changed file. After ``make signoff`` ended, the fix configurations of both grades were signed off
again with ``signoff run ... --release`` into their own folders, and ``make views-grade context-timing parent-layout
GRADE=100`` ran in the same build. The grade's ``make spef-check`` had already remade the views with the new guard
band before the run ended.

.. code-block:: text

   SIGNOFF PASS hawkmoth_fix: 32 passed; not applicable: levels, faults
   SIGNOFF PASS hawkmoth_fix_100: 32 passed; not applicable: levels, faults

With 40 ps at 100 MHz all four sets of the grade pass the context check, with a worst optimism of 2.1 ps and a worst
pessimism of 42.0 ps, and the parent layout passes for all four. Every other project check of both grades passed in
the first run, each bad case failing as it must, and so did the revisions' bench, 71 runs at each grade.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 0x01
     - 0x02
     - 0x03
     - 0x04
   * - setup slack at ss, functional, 88.8 / 100 MHz (ns)
     - +0.770 / +0.669
     - +0.762 / +0.527
     - +0.765 / +0.680
     - +0.756 / +0.533
   * - setup slack at ss, scan shift, 88.8 / 100 MHz (ns)
     - +2.846 / +2.322
     - +2.835 / +2.322
     - +2.846 / +2.322
     - +2.829 / +2.322
   * - hold slack at ff, 88.8 / 100 MHz (ns)
     - +0.085 / +0.063
     - +0.083 / +0.062
     - +0.085 / +0.063
     - +0.084 / +0.061
   * - workload power at tt, 88.8 / 100 MHz (mW)
     - 77.41 / 88.30
     - 77.48 / 88.38
     - 77.41 / 88.31
     - 77.48 / 88.39
   * - cells at synthesis
     - 32,915
     - 33,370
     - 33,001
     - 33,380
   * - cells added or moved on the start, sign-off, 88.8 / 100 MHz
     -
     - 0 / 0
     - 33 / 40
     - 0 / 0
   * - mutants caught, all and control
     - 29/30, 20/20
     - 29/30, 20/20
     - 29/30, 19/20
     - 29/30, 20/20

Release 1.8's 88.8 MHz base had +0.262 ns of setup and its 100 MHz base +0.565 ns (run t30-r). The clock slew at the
typical corner is 131.1 ps at 88.8 MHz and 135.9 ps at 100 MHz, the static drop 0.090% and 0.102%, and the hand-off
SPEFs agree with sign-off's insertion delays to 0.0 ps at every corner of every set. The mutant that survives in every
configuration is ``return_out_valid`` without its reset, and the fix configurations' control draw adds
``read_fetch_held`` without its reset.

Not run: a single uninterrupted ``make signoff`` at 204cb55. The reset sweep is not part of ``make signoff``; it ran in
run t31-a and in CI.
