..
   ===========================================================================
   specification.rst: CLEAT-TF datasheet
   ===========================================================================

=======================================
CLEAT-TF track finder and fitter
=======================================

1. Overview
===========

CLEAT-TF finds and fits tracks for one detector half of a collider trigger
processor. Clusters enter on a 64-bit valid/ready stream on the west edge. A
feeder converts each cluster into a hit word and hands it to the tile of its
azimuth sector. Each of four identical tiles (``cleat_tile``) fills a Hough
accumulator, flags up to four roads, captures one hit per layer for each road
from its cluster buffer and fits the road against a constant set with four
multiply-accumulate units. A merger sends the fitted tracks and one trailer per
event out on a 64-bit valid/ready stream on the east edge. Constants, settings
and status are reached over AHB-Lite on the fabric clock from the south edge.

The block is built on IHP SG13G2 in two levels. The tile is hardened once and
placed four times (``u_tile0`` to ``u_tile3``, sector 0 to 3 from west to east).
The top ``cleat_tf`` holds the tiles, the eight constant SRAMs and the
top-level units.

The main figures are given in the following table.

======================================  ======================================
Item                                    Value
======================================  ======================================
Compute clock ``clk``                   140 MHz (7.142 ns), slow corner
Fabric clock ``ahb_hclk``               50 MHz, asynchronous to ``clk``
Scan shift                              25 MHz (40 ns) on both clocks
Sustained rate                          one event every 112 cycles or less
Event                                   192 clusters, 48 and four roads a tile
Tracks per event                        at most 16 (four per tile)
Azimuth bins per row (``NBINS``)        12, set from the first synthesis (section 12.1)
Accumulator                             8 rows x ``NBINS`` bins x 8 layers
Constant sets                           27 per tile (3 eta regions x 9 patterns)
Macros                                  4 x 256x32 (tiles), 8 x 256x64 (top)
======================================  ======================================

2. Data formats
===============

2.1 Cluster word
----------------

Each beat of ``clu_data`` carries two cluster words, bits 31:0 first. An
empty slot has eta region 3 and is ignored. The azimuth is local to the
sector, 0 to 4095 across it. The slope index is the hit's azimuth shift per
curvature row in azimuth counts, a signed number.

=========  =======  ==================================================
Bits       Field    Meaning
=========  =======  ==================================================
31:29      layer    detector layer 0 to 7
28:27      sector   azimuth sector, which selects the tile
26:25      eta      eta region 0 to 2, 3 marks an empty slot
24:13      az       azimuth, unsigned
12:0       slope    slope index, two's complement
=========  =======  ==================================================

2.2 Hit word
------------

The feeder converts each cluster into a hit word, which is what a tile
receives and stores in its cluster buffer. Positions are in bins with
``POS_FRAC`` = 2 fraction bits.

=========  =======  ==================================================
Bits       Field    Meaning
=========  =======  ==================================================
31:29      layer    as in the cluster
28:27      eta      as in the cluster
26:15      az       as in the cluster
14:6       start    boundary 0 position, 9-bit two's complement
5:0        step     boundary step per row, 6-bit two's complement
=========  =======  ==================================================

The conversion uses arithmetic shifts, which round towards minus infinity:

* ``pos  = (az * NBINS) >>> 10``, 0 to 4 x ``NBINS`` - 1
* ``step = clamp((slope * NBINS) >>> 10, -32, 31)``
* ``start = pos - 4 * step``

With ``NBINS`` = 12 each product is a sum of two shifts. The start lies between -124
and ``4 * NBINS + 123``, which fits 9 bits for every ``NBINS`` up to 24, so it
never saturates.

2.3 Row masks
-------------

Boundary ``r`` of a hit lies at ``b(r) = start + r * step`` for ``r`` = 0 to 8,
so boundary 4 is the hit's own position. Curvature row ``r`` (0 to 7) spans
the bins from ``lo = min(b(r), b(r+1)) >>> 2`` to
``hi = max(b(r), b(r+1)) >>> 2``, both included. The row mask has bit ``k``
set for every bin ``k`` of 0 to ``NBINS`` - 1 with ``lo <= k <= hi``. A row
that lies wholly off the grid gives an empty mask, and bins off the grid are
never clamped onto its edge. The boundaries lie between -380 and 447 and need
11 bits.

2.4 Constant word and set
-------------------------

A constant word is 128 bits wide and holds one column of a set for all eight
rows. Row ``i`` stands at bits ``16i+15:16i`` as a signed 16-bit number with
12 fraction bits (offsets are integers, see below). Rows 0 to 3 lie in the low
SRAM (bits 63:0) and rows 4 to 7 in the high SRAM (bits 127:64). Rows 0 to 4
give the five track parameters and rows 5 to 7 the three chi-square terms.

A set has nine words at address ``9 * set``. Word 0 holds the eight offsets,
signed 16-bit integers in parameter units, and word ``1 + j`` holds the
column that multiplies the coordinate of layer ``j``. The set of a road is
``set = 9 * eta + pattern``, so 27 sets use addresses 0 to 242 of 256.

The hand-off format of a constant set, as the reference model reads and
writes it, is given in section 11.

2.5 Track record
----------------

A track leaves in two beats of ``trk_data``. Beat 0 holds parameters 0 to 3
and beat 1 the rest.

=====  =========  ==========================================================
Beat   Bits       Field
=====  =========  ==========================================================
0      15:0       parameter 0, two's complement
0      31:16      parameter 1
0      47:32      parameter 2
0      63:48      parameter 3
1      15:0       parameter 4
1      39:16      chi-square, unsigned, saturated at 2^24 - 1
1      51:40      event number
1      55:52      pattern 0 to 8
1      57:56      road index 0 to 3 within the tile
1      59:58      sector
1      61:60      0
1      63:62      record type 01
=====  =========  ==========================================================

2.6 Event trailer
-----------------

Every event ends with a trailer of two beats, with ``trk_last`` on the second,
even when it has no track. Counts are sums over the four tiles.

=====  =========  ==========================================================
Beat   Bits       Field
=====  =========  ==========================================================
0      15:0       tracks sent for the event
0      31:16      clusters dropped beyond 128 in a tile, saturated
0      47:32      roads lost beyond four in a tile, saturated
0      55:48      roads not fitted (two or more layers missing)
0      63:56      tracks dropped by the chi-square cut
1      39:0       0
1      51:40      event number
1      61:52      0
1      63:62      record type 10
=====  =========  ==========================================================

Each tile ends its own output for an event with a tile trailer of the same
layout, holding its own counts and its sector in bits 59:58 of beat 1. The
merger adds the tile trailers into the event trailer and sends no tile
trailer.

Event numbers count from 0 after a compute reset, one per event, and wrap at
4096. Every tile and the merger count the same events, so all agree.

3. Function
===========

3.1 Feeder
----------

