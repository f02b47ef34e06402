ECO revision
============

The ECO revision counts edge-class pixels as mismatches when any channel (A, R, G, B, with the alpha taken as 0 where
the telltale's plane does not cover the pixel) differs from the template colour by more than twice the telltale's
tolerance. Edge pixels still take no prediction or occlusion check. It shows revision 0x02 in ``ID``.

RTL
---

The patch ``edge_rule.patch`` changes only the class stage of the checker, between edges 10 and 11, where the largest
channel difference is already registered for the core colour check. An edge pixel fails when the difference, halved and
rounded up, exceeds the tolerance: a difference exceeds twice the tolerance exactly then, and the half fits eight bits,
so a tolerance of 128 or more never fails an edge pixel. The class decode takes that compare for edge pixels and the old
one for core pixels. The patch adds no flip-flop. It also sets the revision field of ``ID`` to 0x02, the value of the
revision strap (Hawkmoth-TTV specification, section Revision strap).
``make eco-rtl`` applies it with ``patch -p1`` to a copy of ``rtl/`` in ``build/eco_rtl``, and nothing under ``rtl/``
changes. The ECO revision's design description is ``eco/design.json``, which names that copy and runs every bench run
of the base revision together with the run ``eco``. The reference model takes the revision from the ``ID`` that the
bench reads at the start of each run.

An earlier form of the patch compared the difference with the tolerance shifted left by one bit, nine bits wide. Both
forms give the same result for all 65,536 pairs of difference and tolerance, which an exhaustive comparison of the two
expressions showed. The rounded-up half is a carry chain of one majority gate a bit when it is built for area, about
nine cells a telltale, where the nine-bit compare took about twelve, and the ECO's cell count is what its limit judges.

``make eco-trial`` synthesizes the checker of both revisions and fails when the patch adds more than 300 cells or more
than four flip-flops, with the counts in ``build/eco/trial.txt``.

Layout
------

``make eco`` builds the ECO revision from the routed database of the base revision. The patched copy of the RTL is
synthesized with the base's script and settings. ``scripts/strap_move.py`` then compares the revision straps of the two
synthesized netlists and lists each bit whose value differs as a move of its read term to the other output of its own
tie cell, bits 0 and 1 for 0x01 to 0x02. It writes a copy of the base netlist with those bits moved. An exact
comparison of that copy and the ECO netlist, register by register, lists the registers whose next state changed, the
20 mismatch registers of the checker. The comparison fails when a read-data register (``access_rdata``) is still in
the list, since the stage would then rebuild read logic behind the register read multiplexer.

Both ECO stages, the one that adds cells and the metal-only stage, move each listed strap bit in the database before
they read the patch, and log each move (``strap bit 0: CELL/PIN moved from HI to LO of ...``). Each stage also refuses
a read-data register among the changed registers. For each changed register the ECO stage writes patch logic whose
inputs are nets of the routed database, synthesizes it for area, and copies it into the database, reusing every
database net that it is proved equal to. Gates left driving nothing are removed.

Where the old and new next state differ only under a few fixed inputs (for a mismatch register, a hit of the telltale
and the edge class), the patch keeps the old next state and adds a choice: under those inputs it takes the new function.
The function comes from the patched RTL itself: the reference of the patched RTL, with its sums and compares as
operators, is cut at the registers into one cone for each changed register bit (``flow/eco_cones.tcl``, which ``make
eco-cones-check`` tries on a small case that must pass and one through a latch that must fail), and the patch
instantiates that cone with the fixed inputs tied and the others read from the database, through complements that the
database already holds. Synthesis for area then builds the edge compare of 19 of the 20 telltales as a chain of seven
majority gates on the inverted differences that the old compare already has, and a telltale's patch takes 10 to 13 cells
with its choice. A copy of the gates that synthesis for speed had made of the same compare took 12 to 13 cells a
telltale before the choice.

The base's cells stay locked while the new cells are placed and legalized. Each new cell goes where the wire that it
adds is shortest: reaching a net of the base costs the way to that net's nearest pin, since the net already runs between
its pins, and a net among new cells costs the growth of the box round its pins. Only the touched nets are routed again,
by incremental global routing and detailed routing, with antenna repair and filler cells after them. The memories, pins,
power grid, clock tree and the place of every base cell stay as they are.

The stage writes the ECO's database, DEF, GDS and netlist in ``build/eco_flow``, and its figures in ``eco.rpt``. It
also lists the base cells that it removed, and ``make eco-frozen`` fails when the frozen exceptions in
``signoff/hawkmoth_eco.toml`` differ from that list. ``make eco`` then proves the ECO's netlist equal to the patched
RTL, and runs the floorplan and chain check and the scan shift simulation on it. The ECO's sign-off configuration is
``signoff/hawkmoth_eco.toml``, with the same locked limits as the base, a frozen table that starts from the base's
routed DEF, and a goal of at most 300 cells added and moved.

Result
------

On release 1.4's base of each grade, laid out anew with the revision strap, the ECO moves strap bits 0 and 1 and
rebuilds the logic of the 20 mismatch registers alone. It adds 248 cells at 88.8 MHz and 251 at 100 MHz, removes and
moves none, and routes 978 and 1,003 nets again, as the sign-off command counts them (run t26-a), within the goal of
300 cells added or moved. Setup slack is +0.487 ns at 88.8 MHz and +0.816 ns at 100 MHz, both on paths of the base
that the ECO does not drive, and hold slack +0.084 and +0.089 ns. On the base of run t23-a, before the strap, the ECO
added 260 cells and removed 11, the old logic of the ID word's revision bits and its buffers (run t23-e); on the base
of release 1.0 it added 274 and removed one (run t22-e). The first ECO (run t21-e) added 341 cells, with the nine-bit
compare, functions copied from the gates of the ECO netlist and a placement at the median of the pins; run record
t22-x sets out what each change saved.

Metal-only revision
-------------------

On a grade whose base holds a spare bank (Hawkmoth-TTV specification, section Spare bank and metal-only ECO),
``make eco-layout`` runs the stage ``flow/eco_metal.tcl`` in place of the ECO that adds cells. The revision is then
made by connecting spares that the base already holds, and the base layers stay as they are. The stage works in the
steps below.

Free spares
   A spare is free while every input is on a tie net and its output is open. The stage releases the dont_touch of the
   spares and their tie nets and lists the free ones by master. The spare flip-flops are never taken, since the patch
   adds no flip-flop.

Revision strap
   The strap bits that the register comparison listed move to the other output of their tie cells, as in the ECO
   that adds cells (section Layout).

Patch
   The changed registers and the patch logic come from the same steps as above. The patch is first synthesized with
   every master, as in the trial that made the bank. A cell can take a spare of its master or a stronger one of its
   kind, so ``scripts/spare_fit.py`` passes a kind when, for every drive, the patch has no more cells of that drive or
   stronger than the bank has free spares. The masters of a kind that does not fit are barred and the patch is
   synthesized again, up to five times, after which ``make eco-layout`` fails.

Sizing and buffering
   The patch is copied into the database as cells that stand in for spares, placed where the ECO that adds cells
   would place them, and its inputs are taken from the nearest net that is proved equal to the one that it names. With
   every base cell and every net that the patch leaves alone held, and the masters of the free spares the only ones
   allowed, a cell that breaks a slew or load limit takes the strongest drive of its kind in the bank, and the repair
   sizes and buffers the patch on estimated wires with a setup margin of 0.2 ns. Each sized cell's estimated slack is
   the worst at its output.

Trial
   On the trial base for the spare mix (``SPARE_TRIAL=1``), where every master of the patch's kinds is allowed, the
   stage writes each sized cell's master, place and estimated slack to ``eco_trial_cells.txt`` and ends here.
   ``make spare-mix`` makes the grade's table from that list (Hawkmoth-TTV specification, section Spare bank and
   metal-only ECO).

