Interface of the spmv_tile
==========================

The tile exchanges data over three valid/ready streams on ``clk`` (weights
in from the west, vector elements in from the north, running sums out to the
east) and is configured over an 8-bit ring on ``ring_clk``. This document
gives what is seen at each port and ring register, fully enough to verify the
tile from its pins.

The tile is built at two levels from the same RTL, which differ only in the
number of PE rows, ``ROWS``. Everything in this document holds at both levels
except what the table below lists.

================================= ============================== ==============================
Item                              ``spmv_tile`` (release 1.0)    ``spmv_tile_rows8``
================================= ============================== ==============================
``ROWS``                          6                              8
``ID``                            0x5306                         0x5308
``sum_data`` lanes carrying rows  rows 0 to 5 in bits 191..0,    rows 0 to 7 in bits 255..0
                                  bits 255..192 read zero
weight rows stored                rows 0 to 5, bits 255..128 of  rows 0 to 7
                                  beat 1 ignored
macros present                    19: weight 0 to 11, vector 16  24: weight 0 to 15, vector 16
                                  to 19, running-sum 20 to 22    to 19, running-sum 20 to 23
BIST groups                       6 of bank 0, 6 of bank 1, then 8 of bank 0, 8 of bank 1, then
                                  4 vector and 3 running-sum     4 vector and 4 running-sum
``BIST_RESULT`` bits present      0 to 11 and 16 to 22, bits     0 to 23
                                  12 to 15 and 23 read zero
================================= ============================== ==============================

Ports
-----

================== ===== ====== ========= =============================================
Port               Dir   Width  Clock     Use
================== ===== ====== ========= =============================================
``clk``            in    1      clock     core clock, 0.909 ns
``rst_n``          in    1      async     core reset, active low
``ring_clk``       in    1      clock     ring clock, 4.0 ns, asynchronous to ``clk``
``ring_rst_n``     in    1      async     ring reset, active low
``wt_valid``       in    1      clk       weight beat valid
``wt_ready``       out   1      clk       weight beat accepted when high with valid
``wt_data``        in    256    clk       weight beat
``vec_valid``      in    1      clk       vector beat valid
``vec_ready``      out   1      clk       vector beat accepted when high with valid
``vec_data``       in    68     clk       four tagged elements
``sum_valid``      out   1      clk       sum beat valid
``sum_ready``      in    1      clk       sum beat taken when high with valid
``sum_data``       out   256    clk       ``ROWS`` totals of one partition
``ring_in_valid``  in    1      ring_clk  ring byte valid
``ring_in_data``   in    8      ring_clk  ring byte
``ring_out_valid`` out   1      ring_clk  ring byte valid
``ring_out_data``  out   8      ring_clk  ring byte
``test_mode``      in    1      static    1 in scan shift and capture
``scan_en``        in    1      clk       scan shift enable
``scan_in``        in    16     clk       scan chain inputs
``scan_out``       out   16     clk       scan chain outputs
================== ===== ====== ========= =============================================

Every stream follows the usual rule: a beat is transferred in each cycle in
which valid and ready are both high at a rising edge of ``clk``. Valid, once
raised, is held with its data until the beat is transferred. Ready may rise
or fall in any cycle, on ``wt_ready`` and ``vec_ready`` as on ``sum_ready``.

``wt_ready`` is high at most every other cycle, so the west port takes at
most one beat every two cycles. ``vec_ready`` can stay high and the north port
takes a beat every cycle. ``sum_valid`` falls for at least one cycle after
each transfer, so the east port sends at most one beat every two cycles.

Every port bit is driven from, or captured into, a register with no logic
between pin and register, with two exceptions. ``sum_ready`` reaches the
``sum_valid`` register through one mux level, and at ``ROWS`` = 6 the
``sum_data`` bits of rows 6 and 7 are constant zero.

Beats
-----

