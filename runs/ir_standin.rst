Top static drop stand-in
========================

The sign-off drop check of the top (top_rec) reads 3.99% on VDD and 2.80% on
VSS against the top's 1.5%, each at a slice instance. Its solver feeds a
hardened block at one node, joined by 1 mOhm to one node on each of the
block's 48 M6 pin stripes at the instance's centre x, so a slice's 250 mA
runs along the 0.288 um stripes to the nearest M7 straps. The real slice
draws its current where the top's M7 straps cross its pin stripes. The
stand-in solves the same grid with the slice's current at those crossings.
The row ``prawn_mla:ir`` stays a 'tool:' row, since the stand-in is an own
check beside the command.

Method
------

``flow/prawn_mla/ir_netlist.tcl`` takes the database, layer resistances,
instance power, supply and M9 source boxes from the settings lines of the
check's run (``ir/NET.tcl``, only its ``set ::so::`` lines, in a safe
interpreter), turns the net's pins into wires and adds one pin with the
source boxes, as the check does, and writes the solver's netlist with
``write_pg_spice``. In this OpenROAD build (26Q2) the command stops with
``map::at`` right after the resistive network, with or without an earlier
``analyze_power_grid``, with or without instance power and with ``-corner``
given. The script accepts exactly that failure, keeps the network, and writes
beside it a table of every instance (outline, origin, orientation, supply
terminal, power) and the source boxes. ``scripts/ir_standin.py`` then adds
the loads and sources by the solver's own rules:

* each instance draws its power over 0.7 V at the node
  ``ITermNode_M1_X_Y`` at the centre of its supply terminal (every one of the
  213,650 instances finds its node in the netlist);
* every grid node of a source box's layer inside the box is held at the
  supply, and so is the box's own ``BPinNode``. With the ``BPinNode`` alone,
  which is how the netlist joins a box (one 1 mOhm resistor to one node), VDD
  read 4.051%.

The resistor counts agree: 2,061,301 in the VDD netlist, less 214,498
terminal and 832 pin resistors, is the check's 1,845,971. The grid is solved
with SuperLU (COLAMD ordering) and every solve's relative residual is
checked against 1e-9.

Every run first solves the lumped load and compares its worst node with the
check's "Percentage drop", and stops with exit status 2 if they differ by
more than 0.05 points. It then takes each slice's load and its lumped node
(with its 48 resistors) out, finds the slice's crossings as the M6 nodes of
its pin stripes inside its outline that a via joins to M7, and places the
slice's current there: evenly (the default), or weighted by the slice's own
run (``ir/NET.current.csv`` of slice_rec, the current of each M5 to M6 via,
placed by the instance's origin and orientation, and split between the two
crossings beside it on its stripe by the lever rule). The figures are the
worst node of the net, the worst spine cell terminal and the worst crossing
of each slice, in percent of 0.7 V.

Runs
----

All runs on the top_rec database and check folder, with the slice map of
slice_rec::

   make -f flow/prawn_mla/ir_standin.mk ROOT=$PWD BUILD=$PWD/build ir-standin \
       LEVEL_OUT=/var/cache/prawn-pdd3/signoff/prawn_mla \
       IR_SLICE_OUT=/var/cache/pr9/so_slice_rec IR_LOAD=lumped|even|map \
       [IR_DROP_STRAPS=u_slice_1:2]

The netlists were written once per net (VDD 77 s, 3.3 GB; VSS 71 s,
3.3 GB, ``-threads 4``) and reused by every run. Each run solves both nets
twice (lumped, then distributed), each solve 3 to 5 s after some 11 s of
reading, in 30 to 45 s wall and 1.6 GB peak.

==============================  ======  ======  ======  ======  ======  ======  ======  ====  =====  =======
run                             VDD     VDD     VDD     VSS     VSS     VSS     result  exit  wall   memory
                                worst   spine   slices  worst   spine   slices
==============================  ======  ======  ======  ======  ======  ======  ======  ====  =====  =======
the check (top_rec)             3.99%   --      3.99%   2.80%   --      2.80%   FAIL    --    --     --
(a) lumped                      3.990%  1.355%  3.990%  2.804%  1.356%  2.804%  FAIL    1     30 s   1.6 GB
(b) even                        1.386%  1.386%  0.906%  1.372%  1.372%  0.929%  PASS    0     37 s   1.6 GB
(c) current map                 2.005%  1.418%  2.005%  2.636%  1.397%  2.636%  FAIL    1     41 s   1.6 GB
(d) even, u_slice_1:2           1.387%  1.387%  0.906%  1.372%  1.372%  0.929%  PASS    0     40 s   1.6 GB
(d) current map, u_slice_1:2    2.146%  1.419%  2.146%  2.731%  1.398%  2.731%  FAIL    1     45 s   1.6 GB
==============================  ======  ======  ======  ======  ======  ======  ======  ====  =====  =======

The worst spine cell is ``clkbuf_0__10486_`` on VDD and ``clkbuf_leaf_0_clk``
on VSS in every run. The worst crossing of each slice:

============  ======  ========  ========  ============  ========  ========  ============
slice         orient  VDD       VDD       VDD map,      VSS       VSS       VSS map,
                      even      map       u_slice_1:2   even      map       u_slice_1:2
