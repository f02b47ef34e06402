Runs t21-c0 to t21-c2: a pixel clock trunk laid from the pin, not kept
======================================================================

The baseline ``pclk`` tree has an insertion delay of 4.58 ns at the slow corner in sign-off (run t20-x). That is 41% of
the period, and 5% OCV acts on all of it outside the branches that launch and capture share. Runs t21-c0 and t21-c2 went from
the floorplan to global routing on the same netlist, the one that the base rebuild used. t21-c0 used the present scripts.
t21-c2 lays the trunk of the pixel clock by hand. Each run took about two minutes on four threads. All figures below come
from the flow's own parasitic estimates after the clock tree and after global routing, with one corner loaded in each
timing session and the functional mode's constraints. Sign-off was not run on either layout.

Where the delay goes
--------------------

The baseline tree drives 10,063 ``pclk`` sinks: 10,043 flip-flops and the 20 memory clock pins. 7,758 of them sit behind
one of 270 clock gates, which are the 192 gates of the netlist, 17 region copies and 61 copies that the tree builder
made. The tree has 1,236 buffers and inverters and is 14 to 18 cells deep. Wire delay adds about 0.2 ns to a path, so
the latency is nearly all cell delay, at 0.15 to 0.45 ns a stage at the slow corner.

.. code-block:: text

   [INFO CTS-0102]  Path depth 14 - 18
   [INFO CTS-0901]  Latency 4376.8 - 4496.2 ps, skew 119.4 ps, largest slew at a register 200.1 ps, wire 221071 um

The tree builder roots the tree at the centre of the sinks' spread, and the lanes spread the sinks over the whole die.
The first cell after the root buffer stands 838 um east of the pin, at (824, 918) um, and the next at (1360, 1040) um in
the middle of the die. From there the branches for the logic block turn back west. The register
``u_regs.win_y0[39]``, 830 um from the pin, is reached over 4,380 um of cell-to-cell hops, and its clock has spent
1.96 ns by the time it is back at x = 824 um. The logic block holds 55% of the sinks.

Every branch is then padded to the slowest. The least padded branch is that of the logic block's gated registers, behind
the detour and behind gates whose registers spread over much of the block's height. The gate ``u_regs.u_in_force_gate``
clocks 234 registers between y = 100 and 1,375 um through four levels of cells below it, and 19 of the 270 gates have
leaves more than 500 um apart. 592 of the 1,496 cells on the tree (gates included) drive a single load. The path to
``u_regs.win_y0[39]`` at the slow corner, late derate included:

.. code-block:: text

   clkbuf_0_pclk                   clkbuf_16   out 0.538 ns   at (7, 940)
   clkbuf_1_0_0_pclk               clkinv_8    out 0.905 ns   at (824, 918)
   clkbuf_2_0_0_pclk               clkinv_8    out 1.340 ns   at (1360, 1040)
   clkbuf_3_0_0_pclk               clkinv_4    out 1.687 ns   at (862, 1002)
   clkbuf_4_0_0_pclk               clkinv_16   out 1.957 ns   at (824, 923)
   clkbuf_5_1_0_pclk               inv_16      out 2.152 ns   at (288, 962)
   clkbuf_6_3_0_pclk               inv_16      out 2.421 ns   at (354, 687)
   clkbuf_7_3_0_pclk               inv_16      out 2.639 ns   at (278, 532)
   clkbuf_8_7__f_pclk              inv_1       out 2.835 ns   at (221, 632), one load
   clkbuf_leaf_0_pclk              clkbuf_8    out 3.313 ns   at (256, 635)
   clkbuf_leaf_1_pclk              buf_12      out 3.581 ns   at (252, 548), one load
   u_regs.u_in_force_gate.u_cell   sdlclkp_2   out 3.904 ns   at (247, 556)
   clkbuf_0__00773_                inv_4       out 4.100 ns
   clkbuf_2_1_0__00773_            clkinv_16   out 4.257 ns   one load
   clkbuf_3_2__f__00773_           inv_12      out 4.430 ns
   clkbuf_leaf_7__00773_           clkinv_16   out 4.646 ns
   u_regs.win_y0[39]/CLK                       4.653 ns       at (315, 377)

