Hawkmoth-TTV integration notes
==============================

Hawkmoth-TTV is the warning-telltale verifier of the instrument-cluster SoC. It is a hard block on sky130hd with its
memories inside, placed beside the display controller's blender. It taps the four input planes of the blender and,
twelve clocks later, the blended output, and it reports to the controller's safe-state multiplexer and to the safety
island. Its ports and registers are defined in Hawkmoth-TTV interface, and its construction in Hawkmoth-TTV
specification. These notes describe release 1.10, whose layouts are from runs t32-a and t33-r. The two runs give the
same final layouts, and the figures of the layouts, views and checks are those of the release rebuild, run t33-r,
unless another run is named.

Speed grades
------------

The block is delivered for two pixel clocks. Both speed grades are built from the same RTL and the same synthesized
netlist, in the same outline, with the same ports, pin positions and pin order, memories and supply straps, so either
is a drop-in for the other in the chip's floorplan. They differ in their layouts after placement, in their clock
trees and in the port budgets, which keep the same shares of the pixel period. The make variable ``GRADE`` selects
the grade.

.. list-table::
   :header-rows: 1

   * - grade
     - ``pclk``
     - for pixel rates
     - ``GRADE``
   * - 88.8 MHz
     - 11.26 ns
     - up to 88.8 MHz
     - 88.8, the default
   * - 100 MHz
     - 10.0 ns
     - above 88.8 MHz and up to 100 MHz
     - 100

A display whose pixel rate is 88.8 MHz or less takes the 88.8 MHz grade, which takes less power. A faster display, up to
100 MHz, takes the 100 MHz grade. At a pixel clock below its grade's, a telltale's settings and template may be written
only after a read of ``ACTIVE`` that follows the write clearing ``ENABLE`` returns 0 (Hawkmoth-TTV interface, section
Watchdog closure in revisions 0x03 and 0x04). The chip's clock tree must be balanced to the insertion delay of the grade
that it takes (section Port timing), since the port budgets count from the block's mean clock arrival. The ``pclk``
trees of the two grades differ by 0.25 ns at the slow corner (run t33-r), so a chip tree balanced to one grade and given
the other moves every port's timing by that much.

Revisions
---------

Each speed grade is delivered in four revisions with the same ports, pins, outline, memories, power grid and clock
tree. They differ in the checker's rule for edge-class pixels, in what a watchdog closure does to the telltales'
enables, and in the revision field of ``ID`` (bits 15:8), by which software tells them apart.

.. list-table::
   :header-rows: 1

   * - revision
     - revision field
     - ``ID`` reads
     - edge-class pixels
     - at a watchdog closure
   * - base
     - 0x01
     - 0x484D0114
     - never a mismatch
     - ``ACTIVE`` keeps the closed frame's enables until the next frame opens
   * - ECO
     - 0x02
     - 0x484D0214
     - a mismatch when any channel differs from the template colour by more than twice the tolerance
     - as the base
   * - base with the fix
     - 0x03
     - 0x484D0314
     - never a mismatch
     - ``ACTIVE`` and the lanes' enables cleared, unless a frame start has already reached the lanes
   * - ECO with the fix
     - 0x04
     - 0x484D0414
     - as the ECO revision
     - as 0x03

The revisions with the edge rule are the ones to integrate once that rule is approved, and those without it serve a
chip whose approval still rests on the rule without edge checks. The revisions with the fix let a chip's software
reload a telltale while the display is stopped, since ``ACTIVE`` reads 0 after the closure (Hawkmoth-TTV interface,
section Enabling telltales and committing settings). In 0x01 and 0x02 ``ACTIVE`` keeps the closed frame's enables for
as long as the display stays stopped.

Each revision is made from the final layout of another, and the four of a grade stand on two sets of base masks.

.. list-table::
   :header-rows: 1

   * - revision
     - ``ID`` revision field
     - made from
     - mask set
     - views
     - sign-off configuration
   * - base
     - 0x01
     - the RTL, by the full flow with the spare bank
     - A
     - ``build/views/base``, ``build/views/base_100``
     - ``hawkmoth``, ``hawkmoth_100``
   * - ECO
     - 0x02
     - the final layout of 0x01, in metal on the spare bank
     - A, with metal of its own
     - ``build/views/eco``, ``build/views/eco_100``
     - ``hawkmoth_eco``, ``hawkmoth_eco_100``
   * - base with the fix
     - 0x03
     - the final layout of 0x01, by the ECO that adds cells
     - B
     - ``build/views/fix``, ``build/views/fix_100``
     - ``hawkmoth_fix``, ``hawkmoth_fix_100``
   * - ECO with the fix
     - 0x04
     - the final layout of 0x03, in metal on the spare bank
     - B, with metal of its own
     - ``build/views/eco_fix``, ``build/views/eco_fix_100``
     - ``hawkmoth_eco_fix``, ``hawkmoth_eco_fix_100``

