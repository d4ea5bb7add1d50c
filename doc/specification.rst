=====================================
emmet-fcc specification
=====================================

emmet-fcc is a flow context cache with an action record fetcher. It serves one
200 Gb/s match-action pipeline of a 400 Gb/s SmartNIC. The exact-match stage
presents a lookup with a 32-bit flow ID and a 16-bit packet handle. The flow ID
is hashed to one of 256 sets of a 4-way cache of 256-bit action records. A hit
returns the cached record. A miss is merged with the other misses of the same
flow in a miss table, which fetches the record once over an AXI4 read master and
installs it in the cache. A 256-entry reorder buffer returns every result in the
order in which the lookups were accepted. Invalidates from the control plane
clear resident lines and cancel the installation of fetches in flight. A
register port on its own clock holds the configuration and the counters.

The ports and registers, and the outcome wherever requests meet on one flow or
resource, are given in :doc:`interface`. This document gives the structure,
the pipeline, the memories, the clocks and resets, the modes and the physical
plan.

The block is implemented flat in ASAP7 at 1.1 GHz. It has one level,
``emmet_fcc``, and two outline revisions, ``base`` and ``notch``.

Targets
=======

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - core clock ``clk``
     - 0.909 ns (1.1 GHz) at SS, 0.63 V, 100 C, 5% OCV; hold also at FF
   * - register clock ``reg_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
   * - clock uncertainty
     - setup 27 ps, hold 8 ps
   * - scan shift
     - 100 MHz on both clocks
   * - sustained hits
     - at least 550 M lookups/s (one lookup every other cycle)
   * - hit latency
     - at most 8 cycles from input register to result register with an
       empty reorder buffer (6 by design)
   * - port budgets (input and output delay)
     - lookup 320 ps, result 410 ps, AXI4 500 ps, invalidate 410 ps,
       register port 5 ns
   * - placed size
     - about 43,000 standard cells and 16 SRAM macros (the plan's 50,000
       corrected under `Size`_)
   * - starting utilization
     - 50% (``base``), about 54% (``notch``)
   * - routing
     - M1 to M7, supply pins on M7
   * - static IR drop
     - at most 2% on each rail
   * - SLVT share
     - at most 32% of cells
   * - instances moved by the outline revision
     - at most 20%

Units
=====

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``emmet_fcc``
     - top level: units, wrappers, slot counter and core state
   * - ``lookup_input``
     - acceptance, credit check, reorder buffer slot allocation, input register
   * - ``flow_hash``
     - CRC-8 of a flow ID, giving the set index
   * - ``tag_array``, ``data_array``
     - the four tag and eight data macros behind their wrappers, addressed in
       parallel
   * - ``line_state``
     - valid bits and a 3-bit tree pseudo-LRU for each set, in flip-flops
   * - ``way_select``
     - tag compare, hit way, 1,024-to-256 record select, record register
   * - ``miss_table``
     - ``MISS_ENTRIES`` entries with a fully associative flow ID search
   * - ``waiting_list``
     - the 256x32 macro that links the reorder buffer slots of one miss
   * - ``fetch_master``
     - AXI4 read address issue and read data capture into the fill register
   * - ``fill_engine``
     - record installation and the waiting-list walk
   * - ``invalidate_unit``
     - invalidate capture, tag probe, line clear and entry cancel
   * - ``reorder_buffer``
     - handle macro, two record macros, per-slot flags, head and tail, result
       output stage
   * - ``register_bridge``
     - request and acknowledge port on ``reg_clk``, configuration registers,
       the copy of RECORD_BASE taken when ENABLE is set, handshake to the
       core clock for status and counters
   * - ``control_registers``
     - core side of the register port: synchronized enable, configuration
       copy, status and counters (events are registered before the counters,
       so a counter steps one edge after its event, or three for CANCELS)
   * - ``sram_256x32``, ``sram_256x64``, ``sram_256x128``
     - wrappers of ``fakeram7_256x32``, ``fakeram_256x64`` and
       ``fakeram_256x128``
   * - ``clock_gate``
     - wrapper of the ``ICGx1_ASAP7_75t_R`` integrated clock gate
   * - ``sync_cell``, ``reset_sync``
     - two-stage synchronizer and reset synchronizer

