Design review
=============

The plan of the spmv_tile was reviewed against the requirements before design
work, by working concrete cases through it. Findings R1 to R13 come from that
review. Cases C1 to C6 were worked against the corrected plan afterwards.
Findings F1 to F11 came from the routed runs 09 to 11 and were closed in runs
12 and 13. Every fix below is part of the specification.

Each row names the testbench run (``+test=...``) or flow run that covers it.
All testbench runs pass on the RTL at ``ROWS`` = 6 and on the synthesized and
final netlists. R1 to R13 and C1 to C6 carry the status of the run named in
them.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 25 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Back-to-back blocks with a match on element 15: the PE multiplies at its
       next slot start, after block b + 1's entry has become active, and gives
       5 x 2 = 10 instead of 3 x 2 = 6.
     - serious
     - The entry's value and empty flag are captured with the element, and the
       captured pair is multiplied.
     - ``+test=random`` (seeds 1 and 2), matches on the last element with
       differing next entries, against the model
     - passed on the RTL
   * - R2
     - Groups of 16 in every column: with whole-buffer swap, column 3 frees its
       buffer at S + 2, the next group fills until S + 18 and misses its slot,
       and block intervals alternate 32 and 16.
     - serious
     - The two 16-entry buffers of a column run as one 32-entry circular FIFO,
       and an entry is free as soon as it drains.
     - ``+test=workload``, groups of 16, ``block_interval_cycles`` 16.00
     - passed on the RTL
   * - R3
     - PASSES 2, OUTPUTS 1, BLOCKS 4, weights streamed during the ring writes:
       beat 8 lands in block 4 of bank 0 instead of block 0 of bank 1, and pass 1
       reads a stale bank.
     - serious
     - A one-deep pending job with a queued START, and beats are accepted only
       for a job whose sizes are committed or pending.
     - ``+test=chained``, beats offered before the job exists, job B written
       and started while job A runs
     - passed on the RTL
   * - R4
     - PASSES 1, OUTPUTS 1, BLOCKS 2: both blocks write, and the total is s1
       instead of s0 + s1.
     - serious
     - Only the first block of each partition in the first pass writes, and
       every other block adds.
     - ``+test=random``, ``PASSES`` up to 3 and ``BLOCKS`` up to 6, against
       the model
     - passed on the RTL
   * - R5
     - A pass of 128 blocks: the array reads row 0's bank 0 for block 1 while
       the loader still writes it, on a single-port macro.
     - minor
     - The array reads a bank only after the loader has written its whole
       pass.
     - assertion in ``weight_loader`` that no bank is written and read in one
       cycle, in every run, and ``+test=random +seed=2``, jobs started before
       their weights are in
     - passed on the RTL
   * - R6
     - Toggle crossings: a core reset after an odd number of STARTs starts a
       job nobody asked for, a ring reset starts a BIST run in mid-job, and a
       status read right after START shows the previous job's done.
     - serious
     - Each reset is synchronised into the other domain, edge detectors follow
       the toggles during either reset, requests during a core reset are
       refused and flagged, and a request is busy until its echo returns.
     - ``+test=resets`` (each reset alone in mid-job, with a job pending and
       idle, both toggle parities, START in the first ring cycle after a ring
       reset), ``+test=bist`` (core and ring reset in mid-BIST) and
       ``+test=chained`` (STATUS 1 to 6 idle cycles after START)
     - passed on the RTL
   * - R7
     - Ten blocks of four beats, lane 2 of block 5 loses its eog: nine blocks
       form and the tile waits for a tenth with a clean STATUS.
     - serious
     - Job register VECTOR_BEATS ends the stream, and a block count that
       disagrees sets ERR_FRAMING.
     - ``+test=malformed``, lost eog followed by the error check, CLEAR and a
       clean job
     - passed on the RTL
   * - R8
     - ring_rst_n releases while an address byte is on ring_in: the node takes
       it as the hop count, and a zero makes the next bytes write a register.
     - serious
     - A packet is a burst ended by an idle cycle, a node parses from the
       first valid byte after an idle cycle, drops bursts of the wrong length,
       and waits for an idle cycle after its reset.
     - ``+test=ring``, ring reset in mid-packet and releases inside a burst
     - passed on the RTL
   * - R9
     - Idle tile with both weight banks and 512 vector beats loaded, then
       BIST_START: March C- leaves the banks at zero while the counters read
       full, and the next START sends zero totals.
     - serious
     - BIST_START is refused while a job runs or is pending, and a BIST run
       holds the ports not ready and leaves every bank and FIFO empty.
     - ``+test=bist``, BIST_START refused during a job, job right after a
       BIST run
     - passed on the RTL
   * - R10
     - Clock gates that pass the clock in test mode make all 24 macros write
       at random during shift.
     - minor
     - The macro gates' test enable is tied low and their enable is qualified
       by scan_en low.
     - scan shift simulation of the scan-inserted netlist, no macro clock
       edge while scan_en is high
     - passed on the placed database (22 macro clock pins, no change)
   * - R11
     - ROWS 6 with 8-row partitions: rows 8p + 6 and 8p + 7 are never
       computed.
     - minor
     - A partition is ROWS rows, and the running-sum macros number ROWS / 2
       rounded up.
     - every testbench run reads ``ROWS`` from the ID register and runs at 6
     - passed on the RTL and on both netlists
   * - R12
     - Macro input at FF: 64 ps arrival against 79 ps required, -15 ps, and
       repair must add buffers that the one-cell rule forbade. The figures
       are estimates, because the macro's Liberty view has a typical corner
       only.
     - serious
     - BIST adds exactly one logic level, the collar mux. Hold buffers from
       repair are allowed and budgeted, about two an input, in the channels.
     - placed run and routed run, hold at FF on macro inputs and the buffer
       count there
     - routed run 09: hold met at FF in every mode at sign-off (func +4.2
       ps); the fourth pass held about 125 hold buffers on macro inputs (6
       direct, 119 through the collar mux)
   * - R13
     - In the 8-row plan the west band covers 129.6 of 151.9 um and the east
       band 134.4, so most of the 258 pins of each edge stand behind macro
       backs, where M1 to M4 are obstructed.
     - minor
     - West and east pins on M6, port registers at the band's inner edge.
     - floorplan check of pin layers and sides, placed run for the port paths
     - floorplan check passed on the placed database (642 pins on their
       sides and layers); port paths met at SS after the clock tree
   * - C1
     - A read reply leaves its target with hop count zero, and the next tile
       takes it as a read of its own register and replaces the data.
     - serious
     - Byte 0 carries a RESPONSE bit. A node forwards a packet with RESPONSE
       set unchanged, whatever its hop count.
     - ``+test=ring``, RESPONSE packets with hop count 0 and 5 pass unchanged
     - passed on the RTL
   * - C2
     - A ring reset while a pending job's weights and vectors are being
       accepted clears the job registers, and the ports lose the sizes of the
       data they are taking.
     - serious
     - An accepted START copies the job registers into a pending set in the
       clk domain. Port acceptance and commit use that copy, and START is
       refused while it is full.
     - ``+test=resets``, ring reset while a job runs and a pending job loads
     - passed on the RTL
   * - C3
     - Scan capture with test_mode 1 runs the ring domain on clk, so the
       crossings become same-clock paths, and no mode checks their hold.
     - serious
     - A capture scenario (test_mode 1, scan_en 0, both domains on the 5 ns
       clk) is repaired by the flow and timed at sign-off for setup and hold.
     - routed run, capture scenario at SS and FF
     - routed run 09: capture setup +841.9 ps at SS and hold +1.3 ps at FF at
       sign-off
   * - C4
     - Chained jobs: a status read after the second START can show the first
       job's DONE, and the second job is taken as finished.
     - serious
     - DONE is set only when a job ends with none pending and is cleared when a
       START is accepted. BUSY holds until the START echo returns plus two
       ring cycles.
     - ``+test=chained``, STATUS polled from each START to DONE
     - passed on the RTL
   * - C5
     - A PE whose entry matches no element of the block's group adds the
       previous block's captured product again.
     - serious
     - The captured pair is cleared at each PE's slot start unless element 0
       matches, so an unmatched entry adds zero.
     - ``+test=random``, absent entries right after a matched block, against
       the model
     - passed on the RTL
   * - C6
     - A lost eog: the plan claimed that later blocks cannot shift, yet the
       lane's next group merges into the block and every later block of the
       job is formed one group late.
     - minor
     - No hardware change. The claim is withdrawn, and the outcome is defined:
       after VECTOR_BEATS each missing block runs with empty groups, all its
       weight beats are taken, every total is sent and ERR_FRAMING is set.
     - ``+test=malformed``, lost eog, the job ends with ERR_FRAMING and every
       total sent
     - passed on the RTL
   * - F1
     - ``clk`` skew over all sinks was 104.0 ps at SS against the 100 ps budget
       (run 11): the macro clock gates were placed on tree taps by fast-corner
       estimates and hung up to 78 ps ahead of the flops' mean.
     - serious
     - The taps are judged at the slow corner against the launching flops'
       mean late arrival, plus a 25 ps allowance for the placement estimate's
       error on the macro branches.
     - ``make clock-check`` on the routed database at SS and FF
     - run 13: 68.3 ps at SS (flops 35.4 ps), insertion 292.0 ps; closed
   * - F2
     - Hold at FF was +1.3 ps on a scan hop into the ring domain and 4 to 6 ps
       at the func input ports (run 11), less than the chip's flat timing and
       the tile-to-tile skew take away.
     - serious
     - The specification keeps 5 ps at FF in every mode and path class, and
       the flow repairs hold to 16 ps.
     - ``make timing-report``, worst hold per mode and class at FF
     - run 13: +5.3 ps at FF in shift and capture (``vec_data[2]``), +5.5 ps in func and bist; every class at or above +5.3 ps; closed
   * - F3
     - ``scan_en`` was held constant in every mode, so its paths to the scan
       enables and the macro clock gates were never timed, although it switches
       around each capture at the test clock.
     - serious
     - The shift scenario leaves ``scan_en`` free with the scan ports' 40%
       budget, and the capture scenario holds it at 0.
     - sign-off timing in shift at SS and FF; the ``shift`` Liberty view's
       ``scan_en`` arcs in ``make views-check``
     - run 13: shift timed at SS and FF, ``scan_en`` to a scan enable +1,878.5 ps at SS; the shift views time it; closed
   * - F4
     - The ``bist`` constraints hold the collar select registers at their BIST
       value by case analysis on internal pins, and no test backed it.
     - minor
     - The testbench's BIST monitor checks in every BIST run that each cycle
       from the first March operation to the last clocks exactly the macros of
       the group under test.
     - ``+test=bist``, ``+test=ring`` and the BIST parts of ``+test=resets``;
       seen failing with a select forced low
     - passed on the RTL and both netlists; a collar that drops its select
       while its group is idle is not seen at the pins (open)
   * - F5
     - The tile's drop used 1.97% of the 3% (run 11), and the chip grid above
       the M9 pins adds its own, so the chip was left about 1%.
     - serious
     - The specification gives the tile 1.5% and the chip 1.5%. M8 straps at
       half the M9 pitch, since most of the drop arose in the narrow M7 straps
       between M8 straps 12 um apart.
     - sign-off ``ir`` and ``make ir-layers`` on the routed database
     - run 13: 1.29% (9.0 mV) against the tile's 1.5%; closed
   * - F6
     - The bench reset for 6 ``clk`` and 10 ``ring_clk`` cycles, and the
       interface promises 4 and 8.
     - minor
     - Tests hold each reset for exactly its minimum in mid-traffic, with an
       access in the first cycle after it ends.
     - ``+test=resets``
     - passed on the RTL and both netlists
   * - F7
     - The mutant score implied a survivor that tests/README.rst did not list.
     - minor
     - The survivor is listed with its change and the reason no test at the
       pins catches it.
     - ``signoff run --only mutants``
     - listed; the survivor (column_fifo flush) stands
   * - F8
     - Flow stages reran on dates, so a new checkout with a kept build folder
       started from synthesis.
     - minor
     - Each stage keeps a stamp of its inputs' checksums and reruns only when
       their content changes.
     - run 13's record: a new checkout and a comment-only change
     - run 13: a new checkout reran no stage, a comment in the final hook reran the final stage only; closed
   * - F9
     - The flow's final report read hold 2 ps under sign-off's, since it read
       the extracted parasitics once for both corners.
     - minor
     - The final stage reads them again for each corner and reports again.
     - final report of run 11's and later databases
     - equal to sign-off's on run 11 (+1.35 ps) and run 12
   * - F10
     - The specification said that ``test_mode`` opens the functional clock
       gates, and the tile has none: its only clock gates are the macros'.
     - minor
     - The specification says that ``test_mode`` drives the clock mux alone.
     - reading of the RTL (``clock_gate``, ``sram_*``)
     - corrected
   * - F11
     - The macro power of run 09 (61.5 mW) exceeded the 19 x 2.5 = 47.5 mW
       counted for the macros, and no document said why.
     - minor
     - The specification gives the rest: the macros' own Liberty power at the
       workload's accesses and their leakage.
     - sign-off ``power``
     - run 13: 61.5 mW = 47.5 mW counted, 11.6 mW of the macros' own Liberty power and 2.5 mW leakage; stated