The first view folder and configuration of each row are the 88.8 MHz grade's, and the second the 100 MHz grade's.
Revision 0x02 connects spares of the bank on which its patch was laid out, in the contact, metal and via layers alone,
with no cell of the base added, moved, resized or removed (Hawkmoth-TTV specification, section Spare bank and
metal-only ECO). Revision 0x03 adds 43 cells of its own on free sites of 0x01 at 88.8 MHz and 38 at 100 MHz and
moves, resizes and removes none, and every spare of 0x01 stays on its site, unconnected (run t33-r). Revision 0x04
connects exactly the spares on 0x03 that 0x02 connects on 0x01, 265 at 88.8 MHz and 259 at 100 MHz, in metal alone
(run t33-r). The frozen table of each configuration holds the pins, outline, clock tree and placement of its revision
to those of its start, and so of 0x01, so a chip can take any of the four without other changes to its floorplan, its
grid or its clock tree.

The revision field comes from the revision strap, eight tie cells of the block, one a bit. The base revision connects
bit 0 to the high output of its cell and bits 1 to 7 to the low outputs, which gives 0x01. The ECO revision moves bits
0 and 1 (``ID`` bits 8 and 9) to the other outputs of their own cells, which gives 0x02 (Hawkmoth-TTV specification,
section Revision strap). Revision 0x03 moves bit 1 of 0x01, and 0x04 moves bits 0, 1 and 2 of 0x03. The strap check
reads 0x01 on each final base layout, 0x02 on each ECO layout, and 0x03 and 0x04 on the fix layouts (run t33-r).

Masks
-----

A mask set is the set of base-layer masks, every drawn mask at or below ``li1``, on which a chip builds one or more
revisions. Set A carries 0x01 and 0x02, and set B carries 0x03 and 0x04. Each revision has its own eight contact,
metal and via masks from ``mcon`` to ``met4``, and all four revisions of a grade share ``via4`` and ``met5``. The layer
comparison of each revision's GDS with its start's (``make mask-diff``, ``make fix-mask-diff`` and ``make
eco-fix-mask-diff``) gives the same layers at both grades.

.. list-table::
   :header-rows: 1

   * - layers
     - 0x02 against 0x01
     - 0x03 against 0x01, set B against set A
     - 0x04 against 0x03
   * - ``diff`` 65/20, ``poly`` 66/20, ``licon1`` 66/44, ``li1`` 67/20, ``psdm`` 94/20, ``npc`` 95/20
     - the same
     - differ
     - the same
   * - every other layer at or below ``li1``, among them ``nwell``, ``dnwell``, ``tap``, ``hvtp`` and ``nsdm``
     - the same
     - the same
     - the same
   * - ``mcon`` 67/44, ``met1`` 68/20, ``via`` 68/44, ``met2`` 69/20, ``via2`` 69/44, ``met3`` 70/20, ``via3`` 70/44,
       ``met4`` 71/20
     - differ
     - differ
     - differ
   * - ``via4``, ``met5``
     - the same
     - the same
     - the same

The figures come from run t33-r. Sets A and B therefore differ in six base-layer masks. ``nwell``, ``hvtp`` and ``nsdm``
hold other shape counts in 0x03 than in 0x01 but cover the same area, and the comparison judges area. Labels, pins,
markers and text of 0x03 differ from 0x01's too, among them ``areaid.diode`` at 88.8 MHz for the antenna diode that
0x03 adds there, and none of them is a mask. A chip makes the base layers of each set once and chooses the revision on
it with the eight masks that differ. The two grades share no mask, since their layouts differ after placement. The
comparison judges the layers that the kit's layer map names as drawn mask layers. It fails when one at or below
``li1`` differs in a revision made in metal, and lists the differing base layers of 0x03.

Views
-----

``make views`` builds the hand-off views of every revision of both grades, together with the layouts that they come
from, those of 0x03 and 0x04 with ``FIX`` at 1. ``make signoff`` builds them too. Each set is a folder of its own. All
eight sets were built in run t33-r.

.. list-table::
   :header-rows: 1

   * - grade
     - revision
     - views
     - one set alone
     - layout database
   * - 88.8 MHz
     - base
     - ``build/views/base``
     - ``make views-base``
     - ``build/flow``
   * - 88.8 MHz
     - ECO
     - ``build/views/eco``
     - ``make views-eco``
     - ``build/eco_flow``
   * - 100 MHz
     - base
     - ``build/views/base_100``
     - ``make views-base_100 GRADE=100``
     - ``build/flow_100``
   * - 100 MHz
     - ECO
     - ``build/views/eco_100``
     - ``make views-eco_100 GRADE=100``
     - ``build/eco_flow_100``
   * - 88.8 MHz
     - base with the fix
     - ``build/views/fix``
     - ``make views-fix``
     - ``build/fix_flow``
   * - 88.8 MHz
     - ECO with the fix
     - ``build/views/eco_fix``
     - ``make views-eco_fix``
     - ``build/eco_fix_flow``
   * - 100 MHz
     - base with the fix
     - ``build/views/fix_100``
     - ``make views-fix_100 GRADE=100``
     - ``build/fix_flow_100``
   * - 100 MHz
     - ECO with the fix
     - ``build/views/eco_fix_100``
     - ``make views-eco_fix_100 GRADE=100``
     - ``build/eco_fix_flow_100``