The sizing parameter is ``MISS_ENTRIES`` (16 to 48, default 32). Its setting
and the reason for it are given under `Size`_.

Flow hash
=========

The set index is the CRC-8 of the flow ID with the generator polynomial
x^8 + x^6 + x^3 + x^2 + 1 (0x4D), the hash that Okuno et al. use for the
cache miss table of their prototype ("Cache-based Packet-processing Techniques
for Broadband Network Exploiting Temporal Locality of Network Traffic",
section 4.3 and Table 3). The register starts at zero, the flow ID is shifted
in from bit 31 to bit 0, and no final inversion is applied::

   crc = 0
   for i = 31 downto 0:
       feedback = crc[7] xor flow_id[i]
       crc = (crc << 1) & 0xFF
       if feedback: crc = crc xor 0x4D
   set = crc

As examples, flow ID 0x00000001 gives set 0x4D, flow ID 0x80000000 gives
set 0x45 and flow ID 0x12345678 gives set 0x99. Every bit of the set index is a parity of flow ID bits, so the
hash is a single level of XOR trees.

Pipeline
========

Slot counter
------------

A one-bit slot counter is cleared by the core reset and toggles on every edge
of ``clk``. Edges that end a cycle in which the counter is 0 are lookup edges.
The others are maintenance edges. Each unit that uses the counter has its own
copy of it, to limit the fan-out of each copy. The twelve cache macros (four tag, eight
data) are read for lookups only at lookup edges, and each maintenance edge
carries at most one install or one invalidate probe. ``lookup_ready`` is high
only in cycles that end at a lookup edge, so at most one lookup is accepted
every two cycles.

Lookup path
-----------

The edges of one lookup are numbered from its acceptance at e0. Even-numbered
edges are lookup edges.

.. list-table::
   :header-rows: 1

   * - edge
     - action
   * - e0
     - the lookup is accepted into the input register (flow ID, handle) and
       takes the reorder buffer slot at the tail; the slot's flags are cleared
   * - e1
     - the set index register is loaded with the CRC-8 of the input register
   * - e2
     - the twelve cache macros latch the set index (a lookup edge); the set's
       four valid bits are sampled into a register; the handle macro is
       written at the slot with the handle and flow ID; the stage-2 flow ID,
       set and slot registers are loaded, and so are the operand registers of
       the tag compare and of the miss table search, which hold the flow ID
       for the cycle that follows
   * - e3
     - tag compare and way select are done in the cycle before: the four tag
       outputs are compared with the stage-2 flow ID and qualified by the
       valid bits sampled at e2, and the hit way selects 256 of the 1,024 data bits.
       The select has two levels: in each data channel the two ways whose
       macros face each other are selected by one AND-OR, kept whole through
       synthesis, and the two results of a record half are joined.
       The record register and the hit flag are loaded. The miss table match
       vector is loaded, and beside it a flag that no entry matched; the
       comparators take the stage-2 flow ID
   * - e4
     - hit: the record macros are written at the slot from the record
       register, the slot's done and hit flags are set, and the pseudo-LRU of
       the set is updated. Miss with a match: the lookup is merged into the
       matching entry, the waiting list macro is written at the entry's tail
       with the new slot, and the tail becomes the slot. Miss without a match:
       a free entry is allocated with the flow ID and set index of the lookup
       and with head and tail at the slot
   * - e5
     - the head slot is read from the handle and record macros (a drain read),
       if its done flag is set and the result stage has room
   * - e6
     - the result stage is loaded with the read data and the slot's flags

A hit with an empty reorder buffer thus reaches the result register six cycles
after the input register, against a limit of eight. The search (the cycle
before e3) and the merge or allocation (e4) take two cycles, so a lookup of
the same flow two cycles behind sees the new entry in its own search. Once
accepted, a lookup never stalls. Acceptance is throttled instead.

Acceptance
----------

``lookup_ready`` is a register output. It is high in a cycle that ends at a
lookup edge when, in the cycle before, every one of these held:

* the core is running (see `Core state`_);
* the reorder buffer has a free slot;
* the number of free miss table entries is greater than the number of
  accepted lookups that have not yet passed e4.

At most two accepted lookups can be short of e4, so the table keeps
``MISS_ENTRIES - 2`` entries usable at full rate.

Miss table
----------

