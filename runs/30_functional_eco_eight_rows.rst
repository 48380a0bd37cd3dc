Release 1.3 ECO at eight rows
=============================

Run 30 ran ``make eco NUM_CORES=4 LEVEL=spmv_tile_rows8`` on run 27's
eight-row database, with the patches of ``c604fd0`` and the ECO script of
``6601d5b``, in a build folder of its own that holds a copy of run 27's
eight-row flow folder. A first attempt, started at 06:25 UTC, was killed at
06:33 with the machine's other runs. The second ran from 08:52 to 10:49 UTC
and ended with status 0.

The script found the framer's flop under its eight-row name, mapped the same
181 cells from the patch as at six rows (40 flops, three cells of them the
framer mend), placed them by bin density with no frozen cell moved, and hung
the 40 flops on 13 clock leaves (eight ring clock leaves and five of
``clk_regs``)::

    eco: u_core.u_vector_scratchpad.framer_active$_SDFFE_PP0P_/D was on _017560_
    eco: 181 cells from the patch, 40 of them flops
    eco: 181 new cells in 69 bins of 2.16 um, at most 70% full, 4.2 um from their targets on average, 11.7 um at most
    eco: legalization moved 0 of them
    eco: scan chains after: 676 677 676 677 676 677 676 677 676 677 684 693 692 677 676 677
    eco: longest chain 693, 2.5% above the shortest (676)
    eco: round 1: 186 cells added, 0 moved, 0 resized, 0 removed, 253 nets to route

As at six rows, the repair added five hold buffers. Global route took 4.7
minutes and the detailed route of the whole die 85.2 minutes at four threads,
with 1022, 262, 264, 19, 1 and 1 violations after its first six iterations
and none at the end. Every mode passed the ECO's own check at both corners
on parasitics extracted from the routed database, in the first round::

    eco: pass func slow: setup 25.2 ps, hold 33.5 ps, slew 0, capacitance 0, fanout 0
    eco: pass func fast: setup 273.8 ps, hold 10.1 ps, slew 0, capacitance 0, fanout 0
    eco: pass shift slow: setup 814.5 ps, hold 11.5 ps, slew 0, capacitance 0, fanout 0
    eco: pass shift fast: setup 858.8 ps, hold 6.5 ps, slew 0, capacitance 0, fanout 0
    eco: pass bist slow: setup 25.2 ps, hold 33.5 ps, slew 0, capacitance 0, fanout 0
    eco: pass bist fast: setup 273.8 ps, hold 10.1 ps, slew 0, capacitance 0, fanout 0
    eco: pass capture slow: setup 814.5 ps, hold 11.5 ps, slew 0, capacitance 0, fanout 0
    eco: pass capture fast: setup 858.8 ps, hold 6.5 ps, slew 0, capacitance 0, fanout 0
    eco: 186 cells added, 0 moved, 0 resized, 0 removed, 253 nets rerouted
    eco: 6_1_fill.odb written in 1 rounds

The final stage wrote the GDS, SPEF and netlist (``6_final.gds``, SHA-256
beginning ``61910a09``; SPEF ``2aaac492``, netlist ``41d5fdd5``) and the
hand-off views of the ECO build, which are committed under
``views/eco/spmv_tile_rows8``. The ECO's peak memory was about 26.7 GB.

.. image:: eco_eight_rows.png

The picture (``flow/scripts/eco_picture.py`` on the frozen and ECO DEFs)
marks the 186 new cells in red; macros are blue, other cells grey.

The project's own checks on the ECO database
--------------------------------------------

Run with the ECO build's paths at ``a895f2a``, each as ``make eco-level-*``
with ``LEVEL=spmv_tile_rows8``::

    eco-level-scan-check        scan: pass trace: 16 chains of 676 to 693 flops (2.5% apart), 10864 scan flops
                                scan: pass shift: every chain flushed at its traced length,
                                no edge on 28 macro clock pins with scan_en high
    eco-level-xprop             xprop: PASS
    eco-level-flow-check-final  check: pass macros, pins (642), reserved_tracks (1096),
                                reserved_shapes, scan (16 chains of 676 to 693 flops)
    eco-level-clock-check       check: pass clk_skew: 76.2 ps at slow, budget 100 ps
                                check: pass clk_insertion: 330.5 ps at slow, budget 400 ps

Sign-off
--------

