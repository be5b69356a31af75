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

The head holds revision B of the RTL (for release 2.0), which takes in engineering change 1 of
release 1.3 and fixes both errata of revision A (a lost link is retired with OVERRIDE.lost
without a core reset, and every packet caught at a link fall is counted in FLUSHED). Five
faults of revision B's first RTL are mended: a flit granted before a two-cycle fall of
`phy_<d>_active` no longer reaches the pins after it, a VC queue keeps one flit per cycle
whichever heads inherit their output VC and whichever need a new one (two mends), no flit
leaves in WAKING after OVERRIDE.down is cleared, and a core reset pulse of any width is seen
by the APB side at any `clk_apb` rate. Run 26 laid out the head's RTL from an empty build
folder and is signed off (SIGNOFF PASS, recorded in
[runs/r19_inherit_turnover.rst](runs/r19_inherit_turnover.rst)). `make release` was not run, since
items stay open in the pending list (below) and the release bars allow none. Release 1.3 (revision A with
engineering change 1, signed off from run 21) stays buildable from commit c5acd67, and release
1.2 from 1b8de03. The scripts, patches and sign-off configuration of engineering change 1
(`eco/eco1/`, `flow/eco1*.tcl`, `signoff/chilkat_rtr_eco1.*`, `scripts/gds_layer_diff.py`,
`tests/cases/spare_eco1_faults.tcl`) stay in the tree, outside the build and CI; they run at
commit c5acd67 with its `make eco1-*` targets. The release notes of every release are in
`doc/release*.rst`.

![chilkat_rtr after routing](runs/images/final.png)

The picture shows run 26's routed block without its filler: X flit buffers on
the west edge, Z on the east, the Y pairs along the north edge and the down-link table on the
south edge, with the M6 (blue) and M7 (red) supply straps. Registers are coloured by unit: X
inputs blue, Y inputs green, Z inputs purple, injection orange, ejection yellow, allocators
red, output registers cyan, register block and link power brown. The black marks are the
spare cell groups.

## Targets and results

The table gives each target of the specification against the latest measurement and the run
that made it. Layout figures are of run 26 and its sign-off run, on the head's RTL. Bench
figures are of the head (`signoff run --only lock,design,bench,coverage,mutants`). The runs are listed in [runs/runs.rst](runs/runs.rst), and release 1.3's
figures are in its release notes.