An entry holds the flow ID, the set index, the head and tail reorder buffer
slots, a state, a cancelled flag, an error flag and an address-pending flag.
Its states are free, open, closed and walk. The entry's registers are loaded
through clock gates that the allocate and merge decisions enable. So that
these decisions take no reduction over the entries in the cycle of the gates,
the search registers whether any entry matched beside the match vector.

.. list-table::
   :header-rows: 1

   * - event
     - edge
     - effect on the entry
   * - allocation
     - e4 of the missing lookup
     - free to open, flow ID and set index stored, head and tail at the slot,
       address pending
   * - merge
     - e4 of a lookup whose search matched the entry
     - tail moves to the new slot
   * - read address accepted
     - ``axi_arvalid`` and ``axi_arready`` high
     - address pending cleared
   * - install
     - maintenance edge M
     - open to closed
   * - error response captured
     - capture edge
     - open (or closed, if cancelled) to closed, error set
   * - cancel by an invalidate
     - probe edge P + 1
     - open to closed, cancelled set
   * - walk start
     - at least two edges after the entry closed, once the fill register
       holds the entry's response
     - closed to walk
   * - last slot written by the walk
     - that edge
     - walk to free

The search compares the stage-2 flow ID with every entry in the open state.
An entry that closed at edge C can still be matched by a lookup whose match
vector was loaded at C (its search ran in the cycle before C), and that lookup
merges at C + 1. The walk therefore starts at C + 2 at the earliest, when the
waiting list is final. A lookup whose search runs after C finds no open entry
for the flow. If the record was installed at C, the same lookup read the tags
after the install and hits. If the entry was cancelled or failed, the lookup
allocates a new entry and fetches the record again.

At most one entry per flow is open, because a lookup allocates only when no
open entry matches, and a lookup two cycles behind sees the allocation.
Closed and walking entries of the same flow can exist beside it.

Fetch and fill
--------------

The fetch master issues one read for each entry with an address pending, the
lowest entry index first. The chosen entry is registered as a one-hot choice,
and its index and flow ID are selected in the cycle after. The choice
register is loaded only while it is empty, so an entry that becomes pending
later can follow up to three reads of higher index: the one offered on the
address channel and two already chosen. The address adds
the flow ID into RECORD_BASE bits 36:5 and takes bits 63:37 plus the carry
by a select, because the base is static while lookups run. ``axi_arvalid``
is a register output and the address is held until ``axi_arready``. Every
entry fetches, cancelled ones too, because their waiting lookups still need
a record.

The fill register holds one read response. ``axi_rready`` is high while the
fill register is empty. The response is taken with its identifier (the entry
index) and response code. Then:

* OKAY and the entry still open: the record is installed at the first
  maintenance edge M at least three edges after the capture that carries no
  invalidate probe. The set index and its one-hot decode are taken from the
  entry at the edge after the capture. From the edge after that, the set's valid bits and pseudo-LRU
  are registered at every edge, with the hit update and the clear that the
  same edge makes to the set taken into account. The victim way is chosen in
  the cycle before M from these registers, which hold the set's valid bits
  and pseudo-LRU in that cycle, so a hit's update or an invalidate's clear
  between the capture and M is taken into account. The flow ID is written
  into the tag macro and the record into the two data macros of the victim
  way, the valid bit is set and the pseudo-LRU marks the way as most recently
  used. The entry closes at M.
* OKAY and the entry closed by a cancel: nothing is installed.
* An error on a cancelled entry sets the error flag. The entry stays closed
  from the cancel edge.
* Any other response: nothing is installed, the entry closes at the capture
  edge and the waiting lookups complete with ``result_error`` set and a zero
  record.

The victim way is the lowest-numbered invalid way of the set, else the way
that the pseudo-LRU names. The pseudo-LRU has three bits for each set. Bit 0
names the half (0: ways 0 and 1, 1: ways 2 and 3), bit 1 the way within the
lower half (0: way 0, 1: way 1) and bit 2 the way within the upper half
(0: way 2, 1: way 3). An access to way w points bit 0 at the other half and
the bit of w's half at the other way of that half. The two bits written take
values that depend on w alone, and the third bit keeps its value, so the
pseudo-LRU is written without being read.

Waiting-list walk
-----------------

