First whole sign-off runs
=========================

``signoff run signoff/prawn_slice.toml -j 3`` was started on the slice's
first GDS (commit 6908576, the route of ``runs/slice_route_first.rst`` with
6,936 router violations), and ``signoff run signoff/prawn_mla.toml -j 3`` on
the top's first GDS (commit af3f713 layout, started at commit f9a3a70's
constraints). The two ran side by side on a loaded machine, so the times
below are long. Neither run ended: both were stopped after about 2 h 25 min
and 1 h 20 min, the slice's in its DRC and gate simulation and the top's in
its DRC, to free the machine. The checks below are those that had reported.

Slice
-----

=============  =======  ===========================================================================
check          result   figure or failing line
=============  =======  ===========================================================================
lock           pass
size           pass
placement      pass
grid           pass
design         pass
bench          pass     15 of 15 runs
coverage       pass
macros         pass
parasitics     pass
corners        pass
crossings      pass
power          pass
structure      fail     ``bk_pass_last`` unread; now listed under [[allow]] with its reason
equiv          fail     64 of 121 outputs differ (``scan_out``): the run predates [[inserted]]
rtl            fail     the same scan outputs and next states; [[inserted]] was added after
lvs            fail     477 shorts, from the route's violations
electrical     fail     slew on 390 scan inputs at SS (worst 0.68 ns at most 0.32 ns)
slack          fail     setup func SS -34.3 ps, 3 of 59,834 ends; every other mode and corner met
ir             fail     VDD 1.30%, VSS 1.43% (at most 1.0%)
=============  =======  ===========================================================================

The setup miss is in the score array's carry-save tree
(``u_dot.products[499]`` to ``u_tree.cut_rows[0][5]``). Hold is met at FF in
both modes. The worst slews are at scan inputs, whose nets join chain
neighbours; their cause was not traced. The drop on VDD peaks at a clock
buffer in the middle of the die and on VSS under the bank row, with the
supplies taken as ideal at the 48 M6 pin shapes of each net.

Top
---

=============  =======  ===========================================================================
check          result   figure or failing line
=============  =======  ===========================================================================
lock           pass
placement      pass
size           pass
design         pass
grid           pass
equiv          pass
macros         pass
bench          pass     16 of 16 runs
coverage       pass
routing        pass
structure      fail     8 AHB-Lite inputs unread (hburst, hprot, htrans[0]); now under [[allow]]
timing group   error    ``scan_in[0] already has an input delay with a reference pin``; fixed in
                        the constraints at commit 9dfe7ac
power, ir      error    the same constraint line
lvs            fail     44 shorts between signal nets of the top
gatesim        fail     every run stops on the slice's ``key_beat_spacing`` assertion
mutants        open     fails only under its pending row
=============  =======  ===========================================================================

The constraint error came from giving chain 0's scan pins hclk by a second
``set_input_delay``; the timer cannot replace a delay with a reference pin,
so the pins now stay out of the first one. The top's timing, power and drop
were therefore not judged in this run.

The gate simulation runs the spine's netlist with the slices' RTL. Every
run stops on the assertion that key beats reach a slice no closer than its
spacing rule allows, in u_slice_1 first. The RTL bench passes with the same
assertion, so the spine's netlist delivers key beats differently from its
RTL in that simulation; the cause was not found.

What failed or went unchecked
-----------------------------

* Neither run ended, so DRC, the gate simulation of the slice, clocks,
  levels and the other late checks were not seen.
* The structure, equiv and rtl fixes and the constraint fix were not run
  again.
* The top's 44 shorts were not traced; the router reported none.
