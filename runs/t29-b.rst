t29-b: the metal-only fix of the watchdog release, three attempts at each grade
================================================================================

Revisions 0x03 and 0x04 take the watchdog-release fix on the final layouts of 0x01 and 0x02, in the contact, metal and
via layers alone. ``make fix-layout`` and ``make eco-fix-layout`` cut the patch on the start's own database, synthesize
it from the masters that at least 12 free spares make, let the trial place, size and buffer it on the start with the
masters of free spares, bind each trial cell to the nearest free spare that makes its function, and run the repair by
moves, the detailed route of the touched nets and the go or no-go (ECO revision, section Metal-only revision). The free
spares within reach of the 40 changed registers are listed in run record t29-l.

Every attempt ended NO-GO, on setup of the changed registers and on slew and load. Each grade used its three attempts,
so ``FIX_88.8`` and ``FIX_100`` are 0 in the top Makefile, both grades build release 1.6's four layouts, and each miss
stands in ``signoff/pending`` with its best figure and cause.

The attempts ran on uncommitted states of the stage's scripts. The committed scripts (commits 23742ee and b223c5f) are
the state of the 100 MHz attempt 3, the only one that cut the patch in its final form: ``make fix-layout`` and ``make
eco-fix-layout`` at 100 MHz, run again from commit 3f573ae, gave that attempt's DEFs and netlists byte for byte. That
form gates an input of the gate in front of each register with the clear, and one such gate serves several registers
where a register's last gate drives nothing else. At 100 MHz the verdict's 20 bits take three gates, one for each net
that carries their common input, and each lane's two bits take one. The 88.8 MHz attempts ran earlier states, which AND
each register's old next state with the complement of its clear at its data pin, one gate a register. They were not
repeated with the final state because the grade had used its three attempts. Revision 0x04 was built in attempt 3 at
88.8 MHz and in attempts 2 and 3 at 100 MHz, and 0x03 in every attempt.

Each run used four threads and took 1 min 44 s to 2 min 20 s. Timing figures are the flow's own, estimated on the global
route where marked, and otherwise on the extracted layout with setup at the slow corner. Distances are measured along x
plus y between a trial cell's place and the spare that holds it at the end of repair (``eco_bound.rpt``). Sign-off was
not run on any attempt.

Attempts
--------

.. list-table:: Construction
   :header-rows: 1

   * - layout (attempt)
     - patch cells
     - trial cells, of them added by its repair
     - trial's worst setup, estimated
     - worst setup after binding, estimated
     - moves kept and undone
     - spares used (general, bank)
     - cells over 500 um from their place, farthest
   * - 88.8 MHz 0x03 (1)
     - 75
     - 88, 13
     - +1.672 ns
     - -6.909 ns
     - 2 and 45
     - 90 (31, 59)
     - 16 of 88, 871 um
   * - 88.8 MHz 0x03 (2)
     - 74
     - 82, 8
     - +1.807 ns
     - -6.888 ns
     - 3 and 34
     - 84 (27, 57)
     - 23 of 82, 1,154 um
   * - 88.8 MHz 0x03 (3)
     - 74
     - 82, 8
     - +1.807 ns
     - -3.648 ns
     - 13 and 17
     - 93 (24, 69)
     - 41 of 82, 2,088 um
   * - 88.8 MHz 0x04 (3)
     - 74
     - 82, 8
     - +2.272 ns
     - -6.689 ns
     - 15 and 20
     - 97 (35, 62)
     - 44 of 82, 2,069 um
   * - 100 MHz 0x03 (1)
     - 65
     - 77, 12
     - +1.988 ns
     - -8.485 ns
     - 21 and 21
     - 97 (31, 66)
     - 35 of 77, 2,715 um
   * - 100 MHz 0x03 (2)
     - 63
     - 77, 14
     - -1.322 ns
     - -7.633 ns
     - 12 and 25
     - 89 (28, 61)
     - 28 of 77, 1,808 um
   * - 100 MHz 0x04 (2)
     - 65
     - 77, 12
     - +1.199 ns
     - -11.005 ns
     - 19 and 16
     - 96 (43, 53)
     - 34 of 77, 1,669 um
   * - 100 MHz 0x03 (3)
     - 28
     - 37, 9
     - -1.954 ns
     - -6.193 ns
     - 9 and 15
     - 46 (21, 25)
     - 21 of 37, 2,639 um
   * - 100 MHz 0x04 (3)
     - 30
     - 47, 17
     - +0.022 ns
     - -6.535 ns
     - 10 and 11
     - 57 (34, 23)
     - 31 of 47, 2,074 um

