Runs
====

The table lists the runs of the layout flow in order, with these columns.

run
   The run's name, which is also the name of its record where it has one.
change
   The change that the run tried, or what it rebuilt and checked.
stage reached
   The last stage of the flow that the run completed, or its sign-off verdicts where it was signed off.
WNS and TNS
   The worst setup slack and the sum of the negative setup slacks, in ns.
hold
   The worst hold slack, in ns.
overflow
   The global route's overflow, in tracks.
DRC
   The count of the detailed router's violations, where the run reached detailed routing.
area
   The standard-cell area, in um².

Setup is read at the slow corner and hold at the fast corner, and how a figure is read depends on the stage that the
run reached. Runs up to t20-h3 end with a trial global route of the placed design, before the clock tree. They read
slack with ideal clocks and wires estimated from the placement, and area after placement, tap cells included and
memories left out. Overflow is counted against the capacity left after the layer adjustments of the global route, and
where the router reported it, the entry says whether any gcell edge is also over its raw capacity. The t20-t runs end
with the global route after the clock tree and its repair, and read slack and area after that repair, with propagated
clocks. None of them was routed in detail. The paragraphs below the table give the readings of the runs that reach
detailed routing and sign-off.

Runs f2-r1 to f2-r8 placed sixteen telltales (eight memories) in a die of 2,415.46 by 1,509.60 um. Runs t20-a onwards
place twenty telltales (ten memories), in a die of 2,863.50 by 1,789.76 um up to t20-v15, and from t20-v16 on in the
outline of the RTL freeze, 2,846.02 by 1,778.88 um (Hawkmoth-TTV specification, section Outline). Runs marked
with a seed differ from the run before them only in the placer's random seed, and were made to judge a change over
several draws rather than one.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow (tracks)
     - DRC
     - area (um²)
   * - f2-r1
     - 35 um lane strips
     - trial route
     - -6.30
     - -54.88
     - not read
     - 9,372, none over raw
     - not run
     - 518,124
   * - f2-r2
     - 50 um lane strips
     - trial route
     - -0.15
     - -0.56
     - not read
     - 818, none over raw
     - not run
     - 494,618
   * - f2-r4
     - outline from the measured netlist
     - trial route
     - +0.62
     - 0
     - not read
     - 3,813, none over raw
     - not run
     - 496,199
   * - f2-r6
     - lane registers fenced
     - trial route
     - -10.57
     - -1,770.81
     - not read
     - 800,212
     - not run
     - 690,314
   * - f2-r8
     - pins at slot centres
     - trial route
     - +0.18
     - 0
     - not read
     - 490, none over raw
     - not run
     - 497,285
   * - t20-a
     - twenty telltales, flow SDC with free scan controls
     - trial route
     - -7.02
     - -4,094.36
     - not read
     - 4,284
     - not run
     - 614,208
   * - t20-b
     - scan mode held static
     - trial route
     - -0.39
     - -4.01
     - not read
     - 2,089, none over raw
     - not run
     - 595,567
   * - t20-c
     - scan enable without input delay
     - trial route
     - -1.72
     - -1.72
     - not read
     - 11,388, 343 edges over raw
     - not run
     - 616,000
   * - t20-d
     - scan flops keep the database's names
     - trial route
     - -2.03
     - -3.42
     - not read
     - 11,423, 318 edges over raw
     - not run
     - 615,426
   * - t20-d2
     - t20-d, seed 2
     - trial route
     - -3.19
     - -3.19
     - not read
     - 4,772
     - not run
     - 610,038
   * - t20-d3
     - t20-d, seed 3
     - trial route
     - -6.60
     - -93.53
     - not read
     - 13,831, 325 edges over raw
     - not run
     - 615,917
   * - t20-regions
     - lane registers in inclusive regions
     - global placement, legalization failed
     -
     -
     -
     -
     - not run
     -
   * - t20-spread
     - no register spreading in global placement
     - trial route
     - -2.03
     - -3.42
     - not read
     - 11,423, as t20-d
     - not run
     - 615,426
   * - t20-e
     - buffers for the far read-address pins
     - trial route
     - -1.38
     - -4.06
     - not read
     - 22,950, 859 edges over raw
     - not run
     - 614,722
   * - t20-f
     - no timing-driven placement, for diagnosis
     - trial route
     - -3.13
     - -11.66
     - not read
     - 12,314
     - not run
     - 538,737
   * - t20-g1
     - repair after legalization
     - trial route
     - +1.09
     - 0
     - +0.03
     - 4,300, none over raw
     - not run
     - 603,621
   * - t20-g2
     - t20-g1, seed 2
     - trial route
     - +1.72
     - 0
     - not read
     - 1,212, none over raw
     - not run
     - 593,502
   * - t20-g3
     - t20-g1, seed 3
     - trial route
     - +0.64
     - 0
     - not read
     - 2,998, none over raw
     - not run
     - 605,069
   * - t20-h1
     - t20-g1 with the read-address buffers
     - trial route
     - +1.61
     - 0
     - not read
     - 8,464
     - not run
     - 604,570
   * - t20-h2
     - t20-h1, seed 2
     - trial route
     - +0.56
     - 0
     - not read
     - 7,003
     - not run
     - 619,040
   * - t20-h3
     - t20-h1, seed 3
     - trial route
     - +1.62
     - 0
     - not read
     - 3,835, none over raw
     - not run
     - 599,057
   * - t20-k
     - t20-g1 through the clock tree and global route
     - global route, failed
     - +0.747 after the tree
     - 0
     - +0.100
     - 5,055 to 6,578
     - not run
     - not read
   * - t20-t0
     - t20-g1 after the clock tree
     - global route after the tree
     - +0.75
     - 0
     - +0.10
     - 6,578
     - not run
     - 623,707
   * - t20-t1
     - lane strips at 60% for global placement
     - global route after the tree
     - +0.08
     - 0
     - +0.10
     - 33,119
     - not run
     - 677,966
   * - t20-t2
     - middle channel 150 um
     - global route after the tree
     - +1.35
     - 0
     - +0.10
     - 5,655
     - not run
     - 612,345
   * - t20-t3
     - t20-t2 and channels of 120 um
     - global route after the tree
     - +1.25
     - 0
     - +0.10
     - 7,028
     - not run
     - 636,966
   * - t20-t4
     - t20-t2, no global placement where the strips cross the middle channel
     - global route after the tree
     - +0.44
     - 0
     - +0.10
     - 21,592
     - not run
     - 643,825
   * - t20-t5
     - middle channel 210 um
     - global route after the tree
     - +1.15
     - 0
     - +0.10
     - 3,394
     - not run
     - 605,155
   * - t20-t0s2
     - t20-t0, seed 2
     - global route after the tree
     - +1.41
     - 0
     - +0.10
     - 2,013
     - not run
     - 611,477
   * - t20-t2s2
     - t20-t2, seed 2
     - global route after the tree
     - +1.32
     - 0
     - +0.10
     - 1,715
     - not run
     - 614,585
   * - t20-t5s2
     - middle channel 210 um, seed 2
     - global route after the tree
     - +0.96
     - 0
     - +0.10
     - 1,028
     - not run
     - 608,405
   * - t20-u
     - middle channel of 210 um in the flow, as t20-t5
     - global route, failed
     - +1.59 placed, +1.145 after the tree
     - 0
     - +0.04 placed, +0.100 after the tree
     - 3,394
     - not run
     - not read
   * - t20-v3
     - placement not timing-driven, 1.5 ns design transition limit
     - global route
     - +0.41
     - 0
     - +0.10
     - 4,288
     - not run
     - 521,917
   * - t20-v9
     - t20-v3, met2 to met4 adjustments 0.25, 0.05, 0.05 and two sites of padding
     - detailed route
     - +0.66
     - 0
     - +0.10
     - 26
     - 0
     - 528,437
   * - t20-v16
     - t20-v9 with the netlist and outline of the RTL freeze
     - detailed route
     - +0.48
     - 0
     - +0.10
     - 85
     - 0
     - 522,210
   * - t20-w
     - t20-v16 through the whole flow, and the whole sign-off
     - sign-off, SIGNOFF PASS
     - +0.443
     - 0
     - +0.078
     - 85
     - 0
     - 510,994
   * - t20-x
     - t20-w with the read registers moved to their pins
     - sign-off, SIGNOFF PASS
     - +0.892
     - 0
     - +0.091
     - 70
     - 0
     - 521,659
   * - t20-y
     - ``make signoff`` from a clean checkout of t20-x's flow
     - sign-off and own checks, all pass
     - +0.892
     - 0
     - +0.091
     - 70
     - 0
     - 521,659
   * - t21-a
     - the enable rule for short frames (RTL change after freeze), flow of t20-x
     - sign-off, SIGNOFF PASS
     - +1.089
     - 0
     - +0.096
     - 336, none over raw
     - 0
     - 520,328
   * - t21-c0
     - t21-a's netlist and flow, to global route, clock tree figures read
     - global route
     - +0.922
     - not read
     - +0.100
     - none over raw
     - not run
     - not read
   * - t21-c2
     - a hand-laid ``pclk`` trunk with ten taps, not kept
     - global route
     - +0.749
     - not read
     - +0.100
     - 754, 182 edges over raw
     - not run
     - not read
   * - t21-l0
     - t21-a's netlist and flow, to global route, lane figures read
     - global route
     - +0.922
     - not read
     - +0.100
     - 336, none over raw
     - not run
     - not read
   * - t21-l10
     - regions for each lane's read side at its read face, not kept
     - global route
     - +0.664
     - not read
     - +0.101
     - 172, none over raw (1,473 and 664 edges over raw on a second seed)
     - not run
     - not read
   * - t21-e
     - the layout ECO on t21-a's routed database
     - sign-off, SIGNOFF OPEN on the cell goal
     - +1.088
     - 0
     - +0.096
     - none over raw
     - 0
     - 522,806
   * - t21-r
     - ``make signoff`` of both revisions from a clean checkout of commit 1da4070
     - sign-off at the release bars and own checks; base PASS, ECO FAIL on the cell goal
     - +1.089, +1.088
     - 0
     - +0.096
     - 336, none over raw
     - 0
     - 520,328, 522,806
   * - t22-x1
     - layout ECO, new cells placed by shortest added wire
     - layout ECO, 343 cells added by the stage's count
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - t22-x2
     - t22-x1 with the edge compare as the rounded-up half
     - layout ECO, 320 cells added by the stage's count
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - t22-x3
     - t22-x2 with functions from the patched RTL's cones, median placement
     - layout ECO, 313 cells added by the stage's count
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - t22-e
     - the layout ECO with the three changes of t22-x, on t21-a's routed database
     - sign-off; goals failed only on the stale pending row of the cell goal, 274 cells added
     - +0.844
     - 0
     - +0.096
     - 108 edges, none over raw
     - 0
     - 522,789
   * - t22-r
     - ``make signoff`` of both revisions from a clean checkout of commit 4b357a4
     - sign-off at the release bars and own checks; base PASS, ECO PASS
     - +1.089, +0.844
     - 0
     - +0.096
     - 336, none over raw
     - 0
     - 520,328, 522,789
   * - t23-c1
     - gated memory clocks without their reset term
     - final, ECO stage 281 cells
     - +0.502 (flow)
     - 0
     - +0.061 (flow)
     - 163, none over raw
     - 0
     -
   * - t23-c2
     - t23-c1 with the memory clock gates also open in reset
     - global route, failed
     -
     -
     -
     - 862, 241 edges over raw
     -
     -
   * - t23-c3
     - t23-c2 with the read clock gates at their ``clk1`` pins
     - global route, failed
     -
     -
     -
     - 570, 181 edges over raw
     -
     -
   * - t23-a
     - t23-c3 with the placer looking at routes from an overflow of 0.3 (t23-c4), whole sign-off
     - sign-off; every check passed but the stale power pending row; 75.8 mW
     - +0.279
     - 0
     - +0.096
     - 763, none over raw
     - 0
     - 506,168
   * - t23-e
     - the layout ECO on t23-a's routed database, whole sign-off
     - sign-off; failed only on two diode names and the stale power pending row; 260 cells; 75.9 mW
     - +0.264
     - 0
     - +0.096
     -
     - 0
     - 508,526
   * - t23-r
     - ``make signoff`` of both revisions from a clean checkout of commit 456200e
     - sign-off at the release bars and own checks; base PASS, ECO PASS
     - +0.279, +0.264
     - 0
     - +0.096
     - 763, none over raw
     - 0
     - 506,168, 508,526
   * - t24-s
     - release 1.1's layouts of both revisions timed at 100 MHz, not a layout
     - sign-off's timing group; setup fails in both modes
     - -0.943, -0.958
     - -114.40, -116.19
     - +0.096
     -
     - not run
     -
   * - t24-c1
     - the 100 MHz constraints alone, with the flow of release 1.1
     - final, sign-off's timing group failed on an unbuffered scan input; ECO 277 cells
     - +0.548
     - 0
     - +0.095
     - 256, none over raw
     -
     -
   * - t24-c2
     - t24-c1 with a buffer on each scan input
     - final, ECO stage 296 cells, ECO 0.031 ns short
     - +0.111 (flow)
     - 0
     - +0.094 (flow)
     - 155, none over raw
     -
     -
   * - t24-c3
     - t24-c2 with repair keeping 0.4 ns of setup slack in hand
     - final, ECO stage 281 cells
     - +0.365 (flow)
     - 0
     - +0.093 (flow)
     - 71, none over raw
     -
     -
   * - t24-a
     - t24-c3, whole sign-off of the 100 MHz grade
     - sign-off, SIGNOFF PASS; 87.5 mW
     - +0.369
     - 0
     - +0.078
     - 71, none over raw
     - 0
     - 526,067
   * - t24-e
     - the layout ECO on t24-a's routed database, whole sign-off
     - sign-off, SIGNOFF PASS; 269 cells; 87.6 mW
     - +0.354
     - 0
     - +0.079
     - 114, none over raw
     - 0
     - 528,584
   * - t24-r
     - ``make signoff`` of both grades and both revisions from a clean checkout of commit a7407e6
     - sign-off at the release bars and own checks; all four PASS
     - +0.279, +0.264, +0.369, +0.354
     - 0
     - +0.096, +0.096, +0.078, +0.079
     -
     - 0
     - as t23-a, t23-e, t24-a and t24-e
   * - t25-m
     - trials of the ECO for the spare mix, on each grade's base without spares and with the spare settings
     - ECO stage, 277 and 281 cells; mixes of 514 and 662 spares
     - +0.090, +0.363 (flow)
     - 0
     - +0.089, +0.093 (flow)
     -
     - 0
     -
   * - t25-b1
     - metal-only ECO on the spare bases, clusters at the changed registers
     - ECO on spares, 242 and 241 spares; setup missed
     - -6.945, -10.708 (flow)
     -
     -
     -
     -
     -
   * - t25-b2
     - clusters where the trial placed its cells, repeater chains of spares
     - ECO on spares, 290 and 274 spares; setup missed
     - -1.905, -1.587 (flow)
     -
     -
     -
     -
     -
   * - t25-b3
     - patch sized and buffered before binding, exchanges of spares
     - ECO on spares, 282 and 291 to 296 spares; setup missed
     - -1.334, -2.109 to -3.619 (flow)
     -
     -
     -
     -
     -
   * - t25-b3b
     - 88.8 MHz alone, the read-data cells in one cluster beside the read multiplexer
     - ECO on spares, 277 spares; equivalence, spare and mask checks pass; setup missed
     - -3.619 (flow)
     - -4.108 (flow)
     - +0.075 (flow)
     -
     - 0
     - 489,407, placed base
   * - t25-b4
     - 88.8 MHz alone, each read-data cell in a cluster of its own
     - ECO on spares, 278 spares; setup missed
     - -6.916 (flow)
     - -7.535 (flow)
     - +0.094 (flow)
     -
     - 0
     -
   * - t25-r
     - ``make signoff`` of both grades and both revisions from a clean checkout of commit 642cc04, both grades without
       spares
     - sign-off at the release bars and own checks, the spare, mask and endpoint checks included; all four PASS
     - +0.279, +0.264, +0.369, +0.354
     - 0
     - +0.096, +0.096, +0.078, +0.079
     -
     - 0
     - as t23-a, t23-e, t24-a and t24-e
   * - t26-m
     - revision strap; trials of the metal-only stage on each grade's routed base with the spare settings, for the
       spare mix
     - metal-only stage to its sizing, 262 and 275 cells; mixes of 448 and 458 cluster spares
     - +0.378, +0.597 (flow, trial bases)
     - 0
     - +0.078, +0.096 (flow)
     -
     - 0
     - bank 6,469 and 6,550
   * - t26-b1
     - metal-only ECO on the spare bases, binding inside the recorded clusters in the order of slack
     - ECO on spares, 257 and 295 spares; go or no-go missed
     - +0.438, -1.515 (flow)
     -
     - +0.067, +0.086 (flow)
     -
     - 0
     -
   * - t26-b2
     - cells without a trial counterpart take a cluster of their kind, slew judged at 1.2 ns in repair
     - ECO on spares, 259 spares at 88.8 MHz, 304 at 100 MHz; go or no-go missed
     - +0.637 (flow), 100 MHz stopped
     -
     - +0.068 (flow)
     -
     - 0
     -
   * - t26-b3
     - repair rounds judged by the summed excess of the violations
     - the same layouts as t26-b2
     - +0.637 (flow), 100 MHz stopped
     -
     - +0.068 (flow)
     -
     - 0
     -
   * - t26-f
     - both grades with the strap and without spares, the ECO that adds cells; scan input buffers at both grades
     - final and ECO, 249 and 256 cells added; trial sign-off of both ECO configurations
     - +0.360, +0.346, +0.597, +0.593 (flow)
     - 0
     - +0.097, +0.097, +0.096, +0.096 (flow)
     -
     - 0
     -
   * - t26-a
     - sign-off of the four configurations of commit 34ff582's layouts with ``--record``
     - sign-off, all four PASS; renews ``signoff.csv``
     - +0.509, +0.487, +0.821, +0.816
     - 0
     - +0.084, +0.084, +0.088, +0.089
     -
     - 0
     - 514,093 and 519,972 (bases)
   * - t26-r
     - ``make signoff`` of both grades and both revisions from a clean checkout of commit 2985544, both grades with the
       strap and without spares
     - sign-off at the release bars against the record of t26-a, and own checks, the strap check included; all four
       PASS
     - +0.509, +0.487, +0.821, +0.816
     - 0
     - +0.084, +0.084, +0.088, +0.089
     -
     - 0
     - 514,093 and 519,972 (bases)
   * - t27-b
     - spares after detailed routing on the sites of the metal-only stage's trial, the trial's patch bound to them,
       attempt 1 at both grades
     - final and metal-only ECO, 265 and 268 spares used, 0 cells added or moved; go or no-go passed at both grades
     - +0.358, +1.162 (flow, the ECO's registers)
     - 0
     -
     -
     - 0
     -
   * - t27-a
     - sign-off of the four configurations of commit 9a3539f's layouts with ``--record``, rebuilt from a clean checkout
     - sign-off, all four PASS; renews ``signoff.csv``
     - +0.262, +0.261, +0.565, +0.577
     - 0
     - +0.093, +0.093, +0.071, +0.071
     -
     - 0
     - 516,590 and 522,096 (bases)
   * - t27-r
     - ``make signoff`` of both grades and both revisions from a clean checkout of commit 847a429, both grades with
       spare banks and metal-only ECOs
     - sign-off at the release bars against the record of t27-a, and own checks; all four PASS
     - +0.262, +0.261, +0.565, +0.577
     - 0
     - +0.093, +0.093, +0.071, +0.071
     -
     - 0
     - 516,590 and 522,096 (bases)
   * - t28-a
     - the views of t27-r's layouts written anew with scan shift models, a netlist with the antenna diodes and the
       abstract's openings, timed in a chip's context and placed in a parent layout
     - views and their checks, all four sets pass; no layout stage run
     - as t27-r
     - as t27-r
     - as t27-r
     -
     - 0 in each parent
     - as t27-r
   * - t28-r
     - ``make signoff`` of both grades and both revisions from a clean checkout of commit dd589bc, with the views'
       checks
     - sign-off at the release bars against the record of t27-a, own checks and views' checks; all four PASS
     - +0.262, +0.261, +0.565, +0.577
     - 0
     - +0.093, +0.093, +0.071, +0.071
     -
     - 0
     - 516,590 and 522,096 (bases)
   * - t29-l
     - the free spares within reach of each register that the watchdog release changes, on release 1.6's four layouts
     - listing only; no layout stage run
     - as t28-r
     - as t28-r
     - as t28-r
     -
     -
     - as t28-r
   * - t29-b
     - the watchdog release's metal-only fix on the final layouts of 0x01 and 0x02, three attempts at each grade,
       figures of the best layout of each grade (88.8 MHz 0x03 and 100 MHz 0x04, attempt 3)
     - fix stage to GDS, NO-GO at every attempt; fix revisions turned off
     - -2.387, -4.853
     - -12.081, -77.134
     - +0.101, +0.056
     -
     - 0
     - as t28-r, no cell added
   * - t29-c
     - release 1.6's four sets in a chip's context with the insertion delays of both modes measured, and the 100 MHz
       models' optimism traced
     - views' checks, all four sets pass; no layout stage run
     - as t28-r
     - as t28-r
     - as t28-r
     -
     -
     - as t28-r
   * - t29-r
     - ``make signoff`` of both grades and both revisions from a clean checkout of commit 3f573ae, the fix revisions
       off
     - sign-off at the release bars against the record of t27-a, own checks, the revisions' bench and views' checks;
       all four PASS
     - +0.262, +0.261, +0.565, +0.577
     - 0
     - +0.093, +0.093, +0.071, +0.071
     -
     - 0
     - 516,590 and 522,096 (bases)
   * - t30-a
     - the watchdog release on a second set of base masks, first attempt at both grades: 0x03 by the stage that adds
       cells on the final layout of 0x01, 0x04 by the metal-only stage on 0x03
     - fix stages to GDS, GO for 0x03 and 0x04 at both grades, and the fix layouts' own checks passed; not signed off
     - +0.233, +0.224, +0.392, +0.390 (flow)
     - 0
     - +0.101, +0.101, +0.058, +0.057 (flow)
     -
     - 0
     - as t29-r, with 27 cells added in 0x03 at each grade
   * - t30-c
     - hand-off SPEFs by sign-off's extraction with a check of their insertion delays against sign-off's, and a hold
       guard band of 10 ps in the timing models, on release 1.7's four layouts
     - views' checks; SPEF agreement 24 of 24 on release 1.7's sets, the base sets' contexts pass with the guard
       band; no layout stage run
     - as t29-r
     - as t29-r
     - as t29-r
     -
     -
     - as t29-r
   * - t30-s
     - sign-off record of the four fix configurations, with the checks that give the record's figures
     - SIGNOFF PARTIAL, 13 checks passed, record written
     - +0.260, +0.254, +0.569, +0.582
     - 0
     - +0.093, +0.093, +0.071, +0.071
     -
     -
     - 516,773 and 522,328 (0x03 and 0x04)
   * - t30-r
     - release rebuild of release 1.8: all eight layouts, views and checks from a clean checkout
     - eight SIGNOFF PASS; exit 2 on the memory clock check of the fix netlists, which passed after commit a76e99b
     - +0.262, +0.261, +0.260, +0.254, +0.565, +0.577, +0.569, +0.582
     - 0
     - +0.093, +0.093, +0.093, +0.093, +0.071, +0.071, +0.071, +0.071
     -
     - 0
     - as t30-a

   * - t31-a
     - the mends of release 1.9 at both grades: three forms of the lane mend, the spare trial locked through repair,
       all eight layouts and the sign-off record
     - GO for 0x02, 0x03 and 0x04 at both grades, no router violation; record of the eight configurations written
     - +0.729, +0.576 (flow, bases)
     - 0
     - +0.090, +0.085 (flow, bases)
     - 0 edges over their tracks (448 and 416 tracks in the router's share)
     - 0
     - 537,148 and 548,151 (bases)
   * - t31-r
     - release rebuild of release 1.9: all eight layouts, views and checks from a clean checkout
     - eight SIGNOFF PASS, the fix configurations after the record of their added cells, and the 100 MHz context after
       the 40 ps guard band
     - +0.770, +0.762, +0.765, +0.756, +0.669, +0.527, +0.680, +0.533
     - 0
     - +0.085, +0.083, +0.085, +0.084, +0.063, +0.062, +0.063, +0.061
     -
     - 0
     - as t31-a
   * - t32-a
     - release 1.10's mend of the lanes' read port at both grades: the search of the port, the global-route rule,
       all eight layouts and the sign-off record
     - GO for 0x02, 0x03 and 0x04 at both grades, no router violation; record of the eight configurations written
     - +0.727, +0.688 (flow, bases)
     - 0
     - +0.097, +0.101 (flow, bases)
     - 0 edges over their tracks after the reroute (180 and 60 edges short after the first route)
     - 0
     - 535,020 and 553,280 (bases)
   * - t32-r
     - release rebuild of release 1.10: all eight layouts, views and checks from a clean checkout
     - eight SIGNOFF PASS; exit 2 on the 88.8 MHz context check, which passed after the 40 ps guard band
     - +0.815, +0.808, +0.813, +0.803, +0.737, +0.738, +0.737, +0.735
     - 0
     - +0.085, +0.076, +0.083, +0.075, +0.081, +0.091, +0.083, +0.091
     -
     - 0
     - as t32-a
   * - t33-r
     - release rebuild of release 1.10 at commit 958753d: all eight layouts, views and checks from a clean checkout,
       in one uninterrupted ``make signoff``
     - eight SIGNOFF PASS, every project check passed, exit 0
     - +0.815, +0.808, +0.813, +0.803, +0.737, +0.738, +0.737, +0.735
     - 0
     - +0.085, +0.076, +0.083, +0.075, +0.081, +0.091, +0.083, +0.091
     -
     - 0
     - as t32-a
   * - t34-r
     - rebuild of release 1.10 with the read port's new bench case at commit a257f3a: all eight layouts, views and
       checks from a clean checkout, in one uninterrupted ``make signoff``
     - eight SIGNOFF PASS, every project check passed, exit 0
     - +0.815, +0.808, +0.813, +0.803, +0.737, +0.738, +0.737, +0.735
     - 0
     - +0.085, +0.076, +0.083, +0.075, +0.081, +0.091, +0.083, +0.091
     -
     - 0
     - as t32-a

From t20-v9 on, runs reach detailed routing, and DRC is the count of the detailed router's violations. For t20-w
to t20-y and for t21-a, t21-e, t21-r, t22-e, t22-r, t23-a, t23-e, t23-r, t24-a and t24-e, WNS, hold and area are
sign-off's figures on the final layout (setup at the slow and hold at the fast corner, on extracted parasitics, and the
cell area without fill), and for the t20-v, t21-c and t21-l runs the flow's at global routing. The t24 runs time
``pclk`` at 10.0 ns. For t24-s (both revisions) and t24-c1, WNS, TNS and hold come from sign-off's timing group alone,
and figures marked (flow) are the flow's own timing on the extracted layout. The t25 runs give the ECO revision's
figures, those of the 88.8 MHz grade first where a row has two. The WNS and hold of t30-a are the flow's on the whole
layouts of 0x03 and 0x04 at 88.8 MHz and then at 100 MHz.

The flow stands at two speed grades with their spare banks. Release 1.5 laid both out anew (runs t27-b, t27-a and
t27-r), releases 1.6 to 1.8 kept those layouts, and run t30-a made revisions 0x03 and 0x04 on them. Release 1.9 lays
every revision out again from the mended RTL (run t31-a) and rebuilt them from a clean checkout (run t31-r), and
release 1.10 does the same for its mend of the lanes' read port (runs t32-a, t32-r and t33-r). The pictures of the spare
bases, their metal-only ECOs and the cells that 0x03 adds come from run t32-a: the placed pictures
``hawkmoth_bank_place.png`` and ``hawkmoth_100_bank_place.png`` give the placement density on a 20 um grid, the routed
pictures ``hawkmoth_bank_route.png`` and ``hawkmoth_100_bank_route.png`` show the signal wires, the ECO pictures
``hawkmoth_bank_eco.png`` and ``hawkmoth_100_bank_eco.png`` show the spares that each ECO uses with every net that
reaches them, and ``hawkmoth_bank_fix_cells.png``, ``hawkmoth_bank_fix_cells_eco.png`` and their ``_100`` twins show the
cells of 0x03 and the spares of 0x04. The pictures ``hawkmoth_bank_fix.png``, ``hawkmoth_bank_eco_fix.png`` and their
``_100`` twins show the attempt-3 layouts of release 1.7's fix, which missed (run t29-b). The pictures without ``bank``
in their names are of release 1.4's layouts without spares (run t26-f: ``hawkmoth_place.png``, ``hawkmoth_route.png``,
``hawkmoth_eco.png`` and their ``_100`` twins), and those with ``spare`` are of release 1.4's spare bases and its 88.8
MHz metal-only attempt 3 (run t26-b). The pictures of releases 1.1 to 1.3 (runs t23-a, t23-e, t24-a and t24-e) are
replaced.

