t32-a: the lane arbitration mend of release 1.10 at both grades, development runs
================================================================================

Release 1.9's template lanes still lost fetches outside the lines in which the interface lets a fetch be lost. A
template read that had waited four cycles went ahead of every fetch, so after a frame of one-pixel lines it could take
the fetch of telltale 2m+1 at the first pixel of a full frame, whose verdict was then wrong. Every frame-start pixel
dropped the fetch left over from the last pixel of the previous frame, even where the new frame fetched nothing from
that memory. The mend lets a frame-start pixel drop the previous frame's leftover only when it fetches for both
telltales of the memory, and lets a waiting read go ahead only of fetches of pixels in lines of one or two pixels,
which each lane sees two pixels ahead. This record covers the development runs, from the RTL to the four layouts of
each grade and their sign-off record, in a development build with both grades side by side and the flow's eight
threads each.

Search of the read port
-----------------------

``make lane-port-search`` models one lane's read port cycle by cycle, searches every input sequence for 635 pairs of
origins, and judges each dropped fetch against the interface's list. On the mended rule it passes, and on release
1.9's rule it finds both faults:

.. code-block:: text

   SEARCH PASS: mended rule, 635 pairs, 4820881 states, longest read wait 9 cycles, longest fetch run 4 cycles with
   lines of three or more pixels; release 1.9 refused

Release 1.9's shortest traces are a frame of two lines at origin (0, 0) followed by a frame whose first pixel the
waiting read reaches, with telltale 2m+1's fetch of the new frame's first word dropped, and a frame of one 38-pixel
line at X = 5 and 37 whose last fetch of telltale 2m+1 is dropped at the next frame start with the port idle. The
longest wait of the mended rule, nine cycles, comes at origins 0 and 1: a read that takes the port in a run of
one-pixel lines leaves a leftover behind, and the lines of three pixels that follow keep the port busy until their first
idle cycle. Lines of three or more pixels keep the port busy for at most four cycles in a row, at origins 0 and 1 in
lines of 18 pixels, where the specification had said three. The specification and the interface now give nine cycles
for the read and 6 ``rclk`` and 43 ``pclk`` cycles for an answer, which keeps the bound of 40 ``rclk`` cycles down to a
pixel clock of 63.2 MHz.

The model was compared with the RTL of both releases in a harness outside the project, which ran the lane alone in a
cycle-based simulation with stand-ins for the clock gate and the memory and compared the grants, drops and the urgent
read each cycle. 1,800 random runs of 3,000 cycles gave no mismatch, and swapping the two rules gave mismatches. The
harness is not part of the tree or of CI.

Bench cases on release 1.9 and on the mend
------------------------------------------

The lane cases at the end of bench run ``frames`` were run on release 1.9's lane and on the mended one, in every
revision at both grades, with ``signoff run ... --only lock,design,bench`` and with single runs that do not stop at
the first error. Release 1.9 fails them and the mend passes them:

.. list-table::
   :header-rows: 1

   * - case
     - release 1.9
     - expected
   * - read swept across the first pixel of a full frame after 24 one-pixel lines, memory 0, offsets 3 to 8
     - ``fail_vec`` 0xC0001 at offsets 5 and 6, telltale 1 counts 0
     - 0xC0003, every count 16
   * - the same, memory 9, offsets 12 to 17
     - ``fail_vec`` 0x40003 at offsets 14 and 15, telltale 19 counts 0
     - 0xC0003, every count 16
   * - a one-line version of the sweep on every memory
     - fails on all ten memories
     - every count kept
   * - one line of 38 pixels at X = 5 and 37, then the next frame's first pixel
     - 0x00010000 for telltale 3
     - 0x00010001
   * - two lines of 17 pixels at X = 0 and 16, then a frame whose first pixel fetches for telltale 0 alone
     - 0x00010001 for telltale 1
     - 0x00010002