.. list-table:: Go or no-go, extracted
   :header-rows: 1

   * - layout (attempt)
     - changed registers' worst setup (layout's TNS)
     - worst hold
     - ``access_rdata`` 8 to 15 worst setup
     - slew and load violations, worst slew
     - nets rerouted
     - go
     - equivalence
   * - 88.8 MHz 0x03 (1)
     - -9.987 ns (-187.553 ns)
     - +0.402 ns
     - +0.646 ns
     - 83, 5.49 ns (``spare_p128/A``)
     - 421
     - NO-GO
     - not run
   * - 88.8 MHz 0x03 (2)
     - -5.427 ns (-62.423 ns)
     - +0.384 ns
     - +0.654 ns
     - 87, 4.12 ns (``spare_p194/A1``)
     - 430
     - NO-GO
     - not run
   * - 88.8 MHz 0x03 (3)
     - -2.387 ns (-12.081 ns)
     - +0.402 ns
     - +0.649 ns
     - 71, 2.39 ns (``spare_p104/B``)
     - 763
     - NO-GO
     - equivalent
   * - 88.8 MHz 0x04 (3)
     - -6.152 ns (-41.992 ns)
     - +0.406 ns
     - +0.642 ns
     - 104, 3.73 ns (``spare_p264a/B``)
     - 881
     - NO-GO
     - equivalent
   * - 100 MHz 0x03 (1)
     - -8.375 ns (-137.978 ns)
     - +0.410 ns
     - +1.377 ns
     - 75, 3.33 ns (``spare_p91/A``)
     - 707
     - NO-GO
     - not run
   * - 100 MHz 0x03 (2)
     - -7.148 ns (-89.693 ns)
     - +0.410 ns
     - +1.386 ns
     - 57, 3.95 ns (``spare_p208a/B``)
     - 558
     - NO-GO
     - not run
   * - 100 MHz 0x04 (2)
     - -11.026 ns (-156.586 ns)
     - +0.410 ns
     - +1.368 ns
     - 98, 5.57 ns (``spare_g5_9/S``)
     - 793
     - NO-GO
     - not run
   * - 100 MHz 0x03 (3)
     - -6.931 ns (-117.051 ns)
     - +0.296 ns
     - +1.390 ns
     - 44, 6.39 ns (``spare_p230/A``)
     - 435
     - NO-GO
     - equivalent
   * - 100 MHz 0x04 (3)
     - -4.853 ns (-77.134 ns)
     - +0.297 ns
     - +1.381 ns
     - 45, 4.12 ns (``spare_g2_3/B``)
     - 455
     - NO-GO
     - equivalent

Patch cells are synthesis's count, and trial cells add the buffers and inverters that the trial's repair put in. Spares
used are the trial's cells plus the spare buffers of kept buffer moves. The violations are the pins over their slew or
load limit in ``eco_go_limits.rpt`` (33 to 86 on slew, 11 to 27 on load), and no fanout violation is listed. In every
layout the worst setup path of the whole layout is a path to a changed register. Before these attempts, release 1.6's
scripts cut the fix's patch at 88.8 MHz in 133 cells, synthesized from the library's masters rather than those of the
free spares.

At 88.8 MHz the trial of attempt 1 placed 75 patch cells and 13 buffers and reconnected 78 pins of the base. In attempt
2 it reconnected 40 pins of the base, one for each register, with 74 patch cells (46 ``and2_1``, 6 ``and2_0``, 11
``nand2_1`` and 11 ``inv_1``) and 8 buffers. Binding put more cells far from their places (23 over 500 um against 16),
but setup improved from -9.987 to -5.427 ns. Attempt 3 kept the patch and the trial of attempt 2, whose reports it
repeats byte for byte, so only the binding and the repair differ. Its binding moved each cell, over 8 rounds, to the
spare that adds the least wire with its neighbours, with a cost on the slew of the net that the spare drives. The worst
estimate after binding rose from -6.888 to -3.648 ns, and the repair kept 11 spare buffers, 8 of them behind the
verdict's registers (``watchdog_due``, ``frame_open`` and frame-start markers 1 to 5 and 10). This is the grade's best
layout, at -2.387 ns with 71 violations. The first run of 0x04 in attempt 3 stopped in the trial with ODB-0440, an
output of a patch cell connected to a net that did not exist. It was run again, and the table gives that second run,
which missed by 6.152 ns.

At 100 MHz attempts 1 and 2 ran earlier forms of the patch (65 and 63 cells on 0x03, 65 on 0x04). The trial's
estimate on 0x03 fell from +1.988 to -1.322 ns, but the extracted miss improved from 8.375 to 7.148 ns. On 0x04
attempt 2 missed by 11.026 ns. Attempt 3 cut the final form, 28 cells on 0x03 (13 ``and2_1``, 5 ``nor2_1``, 4
``nand2_1``, 2 ``and3b_1``, 2 ``or2_1``, 1 ``or2_2``, 1 ``inv_1``) and 30 on 0x04, and used 46 and 57 spares. 0x04 is
the grade's best layout, at -4.853 ns with 45 violations.

