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
     - sign-off clocks check; in run ``route_5`` 3 of 805 port registers
       missed it (``invalidate.comparing``, 70.0 ps from the mean against
       45.5 ps at SS), listed in ``signoff/pending``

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
       entered only when ENABLE is set and the core is idle. Addresses are
       formed from the copy, and base writes are ignored while ENABLE is 1.
     - ``test=registers`` (base change with fetches pending),
       ``test=reg_reset``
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
