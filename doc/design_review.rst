=============
Design review
=============

The plan was reviewed against the requirements before design work started,
and a second set of cases was worked through the plan later. Each row gives
the failing case, its severity, the fix now in the specification, and the
bench run or flow run that covers it. Bench runs are named by their plusargs.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The kit's SRAM models OR a written word into the stored one. A reused
       reorder buffer slot returns the OR of two records, a replaced tag the
       OR of two flow IDs, and relinked waiting-list pointers break.
     - serious
     - The project's own models of the three macros overwrite the word and
       give unknown data after an idle edge; every simulation uses them.
     - ``test=ordering`` (every slot reused twelve times, lines replaced
       in 40 sets, one address written twice)
   * - 2
     - Handshake outputs stay high for two or three edges into a reset, so
       ``axi_arvalid`` can rise while the subordinate is in reset and lookups
       or invalidates can be accepted and then dropped.
     - serious
     - Reset synchronizers of asynchronous-clear flip-flops force every
       handshake output low at once; other registers reset synchronously.
     - ``test=core_reset`` (``rst_n`` with a read address pending and
       ``lookup_valid`` high), ``test=reg_reset`` (``reg_rst_n`` during a
       read and while ``reg_ack`` is high)
   * - 3
     - A core reset alone returned the configuration to reset values while
       lookups were accepted at once, so misses fetched from a zero
       RECORD_BASE.
     - serious
     - Configuration lives on ``reg_clk`` and is reset by ``reg_rst_n`` only.
       The core copies it in its load state and accepts lookups only after.
     - ``test=core_reset`` (configuration kept, lookup in the first cycle
       after the reset fetches from the kept base)
   * - 4
     - The waiting-list walk could end before the last merge: a lookup that
       read the cache one edge before the install merged after the walk had
       freed the entry, and its slot was never completed.
     - serious
     - An entry closes at install, cancel or error, and the walk starts two
       edges after the close, when every lookup that searched while it was
       open has merged.
     - pipeline model; ``test=merge`` (lookups that read the tags one edge
       before the install)
   * - 5
     - An error response had no point at which merging stopped, so later
       lookups kept merging into a failed entry.
     - serious
     - An error closes the entry. Later lookups allocate and fetch again.
     - message model; ``test=merge`` (exactly two reads for each failed
       flow)
   * - 6
     - Hit writes starved the waiting-list walk, so one miss at the head
       under full-rate hits stalled the reorder buffer.
     - serious
     - Walk writes take any edge without a hit write or drain read, and
       every maintenance edge while the head waits for the walk.
     - ``test=merge`` (a miss at the head under full-rate hits,
       ``FIGURE walk_drain_cycles``)
   * - 7
     - "A miss never stalls" was false for acceptance: 256 slots hold 465 ns
       at 550 M/s and 859 ns at 298 Mpps against an 800 ns round trip.
     - serious
     - No stall after acceptance; acceptance is throttled, and the bounds
       are derived in the interface.
     - ``test=mixed`` (``FIGURE mixed_mps``)
   * - 8
     - The macro row, not the cell area, sets the width of the south leg,
       and the west leg is short of room beside the strip.
     - serious
     - Channel widths are derived from what they carry, and the outline is
       the larger of the area-derived and macro-fit sizes.
     - runs place_1 and place_4 to place_6: the west leg holds its logic
       at about two thirds of its free area, and below a placement density
       of 0.70 the line state spilled into the data channels; run route_7:
       at 0.78 the miss table keeps to the west part and the global route
       probe of the placement overflowed by 1,143 against 2,065 at 0.70;
       floorplan check in CI
   * - 9
     - The miss table comparator stage was stated two ways.
     - minor
     - The comparators take the stage-2 flow ID register loaded at e2; the
       match vector is loaded at e3.
     - pipeline model
   * - 10
     - The miss rate at 32 entries is about 37 M/s, not 40 M/s.
     - minor
     - The interface states the rate for the entry count chosen.
     - ``test=miss_rate`` (``FIGURE miss_mps``)
   * - 11
     - North-edge pins within the strip would move in the revision.
     - minor
     - No north-edge pin lies within 16 um of the notch's west inner edge.
     - floorplan check in CI
   * - 12
     - Output ports looked short of their budgets once insertion delay was
       added.
     - none as stated
     - Budgets count from the mean clock arrival. Port registers are
       clocked within 5% of the period of that mean.
     - sign-off clocks check, which run ``route_24`` passes at every
       corner (none of 804 port registers beyond 45.45 ps; worst 39.8 ps
       at SS); runs ``route_5`` and ``route_19`` missed it (70.0 and
       53.4 ps at SS)

