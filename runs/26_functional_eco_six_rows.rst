Completed-job count ECO, first layout run at six rows
=====================================================

Run 26 is the first run of ``make eco`` (``flow/scripts/functional_eco.tcl``)
on a frozen routed database: run 25's six-row ``6_final.odb``, copied with
its flow folder into a build folder of its own, where ``make flow-stamps``
found every stage current. It ran with ``NUM_CORES=4`` from the ECO patches
of ``1b5c897`` and ended with the session right after its detailed route reached no
violation, so it left no ECO database. It is a development run, not a release run.

The script mapped the patch from the copy's synthesis, placed it beside the
frozen cells with all of them locked, hung the 40 new flops on existing clock
leaves (the count on three leaves of ``clk_regs``, the ring side on leaves 3
to 6 of the ring clock) and stitched them into three chains in runs of eight,
none ending on a synchronizer's first stage::

    eco: 178 cells from the patch, 40 of them flops
    eco: scan chains before: 571 572 571 572 571 572 571 572 571 572 571 572 571 572 571 572
    eco: scan chains after: 571 572 571 572 571 572 571 572 571 588 587 580 571 572 571 572
    eco: longest chain 588, 3.0% above the shortest (571)
    eco: round 1: 185 cells added, 0 moved, 0 resized, 0 removed, 242 nets to route

The seven cells beyond the patch are hold buffers. 185 cells and 242 nets
stand within the goals of 340 and 400, and no frozen cell moved. The new
cells lie in one cluster between the sequencer and the ring bridge.

Detailed routing of the 242 nets, with the fill removed, took 35 minutes for
its first iteration at four threads and ended it with 721 violations. The
second iteration brought them to 0 after about 45 minutes more, at which
point the session ended, so the ECO's checks after routing never ran.

Not run: the ECO's mode checks after routing, GDS, SPEF, views, the ECO
configuration's sign-off (``frozen``, ``goals``, ``crossings`` among its
checks), the own steps on the ECO database, and anything at eight rows, whose
frozen database run 24 did not produce.
