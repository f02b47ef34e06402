Hawkmoth-TTV release notes
==========================

Hawkmoth-TTV is the warning-telltale verifier of an instrument-cluster SoC, one flat sky130hd block with twenty
telltales and ten SRAM macros. It is built at two speed grades from the same RTL and floorplan, with the pixel clock
at 88.8 MHz (11.26 ns) and, from release 1.2, at 100 MHz (10.0 ns). Each grade ships in four revisions: the base
revision (0x01), the ECO revision (0x02), in which edge-class pixels count as mismatches beyond twice the tolerance,
and from release 1.8 the two revisions that release the telltales at a watchdog closure (0x03 and 0x04), which
release 1.7 specified and did not deliver.

Each release was rebuilt and signed off by ``make signoff`` in a clean checkout, the release rebuild. In the
tables, setup slack is sign-off's in the functional mode at the slow corner (ss, 1.60 V, 100 C), shift setup the same
in the scan shift mode, and hold slack is read at the fast corner. Power is the workload power at the typical corner,
and the insertion delay is the mean ``pclk`` arrival at the registers at ss.

Release 1.10
------------

The release commit is 958753d. The release rebuild (run t33-r) ran ``make signoff`` once from a clean checkout of
that commit and ended with exit 0, with all eight configurations signed off and every project check passed.

Commit a257f3a adds one case to the testbench's run ``frames`` and the rule ``make lane-mutants``, in CI and in ``make
signoff``, and changes no RTL, constraint or layout script. The case reads a word of each memory while the even
telltale of that memory alone fetches in every cycle of its read port. A read port that takes such a read together
with the fetch of its cycle never answers it; it passed every test of release 1.10, and it fails the new case at both
grades. Run t34-r ran ``make signoff`` once from a clean checkout of commit a257f3a and ended with exit 0, with the
same eight SIGNOFF PASS lines and the 150 figures of the sign-off record equal. Later commits change only documents
and run records.

Release 1.10 mends two faults of release 1.9's template lanes in all four revisions at both grades and lays every
revision out again with the same flow and ECO stages (design review rows X1 and X2).

- A template read that has waited four cycles goes ahead only of fetches of pixels in lines of one or two pixels,
  which each lane sees two pixels ahead, so the first line of a frame after one-pixel lines keeps its fetches. A read
  waits at most nine cycles, and an access is answered within 6 ``rclk`` and 43 ``pclk`` cycles, so the bound of 40
  ``rclk`` cycles holds down to a pixel clock of 63.2 MHz.
- A frame-start pixel drops the previous frame's leftover fetch only when it fetches for both telltales of the memory,
  and the interface lists that pixel, the last of a frame whose last line has 17, 33 or 49 pixels.
- ``make lane-port-search`` searches one lane's read port over every input sequence, in CI and in ``make signoff``.
- The global-route rule reads the reroute after the stage's repairs, since the first route of both grades now ends its
  passes with edges short of tracks in the channels beside the lane strips (run t32-a).
- The ECO scripts of releases 1.3, 1.4 and 1.7 that the layouts no longer need are kept in ``eco/retired/``, outside
  the build and CI, each with the commit at which it runs.

.. list-table::
   :header-rows: 1

   * - figure (run t33-r)
     - 0x01
     - 0x02
     - 0x03
     - 0x04
   * - setup slack, 88.8 MHz
     - +0.815 ns
     - +0.808 ns
     - +0.813 ns
     - +0.803 ns
   * - setup slack, 100 MHz
     - +0.737 ns
     - +0.738 ns
     - +0.737 ns
     - +0.735 ns
   * - hold slack, 88.8 MHz
     - +0.085 ns
     - +0.076 ns
     - +0.083 ns
     - +0.075 ns
   * - hold slack, 100 MHz
     - +0.081 ns
     - +0.091 ns
     - +0.083 ns
     - +0.091 ns
   * - power, 88.8 MHz
     - 79.31 mW
     - 79.39 mW
     - 79.33 mW
     - 79.41 mW
   * - power, 100 MHz
     - 88.95 mW
     - 89.04 mW
     - 88.95 mW
     - 89.05 mW

Release 1.9
-----------

The release commit is 204cb55. The release rebuild built its layouts at commit 8e20500 and was fast-forwarded to
c0f5a79, whose commits add the sign-off record and the bench's lane cases on all ten memories, before its first
sign-off run. It was fast-forwarded again to 204cb55 for the record of the cells that 0x03 adds and the 100 MHz
models' hold guard band of 40 ps, and the fix configurations and the 100 MHz views and context were run again (run
record t31-r). Later commits change only documents, run records and the tools' notes.

