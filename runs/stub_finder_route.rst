Top routing, first pass
=======================

This pass takes ``stub_finder`` from placement towards a routed GDS. It
starts with the fix for the global-route overflow that the placement record
left open, builds the clock tree, and ends in global routing, whose last
incremental route was stopped before it finished. You repeat it
with::

   make -f flow/Makefile TOP_TILE_DIR=DIR top top-cts top-global-route top-route top-final top-views

The tile views in ``DIR`` were written by ``flow/tile/views.tcl`` from the
tile's globally routed database, one session for each corner, because the
tile's final views did not exist yet. The tile had shrunk to
933.12 x 850.5 um by then. Every figure below that depends on the tile's
timing is therefore an estimate.

Congestion
----------

The handed-over placement overflowed over the lower SRAM row, and the
report of channel crossings (``flow/top/report_crossings.py``) showed why.
888 nets had pins on both sides of the lower SRAM row. Most of them belong to
units that must talk across it, the outer writers and their read registers
above, the feeders and the scheduler below, so the split cannot be avoided.
The four 80 um column gaps gave them about 200 vertical tracks each after
the layer adjustments, and the router pushed the rest over the SRAMs, where
Metal2 and Metal4 are nearly all obstruction::

   Metal2          104496         49233           47.11%             0 /  1 / 267
   Metal4          259596         43386           16.71%             0 /  2 / 1364
   Total           940849        352032           37.42%             4 /  5 / 1668

Two ideas that keep the units apart were tried and dropped. A placement
fence for the units of the upper row stopped with ``GPL-0301`` (270% in the
region), because the placer counts the whole region as blocked but for the
rows of its own group. Splitting the cells by their registers' names and
moving each to its channel cut 930 nets, more than the placer's own 857, and
the incremental placement that should have spread them skipped its work
(``GPL-0156 Identified all instances as placed``).

The fix that went in widens the column gaps from 80 to 160 um
(``TOP_COLUMN_PITCH`` 862.83 um, ``TOP_SIDE_HALO`` 80 um). The die width is
free within the outline, so the die became 4254.24 um wide, and the shorter
tile brought it to 3.02:1. The same RTL and tie sharing with 80 um gaps
still overflowed, which shows that the gap is the cause.

==========================  ===============  ===============  ===============
placement                   handed over      80 um gaps       160 um gaps
==========================  ===============  ===============  ===============
tie cells                   6,321            942              940
nets across the lower row   888              not counted      641
overflow (Metal2, Metal4)   1,668 (267,      2,094 (235,      0
                            1,364)           1,814)
setup WNS at global route   -9.10 ns         -28.71 ns        -1.37 ns
==========================  ===============  ===============  ===============

The first column is the handed-over run. The other two are the same later
RTL with the tile's first views, so only they compare exactly.

Tie cells are now shared after the scan stitch (``flow/common/tie_share.py``,
eight loads within 100 um), which took 6,339 tie loads from 6,339 cells to
about 1,000.

With the SRAM array 415 um wider than the tile row, the placer filled the
row ends beside the outer tiles with logic that talks to the channels above.
The row ends are now blocked but for a strip of 20.16 um beside each outer
tile, which holds the tie cells of the unused links and the readout diodes.

Clock tree
----------

The tree builder puts macros on a tree of their own. The SRAM clock pins are
therefore taken off the clock net before the tree is built and put back on
the nearest leaf of the register tree, which has room for them because the
leaves stop at six sinks. A leaf qualifies only if buffers alone lead back
to ``clk``. The first version of the step did not check this and put both
stub SRAMs on leaves behind clock gates, which would have stopped them
whenever the gate was closed. The tiles stay on the macro tree, balanced by
the insertion delay of their view (1.59 to 1.87 ns at the slow corner).

==================================  ===============================
clock arrival, slow corner          ns
==================================  ===============================
top registers, 1st to 99th centile  4.25 to 5.11 (median 4.79)
tile clock pins                     2.62 to 2.95
tile registers with the view        4.48 to 4.81
SRAM clock pins                     4.29 to 4.83
==================================  ===============================

The tiles' registers therefore sit within the spread of the top's own, and
the four tiles lie within 0.33 ns of each other. The figures come from
placement parasitics, and the flat skew check has not been run on them.

Setup repair strings single-fanout ``rebuffer`` cells in series, ten at a
time on one path. The step removes chains of three or more (124 cells) and
repairs again, but the second pass builds new chains, so the step needs a
better remedy.

=========================  ==============  ==============
after the tree             slow            fast
=========================  ==============  ==============
setup WNS / TNS            -1.414 / -362   +1.995 / 0
hold WNS / TNS             +0.024 / 0      -0.012 / -0.01
=========================  ==============  ==============

The worst setup paths end at the clock gates of the writers' slot
descriptors (``u_control.g_writer[4].u_writer.u_descriptors.g_slot[0]``),
from ``outer_valid[0]`` and ``outer_data[0]``. A gate is clocked earlier
than the flops behind it by its own delay and its subtree, so its enable has
that much less of the cycle. 1,816 delay cells repair hold, most of them on
paths between top flops.

Routing
-------

The first global route of the tree overflowed by 987 (Metal4 693, Metal2
217), again over the SRAM bodies, and then dropped the tree's non-default
rule one clock net at a time, with 50 iterations for each. Two changes
cured it. The SRAM bodies above a pin band of 15 um are closed to Metal2
and Metal4 global routes by region adjustments (``flow/top/routing_setup.tcl``),
and the rules are taken off the clock nets before global routing. With the
later RTL the routed tree still raised the demand by a quarter and ended
with 124 overflows, mostly Metal5 over the SRAM rows and at the west end of
the lower channel, so Metal3 and Metal5 now keep more tracks (0.35 and
0.05). Repair at global route then placed a long-wire buffer beyond the
legalizer's reach of 500 sites and 100 rows (``DPL-0036`` on ``wire22692``,
and again on ``wire24194`` with the row ends blocked). The top's sessions
now legalize with a reach of 1,000 um across, which placed the buffer. The
reach up and down was 250 um in that run and is 500 um in the script.