Weights
   A block takes two beats. Beat 0 holds rows 0 to 3 and beat 1 rows 4 to 7,
   64 bits a row (row ``r`` of the beat in bits ``64(r mod 4)+63 .. 64(r mod 4)``).
   A row word holds four 16-bit entries, column 0 in the low bits, each
   ``{value[7:0], index[7:0]}`` with the index in the low byte. An entry whose
   value is zero is empty. The words of rows ``ROWS`` and above are ignored.

   The beats of a job come in the order of its passes, then partitions, then
   blocks: pass ``p``, partition ``o``, block ``k`` is block
   ``o * BLOCKS + k`` of pass ``p``.

Vector elements
   A beat holds four lanes, lane 0 in bits 16..0. A lane element is
   ``{eog, index[7:0], value[7:0]}`` with ``value`` in the low bits. Lane
   ``k`` carries one group a block, ended by its element with ``eog`` set.
   After its ``eog`` a lane carries padding until every lane of the block has
   ended its group. The block's last beat is the one in which the last lane
   ends. Padding is ignored. A job's vector stream is exactly
   ``VECTOR_BEATS`` beats long and holds the groups of all its blocks in
   order (passes, partitions, blocks).

Sums
   When a partition is complete its ``ROWS`` signed 32-bit totals leave as
   one beat, row ``r`` in bits ``32r+31 .. 32r``. The bits of rows ``ROWS``
   and above are zero. Beats leave in partition order.

Arithmetic
----------

Values and vector elements are signed 8-bit. Products are signed 16-bit and
totals are signed 32-bit, wrapping on overflow. For partition ``o`` the total
of row ``r`` is the sum, over every pass and every block of that partition, of
``value * x`` for each PE entry of row ``r`` whose index appears in the group
of its column. Column ``c`` receives the group of the lane that ``XBAR``
selects for it. An entry that is empty, or whose index is absent from its
column's group, contributes zero. When the index of a non-empty entry appears
more than once in its column's group, the first element with that index is
used and ``ERR_DUP_INDEX`` is set. A repeated index that no non-empty entry
of the column holds sets nothing.

Ring
----

Packets
~~~~~~~

A packet is a burst of exactly five consecutive valid bytes, preceded and
followed by at least one idle cycle (``ring_in_valid`` low).

===== ============ ===============================================
Byte  Field        Meaning
===== ============ ===============================================
0     command      bit 7 ``RESPONSE``, bit 6 ``WRITE``, bits 5..0
                   sent as zero and ignored
1     hop count    tiles still to pass before the target
2     address      register address
3     data low     data bits 7..0
4     data high    data bits 15..8
===== ============ ===============================================

A node parses only from the first valid byte after an idle cycle, and after
its reset it waits for an idle cycle before it parses. A burst of any other
length is dropped. A well-formed packet is handled as follows:

============================== ==============================================
Packet                         Outcome
============================== ==============================================
``RESPONSE`` set               forwarded unchanged, whatever its hop count
hop count not zero             forwarded with the hop count decremented
hop count zero, ``WRITE`` set  the register is written, nothing is forwarded
hop count zero, read           forwarded with the incoming command byte and
                               bit 7 set, hop count zero, its address byte
                               unchanged and the register's value in the
                               data bytes
============================== ==============================================

A node forwards a packet as five consecutive valid bytes followed by an idle
cycle. Every byte leaves seven ``ring_clk`` cycles after it arrived, so the
first byte leaves three cycles after the last one arrived. Packets sent with
one idle cycle between them are all forwarded. A write takes effect, and a
read takes its value, in the second ``ring_clk`` cycle after the one that
carried the packet's last byte.

After ``ring_rst_n`` rises, counting the cycle in which it rises as the first,
a packet whose first byte arrives in the first or second ``ring_clk`` cycle is
dropped, one whose first byte arrives in the third may be parsed or dropped,
and one whose first byte arrives in the fourth cycle or later is parsed.

Registers
~~~~~~~~~

All registers are 16 bits wide, and unused bits read zero.

======= =================== ====== ================================================
Address Name                Access Content
======= =================== ====== ================================================
0x00    ``ID``              R      ``0x5300 + ROWS``
0x01    ``CONTROL``         W      request: 0x01 ``START``, 0x02 ``BIST_START``,
                                   0x04 ``CLEAR``, other values ignored, reads 0
