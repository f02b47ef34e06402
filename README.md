# Hawkmoth-TTV

Hawkmoth-TTV is the warning-telltale verifier of an instrument-cluster SoC. It samples the four ARGB planes of the
display controller's blender and the blended pixel twelve clocks later, predicts each output pixel through three
over-blend stages, and checks twenty 64x64 telltale rectangles against templates held in ten
`sky130_sram_2kbyte_1rw1r_32x512_8` memories. Per-telltale mismatch counters give a frame verdict (`fail_vec`), a fault
strobe and an interrupt. A safety island configures it over a 32-bit request/acknowledge register port on its own clock.
The block is one flat sky130hd level, `hawkmoth`, with a 88.8 MHz pixel clock (`pclk`) and a 50 MHz register clock
(`rclk`). It is delivered in two revisions: the base revision, and the ECO revision, whose edge-class pixels count as
mismatches beyond twice the tolerance. The ECO revision is a change of the base revision's routed layout.

<img src="runs/hawkmoth_route.png" alt="routed layout" width="500">

The picture is the routed base revision of run t21-r, which run t22-r rebuilt unchanged: the logic block on the west,
two rows of five turned memories with their lane strips, the 210 um middle channel, and the routing bands above and
below the rows.

## Release 1.0

Release 1.0 is commit 4b357a4. `make signoff` in a clean checkout of that commit (run t22-r) rebuilt both revisions to
GDS and their hand-off views, ran the whole sign-off of each at the release bars and the project's own checks on both
layouts, in 55 minutes, and ended with exit 0. Its verdict lines were

    SIGNOFF PASS hawkmoth: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hawkmoth_eco: 31 passed; not applicable: rebuilt, levels, faults

and every own check passed on both layouts. Both revisions are signed off. The ECO revision adds 274 cells to the
routed base and moves none, within the 300 cells added or moved that the specification allows. Later commits add
documents, run records, and a check of hand mutants of the ECO's edge compare (`make eco-mutants`), which `make signoff`
does not run. An earlier rebuild of commit 1da4070 (run t21-r) signed the base revision off and failed the ECO revision
on its cell count, 341. Tools, their versions and which tool runs each step are listed in
[tools/README.rst](tools/README.rst).

The figures below come from the sign-off runs t21-a (base) and t22-e (ECO), which the release rebuild t22-r reproduced
at commit 4b357a4 (the same flow figures, ECO counts and timing excerpts).

| target | specification | base revision | ECO revision | source |
|---|---|---|---|---|
| pixel clock, setup at ss 1.60 V 100 C | 11.26 ns, slack >= 0 | +1.089 ns | +0.844 ns | sign-off, runs t21-a and t22-e |
| hold at ff | >= 0 | +0.096 ns | +0.096 ns | sign-off, runs t21-a and t22-e |
| register clock, scan shift | 20 ns, 40 ns | met in both modes at both corners | met | sign-off corners and slack checks |
| uncertainty, port budgets, drivers and loads | as the locked limits | sdc, constrained and clocks checks pass | pass | sign-off, runs t21-a and t22-e |
| outline | 1.6:1 rectangle, fixed at RTL freeze | die 2,846.02 x 1,778.88 um (5,062,728 um²) | the same | sign-off goals check, `make check-floorplan` |
| utilization | 46% of the core less macros and halos | 46.05% after the scan swap (runs t21-r and t22-r) | the base's placement with 274 cells added | `make check-floorplan` |
| pin sides | layer bus west, tap and strobe north, register port south | 283 of 283 pins on their side | unchanged | `make check-final`, `make eco-check` |
| static IR drop | within 3% per rail, 3 mW per memory | 0.23% (4.2 mV), supplies ideal at the met5 straps | 0.23% | sign-off, runs t21-a and t22-e |
| clock tree | clock slew at most 150 ps at typical; port registers near the mean arrival | 138 ps; `pclk` 4.67 ns, skew 0.56 ns at ss; port skew 0.21 ns | unchanged tree; 138 ps; 4.67 ns, 0.59 ns; 0.21 ns | sign-off clocks check, runs t21-a and t22-e |
| routing, DRC, LVS, antennas | clean | all pass, no router violation | all pass | sign-off, runs t21-a and t22-e |
| throughput | one pixel per clock | 1000 pixels per kilocycle | the same | bench run workload |
| strobe latency | at most 4 clocks | 4 clocks | 4 clocks | bench run workload |
| outputs to the cycle | the edges of the interface's output timing | `fail_vec`, `irq` and `fault_strobe` checked to the edge in every run | the same | bench, all runs |
| frames shorter than the pipeline | every active telltale's fault reported | frames of 1 to 13 pixels and glitches checked | the same | bench run frames |
| edge rule | ECO revision only | not present, `ID` 0x484D0114 | checked at tolerances 0 to 255, `ID` 0x484D0214 | bench run eco |
| size | about 36,000 cells (ceiling 72,000) | 32,058 cells at synthesis | 32,487 | sign-off size check, runs t21-a and t22-e |
| coverage | 90% of lines and branches | 99.7%, 97.7% | 99.7%, 97.7% | sign-off, runs t21-a and t22-e; base in CI |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20; 9 of 9 hand mutants of the edge compare | sign-off, runs t21-a and t22-e; base in CI; `make eco-mutants` |
| template read registers | within 100 um of `dout1` (design review R2) | 0 of 320 over 100 um | unchanged | `make read-registers` |
| scan chains | every flop on a chain, none across clocks | 8 chains, shift passes through all | the same chains | `make check-final`, `make scan-shift`, `make eco-scan-shift` |
| ECO size | at most 300 cells added or moved | | 274 added, 0 moved, 1 removed | sign-off frozen and goals checks, run t22-e |
| ECO equivalence | the ECO's netlist equal to the patched RTL | | proved, and sign-off's equiv and rtl pass | `make eco-equivalence`, run t22-e |

