Placement at ROWS = 6
=====================

The flow of commit ``7857c76`` placed the ``ROWS`` = 6 netlist with four
threads. The outline came from the scan-inserted netlist at 53% and 1.3: cells
7,419 um2 with scan flops, macros 6,677 um2, core 186.03 x 143.10 um, die
190.35 x 147.42 um, 992 reserved M7 tracks blocked.

Synthesis gave 50,779 cells, and 9,144 flops became scan flops. The reports of
placement::

    [INFO GPL-0041] Total routing overflow: 14.5166
    [INFO GPL-0042] Number of overflowed tiles: 210 (0.24%)
    Design area 14137 um^2 53% utilization.
    tns max 0.00 / wns max 0.00 / worst slack max 60.02
    worst slack min -12.86 / tns min -1342.45
    check: pass utilization: 53.1% of the core (cells, taps and macros)
    check: pass slvt: 8.3% of 49395 cells are SLVT
    check: pass scan: 16 chains of 571 to 572 flops, 9144 flops

The worst setup path runs from the north port's capture flop through the
queue's count to ``vec_ready`` (17 levels, +60 ps), followed by the
sequencer's pending-job registers and the weight loader's pass counters
(+64 to +75 ps). The worst hold, with ideal clocks at the fast corner, is on
the vector and weight macros' address and write-enable pins through the
collar mux (-12.9 ps), which the design review's R12 foresaw and repair after
the clock tree fixes with buffers in the channels.

The first gate on this placement failed, as it should have: four reset
synchroniser first stages had no constraint in the flow's SDC, and buffers
added by repair had no supply connection. The gate now accepts an endpoint
reached only by an input bounded with ``set_max_delay`` (the reset pins), and
``global_connect`` runs after detailed placement. The early sign-off run then
passed lock, placement, exceptions, constrained and sdc in all four modes.

Against the trial at ``ROWS`` = 8 the congestion estimate fell from 1.51% to
0.24% of tiles and the design area from 17,250 to 14,137 um2.
