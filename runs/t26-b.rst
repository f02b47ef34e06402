t26-b: the metal-only ECO on the spare bases of release 1.4
============================================================

Each grade's base was built with the revision strap and with its spare bank from the mix of run t26-m
(``SPARE_BANK=1``), and the ECO stage on spares (ECO revision, section Metal-only revision) made the ECO revision on it,
three attempts at each grade. In every attempt the stage first moved strap bits 0 and 1 to the other outputs of their
tie cells, so the changed registers were the 20 ``local_fail`` registers alone and no read logic was rebuilt, and no
attempt added, moved, resized or removed a cell of the base. No attempt passed the stage's go or no-go, so both grades
keep the ECO that adds cells, on a base with the strap and without spares (run t26-f).

Each attempt is one run of ``make eco-layout SPARE_BANK=1`` (with ``GRADE=100`` for the faster grade) on the grade's
spare base, at four threads for the stage and eight for the base, in a copy of the working tree. The stage of attempt
1 is that of commit 0d39518 without its cluster for cells that repair named anew and its slew margin, which came with
attempt 2; attempt 2 ran commit 9d70db9 without its gain by excess, and attempt 3 ran commit 9d70db9. The 100 MHz
attempts ran the patch loop of commit 7fdc6ab. The 88.8 MHz spare base was built twice, once for attempt 1 and again
when the other grade's table changed an input of its placement, and both builds gave the same figures. Timing figures
are the flow's own at the slow corner (setup) and the fast corner (hold) on the extracted layout. Sign-off was not run
on any attempt.

Spare bases
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - 88.8 MHz
     - 100 MHz
   * - bank placed after global placement
     - 624 spares and 189 tie cells, 6,469 um², 168 of them in 12 general groups
     - 634 spares and 192 tie cells, 6,550 um², 168 of them in 12 general groups
   * - base setup at ss, hold at ff
     - +1.067, +0.068 ns
     - +0.568, +0.086 ns
   * - free spares seen by the stage
     - 616 of 53 masters
     - 626 of 52 masters
   * - placed utilization with the bank, without it
     - 50.69%, 50.02%
     - 51.24%, 50.56%
   * - floorplan's cells and bank, at most 47% (``make check-floorplan``)
     - 46.84%
     - 46.85%

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - 88.8 MHz
     - 100 MHz
   * - 1
     - cells bound inside their recorded clusters in the order of estimated slack, exchanges inside a cluster, repair
       that never takes back a spare and stops when a round gains nothing (by the count of limit violations)
     - setup +0.438 ns, 257 spares, 29 cells outside their cluster (buffers that repair named anew), 3 slew
       violations up to 1.59 ns on a buffer bound 219 um away; NO-GO
     - setup -1.515 ns, 295 spares, 111 cells outside their cluster, 49 slew and load violations; NO-GO
   * - 2
     - a cell without a trial cell of its name and kind takes the cluster of the nearest unclaimed trial cell of its
       kind; repair judges slew against 1.2 ns
     - setup +0.637 ns, 259 spares, 0 cells outside their cluster, repair ended after one round, 6 slew and load
       violations up to 3.54 ns; NO-GO
     - 304 spares, 8 cells outside their cluster; the stage stopped above 300 spares
   * - 3
     - a repair round gains when the worst setup slack rises or the summed excess of the limit violations falls
     - the same layout as attempt 2; NO-GO
     - the same figures as attempt 2; the stage stopped above 300 spares

Attempt 1
~~~~~~~~~

At 88.8 MHz the construction held and timing was met on every register that the ECO drives: ``local_fail`` at
+0.438 ns, and the read-data registers of the revision field, whose strap terms the base had timed as constants, at
+1.432 ns. Twenty-nine cells had no trial cell of their name: repair names the buffers that it adds by a count, which
differs from base to base, and the patch's inputs are the base's nets, whose buffered copies have other names on
another base. These cells took the cheapest free spare of their kind anywhere, and one buffer, bound 219 um from its
place, drove a net whose slew the extracted layout gave as 1.59 ns against the limit of 1.5 ns. The stage's own repair
had seen no violation on the estimated wires.

