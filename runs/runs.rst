Runs
====

Each row is one run of the project's flow that decided something. Timing is
at the slow corner (1.08 V, 125 C) with the functional constraints, 5% OCV and
0.22 ns setup uncertainty. Before the clock tree the clock is ideal. The
records beside this file give the tool's lines, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - tile placement, depth 32
     - ``stub_tile``
     - 40edcea
     - global route
     - +0.550 (placed), -0.059 (global route)
     - 0.000 (placed), -0.117 (global route)
     - -0.366 (ideal clock)
     - 0
     - not run
     - 379,007 synthesized
     - ``stub_tile_placement.rst``
   * - top placement, tile views before the tile's clock tree
     - ``stub_finder``
     - 4cef432
     - global route
     - -1.533 (placed), -9.1 (global route)
     - -187 (placed)
     - not run
     - 1,668
     - not run
     - 549,894 placed
     - ``stub_finder_placement.rst``
   * - tile routing, depth 24, shared tie cells (run G)
     - ``stub_tile``
     - a7414f4
     - detailed route (unfinished)
     - +0.245 (clock tree), -0.009 (global route)
     - 0.000 (clock tree), -0.011 (global route)
     - +0.032 (clock tree), +0.018 fast (global route)
     - 0
     - not converged (35 router violations after the 20th iteration in the
       best run)
     - 466,020 with the tree and repair
     - ``stub_tile_route.rst``
   * - top routing, 160 um column gaps, trial tile views
     - ``stub_finder``
     - e2c750c (RTL), ddae21b (flow)
     - global route (repair stopped)
     - -0.072 (placed), -1.414 (clock tree), -2.35 (global route)
     - -0.08 (placed), -362 (clock tree)
     - -0.012 fast (clock tree), -0.487 (global route)
     - 0
     - not run
     - not recorded
     - ``stub_finder_route.rst``
   * - tile run L: clean rebuild on the registered start decision, timing
       ECO in four versions
     - ``stub_tile``
     - f490308 (RTL), 3f3e3ff (flow)
     - GDS and full sign-off (``SIGNOFF OPEN``: slack)
     - -0.008 (global route), +0.011 (final, flow extraction), -0.170
       (sign-off)
     - -0.35 (sign-off, 5 endpoints)
     - +0.001 fast (global route), -0.002 fast (final), -0.041 fast
       (sign-off, 3 endpoints)
     - 0
     - 0 (router and sign-off DRC)
     - 472,178 routed
     - ``stub_tile_route.rst``
   * - top run L: clean rebuild, own global-route stage, ECO without hold
       repair
     - ``stub_finder``
     - f490308 (RTL), 3f3e3ff (flow)
     - GDS and full sign-off (``SIGNOFF FAIL``)
     - -0.184 (clock tree), -1.659 (global route), -3.978 (final, flow
       extraction), -5.003 (sign-off)
     - -1.2 (clock tree), -17.1 (global route), -120.4 (sign-off, 224
       endpoints)
     - +0.004 (clock tree), -0.358 fast and -0.581 slow (sign-off, no hold
       repair after the clock tree)
     - 0 (2,032 in the ECO version with hold repair, stopped)
     - 0 (router); sign-off DRC: 211 NW.b1 markers at the lower
       single-port SRAM
     - 683,100 routed
     - ``stub_finder_route.rst``
   * - tile run M: run L's ECO repeated with the sign-off capacitance
       scaling in the flow's extraction
     - ``stub_tile``
     - f490308 (RTL), 99b015a (flow)
     - final database, not signed off
     - +0.019 (final, scaled extraction)
     - 0.000
     - -0.061 fast (final, scaled extraction)
     - 0
     - 0 (router)
     - not recorded
     - ``stub_tile_route.rst``

   * - tile runs N to R: port buffers, a second ECO, slew repair on the
       ECO's new global route
     - ``stub_tile``
     - f490308 (RTL); 4b71e35 (N), cd3a8f6 (P, Q), 31954c9 (R)
     - GDS and full sign-off (run R: ``SIGNOFF PASS``)
     - -0.036 (N), +0.118 (P), +0.018 (Q), +0.029 (R), final with the
       scaled extraction; +0.029 (R, sign-off)
     - 0.000 (R)
     - +0.057 (N), +0.043 (P), +0.056 (Q), +0.061 (R) fast; +0.061 (R,
       sign-off)
     - 0
     - 0 (router and sign-off DRC)
     - 476,578 routed (R)
     - ``stub_tile_route.rst``
   * - top run N: feedthrough buffers at the column gaps, rows cut back
       from the SRAMs, ECO hold repair
     - ``stub_finder``
     - 29c21c6 (RTL), 2ddbc83 (flow)
     - final database; sign-off stopped in its last DRC deck
     - -0.275 (clock tree), -0.004 (global route), -1.373 (ECO input),
       -0.774 (final, scaled extraction and sign-off)
     - -0.7 (global route), -30.2 (final, 108 endpoints)
     - +0.024 (clock tree), -0.447 slow (global route), -0.086 slow and
       -0.066 fast (final and sign-off)
     - 0 (30.1% of resources after the ECO)
     - 0 (router); 7 of 8 sign-off decks without a marker
     - not recorded
     - ``stub_finder_route.rst``
   * - top run O: run N with a second ECO
     - ``stub_finder``
     - 29c21c6 (RTL), 2ddbc83 (flow)
     - GDS and full sign-off
     - -0.612 (final, scaled extraction)
     - -12.6 (final, 73 endpoints)
     - -0.007 slow, -0.023 fast (final)
     - 0 (30.28% after the second ECO)
     - 0 (router); sign-off: see the record
     - not recorded
     - ``stub_finder_route.rst``
   * - top run P: run O's second ECO with the repair on its new global
       route (experiment, not adopted)
     - ``stub_finder``
     - 29c21c6 (RTL), 8d3abc5 (flow, switch set in the environment)
     - final database, not signed off
     - -0.799 (final, scaled extraction)
     - -19.9 (final, 78 endpoints)
     - +0.016 slow, -0.026 fast (final)
     - 0 (30.28%)
     - 0 (router)
     - not recorded
     - ``stub_finder_route.rst``
   * - top run Q: clock balance of the gates and tiles, readout port
       buffers, no ``sg13g2_buf_1`` in repair after the tree, ECO margins
     - ``stub_finder``
     - 29c21c6 (RTL), 7d81c31 (flow)
     - GDS and full sign-off (``SIGNOFF FAIL``: antenna; open: slack,
       electrical, goals)
     - -0.382 (clock tree), -0.246 (global route), -1.571 (first ECO input),
       -0.397 (second ECO input), -0.436 (final, scaled extraction and
       sign-off)
     - -1.19 (sign-off, 7 endpoints)
     - -0.037 slow, -0.038 fast (sign-off)
     - 0 (30.21% at global route)
     - 0 (router and sign-off DRC)
     - 706,774 (sign-off)
     - ``stub_finder_route.rst``
   * - top runs S, T, V, W: closing ECO on run Q's route (stopped)
     - ``stub_finder``
     - 9bcfba5 to 11ee578 (flow)
     - S: route written, lost to an edit of its script during the run; T:
       stopped after two rounds; V: stopped in its first round (ODB-0359);
       W: stopped after two rounds
     - T: -0.645 (route), -0.474 (round 1), W: -0.899 (round 1), -1.050
       (round 2), flow extraction, both corners
     - W: -81.5 (round 2)
     - T: +0.033 (round 1)
     - 0
     - router 0
     - not recorded
     - ``stub_finder_route.rst``
   * - top run U: closing ECO (clock buffers for configuration registers and
       tiles 2 and 3, antenna buffers, full route and three rounds of repair
       in one session)
     - ``stub_finder``
     - 29c21c6 (RTL), 0c1161b (flow as run, with ``TOP_ECO3_DELAY_TILES``
       on the command line; the sign-off took the last round's route, as
       022eea1 now does; not rebuilt from 022eea1)
     - GDS and full sign-off (first ``SIGNOFF FAIL``: antenna, on its stale
       pending row; again with the row removed: ``SIGNOFF OPEN``: slack,
       electrical, goals)
     - -0.621 (route), -0.430 (round 3, flow extraction, both corners),
       -0.315 (sign-off)
     - -0.474 (sign-off, 2 endpoints)
     - pass at every corner in both modes (sign-off); removal -0.0066 in
       the shift mode, fast corner
     - 0
     - 0 (router and sign-off DRC)
     - 711,050 (sign-off)
     - ``stub_finder_route.rst``
   * - top run X: closing ECO with useful skew on ``start_number``, all four
       tile clocks delayed, early clock pins delayed, a reset delay cell and
       SRAM output buffers
     - ``stub_finder``
     - 29c21c6 (RTL), b05b135 (flow)
     - GDS and full sign-off (``SIGNOFF FAIL``: clocks, clock-pin slew at the
       typical corner; open: goals)
     - +0.089 (sign-off and flow's final report, slow corner alone)
     - 0 (sign-off)
     - +0.041 (sign-off, fast corner); removal passes
     - 0
     - 0 (router and sign-off DRC)
     - 711,205 (sign-off)
     - ``stub_finder_route.rst``
   * - top run Y: run X's closing ECO with ``sg13g2_buf_4`` at the early
       clock pins
     - ``stub_finder``
     - 29c21c6 (RTL), 40ba62f (flow)
     - GDS and full sign-off (``SIGNOFF OPEN``: goals only, whose locked
       limit misstates the requirement)
     - +0.070 (sign-off and flow's final report, slow corner alone)
     - 0 (sign-off)
     - +0.041 (sign-off, fast corner); removal passes
     - 0
     - 0 (router and sign-off DRC)
     - 711,455 (sign-off)
     - ``stub_finder_route.rst``
   * - top run Z: run Y's closing ECO with the tile's antenna values
       (buffers beside tile pins over the ratio)
     - ``stub_finder``
     - 29c21c6 (RTL), 40575ff (flow)
     - GDS and full sign-off (``SIGNOFF FAIL``: electrical, one flop output
       at 302.5 fF against 300; open: goals)
     - +0.061 (sign-off and flow's final report, slow corner alone)
     - 0 (sign-off)
     - +0.041 (sign-off, fast corner); removal passes
     - 0
     - 0 (router and sign-off DRC); stricter antenna probe: worst 216.9
     - 710,984 (sign-off)
     - ``stub_finder_route.rst``
   * - top run AA: run Z with the rounds' capacitance step
     - ``stub_finder``
     - 29c21c6 (RTL), 37c2aa8 (flow)
     - GDS and full sign-off (``SIGNOFF OPEN``: goals only, whose locked
       limit misstates the requirement)
     - +0.061 (sign-off and flow's final report, slow corner alone)
     - 0 (sign-off)
     - +0.041 (sign-off, fast corner); removal passes
     - 0
     - 0 (router and sign-off DRC); stricter antenna probe: worst 216.9
     - 711,013 (sign-off)
     - ``stub_finder_route.rst``
   * - tile run C: clean rebuild of run R
     - ``stub_tile``
     - f490308 (RTL), d76cb0f (flow, tile files as in 31954c9)
     - final database
     - as run R (same final DEF)
     - as run R
     - as run R
     - 0
     - 0 (router)
     - as run R
     - ``stub_tile_route.rst``
   * - tile run D: run C with fixed addresses (``setarch -R``)
     - ``stub_tile``
     - f490308 (RTL), 287a71e (flow)
     - final database
     - as run R (same final DEF)
     - as run R
     - as run R
     - 0
     - 0 (router)
     - as run R
     - ``stub_tile_route.rst``
   * - top rebuild rc: run AA from an empty folder
     - ``stub_finder``
     - 29c21c6 (RTL), 37c2aa8 (flow)
     - final database, GDS and views
     - as run AA (same final database and DEF)
     - as run AA
     - as run AA
     - 0
     - 0 (router)
     - as run AA
     - ``stub_finder_route.rst``
   * - top rebuild rd: run AA from an empty folder, fixed addresses
     - ``stub_finder``
     - 29c21c6 (RTL), 287a71e (flow)
     - GDS and full sign-off (``SIGNOFF OPEN``: goals only, as run AA)
     - +0.061 (sign-off; same final database and DEF as run AA)
     - 0 (sign-off)
     - +0.041 (sign-off, fast corner)
     - 0
     - 0 (router and sign-off DRC)
     - 711,013 (sign-off)
     - ``stub_finder_route.rst``
   * - top rebuild re: the other placement form (rebuild rb's ``8_place``)
     - ``stub_finder``
     - 29c21c6 (RTL), 287a71e (flow)
     - closing ECO, stopped in its third round (``RSZ-0074``)
     - -0.396 (the stage's own status, ``rst_n`` bypass path)
     - -1.481 (the same status)
     - +0.041 (the same status)
     - 0
     - 0 (router)
     - none written
     - ``stub_finder_route.rst``
   * - probe re2: rebuild re's second-round route, final stage and sign-off
     - ``stub_finder``
     - 29c21c6 (RTL), 287a71e (flow, route taken by hand)
     - GDS and full sign-off (``SIGNOFF OPEN``: goals only); own flat timing
       fails at -0.001 ns (``start_number[2]``)
     - +0.118 (sign-off)
     - 0 (sign-off)
     - +0.041 (sign-off, fast corner)
     - 0
     - 0 (router and sign-off DRC)
     - 711,366 (sign-off)
     - ``stub_finder_route.rst``
   * - ``make signoff`` in one piece, from an empty folder
     - both
     - 44a596d
     - tile: GDS and ``SIGNOFF PASS`` (run R's DEF); top: GDS (run AA's
       database and DEF), sign-off ``SIGNOFF FAIL`` on the tile's missing
       final abstract and typical view, which the target did not build
     - tile +0.029 (sign-off); top not timed (missing view)
     - 0 (tile sign-off)
     - tile +0.061 (sign-off)
     - 0
     - 0 (router)
     - 711,013 (as run AA)
     - ``stub_finder_route.rst``
   * - run AB: ``make signoff`` on the one-piece run's stages, closing ECO
       judged in the functional mode (stops after round 2)
     - both
     - 499e8be
     - tile ``SIGNOFF PASS``; top GDS and full sign-off (``SIGNOFF OPEN``:
       goals only); own checks pass; ``make signoff rc=0``
     - +0.061 (sign-off)
     - 0 (sign-off)
     - +0.041 (sign-off, fast corner)
     - 0
     - 0 (router and sign-off DRC)
     - 710,969 (sign-off)
     - ``stub_finder_route.rst``
   * - probe re1: rebuild re's first-round route, where the fixed status
       stops, final stage and sign-off
     - ``stub_finder``
     - 29c21c6 (RTL), 499e8be (flow, route taken by hand)
     - GDS and full sign-off (``SIGNOFF OPEN``: goals only); own flat timing
       fails at -0.002 ns (``start_number[2]``)
     - +0.118 (sign-off)
     - 0 (sign-off)
     - +0.040 (sign-off, fast corner)
     - 0
     - 0 (router and sign-off DRC)
     - 711,343 (sign-off)
     - ``stub_finder_route.rst``
   * - ``make signoff`` from an empty folder, both levels side by side
     - both
     - ab295a8
     - tile ``SIGNOFF PASS`` (run R's DEF); top GDS (run AB's final database
       and DEF) and full sign-off (``SIGNOFF OPEN``: goals only, every
       figure as run AB's); own checks pass; ``make signoff rc=0`` after
       3 h 11 min
     - +0.061 (sign-off)
     - 0 (sign-off)
     - +0.041 (sign-off, fast corner)
     - 0
     - 0 (router and sign-off DRC)
     - 710,969 (sign-off)
     - ``stub_finder_route.rst``
   * - ``make signoff`` from a fresh clone, stopped during ``12_2_route``
     - both
     - dafcb9c
     - tile ``SIGNOFF PASS`` (run R's DEF); top placement in the other form
       (rebuild re's databases to ``12_1_eco``); stopped to free the cores
     - tile +0.029 (sign-off); top not reached
     - 0 (tile sign-off)
     - tile +0.061 (sign-off)
     - 0
     - not reached
     - not reached
     - ``stub_finder_route.rst``
   * - probe fixB: one clock buffer on ``start_number[2]``, from rebuild re's
       ``12_4_route``
     - ``stub_finder``
     - branch of dafcb9c (not in the project)
     - closing ECO stopped in round 2 (``RSZ-0074``)
     - -0.122 (ECO status after round 1)
     - not read
     - +0.040 (ECO status after round 1)
     - 0
     - not read
     - not read
     - ``stub_finder_route.rst``
   * - probe fixA: one clock buffer on ``start_number[2]``, from run AB's
       ``12_4_route``
     - ``stub_finder``
     - branch of dafcb9c (not in the project)
     - GDS and full sign-off (``SIGNOFF OPEN``: goals only); own clock skew
       fails (spread 0.602 ns, shift-mode reset into tile 3 -0.603 ns)
     - +0.075 (sign-off)
     - 0 (sign-off)
     - +0.040 (sign-off, fast corner)
     - 0
     - 0 (sign-off DRC)
     - 711,120 (sign-off)
     - ``stub_finder_route.rst``
   * - run AC: the top's cells mirrored in name order, rebuilt from
       ``8_place`` on a copy of run AB's build, the route after the first
       ECO with the readout nets freed for antenna repair
     - ``stub_finder``
     - 1c39790
     - GDS and full sign-off (``SIGNOFF OPEN``: goals only); own checks
       pass; a second clone with randomized addresses wrote the same
       databases from ``8_place`` to ``12_3_eco``
     - +0.094 (sign-off)
     - 0 (sign-off)
     - +0.039 (sign-off, fast corner)
     - 0
     - 0 (router and sign-off DRC)
     - 710,352 (sign-off)
     - ``stub_finder_route.rst``
   * - run AD: run AC's ``12_4_route`` with a closing ECO that buffers SRAM
       inputs over 190 with the SRAM's own antenna ratio added
     - ``stub_finder``
     - cd0c73f (flow files in a clone of 219a6d5)
     - GDS and full sign-off (``SIGNOFF OPEN``: goals only); stricter antenna
       probe at most 216.9; own clock skew fails (spread 0.610 ns); not
       adopted, the step is off by default
     - +0.078 (sign-off)
     - 0 (sign-off)
     - +0.040 (sign-off, fast corner)
     - 0
     - 0 (sign-off DRC)
     - 710,588 (sign-off)
     - ``stub_finder_route.rst``
   * - run AC's first attempt, flow of ``c99971b``
     - ``stub_finder``
     - c99971b
     - stopped in the route after the first ECO (``ODB-0373`` on
       ``port_net_readout_out_54`` in antenna repair), in both clones
     - -0.402 (first ECO's estimate)
     - not read
     - -0.349 (first ECO's estimate)
     - not read
     - not reached
     - not reached
     - ``stub_finder_route.rst``
   * - tile run R again: rebuilt from an empty folder on a new machine,
       signed off with ``scan_en`` timed in the shift mode
     - ``stub_tile``
     - d5bf88a
     - GDS and full sign-off (``SIGNOFF PASS``); run R's checksums
     - +0.029 (sign-off)
     - 0 (sign-off)
     - +0.061 (sign-off, fast corner)
     - 0
     - 0 (sign-off DRC)
     - 476,580 (sign-off)
     - ``stub_tile_route.rst``
   * - run AE: the mended crossing writer and configuration decoder, from
       synthesis
     - ``stub_finder``
     - 0319fbd
     - stopped at the start of the closing ECO (``eco_closing.tcl`` error on
       the early-clock register list); no final database
     - -4.585 (``12_4_route``, extracted)
     - not read
     - -0.152 (``12_4_route``, extracted)
     - not read
     - not read
     - not read
     - ``stub_finder_route.rst``
   * - run AF: the closing ECO on run AE's ``12_4_route``, with the
       early-clock step taking registers alone; attempts without and with a
       feedthrough step for nets across the lower SRAM row
     - ``stub_finder``
     - c9f6d68
     - stopped: first route -6.157 ns (step off); with the step, global
       route overflow (633, and again in the fourth attempt); no final
       database
     - -6.157 (``12_5_eco_route0``, extracted)
     - not read
     - -0.670 (``12_5_eco_route0``, extracted)
     - not read
     - not read
     - not read
     - ``stub_finder_route.rst``
   * - run AG: room at the west ends of both channels, feedthroughs for
       placement's own buffers, from global placement
     - ``stub_finder``
     - 2564c90
     - closing ECO done, its first route clean in the functional mode;
       final database, GDS and sign-off not reached at this record
     - +0.012 (closing ECO's route, extracted); -0.850 (``12_4_route``)
     - 0.000 (closing ECO's route); -376.049 (``12_4_route``)
     - +0.003 (closing ECO's route, extracted); -0.422 (``12_4_route``)
     - 0 (``11_2_reroute``)
     - 0 after the last iteration of ``12_route``
     - 4,765,504 (``11_2_reroute``)
     - ``stub_finder_route.rst``
   * - run AG rebuilt from an empty folder on a new machine, top routes on
       12 threads; every stage figure of run AG's record read again equal
     - ``stub_finder``
     - 0a336b4 (layout), a1b0f80 (sign-off)
     - GDS, views and full sign-off (``SIGNOFF OPEN``, open: the
       throughput goal); own checks fail flat timing (-0.003 ns) and
       clock spread (1.213 ns)
     - +0.012 (sign-off)
     - 0 (sign-off)
     - +0.003 (sign-off, fast corner)
     - 0 (``11_2_reroute``)
     - 0 (sign-off DRC)
     - 733,905 (sign-off)
     - ``stub_finder_route.rst``
   * - run AH: run AG's flow with a diode beside every driven SRAM input,
       built from an empty folder
     - ``stub_finder``
     - 4831160 (layout), 4781eb7 (sign-off)
     - GDS, views and full sign-off (``SIGNOFF FAIL``: port-register skew
       0.511 ns against 0.5; open: the throughput goal); own checks: flat
       timing passes, clock spread 1.210 ns; strict antenna deck clean
     - +0.065 (sign-off)
     - 0 (sign-off)
     - +0.042 (sign-off, fast corner)
     - 0 (``11_2_reroute``)
     - 0 (sign-off DRC)
     - 735,302 (sign-off)
     - ``stub_finder_route.rst``
   * - run AI: the closing ECO holds the clock skew window (SRAM clock
       chains, capped useful-skew chains, clock buffer sizes), built from an
       empty folder
     - ``stub_finder``
     - 1901d27 (layout and sign-off)
     - GDS, views and full sign-off (``SIGNOFF OPEN``, open: the throughput
       goal; port-register skew 0.204 ns); own checks: clock spread 0.586
       ns passes, flat timing fails at -0.087 ns (``lane_outer_data[28]``
       into ``start_number[3]``, slow corner); strict antenna deck clean
     - +0.093 (sign-off)
     - 0 (sign-off)
     - +0.007 (sign-off, fast corner)
     - 0 (``11_2_reroute``)
     - 0 (sign-off DRC)
     - 737,535 (sign-off)
     - ``stub_finder_route.rst``
   * - run AJ: run AI's stages to ``12_4_route``, with the closing ECO's
       useful-skew chains put in after the early-pin buffers (guard
       0.05 ns)
     - ``stub_finder``
     - ec171b5 (layout and sign-off)
     - GDS, views and full sign-off (``SIGNOFF OPEN``, open: the throughput
       goal; port-register skew 0.387 ns); ``make own-checks`` passes: flat
       timing +0.103 / +0.041 ns, clock spread 0.550 ns, strict antenna
       deck clean
     - +0.140 (sign-off)
     - 0 (sign-off)
     - +0.041 (sign-off, fast corner)
     - 0 (``11_2_reroute``)
     - 0 (sign-off DRC)
     - 737,613 (sign-off)
     - ``stub_finder_route.rst``