The feeder takes a beat when ``clu_valid`` and ``clu_ready`` are both high.
It holds no storage of its own. The beat passes an input register, both of
its clusters are converted (section 2.2), and the two hit words are
registered once and driven on one 64-bit bus to all four tiles, word 0 (from
bits 31:0 of the cluster beat) in bits 31:0. Each tile has its own registered
``hit_valid`` pair, whose bit ``i`` is high when word ``i`` is a cluster of
eta region 0 to 2 in that tile's sector. An empty slot sets no valid bit.
Clusters of one event may come in any sector order.

The beat with ``clu_last`` closes the event. In the cycle after its words
are sent, a shared registered ``hit_last`` gives every tile its end-of-event
beat, which carries no words, also a tile that got no hit.

``clu_ready`` is a register. It is low in reset and in the slot after a beat
with ``clu_last`` is taken, which gives the end-of-event beat its slot, and
is otherwise loaded with the AND of the four tiles' ``hit_room`` flags. A
tile holds ``hit_room`` low in reset, so ``clu_ready`` is low while the
compute domain or any tile is in reset. An event of 96 beats takes at least
97 cycles. The tiles' input FIFOs absorb the beats of a sector while a tile
takes one word a cycle (section 12.2).

3.2 Tile
--------

A tile keeps three events in flight. Event N+1 fills the accumulator while
event N replays from the cluster buffer and event N-1 is fitted.

Hit input
   The link is captured in a pin register. The framing logic takes up to two
   words a cycle, word 0 first, and counts the hits of each event. It passes
   at most 128 hits an event, the size of an event's half of the cluster
   buffer, and counts the rest in a 16-bit saturating drop count. An
   end-of-event beat becomes an end entry that carries the drop count and
   ``CFG_LAYER_MIN``. The entries enter a FIFO of 48 entries of 33 bits (a
   word and its end flag), which takes up to two writes and one read a
   cycle. ``hit_room`` is a register, low in reset, loaded each cycle with
   whether at least the reserve of section 12.2 is free after that cycle.

Fill
   Each hit read from the input FIFO passes ``bin_range``, sets its layer bit
   in each bin of its row masks and is written into the event's half of the
   cluster buffer.

Road finding
   At the event's end entry the layer bits of each bin are counted. A bin
   whose count is at least ``CFG_LAYER_MIN`` is flagged. The first four
   flagged bins in row-major order (row 0 bin 0 first, bin index
   ``r * NBINS + k``) become roads 0 to 3, and the rest are counted as
   overflow. The accumulator is cleared in the same cycle for the next event.

Replay
   The event's hits are read back in arrival order from the cluster buffer in
   the cycles that the fill leaves free. Each passes the second ``bin_range``.
   For each road and layer, the first hit of that layer whose row mask for
   the road's row has the road's bin set gives the layer's coordinate (its
   azimuth).

Pattern and set
   A road with all eight layers has pattern 0. With layer ``j`` alone missing
   it has pattern ``1 + j`` and coordinate ``j`` is 0. A road with two or more
   layers missing is not fitted and is counted. The road's eta region is that
   of its hit in the lowest layer that is present.

Fit
   Each row ``i`` of the road is
   ``acc(i) = offset(i) * 4096 + sum over j of C(j, i) * x(j)``, exact in 36
   bits. The value ``v(i)`` is ``acc(i) / 4096`` rounded to nearest, ties away
   from zero. Parameters 0 to 4 are ``v(0)`` to ``v(4)`` saturated to 16 bits.
   The chi-square is ``v(5)^2 + v(6)^2 + v(7)^2`` from the unsaturated values
   (20 bits each, the sum in 38 bits). A track whose chi-square is greater
   than ``CFG_CHI2_CUT`` is dropped and counted. The record's chi-square
   field saturates at 2^24 - 1.

Output
   A tile sends its tracks in road order and then its tile trailer. The fit
   sequencer ends an event when its count of returned roads equals the
   number of roads issued for the event. At most four roads are issued, so
   the count has three bits and holds every value. Assertions in the RTL
   check that the count never exceeds the roads issued and that an event
   ends only when every issued road has returned. The bench checks at the
   ports that each trailer follows all of its event's track records. The
   merger sends the tracks of tiles 0, 1, 2 and 3 of an event in that order,
   and then the event trailer.

3.3 Pipeline and cycle budget
-----------------------------

The budget for one event of 48 clusters and four roads a tile is given in the
following table.

======================  ====================================================
Unit                    Cycles per event
======================  ====================================================
Hit input FIFO          48 hits and one end entry, one a cycle
Cluster buffer          48 writes and 48 reads of the 112 cycles
Road finder             at most 6 after the end-of-event beat
Fit                     4 roads x 19 = 76
Input stream            96 beats
======================  ====================================================

The fit runs each road in two passes of eight columns. In pass ``p``, MAC
``m`` accumulates row ``4p + m``. Each pass reads column 0 first, then the
offsets word, then columns 1 to 7, so a road takes 18 constant reads. The
sequencer leaves one constant cycle free after each road, which a waiting
constant load or read-back takes. The accumulator register of each MAC is
fed back through the offset-load select, a 3:2 compressor with the
carry-save product and a 36-bit parallel-prefix adder, and the loop closes in
one cycle. In a road's first accumulate cycle the select gives
``offset * 4096`` in place of the feedback.

A road is issued when the fit sequencer starts its constant requests. From
that cycle to the one in which column 0 stands in the tile's ``cst_data``
register is five cycles, and at most six: the tile's ``cst_addr`` register
(1), the top's SRAM input register (2), the SRAM (3), the top's output
register at the macro (4) and the tile's ``cst_data`` register (5). Returned
data comes with ``cst_valid``, and the tile assumes no fixed latency. An
assertion in the tile checks the bound and prints the maximum that it saw.

4. Clocks
=========

=============  ==========  =========================================
Clock          Period      Domain
=============  ==========  =========================================
``clk``        7.142 ns    tiles, feeder, constant stores, merger,
                           control registers, constant loader,
                           compute side of the handshake
``ahb_hclk``   20 ns       AHB-Lite slave, fabric side of the
                           handshake
=============  ==========  =========================================

The clocks are asynchronous. They meet only in ``cdc_request`` and the reset
synchronizers. Every register bank with an enable is clocked through
``clock_gate`` (``sg13g2_slgcp_1``), whose test enable is ``scan_en``.

In mission mode the block and its figures, among them the wait states of
interface section 3.1, are specified for ``clk`` at 140 MHz and ``ahb_hclk``
at 50 MHz, and in shift mode for both clocks at 40 ns (section 6). Other
frequencies are outside this specification. ``ahb_hclk`` may stop between
transfers, since the compute domain does not use it.

5. Resets
=========

5.1 Compute reset ``rst_n``
---------------------------

