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

The picture shows the routed top of run L: the ten SRAMs in two rows of five
columns, the top's logic in the bands between them and above the tiles, and
the four tiles along the south edge with 20.16 um channels between them. It
is drawn by `flow/common/image.py` from the final DEF.

## Status

The design is **not signed off**. Both levels are routed to GDS at full size
and have a full run of `signoff` on record (run L, figures in
`runs/signoff.csv`). The tile passes every check but slack (`SIGNOFF OPEN`).
The top (`SIGNOFF FAIL`) fails on setup, hold, slew and capacitance, on the
clock-pin slew at the typical corner, and on one well-spacing rule of DRC.
Its detailed routing is clean, and it passes LVS, antennas, IR drop, power,
equivalence and the benches on its routed netlist.

RTL freeze is declared at commit `f490308`. Later RTL changes need a reason
from a report, a review or a failing test.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| tile setup, slow corner, 5% OCV, 0.22 ns uncertainty | worst slack >= 0 | -0.170 ns on 5 of 7,853 endpoints (FIFO row clock gate enables) | tile run L, sign-off | 3f3e3ff |
| tile hold, every corner | >= 0 | -0.041 ns at the fast corner on 3 readout inputs | tile run L, sign-off | 3f3e3ff |
| top setup, slow corner | worst slack >= 0 | -5.003 ns on 224 endpoints (TNS -120.4 ns) | top run L, sign-off | 3f3e3ff |
| top hold, every corner | >= 0 | -0.581 ns slow, -0.358 ns fast, on 235 to 409 endpoints, no hold repair after the tree | top run L, sign-off | 3f3e3ff |
| flat timing, tile-to-tile and top-to-tile paths | >= 0 | every readout stage and both link directions met at the slow corner (worst readout_in to tile 0, +0.125 ns setup); see `runs/flat_timing.txt` | own flat timing on run L | 80136dc |
| skew, tile-to-tile included | <= 0.6 ns | 1.203 ns slow, 0.591 ns fast over all 20,994 clock pins; top-to-tile configuration, reset and feed paths up to 1.13 ns at the slow corner | own clock skew on run L | 80136dc |
| scan | 2 chains per tile, 12 at the top | every chain of both routed netlists shifts its pattern through | own scan shift on run L | 80136dc |
| peak throughput | >= 548 Mhits/s | 547.9 Mhits/s, one hit per tile per cycle | top bench, workload | f490308 |
| tile latency | <= 7 cycles | 7 | tile sign-off, bench | f490308 |
| tile cells | about 30,000 planned | 20,278 logic cells without buffers and ties (22,138 with them), against the sign-off bar of 45,000 | tile sign-off, size | f490308 |
| top's own cells | about 26,000 planned | 23,930 logic cells without buffers and ties (26,197 with them), against the sign-off bar of 39,000 | top sign-off, size | f490308 |
| tile utilization | 50% | 53.1% placed, 60.8% routed with tree, repair and hold cells | own floorplan check, run L | 80136dc |
| channels between tiles | <= 25 um | 20.16 um | own floorplan check, run L | 80136dc |
| outline | about 3:1 | 4254.24 x 1409.94 um (3.02:1) | top run L | 3f3e3ff |
| static IR drop | 1% tile, 2% top | tile 0.10%, top 0.06%, with each supply held ideal over its pin shapes | tile and top sign-off, run L | 3f3e3ff |
| power | | tile 19.4 mW, top 148.9 mW with each tile at its own 19.4 mW (activity from a bench run without cell delays, glitches left out) | tile and top sign-off, run L | 3f3e3ff |
| DRC and LVS | clean | tile clean in both; top LVS clean with the tiles as black boxes linked to the tile's own run; top DRC fails on NW.b1 (211 markers along the top edge of the lower single-port SRAM) | tile and top sign-off, run L | 3f3e3ff |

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
- the RTL of both levels, frozen at `f490308`;
- both self-checking benches against the reference model's cases, with the
  mutant bars and 90% line and branch coverage at both levels, in CI;
- the tile's layout: placement, tree, routing without violations, DRC, LVS,
  antennas, IR drop, electrical and clock checks at sign-off;
- the top's detailed routing without violations, its antennas and its LVS.

Open:

- tile slack: five FIFO row clock gate enables miss setup by up to 0.170 ns
  and three readout inputs miss hold by up to 0.041 ns at sign-off. Sign-off
  scales the extracted capacitance by 1.12 and 0.88, which the flow's own
  extraction did not in run L, and the ECO's full reroute moves these paths
  by up to 0.3 ns. The flow now times with the same scaling (commit
  99b015a); an ECO repeated with it closed setup (+0.019 ns) and left hold at
  -0.061 ns (tile run M, not signed off);
- top setup and electrical checks: nets with pins on both sides of an SRAM
  row must cross the row through its column gaps or around its ends, so a few
  weak drivers see up to 560 fF and slews of 5 to 7 ns (worst -5.0 ns on the
  configuration readback). A hold repair at the top added 2,000 delay cells whose
  legalization overflowed the global route, so the top's hold is not repaired;
- the clock-pin slew at the typical corner on five walk-table registers of
  the top (up to 639 ps against 150 ps) and the reset removal check in the
  shift mode at the typical and fast corners (-0.025 ns);
- clock skew at the slow corner (1.203 ns against 0.6 ns), where the top's
  configuration, reset and feed registers are clocked up to 1.13 ns after the
  tile registers that they reach, and the hold of the stub outputs of tiles 0
  and 1 into the top at the fast corner (-0.031 ns in flat timing);
- DRC at the top: NW.b1 (1.8 um of p-well between n-wells) breaks 211 times
  at the lower single-port SRAM, in stripes from y 1,055 to 1,128 um that end
  at its top edge, where the standard-cell rows begin; which wells meet there
  was not examined;
- the four-state simulation of the top, which Icarus Verilog 13 cannot
  compile since the lane start decision moved into the receivers (a loop
  variable in a part select at `rtl/top/crossing_writer.sv`, line 175);
- the throughput goal, which the locked limit misstates.

Known weaknesses that no check has failed yet:

- the registered lane start decision (commit f490308) was compared with the
  RTL before it by a bounded equivalence run of 9 cycles only, and its
  `start_number` register has no reset;
- the writers' slot state is still among the top's setup misses in run L
  (`unreleased_slots`, `reading`, the descriptor clock gates);
- the global-route and clock-tree stages read the constraints before their
  wires, so their repairs refer the port budgets to another register than
  sign-off does;
- the timing ECO routes the whole design again, which moves slack by up to
  0.3 ns, because an incremental route of the touched nets once wrote a
  diagonal segment that the detailed router refused (cause not found).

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
