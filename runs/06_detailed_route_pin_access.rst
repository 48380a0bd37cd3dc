Detailed route: macro pin access
================================

The first detailed routing of the global route of run 05 stopped at 20% of
its first iteration (5:49, 20.5 GB peak, eight threads)::

    [ERROR DRT-0255] Maze Route cannot find path of net gen_weight\[9\].u_collar.gen_weight.u_sram.rdata\[0\] ...
    Failed to find a path between pin gen_weight\[9\].u_collar.gen_weight.u_sram.u_macro/rd_out[0] and source aps:
    [WARNING DRT-0419] No routing tracks pass through the center of Term gen_sum\[0\].u_collar.u_sram.u_macro/rdata_out[0]

It failed on all six west-band macros, on the row 0 pair and on one vector
macro. A fakeram pin is a 24 nm square of M4 on the macro's edge, under an M1
to M4 obstruction that covers the whole macro, so the router reaches it only
from the M4 track and the M5 track through its centre. The macros had been
placed on the 0.27 um row grid, which left most pin centres off both track
grids, and the west band's pin column (x 18.868 um) lay under an M5 VDD strap
(18.792 to 18.912 um), as did that of one vector macro.

The macro script now moves each macro by less than a track in x, and down to a
row boundary where its pins meet M4 tracks (every 2.16 um), so that every pin
centre lies on an M4 and an M5 track. The power-grid script chooses the M5
strap offset (1.068 um in place of 0.300 um) that keeps every macro pin column
two tracks clear of a strap pair. All 19 pin columns were then on tracks and
none under M5. This is commit ``32f3255``.

The second pass ran from the floorplan with eight threads and took 20:22 to
global route::

    [INFO GPL-0042] Number of overflowed tiles: 196 (0.23%)
    CTS: Found 1223 endpoints with hold violations; 2279 hold buffers; no setup violations
    GRT: Total 3227199 482199 14.94% 0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 367372 um
    tns max 0.00 / wns max 0.00 / worst slack max 4.04 (SS); hold worst +10.01 (FF)
    clk period_min = 904.96 fmax = 1105.02

Repair at global route fixed two setup endpoints from -7.5 ps (the
``vec_ready`` path) with one threshold swap and five buffers, and added 127
hold buffers. Detailed routing of this pass, with eight threads, brought the violations
down in four iterations and then stalled on five M4 spacing markers beside the
stacked macros::

    [INFO DRT-0199]   Number of violations = 14386.
    [INFO DRT-0199]   Number of violations = 1004.
    [INFO DRT-0199]   Number of violations = 483.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 5.
    Viol/Layer          M4
    Metal Spacing        5
    Total wire length = 279876 um.
    Total number of vias = 519223.

The run was stopped at its 29th iteration, since the markers did not move.
Each stacked macro's lowest pin lies 48 nm above its lower edge, too close to
the obstruction of the macro below it, and the clock pins on the south edge
alternated onto M7, where the clock root's double spacing does not fit beside
a reserved track. The next pass stacks the west and east macros one row and
M4 track step (2.16 um) apart and keeps ``clk`` and ``ring_clk`` on M5. It was
not finished in this session.