Release 1.9 mends three faults of release 1.8's RTL in all four revisions at both grades and lays every revision out
again with the same flow and ECO stages (design review rows W1 to W3).

- The template lanes give each fetch of a telltale the word buffer that its previous fetch did not take, and each pixel
  carries its buffer, so a line that ends in an even word no longer lends its last pixel the next row's class. A
  leftover fetch goes ahead of new ones and is dropped if it loses again, with the don't-care class for its word's
  pixels, and a frame-start pixel drops the previous frame's leftovers.
- A template read that has waited four cycles goes ahead of every fetch, so one-pixel frames no longer hold it off.
- The register port takes the ``pclk`` reset through a two-flop synchronizer on ``rclk``, and an access in flight at a
  fall of ``prst_n`` is answered exactly once within 4 ``rclk`` cycles (Hawkmoth-TTV interface, section Resets).

The mends add about 10,000 um² of cells inside the outline fixed at the RTL freeze, which the floorplan's cells now
fill to 47.07% and 47.08%, and the spare bank is held to one point of the free area. The spare trial locks the base
through its repair. The interface and integration notes also give the write lock below the grade's pixel clock and
several rules that they left open.

.. list-table::
   :header-rows: 1

   * - figure (run t31-r)
     - 0x01
     - 0x02
     - 0x03
     - 0x04
   * - setup slack, 88.8 MHz
     - +0.770 ns
     - +0.762 ns
     - +0.765 ns
     - +0.756 ns
   * - setup slack, 100 MHz
     - +0.669 ns
     - +0.527 ns
     - +0.680 ns
     - +0.533 ns
   * - hold slack, 88.8 MHz
     - +0.085 ns
     - +0.083 ns
     - +0.085 ns
     - +0.084 ns
   * - hold slack, 100 MHz
     - +0.063 ns
     - +0.062 ns
     - +0.063 ns
     - +0.061 ns
   * - power, 88.8 MHz
     - 77.41 mW
     - 77.48 mW
     - 77.41 mW
     - 77.48 mW
   * - power, 100 MHz
     - 88.30 mW
     - 88.38 mW
     - 88.31 mW
     - 88.39 mW

Release 1.8
-----------

The release commit is a76e99b. The release rebuild started at commit 675c099 and was fast-forwarded to take the fix
configurations' sign-off record (run t30-s) and the memory clock check's use of each fix revision's testbench copy
(run record t30-r). Later commits change only documents, run records and pictures.

Release 1.8 delivers revisions 0x03 and 0x04 at both grades, in which a watchdog closure releases the telltales, on a
second set of base masks (mask set B). Revision 0x03 is made by the ECO that adds cells on the routed layout of 0x01,
and 0x04 is the edge rule made in metal on the routed layout of 0x03 through the same spare bank as 0x02. Release 1.7's
four layouts are rebuilt DEF for DEF and stay on mask set A (Hawkmoth-TTV integration notes, section Revisions).

- Design review row U4 is closed before any layout: at a watchdog closure the verdicts' set is cleared only when the
  lanes' copies are, so ``ACTIVE`` keeps the closed frame's set while a frame start with fresh enables stands in
  frame-start markers 0 to 10 (Hawkmoth-TTV specification, section Watchdog release). Bench run ``release`` gains lock
  cases that fail on release 1.7's patch and pass now, the project's runs bind a write-lock monitor, the margin between
  an ``ENABLE`` write and a template write is simulated at both clock ratios (16 and 18 edges between accesses, a
  margin of 2 and 4 edges), and ``make fix-mutants`` catches seven hand mutants.
- 0x03 adds 27 cells at each grade and moves, removes and resizes none. Its changed registers keep +3.152 ns
  (88.8 MHz) and +0.731 ns (100 MHz) of setup at the slow corner in the flow's timing, against a go or no-go of 75 ps,
  and its stage gave GO at the first attempt (run t30-a). Every cell and net that it makes carries the prefix
  ``wdr_``.
- 0x04 binds the edge rule's 265 and 268 spares on 0x03, makes each net of its trial anew under the prefix ``edge_``,
  and stops where a base net's driver differs from the trial's (Hawkmoth-TTV design review, row V1). It gave GO at
  the first attempt (run t30-a).
