t20-y: make signoff from a clean checkout
=========================================

A fresh clone of commit 34e2d60, with an empty build folder, ran ``make signoff``: synthesis, the layout flow to GDS,
the hand-off views, the whole sign-off with eight jobs, and the project's own checks. It took 22 minutes and ended
with exit code 0. The clone stood outside the project's usual folder, so the lock check found no locked files to
compare and printed N/A.

.. code-block:: text

   global route overflow: 70 tracks within the detailed router's share, 0 edges over their tracks
   router violations: 0
   PASS  record       20 of 20 items passed
   SIGNOFF PASS hawkmoth: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SCAN PASS
   scan shift fails on the cut chain, as it must
   XCHECK PASS
   reset check fails on the planted bug, as it must
   PASS  utilization            cells 443464 um2 over 963581 um2 free (...) = 46.02%, taps 1.57% more
   PASS  outline                die 2846.02 x 1778.88 um, core 2.30 2.72 2843.72 1776.16 derived, ...
   misplaced macros refused
   PASS  scan_chains            10134 of 10134 scan flops on chains {0:pclk:1434 1:pclk:1435 ...}, none ending on
                                one of 52 first stages of crossings and reset synchronizers
   PASS  read_registers         0 of 320 read-data pins reach a register more than 100 um away, farthest 31.9 um

Every figure equals that of t20-x (setup slack +0.892 ns, hold slack +0.091 ns, 521,659 um² of cells), and the record
check found all 20 recorded figures within their bounds of ``runs/signoff.csv``. The flow repeats exactly at its
fixed thread counts.