``rst_n`` is active low. Both its assertion and its release pass a two-stage
synchronizer in the compute domain, so the compute domain enters and leaves
reset on a clock edge. ``scan_mode`` bypasses the synchronizer. Each tile
synchronizes the top's compute reset again with two stages of its own.
Every other unit of the top takes the synchronized reset through a reset
stage of its own, one register without reset placed beside the unit and
bypassed by ``scan_mode`` like the synchronizer. These units enter and leave
reset together one cycle later.

In shift mode the synchronizers and reset stages are bypassed, so ``rst_n``
passes through the top and then a tile to the flops without a register on
the way. Its bound of one compute period (7.142 ns) is shared between the
levels as follows:

* at most 2.0 ns from the top's ``rst_n`` pin to each tile's ``rst_n`` pin,
  held by the top's shift-mode SDC,
* at most 5.0 ns from a tile's ``rst_n`` pin to its flops, held by the
  tile's own shift-mode SDC.

The top's own units are timed whole: the top's shift-mode SDC holds the
whole period from its ``rst_n`` pin through each unit's reset stage bypass
to the unit's registers, and gives the stage no share of its own, since the
bypass multiplexer's input is no timing endpoint.

The reset is distributed at both levels as a planned, buffered tree. At the
top it runs from the pin through the south strip to each tile's ``rst_n``
pin and to the units' reset stages. Each reset stage stands at the centre
of the registers that it resets and feeds them through a balanced tree of
buffers with at most eight loads each. The synchronizer and its
``scan_mode`` bypass multiplexer stand in the strip, and both ``rst_n``
behind its input buffer and the synchronized reset feed the units above the
strip through one buffer of their own each, so that the tiles' pins are fed
along the strip and each net crosses the tile row once (section 8.2.3). Placed as
global placement left it, the multiplexer stood among the units' reset
stages in the field, and the reset crossed the tile row twice on its way to
the tiles' pins: tile 3's pin was reached at 2.95 ns in flat timing
(top-flat-8).

The assertion is synchronized so that an SRAM access that the pin registers
present at a clock edge completes at that edge, and the next edge finds the
pin registers cleared with the macro disabled. An asynchronous clear could
change an SRAM's address or data inside its hold window and corrupt stored
constants (section 12.4).

A compute reset alone clears the tiles, the feeder, the merger, the control
registers, the constant loader and the compute side of the handshake.
SRAM contents are kept. ``clu_ready`` and ``trk_valid`` are low, and the
fabric side answers every compute-side access with an ERROR response.

The minimum length of ``rst_n`` low is 100 ns with ``clk`` running, which
is 14 compute cycles and five fabric cycles, long enough for the fabric side
to see the reset.

After a compute reset the cluster source must start with the first beat of a
new event. The track sink discards a partial record or event that it holds.
The first record after the reset is beat 0 of a record of event 0.

5.2 Fabric reset ``ahb_hresetn``
--------------------------------

``ahb_hresetn`` is released synchronously to ``ahb_hclk`` by the AHB-Lite
rules, so it drives the fabric domain directly. A fabric reset alone clears
the AHB slave and the fabric side of the handshake. The compute domain does
not use the fabric reset. Its minimum length is 16 fabric cycles (320 ns),
which covers the longest compute-side access (section 5.3).

The address phase sampled at the first rising edge of ``ahb_hclk`` with
``ahb_hresetn`` high is taken. A compute-side access gets ERROR at that edge
and the next, and is taken from the third, while the compute domain is up.
The compute domain's ready reaches the fabric side through a two-stage
synchronizer that the fabric reset clears, so the first two address phases
still see it low.

5.3 Handshake phases
--------------------

A compute-side access crosses in a four-phase handshake. The fabric side
holds the address, write flag and write data in registers without reset and
raises ``req``. The compute side copies them on the synchronized rising edge
of ``req``, performs the access, holds any read data in registers without
reset and raises ``ack``. The fabric side copies the read data on the
synchronized rising edge of ``ack`` and drops ``req``, and the compute side
then drops ``ack``. After its own reset the compute side takes no request
until it has seen ``req`` low. The outcome of each reset in each phase is
given in the following table.

=====  ==============================  ===========================  ============================
Phase  State                           Compute reset alone          Fabric reset alone
=====  ==============================  ===========================  ============================
0      idle                            no effect on a transfer      no effect on a transfer
1      ``req`` high, not yet seen      not performed, ERROR         not performed, no response
2      seen, access under way          write or read may or may     completes from the compute
                                       not be done, ERROR           side's copy, no response
3      ``ack`` high, not yet seen      done, ERROR                  done, no response
4      ``ack`` seen                    done, OKAY with held data    done, response already given
=====  ==============================  ===========================  ============================

With both resets asserted together the fabric reset acts at once, so an
access gets no response unless its OKAY was given before the resets, and the
first access after the release is taken as after a fabric reset alone.
A compute reset clears the loader's copy, so an access that was under way is
lost or completes within the edge on which the reset asserts, and no torn
word is written (section 5.1). Neither reset makes a read return cleared data
with OKAY. A compute-side access takes at most 22 compute cycles when a
constant load waits for the free cycle after a road, plus four cycles of
handshake on each side.

6. Test modes
=============

============  =============  ============  ======================================
Mode          ``scan_mode``  ``scan_en``   Use
============  =============  ============  ======================================
``func``      0              0             mission mode
``shift``     1              1             scan shift, both clocks at 40 ns
============  =============  ============  ======================================

Every flop is a scan flop, and every flop but the handshake's held data has
a reset. Chains hold one clock domain each and at most about 1,000 flops. Each
tile has seven chains on its own top-level pins (``scan_in[7t+6:7t]``), since
it holds about 6,500 flops with its input FIFO (section 12.1). The top adds
two compute chains and one fabric chain (``scan_in[30:28]``). Exact chain
lengths come from the flow. No chain ends on a synchronizer's first stage.
In ``scan_mode`` the reset synchronizers and reset stages are bypassed and
the clock gates are open while ``scan_en`` is high.

7. Memories
===========

==================================  =====  =================  ==================
Macro                               Count  Size (um)          Use
==================================  =====  =================  ==================
RM_IHPSG13_1P_256x32_c2_bm_bist     4      416.64 x 118.78    cluster buffer
RM_IHPSG13_1P_256x64_c2_bm_bist     8      784.48 x 118.78    constants
==================================  =====  =================  ==================

The cluster buffer holds two halves of 128 words, one for each event in fill
and replay, and writes take priority over replay reads. The constant store of
each tile holds the low and the high SRAM, read side by side as 128-bit words.
A fetch and a load share the one port. A load or read-back waits for a cycle
without a fetch request, which comes at the latest after the current road.

