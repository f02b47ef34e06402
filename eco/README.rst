ECO revision
============

The ECO revision counts edge-class pixels as mismatches when any channel (A, R, G, B, with the alpha taken as 0 where
the telltale's plane does not cover the pixel) differs from the template colour by more than twice the telltale's
tolerance. Edge pixels still take no prediction or occlusion check. It shows revision 0x02 in ``ID``. Each grade's ECO
revision is made in the contact, metal and via layers alone, on spare cells that the grade's routed base holds. The
watchdog release of revisions 0x03 and 0x04 is described in section Watchdog release.

RTL
---

The patch ``edge_rule.patch`` changes only the class stage of the checker, as Hawkmoth-TTV specification, section ECO,
describes. The build then sets the revision field of ``ID`` to 0x02 on the strap's line of the copy (Hawkmoth-TTV
specification, section Revision strap). It compares the rounded-up half of the largest difference with
the tolerance, because synthesis for area builds that half as a chain of one majority gate a bit, about nine cells a
telltale, where a nine-bit compare with the doubled tolerance takes about twelve (run t22-x), and the ECO's cell count
is what its limit judges. The two forms give the same result for all 65,536 pairs of difference and tolerance, as
an exhaustive comparison of the two expressions showed (commit 438e874).

``make eco-rtl`` applies the patch with ``patch -p1`` to a copy of ``rtl/`` in ``build/eco_rtl`` and sets the strap's
value there, and nothing under ``rtl/`` changes. The ECO revision's design description is ``eco/design.json``, which
names that copy and runs every bench run of the base revision together with the run ``eco``. The reference model takes
the revision from the ``ID`` that the bench reads at the start of each run. ``make eco-trial`` synthesizes the checker
of both revisions and fails when the patch adds more than 300 cells or more than four flip-flops, with the counts in
``build/eco/trial.txt``. ``make eco-mutants`` runs bench run ``eco`` on nine hand mutants of the edge compare, each of
which must fail it. It is not part of ``make signoff``.

Layout
------

``make eco`` builds the ECO revision from the routed database of the base revision. On a base with spares the
metal-only stage makes it (section Metal-only revision), and on a base without spares the stage that adds cells
(section ECO that adds cells). Both take the changed registers and the patch from the steps below.

The patched copy of the RTL is synthesized with the base's script and settings. ``scripts/strap_move.py`` then
compares the revision straps of the two synthesized netlists and lists each bit whose value differs as a move of its
read term to the other output of its own tie cell, bits 0 and 1 for 0x01 to 0x02. It writes a copy of the base netlist
with those bits moved. An exact comparison of that copy and the ECO netlist, register by register, lists the registers
whose next state changed, the 20 mismatch registers of the checker. The comparison fails when a read-data register
(``access_rdata``) is still in the list, since the stage would then rebuild read logic behind the register read
multiplexer.

Each stage that builds or binds the patch in a database moves every listed strap bit there first and logs each move
(``strap bit 0: CELL/PIN moved from HI to LO of ...``), and refuses a read-data register among the changed registers.

For each changed register the patch logic takes its inputs from nets of the routed database. Where the old and new next
state differ only under a few fixed inputs (for a mismatch register, a hit of the telltale and the edge class), the
patch keeps the old next state and adds a choice that takes the new function under those inputs. The function comes
from the patched RTL itself. The reference of the patched RTL, with its sums and compares as operators, is cut at the
registers into one cone for each changed register bit (``flow/eco_cones.tcl``, which ``make eco-cones-check`` tries on
a small case that must pass and one through a latch that must fail). The cone step stops where the reference holds
registers with an enable or a synchronous reset, and where a cone reaches a memory, latch, clock gate or other cell
that is not logic. The patch instantiates that cone with the fixed
inputs tied and the others read from the database, through complements that the database already holds. It is
synthesized for area and copied into the database, reusing every database net that it is proved equal to. Where a
cone's inputs are not all registers of the database, or the fixed inputs are not among them, the function stays a copy
of the gates of the ECO's netlist. Synthesis
builds the edge compare as a chain of seven majority gates on the inverted differences that the old compare already
has, for 18 of the 20 telltales at 88.8 MHz and for 19 of the 20 at 100 MHz. A telltale's patch takes 10 to 13 cells
with its choice at 88.8 MHz and 10 to 13 at 100 MHz, 227 and 225 cells in all (run t32-a).

