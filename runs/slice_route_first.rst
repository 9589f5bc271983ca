First slice routes
=================

The slice netlist of commit 2347de7 (103,420 cells after synthesis, 27,601
flops) was taken past placement for the first time: clock tree, global route
and detailed route, with ``make prawn_slice-cts`` and the stock flow's
``grt`` and ``route`` targets on 4 to 9 threads. Each run below changed one
or two causes found in the one before it. Usage is the global router's
demand over its capacity on M2 to M6 with the capacity held back that the
row names, and overflow is the tracks beyond capacity when the router gave
up or ended.

=====  =========================================================  ======  ==========  ===========
run    change                                                     usage   overflow    wirelength
=====  =========================================================  ======  ==========  ===========
s2     first route, flat netlist, 25% held back                   83.7%   504,008     2.72 mm
s3     cells keep their unit's name, scan_en setup path dropped   70.8%   140,005     2.31 mm
A      s3, softmax fence in a 64 um strip at the east end          76.4%   212,600     2.49 mm
B      s3, softmax fence in a 64 um strip at the west end          74.6%   124,300     2.43 mm
C      s3, 15% held back in placement and routing                  64.3%   60,327      --
D      s3, 10% held back in routing only                           61.2%   21,909      --
E      D, broadcast pins on the outer half                        57.4%   none        2.21 mm
G      E, fence in the west strip                                 64.4%   9,206       2.48 mm
H      E, fence ends 30 um from the pin edge                      56.6%   none        --
I      H, placement density 0.63 in place of 0.68                 59.6%   10,664      --
=====  =========================================================  ======  ==========  ===========

Cause
-----

Synthesis wrote a flat netlist in which only registers carried their unit's
name. The softmax fence therefore held the unit's 10,000 flops and none of
its gates, which the placer spread around the fence. Nets of the softmax
averaged 23 um against 6 um elsewhere, and its half-length wire came to 27%
of the slice's. With every module kept and optimized across its borders
(``tools/synth.tcl``) the unit's 32,191 cells carry its name, and the
placement's half-perimeter wire fell from 1.81 mm to 1.50 mm for the same
cell count.

In the same run the flow's own constraints timed scan_en at the functional
clock, because the flow leaves it free so that shift paths get hold repair.
Its 450 ps input delay made the clock gates' enables the worst paths (-228 ps
before repair), although both sign-off modes hold scan_en constant. The flow
now drops setup paths from scan_en when it is left free. With the hold
margin cut from 20 to 10 ps, the clock tree step's hold buffers fell from
20,053 to 8,061, and its worst setup slack after repair from -80.7 ps to
-21.7 ps.

Unit-to-unit connection counts from the synthesized netlist showed where the
wires go: merge to value array 1,650, QS macros to the score array 1,025 and
to the query store's logic 1,057, banks to merge 668 and to finalize 531,
pins to the ingress registers 752. The softmax unit has few wires to any
other unit. On the first floorplan the broadcast pins (bk_, bv_, ql_) sat on
the inner half of the edge while the score and value arrays sat in the outer
half below the fence, so the broadcast ran the length of the slice in the
10 um strip between the fence and the pins, next to the merge's wires down
to the value array. Moving the fence to either end of the bank row (A, B, G)
made the wire longer. Moving the broadcast pins to the outer half (E) gave
the shortest wire and the first global route that ends.

Detailed route
--------------

Run E was routed in 10 minutes on 9 threads. The router stopped after five
rounds with 6,770 violations, because the count fell too slowly (5,992 to
5,880 in 16 passes), and the flow stopped on unrouted nets::

  [WARNING DRT-9910] 6770 violations are left after 5 rounds; this call does not close the route.

=======================  =====
violation                count
=======================  =====
end-of-line keep-out     2,808
end-of-line spacing      1,258
short                    1,169
metal spacing            786
cut spacing              555
other                    194
=======================  =====

Three areas hold almost all of them: the strip between the fence's east end
and the pin edge (x 140 to 172 um, y 120 to 170 um, about 3,900), the pair
channels of the four eastern banks (about 900, on M4 against the banks'
supply bars), and a band at y 80 to 100 um between the score and value
arrays (about 1,500). Run H widened the strip to 30 um at the cost of a
taller fence. Its global route ended, but after four rounds it still had
38,423 violations against E's 18,428, so it was stopped and E's floorplan
kept.

Setup after the global route's repair was +10.7 ps at SS, with hold met
against the 10 ps margin, on run E's placement estimates.

What failed or went unchecked
-----------------------------

* No slice route is clean yet, so there is no GDS or extracted timing.
* The bank channel violations against the supply bars were not traced to
  the grid or to pin access.
* Runs A to I were made with settings on the make command line; only E's
  are the flow's defaults now.
