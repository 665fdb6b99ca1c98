Interface specification
=======================

The router forwards unordered-I/O request and completion headers between the
six x16 ports of the switch. Each port has one slice (``upr_slice``, instances
``u_slice0`` to ``u_slice5``), and the top level (``upr_top``) joins them with a
request crossbar, a completion crossbar, the fence-drain aggregation, the
completion-timeout tick and the AXI4-Lite register block. This document gives
everything that can be seen at the pins and in the registers. It is written so
that you can verify the block from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock (SDC)
     - Period
     - Relation
   * - ``clk_core``
     - ``core_clk``
     - 943 ps
     - main clock of both levels
   * - ``clk_axil``
     - ``axil_clk``
     - 1886 ps
     - core clock divided by two outside the block, rising edges aligned at
       the pins; timed as synchronous to ``core_clk``
   * - ``clk_ref``
     - ``ref_clk``
     - 10 ns
     - asynchronous to both

In scan shift mode one clock, ``scan_clk`` (10 ns), is applied to every clock
port of the level.

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Minimum low time
   * - ``rst_core_n``
     - ``clk_core``
     - 16 cycles of ``clk_core``
   * - ``rst_axil_n``
     - ``clk_axil``
     - 16 cycles of ``clk_axil``
   * - ``rst_ref_n``
     - ``clk_ref``
     - 16 cycles of ``clk_ref``

A reset port may fall and rise at any time. Both edges are synchronized to
the domain's clock before they reach its logic: the logic enters reset on the
second clock edge after the port falls, and leaves it as the Resets section
states. The clock of the domain must run during the minimum low time.

The slices enter the core reset on the third ``clk_core`` edge after
``rst_core_n`` falls, and the link-layer ``ready`` and credit outputs are low
from that edge. A header on ``lnk<k>_*_out`` or a handle release on
``pb<k>_*_rel`` that a slice registered on that edge still leaves in the next
cycle. ``axil_awready`` and ``axil_arready`` are low from the first
``clk_axil`` edge that comes later than the first ``clk_core`` edge after
``rst_core_n`` falls, which is the second or the third ``clk_core`` edge
after the fall.

Top-level ports
---------------

``<k>`` is the port number, 0 to 5. Directions are seen from the block.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``lnk<k>_rq_in_valid``
     - in
     - 1
     - request header from link layer ``k`` is valid
   * - ``lnk<k>_rq_in_ready``
     - out
     - 1
     - the slice accepts a header; low while the slice is in reset
   * - ``lnk<k>_rq_in_hdr``
     - in
     - 128
     - request header
   * - ``lnk<k>_rq_in_credit``
     - out
     - 1
     - one ingress request credit returned to the link layer in each cycle
       in which it is high
   * - ``lnk<k>_cp_in_valid``, ``lnk<k>_cp_in_ready``, ``lnk<k>_cp_in_hdr``,
       ``lnk<k>_cp_in_credit``
     - as above
     -
     - completion ingress channel
   * - ``lnk<k>_rq_out_valid``
     - out
     - 1
     - forwarded request header to link layer ``k`` is valid
   * - ``lnk<k>_rq_out_hdr``
     - out
     - 128
     - forwarded request header
   * - ``lnk<k>_rq_out_credit``
     - in
     - 1
     - one egress request credit returned by the link layer in each cycle in
       which it is high
   * - ``lnk<k>_cp_out_valid``, ``lnk<k>_cp_out_hdr``, ``lnk<k>_cp_out_credit``
     - as above
     -
     - completion egress channel
   * - ``pb<k>_rq_rel_valid``
     - out
     - 1
     - a payload handle of a request that the block dropped is released
   * - ``pb<k>_rq_rel_handle``
     - out
     - 16
     - the released handle
   * - ``pb<k>_cp_rel_valid``, ``pb<k>_cp_rel_handle``
     - out
     - 1, 16
     - the same for completions that the block dropped
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[15:0]``
     - in, out, in
     -
     - AXI4-Lite write address channel
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``,
       ``axil_wstrb[3:0]``
     - in, out, in, in
     -
     - write data channel
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``
     - out, in, out
     -
     - write response channel
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr[15:0]``
     - in, out, in
     -
     - read address channel
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]``,
       ``axil_rresp[1:0]``
     - out, in, out, out
     -
     - read data channel
   * - ``clk_core``, ``clk_axil``, ``clk_ref``
     - in
     - 1
     - clocks
   * - ``rst_core_n``, ``rst_axil_n``, ``rst_ref_n``
     - in
     - 1
     - resets, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 0 in functional operation
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 4
     - scan chains