Every SRAM read is captured by a register at the macro pins with no logic
between, because the slow-corner clock to output is about 5.2 ns. Inputs are
driven from registers beside the macro. The clock pin of each constant macro
is planned about 0.8 ns ahead of its pin registers, so that the data and
mask hold of 1.05 ns at the slow corner (section 12.4) is met without delay
cells. BIST inputs are tied inactive and ``A_DLY`` is tied to 1.

8. Floorplan
============

8.1 Tile floorplan
------------------

The tile is placed four times in a row on the top die, with channels ``c``
between the tiles, a strip ``s`` south of them for the settings and status
units, and a field ``F`` north of them for the three SRAM rows, their
channels and the top's data units, sized from the wire budget (section
8.2.8). With core margins ``m`` on each side of the top die, a tile of width
``w`` and height ``h`` gives

* ``W_die = 4 * w + 3 * c + 2 * m``
* ``H_die = s + h + F + 2 * m``

The top die is twice as wide as it is tall (``W_die = 2 * H_die``), so every
tile outline satisfies ``w = (h + s + F + m) / 2 - 0.75 * c``. The area
follows from the cells of the tile.

The utilization of the tile is the area of its standard cells over the core
area less the keep-out of the cluster buffer. The keep-out is the macro's box
grown by its halo on every side and clipped to the core. Fill, decap and
antenna cells are not counted. At placement the utilization must lie within
2 points of 58%.

With the input FIFO the outline is derived again at 58%. The cell area at
placement is estimated from the synthesis of the revised RTL at ``NBINS`` =
12 as the mapped area without the macro and ABC's buffers (566,500 um2),
plus 14.5 um2 for each of the 6,554 flops that become scan flops, plus 7.5%
for port buffers, fanout trees and setup repair. That gives about 711,000
um2, which needs 1,228,000 um2 of free core at 58%. With the keep-out of
54,943 um2 and a core margin of two rows, and with the top's strip of
52.92 um, band of 151.2 um, three SRAM rows with their halos and two row
channels of at least 45 um, the outline that satisfies both
relations is ``w = h / 2 + 339.21`` um at 998.88 x 1319.22 um. The top die
then measures 4104.96 x 2060.10 um.

The tile's main figures are given in the following table (run
tile-place-4).

======================================  ======================================
Item                                    Value
======================================  ======================================
Die                                     998.88 x 1319.22 um
Core                                    (7.56, 7.56) to (991.32, 1311.66) um
Cluster buffer                          north-west corner of the core, R0
Halo and keep-out                       10 um, 54,943 um2
Free core area                          1,227,665 um2
Standard cell area at placement         703,166 um2
Utilization at placement                57.3%
Routing layers                          Metal2 to Metal5
======================================  ======================================

Every register that takes an output of the cluster buffer or drives one of
its inputs is moved under its pin, in the first rows below the halo, after
global placement (75 registers in tile-place-4), so that the 5.2 ns clock to
output sees no long wire.

The cluster buffer (``RM_IHPSG13_1P_256x32_c2_bm_bist``) is placed in the
north-west corner of the core. Its pins are all on its bottom edge, so in R0
they face the logic. It may be placed in R0, MX or MY and is never rotated.
Rows are cut around the macro and its halo, so no cell is placed there. The
units have no fences, and the placer arranges them by their connections. At
placement the flops of the hit input, the cluster buffer, the MACs and the
fit sequencer lie on average more than 800 um from the south edge, the
accumulator and the road finder in the middle of the west half, the output
stage of the fit in the middle of the east half and the capture banks in the
south half.

The pin edges are given in the following table. Pins lie on Metal2 and
Metal4. No pin lies above the cluster buffer or its halo, whose obstructions
cover Metal1 to Metal4.

==================================  ======  ==================================
Ports                               Edge    Span
==================================  ======  ==================================
``hit_``, ``trk_``, ``cst_``        north   east of the macro's halo
``clk``, ``rst_n``                  south   whole edge
``cfg_``, ``sts_``, ``scan_``       south   whole edge
==================================  ======  ==================================

The power grid has Metal1 rails on every row and Metal4 and Metal5 straps,
2.2 um wide at a 50.4 um pitch. The Metal5 straps are the tile's supply
pins. They cross the macro's ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on
Metal4 and are joined to them by vias. No signal or supply shape lies above
Metal5.

Every flop is swapped for its scan twin at the end of the floorplan step,
before the power grid is built. After the first global placement the flops
are stitched by location into seven chains of one clock, ``scan_in[i]`` to
``scan_out[i]``. With about 6,500 flops a chain holds about 1,000 of them
(about 930 on average), within the limit of section 6. Each chain is a band
of the tile walked up and down, so it starts and ends near the south
edge. Both ends pass an AND gate with ``scan_en``, so in mission mode
``scan_out`` is low, as in the RTL, and ``scan_in`` reaches no flop. The
first stage of the reset synchronizer never ends a chain.

8.2 Top floorplan
-----------------

The top is a rectangle about twice as wide as tall. The four tiles stand in
one row along the south edge, ``u_tile0`` in the west, with plain channels
between them. A strip south of the tiles holds the reset synchronizer and
the AHB slave's local registers beside the south pins. The
eight constant SRAMs form a field of three rows north of the tiles, each row
with a channel below it for the pin registers of its SRAMs. The northeast
corner of the die is a keep-out. The feeder is not fenced, and its input
stage lies near the cluster pins. The control registers stand in the band
beside the loader: from the strip, their status counters and the loader's
read responses, one-cycle paths from the band across the tile row where no
repeater can stand, missed setup by 0.28 to 0.31 ns after the clock tree
(top-cts-26).

The first full pass signed off the tile but not the top. After the clock
tree the top held 727,000 um2 of cells on the about 1.01 mm2 where it can
place cells, so it was 72% full. Of these, 268,000 um2 were the 4,284 flops
of the feeder FIFOs and 105,000 um2 were repair buffers. The top's global
route overflowed by 29,365 gcell tracks at best, and its detailed route
ended with 210,483 violations. Revision A moves the FIFOs into the tiles and
sizes the top from a wire budget (section 8.2.8). The channels between the
tiles are plain and hold no cell (section 8.2.2). Tiles and SRAMs may be
placed in R0, MX or MY, since their LEFs allow symmetry X and Y. The power
grid follows section 9.

The top's utilization of 52% and the die-area goal of 6,526,438 um2 cannot
be met once the FIFOs leave the top. The four tiles in a row set the width,
the aspect ratio of 2:1 sets the height, three SRAM rows fill the field and
the top's own cells shrink. Both are listed misses, and no cell is added to
raise them.

The settings that the floorplan scripts take are given in the following
table. Margins, strip and channels are rounded to whole sites (0.48 um) and
rows (3.78 um).