``make views-grade`` builds the sets of the grade in ``GRADE``. Every set holds the files below. The GDS and the
netlist ``hawkmoth.v`` are copies of the final layout's (``results/sky130hd/hawkmoth/base/6_final.gds`` and
``6_final.v`` in the layout database's folder), and the other files are written from its routed database.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corner or mode
   * - ``hawkmoth.gds``
     - the routed layout with the memories merged in, and the pin shapes also on the drawing datatype
     - all
   * - ``hawkmoth.lef``
     - the abstract, with the signal pins, the met5 supply straps ``VDD`` and ``VSS`` as pins, and obstructions
     - all
   * - ``hawkmoth_slow.lib``
     - timing model of functional mode
     - ``ss_100C_1v60``, largest extracted parasitics
   * - ``hawkmoth_typical.lib``
     - timing model of functional mode
     - ``tt_025C_1v80``, nominal extracted parasitics
   * - ``hawkmoth_fast.lib``
     - timing model of functional mode
     - ``ff_n40C_1v95``, smallest extracted parasitics
   * - ``hawkmoth_shift_slow.lib``
     - timing model of scan shift
     - ``ss_100C_1v60``, largest extracted parasitics
   * - ``hawkmoth_shift_typical.lib``
     - timing model of scan shift
     - ``tt_025C_1v80``, nominal extracted parasitics
   * - ``hawkmoth_shift_fast.lib``
     - timing model of scan shift
     - ``ff_n40C_1v95``, smallest extracted parasitics
   * - ``hawkmoth.v``
     - the routed gate-level netlist, with scan and the spare cells, without the antenna diodes
     - all
   * - ``hawkmoth_physical.v``
     - the same netlist with the antenna diodes, whose pins the SPEF files name, for flat timing
     - all
   * - ``hawkmoth_slow.spef``
     - the extracted parasitics of the routed layout, from the kit's largest rules
     - slow
   * - ``hawkmoth_typical.spef``
     - the extracted parasitics of the routed layout, from the kit's nominal rules
     - typical
   * - ``hawkmoth_fast.spef``
     - the extracted parasitics of the routed layout, from the kit's smallest rules
     - fast
   * - ``hawkmoth_func.sdc``
     - the block's constraints in functional mode
     - ``func``
   * - ``hawkmoth_shift.sdc``
     - the block's constraints in scan shift
     - ``shift``

Abstract
~~~~~~~~

The abstract blocks every layer from li1 to met5 over the whole block, apart from the pins and the ends of the supply
straps. Its supply pins are 61 ``VDD`` and 61 ``VSS`` straps on met5, which stop 2.3 um short of the block's west and
east edges. The met5 obstruction is open from each edge to each of these straps' ends, as tall as the strap and 1.6 um
(the met5 spacing) more above and below it. The step that writes the abstract checks in the block's GDS that no other
met5 lies within the spacing of an opening. A chip's met5 strap enters the block through the opening and overlaps the
block's strap. No other chip wiring can cross the block, and the chip's grid connects to the strap pins on met5 alone.
Release 1.5's abstract had no openings, and a parent layout with it gave the router one short for each of the 122 strap
pins (run t28-a).

The layout has four more met5 straps of each net, laid over the memories' rings at 103.7, 107.1, 778.94, 782.34,
996.54, 999.94, 1671.78 and 1675.18 um from the south edge. They are not pins and stay under the obstruction, and the
block's grid joins them to the others (run t33-r).

The four abstracts differ only in the antenna figures of the pins, which follow each layout's routing. ``make dropin``
writes each abstract without those figures as ``hawkmoth_dropin.lef`` in the same folder, and every configuration's
sign-off compares it with release 1.6's. That file is release 1.1's with the openings added, which ``make
check-dropin`` shows byte for byte, so the outline, pins and supply straps of all four are those of release 1.1.

Parasitics
~~~~~~~~~~

The three SPEF files are extracted in OpenROAD from the final DEF, read with the platform's technology LEF, the cell
LEF and the memory's LEF, in one run a corner with the kit's rules of that corner (``flow/extract_parasitics.tcl``).
The technology LEF gives the contacts and vias no resistance, so the run sets the kit's values first: mcon 9.3 ohm,
via 4.5 ohm, via2 and via3 3.41 ohm and via4 0.38 ohm. This is the extraction of sign-off's timing, and on release
1.7's layouts the files equal sign-off's byte for byte apart from the ``*DATE`` line (run t30-c). The timing models and
the flat timing of the context read the same files. A chip that times the block flat from them therefore sees the
clock tree that sign-off timed, and the insertion delays of section Port timing hold for it.

