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

The picture shows the routed top of run O: the ten SRAMs in two rows of five
columns, the top's logic in the bands between them and above the tiles, and
the four tiles along the south edge with 20.16 um channels between them. It
is drawn by `flow/common/image.py` from the final DEF.

## Status

The tile is **signed off**: `signoff` on tile run R ends in
`SIGNOFF PASS stub_tile` (28 passed). The whole design is **not signed off**:
the top (run O) ends in `SIGNOFF OPEN stub_finder` (27 passed; open: slack,
electrical, goals), so every check that it fails is listed in
`signoff/pending`. Both levels are routed to GDS at full size, and
both have a full `signoff` run on record (figures in `runs/signoff.csv`).
The top's open items are setup on 72 endpoints (worst -0.612 ns), small hold
and reset-removal misses, slew and capacitance on repeaters and SRAM pins, the
readout ports without a port buffer, and the throughput goal, whose locked
limit misstates the requirement. DRC, LVS, antennas, IR drop, the clock
checks, equivalence and the benches on the routed netlist pass.

RTL freeze was declared at commit `f490308`. One change came after it, with
the reason that the freeze asks for: commit `29c21c6` reads a candidate
crossing through a whole element in `rtl/top/crossing_writer.sv`, because
Icarus Verilog 13 could not compile the top for the project's four-state
check; the benches, coverage and mutants pass on it, and so does the check.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| tile setup, slow corner, 5% OCV, 0.22 ns uncertainty | worst slack >= 0 | +0.029 ns | tile run R, sign-off | 31954c9 |
| tile hold, every corner | >= 0 | +0.061 ns (fast corner) | tile run R, sign-off | 31954c9 |
| top setup, slow corner | worst slack >= 0 | -0.612 ns on 72 of 12,561 endpoints (TNS -12.4 ns), lane writers' slot clock gates | top run O, sign-off | 2ddbc83 |
| top hold, every corner | >= 0 | -0.011 ns slow, -0.023 ns fast, on 2 and 4 endpoints; reset removal -0.063 ns in the shift mode | top run O, sign-off | 2ddbc83 |
| flat timing, tile-to-tile and top-to-tile paths | >= 0 | every readout stage, both link directions and the stub, feed, reset and scan groups pass at both corners and in both modes; the configuration inputs of tiles 2 and 3 miss setup by 0.976 and 1.088 ns at the slow corner (2 of 39 groups); see `runs/flat_timing.txt` | own flat timing on tile R and top O | 2ddbc83 |
| skew, tile-to-tile included | <= 0.6 ns | 1.110 ns slow, 0.512 ns fast over all 20,994 clock pins; top-to-tile configuration, reset and feed paths up to 1.17 ns at the slow corner | own clock skew on tile R and top O | 2ddbc83 |
| scan | 2 chains per tile, 12 at the top | every chain of both routed netlists shifts its pattern through | own scan shift on tile R and top O | 2ddbc83 |
| peak throughput | >= 548 Mhits/s | 547.9 Mhits/s, one hit per tile per cycle | top bench, workload | 29c21c6 |
| tile latency | <= 7 cycles | 7 | tile sign-off, bench | f490308 |
| tile cells | about 30,000 planned | 20,278 logic cells without buffers and ties (22,138 with them), against the sign-off bar of 45,000 | tile sign-off, size | f490308 |
| top's own cells | about 26,000 planned | 24,035 logic cells without buffers and ties (26,271 with them), against the sign-off bar of 39,000 | top sign-off, size | 29c21c6 |
| tile utilization | 50% | 53.1% placed | own floorplan check on tile R | 2ddbc83 |
| channels between tiles | <= 25 um | 20.16 um | own floorplan check on top O | 2ddbc83 |
| outline | about 3:1 | 4254.24 x 1409.94 um (3.02:1) | top run O | 2ddbc83 |
| static IR drop | 1% tile, 2% top | tile 0.10%, top 0.07%, with each supply held ideal over its pin shapes | tile run R, top run O, sign-off | 2ddbc83 |
| power | | tile 19.8 mW, top 146.2 mW (activity from a bench run without cell delays, glitches left out) | tile run R, top run O, sign-off | 2ddbc83 |
| DRC and LVS | clean | tile clean in both; top DRC clean, LVS clean with the tiles as black boxes linked to the tile's own sign-off | tile run R, top run O, sign-off | 2ddbc83 |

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
- at the top: detailed routing without violations, DRC (NW.b1 no longer
  breaks, since rows end 2.5 um from the SRAMs), LVS, antennas, IR drop, the
  clock checks (clock-pin slew and port skew), equivalence and the benches on
  the routed netlist;
- the four-state reset check of both levels.

Open:

- top setup: 72 endpoints miss by up to 0.612 ns, most of them the lane
  writers' slot clock gates, whose enable has the gate's own clock lead less
  of the cycle, and the configuration address into tiles 2 and 3. Nets that
  cross the lower SRAM row now run through buffers at the column gaps
  (`flow/top/feedthroughs.tcl`), which took the worst miss from -5.0 ns (run
  L) to -0.77 ns (run N), and a second ECO to -0.61 ns (run O);
- top hold (-0.011 ns slow, -0.023 ns fast, six endpoints) and reset removal
  at `rst_n`'s synchronizer in the shift mode (-0.063 ns);
- top electrical: capacitance on 41 pins at the slow corner (repeaters up to
  382 fF against 300, SRAM outputs over their 64 fF), slew on three SRAM data
  inputs, and the 192 readout ports, which run on their tracks straight to
  tile 0's and tile 3's pins without a port buffer;
- clock skew at the slow corner (1.110 ns against 0.6 ns), where the top's
  feed, configuration and reset registers are clocked up to 1.17 ns after the
  tile registers that they reach;
- flat timing of the configuration inputs of tiles 2 and 3 (-1.088 ns at
  the slow corner);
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
- the tile's first ECO stages were not run again after a switch was added to
  their script that they leave off; a clean rebuild was not run to show that
  it repeats run R exactly.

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