Binding
   Each sized cell is bound inside the cluster that the table records for it, to a free spare of its master or of
   another drive of its kind. The cost of a spare is the wire that it adds to the cell's nets, with 20 um more for
   each step of drive and 80 um more again for a weaker drive. The cells are taken in the order of their estimated
   slack, the worst first, and each takes the spare of least cost in its cluster. A cell that has no trial cell of its
   name and kind, such as a buffer that repair named by a count or a cell whose inputs are other buffered copies of
   the same signals on this base, first takes the cluster of the nearest trial cell of its kind that no cell claims
   by name. A cell whose cluster has no free spare of its kind takes the cheapest one elsewhere. Rounds of exchanges
   follow, in which two cells of one master and one cluster swap their spares where that lowers the larger of their
   two costs. ``eco_binding.rpt`` lists each cell with its spare, distance, slack and cluster, and names each cell bound
   outside its cluster with the reason. The log gives the cells bound outside their cluster and the farthest distance.

Connection
   Each bound spare's inputs leave their tie net and its pins take the nets of its patch cell, which is then deleted.

Repair on spares
   The stage cannot size or add a cell, so its own repair moves the patch between spares. A spare that drives a net
   beyond the library's slew or load limit, or stands on the path of a changed register with less than 0.2 ns of setup
   slack, moves to a stronger free spare of its kind if that adds no more than 40 um of wire, the three slowest stages
   of a path first. Where a base cell, or a spare that has no stronger one near, drives such a net, the spares that
   read it move to free spares beside it, or a free spare buffer beside it drives them. A spare on such a path that
   stands far from its neighbours on it moves to a free spare that shortens the way by more than 30 um, and a changed
   register that misses hold takes a free delay spare in front of its data input. A spare that a cell leaves is tied
   again to the nearest spare tie cell and never taken back, so that the repair does not undo its own change. The
   touched nets are routed globally after each round. The rounds end when a round changes nothing, when a round
   gained nothing (neither the worst setup slack of the changed registers rose nor the summed excess of the slew and
   load violations over their limits fell), or after twelve. The repair judges slew against 1.2 ns, 80% of the
   constraints' limit, since the extracted layout gave more slew than the estimated wires on the spares' long nets.