The mean share of each part in a register's slow-corner arrival (late derate included) is given below. The trunk
counts the cells more than 400 um from the register, and padding counts the cells near the register that drive a
single load.

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - latency (ns)
     - root buffer
     - trunk
     - local tree
     - padding
     - gate cell
     - below the gate
   * - logic block, gated
     - 4,829
     - 4.65
     - 0.54
     - 1.97
     - 0.77
     - 0.52
     - 0.41
     - 0.44
   * - logic block, free
     - 751
     - 4.65
     - 0.54
     - 1.75
     - 1.52
     - 0.84
     - 0
     - 0
   * - lanes, gated
     - 2,929
     - 4.66
     - 0.54
     - 1.74
     - 0.86
     - 0.84
     - 0.35
     - 0.33
   * - lanes, free
     - 1,554
     - 4.66
     - 0.54
     - 1.87
     - 1.27
     - 0.99
     - 0
     - 0

The trunk costs the most, about 1.4 ns of it on the way to the middle of the die and back. Padding comes next, 0.5 to
1.0 ns, then the clock gates with about 0.8 ns for the gate and its own tree. ``rclk`` has 91 sinks, 2 to 3 levels and
0.89 ns, and needed no change.

Attempt
-------

t21-c2 changes the clock tree hook and the hook after the tree. No option of the tree builder was changed.

- The hook finds the placeable stretches between the column blockages (the logic block and the four lane strips) and
  splits each at the middle channel. Each half gets a ``clkbuf_16`` tap at the centre of its sinks. A memory's clock pin
  joins the nearest stretch.
- A root buffer at the pin drives the two taps of the logic block and a spine buffer at the block's east edge. The
  spine runs along the middle channel to one buffer in each strip, which drives the strip's two taps.
- Clock gates are copied for each half of a region as well as for each region, so that no gated tree covers more than
  half the core height (53 copies in place of 17).
