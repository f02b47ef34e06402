# Hawkmoth-TTV

Hawkmoth-TTV is the warning-telltale verifier of an instrument-cluster SoC. It samples the four ARGB planes of the
display controller's blender and the blended pixel twelve clocks later, predicts each output pixel through three
over-blend stages, and checks twenty 64x64 telltale rectangles against templates held in ten
`sky130_sram_2kbyte_1rw1r_32x512_8` memories. Per-telltale mismatch counters give a frame verdict (`fail_vec`), a fault
strobe and an interrupt. A safety island configures it over a 32-bit request/acknowledge register port on its own clock.
The block is one flat sky130hd level, `hawkmoth`, with a pixel clock (`pclk`) and a 50 MHz register clock (`rclk`).
It is built at two speed grades from the same RTL, netlist and floorplan, with the pixel clock at 88.8 MHz or at
100 MHz, and each grade is delivered in two revisions: the base revision, and the ECO revision, whose edge-class
pixels count as mismatches beyond twice the tolerance. The ECO revision is a change of its grade's routed base.

<img src="runs/hawkmoth_100_route.png" alt="routed layout of the 100 MHz base" width="500">

The picture is the routed base revision of the 100 MHz grade of release 1.4 (run t26-f): the logic block on the west,
two rows of five turned memories with their lane strips, the 210 um middle channel, and the routing bands above and
below the rows. The 88.8 MHz grade has the same floorplan (`runs/hawkmoth_route.png`, run t26-f).

## Release 1.4

Release 1.4 is commit 2985544. Its job was to make each grade's ECO revision a change of metal and via layers
alone, so that both revisions share one set of base-layer masks. It takes the revision field of `ID` from a strap of
eight tie cells, one a bit, which the ECO revision moves in contact and metal layers alone (`rtl/hm_revision_strap.sv`),
an RTL change after the freeze with its reason from run record t25-b. With the strap, the ECO's changed registers are
the 20 mismatch registers of the checker alone, and the read logic of `ID` is never rebuilt. The spare bank's clusters
now come from the metal-only stage's own sizing and placement on a routed trial base (run t26-m), and the stage binds
each cell inside its recorded cluster in the order of slack. That aim is still not met: in three attempts at each grade
no metal-only ECO passed its go or no-go (run record t26-b). At 88.8 MHz every register that the ECO drives met setup
(+0.637 ns at best, with 259 spares, and only `mcon` to `met4` changed), but slew limits broke on nets that the stage's
repair had moved onto far spares; at 100 MHz the patch cut from the spare base did not match the trial's clusters and
needed more than 300 spares. Both grades therefore keep the ECO that adds cells, now on bases with the strap, which are
new layouts, and each grade's revision is still chosen when the base masks are made. Release 1.3 (commit 642cc04,
README at 6ddff50) is the design before this change.

`make signoff` in a clean checkout of commit 2985544 placed beside the lock (run t26-r) rebuilt both grades of both
revisions to GDS and their hand-off views, ran the whole sign-off of all four configurations at the release bars and
every own check on all four layouts, and ended with exit 0. Its verdict lines were

    SIGNOFF PASS hawkmoth: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS hawkmoth_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS hawkmoth_100: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS hawkmoth_eco_100: 32 passed; not applicable: levels, faults

The sign-off figures were recorded in run t26-a, a sign-off of the same layouts with `--record`, since a release run
compares its figures with the record and may not write it; t26-r's figures equal them, and the two final DEFs compared
(88.8 MHz base, 100 MHz ECO) equal t26-a's. Later commits add only documents and run records. New or changed own checks: the strap check after synthesis,
after the floorplan and after placement in CI and on the final and ECO layouts in `make signoff`, with its cases; the
register comparison on the base netlist with the strap moved, which fails on a read-data register; the mix writer's
bound of 47% of the free area, with its case; the stage's go or no-go; the spare check, which now reads spare diodes
from the DEF; the GDS comparison, which now judges mask layers apart from labels, pins, markers and text; and the
comparison of written constraints, which now lists the name of the reference register apart (see Open).

