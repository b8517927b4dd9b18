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

The picture shows the routed top of run AC: the ten SRAMs in two rows of five
columns, the top's logic in the bands between them and above the tiles, and
the four tiles along the south edge with 20.16 um channels between them. It
is drawn by `flow/common/image.py` from the final DEF.

## Status

The tile is **signed off**: `signoff` on tile run R ends in
`SIGNOFF PASS stub_tile` (28 passed), and tile run C, rebuilt from an empty
folder, wrote the same final DEF. The top (run AC, commit `1c39790`) ends in
`SIGNOFF OPEN stub_finder (not signed off): 28 passed; open: goals`: every
check passes except the throughput goal, whose locked limit (548.0 Mhits/s)
misstates the requirement, since one hit per tile per cycle at the
specified 7.30 ns is 547.95 Mhits/s, which the design reaches. So the whole
design is **not signed off**, and stands open on that one item alone,
listed in `signoff/pending`. Setup (+0.094 ns), hold (+0.039 ns), reset
removal, slew and capacitance, clock-pin slew, antennas, DRC, LVS, the
routing rules, IR drop, port buffers, equivalence and the benches on the
routed netlist pass. Both levels are routed to GDS at full size, and both
have a full `signoff` run on record (figures in `runs/signoff.csv`). The
project's own checks pass on run AC: flat timing in both modes at both
corners, clock skew (spread 0.552 ns against 0.6 at the slow corner), scan
shift, the four-state check, the floorplan check, the pin alignment on the
placed top and the TopMetal2 spacing rule TM2.bR.

Run AC is the first top built with the top's cells mirrored in an order
taken from names (`flow/top/mirroring.tcl`, commit `c99971b`). The placer's
own mirroring step had broken ties by the objects' addresses, so a new
checkout could get one of two placements (runs AA and AB had one, a fresh
clone the other). Two clones at different paths, one of them with
randomized addresses, wrote the same databases for every stage that both
ran, from the placement to the second timing ECO
(`runs/stub_finder_route.rst`, 'Mirroring in name order (run AC)').

Run AD tried a closing ECO that also buffers SRAM inputs whose antenna
ratio, with the SRAM's own wiring from its LEF added, exceeds 190
(`flow/top/macro_antenna.tcl`, commit `cd0c73f`). It passed sign-off as
run AC does and brought the stricter antenna probe under the 220 that may
stand, but its new route raised the clock spread over the hierarchy to
0.610 ns against 0.6, so run AC stays on record and the step is off by
default (commit `8dcb0a0`); with it off, the closing ECO wrote run AC's
databases again (`runs/stub_finder_route.rst`, 'Run AD').

RTL freeze was declared at commit `f490308`. One change came after it, with
the reason that the freeze asks for: commit `29c21c6` reads a candidate
crossing through a whole element in `rtl/top/crossing_writer.sv`, because
Icarus Verilog 13 could not compile the top for the project's four-state
check; the benches, coverage and mutants pass on it, and so does the check.

