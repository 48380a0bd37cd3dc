# Oujda-SpMV tile

The Oujda-SpMV tile multiplies a pruned INT8 weight matrix, packed offline by
merging sparse columns (He et al., "Sparse-TPU: Adapting Systolic Arrays for
Sparse Matrices", ICS 2020, section 2), by a dense INT8 vector. Tagged vector
elements stream down an array of 6 by 4 weight-stationary PEs, and each row's
INT32 sum moves east into a running total. The tile is one flat level,
`spmv_tile`, in ASAP7 at 1.1 GHz, with 19 SRAM macros, March C- memory BIST
started from its configuration ring, and 16 scan chains.

![Placed layout](runs/placed.png)

The picture is the placed database of the third pass of the flow (commit
`ba0e6dd`, made by `make runs/placed.png`): the weight banks of rows 2 to 4 on
the west, of rows 0 and 1 and the vector banks on the north, of row 5 on the
south, and the running-sum macros on the east.

## Targets and results

Figures come from the runs named, at the commit given. Nothing is signed off
yet. The fourth pass (run 07) reached GDS with no router markers, and the
sign-off command's timing, crossings and layout groups passed on it, but IR
drop reads over 3% in the flow's own analysis, and power, DRC, LVS and the
whole sign-off run are still open.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Block interval, sustained workload | at most 16 cycles | 16.00 | bench `+test=workload`, `6f7846b` |
| BIST, March C- on every macro | at most 20,000 cycles, at most 8 macros at once | 5,263 (from the ring), 7 at once | bench `+test=bist`, `6f7846b` |
| Core clock at SS with OCV | 909 ps, 30 ps uncertainty | +39.0 ps, sign-off timing on the final database | run 07, `a968e0e` |
| Hold at FF | 10 ps uncertainty | +0.7 ps (shift mode), sign-off timing | run 07, `a968e0e` |
| Port budgets (west 410, north 455, east 365 ps, ring 2 ns) | in every mode | constraints pass the early sign-off | run 03, `7857c76` |
| Outline | 53% utilisation, 1.3 : 1 | 53.1%, 186.03 x 143.10 um core | run 03, `7857c76` |
| SLVT share | at most 28% of cells | 8.3% | run 03, `7857c76` |
| Scan chains | 16, lengths within 5% | 16 of 571 to 572 flops | run 03, `7857c76` |
| Signal layers | M1 to M7, every third M7 track free | 992 tracks blocked, none used | run 03, `7857c76` |
| Static IR drop | within 3% a rail, 2.5 mW a macro | 4.4 to 4.6% in the flow's own analysis, sign-off IR not run | run 07, `a968e0e` |
| Sign-off in `func`, `shift`, `bist` | SIGNOFF PASS | not run | |

Open: IR drop, power, DRC and LVS, and the whole sign-off
run, which `make signoff` runs with the project's own checks. Closed so far: the RTL and its bench (all eight runs pass, mutants and
coverage pass in CI), the constraints of every mode (early sign-off), the
placed floorplan and scan targets, the scan shift through all 16 chains, and
the four-state reset check.

## Using the repository

The project needs the machine's tools where they are installed: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys (`$FLOW_HOME`), Verilator, Icarus Verilog and KLayout.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench, mutants and coverage on the RTL, the flow through placement, the early sign-off of the placed database, and the project's own checks, each also on a bad input |
| `make bench` | the bench on the RTL through `signoff` |
| `make place`, `make cts`, `make route`, `make finish` | the flow, one stage at a time, each saving its database under `build/flow` |
| `make signoff` | the whole flow to GDS and the whole sign-off |
| `make cases` | the bench's stimulus and expected results from the reference model |

The documents are in `doc/`: the specification, the interface, the design
review table and the integration notes. Run records are in `runs/`.