Slice ports
-----------

The slice is a hardened partition. Its ports are seen by the integrator only
through the top, and are listed here for the partition's own constraints.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``, ``rst_n``
     - in
     - 1
     - core clock; core reset from the top, synchronous, active low
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     -
     - scan
   * - ``lnk_rq_in_valid``, ``lnk_rq_in_ready``, ``lnk_rq_in_hdr[127:0]``,
       ``lnk_rq_in_credit``
     - in, out, in, out
     -
     - request ingress, as ``lnk<k>_rq_in_*``
   * - ``lnk_cp_in_valid``, ``lnk_cp_in_ready``, ``lnk_cp_in_hdr[127:0]``,
       ``lnk_cp_in_credit``
     - in, out, in, out
     -
     - completion ingress
   * - ``lnk_rq_out_valid``, ``lnk_rq_out_hdr[127:0]``, ``lnk_rq_out_credit``
     - out, out, in
     -
     - request egress
   * - ``lnk_cp_out_valid``, ``lnk_cp_out_hdr[127:0]``, ``lnk_cp_out_credit``
     - out, out, in
     -
     - completion egress
   * - ``xrq_req_valid``, ``xrq_req_dest[5:0]``
     - out
     - 1, 6
     - request register holds a header for the one-hot destination
   * - ``xrq_gnt``
     - in
     - 1
     - the destination's arbiter granted the request in this cycle
   * - ``xrq_out_hdr[127:0]``
     - out
     - 128
     - send register, valid in the cycle after a grant
   * - ``xrq_in_valid``, ``xrq_in_hdr[127:0]``
     - in
     - 1, 128
     - header from the request crossbar, captured in the crossbar input
       register
   * - ``xrq_credit``
     - out
     - 1
     - one egress request credit of this slice's link layer, registered
   * - ``xcp_req_valid``, ``xcp_req_dest[5:0]``, ``xcp_gnt``,
       ``xcp_out_hdr[127:0]``, ``xcp_in_valid``, ``xcp_in_hdr[127:0]``
     - as above
     -
     - completion crossbar
   * - ``xcp_req_local``
     - out
     - 1
     - the slice's own completion register holds a completion (seventh
       requester at this slice's completion arbiter)
   * - ``xcp_gnt_local``
     - in
     - 1
     - the own completion was granted; it enters the crossbar input register
       in the next cycle
   * - ``xcp_credit[1:0]``
     - out
     - 2
     - 0 to 2 completion egress credits of this slice's link layer
       returned in this cycle, registered
   * - ``fence_retire_valid``, ``fence_retire_port[2:0]``
     - out
     - 1, 3
     - a write tag owned by this slice is retired; its target port
   * - ``fence_dec[5:0]``
     - in
     - 6
     - bit ``s``: a write of source port ``s`` sent by this slice was retired
   * - ``fence_busy[5:0]``
     - out
     - 6
     - bit ``s``: this slice has writes of source ``s`` outstanding
   * - ``fence_drained``
     - in
     - 1
     - no slice has writes of this slice's port outstanding
   * - ``cto_tick``
     - in
     - 1
     - completion-timeout tick, one cycle wide
   * - ``cfg_sel``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - 1, 1, 8, 32
     - register access to this slice (word address)
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - 1, 32
     - access done; read data
   * - ``cfg_port_id[2:0]``
     - in
     - 3
     - the slice's port number, constant
   * - ``pb_rq_rel_valid``, ``pb_rq_rel_handle[15:0]``,
       ``pb_cp_rel_valid``, ``pb_cp_rel_handle[15:0]``
     - out
     -
     - payload-handle release, as ``pb<k>_*``

