t20-v: global routing without overflow
======================================

After t20-u the cells had grown from 462,036 um² after the scan swap to about 616,000 um² at global routing, and the
routes overflowed by 3,394 tracks, mostly upright in the logic block and beside memory column 1. These runs found
where the area came from and what the upright wiring needs. Every run is ``place cts do-5_1_grt`` of the flow with
four threads. Overflow is that of the last full route, against the capacity left after the layer adjustments, and
slack is read after the repair at global routing.

Cause
-----

Two steps made most of the growth. The timing-driven global placement repaired the netlist at an overflow of 0.35,
while cells were still far from their places, and added 103,851 um² (22%) of buffers and larger cells that later
steps kept. The design-wide transition limit of 0.5 ns, set for the memory's address and mask pins, then asked for
4,459 slew and 1,255 capacitance repairs after placement. Without the timing-driven placement and with the
library's own 1.5 ns as the design limit (the memory pins keep 0.5 ns in the flow's run-time view), the area after
the tree fell to about 520,000 um² (t20-v3).

The overflow did not follow the area. In t20-v3 the logic block overflowed at its middle height although its cells
there stood at 35 to 45% density, and its north and south ends at 80%. The nets that cross one row of gcells there
used 718 met2 and 478 met4 guides, against about 470 met2 and 300 met4 tracks left after the adjustments of 0.35
and 0.1. Beside column 1, 481 of the 587 nets with upright guides in the worst window joined only cells of that
window, lanes 2 and 3 and their buffers at about 70% of the strip. Both places are narrow (the logic block 361 um,
a strip 50 um), so nearly all their wiring runs upright.

Fix
---

- Global placement is not timing-driven (GPL_TIMING_DRIVEN = 0). Repair follows on legal places.
- The SDC's design transition limit is 1.5 ns, the cell library's own at the slow corner. The run-time memory view
  holds the address and mask pins to 0.5 ns, the limit that the view gives its other pins, in place of 0.04 ns.
- The global router keeps back 0.25 of met2 and 0.05 of met3 and met4, in place of 0.35, 0.1 and 0.1 (met1 stays
  at 0.45).
- Global placement pads every cell by two sites on each side (CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2).

The new transition limit changed the synthesized netlist to 31,763 cells and 443,464 um² after the scan swap, so
the outline was derived again: the die is now 2,846.02 by 1,778.88 um (5,062,728 um²), with a logic block of
343.72 um and bands of 98.62 um.

Runs
----

Runs t20-v1 to t20-v11 use the netlist of t20-u and its die of 2,863.50 by 1,789.76 um. t20-v12 to t20-v15 use
the new netlist in the old die, and t20-v16 to t20-v18 the new netlist in the new die.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - area (um²)
     - WNS (ns)
     - overflow (tracks)
   * - t20-u
     - none
     - 614,591
     - +1.15
     - 3,394
   * - t20-v1
     - placement not timing-driven
     - not read
     - +0.74 after the tree
     - 5,863, repair then failed to legalize
   * - t20-v2
     - t20-v1 and density 0.55
     - 619,917
     - +1.16 after the tree
     - 3,340, then 13,072 after the repair
   * - t20-v3
     - t20-v1 and transition limits
     - 521,917
     - +0.41
     - 4,288
   * - t20-v4
     - transition limits alone
     - 520,633
     - +1.04
     - 4,512
   * - t20-v5
     - t20-v3 and adjustments 0.25, 0.05, 0.05
     - 520,498
     - +0.77
     - 633
   * - t20-v6
     - t20-v5, density 0.5, not routability-driven
     - 524,466
     - +0.87
     - 895
   * - t20-v7
     - t20-v5 and density 0.55
     - 522,757
     - +0.69
     - 506
   * - t20-v8
     - t20-v5 and one site of padding
     - 529,213
     - +0.45
     - 502
   * - t20-v9
     - t20-v5 and two sites of padding
     - 528,437
     - +0.66
     - 26
   * - t20-v10
     - t20-v9 with adjustments 0.35, 0.1, 0.1
     - 528,883
     - +1.02
     - 1,703
   * - t20-v11
     - three sites, adjustments 0.35, 0.1, 0.1
     - 532,667
     - +0.86
     - 3,853
   * - t20-v12
     - t20-v9, new netlist
     - 521,659
     - +0.49
     - 85
   * - t20-v13
     - t20-v12, three sites
     - 519,134
     - +0.78
     - 18
   * - t20-v14
     - t20-v12, one site of padding in detailed placement
     - 524,775
     - +0.25
     - 107
   * - t20-v15
     - t20-v12, four sites
     - 533,952
     - +0.56
     - 1,159
   * - t20-v16
     - t20-v12, new die
     - 522,210
     - +0.48
     - 85
   * - t20-v17
     - t20-v16, three sites
     - 522,729
     - +0.39
     - 374
   * - t20-v18
     - t20-v17 and 0.2 of met2 kept back
     - 527,379
     - +0.86
     - 103

Area is the standard-cell area at global routing, taps and clock tree included. Hold at the fast corner was +0.10 ns
in every run. After its last full route t20-v3 left 14 gcell edges with more wires than their raw track count, and
t20-v9 and every later run left none.

Findings
--------

The adjustments and the padding together cleared the routes. Neither alone came below 500 tracks, and the padding
with the old adjustments made it worse, because padded cells take room from a strip or block that has no upright
capacity to spare. Three sites of padding did better than two on the old die and worse on the new one, and four
overflowed, so two sites stand. The remaining overflow of t20-v16 (85 tracks on 83 gcell edges) lies within the
tracks kept back for the detailed router, which routed t20-v9 and t20-v16 without a violation in under a minute.
The global-route rule therefore fails on a gcell edge over its raw tracks, and the detailed route's on any
violation.

Not checked here: seeds other than the default, and timing on extracted parasitics, which the first full pass
(t20-w) reads.
