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
