Proof of the registered lane start decision
===========================================

``make proof`` on commit 44a596d's RTL, with ``tb/formal/start_decision.py``
(both runs side by side, one thread each, 2026-12-27). The script's output,
and the figures from the logs it wrote:

Equivalence (``make proof-equivalence``, 29 minutes)::

  start_decision: invariant proven on the before design
  start_decision: invariant proven on the after design
  start_decision: power-up: every port of 4105 points follows from the shared registers
  start_decision: reset: 4105 points stay equal while the reset is held
  start_decision: equivalence: 4105 points, 0 signals unproven
  start_decision: PASS

- invariant, SymbiYosys with smtbmc and z3, depth 4: ``DONE (PASS, rc=0)``
  on each design, 4 s each;
- power-up, ``equiv_simple -seq 1`` with the reset tied low: 3,785 of 4,105
  points proven without any assumption, and the 320 left are all registers
  (slot descriptors and other registers without a reset), none a port;
- reset held, ``equiv_induct -seq 1``: 4,105 of 4,105 proven, 15 s;
- after four equal cycles, ``equiv_simple -seq 4`` and ``equiv_induct
  -set-assumes -seq 4``: 4,105 of 4,105 proven, 1,558 s.

Mutant (``make proof-mutant``, 38 minutes), the lane receivers with the
lane priority reversed (the highest lane with a marker gives the start
number)::

  start_decision: equivalence: 4105 points, 1 signals unproven
  start_decision: PASS (the mutant is not equivalent: ghost_number)

The four bits of the compared start number stay unproven, so the check
fails on this input as it should.

What the proof assumes, and leaves out:

- the functional mode only: ``scan_en`` is held low;
- each slot descriptor's clock gate is modelled as a clock enable
  (``tb/formal/slot_descriptors_model.sv``); the kit's gate cell itself is
  not read;
- the configuration decoder is cut out on both sides: its outputs are free
  inputs that both designs share, and its inputs are compared;
- asynchronous resets are modelled by Yosys ``async2sync``;
- registers without a reset power up with the same value in both designs,
  while the current RTL's ``start_number`` and ``start_marker``, which the
  earlier RTL does not have, may power up with any value;
- the reset (the synchronized ``rst_n`` of the lane receivers and the
  crossing control) is low for at least four cycles from power-up, as the
  interface requires of ``rst_n``;
- Yosys ``equiv_induct`` treats the points that it compares as the whole
  state it relies on; the compared points are every register that both
  designs hold, matched by name, every port, and the start decision.

After the silent-lane mend (commit ``0319fbd``)
------------------------------------------------

The mend carries a writer's last closed crossing along at R-64 once its lane
falls more than 64 crossings behind R. At ``d5bf88a`` the earlier RTL in
``tests/cases/start_decision_before`` lacked that carry, and ``make
proof-equivalence`` failed on the eight writers' ``last_closed``, the
register that the mend changes on purpose::

   start_decision: equivalence: 4105 points, 8 signals unproven
   start_decision: FAIL: unproven: ['u_control.g_writer[0].u_writer.last_closed', ...]

The compared RTL's writer now carries the lane in the same words as the
current writer (``BEHIND_LIMIT``, ``far_behind_now``, ``behind_floor`` and
``last_closed`` in a process of its own; the folder's ``README.rst`` says
what was changed there). ``make proof-equivalence`` and ``make
proof-mutant`` then ran side by side on the current RTL (commit ``0319fbd``'s
``rtl/``; 2026-12-29, 02:47 to 03:13 and to 03:20 UTC)::

   start_decision: invariant proven on the before design
   start_decision: invariant proven on the after design
   start_decision: power-up: every port of 4105 points follows from the shared registers
   start_decision: reset: 4105 points stay equal while the reset is held
   start_decision: equivalence: 4105 points, 0 signals unproven
   start_decision: PASS

and the mutant with the lane priority reversed::

   start_decision: equivalence: 4105 points, 1 signals unproven
   start_decision: PASS (the mutant is not equivalent: ghost_number)

So the proof covers the current RTL again, with the assumptions listed
above; the configuration decoder, which the other mend changes, is cut out
of it as before.
