Specification of the spmv_tile
==============================

The spmv_tile multiplies a pruned INT8 weight matrix by a dense INT8 vector.
The matrix is packed offline by merging sparse columns into multi-column
groups (He et al., "Sparse-TPU: Adapting Systolic Arrays for Sparse
Matrices", ICS 2020, sections 2.1 and 2.2), and the packed matrix is held in a
weight-stationary array through which tagged vector elements stream, in the
manner of section 3 of that paper. The tile is one flat block in ASAP7 with
up to 24 SRAM macros, memory BIST and 16 scan chains. Its core clock runs at
1.1 GHz, and the chip carries 256 tiles.

The array has ``ROWS`` rows by 4 columns of processing elements (PEs). A
PE row computes a row of the output and a PE column serves one multi-column
group. The array takes four vector elements a cycle and starts a block every
16 cycles. ``ROWS`` is an RTL parameter from 6 to 8, and each row takes two
weight macros and an eighth of the 8-row throughput. Release 1.0 set it to
the value whose cell count at the first synthesis lies nearest 50,000. That
synthesis of the whole tile with the project flow (ASAP7 LVT, RVT and SLVT
cells at the WC corner, run 01) gave these counts:

====== ========== ======================== =========
ROWS   Cells      Cells without buffers    Flops
                  and ties
====== ========== ======================== =========
8      58,926     54,977                   10,534
7      54,741     51,007                   9,762
6      49,948     46,417                   8,924
====== ========== ======================== =========

The count without buffers and ties is the one that sign-off holds against the
specification's cell limit. At ``ROWS`` = 6 the standard cells take 6,632 um²
at synthesis.

The tile is built at two levels from the same RTL and the same top module,
``spmv_tile``. Each level has its own outline, floorplan settings, sign-off
limits and build folder.

* ``spmv_tile`` is release 1.0, at ``ROWS`` = 6 with 19 macros.
* ``spmv_tile_rows8`` is built at ``ROWS`` = 8 with all 24 macros, and its
  blocks carry two more output rows. Its design file sets ``ROWS`` through
  the define ``SPMV_ROWS``, because a sign-off design is instantiated with no
  parameter override, and ``make LEVEL=spmv_tile_rows8`` builds it. Its first
  synthesis had 60,890 cells, and its cell limit is 120,000.

Where the two levels differ, this document gives both. Figures named by a
run (run 01 to run 15) come from the runs recorded for release 1.0, at
``ROWS`` = 6 unless stated.

The ports, the ring packets, the registers and the outcome of every request
are specified in *Interface of the spmv_tile*. This document gives the
implementation behind them.

Units
-----

===================== ============ ====================================================
Unit                  Clock        Function
===================== ============ ====================================================
``ring_node``         ring_clk     pin registers, burst framing, five-byte receive
                                   buffer, five-byte send shift register
``ring_registers``    ring_clk     register file, request toggle, in-flight window
                                   and its guard, error bits 11 to 13, ``STATUS``
                                   and the read mux
``ring_bridge``       clk and      request toggle synchronizer, edge detector and
                      ring_clk     configuration capture, answer and echo, status
                                   synchronizers, capture of the BIST results
``spmv_core``         clk          ``block_sequencer``, ``weight_loader``,
                                   ``vector_scratchpad``, ``vector_crossbar``, four
                                   ``column_fifo``, ``pe_array``, ``accumulator``
                                   and ``sum_output``
``bist_controller``   clk          March C- sequence and the BIST bus
collar (19 or 24)     clk          ``memory_collar_single`` or ``memory_collar_sum``:
                                   macro wrapper, BIST input mux, read register,
                                   compare and fail bit
top level             both         reset synchronizers and the ring clock mux
===================== ============ ====================================================

``ring_registers`` is part of ``ring_node``. ``spmv_tile`` instantiates the
units and contains no other logic. All of ``spmv_core`` runs on ``clk``.

Dataflow
--------

A block is the work of one 16-cycle slot: one packed entry in every PE and
one vector group in every column. A pass holds ``OUTPUTS`` output partitions
of ``BLOCKS`` blocks each, and a partition covers ``ROWS`` rows of the output
vector.

Weights
   The west port takes two 256-bit beats a block. A beat transferred at the
   end of cycle ``t`` is captured at the end of ``t + 1`` and written to its
   weight macros in ``t + 2``. The weight loader writes each row word into
   the loading bank of its row at address ``o * BLOCKS + k`` (partition
   ``o``, block ``k``). One pass fills one weight bank in each row. Beat 0
   writes rows 0 to 3 and beat 1 rows 4 to ``ROWS − 1``, both at the same
   address. At ``ROWS`` = 6 the row words of beat 1 for rows 6 and 7 are not
   stored.

Entry load
   During block ``b`` the sequencer reads the word of block ``b + 1`` from
   the active bank of each row. The word is written into the row's four
   loading entries four cycles after the read (macro, collar read register,
   one transport register, loading entry). Each PE copies its loading entry
   into its active entry at its own slot start. An entry whose value is zero
   is empty.

Bank hand-over
   The array reads a weight bank only after the loader has written all blocks
   of its pass. The loader writes the other bank meanwhile. A single-port
   weight macro is therefore never read and written in one cycle, and an
   assertion in ``weight_loader`` checks this in simulation.

Vectors
   The north port takes 68-bit beats of four lanes at full rate. A beat
   transferred at the end of cycle ``t`` is captured at the end of ``t + 1``
   and written to its vector bank in ``t + 2``. A two-entry queue behind the
   capture register lets the port run at full rate. The vector writer stores one beat a word in the
   writing bank (a pair of 256x34 macros, low lanes and high lanes at one
   address). A bank passes to the reader when it holds 256 beats or the job's
   last beat, and returns to the writer when it has been read out. Blocks may
   span banks.

Feeder
   The reader takes one beat a cycle. A lane's group ends with its eog
   element, after which the lane carries padding until all four lanes have
   ended their groups. Padding is dropped before the FIFOs. The crossbar
   gives column ``c`` the lane that ``XBAR`` bits ``2c+1 .. 2c`` select, and
   one lane can feed several columns. This multicast serves the collisions
   that the packing of section 2.2 of the paper allows.

Column FIFOs
   Each column has two 16-element buffers run as one 32-entry circular FIFO.
   An entry is free again as soon as it has drained into the array. The next
   group is therefore written while the previous one still drains under the
   column skew. A column is ready when it holds its whole group for the next
   block.

Array
   Elements move one PE down a cycle, and column ``c`` runs ``c`` cycles
   behind column 0. A PE compares each element's index with its active
   entry's index and keeps a captured pair (element value and entry value).
   Element 0 of a group loads the pair if it matches and clears it otherwise.
   A later element loads the pair only if none has matched yet in this group.
   A second match of a non-empty entry within one group sets
   ``ERR_DUP_INDEX`` and leaves the first element in place. An empty entry
   never sets it. After the group has passed the PE multiplies the captured
   pair and adds the product to the sum from its west neighbour. An empty
   entry passes the west sum unchanged, and an entry that matched nothing
   adds zero. The sum moves one PE east a cycle, and PE(r, 0) takes zero from
   the west.

Accumulator
   Row ``r``'s block sum leaves the array one cycle after row ``r - 1``'s.
   Running-sum macro ``m`` holds the totals of rows ``2m`` (bits 31..0) and
   ``2m + 1`` (bits 63..32) at address ``o``. The accumulator reads the word
   two cycles before row ``2m``'s sum arrives, adds each row's sum in the
   cycle in which it arrives, and writes that row's half in the next cycle
   under the write mask. The first block of each partition in the first pass
   writes its block sum without a read, and the other blocks add to the
   total.

Sums out
   At the last block of each partition in the last pass the ``ROWS`` totals
   are pushed as one beat into the output FIFO, which leaves on the east
   port. The FIFO has three places (two storage entries and the east port
   register), and one place is reserved when a block that sends starts.

Job model
---------

A write of ``START`` to ``CONTROL`` sends a request to the core. The core
decides in the cycle of the request, from the sizes on the request bus, and
answers only while it is out of reset. When it accepts, the job registers
(``PASSES``, ``OUTPUTS``, ``BLOCKS``, ``VECTOR_BEATS``, ``XBAR``) are copied
into the pending slot in the ``clk`` domain. A job always enters the pending
slot and moves to the running slot in the first cycle in which that slot is
empty, so a ``START`` to an idle core runs one cycle after it is accepted.
``START`` is refused while the pending slot is full. ``STATUS.PENDING`` is
set only while both slots are full, that is while a job waits behind a
running one. From the accept onward the core uses its copy only. The ring registers can
then be rewritten, and the ring node reset, without effect on a running or
pending job.

The west and north ports accept beats for the running job and then for the
pending one, using the sizes of their copies. The west port takes
``2 * OUTPUTS * BLOCKS * PASSES`` beats a job and the north port
``VECTOR_BEATS`` beats. A port holds ready low while no job is running or
pending, during a BIST run, during a core reset, and while its store has no
free bank. An accepted beat therefore lands in the bank and block that its
position in the job gives. ``wt_ready`` is high at most every other cycle,
which gives half a beat a cycle against the eighth that the block rate
needs, and lets the loader write each captured beat at once without skid
storage.

The sequencer starts block ``b`` when all of these hold:

* the block's weight word is in the loading entries (its bank is complete),
* each column FIFO holds the block's whole group, or the job's vector stream
  has ended and been framed without it,
* for the last block of a partition in the last pass, an output FIFO place
  is free and is reserved for it,
* at least 16 cycles have passed since the previous block started.

A block that is not ready is tested again in each later cycle. A late block
costs throughput but not a result.

The east port register loads only while ``sum_valid`` is low, and
``sum_ready`` reaches only the next state of the ``sum_valid`` flop. At most
one beat therefore leaves every two cycles, against the one beat every 16
cycles that partitions of a single block need.

A job ends when its last total has been transferred on the east port and its
whole stream of ``VECTOR_BEATS`` beats has been accepted and framed. Only then
does the pending job move to the running slot. ``STATUS.DONE`` is set when a
job ends with no job pending and is cleared when a ``START`` is accepted. A
job that ends while another is pending leaves ``DONE`` low. Because the
pending job starts its first block only after the running job has ended and
that block then passes the whole pipeline (see *Pipeline*), two job ends are
at least ``ROWS + 35`` cycles apart. *Interface of the spmv_tile*, section
*JOBS_DONE*, derives the bound. The workload run measured 144 cycles between
its two jobs. The throughput figure is therefore measured within a job.

The sticky error bits 8 to 10 are set in the core. An error raised in the
same cycle as an accepted ``CLEAR`` stays set.

The end of a BIST run empties the banks, FIFOs, port queues and block counters
as a core reset does, but leaves ``DONE`` and the error bits unchanged. It is
marked by ``bist_end``, which is high in the last cycle in which ``bist_busy``
is high.

Vector framing
~~~~~~~~~~~~~~

The feeder counts the groups of each lane and the blocks formed, and compares
them with the job's ``PASSES * OUTPUTS * BLOCKS`` blocks at the job's
``VECTOR_BEATS``-th beat. The outcomes of an over-long group, a lost eog and a
stream of the wrong length are those of *Job outcome* in the interface
document. A lane whose group reaches 16 elements without eog in the last
beat sets ``ERR_GROUP_LONG``, and ``ERR_FRAMING`` only if the block count is
also wrong.

``VECTOR_BEATS`` confines a framing error to its job, but does not stop it
from shifting the blocks within the job. A lane that loses an eog merges two
of its groups, and each later block of that job is then formed one group late
in every lane, with wrong totals, since the other lanes' groups of the next
block are taken as padding. The job still ends. Its missing blocks run
with empty groups, but only after the stream's last beat has been framed. All
of its weight beats are taken, every total is sent and ``ERR_FRAMING`` is set.
The next job starts clean. A job with ``VECTOR_BEATS`` zero sets
``ERR_FRAMING``, runs every block with empty groups, so that its totals are
zero, and takes all of its weight beats.

Pipeline
--------

Cycle numbers count from ``S``, the cycle in which the head of column 0's
FIFO carries the swap marker of block ``b``. "End of" a cycle is the rising
edge that closes it. Row ``r`` runs from 0 to ``ROWS - 1`` and column ``c``
from 0 to 3.

======================================================= ===============================
Event                                                   Cycle
======================================================= ===============================
block start decided                                     S − 2
``block_start`` register                                S − 1
column ``c`` window start                               S − 1 + c
column ``c`` swap marker in the head, first FIFO read   S + c
PE(r, c) copies its loading entry to active             end of S + r + c
last swap, PE(ROWS − 1, 3)                              end of S + ROWS + 2
element ``j`` at the input of PE(r, c)                  S + 1 + r + c + j, captured at
                                                        its end
next block's weight read decided                        S + 7 or later
next block's weight macro read                          S + 8
collar output, transport register loaded                S + 10
loading entries written                                 end of S + 11
next block's start decided (loading valid from S + 12)  S + 14, so S' = S + 16
product register of PE(r, c)                            end of S + 17 + r + c
sum register of PE(r, c)                                end of S + 18 + r + c
row ``r``'s sum leaves the array                        S + 22 + r
running-sum macro ``m`` read                            S + 20 + 2m
row ``r`` added                                         S + 22 + r
row ``r`` written                                       S + 23 + r
sum beat pushed into the output FIFO                    S + 22 + ROWS
``sum_valid`` at the earliest                           S + 24 + ROWS
======================================================= ===============================

With blocks back to back, the multiply of block ``b`` at PE(r, c) falls in
cycle S + 17 + r + c, in which block ``b + 1``'s entry is already active there
and its element 0 is compared. The product is taken from the captured pair, which holds block
``b``'s entry value, and the pair is reloaded only at the end of that cycle.
A match on element 15 is therefore multiplied with the right weight.

============================ ======== =================================================
Path                         Cycles   Registers and logic
============================ ======== =================================================
PE sum                       1 a PE   32-bit add and bypass select
PE product                   1        8x8 signed multiply of the captured pair
vector read to column FIFO   3        macro read in ``t``, collar output in
                                      ``t + 2``, crossbar register at the end of
                                      ``t + 2``, FIFO write at the end of ``t + 3``
                                      (4 allowed)
weight read to loading entry 4        macro read, collar read register, one transport
                                      register, loading entry (16 available)
accumulator                  3        read issued two cycles before the row's sum,
                                      32-bit add, masked write
west port to weight macro    2        capture register, macro write
north port to vector bank    2        capture register and two-entry queue, macro
                                      write
east port                    1        ``sum_ready`` into the ``sum_valid`` flop
                                      through one mux level
============================ ======== =================================================

No logic sits between a data or valid pin and its register, and
``wt_ready`` and ``vec_ready`` are flops. A running-sum word is read at most
once a block, and the next block of the same partition reads it at least 12
cycles after its last write, so the accumulator needs no bypass.

Memories
--------

======================== ====== =========== ===================== ========================================
Macro                    Count  Words       Collar instance       Use and address
======================== ====== =========== ===================== ========================================
``fakeram7_128x64``      12, 16 128 x 64    ``gen_weight[i]``     weight bank ``b`` of row ``r`` (macro
                                                                  ``i = 2r + b``, 0 to ``2 * ROWS − 1``),
                                                                  address ``o * BLOCKS + k``
``fakeram7_256x34``      4, 4   256 x 34    ``gen_vector[v]``     vector macro ``16 + v``, bank ``v / 2``,
                                                                  beat bits 33..0 in the low macro and
                                                                  67..34 in the high one
``fakeregfile_128x64``   3, 4   128 x 64,   ``gen_sum[m]``        running-sum macro ``20 + m``, totals of
                                write mask                        rows ``2m`` and ``2m + 1``, address ``o``
======================== ====== =========== ===================== ========================================

The counts are those of ``ROWS`` = 6 and ``ROWS`` = 8, 19 and 24 macros in
all. Each collar instance is ``u_collar`` under the generate block named in
the table. Macro numbers 12 to 15 and 23 belong to rows that ``ROWS`` = 6
leaves out, and their BIST results are tied to pass at that level.

Every functional input of a macro comes from a flop in ``spmv_core``,
followed by the collar's mux and nothing else. A read requested in cycle ``t``
is captured by the macro at the end of ``t``, captured by the collar's read
register at the end of ``t + 1`` and used by the core in cycle ``t + 2``. The
read register loads every cycle, so that no logic sits on a macro's read data
ahead of it. Its output is therefore undefined from ``t + 2`` of a write to
the same macro and shows BIST data while ``bist_busy`` is high. A single-port
macro is never read and written in one cycle. On a running-sum macro a read
and a write of the same word in one cycle return the old word, and the
pipeline does not use that case.

Each macro's clock comes from a clock gate in its wrapper. The gate's
enable is the macro's access enable qualified by ``scan_en`` low, and its test
enable is tied low. No macro is therefore clocked during scan shift. Both
ports of a running-sum macro run on ``clk``, each behind a gate of its own.

The macros' Liberty views have a typical corner only. Every timing figure of
a path into or out of a macro, at SS and FF, is therefore an estimate, and so
are the hold buffer counts derived from them.

Clocks and modes
----------------

============ ============ ================================== =======================================
Clock        Port         Period                             Domain
============ ============ ================================== =======================================
``clk``      ``clk``      0.909 ns, 5.0 ns in shift and      core, memories, loader, feeder,
                          capture                            accumulator, BIST, ``ring_bridge``
``ring_clk`` ``ring_clk`` 4.0 ns, asynchronous to ``clk``    ``ring_node``, ``ring_bridge``
============ ============ ================================== =======================================

With ``test_mode`` high the ring domain is clocked from ``clk`` through the
clock mux wrapper. That is all ``test_mode`` does. The only clock gates are the
macros' (one for each macro, two for each running-sum macro, 22 at ``ROWS`` =
6 and 28 at ``ROWS`` = 8), their test enables are tied low, and ``scan_en``
high turns them off.

