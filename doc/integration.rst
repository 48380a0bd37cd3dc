Integration of the spmv_tile
============================

The spmv_tile is a hard block in ASAP7, with signal routing on M1 to M7, its
supply grid on M8 and M9, and its supply pins on M9. It comes as two levels
of the same RTL, whose outlines are fixed:

=================== ====== ====== ====== ======================
Level               ROWS   ID     Macros Block
=================== ====== ====== ====== ======================
``spmv_tile``       6      0x5306 19     190.08 x 147.15 um
``spmv_tile_rows8`` 8      0x5308 24     210.432 x 162.810 um
=================== ====== ====== ====== ======================

Both levels have the same ports, and the cell and module name is
``spmv_tile`` in both, so a chip uses one level only. The chip carries 256
tiles, each configured over one shared 8-bit ring and fed by its own weight,
vector and sum streams. The ports, packets and registers are specified in
*Interface of the spmv_tile*, and the floorplan figures below come from the
specification. Figures without a level are ``spmv_tile``'s.

Hand-off views
--------------

``make handoff`` writes the views from the final database into
``build/handoff`` (``make handoff LEVEL=spmv_tile_rows8``: into
``build/spmv_tile_rows8/handoff``). The text views are also committed under
``views/`` and ``views/spmv_tile_rows8/``, and sign-off holds each committed
file equal to the one just built. Release 1.3's views come from the ECO's
database: ``make eco`` writes them into ``build/eco/handoff`` (eight rows:
``build/spmv_tile_rows8/eco/handoff``), and they are committed under
``views/eco/`` and ``views/eco/spmv_tile_rows8/``, which the ECO sign-off
configurations hold equal in the same way. A chip that takes release 1.3
takes these. The pin tables are the same files as release 1.2's at both
levels, and so is the six-row LEF; the eight-row LEF gains three M7
obstruction rectangles, for wires that the ECO's router drew on M7 (off the
reserved tracks, which the floorplan check holds). The layout, the netlist and the parasitics
are built only, and ``spmv_tile.sha256`` gives the checksums of every view for
the release record. The GDS and the SPEF carry no build date, so a rebuild of
the same database gives the same checksums.

============================== ===================================================
File                           Content
============================== ===================================================
``spmv_tile.gds``              final layout of the tile, macros included
``spmv_tile.v``                final netlist, scan and BIST inserted
``spmv_tile.spef``             parasitics of the final layout, for every corner
``spmv_tile.lef``              abstract: size, pins, obstructions
``spmv_tile.MODE.CORNER.lib``  timing model of one mode at ``slow`` (SS) or
                               ``fast`` (FF), latest clock-to-output
``spmv_tile.MODE.CORNER``      the same model with the earliest
``.early.lib``                 clock-to-output, for hold
``spmv_tile.MODE.sdc``         constraints of one mode, standing alone
``spmv_tile.pins.csv``         pin order of every edge
``timing/MODE/``               sign-off's worst setup paths at SS and hold paths
                               at FF, and the worst slack of every port
============================== ===================================================

The modes are ``func``, ``shift``, ``bist`` and ``capture``. Each text view
names its generator on its first line. Timing through the macros rests on the
platform's abstract macro views, which have a typical corner only, and is an
estimate at the other corners.

ASAP7 has one set of extraction rules, so one extraction serves the slow,
typical and fast corners. In run 13 sign-off's SS, TT and FF parasitics were
identical to each other and differed from the flow's ``6_final.spef`` in the
``*DATE`` line only. The first line of each Liberty view names the SPEF that
it was written with. The SPEF's checksum is in ``spmv_tile.sha256`` only,
since its date line changes with every build.

The LEF obstructs M1 to M6 and M8 over the whole tile, M7 by the tile's own
wires and straps only, and M9 by the supply straps, so the reserved tracks
stay open to the chip router. Its writing step fails if an M7 obstruction
crosses a reserved track, if a port has no pin, or if ``VDD`` and ``VSS`` are
not pins on their M9 straps.

Timing models
~~~~~~~~~~~~~

