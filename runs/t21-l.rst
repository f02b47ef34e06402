Lanes at their read faces: cause found, no placement change kept
===============================================================

The floorplan check now measures each template lane on the placed design: the share of its named cells (registers
and clock gates, ``g_lane[N]``) in the lane strip before its own memory's read face, on the memory's side of the
middle channel's centre line, and their mean distance to the nearest ``dout1`` pin of that memory. For the westmost
column the strip is the east edge of the logic block. On the placement of the present flow:

.. code-block:: text

   INFO  lane_0                 32 of 452 cells in the strip at its memory's read face (7%), 510.4 um from the read pins
   INFO  lane_1                 32 of 452 cells in the strip at its memory's read face (7%), 516.8 um from the read pins
   INFO  lane_2                 113 of 452 cells in the strip at its memory's read face (25%), 441.6 um from the read pins
   INFO  lane_3                 59 of 452 cells in the strip at its memory's read face (13%), 602.8 um from the read pins
   INFO  lane_4                 339 of 452 cells in the strip at its memory's read face (75%), 194.5 um from the read pins
   INFO  lane_5                 38 of 452 cells in the strip at its memory's read face (8%), 642.9 um from the read pins
   INFO  lane_6                 329 of 452 cells in the strip at its memory's read face (73%), 247.2 um from the read pins
   INFO  lane_7                 326 of 452 cells in the strip at its memory's read face (72%), 239.0 um from the read pins
   INFO  lane_8                 445 of 452 cells in the strip at its memory's read face (98%), 108.1 um from the read pins
   INFO  lane_9                 421 of 448 cells in the strip at its memory's read face (94%), 160.5 um from the read pins

Cause
-----

The design has no room for the westmost column's lanes at their read face. At global placement the padded cells take
64.3% of the free area against a target density of 0.65 (GPL-0019), and every part of it stands at that density: the
logic block 0.65, its east edge in front of column 0 also 0.65, and the four strips 0.62 to 0.65. The logic block holds
no lane cell except the read registers that are moved there after global placement, and the strips hold nothing but
lanes. A lane is about 16,000 um² of cells, 452 named registers and clock gates and about 490 gates whose outputs
reach only its registers, or 20,600 um² with the placement padding. The logic fills the logic block to the target
density by itself, so ten lanes share four strips of 83,300 um², two and a half lanes a strip.

Which way the lanes shift is set by their nets. Besides 40 nets to lane 0 in the same column, lane 1 has 41 nets
that join lane 0's bus stage to memory 0's write port and its own bus inputs, 41 from its own bus stage to memory 1's
write port and lane 2, 40 more to lane 2, and 12 to the read address, read select and write mask pins on the north
and east faces, all east of its read face, against 34 at the read face (``dout1`` and two address bits) and 10 to the
logic block. Lanes 0 and 1 therefore fill the strip in front of their
write face, which is the read-face strip of column 1. Lanes 2 and 3 move on to the strip of column 2, which they
share with lane 4, lane 5 moves to the strip of column 3, and the strip of column 4 takes lanes 8 and 9 and parts of
lanes 6 and 7.

Moving the read registers only after global placement is not the cause. Held at their pins through global placement
(t21-l2), they left lanes 0, 1 and 3 at 7% as before.

Attempts
--------

Each attempt ran from the floorplan to global routing on the netlist of the present base, with the flow's settings
and four threads. Overflow is the last global route's, in tracks within the detailed router's share and in gcell
edges short of tracks, which the global-route rule allows none of. Setup is the worst slack at the slow corner and
hold at the fast corner, as the flow reports them after global routing (``5_1_grt.rpt``). The lane figure is the
least share at the read face and the largest mean distance over the ten lanes. Runs marked s2 and s3 differ only in
the placer's random seed (``-random_seed``).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks, edges short)
     - setup (ns)
     - hold (ns)
     - wire length (um)
     - lane figure
   * - t21-l0
     - none
     - 336, 0
     - +0.922
     - +0.100
     - 4,609,855
     - 7%, 643 um
   * - t21-l0s2
     - none, seed 2
     - 70, 0
     - +0.906
     - +0.100
     - 4,463,537
     - 7%, 516 um
   * - t21-l0s3
     - none, seed 3
     - 233, 0
     - +0.855
     - +0.100
     - 4,423,366
     - 7%, 516 um
   * - t21-l1
     - named registers of each lane in a region at its read face during global placement
     - 19,623, 1,809 (global route failed, GRT-0116)
     - not reached
     - not reached
     - 6,557,620
     - 97%, 79 um
   * - t21-l2
     - read registers at their pins before global placement
     - 65, 0
     - +0.393
     - +0.100
     - 4,378,621
     - 7%, 558 um
   * - t21-l2s2
     - t21-l2, seed 2
     - 264, 0
     - +0.214
     - +0.100
     - 4,586,861
     - 7%, 572 um
   * - t21-l3
     - whole lanes (registers and their gates) in exclusive regions at their read faces
     - 711, 241
     - +0.324
     - +0.101
     - 4,895,232
     - 99%, 84 um
   * - t21-l4
     - t21-l3 and read registers before global placement
     - 1,264, 482
     - +0.729
     - +0.101
     - 4,868,926
     - 98%, 85 um
   * - t21-l5
     - t21-l3 with inclusive regions
     - 711, 241 (as t21-l3)
     - +0.324
     - +0.101
     - 4,895,232
     - 99%, 84 um
   * - t21-l6
     - t21-l4 for the lanes of column 0 only
     - 1,582, 363
     - +0.127
     - +0.100
     - 5,213,127
     - 7%, 589 um
   * - t21-l7
     - t21-l4 for lanes 2 to 9 only
     - 198, 0
     - +0.758
     - +0.100
     - 4,538,755
     - 15%, 1,298 um
   * - t21-l8
     - read side of each lane (read registers, word buffers, class stage and their gates) in a region beside its
       read pins, read registers before global placement
     - 146, 0
     - +0.627
     - +0.100
     - 4,532,040
     - 38%, 410 um
   * - t21-l8s2
     - t21-l8, seed 2
     - 622, 242
     - +1.045
     - +0.100
     - 4,827,712
     - 37%, 440 um
   * - t21-l9
     - t21-l7, with only the read side of lanes 0 and 1 held
     - 275, 0
     - +0.739
     - +0.101
     - 4,611,118
     - 38%, 923 um
   * - t21-l10
     - t21-l8 without the spreading after global placement (the script change as it would be committed)
     - 172, 0
     - +0.664
     - +0.101
     - 4,608,233
     - 37%, 421 um
   * - t21-l10s2
     - t21-l10, seed 2
     - 1,473, 664
     - +0.658
     - +0.100
     - 4,968,358
     - 37%, 449 um
   * - t21-l10s3
     - t21-l10, seed 3
     - 451, 60
     - +0.711
     - +0.101
     - 4,691,272
     - 37%, 436 um
   * - t21-l11
     - t21-l10 without regions for the lanes of column 0
     - 349, 0
     - +0.282
     - +0.100
     - 4,770,371
     - 27%, 532 um
   * - t21-l12
     - t21-l10 with each lane's read return stage in its region, margin 60 um
     - 4,030, 847
     - +0.269
     - +0.100
     - 5,005,951
     - 45%, 377 um
   * - t21-l12s2
     - t21-l12, seed 2
     - 2,518, 786
     - +0.922
     - +0.101
     - 4,873,938
     - 45%, 364 um

