=====================
emmet-fcc interface
=====================

Every port is sampled or driven at the rising edge of its clock. Inputs of
the lookup, result, AXI4 and invalidate interfaces are on ``clk``, and those of
the register port on ``reg_clk``. Handshakes follow the valid and ready rule:
a transfer happens at an edge at which both are high, and a sender that has
raised valid keeps it and its data unchanged until that edge.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.1 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south
     - core reset, active low, asynchronous assertion
   * - ``lookup_valid``
     - in
     - 1
     - ``clk``
     - notch
     - a lookup is offered
   * - ``lookup_ready``
     - out
     - 1
     - ``clk``
     - notch
     - the block accepts a lookup at this edge
   * - ``lookup_flow_id``
     - in
     - 32
     - ``clk``
     - notch
     - flow ID
   * - ``lookup_handle``
     - in
     - 16
     - ``clk``
     - notch
     - packet handle, returned unchanged with the result
   * - ``result_valid``
     - out
     - 1
     - ``clk``
     - north
     - a result is offered
   * - ``result_ready``
     - in
     - 1
     - ``clk``
     - north
     - the neighbor takes the result at this edge
   * - ``result_hit``
     - out
     - 1
     - ``clk``
     - north
     - the record was resident when the lookup read the cache
   * - ``result_error``
     - out
     - 1
     - ``clk``
     - north
     - the record fetch failed; ``result_record`` is zero
   * - ``result_handle``
     - out
     - 16
     - ``clk``
     - north
     - the lookup's handle
   * - ``result_flow_id``
     - out
     - 32
     - ``clk``
     - north
     - the lookup's flow ID
   * - ``result_record``
     - out
     - 256
     - ``clk``
     - north
     - the action record
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - ``clk``
     - west
     - read address handshake
   * - ``axi_araddr``
     - out
     - 64
     - ``clk``
     - west
     - RECORD_BASE + flow ID x 32
   * - ``axi_arid``
     - out
     - 6
     - ``clk``
     - west
     - miss table entry index
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - out
     - 8, 3, 2
     - ``clk``
     - west
     - 0, 5 (32 bytes), 1 (INCR): one beat
   * - ``axi_arlock``, ``axi_arcache``, ``axi_arprot``, ``axi_arqos``
     - out
     - 1, 4, 3, 4
     - ``clk``
     - west
     - 0, 0x2 (normal, non-cacheable, modifiable), 0, 0
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - ``clk``
     - west
     - read data handshake
   * - ``axi_rdata``
     - in
     - 256
     - ``clk``
     - west
     - the record, byte 0 in bits 7:0
   * - ``axi_rid``
     - in
     - 6
     - ``clk``
     - west
     - identifier of an outstanding read
   * - ``axi_rresp``
     - in
     - 2
     - ``clk``
     - west
     - 0 (OKAY) or an error
   * - ``axi_rlast``
     - in
     - 1
     - ``clk``
     - west
     - ignored; every read is one beat
   * - ``invalidate_valid``
     - in
     - 1
     - ``clk``
     - south
     - an invalidate is offered
   * - ``invalidate_ready``
     - out
     - 1
     - ``clk``
     - south
     - the invalidate has taken effect at this edge
   * - ``invalidate_flow_id``
     - in
     - 32
     - ``clk``
     - south
     - flow ID to invalidate
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - register port clock, 100 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - ``reg_clk``
     - south
     - register port reset, active low, asynchronous assertion
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - south
     - access request
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - south
     - access done
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - south
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - south
     - register number
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - south
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - south
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_enable``
     - in
     - 1
     -
     - south
     - shift mode; opens every clock gate
   * - ``scan_in``
     - in
     - 8
     -
     - south
     - chain inputs (0 to 6 on ``clk``, 7 on ``reg_clk``)
   * - ``scan_out``
     - out
     - 8
     -
     - south
     - chain outputs; low in the RTL, stitched in the layout

``scan_enable`` is 0 in functional operation.

Lookup and result
=================