.. code-block:: text

   [INFO FLW-0273] 257 cells bound to spares, 29 outside their cluster, 18 more than 100 um from their place,
     the farthest 1097.6 um
   [INFO FLW-0288] repair round 1 starts at worst setup slack -0.890 ns, 35 limit violations
   [INFO FLW-0288] repair round 2 starts at worst setup slack 0.001 ns, 16 limit violations
   [INFO FLW-0288] repair round 3 starts at worst setup slack 1.034 ns, 0 limit violations
   [INFO FLW-0279] ECO on spares: 20 registers, 257 spares used, 0 cells added, 0 removed, 0 resized, 0 moved,
     1270 nets rerouted
   local_fail            20 registers, worst setup slack 0.438 ns
   access_rdata 8 to 15   8 registers, worst setup slack 1.432 ns
   slew and load violations 3
   spare_c25_1/A                           1.50    1.59   -0.09 (VIOLATED)

At 100 MHz the first synthesis of the patch did not fit the bank: it used four kinds (``a211oi``, ``a22oi``,
``a2bb2oi``, ``o221ai``) that the trial's patch had not used, since the patch's inputs on this base were other buffered
copies of the same signals (``net3623`` in place of ``_13663_`` and others), and the synthesis of a patch with other
port names came out otherwise. The fit check then stopped the loop, because those kinds were already missing from the
spares' masters; the loop was mended to synthesize again from the spares' masters (commit 7fdc6ab), and that patch of
228 cells fit. Its cells matched the trial's poorly: 111 were bound outside their cluster, the farthest 3,143 um away,
and repair started from -20.248 ns with 617 violations and ended at -1.515 ns with 67.

Attempt 2
~~~~~~~~~

Each cell that had no trial cell of its name and kind took the cluster of the nearest trial cell of its kind that no
cell claimed by name (29 cells at 88.8 MHz, 181 at 100 MHz), and the repair judged slew on the estimated wires against
1.2 ns, 80% of the limit, since attempt 1 had lost 6% between the estimate and the extracted layout.

At 88.8 MHz every cell was bound inside its cluster, the farthest 569 um from its place, and setup rose to +0.637 ns.
The repair started with nine violations at the tighter limit, made four moves, and the next round started with ten, so
by the count the round had gained nothing and repair ended. One of the four moves had put a ``nor2_1`` cell on a
``nor2_2`` spare of a general group, whose output then drove 0.21 pF to ``spare_c21_2``, and the extracted layout gave
that net a slew of 3.52 ns.

.. code-block:: text

   [INFO FLW-0273] 257 cells bound to spares, 0 outside their cluster, 6 more than 100 um from their place,
     the farthest 569.0 um
   [INFO FLW-0288] repair round 1 starts at worst setup slack 0.687 ns, 9 limit violations
   [INFO FLW-0275] repair round 1: 4 spares changed
   [INFO FLW-0288] repair round 2 starts at worst setup slack 0.687 ns, 10 limit violations
   [INFO FLW-0289] repair round 1 gained nothing; repair ends
   spare_c21_2/A2                          1.50    3.54   -2.04 (VIOLATED)
   spare_g7_4/Y                            1.50    3.52   -2.03 (VIOLATED)
   spare_g7_4/Y                            0.09    0.21   -0.12 (VIOLATED)

At 100 MHz eight cells were still bound outside their cluster and 109 more than 100 um from their places. Repair
brought the worst setup slack from -8.407 ns to -1.128 ns, and its buffers and delay spares took the count to 304, so
the stage stopped at its limit of 300 spares and wrote no layout.

Attempt 3
~~~~~~~~~

A round of repair gains when the worst setup slack rises or the summed excess of the limit violations over their
limits falls, since the count alone had ended attempt 2 after one round. The attempt gave the layouts of attempt 2
again, move for move: at 88.8 MHz the first round's four moves raised the summed excess from 1.81 to 10.43 limits, so
that round had truly lost, and the repair, which never takes back its own change, ended as before. At 100 MHz the
figures were those of attempt 2 again, and the stage stopped at 304 spares. The two runs of each grade, from the same
inputs at the same thread counts, gave the same binding, the same moves and the same figures.

.. code-block:: text

   [INFO FLW-0288] repair round 1 starts at worst setup slack 0.687 ns, 9 limit violations of 1.81 limits in excess
   [INFO FLW-0275] repair round 1: 4 spares changed
   [INFO FLW-0288] repair round 2 starts at worst setup slack 0.687 ns, 10 limit violations of 10.43 limits in excess
   [INFO FLW-0289] repair round 1 gained nothing; repair ends

Checks of the 88.8 MHz attempt 3
--------------------------------