Header format
-------------

Every header is one 128-bit word. Bits not listed are reserved: the block
forwards them unchanged and never interprets them.

.. list-table::
   :header-rows: 1

   * - Bits
     - Request
     - Completion
   * - 3:0
     - opcode
     - opcode
   * - 5:4
     - traffic class
     - traffic class
   * - 15:6
     - length in dwords
     - length in dwords
   * - 31:16
     - requester ID
     - requester ID
   * - 45:32
     - tag
     - tag
   * - 46
     - handle valid
     - handle valid
   * - 63:48
     - payload handle
     - payload handle
   * - 79:64
     - address bits 15:0
     - completer ID
   * - 82:80
     - address bits 18:16
     - completion status
   * - 95:83
     - address bits 31:19
     - byte count
   * - 127:96
     - address bits 63:32
     - reserved

The request address is ``hdr[127:64]``.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Channel
   * - ``4'h0``
     - memory read
     - request
   * - ``4'h1``
     - memory write
     - request
   * - ``4'h2``
     - fence
     - request
   * - ``4'h8``
     - completion without data
     - completion
   * - ``4'h9``
     - completion with data
     - completion

Any other opcode on the request channel is an unsupported request. The block
does not check the opcode of a completion.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - ``3'b000``
     - successful completion
   * - ``3'b001``
     - unsupported request (made by the block on a decode miss or an
       unsupported opcode)
   * - ``3'b101``
     - completion timeout (made by the block)

A header carries a payload handle when bit 46 is set. The payload itself never
enters the block. Whenever the block drops a header that carries a handle, it
releases the handle on the ``pb<k>_*_rel`` channel of the slice that dropped it,
exactly once.

Forwarded tag
~~~~~~~~~~~~~

A forwarded request carries the block's own tag in ``hdr[45:32]`` in place of
the requester's tag. All other bits are forwarded unchanged.

.. list-table::
   :header-rows: 1

   * - Tag bits
     - Field
   * - 45
     - write (the request was a memory write)
   * - 44:43
     - generation
   * - 42:40
     - source port
   * - 39:32
     - index (bit 39 selects the tag bank)

The completer must return the tag unchanged in its completion.

A tag passes the check only once its request has been forwarded, that is,
once the request has crossed the request crossbar (the cycle after its
grant). A completion for an allocated tag whose request still waits in its
slice is dropped like any other completion that fails the check (see
Completion path), and the waiting request goes on as if that completion had
never come: it is forwarded when it is granted, or it times out at its tick
and gets the one timeout completion that a request still waiting gets (see
Completion timeout). The slice's own completions (fence and timeout) do not
need a forward: a fence is never forwarded, and the timeout completion of a
request that never left is what the requester gets. A completion from a
completer that carries the tag of a fence is therefore always dropped.

The cycles below count at the owning slice, without contention. A request
taken from ``lnk<s>_rq_in`` in cycle ``R`` is allocated its tag in ``R+5``.
While it waits for an egress credit, a credit that arrives on
``lnk<t>_rq_out_credit`` in cycle ``X`` lets it be granted in ``X+3``. ``G`` is
the cycle of the grant; the request is forwarded in ``G+1`` and is valid on
``lnk<t>_rq_out`` in ``G+3``. A completion reaches the tag check 6 cycles after
it was taken from ``lnk<k>_cp_in``, and a delivered completion is valid on
``lnk<s>_cp_out`` 2 cycles after the check; a dropped one has its handle
released on ``pb<s>_cp_rel`` 2 cycles after the check. ``T`` is the cycle in
which the slice acts on a tick, one cycle after the tick reaches it. A
completer that answers the header that it received on ``lnk<t>_rq_out``
therefore always finds the tag forwarded. The same holds in both tag banks.

