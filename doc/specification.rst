Lanarkite-SF stub finder specification
======================================

The stub finder pairs hits of the inner and outer sensor layers of one
tracker module into stubs. It takes eight 32-bit hit lanes, buffers each lane
by crossing in its own two-port SRAM, replays every crossing into four
matching tiles, and sorts the stubs of each crossing into eight time slices
before they leave on one 48-bit valid/ready stream. A 96-bit readout bus
passes through the four tiles from west to east. The block runs on one clock,
``clk``, at 137 MHz (7.30 ns) in IHP SG13G2.

The design has two levels. ``stub_finder`` is the top. ``stub_tile`` is
hardened once and placed four times, ``u_tile0`` to ``u_tile3`` from west to
east. Region r (0 to 3) owns columns 256r to 256r+255 of both layers and is
served by tile r, inner lane r and outer lane r. Lanes are numbered 0 to 3 for
the inner lanes and 4 to 7 for the outer lanes, in the order of the header's
lane masks.

The ports, word formats and register addresses are given in *Stub finder
interface*.

Sizing parameter
----------------

``WINDOW_DEPTH`` is the number of own window entries per tile and the size of
one lane slot in words. It is a package constant in ``rtl/stub_finder_pkg.sv``
(planned 32, accepted 24 to 48). It is set to 24, the depth that brings the
tile nearest its planned 15,000 cells. Every figure below that depends on it
is given for 24 and, in brackets, for the planned 32.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Quantity
     - Rule
     - At depth 24 (32)
   * - slots per lane SRAM
     - floor(256 / depth)
     - 10 (8)
   * - half ring H
     - floor(slots / 2)
     - 5 (4)
   * - words per slot
     - depth
     - 24 (32)
   * - own window entries per tile
     - depth
     - 24 (32)
   * - boundary entries per tile
     - 2 sides x 2 banks x 8
     - 32 (32)
   * - entries compared per outer hit
     - depth + 16
     - 40 (48)
   * - peak inner or outer hits per crossing and region
     - depth
     - 24 (32)
   * - most stubs per crossing
     - 4 tiles x depth x 2
     - 192 (256)
   * - sorter crossing queue
     - slots + 2
     - 12 (10)

Hit lanes
---------

Each lane carries, for every crossing, its hits followed by one
end-of-crossing marker. A word is taken in every cycle in which its valid bit
is high. There is no backpressure. A hit's own crossing field is stored in the
lane SRAM but is not used. The crossing that a hit belongs to is the one that
the next marker on its lane closes. Configuration words and reserved control
words are not hits, so they never open a crossing.

Crossing numbers
~~~~~~~~~~~~~~~~

Inside the block every crossing has an 8-bit extended number. Two extended
numbers are compared by their 8-bit difference taken as a signed number.

A writer extends a marker's 4-bit number n against its lane's last closed
crossing L and the scheduler's next crossing R. If n equals (L+1) modulo 16
and L+1 is no more than 8 crossings behind R, the marker closes L+1, however
far the lane has run ahead during an output stall. Otherwise the lane is out
of step and the marker is read in the window of 16 crossings that starts 8
crossings before R. It then closes the crossing x in R-8 to R+7 with x modulo
16 equal to n.

After reset the scheduler has no next crossing until the first marker arrives
on any lane. If that marker has number n, R becomes n+1. Where several lanes
give their first marker in the same cycle, the lowest-numbered lane decides.
The first marker of each lane only sets its L, read in the window R-8 to R+7.
The first crossing that the block releases after reset is therefore n+1, and
no crossing is released empty merely because the block has just left reset.

Lane writer
-----------

Each of the eight lanes has a crossing writer that stores its hits in the
lane's SRAM through port A.

* After reset a writer ignores its lane up to and including the lane's first
  marker, so that it starts on a crossing boundary.
* The SRAM is a ring of ``floor(256/WINDOW_DEPTH)`` slots. Slot s starts at
  address s x ``WINDOW_DEPTH``. A slot holds the hits of one crossing.
* A crossing opens with its first hit and takes the next free slot. If none
  is free, the whole crossing is dropped on that lane.
* A marker with no hit before it closes an empty crossing. It takes a slot
  like any other crossing, so the lane is not marked missing.
* An outer writer stores hits at the slot's addresses 0 upwards, in arrival
  order.
* An inner writer stores boundary hits at the bottom of the slot (addresses 0
  upwards) and the other hits at the top (addresses ``WINDOW_DEPTH``-1
  downwards). A boundary hit is one within 8 columns of the region's west
  edge (column bits 7:0 below 8) or east edge (bits 7:0 at 248 or above).
  Region 0 has no west boundary and region 3 no east boundary. Only the first
  eight boundary hits of each side are stored at the bottom. Further boundary
  hits are stored at the top as own hits. The lane's boundary flag is set by
  a boundary hit that arrives when eight hits of its side are already stored
  at the bottom, whether or not the slot has room for it.