- 0x03 is checked against 0x01 with its base layers listed and its spares held as a base's, and 0x04 against 0x03
  in metal alone (rows V2 and V3).
- The hand-off SPEFs are extracted as sign-off's timing extracts them, and their mean insertion delays agree with
  sign-off's within 5 ps at every corner for all eight sets, which closes release 1.7's 78 ps shortfall (run t30-c).
  The timing models carry a hold guard band of 10 ps, since with these SPEFs the 100 MHz models were up to 13.2 ps
  optimistic on hold at long port nets (run t30-c).
- Release 1.7's metal-only fix machinery, which no rule calls any more, is taken out.

New own checks, all in ``make signoff``: the SPEF agreement and its cases, the fix revisions' driver check, endpoint
cases, moved spare, held net and trial-net cases, with the driver check's case in CI.

The release rebuild t30-r gave these verdict lines, and every own check and view check passed, the memory clock check
of the fix netlists after its mending::

   SIGNOFF PASS hawkmoth: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS hawkmoth_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS hawkmoth_fix: 32 passed; not applicable: levels, faults
   SIGNOFF PASS hawkmoth_eco_fix: 32 passed; not applicable: levels, faults
   SIGNOFF PASS hawkmoth_100: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS hawkmoth_eco_100: 32 passed; not applicable: levels, faults
   SIGNOFF PASS hawkmoth_fix_100: 32 passed; not applicable: levels, faults
   SIGNOFF PASS hawkmoth_eco_fix_100: 32 passed; not applicable: levels, faults

Release 1.7's four final DEFs and netlists equal run t29-r's, and their GDS files differ in date records alone.

Release 1.7
-----------

The release commit is 3f573ae. Its documents, run records and pictures were finished at later commits, which also
reworded the two rows of ``signoff/pending``, rows that no sign-off configuration reads.

Release 1.7 specifies revisions 0x03 and 0x04, in which a watchdog closure releases the telltales: ``ACTIVE`` reads 0
from the closure, the write lock of a telltale's settings and template follows ``ENABLE`` alone, and no fetch reads a
template of the closed frame (Hawkmoth-TTV interface, section Enabling telltales and committing settings). It keeps
release 1.6's RTL, block constraints and four layouts, which its rebuild gave DEF for DEF.

- The fix is the patch ``eco/watchdog_release.patch``. The build applies each revision's functional patches to a copy of
  the RTL and then sets the revision's strap value, so the edge rule's patch no longer sets 0x02 itself and the ECO
  revision's copy is unchanged file for file (Hawkmoth-TTV design review, row U3).
- The testbench and the model take the fix as patches on copies, one copy for each revision, which holds ``ID`` to
  exactly its own value. ``make revision-bench`` runs every run of each copy on its revision's RTL and the locked bench
  on 0x01 and 0x02, 71 runs in all, with a bench model of the memory wrapper that fails a read and a write of one word
  on one edge. Bench run ``release`` covers the closure with the source stopped and with lines going on, frame starts on
  n+L+1, +10, +11, +12 and +13 after limits of 1, 12, 13, 14 and 5048, the pixel on the expiry edge and ``prst_n``
  alone, and catches the six hand mutants of ``make fix-mutants``.
- The metal-only fix of 0x03 on 0x01 and 0x04 on 0x02 missed its go or no-go in three attempts at each grade (run
  t29-b), best at -2.387 ns at 88.8 MHz and -4.853 ns at 100 MHz. The free spares stand far from where the trial places
  the patch, so binding put cells up to 2,715 um away and the lanes' clear crossed the die, which the repair by moves
  cannot shorten. ``FIX_88.8`` and ``FIX_100`` are therefore 0, the misses stand in ``signoff/pending``, and release 1.7
  delivers 0x01 and 0x02 alone.
- A reading of the design after the release rebuild found that the fix can accept a template write that meets a fetch
  when the watchdog limit is 11 or less (Hawkmoth-TTV design review, row U4). The fault stays open with the revisions
  that carry it, which are not delivered.
- The chip context measures each set's insertion delays in both modes on its layout, where scan shift's had never been
  measured, and they equal the functional ones (run t29-c).
- The 100 MHz models' 8.7 ps optimism comes from the 430 um port net of ``layer_argb[1]``, which the model lumps at the
  pin (run t29-c). The same trace found that the hand-off SPEFs, extracted by the router and not by sign-off's
  extractor, give a tree about 78 ps shorter than the published insertion delay, about 3.5 ps of it from the router's
  lower via resistances.

