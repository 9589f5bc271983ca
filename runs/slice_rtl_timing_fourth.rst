Slice RTL timing, fourth round
==============================

The slice of commit bcd775b placed at -239.0 ps worst setup slack at SS on
the flow of that commit (run b0 below), against the aim of about -45 ps.
This round changed the FP32 units and some control of the slice's back end,
tried a derate of its own for synthesis, and measured each draft by a
placement. Every run is ``make prawn_slice-report PNR_THREADS=4
SYNTH_THREADS=4`` (5 threads for r4 and r5) on a copy of the sources, on the
flow and floorplan of bcd775b, timed on ``3_place.odb`` at SS with the 5%
derates and 30 ps of setup uncertainty by placement estimates, followed by
the trial global route of ``report_place.tcl``. "Tracks" is what that trial
route puts above 115% of the easy fill; its verdict follows. Where a row
names a flow route, ``make prawn_slice-grt`` went on through the clock tree
to the flow's own global route.

Changes
-------

Kept on branch rtl6, each with its reason in its commit:

* Softmax: operand selects and wide enables from flops decoded a cycle
  ahead of the state (round three, branch wt-rtl3, commit cf2cc20).
* Merge: the snapshot's lowest chunk and its exponent are registered ahead
  of the conversions, which end one cycle later (round three, commit
  29cbc3c).
* FP32 add: the shifted operand and the distance come from the exponents,
  beside the full magnitude compare; the sticky bit from the trailing zeros
  of the mantissa and the distance; the sum by a prefix adder; the near and
  far results side by side. With three stages the first register holds the
  comparisons and the sticky bit, the shift moves into the stage of the sum,
  and the count of leading zeros follows the sum's register. Latency is
  unchanged.
* FP32 multiply: the quarter products are summed by two carry-save levels and
  a prefix adder.
* Value array: 3 x w by a prefix adder.
* Softmax: the queue count picks one of the counts made ready without the
  late ``sc_valid``.

Tried and left out:

* FP32 conversion from integer with a stage for the negation and the range
  tests beside rounding (proved equivalent to the frozen module at widths 25,
  31 and 53 and STAGES 1 to 3): with it the flow's global route failed (r1,
  r5 against r2, r4).
* Score tree in three stages (cuts after three and six levels), the lanes at
  six cycles and the running sums' selects from flops a cycle ahead: it
  removes the tree's misses, but the trial route got worse by 10,000 to
  20,000 tracks (c3 against b0, k1 against k2), in the score band that
  already holds most of the router's violations.
* Each value lane registering its term inverted and its own valid and first
  flags (proved equivalent at 64 lanes): 113,000 to 117,000 tracks, the worst
  area among the value lanes.
* A late cell derate of 1.10 or 1.20 for synthesis in place of the
  constraints' 1.05: TNS fell by up to a factor of four, but at 1.20
  synthesis found the clock out of reach on some drafts and relaxed every
  path, and at 1.10 the flow's global route failed (k2, in a run of the
  landing checks).
* A synthesis figure of 1.5 on wires: 100,000 tracks.

Equivalence
-----------

Each FP32 unit was proved equal to its frozen form by the equivalence
checker, golden the reference of the RTL of bcd775b, candidate a netlist of
the new RTL built with the LVT Liberty, mode settled: the adder at STAGES 1,
2 and 3, the multiplier at STAGES 2, 3 and 4. Broken copies were found
unequal: the multiplier with one row shifted by a bit, and the conversion
with one range test off by one at width 31 (at width 25 the same break is
equal, since a 25-bit magnitude never rounds up). The unit benches of the
adder (30,000 vectors at each STAGES) and of the conversion passed; the
multiplier's unit bench is not run by any script.

Results
-------

============  ===========================================  ========  =========  =======  =========================
run           RTL, synthesis                               WNS ps    TNS ns     tracks   trial route; flow route
============  ===========================================  ========  =========  =======  =========================
b0            bcd775b                                      -239.0    -33.34     18,790   will route
b0, seed 1    bcd775b, synthesis seed 1                    -85.7     -12.74     20,221   not likely
b0, seed 2    bcd775b, synthesis seed 2                    -178.9    -29.52     30,957   may not
c1            bcd775b + conversion                         -208.7    -15.93     41,141   may not
c2            bcd775b + add                                -99.9     -7.73      21,592   will route
c3            bcd775b + score array                        -156.0    -15.99     29,275   may not
v9            all but the lane flags, derate 1.20          -56.8     -2.26      58,259   not likely
i1            all, derate 1.20                             -70.9     -4.34      117,231  not likely
k1            all but the lane flags, derate 1.10          -123.8    -5.78      54,244   not likely
k2            k1 without the score array, derate 1.10      -88.0     -7.38      34,323   may not; failed (a)
r1            k2 without the derate                        -122.2    -16.49     40,456   not likely; failed (b)
r2            r1 with the frozen conversion                -129.5    -17.65     27,607   will route; 8,648 (c)
r3            r1 with frozen multiply and value array      -86.2     -9.99      30,178   not likely; failed (a)
r4            r2 with the merge's chunk register           -115.3    -9.12      27,295   not likely; 9,538 (c)
r5            r1, new conversion at three stages only      -223.5    -76.14     46,669   not likely; failed (b)
============  ===========================================  ========  =========  =======  =========================

