Own checks on the routed layouts
================================

The engine's targets that sign-off does not measure were checked on the
final layouts of both levels and for the whole engine. Every figure below
comes from one complete build of commit 602a3ba's flow, the CI build folder
``run.3aUBeT``, read in place and never written. Its slice is the routed
slice after its ECO stage (``final/prawn_slice.def``, the input of the
partial sign-off run ``slice_p2_check``), and its top is the routed top after
its ECO stage on the slice's views (``final/prawn_mla.def``, the input of
``top_p2_check``); the hashes of both DEFs equal those that the two runs
record. Parasitics are sign-off's own extraction from those two runs
(``parasitics/TT.spef``, ``SS.spef`` and ``FF.spef``, which hold one RC set).
The checks' own output went to a separate folder.

Results
-------

==========================================  ===========  ===================================  =======
check (make target)                         limit        measured                             verdict
==========================================  ===========  ===================================  =======
idle standard-cell power, whole engine      15%          1.2% (4.681 of 378.006 mW at TT)     pass
(``engine-power``)                                       estimate
nets of unknown activity (same run)         1%           0 of 644,387 in each window          pass
SLVT share, whole engine (``engine-slvt``)  35%          10.42% (63,973 of 613,996 cells)     pass
slice floorplan, routed                     see below    no miss                              pass
(``routed-floorplan-prawn_slice``)
top floorplan, routed                       see below    no miss, channels 2.136 um           pass
(``routed-floorplan-prawn_mla``)
slice port-register skew, SS / FF           30 ps        +31.5 ps / +28.8 ps                  fail
(``clock-skew-prawn_slice``)
spine registers at the slice boundary,      30 ps        -19.9 ps / -11.3 ps                  pass
SS / FF (``clock-skew-prawn_mla``)
slice registers against the spine's mean,   20 ps        -24.7 to -39.1 ps at SS,             fail
SS / FF (``clock-skew-prawn_mla``)                       -39.3 to +0.1 ps at FF
==========================================  ===========  ===================================  =======