``make spef-check`` holds every set to this. It times each hand-off SPEF in OpenROAD on the set's final DEF in
functional mode and fails where the mean ``pclk`` or ``rclk`` arrival at a corner differs by more than 5 ps from the
figure in sign-off's report of the same layout. The report must be of the set's configuration and name the same DEF by
its checksum, so the check runs after the set's sign-off. A missing or malformed table, a missing clock and a missing
figure fail it too. The SPEF does not depend on the mode, and sign-off's scan shift arrivals equal the functional ones,
so scan shift is not timed. ``make signoff`` runs the check on every set, and ``make spef-check-cases`` shows it failing
on the router's own SPEF of the base and on a report without its slow ``rclk`` figure. All eight sets agree within 0.05
ps at every corner (run t33-r).

The SPEFs of releases 1.6 and 1.7 came from the router's own extraction. Timed from them at the slow corner, the base
revision's mean ``pclk`` arrival is about 72 ps earlier than the published insertion delay at 88.8 MHz and 78 ps
earlier at 100 MHz (runs t29-c and t30-c). A chip that holds those files must replace them.

Timing models
~~~~~~~~~~~~~

Each Liberty file holds one cell, ``hawkmoth``, in a library named for its mode and corner (``hawkmoth_slow`` or
``hawkmoth_shift_slow``, for example). It is a timing model that the router writes from the routed database and the
hand-off SPEF of its corner. A chip times functional mode with the ``hawkmoth_CORNER.lib`` models and scan shift with
the ``hawkmoth_shift_CORNER.lib`` models.

The functional model contains the setup and hold checks of each input against its clock, the delay from each clock to
each output, the clock tree delays and the pin capacitances. Scan is held off in it, so ``scan_in`` has no checks and
``scan_out`` no arcs. The shift model contains the checks of ``scan_in`` and the arcs to ``scan_out`` against both
clocks at 25 MHz, ``scan_in[7]`` and ``scan_out[7]`` against ``rclk`` and the others against ``pclk``. It holds no
check of a functional input. It keeps arcs to the functional outputs, because the false path that takes them out of
shift timing is given with -to, which the models leave out, and a chip leaves them untimed in shift (section Port
timing). Both models are written from the block's constraints of their mode without the driving cell of the inputs,
so that no arc contains the delay of a driver that the chip replaces with its own.

The models' checks contain the block's on-chip variation derates (5% on cells and wires, 10% on the memories), and their
clock-to-output arcs do not, because the router leaves the derates out of the arcs that it writes. Without a derate the
functional model's arc to ``fault_strobe`` on release 1.5's layouts was 0.29 ns shorter at the slow corner than the
block's own timing (run t28-a). The chip must therefore apply an on-chip variation of at least 5% to the cell delays of
the block's instance (1.05 late, 0.95 early), as it does to its own cells, and must not derate the block's timing
checks. The models leave out path exceptions given with -through or -to, such as the crossings' maximum delays and the
false hold paths between the clocks, so they may be tighter than the block's own timing on the paths that those
exceptions cover.

Every hold check of the models is larger than the router writes it, by 40 ps at both grades, at every
corner and for every input, the register port and the scan inputs included. ``flow/views.tcl`` adds the guard band to
the model file once it is written, and stops when the hold tables are not in the form that it expects. The guard band is
needed because the model shows each port net as a capacitance at its pin, so the chip's driver sees none of the net's
resistance and is timed slower than in flat timing. The model's check tables also have no slew point between 0.2236 and
0.6300 ns, where the chip's drivers put the inputs (0.36 to 0.48 ns). Without the band, the models of release 1.10's
layouts would be more optimistic on hold than the flat timing by up to 36.4 ps at 88.8 MHz (``layer_argb[9]``) and
18.2 ps at 100 MHz (``layer_argb[42]``), both at the slow corner, against the context's limit of 10 ps; these are the
context check's hold differences of section Views in a chip's context with the 40 ps added back (run t33-r). The
optimism does not follow the port net's RC, so every input takes the guard band, and a chip sees 40 ps less hold slack
at each input with the models than the block's own timing gives. The setup checks are left as written, and the same
lumped port net makes them pessimistic by up to 37.7 ps at 88.8 MHz (``layer_argb[9]``) and 20.6 ps at 100 MHz
(``layer_argb[42]``, run t33-r).

The memories have a typical Liberty view only, which every model uses at its corner. Every figure in the views that
involves the memories is therefore an estimate.

Constraints
~~~~~~~~~~~

The two SDC files are written by the router from the block's constraints once the clock tree is built, and they read
without any other file. Their clocks are propagated, and their port delays name a register clock pin of the block as
reference, the one nearest the mean clock arrival at the slow corner. They keep the block's own input driver and output
load. The 88.8 MHz grade's files equal release 1.1's in both modes apart from the names of the reference registers of
``pclk`` and ``rclk``, since the layout puts other registers nearest the arrival (``make release-sdc``, run t33-r). The
SDC files were not read by a tool other than the one that wrote them.

The views of all eight sets were built in run t33-r. No step that wrote a view printed a warning of the timer or the
extraction, apart from the one on exceptions left out of the models, and each view is present and not empty.