Go or no-go
   On the extracted layout the stage reports the worst setup slack of the changed registers and of the read-data
   registers of the revision field, ``access_rdata[8]`` to ``[15]``, whose strap terms the base timed as constants,
   the slew and load violations, the antenna violations and the spares used, in ``eco_go.rpt``, and gives GO only
   when all slacks are 0 or more, no violation remains and at most 300 spares were used.

Routing
   Only the touched nets are routed in detail. The router's usual antenna repair adds diodes and load gates, which
   would change the base layers, so antennas are mended with metal bridges alone. A net that still breaks the antenna
   rules takes the nearest free spare diode and is routed again, up to three times.

Figures
   Every cell of the result, fill cells included, is compared with the start. The stage fails when a cell of the base
   was added, removed, resized or moved, and when it used more than 300 spares, the limit of 300 cells added or moved
   counted on the spares that it connects. ``eco.rpt`` gives the changed registers, these counts, the spares and spare
   diodes used, the rerouted nets and the spares by master, and ``eco_spares.txt`` names every spare used.

On such a grade ``make signoff`` also runs the spare check on the final and ECO layouts, which fails on a spare gate
with an input that is not tied or not in the stage's list and on a spare flip-flop whose data input is not tied or
whose output reaches anything but a scan input. It reads the spare diodes, which the netlist leaves out, from the
DEF. It compares the base and ECO GDS layer by layer, lists the drawn mask layers apart from labels, pins, markers
and text, and fails where a drawn mask layer at or below li1 differs. It also compares the setup slack of every
endpoint in both modes, holding the base to each endpoint's loss plus 50 ps and the changed registers to 0. The
equivalence runs read a copy of each netlist without the unused spares.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - ECO setup, 88.8 MHz
     - ECO setup, 100 MHz
   * - 1
     - clusters at the changed register that each trial cell reaches, each cell bound to the spare of least wire
       cost, repair by stronger spares
     - -6.945 ns, 242 spares
     - -10.708 ns, 241 spares
   * - 2
     - clusters where the trial placed its cells, 1.5 times the larger count before and after repair, repeater chains
       and buffers of spares, up to 12 repair rounds
     - -1.905 ns, 290 spares
     - -1.587 ns, 274 spares
   * - 3
     - patch sized and buffered before binding, nearest spare of its kind, exchanges, straightened paths
     - -1.334 ns, 282 spares
     - -2.109 to -3.619 ns over runs, 291 to 296 spares
   * - 3b
     - the read-data cells in one cluster beside the old read multiplexer
     - -3.619 ns, 277 spares
     - not run
   * - 4
     - each read-data cell in a cluster of its own, beside the base cell that it connects to
     - -6.916 ns, 278 spares
     - not run