Metal-only revision
-------------------

Both grades carry a spare bank, since ``SPARE_BANK_88.8`` and ``SPARE_BANK_100`` in the top Makefile are 1
(Hawkmoth-TTV specification, section Spare bank and metal-only ECO). The patch is built once, by a trial on the routed
base before the patch's spares go in, and the stage ``flow/eco_metal.tcl`` binds that same patch to the spares of the
final layout. The base layers stay as they are. The steps are below.

Trial
   The route stage saves the routed base as ``5_route_base``, and the build runs ``flow/spare_trial.tcl`` on a copy of
   it in ``build/spare_trial`` (``build/spare_trial_100`` at 100 MHz). The trial moves the strap bits, and the patch is
   cut and synthesized as above. Each cell is placed where the wire that it adds is shortest. Reaching a net of the
   base costs the way to that net's nearest pin, since the net already runs between its pins, and a net among new
   cells costs the growth of the box round its pins. Each cell's inputs are taken from the nearest net that is proved
   equal to the one that it names, and the cell is placed again. Every cell of the patch is then legalized on free
   sites, with the base's cells locked and the filler removed. With the base's cells and every net that the patch
   leaves alone held, a new gate that breaks a slew, load or fanout limit first takes the strongest drive of its kind,
   and the repair sizes and buffers the patch on the global route estimate with a setup margin of 0.2 ns. Slew is
   judged against 1.2 ns, 80% of the constraints' limit, since the extracted layout gave more slew than the estimate
   on long nets. The cells are then legalized again. The trial removes no cell of the base, so the old logic of the
   changed registers stays in place and drives nothing.

Listing
   The trial writes ``spare_trial.txt`` with each cell's name, master, site and orientation, the nets of its pins,
   every pin of the base that it reconnects and the estimated setup slack of each changed register, and writes the
   paths to those registers in ``spare_trial_paths.rpt``. It also places an alternate of the next stronger drive
   beside each cell, and the tie cells. ``scripts/spare_mix.py`` writes the grade's table of spares from the listing,
   and the spare step puts a spare of each cell's master on the cell's site (Hawkmoth-TTV specification, section
   Trial and table).

Free spares
   A spare is free while every input is on a tie net and its output is open. The stage releases the dont_touch of the
   spares and their tie nets, lists the free ones by master and records the tie net of each. The spare flip-flops are
   never taken, since the patch adds no flip-flop.

Binding
   After moving the strap bits, the stage reads the trial's listing from the same build and binds each trial cell to
   the free spare of its master on the cell's site. It fails on a cell that has no such spare. The bound spare's inputs
   leave their tie net, and every pin that the trial lists, on the spares and on the base, takes the trial's net, which
   the stage makes where the base has no net of that name. The stage synthesizes, sizes and places nothing of its own.

Slack after binding
   On the global route estimate the stage compares the worst setup slack to each changed register with the trial's,
   and flags each register whose slack differs by more than 50 ps. ``eco_binding.rpt`` gives both slacks, and
   ``eco_binding_paths.rpt`` the paths after binding, to be traced against the trial's ``spare_trial_paths.rpt``.

Repair on spares
   The stage can neither size nor add a cell, so its repair moves the patch between spares, one move at a time. A move
   puts a bound cell on its alternate or on a stronger free spare of its kind, or puts a free spare buffer between a
   driver of the base and the spares that it drives. A spare other than the cell's own alternate is taken only where
   the net that it would drive, measured as the half perimeter of its pins' box, is no longer than the length L at
   which 2.2 R (c L + C) meets the slew aim of 1.2 ns, with R the spare's drive resistance at the slow corner, c the
   wire capacitance per um and C the net's other loads. Moves are proposed for the drivers of the nets that break a
   limit, then for the slowest spare stages of each changed register's path with less than 0.2 ns of setup slack.
   Each move is timed on the global route estimate and undone when it lowers the worst setup slack of the changed
   registers, raises the summed excess over the slew, load and fanout limits, or gains neither. A spare that a move
   leaves goes back on the tie net that held it. The repair ends when no move gains, after at most 60 moves and 80
   tries. ``eco_moves.rpt`` lists each move, kept or undone, with the reason, and ``eco_bound.rpt`` gives each trial
   cell's master and site against its spare at the end.