Views in a chip's context
~~~~~~~~~~~~~~~~~~~~~~~~~

``make context-timing`` times the models of the two sets of the grade in ``GRADE`` in a chip's context and compares
them with the block's own flat timing in the same context, at each corner in both modes. The context is a netlist with
one instance of ``hawkmoth`` and every port brought out (``tests/cases/hawkmoth_context.v``), with constraints written
from section Port timing alone (``constraints/context.sdc``). It is timed once with the set's model of the corner and
mode, and once flat, with ``hawkmoth_physical.v``, the SPEF file of the corner, the kit's Liberty of the corner, the
memory's typical view and the memory derate of the block's constraints. The flat context is the set's netlist as the
top, since the context holds the block alone and brings each port out under its own name. Read into the context's
instance, the parasitics of each port net were not joined to the driver outside the block, which moved port slacks of
release 1.5's layouts by up to 15 ps (run t28-a).

For each port and check (setup and hold of each input, latest and earliest arrival at each output) the comparison takes
the flat slack, the model's slack and their difference. It fails where the model is more than 10 ps more optimistic than
the flat timing, where a port or check is timed in one and not the other or stands in neither table, where a port with a
budget is untimed, where a port is free against the list of ports without a budget in section Port timing, where either
timing misses a budget, and where a table is missing or a line is not parsed. ``make signoff`` runs it on all eight sets,
and ``make context-cases`` shows it failing on a port 20 ps optimistic, on a port missing from one table, on a port
missing from both, on a port left free against the list and on a line that it cannot parse.

At both grades the four sets pass at every corner in both modes with the SPEFs of section Parasitics and the hold
guard band of 40 ps, and the context timed with the models meets every port budget (run t33-r). Over the four sets the
worst optimism is 2.1 ps at 88.8 MHz and 2.2 ps at 100 MHz, and the worst pessimism 42.3 ps and 42.4 ps. The smallest
slack with the models is +0.0848 ns at 88.8 MHz, the hold of ``reg_wdata[4]`` at the fast corner, and +0.1100 ns at
100 MHz, the hold of ``reg_wdata[14]``. A positive optimism means that the model gives more slack than the flat timing.
No port is more than 50 ps more pessimistic in the model, so no cause of pessimism had to be traced. The table below
gives the base set of each grade.

.. list-table::
   :header-rows: 1

   * - grade
     - mode
     - corner
     - worst optimism
     - worst pessimism
   * - 88.8 MHz
     - functional
     - slow
     - 2.1 ps, ``tap_rgb[10]`` setup
     - 42.3 ps, ``layer_argb[80]`` hold
   * - 88.8 MHz
     - functional
     - typical
     - 0.9 ps, ``tap_rgb[1]`` setup
     - 41.0 ps, ``tap_rgb[1]`` hold
   * - 88.8 MHz
     - functional
     - fast
     - 0.8 ps, ``layer_argb[7]`` setup
     - 40.6 ps, ``tap_rgb[1]`` hold
   * - 88.8 MHz
     - scan shift
     - slow
     - 2.1 ps, ``scan_in[0]`` setup
     - 42.2 ps, ``scan_in[0]`` hold
   * - 88.8 MHz
     - scan shift
     - typical
     - 0.9 ps, ``scan_in[0]`` setup
     - 41.0 ps, ``scan_in[0]`` hold
   * - 88.8 MHz
     - scan shift
     - fast
     - 0.4 ps, ``scan_in[0]`` setup
     - 40.5 ps, ``scan_in[0]`` hold
   * - 100 MHz
     - functional
     - slow
     - 2.2 ps, ``reg_rdata[12]`` min
     - 42.4 ps, ``reg_addr[10]`` hold
   * - 100 MHz
     - functional
     - typical
     - 0.9 ps, ``reg_rdata[5]`` min
     - 40.9 ps, ``reg_addr[4]`` hold
   * - 100 MHz
     - functional
     - fast
     - 0.4 ps, ``layer_argb[20]`` setup
     - 40.3 ps, ``reg_addr[5]`` hold
   * - 100 MHz
     - scan shift
     - slow
     - 2.1 ps, ``scan_in[7]`` setup
     - 42.3 ps, ``scan_in[7]`` hold
   * - 100 MHz
     - scan shift
     - typical
     - 0.8 ps, ``scan_in[7]`` setup
     - 40.9 ps, ``scan_in[7]`` hold
   * - 100 MHz
     - scan shift
     - fast
     - 0.3 ps, ``scan_in[7]`` setup
     - 40.4 ps, ``scan_in[7]`` hold

The tables of each set are written to ``build/context/SET/CORNER_MODE.txt``. The worst optimism, 2.2 ps, leaves
7.8 ps below the limit, and most of the pessimism is the guard band itself, which shows on the hold of every input.
The comparison does not cover the clock tree's own timing in a chip, crosstalk, or a driver or load other than those
of section Port timing.

Parent layout
~~~~~~~~~~~~~