Records
-------

- ``f2-r1.rst``: lane strips widened from 35 to 50 um.
- ``f2-r6.rst``: fences for the lane registers, reverted.
- ``f2-r8.rst``: pins at the centres of their slots.
- ``t20-a.rst``: the outline for ten memories, and the scan controls in the flow's constraints.
- ``t20-c.rst``: the region-match path and the lanes split across the channels.
- ``t20-regions.rst``: inclusive regions for the lanes, dropped.
- ``t20-e.rst``: buffers for the far read-address pins, dropped.
- ``t20-g.rst``: repair after legalization.
- ``t20-k.rst``: clock tree and global route, which overflows beside memory columns 0 and 1.
- ``t20-t.rst``: global routing after the clock tree, with overflow left in every run.
- ``t20-v.rst``: the area growth and the placement and routing settings that clear global routing.
- ``t20-w.rst``: the first full pass to GDS and the whole sign-off.
- ``t20-x.rst``: the full pass with the read registers at their pins, by ``make signoff``.
- ``t20-y.rst``: ``make signoff`` from a clean checkout.
- ``t21-a.rst``: the base revision with the enable rule for short frames, with timing excerpts.
- ``t21-c.rst``: where the ``pclk`` insertion delay goes, and a hand-laid trunk, not kept.
- ``t21-l.rst``: why the lanes stand east of their memories, and the placement attempts, none kept.
- ``t21-e.rst``: the first layout ECO, 41 cells over its goal, its counts and its sign-off.
- ``t21-r.rst``: the release rebuild of both revisions.
- ``t22-x.rst``: what moved the ECO's cell count: placement, the form of the compare, and functions from the RTL.
- ``t22-e.rst``: the layout ECO within its goal, its counts and its sign-off, with ``hawkmoth_eco.png``.
- ``t22-r.rst``: the release rebuild of both revisions, both signed off.
- ``t23-c.rst``: the base laid out again for the gated memory clocks, the candidates and the congestion at the
  channel mouths.
