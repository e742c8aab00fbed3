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

![routed layout of the final database, run r19](runs/pictures/r19_final.png)

The documents in doc/ are the Kelowna-RGR specification, the interface
description (ports, registers and ordering rules), the integration notes for
the chip team, the power grid, the protocol and pipeline models and the design
review. The run table in runs/ lists every run.

## Status

**Main is not signed off.** Its RTL mends two defects of release 1.0's
RTL, and its shift constraints time ``scan_en``, which neither sign-off mode
of release 1.0 timed (design review, DR-23 to DR-25):

- The ingress stopped for BIST only at a beat with `req_last`, so after a
  get or fence header or a stray beat without it, requests were accepted
  and answered during the march, and a put sent then was lost. The port now
  finds message boundaries by the decode's parse (commit 54c1bd3).
- `segment_lost` was set one edge after `bist_done`, so a `STATUS` read or a
  core reset in that cycle saw the segment as kept. It is now set at the
  same edge (commit 54c1bd3).
- The shift mode leaves `scan_en` free, so that sign-off times its paths at
  the shift clock (6 ns from the port) and the hand-off shift SDC carries
  the bound (commit 1eefd11).

The testbench's `bist` run tests both RTL defects; it failed on the RTL
before the mend and passes after it, with every other run, coverage and the
mutants unchanged (run records "b04 and b05: BIST stop at message
boundaries, segment_lost"). The new layout of the mended RTL, r25 (run
record "r25: new layout after the BIST and scan_en fixes"), ran from
synthesis to the block's GDS and sign-off, which ended in SIGNOFF FAIL with
25 checks passed. It fails, and signoff/pending lists:
the shift mode's setup at -4.49 ns at SS on 149 paths from `scan_en` to
flops on `ring_clk`, whose required time is the shift constraints' 1.111 ns
bound on `clk` to `ring_clk` crossings (the input delay of `scan_en` counts
from `clk`; the path itself is 0.92 ns), so `scan_en` is not yet met at
sign-off; the three reset crossings, which the shift mode now searches and
the configuration lists for the functional mode only; the cell goal
(63,133 placed cells against 63,000); and the record against r24's
figures. The functional mode passes (setup +12.5 ps at SS, hold +6.7 ps at
FF), as do electrical, clocks, power (121.87 mW, 38.08 mW in the standard
cells), IR (1.84%), DRC, LVS and our own checks. The late change on it
stopped in its edit with a Tcl error in the port step (same record). Every figure below, and the hand-off views, come from layouts of
the RTL before the mend: release 1.0 (r19, r20) and the recovery work on the
flow (r21 to r24). The late change's scripts (eco/) are part of `make` and
run on the new layout; no ECO or metal patch of an earlier layout is left
outside the build.