0x02    ``STATUS``          R      see below
0x03    ``PASSES``          RW     bits 7..0, 1 to 255
0x04    ``OUTPUTS``         RW     bits 7..0, 1 to 128
0x05    ``BLOCKS``          RW     bits 7..0, 1 to 128, with ``OUTPUTS * BLOCKS`` at most 128
0x06    ``VECTOR_BEATS_LO`` RW     bits 15..0 of the vector stream length in beats
0x07    ``VECTOR_BEATS_HI`` RW     bits 19..16 in bits 3..0
0x08    ``XBAR``            RW     lane for column ``c`` in bits ``2c+1 .. 2c``
0x09    ``BIST_RESULT_LO``  R      fail bits of macros 0 to 15
0x0A    ``BIST_RESULT_HI``  R      fail bits of macros 16 to 23 in bits 7..0
0x0B    ``JOBS_DONE``       R      jobs ended since the last core reset, modulo
                                   256, in bits 7..0 (release 1.3)
======= =================== ====== ================================================

Job registers (0x03 to 0x08) reset to zero. Any write to ``CONTROL`` or to a
job register while a request is in flight is ignored and sets
``ERR_WRITE_BUSY``, whatever its value. A write to a read-only or unlisted
address is ignored, and a read of an unlisted address returns zero.

STATUS
~~~~~~

==== ===================== ===================================================
Bit  Name                  Set when
==== ===================== ===================================================
0    ``BUSY``              a request is in flight, or a job runs or is pending
1    ``DONE``              the last accepted job has ended and no job is
                           pending, cleared when a ``START`` is accepted
2    ``PENDING``           a job waits behind the running one
3    ``BIST_BUSY``         a BIST run is in progress
4    ``BIST_DONE``         a BIST run has ended and its results are valid,
                           cleared when a ``BIST_START`` is accepted
5    ``BIST_FAIL``         some macro failed in the last BIST run
6    ``CORE_RESET``        the core is in reset
8    ``ERR_GROUP_LONG``    a lane carried more than 16 elements in one group
9    ``ERR_DUP_INDEX``     a non-empty PE entry matched two elements of one
                           group
10   ``ERR_FRAMING``       a job's vector stream did not hold exactly its blocks
11   ``ERR_START_REFUSED`` a ``START`` was refused
12   ``ERR_BIST_REFUSED``  a ``BIST_START`` was refused
13   ``ERR_WRITE_BUSY``    a register write was ignored during a request
==== ===================== ===================================================

Bits 8 to 10 are kept in the core: a core reset and ``CLEAR`` clear them.
Bits 11 to 13 are kept in the ring node: a ring reset and ``CLEAR`` clear
them. An error raised in the same cycle as a ``CLEAR`` stays set. ``BUSY``
and ``DONE`` are never read set together.

A change made in the core reaches ``STATUS`` through a status flop on ``clk``
and a two-flop synchronizer on ``ring_clk``. Below, edge n is the n-th rising
edge of ``ring_clk`` after the ``clk`` edge at which the core makes the
change. The status flop passes the change on one ``clk`` cycle later and the
crossing adds at most 0.909 ns, so edge 1 or 2 samples it.

=============================================== ========== ==========
Change                                          Earliest   Latest
=============================================== ========== ==========
``BUSY``, ``DONE``, ``PENDING`` and bits 8 to   edge 2     edge 3
10 set or cleared by the core, ``BIST_BUSY``
rising, ``BIST_DONE`` falling
``CORE_RESET``, counting from the fall or the   edge 2     edge 3
rise of ``rst_n``
``BIST_DONE`` and ``BIST_FAIL`` rising and      edge 3     edge 4
``BIST_BUSY`` falling at the end of a BIST run
``BIST_FAIL`` falling                           edge 3     edge 4
=============================================== ========== ==========

The end of a BIST run, and the clearing of the results that ``BIST_FAIL``
shows, pass one more ``ring_clk`` flop.

JOBS_DONE
~~~~~~~~~

