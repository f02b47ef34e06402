t25-b: the metal-only ECO on the spare bases
============================================

Each grade's base was built with its spare bank (``SPARE_BANK=1``, Hawkmoth-TTV specification, section Spare bank and
metal-only ECO), and the ECO stage on spares (ECO revision, section Metal-only revision) made the ECO revision on it
by connecting spares alone. The 88.8 MHz grade had four attempts and the 100 MHz grade three. No attempt added, moved,
resized or removed a cell of the base, and on the 88.8 MHz layouts of attempt 3b the revision was proved equivalent,
passed the spare check and changed metal and via layers alone. No attempt met setup, so both grades fall back to
release 1.2's ECO on a base without spares (``SPARE_BANK=0``).

Timing figures are the flow's own at the slow corner (setup) and the fast corner (hold) on the extracted layout.
Sign-off was not run on any attempt. The mixes of the spare banks come from the trials of run t25-m.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - 88.8 MHz ECO setup, spares used
     - 100 MHz ECO setup, spares used
   * - 1
     - clusters at the changed register that each trial cell's fan-out reaches, each patch cell bound to the spare of
       least wire cost, own repair by stronger spares
     - -6.945 ns (``local_fail[13]``), 242
     - -10.708 ns, 241
   * - 2
     - clusters where the trial placed its cells, 1.5 times the larger count before and after repair, 88.8 MHz trial
       laid out with the spare settings, ties broken toward the base's drivers, repeater chains of spare buffers on
       nets over 350 um, a spare buffer beside a weak base driver, up to 12 repair rounds
     - -1.905 ns (``local_fail[16]``), 290
     - -1.587 ns (``local_fail[8]``), 274
   * - 3
     - patch sized and buffered before binding with the spares' masters alone, each cell bound to the nearest spare of
       its kind, exchanges, straightened paths
     - -1.334 ns (``access_rdata[8]`` alone), 282
     - -2.109 to -3.619 ns over runs (``local_fail[8]``, ``local_fail[18]``, ``access_rdata[8]``), 291 to 296
   * - 3b
     - the read-data cells of the revision byte in one cluster beside the read multiplexer
     - -3.619 ns (``access_rdata[8]``), 277
     - not run
   * - 4
     - each read-data cell in a cluster of its own, beside the base cell that it connects to (commit 642cc04)
     - -6.916 ns (``access_rdata[8]``), 278
     - not run

Attempt 1
~~~~~~~~~

Each trial cell went to the cluster of the changed register that its fan-out reaches, so the spares stood at the
registers and not where the logic runs. Binding by wire cost then spread the majority chains over far clusters, and one
``maj3`` chain crossed to a general group 1.8 mm away. A lane's class register drove 0.52 pF against its limit of
0.12 pF. Setup missed by 6.945 ns at 88.8 MHz and 10.708 ns at 100 MHz. The clusters were moved to where the trial had
placed its cells, and the 88.8 MHz trial, whose placement had differed from the spare base's, was laid out again with
the spare settings.

Attempt 2
~~~~~~~~~

With the clusters at the trial's places and 1.5 times the larger of the counts before and after repair, the misses
fell to 1.905 ns at 88.8 MHz (``local_fail[16]``) and 1.587 ns at 100 MHz (``local_fail[8]``). Binding ties went toward
the base's drivers, nets over 350 um got repeater chains of spare buffers, and a weak base driver got a spare buffer
beside it. The patch was still bound as synthesis built it, for area, and only the stage's own repair made it stronger
afterwards, one spare at a time. Attempt 3 therefore sizes and buffers the patch first, as the ECO that adds cells
does, with the spares' masters alone, and then binds each sized cell.

Attempt 3
~~~~~~~~~

At 88.8 MHz the mismatch registers were met, and setup missed on ``u_regs.access_rdata[8]`` alone, by 1.334 ns. There a
spare's input saw a slew of 2.6 ns, and a hold buffer of the base drove 0.14 pF against its limit of 0.08 pF. Of the
272 patch cells, 27 were bound more than 100 um from their place. At 100 MHz the worst endpoint moved between
``local_fail[8]``, ``local_fail[18]`` and ``access_rdata[8]`` from run to run, at -2.109 to -3.619 ns.

Attempt 3b
~~~~~~~~~~

The read-data cells of the revision byte were gathered into one cluster beside the old read multiplexer. The stage put
those cells 300 to 400 um from that cluster, and the path to bit 8 then ran through spares of that cluster (``c0``), of
cluster ``c41`` and of three general groups:

