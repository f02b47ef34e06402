t27-b: spares after detailed routing and the metal-only ECO of release 1.5
==========================================================================

Each grade's base was built with its spare bank (``SPARE_BANK=1``): the general set and the spare flip-flops after
global placement, the routed base saved, the metal-only stage's trial on that saved base, the grade's table from the
trial, the spare step that puts the table's spares on the trial's sites, and the final stage on the result. The
metal-only stage then bound the trial's patch to those spares (ECO revision, section Metal-only revision). Attempt 1
passed the stage's go or no-go at both grades, so no second attempt was made, and both grades make their ECO revision
in the metal and via layers alone on a base with spares.

All runs used eight threads for the base and four for the trial and the stage, at commits c54ddd8 and 705a6ed (the
trial, the spare step and the stage) and b548ba4 (tie cells named after their first spare, binding by orientation
too). The trial ran three times in the same build, the later runs with changes to its reports and to the names of
the tie cells alone, and gave the same listing each time; the table of the last run differs from the first in the
tie cells' names alone. Timing figures are the flow's own on the global route estimate where
marked "estimated", and on the extracted layout elsewhere (setup at the slow corner). Sign-off of these layouts is run
t27-a.

Setting 0 against release 1.4
-----------------------------

Both grades were built with ``SPARE_BANK=0`` from the files of commit 705a6ed, in a copy of the working tree of
their own, to the ECO that adds cells. The placed DEF, the final DEF and netlist of the base, and the final DEF and
netlist of the ECO each equal release 1.4's (run t26-r) byte for byte at both grades, so the setting-0 flow rebuilds
release 1.4's layouts DEF for DEF. This comparison ran beside attempt 1, which had started a few minutes before, and
not before it as planned.

Trial and table
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - 88.8 MHz
     - 100 MHz
   * - base at global routing, setup at ss (flow)
     - +0.427 ns
     - +0.603 ns
   * - trial's cells, all legal
     - 265
     - 268
   * - new gates that broke a limit before repair
     - 37
     - 35
   * - worst setup slack of the 20 changed registers, estimated
     - +0.777 ns
     - +1.236 ns
   * - limit violations against 80% of the slew limit, estimated
     - 2
     - 0
   * - pins of the base reconnected
     - 23
     - 20
   * - alternates and tie cells
     - 241 and 155
     - 244 and 151
   * - bank: cells, alternates, tie cells, general set and flip-flops
     - 2,338, 2,461, 582, 1,757 um²
     - 2,576, 2,819, 567, 1,757 um²
   * - floorplan's cells and bank, at most 47%
     - 46.91% (7,138 um²)
     - 46.98% (7,719 um²)

Both trials clear the stage's 0.2 ns margin, so the 100 MHz attempt started.

Spare step
----------

.. list-table::
   :header-rows: 1

   * - figure
     - 88.8 MHz
     - 100 MHz
   * - spares and tie cells put on their sites, tie nets
     - 661, 155
     - 663, 151
   * - filler cells replaced, placed again
     - 979, 726
     - 1,036, 743
   * - router violations
     - 0
     - 0
   * - step's check (``scripts/check_spare_step.py``)
     - PASS, 52,128 base cells unchanged, 219 base nets rerouted
     - PASS, 52,446 base cells unchanged, 131 base nets rerouted
   * - floorplan check on the step's DEF
     - PASS, 46.91%
     - PASS, 46.98%

Attempt 1
---------

.. list-table::
   :header-rows: 1

   * - figure
     - 88.8 MHz
     - 100 MHz
   * - free spares seen by the stage
     - 674 of 54 masters
     - 680 of 59 masters
   * - trial cells bound on their sites, pins connected, nets made
     - 265, 961, 265
     - 268, 950, 268
   * - worst setup after binding against the trial's, estimated
     - +0.619 against +0.777 ns
     - +1.165 against +1.236 ns
   * - registers whose slack after binding differs from the trial's by more than 50 ps
     - 8 (-0.157 to +0.081 ns)
     - 7 (-0.153 to -0.059 ns)
   * - repair moves kept and undone
     - 0 and 0
     - 0 and 0
   * - spares used, of at most 300
     - 265
     - 268
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted by the ECO
     - 1,206
     - 1,100
   * - ``local_fail`` worst setup, extracted
     - +0.358 ns
     - +1.162 ns
   * - ``access_rdata`` 8 to 15 worst setup, extracted
     - +0.659 ns
     - +1.389 ns
   * - slew and load violations, antenna violations
     - 0, 0
     - 0, 0
   * - go or no-go
     - GO
     - GO
   * - layers that differ between base and ECO (``make mask-diff``)
     - mcon, met1, via, met2, via2, met3, via3, met4
     - mcon, met1, via, met2, via2, met3, via3, met4