The table gives release 1.3's attempts, in the flow's own timing of the ECO revision at the slow corner on the extracted
layout (run record t25-b). No attempt added, moved, resized or removed a cell of the base. On the layouts of attempt 3b
at 88.8 MHz the ECO was proved equivalent to the patched RTL, the spare check passed, and the GDS comparison found eight
layers changed, mcon, met1, via, met2, via2, met3, via3 and met4, and nothing at or below li1. From attempt 3 on, the
88.8 MHz grade missed setup on ``u_regs.access_rdata[8]``, the rebuilt revision bit behind the register read
multiplexer. Attempts 1 and 2, and the 100 MHz grade in attempt 3, also missed on mismatch registers of the checker.
Each grade had three attempts and the 88.8 MHz grade a fourth, and neither met its timing.

Release 1.3 therefore built both grades without the bank, and their ECO revision was the ECO that adds cells,
release 1.2's, on release 1.2's layouts. The revision strap now takes the read logic of ``ID`` out of every ECO
(section Layout), and the bank's clusters and the binding above follow the metal-only stage's own sizing on a routed
trial base (run record t26-m).

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - 88.8 MHz
     - 100 MHz
   * - 1
     - strap moved, clusters from the stage's own trial, binding inside the recorded cluster by slack, repair that
       never takes back a spare
     - +0.438 ns, 257 spares, 3 slew violations; NO-GO
     - -1.515 ns, 295 spares, 49 slew and load violations; NO-GO
   * - 2
     - cells without a trial counterpart by name take a cluster of their kind, slew judged at 1.2 ns in repair
     - +0.637 ns, 259 spares, 6 slew and load violations; NO-GO
     - stopped at 304 spares
   * - 3
     - a repair round gains by the summed excess of the violations
     - the same layout as attempt 2; NO-GO
     - stopped at 304 spares

The table gives release 1.4's attempts in the flow's own timing (run record t26-b). In every attempt the changed
registers were the 20 mismatch registers alone, and no cell of the base was added, moved, resized or removed. At
88.8 MHz every register that the ECO drives met setup from attempt 1 on, and on the layouts of attempt 3 the ECO was
proved equivalent to the patched RTL, the spare check passed and the GDS comparison found only ``mcon`` to ``met4``
changed. The attempts missed on slew: one move of the stage's repair put a cell on a stronger spare of a general group,
whose long net then broke the limit, and the repair, which judges a round only after it, kept the move. At 100 MHz the
patch cut from the spare base was not the trial's, since its inputs were other buffered copies of the same signals,
and its cells matched the clusters poorly. Neither grade met its go or no-go in three attempts, so release 1.4 builds
both grades without the bank, and the ECO revision adds its cells to a base with the revision strap (section Result).
