Design review
=============

The plan was reviewed before design work against the requirements, by
working concrete cases through it: ordinary operation, limits, errors and mode
changes, and the budgets. A second review of the plan added cases 12 to 16.
Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Bench runs are named as in
``design.json`` (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The step k was one value a horizon, but each perturbed input needs its
       own: a host asking for h = 2^-8 on positions and 2^-5 on velocities
       got one of them wrong, and the job port could not carry k.
     - serious
     - A 14-entry k table in the ring registers, copied at start. Each job
       carries its input's k, the CORDIC forms q +- h and the tile qd +- h
       with it, and the differencer looks it up by column.
     - bench ``test=kcols`` (a different k in every column, against the model)
   * - 2
     - After a reset of one domain alone the configuration was lost, or the
       core ran with reset values while a ring read showed the host's.
     - serious
     - The configuration lives in the ring node; the core takes a full copy
       with each start. Status is sent again after either reset. The hold
       registers have no reset and load only while the crossing is idle.
       Each reset clears only request and acknowledge, on both sides.
     - bench ``test=core_reset``, ``test=ring_reset``
   * - 3
     - A synchronous reset never reached a bank whose clock gate stayed shut
       during reset: the load port could leave reset in its data phase.
     - serious
     - The clock-gate wrapper ORs its domain's reset into the enable.
       Synchronizers and the reset pipeline are never gated. The minimum
       reset length is derived from those depths.
     - bench ``test=both_resets`` (random start); gate-level simulation from
       random starts (signoff ``gatesim``); the four-state reset simulation
   * - 4
     - One source point a bump read 2.7% of drop against the top's 2%, and
       packed SRAMs made a hot spot that read about 4%.
     - serious
     - Bumps are modelled as the M9 strap points under each 16 um bump; the
       SRAMs are spread under bump columns at least 20 um apart; the 3% is
       shared as 2.5% for the top and 0.5% for a tile.
     - signoff ``ir`` at both levels (not run yet: it needs routed layouts)
   * - 5
     - ``scan_en`` held in every mode left the shift-to-capture switch
       untimed; left live in ``func`` it missed the cycle by about 100 ps.
     - serious
     - ``scan_en`` is 0 by case analysis in ``func`` and a timed input with
       a 4 ns budget in ``shift``; only ``test_mode`` is held in ``shift``.
     - signoff ``timing`` in ``shift`` at both levels; the scan shift
       simulation
   * - 6
     - k = 0 needs rounding and k of 13 or more makes q + h equal q.
     - minor
     - Such a write is ignored and sets ``K_RANGE``, in the RTL and the model.
     - bench ``test=k_range``
   * - 7
     - A reset landing during a crossing could leave a torn status word.
     - minor
     - Hold registers without reset that load only while idle (as in 2).
     - bench ``test=crossing_resets``
   * - 8
     - The load port could not find the next header after a core reset.
     - minor
     - The sender restarts at a header; a bad header is rejected with its
       beats; data beats to a memory the running horizon reads wait.
     - bench ``test=load_rules``
   * - 9
     - Jacobian word 14 was never written.
     - minor
     - 16 words a knot: 14 columns, the nominal torque, the flags.
     - bench ``test=workload`` (every drain word compared)
   * - 10
     - The clock trunk's horizontal legs cannot run on M7, which is vertical.
     - minor
     - Horizontal legs on M6 in the spine, vertical legs on M7.
     - the top's clock and routing reports (not run yet)
   * - 11
     - The top's M8 straps run parallel to the tiles' M6 straps and make no
       vias.
     - minor
     - The top reaches the tiles' M6 from vertical straps.
     - signoff ``grid`` and ``ir`` at the top (not run yet)
   * - 12
     - A start written during a running horizon replaced that horizon's
       configuration half way through.
     - serious
     - A start stays unacknowledged, and the core's copy unchanged, until the
       running horizon's last Jacobian word is written. A further start while
       one is pending is ignored and sets ``START_PENDING``.
     - bench ``test=backpressure``
   * - 13
     - A start could overtake its own knot load on the NoC, and the horizon
       then used old knots.
     - serious
     - The status counts completed loads, and a start waits, with
       ``load_ready`` still active, until an open load to its knot buffer or
       ``link_mem`` is complete.
     - bench ``test=load_rules``
   * - 14
     - Clipping inside a tile did not reach the knot's flags, so a wrong
       Jacobian entry was marked as good.
     - serious
     - A ``tau_sat`` output on the tile, set when any round-and-saturate of
       the run clipped; word 15 ORs it with the differencer's own clips.
     - bench ``test=clip``; tile bench ``test=clip``
   * - 15
     - Reset ORed into every clock gate made the unreset hold registers load
       during reset and tear the value being copied.
     - serious
     - A clock-gate variant without the reset term, used for the crossing's
       hold registers and every bank that must keep its value through reset.
     - bench ``test=crossing_resets``
   * - 16
     - After a ring reset in mid-message the node took a data byte as a
       header.
     - serious
     - A message is one unbroken run of valid; after reset the node ignores
       its input until valid has been low for a cycle; a message of the
       wrong length is discarded.
     - bench ``test=ring_reset``

3-lane re-size and clock budget
-------------------------------

The re-size of the tile from 6 to 3 lanes changes the architecture, so the
plan was reviewed again against the requirements. The review covered the
schedule, the recursion bound, the sizes, the RTL freeze and the clock budget,
and it worked each case with the figures that the specification gives. Rows
17 to 29 are open. Their fix column gives the change that is proposed, and
the test or run that is to cover it.

.. list-table::
   :header-rows: 1
   :widths: 4 22 40 8 26

   * - #
     - finding
     - case worked
     - severity
     - fix
   * - 17
     - Clock stages to a tile pin. The Clock budget section has a trunk with
       a BUFx16f every 75 um over about 399 um, then the root, halfway and
       column buffers, and gives a tile pin as six buffers and 200 to
       250 ps from the block's pin.
     - 399 um in steps of at most 75 um is six segments, so the trunk alone
       has five buffers. With the halfway and column buffers that is seven,
       and eight if the root is a buffer. The H-tree's 135.2 um leg is also
       longer than the trunk's 75 um step. At the plan's own 33 to 42 ps a
       stage (200 to 250 ps over six), eight stages give 267 to 333 ps, and
       the tile flops 517 to 633 ps against the 595 ps limit.
     - must fix
     - Count the stages of the tree as drawn, derive the pin arrival from
       them, and show the insertion margin at the top of the range. Covered
       by the top's clock tree and sign-off timing reports at SS.
   * - 18
     - Skew margin and derate. The Targets give 5% OCV at SS. The Clock
       budget section plans 90 ps of skew across the block against 100 ps,
       a 10 ps margin, and does not say whether the skew is taken with the
       derate.
     - A tile flop and a spine register below the same column buffer have
       about 250 to 300 ps of clock path each that they do not share (the
       tile pin wire and the tile's tree, against the tap and its aligned
       local tree). A 5% late derate on one and 5% early on the other adds
       about 25 to 30 ps, which is two to three times the margin.
     - should fix
     - State whether the 100 ps limit is met with the derate. If it is,
       budget the unshared paths with it and find the missing 15 to 20 ps.
       Covered by the skew at port registers in sign-off ``timing``.
   * - 19
     - Late spine taps. The Clock budget section delays the tile pins of
       every column when a tap is later than the centre of the tile flops'
       window. The budget gives no figure for a tap's own latency.
     - The window is 450 to 550 ps, so its centre is about 500 ps. A tap
       whose registers arrive 50 ps after the centre delays every tile pin
       by 50 ps, and the latest tile flop moves from 550 to 600 ps, over
       the 595 ps limit. The fallback spends the 45 ps insertion margin one
       for one.
     - should fix
     - Budget the tap path from the column buffer to its registers (at most
       the window centre less the column buffer's arrival) and treat a late
       tap as a miss of the plan. Covered by the top's clock tree report.
   * - 20
     - Equal tile pin distances. The Clock budget section says every tile
       pin is the same distance from the root within 3 um, because buffers
       that would land in a memory's halo move to its nearer side. The RTL
       freeze section puts 84.0 um tall memories in the 100.44 um spine. The
       specification gives no memory positions.
     - All seven H-tree buffers lie on the spine centre line (y = 132.30 um)
       at x = 66.096, 133.704, 201.312, 268.92, 336.528, 404.136 and
       471.744 um, 67.6 um apart. A column buffer that lands in a memory and
       moves north or south to its nearer side moves at least 42 um, so its
       two tile pins are about 8 and 92 um from it instead of 50.2 um each.
       The 3 um figure holds only if no buffer site is covered.
     - should fix
     - Place the five memories in the specification between the buffer
       sites, or give the moved sites and the resulting spread. Covered by
       the keep-out and macro checks on the placed top.
   * - 21
     - Clock slew corner. The Clock budget section adds a 60 ps slew limit
       at TT, and the tree builder keeps the leaf slew under 60 ps without
       a corner. The insertion, skew and the accumulate loop are all
       budgeted at SS.
     - A leaf that meets 60 ps at TT is slower at SS (0.63 V), and the flop
       setup and clock-to-output in the accumulate loop's budget at SS
       depend on it. No SS slew is given, so the loop's budget cannot be
       checked against the tree.
     - note
     - Give the slew that the tree is built for at SS and use it in the loop
       budget. Covered by the slew checks in sign-off ``timing``.
   * - 22
     - Horizon limit. The requirements give 960 cycles a knot and about
       30,700 cycles for 32 knots, and accept 1,920 a knot at 3 lanes. The
       Throughput and schedule section allows 63,360 cycles (33 knot
       intervals).
     - Knot 31 runs in rounds 124 to 127. Its runs end in round 128, and its
       last torque is at the port in round cycle 189, which is
       127 x 480 + 480 + 189 = 61,629 cycles after round 0 begins without
       stalls. The requirements' figure at 3 lanes is 32 x 1,920 = 61,440.
       The limit leaves 1,731 cycles beyond the last torque for the start,
       the differencer, one held write and 16 drain words, which take tens
       of cycles. A stall of 13 cycles in every one of the 128 rounds would
       still pass.
     - should fix
     - Derive the limit from the schedule (128 rounds, the last run's
       latency and a stated start and drain latency) rather than a whole
       extra knot interval. Covered by bench ``test=workload``.
   * - 23
     - Empty instruction cycles. The Recursion bound section has ``rf`` and
       ``rn`` load ``S_j`` in an empty first cycle. The Throughput and
       schedule section says that at 3 lanes no instruction needs a cycle
       without a product, and the schedule table says every one of the 374
       unit cycles has a product.
     - A run has six ``rf`` and six ``rn`` instructions (links 5 down to
       0), so 12 of its unit cycles have no product at 3 lanes. Both
       statements cannot hold.
     - should fix
     - Correct the text and the table to the model's report (12 empty
       cycles, or the operand order that avoids them). Covered by the
       model's schedule report and its cycle simulator.
   * - 24
     - Where the recursion bound is measured. The Recursion bound section
       counts to the accumulate of the marked operand's products, but the
       assertion measures to the consumer's first accumulate.
     - For ``rf`` the first cycle loads ``S_j`` in cycle t and accumulates
       zero at t + 3 (``first`` with ``en`` 0), and the marked load of
       ``f_j`` is in t + 1 and accumulates at t + 4. Measured at the first
       accumulate, a real arrival of 8 cycles reads as 7 and passes. The
       same holds for ``rn``, and for any consumer whose marked load is not
       its first cycle.
     - should fix
     - Measure to the accumulate of the cycle that has ``chain`` set, and
       say so. Covered by the tile bench with a schedule in which one marked
       load is moved one cycle late, which the assertion must flag.
   * - 25
     - Force file sized for 6 lanes. The Sizes and margins section gives
       80 entries of 54 bits (two slots of 40, 10 of them preload) at 21,170
       cells for either lane count, and 24 of the 30 run offsets live at 3
       lanes. The requirements ask that every cell serve the function.
     - With each run in its own slot, 24 live values need 24 offsets, so 6
       offsets a slot (12 entries, 648 flops and their share of the read
       multiplexers) are never written at 3 lanes. At 12/80 of 21,170 that
       is about 3,200 cells a tile and 25,000 in the block, about 8% of the
       tile. The 6-lane configuration that keeps them is not part of the
       frozen design.
     - should fix
     - Size the file from the generated schedule (34 entries a slot) or
       state why the spare entries stay. A smaller file changes the
       utilization, so the outline in the RTL freeze section must be derived
       again with it. Covered by trial synthesis of the tile.
   * - 26
     - Accumulate loop figure. The Sizes and margins section takes 937.5 ps
       less 28 ps, setup, clock-to-output and 5% derate, reports 260.8 ps of
       slack at 6 lanes, and concludes that the loop's logic and wire take
       about 620 ps. No setup or clock-to-output figure is given.
     - 909.5 - 260.8 = 648.7 ps covers the whole derated path. 620 ps with
       5% derate is already 651 ps, so the logic, wire and clock-to-output
       together are at most 648.7 / 1.05 = 617.8 ps less the setup. The
       620 ps figure is high, and the budget cannot be recomputed from the
       specification.
     - note
     - Give the flop's setup and clock-to-output at SS and derive the
       loop's figure from them. Covered by the flat timing script.
   * - 27
     - Lanes in the flat report. The requirements ask for the accumulate
       loop closed in all 48 lanes. The specification does not restate the
       count after the re-size.
     - 8 tiles x 3 lanes is 24 loops, not 48. A flat report that lists 24
       loops would look short against the requirements' figure.
     - note
     - State in the Sizes and margins section that the flat report covers
       24 loops at 3 lanes. Covered by the flat timing script.
   * - 28
     - Changes since the first freeze. The RTL freeze section lists four
       changes since the freeze at 6 lanes and requires every later change to
       have a reason from a timing or sign-off report, a review finding or a
       failing test.
     - The largest change, 6 to 3 lanes with II 240 to 480 and the knot
       interval 960 to 1,920, is not in the list. Its reason (trial
       synthesis at 53,324 cells against the planned 26,000) is given in
       the Sizes and margins section, and it is none of the three kinds
       that the section accepts.
     - should fix
     - List the re-size with its reason and admit a trial synthesis report
       as a reason. Covered by this section.
   * - 29
     - Block cell count. The requirements give about 223,000 placed cells
       (8 x 26,000 and 15,000 of top). The Sizes and margins section plans
       about 335,000 and does not compare the two.
     - 8 x 40,000 + 15,000 = 335,000, and with the frozen tile
       8 x 39,514 + 15,000 = 331,112, which is 48% over the requirements'
       figure. The requirements call cell counts estimates until trial
       synthesis, so this is allowed, but the top's 15,000 has no trial
       figure of its own, although the feeder's constant-bus table now
       covers a round of 480 cycles.
     - note
     - Give the block's figure against the requirements' and a synthesized
       top count. Covered by synthesis of the top.

These cases were worked and found consistent:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - check
     - case worked
   * - Knot interval
     - Knot 0 takes rounds 0 to 3, with inputs 0 to 3, 4 to 7, 8 to 11, then
       12 and 13 and the nominal run. That is 29 runs in 32 tile rounds. Its
       last runs end in round 4, and knot n follows 4 x 480 = 1,920 cycles
       after knot n - 1. 1,920 x 0.9375 ns = 1.8 us, and 1,920 is the
       requirements' figure at 3 lanes.
   * - Schedule figures
     - 374 / 480 = 77.9%, with 106 unit cycles spare. 236 / 960 = 24.6%.
       480 - 11 = 469 usable bus cycles and 172 / 469 = 36.7% (229 usable
       at 6 lanes). 127 writes less 10 preloads are 117, one for each
       instruction. 501 + 6 = 507, 480 + 189 = 669, and 480 - 189 = 291.
       The last issue at round cycle 475 (II - 5) is written at the end of
       round cycle 480, outside the preload window of cycles 1 to 10.
   * - Program word
     - The read ports take 2 x (1 + 6 + 1) = 16 bits. A unit takes
       2 + 2 + 3 x (3 + 3 + 1 + 1) + 1 + 1 + 6 + 1 + 1 + 3 + 1 = 42 bits,
       58 in all. Six offset bits hold the 40 offsets of a slot.
   * - Recursion bound
     - There are 3 x 6 forward and 2 x 6 backward marked loads, 30 in all.
       For ``w_0`` into ``a_1`` with the last product in cycle 100, the
       accumulator is final at the end of 103, the value is written at the
       end of 105, the load is in 107, and the first accumulate is in 110,
       7 cycles after 103, which meets the bound with nothing to spare. Any
       register stage added to the lane or the force file puts this load at
       8 unless it is rescheduled. ``f_6`` is ``F_6`` from the forward
       sweep, so it must issue in the second round from round cycle 11
       (run cycle 491), when the constant bus carries ``m_6``. ``n_6`` can
       then read it from 497 and finish by 499, which agrees with the first
       torque's last issue in run cycle 501.
   * - Tile outline
     - 119.232 x 73.440 = 8,756.4 um2, and 5,073.1 / 8,756.4 = 57.9%
       against the 58% target. The die adds 2 x 2.16 um each way. The core
       is 2,208 sites and 272 rows, and the die width is 286 steps of
       0.432 um. About 180 ports fit easily on the 123.552 um north edge.
   * - Top outline
     - 2 x 4.32 + 4 x 123.552 + 3 x 11.664 = 537.84 um (9,960 sites), and
       channels of 11.664 um are within the 12 um limit.
       2 x 4.32 + 2 x 77.760 + 100 = 264.16 um rounds up to 490 steps of
       0.54 um, 264.60 um, which leaves a 100.44 um spine. The ratio is
       2.03 to 1.
   * - Clock tree geometry
     - The column centres are at x = 66.096, 201.312, 336.528 and
       471.744 um. From the root at 268.92 um the halfway buffers are
       135.216 um away and the columns 67.608 um further. The tile pins are
       50.22 um from the spine centre at y = 132.30 um. The trunk is
       86.08 + 266.76 + 46.22 = 399.06 um, and a tile pin is
       399.06 + 135.2 + 67.6 + 50.2 = 652 um of wire from the block's pin.
       No clock wire runs over a tile, so the tiles keep M1 to M6.
   * - Clock budget sums
     - 200 to 250 ps plus 250 to 300 ps is 450 to 550 ps, 45 ps inside
       595 ps. 50 ps of pin spread plus 40 ps within a tile is 90 ps, 10 ps
       inside 100 ps. 40 ps within a tile is 40 ps inside 80 ps. The sums
       hold, but rows 17 to 19 show that the margins do not.

ECO 1 (port wait counters)
--------------------------

The change plan for LOAD_WAIT and DRAIN_WAIT was reviewed against the
requirements, the released RTL, documents and flow records before the
specification was written. Rows E1 to E6 give what the review found and
where the fix now stands.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With START B pending while horizon A runs, B is taken one cycle after
       A's end, so counters that restarted at each START held A's counts
       for a cycle or two, while the status crossing, busy with a counter
       that changed every cycle, sampled once a round trip (about 70 core
       cycles). A's counts were lost.
     - serious
     - Periods end at each horizon's end. The live counters are copied into
       snapshots there, and only the snapshots cross, in the status word
       beside ``horizons done``.
     - bench ``test=port_waits`` (back-to-back horizons with the next START
       written while one runs, both snapshots checked after every horizon
       against the bench's own count at the ports)
   * - E2
     - New clock gates hung on leaf nets broke the block's skew. The
       released window is 455.5 to 551.6 ps at SS against 100 ps, and a gate
       driving 32 flops adds about 79 ps, so a bank on the latest leaf lands
       near 616 ps (skew about 160 ps, insertion over 595 ps). A register
       whose cone holds ``load_valid`` or ``drain_ready`` is a port register
       and must stay within 46.9 ps of the port mean.
     - serious
     - Gates hang beside a released gate of similar load on its clock net,
       16 flops a gate behind a buffer of that gate's buffer's size. The
       port conditions are registered once, beside the ports, on the
       ungated leaf nearest the clock's mean arrival.
     - own check ``check-clock-top`` and signoff ``clocks`` on the ECO's
       database
   * - E3
     - The planned route step had already failed on this database: the
       released last repair touched 12 nets, a detailed route that kept the
       other wires left 1,714 and then 1,599 markers and stopped on
       DRT-1231, and only a full re-route of all 33,231 nets passed, which
       would count every net as rerouted against the 2,500 target.
     - serious
     - New cells go in free sites. The wires of the nets that cross the new
       pins go with the touched nets', and at each DRT-1231 pin the wires of
       the nets there are removed and routed again. The method is tried on
       the released database before the ECO's run.
     - the ECO's route record (markers each pass, nets rerouted) and
       signoff ``frozen`` (``nets_rerouted``)
   * - E4
     - "Exact after one round trip" was too short: a send that leaves just
       before the last change makes the final word land up to about 9 ring
       cycles and 5 core cycles later.
     - minor
     - The interface gives the bound in ``ring_clk`` edges with the
       synchronizers counted (the 10th edge after the horizon's end), and
       with snapshots the word changes once a horizon.
     - bench ``test=port_waits`` (reads at the bound and one cycle before)
   * - E5
     - After ``core_rst_n`` alone the ring still showed the old counts,
       since the ring side's copy clears only on the ring reset.
     - minor
     - Stated in the interface, as for STATUS's counters: the ring side
       keeps its copies until the resend after the core reset.
     - bench ``test=port_waits`` (each reset alone and both, reads during
       and after)
   * - E6
     - LOAD_WAIT counted the load port's own rhythm: ``load_ready`` is low
       in the check cycle after each header and in the cycle after each data
       beat, so a load with no contention counts one cycle a header and a
       beat.
     - minor
     - Stated in the interface, with the count for a load of n beats.
     - bench ``test=port_waits`` (contention-free load against that floor)

The review also worked these cases and found them sound: the crossing's
width and the configuration crossing's ``taken`` bit, the START handshake
beside the crossing, torn words and resets in mid-transfer, saturation over
a 3-lane horizon, shift mode (the first run after a shift starts with a
reset), the crossing's constraint bound, the ECO's own sign-off
configuration under the locked limits, the [frozen] items that change by
design (logic, netlist, clock tree), equivalence with clock gates and scan,
the power allowance and the cell estimate.