The two skew limits are those of the budgets document (section Boundary
paths, port register skew against the mean, and section Port budgets, the
skew between the levels that the slice's minimum output delay covers).

Idle power of the whole engine
------------------------------

``make engine-power`` runs the workload once for each window with the top's
final netlist and all four instances of the slice's final netlist, with the
kit's cell models and every other module of the bench from the RTL. An RTL
run names the windows: full load 7,811.219 to 32,722.068 ns (the workload's
busy window, the one sign-off's power check uses) and idle 41,305.894 to
43,449.545 ns (clocks running, streams empty, STATUS polled). The top's own
cells, its clock branches to the slices included, are reported on the top's
DEF with its parasitics and the activity of its own nets, and each slice
instance on the slice's DEF and parasitics with that instance's own
activity. Power is reported at TT with propagated clocks:

.. code-block:: text

   window     part          internal mW  switching mW  leakage mW   total mW  clock mW
   full load  own cells         11.9771       15.7125      0.1516    27.8413    6.9510
   full load  u_slice_0         44.1825       43.1026      0.2603    87.5455   24.7505
   full load  u_slice_3         44.1480       43.0902      0.2602    87.4984   24.7505
   full load  sum              188.6673      188.1461      1.1926   378.0060
   idle       own cells          0.9192        0.8874      0.1866     1.9932    1.5207
   idle       u_slice_0          0.2185        0.1119      0.3412     0.6716    0.1959
   idle       sum                1.7931        1.3349      1.5530     4.6810
   macros, as their views give them: full load 284.9786 mW, idle 40.4464 mW
   unknown nets, load: 0 of 644387 (0.000%) for part of the window, 0 throughout
   POWER PASS: idle 4.6810 mW is 1.2% of full load 378.0060 mW, limit 15%

Every pin had activity. Most idle power is the top's clock and the leakage,
since the slices' clock gates are closed while they wait. The figure is an
estimate, because the SRAM and register-file views are typical only and the
top's SRAM power is left out with the other macros. The two netlist runs
took 17 minutes side by side on one thread each, and the power reports 3.

Unknown activity is closed by starting every flop of the netlists from a
random state, seed 1, as silicon does. From an unknown start,
the bits that no reset reaches stay unknown and count as no activity; in the
first form of this check 13% of the slice's nets were unknown in the idle
window. The check now counts, in each window, the nets that reach a pin and
were unknown for any part of it, and fails above 1%. The first run of the
engine check failed on this bound at 2.1%: 13,787 nets unknown throughout
both windows, every one a bare ``wire`` of the netlist (``net999`` of the
slice, ``net100`` of the top) that reaches no pin. Such nets carry no power,
so they are now left out of the count and named in its output (1,907 at the
top, 2,970 in each slice), and the same activity then read 0 unknown nets.

Two slice figures of the README
-------------------------------

The README gives the slice 190.8 mW and 88.7 mW at full load. They are not
the same quantity:

==========================  ======================================  ======================================
                            190.8 mW                                88.7 mW
==========================  ======================================  ======================================
run                         sign-off's power check, whole run       ``make idle-power`` on a routed slice
                            ``slice_whole_4``                       of the first whole sign-off runs' time
layout                      slice of commit 488a5a8, 2,637 router   slice routed with shorts (README entry
                            violations                              of commit 1e3bb3a); no record kept
corner                      TT                                      TT
activity                    sign-off's own simulation of the final  the simulator's four-state run of the
                            netlist, load window 24,910.849 ns      netlist from an unknown start, same
                                                                    window
parasitics                  sign-off's extraction                   not recorded; the check's code of that
                                                                    commit estimated them from placement
                                                                    unless a SPEF was given
macros                      included: 62.5 mW from the views and    left out
                            40.0 mW that the configuration adds
                            for the drop analysis (4 mW per
                            64x256, 3 mW per 128x64)
==========================  ======================================  ======================================

``slice_whole_4``'s report splits the 190.8 mW into standard cells 88.3 mW
(clock 24.5, sequential 29.8, combinational 34.0) and macros 102.5 mW; its
internal, switching and leakage columns add to 150.8 mW, which is the
Liberty power of cells and macros, and the 40.0 mW of the configuration's
macro figures make up the rest. The standard-cell share, 88.3 mW, agrees
with the 88.7 mW of the own check within 0.5%, and with the 87.4 to 87.7 mW
of each slice instance in the engine run above (layout of the current flow,
sign-off's parasitics, activity from a random start). The README cites the
88.7 mW to ``runs/own_checks_first.rst``, which holds only the placed
figure of 66.8 mW; the run that made 88.7 mW left no record.

Floorplan rules on the routed layouts
-------------------------------------

``scripts/check_floorplan.py LEVEL --stage final`` (``make
routed-floorplan-LEVEL``) reads the final DEF in place of the placed one and
adds three rules: every signal net's wires and vias (by the via's own layers
in the DEF or the kit's technology LEF) stay at or below the level's top
layer, every supply net stays at or below its supply layer and any other
special net below the signal layer, and at the top the gap between the
slices stacked north and south stays within 12 um. It also fails when the
layout's die differs from the floorplan's:

.. code-block:: text

   prawn_slice: outline 172.800 x 258.120 um, starting utilization 62.2%
     12 macros, 0 cells within their halo
     fence softmax: 38260 members, 0 outside
     939 signal pins, 0 off the east edge, 0 broadcast pins off their half
     141696 routed signal nets, highest layer M6; supplies VDD, VSS on M1 to M6
     64 chains of 431 to 432 flops, 27601 scan flops, 0 unchained
   prawn_mla: outline 465.696 x 518.400 um
     15 macros, 0 cells within their halo
     1186 signal pins, 0 off the south edge
     76678 routed signal nets, highest layer M7; supplies VDD, VSS on M1 to M9
     channel between u_slice_0 and u_slice_2: 2.136 um
     channel between u_slice_1 and u_slice_3: 2.136 um
     284 chains of 0 to 484 flops, 13155 scan flops, 0 unchained

The slice keeps its own chain limit of 450 flops; at the top a chain that
only passes through a slice counts 0 spine flops, and the slice's part of it
is judged at the slice's level. Starting utilization is read from the
floorplan DEF, as before; the routed layout's own utilization is not judged.

SLVT share of the engine
------------------------

``make engine-slvt`` counts the top's final netlist with the slice's final
netlist flattened into each of its four instances: LVT 242,950, RVT 307,073,
SLVT 63,973, with the 59 macros left out (the netlists hold no fill, decap or
tap cells).

Clock insertion delay and port-register skew
--------------------------------------------

``make clock-skew LEVEL=...`` reads a level's final netlist and sign-off's
parasitics into the static timer with the level's functional constraints and
propagated clocks, at SS and FF. Port registers are the registers at the end
of a port's worst path with only buffers and inverters between, behind every
input but the clocks and ``scan_en``, and before every output. At the top the
registers at the slices' ports are found the same way from the slices' pins,
and the slices' own registers are placed at the arrival at each slice's
clock pin plus the slice's mean insertion delay from the slice's own result.

.. code-block:: text

   prawn_slice at SS: 27613 registers, insertion mean 402.2, min 379.4, max 480.8 ps
   ports registers on clk: 929, worst +31.5 ps at u_attend.u_value.pm_1[1][4]$_DFF_P_/CLK (fail)
   prawn_slice at FF: insertion mean 228.0, min 211.2, max 274.3 ps; worst +28.8 ps (pass)

   prawn_mla at SS: 13057 registers on clk, insertion mean 762.1, min 742.2, max 982.2 ps
   boundary registers on clk: 3212, worst -19.9 ps at g_side[3].u_port.bk_head[0]$_DFFE_PP_/CLK (pass)
   ports registers on clk: 518, worst +24.1 ps (reported); on hclk: 83, worst -1.0 ps (reported)
   u_slice_0/clk: pin 322.3 ps, slice registers 724.5 ps, -37.6 ps from the spine's mean (fail)
   u_slice_1/clk: pin 324.5 ps, slice registers 726.7 ps, -35.4 ps from the spine's mean (fail)
   u_slice_2/clk: pin 335.2 ps, slice registers 737.4 ps, -24.7 ps from the spine's mean (fail)
   u_slice_3/clk: pin 320.8 ps, slice registers 723.0 ps, -39.1 ps from the spine's mean (fail)
   prawn_mla at FF: insertion mean 441.7 ps; boundary worst -11.3 ps (pass); the slices'
   registers -39.3, -38.0, +0.1 and -11.6 ps from the spine's mean (two fail)

The slice's worst port register drives an output port through one buffer
and misses the 30 ps by 1.5 ps at SS. The slices' registers reach their
clock 25 to 39 ps before the spine's mean at SS. The top balances the
slices' branches against the slice view's latest clock path
(``max_clock_tree_path``, 440 to 497 ps at SS), while the slice's mean
insertion delay on its routed layout is 402.2 ps, which accounts for most of
the difference. Flat timing of the same build (``runs/signoff_fifth.rst``)
meets hold between registers across the levels, so these misses are against
the budget's skew, not yet against a timing end. The top's external port
registers are reported only: sign-off's clocks check judges them.

Bad inputs
----------

==========================  =============================================  ============================================
check                       bad input                                      result
==========================  =============================================  ============================================
engine-power                the full-load activity copied in as the idle   ``POWER FAIL: idle is 100.0% of full load``
                            window's (``REUSE_ACTIVITY=1`` on a copy of
                            the run's folder)
engine-power                the first run, before bare wires were left     ``POWER FAIL: 2.095% of nets are unknown for
                            out of the count                               part of the load window, over 1.0%``
engine-slvt                 a copy of the slice netlist with every RVT     ``SLVT FAIL: 57.43% of 613996 cells``
                            cell renamed to SLVT
routed-floorplan-prawn_mla  a copy of the top's DEF with one M7 segment    ``MISS 1 signal nets have wires or vias above
                            of net ``_00040_`` moved to M8                 M7, such as _00040_ on M8``
routed-floorplan (both)     the kit's technology LEF left out of the via   ``MISS 5 vias are defined in no LEF or DEF,
                            lookup (the first form of the script)          such as VIA12``
clock-skew-prawn_mla        no slice result in the checks folder           ``CLOCK FAIL: .../prawn_slice/clock/SS/
                                                                           clock.log is missing``
clock-skew-prawn_slice      none needed: the real layout fails at SS       ``CLOCK FAIL: ports register ... is +31.5 ps
                                                                           from the mean, over 30 ps``
==========================  =============================================  ============================================

Weaknesses and what was not checked
-----------------------------------

* The power figure rests on typical-only SRAM and register-file views and
  on the top's view of a slice whose abstract predates the slice's ECO
  stage, so it is an estimate. Glitches are not counted.
* The random start hides a bit that no reset reaches only as well as one
  seed shows it; no second seed was run.
* The top's clock figures use the slice's Liberty views of that build, which
  were written from the slice before its ECO stage on estimated wires; only
  the input capacitance of the slice's clock pin comes from them.
* The port-register rule finds a register by the worst path from or to each
  port; a second register behind the same port on a path that is not the
  worst is missed.
* ``make idle-power`` for one level, ``scripts/signoff_all.sh`` and
  ``scripts/ci.sh`` were not run with the changed scripts. The channel rule
  and the die comparison were not tried on a bad input.
