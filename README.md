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

The picture is the routed base revision of the 100 MHz grade (run t24-a): the logic block on the west, two rows of five
turned memories with their lane strips, the 210 um middle channel, and the routing bands above and below the rows.
The 88.8 MHz grade has the same floorplan (`runs/hawkmoth_route.png`, run t23-a).

## Release 1.3

Release 1.3 is commit 642cc04. Its job was to make each grade's ECO revision a change of metal and via layers alone, on
spare cells held in the base, so that both revisions share one set of base-layer masks. That is not achieved: both
grades keep release 1.2's ECO on a base without spares, and each grade's revision is still chosen when the base masks
are made. The spare bank (`flow/spares.tcl`), its mix derived from a trial of the ECO (`flow/spare_mix.tcl`) and the
ECO stage on spares (`flow/eco_metal.tcl`) are built and kept as a setting of each grade (`SPARE_BANK_88.8` and
`SPARE_BANK_100` in the Makefile, both 0). On the 88.8 MHz spare base the ECO on spares added, moved, resized and
removed no cell, its netlist was proved equal to the patched RTL, and the GDS comparison found eight metal and via
masks changed and nothing at or below li1, but it missed setup on the rebuilt read-data bit `access_rdata[8]` in each
of four attempts (by 1.334 ns at best) and the 100 MHz grade's in each of three (by 1.587 ns at best), run record
t25-b. Release 1.2 (commit a7407e6, README at b0a6d8d) is the design before this change, and both grades' layouts are
release 1.2's, DEF for DEF. No RTL, constraint, locked limit or testbench changed.

`make signoff` in a clean checkout of commit 642cc04 placed beside the lock (run t25-r) rebuilt both grades of both
revisions to GDS and their hand-off views, ran the whole sign-off of all four configurations at the release bars and
every own check on all four layouts, the new spare, mask and endpoint checks included, and ended with exit 0. Its
verdict lines were

    SIGNOFF PASS hawkmoth: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS hawkmoth_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS hawkmoth_100: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS hawkmoth_eco_100: 32 passed; not applicable: levels, faults

New own checks: the spare check of each placed, final and ECO netlist (`make check-spares`, `eco-check-spares`,
`check-spares-placed`), with its cases; the equivalence copies without unused spares; the fit of a patch to the free
spares (`make spare-fit-cases`); the GDS comparison by layer of each grade's base and ECO (`make mask-diff`), with its
cases; the comparison of every endpoint's setup slack in the base and the ECO in both modes, which holds the base to the
ECO's loss plus 50 ps (`make endpoint-compare`), with its cases; and the floorplan check's verdict on the floorplan's
cells with the spares (46 +- 1%). Later commits add only documents and run records.

The figures below come from the sign-off runs t23-a and t23-e (88.8 MHz) and t24-a and t24-e (100 MHz), whose
layouts the release rebuild t25-r built again at commit 642cc04, and from the own checks of t25-r.

