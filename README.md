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

The current release is 1.3. It is release 1.2's block with engineering change 1, a
metal-only change on 42 spare cells that keeps every port closed after a core reset until
firmware has written CTRL (Chilkat-RTR Specification, section 11). Release 1.3 is signed off
from run 21: `SIGNOFF PASS chilkat_rtr_eco1: 30 passed`, and `31 passed` in its release run.
Release 1.2 stays signed off: run 19 rebuilt it from a clean checkout with the same views bit
for bit and `SIGNOFF PASS chilkat_rtr: 30 passed`, and run 21's `make signoff` passed it
again. The release notes of every release are in `doc/release*.rst`.

![chilkat_rtr after routing](runs/images/final.png)

The picture shows the routed block of release 1.2 without its filler: X flit buffers on the
west edge, Z on the east, the Y pairs along the north edge and the down-link table on the
south edge, with the M6 (blue) and M7 (red) supply straps. Registers are coloured by unit: X
inputs blue, Y inputs green, Z inputs purple, injection orange, ejection yellow, allocators
red, output registers cyan, register block and link power brown. The black marks are the
spare cell groups. Release 1.3 changes only wires, which the picture does not show.

## Targets and results

The table gives each target of the specification against the latest measurement and the run
that made it. Run 19 rebuilt the release 1.2 block from a clean checkout, and run 21 made
engineering change 1 on it. Runs are listed in [runs/runs.rst](runs/runs.rst).

