Design review
=============

The rows R1 to R14 are the plan's known faults as the PRAWN-MLA design review
lists them; the rows C1 to C11 are cases found while the specification, the
RTL and the layouts were made. Every run named below passes on the RTL at 64
lanes. Each finding below gives the
failing case, its severity, the fix now in the specification, and the test or
run that shows it. Test names are runs of the top-level testbench
(``tb/prawn_tb.sv``) unless another file is named. A run listed as planned
does not exist yet.

Rows C12 to C19 come from a review of the sink logit change (the interface's
section Sink logit and the plan's section Sink logit ECO) made before its
patch was written. The documents were worked through case by case, and the
frozen RTL and the reference model were read to check their claims. Nothing
was simulated for them before the patch. Their fix column gives the change
now made in the interface document, the plan or ``eco/rtl.patch``, and the
tests that they name are planned unless ``runs/sink_bench.rst`` gives a
run.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - id
     - failing case
     - fix
     - covered by
   * - R1
     - TB10 was needed on all 256 value cycles of a tile, plus 16 key reads
       and 16 writes, so one lost cycle gave 18.06 cycles a token and a
       starved intake about 26.
     - The value stream reads TB10 only in the look-ahead sweep of each tile
       and holds the tile's 256 latent scales in the read scheduler. TB10 is
       busy 48 of 288 cycles.
     - Cycle schedule in ``doc/schedule.rst``; ``test=workload`` prints
       ``FIGURE token_cycles``.
   * - R2
     - Blocks 2k and 2k+1 of all 16 tokens sat in one SRAM, so the value
       sweep held TBk for 32 cycles and the intake managed about one token
       a tile.
     - Latent beat k of slot t is stored in TB((k + t) mod 8). Priority is
       key reads, value reads, then writes, with a one-beat write skid.
     - ``test=workload`` (source always valid) and ``test=backpressure``
       (random gaps).
   * - R3
     - A synchronous reset never reached flops behind a closed clock gate,
       so slice state and the spine's gated units stayed unknown.
     - Every clock-gate enable is forced on by its domain's synchronized
       reset. The slice's reset receivers are on the free-running branch.
     - Four-state reset simulation ``scripts/xcheck_reset.sh``; resets from
       a random traffic state in ``test=reset_min``.
   * - R4
     - The toggle bridge replayed a write after rst_n alone, or performed an
       access nobody issued after hresetn alone.
     - Either reset resets both halves of the bridge. A cut access ends with
       ERROR and is never performed.
     - ``test=reset_ahb`` and ``test=reset_sweep`` sweep the reset over every
       hclk cycle of one access and read back.
   * - R5
     - Empty slots of the last tile set the running maximum, giving NaN or
       0/0 for 15 of 16 context lengths.
     - Empty slots and the bubble partner of an odd last token get
       s2 = -inf and p = 0, and their value add is forced to zero.
     - ``test=stream +case=passes`` (N = 1, 17, 40, 63 and odd N); ``test=stream +case=special``
       (stale huge and NaN-scale keys in the buffer).
   * - R6
     - The merge read the previous pass's accumulators on the first tile,
       so Inf, NaN or stale values leaked into the result.
     - A first-tile flag makes the merge write the partial without reading
       the banks.
     - ``test=stream +case=special`` (an overflowing pass followed by a clean pass).
   * - R7
     - The spine had no path from its M6 straps to the M8 mesh.
     - M7 straps cover the whole top, slotted for the south-edge pins.
     - Top power grid in ``flow/prawn_mla``; sign-off grid and ir at the top
       (planned, first full pass).
   * - R8
     - Four QS SRAMs need about 197 um of height, more than a small 2:3
       slice gives.
     - Below about 7,600 um2 of cells the QS SRAMs stand as two columns of
       two at the outer corner.
     - Slice floorplan script and ``scripts/check_floorplan.py`` in CI.
   * - R9
     - in_ready stayed high while the intake reset, so a beat was accepted
       as its logic reset.
     - Ports close one clk edge after the first synchronized reset stage,
       and the logic resets one edge after that.
     - ``test=reset_stream`` checks that no beat is accepted while rst_n or
       its stages are active.
   * - C2
     - A third Q segment, which the plan let wait for a query slot, blocked
       the T segment that would free the slot, and the engine hung.
     - Only the next pass's Q may run ahead. Any other segment out of turn
       is discarded and reported in ERROR.SEQ (PRAWN-MLA interface, section
       Segment order).
     - ``test=stream +case=sequence``.
   * - C3
     - An AHB access just after hresetn rose was accepted while the slave's
       synchronized reset was still active, and was lost but answered OKAY.
     - The address phase is captured in flops the synchronized reset does
       not hold, and the access waits with hreadyout low until the reset
       releases.
     - ``test=reset_ahb`` (access in the first hclk cycle after reset).
   * - C4
     - The stream ports reopened at the first synchronizer stage's release,
       before the intake and slices left reset, so the first Q beat was lost.
     - The ports stay closed until every reset stage has released, the
       slices' own reset flops included.
     - ``test=reset_stream`` (first beat presented while rst_n rises).
   * - C12
     - SINK[4] to SINK[7] hold -inf and a write of 3.0 (0x40400000) to
       SINK[5] meets the pass start in one cycle at slice 1. The interface
       orders the write first, so head 5 starts the pass at m0 = 3 and
       l0 = 1.0. The plan takes the sinks into ``tile_max`` through a write
       bypass, but starts the prologue from a test of the sink registers
       without that bypass. The prologue does not run, head 5 starts at -inf
       and +0, and the 3.0 in ``tile_max`` is never used. A write of -inf over
       a finite sink in that cycle runs the prologue on a copy of -inf, and
       the plan does not say from which value each head's load is chosen.
     - Done in the plan and the patch. The prologue condition, each head's
       load of m0 and l0 and the test for +inf and NaN all read the captured
       copy in ``tile_max``, one cycle after the pass start, and the timing
       table has no path from the sink registers to the prologue flag.
     - Planned: ``tb/unit/prawn_slice_tb.sv`` with a window write in the
       cycle of the pass start, in both directions and for each local head;
       ``test=stream +case=sequence`` with SINK writes swept across the first
       T beat (C13).
   * - C13
     - SINK[5] holds -inf and the first T beat of pass 2 is accepted in clk
       cycle t. The register bank takes a write of 3.0 to SINK[5] at t+4,
       before its OKAY. The slices copy the per-pass registers when the pass
       start arrives on ``ql_``, at t+11 or later, so pass 2 uses 3.0, while
       the interface (Pass start) copies at the beat and applies the write
       from pass 3. With ``out_ready`` low the beat waits in the intake's
       queue for an output slot, and a write taken hundreds of cycles after
       the acceptance still reaches pass 2. An OUT_ROWS write followed by a
       SINK[0] write, both taken in that span, gives a pass with the new sink
       and the old OUT_ROWS, against the interface's rule that a pass start
       between two writes takes the first and not the second. C5 names
       ``test=stream +case=sequence``, but no case writes in that span.
     - Done in the interface (Pass start, register notes) and the plan.
       Copying at the beat needs the spine to hold window writes until the
       pass start has reached the slices, which the frozen top does not
       allow, so the interface states the rule that holds at the ports. A
       SCALE or SINK write whose OKAY comes before the first T beat of a pass
       is accepted applies to that pass, one whose address phase starts after
       the pass's first output beat applies from the next pass, and one in
       between is taken by either, alike in every slice. Bus order is kept
       and OUT_ROWS is copied at the beat. C5 is corrected to match.
     - Planned: ``test=stream +case=sequence`` with SCALE, SINK and OUT_ROWS
       writes whose address phase is swept in hclk steps across the first T
       beat, and again with ``out_ready`` held low. The expected results take
       the old or the new value only inside the span.

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - id
     - failing case
     - fix
     - covered by
   * - R10
     - alpha and E_b had no per-tile path to the merge, so a block could be
       merged with the next tile's alpha.
     - alpha is double-buffered by tile with p and reaches the merge with
       its tile.
     - ``test=stream +case=special`` (maximum rising on every tile).
   * - R11
     - A gated slice missed the first broadcast beat, since ``bk_``, ``bv_`` and ``ql_``
       have no ready.
     - The spine raises wake two cycles before the first beat and holds it
       for the phase.
     - ``test=stream +case=overlap`` (back-to-back passes) and the W phase of every run.
   * - R12
     - The sink write path lay outside the softmax unit.
     - The window's registered strobe, address and data reach the softmax,
       which decodes SCALE and the reserved words.
     - The late change's frozen comparison (planned).
   * - R13
     - An integer m could not hold the range of FP32 scores.
     - m is an integer-valued FP32 number, differences are formed in FP32.
     - ``test=stream +case=special`` (scores near -176,000 and near 2^100).
   * - R14
     - The bank row draws about 10.7 W/mm2 by the IR rule.
     - Denser slice straps over the banks.
     - Sign-off ir of the slice: 1.30% on VDD and 1.43% on VSS against 1.0%,
       open (``runs/signoff_first.rst``); the top's ir did not run.
   * - C1
     - Aligning values by the largest scale alone lost a token with p near
       1 when a token with negligible p had a larger scale.
     - The alignment exponent of each head and block is the largest sum of
       the scale and the exponent of p, found in a look-ahead sweep.
     - ``model/test_model.py`` and ``test=stream +case=special``.
   * - C5
     - Writes of OUT_ROWS or SCALE during a pass changed it half way, so
       intake and output packing disagreed.
     - OUT_ROWS and the spine's per-pass registers are copied at the pass's
       first T beat, SCALE and SINK by the rule of the interface's Pass start
       (C13).
     - ``test=stream +case=sequence`` (writes during a pass); the span of C13
       is planned.
   * - C6
     - With a random power-up state and ``ahb_hready`` wired to the slave's
       own ``ahb_hreadyout``, the address-phase flops that no reset holds can
       start high, keep ``ahb_hreadyout`` low through hresetn and then perform
       an access nobody issued.
     - No design change. The interface requires ``ahb_hready`` high and the
       bus idle while hresetn is low, as an AHB-Lite interconnect's default
       slave provides. The weakness stays listed here.
     - ``scripts/xcheck_reset.sh``; the testbench drives ``ahb_hready`` high
       during hresetn.
   * - C7
     - The read scheduler held the second block of a latent beat in its read
       register, so that block reached the slice six cycles after its SRAM
       read, beyond the five-cycle broadcast limit.
     - Each latent beat is read again for its second block. TB0 to TB7 stay
       well inside their budget.
     - ``tb/unit/prawn_spine_tb.sv`` checks that every block at a slice input
       left an SRAM read exactly four edges earlier.
   * - C8
     - With the broadcast, query and clock pins on the slice's inner half and
       the score and value arrays below the softmax fence, every broadcast bit
       ran the length of the slice beside the fence, and the merge's 1,650
       wires to the value array shared the same strip. The first global route
       of the slice used 71% of M2 to M6 with 140,000 tracks over capacity.
     - The broadcast, query and clock pins move to the outer half, beside the
       arrays that read them, and the window, output and status pins to the
       inner half beside the banks, the finalize unit and the softmax. The
       stage beside each slice moves with them, about 130 um further from the
       spine's centre, within the broadcast's fourth cycle.
     - ``runs/slice_route_first.rst`` (global route with no overflow);
       ``scripts/check_floorplan.py`` holds the pins to their half; the five
       cycle limit by ``tb/unit/prawn_spine_tb.sv`` and the top's flat timing.
   * - C9
     - The slice's first detailed routes kept 6,936 violations. Two thirds lay
       in the 10 um strip between the softmax fence and the pin edge, where
       the placer had packed merge and value cells that link the banks above
       the fence with the value array below it. Another 900 lay at the pins of
       three banks whose pin column an M5 track crossed: a via dropped there
       came within the end-of-line rule of the banks' own M4 supply bars.
     - The strip beside the fence takes no cells, and the inner pin group
       stays above the fence, beside the bank row, so the wires between banks
       and arrays spread over the fence (2,637 violations left). Moving each
       bank so that its pin column lies halfway between two M5 tracks cleared
       the banks' pins, but the placement that followed from the moved banks
       left more violations elsewhere, so the banks stay where they were and
       their pins remain open.
     - ``runs/slice_route_second.rst``; ``make prawn_slice-route-check``.
   * - C10
     - The slices' clock pins hung on the top tree's first net, which ran
       about 1,100 um to the four pins behind one buffer: 0.86 ns of slew at
       the pins and 246 ps of clock slew at TT at the spine registers on the
       same net. The scan ports and ``in_valid`` met logic with no buffer,
       and no flow step repaired hold on the top's shift paths.
     - Each slice pin gets a buffered branch from beside the clock port,
       padded until the four arrive together, and the register tree's root
       is delayed until the spine's registers meet the slices' registers
       (``flow/prawn_mla/slice_clock.tcl``). Every port without a buffer gets
       one (``flow/prawn_mla/port_buffers.tcl``). The flow reads the top's
       constraints with the scan enable free.
     - ``runs/top_clock_branches.rst``; sign-off's clocks, electrical and
       slack checks of the top.
   * - C11
     - The slice's input registers sit in one column between the score and
       value arrays, and the hold repair of their input paths (about 30 ps
       each, since the input delay counts from the mean clock arrival with
       no credit for the common clock path) put some 1,300 buffers in a
       10 x 40 um area, at 95 to 99% utilization, where the router leaves
       most of its violations.
     - Open. Lower hold margins and a 20 ps credit for the spine register's
       clock-to-output took out about a fifth of the hold buffers, but the
       router's count stayed within its run-to-run spread
       (``runs/slice_route_third.rst``).
     - ``make prawn_slice-route-check``.
   * - C14
     - ``test=registers`` writes 1.0 (0x3F800000) to a random SINK[h] during
       the traffic of case small and checks the results against the model.
       On the ECO build each such write changes head h from the next pass, or
       from the current pass inside the span of C13, so the case fails
       depending on the seed. The plan's frozen comparison runs every
       existing case with SINK at its reset value, which this case does not
       keep. The plan does not say where the bench and model changes go,
       although the frozen build must still pass its own bench, in which
       ``test=registers`` and ``model/test_model.py`` expect a written SINK
       to read 0.
     - Done in ``eco/tb.patch`` and the plan's Checks. The bench and model
       changes are patches in ``eco/`` applied to the same copy as the RTL
       patch. The ECO bench keeps a shadow of every SINK, and
       ``test=registers`` writes only -inf to SINK during traffic, so the
       frozen comparison holds. Modelling the span of C13 is open.
     - Planned: ``test=registers`` on both builds with several seeds; the
       frozen comparison.
   * - C15
     - SINK[0] is 0x7F7FFFFF, so m0 = 2^128 - 2^104, and head 0 has a token
       at s2 = -2^104. ``x = add(s2, -m0)`` rounds to 2^128 and overflows,
       so by Invalid results, by the model and by the RTL's overflow flag
       head 0 is invalid and its results are 0x7FC0. The Sink logit table's
       row for a sink above every s2 says that the flag stays clear and the
       results are +0. SINK[0] at 2^127 (0x7F000000) with s2 = -2^127 fails
       the same way.
     - Done in the interface. The row names the exception: a token whose x
       overflows (s2 at or below -2^103 against the largest sink) sets the
       head's flag as under Invalid results.
     - Planned: ``test=stream +case=special`` with SINK[0] = 0x7F7FFFFF and a
       token at s2 = -2^104 (flag, 0x7FC0) and at -2^102 (no flag, +0).
   * - C16
     - For an N = 0 pass with a finite sink the table gives +0 results
       without a flag and, in the same row, unspecified results. With a NaN
       or +inf sink on an N = 0 pass neither STATUS[16+h] nor ERROR.NAN is
       specified. The plan sets the head's flag at the pass start, so the patched
       RTL would show 1, while the model marks the pass unspecified with every
       flag clear. The row for an all-empty tile after full tiles describes a
       tile that no pass has, because N tokens make ceil(N/16) tiles and the
       last one holds a token.
     - Done in the interface. The results, STATUS[31:16] and ERROR.NAN of an
       N = 0 pass with a sink other than -inf are unspecified. The claim of
       +0 results and the row for an all-empty tile are gone.
     - Planned: ``test=stream +case=passes`` with N = 0 and SINK[h] at NaN,
       checking only what the interface then names (ERROR.FORMAT, the number
       of result beats, PASS_COUNT).
   * - C17
     - hresetn is asserted after the register bank has taken a write to
       SINK[15] but before the response reaches the slave, so the access is
       cut while the write stands. The interface says that hresetn leaves
       SINK unchanged and that a cut access is never performed later, but not
       whether a cut write was performed. ``test=reset_sweep`` and
       ``test=reset_ahb`` cut only SCALE writes, and their check knows only
       the reset values of SCALE and OUT_ROWS. A SINK write goes to one slice
       and resets to 0xFF800000.
     - Done in the interface (Resets). A write cut by hresetn leaves the
       register at its old or its new value and the passes after it use the
       value read back, and rst_n leaves 0xFF800000.
     - Planned: ``test=reset_sweep`` and ``test=reset_ahb`` on SINK[15]
       besides SCALE, with head 15 of the next pass checked against the value
       read back.
   * - C18
     - The plan keeps the 128 sink flops of each slice (512 in the engine)
       on the free-running branch without a clock gate, holding their value
       through a feedback select, so they are clocked in every idle cycle.
       The requirements ask for clock gating throughout and place most idle
       power in the slice clock trees, and the plan gives no idle figure for
       the ECO build.
     - Done in the plan and the patch, in the closest form. A gate
       instantiated in the softmax unit would need the scan enable, a new
       port of ``prawn_attend`` and ``prawn_slice``. The sink registers are
       written through an enable (the decoded write, held open by reset), and
       synthesis of the patched slice puts all 128 behind clock gates that it
       infers on the free-running branch, as for SCALE.
     - Planned: ``make idle-power`` on the ECO database against the limit of
       15%; the synthesis clock-gating report of the patched unit shows no
       ungated new flop.
   * - C19
     - The plan's checks of the ECO build are the model, the bench cases, the
       frozen comparison and the scan shift. They leave out the project's
       own checks that sign-off does not make and that ``make signoff`` runs
       on every level, ECOs included: the four-state reset simulation (the
       prologue flag, operand selects and start loads have no stated reset,
       and ``tile_max`` has none), the SLVT share, the floorplan and scan
       check with chains of up to 482 flops, idle power, and flat timing
       across both levels on the new slice views.
     - Done in the plan. Its Checks list each of them on the ECO database,
       and its flop table gives the reset of every new flop and why
       ``tile_max`` needs none.
     - Planned: ``scripts/xcheck_reset.sh`` on the patched RTL; the ECO
       levels in ``make signoff``.

Sink logit cases without a fault
--------------------------------

The following were worked through the documents and the frozen RTL without a
fault. A SINK[h] access reaches slice h/4 alone as word 4 + h mod 4, and the
AHB slave, the register bank and the slice's window logic already pass words
4 to 7, so one database serves all four slices and needs no slice number.
Window writes and pass starts take the same number of stages to every slice,
so one SCALE write is taken by the same pass in all four. A pass start
reaches the slices before the first key block, and a tile is complete only
after its 288 key blocks, so the prologue of about 16 cycles ends before the
first tile can start. It needs no back-pressure, the score queue's bound
holds, and the cycle per token is unchanged. A slice whose sinks are all
-inf keeps the frozen schedule. The p engine is idle at every pass start,
because W beats leave the intake only once the normalized latents are ready,
after the last tile, and the next pass's T beat leaves after the last W
beat. The start values for +0, -0, subnormal and integer sinks, and for
sinks of 2^23 or more, follow from the ceiling stage as the interface gives
them, and an alpha below -256 from a sink of -2^127 or -0x7F7FFFFF
flushes l0 in the RTL as the exact integer does in the model. rst_n sets
every SINK to -inf and hresetn does not reach the slices.
