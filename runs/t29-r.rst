t29-r: release rebuild of release 1.7
====================================

``make signoff`` ran in a clean checkout of commit 3f573ae, placed beside the lock so that the sign-off command compared
it, with ``build/`` in a new folder. It took 90 minutes and ended with exit 0. Both grades' ``FIX`` settings are 0,
since the watchdog release's metal-only fix missed in run t29-b, so the rebuild built, signed off and checked release
1.6's four layouts and their views, and ran the revisions' bench and the new cases at both grades.

.. code-block:: text

   [88.8] SIGNOFF PASS hawkmoth: 31 passed; not applicable: frozen, levels, faults
   [100] SIGNOFF PASS hawkmoth_100: 31 passed; not applicable: frozen, levels, faults
   [100] SIGNOFF PASS hawkmoth_eco_100: 32 passed; not applicable: levels, faults
   [88.8] SIGNOFF PASS hawkmoth_eco: 32 passed; not applicable: levels, faults

The sign-off runs took the release bars with the two rows of ``signoff/pending``, whose keys name no configuration.
All four final DEFs and all four final netlists equal run t28-r's, compared with ``cmp`` on the whole files. The four
GDS files differ from run t28-r's in their date records alone, compared record by record with those records left out.
The edge rule's layouts came from release 1.7's metal-only stage, whose scripts the fix's work changed, so their
equality with run t28-r's shows that the stage's default path is unchanged.

Every own check and view check passed, each bad case failed as it must, and these ran for the first time in a release
rebuild:

.. code-block:: text

   [88.8] fix release: BENCH PASS, 149 checks, 0 errors, 4 s
   [88.8] memory word check fails on the lanes never released, as it must
   [88.8] scan chain cut from its input and table without rclk refused
   [100] fix release: BENCH PASS, 149 checks, 0 errors, 5 s

``make revision-bench`` gave BENCH PASS on all 71 runs at each grade's period: the locked bench's 11 runs on 0x01 and
12 on 0x02, and the 12 runs of each revision's bench copy on 0x01 to 0x04, each holding ``ID`` to exactly its value.
The context measured each set's mean insertion delays in both modes, equal to run t29-c's (``pclk`` 4.1726, 4.1910,
3.5094 and 3.5138 ns at the slow corner for base, eco, base_100 and eco_100), and every comparison of models and flat
timing passed with the worst optimism and pessimism of run t28-r at every corner and mode. Every parent layout passed.

The sign-off figures equal those of the record of run t27-a, which the release runs compared, so no record was written.
Not run: the fix revisions' layouts, views and checks, which ``FIX`` turns off.
