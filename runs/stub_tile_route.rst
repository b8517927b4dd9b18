Tile clock tree and routing
===========================

These runs take the placed ``stub_tile`` at ``WINDOW_DEPTH`` 24 through the
clock tree, hold repair, global and detailed routing, fill and GDS, and then
through the full sign-off. You repeat them with::

   make -f flow/Makefile tile-gds tile-views
   signoff run signoff/stub_tile.toml --out build/signoff/stub_tile_full

Every figure at the clock tree and the global route comes from one-corner
report sessions (``reports/*_slow_*`` and ``reports/*_fast_*``) with the
functional constraints, the scan enable held at 0 and the clock propagated.
The clock tree stage reads estimated wires, the global route stage its routes.

Runs
----

Each run below started from the previous one's settings with the change in
its second column. The tree figures of runs B, C and G come from the stage's
own session with both corners loaded, the others from the one-corner reports. Runs A to E are on the RTL before the boundary entry fix,
F and G on the RTL with it.

=====  ============================================  ==============  ==============  ===========  =============
run    change                                        tree WNS /      route WNS /     route hold   hold cells
                                                     hold (ns)       TNS (ns)        fast (ns)
=====  ============================================  ==============  ==============  ===========  =============
A      first tree and global route                   +0.074 / +0.017 -0.188 / -0.43  +0.013       427
B      Metal2 adjustment 0.75, hold with             -0.709 / +0.023 stopped         not reached  1,254
       ``dlygate4sd1_1`` alone
C      Metal2 back to 0.65, hold in two passes,      -0.117 / +0.036 -0.134 / -0.32  -0.124       648
       tree setup margin 0.3 ns
D      setup repair again after legalizing, no       +0.033 / +0.016 -0.281 / -1.01  -0.038       648
       buffer removal
E      soft keep-outs beside the edge bands          +0.300 / +0.004 -0.454 / -1.22  +0.023       532
F      clock gates timed 0.60 ns early before the    +0.182 / +0.007 +0.063 / 0      +0.012       620
       tree, antennas before timing repair
G      run F's flow on the new RTL                   +0.245 / +0.032 -0.009 / -0.011 +0.018       532
=====  ============================================  ==============  ==============  ===========  =============

No run overflowed in global routing except B. Run B's router reported
Metal2 at 79% before its extra iterations and had not removed the overflow
after 30 minutes, so it was stopped.

Neighbour inputs and hold cells
-------------------------------

The link and readout inputs have a minimum input delay of -0.65 ns. In run A
the hold repair met it with three ``dlygate4sd3_1`` on almost every input::

   input paths: 150 ports, 426 delay cells, 0 misses, worst hold slack 0.091 ns at the fast corner
   west_in_column[0]: dlygate4sd3_1 dlygate4sd3_1 buf_1 dlygate4sd3_1 -> u_array.west_column\[0\]$_DFF_PN0_/D hold slack 0.179

The repair repeats one cell of 0.29 ns at the fast corner, so the inputs kept
0.09 to 0.28 ns (median 0.17 ns) more hold than needed, and the same cells
cost 0.66 ns each at the slow corner. ``west_in_time[7]`` then had +0.090 ns
of setup. Run B used the 0.13 ns cell alone and needed 1,254 cells. The
legalizer moved cells up to 133 um to fit them beside the pins, and setup
fell to -0.709 ns. From run C the repair first adds the long cell until it is
0.25 ns short and then finishes with the short one.

In run C setup repair at global route removed 22 buffers, among them a hold
cell of ``readout_in[66]``, whose hold then failed::

   readout_in[66] (in) -> hold9887 (dlygate4sd1_1) -> hold9888 -> input8356 -> hold9889 -> hold9588 -> readout_out[66]/D
   -0.124   slack (VIOLATED)

The hold cell ``hold9587`` that the tree stage had put between ``hold9887``
and ``hold9888`` was gone. Setup repair now keeps every buffer
(``-skip_buffer_removal``). Legalizing the hold cells also cost the longest
paths up to 0.43 ns, so the tree stage repairs setup again after it.

In run D the cells near the west pins filled 95% of the 100 um beside the
pin band against 53% for the core, and the wire behind one hold cell grew from
23 fF at placement to 69 fF at global route. Soft blockages of 50 um (west)
and 20 um (east) beside the bands keep global placement out, and the port
buffers and hold cells are legalized into them (run E).

On run G the check of ``flow/tile/input_paths.tcl`` found every such input
going through buffers and delay cells alone into a flop's data pin::

   input paths: 150 ports, 532 delay cells, 0 misses, worst hold slack 0.003 ns at the fast corner

The same check on the final database (``reports/10_final_input_paths.txt``)
has not run yet.

Clock gates
-----------

The tree clocks each gate before the flops behind it, by the gate's delay and
its own subtree. At the slow corner the gates' clock pins lay 0.41 to 0.73 ns
(median 0.54 ns) before the mean register arrival, the FIFO row gates being
the earliest. Until run E the enables of the FIFO row gates were timed against
an ideal clock at placement, and after the tree they failed::

   _33066_/Y (sg13g2_nor2_1)   fanout 1   cap 0.076   slew 0.987   delay 0.937
   u_fifo.g_bank[1].g_row[5].u_gate.u_cell/GATE (sg13g2_slgcp_1)
   -0.188   slack (VIOLATED)

The ``nor2_1`` sat 233 um from its gate. From run F placement and its repair
time every gate clock pin 0.60 ns early, and the latency is removed again
once the tree is built. In the first attempt it was not removed, and the pin
latency overrode the propagated arrival at the gates and every flop behind
them (setup -1.80 ns, hold -2.09 ns after the tree), which the stage script
now prevents.

Antenna diodes were first added after timing repair at global route. On one
enable net a diode and its reroute took the gate from +0.053 ns after repair
to -0.221 ns. The diodes now go in first, and repair sees them.

Placement and global route margins
----------------------------------

Setup read up to 0.75 ns worse at global route than at the tree stage on
long paths (``u_bounds.walk_time[10]``, +0.725 ns at the tree, -0.025 ns at
the global route, run A). The tree stage therefore repairs setup to a margin
of 0.3 ns, and the global route stage to 0.05 ns. The Metal2 adjustment of
0.65 stays: the map of run A had Metal4 at 27% of its share, but taking
Metal2 to 0.75 overflowed (run B).

Run G at global route
---------------------

=================================  =========================================
figure                             value
=================================  =========================================
cells after global route           25,913 (16,285 logic, 3,860 flops,
                                   133 clock gates, 1,624 clock tree cells,
                                   2,873 buffers, 617 delay cells, 403 ties,
                                   118 antenna diodes)
cell area                          466,020 um2, 60.1% of the core
setup WNS / TNS, slow              -0.009 / -0.011 ns
hold WNS, fast                     +0.018 ns
setup skew (report_clock_skew)     1.191 ns slow, 0.655 ns fast
global route use                   Metal2 68.7%, Metal3 52.5%, Metal4 27.6%,
                                   no overflow
wire length                        2.02 m
antenna violations                 0 after diodes
=================================  =========================================

The two failing endpoints are FIFO row clock gate enables
(``u_fifo.g_bank[0].g_row[0].u_gate.u_cell/GATE``, -0.009 ns). The skew that
``report_clock_skew`` gives is that of the gating checks, whose clock pins
the tree reaches early by design.

Detailed route
--------------

On the RTL before the boundary entry fix (run F), the router went from 15,170
violations after its first pass to 1,043 after the 3rd iteration, 168 after
the 8th and 83 after the 13th, and then stayed at 83 through the 16th, with
each iteration taking 5 to 14 minutes. It was stopped as not converging.

Run H routed run G's global route on eight threads and wrote its markers
after every iteration (``-drc_report_iter_step 1``). After the 7th iteration
354 remained, summed by ``flow/common/drc_markers.py``::

   markers 354
        168 Metal Spacing on Metal2
         92 Short on Metal2
         37 Metal Spacing on Metal3
        ...
   busiest squares (x, y in um):
         90 at 500..550, 650..700
         89 at 550..600, 650..700
   most frequent sources:
         20 net:clknet_1_0_0_u_fifo.g_bank\[1\].g_row\[3\].gated_clk
         18 net:clknet_1_0_0_u_fifo.g_bank\[2\].g_row\[2\].gated_clk

Three quarters of them lay in the stub FIFO, where the row clock gates sit
among the read multiplexers, and the nets met most often were the gated
clock nets. The tree builder had given 350 clock nets a non-default rule of
double spacing, which the global route had reserved but the detailed router
could not fit among the multiplexers. Run I takes the rules off in the
detailed route stage and keeps run G's global route, whose reserved tracks
then stand free.

=========  ======  ======  ======  ======  ======  ======  ======
iteration  0       1       2       3       4       7       last
=========  ======  ======  ======  ======  ======  ======  ======
run H      15,143  5,346   5,115   1,525   1,108   354     stopped
run I      10,908  2,759   2,522   56      1       0       0
=========  ======  ======  ======  ======  ======  ======  ======

Run I reached no violation after its 7th iteration, about 40 minutes on
eight threads. One round of antenna repair (18 nets) routed clean again.

Sign-off of run I
-----------------

The full sign-off of run I's final database and GDS
(``signoff run signoff/stub_tile.toml --out build/signoff/stub_tile_pre_eco``)
passed DRC, LVS, antennas, the grid, static IR drop, power, the benches on
the netlist, equivalence and every electrical check. It failed on these
items::

   FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   OPEN  slack        fail setup/func/slow_1p08V_125C: -0.083173 ns, readout_in[46] to readout_out[46]$_DFF_PN0_/D; 3 of 7853 endpoints miss
                      fail hold/func/fast_1p32V_m40C: -0.05089 ns, readout_in[63] to readout_out[63]$_DFF_PN0_/D; 7 of 7853 endpoints miss
   FAIL  routing      fail pending/*: nothing fails under the pending row stub_tile:routing: remove the row

The tile's ``test_mode`` is unused by design, so it is now listed under
``[[allow]]``. The setup miss sits behind the port buffer of
``readout_in[46]``, a ``sg13g2_buf_1`` that drives 264 fF across the tile
with a slew of 1.66 ns (1.23 ns of delay). The hold misses are readout
inputs whose delay cells fall short by up to 0.05 ns. The flow's own
extraction read different figures (setup +0.722 ns, hold -0.331 ns), for two
reasons. Sign-off scales the nominal capacitance of the extraction rules by
1.12 at the slow corner and 0.88 at the fast one, and the flow's report
sessions read the constraints before the wires, so their port budgets
referred to a register whose clock arrival was the mean only without wires.
The report sessions now read the constraints again once the wires are
loaded.

Timing ECO
----------

The ECO stage (``flow/common/eco_timing.tcl``, ``9_1_eco``) times the routed
tile with extracted wires, resizes cells for setup with a margin of 0.20 ns,
adds delay cells for hold with a margin of 0.06 ns, and legalizes the new
cells among the locked ones. The margins cover the capacitance scaling of
sign-off. A first version routed only the nets of the new cells again, from
an incremental global route. Its detailed route stopped at once::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 353.64) end=(0.96, 354.06), layer Metal3 on net west_out_column[5]

The net was not one that the ECO had touched, and the routed database had no
diagonal segment (checked by decoding every net's wire), so one of the ECO's
own steps before the router had written it. Which one was not found. The stage now
takes every signal wire off and routes globally again, and ``9_2_route``
details the result with the tile's route script.

Run L: rebuild on the registered start decision, and the ECO reworked
----------------------------------------------------------------------

Run L rebuilds the tile from a clean build folder on the RTL of commit
f490308. Placement, tree and global route took four minutes; the global
route read -0.008 ns of setup at the slow corner and +0.001 ns of hold at
the fast one. The detailed route reached no violation in 16 minutes on
eight threads, and antennas were clean.

The ECO went through five versions in this run, each judged on the final
database's extracted timing (``reports/10_final_*``) or on sign-off:

1. As committed before, with incremental global routing around the repairs:
   legalization stopped with ``input8407 (sg13g2_buf_2) overlaps input8406
   (sg13g2_buf_1)``, because a cell that setup repair had upsized stayed
   locked. Resized cells are now legalized with the new ones.
2. repair_hold inserted 15 cells but left its two worst endpoints, readout
   inputs at -0.017 ns, unchanged, although they had 0.78 ns of setup to
   spare. After the route the final read -0.034 ns of hold. A mending step
   now puts a delay cell before each remaining endpoint.
3. With the delay cell straight before the D pin, the cell stood behind a
   port buffer (``sg13g2_buf_1``) that drives a wire across the tile, saw a
   slew of 1.1 ns and took 0.65 ns at the slow corner; setup fell to +0.029
   ns, and hold read -0.044 ns because the new route moved another readout
   input's slack by 0.10 ns. The cell now goes before the input of the
   buffer that drives the endpoint, the hold margin is 0.12 ns, and
   endpoints are read from the text of ``report_checks``, because
   ``get_property`` on the path ends of ``find_timing_paths`` crashed
   (``sta::Properties::getProperty``, an assertion on the edge table) after
   repair_hold had inserted 80 cells.
4. The fourth version's final read setup -0.001 ns and hold +0.012 ns with
   the flow's extraction; its sign-off read::

      fail slew/func/slow_1p08V_125C: 5 pins over; worst u_bounds.g_copy[3].column_high_q[1]$_DFF_P_/D 2.535 ns (at most 2.507)
      fail setup/func/slow_1p08V_125C: -0.1575 ns, readout_in[42] to readout_out[42]$_DFF_PN0_/D; 6 of 7853 endpoints miss
      fail hold/func/fast_1p32V_m40C: -0.028238 ns, readout_in[10] to readout_out[10]$_DFF_PN0_/D; 1 of 7853 endpoints miss

   and passed DRC, LVS, antennas, the grid, IR drop, power and the
   benches. On the readout paths sign-off read setup 0.25 ns worse than the
   ECO's own timing, by its capacitance scaling and the new route. The
   fifth version (``flow/tile/eco_timing.tcl``) repairs slew and
   capacitance with 10% of the limits kept free before the setup repair,
   and repairs setup with a margin of 0.35 ns.

The fifth version's final read +0.011 ns of setup and -0.002 ns of hold
with the flow's extraction. Its full sign-off
(``signoff run signoff/stub_tile.toml --out build/signoff/stub_tile
--record``) ended ``SIGNOFF OPEN`` with 27 checks passed, DRC and LVS among
them, and slack open::

   fail setup/func/slow_1p08V_125C: -0.16992 ns, select_first_time[4]$_DFF_P_/Q to u_fifo.g_bank[1].g_row[1].u_gate.u_cell/GATE; 5 of 7853 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.040522 ns, readout_in[12] to readout_out[12]$_DFF_PN0_/D; 3 of 7853 endpoints miss

=========================  ========  ========  ========  ========  ========
ECO version                1         2         3         4         5
=========================  ========  ========  ========  ========  ========
final setup, flow (ns)     stopped   +0.196    +0.029    -0.001    +0.011
final hold, flow (ns)      stopped   -0.034    -0.044    +0.012    -0.002
sign-off setup (ns)        not run   not run   not run   -0.158    -0.170
sign-off hold (ns)         not run   not run   not run   -0.028    -0.041
sign-off slew over limit   not run   not run   not run   5 pins    none
=========================  ========  ========  ========  ========  ========

The ECO's own timing put the FIFO clock gate enables at +0.302 ns after its
setup repair, and the final read +0.011 ns: the full global and detailed
route after the ECO, clock nets included, takes back up to 0.3 ns, and
sign-off's capacitance scaling 0.18 ns more. Closing the tile needs the
flow to time with the sign-off scaling, and an ECO that routes only the
nets it touched.

Run M: timing with the sign-off capacitance scaling
---------------------------------------------------

A probe read run L's final database with the extracted SPEF scaled by 1.12
at the slow corner and 0.88 at the fast one, as sign-off scales it, and got
sign-off's figures exactly (setup -0.170 ns, hold -0.040 ns). The flow's
extraction (``flow/common/extract.tcl``, ``flow/common/scale_spef.py``) now
reads such a scaled copy at each loaded corner, in the ECO, the reports and
the timing views.

Run M repeated the fifth ECO from run L's routed database with that
extraction, in a separate build folder. The ECO read -0.084 ns of setup and
-0.051 ns of hold (TNS -0.161) before its repairs, where the nominal wires
had read +0.087 and -0.017 ns. It resized 39 cells and put in 53 delay cells
in three rounds; 121 hold misses were left where setup had less than 0.5 ns
to spare.

==========================  ===============  ===============
final, scaled extraction    run L (nominal)  run M
==========================  ===============  ===============
setup, slow (ns)            -0.170 *         +0.019
hold, fast (ns)             -0.041 *         -0.061
hold TNS, fast (ns)         -0.112 *         -0.282
==========================  ===============  ===============

\* sign-off's figures, which the probe reproduced.

Setup now closes, and hold does not: the new global and detailed route after
the ECO moves the readout inputs' hold again, and the setup floor of the
delay-cell mending leaves the readout inputs whose port buffers drive the
long wire. Run M was not signed off, and run L stays the tile's layout on
record.

Runs N to R: port buffers, a second ECO and a repair on the new route
-----------------------------------------------------------------------

These runs start from run L's routed database (``9_route``), whose stages
before the ECO did not change, with the flow's scaled extraction of run M.
Every figure below is the flow's final report with that extraction unless
it names sign-off.

Run N resizes port input buffers whose slew at the slow corner exceeds
0.5 ns to ``sg13g2_buf_4`` ahead of the ECO's repairs
(``TILE_ECO_PORT_SLEW``). Run M's readout buffers were ``sg13g2_buf_1``
driving a wire across the tile at 1.1 to 1.5 ns of slew, which left their
setup under the mending floor. The ECO resized 63 buffers, put in 395 hold
cells and 146 mending cells, and the final read::

   report: 10_final_slow at the slow corner, parasitics from extract
   worst slack max -0.036
   report: 10_final_fast at the fast corner, parasitics from extract
   worst slack min 0.057

Hold closed. The one setup miss is a FIFO row clock gate enable
(``u_fifo.g_bank[1].g_row[1].u_gate``, from ``select_first_time[1]``),
whose last cell, an ``sg13g2_nor2_1``, drives 106 fF at a slew of 1.36 ns
after the route; the ECO had it at +0.294 ns. The input path report then
failed on 41 antenna diodes that the router put on the stronger buffers'
wires; a diode is no load, and the report now passes over it.

A last round that resizes cells and routes only their nets was tried next,
and dropped. It resized the gate's driver alone (setup +0.014 ns in the
session), but the detailed router refused five untouched port nets whose
wires, read back from the database, carry a diagonal jog at the pin
(``DRT-1010``). With the port nets' wires taken off as well, the router read
342,190 violations after its first iteration, in a session of its own and in
the ECO's session, with the guides of untouched nets cleared too. It laid
the wiring again over the kept wires, so no incremental route serves.

Run P adds a second ECO (``9_3_eco``, ``9_4_route``) on the first ECO's
route, with a hold margin of 0.06 ns. It resized 185 cells and put in 119
delay cells. Sign-off passed slack (setup +0.118 ns, hold +0.043 ns, equal to
the flow's figures) and failed three pins at 2.651 ns of slew against
2.507. Run Q repeats it with slew repaired to 25% under the limit; slack
passed again (+0.018 ns and +0.056 ns) and the same three pins read 2.571
ns::

   fail slew/func/slow_1p08V_125C: 3 pins over; worst _23681_/A2 2.571 ns (at most 2.507), _21542_/A_N 2.571 ns (at most 2.507)
   SIGNOFF FAIL stub_tile (not signed off): 27 passed; failed: electrical

They are the loads of an ``sg13g2_a221oi_1`` (``_21541_``) that drives
378 um of wire (125 fF). The ECO's slew repair times the old route, which
had this net within the margin; the new route after it did not. Run R
therefore repairs slew and capacitance once more on the new global route,
inside the second ECO (``ECO_ROUTE_REPAIR``), and legalizes and routes the
new cells incrementally before the detailed route. It found one slew and two
capacitance misses there and put in three buffers. The first ECO's stages
(``9_1_eco``, ``9_2_route``) were not run again for run R (``make -o``):
their scripts changed only by that switch, which they leave off. That a
rebuild repeats them exactly was not shown.

``signoff run signoff/stub_tile.toml -j 6 --out build/signoff/stub_tile
--record`` on run R::

   figures: ... power_mw=19.828 period_ns=7.3 setup_slack_ns=0.028578 hold_slack_ns=0.060624 timed_endpoints=17900 ...
   SIGNOFF PASS stub_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

The margins are thin: +0.029 ns of setup at the slow corner and +0.061 ns
of hold at the fast corner, and each ECO's full route moved single paths by
up to 0.33 ns in these runs. The readout inputs carry 873 delay cells in
all for their -0.65 ns minimum input delay.

=============================  ==========  ==========  ==========  ==========
final, scaled extraction       run N       run P       run Q       run R
=============================  ==========  ==========  ==========  ==========
setup, slow (ns)               -0.036      +0.118      +0.018      +0.029
hold, fast (ns)                +0.057      +0.043      +0.056      +0.061
sign-off                       not run     slack pass, slack pass, PASS
                                           3 slew      3 slew
                                           pins        pins
=============================  ==========  ==========  ==========  ==========

Run C: a clean rebuild of run R
-------------------------------

Run R reused ``9_1_eco`` and ``9_2_route`` through ``make -o`` after
``flow/common/eco_timing.tcl`` gained a switch that the tile's first ECO
leaves off. Run C rebuilt the tile from an empty folder, from synthesis to
``10_final``, at commit d76cb0f, whose tile flow, RTL and constraints are
those of run R's commit 31954c9 (only ``flow/common/README.rst`` differs),
with 4 threads for the stages and 8 for detailed routing, as run R (``make -f flow/Makefile
TILE_BUILD=build/stub_tile_c tile-final``, 1 h 25 min beside a top run). Its
final DEF is the same file as run R's::

   56310125442a1239c9295a5c5cf64e82  build/stub_tile/10_final.def
   56310125442a1239c9295a5c5cf64e82  build/stub_tile_c/10_final.def

so run R's sign-off stands for the committed flow. The GDS, views and
sign-off were not run again on run C.

Run D: the same rebuild with fixed addresses
--------------------------------------------

After the top's placement stage was seen to depend on where OpenROAD's
objects stand in memory (``stub_finder_route.rst``, 'Repeatability'), the
flow runs OpenROAD under ``setarch -R`` (commit 287a71e). Run D rebuilt the
tile from an empty folder so (``make -f flow/Makefile
TILE_BUILD=build/stub_tile_d OPENROAD="setarch -R openroad" tile-final``,
started before that commit with the same setting on the command line, 1 h
20 min beside a top rebuild). Every stage database compared, ``6_place``,
``7_cts``, ``8_global_route``, ``9_route``, ``9_1_eco``, ``9_2_route`` and
``9_4_route``, and the final DEF have run R's checksums::

   56310125442a1239c9295a5c5cf64e82  build/stub_tile/10_final.def
   56310125442a1239c9295a5c5cf64e82  build/stub_tile_d/10_final.def

so the tile does not depend on the addresses in these stages, and run R's
sign-off stands for the flow with fixed addresses too. The GDS, views and
sign-off were not run again on run D.

Run R again: a new machine, and ``scan_en`` timed in the shift mode
-------------------------------------------------------------------

The shift mode held ``scan_en`` at 1 by case analysis, so no report bounded
its delay to the scan-enable pins of the 3,860 scan flops and the clock
gates' ``SCE`` pins. ``constraints/stub_tile_shift.sdc`` now times it as a
tester input (10 ns after the clock edge at most, 0 ns at least, against the
mean register clock arrival), so the shift mode times the functional paths
at 40 ns as well, as a capture at the shift rate does. The flow reads only
the functional constraints, so the layout is unchanged.

The build folder was lost with the machine, and the tile was rebuilt from an
empty folder on a new one (``make -f flow/Makefile tile-early-views
tile-final tile-gds``, then ``tile-views``, 20:11 to 22:35 UTC on
2026-12-28, beside the top's stages). ``6_place``, ``7_cts``,
``10_final.odb`` and ``10_final.def`` have run R's checksums (``5891eafa``,
``db5d8fe1``, ``d73bbea5``, ``56310125``). The top's make also started the
tile's ``9_2_route`` while the tile's own make was still routing it, since
both named the tile's final views; that second route was stopped before it
wrote a database, but it overwrote ``logs/9_2_route.log``. The stages after
it kept the checksums above.

``signoff run signoff/stub_tile.toml --record``::

   figures: ... setup_slack_ns=0.028578 hold_slack_ns=0.060624 timed_endpoints=21893 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS stub_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

The run before it, without ``--record``, failed only ``record``: one case
analysis fewer (3 exceptions, 4 recorded) and 21,893 timed endpoints
against 17,900. The shift mode's figures, and the ``scan_en`` paths read
with the hand-off SPEF in a session of each corner:

.. list-table::
   :header-rows: 1

   * - corner
     - shift setup (ns)
     - shift hold (ns)
     - ``scan_en`` to farthest pin (ns)
     - ``scan_en`` worst setup / hold slack (ns)
   * - slow
     - +22.916
     - +0.310
     - 5.80 (to ``u_array.g_own[14].u_gate.u_cell/SCE``)
     - +22.916 / +1.661
   * - fast
     - +27.345
     - +0.061
     - 2.03
     - +27.345 / +0.529

The worst shift-mode setup path is now the ``scan_en`` tree itself: 5.80 ns
of buffers from the pin to a window-array clock gate at the slow corner.
Before the change the shift mode read +25.964 ns setup. The shift-mode hold
figure is the functional mode's, on the same neighbour input paths.

The hand-off SPEF (``build/stub_tile/handoff/``, one file per corner) was
read into OpenSTA with the functional constraints: setup +0.0286 ns at the
slow corner and hold +0.0606 ns at the fast one, sign-off's figures.

Not checked
-----------

The clock tree of run G holds 512 ``sg13g2_buf_16``, 706 ``sg13g2_buf_8``
and 368 dummy loads (``clkload*``); whether the buffer sizes and the dummy
loads are needed has not been examined. The global route and clock tree
stages still read the constraints before their wires, so their repairs
used port budgets that refer to the wrong register.
