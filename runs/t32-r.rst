t32-r: release rebuild of release 1.10
======================================

``make signoff`` ran in a clean checkout placed beside the lock, with ``build/`` in a new folder. The layouts, views
and the revisions' netlists were built first at commit 667b22a, by the prerequisites of ``make signoff`` and ``make
final eco-layout fix-layout eco-fix-layout views-grade dropin`` at each grade, both grades side by side. The checkout
was then fast-forwarded to 273d971, which adds the sign-off record of run t32-a, the bench's lane cases and the
documents, and ``make signoff`` ran from there. No commit between the two changes an input of a layout stage, and the
eight final DEFs equal run t32-a's by ``cmp``.

.. code-block:: text

   [100] SIGNOFF PASS hawkmoth_100: 31 passed; not applicable: frozen, levels, faults
   [88.8] SIGNOFF PASS hawkmoth: 31 passed; not applicable: frozen, levels, faults
   [88.8] SIGNOFF PASS hawkmoth_eco: 32 passed; not applicable: levels, faults
   [100] SIGNOFF PASS hawkmoth_eco_100: 32 passed; not applicable: levels, faults
   [88.8] SIGNOFF PASS hawkmoth_fix: 32 passed; not applicable: levels, faults
   [100] SIGNOFF PASS hawkmoth_fix_100: 32 passed; not applicable: levels, faults
   [88.8] SIGNOFF PASS hawkmoth_eco_fix: 32 passed; not applicable: levels, faults
   [100] SIGNOFF PASS hawkmoth_eco_fix_100: 32 passed; not applicable: levels, faults

``make signoff`` ended with exit 2 for one cause. The 88.8 MHz context check refused the base set's models, which
were more optimistic on hold than flat timing with the guard band of 10 ps, at eight inputs in functional mode:

.. code-block:: text

   [88.8] FAIL  layer_argb[9] hold: model optimistic by 0.0264 ns (flat 1.8331, model 1.8595)
   [88.8] FAIL  layer_argb[10] hold: model optimistic by 0.0252 ns (flat 1.1204, model 1.1456)
   [88.8] FAIL  layer_argb[24] hold: model optimistic by 0.0212 ns (flat 0.8899, model 0.9111)

The check stops at the first set, so the other three 88.8 MHz sets were not timed there, and the parent layout of the
grade did not run. Commit 18ea4da gives the 88.8 MHz models the 40 ps band of the 100 MHz grade, and ``make views-grade
context-timing parent-layout GRADE=88.8`` ran again in the same build. All four 88.8 MHz sets then passed the context check at every corner in both modes (worst optimism 2.1 ps, pessimism 42.3 ps), and the parent layout passed for all four.

Every other project check of both grades passed, each bad case failing as it must, and so did the revisions' bench,
71 runs at each grade, and the 100 MHz context check (worst optimism 2.2 ps, pessimism 42.4 ps) and parent layout.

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
     - +0.815 / +0.737
     - +0.808 / +0.738
     - +0.813 / +0.737
     - +0.803 / +0.735
   * - setup slack at ss, scan shift, 88.8 / 100 MHz (ns)
     - +1.380 / +1.767
     - +1.380 / +1.766
     - +1.372 / +1.764
     - +1.371 / +1.766
   * - hold slack at ff, 88.8 / 100 MHz (ns)
     - +0.085 / +0.081
     - +0.076 / +0.091
     - +0.083 / +0.083
     - +0.075 / +0.091
   * - workload power at tt, 88.8 / 100 MHz (mW)
     - 79.31 / 88.95
     - 79.39 / 89.04
     - 79.33 / 88.95
     - 79.41 / 89.05
   * - cells at synthesis
     - 33,258
     - 33,490
     - 33,222
     - 33,498
   * - cells added or moved on the start, sign-off, 88.8 / 100 MHz
     -
     - 0 / 0
     - 42 / 38
     - 0 / 0
   * - mutants caught, all and control
     - 29/30, 17/20
     - 29/30, 17/20
     - 29/30, 19/20
     - 29/30, 19/20

Release 1.9's 88.8 MHz base had +0.770 ns of setup and its 100 MHz base +0.669 ns (run t31-r). The worst path of the
scan shift mode is now the reset input's budget to the origin clock gate of lane 7, timed by ``set_max_delay`` at the
grade's period through a chain of buffers across the die, where release 1.9's worst shift path left +2.846 ns. The
workload power at 88.8 MHz rose by 1.9 mW against release 1.9, within the 85 mW limit. The clock slew at the typical corner is 149.0 ps at 88.8 MHz and 139.3 ps at 100 MHz, the static drop 0.090% and 0.102%, and the hand-off SPEFs agree with sign-off's insertion delays to 0.0 ps at every corner of every set.

Mutants
-------

The rebuild's mutant check caught 29 of 30 mutants in every configuration and 17 of 20 in the control draw, above the
limits of 85% and 70%. Its survivors were ``return_out_valid`` without its reset, ``pending_short`` of lane 9 stuck at
0, bit 1 of the next ``read_waited`` of lane 1 inverted, and a memory's read gate without its opening during reset.
Commit 6948c53, after the release commit, adds a bench case on every memory: a frame of 44 contiguous one-pixel lines
with the read sampled at a known ``pclk`` edge, its counts, and the specification's answer bound of 6 ``rclk`` and 43
``pclk`` cycles for every template read. Planted by hand, each of the two read-port mutants fails that case on every
memory at both grades, and the unchanged RTL passes it. On that commit, run t32-b ran sign-off's checks in the
development build of run t32-a:

.. code-block:: text

   hawkmoth  --only lock,design,bench,coverage,mutants
   PASS  mutants      2 of 2 items passed, 856 s
           note: survivor 22 (all): rtl/hm_template_lane.sv:553: g_lane[3].u_lane.return_out_valid is never reset
           note: survivor 110 (control): rtl/hm_sram.sv:33: '!rst_n' stuck at 0 in 'read_enable || read_issued || !rst_n', ...

and ``--only lock,design,bench`` passed in the seven other configurations. Gate-level simulation, the whole sign-off
and the project's other checks were not run on commit 6948c53.

Not run: the reset sweep is not part of ``make signoff``; it ran in CI.