``JOBS_DONE`` counts in bits 7..0, modulo 256, the jobs that have ended since
the last core reset, and its bits 15..8 read zero. A job is counted once,
when it ends as *Job outcome* defines, so every accepted ``START`` adds one
when its job ends. Firmware that queues a job behind the running one can
follow each end here, while ``DONE`` shows only the end of the last job. The
register exists in release 1.3, which both levels build as an ECO on release
1.2. In release 1.2 address 0x0B is unlisted and reads zero.

=================== ===========================================================
Event               ``JOBS_DONE``
=================== ===========================================================
a job ends          one more, and 255 wraps to 0
``START`` refused   unchanged
BIST run            unchanged, since a BIST run is accepted only while no job
                    runs or is pending
``CLEAR``           unchanged
ring reset          unchanged, and read again once the node parses packets
core reset          zero, and the jobs that the reset drops are not counted
=================== ===========================================================

The count is kept in the core and read through a crossing into ``ring_clk``,
whose period is 4.40 ``clk`` cycles, so a read sees a job end or a core reset
a few ``ring_clk`` cycles late. The count takes a job at the ``clk`` edge two
cycles after the transfer of the job's last total, or later if its vector
stream is still being taken then. Below, the job end is that edge. In the
table, edge n is the n-th rising edge of ``ring_clk`` after the job end, or
after ``rst_n`` falls, and a read returns what the table gives for the
``ring_clk`` cycle in which it takes its value, the cycle that begins at that
edge.

============= ============================ =====================================
Edges         After a job end              After ``rst_n`` falls
============= ============================ =====================================
1 to 3        the count without the job    the count before the reset
4             either count                 the count before the reset, or zero
5             the count with the job       the count before the reset, or zero
6 and later   the count with the job       zero, until the first job after the
                                           reset ends
============= ============================ =====================================

A change of the count reaches the crossing within one ``clk`` period
(0.909 ns), so the first ``ring_clk`` edge more than 0.909 ns after the job
end samples the new count, and an earlier edge may sample either. That is
edge 1 or 2. A sample is read out only after it has passed two synchronizer
stages and the next sample has agreed with it, three edges later. The new
count is therefore read from edge 4 at the earliest and from edge 5 at the
latest, at most 0.909 + 4.0 + 3 x 4.0 = 16.9 ns after the job end (4.2
``ring_clk`` periods, 18.6 ``clk`` cycles). A read counts every job that
ended at least 16.9 ns before it takes its value, and none that ended less
than 12 ns (three periods) before.

Two job ends are at least ``ROWS + 35`` ``clk`` cycles apart, 41 at six rows
and 43 at eight (37.3 and 39.1 ns, 9.3 and 9.8 ``ring_clk`` periods). A
pending job runs its first block only after the running job has ended, and
that block then passes the whole pipeline. The job moves to the running slot
in the cycle after the end and requests its first weight word in the next
one. Its block starts five cycles after that request, seven after the end,
its totals are pushed ``ROWS + 24`` cycles after the start and offered on the
east port two cycles later, and the job ends two cycles after they are
transferred. A pending job's weight and vector beats are taken while the
running job still works, so they add nothing. A job of one block whose beats arrived early and
whose totals are taken at once meets the bound, and the last totals of two
jobs in a row are transferred at least as far apart.

At most one job is therefore in doubt at any read, and a read returns either
the exact count or one less. Each job end changes a single bit of the Gray
coded count, and a value is read out only when two successive samples agree,
which needs the count to hold for 8.9 ns (two periods and 0.909 ns, 9.8
``clk`` cycles) after it changes. Every count is read out in turn, a read
never returns a mixture of two counts, and the count never steps back except
to zero at a core reset.

A core reset clears the count at the fourth ``clk`` edge after ``rst_n``
falls, or the fifth if the first edge catches the pin changing, at most
4.55 ns after the fall. Up to eight bits change on that edge, and each reaches
the crossing with its own delay of up to 0.909 ns, so a ``ring_clk`` edge
inside that spread can sample a mixture of the count and zero. With 85 (Gray
0x7F) a sample of 0x70 would read 95. The count then holds zero, so only one
sample can be mixed, and it is never read out. The read value goes from the
count before the reset straight to zero, and that count may lack a job that
ended less than 16.9 ns before the reset. Zero is certain from edge 6, at most
4.55 + 0.909 + 4.0 + 3 x 4.0 = 21.5 ns after the fall. A reset of the minimum
four ``clk`` cycles (3.6 ns) is shorter than a ``ring_clk`` period and may
never show in ``STATUS.CORE_RESET``, but it clears ``JOBS_DONE`` all the
same, from edge 6 at the latest, which is never later than the sixth edge
after ``rst_n`` rises. The first job accepted after the reset ends at least
``ROWS + 35`` cycles after the core leaves reset, so zero is always read out
before it.