Eight-row floorplan
-------------------

The floorplan, pin plan, clock plan and power grid of ``spmv_tile_rows8``
(``ROWS`` = 8, 24 macros, die 210.432 x 162.810 um, core 206.064 x 158.490 um)
were reviewed before the first placement. The review worked cases against the
requirements, the plan and the eight-row floorplan database, and took the
release figures of run 13 as its base. One drop analysis was run on that
database with the macros' power alone and the platform's resistances, so only
its ratios are used below. Placement, clock tree and routing were not run.
Findings D1 to D3 were open at review. Their status below is that of run 16
and the drop record, and the worked cases DC1 to DC7 found no fault.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 25 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - BIST group 3 (four vector and four running-sum macros) clocks every
       macro in every cycle. Each clock pin takes 1.345 pJ an edge, which is
       2.96 mW at 1.1 GHz, and a running-sum macro has two clock pins on one
       gate. The group therefore draws 4 x 5.59 + 4 x 8.55 = 56.6 mW, against
       the 8 x 2.5 = 20 mW that the plan counts for eight macros. Of that,
       34 mW falls in the east band's four stacked macros (28 uW/um2), about
       twice the density of a vector macro in the functional workload. The
       grid feeds each running-sum macro through one M5 strap pair (44 cuts
       a rail, against 84 for a weight macro). In the macro-only analysis the
       four running-sum macros are the four worst nodes of the tile, and group
       3 raises the worst one (``gen_sum[1]``) by 29% over the functional
       case. Run 13's 9.0 mV scaled by that ratio gives 11.6 mV, and scaled
       by the density ratio 17 mV (1.7 to 2.4%), against the tile's 10.5 mV.
       The sign-off drop check runs at the functional workload only, so
       nothing measures this case.
     - serious
     - BIST groups are formed so that no two running-sum macros run
       together: bank 0 of rows 0 to 5 with sum 0 and sum 2, bank 1 of rows
       0 to 5 with sum 1 and sum 3, then the four vector macros with both
       banks of rows 6 and 7. Each group holds eight macros and the run stays
       at 1,280 + 1,280 + 2,560 = 5,120 cycles. The macro grid adds an M5
       strap pair over every macro that the core grid crosses only once (the
       running-sum macros and vector macros 0, 2 and 3), clear of the pin
       column. A clock gate for each port of a running-sum macro would also
       halve its clock power, since a March C- cycle uses one port.
     - ``make ir-bist`` (``runs/bist_drop``): each running-sum port has its
       own clock gate, so a March C- cycle clocks one port and a macro under
       test draws 5.6 mW with the 2.5 mW counted, not 8.55 mW. With release
       1.1's grid (run 18) the weight banks reach 12.0 and 12.3 mV on VSS.
       Release 1.2's grid (M7 pairs every 42 tracks, a second M5 pair over
       each running-sum macro) brings the worst group to 9.43 mV at six rows
       (run 20, group 1 on VSS) and 9.15 mV at eight rows (run 19), and
       ``make ir-bist`` holds every group to 10.5 mV in ``make signoff``
     - closed by runs 19 and 20
   * - D2
     - The south band now spans x 26.9 to 151.4 um, so the south middle,
       where the plan puts the ring node and the BIST controller, lies on the
       mouth of row 6's channel (x 85.1 to 93.2 um). The three south channel
       mouths and the 8 um gap beside ``gen_weight[9]`` all open onto the
       same strip above y 23.76 um. Each mouth carries the 276 pin nets of
       its pair and the spill of its collars: 730 hold buffers and 146 collar
       muxes take 72 um2 of the 130 um2 of rows in the channel, and 104 um2
       with the compare logic, against 81 um2 at a placement density of
       0.62. 28 of the 56 south pins stand behind south macros, among them
       ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n`` and 13 of the 18 ring
       pins. The only eight-row placement so far (run 02) overflowed 1.51%
       of its tiles (total 260.6), against 0.24% (14.5) at ``ROWS`` = 6 in
       run 03, before any hold buffer.
     - moderate
     - The ring node and the BIST controller are placed in the free
       south-east corner (x 152.4 to 198.8 um, no macro), and the ring pins,
       ``ring_clk`` and ``ring_rst_n`` move to the edge in front of it.
       ``clk`` and ``rst_n`` stay at the middle. From there the farthest
       collar (``gen_weight[4]``) lies about 280 um away, which one bus stage
       still covers at SS (DC3).
     - run 16: the ring pins, ``ring_clk`` and ``ring_rst_n`` stand at
       x 155 to 197 um (``TILE_RING_PINS_X``). No region holds the ring node
       or the BIST controller, and the placer put the mean of their
       registers at (149 to 153, 61 to 98) um, between those pins and the
       logic they configure. Global placement overflowed 0.30% of
       its tiles (run 15: 0.20%), global route none, and the router ended
       with no marker
     - closed for routing; placement overflow 0.30% against the 0.24% named
   * - D3
     - The plan budgets about two hold buffers a macro input (some 3,800
       cells) in the channels. Run 13 inserted 7,331 for the 1,484 macro
       inputs of release 1.0, which is 4.9 an input. With 1,920 macro inputs
       at eight rows, about 9,600 buffers (700 um2) will be needed, 2.5 times
       the budget, and 730 of them at each facing pair of weight macros.
     - minor
     - The plan states the budget as five buffers an input, about 9,600
       cells and 700 um2 at eight rows, and derives the channel areas from
       it.
     - run 16: 8,881 hold buffers after the clock tree and 199 at global
       route, 4.7 an input. The specification's channel text gives the
       measured counts
     - closed

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Id
     - Case
     - Result
   * - DC1
     - Area for standard cells between the bands
     - The rows cover 22,734 um2 of the 32,659 um2 core once the 8,402 um2
       of macros and their 1 um halos are taken out. The floorplan's cells
       (60,909 and 4,790 taps, 9,033 um2) fill 39.7% of them. Release 1.0
       grew by 690 um2 (9.3%) from its frozen outline to sign-off. Scaled
       by macro inputs (1,920 against 1,484), growth at eight rows is about
       900 um2, which gives 9,930 um2, 43.7% of the rows and 56.1% of the
       core (release 1.0: 56.0%), with about 70,000 cells.
   * - DC2
     - Macro pins against the tracks they face
     - The weight macro has 138 signal pins on M4 at 0.144 um (73 inputs),
       the vector macro 79 at 0.528 um (44 inputs) and the running-sum macro
       210 at 0.144 um (144 inputs). The mouth of a weight channel (8.04 um)
       has about 465 vertical tracks (223 on M3, 160 on M5 beside one strap
       pair, 82 free on M7) for the 276 pins of its pair. The channel and
       the 8 um gaps between the west band and the north and south bands are
       those of release 1.0, which routed with no overflow. The stack gaps
       keep the lowest pin of each macro clear of the macro below. They hold
       no rows in the west (2.16 um less two 1 um halos) and four rows in
       the east (3.12 um, since 33.6 um is not a multiple of the 2.16 um
       step).
   * - DC3
     - BIST bus from the south middle at 909 ps, SS
     - The collars of the added macros lie 13 um (row 6), 33 um (row 7)
       and 102 um (sum 3) from the controller, and the farthest collars
       (``gen_weight[4]`` and ``gen_sum[0]``) about 200 um. On M5 that is
       3.9 kOhm and 34 fF, about 70 ps of wire, so one stage in each collar
       reaches every collar of every group in under 300 ps with clock to
       output, setup and uncertainty. Equal stages per group hold with one
       stage everywhere.
   * - DC4
     - East port, 258 pins on M6
     - The pins stand 0.614 um apart on average (9.6 M6 tracks), 218 of them
       behind the running-sum stack. Over the stack, 72 of every 84 M6
       tracks are free of the grid and the port uses about nine. The port
       registers at the band's inner edge lie about 11.6 um of M6 from the
       pins. Against the 514 ps left by the 365 ps budget and 30 ps of
       uncertainty, clock to output into the wire and 10 fF takes about
       80 ps at SS. 37 pins fall on an M6 strap track and must step aside
       before x 203.3 um, where the straps end, and so must 37 west pins.
       The same pin rule routed with no router violation in release 1.0.
   * - DC5
     - Functional drop with 24 macros
     - About 108 mW (60 mW counted for the macros, 11.6 mW of vector macro
       clock power as in run 13, 3.1 mW of leakage, 33 mW of logic scaled
       by area), 3.30 uW/um2 against 3.33 uW/um2 in release 1.0. Each
       running-sum macro draws as in release 1.0, so the estimate is about
       9.0 to 9.5 mV (1.3 to 1.4%) within the tile's 10.5 mV. The worst
       point is ``gen_sum[1]`` (x 199.8 to 208.2 um, y 79.9 to 113.5 um),
       since the middle of the four-macro stack read 30% above its ends in
       the macro-only analysis.
   * - DC6
     - Clock entry and insertion
     - ``clk`` enters on M5 at x 103.4 um behind ``gen_weight[13]`` and runs
       22 um over it (0.4 kOhm, 4 fF) to its first buffer. The farthest
       sinks lie about 265 um from the pin, against 240 um in release 1.0,
       so insertion may grow by a tenth from run 13's 292 ps, to about
       320 ps, within 400 ps. The 25 ps macro clock allowance was measured
       on release 1.0 and is checked again by the first eight-row clock
       tree.
   * - DC7
     - Pins on grid tracks
     - No south pin uses a reserved M7 track. Four south and three north
       pins stand on a power strap's track, and each has 1.7 to 2.1 um
       between the die edge and the strap's end to step aside on M6. The
       same pin rule routed with no router violation in release 1.0.

