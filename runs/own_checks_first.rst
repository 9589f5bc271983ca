Own checks on the placed slice
==============================

The three checks of ``tools/checks.mk`` were run on the placed 64-lane slice
of ``make place LEVEL=prawn_slice`` at commit f8c2cc1 (118,170 standard cells,
27,601 scan flops, 12 macros), with their inputs at the defaults, and then on
copies of those inputs made to fail. Nothing was run at the top, which has no
scan stitching and no placed netlist in this build.

Results
-------

==============================  ==============  ====================================  ========
check                           limit           placed slice                          verdict
==============================  ==============  ====================================  ========
scan shift through every chain  450 flops       64 chains of 431 to 432 flops         pass
SLVT share                      at most 35%     17.21% (20,337 of 118,170 cells)      pass
idle standard-cell power        at most 15%     0.8% (0.567 of 66.78 mW), estimate    pass
==============================  ==============  ====================================  ========

Scan shift
----------

``make scan-shift LEVEL=prawn_slice`` traced every chain from ``scan_in[i]``
through the scan flops to ``scan_out[i]`` with the kit's Liberty, wrote a
testbench that holds ``scan_en`` at 1 (from the shift constraints) and
``rst_n`` at 1, and shifted 944 cycles at 10 ns from an unknown start. The
pattern fills every chain with alternating bits and then sends a single one
down each chain at its own cycle. Every chain gave its first known bit after
exactly its traced length, with the traced polarity (the scan flops have only
QN, so chains of 431 flops come out inverted), and passed the pattern
unchanged. Every scan flop lay on exactly one chain, and every chain is on
``clk``. The simulation took about 2 s::

   chain  flops    output  clock  result
       0    431  inverted    clk  pass
       3    432      true    clk  pass
  prawn_slice: 27601 scan flops, 64 chains of 431 to 432 flops, 944 shift cycles
  SCAN PASS: 64 chains

``rst_n`` is held inactive, so every clock gate must be opened by its test pin
alone. With ``rst_n`` low the gates' reset enable would open them and hide a
missing test pin connection.

Three bad netlists were written with ``scripts/scan_faults.py`` from the
placed one, and each failed:

=================================================  ====================================================
fault                                              result
=================================================  ====================================================
chain 5 cut: SI of its 201st flop tied low         chain 5 named as cut after 200 flops, 509 of 944
                                                   bits wrong, 231 flops on no chain
chain 9: SI nets of its flops 100 and 300          200 flops in a loop on no chain
exchanged
``clockgate$_10``: test pin tied low               chain 15 named: scan_out never known, 513 unknown
                                                   bits after the chain filled
=================================================  ====================================================

The exchange is found only by the trace, which sees the loop of 200 flops. The
shift run agrees with the traced chain 9, which is now 231 flops long, so the
check names the loop by its first flop and not the chain that lost it. The
clock gate fault is found only by the shift run, because the trace follows
data pins and not clocks.

SLVT share
----------

``make slvt-share LEVEL=prawn_slice`` counted the kit's core cells of the
placed netlist by the threshold suffix of their names (LVT 41,514, RVT 56,319,
SLVT 20,337), leaving out the 12 macros and 5,370 fill,
decap and tap cells. The DEF gives the same counts. A copy of the netlist with
every RVT cell renamed to SLVT failed at 64.87%, and a copy with one master
renamed to a name that no LEF defines failed on the 251 unknown instances.

Idle power
----------

``make idle-power LEVEL=prawn_slice`` ran the bench's workload three times in
the simulator. The RTL run names the windows (load 7,821.130 to 32,731.979 ns,
idle 41,293.280 to 43,438.295 ns). In the two netlist runs ``u_slice_0`` is
the placed netlist with the kit's cell models and the other three slices are
RTL, and each writes the SAIF of one window. Power is reported at TT with
parasitics estimated from placement, for the standard cells alone::

  window      internal mW  switching mW  leakage mW   total mW  clock mW  pins annotated
  full load       35.9395       30.5236      0.3122    66.7754    9.6173          100.0%
  idle             0.1557        0.0000      0.4112     0.5669    0.0106          100.0%
  macros: full load 62.0814 mW, idle 1.5468 mW
  POWER PASS: idle 0.5669 mW is 0.8% of full load 66.7754 mW, limit 15%

The figure is an estimate. The placed netlist has no clock tree, and the clock
net is driven by the port, so its switching is counted nowhere. The clock
tree, which the requirements name as the main idle load, will add to both
windows once ``DEF``, ``NETLIST`` and ``SPEF`` point at the clock tree stage.
The run took about 9 minutes, most of it in the two netlist runs.

Bad input: the load window given as the idle window
(``IDLE_FROM=load_start_ns IDLE_TO=load_end_ns``). The check failed on the
ratio::

  idle            35.9395       30.5236      0.3122    66.7754    9.6173          100.0%
  POWER FAIL: idle is 100.0% of full load, over 15%

A first form of the script stopped on this input before any power was
reported, because both netlist runs end before the bench prints
``load_start_ns``, so the window could not be confirmed on the netlist. The
script now reports both windows first. In the run above, the message on the
unconfirmed window was lost because the verdict's exit status ended the script
under ``pipefail``; that was mended afterwards and has not been run again on
this input.

Weaknesses and what was not checked
-----------------------------------

* The simulator starts from unknown values. In the idle window 16,916 of
  131,433 nets (13%) were unknown throughout, and 26,120 were unknown for part
  of the load window (counted in the check's own SAIF files of nets). Time spent unknown counts as neither 0 nor 1, and a change
  to or from an unknown value is not counted as a toggle, so both windows may
  be under-counted. A run from a random or zero start has not been compared.
* The idle window is the bench's own, 2.1 us of STATUS polling after the pass.
  An idle window with the streams kept busy has not been tried as a bad input.
* At the top, the check would count the spine's cells alone, since the slices
  are macros in the top's DEF.
* The scan check has not run at the top, and the slice's chains have not been
  checked after the clock tree or routing.
* A chain whose flops are reordered without a cut or a loop passes, as it
  must, since every order shifts the same.
