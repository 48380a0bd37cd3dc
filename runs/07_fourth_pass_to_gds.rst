Fourth pass to GDS
==================

The fourth pass (commit ``a968e0e``: the floorplan of ``ba0e6dd`` with slew
and capacitance margins of 20% added for repair) ran from placement to GDS with eight threads
in 65 minutes. The third pass had failed the electrical check at its end: one
net of 135 loads, repaired to the limit on placement estimates, reached
369 ps of slew against 320 ps once routed.

============== ======== ==================================================
Stage          Time     Figures
============== ======== ==================================================
placement      7:37     +60 ps at SS, 0.23% of tiles overflowed, gate pass
clock tree     238 s    2,220 hold buffers, no setup violation
global route   463 s    no overflow, +4.4 ps at SS, hold +10.0 ps at FF
detailed route 2,154 s  14,223 markers to 0 by iteration 3, 282,712 um
finish, GDS    6 min    flow's own setup slack +39.0 ps
============== ======== ==================================================

On the final database the sign-off command was run with ``--only
timing,crossings`` and on the layout groups. Timing passed in every mode and
corner (slack 69 of 69 items, electrical, clocks, sdc, constrained), with
setup +39.0 ps and hold +0.7 ps (shift mode, fast corner), and crossings
passed 11 of 11. Placement, grid, macros and routing passed; antenna is N/A
on this kit. The design holds 52,973 cells, 8.2% SLVT, at 54.6% utilisation
of a 28,061 um2 die.

Not run: power, IR drop, DRC, LVS, equivalence, gate-level simulation of the
final netlist, and the whole run as one. The flow's own IR analysis read 4.4
to 4.6% per rail (slow corner, no switching activity, 135 mW) against the
specification's 3%, so the M8/M9 grid is the next work. Hold is met by 0.7 ps
only; the flow's own final report showed -0.99 ps on one weight macro whose
clock gate hangs on a high tree net.
