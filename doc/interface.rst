Corrib-RBD interface
====================

The host loads knot states and the link model through the load port, sets up
and starts a horizon over the register ring, and reads the Jacobians from the
drain port. Load and drain are on ``core_clk``. The ring is on ``ring_clk``,
which is asynchronous to it.

Ports
-----

=====================  =====  =====  ==========  =====================================
port                   dir    width  clock       meaning
=====================  =====  =====  ==========  =====================================
``core_clk``           in     1                  core clock, 937.5 ps
``core_rst_n``         in     1      async       core reset, active low
``load_valid``         in     1      core_clk    load beat present
``load_ready``         out    1      core_clk    load beat taken when both are 1
``load_data``          in     128    core_clk    header or data beat
``drain_valid``        out    1      core_clk    Jacobian word present
``drain_ready``        in     1      core_clk    word taken when both are 1
``drain_data``         out    128    core_clk    Jacobian word
``ring_clk``           in     1                  ring clock, 10 ns
``ring_rst_n``         in     1      async       ring reset, active low
``ring_in_valid``      in     1      ring_clk    ring byte present
``ring_in_data``       in     8      ring_clk    ring byte
``ring_out_valid``     out    1      ring_clk    ring byte present
``ring_out_data``      out    8      ring_clk    ring byte
``scan_en``            in     1                  scan shift enable
``test_mode``          in     1                  test mode
``scan_in``            in     19                 scan chain inputs
``scan_out``           out    19                 scan chain outputs
=====================  =====  =====  ==========  =====================================

In functional use ``scan_en`` and ``test_mode`` are 0. Scan shift is
``scan_en`` and ``test_mode`` both at 1, which opens every clock gate. In the
netlist each register then takes the previous register of its chain, while the
RTL has no chains and its registers take their functional inputs. The outputs
during and after a shift therefore follow from the chains' contents, and the
first run after a shift must start with a reset. ``scan_en`` at 1 with
``test_mode`` at 0 is not a supported state, since the registers behind closed
gates would not shift. ``test_mode`` alone leaves every gate to its enable, so
an idle block holds its outputs.

Load port
---------

A load is a header beat followed by its data beats. Header fields:

==========  =======================================================
bits        field
==========  =======================================================
3:0         target: 0 ``knot_mem`` 0, 1 ``knot_mem`` 1, 2 ``link_mem``
15:8        base word address
23:16       beat count, 1 to 128
==========  =======================================================

Other header bits are ignored. Data beat b writes ``load_data[63:0]`` to word
base + 2b and ``load_data[127:64]`` to word base + 2b + 1. A header is
rejected when its target is above 2, its count is 0, or base + 2 * count
exceeds the memory's depth (256, 256 and 128 words). The beats of a rejected
header (count of them, none for a count of 0) are taken and dropped, and
``LOAD_REJECT`` is set in the status, where it stays set until a core reset.
A load is complete when its last word is written, and each complete load
increments ``loads_done``.

``load_ready`` is 0 while the core is in reset. A header is always taken
otherwise. The data beats of a load wait, with ``load_ready`` at 0, while its
memory is read by a running horizon: the knot buffer that the horizon uses,
and ``link_mem`` while any horizon runs. They wait until the horizon ends
(see Port wait counters): ``load_ready`` rises at the next rising edge, and
the beat is taken at the edge after that. After a core reset the sender
starts again with a header.

Drain port
----------

Each horizon's Jacobian words come out in knot order, 16 words a knot, a
knot only once all 16 of its words are written (word layout in the
specification, memory maps). ``drain_valid`` and ``drain_data`` hold until
the word is taken. With ``drain_ready`` at 1 a word leaves every third cycle,
later while a Jacobian word is being written. ``drain_valid`` is 0 in core
reset. A core reset drops the words not yet drained.

Register ring
-------------

The ring carries bytes from node to node. A message is one unbroken run of
``ring_in_valid``, with at least one low cycle between messages. The first byte
is the header: bits 7:6 are the command (1 write, 2 read, 3 read response) and
bits 5:0 the node address. This block is node 5. Only writes and reads for
node 5 are taken off the ring. Every other message, including responses and
command 0, is passed on unchanged two cycles later. Messages to and from
node 5:

==========  ======  ===============================================
command     bytes   contents
==========  ======  ===============================================
write       6       header, register, data bits 7:0 to 31:24
read        2       header, register
response    6       header (command 3, node 5), register, data bits
                    7:0 to 31:24
==========  ======  ===============================================

A read's response leaves on ``ring_out`` two cycles after the read's last byte.
A message for node 5 of the wrong length is discarded and sets
``RING_FRAME``. The ring master sends the next message only after a read's
response has come back, so a response never meets passing traffic.

After ``ring_rst_n`` the node ignores its input until ``ring_in_valid`` has
been 0 for one cycle, so the tail of a message cut by the reset is not taken
as a new one. ``ring_out_valid`` is 0 while the ring is in reset.

