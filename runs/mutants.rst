Mutant survivors
================

The sign-off tool draws 30 mutants over all modules and 20 more in the
control logic of each level, and the benches must catch 26 and 14 of them.
The runs below used the default draw. Every bench run takes well under a
second of wall time, so the levels stay far inside their 40 s.

.. list-table::
   :header-rows: 1

   * - Level
     - Command
     - All modules
     - Control logic
   * - ``stub_finder``
     - ``signoff run signoff/stub_finder.toml --only lock,design,bench,mutants,coverage --out /tmp/v4_top``
     - 30 of 30
     - 18 of 20
   * - ``stub_tile``
     - ``signoff run signoff/stub_tile.toml --only lock,design,bench,mutants,coverage --out /tmp/v4_tile``
     - 30 of 30
     - 19 of 20

Survivors answered by new tests
-------------------------------

These mutants survived the earlier runs and are now caught.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Test that catches it
   * - ``crossing_control.sv:262``, ``head_west[3]`` of writer 2 inverted in
       feeder 1's ``east_sends``
     - ``top_review``: tile 2 is busy with a full crossing while tile 1 has
       two hits, then inner lane 2 sends exactly eight west boundary hits
       that tile 1's outer hits match. Feeder 1 must wait for them, and the
       mutant loses those stubs.
   * - ``config_decoder.sv:120``, ``effective_released`` stuck at 0
     - ``top_config``: the packet of crossing 25 is followed by five
       crossings in which tile 3 has no hits. Feeder 3 must copy while idle,
       or the packet of crossing 30 is dropped with the config-dropped flag.
   * - ``match_select.sv:168``, tile 1's second-stub gather bit 11 of own
       entry 5
     - ``top_config``: in crossing 22 tile 1 matches its entries 4 and 5,
       both with a corrected time of -60, so the second stub carries time
       bit 11.
   * - ``match_bounds.sv:82``, ``bounds_index[5]`` stuck at 0
     - ``tile_basic``: inner hits with indices 24 to 63 must not be written,
       and outer hits aimed at them must give no stub.
   * - ``clock_gate.sv:10``, clock of own entry 4's gate inverted
     - ``tile_basic``: every own entry is matched by the last outer hit of a
       crossing and rewritten by the next crossing's first inner hit one
       cycle later. An entry that is written half a cycle early gives the
       new data to the gather.
   * - ``tile_link.sv:37``, ``u_east_link.out_position`` never reset
     - ``tile_basic``: a reset with hits, forward flags and slots on the feed
       pins, which must leave both links at 0.
   * - ``config_decoder.sv:51``, ``lane_started`` set in every cycle that
       holds no valid marker, in place of the first marker
     - ``top_early_config``: after each reset, inner lane 0 sends a full
       configuration packet before its first marker, and every crossing has
       a test pair in each region that gives a stub only under that packet.
       The mutant takes the packet, so the stubs of crossing 0 change, and
       in the second segment the packet that follows the first marker is
       dropped with the config-dropped flag.

The decoder mutant was checked as follows. With ``top_early_config``
added to the top bench run ``+case=late_config,silent_lane,early_config``,
the top passes on the current RTL, and the mutant check still catches 30
of 30 and 18 of 20:

.. code-block:: console

   $ signoff run signoff/stub_finder.toml --only lock,design,bench,mutants,coverage --out /var/cache/lanarkite-sf/s21/bench_top
   PASS  bench        15 of 15 items passed, 112 s
   PASS  mutants      2 of 2 items passed, 508 s
   SIGNOFF PARTIAL stub_finder (not signed off): 5 passed; ...

The mutant was then applied to a separate worktree of the checkout, and
the benches were run there. Only the run that holds the new case fails:

.. code-block:: console

   $ signoff run signoff/stub_finder.toml --only design,bench --out /var/cache/lanarkite-sf/s21/mutant_bench
   FAIL  bench        14 of 15 items passed, 25 s
           fail run/case=late_config,silent_lane,early_config: BENCH FAIL crossing 323: header 80000700000f expected (mask ffffffffffff), 80000400000f received at 43657.7 ns

Crossing 323 of that run is crossing 0 of ``top_early_config``, and its
header gives 4 stubs where 7 are expected. The second segment was also run
alone, from a copy of the case files cut at its reset, because the bench
stops at the first failure. There the packet in crossing 0 is dropped
(header bit 41 set) and crossing 0 has 5 stubs where 6 are expected:

.. code-block:: console

   BENCH FAIL crossing 0: header 80000600000f expected (mask ffffffffffff), 82000500000f received at 1281.2 ns

The same cut case passes on the current RTL.

Survivors with no test
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason no test can catch it
   * - ``match_select.sv:243``, ``select_first_found`` of tile 0 never reset
       (top), and ``match_select.sv:140``, ``two_q`` of group 0 never reset
       (tile)
     - Both flops take their D input from flops that are reset
       (``one_q`` of every group, and the compare enables and entry valid
       bits), so they reach 0 at the first clock edge of a reset. Before that
       edge they drive only flops that are held in reset, and the minimum
       reset is four cycles. No output can differ.
   * - ``crossing_writer.sv:258``, writer 3 ``is_hit`` stuck at 1 in
       ``ram_write``
     - The extra writes need a slot and a slot that is not full, and they
       go to the word at the current bottom or top count of the open or free
       slot. A hit increments that count only in the cycle in which it
       writes the same word, so every counted word has been written by its
       hit after any extra write, and the feeders read only counted words of
       closed slots.