Before global routing, 582 ``sg13g2_antennanp`` diodes are placed beside the
tile inputs and beside the gates that the tiles drive, because the tile's
abstract has no antenna values.

Global route with the later RTL ended with no overflow. Repair there
started from these figures at the slow corner, with 368 antenna diodes
added before it::

   worst slack max -3.116
   tns max -1183.688
   worst slack min -1.367
   tns min -303.029

Setup repair reached -2.350 ns, still at the slot-descriptor clock gates,
and hold repair left -0.487 ns (RSZ-0064) at
``u_sorter.u_reader.walk_remaining``. The incremental route after the last
legalization, which moved cells by up to 351 um and raised the wire length
by 7%, was stopped after 33 minutes, so no globally routed database was
kept.

Sign-off
--------

The sign-off checks that need no routing were run on the prepared
database (``10_prepare.odb``, after the tree and the diodes), with the
tile's trial views::

   signoff run signoff/stub_finder.toml -D build=build/top_trial/prep_view \
     -D tile=build/top_trial/stub_tile --only size,equiv,structure,crossings,placement,macros,grid
   signoff run signoff/stub_finder.toml -D build=build/top_trial/prep_view \
     -D tile=build/top_trial/stub_tile --only lock,design,rtl

=====================  ======  ===========================================
check                  result  note
=====================  ======  ===========================================
lock, design           PASS
size                   PASS    25,904 synthesized cells
equiv                  PASS    with the SRAMs on the register tree
rtl                    PASS    4 of 20,523 points by 20,000 random cycles
structure, crossings   PASS
placement, grid        PASS
macros                 PASS    with the tile's trial abstract
=====================  ======  ===========================================

Second pass on the tile's global-route views
--------------------------------------------

The second pass builds the top on views that the flow writes from the tile's
global route (``make -f flow/Makefile tile-early-views``), so that the top is
placed, clocked and routed while the tile is in detailed routing. Its GDS
takes the final tile layout, and sign-off times it with the final views. The
tile's clock insertion in these views is 1.40 to 1.68 ns at the slow corner,
against 5.34 ns in the trial views of the first pass.

Run G, the first tree on these views, kept the settings of the first pass.
The tree over the 4.25 mm die was 19 to 20 levels deep, with buffers at most
100 um apart, and the top's registers were clocked 4.45 ns after the clock
port. Setup repair after the tree then strung 62 ``sg13g2_buf_1`` in series
along one 1.5 mm net, one every 25 um::

   outer_valid[0]$_DFF_PN0_/Q -> _19655_ (nand2_2) -> _19656_ (nor4_2)
     -> rebuffer21398 ... rebuffer21337 (62 cells, 7.1 ns)
     -> u_control.g_writer[4].u_writer.own_count[2]$_DFFE_PN0P_/D   -2.100 (VIOLATED)

Run G2 added repeaters at most 400 um apart in placement
(``repair_design -max_wire_length 400``). That inserted 3,630 buffers in 1,396
nets, mostly over the SRAMs and tiles, and legalizing them moved cells up to
472 um, so placement ended at -1.33 ns against -0.21 ns without it. It was
stopped and the change dropped.

Run J spaces the tree buffers up to 300 um apart, which took the register
tree to 10 to 11 levels, and keeps ``sg13g2_buf_1`` out of repair after the
tree. The chain removal of the first pass stays.

==========================  ================  ================
after the tree, slow        run G             run J
==========================  ================  ================
register tree depth         19 to 20          10 to 11
clock at a feeder register  4.45 ns           3.59 ns
clock at the tile pins      2.42 ns           1.54 ns
setup WNS / TNS             -2.100 / -141.5   -0.665 / -79.6
hold WNS (after repair)     +0.015            +0.005
hold delay cells            1,916             1,544
==========================  ================  ================

The tile's registers are clocked about 1.6 ns after its pin, so the top's
registers at about 3.5 ns sit level with them. Every one of run J's 290
failing endpoints lay inside the lane writers (``u_descriptors`` entries and
clock gate enables, ``used_slots``, ``unreleased_slots``, ``tail_slot``,
``lane_last``). The worst path ran from lane 4's receiver register through the
start decision that every writer repeated on all eight lanes' markers into
writer 5's commit, about 35 logic levels and 6.4 ns of data path::

   Startpoint: outer_valid[0]$_DFF_PN0_
   Endpoint: u_control.g_writer[5].u_writer.u_descriptors.g_slot[1].u_gate.u_cell
                               3.498    3.498   clock network delay (propagated)
                               2.365    9.665   clock network delay (propagated)
                                       -0.665   slack (VIOLATED)

A clock gate is reached 1.13 ns before the register that launches into it,
by its own delay and its subtree. Run J's global route repair read -1.38 ns
(TNS -324) at the slow corner with the route's estimate. Its detailed route
reached 98 violations after 6 iterations.

The fix is in the RTL (commit f490308). The lane receivers decode the markers
at the lane ports and register whether any lane has one and the lowest such
lane's number beside the lane words, which adds no cycle. The writers and the
scheduler start from these registers, and in a writer they reach only the
started flag, the copy of R and the last closed crossing of a first marker.
On the synthesized netlist with ideal wires, the worst path into a writer fell
from 5.11 ns (39 cells) to 3.70 ns (21 cells). Run K builds the top on that
RTL.

Third pass: run L on the registered start decision
---------------------------------------------------

Run L rebuilds both levels from a clean build folder on the RTL of commit
f490308 and the flow of this record's commit. The tile's views for the top
come from its global route, as in run K.