.. code-block:: text

   eco__227_  sky130_fd_sc_hd__a22oi_4  spare_c0_6    sky130_fd_sc_hd__a22oi_4   403.4 um from (267.9, 530.4) to (181.5, 213.5)
   eco__226_  sky130_fd_sc_hd__nand4_1  spare_c0_23   sky130_fd_sc_hd__nand4_1   334.7 um from (265.2, 497.8) to (190.2, 238.0)
   eco__224_  sky130_fd_sc_hd__nor2_1   spare_c41_15  sky130_fd_sc_hd__nor2_1    159.9 um from (264.7, 497.8) to (119.8, 482.8)

.. code-block:: text

   slow setup wns -3.619 tns -4.108
   slow hold wns 0.391 tns 0.000
   fast setup wns 2.783 tns 0.000
   fast hold wns 0.075 tns 0.000

     2    0.05    1.39    1.26   11.86 v _25322_/Y (sky130_fd_sc_hd__nand4_1)
     1    0.07    1.27    1.57   13.43 ^ spare_g3_4/Y (sky130_fd_sc_hd__nor2_2)
     1    0.03    1.10    1.35   14.79 v spare_c0_24/Y (sky130_fd_sc_hd__nand4_1)
     1    0.03    0.10    0.75   15.54 v spare_g2_2/X (sky130_fd_sc_hd__buf_4)
     1    0.01    0.31    0.30   15.84 ^ spare_c41_15/Y (sky130_fd_sc_hd__nor2_1)
     1    0.06    0.27    0.48   16.32 ^ spare_c41_1/X (sky130_fd_sc_hd__buf_4)
     1    0.02    0.61    0.60   16.93 v spare_c0_23/Y (sky130_fd_sc_hd__nand4_1)
     1    0.07    0.78    1.01   17.94 ^ spare_c0_6/Y (sky130_fd_sc_hd__a22oi_4)
     1    0.03    0.23    0.43   18.36 v spare_g0_0/Y (sky130_fd_sc_hd__inv_2)
                  0.23    0.00   18.37 v u_regs.access_rdata[8]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                 -3.62   slack (VIOLATED)

The miss grew to 3.619 ns. The trial spreads the rebuilt read-data logic along the long path of the base that it
follows, so one cluster beside the read multiplexer left that logic far from its spares. ``local_fail[17]`` also
missed, by 0.490 ns. The spare mix now gives each of these cells a cluster of its own, named by the nearest cell of the
base that it connects to (commit 642cc04).

Attempt 4
~~~~~~~~~

The new table put the read-data cells into 11 clusters along the base's path (run t25-m), but the stage placed the
patch round (265, 500) um as before, so the cells were bound up to 283 um away on either side. ``spare_c7_2``, a
``nand4b_1`` of the cluster beside ``_25356_``, stood 209.5 um from its cell and drove 0.15 pF with a slew of 4.30 ns.
The bank holds no stronger ``nand4b``, so the own repair could not mend it, and its rounds ended at the limit of
twelve, with two spares changed in each of the last nine.

.. code-block:: text

   eco__178_  sky130_fd_sc_hd__nand4b_1  spare_c7_2   sky130_fd_sc_hd__nand4b_1  209.5 um from (265.6, 500.5) to (267.0, 708.6)
   eco__219_  sky130_fd_sc_hd__nand4_1   spare_c49_0  sky130_fd_sc_hd__nand4_1   283.4 um from (265.2, 497.8) to (227.9, 251.6)

.. code-block:: text

   slow setup wns -6.916 tns -7.535
   slow hold wns 0.434 tns 0.000
   fast setup wns 2.781 tns 0.000
   fast hold wns 0.094 tns 0.000

     2    0.01    0.54    0.53    9.56 ^ _25355_/Y (sky130_fd_sc_hd__nor3_1)
     1    0.01    0.11    0.44   10.00 ^ spare_c6_1/X (sky130_fd_sc_hd__buf_2)
     1    0.15    4.30    3.45   13.45 v spare_c7_2/Y (sky130_fd_sc_hd__nand4b_1)
     1    0.06    1.50    2.50   15.95 ^ spare_g0_4/Y (sky130_fd_sc_hd__nor2_2)
     1    0.07    2.11    2.22   18.17 v spare_c49_0/Y (sky130_fd_sc_hd__nand4_1)
     1    0.10    1.23    1.89   20.06 ^ spare_c2_2/Y (sky130_fd_sc_hd__a22oi_4)
     1    0.01    0.08    0.65   20.71 ^ spare_g0_2/X (sky130_fd_sc_hd__buf_4)
     1    0.02    0.10    0.13   20.84 v spare_g0_0/Y (sky130_fd_sc_hd__inv_2)
                  0.10    0.00   20.84 v u_regs.access_rdata[8]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                 -6.92   slack (VIOLATED)

