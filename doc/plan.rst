PRAWN-MLA plan
==============

PRAWN-MLA is the decode-attention engine of one 16-head group. The KV cache
keeps one compressed latent per token, 512 FP4 elements with an E8M0 scale
per 32 and a 64-element rotary key in block-scaled FP8, 2,704 bits in all.
The engine scores every cached token against the absorbed queries of 16
heads, keeps an online softmax, accumulates the weighted latents, normalizes
them and multiplies them by streamed up-projection weights. It is built in
ASAP7 for 1.11 GHz (901 ps) at SS, 0.63 V, 100 C. The ports, registers and
arithmetic are specified in the interface document; this plan gives the
structure, the schedule, the floorplan and the clocking that follow from
them.

Levels
------

===========  ===============  ============================================  ============================
level        module           instances                                     sign-off configuration
===========  ===============  ============================================  ============================
partition    ``prawn_slice``  ``u_slice_0`` SW, ``u_slice_1`` SE,           ``signoff/prawn_slice.toml``
                              ``u_slice_2`` NW, ``u_slice_3`` NE
top          ``prawn_mla``    spine logic flat, four slices as macros       ``signoff/prawn_mla.toml``
===========  ===============  ============================================  ============================

Slice i serves heads 4i to 4i+3. One hardened slice serves all four
placements. The clocks are ``clk`` (901 ps) and ``hclk`` (1,250 ps,
asynchronous), the modes ``func`` and ``shift``, the resets ``rst_n`` and
``hresetn``.

Units
-----

=====  ================  ================================================================
level  unit              function
=====  ================  ================================================================
spine  intake            segment order, pass bookkeeping, pass-start capture, backpressure
spine  quantizer         BF16 to block INT8, one block per two beats, onto ``ql_``
spine  tile buffer       TB0 to TB10, 64 token slots in four tiles of 16
spine  read scheduler    key and value block streams, the tile's latent scales
spine  broadcast         registered fan-out of ``bk_``, ``bv_``, ``ql_`` and ``cfg_`` to the slices
spine  output packing    ``ho_`` of the slices into 16-BF16 beats in head order
spine  control           AHB-Lite slave, register bridge, register bank, resets
slice  ingress           input registers behind the pins
slice  query store       QS0 to QS3: slots A and B, normalized latents
slice  score array       LANES lanes, FP32 scores, weight mode for up-projection
slice  softmax           m, l, exp2, p and alpha by tile, window registers
slice  value array       LANES lanes with a one-cycle partial loop
slice  merge             FP32 rescale-add into AB0 to AB7
slice  finalize          1/l, normalization, block INT8 into the query store
slice  slice registers   window decode and read data
=====  ================  ================================================================

Throughput
----------

``LANES`` (64 to 128) sets HPC = LANES / 32 heads scored per cycle. Every
cycle the score array takes one 32-element key block and the query blocks of
HPC heads. A token has 18 blocks, and each slice serves four heads, so a
token costs 18 x 4 / HPC cycles: 18 at 128 lanes and 36 at 64. All four
slices see the same key block, so this is the rate for all 16 heads.

Tokens are scored in pairs, block-interleaved (block b of the first token,
then of the second). One query-store read therefore serves two cycles, and
the free cycles of the query store take the next pass's queries and the
normalized latents. The interleave also gives each running FP32 score two
cycles between its additions.

A tile of 16 tokens takes 288 score cycles at 128 lanes. Its value sweep
takes 16 look-ahead cycles and 256 accumulate cycles, 272 in all, so the
score array sets the rate. The softmax of tile i and the value sweep of tile
i overlap the scoring of tile i+1. The tile buffer holds four tiles: one
being written, one scored, one swept and one spare that absorbs the softmax
latency. The cycle schedule that shows the score array never waits and the
intake keeps up at one token per 18 cycles is in the schedule document.

Planned size
------------

The slice is built with ``LANES = 64``, so a token takes 36 cycles, which
the throughput target allows (36 x 64 = 2,304). At 128 lanes the slice
synthesized to about 149,000 cells, and a full-size placement of that
netlist overflowed a fifth of the die on M2 to M6 at 66% utilization with
no setting that routed it (``runs/slice_fence_gap.rst``). The planned size is
therefore the measured one at 64 lanes:

============  ==================  =========================  =========================
level         plan's estimate     synthesis, measured        after routing
============  ==================  =========================  =========================
slice         150,000 cells       103,420 cells              123,172 cells
spine         56,000 cells        36,944 cells               --
engine        --                  450,624 cells              --
============  ==================  =========================  =========================

The routed slice count, without taps and fill, includes the clock tree,
8,770 hold buffers and the repair buffers of run d of
``runs/slice_route_fourth.rst`` after its ECO.

Memories
--------

=========  ====================  =====  =====  ===============================================
name       macro                 count  level  duty per 288-cycle tile at 128 lanes
=========  ====================  =====  =====  ===============================================
TB0-TB7    fakeram7_64x256       8      top    16 writes, 16 key reads, 32 value reads
TB8-TB9    fakeram7_64x256       2      top    16 writes, 16 key reads
TB10       fakeram7_64x256       1      top    16 writes, 16 key reads, 16 look-ahead reads
QS0-QS3    fakeram7_64x256       4      slice  one read per two cycles while scoring
AB0-AB7    fakeregfile_128x64    8      slice  four words read and four written a cycle
=========  ====================  =====  =====  ===============================================

The engine holds 59 macros: 11 at the top and 12 in each slice. Each sits
behind a wrapper (``prawn_sram_64x256``, ``prawn_regfile_128x64``) with the
project's own behavioural model, because the kit ships none with the right
ports.

Latent beat k of token slot t is stored in TB((k + t) mod 8). A value sweep
over the 16 tokens of one block then visits every latent SRAM twice instead
of one SRAM sixteen times. Tile-buffer priority is key reads, value reads,
then intake writes, which wait in a one-beat skid.

Value alignment
---------------

Each lane adds one scale-aligned product per cycle into its running partial,
a one-cycle loop. The alignment exponent of a head and block is the largest
sum of the token's block scale and the exponent of its softmax weight p. It
is found one block ahead, from the scales that the spine sends with each
value beat, and for block 0 in a 16-cycle look-ahead sweep at the start of
each tile. This keeps a token with p near 1 from being shifted out by a
token with negligible p and a larger scale.

Broadcast latency
-----------------

A tile-buffer read at cycle 0 reaches the spine's read register at 1, the
centre split at 2, the stage beside each slice at 3 and the slice's input
register at 4, one cycle inside the limit of five. Every slice port is
registered on both sides, so every boundary path is one flop-to-flop cycle
across the channel. The budgets that follow for all four placements are
derived in the budgets document.

Clocks, resets and test
-----------------------

``clk`` enters at the south edge and feeds the spine and the four slice
clock pins. ``hclk`` feeds only the AHB slave and its half of the register
bridge, which crosses with a request and acknowledge toggle pair through
two-flop synchronizers. All flops reset synchronously. Each raw reset passes
a two-flop synchronizer in its own domain and another in the other domain.
The stream ports and the AHB side's view of the main domain close from the
first synchronized stage and open only after every stage, including the
slices' own reset flops, has released. The reset lengths and the behaviour of
a reset of one domain alone are derived in the clocking document.

Each slice has a root clock gate at its clock pin, open only while the slice
has work. Only its reset and window receivers, its wake logic and the
softmax unit's window registers run on the free-running branch. The spine
raises a slice's ``wake`` at least two cycles before the first beat that it
sends there. The spine gates its intake, quantizer, broadcast and output
packing, and the tile-buffer SRAMs have ``ce`` low while idle. Every clock
gate is forced open by its domain's reset.

Mode ``shift`` holds ``scan_en`` at 1 and runs both clocks at 10 ns. Scan is
full, with chains of at most 500 flops, each in one clock domain and never
ending on a synchronizer's first stage. The slice plans chains of at most
450 flops so that the late change's flops can join them. Every chain has its
own ``scan_in`` and ``scan_out`` pin at the top.

Floorplan and power
-------------------

The slice is a 2:3 rectangle, long edge vertical and facing the spine, with
every pin on that edge, sized at 62% starting utilization. QS0 to QS3 stand
in a column on the west edge (in R0) with their pins facing the score array.
AB0 to AB7 stand in a row on the inner edge, with the merge between them and
the softmax unit's fence, which lies directly below the bank row and is
sized for 60% density so that the late change finds room. The score and
value arrays fill the outer half. The broadcast, query and clock pins sit on
the outer half of the pin edge beside those arrays, and the window, output,
status, reset and scan pins on the inner half beside the bank row, clear of
the fence (design review C8). The strip between the fence and the pin edge
holds no cells (C9). SRAMs are never turned by 90 degrees, because their M4 pins
would then cross the layer's direction.