After the tree, the top's setup was -0.184 ns (TNS -1.2) and its hold +0.004
ns at the slow corner, against -0.665 ns (TNS -79.6) in run J; the lane
receivers' registered start decision took the writers off the worst paths.

The global-route stage first ran as in run J. Its setup repair reached
-0.037 ns, and its hold repair, on a route estimate of -0.485 ns, added 1,318
delay cells, 244 of them in the 80 um strip between the west edge and the
SRAMs. Legalization then moved cells 83,700 um in all (up to 312 um), and the
incremental global route that followed ran for more than an hour on one
thread; it was stopped. A full global route in place of the incremental one,
and then the same route in a session of its own, both overflowed::

   Metal2   147671    74791   50.65%   1 / 2 /  272
   Metal3   395161   197495   49.98%   3 / 1 /  182
   Metal4   367322    88326   24.05%   1 / 3 /  808
   Metal5   583582   189695   32.51%   6 / 1 /  583
   Total   1493736   550307   36.84%  11 / 7 / 1845

against 0 overflow and 466,185 of demand for the route of the same design
before its repairs. The overflow lay around the upper-left SRAMs (x below
750 um, y above 1,000 um), where the displaced cells had gone.

The stage now has its own script (``flow/top/global_route.tcl``): global
route, antenna repair, repair of slew and capacitance, setup repair, and no
hold repair, which the timing ECO makes on extracted wires. A new stage
(``flow/top/reroute.tcl``, ``11_2_reroute``) routes the repaired placement
globally in a session of its own and repairs setup once more on that route,
with its few changes routed incrementally. Its route had no overflow
(31.3% of the resources) and read -1.659 ns of setup (TNS -17.1) on 22
registers of the configuration readback (``cfg_data``), behind a 2-input NAND
whose net runs around the inner SRAM row, and -0.500 ns of hold. The
detailed route (``12_route``) reached no violation in five iterations, 27
minutes on eight threads, and two rounds of antenna repair left one net.

Sign-off of the routed top before the ECO (run on ``12_route`` with fill, in
a separate folder) read::

   fail setup/func/slow_1p08V_125C: -5.1342 ns, ...stream_address[3]$_DFFE_PN0P_/Q to cfg_data[25]$_DFF_P_/D; 308 of 12561 endpoints miss, by 209.7 ns in all
   fail hold/func/fast_1p32V_m40C: -0.21764 ns, ...u_descriptors.entries[66]$_DFF_P_/Q to ...u_feeder.entry_valid[1]$_DFFE_PN0P_/SCD; 396 of 12560 endpoints miss

with the NAND driving 562 fF at a slew of 5.2 ns. The top's ECO
(``flow/top/eco_timing.tcl``) therefore repairs slew and capacitance before
the common ECO's setup repair, and it times the tiles with their final views.

The top's ECO of run L
----------------------

The first ECO with hold repair (margin 0.10 ns) read -4.070 ns of setup and
-0.288 ns of hold (TNS -24.8) on the routed top. It added 2,026 delay cells,
legalization moved cells 74,854 um, and its new global route stopped::

   Total   1493736   554559   37.13%   11 / 6 / 2032
   [ERROR GRT-0116] Global routing finished with congestion.

The ECO that stands (``TOP_ECO_HOLD_MARGIN`` far below zero) repaired slew
and capacitance (31 buffers in 52 nets), moved 101 clock leaf buffers to
their sinks, resized 149 cells for setup, and routed without overflow. It
timed the tiles with the views of the third tile ECO, because the fourth was
routing at the time; sign-off reads the final views. Its detailed route
reached no violation in six iterations, and three rounds of antenna repair
left none.

=======================================  ==================  ==================
sign-off, slow corner unless named       before the ECO      after the ECO
=======================================  ==================  ==================
setup WNS / TNS (ns)                     -5.134 / -209.7     -5.003 / -120.4
setup endpoints missing                  308                 224
hold WNS (ns), slow / fast               -0.348 / -0.218     -0.581 / -0.358
slew over the limit (pins)               54                  72
capacitance over the limit (pins)        42                  37
clock-pin slew at typical (pins, worst)  48, 188 ps          5, 639 ps
antenna                                  1 net (ratio 248)   clean
=======================================  ==================  ==================

The ECO did not reach the cause. The worst nets have pins on both sides of
an SRAM row, and they must cross it through the column gaps or around the
row's ends, because the rows close Metal2 and Metal4 over the SRAM bodies. A repair that buffers
such a net on the old route gets a new detour after the reroute: the NAND
of the first sign-off was mended, and an AOI on the same readback path now
drives 528 fF with a slew of 6.7 ns. The fix belongs in placement (keep the
cells of a net on one side of a row, or give the readback registers a fence)
or in the floorplan, not in the ECO.

Sign-off of run L
-----------------

``signoff run signoff/stub_finder.toml --out build/signoff/stub_finder
--record`` on the final database and GDS::

   fail setup/func/slow_1p08V_125C: -5.0027 ns, ...u_feeder.stream_address[0]$_DFFE_PN0P_/Q to cfg_data[5]$_SDFF_PP0_/D; 224 of 12561 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.58093 ns, ...u_descriptors.entries[66]$_DFF_P_/Q to ...u_feeder.entry_valid[1]$_DFFE_PN0P_/SCD; 235 of 12560 endpoints miss
   fail slew/func/slow_1p08V_125C: 72 pins over; worst _35176_/D 6.781 ns (at most 2.507)
   fail slew/func/typ_1p20V_25C: 639.17 ps (at most 150), u_control.u_config.g_walk[14].inner_entry[8]$_DFF_PN0_/CLK; 5 of 5536 pins over

It passed the benches on the routed netlist, equivalence, structure,
crossings, the grid, macros, antennas, parasitics, exceptions, constraints,
power (148.9 mW with each tile at its own 19.4 mW), routing, IR drop
(0.06%), mutants, the RTL comparison and LVS, and failed DRC on one rule::

   fail rule/NW.b1: 211 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (4052.28, 1128.93) in stub_finder, ...

