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

The picture shows the routed top of run AH: the ten SRAMs in two rows of
five columns, the top's logic in the bands between them and above the
tiles, and the four tiles along the south edge with 20.16 um channels
between them. It is drawn by `flow/common/image.py` from the final DEF.

## Status

The tile is **signed off**: `signoff` on tile run R ends in
`SIGNOFF PASS stub_tile`, with `scan_en` timed in the shift mode. It was
rebuilt from an empty folder at commit `4831160` with run R's final DEF
byte for byte and passed again (`runs/stub_tile_route.rst`,
`runs/stub_finder_route.rst`).

The top of the current RTL has a final layout, GDS and hand-off views from
run AH, built from an empty folder at commit `4831160` with an antenna diode
beside every driven SRAM input (`runs/stub_finder_route.rst`, 'Run AH').
Its full sign-off (`signoff run signoff/stub_finder.toml --record`, tree at
commit `4781eb7`) ends in
`SIGNOFF FAIL stub_finder (not signed off): 28 passed; failed: clocks; open: goals`,
so the top is **not signed off**:

- sign-off's port-register skew reads 0.511 ns against 0.5 at the slow
  corner, on `start_number[1]`, whose clock arrives at 4.263 ns against a
  mean of 3.752 ns over the 333 port registers. The closing ECO's
  useful-skew chain of four buffers puts that clock late, and no step
  holds it to the port skew limit. Every other check passes, in both modes
  with `scan_en` timed;
- the project's clock skew check reads a spread of 1.210 ns over all
  20,994 clock pins at the slow corner against the specification's 0.6 ns
  (0.603 ns at the fast corner). Two SRAMs are clocked about 0.5 ns before
  the other eight, and the top's registers span 0.709 ns. In the shift mode
  at the slow corner the reset paths from the top into `u_tile3` read a
  skew of -0.604 ns against 0.6.

Flat timing across the hierarchy passes in both modes at both corners
(worst setup +0.065 ns, worst hold +0.042 ns). The stricter copy of the
kit's antenna deck (`make own-antenna`) finds no gate over the 220 that may
stand in either GDS. Six gates of the top read between 200 and 216.3.

The throughput goal's locked limit (548.0 Mhits/s) misstates the
requirement: one hit per tile per cycle at the specified 7.30 ns is
547.95 Mhits/s, which the design reaches (547.9 measured). It stands open in
`signoff/pending`.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| tile setup, slow corner, 5% OCV, 0.22 ns uncertainty | worst slack >= 0 | +0.029 ns | tile run R, sign-off | d5bf88a, again at 0a336b4 |
| tile hold, every corner | >= 0 | +0.061 ns (fast corner, both modes) | tile run R, sign-off | d5bf88a, again at 0a336b4 |
| tile shift mode with `scan_en` timed | setup and hold >= 0 | setup +22.916 ns (the `scan_en` tree, 5.80 ns to its farthest pin), hold +0.061 ns; `scan_en` hold +0.529 ns | tile run R, sign-off and OpenSTA with the hand-off SPEF | d5bf88a |
| top setup, slow corner, 5% OCV | worst slack >= 0 | +0.065 ns (functional, sign-off); +20.768 ns (shift, OpenSTA with the hand-off SPEF) | top run AH, sign-off and `top-handoff-timing` | 4781eb7 |
| top hold, every corner | >= 0 | +0.042 ns (fast corner, functional) | top run AH, sign-off | 4781eb7 |
| top shift mode with `scan_en` timed | setup and hold >= 0 | `scan_en` paths: setup +20.768 ns (slow), hold +0.300 ns (fast); sign-off's timing checks pass in this mode | top run AH, sign-off and OpenSTA with the hand-off SPEF | 4781eb7 |
| flat timing, tile-to-tile paths included | >= 0 | met: setup +0.065 ns (functional, slow), hold +0.042 ns (fast), shift mode +17.790 / +0.042 ns; all 39 boundary groups pass | own checks on tile R and top AH | 4781eb7 |
| skew, tile-to-tile paths included | <= 0.6 ns | **not met**: 1.210 ns over all clock pins (slow), 0.603 ns (fast); reset paths into `u_tile3` -0.604 ns (shift, slow) | own checks on tile R and top AH | 4781eb7 |
| port-register clock skew | <= 0.5 ns | **not met**: 0.511 ns at `start_number[1]` (slow, functional) | top run AH, sign-off | 4781eb7 |
| clock-pin slew | 150 ps (typical corner) | 101.4 ps | top run AG, sign-off | a1b0f80 |
| scan | 2 chains per tile, 12 at the top, 25 MHz | every chain of both routed netlists shifts (2 in the tile, 12 at the top) | own scan shift on tile R and top AH | 4781eb7 |
| hand-off SPEF | gives sign-off's margins | top: functional setup (slow) and hold (fast) equal sign-off's to 0.1 ps; the other corners and modes were not compared on run AH (run AG: within 1.3 ps); tile: within 0.1 ps | `make -f flow/Makefile top-handoff-timing` on top AH; tile run R | 4781eb7; d5bf88a |
| peak throughput | >= 548 Mhits/s | 547.9 Mhits/s, one hit per tile per cycle | top bench, workload | 0319fbd |
| configuration and lane faults | a packet applies from one crossing in every tile; a silent lane is marked missing, with no resync; words before the first marker after reset are ignored | bench cases `late_config`, `silent_lane` and `early_config` pass | top bench | 175163e |
| tile latency | <= 7 cycles | 7 | tile sign-off, bench | d5bf88a |
| tile cells | about 30,000 planned | 22,138 with buffers and ties, against the sign-off bar of 45,000 | tile sign-off, size | d5bf88a |
| readout bus | exactly 4 cycles | 4: the top bench compares `readout_out` in every cycle after reset with `readout_in` four cycles earlier | top bench | 0319fbd |
| tile utilization | 50% | 53.1% placed | own floorplan check on tile R | a1b0f80 |
| static IR drop | 1% tile, 2% top | tile 0.10%, top 0.061% | tile run R, top run AG, sign-off | d5bf88a; a1b0f80 |
| DRC, LVS, antennas | clean, ratio <= 200 | sign-off's DRC, LVS and antenna checks pass at both levels; the strict antenna deck finds no gate over 220 (tile none over 200, top six gates from 200.3 to 216.3) | tile run R, top run AH, sign-off and `make own-antenna` | d5bf88a; 4781eb7 |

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
- the top's layout of the current RTL (run AH): final database, GDS, LEF,
  Liberty at three corners, netlist, SDC and hand-off SPEF, and `signoff`
  with every check passed but the port-register skew and the throughput
  goal, in both modes with `scan_en` timed as a tester input (10 ns after
  the clock edge at most, 0 ns at least; the integration notes give the
  settling time);