| target | specification | 88.8 MHz base | 88.8 MHz ECO | 100 MHz base | 100 MHz ECO | source |
|---|---|---|---|---|---|---|
| pixel clock, setup at ss 1.60 V 100 C | 11.26 ns or 10.0 ns, slack >= 0 | +0.279 ns | +0.264 ns | +0.369 ns | +0.354 ns | sign-off, runs t23-a, t23-e, t24-a, t24-e |
| scan shift, setup at ss | 40 ns, resets bounded to one pixel period | met | met | +0.924 ns | +0.918 ns | sign-off, same runs |
| hold at ff | >= 0 | +0.096 ns | +0.096 ns | +0.078 ns | +0.079 ns | sign-off, same runs |
| uncertainty, port budgets, drivers and loads | as each grade's locked limits | sdc, constrained and clocks checks pass | pass | pass | pass | sign-off, same runs |
| workload power at typical | at most 85 mW (88.8 MHz), 95 mW (100 MHz) | 75.8 mW | 75.9 mW | 87.5 mW | 87.6 mW | sign-off power and goals checks, same runs |
| drop-in | outline, pins and straps of release 1.1 | die 2,846.02 x 1,778.88 um; abstract equal to release 1.1's | equal | equal | equal | sign-off rebuilt and goals checks, run t24-r |
| written constraints of the 88.8 MHz grade | equal to release 1.1's | equal in both modes | | | | `make release-sdc`, run t24-r |
| utilization | 46% of the core less macros and halos | 46.16% after the scan swap | base plus 260 cells | 46.16% | base plus 269 cells | `make check-floorplan` |
| pin sides | layer bus west, tap and strobe north, register port south | 283 of 283 pins on their side | unchanged | 283 of 283 | unchanged | `make check-final`, `make eco-check` |
| static IR drop | within 3% per rail | 0.09% (1.6 mV), ideal supplies at the met5 straps | 0.09% | 0.10% (1.8 mV) | 0.10% | sign-off, same runs |
| clock tree | clock slew at most 150 ps at typical; port registers near the mean arrival | 145 ps; `pclk` 3.75 ns, skew 0.56 ns at ss; port skew 0.11 ns | unchanged tree | 133 ps; 4.18 ns, 0.56 ns; 0.14 ns | unchanged tree | sign-off clocks check, same runs |
| memory clocks | each access closed by the next edge | no closing edge missed in four bench runs, on the RTL and on both final netlists | the same | the same at 10.0 ns | the same | `make memory-clock-check`, `make memory-clock-netlists`, run t24-r |
| register port at every clock phase | the crossings at any alignment of `pclk` and `rclk` | bench at 11.26 ns sweeps the phase | the same | runs `registers`, `reset_pclk`, `reset_rclk` pass at 10.07 ns on RTL and netlist | the same | `make phase-check`, run t24-r |
| routing, DRC, LVS, antennas | clean | all pass | all pass | all pass | all pass | sign-off, same runs |
| throughput, strobe latency | one pixel per clock, at most 4 clocks | 1000 pixels per kilocycle, 4 clocks | the same | the same at 10.0 ns | the same | bench run workload |
| edge rule | ECO revision only | not present, `ID` 0x484D0114 | checked, `ID` 0x484D0214 | not present | checked | bench run eco |
| size | about 36,000 cells (ceiling 72,000) | 32,078 cells at synthesis | 32,269 | 32,078 | 32,269 | sign-off size check |
| coverage | 90% of lines and branches | 99.7%, 97.7% | 99.7%, 97.7% | 99.7%, 97.7% | 99.7%, 97.7% | sign-off coverage check |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off mutants check |
| scan chains | every flop on a chain, none across clocks | 8 chains of 1,436 or 1,437 and 91 flops, shift passes through all | the same chains | the same | the same chains | `make check-final`, `make scan-shift`, `make eco-scan-shift` |
| ECO size | at most 300 cells added or moved | | 260 added, 0 moved, 11 removed | | 269 added, 0 moved, 1 removed | sign-off frozen and goals checks, runs t23-e and t24-e |
| ECO equivalence | the ECO's netlist equal to the patched RTL | | proved | | proved | `make eco-equivalence`, sign-off equiv and rtl checks |
| masks of the ECO revision | metal and via layers alone (release 1.3's aim) | | not met: 25 layers differ, diff, poly, licon1 and li1 among them | | the same 25 layers | `make mask-diff`, run t25-r |
| spare cells | spares in the base, the ECO on spares | none (`SPARE_BANK_88.8` = 0) | none | none (`SPARE_BANK_100` = 0) | none | `make check-spares`, `make eco-check-spares`, run t25-r |
| endpoints that the ECO does not drive | base keeps the ECO's loss plus 50 ps | | 12,893 of 25,051 endpoints lose slack, at most 619 ps; each keeps its loss plus 50 ps; the ECO's own registers +0.678 ns at worst | | 12,810 lose, at most 819 ps (`prediction_checked[7]`); each keeps its loss plus 50 ps; own registers +0.416 ns at worst | `make endpoint-compare`, run t25-r |

## Closed and open

Closed:

- The spare bank and the ECO stage on spares, a setting of each grade, with the spare mix from a trial of the ECO,
  and the spare, fit, mask and endpoint checks, each seen to fail on its bad cases (runs t25-m, t25-b, t25-r).
- Specification, interface with the output timing to the edge, integration notes for both grades and both revisions,
  and the design review table in `doc/`, with rows P1 to P7 on the gated memory clocks and G1 to G5 and H1 to H4 on the
  100 MHz grade.
- RTL of every unit, with the enable rule for frames shorter than the verdict pipeline (design review row S6) and the
  gated memory clocks of release 1.1 (rows P1 to P3), each an RTL change after the freeze for a stated reason.
- The testbench and reference model, written from the interface and locked as released: eleven runs on the base
  revision, and the same runs with run eco on the ECO revision, every `pclk` output checked to the edge.
- The memory clock check, which binds a monitor to every memory port beside the testbench and fails on an access that
  its port clock does not close, on the RTL and on the final netlists of each grade.
- One set of constraints for both grades, with a table of each grade's locked figures; the 88.8 MHz grade's layouts,
  ECO and written constraints equal release 1.1's.
- The 100 MHz grade of both revisions, laid out in release 1.1's floorplan and signed off with its power goal (runs
  t24-a and t24-e), from a starting point that missed 10 ns by 0.94 ns (run t24-s) and three trial layouts (run
  t24-c). Its ECO adds 269 cells and moves none.