The markers are stripes from y 1,055 to 1,128 um at the lower single-port
SRAM (``u_stub_ram0``), ending at its top edge where the standard-cell rows
begin. Which wells meet there was not examined. The verdict was
``SIGNOFF FAIL`` (24 passed; failed: drc, clocks, electrical; open: slack,
levels, goals).

The project's flat timing (``make own-flat-timing``, both levels' routed
netlists and SPEF) found every readout stage, both link directions and the
top-to-tile feed and configuration paths met at the slow corner; at the fast
corner the stub outputs of tiles 0 and 1 into the top miss hold by 0.031 and
0.026 ns. Its summary is in ``flat_timing.txt``.

Run N: feedthrough buffers at the column gaps
--------------------------------------------

Run L's worst setup path ran through an ``sg13g2_a21oi_1`` (``_35175_``)
whose two pins stood 269 um apart, one in each channel, at x = 210 um over
the first inner SRAM. Its routed wire was 2,329 um long (read from the final
database), since the SRAM closes Metal2 and Metal4 over its body and the
route went round through a column gap; it drove 528 fF at 6.7 ns of slew.
Placement, the repairs and the ECO estimate such a net straight through the
SRAM, so none of them saw the length, and each new route moved the detours
(the ECO mended the NAND of the first sign-off, and this AOI took its place).

Run N rebuilds the top from synthesis with three changes:

- After global placement, every net with pins on both sides of the lower
  SRAM row gets a buffer (``ft_*``, ``sg13g2_buf_4``) at the mouth of the
  opening that its pins reach with the least horizontal wire, on the side
  away from its driver; the pins on that side move to the buffer's output
  (``flow/top/feedthroughs.tcl``). The buffers are fixed for a second global
  placement from the first one's positions, which draws the nets' cells
  towards their gaps, and nets that cross only after it get buffers too.
  Every setup repair of the top then runs with ``-skip_buffer_removal``.
  ``dont_touch`` on the buffers stopped timing-driven placement
  (``RSZ-3006``), and fixed buffers that repair resized overlapped their
  neighbours (``DPL-0033``), so they are freed for legalization after the
  second placement.
- Rows end 2.5 um from each SRAM (``TOP_SRAM_ROW_HALO``) against NW.b1.
- The ECO repairs hold to 0.03 ns again.

::

   feedthroughs: 690 nets cross the lower SRAM row (1 with over 8 loads); 690 buffers put in, 0 nets without a free slot
   feedthroughs: 116 nets cross the lower SRAM row (0 with over 8 loads); 116 buffers put in, 0 nets without a free slot
   feedthroughs: lower mouths, used of slots from west to east: 37/95, 61/197, 112/197, 73/197, 81/197, 45/96
   feedthroughs: upper mouths, used of slots from west to east: 35/96, 82/198, 68/198, 53/198, 71/198, 88/96

======================================  ==================  ==================
slow corner unless named                run L               run N
======================================  ==================  ==================
global route, resources used            31.3%               29.9%
global route overflow                   0                   0
setup at 11_2_reroute (ns)              -1.659 (TNS -17.1)  -0.004
hold at 11_2_reroute (ns)               -0.500              -0.447 slow,
                                                            -0.337 fast
ECO input, extracted (ns)               -4.070 setup,       -1.373 setup,
                                        -0.288 hold         -0.339 hold
ECO hold cells                          none (2,026 with    710
                                        a margin of 0.10
                                        overflowed)
ECO global route                        0 overflow          30.1%, 0 overflow
final, flow extraction (ns)             -3.978 setup        -0.774 setup
                                                            (TNS -30.2, 108
                                                            endpoints),
                                                            -0.086 hold slow,
                                                            -0.066 hold fast
======================================  ==================  ==================

The ECO's hold repair now fits: 710 delay cells, and its new global route
has no overflow. The clock tree of run N took 1,309 hold cells at the tree
stage.

The setup misses that remain at the final database are the lane writers'
descriptor entries and slot gates (-0.71 ns, 54 endpoints), their
``lane_last`` (-0.63 ns), the merger and queue, and one address of the lower
single-port SRAM (-0.774 ns). That path runs from the SRAM's own output
through a feedthrough into the upper channel, a ``sg13g2_mux2_1`` that drives
271 fF at 1.7 ns of slew, and a feedthrough back to the SRAM's address.
Weak cells driving long wires within the kit's slew limit of 2.5 ns recur
on these paths (an ``sg13g2_buf_1`` fanout at 1.59 ns, an ``sg13g2_inv_2`` at
0.8 ns into 252 fF). The ECO's estimate after its global route was -0.322 ns,
and the final read 0.45 ns worse.

Run N's sign-off (``signoff run signoff/stub_finder.toml -j 8 --record``)
was stopped during its last DRC deck, to free the machine for run O, so it
left no verdict and wrote no figures. Before it stopped it had read::

   fail setup/func/slow_1p08V_125C: -0.77356 ns (at least 0), u_stub_ram0.u_macro/A_DOUT[0] to u_stub_ram0.u_macro/A_ADDR[0]; 108 of 12561 endpoints miss, by 30.16 ns in all
   fail hold/func/slow_1p08V_125C: -0.08626 ns (at least 0), u_sorter.u_queue.g_entry[8].entry[4]$_DFF_P_/Q to u_sorter.u_queue.g_entry[11].entry[4]$_DFF_P_/SCD; 16 of 12560 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.066314 ns (at least 0), outer_data[84]$_DFF_P_/Q to u_outer_ram2.u_macro/A_DIN[20]; 21 of 12560 endpoints miss
   fail removal/shift/slow_1p08V_125C: -0.098399 ns (at least 0), rst_n to u_reset_sync.meta_n$_DFF_PN0_/RESET_B; 2 of 1610 endpoints miss
   fail port_skew/func/slow_1p08V_125C/clk: 0.51535 ns (at most 0.5), u_sorter.u_output.g_waiting[1].word[31]$_DFF_P_/CLK at 3.034, mean 3.549; 1 of 333 port registers over
   fail slew/func/slow_1p08V_125C: 6 pins over; worst u_inner_ram1.u_macro/A_DIN[0] 1.208 ns (at most 0.5952), _36736_/B1 2.661 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 33 pins over; worst u_inner_ram2.u_macro/B_DOUT[24] 96.38 fF (at most 64), u_stub_ram0.u_macro/A_DOUT[39] 88.77 fF (at most 64)

