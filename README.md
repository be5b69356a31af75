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

Release 1.0 was signed off from run 12 (commit `84bff9b`, SIGNOFF PASS in the whole and the
release runs, [doc/release.rst](doc/release.rst)). A clean build of its commit on a second
machine did not repeat it: it took 244 minutes and ended in `SIGNOFF FAIL chilkat_rtr (not
signed off): 29 passed; failed: rebuilt`, because its Liberty models differed from the
committed ones, and its setup WNS at SS was +5.3 ps against run 12's +13.7 ps. The builds
parted at detailed placement, whose mirroring pass visits cells in an order set by memory
addresses ([runs/r12_release_1_1.rst](runs/r12_release_1_1.rst), section 1).

Release 1.1 was built by run 13 from a clean checkout, with the mirroring pass removed, time
stamps cleared from the SPEF and the GDS, 1,120 spare cells for metal-only changes, an ECO
stage that patches the routed block and late and early timing models that are checked port by
port in the chip's context. It was signed off after its final stage gained a clock slew swap
and was run again ([doc/release_1_1.rst](doc/release_1_1.rst)). Run 14 repeated run 13 bit for
bit, but a third build (run 16) parted from both at tree repair, whose macro clock taps were
taken in an order set by memory addresses.

Release 1.2 fixes that order and routes the ECO's changed nets with every other net held as
fixed metal, clearing the router's markers at the new wires in further rounds. Run 17 built it
from tree repair on, at the pinned thread counts, on run 16's earlier stages, which the change
leaves as they were, and `make signoff SIGNOFF_FLAGS=--record JOBS=10` ended in
`SIGNOFF PASS chilkat_rtr: 29 passed; not applicable: frozen, antenna, levels, faults, record`,
with setup met by 14.0 ps at SS and hold by 5.2 ps at FF in both modes, 1.97% IR drop on VSS
and 1.86% on VDD, and no router, DRC or LVS violation. Its ECO changed 8 cells and 17 nets and
kept 86,080 of the 86,082 other routed nets, in 11.8 minutes against release 1.1's 31. The
project's own checks pass on the final netlist, and the one target still missed is the cell
count, 85,229 placed standard cells with 1,120 spares against about 80,000, which stands in
`signoff/pending`. Release 1.2 is made from that run: the release run on the same database
(`--release`) ended in `SIGNOFF PASS chilkat_rtr: 30 passed; not applicable: frozen, antenna,
levels, faults`. [doc/release_1_2.rst](doc/release_1_2.rst) gives the views'
checksums, and [runs/r13_held_wires.rst](runs/r13_held_wires.rst) the record.

![chilkat_rtr after routing](runs/images/final.png)

The picture shows the routed block of run 17 without its filler: X flit buffers on the west
edge, Z on the east, the Y pairs along the north edge and the down-link table on the south
edge, with the M6 (blue) and M7 (red) supply straps, which cross the whole block. Registers
are coloured by unit: X inputs blue, Y inputs green, Z inputs purple, injection orange,
ejection yellow, allocators red, output registers cyan, register block and link power brown.
The black marks are the spare cell groups, denser over the control logic. Grey is logic that
synthesis did not name.

## RTL freeze

The RTL is frozen at the commit that adds this section. It holds the credit-epoch link
protocol, two-sided sleep, the local ready handshake, the down override that waits for routed
heads and the clocked reset distribution, reviewed as rows 13 to 18 of the design review. From
here on an RTL change needs a reason from a report, a review or a failing test, written in its
commit message. One such change has been made since: the idle-timer clock gate of each link
now opens on terms that come straight from flops, because run 9's sign-off missed setup by
8.4 ps into its enable, and the idle count is the same in every cycle. The outline is fixed
with it: core 140.78 x 197.10 um (aspect 1.400), die 145.10 x 201.42 um (aspect 1.388), as the
floorplan of run 9 built it for the frozen RTL, and the floorplan script sets it directly
(2,607 sites by 730 rows).

