Stub finder integration notes
=============================

``stub_finder`` is a hard block of the concentrator in IHP SG13G2. It sits
between the hit receivers and the readout buffer on its west and the output
link and serializer on its east. It runs on the chip's core clock alone at
137 MHz and holds four placed copies of the hardened ``stub_tile`` and ten
SRAM macros. The block's function, floorplan and budgets are given in the
*Lanarkite-SF stub finder specification*, and its ports in the *Stub finder
interface*.

Hand-off views
--------------

You build every view from a clean checkout with the installed tools. Build
outputs go to ``build/stub_tile`` and ``build/stub_finder`` and are not kept
in the repository.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - View
     - Make target
     - File
     - State
   * - tile netlist
     - ``make -f flow/Makefile tile-synth``
     - ``build/stub_tile/synth.v``
     - synthesized netlist, before scan and repair
   * - tile GDS
     - ``make -f flow/Makefile tile-gds``
     - ``build/stub_tile/stub_tile.gds``
     - routed tile; tile run R passed sign-off
   * - tile LEF
     - ``make views``
     - ``build/stub_tile/stub_tile.lef``
     - abstract of the final tile database
   * - tile Liberty
     - ``make views``
     - ``build/stub_tile/stub_tile_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the final tile database, one corner per file
   * - tile antenna view
     - ``make views``
     - ``build/stub_tile/stub_tile_antenna.txt``
     - gate, diode and driver areas and the wiring inside the tile behind each
       signal pin, from the final tile DEF (``flow/tile/antenna_view.py``); the
       abstract has no antenna values, and the top's closing ECO reads this
   * - top netlist
     - ``make -f flow/Makefile top-synth``
     - ``build/stub_finder/synth.v``
     - synthesized netlist with the tiles and SRAMs as macros
   * - SDC
     - none, source files
     - ``constraints/stub_finder_func.sdc``, ``constraints/stub_finder_shift.sdc``
     - complete for both modes
   * - top GDS, LEF
     - ``make -f flow/Makefile top-views``
     - ``build/stub_finder/stub_finder.gds``, ``stub_finder.lef``
     - routed top with the tiles' layout (top run AJ, the current RTL)
   * - top Liberty
     - ``make -f flow/Makefile top-views``
     - ``build/stub_finder/stub_finder_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the final top database with extracted wires, one
       corner per file (``flow/top/timing_view.tcl``)
   * - SPEF
     - ``make views``
     - ``build/LEVEL/handoff/LEVEL_slow.spef``, ``LEVEL_typ.spef``,
       ``LEVEL_fast.spef``
     - one file per corner: slow (1.08 V, 125 C), typical (1.20 V, 25 C)
       and fast (1.32 V, -40 C), written by ``flow/common/handoff.tcl``
       from each level's final database
   * - SDC and routed netlists
     - ``make views``
     - ``build/LEVEL/LEVEL.sdc``, ``LEVEL.v``
     - written by ``flow/common/handoff.tcl`` from each level's final database

The platform's extraction rules have one corner. Each level's SPEF for a
corner is that extraction with every ground and coupling capacitance scaled
by 1.12 for the slow corner, 1.00 for the typical and 0.88 for the fast one,
as the flow scales it for its own timing (``RCX_CAP_SCALE`` in
``flow/common/settings.mk``). Time setup with the slow file and hold with the
fast file. The unscaled extraction is not handed over, because it times the
tile's readout and clock-gate paths 0.2 to 0.3 ns better than sign-off.
Read into OpenSTA with each mode's constraints, one session a corner, the
top's files of run AJ (commit ``ec171b5``) give sign-off's functional setup
at the slow corner and hold at the fast corner to within 0.1 ps (``make -f
flow/Makefile top-handoff-timing``, ``flow/top/handoff_timing.tcl``); the
other corners and the shift mode were not compared with sign-off's figures
on run AJ. The tile's files of run R give its setup and hold to within
0.1 ps.

The views for the top must come from the tile after its clock tree, because a
view of the placed tile carries an unbuffered clock net. By default
``make views`` writes them from the final database (``10_final``).

