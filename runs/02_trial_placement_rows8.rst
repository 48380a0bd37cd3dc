Trial placement at ROWS = 8
===========================

The first pass of the flow placed the ``ROWS`` = 8 netlist (commit
``bdb342e`` RTL with the flow of commit ``b0d0b6e``), with four threads, to
judge the floorplan, the constraints and the timing before the row count was
settled. The outline came from the netlist at 53% utilisation and an aspect
of 1.3: core 204.66 x 157.41 um, die 208.98 x 161.73 um.

Stage times were 2:24 for synthesis, 1:48 for the floorplan and 10:25 for
placement (global placement 4:44).

The detailed placement report at the slow corner::

    Design area 17250 um^2 54% utilization.
    tns max 0.00
    wns max 0.00
    worst slack max 44.16
    clk period_min = 864.84 fmax = 1156.29

The worst path ran from the ring bridge's captured job configuration into the
sequencer's pending job registers (arrival 806 ps against 851 ps required).
Before the clock tree, hold at the fast corner was -16.9 ps into the
running-sum macros' write clock pins, from their 50 ps hold requirement, which
repair after the tree is expected to fix.

The congestion estimate of global placement::

    [INFO GPL-0041] Total routing overflow: 260.5511
    [INFO GPL-0042] Number of overflowed tiles: 1565 (1.51%)

The early sign-off run on the placed database passed every judged group
(lock, taps, exceptions, constrained, sdc) in the four modes.

Two faults found here were fixed for the next run. Synthesis merged the BIST
bus stage of all collars into one flop that drove every collar, so the stage is
now kept in each collar. The flow did not stop on an unconstrained endpoint or
an unconnected supply, which the next pass adds. Not run: clock tree, routing.