Second set of cases
===================

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - RECORD_BASE could change under pending fetches (a register reset
       alone, or a write after ENABLE was cleared), so wrong records were
       returned and installed.
     - serious
     - The core copies RECORD_BASE into ``clk`` registers in its load state,
       entered only when ENABLE is set and the core is idle, from a copy
       that the bridge takes when ENABLE is set and a register reset does
       not clear. Addresses are formed from the core's copy, and base writes
       are ignored while ENABLE is 1.
     - ``test=registers`` (base change with fetches pending),
       ``test=reg_reset`` (a register reset swept across the load, after a
       re-enable and after a core reset), both also on the final netlists
       of runs route_23 and route_24 (``gatesim``); the crossings check's
       qualified entry for ``bridge.enabled_base`` (59 crossings, route_23;
       the check passes on route_24)
   * - 14
     - A fill could install a stale record just after the invalidate that
       should have cancelled it, if the cancel took effect two edges after
       the probe.
     - serious
     - The probe's compare and its cancel complete in one cycle, at the
       handshake edge P + 1, and an install decides in the cycle before its
       maintenance edge (P + 2 at the earliest), so it sees the cancel.
     - pipeline model; ``test=invalidate`` (release of the response swept
       over twelve offsets around the probe)
   * - 15
     - Cached records from the old table stayed valid after RECORD_BASE
       changed.
     - serious
     - The load state clears every valid bit at each enable.
     - ``test=registers`` (re-enable with a new base misses and fetches
       from it)
   * - 16
     - A lookup accepted after an invalidate could still return the old
       record, and no ordering rule covered it.
     - serious
     - ``invalidate_ready`` rises only in the cycle in which the line is
       cleared and the entry cancelled. Lookups accepted at or after the
       handshake never return the older record.
     - message model; ``test=invalidate`` (host image changed at each
       handshake)

Outline for 50% starting utilization
====================================