Routing
   Only the touched nets are routed in detail. The router's usual antenna repair adds diodes and load gates, which
   would change the base layers, so antennas are mended with metal bridges alone. A net that still breaks the antenna
   rules takes the nearest free spare diode and is routed again, up to three times.

Figures
   Every cell of the result, fill cells included, is compared with the start. The stage fails when a cell of the base
   was added, removed, resized or moved, and when it used more than 300 spares, the limit of 300 cells added or moved
   counted on the spares that it connects. ``eco.rpt`` gives the changed registers, these counts, the spares and spare
   diodes used, the rerouted nets and the spares by master, and ``eco_spares.txt`` names every spare used.

Go or no-go
   On the extracted layout the stage reports the worst setup slack of the changed registers and of the read-data
   registers of the revision field, ``access_rdata[8]`` to ``[15]``, whose strap terms the base timed as constants,
   the slew and load violations, the antenna violations and the spares used, in ``eco_go.rpt``. It gives GO only when
   all slacks are 0 or more, no violation remains and at most 300 spares were used.

Outputs and checks
------------------

The ECO stage writes the ECO's database, DEF, GDS and netlist in ``build/eco_flow`` (``build/eco_flow_100`` at
100 MHz), and its figures in ``eco.rpt``. It also lists the base cells that it removed, and ``make eco-frozen`` fails
when the frozen exceptions of the ECO's sign-off configuration differ from that list. ``make eco`` then proves the
ECO's netlist equal to the patched RTL, and runs the floorplan and chain check and the scan shift simulation on it. The
ECO's sign-off configurations are ``signoff/hawkmoth_eco.toml`` and ``signoff/hawkmoth_eco_100.toml``, with the same
locked limits as the base, a frozen table that starts from the base's routed DEF and keeps its base layers and
placement, and a goal of at most 300 cells added and moved.

``make signoff`` also runs the spare check on the final and ECO layouts. It fails on a spare gate with an input that is
not tied or not in the stage's list, on a spare flip-flop whose data input is not tied or whose output reaches anything
but a scan input, and on a spare pin whose net in the DEF is not, by name, the net that the netlist gives it. It reads
the spare diodes, which the netlist leaves out, from the DEF. The layer comparison compares the base and ECO GDS layer
by layer. It judges only the layers that the kit's layer properties name as drawn mask layers, lists labels, pins,
markers, text and the layers that the properties do not name apart, stops when the properties cannot be read, and on a
grade with the bank fails where a drawn mask layer at or below li1 differs. A layer counts as a mask layer by the
purpose in its name, so a marker layer named with a drawing purpose would be judged as a mask. The endpoint comparison
reads the setup slack of every endpoint at the slow corner in both modes, and holds the base to each endpoint's loss
plus 50 ps and the changed registers to 0. It also reads the hold slack of every endpoint at the fast corner in both
modes, holds every endpoint of the ECO's layout to 0 and lists the endpoints whose hold slack fell. The equivalence runs
read a copy of each netlist without the unused spares.

Result
------

The table gives the metal-only stage's figures at each grade, in the flow's own timing (run record t32-a). The final
DEFs of the release rebuild are byte-equal to these (run t33-r).

.. list-table::
   :header-rows: 1

   * - figure
     - 88.8 MHz
     - 100 MHz
   * - trial's cells, all on legal sites
     - 265
     - 259
   * - trial's worst estimated setup slack of the changed registers
     - +1.011 ns
     - +1.266 ns
   * - worst estimated setup slack of the changed registers after binding
     - +0.868 ns
     - +1.310 ns
   * - registers whose slack after binding differs from the trial's by more than 50 ps
     - 7
     - 10
   * - repair moves kept and undone
     - 0 and 0
     - 0 and 0
   * - spares used, each bound on its trial cell's site, at most 300
     - 265
     - 259
   * - nets rerouted
     - 1,030
     - 1,467
   * - worst setup slack of the changed registers, extracted
     - +0.863 ns
     - +1.139 ns
   * - worst setup slack of ``access_rdata[8]`` to ``[15]``, extracted
     - +1.519 ns
     - +1.132 ns
   * - go or no-go
     - GO
     - GO

