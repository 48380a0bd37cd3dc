# Oujda-SpMV tile

The Oujda-SpMV tile multiplies a pruned INT8 weight matrix, packed offline by
merging sparse columns (He et al., "Sparse-TPU: Adapting Systolic Arrays for
Sparse Matrices", ICS 2020, section 2), by a dense INT8 vector. Tagged vector
elements stream down an array of weight-stationary PEs, `ROWS` by 4, and each
row's INT32 sum moves east into a running total. The tile is one flat level in
ASAP7 at 1.1 GHz, with March C- memory BIST started from its configuration
ring and 16 scan chains. It comes in two levels of the same RTL, whose `ROWS`
is set by the design's own define `SPMV_ROWS`:

| Level | `ROWS` | Macros | Die | Releases |
|---|---|---|---|---|
| `spmv_tile_rows8` | 8 | 24 (16 weight, 4 vector, 4 running-sum) | 210.432 x 162.810 um | 1.1, 1.2, 1.3 |
| `spmv_tile` | 6 | 19 (12 weight, 4 vector, 3 running-sum) | 190.08 x 147.15 um | 1.0, 1.1, 1.2, 1.3 |

| Release | Commit | Runs | What it brought |
|---|---|---|---|
| 1.3 | `1eb37a1` | 29 (six rows), 30 (eight rows): the layout ECO on release 1.2's databases, with the scripts of `6601d5b` (the same at `1eb37a1`); signed off at `8a2e6b8` and `a895f2a`, and with the release bars at `1eb37a1` | the completed-job count `JOBS_DONE`, the mend of the queued job that never ended, the static drop held at SS, 0.63 V, and CI placing both levels |
| 1.2 | `56d2d10` | 25 (six rows), from a clean checkout of `56d2d10`; 19 (eight rows), flow at `ebb84ea` | a power grid for memory BIST, the drop under BIST as an own step, timing views within 0.12 ps of flat sign-off at six rows |
| 1.1 | `c5a7b48` | 17, 18 | the eight-row level, the ECO stage, early views and hold budgets |
| 1.0 | `8bdc8ba` | 15 | the six-row tile |

Releases 1.0 to 1.2 build at their own commits with `make signoff`, and run
18 rebuilt release 1.0 byte for byte from release 1.1's commit. At those
commits the sign-off command now fails `lock` alone, because the
specification's limits for `spmv_tile_rows8` gained the die-area goal after
them. Release 1.3 is a functional ECO: its RTL is release 1.2's with the
patches in `eco/`, and its layout is release 1.2's routed database with 186
cells added, none moved, and the changed nets routed again.

**Status.** Release 1.3 is commit `1eb37a1`, and both levels are signed
off. Run 29 (six rows) and run 30 (eight rows) ran `make eco` on the frozen
release 1.2 databases that run 27 rebuilt (the six-row one to run 25's
checksums, the eight-row one to run 19's). The ECO sign-off of each gave
SIGNOFF PASS with 30 checks, `rebuilt` and `frozen` among them
(`signoff/spmv_tile_eco.toml` and `signoff/spmv_tile_rows8_eco.toml`, with
`--record`), and SIGNOFF PASS with 31 checks when run again with the release bars (`--release`, at `1eb37a1`, where `record` compared its figures with `runs/signoff.csv`). Every own step that the ECO's database
takes passed at both levels (ten of ten: scan, four-state reset, floorplan, clocks, hand-off, the two view checks, the timing report and the two drop checks). Release 1.3 was not built by one
`make signoff` from a clean checkout: its steps ran one by one on the
databases of run 27, and that whole run is open (below).

A release 1.2 tile has two faults that release 1.3 mends:

- A queued job whose last vector beat is framed in the cycle in which it
  moves to the running slot never ends. `STATUS` stays `BUSY`, and every
  later `START` is refused until a core reset (design review E9). It is met
  when the running job's last total leaves a fixed number of cycles after
  the queued job's last vector beat, and after a stream that runs long with
  a short job queued behind it. Release 1.3's bench sweeps that spacing from
  -4 to +32 edges at both levels, and fails on a copy without the mend
  (`make eco-framer-bad`).
- Its static drop was held at the typical corner, 10.5 mV of 0.70 V, not at
  SS. Release 1.3 holds it at SS, 0.63 V: the tile's share is 10.5 mV of the
  18.9 mV that the requirements allow, and the chip grid's 8.4 mV
  (*Integration of the spmv_tile*, Power). Both levels meet the tile's share
  at the workload and under every BIST group (table below). The release 1.2
  databases, measured the same way, meet it too (run 27).

![Release 1.3 ECO, eight rows](runs/eco_eight_rows.png)

The picture is run 30's ECO database (`flow/scripts/eco_picture.py`), with
the 186 cells that the ECO added in red, macros in blue: the weight pairs
of rows 2 to 4 on the west, of rows 0 and 1 and the four vector macros on
the north, of rows 5 to 7 on the south, and the four running-sum macros on
the east. The six-row one is `runs/eco_six_rows.png`, and the release 1.2
layouts are `runs/spmv_tile_rows8_final.png` and `runs/final.png`.

## Targets and results

The figures are release 1.3's: the sign-off of run 30 (eight rows, at
`a895f2a`) and of run 29 (six rows, at `8a2e6b8`), and the own drop checks
on the same databases (`make eco-level-ir-layers` and `eco-level-ir-bist`,
with the sign-off's power at SS, at `8a2e6b8` for six rows and `a895f2a`
for eight). Release 1.2's figures are in
the release notes.

| Target | Specification | `spmv_tile_rows8`, run 30 | `spmv_tile`, run 29 |
|---|---|---|---|
| Block interval, sustained workload | at most 16 cycles | 16.00 | 16.00 |
| BIST from the ring, March C- on every macro | at most 20,000 cycles, at most 8 macros at once, every macro passes, each planted fault on its own bit | 5,237 cycles, 8 at once, 24 of 24 pass | 5,237 cycles, 7 at once, 19 of 19 pass |
| Core clock at SS with OCV | 909 ps, 30 ps uncertainty | setup +25.2 ps | setup +51.3 ps |
| Hold at FF | 10 ps uncertainty, 5 ps kept for the chip | +6.5 ps | +7.3 ps |
| Port budgets (west 410, north 455, east 365 ps, ring 2 ns) | in every mode | met | met |
| Outline | 1.3 : 1 from 53% of the first scan-inserted netlist | die 210.432 x 162.810 um (34,260.4 um2), as release 1.2 | die 190.08 x 147.15 um (27,970.3 um2), as release 1.2 |
| Cells | at most 120,000 at eight rows, 100,000 at six | 56,832 by sign-off's count (buffers and ties aside) | 47,423 by the same count |
| Signal layers | M1 to M7, every third M7 track free | 1,096 tracks blocked, none used | 990 blocked, none used |
| ECO | at most 340 cells added, none moved, at most 400 nets rerouted | 186 added, 0 moved, 381 nets | 186 added, 0 moved, 377 nets |
| Static IR drop at SS, 0.63 V, at the workload | 3% (18.9 mV), of which the tile's share is 10.5 mV | 1.13% (7.13 mV, VSS) at 101.62 mW | 1.12% (7.05 mV, VSS) at 83.80 mW |
| Static IR drop at SS, 0.63 V, each BIST group under test | the tile's 10.5 mV on each rail | 10.15 mV (group 1, VSS) | 10.47 mV (group 1, VSS) |
| DRC, LVS | no violation | 0, pass | 0, pass |
| Coverage and mutants | the bench's bars | 99.88% lines, 99.73% branches, 30 of 30 mutants, 20 of 20 control | the same |
| Sign-off in every mode | SIGNOFF PASS | SIGNOFF PASS, 30 checks, `rebuilt` included; with `--release`, 31 checks, `record` included; 10 of 10 own steps on the ECO database | SIGNOFF PASS, 30 checks, `rebuilt` included; with `--release`, 31 checks, `record` included; 10 of 10 own steps on the ECO database |

Closed at both levels, for release 1.3: the RTL and its bench on the
patched copy (every run passes on the RTL and on the synthesized and final
netlists, inputs driven after the clock edge, resets at their minimum, BIST
from the ring with every macro passing and every planted fault reported, the
queued-job sweep), equivalence with the patched RTL, crossings, electrical
rules, the frozen database kept (no frozen cell moved, resized or removed,
ports, pins and outline unchanged, the clock tree changed only at the new
flops), the floorplan and scan targets, the scan shift through all 16
chains, the four-state reset check, the clock tree budgets, timing in all
four modes at SS, TT and FF, power and the static drop at SS at the
workload and under each BIST group, DRC, LVS, routing, and the hand-off
views with the checks that read them as chip integration would. At both
levels every port's slack from the Liberty views lies within 0.121 ps of
flat sign-off in every mode and corner (runs 29 and 30), and the check
refuses a view that is more than 0.5 ps off. CI places both levels and runs
the early sign-off and the floorplan and scan checks on each placed
database; dry runs of `.ci/run` from clean clones of `a895f2a` and
`f92cf8b` with an empty HOME passed their 20 steps in 55 and 64 minutes.

Open:

- Release 1.3 has not been built by one `make signoff` from a clean
  checkout. Its steps ran one by one: run 27 rebuilt the frozen databases,
  runs 29 and 30 ran `make eco`, and the ECO sign-offs and own checks ran on
  their databases. `make signoff` now runs the ECO, its sign-off and the own
  checks on the ECO's database, and the drop checks only there; these steps
  have not run end to end in one run.
- The eight-row clean run of release 1.2 (`56d2d10`) is still to run: run 24
  was killed in its ECO stage when its detailed route (28 GB) and run 25's
  sign-off together ran out of the machine's 48 GB. Run 27 rebuilt the
  eight-row database at `c2590c2` to run 19's checksums.
- The tile's share of the drop at SS (10.5 mV) leaves the chip grid 8.4 mV
  at up to 161 mA a rail (*Integration of the spmv_tile*, Power). No chip
  grid has been drawn to that budget, and the six-row tile meets its share
  by 0.03 mV (10.47 mV with BIST group 1 under test). The macros' March C-
  power in that figure is the typical view's.
- The ECO hangs its new flops on existing clock leaves and leaves those
  leaves' frozen sinks to the router, with no bound on the wire that a
  rerouted leaf adds before them. In run 28 that cost a hold miss of
  1.6 ps; in run 30 a frozen scan hop into ring clock leaf 6 lost 5.5 ps of
  hold (11.96 ps on the frozen database, 6.49 ps after the ECO), and the
  level passes with 6.5 ps. Why run 28's first round added 185 cells and run
  29's 186 from the same patch (one hold buffer more) is not traced.
- At the rated clocks a write to `CONTROL` or a job register in the packet
  right after a request can be refused when the request's two crossings
  take more than 0.36 ns together (*Interface of the spmv_tile*,
  Requests). The crossings' routed delays have not been measured.
- The SDC files name one reference register for both corners, so read with
  the hand-off netlist their hold budgets can differ from sign-off's by up
  to 1.86 ps (eight rows, `shift` and `capture` at FF). A chip that times
  the tile by its Liberty views is not affected.
- The eight-row drop with release 1.1's grid is known only from the placed
  database (`runs/bist_drop`). The rebuild of release 1.1 at eight rows
  (run 21) was stopped to give run 19's ECO the route lock.
- At release 1.0's and 1.1's own commits the sign-off command fails `lock`
  alone, since the specification's limits changed after them.
- Timing and power through the macros rest on the platform's abstract macro
  views, which have a typical corner only, so every figure through a macro is
  an estimate. So is the drop under BIST (`runs/bist_drop`, assumptions).
- The kit has no LVS deck: sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device. Sign-off's DRC deck ran on a sample of
  the die's windows.
- The power figure leaves out glitch power.
- The views have been read by the project's own checks, not by a chip
  floorplanning or routing tool, and their wire annotation is exact only for
  the constraints' driving cell (`BUFx4`).
- The testbench does not see a collar's select register fall while its group
  is idle during BIST, the column FIFO's flush mutant survives with no test at
  the pins able to catch it, and a ring write in the third cycle after a ring
  reset has been seen parsed only (*Tests of the spmv_tile*, Known
  weaknesses).
- Global placement at `ROWS` = 8 overflowed 0.30% of its tiles in run 16
  against the 0.24% that design review D2 named; global routing had none.

## Using the repository

The project needs the machine's tools where they are installed: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, and Python 3 with
NumPy for the drop-by-layer report. Every target takes `LEVEL=spmv_tile`
(the default) or `LEVEL=spmv_tile_rows8`; the first builds into `build/`, the
second into `build/spmv_tile_rows8/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench, mutants and coverage on the RTL at `ROWS` = 6, the bench at `ROWS` = 8, the bench of both ECO configurations on the patched copy, the flow through placement at both levels, the early sign-off and the floorplan and scan checks of each placed database, and at `ROWS` = 6 the four-state reset check and each of the project's own checks on a bad input |
| `make bench` | the bench on the RTL through `signoff` |
| `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow, one stage at a time, each saving its database, and a stage reruns only when its inputs' content changes. `route` ends with the ECO stage, which repairs the routed database only where a mode misses a limit |
| `make signoff` | the whole flow to GDS, the hand-off views, the whole sign-off (`SIGNOFF_FLAGS=--release` for the release bars), the project's own checks, the view and timing-model checks, and the timing and drop reports |
| `make clock-check`, `make handoff`, `make views-check`, `make views-model-check`, `make views-hold-budget RUN=N` | clock skew and insertion at both corners, the hand-off views, the views read as chip integration would, the views against flat sign-off, and the skew that abutted tiles may take |
| `make timing-report`, `make ir-layers`, `make ir-bist` | worst paths of each mode and path class, the drop of each rail by layer at SS, and the drop with each BIST group under test on the routed database with sign-off's power at SS, held to 10.5 mV (`make ir-bist-bad` must see it fail on release 1.1's grid and refuse a power table of the typical corner) |
| `make cases` | the bench's stimulus and expected results from the reference model, for both levels |
| `make eco-source`, `make eco-gray-bad`, `make eco-spacing-bad`, `make eco-framer-bad` | the sources of release 1.3, a copy with `eco/*.patch` applied in the level's build folder, and the bench on that copy with a binary count, a tighter job-end spacing or the framer of release 1.2, which must fail |
| `make eco` | the layout ECO of release 1.3 on the level's frozen routed database, to GDS, SPEF and views in `build/eco/` |

The documents are in `doc/`: the specification, the interface, the
integration notes, the design review table and the release notes. Run
records are in `runs/`, and the committed hand-off views in `views/` and
`views/spmv_tile_rows8/` (release 1.2), and `views/eco/` and
`views/eco/spmv_tile_rows8/` (release 1.3).