| target | specification | release 1.3 (run 21) | release 1.2 (runs 17 and 19) |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 941 ps (1.0625 GHz) | WNS +15.7 ps at SS, +145.2 ps at TT, +215.0 ps at FF in `func`, outputs included, TNS 0; shift +771.1 ps at SS | +14.0 ps at SS, +145.0 ps at TT, +215.2 ps at FF |
| hold | 8 ps uncertainty | WNS +14.1 ps at SS, +12.4 ps at TT, +4.9 ps at FF, both modes, TNS 0 | +17.9, +12.7 and +5.2 ps |
| new paths of the change | met with margin | at least +102.3 ps setup at SS and +40.7 ps hold at FF (flow's extraction) | n/a |
| throughput | at least 952 Gb/s over seven ports | 952.18 Gb/s (`FIGURE throughput_gbps`, workload run) | 952.18 Gb/s |
| header latency, network pin to pin | at most 7 cycles | 6 cycles (`FIGURE head_latency_cycles`) | 6 cycles |
| ports after a core reset | no transfer before firmware's CTRL write (review row 19) | none: `configure_gate` passes on the RTL and the ECO netlist and fails on release 1.2 | ports open at the fourth edge (erratum of 1.2) |
| don't-use instances | 0 in every netlist | 0 in the change's synthesis and final netlist | 0 in all seven netlists |
| SLVT share | at most 25% of instances | 1.3% (1,124 of 85,229) | 1.3% |
| static IR drop | at most 3% per rail | 1.97% (13.8 mV) on VSS and 1.86% (13.0 mV) on VDD | 1.97% VSS, 1.86% VDD |
| slew, capacitance, fanout | Liberty's limits (slew 320 ps), clock pins 60 ps at TT | no pin over a limit in either mode at any corner | no pin over |
| size | about 80,000 placed cells (corrected plan) | 85,229 standard cells, 1,120 of them spares, 42 used by the change; missed | 85,229; missed |
| utilization and outline | 48% at the start; 1.4:1, frozen | 58.7% routed; core 140.78 x 197.10 um, unchanged | the same |
| metal-only change | no cell added, removed, moved or resized; nets within the plan's count | 0 added, removed, moved, resized; frozen check passes; 90 nets rerouted, the plan's 90; all 86,051 other routed nets kept | n/a |
| routing | no violation | 0 markers in each of the change's five rounds; sign-off's routing check, DRC and LVS pass | 0 |
| clock spacing of new wires | the clock rule's doubled spacing | no new wire inside it (69 found in the first round and rerouted) | not measured |
| scan | full scan, shift at 100 MHz on both clocks | 16 chains; the shift simulation passes on the change's netlist; the 7 new flops are spares off the chains | 16 chains |
| timing models | no port more than 2 ps optimistic or 10 ps pessimistic in the chip's context | within the tolerance at SS, TT and FF | within |
| bench mutants and coverage | 85% of 30 and 70% of 20 control; 90% of lines and branches | 100% and 100%; 99.2% of lines and 94.9% of branches | 100% and 100%; 99.2% and 94.9% |

## Open items

Each item below is listed in `signoff/pending` or in the run records.

- Erratum of both releases (review row 20): a link lost for good holds the packets that own
  its output VCs, OVERRIDE.down cannot clear them, and only a core reset recovers, safely in
  release 1.3 (specification, section 12.1).
- Erratum of both releases (review row 21): at a fall of `phy_<d>_active` up to two packets
  per output whose tail is in the switch stage are lost without a count (specification,
  section 12.2).
- The design has 85,229 placed standard cells against about 80,000 planned, 1,120 of them
  spares; three attempts at the hold buffers missed or cost setup. The row stands in
  `signoff/pending`.
- No metal mask could be held: M1 to M7 and V1 to V6 changed, M1 by 0.023 um2 of the
  router's pin access.
- Run 19 gave release 1.2's views bit for bit in a build folder that started empty; whether
  its machine differs from run 17's is not recorded. The change has been built on one machine
  only.
- The macros have typical-corner views only, so power, IR and the macro paths are estimates.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on every landing: sign-off's lock, design, bench, coverage and mutants groups for release 1.2 and for the change, the reference-model tests and the four-state runs, side by side with the flow through placement, its floorplan, scan, reset-tree, spare-cell and approved-list checks, the checks' own failure cases, and `signoff run --early` on the placed database |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the release 1.2 flow into `build/chilkat_rtr/`, stage by stage |
| `make eco1-src`, `make eco1-synth`, `make eco1`, `make eco1-final`, `make eco1-gds` | engineering change 1: the patched RTL and bench, their synthesis, the metal-only stage on the release 1.2 database, extraction and checks, and the GDS, into `build/chilkat_rtr_eco1/` |
| `make eco1-plan` | the patch plan `eco/eco1/patch.tcl` from the release 1.2 final database (by hand only) |
| `make signoff` | both releases to GDS with their views, `signoff run` on `signoff/chilkat_rtr.toml` and `signoff/chilkat_rtr_eco1.toml`, and the project's own checks of both final netlists (hours, outside CI) |
| `make eco1-release` | `signoff run --release` on the change |
| `make views`, `make eco1-views` | the hand-off views of each release, with the abstract's pin check and the models timed in a parent against the final netlist; `make views-copy` and `make eco1-views-copy` copy the abstract and models into `views/` and `views/eco1/` |
| `make eco1-masks` | the layers that differ between the release 1.2 and 1.3 GDS |
| `make scan-shift NETLIST=...` | traces every scan chain of a gate-level netlist and shifts it in Verilator |
| `make picture`, `make picture-final` | the layout picture of the placed or the routed block |
| `make model` | the Murphi models of the link protocol and the allocation pipeline (outside CI, about four minutes) |
| `make stage-hashes` | the checksum of every stage's output and view, to compare two builds of one commit |

The project needs these tools, all installed on the build machine: the machine's `signoff`
command, which is the project's sign-off (only SIGNOFF PASS is signed off); OpenROAD with the
ASAP7 platform of OpenROAD-flow-scripts; Yosys with read_slang; Verilator; Icarus Verilog;
KLayout with its Python module; Python 3 with numpy; and rumur (Debian package) for
`make model`. The block is flat, so sign-off's own timing is the flat timing. The header
latency target is held by sign-off's goal on the bench figure `head_latency_cycles`.

| folder | contents |
|---|---|
| `rtl/` | the frozen SystemVerilog RTL, one module per file, top `chilkat_rtr` |
| `tb/` | the self-checking testbench and the behavioural models of the two macros |
| `eco/eco1/` | engineering change 1: RTL and bench patches, the patch plan and its generator, the change's design file |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the flow scripts, driven by `flow/flow.mk`, and the change's stage |
| `scripts/` | the project's own checks, the scan shift simulation, the four-state run, the mask comparison and the layout picture |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `doc/` | the specification, the interface, the design review, the integration notes and the release notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `views/` | release 1.2's LEF abstract and Liberty models, and release 1.3's in `views/eco1/`, each held by its configuration's rebuilt check |
| `tests/` | inputs that the checks and the bench read, and model counterexample traces |