Memory BIST power grid
----------------------

The grid change of release 1.2 was reviewed on the floorplan and placed
databases of both levels before the first run with it. The change puts the M7
strap pairs every 42 tracks in place of 84, and gives each running-sum macro a
macro grid with a second M5 pair. The review worked its cases with database
queries. It ran no routing, DRC or drop analysis. Findings G1 to G4 were open
at review.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 25 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The running-sum macro grid also drew M6 over the macro, which cut the
       core's M6 straps there. At eight rows the VDD strap at y 8.31 um ran
       from x 3.36 to 197.93 um and again from 200.57 to 206.00 um, where
       the release 1.1 grid had drawn it in one piece to 203.31 um. All 12
       straps over each of the four macros were cut, and the macro grid's M6
       did not cover the macro's whole width. Every piece was still
       connected through M7.
     - minor
     - The macro grid draws no M6. The core's M6 crosses the macro and ends
       at the second M5 pair and the M7 straps above it (x 206.00 um at
       eight rows).
     - floorplan of both levels after the fix: every M6 strap over the
       running-sum band is one piece; runs 19 and 20
     - closed
   * - G2
     - Between stacked running-sum macros, pdngen joins the short M5 pieces
       left between two macro grids with M6 pairs off the 5.4 um pattern
       (y 41.28 to 41.95 um and 114.75 to 115.42 um at eight rows, 52.10 to
       52.77 um at six). They lie on the M6 tracks of ``sum_data[191]`` and
       ``sum_data[72]`` (eight rows) and ``sum_data[165]`` (six rows), 4.0 um
       from the pin (2.5 um at six rows). The 35 east pins that already
       shared a track with a core M6 strap now have 4.0 to 4.1 um of free
       track in place of 6.7 to 6.8 um.
     - minor
     - None. The router leaves each such pin's track through a via before
       the strap, as for the 37 east pins of DC4.
     - runs 19 and 20: detailed routing and DRC
     - closed: runs 19 and 20 routed with no router violation, and sign-off
       DRC found none
   * - G3
     - M7 straps now stand on the tracks of three more north and south M7
       pins at eight rows (``ring_out_valid``, ``vec_data[1]``,
       ``vec_data[43]``, 2.5 to 2.6 um from the pin) and one at six rows
       (``ring_out_data[3]``, 2.1 um). Three and four pins had this with the
       release 1.1 grid.
     - minor
     - None. Each pin steps down to M6 before the strap, as in DC7.
     - runs 19 and 20: detailed routing and DRC
     - closed: runs 19 and 20 routed with no router violation, and sign-off
       DRC found none
   * - G4
     - Comments in the grid script claimed M6 over the whole running-sum
       macro and that most of its M4 bars reach one M5 pair. The second
       holds at eight rows (88 bars from one V4 stack to two) but not at six
       (from two to three).
     - minor
     - Comments reworded with G1.
     - reading of the script
     - closed

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Id
     - Case
     - Result
   * - GC1
     - Reserved M7 tracks
     - No M7 power shape or via lies on a track of index 0 mod 3. At eight
       rows 152 M7 straps (VSS on index 1, VDD on index 2) and 8,592 V6 and
       V7 vias were checked, and 138 straps and 6,935 vias at six rows. On
       the placed databases the closest gap to a reserved track's blockage
       is 32 nm, the M7 spacing.
   * - GC2
     - Pin access at the macro edges
     - All 3,336 (eight rows) and 2,580 (six rows) macro signal pins stand
       on an M5 track with no power M5 or via within 24 nm. The power M5
       within 3 um of each macro's pin edge is that of the release 1.1 grid,
       and the second M5 pair stands 4.6 to 5.8 um from the pin column.
   * - GC3
     - Via stacks over the macros
     - At eight rows, over a weight macro V4 and V5 stay at 168 and 24 and
       V6 and V7 go from 24 to 48. Over a running-sum macro V4 goes from 88
       to 176, V5 from 12 to 24, V6 from 12 to 36 and V7 from 11 to 33. Each
       rail is one connected piece, no power wire has fewer than three vias,
       and the smallest V6 and V7 cut gap is 48 nm against the deck's 45 nm.
   * - GC4
     - Routing tracks over the macros
     - At eight rows, over a weight macro M5 and M6 keep 329 and 289 tracks
       and M7 goes from 168 to 162. Over a running-sum macro M5 goes from 166
       to 158, M6 keeps 453 and M7 goes from 85 to 81. Over the whole die the
       free M7 tracks fall from 2,116 to 2,040 of the 2,192 unreserved
       (3.6%).

