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

The picture shows the routed top of run U: the ten SRAMs in two rows of five
columns, the top's logic in the bands between them and above the tiles, and
the four tiles along the south edge with 20.16 um channels between them. It
is drawn by `flow/common/image.py` from the final DEF.

## Status

The tile is **signed off**: `signoff` on tile run R ends in
`SIGNOFF PASS stub_tile` (28 passed), and tile run C, rebuilt from an empty
folder, wrote the same final DEF. The whole design is **not signed off**:
the top (run U, the closing ECO on run Q's route) ends in
`SIGNOFF OPEN stub_finder (not signed off): 27 passed; open: slack,
electrical, goals`. Every check that fails stands in `signoff/pending` with
its figure: setup on 2 endpoints (worst -0.315 ns), reset removal in the shift
mode (-0.0066 ns), one SRAM output over its capacitance limit (68.67 fF
against 64), and the throughput goal, whose locked limit misstates the
requirement. Hold passes at every corner in both modes, the antenna ratios
pass, and so do DRC, LVS, the routing rules, IR drop, the clock checks, port
buffers, equivalence and the benches on the routed netlist. Both levels are
routed to GDS at full size, and both have a full `signoff` run on record
(figures in `runs/signoff.csv`). Of the project's own checks on run U, flat
timing passes all 39 tile-to-tile and top-to-tile groups and fails on the
top's own paths, and clock skew fails: the spread over all clock pins is
0.614 ns against 0.6 at the slow corner (run Q: 0.522 ns), and two reset
groups in the shift mode read -0.610 and -0.622 ns.

RTL freeze was declared at commit `f490308`. One change came after it, with
the reason that the freeze asks for: commit `29c21c6` reads a candidate
crossing through a whole element in `rtl/top/crossing_writer.sv`, because
Icarus Verilog 13 could not compile the top for the project's four-state
check; the benches, coverage and mutants pass on it, and so does the check.

Run U was made by the flow of commit `0c1161b`, with the tile clock buffers
given on make's command line, and its sign-off took the route of its third
round, because the stage's own output had lost the router's patches (see
`runs/stub_finder_route.rst`). Commit `022eea1` holds the stage as it was
run, with the tile buffers by default and the last round's route as its
output; the top was not rebuilt from that commit.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| tile setup, slow corner, 5% OCV, 0.22 ns uncertainty | worst slack >= 0 | +0.029 ns | tile run R, sign-off | 31954c9 |
| tile hold, every corner | >= 0 | +0.061 ns (fast corner) | tile run R, sign-off | 31954c9 |
| top setup, slow corner | worst slack >= 0 | -0.315 ns on 2 of 12,561 endpoints (TNS -0.474 ns): `start_number[0]` and `start_number[3]` from lane inputs | top run U, sign-off | 0c1161b |
| top hold, every corner | >= 0 | +0.008 ns worst (shift mode, typical corner), +0.042 ns in the functional mode (fast corner); reset removal -0.0066 ns in the shift mode, fast corner | top run U, sign-off | 0c1161b |
| flat timing, tile-to-tile and top-to-tile paths | >= 0 | all 39 boundary groups (readout stages, both link directions, stub, feed, configuration, reset, scan) pass at both corners and in both modes; the check fails on the top's own paths (setup -0.551 ns slow on the `start_number` inputs, hold -0.006 ns fast, -0.030 ns from `rst_n` in the shift mode); see `runs/flat_timing.txt` | own flat timing on tile R and top U | 0c1161b |
| skew, tile-to-tile included | <= 0.6 ns | spread over all 20,994 clock pins 0.614 ns slow (fails), 0.285 ns fast; every tile-to-tile and configuration group passes; in the shift mode the reset paths into tiles 0 and 1 read -0.610 and -0.622 ns | own clock skew on tile R and top U | 0c1161b |
| scan | 2 chains per tile, 12 at the top | every chain of both routed netlists shifts its pattern through | own scan shift on tile R and top U | 0c1161b |
| peak throughput | >= 548 Mhits/s | 547.9 Mhits/s, one hit per tile per cycle | top bench, workload | 29c21c6 |
| tile latency | <= 7 cycles | 7 | tile sign-off, bench | f490308 |
| tile cells | about 30,000 planned | 20,278 logic cells without buffers and ties (22,138 with them), against the sign-off bar of 45,000 | tile sign-off, size | f490308 |
| top's own cells | about 26,000 planned | 24,035 logic cells without buffers and ties (26,271 with them), against the sign-off bar of 39,000 | top sign-off, size | 29c21c6 |
| tile utilization | 50% | 53.1% placed | own floorplan check on tile R | 2ddbc83 |
| channels between tiles | <= 25 um | 20.16 um | own floorplan check on top U | 0c1161b |
| outline | about 3:1 | 4254.24 x 1409.94 um (3.02:1) | top run U | 0c1161b |
| static IR drop | 1% tile, 2% top | tile 0.10%, top 0.07%, with each supply held ideal over its pin shapes | tile run R, top run U, sign-off | 0c1161b |
| power | | tile 19.8 mW, top 148.5 mW (activity from a bench run without cell delays, glitches left out) | tile run R, top run U, sign-off | 0c1161b |
| DRC and LVS | clean | tile clean in both; top DRC clean, LVS clean with the tiles as black boxes linked to the tile's own sign-off | tile run R, top run U, sign-off | 0c1161b |
| antennas | ratio <= 200 | tile and top clean | tile run R, top run U, sign-off | 0c1161b |

The peak throughput target is 4 x 137 MHz, but at the specified period of
7.30 ns one hit per tile per cycle is 547.95 Mhits/s, which the design
reaches, so the goal of 548.0 cannot be met at that period. It stands open in
`signoff/pending`.

## Closed and open

Closed:

- the specification, interface and integration documents in `doc/`, and the
  design review table with the findings of the protocol models;
- the Murphi models of the crossing protocol and the tile pipeline
  (`make model`), which pass;
- the RTL of both levels, frozen at `f490308` with the one change above;
- both self-checking benches against the reference model's cases, with the
  mutant bars and 90% line and branch coverage at both levels, in CI;
- the tile: `SIGNOFF PASS` on run R;
- the tile's repeatability: tile run C, a clean rebuild, wrote a final DEF
  with the same checksum as run R;
- at the top: detailed routing without violations, DRC, LVS, the routing
  rules, antennas, IR drop, hold at every corner in both modes, the clock
  checks (clock-pin slew and port skew), port buffers on every port,
  equivalence and the benches on the routed netlist; every tile-to-tile and
  top-to-tile group of flat timing and of clock skew in the functional mode;
- the scan shift through all chains of both routed netlists;
- the four-state reset check of both levels.

Open:

- top setup: 2 endpoints miss by up to 0.315 ns at the slow corner (TNS
  -0.474 ns, from -1.19 ns in run Q): `start_number[0]` and
  `start_number[3]`, from lane inputs through hold cells at the input, an
  `sg13g2_a221oi_1` that drives 49 fF at 1.02 ns of slew and an
  `sg13g2_nor4_2` that drives 53 fF at 0.75 ns, neither of which the kit has
  in a larger size, into registers clocked about 0.39 ns before the register
  that the port budgets count from;
- reset removal at `rst_n`'s synchronizer in the shift mode (-0.0066 ns at
  the fast corner);