The figures below come from the sign-off run t26-a and the own checks of run t26-r, on the layouts that t26-r rebuilt.

| target | specification | 88.8 MHz base | 88.8 MHz ECO | 100 MHz base | 100 MHz ECO | source |
|---|---|---|---|---|---|---|
| pixel clock, setup at ss 1.60 V 100 C | 11.26 ns or 10.0 ns, slack >= 0 | +0.509 ns | +0.487 ns | +0.821 ns | +0.816 ns | sign-off, run t26-a |
| scan shift, setup at ss | 40 ns, resets bounded to one pixel period | +0.892 ns | +0.888 ns | +1.510 ns | +1.505 ns | sign-off, run t26-a |
| hold at ff | >= 0 | +0.084 ns | +0.084 ns | +0.088 ns | +0.089 ns | sign-off, run t26-a |
| uncertainty, port budgets, drivers and loads | as each grade's locked limits | sdc, constrained, clocks and electrical checks pass | pass | pass | pass | sign-off, run t26-a |
| workload power at typical | at most 85 mW (88.8 MHz), 95 mW (100 MHz) | 75.8 mW | 75.9 mW | 85.8 mW | 85.9 mW | sign-off power and goals checks, run t26-a |
| drop-in | outline, pins and straps of release 1.1 | die 2,846.02 x 1,778.88 um; abstract equal to release 1.1's | equal | equal | equal | sign-off rebuilt and goals checks, run t26-r |
| written constraints of the 88.8 MHz grade | equal to release 1.1's | equal in both modes but for the name of the reference register | | | | `make release-sdc`, run t26-r |
| utilization | 46% of the core less macros and halos | 46.17% after the scan swap | base plus 248 cells | 46.17% | base plus 251 cells | `make check-floorplan`, run t26-r |
| revision field of `ID` | set in metal | strap 0x01 | strap 0x02, bits 0 and 1 moved | 0x01 | 0x02, bits 0 and 1 moved | `make check-strap`, `check-strap-final`, run t26-r |
| static IR drop | within 3% per rail | 0.09% (1.6 mV), ideal supplies at the met5 straps | 0.09% | 0.10% (1.8 mV) | 0.10% | sign-off, run t26-a |
| clock tree | clock slew at most 150 ps at typical; port registers near the mean arrival | 134 ps; `pclk` 3.86 ns at ss; port skew 0.16 ns | unchanged tree | 131 ps; 4.42 ns; 0.11 ns | unchanged tree | sign-off clocks check, run t26-a |
| memory clocks | each access closed by the next edge | no closing edge missed in four bench runs, on the RTL and on both final netlists | the same | the same at 10.0 ns | the same | `make memory-clock-check`, `make memory-clock-netlists`, run t26-r |
| register port at every clock phase | the crossings at any alignment of `pclk` and `rclk` | bench at 11.26 ns sweeps the phase | the same | runs `registers`, `reset_pclk`, `reset_rclk` pass at 10.07 ns on RTL and netlists | the same | `make phase-check`, run t26-r |
| routing, DRC, LVS, antennas | clean | all pass | all pass | all pass | all pass | sign-off, run t26-a |
| throughput, strobe latency | one pixel per clock, at most 4 clocks | 1000 pixels per kilocycle, 4 clocks | the same | the same at 10.0 ns | the same | bench run workload |
| edge rule | ECO revision only | not present, `ID` 0x484D0114 | checked, `ID` 0x484D0214 | not present | checked | bench run eco |
| size | about 36,000 cells (ceiling 72,000) | 32,010 cells at synthesis | 32,175 | 32,010 | 32,175 | sign-off size check, run t26-a |
| coverage | 90% of lines and branches | 99.7%, 97.8% | 99.7%, 97.8% | 99.7%, 97.8% | 99.7%, 97.8% | sign-off coverage check, run t26-a |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off mutants check, run t26-a |
| scan chains | every flop on a chain, none across clocks | 8 chains of 1,436 or 1,437 and 91 flops, shift passes through all | the same chains | the same | the same chains | `make check-final`, `make scan-shift`, `make eco-scan-shift`, run t26-r |
| ECO size | at most 300 cells added or moved | | 248 added, 0 moved, 0 removed | | 251 added, 0 moved, 0 removed | sign-off frozen and goals checks, run t26-a |
| ECO equivalence | the ECO's netlist equal to the patched RTL | | proved | | proved | `make eco-equivalence`, sign-off equiv and rtl checks |
| masks of the ECO revision | metal and via layers alone (the aim of releases 1.3 and 1.4) | | not met: 14 mask layers differ, 6 of them at or below li1 | | the same 14 | `make mask-diff`, run t26-r |
| spare cells | spares in the base, the ECO on spares | none (`SPARE_BANK_88.8` = 0) | none | none (`SPARE_BANK_100` = 0) | none | `make check-spares`, `make eco-check-spares`, run t26-r |
| endpoints that the ECO does not drive | base keeps the ECO's loss plus 50 ps | | every endpoint keeps its loss plus 50 ps in both modes; the ECO's own worst +0.822 ns (`local_fail[12]`) | | the same; own worst +1.190 ns (`local_fail[0]`) | `make endpoint-compare`, run t26-r |