and passed the benches, equivalence, structure, crossings, the grid,
antennas, parasitics, exceptions, constraints, power, routing, IR drop,
mutants, the RTL comparison and LVS. The clock-pin slew at the typical
corner passed. Seven of DRC's eight decks had finished, the wells deck among
them, each with an empty marker database; NW.b1 is in the wells deck.

Run O: a second ECO
-------------------

Run O repeats the top's ECO on run N's ECO route (``12_3_eco``,
``12_4_route``), with slew repaired first to 1.0 ns, a limit set for that
repair alone (``TOP_ECO2_MAX_TRANSITION``). It ran in a copy of run N's
build folder, which then became the top's build folder. The repair found 420
slew misses at 1.0 ns and put in 249 buffers and resized 293 cells; setup
repair resized 111 more, and hold repair put in 154 delay cells. Its new
global route used 30.28% of the resources without overflow.

======================================  ==================  ==================
final, flow extraction, slow corner     run N               run O
======================================  ==================  ==================
setup WNS / TNS (ns)                    -0.774 / -30.2      -0.612 / -12.6
setup endpoints missing                 108                 73
hold, slow / fast (ns)                  -0.086 / -0.066     -0.007 / -0.023
slew misses (pins, flow report)         6                   3
======================================  ==================  ==================

The misses left are the lane writers' slot clock gates (-0.612 ns, 30
endpoints), the configuration address into tiles 2 and 3 (-0.59 ns), the
walk-table clock gates and the writers' descriptor entries (-0.19 ns).

Sign-off of run O
-----------------

The first sign-off of run O started while the tile's sign-off of run R was
emptying and refilling its folder, and read no passed tile from it::

   ERROR lvs          12 of 13 items passed, 512 s
           error inside/stub_tile: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

It was stopped and run again once the tile's run had ended
(``signoff run signoff/stub_finder.toml -j 14 --record``)::

   fail setup/func/slow_1p08V_125C: -0.61172 ns (at least 0), inner_data[94]$_DFF_P_/Q to u_control.g_writer[2].u_writer.u_descriptors.g_slot[3].u_gate.u_cell/GATE; 72 of 12561 endpoints miss, by 12.42 ns in all
   fail hold/func/slow_1p08V_125C: -0.011447 ns (at least 0), ...g_slot[6].descriptor[19]$_DFF_P_/Q to ...g_slot[4].descriptor[20]$_DFF_P_/SCD; 2 of 12560 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.022992 ns (at least 0), outer_data[25]$_DFF_P_/Q to u_outer_ram0.u_macro/A_DIN[25]; 4 of 12560 endpoints miss
   fail removal/shift/slow_1p08V_125C: -0.062961 ns (at least 0), rst_n to u_reset_sync.meta_n$_DFF_PN0_/RESET_B; 2 of 1610 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 41 pins over; worst wire27509/X 382 fF (at most 300), wire27417/X 357.8 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_stub_ram1.u_macro/A_DIN[16] 0.7118 ns (at most 0.5952), ...
   fail port_buffers: 192 ports meet logic with no buffer or pad between: readout_in[0], readout_in[10], ...
   PASS  drc          (every deck without a marker)
   PASS  levels       1 of 1 items passed

DRC is clean: the NW.b1 markers of run L are gone with the rows cut back.
The clock checks passed: the clock-pin slew at the typical corner and the
port skew. That run still ended ``SIGNOFF FAIL``, because the pending rows
for DRC and the clock checks named misses that no longer existed; with those
rows removed, the run was repeated (``-j 14 --record``) and ended::

   SIGNOFF OPEN stub_finder (not signed off): 27 passed; open: slack, electrical, goals

The figures of that run: 146.2 mW (each tile at its own 19.83 mW), 0.07% of
static IR drop, 24,035 logic cells (26,271 synthesized), 3.31 m of wire.

The port buffer check is new to this record: the readout ports run on their
Metal3 tracks straight to tile 0's and tile 3's pins, as the floorplan
aligns them, and the tiles' own port buffers stand behind those pins.

Own checks on tile run R and top run O (``make own-flat-timing
own-clock-skew own-scan-shift own-xcheck own-floorplan own-clock-slew``, on
the folder of the first complete sign-off of run O): scan shift, the
four-state check, the floorplan check and the clock-slew check pass. Flat
timing fails 2 of 39 boundary groups, the configuration inputs of tiles 2
and 3 (-0.976 and -1.088 ns at the slow corner); the stub outputs of tiles 0
and 1, which missed hold by 0.031 ns in run L, pass. Clock skew is 1.110 ns
over all clock pins at the slow corner (run L: 1.203 ns) and 0.512 ns at the
fast one. The summary is in ``flat_timing.txt``.

Run P: the second ECO with a repair on its new global route
-----------------------------------------------------------

Run P repeated run O's second ECO in a copy of the build folder with the
tile's switch on (``ECO_ROUTE_REPAIR=1 ECO_SLEW_MARGIN=10`` in the
environment of ``make ... TOP_BUILD=build/stub_finder_p top-final``, stages
before ``12_3_eco`` kept with ``make -o``). The repair on the new global
route found 2 slew and 13 capacitance misses and put in 12 buffers. It was
not signed off.