- ``t23-a.rst``: the base revision's sign-off with the gated memory clocks, with its power by kind, group and unit.
- ``t23-e.rst``: the ECO on the re-laid base, its counts and its sign-off.
- ``t23-r.rst``: the release rebuild of release 1.1, both revisions signed off with the power goal.
- ``t24-s.rst``: release 1.1's layouts timed at 100 MHz, the starting point of the faster grade.
- ``t24-c.rst``: the first 100 MHz layouts and their ECO trials, which decided the scan input buffers and the setup
  margin of repair.
- ``t24-a.rst``: the 100 MHz base revision's sign-off, the paths of t24-s before and after, and its power by kind, group
  and unit.
- ``t24-e.rst``: the 100 MHz ECO, its counts and its sign-off.
- ``t24-r.rst``: the release rebuild of release 1.2, all four configurations signed off, with the own checks.
- ``t25-m.rst``: the trials of the ECO on each grade's base without spares, from which the spare mixes were written.
- ``t25-b.rst``: the metal-only ECO on the spare bases of both grades, its attempts, the checks of attempt 3b and the
  fall back to release 1.2's ECO.
- ``t25-r.rst``: the release rebuild of release 1.3 on release 1.2's layouts, all four configurations signed off, with
  the own checks.
- ``t26-m.rst``: the trial bases of release 1.4, the metal-only stage's trials on them and the spare mixes, and why
  release 1.3's clusters stood elsewhere than its stage put the cells.