Cause
-----

The trial places the patch where its wires are shortest, on free rows, and much of it lands beside the verdict in the
south-west corner. At 100 MHz 20 of the 37 trial cells of 0x03 and 17 of the 47 of 0x04 stand at x below 300 um. The
free spares there do not cover them, since binding gives the nearest spares to the nearest pairs first, and near several
lanes few free spares are left (run t29-l). On 0x03 at 100 MHz 9 of those 20 cells were bound at x of 300 um or more,
and 21 of all 37 cells were bound over 500 um from their places, 13 of them over 1,000 um. The worst path of that layout
is the lanes' clear. It leaves frame-start marker 6 beside the verdict and crosses the die three times between its west
and east sides before it reaches lane 9:

.. code-block:: text

   eco__020_       trial sky130_fd_sc_hd__nor2_1   (42.32, 59.84) um     bound spare_g3_4   sky130_fd_sc_hd__nor2_2    (101.66, 546.72) um
   eco__022_       trial sky130_fd_sc_hd__and3b_4  (66.24, 78.88) um     bound spare_p228   sky130_fd_sc_hd__and3b_4   (851.00, 1705.44) um
   eco__026_       trial sky130_fd_sc_hd__nand2_1  (247.94, 320.96) um   bound spare_g5_8   sky130_fd_sc_hd__o21ai_2   (2350.14, 821.44) um
   load_slew13444  trial sky130_fd_sc_hd__buf_8    (249.32, 323.68) um   bound spare_p262a  sky130_fd_sc_hd__buf_16    (2341.86, 870.40) um
   load_slew13447  trial sky130_fd_sc_hd__buf_4    (1329.86, 133.28) um  bound spare_p110   sky130_fd_sc_hd__buf_16    (299.92, 1041.76) um
   load_slew13448  trial sky130_fd_sc_hd__buf_4    (1354.24, 957.44) um  bound spare_p264   sky130_fd_sc_hd__buf_12    (2353.82, 48.96) um

.. code-block:: text

   slow setup wns -6.931 tns -117.051
   fast hold wns 0.055 tns 0.000

     4    0.13    1.17    1.60    5.17 v u_verdict.start_marker[6]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
     1    0.36    6.12    4.91   10.08 ^ spare_g3_4/Y (sky130_fd_sc_hd__nor2_2)
     2    0.37    1.85    3.63   13.71 ^ spare_p228/X (sky130_fd_sc_hd__and3b_4)
     1    0.03    0.50    1.04   14.75 v spare_g5_8/Y (sky130_fd_sc_hd__o21ai_2)
     4    0.99    0.67    0.72   15.47 v spare_p262a/X (sky130_fd_sc_hd__buf_16)
     2    0.52    0.39    1.45   16.92 v spare_p110/X (sky130_fd_sc_hd__buf_16)
     2    0.36    0.28    0.92   17.85 v spare_p264/X (sky130_fd_sc_hd__buf_12)
     1    0.12    0.13    0.61   18.46 v spare_p262/X (sky130_fd_sc_hd__buf_12)
     2    0.02    0.10    0.47   18.93 v spare_p260/X (sky130_fd_sc_hd__and3b_4)
                  0.08    0.00   19.34 v g_lane[9].u_lane.frame_active[1]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)
                                 -6.93   slack (VIOLATED)

The ``nor2_2`` at the head of the path stands 546 um from its trial place and drives 0.36 pF at a slew of 6.12 ns, and
the ``and3b_4`` behind it was bound 2,411 um from its place. The other layouts fail the same way. Their worst paths
start at the verdict's frame-start markers or ``watchdog_due`` and end at a lane's ``frame_active``, through the
die-crossing clear and through gates near the verdict that were bound far off their path. Their worst slews are 2.39 to
6.39 ns at the slow corner.

Binding by function also drops the trial's drive. A cell is bound to the nearest spare that makes its function with
its other inputs on their low tie net, whatever its drive. On 0x04 at 100 MHz 13 of the 17 trial buffers went to a
weaker buffer or to a gate of another kind, and all seven ``buf_12`` among them became a ``buf_4``, ``buf_6``,
``or2_2`` or ``a21o_2``.

At 100 MHz the trial on 0x03 already missed on its own estimate in attempts 2 and 3
(-1.322 and -1.954 ns). In attempt 3 its worst path reads lane 8's frame start from the net of ``rebuffer3957``, an
``inv_1`` of the base, through a gate that the trial placed beside the verdict. The trial holds every net of the base,
so it does not buffer that net, and the ``inv_1`` drives 0.511 pF at a slew of 6.17 ns.