New own checks: ``make revision-bench`` and ``make memory-word-case`` in CI and in ``make signoff``, and ``make
context-insertion-cases`` in ``make signoff``. ``make fix-listing``, ``make fix-mutants`` and the fix's layout and
equivalence rules run outside it.

The release rebuild t29-r ran ``make signoff`` in a clean checkout of commit 3f573ae, ended with exit 0 after 90 minutes
and gave these verdict lines::

   SIGNOFF PASS hawkmoth: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS hawkmoth_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS hawkmoth_100: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS hawkmoth_eco_100: 32 passed; not applicable: levels, faults

All four final DEFs and all four final netlists equal those of run t28-r. The Closed and open section of the
Hawkmoth-TTV README lists what release 1.7 leaves open. These open items of earlier releases stand as they were:

- After binding, 8 registers of the ECO at 88.8 MHz and 7 at 100 MHz differ from the trial's slack by over 50 ps,
  losing up to 157 ps on longer global routes (run t27-b).
- The trial and the metal-only stage judge slew against 80% of the limit on estimated wires.
- The comparison with release 1.4's layouts, with the bank set to 0, ran after the first attempt of release 1.5 started
  (run t27-b).
- A change upstream of routing changes the base's digest, and the build stops until ``make spare-mix`` writes the
  table.
- The bases have 0.247 ns (88.8 MHz) and 0.256 ns (100 MHz) less setup slack than release 1.4's, not traced path by
  path (run t27-a).
- The mask comparison would judge a marker layer drawn with a drawing purpose as a mask.
- The endpoint comparison reads hold on the timer's fast view (+0.057 ns at 100 MHz against sign-off's +0.071 ns, run
  t27-a).
- The 88.8 MHz grade's written constraints equal release 1.1's but for the reference registers' names.
- The grades' ``pclk`` trees differ by 0.66 ns at ss, for a cause not studied (run t27-a).
- The phase check's planted fault also fails at 10.0 ns, and its runs do not time the crossings (review row H3).
- Lanes 0 to 3 and 5 stand mostly east of their memory, and the lane bound catches only a lane far off.
- The ECO's cone step refuses registers with an enable or a synchronous reset, and cones through memories, latches or
  clock gates. The fix's registers are enable registers, but the reference writes their enables as multiplexers, so the
  refusal did not bind.

Release 1.6
-----------

The release commit is dd589bc. Its documents were written at later commits that change no file that the build reads.

Release 1.6 proves the hand-off views in a chip's context. RTL, testbench, the block's constraints, floorplan, layout
settings, spare tables and limits are those of release 1.5, and the release rebuild gave release 1.5's four layouts DEF
for DEF. The views, their checks and sign-off's drop-in reference changed, and the metal-only ECO takes the router's
own routing option from its make rule, which changed no layout:

- Each set holds timing models of scan shift at the three corners, written from the shift constraints without the port
  drive, beside the functional ones.
- Each set holds ``hawkmoth_physical.v``, the routed netlist with the antenna diodes, which the SPEF files name and the
  final netlist leaves out.
- The abstract's met5 obstruction is open from each edge to each supply strap's end, where the straps stop 2.3 um inside
  the block. With release 1.5's abstract a parent's met5 could not reach the straps without a short on each of the 122
  strap pins (run t28-a). Sign-off's drop-in comparison now takes release 1.6's abstract, which ``make check-dropin``
  shows to be release 1.1's with the openings.
- The integration notes said that the models contain the block's derates. Their checks do, and their clock-to-output
  arcs do not (run t28-a), so a chip must derate the block's model with its own cells.

New own checks, all in ``make signoff``:

- the model comparison, which times each set's models in a chip's context written from the integration notes' Port
  timing section, and the same context flat, at the slow, typical and fast corners in both modes, and fails on more
  than 10 ps of optimism, a port timed in one and not the other or in neither, an untimed budget, a missed budget or
  an unread table, with its cases in CI
- the parent layout, which places each abstract with room on every side, joins a met4 and met5 grid to all 122
  strap pins, routes all 283 signal pins on met1 to met4 and fails on an open pin, a router violation, an antenna
  violation, a strap not reached or a missing report, with a moved strap and the abstract without openings as its
  bad cases

The release rebuild t28-r ran ``make signoff`` in a clean checkout of commit dd589bc, ended with exit 0 and gave these
verdict lines::

   SIGNOFF PASS hawkmoth: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS hawkmoth_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS hawkmoth_100: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS hawkmoth_eco_100: 32 passed; not applicable: levels, faults