- The trees behind the gates are built first, with ``-clk_nets`` and buffers only. The flow's own call then builds the
  trees under the ten taps and ``rclk`` (``-clk_nets`` added to the tree builder's arguments), and these are balanced
  against the gated trees below them.
- After the tree, ``clkbuf_2`` stages go in front of each tap whose registers' mean arrival is 0.12 ns or more short of
  the latest tap's. t21-c2 took 24 of them.

The run's own lines:

.. code-block:: text

   [INFO FLW-0161] copied clock gates into 53 further regions
   [INFO FLW-0162] pclk tap 0_south: 637 sinks
   [INFO FLW-0163] tap balance round 0: 9 buffers added against a mean arrival of 3.985 ns
   [INFO FLW-0163] tap balance round 8: 0 buffers added against a mean arrival of 3.985 ns
   [INFO GRT-9038] Overflow: 754 tracks on 702 gcell edges, 182 edges short of tracks.

Results
-------

Arrivals are the late-derated arrivals of the rising edge at the flip-flop clock pins, memories left out. Skew is the
latest late arrival less the earliest early one. Setup and hold are the flow's own figures from its stage reports.

.. list-table::
   :header-rows: 1

   * - figure
     - t21-c0, tree
     - t21-c2, tree
     - t21-c0, global route
     - t21-c2, global route
   * - ``pclk`` mean arrival, slow (ns)
     - 4.655
     - 3.989
     - 4.986
     - 4.343
   * - ``pclk`` arrivals, slow (ns)
     - 4.585 to 4.719
     - 3.842 to 4.108
     - 4.810 to 5.275
     - 4.155 to 4.547
   * - ``pclk`` skew with derates, slow (ns)
     - 0.571
     - 0.632
     - 0.923
     - 0.788
   * - ``pclk`` mean arrival, fast (ns)
     - 1.869
     - 1.538
     - 2.030
     - 1.679
   * - ``pclk`` skew with derates, fast (ns)
     - 0.317
     - 0.277
     - 0.421
     - 0.416
   * - ``rclk`` mean arrival, slow and fast (ns)
     - 0.893, 0.336
     - 0.991, 0.368
     - 0.929, 0.350
     - 1.012, 0.377
   * - ``rclk`` skew with derates, slow and fast (ns)
     - 0.092, 0.044
     - 0.104, 0.041
     - 0.096, 0.046
     - 0.121, 0.052
   * - ``pclk`` port registers, largest offset from the mean, slow (ns)
     - 0.024
     - 0.058
     - 0.156
     - 0.118
   * - register clock slew at typical, largest (ps)
     - 131
     - 138
     - 149
     - 157
   * - clock buffers and inverters, clock gates
     - 1,236, 271
     - 1,514, 246
     - 1,236, 271
     - 1,514, 246
   * - setup WNS, slow (ns)
     - +0.885
     - +0.825
     - +0.922
     - +0.749
   * - hold WNS, fast (ns)
     - +0.100
     - +0.100
     - +0.100
     - +0.100
   * - global route, edges short of tracks
     -
     -
     - 0
     - 182

t21-c2 takes 0.64 to 0.67 ns (14%) off the ``pclk`` insertion delay at the slow corner and 0.33 to 0.35 ns at the fast one,
and the derated skew at global routing falls from 0.92 to 0.79 ns. It was not kept, for four reasons. The flow's
global-route rule fails, with 182 gcell edges short of tracks against none. The router's congestion report lists 475
congested gcells against 282, and 280 of them carry clock nets against 161. Setup WNS at global routing falls from
+0.922 to +0.749 ns. The tree has 278 more buffers (22%). The register clock slew at the typical corner reaches 157 ps
on global-route estimates, where t21-c0 reads 149 ps and sign-off holds the limit at 150 ps. ``rclk`` also comes 0.1 ns
later.

The gain is small because the trunk was not the only thing that set the latency. In t21-c2 the far strips need the root,
spine, strip and tap buffers (about 1.85 ns) before their own trees of 1.2 to 1.6 ns. The two taps of the logic block
were delayed by seven and eight ``clkbuf_2`` stages to meet them. Padding and the trees below the gates still take 1.7
to 1.9 ns of a logic-block register's 4.0 ns.

Failed and unchecked
--------------------

- t21-c1 is t21-c2 without the gate copies for each half and with each memory's clock pins on the stretch west of it. Its
  first form drove all ten taps from the root buffer over one net, and the taps arrived too late (4.97 ns before
  balancing). With the spine in place it got 6,883 ``clkinv_8`` cells. The flow copies each
  clock inverter to every one of its loads after the clock tree hook and before its own call of the tree builder, and
  the hook's gated trees had inverters. The gated trees are therefore built of buffers alone. Rebuilt, t21-c1 reached
  3.943 ns at the slow corner, with 302 gcell edges short of tracks.
- In trial sessions on t21-c0's placement, one call of the tree builder over the taps and the gated nets together left the
  gated trees unbalanced, with 2.5 ns of skew. ``repair_clock_tree`` brought that to 1.96 ns only. A call without
  ``-clk_nets`` moved and rebuffered the hand-laid trunk and gave 3.87 to 4.02 ns. A further call on the trunk net gave
  3.96 to 4.54 ns.
- Neither layout was detail-routed, extracted or run through sign-off. Global-route estimates read higher than the
  extracted layout: t21-c0 gives 149 ps of clock slew at typical there, where sign-off measured 140 ps on run t20-x.

Baseline latency
----------------

The base rebuild's final layout, timed with its own extracted parasitics (largest at the slow corner, smallest at the
fast one) and the functional mode's constraints, gives the following. The midway figure is the mean of the early and
late arrivals, which is what the port budgets count from.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - midway mean (ns)
     - late arrivals (ns)
     - skew with derates (ns)
   * - ``pclk``
     - ``ss_100C_1v60``
     - 4.538
     - 4.564 to 5.061
     - 0.932
   * - ``pclk``
     - ``ff_n40C_1v95``
     - 1.644
     - 1.639 to 1.801
     - 0.318
   * - ``rclk``
     - ``ss_100C_1v60``
     - 0.858
     - 0.892 to 0.908
     - 0.101
   * - ``rclk``
     - ``ff_n40C_1v95``
     - 0.303
     - 0.312 to 0.329
     - 0.046