On the RTL before the mend, the recovery work for a release 1.1 ran as
follows. Its limits, which stand in signoff/, count power and IR drop in the virus test's full-load window (1,059.5 to 3,948.1 ns, the
fill and drain left out), add goals on the virus load, and bound the block
at 63,000 placed cells and 38.9 mW of standard-cell power. The flow on main
carries the recovery changes of the specification (Power and area recovery):
hold repair with the kit's delay cells alone, the flow's dont-use list in
the repair scripts that load a database themselves, the leaf balance floor
from the latest 1% of the flops, and slack-rich lane buffers taken out at
placement. They were screened at the tree stage and at global route (run
record "r22: recovery screens at the tree stage and at global route"), where
the changed flow places 58,440 cells against release 1.0's 67,385. The first
full run of the changed flow, r23 (run record "r23: the recovery flow's
block to GDS and its sign-off"), took the block to GDS and its sign-off:
58,560 placed cells and 36.92 mW of standard-cell power in the window
(120.65 mW in all), so both goals pass for the block, and their pending rows
for the block are removed. Its sign-off failed on three signal pins over the
320 ps slew limit (379.5 ps at SS, on one net behind a wire buffer) and on
the record check, whose figures moved with the recovery. The hold round now
gives a net that repair_design leaves over the slew limit a buffer halfway
to its far loads (Finishing in the specification). r24 (run record "r24:
the hold round's slew split on r23, and the late change on it") reran r23
from its hold round: the block's sign-off failed only the record check,
against release 1.0's figures, and runs/signoff.csv was renewed from it; a
full `signoff run signoff/rgr.toml` after the renewal ended in SIGNOFF PASS
with 29 checks passed, both goals among them.
58,561 placed cells, 36.92 mW of standard-cell power (120.64 mW in all),
setup +1.6 ps at SS, hold +6.5 ps at FF, worst signal slew 314.7 ps, port
skew 40.5 ps at SS, drop 1.83% on VDD and 1.79% on VSS. The late change on
r24 ran through its edit, route and first hold round in the working
session and did not reach its GDS and sign-off (same record), so the two
goals stay pending for the late change, and 1.1 is not released.

Release 1.0's flow rebuilt in the working checkout (run record "r21:
release 1.0's flow rebuilt, its cells and power by cause") gives the
starting point. Under the new limits its block sign-off passed every check
but two: the recovery goals stand open on their pending rows, with 68,086
placed cells and 40.96 mW of standard-cell power, and the record check
failed because the window moved the power figure, until runs/signoff.csv
was renewed from r21 with `--record`. In the window the block draws 124.69 mW, 83.73 mW of
it in the macros, and its worst static drop is 1.85% on VDD and
1.87% on VSS. Averaged over the whole virus run with its fill and drain,
as release 1.0 was signed off, the same block read 120.0 mW and 1.82% and
1.84% (r17). The window leaves out the cycles of low load, so the mean
current and its drop are higher.

**Release 1.0** is commit 4e6f241, signed off under the limits of its time. A clean clone of it passed
the test command (`make ci`) in 11 min 35 s. Its RTL,
constraints, flow scripts and sign-off configuration are those of commit
ce83b2b. The commits after ce83b2b change only this README, doc/ and runs/.

The release run r20 was `make release` from a clean clone of ce83b2b, with
an empty build folder, under `env -i` with an empty HOME, at the default
thread counts (run record "r20: release run, make release from a clean
clone"). Both sign-off runs with the release bars ended in SIGNOFF PASS:
`signoff run signoff/rgr.toml --release` with 28 checks passed, and
`signoff run signoff/rgr_eco.toml --release` with 29 passed, the record and
the mutants among them (lock is not applicable in a clone). Our own checks and the window check
passed. The run rebuilt r19's final database byte for byte (DEF, netlist, and
SPEF but for its date line). Its sign-off figures equal r19's, all but the
RTL simulation's run time, so the figures below are the release's. r20 ran
in two parts in the same clone, since a working session ended during its
late route. The second part ran the block's sign-off again and the whole
late change from its start.

The final database is the late grid and clock-tree change (`make late`) on
the block's signed-off database, run r19 at commit 411ba61 (run record "r19:
the late change with the port registers' branch moved"). In the working
checkout, `signoff run signoff/rgr_eco.toml --release` on it ended in
SIGNOFF PASS with 30 checks passed, the lock among them. The change lowered the worst
drop in its window by 24.7% on VDD and 28.2% on VSS, against a 10% target.
Its first run, r18, failed only port skew at SS (59.2 ps against 55.6 ps),
because the clock-pin slew step fed a new buffer from the far end of a long
clock net. That step now branches a port register's buffer off beside the
net's driver, and the skew is 33.2 ps.

The block before the change is signed off: one `make signoff` from a clean
clone of commit 53386d2 with an empty build folder (run r17) ended in
SIGNOFF PASS and reproduced r16. r20 reproduced it again. Release 1.0's RTL
is that of commit b6a8d6e (the DR-17 fix), with the two defects above, and
its shift constraints hold `scan_en` at 1.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS 0.63 V, 100 C | 1.111 ns | +11.2 ps setup slack (r17 before the change: +12.1) | r19, 411ba61; r20, ce83b2b |
| Hold at every corner | met | +5.0 ps at FF, +8.1 ps at TT, +11.3 ps at SS | r19, 411ba61; r20, ce83b2b |
| Scan shift mode at 100 MHz | met | +505.1 ps setup at SS, hold as in the functional mode | r19, 411ba61; r20, ce83b2b |
| Port registers against the mean clock arrival | within 55.6 ps | 33.2 ps at SS, 27.9 at TT, 24.8 at FF (889 registers). r17 before the change: 47.8, 34.5, 28.0 | r19, 411ba61; r20, ce83b2b |
| Clock-pin slew at TT | at most 60 ps | 54.1 ps | r19, 411ba61; r20, ce83b2b |
| Slew of signal pins | at most 320 ps | 317.0 ps at SS, none over | r19, 411ba61; r20, ce83b2b |
| SLVT share of cells | at most 25% | 6.22% of the final cells (our own check) | r19, 411ba61; r20, ce83b2b |
| Outline | 4:1, no pins north or south | 397.44 x 99.36 um die (39,489.6 um2), 431 pins west, 274 east; frozen against the start | r19, 411ba61; r20, ce83b2b |
| Starting utilization | 53% | 53% at the floorplan, 61.6% after the change | r19, 411ba61; r20, ce83b2b |
| Size | about 48,000 placed instances | 74,458 after the change (14 macros, 5,937 taps, 68,507 cells), from 49,770 synthesized cells at the smallest allowed scoreboard depth, 24 | r19, 411ba61; r20, ce83b2b |
| Signal routing | up to M7 | M2 to M7; sign-off's deck, its routing check and the GDS comparison pass | r19, 411ba61; r20, ce83b2b |
| Static IR drop at virus power | at most 2.4% a rail | VDD 1.82% (12.7 mV at the third put-buffer file, (60.7, 16.1) um), VSS 1.84% (12.9 mV at the first, (36.3, 16.1) um), at 119.8 mW over the whole virus run; maps in the r19 record. In the full-load window the block before the change reads VDD 1.85% (13.0 mV) and VSS 1.87% (13.1 mV) at 124.69 mW | r19, 411ba61; r20, ce83b2b; window: r21, b6236ec |
| Late change: drop in its window | at least 10% lower on each rail | met: VDD 5.68 to 4.27 mV (24.7% lower), VSS 4.91 to 3.53 mV (28.2% lower), our own check on sign-off's voltage files | r19, 411ba61; r20, ce83b2b |
| Stream of 64-byte gets | at least 28.8 GB/s | 28.8 GB/s (one beat a cycle from the second beat on, one idle cycle after the first) | bench test=stream, b6a8d6e; r20, ce83b2b |
| First beat of an uncontended get | within 12 cycles | 12 cycles | bench test=latency, b6a8d6e; r20, ce83b2b |
| Memory BIST | passes | passes on the RTL and, in sign-off's gate simulation, on the final netlist | r19, 411ba61; r20, ce83b2b |
| Scan shift and reset on the final netlist | every chain shifts, no unknown control output after reset | 17 chains pass, 11 control outputs known (our own checks) | r19, 411ba61; r20, ce83b2b |
| Coverage | 90% of lines and branches | 99.7% and 99.8% | bench, b6a8d6e; r20, ce83b2b |

The timing and power figures rest on the kit's typical-only SRAM views and are
estimates. The design is one flat level, so flat timing is the level's own
timing and no second timer is run.

r19 is the late change on r16's final database, whose DEF is r17's (run record
"r19: the late change with the port registers' branch moved"); r17 is the clean-clone
closing run of the block before the change (run record "r17: closing run, make
signoff from a clean clone").

Open items and known weaknesses of main, of release 1.0, and of the work on 1.1.

- r25's block sign-off fails on four checks listed in signoff/pending (see
  Status): the shift mode's `scan_en` paths to `ring_clk` flops against
  the crossing bound, the shift-mode reset crossings, the cell goal and the
  record. The late change's edit on r25 stopped with
  `invalid command name "NULL"` in the port step's branch for early port
  registers, which no earlier late change had run. The hand-off views and
  the table below come from the RTL before the mend.
- r25's global-route hold repair took 82 min and inserted 9 buffers (574 in
  r24's flow), and left 19 endpoints at up to -56.0 ps; the repair stage
  started from hold at -60.7 ps on sign-off's extraction.
- r25's repair-stage route stopped on DRT-1231 twice (about 35 min each) on
  pins the repair had not touched:
  `u_bank_array.trunk_lane0[101]$_DFF_P_/D` and
  `u_ring.u_bridge.response_data[29]$_SDFF_PP0_/SI`. Neither is in
  flow/eco_known_pins.txt yet.

- Release 1.1's two goals pass for the block on r23 (58,560 placed cells,
  36.92 mW) and stand in signoff/pending for the late change, which has not
  run on the changed flow (release 1.0: 68,086 cells in the block, 68,507
  after the late change, and 40.96 mW in the virus window, r21).
- The repair stage's route and the hold round's take 30 to 50 min each for
  8 to 1,383 changed nets: the detailed router's incremental mode keeps the
  routed nets, but each of its first passes builds and checks every region
  of the die. In r21 the repair stage's first two passes took 15 and 16 min
  at 11 threads (37.3 GB peak) for 1,383 nets, and the hold round's 16 and
  14 min for 144; in r23 the hold round took 36 min for 8 nets. Not changed.
- r23's block failed sign-off's slew limit on three pins of one net behind
  a wire buffer (379.5 ps against 320), which repair_design, estimating
  from placement, had left; the hold round's slew split took it out in r24.
  The worst signal pin of r24 is at 314.7 ps at SS, 5.3 ps under the limit.
- The repair stage's port step edits clock nets in odb and then reads the
  placement estimate and sign-off's extraction again. The timer then keeps
  the extraction's old wire on each net whose pins changed (STA-1651
  warnings in r23's repair stage), so the step's own check after its edit
  and the repair that follows time those clock nets on stale parasitics.
  The hold round and sign-off time the routed result on fresh extractions.
  Not changed.
- The lower leaf balance floor of 1.1 raised the clk skew at FF from 101.0
  to 118.9 ps (r21 against r23) while the hold buffers fell from 10,489 to
  3,792.
- A route after an edit that stops on DRT-1231 now starts again in a new
  session (three attempts at most). In r24 the late change's route stopped
  on DRT-1231 after 37 min (``u_bank_array.trunk_enable[2]$_SDFF_PP0_/D``)
  and its second attempt ripped that net up first.
- runs/signoff.csv holds the late change's power over the whole virus run
  (119.8 mW, r19). The late change has not run at the new limits, so its
  sign-off's record check will fail on power until such a run is recorded.
- The region code of the breakdown script repeats that of the clock report
  (`scripts/cell_breakdown.tcl`, `scripts/clock_report.tcl`). The clock
  report is an input of the tree stage's key, so it was left as it is.

- The release run is two parts, not one uninterrupted run (r20 record). At
  the default threads an uninterrupted `make release` takes about six and a
  half hours: 3 h 37 min to the block's sign-off, 2 h 15 min for the late
  change to its GDS, 30 min for its sign-off run at four threads and 9 min
  for the checks.
- Up to commit df162ec the late change's edit was keyed on the start's
  sign-off parasitics with their date line, which changes with every
  sign-off run, so a second `make signoff` in the same build folder redid the
  whole late change (about 2 h 15 min), as r20's second part did. The key
  now leaves that line out. No resumed release run has shown it yet.
- The hold margin at FF is thin: +5.0 ps, the flow's 5 ps hold margin, on
  window paths of bank pair 0.
- The port step of the main flow moves whole leaves.
- The router's thread independence is shown for the main flow's three
  routes (r18, r19 and r20 records). The late change's routes ran at 14
  threads in r18, r19 and r20 alike.
- The pipeline model covers puts of both granules only.
- The hand-off views come from r19's final database. r20 rebuilt them the
  same, but for the date records of the GDS and SPEF files. The
  integration notes give r19's figures.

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
| `make eco` | the repair on the routed database from sign-off's own parasitics, part of `make gds`: port registers back to the mean clock arrival, then setup and hold, and a route of the changed nets; `make gds` then runs a hold round on the routed database (`make hold`, again routing only the changed nets) and takes the last timing misses by threshold-voltage swaps, which change no wire |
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