======================================  ================  ==================
Parameter                               Value             Setting
======================================  ================  ==================
Utilization ``U``, at most              52%               TOP_UTILIZATION
Aspect ratio ``W / H``                  2                 TOP_ASPECT
Core margin ``m``, x and y              10.08, 11.34 um   TOP_CORE_MARGIN
South strip ``s``                       52.92 um          TOP_SOUTH_STRIP
Band above the tiles ``b``              151.2 um or more  TOP_BAND
Channel between tiles ``c``             29.76 um          TOP_TILE_CHANNEL
SRAM halo ``h``                         10 um             TOP_SRAM_HALO
Channel under an SRAM row ``r``         45 um or more     TOP_ROW_CHANNEL
TopMetal1 strap pitch                   151.2 um          TOP_STRAP_PITCH
Keep-out, share of ``W`` and ``H``      15% and 25%       TOP_KEEPOUT
======================================  ================  ==================

The strip, the band and the strap pitch come from the wire budget (section
8.2.8).

8.2.1 Die size
~~~~~~~~~~~~~~

The utilization of the top is ``U = A_cells / A_free``. ``A_cells`` is the
area of the top's standard cells after scan replacement, without the buffers
that synthesis leaves and the floorplan step removes. A tie cell counts once
for every pin that it ties, because the floorplan step gives each tied pin a
tie cell of its own. ``A_free`` is the core area less the four tiles, the
eight SRAMs grown by their halos and the part of the keep-out inside the
core:

``A_free = A_core - 4 W_t H_t - 8 (w_s + 2h) (h_s + 2h) - A_keepout``

The tile measures ``W_t x H_t`` and the SRAM ``w_s x h_s`` (784.48 x
118.78 um). The die must meet three bounds:

* Width: the tile row, ``W >= 2m + 4 W_t + 3c``, and the SRAM rows beside
  the keep-out.
* Height: ``H >= 2m + s + H_t + b + 3 (h_s + 2h) + 2r``.
* Area: ``U <= 52%``.

The floorplan step takes the smallest height in whole rows that meets all
three with ``W = 2H``, and then narrows ``W`` by sites while they still hold
and ``W / H`` stays at 1.95 or more. Height above the smallest stack goes
into the band ``b``. With the tile of section 8.1 the tile row sets the width
and the aspect ratio the height, and the top's own cells (179,237 um2 with
2,080 scan flops at the floorplan) fill 9.7% of the free area. The tile's
outline was chosen so that the tile row and the stack of strip, tile, band,
rows and channels give 2:1 together. The resulting floorplan is given in the
following table (run top-place-19).

======================================  ==========================================
Item                                    Value
======================================  ==========================================
Die                                     4104.96 x 2060.10 um (``W / H`` = 1.993)
Die area                                8,456,628 um2 (goal 6,526,438 um2, missed)
Core                                    (10.08, 11.34) to (4094.88, 2048.76) um
Tiles, south-west corners               x = 10.08, 1038.72, 2067.36, 3096.00 um,
                                        y = 64.26 um
Band above the tiles ``b``              152.54 um
SRAM rows A, B, C, lower edges          1546.02, 1731.24, 1916.46 um
SRAM slots 0, 1, 2, west edges          328.80, 1357.44, 2386.08 um
Keep-out                                (3489.22, 1545.08) to (4104.96, 2060.10) um
Free area ``A_free``                    1,853,254 um2
Cells ``A_cells`` at the floorplan      179,237 um2
Utilization ``U`` at the floorplan      9.7% (target 52%, missed)
======================================  ==========================================

8.2.2 Placement blockages
~~~~~~~~~~~~~~~~~~~~~~~~~

Besides the SRAM halos and the keep-out, three kinds of area are kept from
the placer. The strip between the last tile and the core's east edge is
narrower than a scan flop and is blocked up to the tiles' north edge. The
gaps of 20 um between the halos of two SRAMs in a row are blocked, since a
flop there leaves no room for the clock tree's buffers beside it. The three
channels between the tiles carry links between the south strip and the SRAM
field. They carry a hard placement blockage, so neither the placer nor
repair or clock tree synthesis puts a cell there.

8.2.3 Macro slots
~~~~~~~~~~~~~~~~~

Every macro is placed by the floorplan script from the slot table. The
SRAMs stay in R0, so their pins face south. Tiles 0 to 2 are placed in R0
and tile 3 in MY, which puts its data pins on the west part of its north
edge, under the field east of the SRAM rows. The low SRAM of tile ``t`` is
``u_cstore<t>.g_sram[0]`` and the high SRAM ``u_cstore<t>.g_sram[1]``. The
slots are listed from west to east in the following table.

=====  ================  ================  ================
Row    Slot 0            Slot 1            Slot 2
=====  ================  ================  ================
C      logic             tile 3 low        tile 3 high
B      tile 0 high       tile 1 high       tile 2 high
A      tile 0 low        tile 1 low        tile 2 low
=====  ================  ================  ================

Slot ``k`` is centred over the data pins of tile ``k``, which span its
north edge east of the cluster buffer's halo, so the constants of tiles 0
to 2 run straight down and no SRAM's data crosses more than one SRAM row.
Tile 3's constants leave row C through its channel to the field east of the
rows and come down to tile 3's pins there, so they cross no other row. With
the slots at the first design's pitch of 824.48 um, tile 2's constants ran
about 400 um east in the band, and the probe of that placement overflowed
there (top-probe-1). Row C ends ``h`` below the core's north edge, and each
lower row stands ``h_s + 2h + r`` below the one above it. Each SRAM carries a
placement blockage over its halo, and the rows are cut there.