A lookup is accepted at an edge at which ``lookup_valid`` and
``lookup_ready`` are high. ``lookup_ready`` is high at most every other cycle,
so at most 550 M lookups/s are accepted. Every accepted lookup produces
exactly one result, and results leave in the order in which the lookups were
accepted. A result is taken at an edge at which ``result_valid`` and
``result_ready`` are high. Its fields:

.. list-table::
   :header-rows: 1

   * - case
     - ``result_hit``
     - ``result_error``
     - ``result_record``
   * - the flow was resident when the lookup read the cache
     - 1
     - 0
     - the resident record
   * - the lookup waited for a fetch that returned OKAY
     - 0
     - 0
     - the fetched record
   * - the lookup waited for a fetch that returned an error
     - 0
     - 1
     - zero

``result_handle`` and ``result_flow_id`` are those of the lookup. With an
empty reorder buffer, a hit is offered on the result outputs from the sixth
edge after its acceptance edge, because the result register (loaded six edges
after the input register) drives the outputs.

A lookup can wait behind a miss of an earlier lookup. Up to 258 accepted
lookups can wait for their results to be taken: 256 in the reorder buffer and
two in the result stage. A lookup that misses is fetched once for all lookups of its
flow that miss while its fetch is open.

AXI4 read master
================

Each miss table entry that is allocated issues one read of 32 bytes:
``axi_araddr`` = RECORD_BASE + flow ID x 32, ``axi_arid`` = entry index,
one beat. Reads are outstanding for at most ``MISS_ENTRIES`` identifiers at
once, each identifier once. Responses may return in any order and at any
time. ``axi_rready`` is low while an earlier response is being installed and
walked. A response with an identifier that has no outstanding read is not
allowed. The subordinate must be reset with ``rst_n``: reads outstanding at a
core reset are never answered.

Invalidate
==========

An invalidate is accepted at an edge at which ``invalidate_valid`` and
``invalidate_ready`` are high. ``invalidate_ready`` is high for one cycle at
the edge at which the invalidate takes effect: any resident line of the flow
is cleared and any open fetch of the flow is cancelled, so it will not be
installed. The sender keeps ``invalidate_flow_id`` unchanged while
``invalidate_valid`` is high. An invalidate completes four to six cycles after
``invalidate_valid`` rises while the core is running.

Register port
=============

An access is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the
block raises ``reg_ack`` when the access is done (with ``reg_rdata`` valid for
a read), the host lowers ``reg_req``, and the block lowers ``reg_ack``. The
host starts the next access only after ``reg_ack`` is low. An access
completes in two ``reg_clk`` cycles, counted from the edge after which
``reg_req`` rises to the first edge at which ``reg_ack`` is high. A read of a
status or counter register crosses to ``clk`` and back and completes in six
at the rated clocks. An access raised in the two cycles after ``reg_rst_n``
rises can take two more.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - clock
     - contents
   * - 0x00
     - PARAMS
     - RO
     - constant
     - ``reg_clk``
     - bits 7:0 MISS_ENTRIES, bits 15:8 ways (4), bits 31:16 sets (256)
   * - 0x01
     - CONTROL
     - RW
     - 0
     - ``reg_clk``
     - bit 0 ENABLE; other bits read 0
   * - 0x02
     - STATUS
     - RO
     - 0x2
     - ``clk``
     - bit 0 RUNNING (core state running), bit 1 IDLE (core idle)
   * - 0x04
     - RECORD_BASE_LO
     - RW
     - 0
     - ``reg_clk``
     - RECORD_BASE bits 31:5; bits 4:0 read 0
   * - 0x05
     - RECORD_BASE_HI
     - RW
     - 0
     - ``reg_clk``
     - RECORD_BASE bits 63:32
   * - 0x10
     - LOOKUPS
     - RO
     - 0
     - ``clk``
     - lookups accepted
   * - 0x11
     - HITS
     - RO
     - 0
     - ``clk``
     - lookups that hit (at their e4)
   * - 0x12
     - MISSES
     - RO
     - 0
     - ``clk``
     - miss table entries allocated, which is also the reads issued
   * - 0x13
     - MERGES
     - RO
     - 0
     - ``clk``
     - lookups merged into an open entry
   * - 0x14
     - ERRORS
     - RO
     - 0
     - ``clk``
     - read responses with an error code
   * - 0x15
     - INVALIDATES
     - RO
     - 0
     - ``clk``
     - invalidates accepted
   * - 0x16
     - LINES_CLEARED
     - RO
     - 0
     - ``clk``
     - invalidates that cleared a resident line
   * - 0x17
     - CANCELS
     - RO
     - 0
     - ``clk``
     - invalidates that cancelled an open entry

