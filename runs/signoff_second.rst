Second whole sign-off runs
==========================

The layouts of the first whole runs were rebuilt on this machine from commit
59bd850 (the slice, 6,936 router violations) and from commit fb950f0 with
the path fix of ccf1ead (the top, on views of that routed slice), and
``signoff run`` was started whole on each with ``-j 2``.

* ``slice_whole_1`` (slice, started at 59bd850) ran for 2 h 20 min and was
  then ended by the kernel's out-of-memory killer while the top's run and
  several layout runs shared the machine. It had reported 20 checks.
* ``top_whole_1`` (top, started at ccf1ead) was ended the same way after
  four minutes.
* ``top_whole_2`` (top, started at ccf1ead) ran on. The slice RTL changed
  under it at 07cf4d9 and back at 538a02c, between its power and bench
  checks; the spine's RTL did not change.
* ``slice_whole_2`` (slice) was started in a separate checkout of commit
  8b14f0f, whose RTL is that of 59bd850, on the same build folder. It was
  stopped after 80 minutes, before its DRC, mutants, gate simulation and
  clock checks, to give the landing checks the machine; it had reported 20
  checks.

Neither level passes. The tables give every check that reported, from the
run named.

Slice
-----

=============  ========  =============  ===================================================================
check          result    run            figure or failing line
=============  ========  =============  ===================================================================
lock           pass      both
size           pass      both
structure      pass      both           one unread input, listed
design         pass      both
placement      pass      both
grid           pass      both
crossings      pass      both
lvs            open      both           477 shorts, from the router's 6,936 violations
equiv          pass      both           compared with scan_en = 0, scan outputs left out
macros         pass      both
rtl            pass      both           1,452 of 85,105 points rest on 20,000 random cycles
coverage       pass      both
power          pass      both           an estimate: the SRAM and register file power is Liberty's and the
                                        configuration's
bench          pass      both           15 of 15 runs, through the top's bench
electrical     open      both           slew over 0.32 ns at 390 scan inputs at SS (worst 0.68 ns); the
                                        worst one's net is among the router's violations
parasitics     pass      both
slack          open      both           setup func SS -34.3 ps, 3 of 59,834 ends, score carry-save tree
corners        pass      both
ir             open      whole_1        VDD 1.30% at a clock buffer under the fence, VSS 1.43% in a bank
                                        pair's channel (at most 1.0%)
=============  ========  =============  ===================================================================

Top
---

=============  ========  ===================================================================================
check          result    figure or failing line (``top_whole_2``)
=============  ========  ===================================================================================
lock           pass
size           pass
structure      pass      eight unread AHB-Lite inputs, listed
design         pass
equiv          pass
placement      pass
grid           pass
macros         pass
lvs            open      44 shorts between signal nets of the top
power          pass      an estimate: the slices' power is their views'
ir             error     ``power.sources: ['M9', 20.6, 565.6] lies on no wire of VDD``; passes in
                         ``top_ir1`` with the regenerated sources
parasitics     pass
electrical     fail      slew at the slices' clock pins 0.86 ns at SS (at most 0.32); 37 ports with no
                         buffer (in_valid, scan_in)
slack          fail      setup func SS -15.9 ps (in_valid to the intake's clock gate), hold func -22.6 ps at
                         SS and -14.4 ps at FF on 45 to 96 ends (u_broadcast.bv_next_scale SI), hold shift
                         -103 ps (scan_in[16]), output hold shift -343 ps at scan_out[0]
corners        pass
crossings      fail      338 crossings unlisted in func and 521 in shift; passes in ``top_cross1``
                         with the entries of afa7f78
bench          pass      16 of 16 runs
clocks         fail      clock slew 246 ps at TT on 40 of 13,155 pins (at most 60), at the slice ports' flops
constrained    pass
exceptions     pass
sdc            pass
routing        pass
coverage       pass
gatesim        pass      24 of 24 runs
mutants        open      23 of 30 over all modules (bar 85%), 20 of 20 in control logic; the seven
                         survivors of runs/top_mutants_second.rst
rtl            fail      384 of 13,186 registers differ, all in the quantizer (ql_data, d_sign, d_zero,
                         e_zero, e_round_up); ``make equiv`` proves the same netlist equal to the RTL
=============  ========  ===================================================================================

Causes and next fixes
---------------------

* The drop analysis's sources had been drawn from the top's floorplan on the
  earlier 194 x 291 um slice outline; they are regenerated from the current
  floorplan at 8b14f0f. ``signoff run signoff/prawn_mla.toml --only ir`` on
  the same layout then gave a static drop of 0.85% on VDD and 0.79% on VSS
  (run ``top_ir1``, at most 2.0%), an estimate since the slices' and SRAMs'
  power comes from their views, and the pending row was removed.
* The top had no ``[[crossing]]`` entries, since its first whole run never
  reached the check. The entries are written at afa7f78 (reset
  synchronizers, the register bridge's toggles and held words, the port-open
  flag, scan data in each mode). ``signoff run signoff/prawn_mla.toml
  --only crossings`` on the same layout then passed every crossing item
  (run ``top_cross1``, 127 s), and the pending row was removed.
* The slices' clock pins hang on the tree's trunk net, which then runs
  several hundred micrometres to each slice with no buffer, and the spine's
  port flops on that net see the same slow edge. Each slice pin needs its
  own buffered branch, timed against the slice's insertion delay.
* The scan ports meet logic without a buffer, because the flow's port
  buffering skips them; the shift hold misses are on the same ports.
* The top's register comparison disagrees with the project's equivalence
  run on the quantizer alone. The differing registers are the quantizer's
  one-bit unpacked arrays (``logic d_sign [32]`` and its kin) and the data
  that they feed, while its multi-bit arrays beside them (``d_shift``,
  ``d_significand``) match, and the gate simulation of the same netlists
  passes. A difference in how synthesis and the check name the elements of
  such arrays is the likely cause; it was not shown. Declaring them as
  packed vectors would be an RTL change after the freeze, with this report
  as its reason.
* The slice's LVS shorts and scan-input slews follow the router's
  violations; the slice's setup miss is the score tree that the second
  timing round pipelines (held back, see its run record).

What failed or went unchecked
-----------------------------

* No whole run has ended at either level. ``top_whole_2`` was stopped after
  about 3 h in its DRC, with 260 of 489 windows read, to end the session.
  Those windows held 427,832 markers, most of them in the via enclosure
  classes V7.M8.AUX.2 (153,475), V5.M6.AUX.2 (141,338), V4.M5.AUX.2 and
  V6.M7.AUX.2; they were not compared with a stock block's classes. Its
  levels, faults and record checks did not run.
* The slice's DRC, mutants, gate simulation, clock and routing checks were
  not reached by either slice run on this machine.