======== ============= ========= ============ ========= ==================================
Mode     SDC           ``clk``   Ring domain  test_mode Other case analysis
======== ============= ========= ============ ========= ==================================
func     functional    0.909 ns  ring_clk     0         ``scan_en`` 0
bist     memory BIST   0.909 ns  ring_clk     0         ``scan_en`` 0, collars on BIST
shift    scan shift    5.0 ns    on ``clk``   1         none, ``scan_en`` timed
capture  scan capture  5.0 ns    on ``clk``   1         ``scan_en`` 0
======== ============= ========= ============ ========= ==================================

In the capture scenario both domains run on one clock, and each path between
them, the crossings included, is an ordinary same-clock path. The flow repairs
and the sign-off times setup and hold of the capture scenario like the other
three. The crossing exceptions of the functional modes are therefore written
for ``func`` and ``bist`` only.

``scan_en`` falls before each capture edge and rises after it at the test
clock, so the shift scenario leaves it free. It carries the scan ports'
budget, 40% of the 5.0 ns test clock, into every scan flop's scan enable and
every macro clock gate's enable, and is timed for setup and hold there like
``scan_in``. The kit's scan flop checks its D and SI inputs whatever the
scan enable, so the shift scenario also times every capture path, and the
capture scenario adds the macros clocked by their flops' state.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each is
synchronised into its domain by a two-flop reset synchronizer without
asynchronous clear, because the kit's scan flops have none. A reset therefore
acts from the third edge of its clock after the pin falls until the third
edge after the pin rises, and both clocks must run during a reset. ``rst_n``
must stay low for at least four ``clk`` cycles and ``ring_rst_n`` for at
least eight ``ring_clk`` cycles. The second bound lets the cleared request
toggle reach the ``clk`` domain before that domain sees the ring reset end.
The toggle clears within four ring cycles of the pin falling and crosses
within three ``clk`` cycles, 18.7 ns against 32 ns. Every flop has a
synchronous reset or none, and only control state is reset.