The repair cannot mend these wires. A move puts a bound cell on a stronger spare of its kind within reach, or puts a
spare buffer behind a driver of the base, and neither shortens a wire between far spares. Of the 104 kept moves of all
attempts, 100 put a spare buffer behind a driver of the base, 44 of them behind the verdict's registers. At 88.8 MHz on
0x03 in attempt 3, 14 buffer moves, five of them on the verdict's frame-start markers and nine on other nets, each
lowered the estimated worst slack by the same 4 ps and were undone, 13 of them after lowering the summed excess over the
limits:

.. code-block:: text

   buffer   u_verdict.start_marker\[6\]  u_verdict.start_marker\[6\]$_DFF_PP0_ worst  -1.926 ->  -1.930 ns, excess  24.01 ->  22.38  undone, slack lowered
   buffer   _05434_                      _28169_                      worst  -1.926 ->  -1.930 ns, excess  24.01 ->  23.06  undone, slack lowered
   buffer   _07467_                      _30016_                      worst  -1.926 ->  -1.930 ns, excess  24.01 ->  23.44  undone, slack lowered

Result
------

``FIX_88.8`` and ``FIX_100`` are 0, so ``make signoff`` builds release 1.6's four layouts DEF for DEF, and the misses
stand in ``signoff/pending`` with the best figures, -2.387 ns with 71 violations at 88.8 MHz (0x03, attempt 3) and
-4.853 ns with 45 violations at 100 MHz (0x04, attempt 3). ``make fix-layout`` and ``make eco-fix-layout`` stay for a
later attempt. That attempt needs the trial to place and buffer the patch on the sites of free spares instead of free
rows, so that binding keeps the trial's places and drives, and the lanes' clear can be built as the tree that run t29-l
asks for.

Figures common to all layouts
-----------------------------

No layout added, removed, resized or moved a cell of its start, and none used a spare diode or more than 97 of the 300
spares. The strap moves were as planned: bit 1 from the low to the high output of its tie cell on 0x03, and bit 1 from
high to low and bit 2 from low to high on 0x04. The detailed route of the touched nets ended with no router violation.
On the attempt-3 layouts the global router found 26 to 33 antenna violations, which metal bridges mended, and the go
found none on any layout. ``access_rdata`` 8 to 15 kept +0.642 to +0.654 ns at 88.8 MHz and +1.368 to +1.390 ns at 100
MHz.

The netlists of the four attempt-3 layouts, with the unused spares left out, were proved equivalent to their patched RTL
by ``make fix-equivalence`` and ``make eco-fix-equivalence``. The 0x04 netlists keep 362 spares at 88.8 MHz and 325 at
100 MHz, the edge rule's 265 and 268 and the fix's 97 and 57.

Pictures
--------

``hawkmoth_bank_fix.png``, ``hawkmoth_bank_eco_fix.png``, ``hawkmoth_100_bank_fix.png`` and
``hawkmoth_100_bank_eco_fix.png`` show the attempt-3 layouts of 0x03 and 0x04 at each grade. Each keeps the memories,
the spares that the fix's stage lists in ``eco_spares.txt`` and every net that reaches them (93, 97, 46 and 57 spares
with 195, 205, 85 and 97 nets), and leaves every other cell and net out. In all four a dense cluster of spares and
short nets fills the south-west corner beside the verdict, west of the first memory column. Long nets leave it along
the channels between the two memory rows and along the south edge, and climb the channels between the columns to the
lanes and to spares bound far from their places. The 88.8 MHz pictures hold about twice the cells and nets of the
100 MHz ones, since those attempts bound one gate for each register.

Not checked
-----------

A sign-off of the fix configurations with their design and bench checks alone, on the RTL, passed both at 0x03 and 0x04,
and noted that 0x04's bench runs took 41 s in all, over the 40 s that keeps sign-off's gate and mutant runs short. The
whole sign-off, the endpoint comparison, the chain and memory clock checks, the scan shift and the four-state reset
simulation were not run on any fix layout, since every attempt ended NO-GO. The equivalence check ran on the attempt-3
layouts alone. On those four layouts the layer comparison against each one's start, the strap check at 0x03 or 0x04 and
the spare check were run afterwards with the committed scripts, called directly because the make rules stop at a NO-GO.
Each layout differs from its start in ``mcon``, ``met1``, ``via``, ``met2``, ``via2``, ``met3``, ``via3`` and ``met4``
alone, and the strap and spare checks passed. The final form of the patch was never bound at 88.8 MHz, so the grade's
best figure comes from an earlier state of the scripts than the one committed. A cut and trial of the final form on the
88.8 MHz base gave 24 patch cells and 35 trial cells at an estimated +1.318 ns, and went no further. How much of each
path's delay comes from the binding and how much from the trial's own miss at 100 MHz was not separated.