Setup missed by 6.916 ns, worse than attempt 3b. The clusters follow the trial's placement of the patch, and the stage
places the patch anew on the spare base, so the two need not agree. No fifth attempt was made.

Before and after
----------------

The first column of each table is release 1.2's ECO, the ECO that adds cells, which release 1.3 builds again DEF for
DEF. Its stage counts come from that rebuild, and sign-off's from runs t23-e and t24-e.

.. list-table:: 88.8 MHz
   :header-rows: 1

   * - figure
     - release 1.2's ECO (t23-e)
     - attempt 3b
     - attempt 4
   * - cells added
     - 261 by the stage, 260 by sign-off
     - 0
     - 0
   * - cells moved, resized
     - 0, 0
     - 0, 0
     - 0, 0
   * - cells removed
     - 11, and two antenna diodes
     - 0
     - 0
   * - spares used
     - none
     - 277, no spare diode
     - 278, no spare diode
   * - nets rerouted
     - 1,131 by the stage, 1,204 by sign-off
     - 1,316 by the stage
     - 1,266 by the stage
   * - layers changed
     - 25, ``diff`` and ``poly`` among them
     - 8, ``mcon`` to ``met4``
     - not compared
   * - ECO worst setup at ss
     - +0.254 ns (+0.264 ns by sign-off), the base's path
     - -3.619 ns, ``access_rdata[8]``
     - -6.916 ns, ``access_rdata[8]``
   * - ECO worst hold at ff
     - +0.097 ns
     - +0.075 ns
     - +0.094 ns
   * - changed endpoints below 0
     - none (``access_rdata[8]`` worst, +0.678 ns)
     - 2, ``access_rdata[8]`` at -3.619 ns and ``local_fail[17]`` at -0.490 ns
     - not compared

.. list-table:: 100 MHz
   :header-rows: 1

   * - figure
     - release 1.2's ECO (t24-e)
     - attempt 1
     - attempt 2
     - attempt 3
   * - cells added
     - 281 by the stage, 269 by sign-off
     - 0
     - 0
     - 0
   * - cells moved, resized, removed
     - 0, 0, 1
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - spares used
     - none
     - 241
     - 274
     - 291 to 296
   * - nets rerouted
     - 1,147 by the stage, 1,198 by sign-off
     - not recorded
     - not recorded
     - not recorded
   * - layers changed
     - 25, ``diff`` and ``poly`` among them
     - not compared
     - not compared
     - not compared
   * - ECO worst setup at ss
     - +0.363 ns (+0.354 ns by sign-off), the base's path
     - -10.708 ns
     - -1.587 ns
     - -2.109 to -3.619 ns

Checks of attempt 3b
--------------------

The metal-only construction was judged apart from timing on the 88.8 MHz layouts of attempt 3b. Its spare base meets
setup by 0.430 ns and hold by 0.075 ns, with ``access_rdata[8]`` at +1.642 ns and ``access_rdata[9]`` at +1.761 ns.
Its floorplan check holds the bank within the floorplan's 46 ± 1%:

.. code-block:: text

   INFO  utilization_placed     cells 489407 um2 over 963581 um2 free (core 5039088 less macros and halos; rows 959360) = 50.79%, taps 1.57% more
   INFO  spare_bank             887 cells, 6586 um2, 0.68 points of the free area; placed utilization 50.11% without them
   PASS  utilization_spares     444800 um2 of the floorplan's cells and 6586 um2 of spares over 963581 um2 free = 46.84%

The stage's report:

.. code-block:: text

   registers changed 22
   cells added 0
   cells removed 0
   cells resized 0
   cells moved 0
   spares used 277
   spare diodes used 0
   nets rerouted 1316
   spare sky130_fd_sc_hd__maj3_1 138

The spare check passed on the base and on the ECO's netlist. The final netlist leaves out every diode, the 27 spare
diodes among them, so it counts 659 of the 686 spares:

.. code-block:: text

   PASS  spares       659 spares and 201 tie cells
   PASS  spare_flops  8 flip-flops with tied inputs and Q into scan inputs alone
   PASS  spare_gates  651 gates and diodes: 374 tied, 277 used
   PASS  spare_ties   201 tie cells
   PASS  eco_list     277 spares listed, all of them spare gates in the netlist

