Stub finder interface
=====================

``stub_finder`` takes eight hit lanes and the readout bus on its west edge,
and sends its stub stream and the readout bus from its east edge. Inside it,
four ``stub_tile`` instances take hits from feeders, exchange boundary hits
with their neighbors and return stubs to the sorter. The behaviour behind the
ports is given in the *Lanarkite-SF stub finder specification*, to which the
section names below refer.

Every port is synchronous to the rising edge of ``clk`` unless the table says
otherwise. Cycle k is the clock period that ends with the rising edge at which
a value is registered. A transfer on a valid/ready pair takes place at a
rising edge where both are high.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Reset value
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 137 MHz in the functional mode, 25 MHz in the shift mode
   * - ``rst_n``
     - in
     - 1
     -
     - reset, active low, asserted asynchronously, synchronized inside
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in the functional mode, 1 in the shift mode (reset bypass), static
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in the functional mode
   * - ``scan_in[11:0]``
     - in
     - 12
     -
     - scan chain inputs, chain i on bit i
   * - ``scan_out[11:0]``
     - out
     - 12
     - 0 in the RTL
     - scan chain outputs, defined in the shift mode only
   * - ``lane_inner_valid[3:0]``
     - in
     - 4
     - ignored
     - bit r qualifies inner lane r in the current cycle
   * - ``lane_inner_data[127:0]``
     - in
     - 128
     - ignored
     - inner lane r in bits 32r+31 to 32r, a lane word
   * - ``lane_outer_valid[3:0]``
     - in
     - 4
     - ignored
     - bit r qualifies outer lane r
   * - ``lane_outer_data[127:0]``
     - in
     - 128
     - ignored
     - outer lane r in bits 32r+31 to 32r, a lane word
   * - ``stub_valid``
     - out
     - 1
     - 0
     - an output word is on ``stub_data``
   * - ``stub_data[47:0]``
     - out
     - 48
     - 0
     - output word, a header or a stub
   * - ``stub_ready``
     - in
     - 1
     - not read
     - the receiver takes the word on ``stub_data``
   * - ``readout_in[95:0]``
     - in
     - 96
     -
     - readout bus from the west neighbor, every cycle
   * - ``readout_out[95:0]``
     - out
     - 96
     - 0
     - readout bus to the east neighbor, ``readout_in`` four cycles later

Lane words
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Bits
     - Field
     - Meaning
   * - 31
     - type
     - 0 hit, 1 control word
   * - 30:21
     - column
     - hit column 0 to 1023 of the layer, region r holds 256r to 256r+255
   * - 20:10
     - time
     - fine time, unsigned, 12.5 ps LSB
   * - 9:4
     - tot
     - time over threshold, bits 5:2 index the walk table
   * - 3:0
     - xing
     - crossing number modulo 16, stored but not used

A control word has bit 31 set and an opcode in bits 30:28.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Opcode
     - Word
     - Fields
   * - 000
     - end-of-crossing marker
     - 3:0 number of the crossing that ends, bits 27:4 ignored
   * - 001
     - configuration
     - 27:22 register address, 21:10 data, bits 9:0 ignored. Taken on inner
       lane 0 only.
   * - others
     - reserved
     - ignored on every lane

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

Addresses are those of the configuration word. Data is 12 bits, and narrower
registers take the low bits. Writes to other addresses are ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 16 38

   * - Address
     - Register
     - Bits
     - Reset value
     - Use
   * - 0x00 to 0x0F
     - inner walk 0 to 15
     - 10
     - 0
     - unsigned, subtracted from inner hits' fine time, indexed by ToT[5:2]
   * - 0x10 to 0x1F
     - outer walk 0 to 15
     - 10
     - 0
     - the same for outer hits
   * - 0x20
     - half-width W
     - 5
     - 2
     - unsigned, in columns
   * - 0x21
     - time window V
     - 8
     - 32
     - unsigned, in time LSB
   * - 0x22
     - gate enable
     - 4
     - 0001
     - bit g enables gate g
   * - 0x24 + 2g
     - gate g low
     - 12
     - -2048 (0x800)
     - signed, lowest stub time that passes gate g
   * - 0x25 + 2g
     - gate g high
     - 12
     - 2047 (0x7FF)
     - signed, highest stub time that passes gate g
   * - 0x30 + r
     - region r offset O
     - 5
     - 0
     - signed columns, -16 to 15

The tile has the same map on its configuration port, with its own region's
offset at 0x30 only. After reset only gate 0 is enabled and it passes every
stub time.

Output words
~~~~~~~~~~~~