Registers
---------

=========== ======  ========  ===================================================
register    access  reset     fields
=========== ======  ========  ===================================================
0x00 ID     RO      constant  0x52424447
0x01 CONFIG RW      0x20      [5:0] knots N, 1 to 32; [8] knot buffer
0x02 START  WO      0         [0] 1 requests a horizon start; reads 0
0x03 STATUS RO      0         [0] busy, [1] start pending, [15:8] horizons done,
                              [23:16] loads done, [24] ``LOAD_REJECT``
0x04 ERROR  RW1C    0         [0] ``K_RANGE``, [1] ``START_PENDING``,
                              [2] ``RING_FRAME``, [3] ``CONFIG_RANGE``
0x05        RO      0         [15:0] ``core_clk`` cycles with ``load_valid`` 1
LOAD_WAIT                     and ``load_ready`` 0 over the last completed
                              period (see Port wait counters)
0x06        RO      0         [15:0] ``core_clk`` cycles with ``drain_valid`` 1
DRAIN_WAIT                    and ``drain_ready`` 0 over the last completed
                              period (see Port wait counters)
0x10+p K    RW      8         [3:0] k of input p, p = 0 to 13
=========== ======  ========  ===================================================

A write ignores data bits outside the register's fields, and the range checks
look at the field alone. A write of k outside 1 to 12, or of N outside 1 to
32, is ignored and sets ``K_RANGE`` or ``CONFIG_RANGE``. Unused bits read 0,
a write to a read-only register is ignored, and a register that is not listed
reads 0 and ignores writes.

LOAD_WAIT and DRAIN_WAIT are in the block from release 1.1 on (ECO 1).
Releases 1.0 and 1.0.1 lack them: there 0x05 and 0x06 are unlisted
registers and read 0.

Starting a horizon
------------------

A write of 1 to START copies CONFIG and the k table into a hold register and
requests a start from the core (``start pending`` is 1). The core takes the
copy when no horizon runs and no open load targets the chosen knot buffer or
``link_mem``, acknowledges it, and runs the horizon from its copy. The
pending bit then falls and ``busy`` rises in the status. ``busy`` falls and
``horizons done`` increments when the horizon's last Jacobian word is
written.

The status crosses to the ring whenever it changes, and once after either
reset ends. From release 1.1 the crossing's word also carries the two port
wait snapshots (see Port wait counters). The crossing's hold registers have
no reset and load only while the crossing is idle.

Port wait counters
------------------

From release 1.1 on, the block counts how long each core port holds its
partner back, so that the SoC's firmware can size its drain scheduling.

A *wait cycle* of the load port is a ``core_clk`` cycle at whose closing
rising edge ``load_valid`` is 1 and ``load_ready`` is 0: the sender offers a
beat that the block does not take. A wait cycle of the drain port is one at
whose closing edge ``drain_valid`` is 1 and ``drain_ready`` is 0: the block
offers a word that the receiver does not take. ``load_ready`` and
``drain_valid`` are taken as the partner sees them on the ports.

*Periods.* A horizon ends at the rising edge of ``core_clk`` at which
``horizons done`` increments, as its last Jacobian word is written. A period holds the rising edges from the end of one horizon
(that edge included) to the end of the next (that edge excluded). The first
period after a core reset starts at the first rising edge at which the core
is out of reset: the sixth rising edge of ``core_clk`` after ``core_rst_n``
rises, or the seventh when the reset synchronizer takes the rise an edge
late. That is one edge before ``load_ready`` can first be 1, so a sender that
holds ``load_valid`` at 1 through the end of the reset sees one wait cycle
there. No wait cycle is counted while the core is in reset.

*Counting, snapshot and restart.* Each port's wait condition is registered
beside the port at the edge that closes the cycle, and a live counter adds it
at the next edge. At the edge that ends a horizon, the live counter's count
together with the condition registered at the edge before, that is every wait
cycle of the period, is copied into the port's snapshot, and the live counter
restarts from 0, so the wait cycle closed by the ending edge itself is the
first of the next period. LOAD_WAIT and DRAIN_WAIT read the snapshots: each
changes once a horizon, at its end, and holds the count of the last completed
period. A period with more than 65,535 wait cycles reads 0xFFFF: the live
counter stops there and the snapshot keeps it.

*What is counted.*

* A horizon's drain waits continue after its end: its last knots are drained
  after its last Jacobian word is written, so their drain waits fall in the
  next period, whose end closes them.
* ``load_ready`` is 0 in the cycle after each header taken (the header
  check) and in the cycle after each data beat written (the second word of
  the beat). A sender that keeps ``load_valid`` at 1 therefore sees one wait
  cycle a header and one a written data beat even with no contention: a load
  of n data beats offered back to back counts n + 1 when the next header is
  offered in the cycle after its last beat, and n when ``load_valid`` is 0
  then. The beats of a rejected header are dropped without a wait, so such a
  load counts the header's one.
