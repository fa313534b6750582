Verification
============

The reference model in ``model/`` defines the arithmetic. It writes the
vectors in ``tests/cases/``, and both benches compare the RTL with them bit for
bit. The benches check only at the ports and were written from the
specification and the interface document.

Model tests
-----------

``make model-test`` runs ``tests/test_model.py``: rounding and saturation at
ties and both ends, the CORDIC against the floating-point sine and cosine
(within 2^-11), the RNEA program against a floating-point RNEA on 40 random
arms, the schedule through the cycle simulator with idle rounds, stalls and
both slots, the differencer, and a corrupted program word that the cycle
simulator must reject.

Tile bench
----------

``tb/rnea_tile_tb.sv`` drives START, PRELOAD and CONST beats as the
specification's broadcast timing gives them, and compares every torque
(value, joint, slot and ``tau_sat``) in order.

================  ==============================================================
run               what it covers
================  ==============================================================
``stream``        33 rounds: every input index with both signs, nominal runs,
                  idle rounds, and a 17-cycle stall between two rounds
``clip``          a heavy arm whose runs clip; then a case in which only the
                  second vector unit's results clip
``extremes``      operands over the whole Q12 range, so that every lane takes
                  extreme products and clips
``reset``         a reset in mid-stream, then the whole stream again
================  ==============================================================

Top bench
---------

``tb/rbd_grad_tb.sv`` loads through the load port, programs the ring, starts
horizons and drains the Jacobians, comparing every drain word.

=====================  =========================================================
run                    what it covers
=====================  =========================================================
``workload``           a 32-knot horizon at full rate; prints ``knot_cycles`` and
                       ``horizon_cycles`` and gives the activity for power
``kcols``              a different k in every column
``clip``               clipping inside the tiles reaches word 15
``core_reset``         core reset alone during a horizon and during a load, at the
                       minimum length, and a header in the first cycle after it
``ring_reset``         ring reset alone in mid-message and while the node passes
                       on another node's message; the horizon in flight completes
``both_resets``        both resets together from a random point of traffic
``crossing_resets``    a reset of either domain in each cycle of a start transfer
                       and of a status transfer
``backpressure``       random drain backpressure, a start while a horizon runs, a
                       start while one is pending, two horizons on both buffers
``load_rules``         rejected headers, a load to a busy knot buffer, a start
                       that must wait for its load, the load counter
``registers``          register reset values, k and N range errors, W1C
=====================  =========================================================

Figures of the ``workload`` run: ``knot_cycles`` 960 and ``horizon_cycles``
31,041 against the specification's 960 and 31,680.

Mutants that survive
--------------------

Both benches meet signoff's mutant bars (default seed). These survivors were
analysed and no test at the ports can catch them:

* Test-enable pins of clock gates stuck at 0 (tile 4 and 96, top 10). The
  pin is active only in scan shift, which the scan shift simulation covers.
* Clock-gate enables that only open a gate more often (top 1 and 22), and a
  reset term missing from a gate whose enable already covers every bit of its
  bank (tile 13, top 105). They change power, not values.
* A lane control gate that leaves a stale value in a result component which
  the program never reads (tile 105).
* Force-file write enables stuck on for an offset that is rewritten by the
  next preload before any read (tile 29, top 6), and a write-data priority that
  matters only when the schedule's reserved preload cycles are broken (tile
  100, which the tile's own write-port assertion reports).
* A tile taking every beat as a CONST beat (top 106). No program word reads
  the constant bus in round cycles 0 to 10, and every later load has its own
  CONST beat.
* The status resent over and over with the same value (top 109). It delays
  a change by at most one handshake, and the specification sets no bound on
  that delay.

Own checks seen to fail
-----------------------

Each of the project's own checks was run once on a bad input and failed:

=============================  ===============================================================
check                          bad input and what it printed
=============================  ===============================================================
``scripts/xcheck.py``          ``--no-reset`` (both reset pins held high): control outputs
                               unknown in every cycle at the top, sequencer state unknown in
                               the tile, ``XCHECK FAIL: rbd_grad, rnea_tile``
``scripts/check_floorplan.py`` a scratch copy of the placed tile with ``tau_valid`` moved to
                               the west edge on M4: ``FAIL pin sides``, ``FAIL pin order``
``scripts/scan_shift.py``      a scratch netlist with the scan enable of one flop of chain 0
                               tied low: chain 0 fails (1,885 of 3,671 bits wrong), chain 1
                               passes; with one scan input tied low the chain trace stops
``model/tile_sim.py``          a corrupted program word is rejected (a model test)
``scripts/unannotated.tcl``    the tile's signed-off SS SPEF with the net of
(clock tree and flat timing)   ``g_unit[0].g_lane[0].u_lane/first_stage[3]`` taken out: that
                               driver is reported as missing; on the whole SPEF nothing is,
                               since the 462 dummy loads of the tree builder and the 4 unread
                               inputs drive no load
=============================  ===============================================================

The clock tree, flat timing, SLVT share and channel scripts fail plainly when
their inputs are missing; they have not yet been run on a bad layout.