Each SRAM's pin registers (section 7) are placed by the flow after global
placement in the first rows below the SRAM's halo, each under its pin: in
the channel under rows B and C, and in the band's top rows under row A
(``flow/common/pin_registers.tcl``). Global placement had left the capture
registers of the row B SRAMs in the band, so that the macros' outputs crossed
row A (top-route-7). The reset synchronizer and its bypass multiplexer,
which synthesis names after no unit (the driver of ``compute_rst_n``), are
moved into the strip after global placement, which had drawn them into the
band and the field, and ``rst_n`` and ``compute_rst_n`` give their loads
above the strip a buffer of their own there (``TOP_STRIP_NETS`` and
``TOP_SPLIT_NETS`` in the top's flow configuration); the rest of the AHB
slave and the handshake stay where global placement puts them, since with
them moved as well the global route overflowed by 18,054 (top-place-26's
probe). Each unit's reset stage moves to the centre of the registers
that it resets, and its output feeds them through a tree of
``sg13g2_buf_4`` buffers with at most eight loads each, each placed at the
centre of its loads (``TOP_RESET_FANOUT`` and ``TOP_RESET_BUFFER``,
``flow/cleat_tf/reset_stages.tcl``): global placement had put all nine
stages together in the band, and the placement repair had fed each unit
through a chain of buffers up to 22 deep, behind which constant store 3's
registers missed recovery by 4.765 ns (top-full-17). The AHB slave's
scratch register and its clock gate are moved too,
with the logic on the paths from them to the strip's registers: global
placement had put 15 of its 32 registers in the band, the tree builder
cloned their clock gate there, and the gate's enable crossed the tile row
from a ``sg13g2_buf_1`` (558 fF, a slew of 3.7 ns, top-full-8). Signals are kept off Metal4 over
the SRAMs by a routing obstruction: the macro's signal pins are on Metal2 at
its south edge, and wires that the detailed router laid on Metal4 between the
macros' supply bars shorted the bars' via arrays under the Metal5 stripes
(top-route-7, 688 violations). Links cross a row on TopMetal1 or in the gaps
between the macros.

8.2.4 Keep-out
~~~~~~~~~~~~~~

The keep-out covers the die from ``0.85 W`` to ``W`` and from ``0.75 H`` to
``H``. It carries a placement blockage and routing obstructions on Metal1 to
TopMetal2, and the rows end at its edge, so it holds no cell, rail, strap or
wire. The merger is placed below it, beside the track pins.

8.2.5 Pins
~~~~~~~~~~

The pins are placed by region on the edges given in the following table.
Heights count from the die's south edge. Pins are at least one track apart.

=============================================  ======  ======================================
Ports                                          Edge    Span
=============================================  ======  ======================================
``clu_*``                                      west    top of the tiles to the top of row A's
                                                       halo
``trk_*``                                      east    top of the tiles to the keep-out
``scan_in``, ``scan_out`` ``[7t+6:7t]``        south   120 um centred on tile ``t``
``clk``, ``rst_n``, ``ahb_*``, ``scan_en``,    south   70 um east of tile 1's centre to
``scan_mode``, ``scan_*[30:28]``                       70 um west of tile 2's centre
=============================================  ======  ======================================

8.2.6 Power grid
~~~~~~~~~~~~~~~~

TopMetal1 straps of 2.2 um at a pitch of 151.2 um cross the die except the
keep-out, and they are the block's supply pins. The Metal1 rails of the
top's rows join them through via stacks. Each SRAM has four Metal5 stripes
of 3 um: VDD over its ``VDD!`` bars (0 to 38.8 um) and over its
``VDDARRAY!`` bars (45.5 to 118.8 um), and VSS twice over its ``VSS!``
bars. They are joined to those bars and to the TopMetal1 straps. The rest of
Metal5 over the rows is left to east-west links. The straps join each
tile's Metal5 supply pins with vias. TopMetal2 is left to the chip.

The first design's straps at 37.8 um took about a quarter of TopMetal1, the
only layer that crosses the tiles and the SRAM rows north to south, while its
drop was 0.37% of the 1.5% share. At 151.2 um the pairs take about 6%. On the
placed top of top-probe-1, with the straps as sources and the flow's default
activity (38 mW without a clock tree), the drop was 0.41% on VDD and 0.62% on
VSS. The sign-off figure with the chip's feed points and the workload's
activity is given in the README.

8.2.7 Scan chains
~~~~~~~~~~~~~~~~~

The top's flops form two compute chains on ``scan_in[29:28]`` and one
fabric chain on ``scan_in[30]``, stitched by location after global
placement. No chain ends on a synchronizer's first stage. Each tile's seven
chains pass through on ``scan_in[7t+6:7t]`` and ``scan_out[7t+6:7t]``.

8.2.8 Wire budget
~~~~~~~~~~~~~~~~~

For each cut (each tile boundary in the band above the tiles and in the
south strip, each SRAM slot of rows A and B, each row channel, the field
east of the rows and each channel between tiles), the wire budget counts the
wires of every link that crosses it and the usable tracks of each layer. A
layer's tracks are the cut's length over its pitch (0.42 um on Metal3 and
Metal5, 0.48 um on Metal2 and Metal4, 2.28 um on TopMetal1). Where cells
stand, half of Metal2 and Metal3 and 80% of the other layers are usable,
which leaves room for pin access. TopMetal1 loses the tracks of the straps,
and Metal5 over an SRAM the tracks of its four stripes. No cut may be used
beyond 70%.

The links are the hit bus (64 data bits and the end beat shared, a valid
pair and ``hit_room`` for each tile), the track links (67 wires a tile),
the constant links (138 wires a tile), the loader bus (43 wires shared and
34 for each store), the handshake between the fabric side and the loader
(83 wires), the settings and status (36 shared and 2 for each tile), the
merger's event counts to the status registers (66 wires) and the test,
clock and reset nets. The feeder, the loader and the control registers
stand in the band between tiles 1 and 2, the AHB slave and the handshake in
the strip, and the merger in the field east of the rows. The hit bus and
the loader bus reach every tile or store, so they cross every boundary
between their first and last load. The settings leave the band by the
channel between tiles 1 and 2 and run along the strip to each tile's south
pins, and the event counts cross the band at tiles 2 and 3. A band cut
counts Metal5 over row A too, less its stripes: the global route uses it for
east-west links, and row A's slots span every tile boundary. The band of
151.2 um and the strip of 52.92 um were sized as the smallest in whole rows
that kept every cut at 70% or less with the band's own layers and the
control registers in the strip (68% at the band's boundary of tiles 1 and
2); the control registers moved to the band after the tree (section 8.2),
and the band was not sized again. The budget is given in the following
table, written by ``flow/cleat_tf/wire_budget.py`` for the tile of section
8.1, which also fails when a cut is over 70%.

===================================  ===========  =====  ======  =====
Cut                                  Direction    Wires  Usable  Use
===================================  ===========  =====  ======  =====
band, tiles 0 and 1                  east-west      212     668    32%
strip, tiles 0 and 1                 east-west       42     163    26%
band, tiles 1 and 2                  east-west      316     668    47%
strip, tiles 1 and 2                 east-west       44     163    27%
band, tiles 2 and 3                  east-west      335     668    50%
strip, tiles 2 and 3                 east-west       42     163    26%
tile row, channel 1 to 2 and tile 2  north-south    131     430    30%
tile row, channel 0 to 1             north-south      4     430     1%
tile row, channel 2 to 3             north-south      4     430     1%
row A, slot 0                        north-south    141     992    14%
row A, slot 1                        north-south    141     992    14%
row A, slot 2                        north-south    141     992    14%
row B, slot 0                        north-south      0     992     0%
row B, slot 1                        north-south     77     992     8%
row B, slot 2                        north-south      0     992     0%
row C channel, east of slot 2        east-west      138     338    41%
row B channel                        east-west        0     338     0%
field east of the rows               north-south    215     909    24%
===================================  ===========  =====  ======  =====

A floorplan is judged on a global-route probe of its placed design before
the clock tree (``make top-probe``), with overflow allowed and no repair,
and goes on to the tree only with no overflow. The probes of revision A are
given in the following table.

=============  ==========================================  ========
Run            Floorplan                                   Overflow
=============  ==========================================  ========
top-probe-1    slots at the first design's pitch            5
top-probe-2    as top-probe-1, placement density 0.55       14
top-probe-3    slots over their tiles' data pins            0
=============  ==========================================  ========

8.2.9 Clock tree
~~~~~~~~~~~~~~~~

The top's clock tree is built by structure (``flow/cleat_tf/clock_macros.tcl``).
The tiles' and the constant SRAMs' clock pins leave the clock net before the
tree builder runs, so that it balances the top's registers alone; it
otherwise balances them against the latest macro sink, and with the tiles'
insertion delay read from their views it padded every register to about
4.9 ns at the slow corner. After the tree:

* a ``sg13g2_buf_16`` at the ``clk`` pin drives the register tree and a
  spine of ``sg13g2_buf_16`` repeaters, at most 600 um apart, in the south
  strip; each tile's clock pin has a driver of its own beside it, and a tile
  more than 0.05 ns ahead of the latest gets further stages beside its pin;
* ``sg13g2_buf_16`` stages between the pin's buffer and the register tree's
  root delay the registers until their mean arrival is the tiles' arrival
  plus the tile's insertion delay (2.37 ns at the slow corner, the midpoint
  of the view's clock tree paths of 2.10 and 2.64 ns), so that top and tile
  registers are clocked together;
* each constant SRAM's clock pin has a ``sg13g2_buf_16`` of its own beside
  the net where it is tapped: the first net up its read capture branch whose
  arrival leads the mean register arrival by the planned 0.8 ns (section 7)
  less the driver's delay, or the last net up that still drives fewer than
  eight loads;
* the subtrees whose registers all stand in the south strip leave the
  band's tree and hang on ``sg13g2_buf_16`` chains of their own from the
  pin's buffer, as deep as brings their registers to the mean arrival; a
  subtree behind a clock gate keeps its gate, whose clock pin takes the
  chain;
* each clock net that crosses the tile row has its driver at the foot of
  the nearest channel and its loads beyond behind a ``sg13g2_buf_16`` at the
  channel's mouth, so that it runs straight up the channel. This is done
  before the registers are aligned and again after, since the alignment's
  last stage takes over the ``clk`` pin's net, whose load in the band had
  stood 1.5 mm away across tile 1 (the router took that net round by the
  channel: 0.482 pF against 0.147 pF estimated, and 0.76 ns more delay to
  every register behind it, top-eco-9).

The tree is aligned on placement estimates. On the routed top the band's
tree comes later than those, and the strip's chains and the tiles' pads,
which are mostly buffer delay, less so. The ECO on the extracted top
(``flow/cleat_tf/eco_clock.tcl``) therefore first takes the alignment's
stages out again, from the pin's buffer on, one at a time, while the mean
register arrival stays more than 0.1 ns above the latest tile's arrival
plus the insertion delay, and head stages of the strip's chains whose
registers then stand more than 0.1 ns after the mean; it then adds
``sg13g2_buf_16`` stages beside each tile's clock pin until its arrival
plus the insertion delay, and at each strip chain's head until its
registers' mean, comes within 0.05 ns of the mean register arrival. Padding
the tiles alone had left the mean where the routes put it (4.242 ns,
top-eco-9); on that top's routed database the stages taken out bring it to
3.27 ns. Last, each leaf buffer whose registers begin more than the spread
target (0.5 ns) before the latest register gains ``sg13g2_buf_16`` stages
at its input while its own latest register stays 0.05 ns below the latest;
the late end, registers behind far-sink buffers, is left. On the same
database this took the spread from 0.652 to 0.467 ns with 60 stages.

Tree and hold buffers are legalized before the last setup repair. The
targets at the slow corner are given in the following table; the figures
are given in the README.

============================================  ========================
Item                                          Target
============================================  ========================
Mean register latency, top's registers        3.5 ns or less
Latency spread, top's registers               0.5 ns or less
Fanout of a gated-clock root                  8 or less (kit limit)
============================================  ========================

8.2.10 Checks
~~~~~~~~~~~~~

``flow/check_floorplan_top.py`` reads the floorplan and the placed database.
It requires an aspect ratio of 2 +- 0.05, ``U`` within 2 points of 52%
whatever sets the die (so revision A fails it, as a listed miss), tile
channels of at most 30 um under a hard placement blockage and holding no
cell, a strip and a band at least as given above, the slot table with each
tile in its orientation and tiles and SRAMs in R0, MX or MY, halos and
channels as above, an empty keep-out that is blocked on every metal layer,
TopMetal1 supply pins at the strap pitch and four Metal5 stripes over every
SRAM, pins on their edges, and chains of at most about 1,000 flops in one
clock domain each.

8.3 Tile port budgets
---------------------

Each tile port connects to a register of the top across the channel: the
feeder's output register, the constant store, the merger or the control
registers. A
port budget is the part of the period that the top takes outside the tile.
It holds the top register's clock to output (about 0.45 ns at the slow
corner), the wire between that register and the tile's pin, and any logic
of the top on the path. The tile keeps the period less the budget and the
setup uncertainty. Budgets count from the mean clock arrival at the tile's
registers, and every minimum delay is 0.

