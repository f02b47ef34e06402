# Hawkmoth-TTV

Hawkmoth-TTV is the warning-telltale verifier of an instrument-cluster SoC. It samples the four ARGB planes of the
display controller's blender and the blended pixel twelve clocks later, predicts each output pixel through three
over-blend stages, and checks twenty 64x64 telltale rectangles against templates held in ten
`sky130_sram_2kbyte_1rw1r_32x512_8` memories. Per-telltale mismatch counters give a frame verdict (`fail_vec`), a fault
strobe and an interrupt. A safety island configures it over a 32-bit request/acknowledge register port on its own clock.
The block is one flat sky130hd level, `hawkmoth`, with a pixel clock (`pclk`) and a 50 MHz register clock (`rclk`).
It is built at two speed grades from the same RTL, netlist and floorplan, with the pixel clock at 88.8 MHz or at
100 MHz, and each grade is delivered in two revisions: the base revision, and the ECO revision, whose edge-class
pixels count as mismatches beyond twice the tolerance. The ECO revision is a change of its grade's routed base in
contact, metal and via layers alone, on spare cells that the base holds.

<img src="runs/hawkmoth_100_bank_route.png" alt="routed layout of the 100 MHz base with its spare bank" width="500">

The picture is the routed base revision of the 100 MHz grade of release 1.5, with its spare bank (run t27-b): the
logic block on the west, two rows of five turned memories with their lane strips, the 210 um middle channel, and the
routing bands above and below the rows. The 88.8 MHz grade has the same floorplan (`runs/hawkmoth_bank_route.png`,
run t27-b), and `runs/hawkmoth_bank_eco.png` shows its metal-only ECO: the spares that the ECO uses and every net
that reaches them.

## Release 1.5

Release 1.5 is commit 847a429. Its job was the aim of releases 1.3 and 1.4: each grade's ECO revision a change of
contact, metal and via layers alone, so that both revisions of a grade share one set of base-layer masks and a chip
chooses its revision at the metal masks. Release 1.5 meets that aim at both grades. Each grade's base now holds a bank
of spare cells that goes in after detailed routing, on the sites where the metal-only stage's own trial, run on that
grade's saved routed base, laid out the ECO's patch. The grade's table (`flow/spare_mix_88.8.txt`,
`flow/spare_mix_100.txt`, written by `scripts/spare_mix.py`) holds each trial cell's master and site, an alternate of
the next stronger drive, the tie cells, and a digest of the saved base; a build fails when its own trial or base
differs from the table. The ECO revision binds each trial cell to the spare on its site and routes the patch in
metal. In the first attempt at each grade (run record t27-b) every trial cell stood on its site with its master, no
repair move was needed, and the stage's go or no-go passed: 265 spares used at 88.8 MHz and 268 at 100 MHz, no cell
of the base added, moved, resized or removed, and only `mcon`, `met1`, `via`, `met2`, `via2`, `met3`, `via3` and
`met4` differ between base and ECO. RTL, testbench, constraints, outline and pins are those of release 1.4; the base
layouts of both grades are new, since they hold the bank. Release 1.4 (commit 2985544, README at 604b181) is the
design before this change.

`make signoff` in a clean checkout of commit 847a429 placed beside the lock (run t27-r) rebuilt both grades of both
revisions to GDS and their hand-off views, ran the whole sign-off of all four configurations at the release bars and
every own check on all four layouts, and ended with exit 0. Its verdict lines were

    SIGNOFF PASS hawkmoth: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS hawkmoth_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS hawkmoth_100: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS hawkmoth_eco_100: 32 passed; not applicable: levels, faults

The sign-off figures were recorded in run t27-a, a `make signoff` with `--record` from a clean checkout of commit
9a3539f, which differs from the release commit in `runs/signoff.csv` alone; a release run compares its figures with
the record and may not write it. t27-r's figures equal them, and its final DEFs of all four layouts equal t27-a's.
Later commits add only documents and run records. New or changed own checks: the spare step's check, which compares
the database before and after the step and fails on a base cell added, moved, resized or removed, with its case; the
digest and table comparisons before the spare step, with the moved-base case; the floorplan check's utilization with
spares on the spare step's DEF and on the final layout; the spare check, which now compares each connection's net; the
GDS comparison, which now judges only the layers that the kit's layer map names as drawn layers and lists unnamed
layers apart; and the endpoint comparison, which now adds hold at the fast corner. The fit check of release 1.4 is
gone with the clusters that it judged.