Each pin is also synchronised into the other domain: ``rst_n`` into
``ring_clk`` for ``STATUS.CORE_RESET``, and ``ring_rst_n`` into ``clk`` for
``ring_bridge``. Taking the pin rather than the other domain's synchronised
reset makes the other side see a ring reset before the toggle changes.

Core reset alone
   Empties the weight and vector banks, the FIFOs, the array, the accumulator
   and the output FIFO, drops the running and the pending job and any BIST
   run, and clears ``DONE``, ``BIST_DONE``, the BIST results and error bits 8
   to 10.
   ``wt_ready``, ``vec_ready`` and ``sum_valid`` go low. Their flops take
   the synchronised reset directly, and the rest of the core takes it one
   cycle later through one more flop, so no beat is transferred in a cycle in
   which the logic behind the port is in reset. The ring node keeps forwarding and answering reads, and ``STATUS`` shows
   ``CORE_RESET``. ``ring_bridge`` refuses any request that arrives during
   the reset, and a beat accepted before the reset acts is discarded with the
   rest of its job.

   The ring sees ``rst_n`` through its own synchronizer. While that shows
   the reset, ``STATUS`` reads ``CORE_RESET``, a ``START`` or ``BIST_START``
   is refused and flagged at once, and a ``CLEAR`` is not sent to the core.
   This lasts up to about three ring cycles beyond the release of ``rst_n``.

Ring reset alone
   Clears the ring node, its registers and error bits 11 to 13, and drops
   packets in flight. ``ring_out_valid`` stays low. The core finishes the
   running and the pending job from its copies, and a BIST run goes on. The
   BIST results are captured again in the ring domain after the reset. The
   node parses again from the first packet that starts after an idle cycle
   seen out of reset. Counting the cycle in which ``ring_rst_n`` rises as the
   first, a packet that starts in the first or second ``ring_clk`` cycle is
   dropped, one that starts in the fourth or later is parsed, and one that
   starts in the third may be either, depending on the synchronizer.

Ring node
---------

The ring node registers ``ring_in_valid`` and ``ring_in_data`` at the pins and
drives ``ring_out_valid`` and ``ring_out_data`` from registers. A burst is
collected in a five-byte receive buffer and judged at the idle cycle that ends
it. A packet to forward or answer is copied into a five-byte send shift
register and leaves as five consecutive bytes, the first of them three
``ring_clk`` cycles after the cycle in which the last byte was on
``ring_in_data``. Every byte thus leaves seven ring cycles after it arrived. A
packet can be received while the previous one is sent, which lets packets one
idle cycle apart all pass. A register write takes effect, and a read takes
its value, at the cycle in which the burst is judged.

The command byte's bits 5 to 0 are ignored, and a read reply keeps the
incoming command byte with bit 7 set. Writes to read-only or unlisted
addresses are ignored.

Crossings
---------

A write to ``CONTROL`` flips the request toggle in ``ring_registers`` and
holds the request code and the job registers stable. Any write to
``CONTROL`` or to the job registers (0x03 to 0x08) while the request is in
flight is ignored and sets ``ERR_WRITE_BUSY``, whatever its value.
``ring_bridge`` synchronises the toggle with two flops, and on an edge passes
a one-cycle request to the core with the code and a sample of the job
registers. The core answers in the same cycle, and its answer is gated by its
own reset. ``ring_bridge`` stores the answer (accepted or refused) and flips
its echo toggle at the same edge.

The echo and the answer cross back through two-flop synchronizers of their
own. The in-flight window stays open while the synchronised echo differs
from the toggle and for a guard of two ``ring_clk`` cycles after they match.
The answer is sampled at the end of the guard, and a refused ``START`` or
``BIST_START`` then sets ``ERR_START_REFUSED`` or ``ERR_BIST_REFUSED``. The
guard also covers the status synchronizers, which may resolve one cycle after
the echo, so a status read after the request cannot show the state from
before it. *Interface of the spmv_tile*, section *Requests*, gives how long a
request is in flight. After a ring reset a stale echo keeps the window open
until it has settled.

A ``CLEAR`` clears bits 11 to 13 in the ring domain when it is written. It is
sent to the core only while the core is out of reset, and the core clears
bits 8 to 10 when it accepts it. A ``CLEAR`` during a core reset is not
flagged.

While either domain is in reset, ``ring_bridge``'s edge register and echo
follow the synchronised request toggle and the stored answer is a refusal. A
reset therefore never creates or loses a request. A request in flight across
a core reset completes as refused, unless ``rst_n`` falls in the last 14.4 ns
of the window (three ``ring_clk`` cycles and 2.4 ns): then it may complete as
accepted, and the reset drops the job or BIST run that it started. The ring
samples the answer that its synchronizer took two cycles before the window
closes, and the refusal reaches that synchronizer up to 7 x 0.909 = 6.4 ns
after ``rst_n`` falls (the crossing of ``rst_n``, five ``clk`` edges to the
cleared answer, and its crossing).

