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
(value, joint, slot and ``tau_sat``) in order. The round length comes from
the package's II, so the bench runs at either lane count. Its watchdog is set
by each stream from that stream's rounds and stalls, plus three rounds.

Two port rules are checked in every run. The torque registers (``tau_data``,
``tau_joint``, ``tau_slot``, ``tau_sat``) load only with a torque, so they must
not change while ``tau_valid`` is 0. In reset they read 0, with ``tau_valid``
at 0.

================  ==============================================================
run               what it covers
================  ==============================================================
``stream``        33 rounds: every input index with both signs, nominal runs,
                  idle rounds, and a 17-cycle stall between two rounds
``clip``          a heavy arm whose runs clip; then a case in which only the
                  second vector unit's results clip (6 lanes); then the
                  ``carry`` case (see below)
``extremes``      operands over the whole Q12 range, so that every lane takes
                  extreme products and clips
``reset``         a reset in mid-stream, then the whole stream again
``test_mode``     the clip case, then ``test_mode`` alone (the torque registers
                  hold), then a scan shift of both chains, then a reset and the
                  clip case again
================  ==============================================================

The ``carry`` case has two heavy runs chosen for data patterns that random
vectors seldom give. In one, a partial sum of lane 2 has its low 16 bits all
at 1, so the two carry-save words into the accumulate adder propagate across
bits 15 to 0. In the other, a slot 1 entry read on port B (offset 25, round
cycle 338) has bit 3 of its z value set, and that bit reaches a torque. The
generator checks the first pattern against a copy of the lane arithmetic with
the carry out of bit 15 forced, and stops if no torque would change.

Top bench
---------