* Data beats held back while a horizon reads their memory, and any cycle in
  which the drain receiver holds ``drain_ready`` at 0 on an offered word, add
  to the counts one a cycle.

*Reading.* The snapshots cross to the ring inside the status word, beside
``horizons done``, so the ring side takes the new counts and the new
``horizons done`` in the same transfer, and a read never returns a mix of
two periods. With the clocks at their ``func`` periods, a read of LOAD_WAIT,
DRAIN_WAIT or STATUS whose register byte ``ring_clk`` takes at the 10th
rising edge after the end of a horizon, or later, returns that horizon's
values. The node samples the register one edge after it takes the register
byte. The bound covers a transfer that left with the old word at the
horizon's end: its request reaches the ring side in two or three
``ring_clk`` edges (three when the first synchronizer flop takes it late),
the word lands and the acknowledge rises at the next edge, each return to the
core takes at most four ``core_clk`` cycles, less than a ``ring_clk`` cycle,
and the request's fall and the new word's request each take two more edges
before the new word lands, at the latest at the 10th edge. The bound holds for
every change of the status word (loads done, ``LOAD_REJECT``), not only a
horizon's end. A read taken earlier returns the new values or those of the
period before. Until the first horizon after a core reset ends, both
registers read 0.

*Resets.*

=========================  ============================================================
reset                      effect on LOAD_WAIT and DRAIN_WAIT
=========================  ============================================================
``core_rst_n`` alone       clears both live counters, both snapshots and both
                           registered conditions while the core is in reset; nothing
                           is counted then. The ring side keeps its old copies, as it
                           keeps STATUS's counts, so reads during the reset return the
                           last counts, until the resend after the reset ends brings
                           0. A read whose register byte ``ring_clk`` takes at the 8th
                           rising edge after ``core_rst_n`` rises, or later, returns 0;
                           one before it returns the old counts or 0. The first period
                           starts when the core leaves reset (see Periods).
``ring_rst_n`` alone       returns the ring side's copies to 0 and leaves the core's
                           counters and snapshots as they are: the counting goes on.
                           The resend after the reset ends brings the snapshots back.
                           A read whose register byte ``ring_clk`` takes at the 8th
                           rising edge after ``ring_rst_n`` rises, or later, returns
                           them; one before it returns them or 0.
both                       both of the above: everything is 0, and the first period
                           starts when the core leaves reset.
=========================  ============================================================

Where requests meet
-------------------

==================================  ========================================================
case                                outcome
==================================  ========================================================
START while a horizon runs          stays pending; taken in the cycle after the running
                                    horizon's end, once no open load targets its memory
START while one is pending          ignored, sets ``START_PENDING``
START with an open load to its      waits until that load is complete; ``load_ready``
knot buffer or ``link_mem``         stays active for it
load to a memory the horizon reads  data beats wait until the horizon ends, and the first
                                    is taken two edges after the end (see Load port)
ring write during a horizon         takes effect at once in the ring registers; the running
                                    horizon keeps its copy
drain while a buffer fills          only complete knots are drained, in order
knot whose Jacobian location still  its first round waits until the older knot there has
holds an undrained knot             been drained
two loads in a row                  taken in order; a header is taken only after the last
                                    beat of the load before it
==================================  ========================================================

Resets
------

Each reset is asserted asynchronously and released synchronously in its own
domain. It must be held low for at least four periods of the slower clock
(40 ns in ``func``), which covers the two-flop synchronizers, the three-stage
reset pipeline to the tiles, and the other domain's two flops that clear the
crossing.

=========================  ============================================================
reset                      effect
=========================  ============================================================
``core_rst_n`` alone       aborts a running horizon, drops undrained Jacobians and an
                           open load, clears the core's status counters (and, from
                           release 1.1, the port wait counters) and the
                           crossing's request and acknowledge on both sides. The ring
                           registers, the k table and the memories' contents are kept.
                           A pending start is dropped. A START written while the core
                           is in reset is dropped.
``ring_rst_n`` alone       returns the ring registers to their reset values and clears
                           the crossing's request and acknowledge on both sides. A
                           running horizon goes on with its copy. A pending start is
                           dropped.
both                       both of the above
=========================  ============================================================

The ports leave reset with the tiles, after the two synchronizer flops and
the three-stage reset pipeline. The first access after a reset is served
normally:

* ``load_ready`` rises by the seventh rising edge of ``core_clk`` after
  ``core_rst_n`` rises, and a header offered then is taken in that cycle.
* A ring message whose first byte comes in the third ``ring_clk`` cycle after
  ``ring_rst_n`` rises, or later, after at least one cycle with
  ``ring_in_valid`` low, is taken.

STATUS follows the same bound as LOAD_WAIT and DRAIN_WAIT (see Port wait
counters): a read whose register byte ``ring_clk`` takes at the 8th rising
edge after either reset rises, or later, returns the resent status.