At both grades no cell of the base was added, removed, resized or moved, and no slew, load or antenna violation
remained (run t32-a). The layer comparison of the release rebuild lists ``mcon``, ``met1``, ``via``, ``met2``,
``via2``, ``met3``, ``via3`` and ``met4`` and no layer at or below ``li1`` (run t33-r).

ECO that adds cells
-------------------

With ``SPARE_BANK`` at 0 the base holds no spare, and ``make eco-layout`` runs the stage of a base without spares,
``flow/eco.tcl``, which adds its own cells. The patch is cut and synthesized in the ECO's own folder as above, and its
cells are placed and legalized as in the trial, with the base's cells locked. Gates of the base left driving nothing
are removed. Only the touched nets are routed again, by incremental global routing and detailed routing, with antenna
repair and filler cells after them. The memories, pins, power grid, clock tree and the place of every base cell stay
as they are. Release 1.4's layouts were built with the setting at 0 at both grades, and on them this ECO added 248
cells at 88.8 MHz and 251 at 100 MHz and removed and moved none (run t26-a). The mended RTL of release 1.10 gives
another base, and no base without spares was built from it in run t32-a.

The same stage makes revision 0x03 on a base that holds the spare bank (section Watchdog release), with three settings
that the ECO revision leaves unset.

``ECO_GATED_PATCH``
   The patch is cut gated, as in section Watchdog release, and the stage connects each gated net to the pins that the
   cut names instead of a register's data input.

``ECO_NAME_PREFIX``
   Every cell and net that the stage made is renamed with this prefix before the layout is written, because a later
   stage on the same layout makes its names from the same counters.

``ECO_GO_SETUP_MARGIN``
   On the extracted layout the stage writes a go or no-go in ``eco_go.rpt``. It gives GO only when the changed
   registers keep at least this setup slack and a hold slack of 0, no slew, load, fanout or antenna violation remains,
   and at most 300 cells were added and moved.

On every start the stage records the cells and nets that the start holds with dont_touch, which on a base with the bank
are the spares, their tie cells and tie nets and the strap. Repair runs with every old cell held, so it can buffer a
weak base net that the patch loads but cannot size that net's driver, and ``eco.rpt`` lists each base net so buffered.
Repair also lifts every hold, so the stage sets the start's holds again before it writes the layout, and fails when a
held cell is gone or a held net other than the strap's has gained or lost a pin.

Watchdog release
----------------

Revisions 0x03 and 0x04 end every telltale's enables at a watchdog closure (Hawkmoth-TTV specification, section
Watchdog release). Revision 0x03 is the base with this change. It is made by the stage that adds cells on the final
layout of 0x01, so it has base layers of its own, a second set of base masks. Revision 0x04 is the edge rule made in
metal on the final layout of 0x03, on the same spare bank as 0x02 on 0x01, so 0x03 and 0x04 share their base layers as
0x01 and 0x02 do. A grade builds both with ``FIX`` at 1, which the top Makefile sets from ``FIX_88.8`` or ``FIX_100``.

RTL, model and testbench
~~~~~~~~~~~~~~~~~~~~~~~~

``watchdog_release.patch`` changes the verdict stage, the lanes and their wiring. At a closure the verdict stage clears
its set ``active`` and the lanes clear their copies together, and both are kept when a frame-start pixel has already
passed the lanes (Hawkmoth-TTV design review, rows U1 and U4). ``make fix-rtl`` applies the patch to a copy of the RTL
in ``build/fix_rtl`` and sets the strap to 0x03, and ``make eco-fix-rtl`` applies ``edge_rule.patch`` and then this
patch in ``build/eco_fix_rtl`` and sets 0x04. ``watchdog_release_model.patch`` and ``watchdog_release_bench.patch``
patch copies of the locked model and testbench, which ``make revision-bench`` builds for each of the four revisions
with the revision that ``ID`` must show. The model applies the edge rule at 0x02 and 0x04 and the fix at 0x03 and
0x04, and it keeps every watchdog expiry, where the released model lost one that came within 11 edges of another. The
design descriptions ``design_fix.json``, ``design_fix_100.json``, ``design_eco_fix.json`` and
``design_eco_fix_100.json`` name the copies. A bench holds at most twelve runs, so the copies of 0x02 and 0x04 run
``eco`` and ``release`` in one simulation (``+test=eco,release``), with both resets between them.

