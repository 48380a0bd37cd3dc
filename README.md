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
| `spmv_tile_rows8` | 8 | 24 (16 weight, 4 vector, 4 running-sum) | 210.432 x 162.810 um | 1.1, 1.2 |
| `spmv_tile` | 6 | 19 (12 weight, 4 vector, 3 running-sum) | 190.08 x 147.15 um | 1.0, 1.1, 1.2 |

| Release | Commit | Runs | What it brought |
|---|---|---|---|
| 1.2 | `56d2d10` | 25 (six rows), from a clean checkout of `56d2d10`; 19 (eight rows), flow at `ebb84ea` | a power grid for memory BIST, the drop under BIST as an own step, timing views within 0.12 ps of flat sign-off at six rows |
| 1.1 | `c5a7b48` | 17, 18 | the eight-row level, the ECO stage, early views and hold budgets |
| 1.0 | `8bdc8ba` | 15 | the six-row tile |

Each release builds at its own commit with `make signoff`, and run 18
rebuilt release 1.0 byte for byte from release 1.1's commit. At those
commits the sign-off command now fails `lock` alone, because the
specification's limits for `spmv_tile_rows8` gained the die-area goal after
them.

**Status.** Release 1.2 is commit `56d2d10`. At six rows it is signed off
from one clean run: run 25 built the level from a clean checkout of that
commit with an empty build folder, by `make signoff` with
`SIGNOFF_FLAGS=--release` and `NUM_CORES=8`, and gave SIGNOFF PASS with 30
checks, `rebuilt` and `record` included, and 16 of 16 own steps. Run 27
rebuilt the six-row database at `c2590c2` to the same GDS, SPEF and netlist
checksums. At eight rows the clean run of `56d2d10` is still outstanding
(run 24 was killed for want of memory), so the eight-row figures below are
run 19's (flow at `ebb84ea`, sign-off at `19c58f3`).

A release 1.2 tile has two faults that release 1.3 mends:

- A queued job whose last vector beat is framed in the cycle in which it
  moves to the running slot never ends. `STATUS` stays `BUSY`, and every
  later `START` is refused until a core reset (design review E9). It is met
  when the running job's last total leaves a fixed number of cycles after
  the queued job's last vector beat, and after a stream that runs long with
  a short job queued behind it.
- Its static drop was held at the typical corner, 10.5 mV of 0.70 V, not at
  SS. At SS, 0.63 V, the same six-row database drops 10.47 mV with BIST
  group 1 under test (run 27), within the tile's share of 10.5 mV of the
  18.9 mV that the requirements allow.

Release 1.3, the completed-job count (`JOBS_DONE`) and the framer mend as a
functional ECO on release 1.2, is in progress. Its RTL and bench patches pass
the bench on the patched copy at both levels, with every mutant caught (30
of 30 and 20 of 20 control), coverage of 99.88% of lines and 99.73% of
branches and a block every 16 cycles. The new test of queued jobs fails on
a copy without the mend at both levels (`make eco-framer-bad`). Its layout
ECO and sign-off are described under Open.

![Final layout, eight rows](runs/spmv_tile_rows8_final.png)

