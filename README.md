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

The picture shows the routed top of run Q: the ten SRAMs in two rows of five
columns, the top's logic in the bands between them and above the tiles, and
the four tiles along the south edge with 20.16 um channels between them. It
is drawn by `flow/common/image.py` from the final DEF.

## Status

The tile is **signed off**: `signoff` on tile run R ends in
`SIGNOFF PASS stub_tile` (28 passed), and tile run C, rebuilt from an empty
folder, wrote the same final DEF. The whole design is **not signed off**:
the top (run Q) ends in `SIGNOFF FAIL stub_finder` (26 passed; failed:
antenna; open: slack, electrical, goals). The antenna check failed on 3 nets
that were not yet on the pending list when the run started; they are listed
in `signoff/pending` now, with every other check that the top fails, and
the antenna check run again alone (`--only antenna`) reads them as open. Both
levels are routed to GDS at full size, and both have a full `signoff` run on
record (figures in `runs/signoff.csv`). The top's open items are setup on 7
endpoints (worst -0.436 ns), hold on 1 to 7 endpoints (-0.038 ns), reset
removal in the shift mode (-0.0075 ns), one SRAM pin over its slew limit and
one over its capacitance limit, 3 antenna ratios over 200, the
configuration paths' skew into the tiles, and the throughput goal, whose
locked limit misstates the requirement. DRC, LVS, IR drop, the clock checks,
port buffers, equivalence and the benches on the routed netlist pass, and so
do the global clock spread (0.522 ns) and every tile-to-tile and
top-to-tile group of flat timing.

RTL freeze was declared at commit `f490308`. One change came after it, with
the reason that the freeze asks for: commit `29c21c6` reads a candidate
crossing through a whole element in `rtl/top/crossing_writer.sv`, because
Icarus Verilog 13 could not compile the top for the project's four-state
check; the benches, coverage and mutants pass on it, and so does the check.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| tile setup, slow corner, 5% OCV, 0.22 ns uncertainty | worst slack >= 0 | +0.029 ns | tile run R, sign-off | 31954c9 |
| tile hold, every corner | >= 0 | +0.061 ns (fast corner) | tile run R, sign-off | 31954c9 |
| top setup, slow corner | worst slack >= 0 | -0.436 ns on 7 of 12,561 endpoints (TNS -1.19 ns): an SRAM read loop, lane writer 1's slot clock gates, one lane input and one sorter flop | top run Q, sign-off | 7d81c31 |
| top hold, every corner | >= 0 | -0.037 ns slow on 1 endpoint, -0.038 ns fast on 7 (TNS -0.105 ns); reset removal -0.0075 ns in the shift mode, fast corner | top run Q, sign-off | 7d81c31 |
| flat timing, tile-to-tile and top-to-tile paths | >= 0 | all 39 boundary groups (readout stages, both link directions, stub, feed, configuration, reset, scan) pass at both corners and in both modes; the check fails on the top's own paths (setup -0.440 ns, hold -0.094 ns slow), which the top's slack row lists; see `runs/flat_timing.txt` | own flat timing on tile R and top Q | 7d81c31 |
| skew, tile-to-tile included | <= 0.6 ns | spread over all 20,994 clock pins 0.522 ns slow, 0.263 ns fast; every tile-to-tile group passes; the configuration paths into the tiles' clock gates reach -0.736 to -0.787 ns at the slow corner (4 of 39 groups), and in the shift mode the reset paths into tiles 2 and 3 -0.614 and -0.620 ns | own clock skew on tile R and top Q | 7d81c31 |
| scan | 2 chains per tile, 12 at the top | every chain of both routed netlists shifts its pattern through | own scan shift on tile R and top Q | 7d81c31 |
| peak throughput | >= 548 Mhits/s | 547.9 Mhits/s, one hit per tile per cycle | top bench, workload | 29c21c6 |
| tile latency | <= 7 cycles | 7 | tile sign-off, bench | f490308 |
| tile cells | about 30,000 planned | 20,278 logic cells without buffers and ties (22,138 with them), against the sign-off bar of 45,000 | tile sign-off, size | f490308 |
| top's own cells | about 26,000 planned | 24,035 logic cells without buffers and ties (26,271 with them), against the sign-off bar of 39,000 | top sign-off, size | 29c21c6 |
| tile utilization | 50% | 53.1% placed | own floorplan check on tile R | 2ddbc83 |
| channels between tiles | <= 25 um | 20.16 um | own floorplan check on top Q | 7d81c31 |
| outline | about 3:1 | 4254.24 x 1409.94 um (3.02:1) | top run Q | 7d81c31 |
| static IR drop | 1% tile, 2% top | tile 0.10%, top 0.07%, with each supply held ideal over its pin shapes | tile run R, top run Q, sign-off | 7d81c31 |
| power | | tile 19.8 mW, top 148.4 mW (activity from a bench run without cell delays, glitches left out) | tile run R, top run Q, sign-off | 7d81c31 |
| DRC and LVS | clean | tile clean in both; top DRC clean, LVS clean with the tiles as black boxes linked to the tile's own sign-off | tile run R, top run Q, sign-off | 7d81c31 |
| antennas | ratio <= 200 | tile clean; top: 3 nets over, readout_in[14] 215.1, readout_in[9] 207.6, stub_ram_write_data[19] 247.8 | tile run R, top run Q, sign-off | 7d81c31 |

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
- at the top: detailed routing without violations, DRC, LVS, IR drop, the
  clock checks (clock-pin slew and port skew), port buffers on every port,
  equivalence and the benches on the routed netlist; the global clock spread
  (0.522 ns) and every tile-to-tile and top-to-tile group of flat timing;
