Release 1.3 ECO at six rows
===========================

Run 29 ran ``make eco NUM_CORES=4`` on run 27's six-row database from
03:04 to 05:17 UTC, in the build folder of run 28 (a copy of run 27's flow
folder), with the patches of ``c604fd0`` and the ECO script of ``6601d5b``.
That script was in the checkout, not yet committed, when the run started, and
was committed unchanged (its last change is dated 03:03:41 UTC). Its one
change over run 28's script opens a frozen endpoint's data net to the repair
of a later round when it missed hold in an earlier one; this run ended in its
first round, so that code did not act.

The script mapped the same 181 cells from the patch as run 28 (40 flops,
three of them the framer mend), placed them by bin density with no frozen
cell moved, and hung the 40 flops on 13 clock leaves, four at most on each::

    eco: 181 cells from the patch, 40 of them flops
    eco: legalization moved 0 of them
    eco: longest chain 588, 3.0% above the shortest (571)
    eco: round 1: 186 cells added, 0 moved, 0 resized, 0 removed, 257 nets to route

The repair added five hold buffers, one more than run 28 (185 cells, 253
nets); the cause of that difference was not traced. The detailed route of
the whole die took 67 minutes at four threads, with 924, 234, 242 and 63
violations after its first four iterations and none at the end. Every mode
then passed the ECO's own check at both corners on parasitics extracted
from the routed database::

    eco: pass func slow: setup 51.3 ps, hold 30.7 ps, slew 0, capacitance 0, fanout 0
    eco: pass func fast: setup 273.1 ps, hold 7.9 ps, slew 0, capacitance 0, fanout 0
    eco: pass shift fast: setup 873.0 ps, hold 7.3 ps, slew 0, capacitance 0, fanout 0
    eco: pass capture fast: setup 873.0 ps, hold 7.3 ps, slew 0, capacitance 0, fanout 0
    eco: 186 cells added, 0 moved, 0 resized, 0 removed, 257 nets rerouted
    eco: 6_1_fill.odb written in 1 rounds

The synchronizer that missed hold in run 28 was timed again in a session of
its own on this run's database and extraction, in ``shift`` at FF. Its
clock leaf took four new flops here too, but the leaf net came out of the
router short (34.1 um of M2 to M4, against 28.1 um of M2 and M3 frozen)::

    frozen:  19 sinks  12.4 ps slew  1.1 ps wire  slack 17.7 ps
    run 29:  23 sinks  15.0 ps slew  1.8 ps wire  slack 16.3 ps

So run 28's miss came from how the router drew that leaf in that run, and
hanging new flops on existing leaves stands. The final stage wrote the GDS,
SPEF and netlist (``6_final.gds``, SHA-256 beginning ``fc6124c1``; SPEF ``a79c9bc2``, netlist ``fb84d6a7``), and the
hand-off views of the ECO build, which are committed under ``views/eco``.

.. image:: eco_six_rows.png

The picture (``flow/scripts/eco_picture.py`` on the frozen and ECO DEFs)
marks the 186 new cells in red; macros are blue, other cells grey.

The project's own checks on the ECO database
--------------------------------------------

Run with the ECO build's paths at ``6601d5b``, each as ``make eco-level-*``::

    eco-level-scan-check      scan: pass shift: every chain flushed at its traced length
    eco-level-xprop           xprop: PASS
    eco-level-flow-check-final  check: pass scan: 16 chains of 571 to 588 flops, 9184 flops
    eco-level-clock-check     check: pass clk_skew: 64.0 ps at slow, budget 100 ps
                              check: pass clk_insertion: 294.0 ps at slow, budget 400 ps

Sign-off
--------

``signoff run signoff/spmv_tile_eco.toml -D build=<run 29's build> -j 4
--record`` at ``8a2e6b8`` (the ECO configuration with its views under
``[[rebuilt]]``) ran from 09:36 to 10:30 UTC beside the eight-row ECO's
detailed route (at least 6.7 GB of the 48 GB stayed free)::

    PASS lock PASS rebuilt PASS placement PASS size PASS grid PASS structure PASS design
    PASS frozen PASS lvs PASS equiv PASS crossings PASS coverage PASS bench PASS power
    PASS macros PASS routing PASS ir PASS parasitics PASS electrical PASS slack PASS corners
    PASS gatesim PASS rtl PASS drc PASS exceptions PASS clocks PASS constrained PASS sdc
    PASS mutants PASS goals
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spmv_tile_eco: 30 passed; not applicable: antenna, levels, faults, record

================================ ==========================
Figure (sign-off, run 29)        Value
================================ ==========================
Setup slack, SS                  +51.3 ps (``func``, ``bist``)
Hold slack, FF                   +7.3 ps (``shift``, ``capture``)
Power at the workload, SS        83.80 mW
Static drop at the workload, SS  7.05 mV (1.12%)
Cells added, moved, resized      186, 0, 0 (goals 340, 0)
Nets rerouted                    377 (goal 400)
Block interval                   16 cycles
Mutants killed                   100%, control 100%
================================ ==========================

The same configuration ran again with the release bars, ``--release`` in
place of ``--record`` and its own output folder, at ``1eb37a1`` (where the
configuration is the same as at ``8a2e6b8``) from 15:19 to 16:11 UTC. It
compared the 18 figures with ``runs/signoff.csv`` and gave::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS spmv_tile_eco: 31 passed; not applicable: antenna, levels, faults

``nets_rerouted`` counts every net whose wires differ from the frozen
database's, so it includes the neighbours that the router moved to clear its
violations, beyond the 257 nets that the script opened.

After the sign-off, the checks that read its reports ran on the same
database at ``8a2e6b8``, each as ``make eco-level-*`` with four threads,
from 10:31 to about 12:40 UTC::

    eco-level-handoff             the 22 hand-off views written again from the ECO database
    eco-level-views-check         views: PASS (0 failures), every mode and corner paired
    eco-level-views-model-check   views: PASS model check, 9156 port checks in 8 of 8 modes
                                  and corners (largest hold worse -0.120 ps, sum_data[119],
                                  func slow; largest setup -0.121 ps, vec_data[43], shift slow)
    eco-level-timing-report       worst hold at FF 7.3 ps (input port to register, shift and
                                  capture); worst setup at SS 51.3 ps (register to register,
                                  core, func and bist)
    eco-level-ir-layers           VDD 6.87 mV (1.090% of 0.63 V), VSS 7.02 mV (1.115%)
    eco-level-ir-bist             worst 10.47 mV (group1 VSS), limit 10.50 mV: pass

The drop under BIST at SS, from ``eco-level-ir-bist`` (power of the
sign-off's SS table, current at 0.63 V)::

    case        net   pin mV  macro mV
    functional  VDD     6.87      6.68
    functional  VSS     7.02      7.02
    group0      VDD     9.22      9.22
    group0      VSS    10.24     10.24
    group1      VDD    10.01     10.01
    group1      VSS    10.47     10.47
    group2      VDD     7.67      7.67
    group2      VSS     7.62      7.62

These are the frozen database's figures of run 27 to the hundredth of a
millivolt: the 186 added cells are too few to move the drop. The tile's
share of the 18.9 mV budget is 10.5 mV, and group 1 leaves 0.03 mV of it.