- The phase check, which runs the register and reset bench runs at 10.07 ns so that `rclk` meets every phase of the
  100 MHz `pclk`, and the four-state reset check on the final netlists.
- Both revisions of the 88.8 MHz grade laid out in the outline of the RTL freeze and signed off with the power goal,
  with their hand-off views. The ECO revision is a scripted change of the routed base, proved equal to the patched RTL,
  adding 260 cells and moving none (run t23-e).
- The base laid out again after two failed global routes at the channel mouths (run record t23-c).
- The clock tree and the lanes' placement, each studied with an attempt recorded and not kept (runs t21-c and t21-l).

Open:

- Release 1.3's aim, the ECO revision in metal and via layers alone on spares in the base, is not met at either grade.
  The ECO on spares missed setup on `access_rdata[8]` (88.8 MHz) and on mismatch registers and `access_rdata[8]`
  (100 MHz) in every attempt, so both grades keep release 1.2's ECO and each revision needs its own base masks (run
  record t25-b, review rows M1 to M5). The stage places the patch anew on the spare base, where the trial that sized the
  bank had placed it elsewhere, so clusters and bound cells need not agree; a stronger driver of a rare kind was missing
  near the read multiplexer; and the old read-data logic before the rebuilt bit leaves it about 3.3 ns of an 11.26 ns
  period. The 100 MHz spare mix comes from a trial of release 1.2's ECO on that grade's spare-free base, and its bank's
  placed figures were not recorded.
- The spare check reads the final netlist, which leaves out physical-only cells, so it never sees the spare diodes.
  The mask comparison counts labels, markers and text as base layers. The endpoint comparison takes the timer's own
  endpoint list at the slow corner for setup alone, not sign-off's.