The walk starts at the entry's head and ends at its tail. For each slot it
writes the record (or zeros, after an error) into the record macros at that
slot, sets the slot's done flag with the hit flag clear and the error flag
from the response, and reads the waiting list macro at that slot for the next
slot unless the slot is the tail. Waiting list reads use maintenance edges,
since merges write the macro only at lookup edges. The link of a slot is read
at the first maintenance edge at which that slot is the walk's current slot,
so it is never read after the slot has drained and could have been taken by
a new lookup. Record writes by the walk
take any edge that carries neither a hit write (lookup edges) nor a drain read
(maintenance edges). While the head slot waits for the walk, no drain read
takes place, so every maintenance edge is then free for the walk. After the
tail slot is written the entry is freed and the fill register is emptied.

Invalidate
----------

The invalidate unit captures ``invalidate_flow_id`` while
``invalidate_valid`` is high, the core is running and the unit is idle
(edge A). At A + 1 the set index of the flow is registered. The probe uses
the first maintenance edge P at or after A + 2 (invalidates take priority
over installs): the four tag macros are read at the set, and the flow ID is
loaded into the operand registers of the tag compare and of the miss table
search. In the cycle after P the tags are compared with the flow ID and
qualified by the valid bits, and the miss table comparators, which lookups use
only in the other cycle, compare the flow ID with every open entry.
``invalidate_ready`` is high in that cycle alone, so the handshake completes
at P + 1, the edge at which a matching valid bit is cleared and a matching
open entry is closed and marked cancelled.

A lookup whose e2 is the handshake edge samples the valid bits from before
the clear, so it can still hit the old line. It was accepted two edges
before the handshake. Because the clear and the cancel take effect at the
handshake, a lookup accepted at or after the handshake edge reads the tags
and searches the table at least two edges later, and never returns the record that was resident or
in flight before. A fill of the flow decides whether to install in the cycle
before its maintenance edge, which is at P + 2 at the earliest, and by then
the cancel is visible, so a cancelled fill is never installed.

Reorder buffer
--------------

The reorder buffer has 256 slots with a head and a tail pointer and a
count. A slot holds the handle and flow ID in the handle macro, the record in
the two record macros, and a done, a hit and an error flag in flip-flops.
Hit writes to the record macros and handle writes use lookup edges. Drain
reads use maintenance edges. A drain read of the head slot takes place at a
maintenance edge when its done flag is set and the result stage holds at most
one result in the cycle before, and it frees the slot. The head moves only at
maintenance edges, so the head's done flag is registered at every lookup edge,
together with a hit or walk write to the head slot at that edge, and the drain
decision reads that register. The result stage is a
two-entry queue whose first entry drives the ``result_`` outputs. It is loaded
one edge after the drain read. ``result_ready`` feeds only the queue's
registers.

Core state
----------

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - next
   * - stopped
     - after the core reset; no lookup is accepted and no invalidate is
       captured, but an invalidate captured before the stop completes
     - load, when the synchronized ENABLE is 1 and the core is idle
   * - load
     - one cycle: RECORD_BASE is copied into the core clock domain and every
       valid bit is cleared
     - running
   * - running
     - lookups and invalidates are accepted
     - stopped, when the synchronized ENABLE is 0

The core is idle when the reorder buffer is empty (results waiting in the
result stage do not count), every miss table entry is
free, the fill register is empty and the invalidate unit is idle. After ENABLE
falls, accepted lookups complete and outstanding reads finish with the copied
RECORD_BASE. Every enable after a stop therefore starts from an empty cache
and a RECORD_BASE that no fetch in flight can see change.

Size
====

The first synthesis (ORFS with Yosys and ABC, ASAP7 at the slow corner,
before scan insertion) gave these counts. Cells include the 16 macros, the
clock gates and the buffers that synthesis inserts.

.. list-table::
   :header-rows: 1

   * - MISS_ENTRIES
     - cells
     - flip-flops
     - clock gates
     - standard-cell area (um2)
   * - 32
     - 38,299
     - 6,255
     - 90
     - about 4,500
   * - 48
     - 41,345
     - 7,121
     - 122
     - about 5,000

Each entry costs about 190 cells. The plan's estimate of about 50,000 placed
cells would need more entries than the range allows, so ``MISS_ENTRIES`` is
set to the top of its range, 48. The planned size is corrected to the count
that the placed design reaches (see `Floorplan`_). With 48 entries, 46 are
usable at full rate and new-flow misses are sustained at about 57 M/s with an
800 ns round trip, against 37 M/s at 32 entries.