## Closed and open

Closed:

- The revision strap, kept in synthesis and held before the floorplan's tie repair, with its check after synthesis,
  floorplan and placement and on the final and ECO layouts, seen to fail on a netlist without one strap cell; both ECO
  stages move the strap bits that differ and refuse a read-data register among the changed ones (review rows N1, N3
  and N5, runs t26-f and t26-r).
- The spare mix from the metal-only stage's own trial on a routed trial base of each grade, with the bound of 47% of
  the free area, and both grades' spare bases' placed figures (rows N2 and N4, runs t26-m and t26-b); three attempts of
  the metal-only ECO at each grade, recorded with their causes (run t26-b).
- The checks of release 1.3 mended: spare diodes read from the DEF, mask layers judged apart from labels and markers,
  and the floorplan check's misplaced cases without a failing utilization line of their own.
- Both grades of both revisions laid out anew with the strap, the ECO that adds cells removing no base cell, and signed
  off (runs t26-a and t26-r), with scan input buffers at both grades.
- Specification, interface, integration notes for both grades and both revisions, ECO notes and the design review
  table in `doc/`, with rows N1 to N5 on this release.
- RTL of every unit, with the enable rule for frames shorter than the verdict pipeline (design review row S6), the
  gated memory clocks of release 1.1 (rows P1 to P3) and the revision strap of release 1.4, each an RTL change after
  the freeze for a stated reason.
- The testbench and reference model, written from the interface and locked as released: eleven runs on the base
  revision, and the same runs with run eco on the ECO revision, every `pclk` output checked to the edge.
- The memory clock check, the phase check, the four-state reset check, the scan shift simulation, the endpoint
  comparison, the drop-in comparison and the comparison of written constraints, on every layout of the release.

Open:

- The aim of releases 1.3 and 1.4, the ECO revision in metal and via layers alone, is not met at either grade, so each
  revision needs its own base masks (run records t25-b and t26-b, review rows M1 to M5 and N1 to N5). The stage's
  repair judges a round only after it, so a move onto a far spare of a general group that breaks a slew limit is kept;
  and the patch is cut from each base's database with that base's buffered nets as its inputs, so the patch on the
  spare base is not the trial's and the mix's cell names hold only in part (111 cells outside their clusters at
  100 MHz). A fourth attempt was not made, since each grade had its three. The stage's go or no-go ran on the spare
  bases alone, since no grade kept one.
- The written constraints of the 88.8 MHz grade equal release 1.1's in every value and line, but the register that
  their port delays take as the reference for the mean clock arrival is another on release 1.4's new layout, and the
  comparison now lists that name apart instead of failing on it. The mean insertion delays moved with the new trees
  (`pclk` at ss 3.86 ns at 88.8 MHz, 4.42 ns at 100 MHz, against 3.75 and 4.18 ns in release 1.2).
- The 100 MHz grade keeps 0.4 ns of setup slack in hand during repair, set for the rebuilt read logic that the strap
  has taken out of the ECO; it was not tried without it.