The ECO's netlist, with its 8 spare flip-flops, 374 unused spare gates and 201 tie cells left out, was proved
equivalent to the patched RTL (``make eco-equivalence``). The GDS comparison found eight layers changed, from mcon to
met4, and every layer at or below li1 the same:

.. code-block:: text

   layer                 gds        base_shapes   eco_shapes  base_texts   eco_texts         xor_um2  unmatched_texts  check  result
   li1.drawing           67/20          6744601      6744854           0           0        0.000000                0  xor    same
   mcon.drawing          67/44          6133669      6133922           0           0       50.357400                0  xor    differs
   met1.drawing          68/20          7415651      7419777           0           0     4275.636550                0  xor    differs
   met4.drawing          71/20           149416       150797           0           0     4783.023000                0  xor    differs
   via4.drawing          71/44             6345         6345           0           0        0.000000                0  cells  same
   differing layers: mcon.drawing 67/44, met1.drawing 68/20, via.drawing 68/44, met2.drawing 69/20, via2.drawing 69/44, met3.drawing 70/20, via3.drawing 70/44, met4.drawing 71/20
   layers at or below li1 differ: no, so the revision changes metal and via layers alone

The endpoint comparison held every endpoint of the base to its loss plus 50 ps in both modes, but two of the ECO's own
endpoints fell below 0. The ECO took slack from 15,217 of the 25,095 endpoints in ``func``, 361 of them by more than
50 ps, and the worst endpoint in ``shift`` kept 24.26 ns.

.. code-block:: text

   loss         endpoints
   gain              4591
   none              5255
   up to 5 ps        8413
   5 to 10 ps        2659
   10 to 20 ps       2660
   20 to 50 ps       1124
   over 50 ps         361
   u_checker.local_fail[17]$_DFF_P_/D   5.6921  -0.4896    -6181.7    FAIL
   u_regs.access_rdata[8]$_DFF_P_/D     1.6415  -3.6188    -5260.3    FAIL
   u_regs.access_rdata[9]$_DFF_P_/D     1.7613   0.2258    -1535.5      ok
   FAIL  0 endpoints below their loss plus 50 ps and 2 changed endpoints below 0

Routing
~~~~~~~

The router's antenna repair with metal bridges alone cleared 55 to 68 antenna violations in each run with 49 to 52
bridges and a second pass of 7 to 9, and no spare diode was needed. In the first run the router's usual repair had
added 9 diodes and 3 load gates, cells in the base layers, and since then the stage repairs antennas with metal bridges
alone. On attempt 3b the detailed
route of the touched nets ended without a violation.

Result
------

``SPARE_BANK_88.8`` and ``SPARE_BANK_100`` are 0, and both grades build release 1.2's layouts, DEF for DEF, with the
ECO that adds cells. On those layouts the own checks of release 1.3 give what release 1.2 had. The spare checks find no
spare, which the setting allows, the frozen check of the 88.8 MHz ECO matches its 11 removed cells, and its netlist is
proved equivalent to the patched RTL. The endpoint comparison passes in both modes at both grades:

.. code-block:: text

   func: worst ECO slack 0.6775 ns at u_regs.access_rdata[8]$_DFF_P_/D
   func: PASS  every endpoint keeps its loss plus 50 ps and every changed endpoint keeps 0
   shift: PASS  every endpoint keeps its loss plus 50 ps and every changed endpoint keeps 0

at 88.8 MHz, and at 100 MHz with +0.4162 ns on the same bit. The GDS comparison lists 25 layers that differ at each
grade, from ``diff`` and ``poly`` up to ``met4`` with their pins and labels, so each grade's ECO revision needs base
masks of its own (Hawkmoth-TTV integration notes, section Revisions). The chain check finds 1,436 flip-flops on each
of chains 0 to 5, 1,437 on chain 6 and 91 on chain 7 in both revisions of both grades. The release rebuild of these
layouts with the whole sign-off is run t25-r.

Not checked
-----------

Sign-off was not run on any attempt. The equivalence, spare, mask and endpoint checks ran on the 88.8 MHz layouts of
attempt 3b alone, and not on attempt 4 or on any 100 MHz attempt. The figures of attempts 1 and 2 and of the 100 MHz
attempts are the stage's and the flow's summaries, and their reports were not kept. The placed figures of the 100 MHz
bank were not recorded. The spare check reads the final netlist, which leaves out every diode, so it did not see the
27 spare diodes of attempt 3b.
