t24-r: release rebuild of release 1.2
=====================================

``make signoff`` ran in a clean clone of commit a7407e6, placed beside the specification's lock so that sign-off
compared the locked files, with ``build`` a link to an empty folder. It rebuilt both grades of both revisions from the
RTL to GDS and their hand-off views, the two grades side by side, ran the whole sign-off of all four configurations at
the release bars, and the project's own checks on all four layouts. It took 61 minutes on the machine's 15 cores and
ended with exit 0. A first attempt at commit 4ecd6cf stopped in the 100 MHz grade before its layout, because both
grades checked the shared synthesis stamp at once and one failed on the other's temporary file. Commit a7407e6 gives
each check its own temporary file.

Sign-off
--------

.. code-block:: text

   [88.8] SIGNOFF PASS hawkmoth: 31 passed; not applicable: frozen, levels, faults
   [88.8] SIGNOFF PASS hawkmoth_eco: 32 passed; not applicable: levels, faults
   [100] SIGNOFF PASS hawkmoth_100: 31 passed; not applicable: frozen, levels, faults
   [100] SIGNOFF PASS hawkmoth_eco_100: 32 passed; not applicable: levels, faults

Each configuration's record check found its figures within the bars of ``runs/signoff.csv``, and each rebuilt check
found the layout's drop-in abstract equal to release 1.1's. The figures equal those of runs t23-a, t23-e, t24-a and
t24-e.

=============================  =========  ========  ========  =======
figure                         88.8 base  88.8 ECO  100 base  100 ECO
=============================  =========  ========  ========  =======
setup at ss (ns)               +0.279     +0.264    +0.369    +0.354
hold at ff (ns)                +0.096     +0.096    +0.078    +0.079
workload power (mW)            75.81      75.89     87.52     87.60
``pclk`` insertion at ss (ns)  3.746      3.761     4.178     4.181
clock slew at tt (ps)          144.8      144.8     133.4     133.5
ECO cells added, removed       -          260, 11   -         269, 1
=============================  =========  ========  ========  =======

The final DEF of each 88.8 MHz revision equals that of release 1.1's rebuild (run t23-r), and the final DEF of each
100 MHz revision equals that of runs t24-a and t24-e, comment lines aside. The GDS files differ in their time stamps.

Own checks
----------

Every own check passed on every layout, and each check with a planted fault failed on it, as it must. The lines below
are from the run's output, shortened.

.. code-block:: text

   [88.8] SCAN PASS                                  base and ECO final netlists, cut chain refused
   [88.8] XCHECK PASS                                RTL, base and ECO final netlists; planted faults refused
   [88.8] MEMORY CLOCK PASS: 16849, 1742, 11020, 2276 closing edges seen on 20 ports
                                                     runs normal, frames, workload, reset_pclk, on the RTL and on
                                                     the base and ECO final netlists; open port refused on both
   [88.8] check-floorplan, check-final, eco-check    0 checks failed on the floorplan, the placement and both final
                                                     layouts; utilization 46.16%; 10144 of 10144 scan flops on the
                                                     chains; misplaced macros and misplaced lane refused
   [88.8] PASS  read_registers                       0 of 320 over 100 um in both final layouts, farthest 23.4 um
   [88.8] ECO equivalence                            EQUIVALENT
   [88.8] frozen except list matches the 11 removed cells
   [88.8] cone of the sum as expected, cone through a latch refused
   [88.8] unknown statement refused
   [88.8] hawkmoth_func.sdc equal to release 1.1's, 868 lines; hawkmoth_shift.sdc equal, 885 lines;
          changed port delay refused
   [100] SCAN PASS                                   base and ECO final netlists, cut chain refused
   [100] XCHECK PASS                                 RTL, base and ECO final netlists; planted faults refused
   [100] MEMORY CLOCK PASS: 16860, 1742, 11026, 2281 closing edges seen on 20 ports
                                                     the same runs at 10.0 ns, on the RTL and on both final
                                                     netlists; open port refused on both
   [100] phase check at 10.07 ns                     registers 711 checks, reset_pclk 198, reset_rclk 73, BENCH PASS
                                                     with 0 errors on the RTL, the ECO's RTL and both final
                                                     netlists; planted fault: reset_pclk and reset_rclk BENCH FAIL
   [100] check-floorplan, check-final, eco-check     0 checks failed; utilization 46.16%; 10144 of 10144 scan flops
                                                     on the chains; misplaced macros and misplaced lane refused
   [100] PASS  read_registers                        0 of 320 over 100 um in both final layouts, farthest 27.5 um
   [100] ECO equivalence                             EQUIVALENT
   [100] frozen except list matches the 1 removed cells
   [100] cone of the sum as expected, cone through a latch refused
   [100] unknown statement refused

The memory clock counts at 10.0 ns differ slightly from those at 11.26 ns (16,860 against 16,849 closing edges in run
normal), and the cause was not looked into. The phase check's planted fault also fails at 10.0 ns, so it shows that the check catches
a failing run, not a fault that only the moving phase finds.