Run AC was made by `make -f flow/Makefile top-final top-views`, then
`signoff run --record` and `make own-checks`, in a clone of commit `1c39790` whose
build folder was a copy of run AB's; make rebuilt the top from its placement
stage (`8_place`) on, whose scripts had changed. The flow of `c99971b`
stopped at the route after the first ECO (00:35 UTC on 2026-12-28), which
commit `1c39790` mended; from there make ran from 01:28 to 03:09, sign-off
to 04:05, and the own checks after it. Run AB, the top on record before it, was made by
`make signoff` at commit `499e8be` on the stages of a
rebuild from an empty folder (see 'Closed and open'). Its closing ECO judges
each route's setup and hold as sign-off's functional mode does, so it stopped
after its second round, and its output is run AA's second-round route byte
for byte: run AB is run AA less the three cells of run AA's third round,
which only a path of neither mode had started (`runs/stub_finder_route.rst`,
'Run AB'). Run AA was made by the flow of commit `37c2aa8` from run Q's route after the
second ECO, whose stages that flow leaves unchanged; rebuilds of the top
from an empty folder (rc with that flow, rd with the flow of `287a71e`)
wrote the same final database, DEF, netlist and GDS shapes (see `runs/stub_finder_route.rst`,
'Repeatability'). Its closing ECO gives the checker the tile's
antenna values (gate, diode and driver areas behind each tile pin, from the
tile's own layout), which the tile's abstract lacks, and buffers a tile pin
over the ratio; a probe with a stricter copy of the kit's antenna deck had
read a gate inside tile 2 at a ratio of 320 in run Y's GDS, and reads at
most 216.9 (an SRAM input) in runs AA's and AB's. Run Z, the same ECO without the
rounds' capacitance step, failed sign-off on one flop output at 302.5 fF
against 300 after a routing detour. Run Y (flow `40ba62f`) had the same
sign-off result as run AA.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| tile setup, slow corner, 5% OCV, 0.22 ns uncertainty | worst slack >= 0 | +0.029 ns | tile run R, sign-off | 31954c9 |
| tile hold, every corner | >= 0 | +0.061 ns (fast corner) | tile run R, sign-off | 31954c9 |
| top setup, slow corner | worst slack >= 0 | +0.094 ns (feeder 0's `stream_address[0]` into `cfg_data[25]`) | top run AC, sign-off | 1c39790 |
| top hold, every corner | >= 0 | +0.039 ns worst (fast corner, both modes), +0.084 ns typical, +0.133 ns slow; reset removal passes | top run AC, sign-off | 1c39790 |
| flat timing, tile-to-tile and top-to-tile paths | >= 0 | passes in both modes at both corners: all 39 boundary groups (readout stages, both link directions, stub, feed, configuration, reset, scan), worst setup +0.094 ns, worst hold +0.039 ns; see `runs/flat_timing.txt` | own flat timing on tile R and top AC | 1c39790 |
| skew, tile-to-tile included | <= 0.6 ns | spread over all 20,994 clock pins 0.552 ns slow, 0.268 ns fast; every boundary group passes in both modes, the closest the shift-mode reset paths into tile 3 (-0.587 ns) | own clock skew on tile R and top AC | 1c39790 |
| clock-pin slew | 150 ps (sign-off, typical corner) | 145.88 ps worst over the top's 5,536 register clock pins (`u_sorter.u_queue.g_entry[6].entry[12]`) | top run AC, sign-off | 1c39790 |
| scan | 2 chains per tile, 12 at the top | every chain of both routed netlists shifts its pattern through | own scan shift on tile R and top AC | 1c39790 |
| peak throughput | >= 548 Mhits/s | 547.9 Mhits/s, one hit per tile per cycle | top bench, workload | 29c21c6 |
| tile latency | <= 7 cycles | 7 | tile sign-off, bench | f490308 |
| tile cells | about 30,000 planned | 20,278 logic cells without buffers and ties (22,138 with them), against the sign-off bar of 45,000 | tile sign-off, size | f490308 |
| top's own cells | about 26,000 planned | 24,035 logic cells without buffers and ties (26,271 with them), against the sign-off bar of 39,000 | top sign-off, size | 29c21c6 |
| pin alignment, placed top | each tile edge pin on its neighbor's layer and track; readout ports on tile 0's and tile 3's tracks | 642 nets, 0 misaligned (192 readout ports through their port buffer), all on Metal3 | own pin alignment on top AC's placed database | 1c39790 |
| TopMetal2 spacing (TM2.bR) | 5 um beside a line over 5 um wide for over 50 um, straps and rings included | 58 TopMetal2 shapes, closest wide pair 5.0 um (the two rings), none closer | own TM2 check on top AC's final database | 1c39790 |
| readout bus | exactly 4 cycles | 4: the top bench compares `readout_out` in every cycle after reset with `readout_in` four cycles earlier | top bench, sign-off of run AC | 1c39790 |
| neighbor links | one cycle | every link path, both directions between each pair, is a single-cycle path that passes flat timing in both modes at both corners | own flat timing on tile R and top AC | 1c39790 |
| signal layers | tiles Metal1 to Metal4, top Metal1 to Metal5 | tile wiring on Metal2 to Metal4 only; top wiring on Metal2 to Metal5, none on TopMetal1 or TopMetal2 | tile run R, top run AC, sign-off | 1c39790 |
| scan shift | 25 MHz | shift mode at 40 ns: top setup +24.494 ns, hold +0.039 ns; tile setup +25.964 ns, hold +0.061 ns | tile run R, top run AC, sign-off | 1c39790 |
| tile utilization | 50% | 53.1% placed | own floorplan check on tile R | 2ddbc83 |
| channels between tiles | <= 25 um | 20.16 um | own floorplan check on top AC | 1c39790 |
| outline | about 3:1 | 4254.24 x 1409.94 um (3.02:1) | top run AC | 1c39790 |
| static IR drop | 1% tile, 2% top | tile 0.10%, top 0.072%, with each supply held ideal over its pin shapes | tile run R, top run AC, sign-off | 1c39790 |
| power | | tile 19.8 mW, top 148.6 mW (activity from a bench run without cell delays, glitches left out) | tile run R, top run AC, sign-off | 1c39790 |
| DRC and LVS | clean | tile clean in both; top DRC clean, LVS clean with the tiles as black boxes linked to the tile's own sign-off | tile run R, top run AC, sign-off | 1c39790 |
| antennas | ratio <= 200 | tile and top clean in sign-off; a stricter copy of the kit's deck (a probe, outside sign-off) reads at most 229.5 at an SRAM input (`u_inner_ram3`'s `B_ADDR[4]`) in the top's GDS (run AB: 216.9; run AD, not on record: 216.9) | tile run R, top run AC, sign-off and probe | 1c39790 |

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
- the top's repeatability: rebuild rd, from an empty folder in one make run
  with the flow of `287a71e` (OpenROAD under `setarch -R`) and the tile's
  views, wrote run AA's final database, DEF, netlist, LEF and scan chain
  report, byte for byte, and its GDS with the same cells and shapes;
  `signoff` on rd's own files ended as on run AA's (`SIGNOFF OPEN`, goals
  only, every figure equal), and the project's own checks passed on it; so did rebuild rc
  (flow `37c2aa8`) from the placement that fixed addresses give
  (runs/stub_finder_route.rst, 'Repeatability'); tile run D, from an empty
  folder under `setarch -R`, wrote run R's final DEF; run AB's closing ECO,
  run again at `499e8be`, wrote run AA's edited database and its first two
  routes byte for byte; the side-by-side `make signoff` of `ab295a8`, from
  an empty folder, wrote run R's tile DEF and run AB's final database and
  DEF byte for byte, and a GDS that KLayout's `strmcmp` finds equal to run
  AB's;
- `make signoff` from an empty folder to its end in one piece: at commit
  `ab295a8` (the flow before the mirroring in name order), in a fresh clone, with both levels side by side (`make -j2`),
  from 15:57 to 19:08 UTC on 2026-12-27 (3 h 11 min at the pinned thread
  counts), ending `make signoff rc=0`: the tile's `SIGNOFF PASS` on run R's
  final DEF, run AB's final database and DEF byte for byte, the top's
  `SIGNOFF OPEN` (goals only) with every figure of run AB's report, and the
  project's own checks passing (runs/stub_finder_route.rst, '`make signoff`
  in one piece'); before it, run AB (`499e8be`) had run every step in one
  make run on the stages of an earlier empty-folder run;
- `make signoff` from an empty folder in one piece at commit `219a6d5`
  (the flow of run AC), in a fresh clone, from 05:21 UTC on 2026-12-28:
  the tile's `SIGNOFF PASS` on run R's final DEF, the top's every stage
  with run AC's checksum (`final.odb`, `final.def`), its `SIGNOFF OPEN`
  (goals only) with every figure of run AC's, and the project's own checks
  passing; `make signoff` ended with rc 0 at 10:46 UTC (runs/stub_finder_route.rst, '`make signoff` in one
  piece with name-order mirroring');
- the top's placement in name order (`flow/top/mirroring.tcl`, commit
  `c99971b`): the placement stage wrote one database in three runs, two of
  them with randomized addresses, and in run AC two clones at different
  paths, one with randomized addresses, wrote the same database at each of
  the stages that both ran, from `8_place` to `12_3_eco`
  (runs/stub_finder_route.rst, 'Mirroring in name order (run AC)'); the
  tile's placement and clock tree stages wrote run R's databases in four
  runs each with randomized addresses;
- at the top (run AC): setup and hold at every corner in both modes, reset
  removal, slew and capacitance, clock-pin slew, detailed routing without violations, DRC,
  LVS, the routing rules, antennas, IR drop, port buffers on every port,
  equivalence and the benches on the routed netlist;
- flat timing and clock skew across the hierarchy on run AC (and on runs
  AA and AB before it), in both modes at both corners;
- the scan shift through all chains of both routed netlists;
- the four-state reset check of both levels;
- the registered lane start decision (commit `f490308`), proven equivalent
  to the RTL before it by `make proof` (`tb/formal/start_decision.py`): in
  the functional mode the lane receivers and crossing control give the same
  ports in every cycle
  after a reset of at least four cycles, for every power-up value of
  `start_number`, which has no reset. A mutant with the lane priority
  reversed fails the proof (runs/start_decision_proof.rst; its assumptions
  are listed below).

Open:

- the throughput goal, which the locked limit misstates (547.9 Mhits/s
  measured, 547.95 possible at the specified period, 548.0 locked);
- `make signoff` in one piece was run at `219a6d5` (see Closed), before
  the SRAM antenna step was added; with that step off the flow differs from
  `219a6d5` only in the closing ECO's script and settings, whose rerun from
  run AC's `12_4_route` wrote run AC's databases, but the whole target was
  not run again at `8dcb0a0` or later;
- the stricter antenna probe (outside sign-off, listed below) reads 229.5
  in run AC's GDS on the gate behind `u_inner_ram3`'s `B_ADDR[4]`, over the
  220 that the sign-off command's help on closing lets stand under such a
  deck (run AB: 216.9 at most). Run AD (below) mended it, but its clock
  spread failed the specification, so run AC stays on record and the step
  that did it is in the flow, turned off.

Known weaknesses that no check has failed yet:

- the proof of the registered lane start decision (`make proof`) covers the
  functional mode only, models each slot descriptor's clock gate as a clock
  enable, cuts out the unchanged configuration decoder, and assumes that
  registers without a reset power up alike in both designs
  (runs/start_decision_proof.rst);
- `start_number[0]`, `[1]` and `[3]` meet setup by useful skew: four clock
  buffers ahead of each put them about 0.4 ns after their neighbours, and
  their input path from the lane ports still runs through an
  `sg13g2_a221oi_1` and an `sg13g2_nor4_2` driving about 50 fF each;
  `start_number[2]` has no such chain and passes in runs AA, AB and AC (in
  run AC no flat path is under +0.094 ns), but read -0.001 ns and -0.002 ns
  in flat timing on probes re2 and re1, from the earlier placement's other
  form;
- under the kit's own standard-cell Liberty (revision 0.1.4, newer than the
  platform's 0.1.3 that the flow and sign-off read), flat timing of runs AA
  and AB read setup -0.043 ns at the slow corner and hold -0.003 ns at the fast
  corner in both modes (run X: -0.080 and -0.011 ns), and on run AC setup
  -0.043 ns and hold -0.013 ns (the shift mode at the slow corner passes);
  the margins hold only for the views that sign-off uses;
- a probe with a stricter copy of the kit's antenna deck (diodes of 0.16 um2
  or less and drivers joined only by a higher metal not counted; the copy
  is made by hand and is not part of the project or of sign-off) reads three
  gates in runs AA's and AB's GDS over 200, all SRAM inputs: 216.9 and 214.7 in
  `u_inner_ram0` and 206.0 in `u_stub_ram0`, under the 220 that may stand.
  OpenROAD's checker reads the SRAMs' gate areas but not their
  `ANTENNAPARTIALMETALAREA`, so the flow's repair does not see the SRAMs'
  own wiring (`runs/stub_finder_route.rst`); on run AC's GDS the probe
  reads 216.9 at `u_inner_ram0` again, 202.2 and 229.5 at `u_inner_ram3`,
  the last over the 220 that may stand; sign-off's antenna check passes on
  it. Read pin by pin, the checker's per-layer ratios match the probe's on
  `B_ADDR[4]` (229.5: 154.90 outside plus the LEF's 74.26 inside) and
  `A_DIN[29]` (202.2); the 216.9 gate matches no SRAM input's sum and was
  not traced. Run AD, whose closing ECO buffers an SRAM input where the two
  ratios together exceed 190 (`flow/top/macro_antenna.tcl`), read at most
  216.9 under the probe and passed sign-off (`SIGNOFF OPEN`, goals only;
  setup +0.078 ns, hold +0.040 ns, clock-pin slew 148.5 ps), but its clock
  spread over the hierarchy was 0.610 ns against 0.6, so the step is off
  (`TOP_MACRO_ANTENNA_LIMIT` empty) and run AC stays on record
  (`runs/stub_finder_route.rst`, 'Run AD');
- the checker sees the tile's antenna values only in the closing ECO: the
  routes before it protect the tile's inputs by a diode beside each pin,
  which the router may join through a higher metal. The values reduce the
  gate area of an input for the tile's own wiring with a floor of a tenth,
  which is conservative for `cfg_data[7]` (its wiring inside the tile alone
  reads 206): it took buffers into tiles 2 and 3 that the probe did not ask
  for;
- the four tile clock pins are driven by `sg13g2_buf_2` with 0.34 ns of slew
  at the slow corner (run X's database; runs Y, AA and AB have the same
  buffers; run AC's were not read);
  sign-off's clock-slew check counts register pins only, and the tile's
  Liberty limit on that pin is met;
- clock skew passes in run AC with 0.048 ns to spare on the spread
  (0.552 ns; 0.589 ns in runs AA and AB), and the shift-mode reset paths
  into tile 3 with 0.013 ns (-0.587 ns); in run AB's layout one more clock
  buffer with a new route took probe fixA to 0.602 ns, and run AD's two
  SRAM antenna buffers with a new route took it to 0.610 ns; no step of the
  closing ECO aims at the spread, and its step that delays early clock pins
  measures their arrival on the route before its own, which moves them;
- the clock-pin slew at the typical corner reads 145.88 ps in run AC
  against the limit of 150 ps (129.03 ps in run AB);
- the closing ECO's status judges setup and hold in the functional mode
  only (since `499e8be`; before it, freed test controls opened a path of
  neither mode, which kept the rounds running to their limit); the shift
  mode is judged only by sign-off, and the repairs still time the test
  controls freed;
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
  own does not see (67 endpoints against 2 in run T); a version that swapped
  cells and moved buffers first made setup worse (run W);
- the tile's margins at sign-off are thin (+0.029 ns setup, +0.061 ns hold);
- the top's clock balance (`flow/top/clock_balance.tcl`) only adds delay and
  runs in the first two ECOs only; the closing ECO delays chosen clock pins
  by measured arrival, before its route;
- the routes before the last ECO keep the short nets between the readout port
  buffers and the tiles out of antenna repair; only the later routes free
  them (`flow/top/eco_route.tcl`, `flow/top/eco_closing.tcl`);
- `flow/top/floorplan.tcl` divides the tile's height by the row height in
  floating point, and 846.72 / 3.78 comes out a little over 224, so the tile
  row is 225 rows for a tile of 224. The spare row above the tiles holds 91
  channel cells in run AA. It stays, because a fix would move the whole
  signed-off layout.

`signoff/pending` lists each miss with its figure. `runs/runs.rst` has the
table of runs and links to their records.

## Using the repository

You need the installed sign-off command `signoff`, which is the project's
sign-off, and OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog,
KLayout, SymbiYosys with z3 (for `make proof`), Python 3 with pytest, tclsh (Tcl 8.6), `setarch` (util-linux; the flow runs
OpenROAD under `setarch -R` so that its runs repeat in one environment), and the IHP SG13G2 kit
in `$PDK_ROOT`. The Murphi models need `rumur`.

| command | what it does |
|---|---|
| `make test` | the test command of CI: the unit tests of the model, of the tile's antenna view and of the SRAM antenna procs, both benches with mutants, the tile flow through placement with its setup gate, early sign-off of both levels, and the floorplan check |
| `make model` | the Murphi models (outside CI) |
| `make -j2 proof` | the proof of the registered lane start decision against the RTL before it, and its mutant (outside CI, about 40 minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make tile`, `make top` | the physical flow of each level |
| `make views` | the hand-off views of both levels: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC (`doc/integration.rst`) |
| `make own-checks` | the project's own sign-off scripts on the latest runs |
| `make own-flat-summary` | writes `runs/flat_timing.txt` from the flat timing logs of `make own-checks` |
| `make signoff` | rebuilds every level (the tile and the top side by side, `make -j2`), runs `signoff` on each and the project's own checks |

`build/` holds every generated file and is not committed.
