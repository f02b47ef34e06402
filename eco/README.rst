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
one for core pixels. The patch adds no flip-flop. It also sets the revision byte of the ``ID`` register to 0x02.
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
synthesized with the base's script and settings. An exact comparison of the two synthesized netlists, register by
register, lists the registers whose next state changed: the 20 mismatch registers of the checker and two read-data bits
of the register port. For each of them the ECO stage writes patch logic whose inputs are nets of the routed database,
synthesizes it for area, and copies it into the database, reusing every database net that it is proved equal to. Gates
left driving nothing are removed.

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

On the base revision of run t23-a, laid out again for the gated memory clocks, the ECO adds 260 cells, removes 11 and
moves none, and routes 1,204 nets again, as the sign-off command counts them (run t23-e), within the goal of 300 cells
added or moved. The removed cells are the old logic of the ID word's revision bits and its buffers. Repair adds 21
buffers, against 34 on the base of release 1.0, and the antenna repair one repeater and two load gates. Setup slack is
+0.264 ns, on the base's own worst path, and hold slack +0.096 ns. On the base of release 1.0 (run t21-a) the same
ECO added 274 cells and removed one (run t22-e). The first ECO (run t21-e) added 341 cells, with the nine-bit compare,
functions copied from the gates of the ECO netlist and a placement at the median of the pins; run record t22-x sets out
what each change saved.