``tb/rbd_grad_tb.sv`` loads through the load port, programs the ring, starts
horizons and drains the Jacobians, comparing every drain word. Its waits are
derived from the knot interval (four rounds of the package's II). A horizon of
N knots may take (5N + 16) / 4 knot intervals to drain, and each run's
watchdog gives it twice its knots plus a fixed time for its ring traffic.

In every run, a drain word is held with ``drain_valid`` until it is taken, and
``drain_data`` does not change while ``drain_valid`` is 0. ``ring_out_data``
does not change while ``ring_out_valid`` is 0. These checks pause during a
reset and while ``scan_en`` is 1, and stay off from a scan shift until the
reset after it.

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
``test_mode``          ``test_mode`` alone holds the ring output; then a scan
                       shift of all 19 chains; then both resets and a one-knot
                       horizon
=====================  =========================================================

Figures of the ``workload`` run at 3 lanes (II 480): ``knot_cycles`` 1,920 and
``horizon_cycles`` 61,758 against the specification's 1,920 and 63,360.

Scan shift in the benches
-------------------------

Scan shift is ``scan_en`` and ``test_mode`` both at 1. In a netlist after
scan insertion every flop then takes the previous flop of its chain, and
every stage inverts, since the kit's scan flop has only an inverted output.
The RTL has no chains, and there the open gates load every register from its
functional input. The outputs during a shift are not judged, because they
depend on what the chains hold. After the shift both enables fall, the block
is reset, and a normal stream or horizon must match the vectors bit for bit.

Each bench drives its own pseudo-random pattern into every ``scan_in`` and
records ``scan_in`` and ``scan_out`` in every cycle of the chain's clock. A
chain whose ``scan_out`` moves must return the pattern. Its delay is the
smallest one under which every later change of ``scan_out`` follows a change
of ``scan_in``, with at least 64 changes compared, and it must not exceed the
chain's limit. Changes are compared rather than levels because of the
inversions. The limits come from the synthesized netlists:

==================  ==============================================  =======
chain               limit                                           clock
==================  ==============================================  =======
tile 0, 1 and top   every flop of the tile, 5,868 at 3 lanes and    core
0 to 15             7,083 at 6
top 16, 17          every flop of the top's own logic, 5,036        core
top 18              the 245 flops on ``ring_clk``                   ring
==================  ==============================================  =======

Each clock shifts for the longest limit on it plus 65 cycles (5,933 core
cycles at 3 lanes, and 310 ring cycles at the top).

A chain whose ``scan_out`` never moves is taken as absent. The chains of one
group (the tile's two, the top's 0 to 15, the top's 16 to 18) must all shift
or all stay still. Where a whole group is absent, the RTL rule is checked
instead, because it shows that the clock gates' test enables open. In the
tile, the torque registers hold the idle result path (all zero) after three
shift cycles. At the top, ``ring_out_data`` holds the idle ring input after
the first ring edge. The synthesized netlists have no chains, so they are
judged by that rule too. In the top's netlists the tiles are their RTL, so
chains 0 to 15 stay at 0 while 16 to 18 shift.

On the routed netlists that gatesim ran, every measured delay equals the
length of its chain in the flow's chain list: 2,911 and 2,957 flops in the
tile, and 2,393, 2,394 and 245 at the top.

``scan_en`` alone, with ``test_mode`` at 0, is not a supported state and is
not driven. The tile's earlier ``test_mode`` run drove it and expected the
torque registers to hold. That is true of the RTL but not of a scan netlist,
where ``scan_en`` moves every flop behind an open gate. Both earlier runs also
expected the RTL's result of a shift from the netlists (cleared torque
registers in the tile, and at the top the idle ring byte and no drain word),
which the interface document leaves to the chains' contents. They failed on
every netlist for these reasons.

Mutants that survive
--------------------

At 3 lanes (default seed, with the ``test_mode`` runs) the top meets both
mutant bars: 28 of 30 caught over all modules and 18 of 20 in control logic.
The tile meets both: 27 of 30 over all modules (26 needed) and 20 of 20 in
control logic. The ``test_mode`` runs and the port hold checks catch the
tile's test enable stuck at 0 (tile 95), and the ``carry`` case catches a
carry fault of lane 2's accumulate adder (tile 13) and a stuck z bit on read
port B (tile 7). The survivors and what each needs:

=======  =============================================  ===========================================
mutant   change                                         status
=======  =============================================  ===========================================
tile 4   test enable stuck at 0 at one force-file       seen only in scan shift. Every entry is
         entry gate                                     written before it is read, and a shift is
                                                        followed by a reset, so a shifted entry never
                                                        reaches a torque. The scan shift simulation
                                                        on the netlist breaks at that entry's flops.
tile 12  reset inverted in the gate of a unit's result  equivalent. The gate is then always open.
         control pipeline                               Only stage 5 is used, and only with its
                                                        ``last`` bit, which was shifted in with the
                                                        same fields either way. In reset the gate
                                                        is closed only when ``last`` is 0 at every
                                                        stage.
tile 27  a write-enable term stuck at 1 for entry 7 of  equivalent under the specification's
         slot 1                                         broadcast timing. The idle write address is
                                                        the preload register's offset, which is 7
                                                        only in the cycle in which item 7 itself is
                                                        written, or after a reset during which the
                                                        tag carried item 7. Then the next slot 1 run
                                                        writes item 7 before any read.
top 5    slot compare stuck at 1 for entry 8 of slot 0  equivalent for the generated program. Offset
                                                        8 (qdd of joints 3 to 5) is only preloaded
                                                        and is read only in round cycles 266 to 332
                                                        of the run's own first round. Slot 1's
                                                        preload, which also hits the entry, comes in
                                                        round cycles 1 to 10 of the next round.
top 11   one propagate bit of the accumulate adder      not equivalent. Like the tile's carry fault
         stuck at 0                                     that the ``carry`` case catches, it needs a
                                                        carry-save pattern in that lane that the
                                                        top's vectors do not give.
top 106  every beat taken as a CONST beat               equivalent. No program word reads the
                                                        constant bus in round cycles 0 to 10, and
                                                        every later load has its own CONST beat.
top 108  status resent over and over with the same      changes only the timing of a status
         value                                          transfer, for which the specification sets
                                                        no bound.
=======  =============================================  ===========================================

Port wait counters (ECO 1)
--------------------------

From release 1.1 the top bench is the released one with ECO 1's patch
(``eco/eco1.patch``, applied in ``build/eco1/`` by ``make eco1-source``).
It was written from the interface document's Port wait counters section
without reading the change's RTL. The released eleven runs are unchanged
and pass on the patched RTL, and the ``workload`` run still gives 1,920
cycles a knot. ``registers`` now checks the unlisted addresses from 0x07,
and checks that 0x05 and 0x06 read 0 after reset and ignore a write of
0xFFFFFFFF. One run is added, since the sign-off command allows twelve:

=====================  =========================================================
run                    what it covers
=====================  =========================================================
``port_waits``         contention-free loads against the n + 1 floor (LOAD_WAIT
                       exactly 89, DRAIN_WAIT 0); three horizons under random
                       gaps on ``load_valid`` and random ``drain_ready``, with
                       loads held back across the end; a ring reset alone in
                       each of ring cycles 1 to 6 after a status transfer;
                       three back-to-back horizons with the next START written
                       while one runs; both counters past 65,535 in one period
                       (0xFFFF); a core reset alone in each of ring cycles 1 to
                       6 after a status transfer, reads during the reset and at
                       the first, seventh and eighth ring edge after it; both
                       resets, then a first-access read and a first period;
                       five loads that a horizon holds back (four to a knot
                       buffer, one to ``link_mem``), each data beat taken at
                       most two edges after the horizon's end edge
=====================  =========================================================

The scan-shift check's limits follow the patched netlist: 5,166 flops of the
top's own logic for chains 16 and 17, and the 277 flops on ``ring_clk``
(outside the reset synchronizer) for chain 18, which shifts 342 ring cycles.

The bench logs every wait cycle at the ports by core edge. After each horizon
it reads LOAD_WAIT, DRAIN_WAIT and STATUS, and looks for one end edge at which
both of its own counts, saturated at 0xFFFF, equal the registers. The edge
must lie after the period's start and the START, and no later than one edge
before the first offer of the horizon's last knot or the first data beat
that the horizon held back, whichever is earlier. The run takes 6.5 to 8 s,
and the twelve runs about 23 s together.

In the periods in which every wait falls well before the end (the second
back-pressure horizon, the contention-free loads and the quiet first periods
after a core reset) the counts are exact. One read a horizon is placed at
the 10th ring edge after the bound on the end edge, where the new values are
required, or at the 9th, where old or new are allowed. Eight reads landed
exactly on the 10th or 9th edge after the end edge itself.

The held-beat check finds the end edge as the counter check does, from
LOAD_WAIT, DRAIN_WAIT and the bench's own wait log, and fails as a bench
error if the held load's header was not taken at least three edges before
it. On the patched RTL without ``horizon_active = busy`` it fails in all
five cases, the beat taken 281 edges after the end in three of them and 3
edges after it in the two back-to-back cases, and it passes with the mend.

Checks seen to fail, each on a scratch copy of the bench and then restored:
the expected load count one high (fails in the quiet periods), the expected
drain count one low (fails in every period), the read bound moved to the 8th
ring edge (some reads there return the old value while the crossing is busy)
and the reset bound moved to the 4th edge (the read returns 0 or no response).

Not checked by the bench:

* The end edge itself is not visible at the ports, so where waits are dense
  across a horizon's end, an error of one edge in the split between periods
  (and the rule that the wait at the ending edge belongs to the next period)
  is absorbed. Sign-off's equivalence check compares the netlist with the
  patched RTL, not with the specification.
* The late-synchronizer case of the read bound: RTL simulation never takes a
  request an edge late, so a bound of 9 and one of 10 can't be told apart.
* A core reset in every cycle of a horizon-end transfer (the sweeps use
  load-triggered transfers, in which only ``loads done`` changes; the
  horizon-end transfer is reset once, by a ring reset).
* Saturation of one port alone, and a period of exactly 65,535 waits.
* DRAIN_WAIT is 0 in most first periods after a core reset; only the
  both-resets period has a nonzero value.
* The STATUS reads at the bound compare only ``horizons done``.
* Held beats are judged against the end edge that the counters give, so an
  error in the counters' snapshot edge would move the reference. A saturated
  period is not judged, only ``port_waits`` exercises the rule
  (``load_rules`` checks only that a beat is not taken early), and a
  ``link_mem`` load that stays held because a pending START begins the next
  horizon at once is not run.

The mutants of the patched design (default seed) meet both bars. Their
survivors are the released top's 5, 11 (numbered 12 in this draw), 106 and
108. Mutant 108 makes the crossing send its word again and again. ECO 1's
interface now bounds the status read, at the 10th ring edge after a
horizon's end, but that bound already allows for a transfer in flight when
the horizon ends, which is all the mutant adds, so it still survives.

Liberty views
-------------

``scripts/liberty_check.py`` compares the tile's Liberty view of one corner
with the tile's own timing at that corner. One session reads the layout
netlist, the platform Liberty of the corner and the extracted SPEF. A second
session reads a wrapper that holds only the Liberty cell, with every pin on a
top port of the same name. Both read the views SDC with propagated clocks and
then drop its derates, because ``write_timing_model`` characterises the view
without them. The SDC counts the port budgets from the register clock pin
nearest the mean arrival, which the Liberty cell does not have, so the
wrapper's slacks are moved by that pin's arrival in the flat session. Every
port's worst setup and hold slack must agree within 10 ps, and a missing
port, an unread input or a failed session fails the check. ``make handoff``
runs it at SS, TT and FF.

The views of the 6-lane tile fail it at every corner:

======  ===========  ==========  ============  ===========
corner  input setup  input hold  output setup  output hold
======  ===========  ==========  ============  ===========
SS      -47.0 ps     49.3 ps     106.4 ps      -78.9 ps
TT      -41.9 ps     43.9 ps     78.6 ps       -63.2 ps
FF      -39.1 ps     42.2 ps     63.6 ps       -53.3 ps
======  ===========  ==========  ============  ===========

The figures are the worst difference of each class (view less layout). An
SS view that OpenSTA writes from the same netlist and SPEF agrees on every
input within 0.1 ps, so the inputs' error lies in how the views are written.
Its outputs still differ by 28 ps in setup and 50 ps in hold, because
``write_timing_model`` keeps only the late clock-to-output delay of a port.

Own checks seen to fail
-----------------------

Each of the project's own checks was run once on a bad input and failed:

==============================  ===============================================================
check                           bad input and what it printed
==============================  ===============================================================
``scripts/xcheck.py``           ``--no-reset`` (both reset pins held high): control outputs
                                unknown in every cycle at the top, sequencer state unknown in
                                the tile, ``XCHECK FAIL: rbd_grad, rnea_tile``
``scripts/check_floorplan.py``  a scratch copy of the placed tile with ``tau_valid`` moved to
                                the west edge on M4: ``FAIL pin sides``, ``FAIL pin order``
``scripts/scan_shift.py``       a scratch netlist with the scan enable of one flop of chain 0
                                tied low: chain 0 fails (1,885 of 3,671 bits wrong), chain 1
                                passes; with one scan input tied low the chain trace stops
``model/tile_sim.py``           a corrupted program word is rejected (a model test)
``carry`` case check            the same jobs drawn from seed 0 instead of 60: no run has a lane 2
(``model/make_vectors.py``)     sum that a carry out of bit 15 would change, so the generator
                                would stop
tile bench watchdog             a scratch copy of the bench whose deadline leaves out the drain
                                rounds: ``watchdog: cycle 15469 passed`` (``stream``)
tile bench: torque hold         scratch RTL with the torque register gate's enable tied to 1:
                                ``torque registers changed without tau_valid`` in every run
tile bench: reset value         scratch RTL with the reset term of that gate tied to 0:
                                ``mid-stream reset: torque registers ... not their reset value``
tile ``test_mode`` run          scratch RTL with that gate's test enable tied to 0:
                                ``shift in test mode: torque registers 0 2024a9, not their reset
                                value``
tile chain check                scratch RTL whose ``scan_out[0]`` toggles every cycle while
                                ``scan_out[1]`` stays 0: ``chain 0: scan_out moves but does not
                                return scan_in within 5868 cycles`` and ``1 of 2 chains shift,
                                the other never moves``
top bench: ring output hold     scratch RTL with the ring output gate's enable tied to 1:
                                ``ring_out_data changed from 52 to 00 without ring_out_valid``
top ``test_mode`` run           scratch RTL with that gate's test enable tied to 0:
                                ``shift in test mode: ring_out_data 52, not the idle input 00``
top bench: drain hold           scratch RTL in which ``drain_valid`` does not wait for
                                ``drain_ready``: ``drain_valid fell before the word was taken``
                                (``backpressure``)
``scripts/unannotated.tcl``     the tile's signed-off SS SPEF with the net of
(clock tree and flat timing)    ``g_unit[0].g_lane[0].u_lane/first_stage[3]`` taken out: that
                                driver is reported as missing; on the whole SPEF nothing is,
                                since the 462 dummy loads of the tree builder and the 4 unread
                                inputs drive no load
``scripts/liberty_check.py``    a view written from the 6-lane tile's netlist and SPEF with the
(Liberty views)                 hold arc of ``job_valid`` scaled by 1.2: ``job_valid hold: 119.2
                                ps flat, 101.2 ps from the Liberty``, ``FAIL SS``. The same view
                                unscaled agrees on every input within 0.1 ps
==============================  ===============================================================

The clock tree, flat timing, SLVT share and channel scripts fail plainly when
their inputs are missing; they have not yet been run on a bad layout.
The top bench's watchdog, now derived from the knot interval, has not yet been
seen to fire.