Bench run ``release`` covers the closure with the source stopped and with lines going on, reads ``ACTIVE`` and writes a
disabled telltale from 40 and 33 edges before the closure, puts frame starts on n+L+1, +10, +11, +12 and +13 after
limits of 1, 12, 13, 14 and 5048, each followed by a frame with a wrong icon, puts a rectangle's last pixel on the
expiry edge and the edge before it, and resets ``prst_n`` alone six edges before a closure is due. Its lock cases
clear ``ENABLE`` of telltale 0 on every edge from n-2 to n+11 round a frame start on edge n and send a template write
to it right behind, at a limit of 40 and at limits of 1 and 11 with a second frame start on n+12, and they measure the
edges between accesses performed in turn (Hawkmoth-TTV specification, section Watchdog release). The project's own
runs bind two bench models into the design: the memory wrapper's (``tests/cases/memory_word_monitor.sv``), which
records lane 0's memory edges and fails a read and a write of one word on one edge, and a write-lock monitor
(``tests/cases/write_lock_monitor.sv``), which fails any template write that reaches a lane while the lane holds the
telltale's enable. ``make memory-word-case`` shows the first failing on 0x03 with the lanes' release unwired. ``make fix-mutants`` runs the hand mutants of ``tests/cases/watchdog_release_mutants.txt`` on 0x03,
each of which run ``release`` must catch. Two further mutants cannot change the behaviour and are not listed: leaving
marker 0 out of the lanes' condition, since a frame start at marker 0 loads the lanes on the closure's own edge, where
the load comes first, and giving the clear priority over that load, since the clear never meets it. At limits 1, 12,
13 and 14 the next frame keeps the closed frame's ``ENABLE``, so a change of the next frame's enables is tested only at
the limit of 5048. The run changes ``WATCHDOG`` only while no frame is open, because the model performs a write at
``reg_ack`` and cannot place a closure that a lowered limit forces at once.

Revision 0x03
~~~~~~~~~~~~~

``make fix-layout`` builds 0x03 in ``build/fix_flow`` (``build/fix_flow_100`` at 100 MHz) from the final layout of 0x01,
and ``make fix-equivalence`` proves its netlist, without the unused spares, equal to the patched RTL. The register
comparison of the patched RTL with the base finds 40 changed registers, the 20 bits of ``u_verdict.active`` and the two
``frame_active`` bits of each lane, and one strap move, bit 1 from ``LO`` to ``HI``.

The patch is cut gated, as release 1.7's metal-only attempts cut it. Where a changed register's new next state is its
old one gated by the clear, the patch is that gate, and where the register's last gate drives nothing else, one input
of that gate is gated instead, once for all the registers that read that input. Synthesis builds the patch from the
whole library. The stage that adds cells then places, legalizes, repairs and routes it with ``ECO_GATED_PATCH`` set, the
prefix ``wdr_`` and a setup margin of 75 ps in its go or no-go (section ECO that adds cells). The margin is
``FIX_SETUP_MARGIN`` in ``tools/fix.mk``. It covers the 50 ps that every endpoint but an ECO's own must keep over its
loss, and the largest loss that the edge rule's loads caused on the base, 23 ps (Hawkmoth-TTV design review, rows M3
and V2), so the changed registers of 0x03 can still pass as unchanged endpoints of 0x04.

Revision 0x04
~~~~~~~~~~~~~

``make eco-fix-layout`` builds 0x04 in ``build/eco_fix_flow`` (``build/eco_fix_flow_100``) from the final layout of
0x03 with the metal-only stage, and ``make eco-fix-equivalence`` proves its netlist equal to the RTL with both patches.
The stage binds the edge rule's patch on the spare bank as in section Metal-only revision, with the grade's own trial
listing and spare table, because 0x03 keeps every spare of the base on its site. Only the register comparison and the
strap moves are 0x03's to 0x04's: the 20 mismatch registers of the checker, bits 0 and 1 from ``HI`` to ``LO`` and bit 2
from ``LO`` to ``HI``.