.. list-table::
   :header-rows: 1

   * - Completion at the tag check, for a request that waits
     - Outcome
   * - in the cycle of the request's allocation (carrying the generation
       that the allocation gives)
     - Dropped: the tag is not yet allocated. The request is forwarded or
       times out as usual.
   * - after the allocation, while the request waits
     - Dropped. The request is forwarded or times out as usual.
   * - in the cycle of the grant ``G``
     - Dropped. The request is forwarded in ``G+1`` under its tag; a
       completion for it passes the check from ``G+2``.
   * - in the cycle after the grant, ``G+1``
     - Dropped, since the forward takes effect at the check from ``G+2``.
       The request is forwarded and its tag stays allocated.
   * - in ``T``, the tick that makes the tag three ticks old, the request
       not granted before
     - Dropped. The request can still be granted in ``T``; if not, it
       stops requesting from ``T+1``, its handle is released on
       ``pb<s>_rq_rel`` in ``T+2``, and its timeout completion is valid on
       ``lnk<s>_cp_out`` in ``T+7`` when no other tag times out in the slice
       and its completion egress is free.
   * - the slice's own timeout completion of that request
     - Passes the check while the tag is allocated and three ticks old,
       whether the request was forwarded or not; it is delivered and
       retires the tag. A write is retired at its target only if it was
       forwarded.

A write that is forwarded is retired at its target exactly once, by the
first completion or timeout completion that passes the check for its tag. For
its retirement a write counts as forwarded already in ``G+1``, so a timeout
completion that passes the check in that cycle (one left from an earlier use
of the index with the same generation, while the request was granted in the
tick that timed it out) retires it at its target too. No
write stays counted at its target once its tag is retired, so a fence waits
at most until the timeout of the writes before it.

Credits
-------

Every link-layer channel uses credits, one header each. A credit port carries
one credit in each cycle in which it is high.

Ingress. Each slice gives its link layer 128 credits per channel (the entries
of its request queue and of its completion queue). The link layer may send a
header only while it holds a credit. ``ready`` is high whenever the slice is out
of reset, so a header sent with a credit is always taken in the cycle in which
``valid`` is high. After a core reset ends, the slice returns its 128 credits per
channel as pulses, one a cycle. A credit is returned later when the header
leaves the queue stage, whether it was stored in the queue or bypassed it.

Egress. The link layer gives the block its credits per channel in the same
way, as pulses. The block holds at most 255 credits per channel. It sends a
header to the link layer only while it holds a credit, so an output header is
never held back once ``valid`` is high. ``lnk<k>_*_out_valid`` is high for one
cycle per header.

Reset order. The link layer must be out of reset before ``rst_core_n`` rises.
It must not return egress credits until it has seen the first ingress credit
pulse of the same slice. Every initial credit is then counted exactly once.
Credits returned while the core domain is in reset are lost.

Request path
------------

A request is accepted from ``lnk<k>_rq_in`` into the slice's request queue (or
a bypass register when the queue is empty) and decoded against the slice's HDM
ranges.

Decode. A range hits when it is committed and ``base <= addr[63:28] <= limit``.
The lowest-numbered hit range is used. Its interleave way is computed from the
granularity ``g`` (0 to 6, 256 bytes times ``2**g``) and the way count:

.. list-table::
   :header-rows: 1

   * - Ways
     - Way index
   * - 1
     - 0
   * - 2
     - ``addr[8+g]``
   * - 4
     - ``addr[9+g:8+g]``
   * - 8
     - ``addr[10+g:8+g]``
   * - 3
     - ``addr[51:8+g] mod 3``
   * - 6
     - ``2 * (addr[51:9+g] mod 3) + addr[8+g]``

The target port is entry ``way`` of the range's target list. A request with no
hit, a target port above 5 or an unsupported opcode is a decode miss. A fence
is not decoded.

Requests of one port are decoded in the order in which they arrived.