At the top the spine is a vertical strip between two columns of slices, SW
R0, SE MY, NW MX and NE R180, so every slice's pin edge faces the spine and
its inner end faces the centre. The channel between the north and south
slices of a side is at most 12 um. The tile buffer stands in two SRAM
columns at the spine's centre, with the broadcast stages beside them. The
intake, quantizer, output packing and registers lie at the south end beside
the pins.

Slice signals and supplies use M1 to M6, top signals M1 to M7, and M8 and M9
carry only supplies. The 3% static drop is shared evenly, 1.5% in the slice
and 1.5% at the top (the floorplan document gives the reason). For the IR analysis each 64x256 SRAM counts 4 mW and each
128x64 register file 3 mW, which gives the bank row about 10.7 W/mm2, so the
slice's straps are denser over it. The top floorplan and its derived sizes
are in the floorplan document.

Late change
-----------

The slice window reserves one sink-logit word per head, which reads zero and
ignores writes. The window's registered strobe, address and data reach the
softmax unit, which decodes them itself and holds the pass's start values of
m and l. The merge's first-tile flag keeps the accumulators independent of
those start values. A later sink logit then changes only the softmax unit.
That change is planned below under Sink logit ECO.

RTL freeze
----------

The RTL is frozen at commit 538a02c, whose files under ``rtl/`` are those of
commit 59bd850, the RTL of the first routes and the first whole sign-off
runs. From there on a change under ``rtl/`` needs a reason from a sign-off
report, a review finding or a failing test, given in its commit message,
and the landing checks run the coverage check at both levels. The second
timing round of the slice (pipelined score tree and FP32 units) is held
back on branch wt-rtl until a floorplan routes it; its reason is the slice's
setup miss in sign-off.

One change has been made since, with its reason in its commit: the
quantizer's one-bit flags per element are packed vectors (commit 818bbd2),
since sign-off's register comparison of the top failed on the one-bit
unpacked arrays; the function is unchanged. The timing round without its
score array changes was tried on the landed floorplan and stopped in the
global route (``runs/slice_rtl_timing_second.rst``), so it stays out.

A fourth round (``runs/slice_rtl_timing_fourth.rst``) restructured the FP32
adder and multiplier within their latencies, each proved equivalent to its
frozen form, and took in the softmax and merge changes of the third round.
It placed the slice at -115.3 ps against -239.0 ps, but detailed routing
then left 3,279 violations against 2,156, and the slice already meets setup
at sign-off on the frozen RTL, so the round is held back on branch rtl6.
Since commit 2cb80e9 the slice's placement repairs setup on its estimates
before and after legalization, and the frozen RTL places at +20.7 ps
(``runs/slice_place_repair.rst``).

Sink logit ECO
--------------

The sink logit (SINK[h] and the section Sink logit of the interface
document) enters the frozen slice as an ECO in ``u_attend.u_softmax``. The
RTL change is a patch to ``prawn_softmax.sv`` in ``eco/``, applied to a copy
of the frozen RTL. The patched unit is synthesized and brought into the
routed slice by a scripted ECO stage that locks every unchanged cell. The
configurations ``prawn_slice_eco`` and ``prawn_mla_eco`` sign off the result
under the same limits, and one ECO database serves all four instances. The
top's RTL and its own cells do not change.

The new and changed registers are clock-gated as the frozen slice's are, but
with one gate for each enable, since synthesis splits an enable over gates
of six or seven registers. Each gate drives groups of at most eight registers
through clock buffers placed at their centres, taps the tree one level above
a leaf where the unit's own gates sit, and is sized until its loads' slew is
within 60 ps at SS; new registers without a gate get leaf buffers of their
own in the same way (``runs/slice_eco_clock_gates.rst``).

The four sink registers sit on the free-running branch beside SCALE and are
written from window words 4 to 7. At the pass start the unit copies them
into its tile-maximum registers (``tile_max``), which the p engine rewrites
before every tile's ceiling, so no separate pass copy is needed. A sink
write in the cycle of the pass start is taken first, as for SCALE.

