t21-r: release rebuild of both revisions
========================================

``make signoff`` in a fresh clone of commit 1da4070, placed beside the locked files so that the sign-off command
compares the lock, rebuilt both revisions from the RTL to GDS and their hand-off views, ran the whole sign-off of each
configuration at the release bars (``--release``, eight jobs), and then every own check on both layouts. The rebuild
took 51 minutes. The target ended with exit 2, because the ECO revision's sign-off failed on its open cell goal. Every
other check passed.

Layout
------

The base revision came out equal to run t21-a, and the ECO revision equal to run t21-e. The timing excerpts of both
sign-off runs (``make excerpts``) are line for line those of t21-a and t21-e, and the record check found every figure
within its bounds on both.

.. code-block:: text

   global route overflow: 336 tracks within the detailed router's share, 0 edges over their tracks
   router violations: 0
   slow setup wns 0.944 tns 0.000
   ECO: 22 registers, 346 cells added, 1 removed, 0 resized, 0 moved, 1298 nets rerouted

Sign-off of the base revision
-----------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  bench        15 of 15 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed
   SIGNOFF PASS hawkmoth: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off of the ECO revision
----------------------------

At the release bars an open item counts as a failure, so the ECO's goal on cells added and moved, which stands in
``signoff/pending``, fails here. Without ``--release`` the same layout gives ``SIGNOFF OPEN`` (run t21-e).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  bench        16 of 16 items passed
   PASS  frozen       7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        4 of 5 items passed
           fail eco_cells_added_or_moved: 341 (at most 300) [open: 341 cells added and none moved, 41 over the 300 of the ECO's goal: the patch logic takes 293 cells, about 14 for each telltale's nine-bit edge compare and its select, and 41 buffers drive the select wires from the lanes; a patch that reused each telltale's old comparator took 414]
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed
   SIGNOFF FAIL hawkmoth_eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

Own checks
----------

Every own check passed on both layouts.

.. code-block:: text

   base:  SCAN PASS, and scan shift fails on the cut chain, as it must
   base:  XCHECK PASS, and the reset check fails on the planted bug, as it must
   base:  floorplan check of the floorplan, the placement and the final layout: 0 checks failed each
   base:  misplaced macros refused, misplaced lane refused
   base:  PASS  scan_chains  10134 of 10134 scan flops on chains {0:pclk:1434 1:pclk:1435 2:pclk:1435 3:pclk:1434
          4:pclk:1435 5:pclk:1435 6:pclk:1435 7:rclk:91}
   base:  PASS  lane_strips  10 of 10 lanes with at least 6% of their cells at the read face and on average within
          700 um of their read pins
   base:  PASS  read_registers  0 of 320 read-data pins reach a register more than 100 um away, farthest 24.1 um
   ECO:   Verdict: EQUIVALENT (exit 0), the ECO's final netlist against the patched RTL
   ECO:   floorplan, chain and lane check of the final layout: 0 checks failed
   ECO:   SCAN PASS, and scan shift fails on the cut chain, as it must
   ECO:   frozen except list matches the 1 removed cells
   ECO:   PASS  read_registers  0 of 320 read-data pins reach a register more than 100 um away, farthest 24.1 um

Views
-----

``make views`` wrote the same eleven files for each revision into ``build/views/base`` and ``build/views/eco``: the
GDS, the abstract, the timing models at ss, tt and ff, the netlist, the parasitics at the three corners and the SDC of
each mode, each corner in a session of its own. Every session ended without a warning of the timer or the extraction.

Timing excerpts
---------------

The worst paths' main stages are given in run records t21-a and t21-e, whose excerpts equal these runs'.

Worst paths, base revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup in mode func at ss_100C_1v60: +1.0892 ns from ``tap_rgb[17]`` to ``u_checker.tap_sample[17]$_DFF_P_``, path group ``pclk``.

Setup in mode shift at ss_100C_1v60: +2.0226 ns from ``prst_n`` to ``u_regs.g_telltale[9].u_colour_gate.u_cell``, path group ``path delay``.

Hold in mode func at ff_n40C_1v95: +0.0957 ns from ``u_window_decode.plane_argb[35]$_DFF_P_`` to ``u_checker.g_plane[3].argb[35]$_DFF_P_``, path group ``pclk``.

Hold in mode shift at ff_n40C_1v95: +0.0957 ns from ``u_window_decode.plane_argb[35]$_DFF_P_`` to ``u_checker.g_plane[3].argb[35]$_DFF_P_``, path group ``pclk``.

Memory pin slew, base revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slew at the memories' address and mask pins at ss_100C_1v60. The flow holds these pins to 0.5 ns, and sign-off to the design limit.

.. list-table::
   :header-rows: 1

   * - mode
     - pins
     - worst pin
     - slew (ns)
     - flow limit (ns)
     - sign-off limit (ns)
   * - func
     - addr
     - ``g_lane[5].u_lane.u_sram.u_macro/addr1[1]``
     - 0.348
     - 0.5
     - 1.5
   * - func
     - wmask
     - ``g_lane[8].u_lane.u_sram.u_macro/wmask0[1]``
     - 0.102
     - 0.5
     - 1.5
   * - shift
     - addr
     - ``g_lane[5].u_lane.u_sram.u_macro/addr1[1]``
     - 0.348
     - 0.5
     - 1.5
   * - shift
     - wmask
     - ``g_lane[8].u_lane.u_sram.u_macro/wmask0[1]``
     - 0.102
     - 0.5
     - 1.5

Clocks, base revision
~~~~~~~~~~~~~~~~~~~~~

Latency is the mean arrival at the registers' clock pins, and skew the spread of those arrivals.

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - latency at ss_100C_1v60 (ns)
     - skew at ss_100C_1v60 (ns)
     - latency at ff_n40C_1v95 (ns)
     - skew at ff_n40C_1v95 (ns)
   * - ``pclk``
     - func
     - 4.666
     - 0.563
     - 1.710
     - 0.176
   * - ``rclk``
     - func
     - 0.857
     - 0.020
     - 0.307
     - 0.018
   * - ``pclk``
     - shift
     - 4.666
     - 0.563
     - 1.710
     - 0.176
   * - ``rclk``
     - shift
     - 0.857
     - 0.020
     - 0.307
     - 0.018


Worst paths, ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~

Setup in mode func at ss_100C_1v60: +1.0878 ns from ``tap_rgb[17]`` to ``u_checker.tap_sample[17]$_DFF_P_``, path group ``pclk``.

Setup in mode shift at ss_100C_1v60: +2.0226 ns from ``prst_n`` to ``u_regs.g_telltale[9].u_colour_gate.u_cell``, path group ``path delay``.

Hold in mode func at ff_n40C_1v95: +0.0957 ns from ``u_window_decode.plane_argb[35]$_DFF_P_`` to ``u_checker.g_plane[3].argb[35]$_DFF_P_``, path group ``pclk``.

Hold in mode shift at ff_n40C_1v95: +0.0957 ns from ``u_window_decode.plane_argb[35]$_DFF_P_`` to ``u_checker.g_plane[3].argb[35]$_DFF_P_``, path group ``pclk``.

Memory pin slew, ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slew at the memories' address and mask pins at ss_100C_1v60. The flow holds these pins to 0.5 ns, and sign-off to the design limit.

.. list-table::
   :header-rows: 1

   * - mode
     - pins
     - worst pin
     - slew (ns)
     - flow limit (ns)
     - sign-off limit (ns)
   * - func
     - addr
     - ``g_lane[5].u_lane.u_sram.u_macro/addr1[1]``
     - 0.348
     - 0.5
     - 1.5
   * - func
     - wmask
     - ``g_lane[8].u_lane.u_sram.u_macro/wmask0[1]``
     - 0.102
     - 0.5
     - 1.5
   * - shift
     - addr
     - ``g_lane[5].u_lane.u_sram.u_macro/addr1[1]``
     - 0.348
     - 0.5
     - 1.5
   * - shift
     - wmask
     - ``g_lane[8].u_lane.u_sram.u_macro/wmask0[1]``
     - 0.102
     - 0.5
     - 1.5

Clocks, ECO revision
~~~~~~~~~~~~~~~~~~~~

Latency is the mean arrival at the registers' clock pins, and skew the spread of those arrivals.

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - latency at ss_100C_1v60 (ns)
     - skew at ss_100C_1v60 (ns)
     - latency at ff_n40C_1v95 (ns)
     - skew at ff_n40C_1v95 (ns)
   * - ``pclk``
     - func
     - 4.678
     - 0.607
     - 1.713
     - 0.192
   * - ``rclk``
     - func
     - 0.857
     - 0.020
     - 0.307
     - 0.018
   * - ``pclk``
     - shift
     - 4.678
     - 0.607
     - 1.713
     - 0.192
   * - ``rclk``
     - shift
     - 0.857
     - 0.020
     - 0.307
     - 0.018


