Release 1.2 from one clean checkout
===================================

Release 1.2 is commit ``56d2d10``. Runs 24 (eight rows) and 25 (six rows)
built both levels from clean checkouts of that commit with empty build
folders, each by ``make signoff`` with ``SIGNOFF_FLAGS=--release`` and
``NUM_CORES=8``, side by side with their detailed routes and ECO stages
under the route lock. Nothing was reused from an earlier build.

Runs 22 and 23 had done the same from clean checkouts of ``56d2d10`` in an
earlier session. Run 23 (six rows) passed every step, and run 22 (eight
rows) had passed sign-off and its own steps up to the view model check when
the session ended. The machine was then replaced, and their build folders
and logs were lost before the record was written, so runs 24 and 25 repeat
them and this record quotes only runs 24 and 25.

Eight-row views, cause and fix
------------------------------

At eight rows (run 19) the view model check failed with a uniform offset: in
``shift`` and ``capture`` at FF every input read 1.8 to 1.9 ps better for
hold in the views than at flat sign-off and every output 1.9 ps worse, and in
``func`` and ``bist`` at SS 40 inputs read 1.01 ps worse for setup. At six
rows every port agreed within 1 ps.

A port budget in the SDC counts from a register inside the tile, named by
``-reference_pin``. The view writer's session and the check both moved each
budget to the clock edge at the port by that register's clock arrival. The
SDC file names one register for both corners, the one nearest the mean
arrival of the two. Sign-off resolves the reference in each corner's own
session and writes what it used to ``timing/MODE/CORNER/effective.sdc``. At
eight rows, in ``shift`` and ``capture`` at FF, the two registers differ.
The file names ``u_core.u_weight_loader.captured_element[6]``, whose early
clock arrival at FF is 147.533 ps (171.609 ps late), and sign-off's session
resolved ``u_core.u_weight_loader.memory_wdata[57]`` at 145.668 ps early
(171.921 ps late), against a mean of 158.796 ps. These figures were read
from run 22's ``effective.sdc`` and the check's own output, which were lost
with that machine, and they were the same on run 19's database in the
session before.

The views' arcs agree with flat timing, since both count from the clock pin.
The check, though, moved the budgets by the file's register, whose early
arrival lies 1.86 ps after that of sign-off's register at FF, so every input
read that much better for hold and every output that much worse. The
arrivals are the same in the view writer's and in sign-off's sessions, so
neither the ECO stage's 19 cells, the test modes' clock path, the parasitics,
the derates nor the case analysis was the cause. At six rows sign-off also
picks registers other than the file's, but their arrivals lie within 0.25 ps
of it. Run 25 prints them, for example::

    views: model shift fast: clk min budgets count from sign-off's register gen_weight[7].u_collar.rdata[3]$_DFF_P_/CLK, the file names u_core.u_weight_loader.memory_wdata[190]$_DFFE_PP_/CLK, +0.08 ps from it
    views: model func slow: clk min budgets count from sign-off's register u_core.u_vector_crossbar.column_drop[0]$_SDFF_PP0_/CLK, the file names u_core.u_vector_scratchpad.queue_entry[1][38]$_DFFE_PP_/CLK, -0.25 ps from it

The check now moves each budget by the arrival of the register that sign-off
counted it from in that mode and corner, read from ``effective.sdc``
(``tests/views/model_check.py``). No arc, bound, port, mode or corner was
changed to reach agreement. With the offset gone the bounds tightened from
1.0 ps to 0.5 ps, and a view made 1 ps optimistic for hold at one input in
``shift`` at FF joined the bad views.

============================ ============== ============== ============== ==============
Largest difference (ps)      8 rows, before 8 rows, after  6 rows, before 6 rows, after
                             (run 19)       (run 22)       (run 20)       (run 25)
============================ ============== ============== ============== ==============
hold, view better            +1.9           +0.001         within 1.0     +0.000
hold, view worse             -1.9           -0.111         within 1.0     -0.120
setup                        -1.01          -0.112         within 1.0     -0.120
port checks                  .              10,180         .              9,156
bad views refused            5 of 6         not reached    6 of 6         7 of 7
============================ ============== ============== ============== ==============