## Closed and open

Closed:

- Specification, interface with the output timing to the edge, integration notes for both revisions, and the design
  review table in `doc/`.
- RTL of every unit, with the enable rule for frames shorter than the verdict pipeline (design review row S6, an RTL
  change after the freeze at df1a03b, now frozen at e15299c).
- The testbench and reference model, written from the interface: eleven runs on the base revision, and the same runs
  with run eco on the ECO revision, every `pclk` output checked to the edge.
- The base revision laid out and signed off, with its hand-off views.
- The ECO revision as a scripted change of the routed base, proved equal to the patched RTL, with its own sign-off
  configuration and hand-off views. It adds 274 cells and moves none, within the limit of 300 (run t22-e); run record
  t22-x sets out how the count came down from the 341 of the first ECO (run t21-e).
- The clock tree and the lanes' placement, each studied with an attempt recorded and not kept (runs t21-c and t21-l).
- No mutant of sign-off's draw on the ECO revision landed in the changed compare; nine hand mutants of the compare and
  its decode each fail bench run eco (`make eco-mutants`).

Open:

- Two mutants survive on both revisions. They remove the reset of a flip-flop (a synchronizer's second stage and a
  lane's return-valid flag) whose only sources are reset flip-flops, so with the clocks running during reset, as the
  interface requires, both hold 0 after the first edge.
- Lanes 0 to 3 and 5 stand mostly east of their memory, in front of its write face. The floorplan check bounds the
  lane figure at 6% at the read face and 700 um, which only catches a lane moved far off.
- DRC does not check the density rules, and static IR drop is read with ideal supplies at the met5 straps.
- Setup and hold on paths through the memories are estimates, since the memory has a typical timing view only.
- A commit of shadowed settings taken by a frame shorter than the pipeline is not tested, and the bench does not say
  whether the pixel sampled on the watchdog's expiry edge counts.
- After a watchdog closure `ACTIVE` keeps the closed frame's enables until the next frame opens, so software that
  waits for a cleared `ACTIVE` bit waits for a frame start.
- The hand-off views have not been used in a chip's timing.
- The base runs accept either revision's `ID` and check the rule that goes with it, and only run eco pins revision
  0x02, so no run pins the base revision to 0x01.
- The bench's runs take about 33 to 35 s together against the 40 s over which the sign-off command notes that its
  gate-level and mutant runs grow slow; the ECO revision's took 42 s in run t22-e on a loaded machine, and 44 s once
  before.
- The ECO's cone step (`flow/eco_cones.tcl`) refuses a reference with registers that have an enable or a synchronous
  reset, and cones through memories, latches or clock gates; a patch function whose inputs are not all registers of
  the database, or whose fixed inputs are not among them, falls back to a copy of the gates. Its check runs one passing
  and one refused case.

## Building and testing

The test command, which CI runs, is

    make ci

`.ci/run` installs what the checks use and runs each check of `make ci` as a step of its own, counting what ran and
passed: the sign-off command's lock, design, bench, mutant and coverage checks of the base revision, synthesis and the
flow through detailed placement with its scan and read-register steps, equivalence of the placed netlist with the RTL,
the early sign-off of the placed design, the floorplan check with its misplaced-macro and misplaced-lane cases, the
read-register check, the four-state reset check, one bench run on the RTL from a random start state with a fixed seed,
and the scan shift simulation through every chain.

`make signoff` rebuilds both revisions from a clean checkout to GDS and their hand-off views (`build/views/base` and
`build/views/eco`), runs the whole sign-off of each configuration at the release bars (`signoff run
signoff/hawkmoth.toml --release` and `signoff run signoff/hawkmoth_eco.toml --release`), and then the project's own
checks on both layouts: the scan shift simulation through each final netlist, the four-state reset check, the floorplan
check with its utilization and outline verdicts, the floorplan, grid, chain and lane check of each final layout, the
read-register check of each, the equivalence of the ECO's netlist with the patched RTL, the check of the ECO's
frozen exceptions and the ECO's cone check on its small cases. It fails if any of them fails. A run with
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv` after a change that moves the recorded figures. Open sign-off items
stand in `signoff/pending`, which is empty. `make excerpts` prints the timing excerpts of the last whole sign-off for a run record.
`make eco-mutants` runs bench run eco on nine hand mutants of the ECO's edge compare, each of which must fail it.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit in
`$PDK_ROOT`, OpenROAD, KLayout, Verilator and Yosys (which cuts the patched RTL into cones for the layout ECO), and the
four tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step.
Only `SIGNOFF PASS` of the sign-off command signs a revision off.

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, four-state reset check, scan shift bench |
| `constraints/` | SDC by mode (`func`, `shift`), the flow's SDC and the constraints of the timing models |
| `flow/` | floorplan, grid, scan, placement, routing, ECO, picture and view scripts and settings |
| `scripts/` | floorplan, scan-chain and read-register checks, and the timing excerpts of a sign-off run |
| `eco/` | the functional ECO as an RTL patch, and the ECO revision's design description |
| `signoff/` | sign-off configurations of both revisions, locked limits and pending items |
| `doc/` | specification, interface, integration notes, design review |
| `tests/` | bad inputs that the project's own checks must refuse |
| `runs/` | run table, records, pictures and the sign-off figures |
| `tools/` | everything that names the tools |