## Targets and results

The table gives each target of the specification against the latest measurement and the run
that made it. Runs are listed in [runs/runs.rst](runs/runs.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 941 ps (1.0625 GHz) | WNS +14.0 ps at SS, +145.0 ps at TT, +215.2 ps at FF in `func`, outputs included, TNS 0; shift +771.1 ps at SS; sign-off's extraction, 5% derates (10% on the macros), 28 ps uncertainty | 17 |
| hold | 8 ps uncertainty | WNS +17.9 ps at SS, +12.7 ps at TT, +5.2 ps at FF, in both modes, TNS 0 | 17 |
| throughput | at least 952 Gb/s over seven ports | 952.18 Gb/s (`FIGURE throughput_gbps`, workload run) | 17 (bench) |
| header latency, network pin to pin | at most 7 cycles | 6 cycles (`FIGURE head_latency_cycles`) | 17 (bench) |
| don't-use instances | 0 in every netlist | 0 in each of the seven netlists from synthesis to the final one | 17 |
| SLVT share | at most 25% of instances | 1.3% (1,124 of 85,229 standard cells) in the final netlist | 17 |
| static IR drop | at most 3% per rail | 1.97% (13.8 mV) on VSS and 1.86% (13.0 mV) on VDD, at a macro clock buffer near the north edge (x 107.8 um) | 17 |
| power, workload run | no target; 3.5 and 1.5 mW added per macro for IR | 144.4 mW, of which 117.5 mW in the macros (estimate: typical-only macro views) | 17 |
| slew, capacitance, fanout | Liberty's limits (slew 320 ps), clock pins 60 ps at TT | no pin over a limit in either mode at any corner; worst slew 295.8 ps at SS, worst clock pin 56.5 ps at TT after one clock gate's threshold swap | 17 |
| size | about 80,000 placed cells (corrected plan) | 85,229 standard cells in the final netlist, filler and taps aside, 1,120 of them spares (72,436 synthesised); missed | 17 |
| utilization | 48% at the start | 48.6% at the floorplan, 58.7% after routing | 17 |
| outline | rectangle, 1.4:1 | core 140.78 x 197.10 um (1.400), die 145.10 x 201.42 um (1.388), frozen | 17 |
| routing | no violation | 0 after the ECO's third round (5.3 min of routing on 14 threads); sign-off's router check, DRC and LVS pass | 17 |
| port budgets and uncertainty | 470, 330, 420 ps and 4.0 ns; 28 and 8 ps | in both modes' SDC; the port registers lie within 27.9 ps of the register mean at SS | 17 |
| scan | full scan, shift at 100 MHz on both clocks | 16 chains (15 of 1,018 or 1,019 flops on `clk_core`, 88 on `clk_apb`), spares off the chains; the shift simulation passes on every chain of the final netlist from three random starts | 17 |
| timing models | no port more than 2 ps optimistic or 10 ps pessimistic in the chip's context | none optimistic, at most 7.9 ps pessimistic, at SS, TT and FF | 17 |
| spare cells | about 1 to 2% of the cells | 1,120 cells in 80 groups (1.3%), 131.8 um2, 0.48% of the core | 17 |
| bench mutants | 85% of 30 and 70% of 20 control | 100% (30 of 30) and 100% (20 of 20) | 17 |
| bench coverage | 90% of lines and of branches | 99.2% of lines and 94.9% of branches | 17 |

Run 12's bench left one mutant alive, the reset value of the VC allocator's round-robin
pointer, because the specification did not fix the first winner after a reset. Section 3.5
of the specification now gives every arbiter's rank order and its state after a core reset,
and the `reset_grants` case checks the first grants of both allocators against it. In
`make bench` at commit `cb6c5ce` that case catches the mutant, and all 30 mutants and 20
control mutants are caught.

## Open items

Each item below is listed in `signoff/pending` or in the run records.

- The design has 85,229 placed standard cells in run 17 against the corrected plan of about
  80,000, of which 1,120 are spare cells, 2,047 port buffers, 4,587 hold buffers and 6,376
  repair buffers. Three attempts at the hold buffers, most of which sit on paths from input
  ports and scan inputs, either missed or cost setup (runs/r09_hold_buffers.rst). The row
  stands in `signoff/pending`.
- The ECO routes its changed nets with every other net held, and clears the markers at the new
  wires in further rounds, in which a held net can give way: 2 of 86,082 kept nets in run 17.
  A new wire can pass a held clock wire at the default spacing instead of its non-default
  rule's doubled spacing, which has not been measured (specification, section 9.10).
- Repeatability is shown on this machine only. Runs 13 and 14 repeated each other bit for
  bit through the final database; a third build (run 16) parted from them at tree repair,
  whose macro order followed memory addresses, and was fixed for release 1.2. Runs 17 and 18,
  two builds of release 1.2 from tree repair on, then gave the same databases from detailed
  routing to the final one, the same GDS and the same views, but no build was made on a second
  machine.
- For the next speed grade: the core reset's last synchroniser stage gates 34 network and local
  outputs through an eight-level tree and sets the worst output setup path (+14.0 ps at SS in
  run 17). It stays timed as it is; a faster clock would need a reset register near each port
  group, an RTL change (`make reset-gate-report`, runs/r12_release_1_1.rst, section 9).
- The models leave out event counting, the injection FIFOs and a cleared override (specification,
  section 10).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on every landing (about 30 minutes): sign-off's lock, design, bench, coverage and mutants groups, the reference-model tests and the four-state run, side by side with the flow through placement, its floorplan, scan, reset-tree, spare-cell and approved-list checks, the checks' own failure cases, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, scan swap, spare cells, scan stitching, global and detailed placement into `build/chilkat_rtr/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the clock tree with the macro taps and post-tree repair, global routing with repair, detailed routing to zero violations, the timing and slew ECO on the extracted routed block, which reroutes only the nets it changes, filler, extraction, the threshold swaps of drivers over the slew limit and of clock drivers near the clock slew limit at TT, and the GDS with its time stamps cleared |
| `make signoff` | every stage to GDS, then `signoff run signoff/chilkat_rtr.toml` in both modes at every corner and the project's own checks: the don't-use check of every netlist, the SLVT share, the floorplan and utilisation check of the routed block, the clock report, the scan shift simulation and the four-state run (hours, outside CI) |
| `make views` | the hand-off views: LEF abstract, late and early Liberty at SS, TT and FF (one session a corner), netlist, SPEF, SDC of both modes, GDS and the don't-use list, with the abstract's pin check in a test top and the models timed in a parent against the final netlist, port by port (`make views-context`); `make views-copy` then copies the abstract and the models into `views/` |
| `make scan-shift NETLIST=...` | traces every scan chain of a gate-level netlist and shifts it in Verilator |
| `make picture`, `make picture-final` | the layout picture of the placed or the routed block |
| `python3 scripts/marker_map.py` | the detailed router's markers by place, cell density and distance from the M5 straps |
| `make model` | the Murphi models of the link protocol and the allocation pipeline (outside CI, about five minutes) |
| `make lint` | Verilator lint of the RTL |
| `make stage-hashes` | the checksum of every stage's output and view, to compare two builds of one commit |
| `make reset-gate-report` | the core reset's last stage, its fanout tree to the gated outputs and the worst path through it |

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
| `scripts/` | the don't-use list and its checks, the SLVT share, the floorplan, reset-tree and spare-cell checks, the clock report, the scan shift simulation, the four-state run and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, the interface, the design review, the integration notes and the release notes of 1.0 and 1.1 |
| `runs/` | the table of runs and a record of each run that decided something |
| `views/` | the LEF abstract and the late and early Liberty models at SS, TT and FF of the final block, generated by `make views` and `make views-copy`, which sign-off's rebuilt check holds equal to each new build |
| `tests/` | inputs that the checks and the bench read, and model counterexample traces |