The figures below come from the sign-off run t27-a and the own checks of run t27-r, on the layouts that t27-r rebuilt.

| target | specification | 88.8 MHz base | 88.8 MHz ECO | 100 MHz base | 100 MHz ECO | source |
|---|---|---|---|---|---|---|
| pixel clock, setup at ss 1.60 V 100 C | 11.26 ns or 10.0 ns, slack >= 0 | +0.262 ns | +0.261 ns | +0.565 ns | +0.577 ns | sign-off, run t27-a |
| scan shift, setup at ss | 40 ns, resets bounded to one pixel period | +2.052 ns | +2.042 ns | +1.077 ns | +1.078 ns | sign-off, run t27-a |
| hold at ff | >= 0 | +0.093 ns | +0.093 ns | +0.071 ns | +0.071 ns | sign-off, run t27-a |
| uncertainty, port budgets, drivers and loads | as each grade's locked limits | sdc, constrained, clocks and electrical checks pass | pass | pass | pass | sign-off, run t27-a |
| workload power at typical | at most 85 mW (88.8 MHz), 95 mW (100 MHz), spares' leakage included | 76.6 mW | 76.6 mW | 85.4 mW | 85.5 mW | sign-off power and goals checks, run t27-a |
| drop-in | outline, pins and straps of release 1.1 | die 2,846.02 x 1,778.88 um; abstract equal to release 1.1's | equal | equal | equal | sign-off rebuilt and goals checks, run t27-r |
| written constraints of the 88.8 MHz grade | equal to release 1.1's | equal in both modes but for the name of the reference register | | | | `make release-sdc`, run t27-r |
| utilization | 46% of the core less macros and halos; with spares at most 47% | 46.17% after the scan swap; 46.91% with the bank after the spare step | the base's | 46.17%; 46.98% | the base's | `make check-floorplan`, `make check-final`, run t27-r |
| revision field of `ID` | set in metal | strap 0x01 | strap 0x02, bits 0 and 1 moved | 0x01 | 0x02, bits 0 and 1 moved | `make check-strap`, `check-strap-final`, run t27-r |
| static IR drop | within 3% per rail | 0.09% (1.6 mV), ideal supplies at the met5 straps | 0.09% | 0.10% (1.8 mV) | 0.10% | sign-off, run t27-a |
| clock tree | clock slew at most 150 ps at typical; port registers near the mean arrival | 134 ps; `pclk` 4.17 ns at ss; port skew 0.25 ns | unchanged tree | 133 ps; 3.51 ns; 0.20 ns | unchanged tree | sign-off clocks and frozen checks, run t27-a |
| memory clocks | each access closed by the next edge | no closing edge missed in four bench runs, on the RTL and on both final netlists | the same | the same at 10.0 ns | the same | `make memory-clock-check`, `make memory-clock-netlists`, run t27-r |
| register port at every clock phase | the crossings at any alignment of `pclk` and `rclk` | bench at 11.26 ns sweeps the phase | the same | runs `registers`, `reset_pclk`, `reset_rclk` pass at 10.07 ns on RTL and netlists | the same | `make phase-check`, run t27-r |
| routing, DRC, LVS, antennas | clean | all pass | all pass | all pass | all pass | sign-off, run t27-a |
| throughput, strobe latency | one pixel per clock, at most 4 clocks | 1000 pixels per kilocycle, 4 clocks | the same | the same at 10.0 ns | the same | bench run workload |
| edge rule | ECO revision only | not present, `ID` 0x484D0114 | checked, `ID` 0x484D0214 | not present | checked | bench run eco |
| size | about 36,000 cells (ceiling 72,000) | 32,010 cells at synthesis | 32,175 | 32,010 | 32,175 | sign-off size check, run t27-a |
| coverage | 90% of lines and branches | 99.7%, 97.8% | 99.7%, 97.8% | 99.7%, 97.8% | 99.7%, 97.8% | sign-off coverage check, run t27-a |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off mutants check, run t27-a |
| scan chains | every flop on a chain, none across clocks | 8 chains of 1,437 or 1,438 and 92 flops, the 8 spare flip-flops included; shift passes through all | the same chains | the same | the same chains | `make check-final`, `make scan-shift`, `make eco-scan-shift`, run t27-r |
| spare cells | spares in the base, the ECO on spares | 682 spares and 211 tie cells, 7,138 um² (`SPARE_BANK_88.8` = 1) | 265 spares used | 688 spares and 207 tie cells, 7,719 um² (`SPARE_BANK_100` = 1) | 268 spares used | `make check-spares`, `make eco-check-spares`, run t27-r |
| ECO size | at most 300 cells added or moved | | 0 added, 0 moved, 0 removed | | 0 added, 0 moved, 0 removed | sign-off frozen and goals checks, run t27-a |
| ECO equivalence | the ECO's netlist equal to the patched RTL | | proved | | proved | `make eco-equivalence`, sign-off equiv and rtl checks |
| masks of the ECO revision | metal and via layers alone (the aim of releases 1.3 to 1.5) | | aim met: 8 layers differ, `mcon` to `met4`, none at or below `li1` | | aim met: the same 8 | `make mask-diff`, run t27-r |
| endpoints that the ECO does not drive | base keeps the ECO's loss plus 50 ps | | every endpoint keeps its loss plus 50 ps in both modes, and every ECO endpoint its hold at ff; the ECO's own worst +0.359 ns (`local_fail[9]`) | | the same; own worst +1.162 ns (`local_fail[0]`) | `make endpoint-compare`, run t27-r |

