Frozen databases rebuilt, and the drop at SS
============================================

Run 27 rebuilt both levels' frozen routed databases from the scripts of
release 1.2, for the layout ECO of release 1.3 to start from. It ran
``make finish NUM_CORES=8`` for each level from an empty build folder in a
clean checkout of ``c2590c2``, whose flow inputs are those of ``56d2d10``,
both levels side by side under the route lock from 22:13 UTC.

At six rows the flow reached the ECO stage after 1 h 50 min, which had to
wait for the eight-row detailed route to release the route lock. The waiting
make was stopped and started again with a lock of its own, since the
six-row ECO stage routes nothing in release 1.2. It found every mode clean
and left the database alone::

    eco: pass shift fast: setup 872.7 ps, hold 7.7 ps, slew 0, capacitance 0, fanout 0
    eco: no violation in any mode; 5_route.odb is left unchanged

The final GDS, SPEF and netlist equal runs 20 and 25 byte for byte
(``589fc807``, ``16d1ab48`` and ``f4a05620``, the first eight digits of
their SHA-256).

At eight rows the detailed route took 1 h 11 min at eight threads and
26.5 GB, and ended with no violation. The make was stopped at 01:14 UTC while
it waited for the route lock ahead of its ECO stage, to let the six-row ECO
(run 28) route first, and started again at 02:58 UTC with the same command.
It ended at 06:07 UTC with rc 0. Its ECO stage found a hold miss at FF below
its 5 ps target and repaired it in one round::

    eco:   hold 4.7 ps at gen_weight[12].u_collar.gen_weight.u_sram.u_macro/wd_in[58]
    eco: round 1: 19 cells added, 0 resized, 0 moved, 39 nets to route
    eco: pass func slow: setup 25.3 ps, hold 33.6 ps, slew 0, capacitance 0, fanout 0
    eco: pass shift fast: setup 858.7 ps, hold 8.7 ps, slew 0, capacitance 0, fanout 0
    eco: repaired in 1 rounds; 5_route.odb written again

Setup and hold equal run 19's sign-off figures (+25.3 ps, +8.7 ps). Run 19
recorded no checksums, so the eight-row GDS, SPEF and netlist (``b9a3ae5a``,
``30c41fce``, ``9594433d``) are compared with nothing.

Drop at SS
----------

The drop checks of ``9bc66df`` convert power to current at 0.63 V and take
sign-off's power at SS. Sign-off's ``power`` and ``ir`` checks ran at SS on
the six-row ``6_final.odb`` with a scratch configuration that differs from
``signoff/spmv_tile_eco.toml`` only in its files, then ``ir-bist`` on the
same database::

    PASS  power        4 of 4 items passed, 356 s
    PASS  ir           2 of 2 items passed, 578 s
    figures: power_mw=83.766, ir_drop_pct=1.119, ir_drop_mv=7.052

    case        net   pin mV  macro mV
    functional  VDD     6.87      6.68
    functional  VSS     7.02      7.02
    group0      VSS    10.24     10.24
    group1      VDD    10.01     10.01
    group1      VSS    10.47     10.47
    group2      VDD     7.67      7.67
    ir-bist: worst 10.47 mV (group1 VSS), limit 10.50 mV

============================== ================= =================
Six rows, worst rail           0.70 V, typical   0.63 V, SS
============================== ================= =================
Workload power                 88.35 mW          83.77 mW
Drop at the workload (``ir``)  7.09 mV (1.01%)   7.05 mV (1.12%)
BIST group 1, VSS              9.43 mV           10.47 mV
============================== ================= =================

The typical column is run 25's. Cell power falls at SS, but the 2.5 mW
counted for each macro and the macros' March C- power, which their typical
views give, draw a ninth more current at 0.63 V, so the drop under BIST rises
by 1.04 mV and meets the tile's 10.5 mV by 0.03 mV. These figures come from
release 1.2's database, which stands in for the ECO's: the ECO adds about 200
cells and leaves the grid alone.

The same measurement at eight rows was first tried on ``5_3_fillcell.odb``
and failed, because 303 buffers of that stage have no supply connection until
the final stage joins them::

    ERROR ir           0 of 1 items passed, 370 s
            error run: the current of load_slew16742, load_slew16743, load_slew16744 and 300 more cannot be counted, since their supply pins are on no supply net

Once the eight-row ``6_final.odb`` existed, the same scratch configuration
(files of the eight-row database) ran ``power`` and ``ir`` at SS on it, and
``ir-bist`` followed (its first attempt was killed with the machine's other
runs at 06:33 UTC and ran again from the start)::

    PASS  power        4 of 4 items passed, 449 s
    PASS  ir           2 of 2 items passed, 773 s
    figures: power_mw=101.59, ir_drop_pct=1.132, ir_drop_mv=7.131

    case        net   pin mV  macro mV
    functional  VDD     6.91      6.91
    functional  VSS     7.11      7.11
    group0      VDD    10.14     10.14
    group0      VSS     9.59      9.59
    group1      VDD     8.68      8.68
    group1      VSS    10.15     10.15
    group2      VDD     9.17      9.17
    group2      VSS     9.44      9.44
    ir-bist: worst 10.15 mV (group1 VSS), limit 10.50 mV

============================== =================
Eight rows, worst rail         0.63 V, SS
============================== =================
Workload power                 101.59 mW
Drop at the workload (``ir``)  7.13 mV (1.13%)
BIST group 1, VSS              10.15 mV
============================== =================

Not run here: any sign-off of these databases beyond ``power`` and ``ir``.