Completed-job count
-------------------

Release 1.3 adds the read-only ring register ``JOBS_DONE`` to both levels as
an ECO on release 1.2. Findings E1 to E3 were found in the plan of the change
before its specification was written. The specification (section
*Completed-job count (release 1.3)*, and *Interface of the spmv_tile*,
sections *JOBS_DONE* and *Resets*) was then worked against the RTL of release
1.2, the mode constraints and the ECO's sign-off configurations, cycle by
cycle in ``clk`` (0.909 ns) and ``ring_clk`` (4.0 ns). E4 to E7 and the cases
EC1 to EC9 come from that work. No patch of the ECO existed at review. The
bench runs named below were written afterwards in the bench patch, and E8
was found when that bench first ran on the patched copy. E9 is a fault of
release 1.2's framer that release 1.3 mends.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 25 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - Count 85 (Gray 0x7F) and ``rst_n`` low for its minimum of four ``clk``
       cycles. Seven bits clear on one ``clk`` edge and reach their
       synchronizers up to 0.909 ns apart, so a ``ring_clk`` edge inside that
       spread can take 0x70, which reads 95. The reset is shorter than a
       ``ring_clk`` period and may never show in ``STATUS.CORE_RESET``, so
       firmware waiting for 86 takes the dropped job as done.
     - serious
     - Behind the two synchronizer stages of each bit, a previous-sample
       register and a held count that takes the second stage only when it
       equals the previous sample in all eight bits (32 ring flops). A mixed
       sample lasts one sample and is never taken, so a read returns the
       count before the reset or zero, and zero from the sixth ``ring_clk``
       edge after ``rst_n`` falls (21.5 ns). The comparison is made behind
       the second stage, because a first stage may feed only its second
       stage.
     - bench run with a core reset of the minimum length in mid-job and
       reads at the third to sixth ``ring_clk`` edge after it (E5). A mixed
       sample needs skew, which no simulation shows, so the comparison rests
       on EC3 and on the equivalence of the ECO netlist with the changed RTL
     - bench run +test=jobs passes at both levels
   * - E2
     - An ECO configuration that includes only its level's limits loses the
       modes, macros, crossings and scan entries of the common part and, at
       six rows, the allowance for the constant ``sum_data[255:192]``:
       structure fails on 64 outputs and crossings on the new synchronizers.
       The count's crossing listed in the common part fails release 1.2's
       sign-off, where the name matches nothing. The crossings check judges
       no Gray coding, so a binary count would pass every check.
     - serious
     - Each ECO configuration includes its level's limits and the common
       part, repeats the level's allowances and lists the count's crossing
       itself. An assertion in ``block_sequencer`` holds the count to one
       changed bit a cycle out of reset.
     - sign-off of both ECO configurations; the assertion in every RTL run
       of the bench, seen to fail once on a binary count. Netlists have no
       assertion, and the reads of ``JOBS_DONE`` stand in there
     - configurations include both parts and repeat the allowance; the
       assertion fails on a count register that steps in binary (``make eco-gray-bad``)
   * - E3
     - The plan counted the next job's weight beats into the spacing of two
       job ends, but a pending job takes its beats while the running job
       still works.
     - minor
     - The spacing is derived from the pipeline alone (EC1): ``ROWS + 35``
       ``clk`` cycles, 41 at six rows and 43 at eight (37.3 and 39.1 ns, at
       least 9.3 ``ring_clk`` periods), against the 8.9 ns that the
       agreement stage needs.
     - bench assertion at every job end that the last total's transfer
       comes at least ``ROWS + 35`` cycles after the previous job's, and a
       run of one-block jobs back to back (E6)
     - bench assertion and +test=jobs pass at both levels; fails at ROWS + 36 (``make eco-spacing-bad``)
   * - E4
     - The specification named the fill that the ECO removes as an exception
       of the frozen placement comparison. That comparison, and the cell
       counts, leave out cells without signal pins, so removing fill changes
       nothing there, and an exception that matches no change fails the
       frozen check.
     - minor
     - Only the clock tree takes exceptions, for the 40 new flops. Placement
       takes none, since the ECO moves and removes no cell with signal pins.
     - frozen check of both ECO configurations
     - specification corrected
   * - E5
     - ``JOBS_DONE`` read straight from the second synchronizer stage, or a
       held count loaded at every edge without the comparison, passed every
       check that the specification named. Simulation has no skew between
       the bits, so no read shows a mixture, and a read that counts a job
       8 ns after its end met the rule "the count of ended jobs or one less".
       Equivalence compares the netlist with the changed RTL, not the RTL
       with the specification, so E1's fix was covered by nothing.
     - moderate
     - Every read is checked against both bounds of the read timing table.
       Without delays the held count changes exactly at the fourth
       ``ring_clk`` edge after the count does, against the second edge for
       a bare synchronizer and the third for a held count without the
       comparison, so reads at the third and fourth edge after a job end and
       after a minimum core reset tell them apart.
     - bench run with reads placed at those edges
     - reads at edges 3, 4 and 5 after job ends and 3 and 4 after clears, in +test=jobs at both levels
   * - E6
     - The spacing assertion passes on any run whose jobs end far apart, such
       as the workload run with 144 cycles between its two jobs. A run that
       only meets the bound leaves a derivation that claims too much
       unnoticed, and neither the spacing assertion nor the Gray assertion
       had a case that makes it fail.
     - minor
     - The back-to-back run must show the bound exactly (41 cycles at six
       rows, 43 at eight) at least once, and it fails with the bound raised
       to ``ROWS + 36``. The Gray assertion fails once on a count that steps
       in binary.
     - run of one-block jobs back to back, at both levels
     - bound reached exactly at 179 job ends at both levels; fails at ROWS + 36
   * - E7
     - The ECO sign-off configurations follow the plan, not the
       specification. Their crossing names the count ``*u_job_counter.*``,
       an instance that the specification does not have, since it keeps the
       count as a register of ``block_sequencer``, and a name that matches
       nothing fails the crossings check. Their notes count 24
       ring flops (32 in the specification), the crossing's reason gives six
       ``ring_clk`` periods between job ends (9.3), and the goal on
       ``cells_added`` is a placeholder of 280, twice the plan's 140, while
       the specification estimates 170 and set no goal.
     - minor
     - The specification sets the goals at twice its estimates: 340 cells
       added, 400 nets rerouted and no cell moved. The configurations take
       these goals, the register names of the changed RTL and the
       specification's figures.
     - crossings, frozen and goals checks of both ECO configurations
     - configurations take the goals and names; frozen, goals and crossings pass on the routed ECO at both levels (runs 29 and 30: 186 cells added, none moved, 377 and 381 nets rerouted)
   * - E8
     - The first RTL of the change returned the held count to the read mux as
       it stands, in Gray code, while the interface defines ``JOBS_DONE`` as
       the count modulo 256. After two jobs a read returned 3. The
       specification's read mux and its size estimate had the same omission.
       The bench on the patched copy found it in every run that ends a job.
     - serious
     - ``job_count_sync`` decodes the held count to binary (seven XOR gates)
       before the read mux, and the specification counts them (177 cells).
     - bench of both ECO configurations, every ``JOBS_DONE`` read against the
       model's count
     - fixed in the RTL patch; bench passes at both levels
   * - E9
     - A pending job whose last vector beat is framed in the cycle in which
       it is promoted never ends. Job B (one pass, one output, one block)
       holds its total at the east port with ``sum_ready`` low, and job C
       (one pass, two outputs, two blocks, ``VECTOR_BEATS`` 16) is accepted
       as pending and takes its 8 weight beats and then its 16 vector beats
       at full rate. ``sum_ready`` rises so that B's total is transferred at
       the 17th ``clk`` edge after the edge that takes C's last beat, B ends
       two edges later, and C is promoted in the cycle in which its last
       beat is framed. The framer register's branch for ``promote`` clears
       ``framer_on_pending`` and keeps ``framer_active``, so
       ``stream_done_running`` never rises. C sends both totals but never
       ends: ``STATUS`` reads 0x0001, ``JOBS_DONE`` stays one short and
       every later ``START`` is refused until a core reset. A job of 258 to
       260 beats that ends with ``ERR_FRAMING``, with a two-beat job of two
       blocks behind it, meets the same cycle. The fault is in release 1.2.
     - serious
     - In that branch, with ``framer_on_pending`` set, ``framer_active``
       takes ``framer_active_next``. The layout ECO gates the D input of
       ``framer_active`` low in a cycle with ``pending_valid``,
       ``framer_on_pending``, ``read_valid[2]`` and ``read_last[2]`` high and
       ``running_valid`` low (three cells). Every other register that a
       ``promote`` branch of ``block_sequencer``, ``weight_loader`` or
       ``vector_scratchpad`` updates keeps its next value: in a promote cycle
       the running slot is empty, so no block starts, no job ends and no
       ``START`` is accepted, and a unit that has not yet moved on to the
       pending job has no beat, block or weight in flight.
     - the bench's pending-job spacing test, which places the pending job's
       last vector beat at each spacing around the running job's end at both
       levels and must fail on a copy without the mend
       (``make eco-framer-bad``); equivalence of the ECO netlist with the
       patched RTL
     - mended in the RTL patch and the layout ECO; the test passes on the
       patched copy at both levels and fails at a spacing of 17 edges on the
       copy without the mend; the ECO netlists of runs 29 and 30 pass
       equivalence with the patched RTL and the bench at gate level

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Id
     - Case
     - Result
   * - EC1
     - Shortest jobs back to back
     - ``job_end`` is high in cycle E. The pending job is promoted in E + 1
       and requests its first weight word in E + 2, the word reaches the
       loading entries four cycles later, and the block starts in E + 7. Its
       totals are pushed ``ROWS + 24`` cycles after the start, offered two
       cycles later and transferred there with the east port ready, and the
       job ends two cycles after the transfer: ``ROWS + 35`` in all. No block
       of the pending job starts before its promotion, which clears the block
       counters, and no job ends before its last total has left. The last
       totals of two jobs are also at least ``ROWS + 35`` cycles apart,
       since the next job's totals leave ``ROWS + 33`` cycles after the end
       or later, and the end comes two cycles or more after the transfer.
   * - EC2
     - Read timing after a job end
     - The count reaches the first stages within 0.909 ns, so edge 1 or 2
       is the first to take it for certain, and the held count takes it
       three edges later: from edge 4 at the earliest and edge 5 at the
       latest, within 0.909 + 4.0 + 3 x 4.0 = 16.9 ns of the end and never
       before 12 ns. Two successive edges find the count settled only if it
       holds 2 x 4.0 + 0.909 = 8.9 ns after it changes. The interface said
       "after it settles" there, which is corrected. With job ends at least
       37.3 ns apart every count is read out, and a read returns the exact
       count or one less.
   * - EC3
     - Minimum core reset in mid-traffic (E1)
     - The count clears at the fourth or fifth ``clk`` edge after ``rst_n``
       falls, within 4.55 ns. Only a ``ring_clk`` edge within 0.909 ns after
       the clear can take a mixture, and the next edge takes zero, so a mixed
       sample is never followed by an equal one. Zero is read from edge 4 at
       the earliest. Edge 6 is needed only when edge 1 comes within 1.45 ns
       of the fall, so zero is certain by edge 6 and by 21.5 ns in every
       case. A job that ends between the fall and the clear holds its count
       for at most 3.6 ns, less than a period, and is never read out. A read
       in the first ``ring_clk`` cycle after a minimum reset ends can still
       return the count before the reset, as the interface states. The first
       job after the reset ends at least ``ROWS + 35`` cycles after the core
       leaves reset, long after zero is read out. ``STATUS`` shows ``DONE``
       or ``CORE_RESET`` from edge 2 at the earliest, so a ``JOBS_DONE`` read
       sent after it takes its value at edge 8 or later.
   * - EC4
     - Ring reset alone in mid-traffic
     - The ring-side registers of the count take no reset, and ``ring_clk``
       runs through the reset, so they keep following the count. A packet
       whose first byte arrives in the first or second ``ring_clk`` cycle
       after ``ring_rst_n`` rises, counting the cycle in which it rises as
       the first, is dropped, so no read is answered there.
       The first read parsed returns the held count, which the reset did not
       touch.
   * - EC5
     - ``CLEAR``, a refused ``START``, BIST
     - ``job_end`` needs a running job. A refused ``START`` (pending slot
       full, BIST run, illegal sizes, core in reset) never enters a slot,
       ``CLEAR`` acts on the error bits alone, and ``BIST_START`` is accepted
       only with both slots empty. The end of a BIST run flushes the loader,
       the scratchpad and the FIFOs, not the sequencer. A job whose last
       total leaves at the first or second ``clk`` edge after ``rst_n`` falls
       ends one cycle before the count clears, or in the cycle that clears
       it, where the reset must win. Its count is never read out (EC3).
   * - EC6
     - Gray code
     - Each step changes one bit, 255 to 0 included (0x80 to 0x00). 85 is
       0x7F in Gray code, and a sample of 0x70 reads 95.
   * - EC7
     - Scan shift and capture
     - The 40 new flops join the existing chains in runs of eight, each
       between two neighbouring flops, so no chain ends on a first stage and
       every chain keeps its inversion parity. The chains grow to at most 588
       flops against 571 (3.0%) at six rows and 693 against 676 (2.5%) at
       eight. Each first stage's scan hop goes to its own second stage. In
       ``shift`` and ``capture`` both domains run on ``clk``, so the count's
       paths are same-clock paths timed for setup and hold, and in ``func``
       and ``bist`` ``scan_en`` at 0 keeps the scan inputs out of the
       crossing. Any loaded count is a valid Gray value, and the ring side
       follows it.
   * - EC8
     - Power-up without a ring reset
     - The ring-side registers need no reset. Whatever they hold, the held
       count takes the count three ``ring_clk`` edges after the count stops
       changing, and the count is defined once a core reset has cleared it.
   * - EC9
     - Size of the ECO
     - A synthesis of a model of the added logic (Yosys and ABC on the kit's
       RVT cells at SS, 909 ps) gave 46 cells for the count (8 flops, 38
       gates) and 94 for the ring side (32 flops, 62 gates with the decode
       and the read OR), against 50 and 87 in the estimate, 140 against 137
       in all. Hold and wire buffers, 33 in the estimate, may grow to about
       200 before the goal of 340 cells is missed. The frozen check counts no
       fill. Placement and routing of the ECO were not run, so
       ``nets_rerouted`` rests on the estimate of about 200 against the goal
       of 400.
