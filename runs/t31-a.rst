t31-a: the mends of release 1.9 at both grades, development runs
=================================================================

Release 1.8 had three faults in its RTL. The template lanes chose a word buffer by word parity, so a line that ended
in an even word lent its last pixel the next row's class, and a new request could replace a leftover fetch before it
was served. A template read waited for an idle cycle of the read port, which one-pixel frames on every second edge
never left. The register port's ``rclk`` synchronizers were cleared by the pclk reset itself. This run record covers
the development runs that mended them, from the RTL to the four layouts of each grade and their sign-off record, in a
development build with both grades side by side and eight threads each for the flow.

Tests on release 1.8 and on the mended RTL
------------------------------------------

The lane cases at the end of bench run ``frames`` and the reset sweep were run on release 1.8's RTL and on the mended
RTL. On release 1.8 the count cases read 0x00010002, 0x0001000B, 0x00010002, 0x00010009 and 0x00010000 for
0x00010001, 0x0001000A, 0x00010001, 0x00010000 and 0x00010001, and no template read during the one-pixel streams was
answered within 40 ``rclk`` cycles. On the mended RTL they pass, and the reads are answered in 11 to 13 ``rclk``
cycles. The revision copies of the bench (0x02, 0x03, 0x04) pass the same cases.

.. code-block:: text

   rtl: SWEEP PASS: 1200 steps, offsets -3000 to 990 ps by 10 ps
   release_1_8: SWEEP FAIL: 90 of 1200 steps
   reset sweep fails on release 1.8's register port, as it must

Release 1.8's port gave answers with ``reg_err`` low and zero data at 71 steps and two ``reg_ack`` pulses at 19, all
with the fall between 1.17 and 0.82 ns before an ``rclk`` edge. The bench's ``reset_pclk`` run then failed on the
mended port, because an access that the ``pclk`` domain had completed before the fall is now answered normally up to
4 ``rclk`` cycles after it. The interface states that answer, and the bench accepts it within that bound.

Three forms of the lane mend
----------------------------

.. list-table::
   :header-rows: 1

   * - form
     - registers a lane
     - global route at 88.8 MHz
     - result
   * - outcome and buffer bit carried per pixel, buffers loaded in turn by served fetches
     - 27
     - 251 tracks within the router's share, no edge over
     - the 100 MHz spare table writer refused a bank at 48.06% of the free area against 47%
   * - the same with the frame-start rule, tracking trimmed
     - 25
     - 956 tracks, 181 edges over their tracks
     - stopped at global route
   * - buffer per request, valid flag per buffer, buffer carried per pixel
     - 20
     - 448 tracks (416 at 100 MHz), no edge over
     - kept

The second form's overflow lay at the lane strips, most at the strips of lanes 7 and 8 in the south row and of lane 5
in the north row, with the tightest gcell at 124% of what detailed routing can fill. Release 1.8's RTL in the same flow
gave 84 tracks within the share, no edge over and 109% at its tightest gcell. The kept form carries one buffer bit per
pixel from edge 6 to edge 8 and marks a dropped fetch's buffer invalid, which takes five registers a lane out of the
second form.

The mends add about 10,000 um² to the floorplan's cells, which fill 47.07% of the free area at 88.8 MHz and 47.08% at
100 MHz, against the 46% of the RTL freeze that fixed the outline. The floorplan check now derives the outline from the
freeze's cells and holds the spare bank to one point of the free area.

The spare trial at 100 MHz
--------------------------

With the kept form the spare step at 100 MHz stopped:

.. code-block:: text

   [ERROR FLW-0334] site of spare spare_p246 at (1845.06, 116.96) um is not free: load_slew453 stands there

The trial's repair had shifted ``load_slew453``, a held buffer of the base, from 1846.44 to 1847.82 um while it
legalized a new buffer, so the trial listed a spare on a site that the base's cell still held. Hold with dont_touch
did not keep the cell in place; the trial now locks the base's cells through repair as it does through its detailed
placements. With that, both grades' trials, tables and spare steps passed.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 88.8 MHz
     - 100 MHz
   * - floorplan's cells, share of the free area
     - 453,581 um², 47.07%
     - 453,608 um², 47.08%
   * - trial: cells, alternates, tie cells, worst estimated setup of the changed registers
     - 251, 231, 140, +1.477 ns
     - 258, 247, 149, +0.758 ns
   * - bank, share of the free area
     - 6,923 um², 0.72 points
     - 7,076 um², 0.73 points
   * - base, flow's setup and hold at ss, hold at ff
     - +0.729, +0.443, +0.090 ns
     - +0.576, +0.401, +0.085 ns
   * - 0x02: spares used, nets rerouted, ``local_fail`` setup
     - 251, 1,173, +1.337 ns
     - 258, 1,279, +0.293 ns
   * - 0x03: cells added, nets rerouted, changed registers' setup and hold
     - 33, 92, +1.518 and +0.287 ns
     - 42, 149, +1.466 and +0.286 ns
   * - 0x04: spares used, nets rerouted, ``local_fail`` setup
     - 251, 1,157, +1.322 ns
     - 258, 1,269, +0.301 ns

Every go or no-go gave GO at its first attempt, and the router left no violation in any layout. The eight final DEFs
of this build equal those of the release rebuild, run t31-r, by ``cmp``.

Sign-off record
---------------

The mends move the main figures beyond the record's 2%: 32,915 synthesized cells for 32,010, a cell area of 537,148
um² for 516,590 and setup slack of +0.770 ns for +0.262 ns at 88.8 MHz. Each configuration ran ``signoff run --record
--only size,placement,routing,power,slack,exceptions,constrained`` on this build, in a copy of the project of its own
so that no two runs wrote one record. The fix configurations' first power check stopped, because the fix revisions'
bench copies had not been built in this build (``there is no file build/fix_bench/tb/hm_model_pkg.sv``). They were
built with ``make build/stamps/fix_bench.done build/stamps/eco_fix_bench.done``, and the power check was recorded again
on its own. The rows were joined into ``runs/signoff.csv``.

Not run here: the whole sign-off, the views' checks and the project's other checks, which the release rebuild ran.
