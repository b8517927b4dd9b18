Design review
=============

The plan was reviewed against the requirements before any design work, and
again after a second reading of the plan. Each finding below was shown with a
concrete failing case. The table gives the fix that the specification now
contains and the test or run that covers it. Bench runs are named by their
plusargs (``stub_finder_tb`` for the top, ``stub_tile_tb`` for the tile).

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A crossing that opens with an outer hit matched the previous
       crossing's entries, because the window was cleared at the end of the
       last hit's gather cycle, two cycles after the next hit compared.
     - serious
     - The clear comes at the end of the compare cycle of the hit flagged
       last and wins over that hit's own write. The gather reads entry data,
       which the clear leaves alone.
     - Murphi tile pipeline model; tile bench ``+case=review`` (outer-only
       crossing after a crossing ending with an outer hit and after one
       ending with an inner hit)
   * - A lane that misses a crossing stopped or misaligned the scheduler (a
       reset released in mid-crossing, a silent lane, a wrong crossing
       number, a ring that filled during an output stall).
     - serious
     - Each writer ignores its lane up to and including the first marker
       after reset and keeps its last closed crossing, also for dropped
       crossings. A crossing is released once every lane has closed it or a
       later one, or once any lane is more than half the ring ahead. A lane
       with no slot takes part with no hits and is flagged in the header.
       A lane more than 64 crossings behind R is carried along at R-64, so
       that its 8-bit lead never wraps and a silent lane never resyncs.
     - top bench ``+case=reset``, ``+case=review`` (silent lane, wrong
       number), ``+case=stall``, ``+case=silent_lane`` (300 crossings
       without inner lane 0), ``+case=early_config`` (a packet on inner
       lane 0 before its first marker after reset)
   * - Fixed 32-word slice regions lost stubs of busy crossings (34 stubs in
       one slice, 222 words free).
     - serious
     - Stubs are written at consecutive addresses with a pointer to the
       previous stub of the same slice, and the reader walks each slice's
       list. Any mix of up to 256 stubs fits, and further ones are dropped
       and counted.
     - top bench ``+case=review`` (33 stubs in one slice, 256 in one, more
       than 256)
   * - Neighbor coupling held throughput to 0.6 hits per tile per cycle under
       alternating loads.
     - serious
     - Two banks per boundary list, so a neighbor fills the next crossing's
       list early. A feeder whose forwarded hits are held sends its other
       inner hits first. The sorter lets a tile run one crossing ahead. The
       remaining coupling is stated, and the goal binds the peak rate at
       equal loads.
     - top bench ``+case=workload`` (goal figure), ``+case=random`` and
       ``+case=alternating`` (recorded figures), ``+case=occupancy`` (no
       loss)
   * - A stub FIFO sized for the stubs in flight alone stalled the next inner
       phase.
     - minor
     - The FIFO holds the stubs in flight plus an outer phase's backlog, and
       ``hit_ready`` reserves room for every outer hit in flight.
     - top bench ``+case=workload``; tile bench ``+case=backpressure``
   * - The match bounds overflowed their widths (time 2000 with window 60,
       column 3 with half-width 5 in region 0).
     - minor
     - Column bounds are 12-bit signed, time bounds 13-bit signed, and every
       compare is signed.
     - tile bench ``+case=review`` (both ends of the time and column ranges);
       model unit tests
   * - More than eight boundary hits on one side had no entry in the
       neighbor.
     - minor
     - Only the first eight boundary hits of a side are forwarded. Further
       ones are kept as own hits, and the header flags the lane.
     - top bench ``+case=review`` (ten boundary hits on one side)
   * - The second stub of an outer hit reached the port after eight cycles.
     - minor
     - Bend, half-sum and gates share cycle k+5, so the stubs are at the port
       in k+6 and k+7.
     - tile bench ``+case=basic`` (``FIGURE latency_cycles``)
   * - Region r's SRAM pair could not sit over tile r with the stub SRAMs at
       the east end.
     - minor
     - The ten macros form an array of five columns at a pitch of
       782.83 um, with region r's pair in column r and the stub SRAMs in
       column 4.
     - CI floorplan check (macro positions, orientation and gaps)

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - After a long output stall, 4-bit crossing numbers aliased (the last
       closed crossing c+15 read as c-1), and the scheduler stayed 16
       crossings behind.
     - serious
     - Crossing numbers are extended to 8 bits in the writers, descriptors
       and scheduler. A lead of 32 crossings discards every slot and
       restarts at a common crossing, flagged as a resync.
     - top bench ``+case=stall``
   * - The last outer hit of a crossing gathered its boundary match from the
       bank that had just become active.
     - serious
     - The gather uses the bank that was active in the compare cycle,
       registered with the match bits.
     - tile bench ``+case=review``; Murphi tile pipeline model
   * - An in-band configuration packet changed crossings that were still
       buffered or being matched.
     - serious
     - A packet received during crossing c applies from crossing c+1, or
       from the first crossing released after its marker where c+1 was
       released before it. Each feeder loads the image into its tile while
       the tile is idle, before the first crossing at or after that one.
     - top bench ``+case=config``, ``+case=late_config`` (packet on a lane
       0 behind by more than the half ring)
   * - Which two matches became stubs depended on the neighbor's progress,
       because entry indices followed the replay order.
     - serious
     - An inner hit's entry index is its address in the lane slot, sent with
       the hit, so replay order never changes the result.
     - top bench ``+case=review``, ``+case=alternating``
   * - Hold between tiles had no budget inside the tile and could not be
       repaired at the top, where only straight wires cross the channels.
     - serious
     - The tile's link and readout inputs carry a minimum input delay that
       covers the 0.6 ns of skew allowed between tiles, so that hold repair
       inside the tile adds the delay.
     - tile sign-off at the fast corner; the project's flat timing

Findings of the protocol models
-------------------------------

The crossing protocol and the tile pipeline are model-checked in Murphi
(``make model``, outside CI). The crossing model has three tiles and two stub
SRAMs, and the pipeline model one tile with two own entries and two entries
per boundary bank. Both pass: 4,441,526 states for the crossing model and
226,386 for the pipeline model, with no error and no deadlock. The models
leave out the release rule, number extension, resync, configuration, reset,
``hit_ready`` and the stub stages, which the benches cover.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - With rule 2 read so that a crossing counts as finished in the cycle of
       its last hit, a neighbor sent a boundary hit of crossing D into the
       bank that crossing B's last outer hit was still comparing. B's stub
       then took D's column and time, or D lost its copy.
     - serious
     - A crossing counts as finished from the cycle after its last hit was
       sent. Each feeder judges its neighbors by their state of one cycle
       before, which gives this for rule 2 and for the feeders' room.
     - Murphi crossing protocol model; tile bench ``+case=review`` (copies
       into both banks around the last hit's compare)

Changes after the reviews
-------------------------

The floorplan changed once after the reviews, and that change has not been
reviewed by anyone outside its work yet.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 888 nets cross the lower SRAM row between the two logic channels,
       and the 80 um column gaps of the plan gave them about 200 vertical
       tracks each, so the top's global route overflowed by 1,668 over the
       SRAM bodies.
     - serious
     - The column gaps are 160 um (pitch 862.83 um), which the free die width
       allows. The die is 4254.24 x 1409.94 um (3.02:1), and the row ends
       beside the outer tiles are blocked for standard cells.
     - top global route (0 overflow, ``runs/stub_finder_route.rst``); the
       floorplan check of the placed top