- Three mutants survive on both revisions of both grades. Two remove the reset of a flip-flop (a synchronizer's second stage and a
  lane's return-valid flag) whose only sources are reset flip-flops, so with the clocks running during reset, as the
  interface requires, both hold 0 after the first edge. The third holds the reset term of a read clock gate's enable
  at 0, which no functional test can see, since the simulation model looks at the select pin; the memory clock check
  fails on it when it is applied to the wrapper.
- The memory figures of power, IR drop and timing are estimates, since the memory has a typical view only. The memory's
  closing edge is checked in zero-delay simulation, on the RTL and on the final netlists with the `pclk` port as the
  reference clock, not with the tree's delays.
- At 88.8 MHz the worst setup path (+0.279 ns) is the register read multiplexer of the configuration registers, and
  the largest clock slew at a register is 145 ps against 150. The global route of the kept base leaves 763 tracks
  within the detailed router's share at the mouths of the two middle channels.
- At 100 MHz hold has 0.078 ns to spare, against 0.096 at 88.8 MHz. The `pclk` tree is 4.18 ns deep at ss, 0.43 ns
  more than at 88.8 MHz, where the first trial layout had 3.39 ns; why the tree builder's result moved by 0.8 ns
  between layouts of nearly the same placement was not studied.
- The ECO's count depends on the base it lands on. On the three 100 MHz trial bases it added 277 cells (sign-off's
  count), 296 and 281 (the flow's counts, diodes included), and 269 by sign-off's count on the kept base, of the 300
  allowed. On the second it missed timing by 0.031 ns, until repair kept 0.4 ns of setup slack in hand (run t24-c). On release
  1.1's layout at 10 ns it costs the rebuilt read bit `access_rdata[9]` 0.503 ns (run t24-s).
- In the 88.8 MHz grade the scan inputs have a buffer only where a repair put one, since the ports are buffered before
  the chains are stitched. The 100 MHz grade stitches them through buffers; the 88.8 MHz grade keeps release 1.1's
  layout.
- The phase check's planted fault also fails at 10.0 ns, so it shows that a failing register or reset run is caught,
  not that 10.07 ns finds a fault that 10.0 ns misses, and zero-delay simulation does not test the crossings' timing.
- Lanes 0 to 3 and 5 stand mostly east of their memory, in front of its write face. The floorplan check bounds the
  lane figure at 6% at the read face and 700 um, which only catches a lane moved far off.
- DRC does not check the density rules, and static IR drop is read with ideal supplies at the met5 straps.
- A commit of shadowed settings taken by a frame shorter than the pipeline is not tested, and the bench does not say
  whether the pixel sampled on the watchdog's expiry edge counts.
- After a watchdog closure `ACTIVE` keeps the closed frame's enables until the next frame opens, so software that
  waits for a cleared `ACTIVE` bit waits for a frame start.
- The hand-off views of neither grade have been used in a chip's timing, and their timing models leave out the exceptions with
  `-to`, so they may be tighter than the block's own timing.
- The base runs accept either revision's `ID` and check the rule that goes with it, and only run eco pins revision
  0x02, so no run pins the base revision to 0x01.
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
it cannot read, the spare check of the placed netlist and the cases of the spare, fit, mask and endpoint checks, and
the 100 MHz grade's flow through detailed placement with its early sign-off and spare check.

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
the spare check of both final netlists, the GDS comparison by layer of base and ECO, the endpoint comparison in both
modes, the cases of these checks, and for the 100 MHz grade the phase check. At the end it compares the 88.8 MHz grade's written constraints with
release 1.1's (`make release-sdc`). It fails if any of them fails. A run with
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv` after a change that moves the recorded figures. Open sign-off items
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
| `scripts/` | floorplan, scan-chain and read-register checks, the timing excerpts and the power by unit of a sign-off run, the drop-in abstract and the comparison of written constraints, the spare check and fit, the GDS comparison by layer and the endpoint comparison |
| `eco/` | the functional ECO as an RTL patch, and the ECO revision's design descriptions of both grades |
| `signoff/` | sign-off configurations of both revisions at both grades, locked limits, pending items, and release 1.1's drop-in abstract and written constraints |
| `doc/` | specification, interface, integration notes, design review |
| `tests/` | bad inputs that the project's own checks must refuse, and the memory clock monitor |
| `runs/` | run table, records, pictures and the sign-off figures |
| `tools/` | everything that names the tools |