A stub word:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 47
     - 0
   * - 46:43
     - crossing number modulo 16, as in its header
   * - 42:40
     - slice, 0 for a negative stub time, else stub time bits 10:8
   * - 39:38
     - region (tile)
   * - 37:28
     - inner column c
   * - 27:22
     - bend C - O - c, signed
   * - 21:10
     - stub time floor((t + T) / 2), signed
   * - 9:4
     - outer ToT
   * - 3
     - rank, 0 for the lower of the two matching entries
   * - 2:0
     - 0

The header of each released crossing:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 47
     - 1
   * - 46:43
     - crossing number modulo 16
   * - 42
     - resync, the block skipped crossings before this one
   * - 41
     - config dropped, a packet was dropped since the previous header
   * - 40:33
     - missing lanes, bit r inner lane r, bit 4+r outer lane r
   * - 32:24
     - stubs stored, the number of stub words that follow (0 to 256)
   * - 23:16
     - stubs dropped past 256, saturating at 255
   * - 15:8
     - overflowed lanes, in the bit order of the missing lanes, 0 for a lane
       marked missing
   * - 7:4
     - boundary, bit r for inner lane r, set by a boundary hit that arrived
       when eight hits of its side were already stored at the bottom of the
       slot, whether or not the slot had room for it, 0 for a lane marked
       missing
   * - 3:0
     - tiles taking part, bit r for region r

Top timing
----------

Hit lanes
~~~~~~~~~

A lane word is taken in every cycle in which its valid bit is high, with no
backpressure. Each lane carries the hits of a crossing followed by its
marker, and markers should count up by one modulo 16. Configuration and
reserved words can be placed anywhere between hits and do not open a
crossing. A configuration packet is made of the configuration words between
two markers of inner lane 0.

Stub stream
~~~~~~~~~~~

``stub_valid`` is driven from a flop and does not depend on ``stub_ready``.
Once high, ``stub_valid`` and ``stub_data`` hold until the word is taken. You
may hold ``stub_ready`` low for any time. The rings then fill, and the block
drops and flags crossings as the specification's section *Drops and flags*
gives. ``stub_data`` is 0 until the first word after reset and is otherwise
undefined while ``stub_valid`` is low.

Crossings leave in release order. Each starts with its header, then its
stubs, slice 0 first, with the slice never decreasing within a crossing.
Within a slice the order is free, and a bench compares the set of stubs of
each slice. A crossing whose header has no tile bit set has no stub. The
stream can carry one word per cycle within a crossing. While ``stub_ready``
stays high, back-to-back empty crossings leave one header every three cycles.
Words held in the output stage during a stall leave one per cycle.

Readout bus
~~~~~~~~~~~

``readout_out`` in cycle x+4 equals ``readout_in`` in cycle x. The bus has no
valid bit, and every cycle is carried. Let c be the cycle in which ``rst_n``
rises. The bus carries ``readout_in`` from cycle c+2 on, and ``readout_out``
is 0 before that value arrives.

Reset
~~~~~

``rst_n`` must be low for at least four cycles of ``clk``. Let c be the
cycle in which it rises.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - After reset
   * - lanes
     - words in cycles c and c+1 are ignored, words from c+2 are taken, and
       each lane is then ignored up to and including its first marker
   * - ``stub_valid``
     - low in cycles c to c+2 and until the first crossing is complete
   * - ``readout_out``
     - 0 until ``readout_in`` of cycle c+2 arrives in cycle c+6

In the shift mode, where ``rst_n`` bypasses the synchronizer, every cycle
count after reset is two cycles shorter.

Tile ports
----------

