t20-x: full pass with the read registers at their pins
======================================================

``make signoff SIGNOFF_ARGS=--record`` on commit b316121 rebuilt the design from the placement on, with the template
read registers moved to their pins after global placement, wrote the hand-off views, ran the whole sign-off with
eight jobs and then the project's own checks on the final layout.

Layout
------

.. code-block:: text

   [INFO FLW-0142] laid 8 met5 straps on the macro rings with 1018 vias
   global route overflow: 70 tracks within the detailed router's share, 0 edges over their tracks
   router violations: 0
   slow setup wns 0.932 tns 0.000
   fast hold wns 0.098 tns 0.000

Sign-off
--------

Every check passed. With the run-time LEF of the memory named under ``[[macro]]``, the antenna check now judges the
memory inputs too, and passes.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
           note: paths that touch sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
           note: density was not checked
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 61 pin shapes on met5; VSS over its 61 pin shapes on met5
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS hawkmoth: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - t20-w
     - t20-x
   * - setup slack, slow corner (ns)
     - +0.443
     - +0.892
   * - hold slack, fast corner (ns)
     - +0.078
     - +0.091
   * - cell area (um²)
     - 510,994
     - 521,659
   * - wire length (um)
     - 3,564,400
     - 3,496,210
   * - power at the typical corner (mW)
     - 125.4
     - 126.1
   * - read-data pins with a register over 100 um away
     - not run
     - 0 of 320, farthest 31.9 um

Sign-off's report also gives a static IR drop of 4.2 mV (0.23%), a clock slew of 140 ps at the registers at the
typical corner, a ``pclk`` latency of 4.58 ns and a skew of 0.53 ns at the slow corner, port skew of 0.22 ns, 99.7% of
lines and 97.7% of branches covered, and 86.7% of the mutants (90% in control logic) caught. The figures stand in
``runs/signoff.csv``.

Own checks
----------

The scan shift simulation through the final netlist returned its pattern from all eight chains (1,434 or 1,435
flip-flops on each ``pclk`` chain, 91 on the ``rclk`` chain) and failed on the netlist with a cut chain, as it must.
The four-state reset check passed, and failed on its planted bug. The read-register check passed on the final layout.

The floorplan and chain check of the final layout stopped with a Tcl error after its grid items, so ``make signoff``
failed. The chain walk met buffers that the antenna repair had hung on scan nets as gate loads, whose outputs are
open. The walk now passes over such a buffer, and the same check then passed on the same layout: 10,134 of 10,134 scan
flops on chains, 0 checks failed. ``make signoff`` was not repeated on that commit. The pass from a clean checkout is
t20-y.