``make parent-layout`` places the abstract of each of the grade's four revisions as a fixed macro in a small parent
(``flow/parent.tcl``), with 150 um of room on every side. It brings each signal pin out to a parent pin of the same
layer and size on the parent edge that faces the block's pin, builds a parent grid of met4 stripes and met5 straps,
joins each of the abstract's 61 ``VDD`` and 61 ``VSS`` strap pins from both sides with a met5 strap through the
openings, and routes every signal net on met1 to met4 with the global and detailed routers. The router repairs
antenna faults on the parent nets with metal jumpers, and its antenna check then judges the abstract's antenna
figures. The check (``scripts/check_parent.tcl``) fails on a block pin not routed to its parent pin, a parent pin on
the wrong edge, a wire off met1 to met4, any violation that the detailed router reports, an antenna violation, a
strap pin that no parent met5 of its net touches, a supply grid in pieces, and a missing report. ``make
parent-cases`` shows it failing on an abstract with one strap moved off the parent's joint and on the abstract
without openings.

Every set's parent passes, and the four sets of a grade give the same figures (run t33-r).

.. list-table::
   :header-rows: 1

   * - figure
     - 88.8 MHz
     - 100 MHz
   * - signal pins routed to their parent pins
     - 283 of 283
     - 283 of 283
   * - violations of the detailed router, antenna violations
     - 0, 0
     - 0, 0
   * - strap pins reached by parent met5
     - 122 of 122
     - 122 of 122
   * - parent nets given jumpers for antenna violations
     - 109
     - 111
   * - parent wire
     - 42,433 um
     - 42,433 um

The jumpers stand beside the block's input pins, since 150 um of wire on one layer breaks the antenna rule against
the small gate area of the block's input buffers. A chip must repair its wires to the block's inputs in the same way,
with jumpers or diodes near the block's pins. ``reg_addr[0]`` and ``reg_addr[1]`` carry no antenna figure, because
they reach nothing inside the block, and the router gave their two nets a jumper each as well. The pin side check
places no pin itself, but it applies the rule by which the parent placed its pins, so the block's own pin sides are
held to the specification by the floorplan check alone.

The parent run merges no GDS, so no DRC or LVS of a parent with the block's GDS was run. It builds no clock tree, so
``pclk`` and ``rclk`` reach the block as plain nets from the parent's edge, and the chip's own tree to the block's
clock pins was not tried. The parent's grid has no IR drop analysis.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - to provide
   * - ``pclk``
     - the blender's pixel clock, 88.8 MHz or 100 MHz by speed grade, from the same balanced tree as the controller's
       output stage registers
   * - ``rclk``
     - the safety island's register clock, 50 MHz, asynchronous to ``pclk``
   * - ``prst_n``
     - asynchronous reset of the pixel side, active low
   * - ``rrst_n``
     - asynchronous reset of the register port, active low

In scan shift both clock ports run at 25 MHz from the tester. The two clocks need no phase relation in either mode.

Each reset may be asserted and released at any time, since its release is synchronized inside the block. Its minimum low
time, in cycles of both clocks, is given in Hawkmoth-TTV interface, section Resets. Both clocks must run while either
reset is low, because each reset must be seen by the other domain's synchronizers.

The frame watchdog counts ``pclk`` cycles and cannot report a stopped pixel clock. A stopped ``pclk`` must be detected
by the clock monitoring of the SoC. While ``pclk`` is stopped, a register access waits and is answered once ``pclk``
runs again.

Port timing
-----------

Every input reaches a register through a buffer and every output comes from a register through one. Not every buffer
stands beside its pin. On release 1.6's layouts ``layer_argb[1]`` at 100 MHz had 430 um of wire from the pin to its
buffer, and ``layer_argb[11]`` and ``layer_argb[17]`` at 100 MHz and ``layer_argb[22]`` at 88.8 MHz had port nets of 72
to 112 fF (run t29-c). The port nets of release 1.9's layouts have not been surveyed. The budgets below are the delays
outside the block. They count from the mean arrival of the clock at the block's registers, as for the controller's own
registers on the same balanced tree, so the chip's tree must deliver the clock to the block's pin earlier by the block's
mean insertion delay. That delay, measured by sign-off on each final layout (run t33-r), is given below. Timed from the
hand-off SPEFs of the same layouts, the means agree with these figures within 0.05 ps (section Parasitics, run t33-r).
Scan shift runs on the same clock tree, and sign-off's mean arrivals in scan shift equal the functional ones at every
corner (run t33-r). The context of section Views in a chip's context measures both modes' arrivals from each set's
hand-off SPEFs before it times the set.