================================ =========== ==================================================
Signal                           Direction   Scheme
================================ =========== ==================================================
request toggle                   ring to clk two-flop synchronizer, edge detect
request code, job registers      ring to clk held stable while the request is in flight, sampled
                                             at the synchronised edge
echo toggle                      clk to ring two-flop synchronizer
answer                           clk to ring two-flop synchronizer, held from the echo to the
                                             next request, sampled at the end of the guard
job {active, done}               clk to ring two-flop synchronizer a bit, active is busy or
                                             done, so that the end of a job changes one bit
BIST {active, done}              clk to ring as for the job
PENDING, bits 8 to 10            clk to ring two-flop synchronizer a bit
BIST results (24 bits)           clk to ring held stable while BIST done is high, captured into
                                             ring flops at the synchronised rising edge of
                                             BIST done
``rst_n``                        to ring     reset synchronizer
``ring_rst_n``                   to clk      reset synchronizer
================================ =========== ==================================================

The status synchronizers and the capture of the BIST results sit in
``ring_bridge``. The captured results read zero while the synchronised BIST
done is low, and ``BIST_FAIL`` is the OR of the captured flops.
``BIST_DONE`` reads 1 only from the cycle after the capture, so a read that
shows it also shows the results. In ``func`` and ``bist`` each crossing
path is bounded by ``set_max_delay -ignore_clock_latency`` of 0.909 ns with its
hold check removed, which keeps the bits of a sampled bus within one ``clk``
period of each other.

BIST
----

``bist_controller`` runs March C- on ``clk`` at speed:
⇕(w0), ⇑(r0, w1), ⇑(r1, w0), ⇓(r0, w1), ⇓(r1, w0), ⇕(r0), ten operations a
word with an all-zero and all-one background. It drives the collars over a
bus of four sets (weight bank 0, weight bank 1, vector, running-sum), each
with one register stage in the controller and one in the collar, so that the
macros of a group see each operation in the same cycle. A collar adds one mux
level on each macro input behind the functional register, compares the read
data one cycle after its read register and keeps a sticky fail bit. On a
running-sum macro the writes use the write port with all mask bits set and
the reads use the read port.

===== =============================== =============================== ======== ================
Group Macros at ``ROWS`` = 6          Macros at ``ROWS`` = 8          Words    Cycles
===== =============================== =============================== ======== ================
1     weight bank 0 of each row       weight bank 0 of each row,      128      10 x 128 = 1,280
      (``2r``), six                   eight
2     weight bank 1 of each row       weight bank 1 of each row,      128      10 x 128 = 1,280
      (``2r + 1``), six               eight
3     four vector and three           four vector and four            256, 128 10 x 256 = 2,560
      running-sum, seven              running-sum, eight
===== =============================== =============================== ======== ================

In group 3 the running-sum macros take part only at addresses 0 to 127 of
each sweep. Groups run one after another with at most seven macros at once at
``ROWS`` = 6 and eight at ``ROWS`` = 8. Counted at 2.5 mW a macro, a group
draws at most 17.5 mW or 20 mW, against 47.5 mW or 60 mW for all macros in
functional operation.

At ``ROWS`` = 8, group 3 draws well above the 20 mW counted for it, because
March C- clocks every macro of a group in every cycle and each running-sum
macro has two clock gates. *Design review*, section *Eight-row floorplan*
(finding D1), estimates this case and proposes other groups, which the RTL
does not have. Sign-off measures the static drop at the functional workload
only.

A run takes 5,128 ``clk`` cycles from the ``bist_start`` pulse to
``bist_end`` at both levels, 5,120 operations and 8 cycles to drain the bus
and the last compare, against the 20,000 allowed. The bench's ``bist_cycles``
figure counts from the ``ring_clk`` edge that takes the last byte of the
``BIST_START`` packet to the ``STATUS`` reply that shows ``BIST_DONE``. The
bench of this release reads 5,237 cycles at both levels. Release 1.0's bench
read 5,263 (run 15), because its ring agent drove the inputs at the clock
edge and its count began at a later edge.

``BIST_START`` is refused while a job runs or is pending. During a run
``wt_ready`` and ``vec_ready`` stay low and the core's memory enables stay
low. At the end of a run all banks and FIFOs are empty, and ``DONE`` and the
error bits are as before the run. The fail bits are held until the next
accepted ``BIST_START`` or core reset. The macro numbering of the results is
given in *Interface of the spmv_tile*, section *BIST*.

Scan
----

All flops are scan flops, stitched into 16 chains from ``scan_in[i]`` to
``scan_out[i]`` by placement after global placement. The longest chain must
stay within 5% of the shortest. The final netlist of run 15 has 9,144 scan
flops, 571 or 572 a chain, so a load takes 572 shift cycles, 2.86 us at
200 MHz. The first synthesis of the eight-row level has 10,824 flops, about
677 a chain. The kit's scan flop has only a QN output, and the netlist gives
the inversion parity of each chain.

``test_mode`` is static high for shift and capture. It puts the ring domain on
``clk`` and acts on no clock gate. ``scan_en`` high selects shift and keeps
all macro clocks off. In capture a macro may be clocked by its
flops' state. Pattern generation therefore treats the macros as black boxes
and their read registers' captured values as unknown. The synchronous resets
are ordinary data logic, and the reset synchronizers are in the chains.

Floorplan
---------

Outline
~~~~~~~

Each level's outline is derived from its own scan-inserted netlist and then
frozen. Standard cells and macros fill 53% of the core, which is 1.3 times as
wide as tall. The standard-cell area counts every flop at the area of the
scan flop that replaces it. Release 1.0's outline was derived at RTL freeze,
and the eight-row level's from its first scan-inserted netlist, in its first
floorplan run.

=========================== ===================================== =====================================
Quantity                    ``spmv_tile``, ``ROWS`` = 6           ``spmv_tile_rows8``, ``ROWS`` = 8
=========================== ===================================== =====================================
standard cells              7,401.2 um²                           8,890.8 um²
macros                      12 x 16.72 x 21.6 + 4 x 8.93 x 42.0   16 x 16.72 x 21.6 + 4 x 8.93 x 42.0
                            + 3 x 8.36 x 33.6 = 6,676.8 um²       + 4 x 8.36 x 33.6 = 8,402.3 um²
core area at 53%            (7,401.2 + 6,676.8) / 0.53            (8,890.8 + 8,402.3) / 0.53
                            = 26,562 um²                          = 32,628 um²
core height                 sqrt(26,562 / 1.3) = 142.94 um, on    sqrt(32,628 / 1.3) = 158.43 um, on
                            the 0.27 um row grid 142.83 um        the 0.27 um row grid 158.49 um
                            (529 rows)                            (587 rows)
core width                  142.83 x 1.3 = 185.68 um, on the      158.49 x 1.3 = 206.04 um, on the
                            0.054 um site grid 185.706 um         0.054 um site grid 206.064 um
                            (3,439 sites)                         (3,816 sites)
core area                   26,524.4 um²                          32,659.1 um²
utilization, aspect ratio   53.08%, 1.300                         52.95%, 1.300
core origin in the die      (2.16, 2.16) um                       (2.16, 2.16) um
die                         190.08 x 147.15 um                    210.432 x 162.810 um
die width                   990 x 0.192 um                        1,096 x 0.192 um
die area                    27,970.3 um²                          34,260.4 um²
=========================== ===================================== =====================================

The die area is a sign-off goal (``die_area_um2``) of release 1.0, and the
eight-row level's becomes one of its goals after this release.

The core origin lies a whole number of M1 pitches (60 x 0.036 um) from the
die's west edge, so the M1 tracks keep the same offset in the core as in the
die. Its margin of 2.16 um, one stacking step, lies between the die edge and
the macros that stand on the core's edge. The die width is a whole number of
0.192 um steps, three M7 pitches a step, so that the reserved M7 tracks
continue from one tile to the next. The die extends 2.16 um beyond the core
at the north, and 2.214 um (``ROWS`` = 6) or 2.208 um (``ROWS`` = 8) at the
east. Coordinates below are in um from the core's lower-left corner.

Bands
~~~~~

Macros ring the array with their pin edge (M4, left edge in R0) facing a
channel. Orientation is R0 or MY only. Macros of one band stand in facing
pairs around a shared channel, the west one MY and the east one R0, or are
stacked with their pin edges in line. At ``ROWS`` = 6 the bands are these:

==================== ================================ =========== ===================== ================
Band                 Macros                           Orientation x                     y
==================== ================================ =========== ===================== ================
west                 weight macros 4 to 9 (rows 2     MY, pins    0.008 to 16.728       0 to 140.4
                     to 4), stacked, row 2 at the     east
                     top
north weight         weight macros 0 to 3 (rows 0     facing      24.728 to 107.728     120.96 to 142.56
                     and 1), row 0 pair at the west   pairs
north vector         vector macros 16 to 19, bank 0   facing      116.71 to 168.53      99.36 to 141.36
                     pair at the west                 pairs
south                weight macros 10 and 11 (row 5)  facing      24.728 to 66.208      0 to 21.6
                                                      pair
east                 running-sum macros 20 to 22,     R0, pins    177.312 to 185.672    15.12 to 122.16
                     stacked, macro 20 at the top     west
==================== ================================ =========== ===================== ================

Six weight macros of 21.6 um and their five gaps take 140.4 um of the core's
142.83 um height, so the west band holds rows 2 to 4 and no more. Rows 0 and
1 stand side by side at the core's north edge, starting one channel east of
the west band, and row 5 stands at the west end of the south band, so that
each weight pair stands at the edge of the array nearest its PE row. The
vector pairs are centred between the channel east of the north weight pairs
and the channel west of the east band, which places them above the array's
columns. The east band holds the running sums beside the accumulator. The
south edge from x = 66.2 to 177.3 stays free of macros for the clock, reset,
ring and test pins, the ring node and the BIST controller.

At ``ROWS`` = 8 the bands are these:

==================== ================================ =========== ===================== ================
Band                 Macros                           Orientation x                     y
==================== ================================ =========== ===================== ================
west                 weight macros 4 to 9 (rows 2     MY, pins    0.008 to 16.728       8.64 to 149.04
                     to 4), stacked, row 2 at the     east
                     top
north weight         weight macros 0 to 3 (rows 0     facing      24.728 to 107.728     136.08 to 157.68
                     and 1), row 0 pair at the west   pairs
north vector         vector macros 16 to 19, bank 0   facing      126.886 to 178.706    114.48 to 156.48
                     pair at the west                 pairs
south                weight macros 10 to 15 (rows 5   facing      24.728 to 149.248     0 to 21.6
                     to 7), row 5 pair at the west    pairs
east                 running-sum macros 20 to 23,     R0, pins    197.664 to 206.024    4.32 to 148.08
                     stacked, macro 20 at the top     west
==================== ================================ =========== ===================== ================

The core's 158.49 um height still leaves no room in the west band for a
seventh weight macro and its gap (23.76 um), so the band holds rows 2 to 4 as
before. Rows 5 to 7 stand in the south band as three facing pairs, and the
fourth running-sum macro joins the east stack. The vector pairs stay centred
between the two channels, which leaves about 19 um between them and the north
weight pairs and as much between them and the east band. The south band
covers the middle of the south edge, so the south-east corner from x = 149.2
to 197.7 is left free of macros for the ring pins, the ring node and the BIST
controller.

A macro pin is a 24 nm square on M4 at the pin edge, and the router reaches it
only from the M4 track and the M5 track through its centre. Each macro is
therefore moved east or west by less than one M5 track (0.048 um), so that
its pin column lies on an M5 track, and down to a row boundary where its pins
meet M4 tracks. Rows (0.27 um) and M4 tracks (0.048 um) coincide every
2.16 um. The moves in x widen the pair channels to 8.04 um and leave the
backs of neighbouring pairs 0.02 or 0.04 um apart. The moves in y put the
tops of the north weight and vector macros 0.27 um and 1.47 um below the
core's top edge at ``ROWS`` = 6, and 0.81 um and 2.01 um at ``ROWS`` = 8.
Stacked macros stand at least 2.16 um apart, because the lowest pin of each
lies 48 nm above its lower edge, too close to the obstruction of the macro
below. Both stacks are centred on the core's height before that move. The
west stack repeats every 23.76 um, and the east stack every 36.72 um, since
a 33.6 um macro is off the 2.16 um step and its gap grows to 3.12 um.

The core less the macros and their 1.0 um keep-outs leaves 18,613 um² of
rows at ``ROWS`` = 6, of which the standard cells take 40%, and 22,734 um² at
``ROWS`` = 8, of which they take 39%. The largest free rectangle at ``ROWS`` =
6, x 24.728 to 169.346 and y 21.6 to 99.36 (11,246 um²), is left for the array
with row 0 at the top, the feeder and column FIFOs along its north side below
the vector macros, and the accumulator and output FIFO along its east side.
The loader belongs in and beside the west channel, and the ring node and BIST
controller at the south middle (``ROWS`` = 6) or in the free south-east corner
(``ROWS`` = 8). Placement uses no region constraints.

Channels
~~~~~~~~

A channel holds its macros' collars, their hold buffers, the
functional registers that drive the macro inputs and, at the west and east,
the port registers. Every channel is 8.0 um wide. This covers the west
channel between the west band and the north and south pairs, the channel
inside each facing pair, and the east channel between the east band and the
vector pairs. The 1.0 um keep-out at each macro edge leaves about 6 um of rows
between two pin edges. Hold repair at FF puts about five buffers on each
macro input: 7,331 for 1,484 inputs in run 15 and 9,080 for 1,920 in run 16
(design review D3), most of them beyond the channels' open ends. The table
gives the channels at ``ROWS`` = 6, without hold buffers. Cell
areas are the kit's: scan flop 0.365 um², AO22 mux and XOR 0.131 um², buffer
0.073 um². Rows are the floorplan's rows inside the channel.

============= ======== ================================================ ======= ======= =====
Channel       Length   Content                                          Cells   Rows    Fill
============= ======== ================================================ ======= ======= =====
west          140.4    six weight collars (81.4 um² each), 259 west     583 um² 933 um² 62%
                       port flops (95 um²)
east          107.04   three running-sum collars (127.2 um² each), 193  452 um² 742 um² 61%
                       east port flops and the ``sum_ready`` mux
                       (71 um²)
weight pair   21.6     two weight collars                               163 um² 130 um² 125%
vector pair   42.0     two vector collars (47.1 um² each)               94 um²  261 um² 36%
============= ======== ================================================ ======= ======= =====

The two collars of a weight pair exceed the rows of its channel, so part of
them stands beyond the channel's open end, in the logic region. A weight
collar covers 73 inputs and 64 outputs, a vector collar 44 and 34, a
running-sum collar 144 and 64. A vector pair's channel is limited by its
mouth rather than its area. About 185 nets leave it southward over about 465
vertical tracks on M3, M5 and the free M7 tracks, 40% of them.

At ``ROWS`` = 8 the west channel and the pair channels keep their widths, and
the south band has three weight pairs. The east channel runs along the four
running-sum macros, 143.76 um, and beside the vector pairs it is about 19 um
wide.

Pins
~~~~

Port pins are spread evenly in list order over the core's span of their
edge. Each pin stands on the track of its layer nearest to its even position,
and an M7 pin never on a reserved track. A pin is 0.4 um deep from the die
edge and as wide as its layer's minimum width (M5 0.024 um, M6 and M7
0.032 um).

The west band covers 140.4 um of the core's height (142.83 um, or 158.49 um
at ``ROWS`` = 8), so nearly all west pins stand behind macro backs, where M1
to M4 are obstructed, and they are on M6. East pins follow the same layer and
pitch. M4 would serve only the ends of the east edge beyond the east band, at
``ROWS`` = 6 about 15 um at the south and 20 um at the north, and is not used,
which keeps one layer along the edge. The port registers and input buffers
are placed at the band's inner edge, which at ``ROWS`` = 6 puts them 19 to
27 um of M6 from a west pin and 11 to 19 um from an east pin. North and south
pins alternate between M5 and M7, starting with M5 at the west. ``clk`` and
``ring_clk`` stay on M5, because the clock tree's double spacing on a root
net does not fit beside a reserved M7 track, and every free M7 track has a
reserved neighbour.

At ``ROWS`` = 6 the pins are these:

====== ===== ========== ========== ============ ================================================
Edge   Pins  Layer      Pitch      Span         Order
====== ===== ========== ========== ============ ================================================
west   258   M6         0.554 um   142.27 um    from the north: ``wt_valid``, ``wt_ready``,
                                                ``wt_data[0]`` to ``[255]``