## Closed and open

Closed:

- The aim of releases 1.3 to 1.5: each grade's ECO revision changes the contact, metal and via layers alone, on a base
  with a spare bank, with 265 and 268 spares used and no base cell added, moved, resized or removed (review rows T1 to
  T5, runs t27-b, t27-a and t27-r). Each grade's base revision is its spare base, and its ECO revision the metal-only
  ECO; both are signed off with the ECO configuration's frozen table holding `base_layers`.
- The spare step after routing, on the trial's own sites, with its check of the database before and after the step,
  seen to fail on a database with one cell moved (row T2); the trial on the saved routed base in the same build, the
  table generated from it with a digest of the base, and the build's comparison of both (rows T1 to T3); the mix
  writer's bound of 47% and the floorplan check's utilization with spares on the step's DEF and the final layout
  (row T5); the setting-0 flow, which rebuilds release 1.4's layouts DEF for DEF at both grades (row T4, run t27-b).
- The checks listed in release 1.4 mended, each seen to fail once on a bad input: the spare check compares each
  connection's net; the mask comparison judges only the kit's drawn layers; the endpoint comparison adds hold at the
  fast corner.
- The revision strap with its checks and moves (review rows N1, N3 and N5), kept from release 1.4.
- Specification, interface, integration notes for both grades and both revisions, ECO notes and the design review
  table in `doc/`, with rows T1 to T5 on this release.
- RTL of every unit, with the enable rule for frames shorter than the verdict pipeline (design review row S6), the
  gated memory clocks of release 1.1 (rows P1 to P3) and the revision strap of release 1.4, each an RTL change after
  the freeze for a stated reason.
- The testbench and reference model, written from the interface and locked as released: eleven runs on the base
  revision, and the same runs with run eco on the ECO revision, every `pclk` output checked to the edge.
- The memory clock check, the phase check, the four-state reset check, the scan shift simulation, the endpoint
  comparison, the drop-in comparison and the comparison of written constraints, on every layout of the release.

Open:

- The stage's repair by single moves, its alternates and its reach rule for general-group spares ran on no layout:
  in run t27-b no cell needed a move at either grade. Its caps of 60 moves and 80 tries, and the reach rule, which
  judges every candidate spare and not only the general group's, were not tried on a layout that needs repair.
- The trial and the stage judge slew against 80% of the limit on the global route's estimate; the extracted layouts
  met every limit. After binding, eight registers at 88.8 MHz and seven at 100 MHz lost more than 50 ps against the
  trial (up to 157 ps), all from the global routes of the patch's long nets, which run longer on the spare base; the
  cause was traced and left unchanged (run record t27-b).