One cycle after the pass start every decision reads the copies in
``tile_max`` and never the sink registers, so a write that met the pass
start is seen in full. A copy whose exponent is below 255 gives its head
start values, a copy of +inf or NaN sets the head's flag in the cycle that
SCALE's test does, and -inf leaves the head at the -inf and +0 set at the
pass start. If any head gets start values, the p engine runs a prologue
before the pass's first tile. The existing ceiling and raise states give m0
of all four heads, and a new state (the eighth code of the state register)
then feeds ``add(sink, -m0)`` of one head a cycle to the shared adder, the
exp2 unit gives pm and xi, and eight cycles after its operands m and l of
the head take m0 and ``pm x 2^(xi - 15)``, formed by wiring pm into the
significand. The prologue ends 16 cycles after the pass start. The first
tile cannot start before then, since the p engine starts a tile only from
its idle state, and the unit reports busy from the decision on, so the
slice's clock gate stays open. With all four sinks at -inf the prologue does
not run and nothing else changes, so the unit keeps the frozen schedule
cycle for cycle.

==================  =====  =====  ======  ================================================
register            flops  clock  reset   function
==================  =====  =====  ======  ================================================
sink                128    clk    -inf    SINK of local heads 0 to 3
prologue            1      gclk   0       the ceiling states work on the sinks
operand selects     4      gclk   0       one-hot head, the adder takes sink and -m0
start loads         4      gclk   0       m and l of one head take m0 and l0
==================  =====  =====  ======  ================================================

The change adds 137 flops to each slice (548 in the engine). ``tile_max``
keeps no reset, because the pass start loads it before any use, and the
decision one cycle later is qualified by the reset flag of SCALE's test. The
window read data keeps its 32 flops.

Read path
~~~~~~~~~

Read-back needs no change outside the softmax unit. The AHB slave accepts
the words 0x140 to 0x17C. The register bank (``prawn_regs``) sends a SINK[h]
access to slice h/4 alone, as window word 4 + h mod 4, and returns that
slice's read data. The slice's window logic (``prawn_slice_regs``) already
answers words 4 to 7 with the softmax unit's read data, which the frozen
unit holds at 0. The ECO widens the unit's read select from SCALE alone to
SCALE and the four sinks. The read data register and the five-cycle answer
stay as they are.

Changed logic
~~~~~~~~~~~~~

Every changed cone lies in ``u_attend.u_softmax``:

* the window decode, with write enables for words 4 to 7 and a five-way read
  select;
* the input of ``tile_max``, which takes the sinks at the pass start;
* the pass-start flags, with the +inf and NaN test of each sink;
* the p engine's sequence, with the prologue state and its start condition,
  and the unit's busy;
* the epilogue's operand select, whose early leg (beside m and -m_new) takes
  the sink and its negated ceiling, and the adder's operand select, which
  passes that leg in the prologue state;
* the inputs of m and l, with m0 and l0 as a third source.

The score queue, the tile statistics, the multiplier, the exp2 unit, the tile
sums, the epilogue and the p buffers keep their logic, as does every other
unit of the slice.

Scan and clocks
~~~~~~~~~~~~~~~

The slice's 64 chains hold 431 or 432 flops. The new flops are placed in the
softmax fence as scan flops and stitched into chains that pass through the
fence, at most 50 to a chain (three chains of 45, for example), so no chain
exceeds 482 flops against the limit of 500. The chain count, the scan ports
and their order do not change, and every chain stays on ``clk``.

The free-running branch now holds about 140 flops (the ingress's window,
wake and reset receivers, the window read data of ``prawn_slice_regs``, and
SCALE with its read data), and the sink registers about double it. The ECO
adds the leaf buffers that this needs on that branch. The sink registers are
written through an enable (the decoded write, held open by reset), from
which synthesis infers clock gates on that branch as it does for SCALE, so
they are clocked only when written. A gate instantiated in the RTL would
need the scan enable, which the softmax unit does not receive, and a new
port would change ``prawn_attend`` and ``prawn_slice``.

Timing
~~~~~~

Every new path is a short select between registers, and none passes through
an FP32 operator, whose stage boundaries stay where they are.