Its sign-off figures equal release 1.5's (run t27-a), and all four final DEFs and all four final netlists equal those
of run t27-a.

====================================  =========  ========  ========  ========  =====
figure                                88.8 base  88.8 ECO  100 base  100 ECO   run
====================================  =========  ========  ========  ========  =====
model optimism, worst (ps)            3.8        3.8       8.7       8.7       t28-r
model pessimism, worst (ps)           8.0        8.0       10.3      10.2      t28-r
smallest port slack, models (ns)      +0.145     +0.145    +0.138    +0.138    t28-r
parent pins routed                    283        283       283       283       t28-r
parent strap pins reached             122        122       122       122       t28-r
parent nets with antenna jumpers      129        129       132       132       t28-r
====================================  =========  ========  ========  ========  =====

What release 1.6 leaves open is listed in the Closed and open section of the Hawkmoth-TTV README.

Release 1.5
-----------

The release commit is 847a429. Its README was written at commit 3acec44, and commit 893d985 changed its mask row to
say that the aim is met.

Release 1.5 meets the aim that releases 1.3 and 1.4 missed. Each grade's ECO revision changes the contact, metal and
via layers alone, so a chip chooses its revision at the metal masks. The spares that carry the patch go into the base
after detailed routing, on the sites where the metal-only stage's own trial, run on the grade's saved routed base in
the same build, laid out the patch. The grade's table holds each trial cell's master and site, an alternate of the
next stronger drive, the tie cells and a digest of the saved base, and a build fails when its trial or its base
differs from the committed table. The stage binds each trial cell to the spare on its site and routes the patch in
metal, with no synthesis, sizing or placement of its own. In releases 1.3 and 1.4 the clusters of spares came from a
trial on another base and the stage sized the patch again, so patch and clusters did not agree.

RTL, testbench, constraints, outline and pins are those of release 1.4. The base layouts are new, because the bank's
general set and spare flip-flops stand in the rows from global placement on. With the bank set to 0 the flow rebuilds
release 1.4's layouts byte for byte (run record t27-b).

In the first attempt at each grade (run t27-b) every trial cell stood on its site with its master, no repair move was
needed, and the stage's go or no-go passed. Run t27-a, a ``make signoff`` with ``--record`` in a clean checkout of
commit 9a3539f, which differs from the release commit in the sign-off record alone, gave SIGNOFF PASS for all four
configurations and wrote the record that the release commit holds. The release rebuild t27-r ended with exit 0 after
71 minutes, with t27-a's figures and final DEFs, and its verdict lines were::

   SIGNOFF PASS hawkmoth: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS hawkmoth_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS hawkmoth_100: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS hawkmoth_eco_100: 32 passed; not applicable: levels, faults

New or changed own checks:

- the spare step's check, which fails on a base cell moved, resized, reoriented or removed or a base net reconnected
- the digest and table comparisons, whose case refuses a base with one cell moved by a site
- the floorplan check's utilization with spares, on the spare step's DEF and on the final layout
- the spare check, now comparing each spare pin's net between the netlist and the DEF
- the GDS comparison, now judging only the layers that the kit's layer map names as drawn mask layers
- the endpoint comparison, now also holding every endpoint of the ECO to a hold slack of 0 at the fast corner

The spare fit check of release 1.4 is gone. At both grades no cell of the base was added, removed, resized or moved,
and the mask layers that differ are ``mcon``, ``met1``, ``via``, ``met2``, ``via2``, ``met3``, ``via3`` and ``met4``
(runs t27-a and t27-r).

====================  =========  ========  ========  ========  =====
figure                88.8 base  88.8 ECO  100 base  100 ECO   run
====================  =========  ========  ========  ========  =====
setup (ns)            +0.262     +0.261    +0.565    +0.577    t27-a
shift setup (ns)      +2.052     +2.042    +1.077    +1.078    t27-a
hold (ns)             +0.093     +0.093    +0.071    +0.071    t27-a
power (mW)            76.57      76.65     85.43     85.51     t27-a
insertion delay (ns)  4.173      4.191     3.509     3.514     t27-a
static IR drop        0.090%     0.090%    0.102%    0.102%    t27-a
spares, tie cells     682, 211             688, 207            t27-a
scan flip-flops       10,152     the same  10,152    the same  t27-r
utilization           46.91%               46.98%              t27-r
spares used                      265                 268       t27-r
masks differing                  8                   8         t27-r
ECO's own setup (ns)             +0.359              +1.162    t27-r
ECO's own hold (ns)              +0.084              +0.057    t27-r
====================  =========  ========  ========  ========  =====