============  ======  ========  ========  ============  ========  ========  ============
u_slice_0     R0      0.709%    1.919%    1.919%        0.929%    2.636%    2.636%
u_slice_1     MY      0.863%    1.928%    2.146%        0.755%    2.549%    2.731%
u_slice_2     MX      0.772%    2.005%    2.005%        0.874%    2.477%    2.477%
u_slice_3     R180    0.906%    1.988%    2.036%        0.756%    2.349%    2.358%
============  ======  ========  ========  ============  ========  ========  ============

(a) gives back the check: 3.990% at ``ITermNode_M1_379296_128877``
(u_slice_1) and 2.804% at ``ITermNode_M1_86400_389883`` (u_slice_2), the
check's own nodes. The spine's cells read 1.355%, the 1.36% of the check's
run.

(b) Evenly over the crossings (768 a slice and net, 720 for VSS in the
mirrored slices, whose outermost VSS strap misses the stripes) both nets pass,
and the spine's cells, not the slices, set the worst node.

(c) The slice's own map is far from even. The eight attention bank macros
and their logic lie along the slice's inner edge (y above 228 um in R0), and
the six pin stripes there carry 45% (VDD) and 48% (VSS) of the slice's
current, about 8% each against 1.5% or less on most others. Placed four
times, those bands meet at the die's horizontal centre, and the drop there
is 2.01% on VDD and 2.64% on VSS. The map assumes the slice's split of its
own run, where every stripe is held at the supply. A real slice shifts some
current to its other stripes, which the top holds better, so the map's
figure is pessimistic, and the even figure is optimistic where the slice's
current is concentrated.

(d) With every second strap crossing u_slice_1 removed (8 of 16 VDD straps,
7 of 15 VSS straps), the current map makes u_slice_1 worse (VDD 1.928% to
2.146%, VSS 2.549% to 2.731%), and the stripe run between crossings grows
from 0.75% to 2.27% (VDD) and from 0.83% to 2.48% (VSS). With the even load
the bad input passes 1.5%: u_slice_1 reads 0.832% on VDD (0.863% intact, its
worst crossing lay on a removed strap) and 0.807% on VSS (0.755% intact). The
even load, the default, does not catch half of a slice's straps missing.

A harsher bad input does fail under the even load. With only every 16th
strap over u_slice_1 kept (``IR_KEEP_STRAPS=u_slice_1:16``, one VDD strap and
one VSS strap over the slice), the check reads 3.787% on VDD and 3.002% on
VSS at u_slice_1's crossings and ends with FAIL (exit 1). Keeping every
fourth strap (``u_slice_1:4``, 4 straps) still passes at 0.984% and 1.057%
on the slice, with the spine's 1.390% and 1.375% the worst nodes, so the
even load catches a slice whose straps are nearly all gone and no less.

=================================  ======  ======  ======  ======  ======
run (even load)                    VDD     VDD     VSS     VSS     result
                                   worst   slices  worst   slices
=================================  ======  ======  ======  ======  ======
u_slice_1, every fourth kept       1.390%  0.984%  1.375%  1.057%  PASS
u_slice_1, every sixteenth kept    3.787%  3.787%  3.002%  3.002%  FAIL
=================================  ======  ======  ======  ======  ======

Where the current map's drop arises was read from the solved voltages near
each net's worst crossing (within 8 um), by layer:

=====  ==========  ===========  ===========  ===========  ===========
net    crossing    M7 (mean)    M8 (mean)    M9 (mean)    M9, die
=====  ==========  ===========  ===========  ===========  ===========
VDD    2.005%      1.840%       1.720%       1.703%       1.848%
VSS    2.636%      2.364%       2.241%       2.228%       2.292%
=====  ==========  ===========  ===========  ===========  ===========

Most of the drop is already in the M8 and M9 mesh between the bumps, which
carries the bank rows' current of all four slices to the bumps nearest the
die's centre; the vias and straps from M9 down to the crossing add 0.3 to
0.4 points. More M7 straps over the bank rows would not bring the map's
figure under 1.5%; more supply bumps or wider M8 and M9 straps over the
die's centre band would. Neither was tried, since both change the top's
layout after the release commit.

Two bad inputs on the real netlists end with exit status 2: the slice's own
check log as reference (1.39% against the lumped 3.990%) and a current map
folder without ``VDD.current.csv``. ``scripts/test_ir_standin.py`` (11 tests,
6 s) holds the same cases on a synthetic grid: the lumped solve against a
dense independent solution, the crossings lowering the peak, half the
straps raising it, the map's orientation, the stripe run of one via between
two crossings, the ground net, an unparsed line and missing files.

Not done
--------

* The netlist's loads and sources come from the script's rules, not from
  ``write_pg_spice``, which does not finish in this build. The lumped run
  agreeing with the check to 0.004 points on both nets is the evidence that
  the rules are the solver's.
* The check's sources are ideal, as in the stand-in; no bump or package
  resistance is in either.
* Neither load model holds the slice's own grid: the crossings are fed as
  if the slice held its stripes between them, and the drop along the stripes
  is only estimated (Slice budgets and outline, Static drop).
* No run of the stand-in on another layout; the exit status of ``make`` is 2
  for both FAIL and ERROR, and the script's own status is in ``NAME.log``
  and the JSON.
* ``scripts/test_ir_standin.py`` runs in CI (``scripts/ci.sh``, step
  scripts), which installs scipy.
