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
``LOAD_REJECT`` is set in the status. A load is complete when its last word is
written, and each complete load increments ``loads_done``.

``load_ready`` is 0 while the core is in reset. A header is always taken
otherwise. The data beats of a load wait, with ``load_ready`` at 0, while its
memory is read by a running horizon: the knot buffer that the horizon uses,
and ``link_mem`` while any horizon runs. After a core reset the sender starts
again with a header.

Drain port
----------

Each horizon's Jacobian words come out in knot order, 16 words a knot, a
knot only once all 16 of its words are written (word layout in the
specification, memory maps). ``drain_valid`` is 0 in core reset. A core
reset drops the words not yet drained.

Register ring
-------------

The ring carries bytes from node to node. A message is one unbroken run of
``ring_in_valid``, with at least one low cycle between messages. The first byte
is the header: bits 7:6 are the command (1 write, 2 read, 3 read response) and
bits 5:0 the node address. This block is node 5. Messages for other nodes, and
responses, are passed on unchanged two cycles later. A message for node 5 is
taken off the ring:

==========  ======  ===============================================
command     bytes   contents
==========  ======  ===============================================
write       6       header, register, data bits 7:0 to 31:24
read        2       header, register
response    6       header (command 3, node 5), register, data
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

==========  ======  ========  ===================================================
register    access  reset     fields
==========  ======  ========  ===================================================
0x00 ID     RO      constant  0x52424447
0x01 CONFIG RW      0x20      [5:0] knots N, 1 to 32; [8] knot buffer
0x02 START  WO      0         [0] 1 requests a horizon start
0x03 STATUS RO      0         [0] busy, [1] start pending, [15:8] horizons done,
                              [23:16] loads done, [24] ``LOAD_REJECT``
0x04 ERROR  RW1C    0         [0] ``K_RANGE``, [1] ``START_PENDING``,
                              [2] ``RING_FRAME``, [3] ``CONFIG_RANGE``
0x10+p K    RW      8         [3:0] k of input p, p = 0 to 13
==========  ======  ========  ===================================================

A write of k outside 1 to 12, or of N outside 1 to 32, is ignored and sets
``K_RANGE`` or ``CONFIG_RANGE``. Unused bits read 0, and a register that is not
listed reads 0 and ignores writes.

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
reset ends. The crossing's hold registers have no reset and load only while
the crossing is idle.

Where requests meet
-------------------

==================================  ========================================================
case                                outcome
==================================  ========================================================
START while a horizon runs          stays pending; taken after the running horizon's last
                                    Jacobian word is written
START while one is pending          ignored, sets ``START_PENDING``
START with an open load to its      waits until that load is complete; ``load_ready``
knot buffer or ``link_mem``         stays active for it
load to a memory the horizon reads  data beats wait until the horizon ends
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
                           open load, clears the core's status counters and the
                           crossing's request and acknowledge on both sides. The ring
                           registers, the k table and the memories' contents are kept.
                           A pending start is dropped.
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
