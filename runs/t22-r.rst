t22-r: release rebuild of both revisions
========================================

``make signoff`` in a fresh clone of commit 4b357a4, placed beside the locked files so that the sign-off command
compares the lock, rebuilt both revisions from the RTL to GDS and their hand-off views, ran the whole sign-off of each
configuration at the release bars (``--release``, eight jobs), and then every own check on both layouts. The rebuild
took 55 minutes, while the CI script ran in another clone for the first nine of them, and the target ended with exit 0.

Layout
------

The base revision came out equal to run t21-a, and the ECO revision equal to run t22-e: the flow printed the same
figures, the ECO stage the same counts, the timing excerpts of both sign-off runs (``make excerpts``) are line for line
those of t21-a and t22-e, and the record check found every figure within its bounds on both.

.. code-block:: text

   global route overflow: 336 tracks within the detailed router's share, 0 edges over their tracks
   router violations: 0
   slow setup wns 0.944 tns 0.000
   registers changed 22
   cells added 283
   cells removed 1
   cells resized 0
   cells moved 0
   nets rerouted 1064

The ECO stage's count of 283 includes antenna diodes; sign-off counts 274 cells added.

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
   PASS  antenna      1 of 1 items passed
   PASS  crossings    6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  routing      6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  drc          3 of 3 items passed
   PASS  coverage     3 of 3 items passed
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

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  placement    4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  frozen       7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed
   SIGNOFF PASS hawkmoth_eco: 31 passed; not applicable: rebuilt, levels, faults

Own checks
----------

Every own check passed on both layouts.

.. code-block:: text

   base:  SCAN PASS, and scan shift fails on the cut chain, as it must
   base:  XCHECK PASS, and the reset check fails on the planted bug, as it must
   base:  floorplan check of the floorplan, the placement and the final layout: 0 checks failed each
   base:  PASS  utilization  cells 443769 um2 over 963581 um2 free = 46.05%, taps 1.57% more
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
   ECO:   cone of the sum as expected, cone through a latch refused
   ECO:   PASS  read_registers  0 of 320 read-data pins reach a register more than 100 um away, farthest 24.1 um

Views
-----

``make views`` wrote the same eleven files for each revision into ``build/views/base`` and ``build/views/eco``: the
GDS, the abstract, the timing models at ss, tt and ff, the netlist, the parasitics at the three corners and the SDC of
each mode, each corner in a session of its own. No session printed a warning of the timer or the extraction. Each of
the three timing-model sessions of each revision warned that the model leaves out path exceptions with ``-through``
or ``-to``, so that the model may be tighter than the block's own timing; the integration notes say so.

Timing excerpts
---------------

The worst paths' main stages equal those of run records t21-a (base) and t22-e (ECO).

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

Setup in mode func at ss_100C_1v60: +0.8441 ns from ``u_regs.g_telltale[8].tolerance[0]$_DFF_PP0_`` to ``u_checker.local_fail[8]$_DFF_P_``, path group ``pclk``.

Setup in mode shift at ss_100C_1v60: +2.0060 ns from ``prst_n`` to ``u_regs.g_telltale[9].u_colour_gate.u_cell``, path group ``path delay``.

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
     - 4.673
     - 0.593
     - 1.712
     - 0.187
   * - ``rclk``
     - func
     - 0.857
     - 0.020
     - 0.307
     - 0.018
   * - ``pclk``
     - shift
     - 4.673
     - 0.593
     - 1.712
     - 0.187
   * - ``rclk``
     - shift
     - 0.857
     - 0.020
     - 0.307
     - 0.018