north  70    M5 and M7  2.653 um   183.04 um    from the west: ``vec_valid``, ``vec_ready``,
                                                ``vec_data[0]`` to ``[67]``
east   258   M6         0.554 um   142.27 um    from the north: ``sum_valid``, ``sum_ready``,
                                                ``sum_data[0]`` to ``[255]``
south  56    M5 and M7  3.316 um   182.39 um    from the west: ``scan_in[0]``, ``scan_out[0]``
                                                to ``scan_in[7]``, ``scan_out[7]``, ring in,
                                                ``ring_clk``, ``ring_rst_n``, ``clk``,
                                                ``rst_n``, ``test_mode``, ``scan_en``, ring
                                                out, ``scan_in[8]``, ``scan_out[8]`` to
                                                ``scan_in[15]``, ``scan_out[15]``
====== ===== ========== ========== ============ ================================================

The pitch is the mean, the core's edge over the pin count (142.83 um over 258
pins, 185.706 um over 70 and over 56). Single steps lie within 0.1 um of it,
and on M6 they are 8 or 9 tracks (0.512 or 0.576 um). Each span is centred
on the core's edge. Ring in is ``ring_in_valid`` and ``ring_in_data[0]`` to
``[7]``, ring out likewise. ``ring_clk`` to ``rst_n`` lie at x = 86.7 to
96.7 um of the die, about its middle. ``sum_data[255:192]`` carry the totals
of rows 6 and 7, which ``ROWS`` = 6 leaves out, and are driven by tie cells.

At ``ROWS`` = 8 the south band covers the middle of the south edge, so the
ring's pins are moved to the free south-east corner, over x = 155.0 to
197.0 um of the die (``TILE_RING_PINS_X``), where the ring node belongs. The
other south pins keep their order and are spread over x = 2.16 to 155.0 um.
The pins at ``ROWS`` = 8 are these:

============ ===== ========== ========== ============ ================================================
Edge         Pins  Layer      Pitch      Span         Order
============ ===== ========== ========== ============ ================================================
west         258   M6         0.614 um   157.89 um    as at ``ROWS`` = 6
north        70    M5 and M7  2.944 um   203.12 um    as at ``ROWS`` = 6
east         258   M6         0.614 um   157.89 um    as at ``ROWS`` = 6
south        36    M5 and M7  4.246 um   148.63 um    from the west: ``scan_in[0]``, ``scan_out[0]``
                                                      to ``scan_in[7]``, ``scan_out[7]``, ``clk``,
                                                      ``rst_n``, ``test_mode``, ``scan_en``,
                                                      ``scan_in[8]``, ``scan_out[8]`` to
                                                      ``scan_in[15]``, ``scan_out[15]``
south, ring  20    M5 and M7  2.100 um   39.86 um     from the west: ring in, ``ring_clk``,
corner                                                ``ring_rst_n``, ring out
============ ===== ========== ========== ============ ================================================

The pitch is the core's edge over the pin count (158.49 um over 258 and
206.064 um over 70), and on the south edge each span's width over its pins
(152.84 um over 36 and 42.0 um over 20). Single steps lie within 0.1 um of
it, and on M6 they are 9 or 10 tracks (0.576 or 0.640 um). The west, north
and east spans are centred on the core's edges. ``clk`` lies at x = 72.2 um
of the die, behind the row 6 pair of the south band, and ``ring_clk`` and
``ring_rst_n`` at x = 175.0 and 177.0 um, all three on M5. Every east pin
carries a row.

Port budgets
~~~~~~~~~~~~

The budgets count from the mean clock arrival at the registers, at SS with
30 ps of setup uncertainty. The kit's flop at SS takes about 30 ps of setup
and 95 ps from clock to output.

=========== ======== ============= ============= ===============
Interface   Delay    Left in tile  Input path    Output path
=========== ======== ============= ============= ===============
west        410 ps   469 ps        439 ps        374 ps
north       455 ps   424 ps        394 ps        329 ps
east        365 ps   514 ps        484 ps        419 ps
ring        2.0 ns   1,970 ps      1,940 ps      1,875 ps
scan        2.0 ns   2,970 ps      2,940 ps      2,875 ps
=========== ======== ============= ============= ===============

"Left in tile" is the period less the delay and the uncertainty (909 ps,
4.0 ns, or the 5.0 ns test clock for ``scan_in``, ``scan_out`` and, in
capture, ``scan_en``). At ``ROWS`` = 6 a west input crosses at most about
27 um of M6 (0.32 kΩ, 4.8 fF) and one buffer, well under 100 ps, and keeps
about 400 ps of margin. ``sum_ready``
passes one mux level into the ``sum_valid`` flop within its 484 ps. The north
pins reach the feeder over up to 47 um of M5 or M7 across the north band,
still far inside 394 ps. Port registers must lie within 45 ps (5% of the
period) of the ``clk`` mean arrival and within 200 ps of the ``ring_clk``
mean. The minimum input and output delays are zero, and hold repair adds
buffers at input registers where the path is shorter than the hold need.

Hold margin
~~~~~~~~~~~

The tile keeps at least 5 ps of hold slack at FF, beyond the 10 ps hold
uncertainty, in every mode and on every path class: internal register paths,
scan hops, paths into the ring domain, macro inputs and the ports. Flat timing
at the chip reads hold inside a block a few picoseconds worse than the block
alone, and the skew between neighbouring tiles comes on top at the ports. The
flow repairs hold to 16 ps over the same uncertainty, because extracted
wiring after detailed routing read up to 9 ps less than the repair's estimate
(run 11).

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

M1 and M2 carry the followpins. M5 and M6 carry pairs of straps over the
whole core, macros included, where the M5 straps reach the macros' M4 supply
pins. M8 (horizontal) and M9 (vertical) carry a mesh, and the tile's supply
pins are its M9 straps, 31 at ``ROWS`` = 6 (15 ``VDD``, 16 ``VSS``) and 35 at
``ROWS`` = 8 (17 ``VDD``, 18 ``VSS``). Both levels use the grid below. Offsets
are those of the first ``VSS`` strap from the core's lower-left corner.

====== ============= ========= ========= ========= ========
Layer  Direction     Width     Spacing   Pitch     Offset
====== ============= ========= ========= ========= ========
M1, M2 horizontal    0.018 um  0.252 um  0.54 um   0
M5     vertical      0.12 um   0.072 um  5.4 um    1.068 um
M6     horizontal    0.288 um  0.096 um  5.4 um    0.513 um
M7     vertical      0.032 um  0.032 um  2.688 um  2.144 um
M8     horizontal    1.6 um    1.4 um    6.0 um    2.0 um
M9     vertical      1.6 um    4.4 um    12.0 um   2.0 um
====== ============= ========= ========= ========= ========

The M5 straps keep clear of the macros' pin columns, because a pin at a
macro's edge is reached only through the M5 track above it. Their offset is
the first one on the M5 track pitch, from 0.300 um on, that leaves every pin
column outside a strap pair with two tracks to spare on either side. An M7
pair takes the two free tracks between reserved ones, one pair every 42
tracks, at the minimum width, because the next legal width, 0.16 um, would
span a reserved track.

The macros' M4 bars are joined to the core grid's M5 straps above them. Each
running-sum macro, 8.36 um wide, has a macro grid of its own that draws the
core's M5 pairs over it again and adds a second pair halfway between two of
them, on the side away from its pin column. The core's M6 straps cross the
macro and reach that pair, which halves the length of M4 bar between two
pairs to 2.7 um.

The static drop must stay within 3% per rail at SS, 18.9 mV of 0.63 V, with
2.5 mW added for each macro. The drops of the tile and of the chip grid above
it add, so the 18.9 mV is split. The tile's share is 10.5 mV (1.67%),
measured from its M9 pins at the functional workload and with each memory
BIST group under test. The chip's grid from the bumps to those pins has the
other 8.4 mV (1.33%). Both levels are held to that share.