- flat timing across the hierarchy on run AH, in both modes at both
  corners;
- the strict antenna deck on both GDS files of run AH (no gate over 220);
- the hand-off SPEF of both levels: one file per corner, scaled as the flow
  and sign-off scale the extraction (`build/LEVEL/handoff/`); timed with
  these files, run AH's top gives sign-off's functional setup and hold to
  0.1 ps (the other corners were compared on run AG only, within 1.3 ps)
  and the tile to 0.1 ps;
- the project's own scan shift, four-state, floorplan, pin alignment,
  TopMetal2 spacing and clock-slew checks on run AH;
- the registered lane start decision, proven equivalent to the RTL that
  decoded the start from the registered lane words (with the same carry of a
  silent lane) by `make proof` (`tb/formal/start_decision.py`) on the
  current RTL; a mutant with the lane priority reversed fails the proof
  (runs/start_decision_proof.rst; its assumptions are listed below).

Open:

- the throughput goal, which the locked limit misstates (547.9 Mhits/s
  measured, 547.95 possible at the specified period, 548.0 locked);
- sign-off's port-register skew on run AH: 0.511 ns against 0.5 at
  `start_number[1]`, which the closing ECO's useful-skew chain clocks late;
- the clock spread on run AH: 1.210 ns over all clock pins at the slow
  corner against 0.6 ns (0.603 ns fast), and -0.604 ns on the reset paths
  into `u_tile3` in the shift mode. Two SRAMs are clocked about 0.5 ns
  before the other eight, the clock balance step treats clock gates and
  tiles only, and no step of the flow aims at the spread over all clock
  pins (`runs/stub_finder_route.rst`).

Run AG (commit `0a336b4`, signed off at `a1b0f80` with
`SIGNOFF OPEN stub_finder`) is the last top whose sign-off passed every
check but the throughput goal. Its GDS broke the antenna rule at three SRAM
address inputs under the strict deck (232, 227 and 227), which run AH mends.
Run AC (commit `1c39790`, the RTL before commit `0319fbd`) is the last
earlier top with a full sign-off; it is described in `runs/`.

The flow keeps two steps that the current layout does not use. The closing
ECO's SRAM antenna step (`flow/top/macro_antenna.tcl`, off while
`TOP_MACRO_ANTENNA_LIMIT` is empty) ran in run AD at commit `cd0c73f`, and
its feedthrough step (`flow/top/eco_feedthroughs.tcl`, off while
`TOP_ECO3_FEEDTHROUGH_CELL` is empty) ran in run AF with that variable set
to `sg13g2_buf_4` (`make -f flow/Makefile TOP_ECO3_FEEDTHROUGH_CELL=sg13g2_buf_4
top-final`). The top's earlier layouts AA to AD are described in
`runs/stub_finder_route.rst` with the commits at which they run.

Known weaknesses that no check has failed yet:

- the top's placement gives feedthroughs to the nets that cross the lower
  SRAM row at global placement and in placement's repair; the scan
  stitching (6 nets in run AG) and the repairs of the clock tree stage and
  the ECOs (48 nets in all at run AG's first ECO, 23 of them feedthrough
  nets that run straight through a column gap) still make such nets
  without one, which the route may take round the SRAMs;
- the top's margins at sign-off are thin (+0.012 ns setup, +0.003 ns hold),
  and lane input paths still run through `sg13g2_buf_2` repeaters that
  drive over 0.3 pF with about 1 ns of slew;
- the proof of the registered lane start decision (`make proof`) covers the
  functional mode only, models each slot descriptor's clock gate as a clock
  enable, cuts out the configuration decoder, and assumes that registers
  without a reset power up alike in both designs
  (runs/start_decision_proof.rst);
- under the kit's own standard-cell Liberty (revision 0.1.4, newer than the
  platform's 0.1.3 that the flow and sign-off read), flat timing of runs AA
  to AC read setup -0.043 ns at the slow corner and hold down to -0.013 ns
  at the fast corner; run AG was not timed with it, and the margins hold only
  for the views that sign-off uses;
- SRAM inputs on tie nets get no diode at route preparation; the strict
  antenna deck found none of them over 200 in run AH, and the top's six
  gates between 200 and 216.3 were not traced to their nets;
- the checker sees the tile's antenna values only in the closing ECO: the
  routes before it protect the tile's inputs by a diode beside each pin,
  which the router may join through a higher metal;
- the four tile clock pins are driven by `sg13g2_buf_2` with 0.35 to 0.38 ns
  of slew at the slow corner (run AG, read with the hand-off SPEF); sign-off's
  clock-slew check counts register pins only, and the tile's Liberty limit
  on that pin is met;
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