=====================================  ==================  ==================
final, flow extraction                 run O               run P
=====================================  ==================  ==================
setup, slow (ns)                       -0.612 (73          -0.799 (78
                                       endpoints)          endpoints)
hold, slow / fast (ns)                 -0.007 / -0.023     +0.016 / -0.026
misses in the slow electrical report   48 lines            37 lines
=====================================  ==================  ==================

Setup came out 0.19 ns worse, and the repeaters that sign-off reads over
300 fF (``wire27509`` and its neighbours, 0.34 to 0.36 pF in the flow's
report) were still over, so the top keeps run O and the switch stays off
for the top. The global route's estimate and the extracted route still
differ on these long nets.

Run Q: clock balance, readout port buffers, no ``sg13g2_buf_1`` in repair
--------------------------------------------------------------------------

Diagnosis on run O. An analysis session (``make -f flow/Makefile top-script
STAGE=final``) read run O's final database with its slow-corner SPEF and
listed the clock arrival at every register, grouped by the clock gate that it
hangs on. The tree builder had put the 163 clock gates on its macro tree with
the four tiles (``CTS-0011 Clock net "clk" for macros has 167 sinks``) and
balanced them there as sinks without insertion delay, while the register tree
ran behind 16 ``sg13g2_buf_16`` delay buffers (1.7 ns) that match the tiles'
insertion delay. Mean of early and late arrival, slow corner:

=====================================  ==========================
run O, final                           clock arrival (ns)
=====================================  ==========================
ungated top registers (2,572)          3.493 to 4.001, median 3.652
gated top registers (2,964)            2.892 to 3.855
sorter queue and output gates          2.945 to 3.104 (8 gates)
tile registers (flat timing)           3.197 to 3.636
=====================================  ==========================

The worst setup path of run O's sign-off ends on a lane writer's slot gate
clocked at 2.67 ns, launched by ``inner_data[94]`` at 3.89 ns, through two
``sg13g2_buf_1`` repeaters (``wire27462``, ``wire27420``) that drive 225 and
230 fF at 1.16 and 1.18 ns of slew. The repeaters over 300 fF at sign-off are
all ``sg13g2_buf_1`` that the second ECO's ``repair_design`` put on long nets.

Fixes, all in one run (commits d76cb0f, ba1d642, 274d793):

- ``flow/top/clock_balance.tcl``: after the tree, each clock gate whose
  registers arrive more than 0.08 ns before the median of the ungated
  registers, and each tile whose insertion delay's middle (the view's
  ``min_clock_tree_path`` and ``max_clock_tree_path``) falls that early, gets
  a chain of ``sg13g2_buf_2`` ahead of its clock pin, one buffer for each
  0.1 ns, measured again in up to three rounds. The same pass runs in both
  ECOs on the extracted route, because routed clock wires move the branches
  against each other;
- ``flow/top/port_buffers.tcl``: a ``sg13g2_buf_2`` for each of the 192
  readout ports beside its tile pin, on the pin's track; the alignment check
  follows each port through its buffer, and failed on a copy with one port
  moved by 0.42 um;
- ``set_dont_use sg13g2_buf_1`` in global route, reroute and both ECOs;
- both ECOs repair slew and capacitance 25% under the limits, and the second
  repairs hold to 0.06 ns;
- route preparation frees the port side of the readout nets, since the
  global route stopped with ``[ERROR ODB-0373] Attempt to connect iterm to
  dont_touch net readout_in[43]`` when antenna repair wanted a diode there.

Two faults of the new code showed in this run and were fixed before its
final ECOs: the first ECO stopped on ``invalid command name "NULL"``, since
its chain cells took names that the tree stage had used, and once renamed the
ECO's clock leaf move put the buffer ahead of tile 0's clock pin 930 um
away, at the middle of its sinks' origins (a tile's origin is its far
corner), so that tile 0's registers arrived 0.69 ns late at the next
extraction. The leaf move now uses the sinks' pins, and the ECOs were run
again from ``12_1_eco``.

Clock balance, as each stage measured it (late arrival, slow corner, ns):

=====================  =======  =========  ===================  ==================
stage                  target   buffers    gated branches       tiles' middle
                                added      after                after
=====================  =======  =========  ===================  ==================
tree (estimate)        3.575    115        3.498 to 3.847       3.601 to 3.657
first ECO (extracted)  3.824    140        3.745 to 4.083       3.801 to 3.877
second ECO (extracted) 3.855    82         3.775 to 4.132       3.818 to 3.852
=====================  =======  =========  ===================  ==================

``signoff run signoff/stub_finder.toml -j 14 --out build/signoff/stub_finder
--record`` on run Q (58 min)::

   FAIL  antenna      0 of 1 items passed, 53 s
           fail nets: 3 nets break an antenna rule: readout_in[14] on Metal3 at port_readout_in_14/A (ratio 215.10, at most 200.00), readout_in[9] on Metal3 at port_readout_in_9/A (ratio 207.61, at most 200.00), stub_ram_write_data[19] on Metal2 at hold26446/A (ratio 247.84, at most 200.00)
   OPEN  electrical   15 of 19 items passed, 80 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_inner_ram2.u_macro/A_ADDR[3] 0.6181 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_outer_ram2.u_macro/B_DOUT[19] 68.12 fF (at most 64)
   OPEN  slack        34 of 42 items passed, 84 s
           fail setup/func/slow_1p08V_125C: -0.43596 ns (at least 0), u_stub_ram0.u_macro/A_DOUT[0] to u_stub_ram0.u_macro/A_ADDR[0]; 7 of 12561 endpoints miss, by 1.191 ns in all
           fail hold/func/fast_1p32V_m40C: -0.038309 ns (at least 0), u_control.u_config.g_walk[6].inner_entry[7]$_DFF_PN0_/Q to u_control.u_config.g_walk[1].inner_entry[8]$_DFF_PN0_/SCD; 7 of 12560 endpoints miss, by 0.1051 ns in all
           fail removal/shift/fast_1p32V_m40C: -0.007485 ns (at least 0), rst_n to u_reset_sync.meta_n$_DFF_PN0_/RESET_B; 2 of 1610 endpoints miss, by 0.008234 ns in all
   PASS  drc          3 of 3 items passed, 3446 s
   SIGNOFF FAIL stub_finder (not signed off): 26 passed; failed: antenna; open: slack, electrical, goals; not applicable: frozen, rebuilt, faults, record