- The setting-0 comparison with release 1.4's DEFs ran beside the first attempt, a few minutes after it started, and
  not before it as planned; both grades matched byte for byte (run record t27-b).
- A change to anything that the routed base reads (RTL, constraints, flow settings) changes the base's digest, so its
  table must be written anew from the new trial (`make spare-mix`), and the build refuses to go on until it is.
- The 88.8 MHz base has 0.247 ns less setup slack than release 1.4's and the 100 MHz base 0.256 ns less (run t27-a);
  the bases are new layouts and the loss was not traced path by path.
- The mask comparison takes the layers with a drawing purpose in the kit's layer map as mask layers, so a marker layer
  drawn with that purpose would be judged as a mask. The endpoint comparison's hold rule reads the timer's own
  view at the fast corner, not sign-off's (worst ECO hold +0.057 ns there at 100 MHz against sign-off's +0.071 ns).
- The written constraints of the 88.8 MHz grade equal release 1.1's in every value and line, but the register that
  their port delays take as the reference for the mean clock arrival is another on release 1.5's layout, and the
  comparison lists that name apart instead of failing on it. The mean insertion delays moved with the new trees
  (`pclk` at ss 4.17 ns at 88.8 MHz, 3.51 ns at 100 MHz, against 3.75 and 4.18 ns in release 1.2).
- The 100 MHz grade keeps 0.4 ns of setup slack in hand during repair, set for read logic that the strap has since
  taken out of the ECO, and the 88.8 MHz grade 0.1 ns with the bank; neither was tried without it.