Memories
========

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - word
     - read
     - written
   * - 4 tag
     - ``fakeram7_256x32``
     - 8.36 x 42
     - flow ID
     - lookup edge, invalidate probe
     - install
   * - 8 data
     - ``fakeram_256x128``
     - 16.72 x 84
     - half a record (way w: macros 2w and 2w+1)
     - lookup edge
     - install
   * - 1 waiting list
     - ``fakeram7_256x32``
     - 8.36 x 42
     - next slot in bits 7:0
     - walk
     - merge
   * - 1 handle
     - ``fakeram_256x64``
     - 16.72 x 42
     - handle in bits 15:0, flow ID in bits 47:16
     - drain
     - acceptance (e2)
   * - 2 record
     - ``fakeram_256x128``
     - 16.72 x 84
     - record bits 127:0 and 255:128
     - drain
     - hit, walk

Read data is valid only in the cycle after the read edge and is captured
there. ``ce_in`` is low in every cycle in which a macro is neither read nor
written. The macro views are typical-only (TT, 0.7 V), so every timing figure
through a macro is an estimate, and the macros carry a 10% derate at every
corner.

The kit's simulation models OR a written word into the stored one. The
project's models of the three macros have the same ports, overwrite the word,
and give unknown read data after an edge with ``ce_in`` low. Every simulation
uses them.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - use
   * - ``clk``
     - ``clk``
     - 0.909 ns
     - core
   * - ``reg_clk``
     - ``reg_clk``
     - 10 ns
     - register port, asynchronous to ``clk``

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - what it resets
   * - ``rst_n``
     - ``clk``
     - every core register: pipeline, reorder buffer, miss table, fill
       register, valid bits, core state, configuration copy, counters
   * - ``reg_rst_n``
     - ``reg_clk``
     - register bridge and configuration registers (ENABLE and RECORD_BASE)

Each reset is active low and passes a reset synchronizer of two
asynchronous-clear flip-flops, which asserts the internal reset at once and
releases it after two edges of its clock. The internal reset forces every
handshake output of its domain low at once (``lookup_ready``,
``invalidate_ready``, ``result_valid``, ``axi_arvalid`` and ``axi_rready`` for
``clk``, ``reg_ack`` for ``reg_clk``), so no port accepts or offers a transfer
while the logic behind it is in reset. All other registers take the internal
reset synchronously, because the kit's scan flip-flops have no asynchronous
clear. In the ``clk`` domain a second reset synchronizer of the same kind
drives only the handshake output masks, so that its output has few loads.
The synchronizer flip-flops are held out of the scan chains, and both
resets are held inactive in shift mode.

A core reset alone keeps the configuration. The core leaves reset stopped,
sees ENABLE through its synchronizer, copies RECORD_BASE and clears the cache
in the load state, and then accepts lookups. The ENABLE synchronizer is not
cleared by ``rst_n``, and the core leaves the stopped state at the first edge
after the internal reset releases. With ENABLE at 1 and the core idle,
``lookup_ready`` is therefore first high in the cycle after the sixth ``clk``
edge after ``rst_n`` rises, and the first lookup can be accepted at the
seventh. Outstanding reads are abandoned,
so the AXI4 subordinate must be reset with ``rst_n``. A register access that
needs the core (status and counters) waits until the core is out of reset.

A register reset alone clears ENABLE and RECORD_BASE. The core sees ENABLE
fall, stops accepting, and completes every accepted lookup with the
RECORD_BASE that it copied when it was enabled. The core copies RECORD_BASE
from a copy that the bridge takes on the ``reg_clk`` edge that sets ENABLE.
That copy takes no reset, so a load that still sees ENABLE set after a
register reset has begun copies the enabled base, never a cleared one.

The core loads a status or counter read's data once a request. After a core
reset the request, still high, is served again without a new load, so a read
whose data was loaded before the reset returns that value.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns,
``scan_enable`` is 1, and every clock gate is held open through its test
enable. Scan is full scan with one set of chains for each clock domain:
chains 0 to 6 on ``clk`` and chain 7 on ``reg_clk``. Clock gating uses the
``clock_gate`` wrapper for every register group with a common enable of at
least eight bits.