The tile takes the larger part because its grid is fixed: both levels are
built on it, and an ECO keeps it. Its worst case is a weight bank under BIST,
which needs about 10.5 mV at SS, since the same macro power draws a ninth
more current at 0.63 V than at 0.70 V. The chip's grid is laid out after the
tile, and its drop falls with the square of its bump pitch, so it takes the
rest. At SS the tile at ``ROWS`` = 6 draws 83.8 mW at the workload (133 mA a
rail) and 101.3 mW with a weight bank under BIST (161 mA a rail). The chip's
8.4 mV at that current allows 0.052 ohm from the bumps to one tile's pins
on each rail. The 19 macros of ``ROWS`` = 6 alone count 19 x 2.5 = 47.5 mW and
the 24 macros of ``ROWS`` = 8 count 60 mW.

The M8 straps stand at half the M9 pitch. With M8 at the M9 pitch of 12.0 um,
sign-off read 1.97% at the typical corner (run 11), more than the tile's
share. ``make ir-layers`` splits each rail's drop along the path from its
worst pin to the M9 pins by layer and cut, and on run 11's database it put
6.4 of VDD's 11.4 mV and 6.1 of VSS's 13.8 mV in the minimum-width M7 straps
between an M8 strap and the M6 straps below it, because the M8 straps were
12 um apart. Halving the M8 pitch takes no signal track, since M8 carries
power only. Sign-off then read 1.29% at the typical corner (9.0 mV of 0.70 V
on ``VDD``, 8.8 mV on ``VSS``) at 88.3 mW in run 13.

The macros' power at sign-off, 61.5 mW in run 13, is the 47.5 mW counted for
them plus their own Liberty power at the workload's accesses (11.6 mW, most
of it in the four vector macros) and their leakage (2.5 mW). The abstract
views give that power at the typical corner only, and sign-off takes it
unchanged at SS, so it is an estimate.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

M7 is vertical with a pitch of 0.064 um and its first track 0.016 um from the
die's west edge. Every third track from that one, at x = 0.016 + 0.192 n um,
is reserved for the chip network. They carry no shape of the tile, neither
wire nor via nor pin. Once the power grid is in and before placement, the
flow blocks each of them with an M7 obstruction of the track's width over the
die's full height. The other tracks serve signal routing, the M7 pins and the
power straps.

===================== ============== ==============
M7 tracks             ``ROWS`` = 6   ``ROWS`` = 8
===================== ============== ==============
over the die          2,970          3,288
reserved              990            1,096
free                  1,980          2,192
===================== ============== ==============

Routing and cells
~~~~~~~~~~~~~~~~~

Signals route on M2 to M7, and over macros on M5 to M7. RVT is the default
threshold, and SLVT may take at most 28% of the cells.

Clocking
--------

At ``ROWS`` = 6, ``clk`` enters at the south middle, where no macro stands, and
rises to the tree root in the logic region above it. At ``ROWS`` = 8 it enters
behind the row 6 pair of the south band and crosses that macro, 21.6 um high,
to reach the logic region. The tree is built for the registers first, and the
macros' clock gates are then hung on it so that macro clock pins and flops
are balanced. Port registers lie within 45 ps of the mean arrival, and clock
slew stays within 60 ps at the typical corner.

``ring_clk`` enters two pins west of ``clk`` at ``ROWS`` = 6 (``ring_rst_n``
between them), and in the south-east corner at ``ROWS`` = 8. It passes the
clock mux to a small tree for the ring domain, about 300 flops. In shift and
capture the same tree carries ``clk``, and its insertion delay is built close
to the core tree's mean to keep the hold repair between the two trees small.

The ``clk`` tree is held to two budgets at SS with the functional
constraints, over every flop and macro clock pin (the macro clock gates are
tree elements). The insertion delay must stay within 400 ps, because an east
output leaves 514 ps in the tile, of which the flop takes about 95 ps and the
output wire and buffer about 20 ps. The skew must stay within 100 ps. Both
levels are held to these budgets.

Each macro clock gate hangs on the tree tap (the input net of the nearest leaf
buffer or of one of the three buffers above it) whose late arrival on
placement estimates comes nearest the launching flops' mean plus 25 ps. The
allowance covers the estimate's error on the macro branches, which put the
routed macro clocks 33 to 39 ps earlier than estimated (run 12). A gate whose
macro clock pin is still more than 25 ps ahead of that target on its best tap
(``TILE_MACRO_CLOCK_PAD_PS``) gets delay buffers (``BUFx4``) in front of its
clock input, one at a time and at most eight, until it is within 25 ps. One
buffer adds about 20 ps, so a gate within 25 ps gets none. At ``ROWS`` = 6 no
gate is that early, and release 1.0 has no such buffer. The macros' read
registers have about 600 ps of setup to spare, so a later macro clock costs
no setup, and the hold repair buffers the macro inputs.

In run 13 the skew over all sinks was 68.3 ps at SS (flops 35.4 ps, macro
clock pins 236.1 to 292.0 ps) and the insertion delay 292.0 ps. The project's
clock check (``make clock-check``) measures both figures, and the fast corner
and ``ring_clk`` are reported only.

Completed-job count (release 1.3)
---------------------------------

Release 1.3 adds the read-only ring register ``JOBS_DONE`` at 0x0B, which
counts the jobs that have ended since the last core reset. *Interface of the
spmv_tile*, section *JOBS_DONE*, gives its behaviour and read timing. It also
mends the framer register of ``vector_scratchpad`` (*Framer mend* below).
Ports, the other registers and the timing of their responses, BIST, scan and
resets stay those of release 1.2. The change is made at both levels as an ECO
on release 1.2's routed database, whose RTL, scripts and layout stay frozen. The
changed RTL and bench are kept as patches in ``eco/``, which ``make`` applies
to a copy under the build folder. The new cells are placed in free sites near
their loads with every existing cell in place, only the new and changed nets
are routed, and release 1.2's setup and hold limits apply.

Count
~~~~~

The count is held in the sequencer's job counter (``u_job_counter`` in
``block_sequencer``, module ``job_counter``), 8 bits in Gray code. At the end
of every cycle in which ``job_end`` is high it takes the Gray code of its
binary value plus one, and the sequencer's reset, the core reset one cycle after the port
flops, clears it. ``job_end`` is high for exactly one cycle a job, because the
same edge empties the running slot, and a refused ``START``, a ``CLEAR`` or a
BIST run never raises it. The count does not take ``bist_end``, which flushes
the banks and FIFOs, because a BIST run must leave it as it is. Each step
changes one bit, the wrap from 255 to 0 included (0x80 to 0x00). The count
leaves the core straight from its flops, with no logic ahead of the crossing.

An assertion in the job counter checks the register itself in every cycle
out of reset: it differs from its value one cycle earlier in exactly one bit
after a cycle with ``job_end`` high, and in none after any other. The crossings
check of sign-off does not judge Gray coding, so a binary count would pass it,
and this assertion is what catches one. It runs in RTL simulation. A netlist
has no assertion, and there the bench's reads of ``JOBS_DONE`` stand in.

Crossing
~~~~~~~~

``ring_bridge`` takes the count into the ring domain beside the status bits,
in its ``u_job_count_sync`` (module ``job_count_sync``).

=================== ===== ========== ====== ========================================
Register            Bits  Clock      Reset  Takes
=================== ===== ========== ====== ========================================
count               8     clk        core   its Gray successor at ``job_end``
first stage         8     ring_clk   none   the count
second stage        8     ring_clk   none   the first stage
previous sample     8     ring_clk   none   the second stage
held count          8     ring_clk   none   the second stage, when it equals the
                                            previous sample in all eight bits
=================== ===== ========== ====== ========================================

The two stages are the project's ``synchronizer``, one a bit. A Gray count
read through per-bit synchronizers is exact while it changes at most once in a
sampling window, and job ends are at least 37.3 ns apart at six rows against a
``ring_clk`` period of 4.0 ns. The held count guards against the core reset,
which clears up to eight bits on one edge. The bits reach their first stages
with delays that differ by up to the crossing's bound of 0.909 ns, so a
``ring_clk`` edge can sample a mixture of the old count and zero. The mixture
lasts one sample, because the count then holds zero for far longer than a
period, and the held count takes only a value on which two successive samples
agree. It therefore goes from the count before the reset straight to zero.
``JOBS_DONE`` reads the held count decoded from Gray code, bit *i* being the
parity of held-count bits 7 to *i*, so that a read returns the count itself.

The comparison is made behind the synchronizer, between the second stage and
the previous sample. Comparing the first stage with the second would save the
previous sample, but a first stage must feed its second stage and nothing
else. It may still be resolving when the next edge takes it, and the crossings
check rejects any other load. The previous sample costs one ``ring_clk``
cycle of latency, which the read timing of the interface includes.

