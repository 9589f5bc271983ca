Second slice routes
===================

The slice netlist of commit 59bd850 (103,420 cells after synthesis) was
routed again on this machine to find why the router keeps thousands of
violations. Each run below is ``make prawn_slice-route`` in a build folder of
its own, from the same synthesis, with the change that the row names. Runs
base to v9 used 4 or 8 threads, v10, v11 and v14 the 6 threads that the
landing checks use. Tracks over 115% is the global router's count of demand beyond
what it expects detailed routing to fill (GRT-9012), and hold buffers is
the sum of the clock tree stage's and the global route stage's hold repair.

=====  ==========================================================  ===========  ======  ==========
run    change                                                      tracks over  hold    violations
                                                                   115%         buffers
=====  ==========================================================  ===========  ======  ==========
base   floorplan of 59bd850 (8 threads)                            72,739       11,302  6,936
v1     fence 60 um below the bank row                              global route stopped (GRT-1285)
v2     v1, value pins beside the bank row                          global route stopped (GRT-1285)
v3     no cells in the strip beside the fence, inner pins kept     59,816       13,199  2,637
       beside the bank row
v4     fence reaching the pin edge, inner pins kept beside the     70,976       20,224  2,865
       bank row
v6     v4, banks shifted off the M5 tracks, cells inside the       91,895       --      stopped
       fence joined to its group
v8     v4, banks shifted, HB hold cells allowed                    global route stopped (GRT-0232)
v9     v3, banks shifted, HB hold cells allowed                    54,796       10,499  5,421
v10    v3, banks shifted (commit 028bca5, 6 threads)               81,764       18,167  10,191
v11    v10, cells inside the fence joined to its group (6 threads) 73,967       19,312  6,704
v14    v3 on 6 threads (the landed setting)                        59,816       13,199  2,637
=====  ==========================================================  ===========  ======  ==========

Cause
-----

On the base run, 4,500 of the 6,936 violations lay in the 10 um strip
between the softmax fence and the pin edge (x 140 to 172 um, y 120 to
180 um). The placer had packed it with merge cells, which tie the banks
above the fence to the value array below it, and with value cells, and the
router lost the nets of the softmax's east end among them:

.. code-block:: text

   violations in x 140-175, y 120-180: Short M3 805, Short M5 731, Metal Spacing M3 473
   nets: u_softmax 760, u_value 556, u_merge 373, u_attend 319

Keeping the strip free of cells (v3) emptied the area, and the wires between
banks and arrays spread over the fence. Letting the fence reach the pin edge
(v4) did the same for the strip, but the rows under the fence then filled to
the last site (1.01 of the row area at y 122 um), and v8's global route
stopped there after repair.

Another 890 violations sat at the pins of three banks, AB4, AB5 and AB7, all
of the same kind:

.. code-block:: text

   Corner Spacing M4  (123.539, 223.800) - (123.561, 223.824)  net:u_attend._2548_ net:VDD

The register file's pins are 24 nm squares on M4 whose supply bars start
24 nm inside them. Where an M5 track crosses the pin column, the router
dropped its via onto the pin, and the via's M4 enclosure reached the bar; on
AB1, AB3 and AB6 no track crossed the pin and the router came in on M4 from
the channel. Shifting each bank right by less than one M5 pitch, so that its
pin column lies halfway between two tracks, left 11 violations at all eight
banks (v9, v10).

The HB hold cells, which the platform bars, cut the hold buffers by a fifth
(v9 against v3), but 1,548 HB1xp67 cells then stood in the densest part of
the value array and the count doubled there; they stay barred.

What is left
------------

Every run keeps two areas. The score array's dot-product logic (x 60 to
140 um, y 60 to 100 um) holds 1,700 to 7,000 violations on the array's own
nets, at a cell density of 0.77 to 0.92 beside 1,000 hold buffers in a
40 by 16 um box. In some runs the rows under the fence fill again (v10: 2,650
violations at y 120 to 126 um). The router gives the same result on 4 and 6
threads (v3 and v14 match in every pass), but a bank shift of at most 47 nm
moved the count from 2,637 (v3) to 10,191 (v10), since the whole placement
follows from the macros' places. The bank shift is therefore left out of the
landed floorplan, and the 890 violations at the banks' pins stay with it.
Joining the cells that repair leaves inside the fence to its group (v11)
kept the rows under the fence from filling, but did not lower the count.

Hold repair decides much of the cell count. The global route stage's own
hold repair started at -60 ps on the query register inputs and the
finalize outputs and added 3,800 to 11,500 buffers, most of them after its
setup repair had resized the paths:

.. code-block:: text

   Found 1918 endpoints with hold violations.   0 | -59.970 | u_ingress.ql_data_q[155]/D
   Found 2265 endpoints with hold violations.   0 | -67.542 | u_attend.u_merge.g_term[0].u_term.pipe[1][11]/SI

Placed timing
-------------

The landed floorplan costs placed setup slack. ``make prawn_slice-report`` on
v14's placement gives -239.8 ps (TNS -32.6 ns), against -81.6 ps on the
floorplan of 59bd850. With the strip closed, the merge's snapshot and its
terms sit on either side of the fence (97 um apart, 350 ps of wire), and the
softmax state's fanout runs 220 um. The clock tree stage's repair takes it to
+16.4 ps and the global route stage's to +8.2 ps by their estimates, with
hold met against the 10 ps margin.

What failed or went unchecked
-----------------------------

* No run routes clean; the best, v3 and v14, keeps 2,637 violations.
* v6 was stopped in detailed routing.
* The landed floorplan was not taken to GDS or through sign-off.
* The spread between runs was measured only on the pairs above, not on
  repeated runs of one setting.