Each Liberty view is written in an OpenROAD session of its own corner,
because with several corners loaded the fast view took the slow corner's
delays. The views model the functional mode: ``scan_en`` and ``test_mode``
are held low by case analysis and have no timing arcs, and the scan ports are
timed as the functional constraints time them. The clock port carries the
block's insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path``, which the chip's clock tree must balance. In the
top's views from the final database of run AJ (commit ``ec171b5``) they read
3.301 and 3.824 ns at the slow corner, 2.097 and 2.469 ns at the typical one
and 0.810 and 1.751 ns at the fast one, for the rising edge. Some minima lie
under every register's clock arrival that sign-off reports (the fast
corner's 0.810 ns, and 1.916 ns for the falling edge at the slow corner);
they were not traced, so take the insertion delay from sign-off's mean clock
arrival below. Against
the block's clock port, the inputs have negative setup and large hold
values, which the insertion delay offsets: at the slow corner of run AJ's
view the hold tables reach 2.819 ns and the setup tables lie between
-2.717 and -0.153 ns. Run AB's views were read for their pins (all 536 of the DEF,
every signal pin with arcs but ``scan_en`` and ``test_mode``) and for the
order of their corners; run AJ's three views have 536 pin groups as well,
and their arcs were not read one by one. No design has been timed
with the views against the block's own sign-off, so their accuracy as a
model is not shown.

The targets of the top-level ``Makefile`` are these.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - What it does
   * - ``test``
     - ``unit``, ``bench``, ``tile``, ``flow-check``, ``early`` and
       ``floorplan-check``, the checks run on every change
   * - ``unit``
     - the unit tests of the reference model, the tile's antenna view, the
       SRAM antenna procs and the strict antenna check's report reader
   * - ``bench``
     - the benches, mutants and their sign-off groups on both levels
   * - ``tile``
     - the tile through placement, with its floorplan check
   * - ``flow-check``
     - fails the placed tile on an unconstrained endpoint, a name in the
       constraints that matches nothing, an illegal placement or a supply pin
       on no net
   * - ``early``
     - the early sign-off of the constraints on the placed tile and on the
       top's synthesized netlist
   * - ``floorplan-check``
     - the placed tile against the floorplan and scan targets
   * - ``model``
     - the protocol models, outside CI (``model/Makefile``)
   * - ``cases``
     - regenerates the bench cases from the reference model
   * - ``top``
     - the top through placement and its checks. The later stages
       (``top-cts`` to ``top-views``) take it to GDS; ``runs/runs.rst``
       lists the runs.
   * - ``views``
     - the tile's LEF and Liberty views
   * - ``signoff``
     - ``tile-signoff`` and ``top-signoff`` of ``flow/Makefile``, which build
       each level to GDS and run ``signoff`` on it, then ``own-checks``. It
       builds the two levels side by side (``make -j2``); from an empty
       folder it took 3 h 11 min at the pinned thread counts and ended with
       ``make signoff rc=0`` (commit ``ab295a8``, see
       ``runs/stub_finder_route.rst``, '``make signoff`` in one piece').
   * - ``clean``
     - removes both levels' build folders

``flow/Makefile`` also gives each tile stage (``tile-synth``,
``tile-floorplan``, ``tile-pins``, ``tile-scan``, ``tile-pdn``,
``tile-place``, ``tile-congestion``, ``tile-cts``, ``tile-global-route``,
``tile-route``, ``tile-final``, ``tile-gds``, ``tile-views``, ``tile-check``,
``tile-early``, ``tile-signoff``) and each top stage (``top-synth``,
``top-floorplan``, ``top-pins``, ``top-pdn``, ``top-place``,
``top-congestion``, ``top-check``, ``top-early``, ``top-cts``,
``top-global-route``, ``top-route``, ``top-final``, ``top-views``,
``top-signoff``), and ``top-script`` runs an analysis script of your own on a
stage of the top (``STAGE=final SCRIPT=file.tcl``).

The SDC files source the installed sign-off tool's ``sdc.tcl`` for the
``at_mean_arrival`` helper, which sets every port budget against the mean
clock arrival at the block's registers. If you time the block outside this
setup, replace that helper by the same reference in your own flow.

Outline and supplies
--------------------

