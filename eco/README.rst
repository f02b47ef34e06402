ECO revision
============

The ECO revision counts edge-class pixels as mismatches when any channel (A, R, G, B, with the alpha taken as 0 where
the telltale's plane does not cover the pixel) differs from the template colour by more than twice the telltale's
tolerance. Edge pixels still take no prediction or occlusion check. It shows revision 0x02 in ``ID``.

RTL
---

The patch ``edge_rule.patch`` changes only the class stage of the checker, between edges 10 and 11, where the largest
channel difference is already registered for the core colour check. For an edge pixel the class decode selects a
second tolerance operand, the tolerance shifted left by one bit, and the compare is nine bits wide, so a tolerance of
128 or more never overflows. The patch adds no flip-flop. It also sets the revision byte of the ``ID`` register to
0x02. ``make eco-rtl`` applies it with ``patch -p1`` to a copy of ``rtl/`` in ``build/eco_rtl``, and nothing under
``rtl/`` changes. The ECO revision's design description is ``eco/design.json``, which names that copy and runs every
bench run of the base revision together with the run ``eco``. The reference model takes the revision from the ``ID``
that the bench reads at the start of each run.

``make eco-trial`` synthesizes the checker of both revisions and fails when the patch adds more than 300 cells or more
than four flip-flops, with the counts in ``build/eco/trial.txt``.

Layout
------

``make eco`` builds the ECO revision from the routed database of the base revision. The patched copy of the RTL is
synthesized with the base's script and settings. An exact comparison of the two synthesized netlists, register by
register, lists the registers whose next state changed: the 20 mismatch registers of the checker and two read-data
bits of the register port. For each of them the ECO stage writes patch logic whose inputs are nets of the routed
database, synthesizes it, and copies it into the database, reusing every database net that it is proved equal to. Gates
left driving nothing are removed. The base's cells stay locked while the new cells are placed, each starting at the
median place of its pins, and legalized. Only the touched nets are routed again, by incremental global routing and
detailed routing, with antenna repair and filler cells after them. The memories, pins, power grid, clock tree and the
place of every base cell stay as they are.

The stage writes the ECO's database, DEF, GDS and netlist in ``build/eco_flow``, and its figures in ``eco.rpt``. It
also lists the base cells that it removed, and ``make eco-frozen`` fails when the frozen exceptions in
``signoff/hawkmoth_eco.toml`` differ from that list. ``make eco`` then proves the ECO's netlist equal to the patched
RTL, and runs the floorplan and chain check and the scan shift simulation on it. The ECO's sign-off configuration is
``signoff/hawkmoth_eco.toml``, with the same locked limits as the base, a frozen table that starts from the base's
routed DEF, and a goal of at most 300 cells added and moved.

Result
------

On the base revision of run t21-a the ECO adds 341 cells, removes one and moves none, and routes 1,377 nets again, as
the sign-off command counts them (run t21-e). That is 41 cells over the goal of 300, and the item stands open in
``signoff/pending``. The patch logic takes 293 cells, about 14 for each telltale's nine-bit edge compare and the
select of its edge pixels, and 41 buffers drive the select wires, which come from the class registers in the lanes up
to 1.5 mm away. A patch that fed each telltale's old comparator with the shifted tolerance through multiplexers
instead took 414 cells, since its multiplexers cost as much as the compare they replace and the select then lies on
the compare's setup path. Setup and hold slack stay at +1.088 and +0.096 ns.