- ``t26-b.rst``: the metal-only ECO of release 1.4 on the spare bases of both grades, its three attempts at each
  grade, the checks of the 88.8 MHz attempt 3, and the comparison with release 1.3 and release 1.2.
- ``t26-f.rst``: both grades with the revision strap and without spares, the trial sign-off of the ECO
  configurations and the scan input buffers.
- ``t26-a.rst``: the sign-off of release 1.4's four configurations that renewed the record, with its figures.
- ``t26-r.rst``: the release rebuild of release 1.4, all four configurations signed off, with the own checks.
- ``t27-b.rst``: release 1.5's spare bases of both grades, the setting-0 comparison with release 1.4, the trials and
  tables, the spare step, attempt 1 of the metal-only ECO that binds the trial's patch, the differences after binding
  traced, and the comparison with release 1.4.
- ``t27-a.rst``: the sign-off of release 1.5's four configurations that renewed the record, with its figures and
  worst paths.
- ``t27-r.rst``: the release rebuild of release 1.5, all four configurations signed off, with the own checks.
- ``t28-a.rst``: release 1.5's views in a chip's context and in a parent layout, the faults found and their fixes.
- ``t28-r.rst``: the release rebuild of release 1.6, all four configurations signed off, with the own checks and the
  views' checks, and its layouts compared with run t27-a's.