The mission-mode budgets are given in the following table, in ns of the
7.142 ns period.

====================================================  ======  ======  ========================================
Ports                                                 Input   Output  Reason
====================================================  ======  ======  ========================================
``hit_valid``, ``hit_data``, ``hit_last``             4.0             feeder's conversion register and one
                                                                      bus of up to 2 mm to all four tiles,
                                                                      into the tile's pin register
``hit_room``                                                  4.0     wire of up to 2 mm to the feeder's
                                                                      ``clu_ready`` register and its AND
``trk_ready``                                         3.0             merger select from its registers
``trk_valid``, ``trk_data``, ``trk_last``                     3.5     wire to the merger's input register
``cst_valid``, ``cst_data``                           3.5             output register at the constant macro,
                                                                      up to about 600 um away
``cst_req``, ``cst_addr``                                     3.5     wire to the input register at the macro
``cfg_layer_min``, ``cfg_chi2_cut``, ``cfg_sector``   1.5             control registers in the south strip
``sts_ready``, ``sts_idle``                                   2.0     status register in the south strip
``scan_en``, ``scan_mode``, ``scan_in``               2.0             held by case analysis, no timed path
``scan_out``                                                  2.0     held low by ``scan_en``, no timed path
====================================================  ======  ======  ========================================

In shift mode every input and output except ``clk`` and ``rst_n`` has a
budget of 10 ns of the 40 ns shift cycle. In both modes ``rst_n`` is
asynchronous and has no hold check. In mission mode it passes the tile's own
reset synchronizer and is bounded to 7.142 ns from the pin. In shift mode it
reaches the flops directly and is held to the tile's share of the reset
bound (section 5.1). Inputs are driven by
``sg13g2_buf_4``. Outputs are loaded with 10 fF, and ``trk_`` outputs with
20 fF.

