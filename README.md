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

The picture is the routed base revision of run t23-a, which the release rebuild t23-r rebuilt unchanged: the logic
block on the west, two rows of five turned memories with their lane strips, the 210 um middle channel, and the routing
bands above and below the rows.

## Release 1.1

Release 1.1 is commit 456200e. It gates the clock of each memory port to the port's accesses, the edge after each
access and reset, which takes the workload power from 126.6 mW to 75.8 mW for the base revision and 75.9 mW for the
ECO revision, against the goal of at most 85 mW. Function, ports, pins, outline, memories and port timing are those
of release 1.0 (commit 4b357a4, README at ff1a3c0), which is the design before this change. `make signoff` in a clean
checkout of commit 456200e (run t23-r) rebuilt both revisions to GDS and their hand-off views, ran the whole sign-off
of each at the release bars and the project's own checks on both layouts, and ended with exit 0. Its verdict lines
were

    SIGNOFF PASS hawkmoth: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hawkmoth_eco: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed on both layouts, the memory clock check included. Both revisions are signed off, with the
power goal. The ECO revision adds 260 cells to the routed base and moves none, within the 300 cells added or moved
that the specification allows. The rebuild took 44 minutes, and CI passed in another clone (10 of 10 checks). Later
commits add only documents and run records. Tools, their versions and which tool runs each step
are listed in [tools/README.rst](tools/README.rst).

The figures below come from the sign-off runs t23-a (base) and t23-e (ECO), which the release rebuild t23-r reproduced
at commit 456200e, and from the own checks of t23-r.

| target | specification | base revision | ECO revision | source |
|---|---|---|---|---|
| pixel clock, setup at ss 1.60 V 100 C | 11.26 ns, slack >= 0 | +0.279 ns | +0.264 ns | sign-off, runs t23-a and t23-e |
| hold at ff | >= 0 | +0.096 ns | +0.096 ns | sign-off, runs t23-a and t23-e |
| register clock, scan shift | 20 ns, 40 ns | met in both modes at both corners | met | sign-off corners and slack checks |
| uncertainty, port budgets, drivers and loads | as the locked limits | sdc, constrained and clocks checks pass | pass | sign-off, runs t23-a and t23-e |
| workload power at typical | at most 85 mW | 75.8 mW (126.6 in release 1.0) | 75.9 mW (126.7) | sign-off power and goals checks, runs t23-a and t23-e |
| outline | 1.6:1 rectangle, fixed at RTL freeze | die 2,846.02 x 1,778.88 um (5,062,728 um²) | the same | sign-off goals check, `make check-floorplan` |
| utilization | 46% of the core less macros and halos | 46.16% after the scan swap | the base's placement with 260 cells added | `make check-floorplan`, run t23-r |
| pin sides | layer bus west, tap and strobe north, register port south | 283 of 283 pins on their side | unchanged | `make check-final`, `make eco-check` |
| static IR drop | within 3% per rail, 3 mW per memory | 0.09% (1.6 mV), supplies ideal at the met5 straps | 0.09% | sign-off, runs t23-a and t23-e |
| clock tree | clock slew at most 150 ps at typical; port registers near the mean arrival | 145 ps; `pclk` 3.75 ns, skew 0.56 ns at ss; port skew 0.11 ns | unchanged tree; 145 ps; 3.76 ns, 0.56 ns; 0.11 ns | sign-off clocks check, runs t23-a and t23-e |
| memory clocks | each access closed by the next edge | 16,849, 1,742, 11,020 and 2,276 closing edges in four bench runs, none missed | the same RTL gating | `make memory-clock-check` |
| routing, DRC, LVS, antennas | clean | all pass, no router violation | all pass | sign-off, runs t23-a and t23-e |
| throughput | one pixel per clock | 1000 pixels per kilocycle | the same | bench run workload |
| strobe latency | at most 4 clocks | 4 clocks | 4 clocks | bench run workload |
| outputs to the cycle | the edges of the interface's output timing | `fail_vec`, `irq` and `fault_strobe` checked to the edge in every run | the same | bench, all runs |
| frames shorter than the pipeline | every active telltale's fault reported | frames of 1 to 13 pixels and glitches checked | the same | bench run frames |
| edge rule | ECO revision only | not present, `ID` 0x484D0114 | checked at tolerances 0 to 255, `ID` 0x484D0214 | bench run eco |
| size | about 36,000 cells (ceiling 72,000) | 32,078 cells at synthesis | 32,269 | sign-off size check, runs t23-a and t23-e |
| coverage | 90% of lines and branches | 99.7%, 97.7% | 99.7%, 97.7% | sign-off, run t23-r; base in CI |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20; 9 of 9 hand mutants of the edge compare | sign-off, runs t23-a and t23-e; `make eco-mutants` |
| template read registers | within 100 um of `dout1` (design review R2) | 0 of 320 over 100 um, farthest 23.4 um | unchanged | `make read-registers` |
| scan chains | every flop on a chain, none across clocks | 8 chains of 1,436 or 1,437 and 91 flops, shift passes through all | the same chains | `make check-final`, `make scan-shift`, `make eco-scan-shift` |
| ECO size | at most 300 cells added or moved | | 260 added, 0 moved, 11 removed | sign-off frozen and goals checks, run t23-e |
| ECO equivalence | the ECO's netlist equal to the patched RTL | | proved, and sign-off's equiv and rtl pass | `make eco-equivalence`, run t23-e |