.. list-table::
   :header-rows: 1

   * - grade and revision
     - clock
     - ``ss_100C_1v60``
     - ``tt_025C_1v80``
     - ``ff_n40C_1v95``
   * - 88.8 MHz, 0x01
     - ``pclk``
     - 4.858 ns
     - 2.665 ns
     - 1.768 ns
   * - 88.8 MHz, 0x02
     - ``pclk``
     - 4.863 ns
     - 2.668 ns
     - 1.770 ns
   * - 88.8 MHz, 0x03
     - ``pclk``
     - 4.859 ns
     - 2.666 ns
     - 1.769 ns
   * - 88.8 MHz, 0x04
     - ``pclk``
     - 4.865 ns
     - 2.668 ns
     - 1.770 ns
   * - 88.8 MHz, 0x01, 0x02 and 0x03
     - ``rclk``
     - 1.392 ns
     - 0.730 ns
     - 0.475 ns
   * - 88.8 MHz, 0x04
     - ``rclk``
     - 1.393 ns
     - 0.730 ns
     - 0.475 ns
   * - 100 MHz, 0x01
     - ``pclk``
     - 4.603 ns
     - 2.526 ns
     - 1.676 ns
   * - 100 MHz, 0x02
     - ``pclk``
     - 4.612 ns
     - 2.531 ns
     - 1.678 ns
   * - 100 MHz, 0x03
     - ``pclk``
     - 4.606 ns
     - 2.528 ns
     - 1.677 ns
   * - 100 MHz, 0x04
     - ``pclk``
     - 4.619 ns
     - 2.537 ns
     - 1.682 ns
   * - 100 MHz, 0x01
     - ``rclk``
     - 2.150 ns
     - 1.194 ns
     - 0.799 ns
   * - 100 MHz, 0x02
     - ``rclk``
     - 2.152 ns
     - 1.195 ns
     - 0.799 ns
   * - 100 MHz, 0x03
     - ``rclk``
     - 2.151 ns
     - 1.194 ns
     - 0.799 ns
   * - 100 MHz, 0x04
     - ``rclk``
     - 2.155 ns
     - 1.197 ns
     - 0.801 ns

