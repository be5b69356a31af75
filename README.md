# Chilkat-RTR

`chilkat_rtr` is the inter-chip router of a pod accelerator whose 4,096 chips form a
16x16x16 torus. Each chip carries one router with six network ports (X, Y and Z, each
direction) to the link-layer controllers, one local port to the on-die NoC, a PHY sideband
for link power and an APB register port on its own 100 MHz clock. The links are credit-based
wormhole links of 128-bit flits with four virtual channels, two traffic classes each split
into a dateline pair. Packets follow minimal dimension-order routes (Z, then Y, then X) and
turn the long way round a ring when a down-link table or the link state says so. The block is
one flat ASAP7 macro at 1.0625 GHz (941 ps) with twelve `fakeregfile_128x64` flit buffers and
one `fakeram7_256x32` down-link table, built on the approved cell list.

The block is **not signed off**. It has been taken through detailed placement; the clock
tree, routing, GDS and a whole sign-off run are still to come.

![chilkat_rtr after detailed placement](runs/images/place.png)

The picture shows the placed block (run 6, [runs/r04_placed_timing_met.rst](runs/r04_placed_timing_met.rst)): X flit buffers on the west edge, Z on the
east, the Y pairs along the north edge and the down-link table on the south edge. Registers
are coloured by unit: X inputs blue, Y inputs green, Z inputs purple, injection orange,
ejection yellow, allocators red, output registers cyan, register block and link power
brown. Grey is logic that synthesis did not name.

## Targets and results

The table gives each target of the specification against the latest measurement and the run
that made it. Runs are listed in [runs/runs.rst](runs/runs.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 941 ps (1.0625 GHz) | WNS +0.9 ps, TNS 0 after detailed placement, ideal clocks, 5% derates (10% on the macros), 28 ps uncertainty | 6 |
| throughput | at least 952 Gb/s over seven ports | 952.18 Gb/s (`FIGURE throughput_gbps`, workload run) | 6 |
| header latency, network pin to pin | at most 7 cycles | 6 cycles (`FIGURE head_latency_cycles`) | 6 |
| don't-use instances | 0 in every netlist | 0 of 69,735 in synthesis and 0 of 75,403 after placement; later netlists are not built yet | 6 |
| SLVT share | at most 25% of instances | 0.6% of placed cells | 6 |
| static IR drop | at most 3% per rail | not measured: the block is not routed | none |
| size | about 50,000 placed cells | 71,282 placed cells (69,735 synthesised), missed | 6 |
| utilization | 48% at the start | 48% at the floorplan, 53.0% after placement | 6 |
| outline | rectangle, 1.4:1 | core 140.02 x 196.29 um (1.402), die 144.34 x 200.61 um, not yet frozen | 6 |
| port budgets and uncertainty | 470, 330, 420 ps and 4.0 ns; 28 and 8 ps | in both modes' SDC; `signoff run --early` passes sdc, constrained and exceptions | 6 |
| scan | full scan, shift at 100 MHz on both clocks | 16 chains stitched by location (15 of 981 or 982 flops on `clk_core`, 89 on `clk_apb`); 6 reset-synchroniser flops have no scan twin; no shift simulation yet | 6 |
| bench mutants | 85% of 30 and 70% of 20 control | 90% (27 of 30) and 95% (19 of 20) | bench of `610faa1` |
| bench coverage | 90% of lines and of branches | 99.4% of lines and 94.6% of branches | bench of `610faa1` |

Run 6 is the CI flow on a clean checkout of commit `ba6bd50` (RTL of `f823979`,
`LOCAL_FIFO_DEPTH` = 8). The RTL has not changed since.

## Open items

Everything below is listed in `signoff/pending` or in the run records.

- The clock tree, timing repair after it, hold at the fast corner, routing, GDS and a whole
  sign-off run have not been made, so nothing is signed off.
- The design is about 1.4 times the planned 50,000 cells. Each step of `LOCAL_FIFO_DEPTH`
  costs about 2,750 cells, and 8 is the floor for one flit per cycle with packets of every
  length ([runs/r01_trial_synthesis.rst](runs/r01_trial_synthesis.rst)).
- The Murphi link model fails nine cases of the link-reset credit rules that the interface
  specification and the RTL follow (a far-end reset while a link sleeps, a second fall during a
  pending reset, a down link that sleeps before its credits return, and others). The model
  passes with a credit-epoch rule, which is a change of architecture still to be reviewed and
  made. The cases are in the specification, section 10.4, and as stimulus in `tests/cases/`.
- Three mutants and one control mutant survive the bench (a VC allocator release flag, an
  arbiter's reset value, a VC queue's next-entry flag and an output unit's link-reset latch),
  above the bars but without a better test yet.
- No scan shift simulation, clock skew and insertion-delay report, or IR-drop run exists yet.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on every landing (about 40 minutes): sign-off's lock, design, bench, coverage and mutants groups, the reference-model tests and the four-state run, side by side with the flow through placement, its floorplan, scan, reset-tree and approved-list checks, the checks' own failure cases, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, scan swap and stitching, global and detailed placement into `build/chilkat_rtr/` |
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | the clock tree with the macro taps and post-tree repair, global routing with repair, detailed routing, filler and extraction, and the GDS |
| `make signoff` | every stage to GDS, then `signoff run signoff/chilkat_rtr.toml` in both modes at both corners and the project's own checks: the don't-use check of every netlist, the SLVT share, the floorplan and utilisation check of the routed block, the clock report, the scan shift simulation and the four-state run (hours, outside CI) |
| `make views` | the hand-off views: LEF abstract, Liberty per corner (one session each), netlist, SPEF, SDC of both modes, GDS and the don't-use list |
| `make scan-shift NETLIST=...` | traces every scan chain of a gate-level netlist and shifts it in Verilator |
| `make picture`, `make picture-final` | the layout picture of the placed or the routed block |
| `make model` | the Murphi models of the link protocol and the allocation pipeline (outside CI, about five minutes) |
| `make lint` | Verilator lint of the RTL |

The project needs these tools, all installed on the build machine: the machine's `signoff`
command, which is the project's sign-off (only SIGNOFF PASS is signed off); OpenROAD with the
ASAP7 platform of OpenROAD-flow-scripts; Yosys with read_slang; Verilator; Icarus Verilog;
KLayout; Python 3 with numpy; and rumur (Debian package) for `make model`. The block is flat,
so there is no separate flat timing run: sign-off's own timing is the flat timing. The header
latency target is held by sign-off's goal on the bench figure `head_latency_cycles`.

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, top `chilkat_rtr` |
| `tb/` | the self-checking testbench and the behavioural models of the two macros |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, grid, scan, placement, clock tree, routing, finishing and view scripts, driven by `flow/flow.mk` |
| `scripts/` | the don't-use list and its checks, the SLVT share, the floorplan and reset-tree checks, the clock report, the scan shift simulation, the four-state run and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, the interface, the design review and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | inputs that the checks and the bench read, and model counterexample traces |
