# Kelowna-RGR

Kelowna-RGR is the remote get responder of one accelerator tile. It serves the
puts, gets and fences that other tiles send to this tile's 32 KB slice of the
global address space, over a 256-bit request link on the west edge and a
256-bit response link on the east edge. The slice sits in eight single-port
256x128 SRAM banks behind read and write crossbars, with a write-visibility
scoreboard that keeps every get behind earlier overlapping puts, per-source get
queues in two register files and a put buffer in four more. Configuration,
status and memory BIST sit on a register ring with its own 100 MHz clock. The
block is one flat ASAP7 design, `rgr`, at 900 MHz.

![routed layout, run r17](runs/pictures/r17_final.png)

The documents in doc/ are the Kelowna-RGR specification, the interface
description (ports, registers and ordering rules), the integration notes for
the chip team, the power grid, the protocol and pipeline models and the design
review. The run table in runs/ lists every run.

## Status

The block is signed off. One `make signoff` from a clean clone of commit
53386d2, with an empty build folder (run r17), built every stage in
5 h 14 min and ended in **SIGNOFF PASS** with 28 checks passed and nothing
pending, and every own check passed. It reproduced r16: all of sign-off's
figures but the RTL simulation's run time are equal, and the databases
after global route, detailed route, repair and finishing are the same as
r16's when written as DEF. The design is **not released**: the late grid and
clock-tree change has not finished a route yet, and `make signoff`, which runs
it again from commit a6fdffc on, has not run as a whole with it. There is no
release 1.0. The design review's DR-17 is fixed in the RTL, with its bench
case in `test=bist`.

The RTL is frozen at commit b6a8d6e (the DR-17 fix). From here on an RTL change needs a
reason from a report, a review finding or a failing test, named in its commit.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS 0.63 V, 100 C | 1.111 ns | +12.1 ps setup slack | r17, 53386d2 |
| Hold at every corner | met | +5.2 ps at FF, +12.5 ps at TT, +12.1 ps at SS | r17, 53386d2 |
| Scan shift mode at 100 MHz | met | +501.6 ps setup at SS, hold as in the functional mode | r17, 53386d2 |
| Port registers against the mean clock arrival | within 55.6 ps | 47.8 ps at SS, 34.5 at TT, 28.0 at FF | r17, 53386d2 |
| Clock-pin slew at TT | at most 60 ps | 52.1 ps | r17, 53386d2 |
| Slew of signal pins | at most 320 ps | 310.2 ps at SS, none over | r17, 53386d2 |
| SLVT share of cells | at most 25% | 6.26% of the final cells (our own check) | r17, 53386d2 |
| Outline | 4:1, no pins north or south | 397.44 x 99.36 um die (39,489.6 um2), 431 pins west, 274 east | r17, 53386d2 |
| Starting utilization | 53% | 53% at the floorplan, 61.5% after routing | r17, 53386d2 |
| Size | about 48,000 placed instances | 74,037 after routing (14 macros, 5,937 taps, 68,086 cells), from 49,770 synthesized cells at the smallest allowed scoreboard depth, 24 | r17, 53386d2 |
| Signal routing | up to M7 | M2 to M7; sign-off's deck, its routing check and the GDS comparison pass | r17, 53386d2 |
| Static IR drop at virus power | at most 2.4% a rail | VDD 1.82% (12.8 mV at the third put-buffer file, (60.7, 16.1) um), VSS 1.84% (12.9 mV at the first, (36.3, 16.1) um), at 120.0 mW | r17, 53386d2 |
| Stream of 64-byte gets | at least 28.8 GB/s | 28.8 GB/s (one beat a cycle) | bench test=stream, b6a8d6e |
| First beat of an uncontended get | within 12 cycles | 12 cycles | bench test=latency, b6a8d6e |
| Memory BIST | passes | passes on the RTL and, in sign-off's gate simulation, on the final netlist | r17, 53386d2 |
| Scan shift and reset on the final netlist | every chain shifts, no unknown control output after reset | 17 chains pass, 11 control outputs known (our own checks) | r17, 53386d2 |
| Coverage | 90% of lines and branches | 99.7% and 99.8% | bench, b6a8d6e |

The timing and power figures rest on the kit's typical-only SRAM views and are
estimates. The design is one flat level, so flat timing is the level's own
timing and no second timer is run.

r17 is the clean-clone closing run (run record "r17: closing run, make
signoff from a clean clone"); r16, which it reproduces, was built stage by
stage (run record "r16: hold round on r15's routed database").

Open items, in the order we plan to take them:

- The late grid and clock-tree change (`make late`) on the signed-off
  database. Its edit ran on r16's final database (pair 0; 2 leaves split,
  18 buffers moved, 9 resized; 32 to 33 straps a layer and rail on M5 and
  M7, 17 on M6; 3,035 nets to route again). Both tries of its route this
  time ran beside the closing run and were ended by the kernel's
  out-of-memory killer, the first in its fourth pass at 28 markers. Its
  route and sign-off (signoff/rgr_eco.toml) have not finished.
- `make signoff` as one command from a clean clone with the late change,
  at a release commit.
- The hand-off views from the late change's final database; they have been
  built from r16's final database (the same layout as r17's), from r12
  without the repair and from r10.
- `signoff run --release` for both configurations, and release 1.0.
- The pipeline model covers puts of both granules only.

## Tools

The project needs the installed EDA tools of this machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform), Yosys, Verilator, Icarus
Verilog and the `signoff` command, which is the project's sign-off. Only a
`signoff run signoff/rgr.toml` that ends in SIGNOFF PASS signs the design off.
`make model` also needs the Debian package `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: RTL sign-off checks (lock, design, bench, coverage, mutants), synthesis, floorplan and placement with the flow checks, the floorplan check and the early sign-off run on the placed database |
| `make synth`, `make floorplan`, `make place` | flow stages into `build/rgr`, each rerun only when its inputs' content changes |
| `make place_report` | slack, Vt mix, congestion and pictures of the placement |
| `make ir-place` | static IR drop at placement with the bump sources |
| `make cts`, `make grt`, `make route`, `make gds` | the later flow stages, each keyed on its inputs' content |
| `make eco` | the repair on the routed database from sign-off's own parasitics, part of `make gds`: port registers back to the mean clock arrival, then setup and hold, and a route of the changed nets; `make gds` then runs a hold round on the routed database (`make hold`, again routing only the changed nets) and takes the last timing misses by threshold-voltage swaps, which change no wire |
| `make late` | the late grid and clock-tree change on the final database, with its own routed database and GDS; `make late_signoff` judges it with signoff/rgr_eco.toml and runs `make late_checks` (the window's drop against the start, and our own checks on the changed database) |
| `make late_paths`, `make late_picture` | the worst setup and hold path of each mode at SS and FF in the start's and the change's sign-off runs, and pictures of the change's routed layout and clock nets |
| `make handoff` | the hand-off views from the late change's final database (`make late`) into build/handoff (GDS, abstract LEF, timing models per mode at SS, TT and FF, netlists, SPEF, SDC per mode, scan chains) |
| `make final_picture` | pictures of the routed layout, its clock nets and the congestion at global route |
| `make signoff` | every stage to GDS and `signoff run signoff/rgr.toml`, then our own checks (scan shift through every chain, four-state reset simulation, Vt share and floorplan targets on the final database, IR maps per rail) and, beside them, the late change with `make late_signoff`; `ROUTE_CORES` (14) sets the detailed router's threads, `FLOW_CORES` (8) every other step's |
| `make model` | the Murphi models (outside CI) |

CI runs `.ci/run`, which calls `make ci`.
