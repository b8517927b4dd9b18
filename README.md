# Lanarkite-SF stub finder

The stub finder is the timing-layer block of a tracker-module concentrator.
It takes eight 32-bit hit lanes, buffers each lane by crossing in its own
two-port SRAM, replays every crossing into four matching tiles that pair
inner and outer hits into stubs, and sorts each crossing's stubs into eight
time slices in two ping-pong SRAMs before they leave on one 48-bit
valid/ready stream. A 96-bit readout bus passes through the four tiles with
one pipeline stage in each. The block runs on one clock at 137 MHz (7.30 ns)
in IHP SG13G2, as a top level (`stub_finder`) with four copies of one
hardened tile (`stub_tile`) and ten SRAM macros.

![routed top](runs/stub_finder_routed.png)

The picture shows the routed top of run AJ: the ten SRAMs in two rows of
five columns, the top's logic in the bands between them and above the
tiles, and the four tiles along the south edge with 20.16 um channels
between them. It is drawn by `flow/common/image.py` from the final DEF.

## Status

The tile is **signed off**: `signoff` on tile run R ends in
`SIGNOFF PASS stub_tile`, with `scan_en` timed in the shift mode. It was
rebuilt from an empty folder at commit `1901d27` with run R's final DEF
byte for byte and passed again (`runs/stub_tile_route.rst`,
`runs/stub_finder_route.rst`).

The top of the current RTL has a final layout, GDS and hand-off views from
run AJ, whose closing ECO holds the clock arrivals to the window of the
clock skew checks (`runs/stub_finder_route.rst`, 'Run AI' and 'Run AJ').
Its stages up to the second ECO's route were built from an empty folder at
commit `1901d27`, and its closing ECO and final stage at commit `ec171b5`,
which leaves the earlier stages' scripts and settings as they were; a build
of `ec171b5` from an empty folder was not made. Its full sign-off
(`signoff run signoff/stub_finder.toml --record`, tree at commit `ec171b5`)
ends in
`SIGNOFF OPEN stub_finder (not signed off): 29 passed; open: goals`: every
check passes, in both modes with `scan_en` timed, and only the throughput
goal stays open. The port-register skew reads 0.387 ns against 0.5 at the
slow corner. The project's own checks all pass (`make own-checks`): flat
timing across the hierarchy in both modes at both corners (worst setup
+0.103 ns, worst hold +0.041 ns), the clock skew check (a spread of
0.550 ns over all 20,994 clock pins at the slow corner and 0.320 ns at the
fast one, every path group between levels within 0.6 ns), and the stricter
copy of the kit's antenna deck, which finds no gate over the 220 that may
stand in either GDS.