The ECO and fix revisions of each grade keep the clock tree of their start, and so of the base revision, unchanged cell
for cell (sign-off's frozen check), and their mean ``pclk`` arrivals on the extracted layout lie within 20 ps of the
base's (run t33-r).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay outside the block, 88.8 MHz
     - delay outside the block, 100 MHz
   * - ``layer_argb``, ``layer_de``, ``layer_ls``, ``layer_fs``
     - ``pclk``
     - input 4.51 ns
     - input 4.0 ns
   * - ``tap_rgb``
     - ``pclk``
     - input 7.32 ns
     - input 6.5 ns
   * - ``fault_strobe``
     - ``pclk``
     - output 7.32 ns
     - output 6.5 ns
   * - ``fail_vec``, ``irq``
     - ``pclk``
     - output 5.10 ns
     - output 4.5 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr[15:2]``, ``reg_wdata``
     - ``rclk``
     - input 10.0 ns
     - input 10.0 ns
   * - ``reg_ack``, ``reg_err``, ``reg_rdata``
     - ``rclk``
     - output 10.0 ns
     - output 10.0 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``, in shift
     - ``pclk`` at 25 MHz
     - input and output 16.0 ns
     - input and output 16.0 ns
   * - ``scan_in[7]``, ``scan_out[7]``, in shift
     - ``rclk`` at 25 MHz
     - input and output 16.0 ns
     - input and output 16.0 ns

The clocks are ``pclk`` at 11.26 ns (88.8 MHz) or 10.0 ns (100 MHz) and ``rclk`` at 20.0 ns in functional mode, and both
at 40.0 ns in scan shift. The budgets are met with the block's clock uncertainties, 3% of each clock's period for setup
and 50 ps for hold, and with an on-chip variation of 5% on cell and wire delays, which reaches the block's model as
section Timing models says. The two clocks are asynchronous, so no port path from one to the other is timed. Hold is
checked with no external delay. In a chip's constraints with the clock defined at the block's clock pin, each input's
delay is therefore its budget plus the insertion delay for setup and the insertion delay alone for hold, and each
output's delay is its budget less the insertion delay for setup and the negative insertion delay for hold.

These ports have no budget:

- ``prst_n`` and ``rrst_n``, which are asynchronous and released through synchronizers inside the block. The block's
  own constraints bound their paths inside the block to one pixel period.
- ``scan_mode`` and ``scan_en``, which are held at 0 in functional mode and at 1 in scan shift.
- ``reg_addr[1:0]``, which select a byte within a word and reach nothing inside the block.
- ``scan_in`` and ``scan_out`` in functional mode, where no flip-flop takes its scan input and ``scan_out`` is 0.
- every functional port in scan shift, where every flip-flop takes its scan input and the tester does not strobe
  the functional outputs.

The block's constraints drive each input, the clock ports among them, with a ``sky130_fd_sc_hd__buf_2`` and load each
output with 10 fF. A stronger load or a weaker driver is the chip's to time.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``layer_argb``, ``layer_de``, ``layer_ls``, ``layer_fs`` in the middle half of the edge, grouped by plane, with
       ``pclk`` and ``prst_n`` at mid-height
   * - north
     - ``tap_rgb``, ``fault_strobe`` near the west end
   * - south
     - register port, ``fail_vec``, ``irq``, ``rclk``, ``rrst_n`` and the scan ports, near the west end
   * - east
     - none

The block is meant to be placed with its west edge facing the blender, its north edge towards the controller's output
stage and its south edge towards the safety island.

Scan
----

The block has full scan in eight chains. Chain 7 holds the ``rclk`` flip-flops and chains 0 to 6 the ``pclk``
flip-flops, and no chain crosses a clock domain. During shift, ``scan_mode`` and ``scan_en`` are 1 and both clocks run
at 25 MHz. ``scan_mode`` bypasses the reset synchronizers, so that the reset pins reach the flip-flops directly, and
holds every clock gate open. In functional mode both ``scan_mode`` and ``scan_en`` must be held at 0, and ``scan_out``
is 0. The ``rclk`` chain holds only the ``rclk`` half of the register port and its synchronizers. Each scan input
reaches its chain through a buffer beside its pin.

The chain lengths of the delivered netlist are set by the stitching after placement. The bank's eight spare
flip-flops, tied at their inputs, are on the chains too, one on each. The floorplan and chain check finds all 10,324
scan flip-flops on the chains, with the same lengths in the four revisions of both grades (run t33-r).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops
   * - 0, 1, 3 and 5
     - ``pclk``
     - 1,461 each
   * - 2, 4 and 6
     - ``pclk``
     - 1,462 each
   * - 7
     - ``rclk``
     - 94

Power
-----

The block's supply pins ``VDD`` and ``VSS`` are its met5 straps, which run east to west across the block and also
supply the memories. The chip's grid connects to them on met5, through the abstract's openings at the straps' ends
(section Abstract). The block uses met1 to met4 for signals and met4 and
met5 for its grid, so no chip wiring may cross it below met5. Over it met5 carries only the block's own straps and,
in the openings at their ends, the chip's joints to them.

Static IR drop inside the block is limited to 3% of each rail, 54 mV at ``tt_025C_1v80``. The drop of the chip's grid up
to the block's straps adds to this and must be kept within the chip's own share.

The power goals are at most 85 mW at 88.8 MHz and at most 95 mW at 100 MHz, the same energy for each pixel. The
sustained workload of the testbench (214,847 pixel clock cycles at 88.8 MHz and 224,729 at 100 MHz, with template
writes, reads and fetches) takes the power below at ``tt_025C_1v80``, at each grade's pixel clock, on the extracted
parasitics of each final layout. Each memory port's clock runs only on the edges of its accesses, on the edge after
each and in reset, so the memories' clock power follows their access rate. The specification's 3 mW for each memory at
full read rate at 88.8 MHz, 3.4 mW at 100 MHz, is included, which makes the memory figures an estimate. The static drop
is read with ideal supplies at the 61 met5 strap pins of each net, as a chip feeds them, and the four straps of each
net over the memories' rings are fed through the block's grid (run t33-r).

.. list-table::
   :header-rows: 1

   * - grade and revision
     - workload power
     - static drop on ``VDD``
   * - 88.8 MHz, 0x01
     - 79.31 mW
     - 1.62 mV (0.090%)
   * - 88.8 MHz, 0x02
     - 79.39 mW
     - 1.62 mV (0.090%)
   * - 88.8 MHz, 0x03
     - 79.33 mW
     - 1.62 mV (0.090%)
   * - 88.8 MHz, 0x04
     - 79.41 mW
     - 1.62 mV (0.090%)
   * - 100 MHz, 0x01
     - 88.95 mW
     - 1.83 mV (0.102%)
   * - 100 MHz, 0x02
     - 89.04 mW
     - 1.83 mV (0.102%)
   * - 100 MHz, 0x03
     - 88.95 mW
     - 1.83 mV (0.102%)
   * - 100 MHz, 0x04
     - 89.05 mW
     - 1.83 mV (0.102%)

By kind, the 88.8 MHz base takes 17.7 mW in the clock tree, 22.5 mW in registers, 8.6 mW in logic and 30.4 mW in the
memories with their access power, and the 100 MHz base 19.2, 25.3, 10.1 and 34.4 mW (run t33-r). Leakage, the spare
bank's included, is 0.177 mW in each layout (run t33-r).

What the chip must guarantee
----------------------------

- ``layer_de`` stays high from the first pixel of a line to its last.
- ``tap_rgb`` carries the blended output of a pixel exactly twelve ``pclk`` cycles after its planes.
- ``reg_we``, ``reg_addr`` and ``reg_wdata`` hold while ``reg_req`` is high, and ``reg_req`` is low for at least one
  ``rclk`` cycle after each ``reg_ack``.
- Both clocks run while either reset is low, and each reset stays low for at least its minimum time.
- ``scan_mode`` and ``scan_en`` are 0 in functional mode.
- The chip's clock tree reaches the block's clock pins earlier by the block's mean insertion delay of its grade, and
  the port budgets above are met outside the block.
- The chip's timing applies an on-chip variation of at least 5% to the cell delays of the block's model.
- The chip's wires to the block's inputs are repaired for antenna faults near the block's pins.