(a) GRT-0232, congestion too high after the repair of the global route; for
k2 in the landing checks, where the route's first passes also reported 6,215
nets across the lower third of the die (the score band and QS0, QS1)
against 5,983 tracks.

(b) GRT-0116 after 30 extra iterations.

(c) the flow's global route ended with this overflow in tracks; the landed
flow of bcd775b ends at about 3,400 to 3,700.

All rows but r2, r4 and k2 are single placements of drafts on the way;
further drafts (v1 to v12, d1 to d3, e1, e2, h1, h2, i1 with seed 1) lie
within those above and are not listed; their folders were removed for disk
space. r5 keeps the frozen form of the conversion at one and two stages (the
score lanes) and the new form at three (merge, softmax).

What the runs show
------------------

* The placed figure depends as much on the draw of synthesis as on the RTL:
  the frozen RTL placed at -85.7, -178.9 and -239.0 ps with three seeds. One
  placement per draft cannot show a gain of a few tens of ps.
* TNS falls from -33.34 ns (b0) to -9.12 ns (r4); the FP32 units' known
  structures (the adders' alignment and sticky bit, the products' sum, the
  value array's triple) leave the top of the list.
* The slice's routing is the limit: every change that adds flops or faster
  cells in the score band or the value lanes raised the overflow, and the
  frozen RTL itself moved between 18,790 and 30,957 tracks with the seed.

The best routable combination is r4, on branch rtl6. Its worst paths are
the score tree's five adder levels to ``cut_rows`` (-115.3 to -54.5 ps), the
merge's conversion from the chunk register to ``s_normalized`` (-89.3 ps) and
on to its rounding (-61.8 ps), and the second stage of the running sums'
adders (-73.0 and -63.3 ps).

Landing checks of branch rtl6
-----------------------------

The landing checks (``scripts/ci.sh`` from a clean clone of rtl6 at commit
9aaa101, the RTL of r4 without any synthesis derate) passed 19 steps with
``slice_route_check`` open. The slice placed at -115.28 ps and -9.12 ns,
the same as r4 (6 threads against 4). The flow's global route closed, and
detailed routing left 3,279 violations after three calls, against 2,156 on
the frozen RTL with the same flow; the placed top on its views read
-116.4 ps (TNS -0.85 ns), on the spine's reads of tile-buffer SRAM TB0.

The branch is not merged. On the frozen RTL the slice already meets setup at
sign-off after the flow's repairs (the partial run slice_s1_check), so the
round gains nothing there, while the router's violations, the slice's main
open item, rose by half. Main keeps the frozen RTL.

Top
---

With a synthesis derate of 1.10 at both levels, the landing checks of a
draft of this round (branch rtl5, commit 803d1e2, slice k2) placed the top
at -56.0 ps (TNS -0.74 ns), on the same SRAM reads, and routed it without
violations. The top's synthesis alone takes that derate on main (commit
a074ae4). The landing checks of that commit, on the frozen slice, placed
the top at -59.3 ps (TNS -0.52 ns), the worst ends again the scheduler's
``read_beat`` behind the reads of TB0, against -116.4 ps without the derate
on branch rtl6. The slice's synthesis is unchanged by the commit, and its
placement read -239.0 ps as in b0. The derate is judged on these two runs
only, with different slices beside the spine.

That path is the repair's wire buffering: ten RVT buffers in a row (about
38 ps each) carry TB0's read data along the spine to the scheduler's read
multiplexer. With RVT buffers barred at the top's placement and later
stages (commit 95ad7e0), a top built in a scratch folder on the frozen
slice's views of the landing checks of a074ae4 placed at +24.2 ps with no
failing end, and the landing checks of 95ad7e0 placed it at +24.2 ps as well (TNS 0).

What failed or went unchecked
-----------------------------

* Placed WNS is -115.3 ps on the branch and -239.0 ps on main, against the
  -45 ps aim; the criterion stays open.
* No run was repeated with another placement, and the synthesis seed was
  varied only on b0 and i1.
* The merge's one cycle more is counted from the RTL; the back-end bench's
  latency figure was not measured again.
* The slice's placed WNS on main stays that of the frozen RTL (-239.0 ps
  in b0).