The throughput goal's locked limit (548.0 Mhits/s) misstates the
requirement: one hit per tile per cycle at the specified 7.30 ns is
547.95 Mhits/s, which the design reaches (547.9 measured). It stands open in
`signoff/pending`. So the block is **not signed off** only for that goal.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| tile setup, slow corner, 5% OCV, 0.22 ns uncertainty | worst slack >= 0 | +0.029 ns | tile run R, sign-off | d5bf88a, again at 1901d27 |
| tile hold, every corner | >= 0 | +0.061 ns (fast corner, both modes) | tile run R, sign-off | d5bf88a, again at 1901d27 |
| tile shift mode with `scan_en` timed | setup and hold >= 0 | setup +22.916 ns (the `scan_en` tree, 5.80 ns to its farthest pin), hold +0.061 ns; `scan_en` hold +0.529 ns | tile run R, sign-off and OpenSTA with the hand-off SPEF | d5bf88a |
| top setup, slow corner, 5% OCV | worst slack >= 0 | +0.140 ns (functional, sign-off); +21.956 ns (shift, OpenSTA with the hand-off SPEF) | top run AJ, sign-off and `top-handoff-timing` | ec171b5 |
| top hold, every corner | >= 0 | +0.041 ns (fast corner, functional) | top run AJ, sign-off | ec171b5 |
| top shift mode with `scan_en` timed | setup and hold >= 0 | `scan_en` paths: setup +21.956 ns (slow), hold +0.308 ns (fast); sign-off's timing checks pass in this mode | top run AJ, sign-off and OpenSTA with the hand-off SPEF | ec171b5 |
| flat timing, tile-to-tile paths included | >= 0 | met: setup +0.103 ns (functional, slow), hold +0.041 ns (fast), shift mode +17.924 / +0.041 ns; all 39 boundary groups pass | own checks on tile R and top AJ | ec171b5 |
| skew, tile-to-tile paths included | <= 0.6 ns | met: 0.550 ns over all clock pins (slow), 0.320 ns (fast); every path group between levels within 0.585 ns (reset paths into `u_tile3`, shift, slow) | own checks on tile R and top AJ | ec171b5 |
| port-register clock skew | <= 0.5 ns | 0.387 ns at `start_number[1]` (slow, functional), 0.235 ns (typical), 0.158 ns (fast); shift mode 0.387 ns against its 1.2 | top run AJ, sign-off | ec171b5 |
| clock-pin slew | 150 ps (typical corner) | 90.9 ps | top run AJ, sign-off | ec171b5 |
| scan | 2 chains per tile, 12 at the top, 25 MHz | every chain of both routed netlists shifts (2 in the tile, 12 at the top) | own scan shift on tile R and top AJ | ec171b5 |
| hand-off SPEF | gives sign-off's margins | top: functional setup (slow) and hold (fast) equal sign-off's to 0.1 ps; the other corners and modes were not compared on run AJ; tile: within 0.1 ps | `make -f flow/Makefile top-handoff-timing` on top AJ; tile run R | ec171b5; d5bf88a |
| peak throughput | >= 548 Mhits/s | 547.9 Mhits/s, one hit per tile per cycle | top bench, workload | 0319fbd |
| configuration and lane faults | a packet applies from one crossing in every tile; a silent lane is marked missing, with no resync; words before the first marker after reset are ignored | bench cases `late_config`, `silent_lane` and `early_config` pass | top bench | 175163e |
| tile latency | <= 7 cycles | 7 | tile sign-off, bench | d5bf88a |
| tile cells | about 30,000 planned | 22,138 with buffers and ties, against the sign-off bar of 45,000 | tile sign-off, size | d5bf88a |
| readout bus | exactly 4 cycles | 4: the top bench compares `readout_out` in every cycle after reset with `readout_in` four cycles earlier | top bench | 0319fbd |
| tile utilization | 50% | 53.1% placed | own floorplan check on tile R | a1b0f80 |
| static IR drop | 1% tile, 2% top | tile 0.10%, top 0.061% | tile run R, top run AJ, sign-off | d5bf88a; ec171b5 |
| DRC, LVS, antennas | clean, ratio <= 200 | sign-off's DRC, LVS and antenna checks pass at both levels; the strict antenna deck finds no gate over 220 (tile none over 200, top four gates from 200.66 to 200.69) | tile run R, top run AJ, sign-off and `make own-antenna` | d5bf88a; ec171b5 |

## Closed and open

Closed:

- the specification, interface and integration documents in `doc/`, and the
  design review table with the findings of the protocol models;
- the Murphi models of the crossing protocol and the tile pipeline
  (`make model`), which pass;
- the RTL of both levels: a configuration packet applies from one crossing
  in every tile, and a lane that falls silent costs only its own data
  (bench cases `late_config` and `silent_lane`), and words before a lane's
  first marker after reset are ignored (`early_config`);
- both self-checking benches against the reference model's cases, with the
  mutant bars and 90% line and branch coverage at both levels, in CI;
