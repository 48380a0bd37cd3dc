Design review
=============

The plan of the spmv_tile was reviewed against the requirements before design
work, by working concrete cases through it. Findings R1 to R13 come from that
review. Cases C1 to C6 were worked against the corrected plan afterwards. Every
fix below is part of the specification. None of the tests or runs named here
has been run yet, because the RTL, the testbench and the flow are still being
written.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by (status)
   * - R1
     - Back-to-back blocks with a match on element 15: the PE multiplies at its
       next slot start, after block b + 1's entry has become active, and gives
       5 x 2 = 10 instead of 3 x 2 = 6.
     - serious
     - The entry's value and empty flag are captured with the element, and the
       captured pair is multiplied.
     - ``+test=random`` with matches on the last element and differing next
       entries, against the model (not yet run)
   * - R2
     - Groups of 16 in every column: with whole-buffer swap, column 3 frees its
       buffer at S + 2, the next group fills until S + 18 and misses its slot,
       and block intervals alternate 32 and 16.
     - serious
     - The two 16-entry buffers of a column run as one 32-entry circular FIFO,
       and an entry is free as soon as it drains.
     - ``+test=workload`` with groups of 16, ``block_interval_cycles`` at
       most 16 (not yet run)
   * - R3
     - PASSES 2, OUTPUTS 1, BLOCKS 4, weights streamed during the ring writes:
       beat 8 lands in block 4 of bank 0 instead of block 0 of bank 1, and pass 1
       reads a stale bank.
     - serious
     - A one-deep pending job with a queued START, and beats are accepted only
       for a job whose sizes are committed or pending.
     - ``+test=chained``, weights and vectors streamed before and during the
       next job's ring writes (not yet run)
   * - R4
     - PASSES 1, OUTPUTS 1, BLOCKS 2: both blocks write, and the total is s1
       instead of s0 + s1.
     - serious
     - Only the first block of each partition in the first pass writes, and
       every other block adds.
     - ``+test=random`` with BLOCKS and PASSES above 1, against the model (not
       yet run)
   * - R5
     - A pass of 128 blocks: the array reads row 0's bank 0 for block 1 while
       the loader still writes it, on a single-port macro.
     - minor
     - The array reads a bank only after the loader has written its whole
       pass.
     - assertion in every bench run that no single-port macro is read and
       written in one cycle, ``+test=workload`` (not yet run)
   * - R6
     - Toggle crossings: a core reset after an odd number of STARTs starts a
       job nobody asked for, a ring reset starts a BIST run in mid-job, and a
       status read right after START shows the previous job's done.
     - serious
     - Each reset is synchronised into the other domain, edge detectors follow
       the toggles during either reset, requests during a core reset are
       refused and flagged, and a request is busy until its echo returns.
     - ``+test=resets``, each reset alone in mid-job and mid-BIST, requests in
       the first ring cycle after each reset, status read right after START
       (not yet run)
   * - R7
     - Ten blocks of four beats, lane 2 of block 5 loses its eog: nine blocks
       form and the tile waits for a tenth with a clean STATUS.
     - serious
     - Job register VECTOR_BEATS ends the stream, and a block count that
       disagrees sets ERR_FRAMING.
     - ``+test=malformed``, dropped eog: the job ends, the bit is set, the next
       job is correct (not yet run)
   * - R8
     - ring_rst_n releases while an address byte is on ring_in: the node takes
       it as the hop count, and a zero makes the next bytes write a register.
     - serious
     - A packet is a burst ended by an idle cycle, a node parses from the
       first valid byte after an idle cycle, drops bursts of the wrong length,
       and waits for an idle cycle after its reset.
     - ``+test=ring``, ring reset in mid-packet, no register changes and the
       next packet works (not yet run)
   * - R9
     - Idle tile with both weight banks and 512 vector beats loaded, then
       BIST_START: March C- leaves the banks at zero while the counters read
       full, and the next START sends zero totals.
     - serious
     - BIST_START is refused while a job runs or is pending, and a BIST run
       holds the ports not ready and leaves every bank and FIFO empty.
     - ``+test=bist``, BIST_START during a job (refused, flagged, job correct)
       and a job right after a BIST run (not yet run)
   * - R10
     - Clock gates that pass the clock in test mode make all 24 macros write
       at random during shift.
     - minor
     - The macro gates' test enable is tied low and their enable is qualified
       by scan_en low.
     - scan shift simulation, no macro clock edge while scan_en is high (not
       yet run)
   * - R11
     - ROWS 6 with 8-row partitions: rows 8p + 6 and 8p + 7 are never
       computed.
     - minor
     - A partition is ROWS rows, and the running-sum macros number ROWS / 2
       rounded up.
     - model parameterised by ROWS, and the bench at the chosen ROWS with
       ``+test=random`` (not yet run)
   * - R12
     - Macro input at FF: 64 ps arrival against 79 ps required, -15 ps, and
       repair must add buffers that the one-cell rule forbade.
     - serious
     - BIST adds exactly one logic level, the collar mux. Hold buffers from
       repair are allowed and budgeted, about two an input, in the channels.
     - placed run and routed run, hold at FF on macro inputs and the buffer
       count there (not yet run)
   * - R13
     - West band covers 129.6 of 151.9 um and the east band 134.4, so most of
       the 258 pins of each edge stand behind macro backs, where M1 to M4 are
       obstructed.
     - minor
     - West and east pins on M6, port registers at the band's inner edge.
     - floorplan check of pin layers and sides, placed run for the port paths
       (not yet run)
   * - C1
     - A read reply leaves its target with hop count zero, and the next tile
       takes it as a read of its own register and replaces the data.
     - serious
     - Byte 0 carries a RESPONSE bit. A node forwards a packet with RESPONSE
       set unchanged, whatever its hop count.
     - ``+test=ring``, a reply with hop count zero on ring_in leaves unchanged
       (not yet run)
   * - C2
     - A ring reset while a pending job's weights and vectors are being
       accepted clears the job registers, and the ports lose the sizes of the
       data they are taking.
     - serious
     - An accepted START copies the job registers into a pending set in the
       clk domain. Port acceptance and commit use that copy, and START is
       refused while it is full.
     - ``+test=resets``, ring reset while a pending job loads, both jobs
       correct (not yet run)
   * - C3
     - Scan capture with test_mode 1 runs the ring domain on clk, so the
       crossings become same-clock paths, and no mode checks their hold.
     - serious
     - A capture scenario (test_mode 1, scan_en 0, both domains on the 5 ns
       clk) is repaired by the flow and timed at sign-off for setup and hold.
     - routed run, capture scenario at SS and FF (not yet run, the scenario is
       being added to the flow)
   * - C4
     - Chained jobs: a status read after the second START can show the first
       job's DONE, and the second job is taken as finished.
     - serious
     - DONE is set only when a job ends with none pending and is cleared when a
       START is accepted. BUSY holds until the START echo returns plus two
       ring cycles.
     - ``+test=chained``, status polled from each START to DONE (not yet run)
   * - C5
     - A PE whose entry matches no element of the block's group adds the
       previous block's captured product again.
     - serious
     - The captured pair is cleared at each PE's slot start unless element 0
       matches, so an unmatched entry adds zero.
     - ``+test=random`` with entries absent from their groups after matched
       blocks, against the model (not yet run)
   * - C6
     - A lost eog: the plan claimed that later blocks cannot shift, yet the
       lane's next group merges into the block and every later block of the
       job is formed one group late.
     - minor
     - No hardware change. The claim is withdrawn, and the outcome is defined:
       after VECTOR_BEATS each missing block runs with empty groups, all its
       weight beats are taken, every total is sent and ERR_FRAMING is set.
     - ``+test=malformed``, dropped eog in an early block (not yet run)