=========================================================  ================================================
path                                                       logic
=========================================================  ================================================
window receivers to the sink registers                     word decode and a 2:1 select, as for SCALE
sink registers to the window read data                     5:1 select
sink registers and window data to ``tile_max``             write bypass and capture select
``tile_max`` to the flags                                  exponent and fraction tests, as for SCALE
``tile_max`` to the state, the prologue flag and busy      four exponent tests and their OR
``tile_max`` and the ceiling to the adder's operands       one-hot head select and sign change
exp2 result to l                                           exponent 126 or 127 and a 3:1 select
ceiling to m                                               3:1 select
=========================================================  ================================================

Each is a few cell levels against the 901 ps clock less 30 ps of
uncertainty. The risk is wire length rather than depth. In the frozen unit
the state register drove the adder's 32-bit operand selects over 210 to
470 um, and those paths placed at up to -218.4 ps before setup repair
(``runs/slice_rtl_timing_third.rst``). The new selects and loads therefore
come from flops of their own, set a cycle ahead, and the state register
drives none of the new selects. The sink operands join the epilogue's early
leg, so the latest input of the operand registers (the scaled l of the
epilogue) passes no new select. The paths from the free-running sink
registers into gated flops are of the kind that SCALE's pass copy already
has. The frozen slice meets setup by 8.2 ps and hold by 8.7 ps in sign-off's
slack check, on a layout that still has router violations
(``runs/signoff_fifth.rst``), so the ECO stage's setup and hold
repair runs on the changed database, and sign-off judges both levels, the
top on the new slice views.

What stays identical
~~~~~~~~~~~~~~~~~~~~

* The outline (172.8 x 258.12 um), the pins (names, shapes, edge and order),
  the port budgets, the macros and their places, the softmax fence and the
  power grid.
* Every cell outside the changed cones, locked in place. Only new and resized
  cells take free sites, and the fence, sized for 60% density, has room for
  them.
* The chain count and the scan ports, and the top's RTL and cells.
* With every SINK at -inf, the outputs, flags and cycle schedule of the
  engine. Only the read value of SINK changes, from 0 to 0xFF800000.

The ECO's ``[frozen]`` table keeps the ports, pins, pin order and outline.
Its figures (cells added, removed, resized and moved) give the changed-cell
list, which may hold cells outside ``u_attend.u_softmax`` only as buffers and
resized cells of the repair. Equivalence proves the ECO netlist against the
patched RTL.

Checks
~~~~~~

The model and bench changes are patches in ``eco/`` beside the RTL patch and
are applied to the same copy, so the frozen build keeps its own bench.

* The reference model takes SINK[h] as a register with its pass copy and
  forms the start values of the interface document.
* A bench case covers each row of the interface's outcome table, reads of
  SINK for heads of all four slices, writes during a pass, SINK writes beside
  SCALE writes, and both resets.
* The frozen comparison runs every existing case on the ECO build with SINK
  at reset and compares output beats and STATUS with the frozen build. The
  expected SINK reads of the cases and of ``test=registers`` change from 0 to
  0xFF800000, and on the ECO build ``test=registers`` writes only -inf to
  SINK during traffic, so its results stay those of the frozen model.
* The scan shift runs through every chain of the ECO database.
* The project's own checks of ``make signoff`` run on the ECO levels as on
  the others: the four-state reset simulation on the patched RTL, the SLVT
  share, the floorplan and scan check (chains of up to 482 flops), idle
  power against its limit of 15%, and flat timing across both levels on the
  new slice views.

Pass-start copy in the slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice copies SCALE, and after the ECO the sinks, when the pass start
arrives on ``ql_``, not when the first T beat is accepted. The beat leaves the
intake's queue two cycles after its acceptance at the earliest, and the pass
start then passes five quantizer stages, the quantizer's output register,
the centre split, the stage beside the slice and the slice's input register,
so the copy is taken 11 cycles after the acceptance. A window write reaches
the softmax unit three cycles after the register bank takes it. A SCALE or
SINK write that the bank takes up to eight cycles after the acceptance, or
later while the beat waits in the intake's queue for a free tile or output
slot, is therefore used by the pass that has just started. OUT_ROWS is
sampled one cycle after the acceptance and is not affected. The interface
states the rule at the ports (section Pass start), with the span from the
first T beat to the pass's first output beat left to either pass. The ECO
keeps SINK on the same copy as SCALE, so both behave alike. Copying at the
beat would need the spine to hold window writes from a first T beat's
acceptance until its pass start has reached the slices, which the frozen top
does not allow.