The picture is run 19's final database (`make pictures
LEVEL=spmv_tile_rows8`): the weight pairs of rows 2 to 4 on the west, of rows
0 and 1 and the four vector macros on the north, of rows 5 to 7 on the south,
and the four running-sum macros on the east. Run 20's is `runs/final.png`.

## Targets and results

The six-row figures are from run 25 (release 1.2, a clean checkout of
`56d2d10`), equal to run 20's to the last digit, except the drop at SS,
which is from run 27 on the same database (rebuilt at `c2590c2` to the same
checksums), measured with the drop checks of `9bc66df`. The eight-row figures
are from run 19 (flow at `ebb84ea`, sign-off at `19c58f3`).

| Target | Specification | `spmv_tile_rows8`, run 19 | `spmv_tile`, run 25 |
|---|---|---|---|
| Block interval, sustained workload | at most 16 cycles | 16.00 | 16.00 |
| BIST from the ring, March C- on every macro | at most 20,000 cycles, at most 8 macros at once, every macro passes, each planted fault on its own bit | 5,237 cycles, 8 at once, 24 of 24 pass | 5,237 cycles, 7 at once, 19 of 19 pass |
| Core clock at SS with OCV | 909 ps, 30 ps uncertainty | setup +25.3 ps | setup +50.5 ps |
| Hold at FF | 10 ps uncertainty, 5 ps kept for the chip | +8.7 ps | +7.7 ps |
| Port budgets (west 410, north 455, east 365 ps, ring 2 ns) | in every mode | met | met |
| Outline | 1.3 : 1 from 53% of the first scan-inserted netlist | die 210.432 x 162.810 um (34,260.4 um2), 56.0% after the flow | die 190.08 x 147.15 um (27,970.3 um2), 56.1% |
| Cells | at most 120,000 at eight rows, 100,000 at six | 69,766 | 57,658 |
| Signal layers | M1 to M7, every third M7 track free | 1,096 tracks blocked, none used | 990 blocked, none used |
| Static IR drop at the workload, typical corner (release 1.2's own bar) | 1.5% of 0.70 V, with 2.5 mW a macro | 1.08% (7.58 mV) at 106.98 mW | 1.01% (7.09 mV) at 88.35 mW |
| Static IR drop, each BIST group under test, typical corner (release 1.2's own bar) | 10.5 mV of 0.70 V on each rail | 9.15 mV (group 1, VSS) | 9.43 mV (group 1, VSS) |
| Static IR drop at SS, 0.63 V, at the workload | 3% (18.9 mV), of which the tile's share is 10.5 mV | not yet measured | 1.12% (7.05 mV) at 83.77 mW (run 27) |
| Static IR drop at SS, 0.63 V, each BIST group under test | the tile's 10.5 mV on each rail | not yet measured | 10.47 mV (group 1, VSS, run 27) |
| DRC, LVS | no violation | 0, pass | 0, pass |
| Coverage and mutants | the bench's bars | 99.9% lines, 99.7% branches, 29 of 30 mutants | the same |
| Sign-off in every mode | SIGNOFF PASS | SIGNOFF PASS, 30 checks, `rebuilt` and `record` included, with `--release`; 14 of 16 own steps, the two view model steps failing at `19c58f3` (run 24 was to repeat it at `56d2d10`) | SIGNOFF PASS, 30 checks, `rebuilt` and `record` included, with `--release`; 16 of 16 own steps |

Closed at both levels: the RTL and its bench (every run passes on the RTL and
on the synthesized and final netlists, inputs driven after the clock edge,
resets at their minimum, BIST from the ring with every macro passing and every
planted fault reported), equivalence, crossings, electrical rules, the
floorplan and scan targets, the scan shift through all 16 chains, the
four-state reset check, the clock tree budgets, the ECO stage, and GDS and
SPEF that rebuild to the same checksums. Closed as well, at six rows and, by run 19, at eight: timing in all four
modes at SS, TT and FF, power and IR drop at the workload and under each
BIST group at the typical corner (design review D1), DRC, LVS, routing, the hand-off views with
the checks that read them as chip integration would, and the clock skew
that abutted tiles may take (*Integration of the spmv_tile*). At six rows
every port's slack from the Liberty views lies within 0.12 ps of flat
sign-off in every mode and corner (run 25), and the check refuses a view
that is more than 0.5 ps off.

Open:

- Release 1.3 is not yet built. At six rows the layout ECO (run 28, on run
  27's database) added 185 cells in its first round, moved none and routed
  253 nets, but hold then missed by up to 1.6 ps at FF on two frozen ring
  status synchronizers. The ECO's new flops hang on ring clock leaf 3, whose
  net the router drew again, and the clock pin of those synchronizers saw
  52 ps of slew where the frozen database gives 12 ps. The run was stopped
  in its second round. The ECO's database, GDS, views and the ECO
  configuration's sign-off (`frozen`, `goals`, `crossings` and equivalence
  with the patched RTL among its checks) do not exist yet, and the ECO
  configurations have no `[[rebuilt]]` entries for views. The first round's
  detailed route took 69 minutes at four threads, over the whole die.
- At eight rows the frozen database was rebuilt through detailed routing
  (run 27) and stopped before its ECO stage, so the eight-row ECO, the
  eight-row drop at SS and the eight-row clean run of release 1.2 are all
  still to run. Run 24 was killed in its ECO stage when its detailed route
  (28 GB) and run 25's sign-off together ran out of the machine's 48 GB.
  The model check of the eight-row views with sign-off's registers passed
  in run 22 (largest differences +0.001, -0.111 and -0.112 ps), whose logs
  were lost with the machine, so at eight rows the views' agreement within
  0.5 ps is not yet shown by a run whose record stands.
- `make signoff` now runs the ECO, its sign-off and the own checks on the
  ECO's database, and the drop checks only there. These steps have not run
  end to end.
- The tile's share of the drop at SS (10.5 mV) leaves the chip grid 8.4 mV
  at up to 161 mA a rail (*Integration of the spmv_tile*, Power). No chip
  grid has been drawn to that budget, and the six-row tile meets its share
  by 0.03 mV. The macros' March C- power in that figure is the typical
  view's.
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
  an estimate. So is the drop under BIST (`runs/bist_drop`, assumptions),
  which keeps every overstating assumption of release 1.1.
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
`views/spmv_tile_rows8/`.