The tile's ``rst_n`` comes from the top's synchronizer and rises just after a
clock edge. For the tile, let c be the first cycle with ``rst_n`` high. The
tile takes its inputs from cycle c on.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Reset value
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     -
     - reset, active low, released in step with ``clk``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable and clock gate test enable
   * - ``test_mode``
     - in
     - 1
     -
     - unused, kept for the uniform test interface
   * - ``scan_in[1:0]``
     - in
     - 2
     -
     - scan chain inputs
   * - ``scan_out[1:0]``
     - out
     - 2
     - 0 in the RTL
     - scan chain outputs, defined in the shift mode only
   * - ``hit_valid``
     - in
     - 1
     - ignored
     - a hit is on the feed ports
   * - ``hit_outer``
     - in
     - 1
     - ignored
     - 1 outer hit, 0 inner hit
   * - ``hit_last``
     - in
     - 1
     - ignored
     - last hit of the crossing
   * - ``hit_column[9:0]``
     - in
     - 10
     - ignored
     - column C or c, 0 to 1023
   * - ``hit_time[10:0]``
     - in
     - 11
     - ignored
     - fine time, unsigned
   * - ``hit_tot[5:0]``
     - in
     - 6
     - ignored
     - time over threshold
   * - ``hit_index[5:0]``
     - in
     - 6
     - ignored
     - own entry index of an inner hit, ignored for outer hits
   * - ``hit_forward_west``
     - in
     - 1
     - ignored
     - forward this inner hit to the west neighbor
   * - ``hit_forward_east``
     - in
     - 1
     - ignored
     - forward this inner hit to the east neighbor
   * - ``hit_forward_slot[2:0]``
     - in
     - 3
     - ignored
     - position 0 to 7 in the neighbor's boundary list
   * - ``hit_forward_bank``
     - in
     - 1
     - ignored
     - bank of the neighbor's boundary list
   * - ``hit_ready``
     - out
     - 1
     - 0
     - the feeder may keep sending, see *Feed*
   * - ``cfg_valid``
     - in
     - 1
     - ignored
     - a register write is on the configuration ports
   * - ``cfg_address[5:0]``
     - in
     - 6
     - ignored
     - register address
   * - ``cfg_data[11:0]``
     - in
     - 12
     - ignored
     - register data
   * - ``stub_valid``
     - out
     - 1
     - 0
     - a tile stub word or an end marker is on the stub ports
   * - ``stub_end``
     - out
     - 1
     - 0
     - the word is an end marker
   * - ``stub_data[34:0]``
     - out
     - 35
     - 0
     - tile stub word
   * - ``stub_ready``
     - in
     - 1
     - not read
     - the merger takes the word
   * - ``west_in_valid``, ``east_in_valid``
     - in
     - 1
     - ignored
     - a forwarded copy arrives from that neighbor
   * - ``west_in_bank``, ``east_in_bank``
     - in
     - 1
     - ignored
     - bank of this tile's boundary list
   * - ``west_in_slot[2:0]``, ``east_in_slot[2:0]``
     - in
     - 3
     - ignored
     - position in this tile's boundary list
   * - ``west_in_column[9:0]``, ``east_in_column[9:0]``
     - in
     - 10
     - ignored
     - column of the neighbor's inner hit
   * - ``west_in_time[11:0]``, ``east_in_time[11:0]``
     - in
     - 12
     - ignored
     - corrected time of the neighbor's inner hit, signed
   * - ``west_out_valid``, ``east_out_valid``
     - out
     - 1
     - 0
     - a forwarded copy leaves to that neighbor
   * - ``west_out_bank``, ``east_out_bank``
     - out
     - 1
     - 0
     - as ``hit_forward_bank``
   * - ``west_out_slot[2:0]``, ``east_out_slot[2:0]``
     - out
     - 3
     - 0
     - as ``hit_forward_slot``
   * - ``west_out_column[9:0]``, ``east_out_column[9:0]``
     - out
     - 10
     - 0
     - column of the forwarded hit
   * - ``west_out_time[11:0]``, ``east_out_time[11:0]``
     - out
     - 12
     - 0
     - corrected time of the forwarded hit
   * - ``readout_in[95:0]``
     - in
     - 96
     -
     - readout bus from the west
   * - ``readout_out[95:0]``
     - out
     - 96
     - 0
     - ``readout_in`` one cycle later

In the top, ``west_in_*`` of tile 0 and ``east_in_*`` of tile 3 are tied to
0, and their ``west_out_*`` and ``east_out_*`` are left open.

Tile stub word
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 34:25
     - inner column c
   * - 24:19
     - bend C - O - c, signed
   * - 18:7
     - stub time floor((t + T) / 2), signed
   * - 6:1
     - outer ToT
   * - 0
     - rank

A link word is {valid, bank, slot[2:0], column[9:0], time[11:0]} on the
``*_in_*`` and ``*_out_*`` ports of one edge.

Tile timing
-----------

Feed
~~~~

A hit is taken in every cycle in which ``hit_valid`` is high. There is no
handshake on a single hit. A hit in cycle x is allowed only if ``hit_ready``
was high in at least one of the cycles x-4 to x. ``hit_ready`` is 0 during reset and in cycle c, so the first
hit after reset can be sent in cycle c+1 at the earliest, once ``hit_ready``
is high.

Each crossing is sent as its inner hits, then its outer hits, with
``hit_last`` on its last hit. A crossing can have inner hits only, outer hits
only, or both. The tile expects these rules, which the top's feeder keeps.

* An inner hit's ``hit_index`` is its own entry, 0 to ``WINDOW_DEPTH``-1. A
  hit with an index at or above ``WINDOW_DEPTH`` is not written. A second
  inner hit with the same index in one crossing replaces the first.
* The forward flags, slot and bank apply to inner hits. They are ignored on
  outer hits. The tile forwards a hit on each side whose flag is set, and the
  top sets at most one.
* The first outer hit of a crossing comes at least one cycle after the last
  inner hit that reaches the array for that crossing, including those that
  the neighbors forward (see *Links* for their timing).
* An inner hit forwarded into a neighbor's bank is sent only while that bank
  belongs to the neighbor's current crossing or its next one.