The die is a rectangle of 4,254.24 x 1,409.94 um (top runs AB to AJ). The block's supply pins
are ``VDD`` and ``VSS`` on TopMetal2, on its ring and straps. You connect
them from above. Inside, TopMetal1 reaches the tiles' Metal5 pins and the
Metal5 straps over the SRAMs, which reach the SRAMs' Metal4 pins (``VDD!``,
``VDDARRAY!`` and ``VSS!`` go to ``VDD`` and ``VSS``). The block's share of
the static drop is 2% for the top and 1% for each tile, and your chip grid
must leave it that share. Keep your own TopMetal2 lines 5 um from the block's
ring where a line is wider than 5 um and they run side by side for over
50 um.

The top routes its signals on Metal2 to Metal5. The tile's abstract obstructs
Metal1 to Metal5 over the whole tile, so nothing but the TopMetal1 and
TopMetal2 grid crosses a tile.

Pin plan
--------

.. list-table::
   :header-rows: 1
   :widths: 14 12 34 40

   * - Edge
     - Layer
     - Ports
     - Neighbour
   * - west, upper half
     - Metal3
     - ``lane_inner_valid``, ``lane_inner_data`` beside the lower logic
       channel, ``lane_outer_valid``, ``lane_outer_data`` beside the upper
       one, lane r in region order
     - hit receivers, placed next to the edge
   * - west, lower half
     - Metal3
     - ``readout_in[95:0]``, each on the track of tile 0's matching pin
     - readout buffer flops
   * - east, upper half
     - Metal3
     - ``stub_valid``, ``stub_data[47:0]``, ``stub_ready`` beside the lower
       logic channel
     - output link, across the die
   * - east, lower half
     - Metal3
     - ``readout_out[95:0]``, each on the track of tile 3's matching pin
     - serializer flops
   * - north, middle
     - Metal2
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[11:0]``,
       ``scan_out[11:0]``, in the SRAM column gap nearest the middle
     - clock tree, reset and test control

The readout pins lie on the tracks of the tiles' own pins, so your readout
wires should meet them straight on Metal3. Inside, each readout port has its
own ``sg13g2_buf_2`` beside the tile's edge (``flow/top/port_buffers.tcl``),
about 200 um from the block's edge, and the tile pin sits on the same track.

Port budgets
------------

The block assumes the following of its neighbours in the functional mode,
each figure against the mean clock arrival at the block's registers. Every
minimum delay is 0, so your side must meet hold with the clock balanced to
that arrival. Inputs are timed as driven by an ``sg13g2_buf_4`` and outputs
with a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Ports
     - Your side's share
   * - hit lanes
     - at most 2.9 ns from your clock edge to the block's pins
   * - ``stub_valid``, ``stub_data``
     - at most 3.7 ns from the block's pins to your flop, setup included
   * - ``stub_ready``
     - at most 3.7 ns from your clock edge to the block's pin
   * - ``readout_in``
     - at most 3.3 ns from the readout buffer's clock edge to the pin
   * - ``readout_out``
     - at most 3.3 ns from the pin to the serializer's flop, setup included
   * - ``scan_in``, ``scan_out`` (functional mode)
     - 2.0 ns in, 3.5 ns out, idle in this mode
   * - ``rst_n``
     - asynchronous, the route inside is held to 3.0 ns

In the shift mode every port has 10.0 ns at the 40 ns shift clock.

Clock, reset and test mode
--------------------------

