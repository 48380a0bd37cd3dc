Release 1.3 ECO at six rows, with the framer mend
=================================================

Run 28 ran ``make eco NUM_CORES=4`` on run 27's six-row database, with the
patches and ECO script of ``294fd2b``, in a build folder of its own that
holds a copy of run 27's flow folder. It is a development run. It was
stopped in its second round to read the cause of the hold misses below, so
it left no ECO database.

The script mapped 181 cells from the patch, 40 of them flops, three of them
the framer mend on ``framer_active``'s D input. It spread the gates over free
sites by bin density, where run 26 had put them in one cluster::

    eco: u_core.u_vector_scratchpad.framer_active$_SDFFE_PP0P_/D was on _15028_
    eco: 181 new cells in 61 bins of 2.16 um, at most 70% full, 3.9 um from their targets on average, 11.4 um at most
    eco: longest chain 588, 3.0% above the shortest (571)
    eco: round 1: 185 cells added, 0 moved, 0 resized, 0 removed, 253 nets to route

The first round's detailed route took 69 minutes at four threads, over the
whole die, with 841, 226, 223 and 70 violations after its first four
iterations and none at the end. Setup held in every mode (+52.2 ps at SS in
``func`` and ``bist``), and hold missed its margin at FF in all four modes::

    eco: FAIL shift fast: setup 873.0 ps, hold -1.6 ps, slew 0, capacitance 0, fanout 0
    eco:   hold -1.6 ps at u_ring_bridge.gen_status_sync[6].u_status_sync.stage1$_DFF_P_/D
    eco:   hold -0.8 ps at u_ring_bridge.gen_status_sync[3].u_status_sync.data_out$_DFF_P_/SI

Both endpoints are frozen flops on ring clock leaf 3, which the ECO gave new
sinks. In the frozen database their clock pin sees a slew of 12.4 ps and
1.1 ps of wire after the leaf buffer. After the ECO the leaf net was routed
again, and the same pin sees 52.2 ps and 16.7 ps, so the capture edge comes
16.4 ps later and the hold slack of 17.7 ps on the first path fell to
-1.6 ps::

    frozen:  12.4    1.1  137.2 ^ u_ring_bridge.gen_status_sync[6].u_status_sync.stage1$_DFF_P_/CLK
    ECO:     52.2   16.7  153.6 ^ u_ring_bridge.gen_status_sync[6].u_status_sync.stage1$_DFF_P_/CLK

The second round inserted 12 hold buffers and routed 27 nets, and its
detailed route had no violation at 20% of its first iteration when the run
was stopped. Hanging new flops on an existing leaf lets the router redraw the
whole leaf net, so the next run should keep the frozen leaf wiring and route
only the branches to the new sinks, or drive the new flops from a leaf
buffer of their own, and route with eight threads.

Not run: the ECO's final database, GDS, SPEF and views, the ECO
configuration's sign-off and the own checks on the ECO database, and
anything at eight rows.
