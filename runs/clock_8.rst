=================================================================
Run clock_8: branch points on the macros and branch buffers moved
=================================================================

Route_23's final database put its latest registers 410.6 ps after the
clock port at SS (extracted), against 400 ps, with a register spread of
111.7 ps. This trial reads why and compares four trees of the tree stage
(``make cts``, 8 threads, each in a copy of a build folder whose earlier
stages its stamps kept). Timing rests on the typical-only SRAM views and
is an estimate.

Cause
=====

``openroad`` on route_23's ``6_final.odb`` with sign-off's SS parasitics,
the clock path of the latest register:

::

  select.record[255] SDFHx1 (107,124) @411 < clkbuf_leaf_18_select.record_clock BUFx12f (107,120) @410
    < wire11967 BUFx16f (56,33) @336 < clkbuf_3_3__f_select.record_clock BUFx24 (80,2) @291
    < clkbuf_2_1_0_select.record_clock BUFx24 (94,7) @262 < clkbuf_0_select.record_clock BUFx24 (96,61) @216
    < select.record_gate.gate ICGx5 (97,63) @190

The tree builder keeps its branch points off the macros. The record
register's gate has 272 registers from x 53 to 176 um and y 1 to 125 um,
in the data channels and the south strip, and the point of the branch
that serves its 22 registers at y 58 to 125 um came to rest at y 2 um,
below data way 2; the builder's own long-wire repair then put a repeater
(``wire11967``) at y 33 um. That branch took 120 ps from the gate's level-2
buffer to the registers, and the same gate's earliest registers arrived at
299 ps: the whole of the register spread lay within this one gate. The
branch buffers next to it served registers across the macro pair from
them in the same way (``clkbuf_3_2__f`` at x 94 um for registers at x 53
to 56 um).

Trees
=====

``scripts/analysis/clock_tree.tcl`` at SS with ``CLOCK_RC_SCALE="1.30
1.22"`` on each ``4_cts.odb``. On route_23's tree this model read a
spread of 113.3 ps, against 111.7 ps extracted at sign-off; its insertion
delays read about 55 ps above the extracted ones.

- A: route_23's tree (commit 14e12de).
- B: route_23's placement, the builder run with
  ``-no_obstruction_aware``, no other change.
- C: route_23's placement, branch buffers over 40 um from the centre of
  their loads tried at the nearest free row place to it and kept where the
  latest register below them came 5 ps or more earlier (FLW-0169), and a
  register over 40 um from its leaf buffer given its own buffer; the
  builder as in A.
- D: the placement of commit 46218ad (south strip at 50%), FLW-0169 and
  far leaf registers at 55 um; the builder as in A.
- E: as D, with ``-no_obstruction_aware``: the tree of commit 46218ad.

.. list-table::
   :header-rows: 1

   * - figure, SS, scaled wires
     - A
     - B
     - C
     - D
     - E
   * - registers, earliest / mean / latest (ps)
     - 353.3 / 391.6 / 466.6
     - 337.2 / 376.7 / 433.6
     - 353.3 / 389.8 / 445.2
     - 317.9 / 362.5 / 431.4
     - 324.1 / 361.4 / 425.7
   * - registers' spread (ps)
     - 113.3
     - 96.4
     - 91.9
     - 113.5
     - 101.7
   * - record register's spread (ps)
     - 113.3
     - 38.8
     - 91.9
     - 37.0
     - 44.5
   * - free registers' spread (ps)
     - 85.1
     - 81.7
     - 79.4
     - 84.7
     - 92.0
   * - port registers off the mean (ps), beyond 45.5 ps
     - -26.5 to +47.3, 1
     - -18.1 to +55.4, 2
     - -24.7 to +38.7, 0
     - -33.2 to +65.2, 3
     - -29.5 to +56.5, 4
   * - clock pin slew, worst (ps)
     - 48.7
     - 48.7
     - 39.0
     - 42.1
     - 39.9
   * - branch buffers moved (FLW-0169)
     - `-`
     - `-`
     - 11 of 20
     - 25 of 36
     - 6 of 11
   * - hold buffers of the tree stage
     - 2,723
     - 1,458
     - 2,785
     - 1,376
     - 152 (hold -28.7 ps left)

In C the branch of ``wire11967`` moved and its registers came 31 ps
earlier, but its driver ``clkbuf_3_3__f`` at y 2 um stayed: moved alone it
did not gain 5 ps, since its own input wire then grew as much. With the
builder's points free to fall on the macros (B, E) that branch is built
where its registers are, and the record register's spread fell to 39 to
45 ps. In E the tree stage's hold repair stopped at -28.7 ps on scan
inputs whose chain runs from an early miss-table register to a late fill
register (85 ps of clock skew at FF between them), leaving them to the
global route's hold mending. The free registers' own spread (80 to 92 ps)
is now the larger part of the register skew.

FLW-0169 took 18 minutes in C and about as long in D, since it times the
whole design once for each buffer that it tries.

E's tree went into the flow at 46218ad and is the tree of run route_24.
Not run on trees B to D: global route, detailed route and sign-off.