9. Power
========

The tile grid uses Metal1 rails, Metal4 and Metal5 straps and Metal5 pins.
The top grid uses TopMetal1 straps over the whole die except the keep-out,
Metal5 stripes over the SRAMs' Metal4 supply bars, and Metal1 rails. The
chip's TopMetal2 straps are assumed to cross the block every 150 um and feed it
there. The 3% static drop is shared as 1.5% in a tile and 1.5% at the top.
The pitch of the top's TopMetal1 straps is set from the top's 1.5% with
margin, at 151.2 um (section 8.2.6). Over each SRAM the grid keeps only the
four Metal5 stripes that lie over the macro's three Metal4 supply bars
(``VDD!``, ``VDDARRAY!`` and ``VSS!``).

11. Constant-set format
=======================

Constant sets are handed off as plain text, which the reference model reads
and writes. A file holds any number of sets, each a block of ten lines. Blank
lines and any text after ``#`` are ignored, and fields are separated by
spaces. The lines of a block are given in the following table.

=====================================  ==========================================
Line                                   Contents
=====================================  ==========================================
``set S eta E pattern P``              header, with ``S = 9 * E + P``
``tile T set S eta E pattern P``       header of a set for tile ``T`` alone
``offsets`` and 8 integers             offsets of rows 0 to 7 (word 0)
``column J`` and 8 integers            column ``J`` of rows 0 to 7 (word ``1 + J``)
=====================================  ==========================================

The header comes first and is followed by the offsets line and the column
lines for ``J`` = 0 to 7 in order. Every value is a signed decimal integer from
-32768 to 32767. Offsets are in parameter units and column values are the raw
constants with 12 fraction bits, so 4096 stands for 1.0. A set without a tile
is loaded into all four tiles. An example block is shown below.

.. code-block:: text

   set 0 eta 0 pattern 0
   offsets      -2048       0   -2048   -1024     512       0       0       0
   column 0      512   -5097    2742   -1655  -12871    4980   -3967    4379
   column 1      512   -4369    2423   -1382  -11051    2537    2316   -5955
   column 2      512   -1456    1149    -290   -3769   -3477    5463    -587
   column 3      512    -728     831     -17   -1948   -4041    2951    2163
   column 4      512     728     193     529    1692   -4041   -2951    2163
   column 5      512    1456    -125     802    3513   -3477   -5463    -587
   column 6      512    4369   -1399    1894   10795    2537   -2316   -5955
   column 7      512    5097   -1718    2167   12615    4980    3967    4379

Word ``w`` of set ``S`` is stored at constant word ``9 * S + w`` of its tile
and is loaded in four quarter-word writes at
``0x4000 + tile * 0x1000 + (9 * S + w) * 0x10 + sram * 8 + half * 4``. Each
write carries two rows as 16-bit two's complement values, which are listed in
the following table.

======  ======  ==============  ==============
sram    half    Bits 15:0       Bits 31:16
======  ======  ==============  ==============
0       0       row 0           row 1
0       1       row 2           row 3
1       0       row 4           row 5
1       1       row 6           row 7
======  ======  ==============  ==============

The model writes a set word by word from word 0 and each word in the order of
the table, so a set takes 36 writes in each tile that it is loaded into. A
fit reads all nine words of its set, so a set must be loaded in full before an
event uses it. Rows of an SRAM that were never written are unknown after power
up.

12. Derivations
===============

12.1 Azimuth bins per row
-------------------------

The azimuth bins per row may lie between 12 and 24, and were set once from
the first synthesis to bring the tile nearest its estimate of 18,000 cells.
The flow's synthesis of the tile with ``NBINS`` = 16 gave 39,217 cells, of
which 6,873 were buffers and 5,242 flops. Unit synthesis of the tile's
modules gave 22,650, 25,280 and 30,590 cells at 12, 16 and 24 bins. Every
setting lies above the estimate, so ``NBINS`` = 12 is the nearest. The
estimate counted about 2,900 flops, and the tile holds about 5,000 at 12
bins: the two capture banks (776), the output FIFO and record staging of the
fit (1,673) and the accumulator (768) account for most of the difference.
The input FIFO adds 48 entries of 33 bits (1,584 flops) and its pin
register, so the tile holds about 6,500 flops, and the top about 4,300
fewer without the feeder's FIFOs.

12.2 Tile input FIFO
--------------------

``hit_room`` must keep a reserve for the beats that are already on their
way when it is computed. The count that loads ``hit_room`` at the end of a
cycle reaches ``clu_ready`` through two registers, so ``clu_ready`` still
follows the previous count in the next cycle and the new one only in the
cycle after. A high ``hit_room`` therefore admits five beats that the count
does not hold yet: the beats in the feeder's input and conversion registers,
the beat in the tile's pin register, the beat that the source sends in the
next cycle and the one that the newly loaded ``clu_ready`` admits. Each
carries up to two words. An end beat among them takes a beat slot and one
entry, so it adds nothing. When the fifth admitted beat is a last beat,
however, its end-of-event beat comes in the slot after it, in which
``clu_ready`` is low whatever ``hit_room`` says, and takes an eleventh
entry. The reserve is therefore 11 entries (``HIT_LINK_RESERVE``). With a
reserve of 10, one sector's events of 4 to 20 beats at full rate wrote into
the full FIFO (bench run ``short_sector``).

The depth is set by the worst order that the link allows, two consecutive
events sorted by sector in opposite order (sectors 3, 2, 1, 0 and then 0, 1,
2, 3). Tile 0 then receives the 48 hits of the first event, its end beat and
the 48 hits of the next, 97 words in 49 beats, while it reads one word a
cycle. Its backlog grows by about 48 words. With 48 entries less the reserve
of 11, 37 words are usable, so the source is stalled for about 11 cycles at
each such crunch. A repeated pair of events has one crunch an event, and the
unstalled stream takes 97 beats an event, so the order stays within 112
cycles an event. One sorted event alone needs about 21 words.

The measured rates are given in the following table: with the first
design's 30-word FIFOs in the feeder, which missed the limit on the
alternating order, with a reserve of 10 entries (run bench-revA), and with
the reserve of 11 that the RTL uses (run bench-reserve).

==========================  =====  =============  ==========  ==========
Order                       Limit  First design   Reserve 10  Reserve 11
==========================  =====  =============  ==========  ==========
Mixed sectors (workload)    112    98             98          98
Sorted by sector            112    105            98          98
Alternating sorted order    112    126            109         111
==========================  =====  =============  ==========  ==========

12.4 Compute reset and the SRAMs
--------------------------------

The constant macros need their address held about 0.85 ns and their data and
mask 1.05 ns after the clock at the slow corner. An asynchronous clear of the
pin registers at an arbitrary time can break that window. With the assertion
synchronized, the clear is launched by a clock edge like any other data and
static timing checks it at the macro pins.