Release 1.5 met its aim at both grades.

Release 1.4
-----------

The release commit is 2985544, which holds the sign-off record of run t26-a. Its README was written at commit c117732
while the release rebuild ran, and completed at 604b181.

The revision field of ``ID`` comes from a strap of eight tie cells, one a bit, which the ECO revision moves in contact
and metal layers alone. This RTL change after the freeze follows run record t25-b, where the rebuilt read logic of
``ID`` bit 8 (``access_rdata[8]``) was the metal-only ECO's only miss at 88.8 MHz. With the strap the ECO changes the
20 mismatch registers alone. The spare clusters came from the metal-only stage's own trial on a routed trial base (run
t26-m).

No metal-only ECO passed the stage's go or no-go in three attempts at each grade (run record t26-b). At 88.8 MHz every
register that the ECO drives met setup, by +0.637 ns with 259 spares and only ``mcon`` to ``met4`` changed, but a
repair move onto a far spare left a slew of 3.54 ns against 1.5 ns. At 100 MHz the patch cut on the spare base did not
match the trial's, 111 cells were bound outside their clusters in the first attempt, and the later attempts stopped at
304 spares. Both grades therefore keep the ECO that adds cells, on new bases with the strap and without spares (run
t26-f). Both grades now buffer each scan input beside its pin, since sign-off found ``scan_in[1]`` of the new 88.8 MHz
base on its first flip-flop with no buffer.

New or changed own checks are the strap check at every stage, the register comparison with the strap moved, which
fails on a read-data register, the mix writer's bound of 47% of the free area, the stage's go or no-go, spare diodes
read from the DEF, mask layers judged apart from labels and markers, and the reference register's name listed apart in
the comparison of written constraints.

Run t26-a signed off the layouts of commit 34ff582 with ``--record``, SIGNOFF PASS for all four configurations. The
release rebuild t26-r of commit 2985544 ended with exit 0 after 70 minutes with the four verdict lines of release 1.5,
word for word, and its figures equal t26-a's.

====================  =========  =========  ========  =========  ============
figure                88.8 base  88.8 ECO   100 base  100 ECO    run
====================  =========  =========  ========  =========  ============
setup (ns)            +0.509     +0.487     +0.821    +0.816     t26-a
shift setup (ns)      +0.892     +0.888     +1.510    +1.505     t26-a
hold (ns)             +0.084     +0.084     +0.088    +0.089     t26-a
power (mW)            75.84      75.91      85.77     85.86      t26-a
insertion delay (ns)  3.858      unchanged  4.415     unchanged  t26-a
static IR drop        0.090%     0.090%     0.102%    0.102%     t26-a
scan flip-flops       10,144     the same   10,144    the same   t26-r
cells added                      248                  251        t26-a
nets rerouted                    978                  1,003      t26-a
masks differing                  14                   14         t26-r, t26-f
ECO's own setup (ns)             +0.822               +1.190     t26-r
====================  =========  =========  ========  =========  ============

Release 1.4 missed its aim, so each revision still needs base masks of its own, and 14 mask layers differ, six of them
at or below ``li1``. No fourth attempt addressed the two causes that run record t26-b names. The stage judged a repair
move only after its round, and it cut the patch with each base's own buffered nets as inputs, so the patch was not the
trial's.

Release 1.3
-----------

The release commit is 642cc04, and its README is commit 6ddff50.

Release 1.3 set out to make each grade's ECO revision a change of metal and via layers alone. It added a spare bank
after global placement, with clusters where a trial of the ECO that adds cells had put its cells, and an ECO stage on
spares. No attempt met setup, four at 88.8 MHz and three at 100 MHz (run record t25-b). The best missed by 1.334 ns on
the rebuilt read-data bit ``access_rdata[8]`` at 88.8 MHz and by 1.587 ns on ``local_fail[8]`` at 100 MHz. No attempt
changed a base cell, and on the 88.8 MHz attempt 3b the ECO was proved equivalent and changed ``mcon`` to ``met4``
alone. The release commit gives each cell of the revision byte's cone a cluster of its own, and the fourth attempt on
it missed by 6.916 ns. The bank settings (``SPARE_BANK_88.8``, ``SPARE_BANK_100``) are both 0, so both grades keep
release 1.2's ECO and layouts, DEF for DEF.

