Specification of the spmv_tile
==============================

The spmv_tile multiplies a pruned INT8 weight matrix by a dense INT8 vector.
The matrix is packed offline by merging sparse columns into multi-column
groups (He et al., "Sparse-TPU: Adapting Systolic Arrays for Sparse
Matrices", ICS 2020, sections 2.1 and 2.2), and the packed matrix is held in a
weight-stationary array through which tagged vector elements stream, in the
manner of section 3 of that paper. The tile is one flat level in ASAP7 with
24 SRAM macros, memory BIST and 16 scan chains. Its core clock runs at
1.1 GHz, and the chip carries 256 tiles.

The array has ``ROWS`` rows by 4 columns of processing elements (PEs).
``ROWS`` is an RTL parameter from 6 to 8, default 8, and is fixed once after
the first synthesis at the value whose cell count lies nearest 50,000. A PE
row computes a row of the output and a PE column serves one multi-column
group. Each row dropped takes two weight macros and an eighth of the
throughput with it. The array takes four vector elements a cycle and starts a
block every 16 cycles.

The ports, the ring packets, the registers and the outcome of every request
are specified in *Interface of the spmv_tile*. This document gives the
implementation behind them.

Units
-----

===================== ========== ====================================================
Unit                  Clock      Function
===================== ========== ====================================================
``ring_node``         ring_clk   ring packets, registers, request toggle, status
                                 synchronizers, error bits 11 to 13
``ring_bridge``       clk        clk side of the crossings: request edge, echo and
                                 answer, refusal while the core is in reset
``spmv_core``         clk        port registers, weight loader, vector writer, feeder
                                 and column FIFOs, sequencer, array, accumulator,
                                 output FIFO
``bist_controller``   clk        March C- sequence and the BIST bus
collar (24)           clk        macro wrapper (``sram_weight``, ``sram_vector``,
                                 ``sram_sum``), BIST input mux, read register,
                                 compare and fail bit
synchronizers         both       reset synchronizers and the ring clock mux
===================== ========== ====================================================

``spmv_tile`` instantiates these units and contains no other logic. All of
``spmv_core`` runs on ``clk``.

Dataflow
--------

A block is the work of one 16-cycle slot: one packed entry in every PE and
one vector group in every column. A pass holds ``OUTPUTS`` output partitions
of ``BLOCKS`` blocks each, and a partition covers ``ROWS`` rows of the output
vector.

Weights
   The west port takes two 256-bit beats a block. The weight loader writes
   each row word into the loading bank of its row at address
   ``o * BLOCKS + k`` (partition ``o``, block ``k``). One pass fills one
   weight bank in each row. Beat 0 writes rows 0 to 3 and beat 1 rows 4 to 7,
   both at the same address.

Entry load
   During block ``b`` the array reads the word of block ``b + 1`` from the
   active bank of each row and writes it into the row's four loading entries.
   Each PE copies its loading entry into its active entry at its slot start.
   An entry whose value is zero is empty.

Bank hand-over
   The array reads a weight bank only after the loader has written all blocks
   of its pass. The loader writes the other bank meanwhile. A single-port
   weight macro is therefore never read and written in one cycle.

Vectors
   The north port takes 68-bit beats of four lanes. The vector writer stores
   one beat a word in the writing bank (a pair of 256x34 macros, low lanes and
   high lanes at one address). A bank passes to the reader when it holds 256
   beats or the job's last beat, and returns to the writer when it has been
   read out. Blocks may span banks.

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
   column skew.
   A column is ready when it holds its whole group for the next block.

Array
   Elements move one PE down a cycle, and column ``c`` runs ``c`` cycles
   behind column 0. A PE compares each element's index with its active
   entry's index and keeps a captured pair (element value and entry value). At
   its slot start the pair is loaded with element 0 if element 0 matches, and
   cleared otherwise. A later element loads the pair only if none has matched
   yet in this group. A second match of a non-empty entry within one group
   sets ``ERR_DUP_INDEX`` and leaves the first element in place. After the
   group has passed the PE multiplies the captured pair and adds the product
   to the sum from its west neighbour. An empty entry passes the west sum
   unchanged, and an entry that matched nothing adds zero. The sum moves one
   PE east a cycle, and PE(r, 0) takes zero from the west.

Accumulator
   Row ``r``'s block sum leaves PE(r, 3) one cycle after row ``r - 1``'s. The
   accumulator adds it into the running total of partition ``o`` in
   running-sum macro ``r / 2`` (row ``2m`` in bits 31..0, row ``2m + 1`` in
   bits 63..32, selected by the write mask). The first block of each partition
   in the first pass writes the block sum, and the other blocks add to it.

Sums out
   At the last block of each partition in the last pass the totals are
   collected row by row into one 256-bit beat, which enters the output FIFO
   (two entries) and leaves on the east port.

Job model
---------

A write of ``START`` to ``CONTROL`` sends a request to the core. When the
core accepts it, the job registers (``PASSES``, ``OUTPUTS``, ``BLOCKS``,
``VECTOR_BEATS``, ``XBAR``) are copied into a pending set in the ``clk``
domain. The pending set becomes the running job at once if no job runs,
otherwise when the running job ends. ``START`` is refused while the pending
set is full. From the accept onward the core uses its copy only. The ring
registers can then be rewritten, and the ring node reset, without effect on a
running or pending job.

The west and north ports accept beats for the running job and then for the
pending one, using the sizes of their copies. The west port takes
``2 * OUTPUTS * BLOCKS * PASSES`` beats a job and the north port
``VECTOR_BEATS`` beats. A port holds ready low while no job is running or
pending, during a BIST run, during a core reset, and while its store has no
free bank. An accepted beat therefore lands in the bank and block that its
position in the job gives.

The sequencer starts block ``b`` when all of these hold:

* the block's weight word is in the loading entries (its bank is complete),
* each column FIFO holds the block's whole group,
* for the last block of a partition in the last pass, an output FIFO entry
  is free and is reserved for it,
* at least 16 cycles have passed since the previous block started.

A block that is not ready is tested again in each later cycle. A late block
costs throughput but not a result.

A job ends when its last total has been transferred on the east port.
``STATUS.DONE`` is set when a job ends with no job pending and is cleared when
a ``START`` is accepted. A job that ends while another is pending commits the
pending one in the same cycle and leaves ``DONE`` low. Because commit waits for
the last transfer, consecutive jobs are separated by the pipeline's drain
(``ROWS + 23`` cycles after the last block's start, see *Pipeline*) and the
next job's first weight read. The throughput figure is measured within a job.

Vector framing
~~~~~~~~~~~~~~

The feeder counts the groups of each lane and the blocks formed, and compares
them with the job's ``PASSES * OUTPUTS * BLOCKS`` blocks at the job's
``VECTOR_BEATS``-th beat. The outcomes of an over-long group, a lost eog and a
stream of the wrong length are those of *Job outcome* in the interface
document. ``VECTOR_BEATS`` confines a framing error to its job, but does not
stop it from shifting the blocks within the job. A lane that loses an eog
merges two of its groups, and each later block of that job is then formed one
group late in that lane, with wrong totals. The job still ends, its missing
blocks run with empty groups, all of its weight beats are taken, every total
is sent and ``ERR_FRAMING`` is set. The next job starts clean. A job with
``VECTOR_BEATS`` zero runs all blocks with empty groups and sets
``ERR_FRAMING``.

Pipeline
--------

Cycle numbers count from ``S``, the cycle in which PE(0, 0) compares element 0
of block ``b``. Element ``k`` of column ``c`` reaches PE(r, c) in cycle
``S + r + c + k`` (``k`` from 0 to 15). "End of" a cycle is the rising edge
that closes it.

=============================================== ==========================
Step                                            Cycle
=============================================== ==========================
weight word of block ``b`` read, every row       S − 8
weight read register                             end of S − 7
transport registers across the array             S − 6 to S − 4
row's four loading entries written               end of S − 3
last vector beat of the block read, at latest    S − 5
its elements written into the column FIFOs       end of S − 2
start decision                                   S − 1
PE(r, c) loading entry copied to active          end of S + r + c − 1
captured pair loaded or cleared (element 0)      end of S + r + c
product register                                 end of S + r + c + 16
sum register of PE(r, c)                         end of S + r + c + 17
running-sum read of row ``r``                    S + r + 19
running-sum read register                        end of S + r + 20
block sum of row ``r`` at the accumulator        S + r + 21
32-bit add, result register                      end of S + r + 21
masked write of row ``r``                        end of S + r + 22
final beat into the output FIFO                  end of S + ROWS + 21
``sum_valid`` at the earliest                    S + ROWS + 23
next block start at the earliest                 S + 16
=============================================== ==========================

The multiply of block ``b`` at PE(r, c) falls in the cycle in which block
``b + 1`` may become active there. The product is taken from the captured
pair, which holds block ``b``'s entry value, and the pair is reloaded only at
the end of that cycle. A match on element 15 is therefore multiplied with the
right weight.

========================== ======== ===================================================
Path                       Cycles   Logic between registers
========================== ======== ===================================================
PE sum                     1 a PE   32-bit add and bypass select
PE product                 1        8x8 signed multiply of the captured pair
vector read to column FIFO 3        macro read, read register, crossbar select and
                                    register, FIFO write (4 allowed)
weight read to loading     6        macro read, read register, three transport
entry                               registers, loading entry (16 available)
accumulator                4        macro read, read register, 32-bit add, masked write
west, north, east ports    1        none between pin and register, ready included
                                    (skid buffers)
========================== ======== ===================================================

Two rows of one running-sum macro read in consecutive cycles and write in
consecutive cycles to different halves. The next block of the same partition
reads the word 16 cycles after it was written, and the accumulator needs no
bypass.

Memories
--------

======================== ============== =========== ========================================
Macro                    Count          Words       Use and address
======================== ============== =========== ========================================
``fakeram7_128x64``      2 x ROWS       128 x 64    weight bank ``b`` of row ``r`` (macro
                                                    ``2r + b``), address ``o * BLOCKS + k``
``fakeram7_256x34``      4              256 x 34    vector bank ``v``, beat bits 33..0 in the
                                                    low macro and 67..34 in the high one
``fakeregfile_128x64``   ROWS / 2,      128 x 64,   running totals of rows ``2m`` and
                         rounded up     write mask  ``2m + 1``, address ``o``
======================== ============== =========== ========================================

Every functional input of a macro comes from a flop in ``spmv_core``,
followed by the collar's mux and nothing else. A read requested in cycle ``t``
is captured by the macro at the end of ``t``, captured by the collar's read
register at the end of ``t + 1`` and used by the core in cycle ``t + 2``. No
logic sits on a macro's read data ahead of that register. A single-port macro
is never read and written in one cycle. On a running-sum macro a read and a
write of the same word in one cycle return the old word, and the pipeline does
not use that case.

Each macro's clock comes from a clock gate in its wrapper. The gate's
enable is the macro's access enable qualified by ``scan_en`` low, and its test
enable is tied low. No macro is therefore clocked during scan shift. Both
ports of a running-sum macro run on ``clk``, each behind a gate of its own.

Clocks and modes
----------------

============ ============ ================================== =======================================
Clock        Port         Period                             Domain
============ ============ ================================== =======================================
``clk``      ``clk``      0.909 ns, 5.0 ns in shift and      core, memories, loader, feeder,
                          capture                            accumulator, BIST, ``ring_bridge``
``ring_clk`` ``ring_clk`` 4.0 ns, asynchronous to ``clk``    ``ring_node``
============ ============ ================================== =======================================

With ``test_mode`` high the ring domain is clocked from ``clk`` through the
clock mux wrapper, and the clock gates other than the macros' pass the clock.

======== ============= ========= ============ ========= ==================================
Mode     SDC           ``clk``   Ring domain  test_mode Other case analysis
======== ============= ========= ============ ========= ==================================
func     functional    0.909 ns  ring_clk     0         ``scan_en`` 0
bist     memory BIST   0.909 ns  ring_clk     0         ``scan_en`` 0, collars on BIST
shift    scan shift    5.0 ns    on ``clk``   1         ``scan_en`` 1
capture  scan capture  5.0 ns    on ``clk``   1         ``scan_en`` 0
======== ============= ========= ============ ========= ==================================

In the capture scenario both domains run on one clock, and each path between
them, the crossings included, is an ordinary same-clock path. The flow repairs
and the sign-off times setup and hold of the capture scenario like the other
three. The crossing exceptions of the functional modes are therefore written
for ``func`` and ``bist`` only.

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
   run, and clears ``DONE``, the BIST results and error bits 8 to 10.
   ``wt_ready``, ``vec_ready`` and ``sum_valid`` stay low. The ring node
   keeps forwarding and answering reads, and ``STATUS`` shows ``CORE_RESET``.
   ``ring_bridge`` refuses any request that arrives during the reset. A beat
   accepted before the reset acts is discarded with the rest of its job.

Ring reset alone
   Clears the ring node, its registers and error bits 11 to 13, and drops
   packets in flight. ``ring_out_valid`` stays low. The core finishes the
   running and the pending job from its copies, and a BIST run goes on.
   The node parses again from the first packet that starts after an idle cycle
   seen out of reset. A packet that starts in the first or second
   ``ring_clk`` cycle after ``ring_rst_n`` rises is dropped, one that starts
   in the fourth or later after an idle cycle is parsed, and one that starts
   in the third may be either, depending on the synchronizer.

Ring node
---------

The ring node registers ``ring_in_valid`` and ``ring_in_data`` at the pins and
drives ``ring_out_valid`` and ``ring_out_data`` from registers. A burst is
collected in a five-byte receive buffer and judged at the idle cycle that ends
it. A packet to forward or answer is copied into a five-byte send buffer and
leaves as five consecutive bytes, the first of them three ``ring_clk`` cycles
after the cycle in which the last byte was on ``ring_in_data``. A packet can
be received while the previous one is sent, which lets packets one idle cycle
apart all pass. A register write takes effect, and a read takes its value, at
the cycle in which the burst is judged.

Crossings
---------

A write to ``CONTROL`` flips the ring node's request toggle and holds the
request code and the job registers stable. Writes to them while the request
is in flight are ignored and set ``ERR_WRITE_BUSY``. ``ring_bridge``
synchronises the toggle with two flops, and on an edge passes a one-cycle
request to the core with the code and a sample of the job registers. The core
answers in the same cycle. ``ring_bridge`` stores the answer (accepted or
refused) and flips its echo toggle at the same edge. The ring node
synchronises the echo and takes the answer when the echo equals its toggle.
A refused ``START`` or ``BIST_START`` sets ``ERR_START_REFUSED`` or
``ERR_BIST_REFUSED``, and an accepted ``CLEAR`` clears bits 11 to 13, as the
core clears bits 8 to 10 when it accepts the ``CLEAR``. An error raised in the
same cycle as the clear stays set. The ring node reports the request busy for
two more ``ring_clk`` cycles after the answer. Those two cycles cover the
status synchronizers, which may resolve one cycle after the echo. A status
read after the request therefore cannot show the state from before it.

While either domain is in reset, ``ring_bridge``'s edge register and echo
follow the synchronised request toggle and the stored answer is a refusal. A
reset therefore never creates or loses a request, and a request in flight
across a core reset completes as refused.

================================ =========== ==================================================
Signal                           Direction   Scheme
================================ =========== ==================================================
request toggle                   ring to clk two-flop synchronizer, edge detect
request code, job registers      ring to clk held stable while the request is in flight, sampled
                                             at the synchronised edge
echo toggle                      clk to ring two-flop synchronizer
answer                           clk to ring held stable from the echo to the next request
BUSY, DONE, PENDING, BIST_BUSY,  clk to ring two-flop synchronizer a bit
BIST_DONE, BIST_FAIL, bits 8-10
BIST results (24 bits)           clk to ring held stable while BIST_DONE is set, read only
                                             when the synchronised BIST_DONE is high
``rst_n``                        to ring     reset synchronizer
``ring_rst_n``                   to clk      reset synchronizer
================================ =========== ==================================================

A ``BIST_RESULT`` register reads zero while the synchronised ``BIST_DONE``
is low. ``BUSY`` and ``DONE`` cross on separate synchronizers and can disagree
for one ring cycle at the end of a job. A reader therefore polls ``DONE``. In
``func`` and ``bist`` each crossing path is bounded by
``set_max_delay -ignore_clock_latency`` of 0.909 ns with its hold check
removed, which keeps the bits of a sampled bus within one ``clk`` period of
each other.

BIST
----

``bist_controller`` runs March C- on ``clk`` at speed:
⇕(w0), ⇑(r0, w1), ⇑(r1, w0), ⇓(r0, w1), ⇓(r1, w0), ⇕(r0), ten operations a
word with an all-zero and all-one background. It drives the collars over a
pipelined bus with the same number of stages to each collar of a group, and
the macros of a group see each operation in the same cycle. A collar adds
one mux level on each macro input behind the functional register, compares
the read data one cycle after its read register and keeps a sticky fail bit.
On a running-sum macro the writes use the write port with all mask bits set
and the reads use the read port.

========= ========================================== ========== ====================
Group     Macros                                     Words      Cycles
========= ========================================== ========== ====================
1         weight bank 0 of each row (2r)             128        10 x 128 = 1,280
2         weight bank 1 of each row (2r + 1)         128        10 x 128 = 1,280
3         four vector and four running-sum macros    256, 128   10 x 256 = 2,560
========= ========================================== ========== ====================

Groups run one after another, at most eight macros at once, which keeps the
macro load at 20 mW against 60 mW in functional operation. The operations take
5,120 cycles and each group adds its bus stages and the four-cycle read and
compare latency, about 5,140 cycles in all against the 20,000 allowed. The
bench's ``bist_cycles`` figure counts from the accepted ``BIST_START`` to the
end of the run in the core.

``BIST_START`` is refused while a job runs or is pending. During a run
``wt_ready`` and ``vec_ready`` stay low and the core's memory enables stay
low. At the end of a run all banks and FIFOs are empty, as after a core reset,
and the fail bits are held until the next accepted ``BIST_START`` or core
reset. The macro numbering of the results is given in the interface document.

Scan
----

All flops are scan flops, about 11,000 at the first estimate, stitched into
16 chains from ``scan_in[i]`` to ``scan_out[i]`` by placement after global
placement. That gives 687 or 688 flops a chain, and the longest chain must
stay within 5% of the shortest. A load takes 688 shift cycles, 3.44 us at
200 MHz. The kit's scan flop has only a QN output, and the netlist gives the
inversion parity of each chain.

``test_mode`` is static high for shift and capture. It puts the ring domain on
``clk`` and opens the functional clock gates. ``scan_en`` high selects shift
and keeps all macro clocks off. In capture a macro may be clocked by its
flops' state. Pattern generation therefore treats the macros as black boxes
and their read registers' captured values as unknown. The synchronous resets
are ordinary data logic, and the reset synchronizers are in the chains.

Floorplan
---------

Outline
~~~~~~~

The outline is first set from an estimate and fixed at RTL freeze from the
scan-inserted netlist. Standard cells and macros fill 53% of the core, which
is 1.3 times as wide as tall.

================================== =============================================
Quantity                           Value
================================== =============================================
standard cells (estimate)          50,000 cells, 7,500 um²
macros                             16 x 16.72 x 21.6 + 4 x 8.93 x 42.0
                                   + 4 x 8.36 x 33.6 = 8,402 um²
core area at 53%                   (7,500 + 8,402) / 0.53 = 30,004 um²
core height, width                 sqrt(30,004 / 1.3) = 151.9 um, 197.5 um
core, on the grid                  197.478 x 152.010 um (3,657 sites, 563 rows)
utilization, aspect ratio          52.97%, 1.299
core origin in the die             (1.08, 1.08) um
die                                199.68 x 154.17 um
================================== =============================================

The die width is a multiple of 0.192 um (1,040 times), three M7 pitches, so
that the reserved M7 tracks continue from one tile to the next. Coordinates
below are in um from the core's lower-left corner.

Bands
~~~~~

Macros ring the array with their pin edge (M4, left edge in R0) facing a
channel. Orientation is R0 or MY only. Macros of one band stand in facing
pairs around a shared channel, and the backs of neighbouring pairs abut.

==================== =============================== =========== ===================== ============
Band                 Macros                          Orientation x                     y
==================== =============================== =========== ===================== ============
west                 weight pairs of rows 2 to 4,    MY, pins    0 to 16.72            0 to 129.6
                     stacked, row 2 at the top       east
north-west           weight pairs of rows 0 and 1,   facing      0 to 96.48            130.41 to
                     side by side                    pairs                             152.01
north                four vector macros, bank 0      facing      96.48 to 144.20       110.01 to
                     pair then bank 1 pair           pairs                             152.01
south                weight pairs of rows 5 to 7     facing      26.92 to 171.64       0 to 21.6
                                                     pairs
east                 four running-sum macros,        R0, pins    189.12 to 197.48      0 to 134.4
                     stacked                         west
==================== =============================== =========== ===================== ============

Band sizes follow from the macros: the west band is 6 x 21.6 = 129.6 um tall
and 16.72 um wide, the east band 4 x 33.6 = 134.4 um tall and 8.36 um wide. A
weight pair with its channel is 2 x 16.72 + 14.8 = 48.24 um wide and a vector
pair 2 x 8.93 + 6.0 = 23.86 um. The west column of macros (six west and one
north-west) is 151.2 um tall, which leaves 0.81 um below the north-west pair
as a placement blockage. The middle south channel (row 6) spans 91.88 to
106.68 um, around the core's centre at 98.74 um, and the clock and reset pins
enter at its mouth. With ``ROWS`` below 8 the south band loses the pairs of
the missing rows from its east end.

The centre, x 26.92 to 178.92 and y 21.6 to 110.0 (13,440 um²), holds the
array with row 0 at the top, the feeder and column FIFOs along its north
side, the accumulator and output FIFO along its east side, and the ring node
and BIST controller above the middle of the south band. The loader sits in
the west channel. These units take the remaining 5,060 um² of cells, about
38% of the centre.

Channels
~~~~~~~~

A channel holds its macros' collars, their hold buffers (two an input), the
functional registers that drive the macro inputs and, at the west and east,
the port registers with their skid buffers. Its width is that cell area at 60%
density over the channel's length, plus a 1.08 um halo at each macro pin edge,
rounded up to 0.1 um. Cell areas are the kit's: scan flop 0.365 um², AO22 mux
and XOR 0.131 um², buffer 0.073 um².

============= ======== ================================================ ======= =======
Channel       Length   Content                                          Cells   Width
============= ======== ================================================ ======= =======
west          129.6    six weight collars (81.4 um² each), west port    709 um² 10.2 um
                       registers and skid buffers (221 um²)
east          134.4    four running-sum collars (127.2 um² each), east  730 um² 10.2 um
                       port registers and skid buffers (221 um²)
weight pair   21.6     two weight collars                               163 um² 14.8 um
vector pair   42.0     two vector collars (47.1 um² each)               94 um²  6.0 um
============= ======== ================================================ ======= =======

A weight collar covers 73 inputs and 64 outputs, a vector collar 44 and 34, a
running-sum collar 144 and 64. The vector channel is set by its mouth rather
than its area. About 185 nets leave it southward over 353 vertical tracks
on M3, M5 and the free M7 tracks, 52% of them.

Pins
~~~~

Port pins are spread over their edge in bit order. West and east pins
stand behind macro backs, where M1 to M4 are obstructed, so they are on M6.
Their port registers and input buffers are placed at the band's inner edge,
18 to 28 um of M6 from a west pin and 9 to 20 um from an east pin. A pin
keeps off the tracks of the M6 power straps, and one that would fall under a
strap moves to the next free track. M4 would
serve only the top 17 um of the east edge and is not used, which keeps one
pitch along the edge. North and south pins are on M5. They cross the north
and south bands on M5, and M7 carries no pin, which keeps the pins clear of
the reserved tracks.

====== ===== ======== ========== ============ ================================================
Edge   Pins  Layer    Pitch      Span         Order
====== ===== ======== ========== ============ ================================================
west   258   M6       0.576 um   148.0 um     from the south: ``wt_data[0]`` to ``[255]``,
                                              ``wt_valid``, ``wt_ready``
north  70    M5       2.688 um   185.5 um     from the west: ``vec_data[0]`` to ``[67]``,
                                              ``vec_valid``, ``vec_ready``
east   258   M6       0.576 um   148.0 um     from the south: ``sum_data[0]`` to ``[255]``,
                                              ``sum_valid``, ``sum_ready``
south  56    M5       1.344 um   73.9 um      from the west: ``scan_in``, ``test_mode``,
                                              ``scan_en``, ring in, ``clk``, ``rst_n``,
                                              ``ring_clk``, ``ring_rst_n``, ring out,
                                              ``scan_out``
====== ===== ======== ========== ============ ================================================

Each span is centred on its edge. The west and east pitch is 9 M6 tracks
(154.17 um of edge over 258 pins gives 0.598 um, rounded down to the track
grid). The north pitch is 56 M5 tracks (199.68 um over 70 pins gives
2.853 um, rounded down to a multiple of 0.192 um). The south pitch is half
of that, and the south group is centred on the middle channel with the clock
and reset pins at its middle.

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
=========== ======== ============= ============= ===============

"Left in tile" is the period less the delay and the uncertainty (909 ps or
4.0 ns). A west input crosses about 25 um of M6 (0.30 kΩ, 4.4 fF) and one
buffer, well under 100 ps. The west input thus keeps about 400 ps of margin. The
north pins reach the feeder over up to 45 um of M5 across the north
band, still far inside 394 ps. Port registers must lie within 45 ps (5% of
the period) of the ``clk`` mean arrival and within 200 ps of the ``ring_clk``
mean. The minimum input and output delays are zero, and hold repair adds
buffers at input registers where the path is shorter than the hold need.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

M1 and M2 carry the followpins. M5 and M6 carry straps of the platform's
pattern (M5 0.12 um at 2.16 um pitch, M6 0.288 um at 4.32 um pitch), over the
macros too, where they reach the macros' M4 supply stripes. M8 (horizontal)
and M9 (vertical) carry a mesh, and the tile's supply pins are the M9 straps.
M7 carries only the via stubs between M6 and M8, at the minimum width of
0.032 um on free tracks, because the next legal width, 0.16 um, would span a
reserved track.

The static drop must stay within 3% per rail at the typical corner, 21 mV of
0.70 V, measured from the M9 pins at the functional workload, with 2.5 mW
added for each macro. The macros alone draw 24 x 2.5 = 60 mW, 86 mA a rail,
3.6 mA each. BIST at eight macros draws 20 mW. The M8 and M9 pitches are set
from the first IR run on the placed design with the workload's cell power.
The drop of the chip grid above the M9 pins adds to the tile's 3%.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

M7 is vertical with a pitch of 0.064 um and its first track 0.016 um from the
die's west edge. Every third track from that one, at x = 0.016 + 0.192 n um,
is reserved for the chip network: 1,040 tracks over the die. They carry no
shape of the tile, neither wire nor via nor pin. The flow blocks them before
any routing, and the free two thirds (2,080 tracks) serve signal routing and
the power stubs.

Routing and cells
~~~~~~~~~~~~~~~~~

Signals route on M2 to M7, and over macros on M5 to M7. RVT is the default
threshold, and SLVT may take at most 28% of the cells.

Clocking
--------

``clk`` enters at the south middle and climbs the row 6 channel to the tree
root above the south band. The tree is built for the registers first, and the
macros' clock gates are then hung on it so that macro clock pins and flops are
balanced. Port registers lie within 45 ps of the mean arrival, and clock slew
stays within 60 ps at the typical corner.

``ring_clk`` enters next to ``clk`` and passes the clock mux at the south
middle to a small tree for the ring node, about 300 flops. In shift and
capture the same tree carries ``clk``, and its insertion delay is built close
to the core tree's mean to keep the hold repair between the two trees small.