- The spare check's DEF reading compares the kind of each connection, not the net's identity. The mask comparison
  counts layers that the kit does not name as mask layers. The endpoint comparison takes the timer's own endpoint list
  at the slow corner for setup alone, not sign-off's.
- Three mutants survive on both revisions of both grades. Two remove the reset of a flip-flop (a synchronizer's second
  stage and a lane's return-valid flag) whose only sources are reset flip-flops, so with the clocks running during
  reset, as the interface requires, both hold 0 after the first edge. The third holds the reset term of a read clock
  gate's enable at 0, which no functional test can see, since the simulation model looks at the select pin; the memory
  clock check fails on it when it is applied to the wrapper.
- The memory figures of power, IR drop and timing are estimates, since the memory has a typical view only. The memory's
  closing edge is checked in zero-delay simulation, on the RTL and on the final netlists with the `pclk` port as the
  reference clock, not with the tree's delays.
- At 100 MHz the `pclk` tree is 4.42 ns deep at ss, 0.56 ns more than at 88.8 MHz; why the tree builder's results
  differ by this much between grades of nearly the same placement was not studied.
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
it cannot read, the spare check of the placed netlist and the cases of the spare, fit, mask and endpoint checks, the
strap check after synthesis, floorplan and placement with its cases, the cases of the spare mix writer, and the 100
MHz grade's flow through detailed placement with its early sign-off, spare check and strap check.

`GRADE=100` selects the 100 MHz grade for any target (`make final GRADE=100`), whose layouts, views and results stand
in folders ending in `_100`; the default is the 88.8 MHz grade. `make signoff` rebuilds both grades of both revisions
from a clean checkout to GDS and their hand-off views (`build/views/base`, `eco`, `base_100` and `eco_100`), the two
grades side by side, and runs the whole sign-off of each of the four configurations at the release bars
(`signoff/hawkmoth.toml`, `hawkmoth_eco.toml`, `hawkmoth_100.toml` and `hawkmoth_eco_100.toml` with `--release`).
Then, for each grade, it runs the project's own checks on both layouts: the scan shift simulation through each final
netlist, the four-state reset check on the RTL and both final netlists, the memory clock check on the RTL and both
final netlists, the floorplan check with its utilization and outline verdicts, the floorplan, grid, chain and lane
check of each final layout, the read-register check of each, the equivalence of the ECO's netlist with the patched
RTL, the check of the ECO's frozen exceptions, the ECO's cone check on its small cases and the drop-in step's case,
the spare check of both final layouts, the GDS comparison by layer of base and ECO, the endpoint comparison in both
modes, the strap check of both final layouts, the cases of these checks, and for the 100 MHz grade the phase check. At the end it compares the 88.8 MHz grade's written constraints with
release 1.1's (`make release-sdc`). It fails if any of them fails. A sign-off run of
each configuration with `--record` and without `--release` renews `runs/signoff.csv` after a change that moves the
recorded figures; a release run compares with it and may not write it. Open sign-off items
stand in `signoff/pending`, which is empty. `make excerpts` prints the timing excerpts of the last whole sign-off for a run record.
`make eco-mutants` runs bench run eco on nine hand mutants of the ECO's edge compare, each of which must fail it.
`make power-units` prints the workload power of the last whole sign-off by unit.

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
| `scripts/` | floorplan, scan-chain and read-register checks, the timing excerpts and the power by unit of a sign-off run, the drop-in abstract and the comparison of written constraints, the spare check and fit, the spare mix writer, the strap check and strap moves, the GDS comparison by layer and the endpoint comparison |
| `eco/` | the functional ECO as an RTL patch, and the ECO revision's design descriptions of both grades |
| `signoff/` | sign-off configurations of both revisions at both grades, locked limits, pending items, and release 1.1's drop-in abstract and written constraints |
| `doc/` | specification, interface, integration notes, design review |
| `tests/` | bad inputs that the project's own checks must refuse, and the memory clock monitor |
| `runs/` | run table, records, pictures and the sign-off figures |
| `tools/` | everything that names the tools |