Each pair of Liberty views is written by ``write_timing_model`` in a session
of its own mode and corner, from that mode's constraints with propagated
clocks and the extracted parasitics. A Liberty arc holds one delay for both
analyses, so the view gives the latest clock-to-output and the early view
the earliest. The chip reads both at each corner, the view for the late and
the early view for the early analysis::

    read_liberty -corner slow -max spmv_tile.func.slow.lib
    read_liberty -corner slow -min spmv_tile.func.slow.early.lib

The two views differ in their output arcs only. The writing session is
built around six traps of the timing model:

* The constraints' driving cells are left out, since the timing model counts
  them into every arc, the clock port's included, and the chip's own drivers
  would be counted twice (about 25 ps). What each driving cell
  (``BUFx4_ASAP7_75t_R``) gives at its pin and at the loads of the pin's net
  is measured in a session of its own (``flow/scripts/handoff_inputs.tcl``)
  and kept. The transition at the pin stays, because a scalar check can't
  follow the chip's transition. At SS it is about 55 ps at ``clk``.
* Without the cell, a pin is a ramp straight into its wire, which reaches
  the far end of a long wire slower than the cell does (47.5 ps against
  36.8 ps at the first buffer of ``vec_data[8]`` at FF). The first cell
  would be timed about 2 ps slow, so every load of an input pin, clock pins
  included, takes the driving cell's transition.
* A chip timer drives a view's pin as one capacitance, where the driving
  cell sees less of the net through the wire's resistance. Each wire from an
  input pin to a load is therefore annotated with the cell's arrival at the
  load through the wiring less its arrival at the net taken as one
  capacitance, up to 14.9 ps at FF and 12.6 ps at SS (``vec_valid``). The
  chip adds the second at the pin, so it reaches every load when sign-off
  does. The cells' pins state a smaller capacitance for the early analysis
  than for the late one, so each input pin states its net's capacitance as a
  range as well (10.71 to 11.85 fF at ``clk``).
* ``write_timing_model`` sets the constraints' derates aside while it writes.
  The session therefore writes the derated delay of every cell and wire as
  SDF and reads it back as annotation, so that every arc carries the tile's
  own derates (0.95 and 1.05 on cells and wires, 0.90 and 1.10 on the
  macros).
* The SDF reader matches none of the writer's conditional arcs (OpenSTA
  message 191), the AO, OA and clock gate cells' among them. It gives every
  arc of a pin pair the latest of them in both analyses. Each pin pair is
  therefore written once, with the earliest delay of its arcs for the early
  analysis and the latest for the late one. That puts the ring's clock mux
  in ``shift`` and ``capture`` back to sign-off's delay, and a pair whose
  arcs are disabled by case analysis can only read pessimistic.
* An output table takes its slope from the pin's driver alone. Each table is
  moved to give sign-off's arrival at the pin's own capacitance plus the
  constraints' 10 fF, where the chip times the tile's budgets.

The arcs count from the clock edge at the tile's ``clk`` and ``ring_clk``
pins and contain the tile's clock tree. Each clock pin states the tree as a
``min_clock_tree_path`` and a ``max_clock_tree_path``. The chip must therefore
never add the tile's insertion delay again as a latency on the pin. Its clock
tree builder must take the clock tree path as the pin's insertion delay
(``clock_tree_synthesis -insertion_delay`` in OpenROAD), so that the chip's
registers next to the tile are clocked together with the tile's own. While
the chip clock is ideal, the timer takes the clock tree path out of the arcs,
which stands for such a balanced tree. Once the chip clock is propagated, the
arcs hold only if the tile's pin is reached that much earlier. The writing
session fails if a clock pin has no clock tree path, if the path does not
bracket the mean arrival at the tile's registers, or if an output arc of
either view is shorter than the clock's earliest register.

============ ======== ========================= =====================
Clock        Corner   Clock tree path (ps)      Mean arrival (ps)
============ ======== ========================= =====================
``clk``      slow     170.3 to 268.2            203.4
``clk``      fast     104.0 to 161.5            125.5
``ring_clk`` slow     106.6 to 133.0            119.5
``ring_clk`` fast     60.8 to 76.2              68.2
============ ======== ========================= =====================

The figures are from the ``func`` views of run 18's database (release 1.0's), and the
``shift`` views give the same ``clk`` path. The path is derated (earliest
register early, latest register late). The mean arrival lies 16 ps (slow)
and 7 ps (fast) below the middle of the ``clk`` path. Port budgets count
from the mean, so a chip tree balanced to the middle of the path clocks the
tile's port registers that much early, which adds to the hold margin at the
inputs and takes from it at the outputs.