Drive ``clk`` with the core clock and nothing else. Do not gate or divide it
in front of the block, because the block gates its own registers. The block
balances its tree with the tiles' insertion delay, and its skew limit of
0.6 ns covers the paths between tiles. In top run AJ (commit ``ec171b5``)
the mean clock arrival at the block's registers, which the port budgets count
from, is 3.77 ns at the slow corner, 2.36 ns at the typical and 1.59 ns at
the fast corner, and every register on a port path lies within 0.387 ns of
it (sign-off's figures). The clock pins of both levels and the SRAMs arrive
within 0.550 ns of each other at the slow corner and 0.320 ns at the fast
one (the project's own clock skew check, against 0.6 ns). Every path between
a tile and the top or another tile sees at most 0.585 ns of skew, on the
reset paths into ``u_tile3`` in the shift mode at the slow corner.

``rst_n`` may be asserted at any time, asynchronously. Hold it low for at
least four cycles with ``clk`` running, because the two-flop synchronizer and
the tiles' reset tree need those edges. The block ignores its lanes for two
cycles after ``rst_n`` rises and then waits for each lane's first marker. Any
crossing that had not left before the reset is lost.

Tie ``test_mode`` and ``scan_en`` to 0 in the functional mode. In the shift
mode hold ``test_mode`` at 1, shift at 25 MHz with ``scan_en`` at 1, and
take ``scan_en`` to 0 for each capture. With ``test_mode`` high, ``rst_n``
bypasses the synchronizer, so the tester must drive it in step with
``clk``.

``scan_en`` is timed in the shift mode as a tester input. Change it no
earlier than a rising edge of ``clk`` and let it settle at the block's port
within 10 ns after that edge (both measured against the mean clock arrival
at the registers). Inside the tile it then reaches every scan-enable pin and
every clock gate's test enable with 22.9 ns of setup slack before the next
edge at 40 ns, and holds with 0.53 ns to spare (tile run R). Inside the tile
the slowest branch of the ``scan_en`` tree takes 5.80 ns at the slow corner
(2.03 ns at the fast one). At the top (run AJ, commit ``ec171b5``, timed
with the hand-off SPEF, the tiles' pins as their views time them) the worst
``scan_en`` path reaches the capture clock gate of the sorter's port 0
6.45 ns after the port at the slow corner (3.76 ns typical, 2.24 ns fast),
with 22.0 ns of setup slack, and the ``scan_en`` paths hold with 0.31 ns to
spare at the fast corner; sign-off's shift mode passes on it. The capture is timed at the shift clock, as a stuck-at
capture at 25 MHz. No at-speed capture is timed.

Scan chains
-----------

The block has twelve chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7
run through the tiles (chain 2t+j through tile t's chain j) and chains 8 to
11 through the top's own flops. The chains are stitched by location after
global placement, and each level's flow writes the order of its chains to
``reports/scan_chains.txt`` in its build folder. In tile run R and top run AJ
each tile chain holds 1,930 flops and each of the top's four chains 1,384,
and ``make own-scan-shift`` shifts a pattern through every chain of both
routed netlists. The project provides no test patterns.

What you must not do
--------------------

* Add buffers, flops or any cell on the readout bus or the links between
  tiles. The bus takes exactly four cycles from ``readout_in`` to
  ``readout_out``, and the nets across the channels are straight wires marked
  do-not-touch.
* Move, rotate or mirror a tile, or place one off the track grid (a multiple
  of 0.48 um in x and 0.42 um in y from the die origin). Every east pin must
  stay on the track of its neighbour's west pin.
* Override a parameter of ``stub_tile``, or change ``WINDOW_DEPTH`` without
  hardening the tile again.
* Drive ``test_mode`` high or toggle ``scan_en`` in the functional mode.
* Add a second clock or a divided clock on any port.
* Expect no loss while ``stub_ready`` is held low. The rings then fill, and
  the block drops and flags crossings.

Status
------

The tile is signed off (tile run R, ``SIGNOFF PASS``), with ``scan_en``
timed in the shift mode. The top of the current RTL has a final layout and
views (run AJ, built at commit ``ec171b5``), and ``signoff`` on it (same
commit) passes every check in both modes, with ``scan_en`` timed,
port-register skew and clock slew among them, but the throughput goal, whose
locked limit of 548.0 Mhits/s lies above the 547.95 Mhits/s that one hit per
tile per cycle gives at 7.30 ns. Every one of the project's own checks
passes on it: flat timing across the hierarchy in both modes at both corners
(worst setup +0.103 ns, worst hold +0.041 ns), the clock skew check and the
strict antenna deck. The block is not signed off only because of that goal.
The README gives the figures, ``signoff/pending`` the open item, and
``runs/stub_finder_route.rst`` the runs. Views and figures that name
runs AB or AC describe a layout of the RTL before the configuration and
silent-lane changes of the current RTL; do not integrate them with it.

The tile was signed off, and the top of run AJ timed by sign-off, with the standard-cell
Liberty of the OpenROAD platform for the kit (revision 0.1.3). The kit's own copy is a newer
revision (0.1.4), whose cell delays differ by 3 to 5%. With it, the flat
timing of top runs AA and AB reads setup -0.043 ns at the slow corner in the
functional mode and hold -0.003 ns at the fast corner in both modes, on paths
inside the block, while every path across a tile boundary passes. If your
chip flow reads revision 0.1.4, expect these misses. Run AJ was not timed with
revision 0.1.4.
