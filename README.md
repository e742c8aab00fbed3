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

![routed layout of the final database, run r28](runs/pictures/r28_late_final.png)

The documents in doc/ are the Kelowna-RGR specification, the interface
description (ports, registers and ordering rules), the integration notes for
the chip team, the power grid, the protocol and pipeline models and the design
review. The run table in runs/ lists every run.

## Status

**Main is signed off at the block and after the late change.** The block is
run r27 (run record "r27: idle hold buffers taken out, the block's slew
step, late change"): `signoff run signoff/rgr.toml` ended in SIGNOFF PASS
with 29 checks passed. Its late change, run from that signed-off database as
`make signoff` runs it, is run r28 (run record "r28: the late change of the
signed-off block (r27)"): `signoff run signoff/rgr_eco.toml` ended in
SIGNOFF PASS with 30 passed, and the window check and our own checks on the
changed database passed. Nothing is pending. No release has been cut from
main; release 1.0 is described below.

Main mends two defects of release 1.0's RTL and one gap in its constraints
(design review, DR-23 to DR-25):

- The ingress stopped for BIST only at a beat with `req_last`, so after a
  get or fence header or a stray beat without it, requests were accepted
  and answered during the march, and a put sent then was lost. The port now
  finds message boundaries by the decode's parse (commit 54c1bd3).
- `segment_lost` was set one edge after `bist_done`, so a `STATUS` read or a
  core reset in that cycle saw the segment as kept. It is now set at the
  same edge (commit 54c1bd3).
- Neither sign-off mode timed `scan_en`. The shift mode now leaves it free,
  with its input delay against both shift clocks, so sign-off times its
  paths at the shift clock and the hand-off shift SDC carries the bound
  (commits 1eefd11 and 2a1647c).

The testbench's `bist` run tests both RTL defects; it failed on the RTL
before the mend and passes after it, with every other run, coverage and the
mutants unchanged (run records "b04 and b05: BIST stop at message
boundaries, segment_lost").

The layout of the mended RTL comes from synthesis in r25 (run record "r25:
new layout after the BIST and scan_en fixes"); r27 ran it again from its
hold round, which first takes out hold buffers that routing left idle
(specification, Hold buffers), and the block's finishing stage ends with the
late change's slew step. The hand-off views (`make handoff`, build/handoff)
and the integration notes' figures come from r28's final database.

| Target | Specification | Measured on main | Run |
|---|---|---|---|
| Core clock at SS 0.63 V, 100 C | 1.111 ns | +1.4 ps setup slack after the late change; block +12.4 ps | r28, r27 |
| Hold at every corner | met | +5.2 ps at FF, +9.5 ps at TT, +7.2 ps at SS after the change; block +6.7, +12.9, +10.4 | r28, r27 |
| Scan shift mode at 100 MHz | met | +441.9 ps setup at SS after the change (block +440.1), `scan_en` timed from the port at both shift clocks; hold as in the functional mode | r28, r27 |
| Port registers against the mean clock arrival | within 55.6 ps | 48.5 ps at SS, 37.3 at TT, 30.2 at FF (890 registers) after the change; block 40.5, 31.8, 26.8 | r28, r27 |
| Clock-pin slew at TT | at most 60 ps | 39.1 ps after the change and on the block | r28, r27 |
| Slew of signal pins | at most 320 ps | 312.2 ps at SS after the change (block 312.3), none over | r28, r27 |
| SLVT share of cells | at most 25% | 5.09% of the final cells (our own check) | r28 |
| Outline | 4:1, no pins north or south | 397.44 x 99.36 um die (39,489.6 um2), 431 pins west, 274 east; frozen against the start | r28 |
| Placed cells (goal) | at most 63,000 | 62,578 after the change; block 62,533 | r28, r27 |
| Standard-cell power in the virus window (goal) | at most 38.9 mW | 37.95 mW of 121.74 mW after the change; block 38.01 of 121.80 | r28, r27 |
| Signal routing | up to M7 | M2 to M7; sign-off's deck, its routing check and the GDS comparison pass | r28, r27 |
| Static IR drop in the virus window | at most 2.4% a rail | VDD 1.83% (12.8 mV), VSS 1.80% (12.6 mV) after the change; block 1.84% and 1.80% | r28, r27 |
| Late change: drop in its window | at least 10% lower on each rail | VDD 6.24 to 4.66 mV (25.3% lower), VSS 5.88 to 3.80 mV (35.4% lower), our own check on sign-off's voltage files | r28 |
| Stream of 64-byte gets | at least 28.8 GB/s | 28.8 GB/s (one beat a cycle from the second beat on, one idle cycle after the first) | bench test=stream, r28 |
| First beat of an uncontended get | within 12 cycles | 12 cycles | bench test=latency, r28 |
| Virus load (goals) | request and response links 99.5% busy, banks 43.5% | 99.7%, 99.8%, 43.6% | bench test=virus, r28 |
| Memory BIST | passes | passes on the RTL and, in sign-off's gate simulation, on the final netlist | r28 |
| Scan shift and reset on the final netlist | every chain shifts, no unknown control output after reset | 17 chains pass, 11 control outputs known (our own checks) | r28 |
| Coverage | 90% of lines and branches | 99.7% and 99.8% | bench, r28 |

The timing and power figures rest on the kit's typical-only SRAM views and are
estimates. The design is one flat level, so flat timing is the level's own
timing and no second timer is run.

**Release 1.0** is commit 4e6f241, signed off under the limits of its time
(power averaged over the whole virus run, no cell or power goal). Its RTL,
constraints, flow and sign-off configuration are those of commit ce83b2b; its
RTL holds the two defects above and its shift constraints hold `scan_en` at
1. Its release run r20 was `make release` from a clean clone of ce83b2b
(run record "r20: release run, make release from a clean clone"): both
sign-off runs with the release bars ended in SIGNOFF PASS, and it rebuilt
r19's final database byte for byte. Its figures: setup +11.2 ps at SS, hold
+5.0 ps at FF, 68,507 placed cells after the late change, 119.8 mW over the
whole virus run (run record "r19: the late change with the port registers'
branch moved").

Open items and known weaknesses of main:

- The hold round's choice of idle hold buffers bounds the joined net's span
  (60 um) but not by its driver: one joined net, driven by an HB4xp67 46 um
  from its scan input, read 339.4 ps at SS on sign-off's extraction after
  the round's placement estimate had read it under the limit. The finishing
  stage's slew step took it to 293.6 ps by an SLVT swap.
- Setup at SS is thin after the late change: +1.4 ps, against +12.4 ps on
  the block. The worst path is in the get queue, outside the change's
  window; the change's edits in the clock trunk move its launch clock
  6.1 ps later and its capture clock 9.8 ps earlier (run record r28). No
  step of the change aims for more than the Vt step's 2 ps.
- Hold margin at FF is thin: +5.2 ps after the late change, the flow's 5 ps
  hold margin.
- The tree stage of r25 added 1,910 balance buffers (r24: 204): a gated
  branch of bank pair 1 sits behind the tree builder's delay chain at
  632.6 ps at SS and sets the balance floor. A patch that removes such delay
  buffers (runs/patches/r26_s2_delay_trim.patch, which applies to
  `flow/clock_tree_repair.tcl` at commit 59958c1 and is not part of the
  build) lowered them to 845 at the tree stage, but its global route did not
  converge in 3 h 56 min (run record r26); not taken.
- The repair stage's route stopped on DRT-1231 twice in r25 on pins that it
  had not touched (`u_bank_array.trunk_lane0[101]$_DFF_P_/D`,
  `u_ring.u_bridge.response_data[29]$_SDFF_PP0_/SI`); they are not in
  flow/eco_known_pins.txt, which is an input of the repair stage's key.
- The detailed router's incremental mode builds and checks every region of
  the die in its first passes: each route after an edit takes 32 to 41 min
  and 36 to 39 GB, however few nets changed (r27, r28). Not changed.
- The repair stage's port step edits clock nets in odb and then times them
  on the extraction's old wires (STA-1651). The hold round and sign-off
  time the routed result on fresh extractions. Not changed.
- The region code of the breakdown script repeats that of the clock report
  (`scripts/cell_breakdown.tcl`, `scripts/clock_report.tcl`); the clock
  report is an input of the tree stage's key.
- The pipeline model covers puts of both granules only.
- The locked bench's bench check takes 43 to 58 s of wall time.

## Tools

The project needs the installed EDA tools of this machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform), Yosys, Verilator, Icarus
Verilog and the `signoff` command, which is the project's sign-off. Only sign-off
runs that end in SIGNOFF PASS, `signoff run signoff/rgr.toml` for the block
and `signoff run signoff/rgr_eco.toml` for the late change, sign it off.
`make model` also needs the Debian package `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: RTL sign-off checks (lock, design, bench, coverage, mutants), synthesis, floorplan and placement with the flow checks, the floorplan check and the early sign-off run on the placed database |
| `make synth`, `make floorplan`, `make place` | flow stages into `build/rgr`, each rerun only when its inputs' content changes |
| `make place_report` | slack, Vt mix, congestion and pictures of the placement |
| `make ir-place` | static IR drop at placement with the bump sources |
| `make cts`, `make grt`, `make route`, `make gds` | the later flow stages, each keyed on its inputs' content |
| `make eco` | the repair on the routed database from sign-off's own parasitics, part of `make gds`: port registers back to the mean clock arrival, then setup and hold, and a route of the changed nets; `make gds` then runs a hold round on the routed database (`make hold`: it takes out hold buffers that routing left idle, repairs slew and hold, and again routes only the changed nets) and takes the last timing and slew misses by threshold-voltage swaps, which change no wire |
| `make late` | the late grid and clock-tree change on the final database: the edit, its route, the clock-pin slew step, two hold rounds and the slew step, with its own routed database and GDS; `make late_signoff` judges it with signoff/rgr_eco.toml and runs `make late_checks` (the window's drop against the start, and our own checks on the changed database) |
| `make late_paths`, `make late_picture` | the worst setup and hold path of each mode at SS and FF in the start's and the change's sign-off runs, and pictures of the change's routed layout and clock nets |
| `make handoff` | the hand-off views from the late change's final database (`make late`) into build/handoff (GDS, abstract LEF, timing models per mode at SS, TT and FF, netlists, SPEF, SDC per mode, scan chains) |
| `make final_picture` | pictures of the routed layout, its clock nets and the congestion at global route |
| `make signoff` | every stage to GDS and `signoff run signoff/rgr.toml`, then our own checks (scan shift through every chain, four-state reset simulation, Vt share and floorplan targets on the final database, IR maps per rail) and, beside them, the late change with `make late_signoff`; `ROUTE_CORES` (14) sets the detailed router's threads, `FLOW_CORES` (8) every other step's |
| `make release` | `make signoff` with `--release` in both sign-off runs (rgr and rgr_eco), which then may leave nothing open; the release run from a clean clone |
| `make breakdown`, `make late_breakdown` | placed cells by cause and inserting stage, hold buffers by the pins they serve and by region, clock arrival per corner on sign-off's parasitics and standard-cell power by cause, for the block's final database and for the late change's, after their sign-off runs |
| `make stage_breakdown` | the same for the stages up to `BREAKDOWN_LAST` (default `5_1_grt`) on the placement estimate, without power, to screen a change before routing |
| `make model` | the Murphi models (outside CI) |

CI runs `.ci/run`, which calls `make ci`.