The ring-side registers take no reset. They hold no control state, and a ring
reset must leave ``JOBS_DONE`` readable as before. After power-up, and after
a scan load, they hold a valid count once a core reset has passed through
them.

In ``func`` and ``bist`` the count's paths fall under the existing exception
from ``clk`` to ``ring_clk`` (0.909 ns at most, hold not checked), and in
``shift`` and ``capture`` they are ordinary same-clock paths, so the SDC files
do not change. Each ECO sign-off configuration lists the count as a
synchroniser crossing of its own. The common part, which release 1.2's
configurations read as well, does not, because there a name that matches
nothing fails.

Read mux
~~~~~~~~

``ring_registers`` returns the decoded count in bits 7..0 for address 0x0B
and zero in bits 15..8. In release 1.2 that address takes the default of the
read mux and reads zero, so the change ORs into read-data bits 7..0 the
decoded count gated by a decode of 0x0B. Bits 15..8 and every other address keep their
logic. Two groups of existing nets change. The eight bits of the address
register ``u_ring_node.packet[2]`` each gain a load for the decode, and
read-data bits 7..0 pass one more gate on their way to the reply register
``u_ring_node.out_data[3]``. Where synthesis has merged the read mux into that
register's input logic, the changed nets are the D inputs of
``out_data[3][7:0]`` instead. The path from the address register through the
decode and the mux to the reply register has the whole 4.0 ns period.

Framer mend
~~~~~~~~~~~

In a promote cycle the framer register clears ``framer_on_pending``. When the
framer has already moved on to the pending job, it also loads
``framer_active`` from ``framer_active_next``, so that a last beat of the
pending job framed in that cycle ends its stream. Release 1.2 kept
``framer_active`` there, and such a job never ended. The layout carries the
change at the register's D input, which is gated low in a cycle with
``pending_valid``, ``framer_on_pending``, ``read_valid[2]`` and
``read_last[2]`` high and ``running_valid`` low. A flush already clears the
old input, and in every other cycle the old input stands. The gate takes the
registers' inverted outputs and is an inverter, an OR4 and an OA21, whose
output drives the D input of ``framer_active``. No other branch for
``promote`` in the sequencer, the loader or the scratchpad drops a next value
(design review, E9).

Scan chains
~~~~~~~~~~~

The 40 new flops are scan flops like all others and join the 16 existing
chains, so the scan ports and the number of chains stay as they are. Each
group enters a chain as one run between two neighbouring flops. The eight
count flops form one run, and the 32 ring-side flops four runs of two bits
each, with each bit's first stage, second stage, previous sample and held
count in that order, so that most scan hops follow a functional net. A run
goes into the chain that passes nearest its flops, and no chain takes more
than 16. Every run has an even length, so each chain keeps its inversion
parity, and no run ends a chain, so no chain ends on a first stage. At six
rows the chains grow from 571 or 572 flops (run 15) to at most 588, 3.0% above
the shortest, and a load takes up to 588 shift cycles. At eight rows they
grow from 676 or 677 (run 16) to at most 693, 2.5% above the shortest. Both
stay within the 5% limit.

Size of the ECO
~~~~~~~~~~~~~~~

The estimate below is counted from the logic and holds at both levels. The
kit's scan flop has only an inverted output, so a flop that feeds another
flop or a loop directly costs an inverter. The flow repairs hold to 16 ps at
FF, and in run 04, 6,060 of the 9,144 scan inputs had 10 to 20 ps of hold
slack before repair, a hop between flops of one leaf, and at a margin of
15 ps 3,626 of them got a buffer. That share, about 40%, is taken here for the
45 scan inputs that the ECO connects and the 16 paths from stage to stage
without logic.

======================================= ====== ===========================================
Cells                                   Count  Basis
======================================= ====== ===========================================
count flops                             8
Gray step                               42     parity of the count (7), lowest set bit
                                               and the bit to flip (14), next value with
                                               ``job_end`` and reset (16), inversions (5)
ring-side flops                         32     first and second stage, previous sample
                                               and held count of each bit
compare and load                        19     eight XOR and three gates to reduce them,
                                               eight load selects
inversions behind ring-side flops       24     first stage, second stage and held count
                                               of each bit
Gray decode of the held count           7      XOR of each bit with the decoded bit
                                               above it
decode of 0x0B and read-data OR         12     four for the decode, eight AO21
hold buffers                            25     18 for scan inputs, 7 for stage to stage
buffers on the count's wires            8      one a bit from the sequencer to
                                               ``ring_bridge``, at most
framer mend                             3      inverter, OR4 and OA21 at the D input of
                                               ``framer_active``
total (``cells_added``)                 180
======================================= ====== ===========================================

No existing cell moves (``cells_moved`` zero), and fill cells removed to make
room are not counted. Every new cell drives one new net, and the existing
nets whose pins change are these:

======================================= ====== ===========================================
Existing nets                           Count  Change
======================================= ====== ===========================================
``job_end``                             1      gains the count's enable
sequencer reset                         1      the branch nearest the count gains its
                                               clear
address register ``packet[2]``          8      one load each for the decode
read-data bits 7..0                     8      cut by the OR, loads moved to its output
clock leaves                            13     at most four new flops on a leaf: about
                                               four of ``clk`` for the count, nine of the
                                               ring tree for the ring-side flops
``scan_en`` branches                    3      scan enables of the new flops
scan hops                               5      one at the head of each run
D input of ``framer_active``            1      the register's pin moves to the mend's output
the mend's source registers             4      ``pending_valid``, ``framer_on_pending``,
                                               ``read_valid[2]`` and ``read_last[2]`` gain
                                               a load each
total                                   44
======================================= ====== ===========================================

Where synthesis did not keep ``job_end`` as one net, the four nets that make
it each gain a load instead. With the 180 new nets, about 225 nets lose their
wires at each level. The router also reroutes neighbouring nets to clear its
violations, and ``nets_rerouted`` counts those too, so it can exceed the
estimate. The ECO's goals are twice the
estimates made before the Gray decode was counted, 170 cells and 200 nets: at
most 340 cells added and 400 nets rerouted, and no cell moved.
The new sinks on the clock leaves change the clock tree, so the 40 new flops
stand as named exceptions in the ECO's frozen comparison. The mend's change
at the D input of ``framer_active`` is a connection, which that comparison
does not judge, so it takes no exception. The comparison also leaves out
cells without signal pins, so the fill removed changes neither the
placement nor the cell counts. It takes no exception, because an exception
that matches no change fails the check. The hold and wire buffers are the
least certain rows, and at eight rows the ring node stands in the south-east
corner, further from the sequencer than at six.

Verification
~~~~~~~~~~~~

Two assertions cover the count beyond the reads of ``JOBS_DONE`` in the
bench's runs. Each must be seen to fail once on a bad input.

* At every job end, the transfer of the job's last total comes at least
  ``ROWS + 35`` ``clk`` cycles after that of the previous job, checked from
  the ports in every run. A run of one-block jobs back to back, with their
  beats offered early and the east port always ready, must reach the bound
  exactly (41 cycles at six rows, 43 at eight) at least once, and it fails
  with the bound raised to ``ROWS + 36``.
* In the job counter, the count register changes in one bit after a job end
  and in none otherwise, as above. It fails on a count register that steps in
  binary, even where the Gray next value is still computed.

Every read of ``JOBS_DONE`` is checked against both columns of the table in
*Interface of the spmv_tile*, section *JOBS_DONE*, lower bounds included: a
read never counts a job that ended less than 12 ns before, and up to edge 3
after ``rst_n`` falls it returns the count before the reset. In simulation
without delays the first ``ring_clk`` edge after the count changes, at a job
end or at the clear of a core reset, takes the new value, so the held count
changes at the fourth edge after the change exactly. A ``ring_clk`` edge at
the same instant as the change may take it or not, and such a change is left
out of this check. Reads that take their values at the third and fourth edge
after a job end and after a core reset of the minimum length in mid-job
therefore tell the agreement stage from a count read straight from the second
stage (second edge) or a held count loaded without the comparison (third
edge). A mixed sample needs skew between the bits, which no simulation of the
project shows, so the comparison itself rests on the argument above and on
the equivalence of the ECO netlist with the changed RTL.
