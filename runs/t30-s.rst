t30-s: sign-off record of the fix configurations
================================================

Sign-off's record check compares a release's main figures with ``runs/signoff.csv``, which held rows for release
1.7's four configurations alone, and the sign-off command writes the record only in a run of its own, not in a
release. ``signoff run --record`` therefore ran on the development build for ``hawkmoth_fix``, ``hawkmoth_eco_fix``,
``hawkmoth_fix_100`` and ``hawkmoth_eco_fix_100``, with the checks that give the record's figures (bench, size,
placement, routing, parasitics, corners, slack, clocks, constrained, exceptions, power, frozen, goals, record), two
at a time with two cores each. The build's fix layouts are those of run t30-a and equal run t30-r's DEF for DEF.

A first try with four runs of four cores each beside run t30-r ran out of memory, which ended one routing check
(``openroad exited with -9``), and those runs were stopped without writing. The runs that wrote the record ended with
``SIGNOFF PARTIAL``, 13 checks passed and the record check not applicable, and wrote 19 rows for each configuration,
committed in 51635bc:

.. code-block:: text

   hawkmoth_fix,setup_slack_ns,0.260309
   hawkmoth_fix,hold_slack_ns,0.09284
   hawkmoth_fix,power_mw,76.5741
   hawkmoth_fix,eco_cells_added_or_moved,24
   hawkmoth_eco_fix,setup_slack_ns,0.253526
   hawkmoth_eco_fix,power_mw,76.6555

Release rebuild t30-r then passed the record check on all eight configurations.