Regions at the read faces hold the lanes (t21-l1, t21-l3 to t21-l5) but take their area from the logic block and the strips, and
the placer treats an inclusive region as a fence for every other cell, as in run t20-regions (t21-l5 equals t21-l3). With
each whole lane held (t21-l3), the logic had to fit the rest of the free area at a higher density, and nearly all of the
overflow moved into the logic block and the edge in front of column 0:

.. code-block:: text

   GPL-0019 Utilization: 66.449 %   (top level, without the regions)
   GPL-0302 Target density 0.6500 is too low for the available free area.
   t21-l3 congestion report, overflow by area (tracks): logic block 614, edge before column 0 180, strips 2

With the registers alone held (t21-l1), their gates stayed outside, as in f2-r6, and global routing failed. Holding only
the lanes of column 0 (t21-l6) pushed the logic into the strip of column 1 and kept the other lanes shifted. Holding
lanes 2 to 9 (t21-l7, t21-l9) drove the unheld parts of lanes 0 and 1 into the far ends of the strips, up to 1,300 um from
their memories.

Holding only each lane's read side (t21-l8, t21-l10), 309 cells and about 5,500 um² a lane in a region 33 um wide beside the
read pins, raised every lane to at least 37% at its read face and brought the largest mean distance from 643 to
about 440 um. It routed better than the base on the default seed but failed the global-route rule on seeds 2 and 3
(664 and 60 edges short), lost 0.14 to 0.26 ns of setup, and its wire length averaged 4.76 against 4.50 million um.
The read register still feeds the read return stage, which stays with the rest of the lane, so the read data crosses
the memory as before, and the split adds the class selection's inputs to the wires round it. Holding the return stage
too (t21-l12) overflowed on both seeds, most in the strips at the read faces of columns 1 and 2 and in the routing halo
between them. Read registers placed before global placement alone (t21-l2) lost 0.5 to 0.7 ns of setup on two seeds, on
reset paths to the lanes' clock gates, and left lanes 0, 1 and 3 where they were. None of the changes was kept: the
flow's placement stands, and no patch is proposed.

The outline is frozen, and the present checks hold the halos and the 46% utilization, so no placeable area can be
added for the lanes of column 0. Holding them at their read face would need room for about 41,000 um² of padded
cells, some 63,000 um² at the placement density, which is most of a fifth lane strip of 83,300 um².

The lane check
--------------

``lane_strips`` fails when any lane has less than 6% of its cells at its read face or stands more than 700 um from
its read pins on average. The bounds are what the routable placement reaches: each lane keeps its 32 read registers
(7% of its cells) at the read face, and a lane that stands in the strip in front of its write face is 500 to 650 um
from its read pins. The present placement passes with 7% and 643 um at worst, and the final layout with 7% and
642 um. The misplaced-lane case (``tests/cases/lanes_misplaced.tcl``) moves lane 0 into the strip two columns east of
its memory, and the check refuses it:

.. code-block:: text

   FAIL  lane_strips            9 of 10 lanes with at least 6% of their cells at the read face and on average within 700 um of their read pins, not lane 0 (0%, 1069 um)
   misplaced lane refused

Not checked
-----------

No attempt went beyond global routing, so detailed routing, extracted timing and sign-off were not run on any of
them. Only the base and t21-l10 were run on three seeds, t21-l2, t21-l8 and t21-l12 on two, and the rest on one.