The trial named its nets on the routed base of 0x01, from the same counters that the stage adding cells used on 0x01,
so a listed net can name a net of 0x03 with another driver (Hawkmoth-TTV design review, row V1). Before binding,
``flow/trial_nets.tcl`` sorts the listed nets on the trial's base into those that the trial made and those of the base,
with the drivers of each base net. The stage makes every net that the trial made again as ``edge_`` and the trial's
name, fails where a base net has a driver on 0x03 other than its driver in the trial's base, and stops when a touched
net has two drivers after binding. Its repair names its buffered nets ``edge_buffered_``.

Checks against the starts
~~~~~~~~~~~~~~~~~~~~~~~~~

Each fix layout takes the checks of the ECO revision's layout against its own start, and ``make signoff`` runs them
with ``FIX`` at 1. The sign-off configurations are ``signoff/hawkmoth_fix.toml``, ``signoff/hawkmoth_eco_fix.toml`` and
their ``_100`` twins, with the same locked limits as the base and a goal of at most 300 cells added and moved, counted
on each start.

.. list-table::
   :header-rows: 1

   * - check
     - 0x03 against 0x01
     - 0x04 against 0x03
   * - layers (``make fix-mask-diff``, ``make eco-fix-mask-diff``)
     - the differing layers listed, base layers among them
     - fails where a drawn mask layer at or below ``li1`` differs
   * - spares (``make fix-check-spares``, ``make eco-fix-check-spares``)
     - checked as a base: every spare and tie cell of 0x01 on its site with its master and orientation, every spare
       gate tied and unused, and each tie cell driving spares alone
     - the stage's own list of used spares, with every spare and tie cell of 0x03 on its site
   * - frozen table of the sign-off configuration
     - starts from 0x01's final DEF and keeps ports, pins, pin order, outline, clock tree and placement, without the
       base layers
     - starts from 0x03's final DEF and keeps the same and the base layers
   * - setup slack of every endpoint at the slow corner, both modes
     - every endpoint keeps its loss plus 50 ps, and the 40 changed registers keep 75 ps
     - every endpoint keeps its loss plus 50 ps, 0x03's changed registers among them, and the 20 changed registers
       keep 0
   * - hold slack of every endpoint at the fast corner, both modes
     - 0 or more
     - 0 or more
   * - strap (``make fix-strap``, ``make eco-fix-strap``)
     - 0x03
     - 0x04
   * - drivers (``make eco-fix-drivers``)
     - not run
     - no net with two drivers, and no net of 0x03 (``wdr_``) on a spare's pin

Both layouts also take the floorplan and chain check, the read-register check, the frozen exceptions (``make
fix-frozen``, ``make eco-fix-frozen``) and the scan shift simulation, which must fail on a copy with a cut chain. The
checks that are new for the fix revisions have bad cases of their own. ``make fix-spares-case`` moves the first spare
of 0x03 by one site, which the spare check must refuse. ``make fix-endpoint-cases`` sets a changed register of 0x03 to
60 ps, which must fail 0x03's comparison, and to 30 ps as an endpoint of 0x04, which must fail 0x04's. ``make
trial-net-case`` adds a net named like the trial's first made net to a copy of 0x01's final layout. With the table of
the trial's nets the stage must bind around that net and leave its pins as they were, without the table it must stop
at the net's two drivers, and with a table that gives a base net another driver it must stop before binding. ``make
check-drivers-case`` must find exactly the two faults of ``tests/cases/drivers.def``.

Result
~~~~~~

