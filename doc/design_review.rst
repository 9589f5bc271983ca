Design review
=============

The rows R1 to R14 are the plan's known faults as the PRAWN-MLA design review
lists them; the rows from C1 on are cases found while the specification, the
RTL and the layouts were made. Every run named below passes on the RTL at 64
lanes. Each finding below gives the
failing case, its severity, the fix now in the specification, and the test or
run that shows it. Test names are runs of the top-level testbench
(``tb/prawn_tb.sv``) unless another file is named. A run listed as planned
does not exist yet.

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
     - Ports close from the first synchronized reset stage. The logic
       resets one stage later.
     - ``test=reset_stream`` checks that no beat is accepted while rst_n or
       its stages are active.
   * - C2
     - A third Q segment, which the plan let wait for a query slot, blocked
       the T segment that would free the slot, and the engine hung.
     - Only the next pass's Q may run ahead. Any other segment out of turn
       is taken at full rate, discarded and reported in ERROR.SEQ.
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
     - Every per-pass register is copied at the pass's first T beat.
     - ``test=stream +case=sequence`` (writes during a pass).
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