The antenna check failed because its three nets were not on the pending
list when the run began; they are listed now, and ``signoff run
signoff/stub_finder.toml --only antenna --out build/signoff_antenna_q`` then
ended in ``OPEN  antenna`` and ``SIGNOFF PARTIAL``. Port buffers, which failed on
192 readout ports in run O, pass.

=====================================  ==================  ==================
sign-off                               run O               run Q
=====================================  ==================  ==================
setup, slow (ns)                       -0.612 (72          -0.436 (7
                                       endpoints, TNS      endpoints, TNS
                                       -12.4)              -1.19)
hold, worst corner (ns)                -0.023 (fast)       -0.038 (fast)
reset removal, shift mode (ns)         -0.063 (slow)       -0.0075 (fast)
pins over slew / capacitance, slow     3 / 41              1 / 1
ports without a buffer                 192                 0
nets over the antenna ratio            0                   3
power (mW)                             146.2               148.4
=====================================  ==================  ==================

The project's own checks on tile run R and top run Q (``make
own-checks``): flat timing passes all 39 boundary groups at both corners in
both modes, where run O failed the configuration inputs of tiles 2 and 3 by
up to 1.088 ns, and fails on the top's own paths (setup -0.440 ns, hold
-0.094 ns at the slow corner). Clock skew: the spread over all 20,994 clock
pins is 0.522 ns at the slow corner (run O: 1.110 ns) and 0.263 ns at the
fast corner; the top's registers arrive from 3.468 to 3.990 ns and the
tiles' from 3.576 to 3.968 ns. The check still fails on 4 boundary groups at
the slow corner, the configuration paths from feeder 0's registers at the
west end into the tiles' configuration clock gates (-0.736 to -0.787 ns),
and in the shift mode on 2 more, the reset paths into tiles 2 and 3 (-0.614
and -0.620 ns). Scan shift, the four-state check and the floorplan check
pass. Run Q's chain report is run O's, whose placement stages run Q took
over unchanged.

Runs S to W: the closing ECO on run Q's route
---------------------------------------------

The closing ECO (``12_5_eco``, ``flow/top/eco_closing.tcl``) starts from run
Q's route after the second ECO (``12_4_route``). Its edits, as logged in
run U:

- feeder 0's six configuration address registers, clocked 3.91 to 4.10 ns
  late at the slow corner, move to an ``sg13g2_buf_8`` of their own on
  ``clknet_5_15_0_clk_regs`` (3.55 ns late), and read 3.72 ns late without
  the new wires. A first version took the net one level higher
  (``clknet_3_3_1_clk_regs``), and the registers read 3.48 ns, under the
  top's earliest register (3.47 ns as a mean of early and late), so that it
  would have widened the spread over all clock pins;
- tiles 2 and 3 get an ``sg13g2_buf_2`` ahead of their clock pins (runs U
  and W), 2.13 to 2.22 ns late. A session on run Q's sign-off parasitics
  read the same worst setup and TNS (-0.436 and -1.191 ns) with the two
  buffers in;
- the three antenna nets: ``port_readout_in_14`` and ``port_readout_in_9``
  become ``sg13g2_buf_4`` (ratio 214.7 to 145.5 and 207.6 to 140.7 by gate
  area), and an ``sg13g2_buf_4`` goes in before ``hold26446/A`` on
  ``stub_ram_write_data[19]`` (247.8 to 86.0). The route's own repair had
  placed five or six diodes on each lane input 35 to 80 um from the
  buffer and joined them on Metal4, above the violating Metal3;
- slew and capacitance with a 25% margin, setup to 0.20 ns and hold to
  0.06 ns, on run Q's extracted wires.

A route of the changed nets alone was tried first, on run Q's database. The
detailed router stopped on the kept wires of 87 untouched nets::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(4253.28, 438.06) end=(4253.76, 438.48), layer Metal4 on net readout_out[16]

The wire in the database is orthogonal: it runs (4253.28, 438.06),
(4253.28, 438.48) and ends at (4253.76, 438.48) with an extension of 0. The
router's reader ends a run of points where the next point turns the wire
only when that point is a plain one, so a turn into a point with its own
extension, as the router writes at pins, becomes one diagonal segment. The
database held 1,109 such points on 815 nets. With those wires written again
as branches at their corners (a script that was then dropped), the reader
took them, and the router counted 450,148 violations at the end of its first
iteration over the kept wiring, which it leaves alone in its first three
iterations. The stage therefore routes the whole design again
(``TOP_ECO3_REROUTE_ALL = 1``), and then, in the same session, repairs and
routes in up to three rounds while the extracted route misses a target; in
one session the router keeps its own wiring of the nets that did not change
(as its antenna rounds do), and the rounds routed 56 nets each.

Run S routed and then stopped with ``invalid command name "and"``: the
script had been edited during the run, and the tool reads its script command
by command. Make removed the output. Scripts are no longer edited while a run
uses them.

Runs T (without the tile buffers) and U (with them) routed the edited design
again and ran three rounds with ``repair_timing``. Run U's rounds, on wires
extracted again each time:

=======================  ===========  ===========  ===========  ===========
flow, both corners       route        round 1      round 2      round 3
=======================  ===========  ===========  ===========  ===========
worst setup (ns)         -0.621       -0.432       -0.447       -0.430
TNS, setup (ns)          -2.995       -2.506       -2.400       -2.048
worst hold (ns)          +0.015       +0.039       +0.042       +0.042
antenna nets             3            0            0            0
=======================  ===========  ===========  ===========  ===========

Each repair drops the extracted parasitics of the nets that it changes, and
the timer then uses the library's wire load model on them: in run T's first
round, setup repair saw 67 violating endpoints and spent its moves on
``u_tile2/rst_n``, while a session of its own on the same wires saw 2
(``start_number[0]`` at -0.474 ns and ``start_number[3]`` at -0.100 ns) and
read ``u_tile2/rst_n`` at +1.470 ns. Run T was stopped after its second
round, to free the cores.

Run U's first sign-off read 28,984 Metal2, 5,599 Metal3 and 2,288 Metal4
minimum-area violations (DRC and the routing rules). The stage had written
its output after the last extraction, and the extraction orders every wire
again and drops the router's patches: net ``_00012_`` carries a patch in the
round's route and none in the output. The round's own route,
``12_5_eco_route3.odb``, is the same design as the router wrote it, and the
stage now copies that to its output.

Runs V and W changed the rounds: before any repair tool, they swapped cells
on the paths that missed setup for larger sizes of the same function,
keeping a swap only where the endpoint's slack rose, and moved a buffer
beside a driver that has no larger size in the kit and drove it at over
0.4 ns of slew; setup repair followed for what was left, then hold, antenna
and slew repair. In the first round the swaps took ``start_number[0]`` from
-0.621 to -0.439 ns and ``start_number[3]`` from -0.233 to -0.058 ns in the
session. Run V stopped at its first move (ODB-0359: the round had locked the
cell). Run W moved the buffers after freeing them, and its route got worse:
setup -0.899 ns after the first round (TNS -9.99 ns) and -1.050 ns after the
second (TNS -81.5 ns), with five more moves in the second round, among them the
feedthrough buffer ``ft_122``. Which of the moves, swaps or later repairs
did the damage was not found; run W was stopped, and the stage keeps run U's
repairs.

Run U's sign-off
~~~~~~~~~~~~~~~~

Run U's route after its third round (``12_5_eco_route3.odb``) went through
fill, the views and ``signoff`` (``build/signoff/stub_finder``, 8 cores).
It passed DRC, LVS, the routing rules, IR drop, power, the clock checks and
port buffers, and ended::

   SIGNOFF FAIL stub_finder (not signed off): 26 passed; failed: antenna; open: slack, electrical, goals

The antenna check failed only on its pending row, under which nothing failed
any more (``remove the row``). With the row removed and the other rows given
run U's figures, the whole sign-off ran again on the same files (10 cores)
and ended::

   SIGNOFF OPEN stub_finder (not signed off): 27 passed; open: slack, electrical, goals

=====================================  ==================  ==================
sign-off                               run Q               run U
=====================================  ==================  ==================
setup, slow (ns)                       -0.436 (7           -0.315 (2
                                       endpoints, TNS      endpoints, TNS
                                       -1.19)              -0.474)
hold, every corner, both modes (ns)    -0.038 (fast)       pass
reset removal, shift mode (ns)         -0.0075 (fast)      -0.0066 (fast)
pins over slew / capacitance, slow     1 / 1               0 / 1
nets over the antenna ratio            3                   0
DRC, LVS, routing rules                pass                pass
power (mW)                             148.4               148.5
=====================================  ==================  ==================

The two setup misses are ``start_number[0]`` and ``start_number[3]``, from
the lane inputs through hold cells at the input, an ``sg13g2_a221oi_1``
that drives 49 fF at 1.02 ns of slew and an ``sg13g2_nor4_2`` that drives
53 fF at 0.75 ns (the kit has neither in a larger size), into registers
clocked about 0.39 ns before the register that the port budgets count from.
The capacitance miss is ``u_outer_ram2``'s output ``B_DOUT[13]``, 68.67 fF
against 64 fF.

Stream-out
----------

The top's first stream-out stopped on empty cells of the SRAM layouts, and
KLayout still left with status 0, because it catches a script's
``sys.exit``; no GDS was written and the make rule passed. The stream now
checks only the cells that the DEF placed, leaves through ``os._exit(1)``,
and the rules remove the old GDS first and test the new one. Run without the
single-port SRAM's GDS, it stopped as it should::

   stream: FAIL cells without layout: RM_IHPSG13_1P_256x48_c2_bm_bist
   stream exit 1

Not done
--------

Run U's own checks (``make own-checks`` on its sign-off folder): flat timing
passes all 39 boundary groups at both corners in both modes and fails on the
top's own paths (setup -0.551 ns at the slow corner on the ``start_number``
inputs, which flat timing launches from its own mean-arrival register; hold
-0.006 ns at the fast corner and -0.030 ns from ``rst_n`` in the shift
mode). Clock skew fails: the spread over all clock pins is 0.614 ns at the
slow corner (run Q: 0.522 ns), with the top's registers from 3.484 to 4.098
ns, the latest behind the configuration walk gates, and tiles 2 and 3 up to
4.089 ns with their new buffers; the configuration groups, which failed in
run Q, pass, and in the shift mode the reset groups into tiles 0 and 1 read
-0.610 and -0.622 ns (into tiles 2 and 3 they pass now). Scan shift, the
four-state check, the floorplan check and the clock-slew check pass.

The closing ECO ran no clock balance after its route, and the tile buffers
moved the reset groups' misses from tiles 2 and 3 to tiles 0 and 1, since the
port budgets' reference register moved later with them. The two
``start_number`` misses need either those gates in a larger size, which the
kit lacks, a restructured input path, or a later capture clock; a later clock
on the two registers would cost them hold at the fast corner, where their
inputs had 0.37 ns in run T's first round. None was tried on a route. The ECOs still route the
whole top again.