Two reads take their values at least six ``ring_clk`` cycles apart, and
``STATUS`` shows a change of ``DONE`` or ``CORE_RESET`` from edge 2 at the
earliest. A ``JOBS_DONE`` read sent after a ``STATUS`` read that showed
``DONE`` therefore counts the job that set it. One sent after a ``STATUS``
read that showed ``CORE_RESET`` returns zero, or counts only jobs that ended
after the reset.

Requests
--------

A write to ``CONTROL`` makes a request, which crosses to ``clk`` and is in
flight until the core has answered it and that answer has reached the ring
domain. While a request is in flight, ``STATUS.BUSY`` is high and ``DONE``
reads zero. A status read after the request has completed shows its outcome.

At the rated clocks a request is in flight from the cycle after the write
takes effect to the end of the fifth ``ring_clk`` cycle after it, or of the
sixth. The core takes the request up to one ``clk`` period after it arrives
and returns its answer three periods later. The answer therefore reaches the
ring's synchronizer by the first ``ring_clk`` edge after the write, and the
request ends with the fifth cycle, only if the two crossings take less than
4.0 - 4 x 0.909 = 0.36 ns together, and each may take 0.909 ns. With
``test_mode`` high both domains run on ``clk``, and a request is in flight to
the end of the ninth cycle. A packet that follows the write's packet after
one idle cycle is judged in the sixth cycle after the write, so a write to
``CONTROL`` or a job register in it is refused and sets ``ERR_WRITE_BUSY``
whenever the request lasts six cycles, and always with ``test_mode`` high.
Two idle cycles between the packets avoid this at the rated clocks, and five
with ``test_mode`` high.

============== ===============================================================
Request        Outcome
============== ===============================================================
``START``      Accepted when no job is pending, no BIST run is in progress,
               the core is out of reset and the sizes are legal: the job
               registers are copied into the core's pending job, which starts
               when the running job ends (at once if none runs). Otherwise
               refused: nothing changes and ``ERR_START_REFUSED`` is set.
``BIST_START`` Accepted when no job runs or is pending, no BIST run is in
               progress and the core is out of reset. Otherwise refused and
               ``ERR_BIST_REFUSED`` is set.
``CLEAR``      Clears bits 11 to 13 when it is written. While the core is out
               of reset it also clears bits 8 to 10. During a core reset it
               is not flagged.
============== ===============================================================

``VECTOR_BEATS`` may take any value, zero included. The ring sees the core's
reset through its own synchronizer. While ``STATUS.CORE_RESET`` reads 1, which
lasts up to about three ``ring_clk`` cycles after ``rst_n`` rises, a
``START`` or ``BIST_START`` is refused and flagged. A core reset shorter than two
``ring_clk`` cycles may not show in ``STATUS.CORE_RESET`` at all, and the
testbench does not check the bit for such a reset.

Job outcome
-----------

A job runs its passes, each pass its partitions, each partition its blocks.
The first block of each partition in the first pass writes the partition's
total, and every other block adds to it. After the last block of each
partition in the last pass the partition's totals leave on the east port. A
job ends when its last total has been transferred on the east port and its
whole vector stream of ``VECTOR_BEATS`` beats has been accepted and framed.
A pending job starts only after the running job has ended.

The west port accepts exactly ``2 * OUTPUTS * BLOCKS * PASSES`` beats for each
job and the north port exactly ``VECTOR_BEATS`` beats, first for the running
job and then for the pending one. Neither accepts a beat while no job is
running or pending, while a BIST run is in progress, or while the core is in
reset, or when its store has no free bank.

