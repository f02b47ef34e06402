t34-r: rebuild of release 1.10 with the read port's new bench case, at commit a257f3a
=====================================================================================

Commit a257f3a adds to release 1.10 (commit 958753d) one case of the testbench's run ``frames`` and the rule ``make
lane-mutants``, which CI and ``make signoff`` run. It changes no RTL, constraint, layout script or view script.

The case reads a template word of each memory while the even telltale of that memory alone fetches, in every cycle of
the memory's read port, in a frame of 40 lines of one pixel. The read is sampled 20 edges into the frame, waits four
cycles, goes ahead of the fetch of its cycle and must be answered with its word within the specification's bound; the
one-pixel frame after it must count its core pixel. Every earlier read case met fetches of both telltales of its
memory, so a read port that takes such a read together with the fetch of its cycle passed them all, and its read is
never answered. ``tests/cases/lane_read_mutants.txt`` lists that fault, and ``make lane-mutants`` must see run
``frames`` fail on it at the ``pclk`` period of each grade after the RTL passes the same runs.

Before the case was committed, ``make lane-mutants`` ran with the testbench of commit 1ffd353 and failed, as it must:
the mutant survived at 11.26 and at 10.0 ns. With the case it is caught at both periods.

The rebuild
-----------

``make signoff`` ran once, uninterrupted, in a clean checkout of commit a257f3a placed beside the lock, so that the
sign-off command compared it, with ``build/`` in a new, empty folder on a machine with no earlier build. Both grades'
``FIX`` settings are 1, so it built all eight layouts from the RTL to GDS, the ECOs included, with their views, signed
off the eight configurations at the release bars and ran every project check of both grades. It took 163 minutes and
ended with exit 0. CI ran on the same machine during its first 21 minutes.

.. code-block:: text

   [88.8] SIGNOFF PASS hawkmoth: 31 passed; not applicable: frozen, levels, faults
   [100] SIGNOFF PASS hawkmoth_100: 31 passed; not applicable: frozen, levels, faults
   [88.8] SIGNOFF PASS hawkmoth_eco: 32 passed; not applicable: levels, faults
   [100] SIGNOFF PASS hawkmoth_eco_100: 32 passed; not applicable: levels, faults
   [88.8] SIGNOFF PASS hawkmoth_fix: 32 passed; not applicable: levels, faults
   [100] SIGNOFF PASS hawkmoth_fix_100: 32 passed; not applicable: levels, faults
   [88.8] SIGNOFF PASS hawkmoth_eco_fix: 32 passed; not applicable: levels, faults
   [100] SIGNOFF PASS hawkmoth_eco_fix_100: 32 passed; not applicable: levels, faults

Sign-off's bench, coverage, mutant and gate-level checks ran on the new case in all eight configurations. Every project
check of both grades passed, each bad case failing as it must: among them the read-port search (635 pairs, longest
read wait 9 cycles, release 1.9's rule refused), the read port's hand mutants, the revisions' bench (71 runs at each
grade), the SPEF check, the context check of all eight view sets and their parent layouts.

.. code-block:: text

   [88.8] RTL, run frames at 11.26 ns: BENCH PASS
   [88.8] RTL, run frames at 10.0 ns: BENCH PASS
   [88.8] request_any_without_telltale_0: caught by run frames at 11.26 ns, ERROR 1947357.3 ns: no reg_ack for the access to 0x43f0 within 40 rclk cycles
   [88.8] request_any_without_telltale_0: caught by run frames at 10.0 ns, ERROR 1787497.3 ns: no reg_ack for the access to 0x43f0 within 40 rclk cycles
   [88.8] 2 of 2 mutant runs caught

Layouts
-------

The build of run t33-r is not on this machine, so the DEFs and netlists were not compared with ``cmp``. A script
outside the tree compared the 150 figures of the sign-off record ``signoff.csv`` (run t32-a, 18 or 19 for each
configuration: wire length, cell area, setup and hold slack, power, synthesized cells, the bench's workload window and
others) with this run's sign-off reports: all 150 are equal. The context check gave the same worst figures as run
t33-r: optimism 2.1 ps (88.8 MHz) and 2.2 ps (100 MHz), pessimism 42.3 ps and 42.4 ps.

Mutants and bench time
----------------------

.. list-table::
   :header-rows: 1

   * - configuration
     - mutants caught, all and control
     - survivors
   * - ``hawkmoth``, ``hawkmoth_100``
     - 29/30, 19/20
     - ``return_out_valid`` never reset; ``hm_sram`` read gate without ``!rst_n`` (control)
   * - ``hawkmoth_eco``, ``hawkmoth_eco_100``
     - 29/30, 19/20
     - ``return_out_valid`` never reset; ``read_fetch_held`` never reset (control)
   * - ``hawkmoth_fix``, ``hawkmoth_fix_100``
     - 29/30, 19/20
     - ``return_out_valid`` never reset; ``read_fetch_held`` never reset (control)
   * - ``hawkmoth_eco_fix``, ``hawkmoth_eco_fix_100``
     - 29/30, 20/20
     - ``return_out_valid`` never reset

In run t33-r 0x03 lost no control mutant. Here its control draw holds ``read_fetch_held`` without its reset, which
survives as it does in 0x02; the draws of the two runs were not compared, since run t33-r's build is not on this
machine.

Sign-off's bench on the RTL took 174.7 to 448.6 s in this run, with both grades' sign-off and, at first, CI running
on the machine. After the rebuild, ``signoff run --only lock,design,bench -j 8`` ran on each configuration in turn on
the idle machine, in the same checkout and build:

.. list-table::
   :header-rows: 1

   * - configuration
     - bench, 88.8 MHz
     - bench, 100 MHz
   * - 0x01
     - 41 s
     - 51 s
   * - 0x02
     - 45 s
     - 45 s
   * - 0x03
     - 59 s
     - 63 s
   * - 0x04
     - 60 s
     - 70 s

Every configuration is over sign-off's guidance of 40 s. By the times of the bench's files, the build and compilation
before the first run take 33 to 58 s of it and the eleven or twelve runs, which go side by side, 6 to 9 s; run
``frames`` with the new case takes 4 s. The same runs took 29.3 to 48.5 s in run t33-r, on another machine and with
both grades' sign-off running.

Not run: the reset sweep is not part of ``make signoff``; it runs in CI. The sign-off record ``signoff.csv`` was not
written again, since this run gives every figure that it holds.