New own checks are the spare check, the fit of a patch to the free spares, the GDS comparison by layer, the endpoint
comparison, which holds every endpoint of the base to the ECO's loss plus 50 ps and each changed endpoint to 0, and
the floorplan check's utilization with spares.

The release rebuild t25-r ended with exit 0 after 76 minutes with the four verdict lines of release 1.5, word for
word. Its final DEFs equal those of run t24-r, so the figures of release 1.2 stand. The new checks gave these.

=================================  ========  =======  =====
figure                             88.8 ECO  100 ECO  run
=================================  ========  =======  =====
masks differing                    25        25       t25-r
endpoints losing setup slack       12,893    12,810   t25-r
largest loss, endpoint not driven  619 ps    819 ps   t25-r
``access_rdata[8]`` setup (ns)     +0.678    +0.416   t25-r
=================================  ========  =======  =====

Release 1.3 missed its aim because the stage placed the patch anew on the spare base, so clusters and bound cells need
not agree, and the bank held no stronger ``nand4b`` where one was needed (run record t25-b). The spare check missed
the diodes, which the final netlist leaves out, and the placed figures of the 100 MHz bank were not recorded.

Release 1.2
-----------

The release commit is a7407e6, and its README is commit b0a6d8d.

Release 1.2 adds the 100 MHz grade of both revisions as a drop-in for release 1.1, with the same outline, pins and
supply straps, which every configuration checks against release 1.1's abstract. Both grades take one netlist and one
set of constraints, whose table of each grade's figures ``GRADE`` selects. The 88.8 MHz grade is release 1.1 rebuilt,
with equal final DEFs and written constraints (run t24-r).

Release 1.1's layout missed 10 ns by 0.943 ns in the functional mode and 29 ps in the shift mode (run t24-s), mostly
on the read multiplexer, the checker's subtractors and the lanes' region match, and the ECO cost its rebuilt read bit
``access_rdata[9]`` 0.503 ns there. Of three trial layouts (run t24-c), the first failed sign-off only on
``scan_in[1]``, which met its first flip-flop with no buffer, and the second's ECO ended 0.031 ns short on
``access_rdata[8]``. The 100 MHz flow therefore buffers each scan input beside its pin, and its repair keeps 0.4 ns of
setup slack in hand. New own checks are the memory clock and reset checks on the final netlists, the phase check at
10.07 ns and the comparison of written constraints with release 1.1's.

A first rebuild at commit 4ecd6cf stopped when both grades checked one synthesis stamp at the same time, and commit
a7407e6 gives each check its own temporary file. Its release rebuild t24-r ended with exit 0 after 61 minutes with the
four verdict lines of release 1.5, word for word.

====================  =========  ========  ========  ========  ==========================
figure                88.8 base  88.8 ECO  100 base  100 ECO   run
====================  =========  ========  ========  ========  ==========================
setup (ns)            +0.279     +0.264    +0.369    +0.354    t24-r
shift setup (ns)      +1.231     +1.221    +0.924    +0.918    t24-s, t24-a, t24-e
hold (ns)             +0.096     +0.096    +0.078    +0.079    t24-r
power (mW)            75.81      75.89     87.52     87.60     t24-r
insertion delay (ns)  3.746      3.761     4.178     4.181     t24-r
static IR drop (mV)   1.6        1.6       1.84      1.84      t23-a, t23-e, t24-a, t24-e
scan flip-flops       10,144     the same  10,144    the same  t24-r
cells added, removed             260, 11             269, 1    t24-r
====================  =========  ========  ========  ========  ==========================

Release 1.2 left several points open. The 100 MHz ``pclk`` tree is 0.43 ns deeper than the 88.8 MHz one, where the
first trial layout had 3.39 ns (run t24-c), so a chip tree balanced to one grade moves every port's timing by that
much on the other. The ECO took 277 cells on the first trial base and 269 on the kept one. The 88.8 MHz scan inputs
have a buffer only where a repair put one. The memory clock counts at 10.0 ns differ slightly from those at 11.26 ns,
for a cause not looked into, and the phase check's planted fault also fails at 10.0 ns, so the check shows that a
failing run is caught, not a fault that only the moving phase finds (run t24-r).

Release 1.1
-----------

The release commit is 456200e. Its README is commit 9502811, and 761fad7 added the coverage figures.

