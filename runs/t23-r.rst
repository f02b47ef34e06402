t23-r: release rebuild of both revisions, release 1.1
======================================================

``make signoff`` in a fresh clone of commit 456200e, placed beside the locked files so that the sign-off command
compares the lock, rebuilt both revisions from the RTL to GDS and their hand-off views, ran the whole sign-off of each
configuration at the release bars (``--release``, eight jobs), and then every own check on both layouts. The rebuild
took 44 minutes, while the CI script ran in another clone for its first ten (10 passed, 0 failed), and the target
ended with exit 0.

Layout
------

The base revision came out equal to run t23-a, and the ECO revision equal to run t23-e: the flow printed the same
figures, the ECO stage the same counts, the timing excerpts of both sign-off runs (``make excerpts``) are line for line
those of t23-a and t23-e, and the record check found every figure within its bounds on both.

.. code-block:: text

   global route overflow: 763 tracks within the detailed router's share, 0 edges over their tracks
   router violations: 0
   slow setup wns 0.255 tns 0.000
   registers changed 22
   cells added 261
   cells removed 13
   frozen except list matches the 11 removed cells

The stage's counts include antenna diodes; sign-off counts 260 cells added, 11 removed and none moved.

Sign-off of the base revision
-----------------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  macros       7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS hawkmoth: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off of the ECO revision
----------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  frozen       7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS hawkmoth_eco: 31 passed; not applicable: rebuilt, levels, faults

Both runs note the same three mutant survivors as runs t23-a and t23-e: the two never-reset flip-flops of release 1.0
and the reset term of a read clock gate's enable held at 0 (``rtl/hm_sram.sv``, line 33), which no functional test sees.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - ``power_mw``, goal at most 85
     - 75.81
     - 75.89
   * - worst setup and hold (ns)
     - +0.279, +0.096
     - +0.264, +0.096
   * - ``pclk`` latency and skew at ss (ns)
     - 3.75, 0.56
     - 3.76, 0.56
   * - largest clock slew at a register, typical (ps)
     - 145
     - 145
   * - static IR drop
     - 0.09%
     - 0.09%
   * - ``eco_cells_added_or_moved``, goal at most 300
     -
     - 260

Own checks
----------

.. code-block:: text

   SCAN PASS
   scan shift fails on the cut chain, as it must
   XCHECK PASS
   reset check fails on the planted bug, as it must
   normal: MEMORY CLOCK PASS: 16849 closing edges seen on 20 ports
   frames: MEMORY CLOCK PASS: 1742 closing edges seen on 20 ports
   workload: MEMORY CLOCK PASS: 11020 closing edges seen on 20 ports
   reset_pclk: MEMORY CLOCK PASS: 2276 closing edges seen on 20 ports
   memory clock check fails on the port left open, as it must
   PASS  utilization            cells 444800 um2 over 963581 um2 free (core 5039088 less macros and halos; rows 959360) = 46.16%, taps 1.57% more
   PASS  outline                die 2846.02 x 1778.88 um, core 2.30 2.72 2843.72 1776.16 derived, die 2846.02 x 1778.88 um in the settings and 2846.02 x 1778.88 um in the layout
   misplaced macros refused
   misplaced lane refused
   PASS  scan_chains            10144 of 10144 scan flops on chains {0:pclk:1436 1:pclk:1436 2:pclk:1436 3:pclk:1436 4:pclk:1436 5:pclk:1436 6:pclk:1437 7:rclk:91}, ...
   PASS  read_registers         0 of 320 read-data pins reach a register more than 100 um away, farthest 23.4 um
   frozen except list matches the 11 removed cells
   cone of the sum as expected, cone through a latch refused

The proof of the ECO's netlist against the patched RTL (``make eco-equivalence``) ended with exit 0. On the ECO
revision the chain check, the scan shift through its netlist (with its cut chain refused) and the
read-register check printed the same lines as on the base. Every item of the floorplan, grid, chain and lane check
passed on both final layouts.

Views
-----

``make views`` wrote the GDS, LEF, netlist, three timing models, three SPEF files and the SDC of both modes for each
revision into ``build/views/base`` and ``build/views/eco``, none of them empty. As in run t22-r, each of the six
sessions that writes a timing model warned that the model leaves out path exceptions with ``-through`` or ``-to``
and no session printed another warning.

Not checked
-----------

The views were not read back or used in a chip's timing in this run. ``make eco-mutants`` and ``make power-units``
are not part of ``make signoff`` and did not run here; the power by unit of both revisions comes from runs t23-a and
t23-e.