The own checks of a grade with the bank ran on the 88.8 MHz spare base and its attempt-3 ECO (``make mask-diff
eco-equivalence check-spares check-spares-placed eco-check-spares check-strap-final SPARE_BANK=1``), although the
attempt was a NO-GO. The GDS comparison found eight mask layers changed, ``mcon`` to ``met4``, and nothing at or below
li1 (``li1.drawing`` holds 249 shapes more in the ECO, which cover the same area, so its XOR is empty); no label, pin,
marker or text layer differed. The ECO netlist, without its unused spares, was proved equivalent to the patched RTL.
The spare check found 624 spares and 189 tie cells in both layouts, 12 diodes of them in the DEF alone, 259 used in the
ECO, all listed by the stage. The strap check found 0x01 in the base and 0x02 in the ECO.

.. code-block:: text

   differing layers: mcon.drawing 67/44, met1.drawing 68/20, via.drawing 68/44, met2.drawing 69/20,
     via2.drawing 69/44, met3.drawing 70/20, via3.drawing 70/44, met4.drawing 71/20
   layers at or below li1 differ: no, so the revision changes metal and via layers alone
   differing labels, pins, markers and text, not judged: none
   Verdict: EQUIVALENT (exit 0)
   PASS  spare_gates  616 gates and diodes: 357 tied, 0 open, 259 used
   PASS  spare_layout 801 spares and tie cells of the netlist in the DEF with their masters and connections,
     diodes in the DEF alone: 12
   PASS  eco_list     259 spares listed, all of them spare gates or diodes

Against release 1.3 and release 1.2
-----------------------------------

Spares used, binding and slack of the best attempt of each release at each grade, with the ECO that adds cells of
release 1.2 for reference. Slack is the flow's at the slow corner for setup and the fast corner for hold, on the
extracted layout; sign-off's is given where it ran. Shift-mode timing and power were not run on any attempt.

.. list-table:: 88.8 MHz
   :header-rows: 1

   * - figure
     - release 1.2's ECO (t23-e)
     - release 1.3, attempt 3 (t25-b)
     - release 1.4, attempt 2 and 3
   * - spares used
     - none, 260 cells added
     - 282
     - 259
   * - cells bound outside their cluster
     -
     - not counted
     - 0, the farthest 569 um from its place
   * - nets rerouted
     - 1,204 by sign-off
     - not recorded
     - 1,269 by the stage
   * - layers changed
     - 25, ``diff`` and ``poly`` among them
     - 8 (attempt 3b), ``mcon`` to ``met4``
     - 8, ``mcon`` to ``met4``
   * - slack of the ECO's registers
     - +0.678 ns at worst (run t25-r)
     - -1.334 ns, ``access_rdata[8]``
     - +0.637 ns, ``local_fail``; read-data registers of the field +1.432 ns
   * - base setup, base hold
     - +0.279, +0.096 ns by sign-off
     - +0.430, +0.075 ns (spare base of attempt 3b)
     - +1.067, +0.068 ns
   * - ECO setup, hold
     - +0.264, +0.096 ns by sign-off
     - -1.334 ns
     - +0.637, +0.068 ns, with 6 slew and load violations

.. list-table:: 100 MHz
   :header-rows: 1

   * - figure
     - release 1.2's ECO (t24-e)
     - release 1.3, attempt 2 (t25-b)
     - release 1.4, attempt 1
   * - spares used
     - none, 269 cells added
     - 274
     - 295
   * - cells bound outside their cluster
     -
     - not counted
     - 111, the farthest 3,143 um from its place
   * - nets rerouted
     - 1,198 by sign-off
     - not recorded
     - 1,669 by the stage
   * - layers changed
     - 25, ``diff`` and ``poly`` among them
     - not compared
     - not compared
   * - slack of the ECO's registers
     - +0.416 ns at worst (run t25-r)
     - -1.587 ns, ``local_fail[8]``
     - -1.515 ns, ``local_fail``; read-data registers of the field +0.681 ns
   * - base setup, base hold
     - +0.369, +0.078 ns by sign-off
     - not recorded
     - +0.568, +0.086 ns
   * - ECO setup, hold
     - +0.354, +0.079 ns by sign-off
     - -1.587 ns
     - -1.515, +0.086 ns, with 49 slew and load violations

What was not tried
------------------

The attempts show two causes that a further attempt would address. First, a repair move is judged only after its
round: a move to a stronger spare of a general group that costs a long wire can make the slew of its net worse than the
violation that it mends, so each move should be timed before it is kept. Second, the patch is cut from each base's
database with the base's buffered nets as its inputs, so the patch on the spare base is not the trial's patch; naming
the patch's inputs by the synthesized netlist's nets would make the two patches the same and the mix's cell names
hold. Neither was tried, since each grade had its three attempts.