- ``t29-l.rst``: the free spares within reach of each register of the watchdog release on release 1.6's layouts, and
  the drive of its clear nets.
- ``t29-b.rst``: the metal-only fix of the watchdog release, its three attempts at each grade, the cause of the miss,
  and the pictures ``hawkmoth_bank_fix.png``, ``hawkmoth_bank_eco_fix.png`` and their ``_100`` twins.
- ``t29-r.rst``: the release rebuild of release 1.7, release 1.6's four layouts signed off again with the fix
  revisions off, with the own checks, the revisions' bench and the views' checks.
- ``t29-c.rst``: the insertion delays of both modes measured for the chip context, the cause of the 100 MHz models'
  optimism, and the hand-off SPEFs' via resistances.
- ``t30-a.rst``: revisions 0x03 and 0x04 on a second set of base masks, 0x03 by the stage that adds cells and 0x04 in
  metal on it, GO at the first attempt at both grades, with the checks against their starts and their bad cases.
- ``t30-c.rst``: the cause of the 78 ps between the hand-off SPEFs and sign-off's insertion delays, the SPEFs
  extracted as sign-off extracts them with their agreement check, and the 100 MHz models' hold optimism with the hold
  guard band.
- ``t30-s.rst``: the sign-off record of the four fix configurations.
- ``t30-r.rst``: the release rebuild of release 1.8, eight SIGNOFF PASS, and the memory clock check of the fix netlists
  mended during it.