Derates
~~~~~~~

The arcs carry the tile's derates, so the chip must apply none to them. It
keeps its own derates on its cells and wires, the drivers of the tile's
inputs included, and sets the tile's cell to 1.0::

    set_timing_derate -cell_delay -early 1.0 [get_lib_cells */spmv_tile]
    set_timing_derate -cell_delay -late 1.0 [get_lib_cells */spmv_tile]

The model check below times the views three ways against flat timing of the
same database. The largest port slack differences over all modes on release
1.0's database were:

================================================ ===================
Views timed                                      Largest difference
================================================ ===================
as written, against sign-off with the derates    0.4 ps
as written, against flat timing without derates  56.9 ps
with the chip's derates applied again            24.8 ps
================================================ ===================

Applied again, the derates count twice on the output arcs (clock-to-output
25 ps too long at SS). The check arcs of the inputs are not touched by a
cell delay derate, and no derate at the chip could stand in for those
written in them, since each check holds a data path and the clock tree at
once. The Liberty area is the total of the tile's cells, not its outline.

Constraints
~~~~~~~~~~~

Each SDC file is written by OpenSTA's ``write_sdc`` after the mode's
constraints are read on the final database with both corners loaded. Every
figure is resolved (times in ps, capacitance in fF), and the file needs no
helper script and no Tcl variable. It holds the clocks, the clock
uncertainty, the mode's case analysis, the port budgets, the driving cells
and loads, the derates and the timing exceptions, port by port.

A port budget counts from the register that is nearest the mean clock
arrival at both corners, named by ``-reference_pin``. The file therefore
holds exactly when it is read with the hand-off netlist. Sign-off picks its
reference register in each corner's own session, so a port slack read with
these files can differ from sign-off's by the arrival difference of the two
registers. The largest such difference is 1.86 ps, for the early arrival at
FF in ``shift`` and ``capture`` at eight rows (run 19). A chip that
times the tile by its Liberty view takes only the clocks, their uncertainty
and the case analysis from the file, because the views' arcs count from the
tile's clock pin and need no register inside the tile.

Pin orders
~~~~~~~~~~

``spmv_tile.pins.csv`` lists every signal pin of the four edges, one line a
pin, after a first line that names its generator and a header line.

============== ==========================================================
Column         Content
============== ==========================================================
``edge``       ``west``, ``north``, ``east`` or ``south``
``order``      place on the edge, from 1 at the south end of the west and
               east edges and at the west end of the north and south edges
``pin``        port name, with its bit
``direction``  ``input`` or ``output``
``layer``      pin layer
``offset_um``  pin centre from the die's south-west corner, along the edge
``width_um``   pin extent along the edge
``depth_um``   pin extent into the tile
============== ==========================================================

Checking the views
~~~~~~~~~~~~~~~~~~

``make views-check`` reads the committed views as the chip would. Two tiles
are placed side by side from the LEF, and no M7 shape of either may come
within a wire's keep-out (0.048 um) of a reserved track, counted as
x = 0.016 + 0.192 n um from the first tile's west edge over both tiles. The
pin orders must match the LEF pin by pin. Each SDC file is read on the
hand-off netlist, with no helper, and must carry the mode's case analysis and
a ``-min`` and ``-max`` delay on every port that is neither a clock, a reset
nor held by case analysis. In a netlist of two tiles, OpenSTA reads each
Liberty view with the clocks, uncertainty and case analysis of its mode,
times the ring from the first tile's ``ring_out`` into the second tile's
``ring_in`` and a register into and out of every stream and scan port, and
every such path must meet setup and hold at both corners, the early view
serving the hold paths. ``make views-check-bad`` breaks one view at a time,
as listed in ``tests/cases/views_bad.txt``, and each must be refused with its
own message.