- the tile: `SIGNOFF PASS` on run R, in both modes with `scan_en` timed;
- the top's layout of the current RTL (run AJ): final database, GDS, LEF,
  Liberty at three corners, netlist, SDC and hand-off SPEF, and `signoff`
  with every check passed but the throughput goal, in both modes with
  `scan_en` timed as a tester input (10 ns after the clock edge at most,
  0 ns at least; the integration notes give the settling time);
- sign-off's port-register skew (0.387 ns) and the project's clock skew
  check (0.550 ns over all clock pins, every path group between levels
  within 0.6 ns) on run AJ;
- flat timing across the hierarchy on run AJ, in both modes at both
  corners;
- the strict antenna deck on both GDS files of run AJ (no gate over 220);
- the hand-off SPEF of both levels: one file per corner, scaled as the flow
  and sign-off scale the extraction (`build/LEVEL/handoff/`); timed with
  these files, run AJ's top gives sign-off's functional setup and hold to
  0.1 ps (the other corners and modes were not compared) and the tile to
  0.1 ps;
- the project's own scan shift, four-state, floorplan, pin alignment,
  TopMetal2 spacing and clock-slew checks on run AJ, and `make own-checks`
  as a whole (`own-checks: PASS`);
- the registered lane start decision, proven equivalent to the RTL that
  decoded the start from the registered lane words (with the same carry of a
  silent lane) by `make proof` (`tb/formal/start_decision.py`) on the
  current RTL; a mutant with the lane priority reversed fails the proof
  (runs/start_decision_proof.rst; its assumptions are listed below).

Open:

- the throughput goal, which the locked limit misstates (547.9 Mhits/s
  measured, 547.95 possible at the specified period, 548.0 locked);

The top's earlier layouts (runs AA to AI) are described in
`runs/stub_finder_route.rst` with the commits at which they run. Run AC
(commit `1c39790`) is of the RTL before commit `0319fbd`.

The flow keeps two steps that the current layout does not use. The closing
ECO's SRAM antenna step (`flow/top/macro_antenna.tcl`, off while
`TOP_MACRO_ANTENNA_LIMIT` is empty) ran in run AD at commit `cd0c73f`, and
its feedthrough step (`flow/top/eco_feedthroughs.tcl`, off while
`TOP_ECO3_FEEDTHROUGH_CELL` is empty) ran in run AF with that variable set
to `sg13g2_buf_4` (`make -f flow/Makefile TOP_ECO3_FEEDTHROUGH_CELL=sg13g2_buf_4
top-final`).

Known weaknesses that no check has failed yet:

- the top's placement gives feedthroughs to the nets that cross the lower
  SRAM row at global placement and in placement's repair; the scan
  stitching and the repairs of the clock tree stage and the ECOs still make
  such nets without one, which the route may take round the SRAMs. They were
  counted on run AG (6 nets after the scan stitching, 48 at the first ECO,
  23 of them feedthrough nets that run straight through a column gap), not
  on run AJ;
- the top's margins at sign-off are thin (+0.140 ns setup, +0.041 ns hold,
  run AJ), and lane input paths still run through `sg13g2_buf_2` repeaters
  that drive over 0.3 pF with about 1 ns of slew;
- the clock skew checks pass with little room on run AJ: the reset paths
  into `u_tile3` read -0.585 ns against 0.6 in the shift mode, the spread
  over all clock pins is 0.550 ns, and `start_number[1]` lies 0.387 ns from
  sign-off's mean against 0.5. The closing ECO's guard judges the top's own
  clock pins; it reports the tiles' clock pins but judges neither them nor
  the tiles' registers behind them, so a layout can pass that guard and
  fail the spread;
- the steps before the closing ECO that move clocks (the clock balance of
  the tree stage and of the first two ECOs) do not look at the clock skew
  window; the closing ECO measures and mends it at the end, so every stage
  before it times the two early SRAMs about 0.5 ns early and their inputs
  get their hold cells only there;
- the proof of the registered lane start decision (`make proof`) covers the
  functional mode only, models each slot descriptor's clock gate as a clock
  enable, cuts out the configuration decoder, and assumes that registers
  without a reset power up alike in both designs
  (runs/start_decision_proof.rst);