## Closed and open

Closed:

- Specification, interface with the output timing to the edge, integration notes for both revisions, and the design
  review table in `doc/`, with rows P1 to P7 on the gated memory clocks.
- RTL of every unit, with the enable rule for frames shorter than the verdict pipeline (design review row S6) and the
  gated memory clocks of release 1.1 (rows P1 to P3), each an RTL change after the freeze for a stated reason.
- The testbench and reference model, written from the interface and locked as released: eleven runs on the base
  revision, and the same runs with run eco on the ECO revision, every `pclk` output checked to the edge.
- The memory clock check, which binds a monitor to every memory port beside the testbench and fails on an access that
  its port clock does not close.
- Both revisions laid out in the outline of the RTL freeze and signed off with the power goal, with their hand-off
  views. The ECO revision is a scripted change of the routed base, proved equal to the patched RTL, adding 260 cells
  and moving none (run t23-e).
- The base laid out again after two failed global routes at the channel mouths (run record t23-c).
- The clock tree and the lanes' placement, each studied with an attempt recorded and not kept (runs t21-c and t21-l).

Open:

- Three mutants survive on both revisions. Two remove the reset of a flip-flop (a synchronizer's second stage and a
  lane's return-valid flag) whose only sources are reset flip-flops, so with the clocks running during reset, as the
  interface requires, both hold 0 after the first edge. The third holds the reset term of a read clock gate's enable
  at 0, which no functional test can see, since the simulation model looks at the select pin; the memory clock check
  fails on it when it is applied to the wrapper.
- The memory figures of power, IR drop and timing are estimates, since the memory has a typical view only, and the
  memory's closing edge is checked in simulation on the RTL, not on the netlists.
- The worst setup path (+0.279 ns) is the register read multiplexer of the configuration registers, 0.81 ns slower
  than in release 1.0 through the new placement, and the largest clock slew at a register is 145 ps against 150.
- The global route of the kept base leaves 763 tracks within the detailed router's share, against 336 in release 1.0,
  at the mouths of the two middle channels, where three lanes share a strip.
- Lanes 0 to 3 and 5 stand mostly east of their memory, in front of its write face. The floorplan check bounds the
  lane figure at 6% at the read face and 700 um, which only catches a lane moved far off.
- DRC does not check the density rules, and static IR drop is read with ideal supplies at the met5 straps.
- A commit of shadowed settings taken by a frame shorter than the pipeline is not tested, and the bench does not say
  whether the pixel sampled on the watchdog's expiry edge counts.
- After a watchdog closure `ACTIVE` keeps the closed frame's enables until the next frame opens, so software that
  waits for a cleared `ACTIVE` bit waits for a frame start.
- The hand-off views have not been used in a chip's timing, and their timing models leave out the exceptions with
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
the memory clock check, and the scan shift simulation through every chain.

`make signoff` rebuilds both revisions from a clean checkout to GDS and their hand-off views (`build/views/base` and
`build/views/eco`), runs the whole sign-off of each configuration at the release bars (`signoff run
signoff/hawkmoth.toml --release` and `signoff run signoff/hawkmoth_eco.toml --release`), and then the project's own
checks on both layouts: the scan shift simulation through each final netlist, the four-state reset check, the memory
clock check, the floorplan check with its utilization and outline verdicts, the floorplan, grid, chain and lane check of each final layout, the
read-register check of each, the equivalence of the ECO's netlist with the patched RTL, the check of the ECO's
frozen exceptions and the ECO's cone check on its small cases. It fails if any of them fails. A run with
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
| `constraints/` | SDC by mode (`func`, `shift`), the flow's SDC and the constraints of the timing models |
| `flow/` | floorplan, grid, scan, placement, routing, ECO, picture and view scripts and settings |
| `scripts/` | floorplan, scan-chain and read-register checks, the timing excerpts and the power by unit of a sign-off run |
| `eco/` | the functional ECO as an RTL patch, and the ECO revision's design description |
| `signoff/` | sign-off configurations of both revisions, locked limits and pending items |
| `doc/` | specification, interface, integration notes, design review |
| `tests/` | bad inputs that the project's own checks must refuse, and the memory clock monitor |
| `runs/` | run table, records, pictures and the sign-off figures |
| `tools/` | everything that names the tools |
