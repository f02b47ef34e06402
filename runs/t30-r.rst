t30-r: release rebuild of release 1.8
====================================

``make signoff`` ran in a clean checkout of commit 675c099, placed beside the lock so that the sign-off command compared
it, with ``build/`` in a new folder. Both grades' ``FIX`` settings are 1, so it built all eight layouts, their views and
checks, and signed off the eight configurations. It took 159 minutes and ended with exit 2, because the memory clock
check of the netlists failed on revisions 0x03 and 0x04 at both grades. Every sign-off run passed:

.. code-block:: text

   [100] SIGNOFF PASS hawkmoth_100: 31 passed; not applicable: frozen, levels, faults
   [88.8] SIGNOFF PASS hawkmoth: 31 passed; not applicable: frozen, levels, faults
   [100] SIGNOFF PASS hawkmoth_eco_100: 32 passed; not applicable: levels, faults
   [88.8] SIGNOFF PASS hawkmoth_eco: 32 passed; not applicable: levels, faults
   [88.8] SIGNOFF PASS hawkmoth_fix: 32 passed; not applicable: levels, faults
   [100] SIGNOFF PASS hawkmoth_fix_100: 32 passed; not applicable: levels, faults
   [88.8] SIGNOFF PASS hawkmoth_eco_fix: 32 passed; not applicable: levels, faults
   [100] SIGNOFF PASS hawkmoth_eco_fix_100: 32 passed; not applicable: levels, faults

Two things happened during the run, and both are part of this record.

- Sign-off's record check compares a release with ``runs/signoff.csv``, which held no rows for the four fix
  configurations, and the sign-off command writes the record only in a run of its own. Record run t30-s wrote those
  rows on the development build, whose fix layouts are byte-equal to this run's, and commit 51635bc committed them.
  The checkout was fast-forwarded from 675c099 to 51635bc before the first fix configuration's sign-off began. The
  commits between them change only ``runs/signoff.csv``, run records and documents, which no build step reads.
- The memory clock check of the netlists ran the locked testbench on the netlists of 0x03 and 0x04, whose ``ID``
  it refuses (``ID reads 0x484d0314, which names no revision of the block``). Commit a76e99b gives those netlists
  their revision's copy of the testbench, as the revisions' bench does. The checkout was fast-forwarded to a76e99b
  and ``make memory-clock-netlists`` ran again at each grade in the same build folder, where it passed on all four
  netlists of each grade and failed on the netlist with a read port left open, as it must.

Release 1.8 is therefore commit a76e99b. Its build inputs equal those of 675c099 apart from the memory clock rule.

Release 1.7's layouts
---------------------

The four final DEFs and netlists of release 1.7 (88.8 MHz and 100 MHz, base and edge rule) equal run t29-r's, compared
with ``cmp`` on the whole files. Their GDS files differ from run t29-r's in the date records alone, compared record by
record with those left out.

Fix layouts
-----------

The four fix layouts equal run t30-a's DEF for DEF and netlist for netlist, with the same reports.

.. list-table::
   :header-rows: 1

   * - figure
     - 0x03, 88.8 MHz
     - 0x04, 88.8 MHz
     - 0x03, 100 MHz
     - 0x04, 100 MHz
   * - cells added, moved, removed, resized (stage)
     - 27, 0, 0, 0
     - 0, 0, 0, 0
     - 27, 0, 0, 0
     - 0, 0, 0, 0
   * - cells added or moved (sign-off, without antenna diodes)
     - 24
     - 0
     - 25
     - 0
   * - base nets buffered
     - 0
     -
     - 0
     -
   * - spares used
     - 0
     - 265
     - 0
     - 268
   * - nets rerouted
     - 74
     - 1,177
     - 81
     - 1,106
   * - changed registers' setup, flow's timing, slow corner
     - +3.152 ns
     - +0.461 ns
     - +0.731 ns
     - +1.160 ns
   * - changed registers' hold, flow's timing, fast corner
     - +0.294 ns
     - see t30-a
     - +0.297 ns
     - see t30-a
   * - setup at ss, functional and scan shift (sign-off)
     - +0.260, +2.050 ns
     - +0.254, +2.042 ns
     - +0.569, +1.078 ns
     - +0.582, +1.081 ns
   * - hold at ff, functional and scan shift (sign-off)
     - +0.093, +0.102 ns
     - +0.093, +0.100 ns
     - +0.071, +0.071 ns
     - +0.071, +0.071 ns
   * - workload power at tt (sign-off)
     - 76.57 mW
     - 76.66 mW
     - 85.43 mW
     - 85.52 mW
   * - layers that differ from the start
     - diff, poly, licon1, li1, mcon, met1 to met4 and their vias, psdm, npc
     - mcon, met1 to met4 and their vias
     - diff, poly, licon1, li1, mcon, met1 to met4 and their vias, psdm, npc
     - mcon, met1 to met4 and their vias

0x03 is compared with 0x01 and 0x04 with 0x03. Every own check of the fix layouts passed at both grades: equivalence
with the patched RTL, the floorplan and chain checks, the frozen exceptions (none), the read registers, the spares
(0x03 holds every spare and tie cell of 0x01 in its place, 0x04 its own 265 and 268), the strap (0x03 and 0x04), the
endpoint comparisons in both modes (0x03's changed registers at 75 ps), the driver check, scan shift, and the bad
cases of the endpoint comparison, the spare check, the held net, the trial's nets and the driver check.

Views and checks
----------------

Every view set's hand-off SPEFs gave mean ``pclk`` and ``rclk`` insertion delays equal to sign-off's to 0.1 ps at each
corner, for all eight sets, and the router's own SPEF and a report without the ``rclk`` figure were refused. The context
comparison passed for all eight sets at every corner in both modes, with the worst optimism and pessimism below.

.. code-block:: text

   set           worst optimism   worst pessimism
   base          4.2 ps           14.6 ps
   eco           4.1 ps           14.6 ps
   fix           4.1 ps           14.5 ps
   eco_fix       4.1 ps           14.6 ps
   base_100      3.2 ps           12.4 ps
   eco_100       3.2 ps           12.4 ps
   fix_100       3.2 ps           12.4 ps
   eco_fix_100   3.2 ps           12.4 ps

Every parent layout passed (283 pins routed, 122 strap pins reached, no router or antenna violation).
``make revision-bench`` passed 71 of 71 runs at each grade. Sign-off's testbench on the RTL took 31.5 s (0x03) and
28.2 s (0x04) at 88.8 MHz and 31.3 s and 31.8 s at 100 MHz, against the aim of 40 s. Every other own check passed and
every bad case failed as it must.

Not run: a whole ``make signoff`` at commit a76e99b in one piece.