Decode miss. The slice answers the request itself with a completion without
data, status unsupported request, requester ID, tag and traffic class copied
from the request, completer ID ``{13'b0, port}``, length and byte count 0. A handle that
the request carried is released on ``pb<k>_rq_rel``. The miss is counted in
``UR_COUNT``. No tag is allocated.

Forwarding. A decoded request gets a tag (see Tags), its ``hdr[45:32]`` is
replaced by the forwarded tag and it is sent through the request crossbar to
the target port's link layer, on ``lnk<t>_rq_out``.

Completion path
---------------

A completion is accepted from ``lnk<k>_cp_in`` into the slice's completion
queue (or bypass register). Its tag's source port field (``hdr[42:40]``) names
the slice that owns the tag. A completion whose source field is 6 or 7 is
dropped in the slice that received it: it is counted in ``SRC_DROP_COUNT``, its
handle is released on ``pb<k>_cp_rel`` and its queue credit is returned.

Any other completion is sent through the completion crossbar to the owning
slice. The owner checks the tag. The completion is delivered only if the
index's entry is valid, its generation equals the tag's generation, and its
request has been forwarded (see Forwarded tag). The
owner then restores the requester ID and the requester's tag from the entry,
sends the completion on ``lnk<s>_cp_out``, and retires the tag. Every other
field is forwarded unchanged.

A completion that fails the check is dropped by the owner: it is counted in
``CPL_DROP_COUNT``, its handle is released on ``pb<s>_cp_rel``, and the egress
credit that the crossbar spent on it is given back. Every request gets exactly
one completion, so a second completion for a retired tag is dropped. Note
that the index can be allocated again at once, and after four more
allocations its generation repeats: a duplicate that arrives that late is
delivered to the request that then holds the index.

Tags
----

Each slice owns 256 tags, in two banks of 128 (index bit 7). Either bank can
allocate in every cycle, so one request a cycle is forwarded as long as tags
are free. A tag's entry holds the requester ID, the requester's tag, the
target port and whether the request is a write, a read or a fence. The
generation of an index advances by one at each allocation. A core reset sets
every generation to 0, so the first tag of an index after the reset carries
generation 1. Each bank holds its next tag ready, the lowest free index of the
bank when its last tag was taken, and a request takes bank 0's next tag while
bank 0 has one.

A tag is retired by the first completion that passes the check for it, or by
its timeout. 256 tags sustain one request a cycle while the round trip outside
the block, from the request on ``lnk<t>_rq_out`` to its completion on
``lnk<t>_cp_in``, stays under 240 cycles. With a longer round trip ``R`` the
rate is at most ``256 / (R + 16)`` requests a cycle per slice.

Completion timeout
------------------

The top divides ``clk_ref`` by ``CTO_DIVIDER`` into a tick, sent to every slice.
On each tick, every allocated tag ages by one. A tag that is three ticks old
has timed out: the slice makes one completion for it with status completion
timeout (requester ID and tag restored, completer ID ``{13'b0, port}``, no
handle), counts it in ``TIMEOUT_COUNT`` and retires the tag. A request that
times out therefore gets its completion between two and three tick periods
after its tag was allocated. The timeout completion is counted when it is
made, also when the real completion passes the tag check first. It is then
dropped and counted in ``CPL_DROP_COUNT`` as well.

After a timeout the index stays out of use for three more ticks
(quarantine), so a completion that comes up to two tick periods late finds
the tag retired and is dropped. A later one can meet a reused tag of the same
generation.

A request whose tag times out while the request is still waiting in its
slice for the crossbar (no egress credit at the target) stops requesting in
the cycle after the tick and is discarded there. Its handle is released on
``pb<k>_rq_rel``. The requester still gets exactly one completion, the
timeout completion. A request granted before that cycle is sent, and its
write is retired like any other.

A timeout completion passes the tag check only while its tag is still
allocated and three ticks old. One that waited for the egress while its tag
was retired by the real completion and allocated again is dropped.

After a core reset, every index is in quarantine: no tag is allocated until
six ticks have passed, which covers a request sent just before the reset,
answered at its timeout and up to two tick periods late. This keeps a
completion for a request from before the reset from matching a new tag.
Meanwhile the requests that need a tag (reads, writes and fences) wait in the
request queue, in order. A decode miss that reaches decode ahead of them is
answered during the quarantine.

Fences
------

A fence from port ``s`` is answered once every write that port ``s`` sent
before it has been retired. It is not forwarded. It takes a tag, and holds
every later request of port ``s`` in the slice. When no earlier request of
``s`` is still waiting for the crossbar, the slice waits 8 cycles and then for
``fence_drained``, and makes a completion without data, status successful,
with the fields of an own completion (see Own completions). With no write of
``s`` outstanding and the completion egress free, a fence completes within 64
cycles. A
fence that is still waiting when its tag times out gets the timeout completion
instead. The hold ends when the fence's completion is made, or at its timeout,
so a later request of the port can be granted before that completion is
delivered. A handle that the fence carried is released on ``pb<s>_rq_rel``
when the fence takes its tag.

Each slice ``t`` counts, for every source port ``s``, the writes of ``s`` that it
has sent on its ``lnk<t>_rq_out`` and that ``s`` has not retired. The owner
``s`` retires a write tag exactly once (by a completion that passes the check,
or by its timeout) and only if the write had been sent through the crossbar,
and sends the retirement to slice ``t``. A counter never falls below zero and
never exceeds 256. ``fence_drained`` to slice ``s`` is high when no slice has
a write of ``s`` outstanding.

Nothing else is ordered. Requests from one port to several targets, and
completions from several completers, leave in any order.

Each slice offers its requests to the crossbar in arrival order, from two
registers. A request that waits for an egress credit holds every later request
of its port to the crossbar, to every target, until it is granted or discarded
at its timeout, and the requests behind it can time out too. Decode misses
and fences behind it are still taken until a request for the crossbar finds
both registers full and waits in decode, where it holds every later request
of the port. A completion
that waits for its owner's completion egress holds the later completions of
its port in the same way.

Own completions
---------------

Completions that a slice makes itself (decode miss, fence, timeout) have
opcode ``4'h8``, no handle, length and byte count 0, completer ID
``{13'b0, port}``, and the requester ID, tag and traffic class of the request
that they answer. Every bit not listed is 0, the handle field, bit 47 and
bits 127:96 included. They wait in one register of their own and request the slice's completion egress as a
seventh requester, beside the six crossbar sources. They never occupy the
completion queue. A fence or timeout completion is checked against the tag
table like a completion from a completer, except that its request need not
have been forwarded, so a timeout and a real completion for the same tag
deliver exactly one completion.

Latency and throughput
----------------------

Latency is counted from the cycle of the transfer on the input pins to the
cycle in which the output is valid, without contention and with credits
available.

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - request, ingress to egress at the target
     - 9
   * - completion, ingress at the completer to egress at the owner
     - 8
   * - unsupported-request completion, request ingress to completion egress
     - at most 11
   * - fence
     - no bound (waits for the drain)

Each slice accepts one request and one completion in every cycle, and each
link layer egress sends one request and one completion in every cycle,
while the traffic has no contention for a target. Decode misses are the
exception: each one holds the own completion register for two cycles, so
misses are answered at one every two cycles, and a port that sends only
decode misses is accepted at that rate.

Arbitration
-----------

Each target port has one round-robin arbiter per channel. It grants one
source a cycle and only while it holds an egress credit for the target's
link layer. On the completion channel the seventh requester (the target's own
completions) takes part in the same round-robin. Between arbitration and the
link layer nothing can stop a header, so a granted header always leaves.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two sources to one target in one cycle
     - Round-robin; both are delivered, order free.
   * - Real completion and timeout for one tag
     - Whichever passes the tag check first is delivered and retires the
       tag. The other is dropped and counted in ``CPL_DROP_COUNT``.
   * - Completion for a tag in quarantine or after reuse
     - Dropped if the entry is not valid or the generation differs.
       A completion more than two tick periods late can be delivered to the
       request that reused its index with the same generation.
   * - Fence and a write still waiting for credits
     - The fence waits until the write has been sent and retired.
   * - Write retired in the cycle in which the target forwards another
     - The counter is unchanged.
   * - HDM range reprogrammed with requests held
     - A request uses the range as it was committed when it entered decode.
       A commit takes effect once no request is in the decode stages, and
       no request sees a range half written.
   * - Register access during traffic
     - Allowed. Counters read their value at the access. A read of a range
       register returns the programmed value, not the decode copy.
   * - Completion for a request that still waits for the crossbar
     - Dropped and counted in ``CPL_DROP_COUNT``; the request is forwarded
       when granted, or times out with its timeout completion (Forwarded
       tag).
   * - Completion for the tag of a fence
     - Dropped; the fence gets its own completion.
   * - Dropped completion and decode miss in one cycle
     - Both handles are released, on the completion and the request
       release channel.
   * - Two dropped completions in one slice in one cycle
     - Both are released, in consecutive cycles or later, each exactly once.

Registers
---------

The register block is an AXI4-Lite slave with 32-bit data and a 16-bit byte
address, on ``clk_axil``. Accesses must be aligned words; an unaligned address
gets ``DECERR``. A write is performed only with ``wstrb = 4'hF``. Bits that the
tables below do not list read 0. The block takes one access at a time: it accepts
the next address only after the response of the previous one has been taken.
A write whose address and data arrive on different cycles is accepted once
both have arrived.

.. list-table::
   :header-rows: 1

   * - Response
     - When
   * - ``OKAY``
     - a mapped register (a write to a read-only register is ignored)
   * - ``SLVERR``
     - a write with a strobe other than ``4'hF``, or any access while the
       core domain is in reset or enters reset during the access
   * - ``DECERR``
     - an address that maps to no register (read data 0)

When more than one row applies, the first row that applies in this order
gives the response: core domain in reset (``SLVERR``), a partial strobe
(``SLVERR``), an unmapped address (``DECERR``). A response that is already
valid on the bus when the core domain enters reset is kept. ``CTO_DIVIDER``
takes effect at once; when it is lowered below the count already reached,
one tick comes early.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Block
   * - ``0x0000`` to ``0x0FFF``
     - top registers
   * - ``0x1000 * (k + 1)`` to ``0x1000 * (k + 1) + 0x3FF``
     - slice ``k``, 0 to 5

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x5550_0100``
     - block identifier; bits 3:0 are the metal revision, 0 on release 1.5,
       which a change of metal and vias alone can raise (bits 31:4 read
       ``0x5550_010``)
   * - ``0x004``
     - ``CTO_DIVIDER``
     - RW
     - ``0x0000_03E8``
     - bits 15:0: ``clk_ref`` cycles per timeout tick; 0 stops the tick
   * - ``0x008``
     - ``SCRATCH``
     - RW
     - 0
     - no function
   * - ``0x00C``
     - ``HDM_RANGES``
     - RO
     - build
     - number of HDM ranges per slice

Slice registers
~~~~~~~~~~~~~~~

Offsets are from the slice's base. ``r`` is the range, 0 to ``HDM_RANGES - 1``.
A write to a counter clears it. Counters saturate at ``0xFFFF_FFFF``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - ``0x000``
     - ``TAGS_IN_USE``
     - RO
     - bits 8:0: allocated tags (an index in quarantine is not counted)
   * - ``0x004``
     - ``UR_COUNT``
     - RO, a write clears
     - decode misses
   * - ``0x008``
     - ``CPL_DROP_COUNT``
     - RO, a write clears
     - completions dropped at the tag check
   * - ``0x00C``
     - ``SRC_DROP_COUNT``
     - RO, a write clears
     - completions dropped for a source field above 5
   * - ``0x010``
     - ``TIMEOUT_COUNT``
     - RO, a write clears
     - completion timeouts, fences included, counted when the timeout
       completion is made (see Completion timeout)
   * - ``0x100 + 0x20 * r``
     - ``RANGE_BASE_LO``
     - RW
     - bits 31:28: base address bits 31:28 (other bits read 0)
   * - ``0x104 + 0x20 * r``
     - ``RANGE_BASE_HI``
     - RW
     - base address bits 63:32
   * - ``0x108 + 0x20 * r``
     - ``RANGE_LIMIT_LO``
     - RW
     - bits 31:28: limit address bits 31:28
   * - ``0x10C + 0x20 * r``
     - ``RANGE_LIMIT_HI``
     - RW
     - limit address bits 63:32
   * - ``0x110 + 0x20 * r``
     - ``RANGE_CTRL``
     - RW
     - bits 2:0 ways (0: 1, 1: 2, 2: 4, 3: 8, 4: 3, 5: 6; 6 and 7 are taken
       as 1), bits 6:4 granularity ``g`` (7 is taken as 6), bit 16 commit
       (write 1), bit 17 uncommit (write 1), bit 24 committed (RO), bit 25
       commit pending (RO). Bits 16 and 17 read 0. While commit pending is
       set, committed reads the state in effect. A write with both bits set
       leaves the range uncommitted, and an uncommit also cancels a pending
       commit.
   * - ``0x114 + 0x20 * r``
     - ``RANGE_TARGETS``
     - RW
     - bits ``3w+2:3w``: target port of way ``w``, 0 to 7

Base and limit compare address bits 63:28, so ranges have a granularity of
256 MB and the limit is inclusive. Writing base, limit, ways, granularity or
targets changes only the programmed value. A commit copies all of them into
the range's decode copy and sets committed; it takes effect once the decode
stages hold no request, and commit pending is set until then. An uncommit
clears committed at once. Software should write a range while it is not
committed.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_core_n``
     - Clears every slice and the top's core logic: queues, tags, counters,
       HDM ranges, credits held, ``CTO_DIVIDER``, ``SCRATCH``. Headers in
       the block are lost, with no handle release and no completion. Link
       layer ``ready`` is low and no credit is returned while the core domain
       is in reset, and ``axil_awready`` and ``axil_arready`` are low. After
       it ends, each slice returns 128 credits per channel, and all tags are
       in quarantine for six ticks. The ref domain and the AXI4-Lite
       interface keep their state; an access in progress when the core
       domain enters reset ends with ``SLVERR``.
   * - ``rst_axil_n``
     - Clears the AXI4-Lite interface. An access in progress is abandoned;
       if its write had reached the core domain it is performed. No channel
       is ready while the AXI4-Lite interface is in reset. Traffic is not
       affected.
   * - ``rst_ref_n``
     - Stops the timeout tick while it is asserted. Ageing continues at the
       next tick after it ends. Traffic is not affected.

Each reset must be held low for the minimum time given in Clocks and resets,
with its clock running. The internal reset of a domain rises four cycles of
that domain's clock after the port rises (five for the slices). The
link-layer ``ready`` and credit outputs rise no earlier than the fifth and no
later than the sixteenth ``clk_core`` edge after ``rst_core_n`` rises. The
AXI4-Lite interface raises ``axil_awready`` or ``axil_arready`` only for an
access that waits, no earlier than the fifth edge after ``rst_axil_n`` rises
(of ``clk_axil``) and after ``rst_core_n`` rises (of ``clk_core``), and no
later than the sixteenth edge after both have risen. A link layer can send
its first header in the cycle in which ``ready`` is seen high.

Test ports
----------

``scan_en`` and ``test_mode`` must be 0 in functional operation. With
``test_mode`` high, the reset synchronizers are bypassed and the reset ports
reach the logic directly. With ``scan_en`` high, every scanned flip-flop shifts
from ``scan_in[c]`` towards ``scan_out[c]`` on chain ``c``. Chain ``c`` of the top
passes through chain ``c`` of slices 0 to 5 in order and then through the top's
own flip-flops, with a lock-up latch where the chain changes clock domain.
The reset and clock-domain synchronizer stages are not scanned.