| target | specification | measured |
|---|---|---|
| core clock, SS 0.63 V 100 C | 941 ps (1.0625 GHz) | WNS +9.1 ps at SS, +111.3 ps at TT, +169.6 ps at FF in `func`, outputs included (the worst at each corner is the core reset's path to `link_yp_tx_valid`; register to register +10.0 ps at SS); shift +873.2 ps at SS |
| hold | 8 ps uncertainty | WNS +21.8 ps at SS, +14.5 ps at TT, +6.6 ps at FF, both modes |
| throughput | at least 952 Gb/s over seven ports, one flit per port per cycle | 952.18 Gb/s (`FIGURE throughput_gbps`, workload run); `vc_turnover_rate` and `inherit_turnover_rate` 1.000 flit per cycle on every part, whether each head needs a new VC or follows a one-flit packet that inherits (0.332 on run 23's RTL and 0.666 to 0.880 on run 25's) |
| header latency, network pin to pin | at most 7 cycles | 6 cycles (`FIGURE head_latency_cycles`) |
| ports after a core reset | no transfer before firmware's CTRL write | none: `configure_gate` passes on the RTL and both netlists, and fails on release 1.2's RTL |
| lost link | LINK_STATE DOWN, wake request low and no VC held by max(W, F) + 4 edges; every packet counted once | `lost_link`, `lost_under_load`, `lost_states`, `lost_then_down`, `lost_sweep`, `lost_flood` pass; each fails on revision A |
| packets at a link fall | every packet delivered, discarded or flushed, no allowance | `fall_single_flits`, `fall_tails` and `fall_two_cycles` exact; the first two fail on revision A, the third on run 23's RTL |
| don't-use instances | 0 in every netlist | 0 in all eight netlists, synthesis to final, and in the hand-off netlist |
| SLVT share | at most 25% of instances | 3.5% (3,439 of 98,414) in the final netlist |
| static IR drop | at most 3% per rail | 2.06% (14.4 mV) on the worse rail |
| slew, capacitance, fanout | Liberty's limits (slew 320 ps), clock pins 60 ps at TT | no pin over a limit in either mode at any corner; worst register clock slew 57.4 ps at TT |
| port skew | port registers within 5% of the period or 30 ps of their mean, at every corner | sign-off's clock check passes (`port_skew_ns` 67.0 ps); at SS the port registers are clocked from 328.5 to 382.2 ps about a mean of 352.1 ps, at most 30.1 ps from it and within 5% of the period (47 ps) |
| size | about 80,000 placed cells (corrected plan) | 98,414 standard cells, 1,176 of them spares; 82,197 synthesised; missed (`signoff/pending`) |
| utilization and outline | 48% at the start; 1.4:1, frozen | 63.7% routed; core 140.78 x 197.10 um, unchanged |
| routing | no violation | 0 after detailed routing (7 passes) and 0 markers after each ECO pass's routing round; sign-off's routing check, DRC and LVS pass |
| scan | full scan, shift at 100 MHz on both clocks | 16 chains (15 of 1,059 or 1,060 flops on `clk_core`, 88 on `clk_apb`); the shift simulation passes on the final netlist from 3 seeds |
| scan enable | 3.0 ns budget in `shift` against both clocks | timed against both clocks in the shift SDC and met in sign-off's shift mode |
| timing models | no port more than 2 ps optimistic or 10 ps pessimistic in the chip's context | within the tolerance at SS, TT and FF: at most 7.9 ps pessimistic, none optimistic |
| bench mutants and coverage | 85% of 30 and 70% of 20 control; 90% of lines and branches | 30 of 30 and 19 of 20 at the head, whose one survivor no bench case can show (R19 record); 99.28% of lines and 95.42% of branches |

## Open items

Each item below is listed in `signoff/pending` or in the run records.

- Run 26 has 98,414 standard cells against about 80,000 planned. The VC turnover adds about
  8,100 synthesised cells, and the final netlist holds 4,981 hold buffers, 9,668 repair
  buffers and 1,694 clock tree cells.
- The ECO stage's end check, that every net with a wire before repair still has one, has not
  been seen to fail on a bad database, and its restore of a wire that repair took did not run
  in run 26 (R19 record).
- For a core reset shorter than about one `clk_apb` cycle, STATUS reads 1 only during the
  aborted access, so a STATUS read after its PSLVERR returns 0; a second core reset within
  about two APB cycles of the first clearing can clear STATUS early.
- Sign-off's equivalence check rested 60 of 50,747 compare points on random cycles in run 26.
- Revision B's mended RTL has been built on one machine only.
- The macros have typical-corner views only, so power, IR and the macro paths are estimates.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on every landing: sign-off's lock, design, bench, coverage and mutants groups, the reference-model tests and the four-state run, side by side with the flow through placement, its floorplan, scan, reset-tree, spare-cell and approved-list checks, the checks' own failure cases, and `signoff run --early` on the placed database |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow into `build/chilkat_rtr/`, stage by stage |
| `make signoff` | every stage to GDS, the hand-off views, `signoff run` on `signoff/chilkat_rtr.toml` and the project's own checks of the final netlist (hours, outside CI); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make release` | `signoff run --release` on the same build |
| `make views` | the hand-off views, with the abstract's pin check and the models timed in a parent against the final netlist; `make views-copy` copies the abstract and models into `views/` |
| `make scan-shift NETLIST=...` | traces every scan chain of a gate-level netlist and shifts it in Verilator |
| `make picture`, `make picture-final` | the layout picture of the placed or the routed block |
| `make model` | the Murphi models of the link protocol and the allocation pipeline, and the variant that must fail (outside CI, about eight minutes) |
| `make stage-hashes` | the checksum of every stage's output and view, to compare two builds of one commit |

The project needs these tools, all installed on the build machine: the machine's `signoff`
command, which is the project's sign-off (only SIGNOFF PASS is signed off); OpenROAD with the
ASAP7 platform of OpenROAD-flow-scripts; Yosys with read_slang; Verilator; Icarus Verilog;
KLayout with its Python module; Python 3 with numpy; and rumur (Debian package) for
`make model`. The block is flat, so sign-off's own timing is the flat timing. The header
latency target is held by sign-off's goal on the bench figure `head_latency_cycles`.

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL of revision B, one module per file, top `chilkat_rtr` |
| `tb/` | the self-checking testbench and the behavioural models of the two macros |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the flow scripts, driven by `flow/flow.mk` |
| `scripts/` | the project's own checks, the scan shift simulation, the four-state run and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, the interface, the design review, the integration notes and the release notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `views/` | the LEF abstract and Liberty models of the current build, held by sign-off's rebuilt check |
| `tests/` | inputs that the checks and the bench read, and model counterexample traces |