- ``t31-a.rst``: the mends of release 1.9, their tests on release 1.8's RTL, three forms of the lane mend and the
  congestion of the second, the spare trial's repair, all eight layouts and the sign-off record.
- ``t31-r.rst``: the release rebuild of release 1.9, eight SIGNOFF PASS, the record of 0x03's added cells and the
  100 MHz models' guard band taken during it.
- ``t32-a.rst``: the read-port mend of release 1.10, the search of the port on both rules, the global route's first
  pass and the rule that now reads its reroute, all eight layouts and the sign-off record.
- ``t32-r.rst``: the release rebuild of release 1.10, and the bench cases for two surviving mutants run after it
  (run t32-b).
- ``t33-r.rst``: the release rebuild of release 1.10 at its release commit, in one ``make signoff`` with exit 0, eight
  SIGNOFF PASS, the context figures with the guard band of 40 ps at both grades, and the mutants and bench times.
- ``t34-r.rst``: the read port's bench case for a read beside one telltale's fetches and ``make lane-mutants``, the
  rebuild at commit a257f3a in one ``make signoff`` with exit 0, eight SIGNOFF PASS, and the mutants and bench times.

``signoff.csv`` holds the sign-off figures that the record check compares against. It is written by the sign-off
command with ``--record`` and is not edited by hand. Its rows come from run t32-a.