``signoff run signoff/spmv_tile_rows8_eco.toml -D build=<run 30's build> -j 4
--record`` at ``a895f2a`` (the eight-row ECO configuration with its views
under ``[[rebuilt]]``) ran from 10:52 to 11:58 UTC, with the six-row own
checks beside it::

    PASS lock PASS rebuilt PASS placement PASS size PASS structure PASS grid PASS design
    PASS frozen PASS crossings PASS lvs PASS coverage PASS power PASS routing PASS bench
    PASS macros PASS parasitics PASS electrical PASS slack PASS corners PASS ir PASS equiv
    PASS gatesim PASS exceptions PASS constrained PASS clocks PASS sdc PASS rtl PASS drc
    PASS mutants PASS goals
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spmv_tile_rows8_eco: 30 passed; not applicable: antenna, levels, faults, record

================================ ==========================
Figure (sign-off, run 30)        Value
================================ ==========================
Setup slack, SS                  +25.2 ps (``func``, ``bist``)
Hold slack, FF                   +6.5 ps (``shift``, ``capture``)
Power at the workload, SS        101.62 mW
Static drop at the workload, SS  7.13 mV (1.13%), VSS
Cells added, moved, resized      186, 0, 0 (goals 340, 0)
Nets rerouted                    381 (goal 400)
Block interval                   16 cycles
Mutants killed                   100%, control 100%
================================ ==========================

The same configuration ran again with the release bars, ``--release`` in
place of ``--record`` and its own output folder, at ``1eb37a1`` (where the
configuration is the same as at ``a895f2a``) from 16:20 to 17:25 UTC. It
compared the 18 figures with ``runs/signoff.csv`` and gave::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS spmv_tile_rows8_eco: 31 passed; not applicable: antenna, levels, faults

The worst setup path runs from the accumulator's operation register into
its total register, and the worst hold path from the ring bridge's toggle
synchronizer into the ring registers' guard counter; neither path holds an
ECO cell. Release 1.2's eight-row run 19 signed off at +25.3 ps setup and
+8.7 ps hold. The hold path is a scan hop (into the SI pin) whose capture
flop hangs on ring clock leaf 6, one of the leaves that took four new flops.
The same path was then timed in ``shift`` at FF in one OpenROAD session
each on the frozen and the ECO database, with the flow's own extraction of
each (``6_final.spef``) and the fast Liberty::

             net pins   leaf buffer slew  capture CLK slew  wire to CLK  hold slack
    frozen          24           13.1 ps           13.3 ps      0.97 ps     11.96 ps
    run 30          28           16.0 ps           21.8 ps      5.15 ps      6.49 ps

The launch side is the same to 0.3 ps. The router drew leaf 6 again with
its four new sinks, and the frozen capture flop now sits 5.15 ps of wire
from the leaf buffer, so its clock comes 4.4 ps later, its slower clock
slew raises the flop's hold time, and hold loses 5.5 ps on this path (the ECO database's figure equals sign-off's +6.485 ps). It
is the mechanism of run 28's miss: hanging new flops on an existing leaf
leaves that leaf's frozen sinks to the router, and the ECO script bounds
neither the leaf's added wire nor its frozen sinks' hold before routing.
Run 30 passes with 6.5 ps of hold slack at FF, counted after the 10 ps
uncertainty.

After the sign-off, the checks that read its reports ran on the same
database at ``a895f2a``, each as
``make eco-level-*`` with four threads, from 15:17 to 17:06 UTC,
beside the six-row release sign-off and a CI dry run::

    eco-level-handoff             the 22 hand-off views written again from the ECO database,
                                  equal to the committed ones
    eco-level-views-check         views: PASS (0 failures), every mode and corner paired
    eco-level-views-model-check   views: PASS model check, 10180 port checks in 8 of 8 modes
                                  and corners (largest hold worse -0.111 ps, sum_data[40],
                                  func slow; largest setup -0.112 ps, wt_data[77], shift slow)
    eco-level-timing-report       worst hold at FF 6.5 ps (scan hop into the ring domain,
                                  shift and capture); worst setup at SS 25.2 ps (register to
                                  register, core, func and bist)
    eco-level-ir-layers           VDD 6.91 mV (1.096% of 0.63 V), VSS 7.11 mV (1.128%)
    eco-level-ir-bist             worst 10.15 mV (group1 VSS), limit 10.50 mV: pass

The drop under BIST at SS, from ``eco-level-ir-bist`` (power of the
sign-off's SS table, current at 0.63 V)::

    case        net   pin mV  macro mV
    functional  VDD     6.91      6.91
    functional  VSS     7.11      7.11
    group0      VDD    10.14     10.14
    group0      VSS     9.59      9.59
    group1      VDD     8.68      8.68
    group1      VSS    10.15     10.15
    group2      VDD     9.17      9.17
    group2      VSS     9.44      9.44

These equal the frozen eight-row database's figures of run 27. With every
group within 10.5 mV on each rail, the eight-row tile keeps 0.35 mV of its
share of the 18.9 mV budget.

Together with the four checks above, all ten own steps that ``make
signoff`` runs on an ECO database passed at eight rows.