The offsets that hit the window were the same at both grades, since the read is sampled at the ``rclk`` edge nearest
the middle of a ``pclk`` cycle. The case of three fetches in two cycles (a line of 17 pixels at X = 0 for both
telltales, then a frame whose first pixel fetches for both) passes on release 1.9 as well, because both rules drop the
old frame's leftover there. It holds the new rule against a form that always serves a leftover, which it caught when
planted. A further case of two 33-pixel lines with odd telltales only, then a frame whose first pixel fetches for both,
also passes on release 1.9 and catches a mutant of the grant order that sign-off's mutant check left alive. The
reference model drops a previous frame's leftover only where the frame-start pixel fetches for both telltales.

Global route
------------

The mended RTL synthesizes to 33,268 cells with 10,316 flip-flops, against 32,925 and 10,296 for release 1.9, about 36
cells a lane. The first global route of both grades ended its passes with edges short of tracks, and the incremental
reroute after the stage's repairs left none:

.. code-block:: text

   88.8 MHz  [INFO GRT-9038] Overflow: 806 tracks on 737 gcell edges, 180 edges short of tracks.
             [INFO GRT-9010] 494 gcell edges exceed the adjusted capacity by 560 tracks; all have free tracks.
   100 MHz   [INFO GRT-9038] Overflow: 787 tracks on 630 gcell edges, 60 edges short of tracks.
             [INFO GRT-9010] 573 gcell edges exceed the adjusted capacity by 673 tracks; all have free tracks.

The congestion report put nearly all of the first route's overflow upright in the vertical channels beside the lane
strips of columns 0 and 1, 2 and 3, and 4, where the lane buses run. Release 1.9's first route reached no edge short
of tracks only in its last passes, at 448 and 416 tracks within the router's share. The global-route rule read the
first route's last pass and refused both grades. It now reads the last overflow line of the stage, which judges the
guides that detailed routing gets, and still fails on any edge short of tracks (tools notes). With it both grades
routed in detail without a violation.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 88.8 MHz
     - 100 MHz
   * - floorplan's cells, share of the free area
     - 454,989 um², 47.22%
     - 455,004 um², 47.22%
   * - trial: cells, alternates, tie cells, worst estimated setup of the changed registers
     - 265, 250, 151, +1.011 ns
     - 259, 241, 149, +1.266 ns
   * - bank, share of the free area
     - 7,202 um², 0.75 points
     - 7,566 um², 0.79 points
   * - base, flow's setup and hold at ss, hold at ff
     - +0.727, +0.341, +0.097 ns
     - +0.688, +0.368, +0.101 ns
   * - 0x02: spares used, nets rerouted, ``local_fail`` setup
     - 265, 1,030, +0.863 ns
     - 259, 1,467, +1.139 ns
   * - 0x03: cells added, nets rerouted, changed registers' setup and hold
     - 43, 257, +0.793 and +0.267 ns
     - 38, 198, +1.116 and +0.257 ns
   * - 0x04: spares used, nets rerouted, ``local_fail`` setup
     - 265, 1,101, +0.849 ns
     - 259, 1,466, +1.138 ns

Every go or no-go gave GO at its first attempt, and the router left no violation in any layout. The 88.8 MHz run's
first attempt at its fix revisions stopped when both grades, started side by side in one build, wrote the shared
comparison of the fix netlists at once; run again alone it passed. The eight final DEFs of this build equal those of
the release rebuild, run t32-r, by ``cmp``.

Sign-off record
---------------

Each configuration ran ``signoff run --record --only size,placement,routing,power,slack,exceptions,constrained`` on this
build, with ``frozen,goals`` added for the six ECO and fix configurations, in a copy of the project of its own. The
goals check of those six stopped, since the bench's figures were not measured in such a run, after the record had taken
the count of added cells. The rows were joined into ``runs/signoff.csv``.

.. code-block:: text

   hawkmoth      synth_cells=33258 cell_area_um2=5.3502e+05 power_mw=79.307 setup_slack_ns=0.81474 hold_slack_ns=0.085135
   hawkmoth_100  synth_cells=33258 cell_area_um2=5.5328e+05 power_mw=88.946 setup_slack_ns=0.73742 hold_slack_ns=0.080632
   hawkmoth_fix      eco_cells_added_or_moved=42
   hawkmoth_fix_100  eco_cells_added_or_moved=38

Not run here: the whole sign-off, the views' checks and the project's other checks, which the release rebuild ran.
