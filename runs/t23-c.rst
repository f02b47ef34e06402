t23-c: the base laid out again for the gated memory clocks
===========================================================

The gated memory clocks add one flip-flop, two clock gates and their enables to each lane. The block was laid out
again in the outline of the RTL freeze with ``make final``, each candidate judged at its global route and, once routed,
by the ECO stage's cell count on it (``make eco``). The stage's count includes antenna diodes, which sign-off leaves
out. Cell area after synthesis rose from 443,769 to 444,800 um², within the range that the floorplan check derives from
the fixed rows, and utilization from 46.05% to 46.16% (``make check-floorplan``).

Candidates
----------

The first candidate, t23-c1, had the gates without their reset term. It routed without a violation, and the ECO stage
added 281 cells and removed 10. Reasoning on it then found that a reset asserted in the cycle after an access clears
the record of that access, so that port got no closing edge (design review row P2). The reset term was added.

With the reset term the global route failed (t23-c2): 862 tracks over, with 241 gcell edges short of tracks. The congestion report put nearly all of it upright on met2 at the mouths of the two middle channels in the
north row, (1,300 to 1,400, 1,000 to 1,100) um and (1,800 to 1,900, 1,000 to 1,100) um. Those strips each hold three
lanes. Lanes 2 and 5 stand east of their memories, where the write ports of the north row face the middle channel, and
the nets in the crowded gcells were theirs (origins, read words, word buffers) and the return path of lanes 6 and 7,
with about 180 buffered nets. Release 1.0 had its tightest places at the same mouths, with 336 tracks over and no edge
short. The placement also put the read clock gates of the two westmost memories in the strip east of their memories,
so their clocks ran round the memory to ``clk1`` on the west face.

The read clock gates were then placed level with their ``clk1`` pins after global placement, as the read registers
are (t23-c3). The gated clocks became short, and the global route still failed, with 181 edges short of tracks, now
mostly at the mouth of the strip of lanes 5 to 7. The placer's log showed that it looked at its global route only at
a density overflow of 0.15, in its last two rounds, and ended with the crowded gcells at 1.16 to 1.18 of its target.
From an overflow of 0.3 (t23-c4) the cells swelled a third of the way in and the placement spread around them. That
global route left 763 tracks within the detailed router's share and no edge short of tracks, and the detailed route
ended without a violation. t23-c4 is the base of run t23-a.

.. code-block:: text

   t23-c2  global route overflow: 862 tracks within the detailed router's share, 241 edges over their tracks
   t23-c3  global route overflow: 570 tracks within the detailed router's share, 181 edges over their tracks
   t23-c4  global route overflow: 763 tracks within the detailed router's share, 0 edges over their tracks

The tightest gcells of t23-c4 lie at (1,877 to 1,904, 994 to 1,021) um, at 134% of what detailed routing can fill,
and 1.7% of the die is above 100%.

A global placement with the global-route estimate asked for explicitly changed nothing, since the placer already judges
congestion from global routes, and it is not kept.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - edges short of tracks
     - router violations
     - setup, flow (ns)
     - hold, flow (ns)
     - ECO cells added, stage
   * - t22-r
     - release 1.0
     - 0 (336 tracks over)
     - 0
     - +0.944
     - +0.095
     - 283
   * - t23-c1
     - gated memory clocks, no reset term
     - 0 (163 tracks over)
     - 0
     - +0.502
     - +0.061
     - 281
   * - t23-c2
     - the gates also open in reset
     - 241
     - not routed
     -
     -
     -
   * - t23-c3
     - read clock gates at their ``clk1`` pins
     - 181
     - not routed
     -
     -
     -
   * - t23-c4
     - the placer looks at routes from an overflow of 0.3
     - 0 (763 tracks over)
     - 0
     - +0.255
     - +0.097
     - 261

The flow's figures come from its own reports (``6_final.rpt``), with estimated clocks before sign-off's extraction.

Memory clock pins
-----------------

Behind their gates the memory clock pins stay near the registers' mean arrival. Read on the clock tree databases at the
slow library without derates, the 20 pins of release 1.0 lay from 0.375 ns before to 0.181 ns after the mean, and those
of t23-c4 from 0.129 ns before to 0.398 ns after it. The latest is ``clk0`` of lane 8, on the south edge of the east
column at its east corner, where the east gap and the band are halos: its write gate stands in the strip on the read
face, about 400 um away, and the tree buffers its gated net once. Sign-off's timing of the memory pins passes (run
t23-a).

Not checked
-----------

Candidates c1 to c3 were not signed off, and c2 and c3 were not routed in detail.