- Three mutants survive on both revisions of both grades. Two remove the reset of a flip-flop (a synchronizer's second
  stage and a lane's return-valid flag) whose only sources are reset flip-flops, so with the clocks running during
  reset, as the interface requires, both hold 0 after the first edge. The third holds the reset term of a read clock
  gate's enable at 0, which no functional test can see, since the simulation model looks at the select pin; the memory
  clock check fails on it when it is applied to the wrapper.
- The memory figures of power, IR drop and timing are estimates, since the memory has a typical view only. The memory's
  closing edge is checked in zero-delay simulation, on the RTL and on the final netlists with the `pclk` port as the
  reference clock, not with the tree's delays.
- The `pclk` trees of the two grades differ by 0.66 ns at ss (4.17 ns at 88.8 MHz, 3.51 ns at 100 MHz) on nearly the
  same placement, and in release 1.4 the deeper tree was the 100 MHz grade's; why the tree builder's results differ
  by this much was not studied.
- The phase check's planted fault also fails at 10.0 ns, so it shows that a failing register or reset run is caught,
  not that 10.07 ns finds a fault that 10.0 ns misses, and zero-delay simulation does not test the crossings' timing.
- Lanes 0 to 3 and 5 stand mostly east of their memory, in front of its write face. The floorplan check bounds the
  lane figure at 6% at the read face and 700 um, which only catches a lane moved far off.
- DRC does not check the density rules, and static IR drop is read with ideal supplies at the met5 straps.
- A commit of shadowed settings taken by a frame shorter than the pipeline is not tested, and the bench does not say
  whether the pixel sampled on the watchdog's expiry edge counts.
- After a watchdog closure `ACTIVE` keeps the closed frame's enables until the next frame opens, so software that
  waits for a cleared `ACTIVE` bit waits for a frame start.
- The hand-off views of neither grade have been used in a chip's timing, and their timing models leave out the
  exceptions with `-to`, so they may be tighter than the block's own timing.
- The base runs accept either revision's `ID` and check the rule that goes with it, and only run eco pins revision
  0x02, so no run pins the base revision to 0x01; the strap check holds the base layout to 0x01.
- The ECO's cone step (`flow/eco_cones.tcl`) refuses a reference with registers that have an enable or a synchronous
  reset, and cones through memories, latches or clock gates; a patch function whose inputs are not all registers of
  the database, or whose fixed inputs are not among them, falls back to a copy of the gates.

## Building and testing

The test command, which CI runs, is

    make ci

`.ci/run` installs what the checks use and runs each check of `make ci` as a step of its own, counting what ran and
passed: the sign-off command's lock, design, bench, mutant and coverage checks of the base revision, synthesis and the
flow through detailed placement with its scan and read-register steps, equivalence of the placed netlist with the RTL,
the early sign-off of the placed design, the floorplan check with its misplaced-macro and misplaced-lane cases, the
read-register check, the four-state reset check, one bench run on the RTL from a random start state with a fixed seed,
the memory clock check, the scan shift simulation through every chain, the drop-in step's refusal of an abstract that
it cannot read, the spare check of the placed netlist and the cases of the spare, mask and endpoint checks, the
strap check after synthesis, floorplan and placement with its cases, the cases of the spare mix writer and of the
spare step's check, and the 100 MHz grade's flow through detailed placement with its early sign-off, spare check and strap check.

`GRADE=100` selects the 100 MHz grade for any target (`make final GRADE=100`), whose layouts, views and results stand
in folders ending in `_100`; the default is the 88.8 MHz grade. `make signoff` rebuilds both grades of both revisions
from a clean checkout to GDS and their hand-off views (`build/views/base`, `eco`, `base_100` and `eco_100`), the two
grades side by side; with a grade's spare bank set (`SPARE_BANK_88.8`, `SPARE_BANK_100`), the base is saved after
routing, the metal-only stage's trial runs on it and is compared with the grade's committed table, and the spare step
puts the bank on the trial's sites before the final stage, where the spare step's own check runs. It then runs the
whole sign-off of each of the four configurations at the release bars (`signoff/hawkmoth.toml`, `hawkmoth_eco.toml`,
`hawkmoth_100.toml` and `hawkmoth_eco_100.toml` with `--release`). Then, for each grade, it runs the project's own
checks on both layouts: the scan shift simulation through each final netlist, the four-state reset check on the RTL
and both final netlists, the memory clock check on the RTL and both final netlists, the floorplan check with its
utilization and outline verdicts, the floorplan, grid, chain and lane check of each final layout, the read-register
check of each, the equivalence of the ECO's netlist with the patched RTL, the check of the ECO's frozen exceptions,
the ECO's cone check on its small cases and the drop-in step's case, the spare check of both final layouts, the cases
of the mix writer and of the spare step's check, the GDS comparison by layer of base and ECO, the endpoint comparison
in both modes, the strap check of both final layouts, the cases of these checks, and for the 100 MHz grade the phase
check. At the end it compares the 88.8 MHz grade's written constraints with release 1.1's (`make release-sdc`). It
fails if any of them fails. A sign-off run of each configuration with `--record` and without `--release` renews
`runs/signoff.csv` after a change that moves the recorded figures; a release run compares with it and may not write
it. Open sign-off items stand in `signoff/pending`, which is empty. `make excerpts` prints the timing excerpts of the
last whole sign-off for a run record. `make eco-mutants` runs bench run eco on nine hand mutants of the ECO's edge
compare, each of which must fail it. `make power-units` prints the workload power of the last whole sign-off by unit.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit in
`$PDK_ROOT`, OpenROAD, KLayout, Verilator and Yosys (which cuts the patched RTL into cones for the layout ECO), and the
four tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step.
Only `SIGNOFF PASS` of the sign-off command signs a revision off.

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, four-state reset check, scan shift bench |
| `constraints/` | SDC by mode (`func`, `shift`), the table of each grade's figures, the flow's SDC and the constraints of the timing models |
| `flow/` | floorplan, grid, scan, spare bank, placement, routing, ECO (with and without spares), picture and view scripts and settings, and the spare mixes |
| `scripts/` | floorplan, scan-chain and read-register checks, the timing excerpts and the power by unit of a sign-off run, the drop-in abstract and the comparison of written constraints, the spare check, the spare mix writer and the spare step's check, the strap check and strap moves, the GDS comparison by layer and the endpoint comparison |
| `eco/` | the functional ECO as an RTL patch, and the ECO revision's design descriptions of both grades |
| `signoff/` | sign-off configurations of both revisions at both grades, locked limits, pending items, and release 1.1's drop-in abstract and written constraints |
| `doc/` | specification, interface, integration notes, design review |
| `tests/` | bad inputs that the project's own checks must refuse, and the memory clock monitor |
| `runs/` | run table, records, pictures and the sign-off figures |
| `tools/` | everything that names the tools |