``make views-model-check`` (``tests/views/model_check.py``) holds the timing
models against flat sign-off. For each mode and corner it places the tile's
view and early view in a wrapper, reads the stand-alone SDC file there with
its driving cells and compares every port's worst setup and hold slack with
the one in sign-off's path table (``timing/MODE/CORNER/sta.tsv``). A port
budget counts from a register inside the tile, which the views don't hold,
so the budget is moved to the clock edge at the source by the clock arrival
of the register that sign-off counted it from in that mode and corner (read
from sign-off's resolved constraints, ``timing/MODE/CORNER/effective.sdc``),
in a flat OpenSTA session of the same constraints, driving
cells included, as sign-off times it. A port that only one side times, a
session that doesn't finish, and an input pin whose checks differ between
the two views fail the check, as does a difference beyond these bounds, at
both corners:

============== ======== ====================================================
Check          Bound    Reason
============== ======== ====================================================
hold, better   0.5 ps   A view must never be optimistic for hold. The
                        largest difference measured on run 25 was
                        0.12 ps, and the bound keeps about four times that
hold, worse    0.5 ps   as for hold, better
setup          0.5 ps   as for hold, better. Merged conditional arcs can
                        only make the view read worse
============== ======== ====================================================

Until release 1.2 the check moved every budget by the file's register. At
eight rows that register's early arrival at FF in ``shift`` and
``capture`` lies 1.86 ps after that of the register sign-off picks there,
so every input read 1.9 ps better for hold than at sign-off and every
output 1.9 ps worse, although each arc agreed with flat timing. The run
record *Release 1.2 from one clean checkout* gives the registers and their
arrivals.

The check also times the views against flat timing without the derates, and
with the chip's derates applied to them again (see Derates). The resets are
reported and not judged: their bound has ``-ignore_clock_latency``, which no
timing arc can state, so their checks count the clock tree and read 64 to
184 ps better than at sign-off. The chip keeps the tile's resets under its
own reset constraints. The lowest and highest differences at six rows
(run 25), in ps, with a positive figure for a view that reads better than
sign-off:

======== ======== ============== ============== ============== ==============
Mode     Corner   Input setup    Input hold     Output setup   Output hold
======== ======== ============== ============== ============== ==============
func     slow     -0.1 to 0.0    0.0 to 0.0     0.0 to 0.0     -0.1 to 0.0
func     fast     -0.1 to 0.0    0.0 to 0.0     0.0 to 0.0     -0.1 to 0.0
shift    slow     -0.1 to -0.1   0.0 to 0.0     0.0 to 0.0     -0.1 to -0.1
shift    fast     -0.1 to -0.1   0.0 to 0.0     0.0 to 0.0     -0.1 to -0.1
bist     slow     -0.1 to 0.0    0.0 to 0.0     0.0 to 0.0     -0.1 to 0.0
bist     fast     -0.1 to 0.0    0.0 to 0.0     0.0 to 0.0     -0.1 to 0.0
capture  slow     -0.1 to -0.1   0.0 to 0.0     0.0 to 0.0     -0.1 to -0.1
capture  fast     -0.1 to -0.1   0.0 to 0.0     0.0 to 0.0     -0.1 to -0.1
======== ======== ============== ============== ============== ==============

``make views-model-check-bad`` moves one arc of a view at a time, as listed
in ``tests/cases/views_model_bad.txt``, and each must be refused with its own
message. Three of the cases make a view optimistic for hold: 2 ps at an
output and at an input, and 1 ps at an input in ``shift`` at FF.

Placement
---------

The tile is placed in R0 or MX. MY and the rotations are not allowed,
because they move the M7 track grid off the chip's grid. The die width is
990 times 0.192 um, so tiles abutted side by side continue the reserved
track pattern. The tile's origin must sit 0.016 um west of a reserved M7
track of the chip.

======= ================================ ========== ==================================
Edge    Interface                        Layer      Pins
======= ================================ ========== ==================================
west    weights from the DMA stop        M6         258, bit 0 at the north end
north   vector elements                  M5 and M7  70, bit 0 at the west end
east    sums to the reduction neighbour  M6         258, bit 0 at the north end
south   ring, clocks, resets, test       M5 and M7  56, clocks and resets in the middle
======= ================================ ========== ==================================

The pins of an edge are spread evenly over the core's span of that edge,
142.83 um from y = 2.16 um on the west and east edges and 185.706 um from
x = 2.16 um on the north and south edges. North and south pins alternate
between M5 and M7, and ``clk`` and ``ring_clk`` are on M5. An M7 pin stands
only on a free track. Each pin is 0.4 um deep and as wide as its layer's
minimum width.

The port budgets are 410 ps at the west, 455 ps at the north and 365 ps at
the east of the 909 ps ``clk`` cycle, and 2 ns of the 4 ns ``ring_clk``
cycle, counted from the mean clock arrival at the tile's registers. Every
port bit goes straight to or from a register inside the tile, except
``sum_ready``, which passes one mux level, so the neighbour's logic and the
wire between may use the whole budget. ``sum_data[255:192]`` carry rows 6 and
7, which this tile does not have, and are constant zero.

Clocks
------

``clk`` (1.1 GHz) enters at the middle of the south edge and drives the whole
core. ``ring_clk`` (250 MHz) enters beside it and is asynchronous to
``clk``. Both must run while either reset is asserted. In scan shift and
capture ``clk`` runs at 200 MHz and the tile ignores ``ring_clk``. The
Liberty view gives the insertion delay of each clock, which the chip clock
tree balances against the neighbours' registers.

At the tile's own sign-off (run 13) the ``clk`` insertion delay at the flops
is 244 ps on average at SS (224 to 259 ps) and 146 ps at FF, and the macro
clock pins lie between 236 and 292 ps at SS. The port budgets count from the
mean arrival.

The tile keeps at least 5 ps of hold slack at FF in every mode, beyond its
10 ps hold uncertainty, inside and at its ports. Flat timing at the chip
reads hold inside a block a few picoseconds worse than the block alone, and
the clock skew between neighbouring tiles comes on top at the ports, within
the budgets under Hold across an edge. The worst hold paths of run 13 at FF:

========================== ====== ====== ====== =======
Path class                 func   shift  bist   capture
========================== ====== ====== ====== =======
input port to register     5.5    5.3    5.5    5.3
register to output port    44.3   44.5   44.3   44.5
scan hop                   11.1   9.2    11.1   9.2
into the ring domain       none   9.2    none   9.2
macro input                7.4    7.4    12.8   7.4
register to register       15.7   15.7   15.7   15.7
========================== ====== ====== ====== =======

The figures are in ps (``make timing-report``). In func and bist the paths
into and out of the ring domain are asynchronous crossings, and hold is not
checked on them.

Hold across an edge
~~~~~~~~~~~~~~~~~~~

A path from one tile's output register to an abutted tile's input register
meets hold as long as the receiving tile's clock lags the sending tile's by
no more than the receiving tile's input hold slack plus the sending tile's
output hold slack, both counted from each tile's mean register arrival. The
table gives that skew budget for each stream in both directions across its
edge, with the tile on the other side taken as another spmv_tile. Into the
tile, the stream's input hold slack adds to the worst output hold slack of
the tile on that clock. Out of the tile, the stream's output hold slack adds
to the worst input hold slack on that clock. The slacks are
sign-off's at FF, the worst of ``func`` and ``bist``, and each has the 10 ps
hold uncertainty taken off already. ``make views-hold-budget RUN=N`` writes
the table from the level's sign-off reports into ``hold_budget.rst`` of the
hand-off folder. The figures are in ps.

=================== ======= ======================== ========================= ==== ====== ======
Level, run          Stream  Input hold slack         Output hold slack         Into Out of Budget
=================== ======= ======================== ========================= ==== ====== ======
spmv_tile, 20       weights 13.0 ``wt_data[55]``     99.3 ``wt_ready``         56.2 111.0  56.2
spmv_tile, 20       vectors 11.7 ``vec_data[3]``     119.6 ``vec_ready``       54.9 131.4  54.9
spmv_tile, 20       sums    23.2 ``sum_ready``       43.2 ``sum_data[45]``     66.4 54.9   54.9
spmv_tile, 20       ring    8.9 ``ring_in_data[2]``  59.8 ``ring_out_data[3]`` 68.7 68.7   68.7
spmv_tile_rows8, 19 weights 19.6 ``wt_data[0]``      115.2 ``wt_ready``        60.2 125.0  60.2
spmv_tile_rows8, 19 vectors 9.8 ``vec_data[22]``     117.0 ``vec_ready``       50.5 126.8  50.5
spmv_tile_rows8, 19 sums    27.4 ``sum_ready``       40.7 ``sum_data[42]``     68.0 50.5   50.5
spmv_tile_rows8, 19 ring    11.6 ``ring_in_data[6]`` 59.7 ``ring_out_data[7]`` 71.3 71.3   71.3
=================== ======= ======================== ========================= ==== ====== ======

The ``clk`` skew between two tiles of the array must therefore stay within
54.9 ps at ``ROWS`` = 6 and 50.5 ps at ``ROWS`` = 8, and the ``ring_clk``
skew between neighbours on the ring within 68.7 and 71.3 ps (release 1.2,
runs 20 and 19), as the Liberty views state each tile's insertion. The budgets need
the neighbour to be clocked from its own clock pin as the chip's tree
balances it, and they don't cover the chip's own wire between the pins,
which is none for abutted tiles.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each can be
asserted alone. A reset acts from the third edge of its own clock after the
pin falls. ``rst_n`` must stay low for at least four ``clk`` cycles and
``ring_rst_n`` for at least eight ``ring_clk`` cycles. The release order is
free.

A core reset stops and drops the tile's jobs and empties its stores. The
streams show ``wt_ready``, ``vec_ready`` and ``sum_valid`` low, and the ring
keeps working. A beat that a neighbour transfers in the two cycles before the
handshake outputs fall is dropped with its job. A ring reset clears the tile's ring registers and
drops the packets passing through it, while the jobs already accepted run to
their end. A ring packet that starts in the first two ``ring_clk`` cycles
after ``ring_rst_n`` rises, counting the cycle in which it rises as the first,
is dropped, one that starts in the third may be dropped, and one that starts
in the fourth or later is parsed.

Ring chaining
-------------

``ring_out_valid`` and ``ring_out_data`` of one tile connect to
``ring_in_valid`` and ``ring_in_data`` of the next, and the last tile's output
returns to the ring's source. A tile needs no address strap. A packet reaches
the tile whose distance from the source equals its hop count, so the 8-bit
hop count covers all 256 tiles. Read replies travel on to the ring's end with
``RESPONSE`` set. Each tile adds seven ``ring_clk`` cycles from a packet's
first byte in to its first byte out, about 7.2 us around 256 tiles.

The source must send each packet as five consecutive valid bytes and leave at
least one idle cycle between packets. Since each tile keeps its ring paths
within 2 ns on either side, the wire between two neighbours may take the rest
of the 4 ns cycle, less the ``ring_clk`` skew between them.

Completed-job count (release 1.3)
---------------------------------

Release 1.3 adds the read-only ring register ``JOBS_DONE`` at 0x0B, the
number of jobs ended since the last core reset, modulo 256, as an ECO on
release 1.2's routed databases. Nothing changes at the pins: the ports, their
positions and layers, the outline, the supply pins, the SDC files and the
port budgets are release 1.2's, and the ECO's sign-off holds them to the
frozen database. A release 1.2 tile reads zero at 0x0B, so firmware can tell
the two apart. When a read counts a job that has just ended is stated in
*Interface of the spmv_tile*, section *JOBS_DONE*. The ECO builds are not yet
signed off, and release 1.3 has no views yet.

Memory BIST
-----------

BIST is started from the ring on an idle tile: write 0x02 to ``CONTROL``,
poll ``STATUS`` until ``BIST_DONE`` is set, and read ``BIST_RESULT_LO`` and
``BIST_RESULT_HI`` (one fail bit a macro). The bits of the five macro
numbers that the 6-row tile does not have (12 to 15 and 23) read zero. A run
takes 5,128 ``clk`` cycles, 4.7 us. It tests at most seven macros at once, so
its macro load of 17.5 mW a tile stays below the 47.5 mW of functional
operation, and every tile can run BIST at the same time within the functional
power plan. A ``BIST_START``
during a job is refused and flagged, and a run leaves the tile's stores empty.

The ``bist`` views are written with the collar selects held on the BIST bus
at 1.1 GHz. The ring keeps its 2 ns budgets on ``ring_clk``, so BIST is
started and read back over the ring as in functional use. The streams keep
their functional budgets, although a run holds ``wt_ready`` and
``vec_ready`` low.

Scan
----

=============== ==============================================================
Pin             Use
=============== ==============================================================
``test_mode``   static 1 for shift and capture, 0 in functional and BIST use
``scan_en``     1 to shift, 0 to capture
``scan_in``     16 chain inputs, chain ``i`` from ``scan_in[i]``
``scan_out``    16 chain outputs, chain ``i`` to ``scan_out[i]``
=============== ==============================================================

Each chain holds 571 or 572 flops, and the netlist gives the lengths and
order. The kit's scan flop has only a QN output,
so a chain may invert, and the netlist gives each chain's parity. Shift runs
at up to 200 MHz on ``clk``, and capture at the same period. No macro is
clocked during shift. Pattern generation treats the macros as black boxes.

The ``shift`` and ``capture`` views time the chains on the 5 ns test clock,
with ``scan_in`` and ``scan_out`` budgets of 40% of the period, and the
streams and the ring keep their functional budgets on ``clk``. The ``shift``
view leaves ``scan_en`` free and times it like ``scan_in``, since it falls
before each capture edge and rises after it. The ``capture`` view holds
``scan_en`` at 0. ``rst_n`` and ``ring_rst_n`` are ordinary inputs of scanned
synchronizers in test mode.

Power
-----

``VDD`` and ``VSS`` are pins on the tile's vertical M9 straps, 1.6 um wide
and 12.0 um apart for each net, ``VSS`` from x = 4.16 um and ``VDD`` from
x = 10.16 um (16 and 15 straps), each from y = 2.15 to 145.0 um. The chip grid
connects to them from above, and no chip wire may cross the tile on M8 or M9.
The static drop budget is 3% of the supply per rail at SS (18.9 mV at
0.63 V), and the tile's drop and the chip grid's add. The tile holds its own
drop within 10.5 mV, measured from its M9 pins with 2.5 mW for each of its
19 macros, at the functional workload and with each memory BIST group under
test. The chip's grid from the bumps to the tile's M9 pins must hold its own
drop within the other 8.4 mV (1.33%) at SS. A tile draws up to 161 mA a rail
there, with a weight bank under BIST, so that is 0.052 ohm from the bumps to
one tile's pins on each rail. Feeding each rail from bumps no farther apart
than the tile's M9 strap pitch, or from straps under the pads, serves for
that. The tile's M8 straps stand at 6.0 um pitch beneath the M9 pins, and the
chip places no wire on M8 or M9 over the tile.

Reserved M7 tracks
------------------

Every third M7 track of the tile, counted from its first track 0.016 um from
the west edge (x = 0.016 + 0.192 n um, 990 tracks), is reserved for the chip
network. The tile has no shape on them, neither wire nor via nor pin, and the
LEF leaves them free of obstruction. The chip network may route on them across
the tile. The tile's M7 power straps stand in pairs on the two free tracks
between reserved ones and are 0.032 um wide.

Open items
----------

* Timing and power through the macros rest on the platform's abstract macro
  views, which have a typical corner only, so every figure through a macro is
  an estimate, and the macros' own power is counted at the typical corner.
* The six-row timing models agree with flat sign-off within 0.12 ps (run
  25), every port, mode and corner. At eight rows no run of release 1.2's
  commit that ran the model check has a record yet. They are written for the
  constraints' driving cell, so a chip driver of another strength sees the
  tile's pin wires a little differently.
* The SDC files name one reference register for both corners. Read with the
  hand-off netlist, their input hold budgets at eight rows in ``shift`` and
  ``capture`` at FF are therefore 1.86 ps looser than sign-off's, and
  their output hold budgets 1.86 ps tighter.
* The reset inputs' bound can't be stated in a timing arc and is not held
  against sign-off by the model check.
* The SDF reader matches none of the conditional arcs of the AO, OA and
  clock gate cells (OpenSTA message 191). The writing session merges each
  pin pair's arcs into one delay, earliest for the early analysis and latest
  for the late one, which is pessimistic wherever case analysis disables
  some of those arcs.
* The views have been read by the project's own view check (OpenSTA, and a
  reader of the LEF and the pin orders), not by a chip floorplanning or
  routing tool.
* The hold budgets across the edges rest on the sign-off reports of run 15
  (``spmv_tile``) and run 16 (``spmv_tile_rows8``).
* The testbench sees a collar's select register only through its macro, so a
  select that falls while its group is idle during BIST is not observed.
* One mutant of the column FIFO's flush survives the testbench (listed in
  ``tests/README.rst``).