An outer hit in cycle k gives its rank-0 stub at the stub ports in cycle k+6
and its rank-1 stub in k+7 at the earliest. If the gates drop the rank-0
stub, the rank-1 stub comes in k+6. If the hit is flagged last, the end
marker follows its stubs. The latency limit is 7 cycles from the outer hit
to its last stub, with an empty FIFO and ``stub_ready`` high.

Configuration
~~~~~~~~~~~~~

A write is taken in every cycle in which ``cfg_valid`` is high, at the edge
that ends the cycle. It applies to every hit presented in that cycle or
later. No write may be presented in cycles k+1 to k+4 after a hit in cycle k,
because the hit reads the walk tables in k+1, the offset, half-width and
window in k+2, and the gates in k+4. The top writes the whole image as 44
writes in consecutive cycles (0x00 to 0x22, 0x24 to 0x2B, then 0x30), no
earlier than six cycles after the tile's last hit, and the next hit follows
the last write by at least two idle cycles.

Stubs
~~~~~

``stub_valid``, ``stub_end`` and ``stub_data`` come from the FIFO's output
register. Once ``stub_valid`` is high they hold until the word is taken.
While ``stub_valid`` is low, ``stub_end`` and ``stub_data`` are 0. An end
marker has ``stub_valid`` and ``stub_end`` high, and its ``stub_data`` carries
nothing (a bench does not compare it). The tile sends one end marker for
every crossing that it takes part in, after every stub of that crossing.

Links
~~~~~

An inner hit at the feed ports in cycle k with a forward flag leaves on that
edge's ``*_out_*`` ports in cycle k+2, with its corrected time. Link outputs
come from flops, are loaded every cycle, and are undefined while their valid
bit is low. The exception is the time after a reset. When every feed input is
0 from the last three cycles of the reset until the first hit, as the top's
feeders drive them, link data is 0 until that hit. A link word at a tile's
``*_in_*`` ports in cycle j is registered at the end of j and written into the
boundary list at the end of j+1. An
outer hit at the feed ports in cycle k sees it if j <= k+1. The link inputs
go straight to flops, and their hold budget is given in the specification's
section *Timing budgets*.

Readout
~~~~~~~

``readout_out`` in cycle x+1 equals ``readout_in`` in cycle x, from cycle c
on. It is 0 during reset.

Scan
~~~~

With ``scan_en`` high every flop shifts, chain j from ``scan_in[j]`` to
``scan_out[j]``, one bit per cycle at 25 MHz. The chains exist only after
scan insertion in the flow, and in the RTL ``scan_out`` is tied to 0.

Requests that meet
------------------

The table gives the outcome, or says that the order is free, wherever two
requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - a configuration packet during traffic
     - The image in the top is written at once. A packet that arrives during
       crossing c applies from c+1, or, where c+1 has already been released
       when the marker of c arrives (inner lane 0 behind the leading lane by
       the half ring or more), from the first crossing released after that
       marker, in every tile. Every crossing before that one keeps the old
       values.
   * - a packet that starts while an earlier one is pending, or in the cycle
       right after the closing marker of a packet that became pending
     - The new packet is dropped whole, and the next released header has the
       config-dropped flag.
   * - a crossing released by the half-ring rule while a lane is still
       writing it
     - That lane is excluded and flagged missing in the header. Its slot is
       discarded when the lane closes it.
   * - both stub SRAMs free
     - The crossing takes the next SRAM in turn, SRAM 0 first after reset.
   * - the merger writing and the reader reading the stub SRAMs
     - A crossing is read only once complete, and each SRAM holds one
       crossing, so the two never use one SRAM in the same cycle.
   * - a neighbor forwarding into a bank
     - Only the bank of the neighbor's current or next crossing is written.
   * - the clear of the active bank and a forwarded copy into it in the same
       cycle
     - The clear wins and the copy is lost. A copy into the other bank in
       that cycle is kept.
   * - an own write and forwarded copies from both sides in one cycle
     - Each goes to its own list, and all are written.
   * - the tile's FIFO written and read in the same cycle
     - Both take effect, the order of words is kept and nothing is lost. A
       stub written at the end of k+5 into an empty FIFO is at the port in
       k+6.
   * - several tiles with stubs in one cycle
     - The merger serves the tiles in round-robin order, one word per cycle.
       The order of stubs within a slice is free.
   * - a lane word in the first cycles after reset
     - Words in cycles c and c+1 are ignored, and each lane is ignored up to
       and including its first marker.
   * - reset during traffic
     - Every crossing that has not yet left may be lost. Nothing from before
       the reset leaves after it.
   * - a lane far ahead during a long ``stub_ready`` stall
     - Lanes whose rings are full drop whole crossings and are flagged
       missing. A lead of 32 crossings forces a resync, flagged in the next
       header.
