t24-c: the first 100 MHz layouts and their ECO trials
=====================================================

Three layouts of the 100 MHz grade were built from release 1.1's netlist and floorplan with the flow of release 1.1,
each followed by the layout ECO of the edge rule as a trial. They decided the two settings that the grade adds to the
flow: a buffer on each scan input and a setup margin for repair. The base of the last one, c3, was kept and signed off
as run t24-a, and its ECO as run t24-e.

The first attempt stopped at the clock tree step. The grade table of the constraints was set as a variable of the
file, and the flow reads its constraints again inside the procedure that runs the tree's hook, where that variable was
not seen. The table has been a global variable since.

Runs
----

Figures of c1 come from sign-off's timing and frozen groups (``signoff run ... --only timing``, and ``--only
timing,frozen,goals`` for its ECO). Figures of c2 and c3 are the flow's own timing at the slow and fast corners on
the extracted layout, which on c1 lay within 30 ps of sign-off's. Overflow is that of the full global route that the stage
prints, before its repairs, in tracks within the detailed router's share, and no run had an edge over its raw capacity.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - base setup (ns)
     - base hold (ns)
     - overflow
     - ECO cells added
     - ECO setup (ns)
   * - c1
     - the 100 MHz constraints alone (commit eaee136)
     - +0.548, sign-off
     - +0.095, sign-off
     - 256
     - 277, sign-off
     - +0.295, sign-off
   * - c2
     - a buffer on each scan input
     - +0.111
     - +0.094
     - 155
     - 296, with 6 diodes
     - -0.031
   * - c3
     - repair keeps 0.4 ns of setup slack in hand (commit 4ecd6cf)
     - +0.365
     - +0.093
     - 71
     - 281, 12 of them antenna diodes; 269 by sign-off's count
     - +0.363

c1
--

With the constraints at 10 ns, the flow's repair after the tree and after global routing aims at the new period, and
the layout met it with room. Sign-off's timing group on the base gave +0.548 ns of setup in ``func`` at ss, +1.059 ns
in ``shift`` (the reset fan-out that misses by 29 ps on release 1.1's layout, run t24-s), and +0.095 ns of hold at ff.
The ``pclk`` tree is shorter than release 1.1's, 3.39 ns of mean insertion delay at ss against 3.75, with 0.28 ns of
skew, 0.10 ns of port skew and 126 ps of clock slew at the registers.

Sign-off failed one item: ``scan_in[1]`` met the scan input of its chain's first flop with no buffer. The flow buffers
the ports before global placement, when the scan inputs still drive nothing, and the chains are stitched after it. In
the 88.8 MHz layouts each scan input has a buffer only because a later repair put one there (a hold buffer, an
antenna buffer, a rebuffer). The 100 MHz grade now stitches each scan input through a buffer beside its pin. The
88.8 MHz grade keeps release 1.1's layout, so there it still rests on the repairs.

The ECO trial on c1 added 277 cells and moved none, within the 300 of the goal, and sign-off gave +0.295 ns of setup.
Its frozen check listed the old cells that the ECO removes from this base, which differ from release 1.1's.

c2
--

The scan input buffers changed the placement slightly, and the layout came out with less slack: +0.111 ns in the
flow's timing. The ECO then added 296 cells, 36 buffers from the repair of slew and load on the new nets and 20 from
timing repair, and ended 0.031 ns short on ``u_regs.access_rdata[8]``. That path is the register read multiplexer of
release 1.1's worst path, from ``u_regs.decoded_index[3]``, and its last 3.7 ns are the ECO's rebuilt logic of the
revision bit, eleven small gates whose wires of 0.11 and 0.18 pF cost 0.6 ns each. On release 1.1's layout the ECO
costs the two revision bits up to 0.503 ns (run t24-s). The base therefore has to meet that path with the ECO's cost to
spare, and a trial layout that ends near zero leaves the ECO without a lever that adds no cells.

c3
--

Repair after the tree and after global routing now keeps 0.4 ns of setup slack in hand (``SETUP_SLACK_MARGIN``, a
setting of the 100 MHz grade alone). The placement is c2's. The base ended at +0.365 ns, with 13,800 um² (about 3%) more cell
area than c2 after global routing, and less overflow (71 tracks against 155).
The ECO added 281 cells, 12 of them antenna diodes, and ended at +0.363 ns. It removes a single old cell from this base, where release 1.1's ECO
removed eleven, because the base's repair had already rebuilt the old read-data logic around it.