"Before" is the check as it stood at release 1.2's first sign-off, "after"
the check of ``56d2d10``. Run 22's figures were noted from its output before
the machine was replaced, and its bad-view step had not run by then.

Six rows (run 25)
-----------------

Run 25 started at 04:39 UTC from a clean checkout of ``56d2d10``. Global
route had no overflow, and detailed route (65 minutes, 22.4 GB) ended with
no violation. The ECO stage waited 75 minutes for the route lock, which run
24's detailed route held, and then left the database unchanged, as in run
20::

    eco: pass capture fast: setup 872.7 ps, hold 7.7 ps, slew 0, capacitance 0, fanout 0
    eco: no violation in any mode; 5_route.odb is left unchanged

The final GDS, SPEF and netlist have run 20's checksums (``589fc807``,
``16d1ab48`` and ``f4a05620``, the first eight hex digits of their SHA-256),
and sign-off found every committed view rebuilt::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      22 of 22 items passed, 8 s
    PASS  slack        72 of 72 items passed, 497 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS spmv_tile: 30 passed; not applicable: frozen, antenna, levels, faults

The own steps passed, both view model steps among them::

    views: model, largest hold better: +0.000 ps, ring_out_data[0] in func slow
    views: model, largest hold worse: -0.120 ps, sum_data[40] in shift slow
    views: model, largest setup: -0.120 ps, vec_data[36] in shift slow
    views: PASS model check, 9156 port checks in 8 of 8 modes and corners against sign-off, hold from 0.5 ps better to 0.5 ps worse, setup within 0.5 ps either way, each budget moved by the arrival of the register that sign-off counted it from (0 failures)
    views_bad: input_hold_shift_fast refused: model shift fast: wt_data[26] hold slack optimistic by more than 0.5 ps, 39.40 ps from the view, 38.40 ps at sign-off
    views_bad: PASS (7 of 7 bad views refused)
    ir-bist: worst 9.43 mV (group1 VSS), limit 10.50 mV
    ir-bist: FAIL group1 VSS worst macro 12.29 mV over 10.50 mV
    signoff: 16 passed, 0 failed

The second ``ir-bist`` line is the bad case, release 1.1's grid, which must
fail. Run 25 ended at 09:25 UTC, 4 hours 46 minutes after it started, of
which the wait for the route lock took 75 minutes. Its figures equal run
20's: setup +50.5 ps at SS, hold +7.7 ps at FF, 88.35 mW, a functional drop
of 7.09 mV and 57,658 cells.

Eight rows (run 24)
-------------------

Run 24 started at 04:39 UTC from a clean checkout of ``56d2d10``. Its flow
repeated run 19's up to the ECO stage: detailed route (75 minutes) ended
with no violation, and the ECO stage found the same seven macro inputs under
5 ps of hold at FF and began the same repair::

    eco: FAIL func fast: setup 267.8 ps, hold 1.8 ps, slew 0, capacitance 0, fanout 0
    eco:   hold 1.8 ps at gen_weight[13].u_collar.gen_weight.u_sram.u_macro/wd_in[60]
    eco: round 1: 19 cells added, 0 resized, 0 moved, 38 nets to route

Eleven minutes into that detailed route the kernel killed it::

    Out of memory: Killed process 12224 (openroad.bin) total-vm:29106452kB, anon-rss:27976472kB
    make: *** [flow/flow.mk:98: .../5_route.odb] Error 1

At that moment run 25's sign-off was in its timing step, whose eight
parallel sessions load the six-row database with its parasitics. The route
lock keeps two detailed routes apart, but not a detailed route and a
sign-off, and the two together needed more than the machine's 48 GB. Run 24
therefore ended with no final database. The fix is in ``scripts/signoff.sh``
after ``56d2d10``: the sign-off command waits for the route lock. Release
1.2's eight-row run must be repeated from ``56d2d10`` with no other level
beside it, and has not been yet.

What was not run
----------------

At eight rows nothing past the ECO stage ran on ``56d2d10`` with a record
that stands: no final database, sign-off, views or own steps.