Both revisions gave GO at the first attempt at both grades, and the detailed router left no violation in any of the
four layouts (run record t32-a). The checks against the starts in the section above were not run in that build. The
release rebuild ran them and passed at both grades, and its endpoint and layer comparisons give the hold slack of
0x04's changed registers, the loss of 0x03's changed registers in 0x04 and the differing layers (run t33-r). These
cover every pin of the registers in both modes, scan inputs included. At 88.8 MHz the largest loss, 635.3 ps, is at
the scan input of ``g_lane[7].u_lane.frame_active[1]``, which keeps 8.732 ns of setup slack, and no other pin of those
registers loses more than 66.7 ps. The other figures are the flow's own timing on the extracted layouts, setup at the
slow corner and hold at the fast corner. The cells added are sorted into the
patch's cells (``wdr_eco``), repair buffers (``wdr_load_slew``) and antenna diodes (``wdr_ANTENNA``) by their names in
the final DEF. The buffer that antenna repair put into 0x03 at 88.8 MHz (``wdr_antbuf``) counts as a repair buffer.

.. list-table::
   :header-rows: 1

   * - figure
     - 0x03, 88.8 MHz
     - 0x03, 100 MHz
     - 0x04, 88.8 MHz
     - 0x04, 100 MHz
   * - start
     - 0x01
     - 0x01
     - 0x03
     - 0x03
   * - changed registers
     - 40
     - 40
     - 20
     - 20
   * - cells added: patch, repair buffers and antenna diodes
     - 43: 30, 12 and 1
     - 38: 28, 10 and 0
     - 0
     - 0
   * - cells of the start moved, resized or removed
     - 0
     - 0
     - 0
     - 0
   * - base nets buffered by repair, or repair moves kept
     - 2 nets
     - 1 net
     - 0 moves
     - 0 moves
   * - spares used, at most 300
     - 0
     - 0
     - 265
     - 259
   * - nets rerouted
     - 257
     - 198
     - 1,101
     - 1,466
   * - worst setup slack of the changed registers, functional mode
     - +0.793 ns
     - +1.116 ns
     - +0.849 ns
     - +1.138 ns
   * - worst hold slack of the changed registers
     - +0.267 ns
     - +0.257 ns
     - +0.142 ns
     - +0.135 ns
   * - worst setup slack of ``access_rdata[8]`` to ``[15]``
     - not reported
     - not reported
     - +1.515 ns
     - +1.131 ns
   * - largest loss of 0x03's changed registers in 0x04
     -
     -
     - 635.3 ps
     - 50.1 ps
   * - layers that differ from the start
     - ``diff``, ``poly``, ``licon1``, ``li1``, ``psdm``, ``npc`` and ``mcon`` to ``met4``
     - ``diff``, ``poly``, ``licon1``, ``li1``, ``psdm``, ``npc`` and ``mcon`` to ``met4``
     - ``mcon`` to ``met4``
     - ``mcon`` to ``met4``
   * - go or no-go
     - GO
     - GO
     - GO
     - GO

The go or no-go found no slew, load or antenna violation in any of the four layouts, and no fanout violation in 0x03.
Repair buffered two base nets at 88.8 MHz, ``net3513`` with two buffers and ``net3864``, and one at 100 MHz,
``net598``. Every spare gate and flip-flop of 0x03 keeps the connections that it has in the netlist of 0x01, at both
grades. 0x04 counted against 0x01 holds 0x03's 43 or 38 cells and its own 265 or 259 spares,
308 at 88.8 MHz and 297 at 100 MHz, so the 88.8 MHz pair goes 8 over the 300 of the ECO's limit, which each revision
meets on its own start (Hawkmoth-TTV design review, row U2). The sign-off run on the fix layouts in run t32-a was a
record run of the size, placement, routing, power, slack, exception and constraint checks, with the frozen and goals
checks added.

Release 1.7's metal-only attempts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 tried to make 0x03 and 0x04 in metal alone on the final layouts of 0x01 and 0x02, through the free spares
of mask set A. The fix missed its go or no-go in three attempts at each grade (run record t29-b), at best by 2.387 ns at
88.8 MHz and 4.853 ns at 100 MHz on the fix's registers, with 71 and 45 slew and load violations. The free spares stand
up to 2.7 mm from where the fix's logic must be, and no move of the repair shortens a wire. That target stays a listed
miss in ``signoff/pending``. The binding by distance, the patch for free spares alone and the listing of spares within
reach of each changed register that those attempts used are no longer part of the flow (run records t29-b and t29-l).