* Once the bottom and top meet, the slot is full. Further hits of the
  crossing are dropped and the slot is flagged as overflowed.
* The marker closes the crossing. The writer records the extended number as
  its last closed crossing L, also for a crossing that it dropped.
* A closed crossing whose number is older than R is discarded at once.

A slot descriptor holds the extended crossing number, the number of stored
hits, the boundary counts by side (inner lanes), the overflow flag and the
boundary flag. The ring pointers tell which slots are closed. Slots are freed in ring order once their
feeder has read their last word.

The slot address of an inner hit is also its window entry index in the tile.
The feeder sends the index with the hit, so the order in which hits are
replayed never changes which entries match first. The feeder also sends the
slot address of an outer hit in the same field, which the tile ignores.

Crossing scheduler
------------------

The scheduler releases crossings in order of extended number, starting from
R. Crossing R is released once every lane has closed R or a later crossing,
or once any lane has closed R+H or later (so that it is more than half the
ring ahead). A lane whose oldest closed slot holds R takes part with that
slot. A lane with no closed slot for R takes part with no hits, and the
header sets the lane's bit in the missing mask. A lane that is still writing
R when R is released by the half-ring rule is excluded in this way, and its
slot is discarded when the lane closes it. A slot older than R at the head of
a ring is discarded.

The lane status is registered before the scheduler reads it, because the
writers and feeders are spread along the die, and the writers and feeders act
on a release or a resync one cycle after the scheduler decides it. The
scheduler therefore releases at most one crossing every other cycle, and the
block reaches full rate only with at least two hits per tile per crossing.
After a resync the scheduler decides nothing for two cycles.

Each writer keeps its own copy of R and takes the start decision itself, so
that a first marker in the start cycle is read around the start crossing
without a round trip through the scheduler. The lane receivers decode the
markers at the lane ports and register two values beside the lane words:
whether any lane has a marker, and the number of the lowest such lane. The
scheduler and every writer start from these registers, which adds no cycle.
In a writer they reach only its started flag, its copy of R and the last
closed crossing of a first marker, and not the commit or the slot counts,
because the writers are placed beside their SRAM columns up to 2 mm from the
receivers.
The registered lane number has no reset: it is loaded in every cycle and
read only while the registered marker, which has one, is set. In the
functional mode the lane receivers and crossing control are equivalent to
those that decoded the start from the registered lane words, for every
power-up value of that register, after a reset of at least four cycles
(``make proof``, ``tb/formal/start_decision.py``, which lists what the proof
assumes).

If a lane's last closed crossing is 32 or more ahead of R, the scheduler
resynchronizes. It discards every closed slot that has not been released, on
every lane, and sets R to that lane's last closed crossing plus 1 (the lowest
such lane decides). The crossing open on each lane and the crossings already
in the feeders are kept. The next released header has the resync flag set.
The crossings skipped produce no output.

Each released crossing is given to all four feeders and to the stub sorter.
The scheduler releases a crossing only when every feeder and the sorter have
room for it. A feeder counts every released crossing, also one that its tile
skips, until the crossing before it is done. At most two released crossings
are therefore ever unfinished, and a tile runs at most one crossing ahead of
the slowest tile.

Tile r takes part in a crossing when inner lane r or outer lane r has at
least one hit in it. The scheduler keeps a bank bit for every tile, 0 after
reset, which flips after every crossing that the tile takes part in. The bit
in force when a crossing is released is the bank that the tile's boundary
lists use for it.

Between the scheduler and the sorter, ``crossing_valid`` does not depend on
``crossing_ready``. It can fall without a transfer in the cycle in which a
resync is decided. The sorter's ``crossing_ready`` is registered and exact.

Feeder
------

Feeder r replays each released crossing into tile r through port B of lanes
r and 4+r. It sends the boundary hits first, then the other inner hits, then
all outer hits, one hit per cycle, and flags the last hit of the crossing. A
crossing in which the tile does not take part is skipped without a cycle. The
feeder leaves no idle cycle between crossings or between the inner and outer
phase unless ``hit_ready``, a configuration copy or a rule below holds it.

Inner boundary hits are forwarded to the neighbor on their side only when the
neighbor has outer hits in the same crossing. The feeder marks such a hit
with the side, its position in the neighbor's list (0 to 7, in slot order
among the hits of that side) and the neighbor's bank bit for the crossing.

Crossing protocol
~~~~~~~~~~~~~~~~~

The feeders follow these rules. Cycle numbers are the cycles in which a hit
is presented at the tile's ports.

1. A feeder sends its first outer hit of a crossing no earlier than one cycle
   after the last inner hit that reaches its array for that crossing, its own
   and those that its neighbors forward to it.