Errors never hang the tile:

* A lane that carries 16 elements without ``eog`` ends its group with the
  sixteenth and sets ``ERR_GROUP_LONG``. Its further elements belong to the
  next block.
* At the last beat of a job's vector stream, every lane that has not ended
  its group ends it there and sets ``ERR_FRAMING``. A lane whose group reaches
  16 elements in that beat sets ``ERR_GROUP_LONG`` instead, and
  ``ERR_FRAMING`` is then set only if the block count is also wrong.
* If the stream forms fewer blocks than the job holds, ``ERR_FRAMING`` is set.
  After the last beat has been framed each missing block runs with empty
  groups (its products are zero), all of the job's weight beats are still
  taken, and every total is sent.
* If the vector stream forms all of the job's blocks before its last beat, the
  remaining beats are accepted and dropped, and ``ERR_FRAMING`` is set. The
  job then ends at most ``481 - ROWS`` ``clk`` cycles (475 at six rows, 473 at
  eight) after the later of the transfers of its last vector beat and of its
  last total, whatever ``VECTOR_BEATS``. The two vector banks and the port's
  queue hold at most 514 beats, and the reader drops one a cycle. It is held
  back only while the column FIFOs hold the groups of the last two blocks,
  and resumes when the first of them starts, at least ``37 + ROWS`` cycles
  before the last total can be transferred. The job ends four cycles after
  its last beat is read.
* A job with ``VECTOR_BEATS`` zero sets ``ERR_FRAMING``, runs every block with
  empty groups and sends totals of zero, and takes all of its weight beats.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and are
synchronised into their own domains. ``rst_n`` must stay low for at least
four ``clk`` cycles and ``ring_rst_n`` for at least eight ``ring_clk``
cycles. Each domain can be reset while the other runs.

Core reset
   Empties the banks, FIFOs, array and accumulator, drops the running and the
   pending job and any BIST run, clears ``DONE``, ``BIST_DONE``, the BIST
   results, error bits 8 to 10 and, in release 1.3, ``JOBS_DONE``, and holds
   ``wt_ready``, ``vec_ready`` and ``sum_valid`` low.
   The ring node keeps forwarding packets, and ``STATUS`` reads
   ``CORE_RESET``. A ``START`` or ``BIST_START`` made while the core is in
   reset is refused and flagged.

   ``wt_ready``, ``vec_ready`` and ``sum_valid`` are low from the third
   ``clk`` edge after ``rst_n`` falls, and the logic behind them is reset at
   the fourth, so no beat is transferred while that logic is in reset. A beat
   transferred before the third edge is dropped with the rest of its job. On
   release the handshake outputs stay low until the logic behind them is out
   of reset.

Ring reset
   Clears the ring node, its registers and bits 11 to 13, and drops packets
   in flight. ``ring_out_valid`` stays low. The core finishes the running and
   the pending job with the configuration that it copied at ``START``, and a
   BIST run goes on. Its results are read after the ring reset ends, and
   ``JOBS_DONE`` reads the count kept in the core, as before the reset.

BIST
----

``BIST_START`` runs March C- on every macro present in three groups, one after
another: the weight macros of bank 0 (one a row), those of bank 1, then the
four vector and the running-sum macros. While it runs, ``wt_ready`` and
``vec_ready`` stay low. When it ends every bank and FIFO is empty, as after a
core reset, while ``DONE`` and the error bits keep their values. The result of
each macro is held until the next ``BIST_START`` or core reset. The
``BIST_RESULT`` registers and ``BIST_FAIL`` read zero while ``BIST_DONE`` is
low, except in the ``ring_clk`` cycle in which it falls, which still shows the
last results.

============ ==========================================================
Macro        Content
============ ==========================================================
0 to 15      weight macro of row ``r``, bank ``b``: index ``2r+b``, present
             for ``r`` below ``ROWS``
16 to 19     vector macros: bank 0 low and high, bank 1 low and high
20 to 23     running-sum macro ``20 + m`` (rows ``2m`` and ``2m+1``), present
             for ``2m`` below ``ROWS``
============ ==========================================================