- top electrical: `u_outer_ram2`'s output B_DOUT[13] at 68.67 fF against 64;
- clock skew: the spread over all clock pins is 0.614 ns at the slow corner,
  0.014 ns over the limit; the latest registers sit behind the configuration
  walk gates (4.098 ns), and tiles 2 and 3, with a buffer ahead of their clock
  pins, reach 4.089 ns; the closing ECO routed the design again without a
  clock balance after it; in the shift mode the reset paths into tiles 0 and
  1 read -0.610 and -0.622 ns;
- flat timing on the top's own paths, as above;
- the throughput goal, which the locked limit misstates.

Known weaknesses that no check has failed yet:

- the registered lane start decision (commit f490308) was compared with the
  RTL before it by a bounded equivalence run of 9 cycles only, and its
  `start_number` register has no reset;
- the global-route and clock-tree stages read the constraints before their
  wires, so their repairs refer the port budgets to another register than
  sign-off does;
- the timing ECOs route the whole design again, which moved the top's setup
  by up to 0.45 ns against an ECO's estimate. A route of the changed nets
  alone does not serve with this router version: it reads some kept wires
  as diagonal (DRT-1010, at a turn into a point with its own extension), and
  with those mended it counted 450,000 violations in the kept wiring. The
  closing ECO therefore routes again and then repairs in rounds in the same
  session, where the router keeps its own wiring;
- in those rounds each repair drops the extracted parasitics of the nets
  that it changes, and setup repair then chases misses that a session of its
  own does not see (67 endpoints against 2 in run T); the rounds took setup
  from -0.621 to -0.430 ns in the flow's measure, and a version that swapped
  cells and moved buffers first made it worse (run W);
- the top was not rebuilt from commit `022eea1`; run U used the flow of
  `0c1161b` with a command-line setting and a hand-picked checkpoint, which
  `022eea1` makes the defaults;
- the tile's margins at sign-off are thin (+0.029 ns setup, +0.061 ns hold),
  and the top's hold in the shift mode at the typical corner is +0.008 ns;
- the top's clock balance (`flow/top/clock_balance.tcl`) only adds delay and
  runs in the first two ECOs only; the closing ECO's route moved the clock
  branches again;
- the routes before the last ECO keep the short nets between the readout port
  buffers and the tiles out of antenna repair; only the later routes free
  them (`flow/top/eco_route.tcl`, `flow/top/eco_closing.tcl`);
- run U's scan chain order comes from run O's placement stages, which runs Q
  and U took over unchanged (same scripts and inputs), together with their
  chain report.

`signoff/pending` lists each miss with its figure. `runs/runs.rst` has the
table of runs and links to their records.

## Using the repository

You need the installed sign-off command `signoff`, which is the project's
sign-off, and OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. The
Murphi models need `rumur`.

| command | what it does |
|---|---|
| `make test` | the test command of CI: the model's unit tests, both benches with mutants, the tile flow through placement with its setup gate, early sign-off of both levels, and the floorplan check |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make tile`, `make top` | the physical flow of each level |
| `make own-checks` | the project's own sign-off scripts on the latest runs |
| `make signoff` | rebuilds every level, runs `signoff` on each and the project's own checks |

`build/` holds every generated file and is not committed.