2. A hit forwarded to neighbor n for crossing c is sent only while c is n's
   current crossing (the oldest one that n takes part in and has not
   finished) or the next one that n takes part in. In the second case it is
   written into n's other bank, which n cleared when it finished the crossing
   before its current one.
3. A feeder whose forwarded hits are held by rule 2 at the start of its inner
   phase sends its non-boundary hits first.
4. The last hit of a crossing is flagged ``hit_last``. It is an outer hit if
   the tile has outer hits in the crossing, else an inner hit.

Each feeder judges its neighbors by their state of one cycle before, which
only makes rule 1 wait longer. Because at most two released crossings are
unfinished, rule 2 always holds when a feeder reaches a crossing. Rule 3 never applies in this design, and
boundary hits always go first.

Configuration
~~~~~~~~~~~~~

Configuration writes are in-band control words on inner lane 0. The words
that arrive between two markers form one packet. The decoder writes an image
of the registers in the top as the words arrive. When the marker of crossing
c arrives, the packet becomes pending. A packet that arrives during crossing
c applies from c+1, or, where c+1 has already been released when the marker
of c arrives (inner lane 0 behind the leading lane by the half ring or more),
from the first crossing released after that marker, in every tile. That
crossing is the packet's effective crossing e.

A feeder copies the image into its tile over the tile's configuration port,
as 44 writes in consecutive cycles (addresses 0x00 to 0x22, 0x24 to 0x2B and
0x30, with the tile's own region offset at 0x30). Narrow registers are sent
zero-extended. A feeder copies in two cases:

* before it starts the first crossing numbered e or later,
* while its queue is empty, once the effective crossing has been released
  (this flag is kept once set, and it is also set by a resync).

A feeder never copies in the middle of a crossing that it has started. The
copy starts at least six cycles after the tile's last hit, and the tile's
next hit follows the last write by three idle cycles. No crossing starts in
the first cycle in which a packet is pending, because the feeders see the
decoder's flags one cycle late. Feeders that are
waiting when a copy starts are served by the same pass. A feeder that asks
later waits for the next pass. When all four feeders have copied, the packet
is no longer pending.

A packet that starts while an earlier one is pending is dropped whole, and
the next released header sets the config-dropped flag. A packet that starts
in the cycle right after the closing marker of a packet that became pending
is dropped in the same way. The time that a packet stays pending grows with
the backlog of closed crossings in the rings, up to the ring depth. Leave more crossings
between packets than the backlog that your traffic can build, to avoid a
drop. Words before the first marker after reset are ignored. Configuration
words on other lanes and reserved control words are ignored on every lane.

Tile
----

Pipeline
~~~~~~~~

A hit presented at the tile's ports in cycle k moves as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Outer hit
     - Inner hit
   * - k
     - port register
     - port register
   * - k+1
     - walk correction
     - walk correction, forwarded copy into the link register
   * - k+2
     - match bounds into the duplicated broadcast registers
     - carried, the neighbor registers the forwarded copy
   * - k+3
     - compare with every valid entry, ranking within groups of eight entries
     - written into its entry at the end of the cycle, and so is the
       forwarded copy in the neighbor
   * - k+4
     - select the two lowest-indexed matches over the groups and gather their
       column and time, gate thresholds formed
     -
   * - k+5
     - bend, half-sum and gate compares, stub FIFO written
     -
   * - k+6
     - first stub at the port
     -
   * - k+7
     - second stub at the port
     -

The tile never stalls once it has taken a hit. The latency from an outer hit
at the ports to its second stub at the ports is 7 cycles with an empty FIFO
and ``stub_ready`` high. The match bounds are held in one copy per group of
eight entries, to limit the fanout of the broadcast.

Walk correction
~~~~~~~~~~~~~~~

The corrected time is the fine time less the walk entry of the hit's layer
at ToT[5:2], a 12-bit signed value (-1023 to 2047).

Window array
~~~~~~~~~~~~

The array has ``WINDOW_DEPTH`` own entries (indices 0 up), then eight west
entries, then eight east entries. Each boundary list has two banks of eight.
An entry holds a column and a corrected time and is valid for the crossing
in progress only. An own inner hit is written at its index. An index at or
above ``WINDOW_DEPTH`` is not written. A forwarded copy from the west neighbor
is written into the west list at its position and bank, and one from the east
neighbor into the east list. Forward flags on outer hits are ignored.

At the end of the compare cycle of the hit flagged last, the tile clears its
own entries and its active banks, and the other banks become active. The
clear wins over that hit's own write and over a forwarded copy into an active
bank in the same cycle. A forwarded copy into the other bank in that cycle is
kept. The gather reads entry data, which the clear leaves alone, and it uses
the bank that was active in the compare cycle. Bank 0 is active after reset,
as the scheduler's bank bit is 0.

Matching
~~~~~~~~

For an outer hit at column C and corrected time T, with the region's offset
O, half-width W and window V, the bounds are C-O-W and C-O+W as 12-bit
signed values, and T-V and T+V as 13-bit signed values. Entry e with column
c and time t matches when it is valid, C-O-W <= c <= C-O+W and
T-V <= t <= T+V, every compare signed.

Stubs
~~~~~

The two lowest-indexed matching entries become stubs, the lower one first.
For an entry with column c and time t:

* bend = C - O - c (6-bit signed),
* stub time = floor((t + T) / 2) (12-bit signed),
* the stub is kept if, for some enabled gate g, low(g) <= stub time <= high(g).

The lower entry's stub has rank 0 and the other rank 1. If the gates drop the
rank-0 stub, the rank-1 stub keeps rank 1 and reaches the port in k+6. After
the hit flagged last has passed cycle k+5, the tile writes an end marker into
its FIFO behind that hit's stubs. The tile sends one end marker for every
crossing that it takes part in.

Stub FIFO and hit_ready
~~~~~~~~~~~~~~~~~~~~~~~

The stub FIFO holds 32 entries, counting the output register. It takes up to
three writes per cycle (two stubs and an end marker). ``hit_ready`` is
registered.

In every cycle the tile adds the FIFO's occupancy and the entries that the
hits at its ports and in stages k+1 to k+4 can still write (two for an outer
hit and one more for a hit flagged last), plus the matches found and the end
marker due in stage k+5. The hit at the ports is counted in the same cycle.
The matches of stage k+5 are counted before the gates. ``hit_ready`` is high
in the next cycle if the sum is at most 17. A hit is allowed in cycle x if
``hit_ready`` was high in at least one of the cycles x-4 to x. Five more hits
can therefore follow a high decision, each with up to three entries, and
17 + 5 x 3 = 32. The 17 entries below the threshold hold the backlog of an
outer phase while the merger serves the other tiles, so that a burst of stubs
does not stop the next inner phase. ``hit_ready`` is 0 during reset and in the
first cycle after it.

Links and readout
~~~~~~~~~~~~~~~~~

The sender drives each link from its link register and the receiver
registers it, so a link takes one cycle. Link data is loaded every cycle and
is undefined while its valid bit is low. The exception is the time after a
reset. When every feed input is 0 from the last three cycles of the reset
until the first hit, as the top's feeders drive them, link data is 0 until
that hit. The readout stage registers
``readout_in`` once, so the bus takes exactly four cycles from the top's
``readout_in`` to its ``readout_out``.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

The tile uses its registers in three stages: the walk tables in k+1, the
offset, half-width and window in k+2, and the gates in k+4. A write at the
tile's configuration port in cycle w applies to every hit presented in cycle
w or later. A write must not be presented in cycles k+1 to k+4 of a hit,
which would then see old and new values. The feeder's copy rules above meet
this. ``test_mode`` reaches no cell of the tile.

Stub sorter
-----------

Each tile feeds a two-entry buffer in the top. Its ``stub_ready`` comes from
a flop and falls only when the buffer is full. The merger takes one stub or
end marker per cycle from the four buffers in work-conserving round-robin
order, starting after the last winner. End markers take a grant like stubs.

Every released crossing takes the next stub SRAM in turn, also a crossing in
which no tile takes part. The two SRAMs alternate strictly, SRAM 0 first after
reset, and each is freed after the last read of its crossing. A tile can
therefore run one crossing ahead of the others. A tile's stubs and end
markers belong to the crossings that it takes part in, in order. A crossing
is complete when every tile that takes part in it has sent its end marker.

The slice of a stub is 0 for a negative stub time, else bits 10:8 of the
stub time. Stubs are written at consecutive addresses. Bits 47:8 of an SRAM
word hold bits 39:0 of the output stub word, and bits 7:0 hold the address of
the previous stub of the same slice. The merger keeps a count and a last
address per slice. A crossing holds up to 256 stubs in any mix of slices, and
further stubs are dropped and counted. At depth 24 a crossing has at most 192
stubs, so this drop and the saturation of its count are not reached.

The reader takes complete crossings in release order. It sends a header word,
then walks each slice's list from its last stub, slice 0 first, one word per
cycle. The pointer field of each read goes from the SRAM output through one
multiplexer to its address pins. Within a slice, stubs leave in reverse order
of arrival, which depends on the tiles' timing. The order of stubs within a
slice is therefore free, and only the set of stubs in each slice is
specified.

The output stage holds five words, the head register and four more. The
reader issues a read only while every word in flight has room. The first stub
of a crossing leaves at least four cycles after its header is decided. A new
header waits until the previous one is two stages along, so back-to-back
empty crossings take three cycles each. After an output stall a pointer walk
resumes from the captured pointer one cycle later.

Drops and flags
---------------

Dropped hits set flags only. The header has no count of them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - What is lost
     - Flag in the header
   * - no free slot when a crossing opens on a lane
     - the crossing on that lane
     - lane's missing bit
   * - lane not closed when its crossing is released by the half-ring rule,
       or a crossing closed after R has passed it
     - the crossing on that lane
     - lane's missing bit
   * - more than ``WINDOW_DEPTH`` hits on a lane in one crossing
     - the hits past the slot's end
     - lane's overflow bit
   * - a boundary hit of an inner lane that arrives when eight hits of its
       side are already stored at the bottom, whether or not the slot has
       room for it
     - nothing while the slot has room, the hit is stored as an own hit and
       is not forwarded
     - lane's boundary bit
   * - a lane 32 or more crossings ahead of R
     - every closed crossing not yet released
     - resync, in the next header
   * - a packet that starts while another is pending
     - the packet
     - config dropped, in the next header
   * - more than 256 stubs in a crossing
     - the stubs past 256
     - stubs dropped (unreachable at depth 24)
   * - a stub outside every enabled gate, a third or later match
     - the stub
     - none

Reset
-----

``rst_n`` is active low. Its assertion is asynchronous. At the top it is
synchronized by two flops, and the synchronized reset drives the whole block,
tiles included. There is one clock and one reset, so no part of the block is
ever reset alone. With ``test_mode`` high, ``rst_n`` bypasses the
synchronizer.

Let c be the cycle in which ``rst_n`` rises. Lane words are ignored in cycles
c and c+1 and are taken from cycle c+2. ``stub_valid`` is low during reset
and in cycles c to c+2, and ``stub_ready`` is not read while it is low. Every
functional output of the top and of the tiles is 0 during reset, and
``stub_data`` stays 0 until the first word leaves after reset. The readout
stages take ``readout_in`` from cycle c+2. In the shift mode, where ``rst_n``
bypasses the synchronizer, every cycle count after reset is two cycles
shorter. The SRAM contents are not reset. Every slot and stub list is empty
after reset.

A reset during traffic can lose every crossing that has not yet left. No word
of a crossing from before the reset leaves after it.

The minimum reset is four cycles of ``clk`` with ``rst_n`` low. Two cycles
clear the synchronizer's flops, and two more make sure that the asynchronous
assertion has reached every flop of the tiles through the reset tree at the
slow corner.

Throughput
----------

The peak rate is one hit per tile per cycle, 4 / 7.30 ns = 547.9 Mhits/s,
reached while each feeder has a closed crossing waiting and the regions are
equally loaded. A tile whose neighbor is far behind waits for the neighbor's
forwarded hits, so unequal loads give less.

The top bench measures rates over a window of crossings whose first and last
crossings are identical in structure, so the figure is not biased by the
endpoints. The figure is the number of hits of the window's crossings after
the first, divided by the time between the headers of the first and the last
crossing.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - Load
     - Bound
   * - top bench workload run (``FIGURE mhits_per_s``)
     - 15 inner and 15 outer hits per region and crossing, about one stub per
       seven hits, two boundary hits per inner side, with a backlog in the
       rings
     - the peak rate, with the sign-off goal of at least 548 Mhits/s
   * - top bench random run
     - 3 to 21 hits per lane and crossing, drawn uniformly
     - none, recorded beside the peak
   * - top bench alternating run
     - regions alternate between 15 and 4 hits per lane from crossing to
       crossing, neighbors in opposite phase
     - none, recorded beside the peak

Lane occupancy is the fraction of cycles in which a lane carries a word
(hits and marker). Under random region loads of 3 to 21 hits per lane and
crossing, the block sustains a lane occupancy of 45% without loss. This is the
load of the top bench's occupancy run, in which no crossing may lose a lane.

Floorplan
---------

Outline
~~~~~~~

The die is 4,254.24 x 1,409.94 um (3.02:1), as placed in the run record
*Top routing, first pass*. From south to north it holds the tile row, the
lower logic channel, the lower SRAM row, the upper logic channel and the
upper SRAM row. Every band is a whole number of 3.78 um rows, and the core is
inset by 23.04 um at the west and east edges and by 22.68 um at the north and
south edges, which keeps the core corner on the track grid.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Band, south to north
     - Height
     - Derivation
   * - tile row
     - 850.50 um
     - 225 rows, one more than the tile's 224 rows (846.72 um), see below
   * - lower logic channel
     - 136.08 um
     - 36 rows, writers, read registers and feeders of the lower row, the
       scheduler, merger, decoder and lane receivers
   * - lower SRAM row
     - 139.86 um
     - the 2P SRAM's 136.97 um, rounded up to 37 rows
   * - upper logic channel
     - 98.28 um
     - 26 rows, writers, read registers and feeders of the upper row
   * - upper SRAM row
     - 139.86 um
     - as the lower row

The plan gave each logic channel about 80 um. At that height the placed cell
area would fill 91% of the channels, so the flow uses the heights above.

The width is set by the SRAM array, 4 x 862.83 + 596.48 + 2 x 80 =
4,207.8 um, which is wider than the tile row. The column gaps are 160 um
rather than the plan's 80 um, because 888 nets cross the lower SRAM row
between the two channels and 80 um gaps overflowed the global route by 1,668
(run record *Top routing, first pass*). The row ends beside the outer tiles
are blocked for cells but for a strip of 20.16 um beside each outer tile.

Tile size
~~~~~~~~~

Four tiles and three channels of 20.16 um make a row of 3,793 um with the
tile width of 933.12 um, which keeps the tile row well inside the array. The
core is 923.52 um wide, inset by 4.80 um at the west and east edges and by
one row at the north and south edges. Its height follows from 50%
utilization of the synthesized cells, with every flop counted at the area of
its scan twin. At depth 24 that area is 387,275 um2 (run record *Tile clock
tree and routing*, run G), so the core needs 774,550 um2 / 923.52 um =
838.7 um, rounded up to 222 rows, and with the two margin rows the tile is
933.12 x 846.72 um (224 rows). Port, repair and hold buffers
bring the placed utilization to 53.1% and, after the clock tree and repair,
to 60.1%.

The top's floorplan script divides the tile height by the row height in
floating point, and 846.72 / 3.78 comes out a little over 224, so the tile
row is 225 rows high. The spare row lies between the tiles and the lower
logic channel, and the placer uses it for channel cells (91 cells in top run
AA). It is left in place, because the routed top was built on it.

Channels and macro array
~~~~~~~~~~~~~~~~~~~~~~~~

The tiles sit in one row along the south edge, centred, each placed R0, with
channels of 20.16 um (42 sites) between them, within the limit of 25 um. The
tile pitch of 953.28 um is a whole number of sites, so every tile lands on the
same tracks. The channels are blocked for cells, and only straight wires
between aligned pins cross them.

The ten SRAMs form an array of two rows and five columns, each macro R0 with
its pins facing south. The column pitch of 862.83 um is the 2P SRAM's width
of 702.83 um plus two halos of 80 um, and a keep-out of two rows lies under
each macro's pins. Region r's outer-lane SRAM (upper row) and inner-lane SRAM
(lower row) are in column r. The stub SRAMs are in column 4, at the east end
near the stub port, ``u_stub_ram0`` in the lower row. A pair therefore lies
only partly over its tile.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Edge
     - Layer
     - Top ports
   * - west
     - Metal3
     - inner lanes beside the lower logic channel and outer lanes beside the
       upper one, both in the upper half of the die, then ``readout_in`` in
       the tile band, each bit on the track of tile 0's matching pin
   * - east
     - Metal3
     - stub stream beside the lower logic channel (upper half), and
       ``readout_out`` in the tile band, each bit on the track of tile 3's
       matching pin
   * - north
     - Metal2
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``, in the SRAM column gap nearest the middle of the edge

The tile's west and east edges carry the links and the readout bus on Metal3,
at a spacing of 4 tracks (1.68 um), in a band of 150 pairs centred on the
edge. Every east pin lies on the same Metal3 track as the west pin of the
neighbor that it connects to. The north edge carries the feed, stub,
configuration, clock, reset and scan pins on Metal2 and Metal4 alternately,
at a spacing of 2 tracks (0.96 um). The run record *Top placement, first
pass* found 642 of 642 channel nets aligned and straight, and
``make own-checks`` (``own-pin-alignment``) finds the same on the placed top
of run AB.

Power grid
----------

The 3% static drop of the requirements is shared out with 1% in the tile and
2% in the top, because the drops of the two levels add.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Level
     - Layer
     - Use
   * - tile
     - Metal1, 0.44 um
     - cell rails
   * - tile
     - Metal4, pairs of 1.60 um, 75.60 um pitch
     - straps between the rails and Metal5
   * - tile
     - Metal5, pairs of 2.40 um, 37.80 um pitch
     - straps, which are the tile's supply pins
   * - top
     - Metal1, 0.44 um
     - cell rails in the logic channels
   * - top
     - Metal5, 2.0 um, 15.12 um pitch
     - straps over the SRAMs that reach their Metal4 supply pins
   * - top
     - TopMetal1, 4.0 um, 50.4 um pitch
     - straps over the die, which also reach the tiles' Metal5 pins
   * - top
     - TopMetal2, 5.0 um, 50.4 um pitch
     - straps over the die and the top's supply pins
   * - top
     - TopMetal1 and TopMetal2 ring, 5.0 um
     - core ring, 5.0 um apart and 5.0 um from the core

Tiles route no signal above Metal4. Where a TopMetal2 line is wider than 5 um
and runs beside another for over 50 um, the two must be 5 um apart (the kit's
rule TM2.bR). The grid keeps this spacing for its 5 um ring and straps too,
and the project's own check (``make own-checks``, ``own-tm2-spacing``)
finds 5.0 um at the closest wide pair, the two rings, in run AB's final
database.

At sign-off the worst static drop is 0.10% in the tile (tile run R) and
0.071% in the top (top runs AA and AB), well inside the 1% and 2% shares. Sign-off
holds each supply ideal over its pin shapes, so the top's figure leaves out
the chip grid above the block.

Antennas
--------

The kit allows a cumulative metal area of at most 200 times the gate area
that a net reaches (rule Ant.b, ``ANTENNACUMAREARATIO`` in the technology
LEF). Sign-off's antenna check does not see the metal and gates inside the
SRAMs and tiles. The kit's own KLayout deck counts a diode or driver for the
whole net even where only a higher metal joins it, so it passes most faults
at tile and SRAM inputs too.

The project's own check (``make own-checks``, ``own-antenna``) runs a
stricter copy of the kit's deck on the GDS of each level, ``stub_tile`` first
and then ``stub_finder``. The copy is made from the installed deck each time
the check runs (``build/checks/antenna/strict.drc``). In it a diode or driver
counts only from the metal that joins it, and a cumulative metal ratio of up
to 220 may stand. The check fails on an Ant.b item over 220 and on any item
of another rule, because the deck writes those only where the kit's limit is
reached. It also fails when it cannot judge: on a missing GDS, a KLayout
error or time-out, or a report that it cannot read or that lacks any of the
deck's 31 rule categories. A run on the top takes over half an hour, and
KLayout is stopped after 90 minutes (``OWN_ANTENNA_TIMEOUT``, in seconds).
To judge other layouts, set ``OWN_TILE_GDS`` and ``OWN_TOP_GDS``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - File in ``build/checks/antenna/LEVEL``
     - Contents
   * - ``strict_antenna.txt``
     - the counts of categories, items and items over the limit, then one
       line per item
   * - ``antenna.lyrdb``
     - KLayout's marker database, to view the items on the layout
   * - ``klayout.log``
     - the deck's log

An item line gives the rule, the layer, the ratio, the centre of the gate
shape in um and the verdict, for example
``Ant.b Metal3 232.000 1204.565 310.570 over_limit``. The deck writes one
item for each gate shape of the net and each metal level from the first at
which the ratio reaches 200, so one net can give several lines.

``make own-antenna-bad`` builds two small layouts from the kit's
``sg13g2_inv_1``, whose input carries a Metal2 wire 0.3 um wide through
Via1, and runs the check on each. It must fail the 800 um wire (ratio 993)
and pass the 173 um wire (ratio 215) with its items listed. The unit tests
of the report reader (``signoff/test_strict_antenna.py``, in ``make unit``)
cover the ratios 232 and 215 and reports that it must refuse.

Clocking
--------

``clk`` is the only functional clock. In the shift mode it runs at 25 MHz
(40 ns). The setup uncertainty is 0.22 ns, the hold uncertainty 50 ps, and
the derate 5% early and late.

Each tile builds its own tree from its ``clk`` pin, with leaf clusters of
eight sinks (the kit's fanout limit of 8 binds clock pins too), a cluster
diameter of 60 um and buffers every 100 um, from ``sg13g2_buf_2``,
``sg13g2_buf_4`` and ``sg13g2_buf_8`` under a ``sg13g2_buf_16`` root. The
top's tree drives its own flops, the SRAM clock pins and the four tile clock
pins, balanced with each tile's insertion delay. Skew must stay within
0.6 ns, tile-to-tile paths included, and is measured by the project's own
flat timing.

The top's tree is built from ``sg13g2_buf_2``, ``sg13g2_buf_4`` and
``sg13g2_buf_8`` under an ``sg13g2_buf_16`` root, with leaf clusters of six
sinks so that a leaf can still take the clock pins of one SRAM. The SRAMs
are held off the tree while it is built and then hang on the nearest leaf
that only buffers lead back to. The tree builder balances the clock gates
with the tiles as if they had no insertion delay, so a balance pass
(``flow/top/clock_balance.tcl``) adds buffer chains ahead of early clock
gates and tile clock pins, after the tree and again in the first two timing
ECOs. The closing ECO then moves a few chosen clock pins. An
``sg13g2_buf_4`` goes on each leaf whose registers arrive under 3.70 ns
(late, slow corner), a chain of four ``sg13g2_buf_2`` ahead of
``start_number[0]``, ``[1]`` and ``[3]`` gives useful skew to their input
paths from the lane ports, and one ``sg13g2_buf_2`` ahead of every tile's
clock pin keeps the tiles' clock gates near the mean arrival for the paths
from ``rst_n``. Feeder 0's configuration address registers get their own
buffer nearer the root, so that they are not clocked late against the tiles'
configuration gates. In top runs AA and AB the block's 20,994 clock pins arrive
within 0.589 ns of each other at the slow corner, from 3.530 to 4.119 ns,
and the mean arrival that sign-off reports, from which the port budgets
count, is 3.70 ns at the slow, 2.32 ns at the typical and 1.56 ns at the
fast corner.

Clock gates are placed only through the clock gate wrapper on
``sg13g2_slgcp_1``, with ``scan_en`` as the test enable. They gate the window
entries, walk tables, configuration registers, slot descriptors, FIFO rows,
slice counters and output registers. No tool may add a clock gate.

The reset tree starts at the two synchronizer flops. The synchronized reset
must reach the four tiles' ``rst_n`` pins within 3.0 ns,
and each tile has about 3.7 ns for its own tree before the recovery time of
its flops. The route from the ``rst_n`` port to the synchronizer is held to
3.0 ns.

Timing budgets
--------------

Top ports
~~~~~~~~~

The port budgets of the requirements are given against the mean clock
arrival at the block's registers. Every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Functional mode
     - Shift mode
   * - hit lanes
     - input 2.9 ns
     - 10.0 ns
   * - ``stub_valid``, ``stub_data``
     - output 3.7 ns
     - 10.0 ns
   * - ``stub_ready``
     - input 3.7 ns
     - 10.0 ns
   * - ``readout_in``, ``readout_out``
     - 3.3 ns
     - 10.0 ns
   * - ``scan_in``, ``scan_out``
     - input 2.0 ns, output 3.5 ns
     - 10.0 ns

Tile ports
~~~~~~~~~~

The tile's budgets share each top-level path between the top and the tile.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Tile ports
     - Budget
     - Derivation
   * - feed, configuration
     - input 2.0 ns
     - The feeder's flops sit in the channel north of the tile. The budget
       holds 0.6 ns of skew, about 0.5 ns clock to output and 0.5 ns of
       buffered route. The tile keeps 7.30 - 2.0 - 0.22 = 5.1 ns to its port
       registers.
   * - ``stub_valid``, ``stub_end``, ``stub_data``, ``hit_ready``
     - output 3.5 ns
     - The merger can sit 3 mm along the channel, which takes about 3.0 ns
       with skew and setup. The tile keeps 3.6 ns from its output
       registers.
   * - ``stub_ready``
     - input 3.5 ns
     - the same route back from the merger's flop
   * - links, readout bus
     - 3.9 ns each way, minimum input -0.65 ns
     - flop to flop across a channel. Each side keeps
       7.30 - 3.9 - 0.22 = 3.2 ns, and the 0.72 ns left of the cycle covers
       the 0.6 ns of skew between tiles and the channel wire. The top cannot
       buffer in the channels, so the receiving tile covers the skew for hold
       alone with the negative minimum. The 3.9 ns also covers the top's
       3.3 ns readout budgets plus the route to the edge tiles.
   * - ``rst_n``
     - input 3.0 ns
     - the top's distribution to all four tiles, timed by recovery and
       removal
   * - ``scan_in``, ``scan_out``
     - input 2.0 ns, output 3.5 ns
     - as the top's scan ports

In the shift mode every tile port has 10.0 ns, and the links and the readout
bus keep the minimum input of -0.65 ns.

SRAM reads
~~~~~~~~~~

The SRAMs' read clock-to-output is about 5.3 ns at the slow corner, or 5.6 ns
with the 5% derate. Every read port is therefore registered by flops at the
macro's pins with no logic in between. The stub SRAMs' pointer field is the
one exception, since the next read address comes from the word just read. It
leaves 7.30 - 0.22 - 5.6 = 1.5 ns for one multiplexer and the wire back to
the address pins, which works because the address setup time is negative.
These figures rest on the kit's SRAM Liberty models.

Test mode and scan
------------------

``test_mode`` and ``scan_en`` are low in the functional mode. In the shift
mode both are high and the block shifts at 25 MHz. Every flop is replaced by
its scan twin. The tile has two chains and the top four of its own. Top
chains 0 to 7 run through the tiles (chain 2t+j through tile t's chain j) and
chains 8 to 11 through the top's own flops. The chains are stitched by
location after global placement, the tile's in bands of eight rows split at
the middle of the flops' x order.

In tile run R each of the tile's two chains holds 1,930 flops, and in top run
AA each of the top's chains 8 to 11 holds 1,384. Chains 0 to 7 are therefore
the longest and shift in 77.2 us at 25 MHz.