No repair move was tried at either grade. At 88.8 MHz the two violations at 80% of the slew limit are on a net of the
base whose driver reads only base cells, so no move applies, and on the extracted layout that net meets the 1.5 ns
limit. The ECO's final netlist was proved equal to the patched RTL at both grades (``make eco-equivalence``), the spare
check passed on both bases and ECOs with 265 and 268 spares used and listed, the strap read 0x01 on the bases and 0x02
on the ECOs, and the frozen list of each ECO configuration matches its 0 removed cells.

Differences after binding
-------------------------

The stage writes both paths to each changed register, its own after binding (``eco_binding_paths.rpt``) and the
trial's (``spare_trial_paths.rpt``). The largest difference at each grade was traced stage by stage:

.. code-block:: text

   88.8 MHz, u_checker.local_fail[9], -0.157 ns        trial            after binding
     load_slew10986/X (buf_2)  spare_p222/X          cap 0.101 pF      cap 0.122 pF    delay 1.080 -> 1.200 ns
     eco__329_/X (a21o_1)      spare_p226/X                                            delay 0.524 -> 0.545 ns

   100 MHz, u_checker.local_fail[14], -0.129 ns
     eco__303_/X (maj3_4)                            cap 0.083 pF      cap 0.093 pF    delay 0.909 -> 0.932 ns
     eco__380_/X (a21o_4)                            cap 0.080 pF      cap 0.089 pF    delay 0.537 -> 0.573 ns

Every cell stands on its trial site with its trial master in both. The loss comes from the global routes of the
patch's long nets, which run 10 to 20% longer on the spare base, where 661 and 663 spares and their tie nets changed
the congestion that the router saw. At 100 MHz the worst path to ``local_fail[7]`` after binding (-0.153 ns) is a
different path from the trial's, through ``colour_difference[57]`` and the base's inverter ``_35652_``, whose output
net the estimate gave more load. No difference came from binding itself, so no change followed.

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4, best metal-only attempt (t26-b)
     - 1.4, ECO that adds cells (t26-a)
     - 1.5, metal-only (this run)
   * - 88.8 MHz: spares used or cells added
     - 259 spares
     - 248 cells added
     - 265 spares
   * - 88.8 MHz: cells at their trial site
     - none (bound in clusters)
     - not applicable
     - 265 of 265
   * - 88.8 MHz: slack after binding against the trial's
     - +0.687 against +1.408 ns
     - not applicable
     - +0.619 against +0.777 ns
   * - 88.8 MHz: ECO registers' setup, extracted
     - +0.637 ns (flow), 6 slew and load violations
     - +0.822 ns (endpoint comparison, t26-r)
     - +0.358 ns (flow), no violation
   * - 88.8 MHz: mask layers that differ
     - mcon to met4
     - 14, six at or below li1
     - mcon to met4
   * - 100 MHz: spares used or cells added
     - 295 spares (attempt 1)
     - 251 cells added
     - 268 spares
   * - 100 MHz: cells outside their cluster or off their site
     - 111
     - not applicable
     - 0
   * - 100 MHz: ECO registers' setup, extracted
     - -1.515 ns (flow)
     - +1.190 ns (endpoint comparison, t26-r)
     - +1.162 ns (flow), no violation
   * - 100 MHz: mask layers that differ
     - not built to GDS
     - 14, six at or below li1
     - mcon to met4

Sign-off's slack of the base's worst paths in both modes and the power of the four layouts are in run record t27-a.