Other addresses read 0 and ignore writes. Writes to the read-only registers
are ignored. Counters are 32 bits, wrap, and are reset by ``rst_n`` only.
Writes to RECORD_BASE_LO and RECORD_BASE_HI are ignored while ENABLE is 1,
so the base changes only while the block is disabled. The core copies
RECORD_BASE when it is next enabled and idle (see the specification's core
state), and clears the cache then.

Start-up: write RECORD_BASE_LO and RECORD_BASE_HI, then write CONTROL with
ENABLE set. With the core idle, ``lookup_ready`` is first high after the
fifth to seventh ``clk`` edge that follows the ``reg_clk`` edge at which
ENABLE is written.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two lookups of one flow that both miss
     - the second merges into the entry of the first if its search runs while
       the entry is open (two cycles behind or more); one read is issued, and
       both return the fetched record with ``result_hit`` 0
   * - a lookup whose search runs after the install of its flow
     - it read the tags after the install, so it hits
   * - a lookup and the install of its flow in one pair of edges
     - a lookup that read the tags before the install and searched the table
       before the entry closed merges and returns the fetched record; one that
       read the tags after the install hits. No lookup is lost
   * - a lookup and an invalidate of one flow
     - a lookup accepted at or after the invalidate's handshake edge never
       returns the record that was resident or in flight before that edge. A
       lookup accepted earlier may return it. An entry allocated at the
       handshake edge counts as after it, because its read is issued later.
       The control plane is expected to update host memory before it raises
       ``invalidate_valid``. Lookups accepted before the handshake can return
       the old record or a newer one, in any order of versions
   * - an invalidate and a fill of one flow in flight
     - the fill's entry is cancelled: the fetched record completes the
       lookups already waiting on it and is not installed. The next lookup of
       the flow allocates a new entry and fetches again
   * - an invalidate during a waiting-list walk of its flow
     - the entry is already closed, so nothing is cancelled; the walk
       completes its waiting lookups with the fetched record. A line installed
       by that fill is cleared by the invalidate
   * - an error response and later lookups of its flow
     - the entry closes at the error; the lookups already waiting get
       ``result_error``; later lookups allocate a new entry and fetch again
   * - two invalidates of one flow
     - each probes and completes in order; the second finds nothing
   * - a register access across ``reg_rst_n``
     - the access is dropped, ``reg_ack`` falls at once, and the host starts
       again after the reset
   * - a status or counter read across ``rst_n``
     - a read whose value the core has not yet captured completes after the
       core leaves reset, with the value after reset (counters 0). A read
       whose value was captured before the reset completes with that value,
       during the reset or after it
   * - RECORD_BASE written while ENABLE is 1
     - the write is ignored
   * - ENABLE cleared with fetches outstanding
     - they finish with the RECORD_BASE copied at the last enable, and every
       accepted lookup completes

Throughput
==========

Hits are sustained at one lookup every two cycles, 550 M lookups/s at
1.1 GHz. With ``MISS_ENTRIES`` = E, an entry is held for about the round
trip plus 5 ns of issue, install and walk, so new-flow misses are sustained at
about (E - 2) / (round trip + 5 ns): 57 M/s at E = 48, the block's setting,
and 37 M/s at E = 32, with an 800 ns round trip.

The reorder buffer bounds the rate of lookups that wait behind a miss: 256
slots over an 800 ns round trip allow 320 M lookups/s when every lookup waits,
so 298 Mpps holds while the round trip stays under about 850 ns
(256 / 298 M = 859 ns less issue and walk). At the full 550 M/s a single miss
fills the buffer in 465 ns (256 / 550 M), after which acceptance stops until
the fetch returns.