- under the kit's own standard-cell Liberty (revision 0.1.4, newer than the
  platform's 0.1.3 that the flow and sign-off read), flat timing of runs AA
  to AC read setup -0.043 ns at the slow corner and hold down to -0.013 ns
  at the fast corner; run AJ was not timed with it, and the margins hold only
  for the views that sign-off uses;
- SRAM inputs on tie nets get no diode at route preparation; the strict
  antenna deck found none of them over 200 in run AJ, and the top's four
  gates between 200.66 and 200.69 were not traced to their nets;
- the checker sees the tile's antenna values only in the closing ECO: the
  routes before it protect the tile's inputs by a diode beside each pin,
  which the router may join through a higher metal;
- the four tile clock pins are driven by `sg13g2_buf_2`; run AJ's flat
  timing report shows 0.343 ns of slew at `u_tile0`'s pin at the slow corner
  (the other three were not read on run AJ); sign-off's clock-slew check
  counts register pins only, and the tile's Liberty limit on that pin is
  met;
- the closing ECO's status judges setup and hold in the functional mode
  only; the shift mode is judged only by sign-off;
- the global-route and clock-tree stages read the constraints before their
  wires, so their repairs refer the port budgets to another register than
  sign-off does;
- the timing ECOs route the whole design again, which moved the top's setup
  by up to 0.45 ns against an ECO's estimate; a route of the changed nets
  alone does not serve with this router version (DRT-1010 on kept wires);
- in the closing ECO's rounds each repair drops the extracted parasitics of
  the nets that it changes, and setup repair then chases misses that a
  session of its own does not see;
- the tile's margins at sign-off are thin (+0.029 ns setup, +0.061 ns hold);
- `flow/top/floorplan.tcl` divides the tile's height by the row height in
  floating point, so the tile row is 225 rows for a tile of 224; the spare
  row above the tiles holds channel cells.

`signoff/pending` lists each open item of sign-off under its
`NAME:CHECK:ITEM` key and each miss of the project's own checks under a key
without a colon, with its figure and cause. `runs/runs.rst` has the
table of runs and links to their records.

## Using the repository

You need the installed sign-off command `signoff`, which is the project's
sign-off, and OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog,
KLayout, SymbiYosys with z3 (for `make proof`), Python 3 with pytest, tclsh (Tcl 8.6), `setarch` (util-linux; the flow runs
OpenROAD under `setarch -R` so that its runs repeat in one environment), and the IHP SG13G2 kit
in `$PDK_ROOT`. The Murphi models need `rumur`.

| command | what it does |
|---|---|
| `make test` | the test command of CI: the unit tests of the model, of the tile's antenna view, of the SRAM antenna procs and of the strict antenna check's report reader, both benches with mutants, the tile flow through placement with its setup gate, early sign-off of both levels, and the floorplan check |
| `make model` | the Murphi models (outside CI) |
| `make -j2 proof` | the proof of the registered lane start decision against the RTL before it, and its mutant (outside CI, about 40 minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make tile`, `make top` | the physical flow of each level |
| `make views` | the hand-off views of both levels: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC (`doc/integration.rst`) |
| `make own-checks` | the project's own sign-off scripts on the latest runs, the strict antenna deck on both GDS files among them (over half an hour) |
| `make own-antenna-bad` | runs the strict antenna check on two small inverter layouts and expects it to fail the one over 220 |
| `make -f flow/Makefile top-handoff-timing` | times the top's hand-off netlist and per-corner SPEF in both modes with OpenSTA (a report in `build/stub_finder/reports/`, not a check) |
| `make own-flat-summary` | writes `runs/flat_timing.txt` from the flat timing logs of `make own-checks` |
| `make signoff` | rebuilds every level (the tile and the top side by side, `make -j2`), runs `signoff` on each and the project's own checks |

`build/` holds every generated file and is not committed.