Release 1.1 gates the clock of each memory port to its accesses, the edge after each access and reset, which adds one
flip-flop and two clock gates to each lane. In release 1.0 the memories' clock edges took 49.2 mW of the 126.6 mW
workload power, against a goal of at most 85 mW that the locked limits set after that release. With the gated clocks the
memories' own power fell to 0.4 mW (run t23-a). The base was laid out again (run record t23-c), and its global route
failed twice, first at the mouths of the middle channels and then at the mouth of the strip of lanes 5 to 7, until each
read clock gate was placed level with its memory's ``clk1`` pin and routability-driven placement started at a density
overflow of 0.3 instead of 0.15. Behind their gates the memories keep their pin timing (run t23-a). On the new base the
ECO also removes 11 cells, the old logic of the ``ID`` word's revision bits (run t23-e). The new memory clock check
fails when an access of a memory port is not followed by its port clock's closing edge.

The release rebuild t23-r ended with exit 0 after 44 minutes, its layouts equal those of runs t23-a and t23-e, and CI
passed 10 of 10 checks in another clone. Its verdict lines were::

   SIGNOFF PASS hawkmoth: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hawkmoth_eco: 31 passed; not applicable: rebuilt, levels, faults

====================  ======  ========  ============
figure                base    ECO       run
====================  ======  ========  ============
setup (ns)            +0.279  +0.264    t23-r
shift setup (ns)      +1.231  +1.221    t23-a, t24-s
hold (ns)             +0.096  +0.096    t23-r
power (mW)            75.81   75.89     t23-r
insertion delay (ns)  3.75    3.76      t23-r
static IR drop        0.09%   0.09%     t23-r
utilization           46.16%            t23-r
scan flip-flops       10,144  the same  t23-r
cells added, removed          260, 11   t23-e
====================  ======  ========  ============

Release 1.1 left several points open. The worst setup path runs through the register read multiplexer, 0.81 ns slower
than in release 1.0 through the new placement, and the clock slew of 145 ps is 5 ps under its limit (run t23-a). The
global route leaves 763 tracks within the detailed router's share, against 336. A third mutant survives, which holds
the reset term of a read clock gate's enable at 0. No functional test sees it, and the memory clock check fails on it
when applied to the wrapper. The memory figures are estimates from a typical-only view, and the memory clock check ran
on the RTL alone until release 1.2.

Release 1.0
-----------

The release commit is 4b357a4, and its README is commit ff1a3c0.

Release 1.0 is the first release. The base revision carries the enable rule for frames shorter than the verdict
pipeline, an RTL change after the freeze (Hawkmoth-TTV design review, row S6). The ECO revision is a scripted change
of the routed base, proved equivalent to the patched RTL, with a sign-off configuration of its own that freezes the
base and allows at most 300 cells added or moved. An earlier rebuild of commit 1da4070 (run t21-r) failed the ECO on
its 341 cells. Three changes brought it to 274 (run record t22-x): an edge compare on the rounded-up half of the
difference, equal to the nine-bit compare with the doubled tolerance for all 65,536 pairs (commit 438e874), patch
functions from the patched RTL's cones, and each new cell placed where the wire that it adds is shortest. The release
commit adds the ECO's cone check to ``make signoff``. A hand-laid ``pclk`` trunk (run record t21-c) and regions that
held the lanes at their read faces (run record t21-l) were tried before the release and not kept.

The release rebuild t22-r ended with exit 0 after 55 minutes with the two verdict lines of release 1.1, word for word.
Its layouts equal those of runs t21-a and t22-e.

====================  ======  ======  ============
figure                base    ECO     run
====================  ======  ======  ============
setup (ns)            +1.089  +0.844  t21-a, t22-e
shift setup (ns)      +2.023  +2.006  t22-r
hold (ns)             +0.096  +0.096  t21-a, t22-e
power (mW)            126.6   126.7   t21-a, t22-e
insertion delay (ns)  4.67    4.67    t22-e
static IR drop        0.23%   0.23%   t21-a, t23-e
utilization           46.05%          t22-r
scan flip-flops       10,134          t22-r
cells added, removed          274, 1  t22-e
====================  ======  ======  ============

Release 1.0 missed the workload goal of at most 85 mW, which the locked limits set after it, at 126.6 and 126.7 mW.
Two mutants survive, which remove the reset of flip-flops whose only sources are reset flip-flops (run t21-a). The
nine hand mutants of the ECO's edge compare (``make eco-mutants``) came in later commits, outside ``make signoff``.
The hand-off views' timing models leave out path exceptions given with ``-through`` or ``-to`` (run t22-r).