- the scan shift through all chains of both routed netlists;
- the four-state reset check of both levels.

Open:

- top setup: 7 endpoints miss by up to 0.436 ns at the slow corner (TNS
  -1.19 ns, from -12.4 ns in run O): the single-port SRAM u_stub_ram0's read
  loop from A_DOUT[0] through an `sg13g2_mux2_1` that drives 246 fF back to
  A_ADDR[0], the enables of lane writer 1's slot clock gates (-0.212 ns),
  `start_number[1]` from a lane input, and `crossing_ready`;
- top hold (-0.037 ns on 1 endpoint at the slow corner, -0.038 ns on 7 at the
  fast corner) and reset removal at `rst_n`'s synchronizer in the shift mode
  (-0.0075 ns at the fast corner);
- top electrical: one SRAM address input at 0.618 ns of slew against 0.595
  and one SRAM output at 68.1 fF against 64, both lengthened by the route
  after the last ECO;
- top antennas: 3 nets over the ratio of 200 that three rounds of repair in
  the last route left;
- clock skew on the paths from the top's configuration registers (at the west
  end, clocked up to 3.99 ns) into the tiles' configuration clock gates, -0.736
  to -0.787 ns at the slow corner, and on the reset paths into tiles 2 and 3
  in the shift mode; the spread over all clock pins passes;
- the throughput goal, which the locked limit misstates.

Known weaknesses that no check has failed yet:

- the registered lane start decision (commit f490308) was compared with the
  RTL before it by a bounded equivalence run of 9 cycles only, and its
  `start_number` register has no reset;
- the global-route and clock-tree stages read the constraints before their
  wires, so their repairs refer the port budgets to another register than
  sign-off does;
- the timing ECOs route the whole design again, which moved single paths by
  up to 0.33 ns in the tile's runs and the top's setup by 0.45 ns against the
  ECO's estimate. An ECO that routes only its nets was tried on the tile and
  dropped: the detailed router refused port nets' wires as read back from the
  database (DRT-1010), and with those taken off it read 342,000 violations in
  the kept wiring;
- the tile's margins at sign-off are thin (+0.029 ns setup, +0.061 ns hold);
- the top's clock balance (`flow/top/clock_balance.tcl`) only adds delay,
  so the register tree's late west end (up to 3.99 ns) sets the top's spread;
  it measures with the previous route's wires, and each new route moved the
  branches again (140 buffers in the first ECO, 82 in the second);
- the routes before the last ECO keep the short nets between the readout port
  buffers and the tiles out of antenna repair; only the last route frees them
  (`flow/top/eco_route.tcl`);
- run Q's scan chain order comes from run O's placement stages, which run Q
  took over unchanged (same scripts and inputs), together with their chain
  report.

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