Floorplan
=========

The block is an L of 198.72 x 198.72 um with a notch of 89.478 x 109.08 um
cut from its north-east corner, where the exact-match stage sits. The south
leg holds the row of eight data macros in four facing pairs with their
channels, the waiting-list macro, and the fetch master, fill engine and miss
table in the west part beside the AXI4 pins on the west edge. The west leg
holds the record pair under the result pins on the north edge, the four tag
macros stacked in two facing pairs, and the handle macro beside the 12 um
strip along the notch's west inner edge, where the lookup pins enter. The
line state fills the west leg between the tags and the strip.

The outline is sized for 50% starting utilization: 6,178 um2 of standard
cells after the scan swap over the 12,373 um2 of core outside the macros
(49.9%). The derivation, the macro positions, the channel widths, the pin
pitches and the grid are given in :doc:`floorplan`. The die area goal of
37,900 um2 rests on an earlier netlist's 5,529 um2, and the outline misses
it by 1,590 um2. The final database of run route_9 has 45,740 placed cells with the tap
cells and macros, against the plan's estimate of about 50,000 placed cells.

Timing budgets
==============

The slow corner is SS, 0.63 V, 100 C. A cycle of 909 ps loses 27 ps to
setup uncertainty and about 5% to the OCV derate, which leaves about 840 ps
of logic and wire. The macros' clock-to-output of 218 ps becomes about 240 ps
with the 10% derate, and their 50 ps setup becomes 55 ps.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - data macro output to record register (e2 to e3)
     - 240 ps macro, about 350 ps for the 32-bit compare, the valid
       qualification and the hit vector's fan-out, about 150 ps for the
       AND-OR select and the wire to a register in the macro channel
   * - stage-2 flow ID to miss table match vector (e2 to e3)
     - fan-out of the search's own operand register to every entry
       comparator and a 32-bit compare, with no macro in the path
   * - record register to record macros (e3 to e4)
     - a full cycle of wire around the inner corner, less the macro's
       55 ps setup
   * - input ports
     - the port's budget (320 ps for lookups) leaves about 550 ps to the first
       register, which takes the input with little logic
   * - output ports
     - every output is driven from a register, through at most the AND with
       the synchronized reset on handshake outputs, within 410 ps (result)
       or 500 ps (AXI4) less the register's clock-to-output

Port budgets count from the mean clock arrival at the registers, so the
clock tree's insertion delay does not enter them. Every register on a port
path is clocked within 5% of the period (45 ps) of that mean.

Clock and power
===============

The ``clk`` root is the ``clk`` pin on the south edge below the inner
corner of the L. Its trunk runs from the pin to the centre of the registers'
region, near the inner corner, and branches there as an H-tree over both legs.
Trunk nets longer than 40 um, above the clock gates and the leaf level,
carry a non-default rule of double spacing on M4 to M7 at the minimum width
(the kit bars even multiples of it and bends in wide wires), and the
tree is estimated with the wire model of M5 (19 ohm/um against the
platform's 51 for clock nets). Root and branch buffers are BUFx24, BUFx16f
and BUFx12f, with a repeater at least every 60 um, and every buffer and
gate of the tree of ``clk`` is SLVT. Every leaf drives at most
eight flops, and the free tree's leaves are BUFx12f clusters within 20 um,
so that each leaf stays within its region or channel and the clock pin slew
stays under the 60 ps limit at TT. A leaf buffer more than 30 um from the
centre of its flops, as the builder leaves some in the gated branches, is
moved to that centre. A register that the builder hangs on a net feeding
leaf buffers, more than 15 um from that net's driver, gets a BUFx4f of its
own beside it, so that it sits one buffer down like its neighbours and its
pin does not end a trunk's long wire. The tree stage then times the clock
wires on M5 with the extraction's ratios (1.30 for resistance, 1.22 for
capacitance). A leaf buffer more than 50 um from the buffer that feeds it,
whose registers arrive more than 20 ps after the registers' mean at SS, is
fed from that buffer's input net, one level up, where that brings its
registers nearer the mean and the port registers' worst offset does not
grow.