The outline and macro arrangement of :doc:`floorplan` and the designed
clock tree of the specification changed the architecture, and their cases
were worked through again against a placed database of the new outline
(run ``floorplan_1``, probe ``corner``) and a stock tree built on a copy of
it. Figures are from that database unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - The macro halos take 2,229 um2 of the 12,373 um2 outside the macros,
       so the rows offer 10,144 um2, and the cells stand at 60.9% of the
       rows at 50% starting utilization, above the 60% that the channels
       were sized for.
     - serious
     - None in the outline: 50% is the specification's starting
       utilization. The floorplan document states the density over the
       rows, and placement runs at a target density of 0.78.
     - doc/floorplan.rst (Outline); run ``route_9`` (placement density and
       global route overflow)
   * - 18
     - Each unit's free area is short of its cells at 60%: the line state
       needs 74% of the rows east of the tags, the reorder buffer 88% of
       the record channel and the result strip, the miss table, fill
       engine and fetch master 71% of the west part. The line state and
       the reorder buffer spill into the tag area (72%).
     - serious
     - None beyond the macro arrangement: the placer's regions failed
       (run ``route_7``), so the spill is judged by the global route.
     - run ``route_9`` (no overflow at global route)
   * - 19
     - The data, record and tag channels hold 63 to 74% of their rows
       before hold repair; with the planned hold buffers (101 um2 a
       channel) they would reach 88 to 95%.
     - moderate
     - Open. The tree stage's hold repair and the ECO stage place what fits;
       the channels' densities after repair are recorded.
     - run ``route_9`` (hold after the tree, detailed placement)
   * - 20
     - The hit path from a tag macro to ``select.record`` takes 499 ps for
       compare and fan-out against the 350 ps budget, runs about 350 um
       to the channels under the notch and back, and misses by 8.9 ps with
       ideal clocks at placement.
     - serious
     - The tree stage repairs setup with a 40 ps margin on placement
       parasitics. The budget in the specification stays as the plan's;
       the routed figure is recorded.
     - run ``route_9`` (setup after the tree and at global route)
   * - 21
     - The record macros' write-data select for the walk is placed in the
       data channels, so fill data cross the inner corner twice; a global
       route of the placement overflowed by 308, 175 of it at the corner.
     - serious
     - Open in the arrangement. The flow's global route, with its layer
       adjustments and the tree in place, ends without overflow.
     - run ``route_9`` (global route overflow 0)
   * - 22
     - The 12 um strip holds 6,016 of 48,267 instances (12.5%), and
       legalizing with every cell free moved 23.8% of the instances,
       over the revision's 20%.
     - serious
     - The revision moves only the strip's cells and legalizes with the
       cells outside a window locked (doc/revision.rst).
     - ``make notch-check`` (moved share against 20%)
   * - 23
     - The revision's starting utilization is 55.8%, not about 54%.
     - moderate
     - None: the strip's area follows from the base's 50% and the west
       leg's height. The figure is reported against 54%.
     - ``make notch-check``
   * - 24
     - After the revision the last north pin stands 12.80 um from the new
       notch edge, inside the 16 um clearance.
     - minor
     - The clearance holds for ``base``, and the revision keeps every
       north pin in place, as required.
     - doc/floorplan.rst (Pins)
   * - 25
     - No outline meets the die area goal of 37,900 um2 at 50% with a
       notch of 23% or more; 32 miss-table entries instead of 48 would
       bring the cells to about 5,657 um2.
     - moderate
     - The goal stays open in ``signoff/pending``. The miss table keeps its
       48 entries (RTL freeze), which carry 57 M new-flow misses/s against
       37 M/s at 32.
     - ``signoff run`` (goals)
   * - 26
     - The west leg's widths in the derivation sum to 105.76 um, not the
       109.242 um of the inner corner.
     - minor
     - The derivation now gives the macros' positions as placed.
     - doc/floorplan.rst (Outline)
   * - 27
     - The west pin pitch is not the widest that fits the new edge.
     - minor
     - The pitches stay those of the committed pin order, as the document
       now says.
     - doc/floorplan.rst (Pins)
   * - 28
     - The clock targets (45 ps macro offset, 91 ps skew) together with
       the derate could take about 130 ps from the hit path.
     - serious
     - Open: the tree's figures on the final database are checked against
       the targets, and the hit path's slack is recorded.
     - ``make check-clock``; run ``route_9``
   * - 29
     - The macro offset allowed by the clock targets needs up to twice the
       50 ps of hold buffers planned at the macro inputs.
     - serious
     - Open: hold at the fast corner is repaired in the tree stage and the
       ECO stage; the channel densities after repair are recorded.
     - run ``route_9`` (hold at FF)
   * - 30
     - The clock tree's leaf buffers (at least 982 for eight flops a leaf)
       and gates are in no area budget: at least 270 um2, 63.5% of the
       rows.
     - moderate
     - Counted in the run's cell area and utilization.
     - run ``route_9``
   * - 31
     - The trunk cannot run straight north from the ``clk`` pin, which
       lies under a data macro.
     - minor
     - None needed: the trunk runs in the data channel beside the pin and
       takes the clock trunk rule on M4 to M7.
     - run ``route_9`` (trunk nets)
   * - 32
     - No clock latency or shifted port delay applies the port budgets
       from the mean arrival in the placement's constraints.
     - moderate
     - No fault: the constraints set the port delays from the mean
       arrival once the tree is built (``::clock_tree_built``); the
       placement's copy predates the tree.
     - ``signoff run`` (port budgets)
