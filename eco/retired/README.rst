Scripts of ECOs that the layouts no longer need
===============================================

The scripts in this folder made or checked ECO layouts of earlier releases and are no longer called by any rule.
They are kept byte for byte as they were at the commit at which they run; no rule of this commit's build or of CI
reads this folder, and they were not run at this commit. At that commit each stood at the path given here, with the
rules that call it.

.. list-table::
   :header-rows: 1

   * - files
     - path at that commit
     - runs at commit
     - what it did, and the rule that runs it there
   * - ``release-1.3/spare_mix.tcl``
     - ``flow/spare_mix.tcl``
     - 642cc04 (release 1.3)
     - wrote a grade's table of spare masters from a trial of the metal-only ECO on a base without spares: ``make
       spare-mix SPARE_BANK=0 SPARE_TRIAL=1``. The spare tables are now written by ``scripts/spare_mix.py`` from the
       listing of the trial on the routed base.
   * - ``release-1.4/spare_fit.py``, ``release-1.4/cases/``
     - ``scripts/spare_fit.py``, ``tests/cases/spare_fit_*``
     - 2985544 (release 1.4)
     - barred the masters whose kind the free spares could not hold from the next synthesis of the edge rule's patch:
       ``make eco-layout SPARE_BANK=1``; its bad cases ran in ``make spare-fit-cases``. The metal-only stage now binds
       each trial cell to the spare on its site and synthesizes nothing.
   * - ``release-1.7/fix_listing.tcl``, ``release-1.7/spare_functions.tcl``
     - ``flow/fix_listing.tcl``, ``flow/spare_functions.tcl``
     - 3f573ae (release 1.7)
     - the metal-only fix of the watchdog release on the released base masks: the listing of free spares within reach
       of the fix's registers (``make fix-listing``, run record t29-l) and the functions of spare masters with which
       the patch was synthesized and bound by distance (``make fix-layout eco-fix-layout GRADE=100``, run record
       t29-b). Its attempts missed at both grades, which ``signoff/pending`` lists; revisions 0x03 and 0x04 are now
       made by the stage that adds cells on the base's routed layout and by the metal-only stage on 0x03.