Every clock gate is an ICGx5, since each gate drives the root of its
own branch, up to 120 um long (the record register's gate serves both
halves). The builder balances the gated branches against the free tree
with delay buffers. It takes the branch with no delay buffer as the slowest,
which on this design is the record gate's, whose registers arrive early, so
after the tree is built every delay buffer whose registers would all still
arrive after the earliest register without it is taken out, and the tree's
cells are held while the stage repairs setup and hold.
Each macro clock pin has a BUFx12f of its own beside the pin, fed from the
net of leaf buffers nearby whose arrival, plus that buffer's delay, lands
nearest the registers' mean at SS. A macro buffer more than 50 um from the
driver of that net is fed instead from a copy of the driver placed beside
it, so that the long wire to the macro carries no leaf buffer. The macros
are thus clocked at the registers' leaf level and not by a tree of their own. ``reg_clk`` is a small tree of its own.

Port registers lie within 5% of the period (45.5 ps) of the mean arrival at
the registers, at every corner. The miss table's ``entry_open`` registers are
port registers, since ``axi_rid`` reaches them through the error close in the
same cycle, so the window spans the whole miss table.

The targets below hold at every register and macro clock pin of ``clk``, as
late arrivals of the rising edge with the derates of the constraints, on the
final database. The early and late derates (0.95 and 1.05) act on the part of
two clock paths that the paths do not share, so an insertion delay of 400 ps
at SS costs a path between two distant leaves at most 40 ps, about 4% of the
period. TT and FF take the same tree at the speed ratios that run route_8's
tree showed on its global route (0.77 and 0.65 of SS, ``4_cts.odb`` of the
``base`` placement). The register skew is held to 10% of the period (91 ps),
the width of the port registers' window, since the tree uses no useful skew.
The macros take the registers' mean within 45 ps, which bounds the hold
that their inputs need against the registers' clock.

.. table:: Clock tree targets for ``clk``, in ps

   ============================  =====  =====  =====
   Figure                        SS     TT     FF
   ============================  =====  =====  =====
   Insertion delay, maximum      400    310    260
   Skew, registers               91     91     91
   Macro offset, maximum         45     45     45
   ============================  =====  =====  =====

``scripts/check_clock.tcl`` measures these figures on a database and its
parasitics at one corner, and ``make check-clock`` runs it at SS, TT and FF.

Signals and supplies stay on M1 to M7. The grid has M1 and M2 rails under
the standard-cell rows, M5 and M6 straps, and M7 straps that are the block's
supply pins. Static IR drop is held to 2% of the supply on each rail, with
macro power taken as 4, 2.5 and 1.5 mW for the 256x128, 256x64 and 256x32
macros (estimates).

Outline revision
================

``notch`` starts from the routed ``base`` database. The notch's west inner
edge moves 12 um west into the strip that ``base`` keeps free of macros, the
lookup pins move to the new edge in the same order, and every other pin keeps
its place. RTL, function, macro placement and the clock root are unchanged.
Cells in the strip are moved out, and the share of moved instances is
reported against the limit of 20%. The starting utilization becomes about
54%, and both revisions are held to the same limits.

Verification
============

The reference model (``tb/reference_model.sv``) is written from this
specification and :doc:`interface`, and the self-checking top-level
testbench (``tb/emmet_fcc_tb.sv``) scores every result, every read address
and every counter against it. The testbench was written from the
specification, not from the RTL. The protocol models under ``model/`` check
the message protocol and the pipeline's tables of the miss table, fill
engine and invalidate unit (see :doc:`models`). Sign-off runs
the testbench on the RTL and on the netlists, measures coverage and draws
mutants.


RTL freeze
==========

The RTL is frozen at commit c5cf6c2. Its last change, for the sign-off
rtl check of run ``route_5``, holds the line state's pseudo-LRU bits in one
vector for each bit in place of an array of 256 three-bit words, which
synthesis had reshaped into two 384-bit words; the change before it
(commit f7c2e78) made the miss table register its no-match beside the
match, so that the clock-gate enables of the entries take no 48-bit
reduction. The bench, coverage and the four-state check pass on it, and
the mutants pass their bars (30 of 30, and 20 of 20 in control logic;
mutant 102, the line state's touch condition inverted for one set, is caught
by the bench run ``test=replacement``). From then on an
RTL change needs a reason from a report, a review finding or a failing
test, named in its commit.
