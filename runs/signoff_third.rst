Third whole sign-off runs
=========================

Each level was rebuilt on this machine and ``signoff run`` was started whole,
one level at a time, from a checkout of its commit with the build folder
linked in (the two runs together need more memory than the machine has: the
first attempts, ``slice_whole_3`` at ``-j 8`` and ``top_whole_3`` at ``-j 5``
side by side, were both ended by the kernel's out-of-memory killer).

* ``slice_whole_4``: the slice of commit 488a5a8 (the landed floorplan, RTL
  frozen at 538a02c, route with 2,637 router violations), ``-j 4``. It
  ended after 1 h 51 min with SIGNOFF FAIL.
* ``top_whole_4``: the top of commit ffb6101 (slice clock branches, port
  buffers, scan constraints, packed quantizer flags, copies of clock gates),
  built on that slice's views and GDS, ``-j 6``. Its processes were held
  (SIGSTOP) for 13 minutes while the slice run ended, when free memory had
  fallen below 1 GB.

Slice (``slice_whole_4``)
-------------------------

=============  ======  ==========================================================================
check          result  figure or failing line
=============  ======  ==========================================================================
lock           pass
size           pass    103,408 cells from synthesis (limit 150,000)
placement      pass    utilization 69.9%
structure      pass    one unread input, listed
grid           pass
design         pass
bench          pass    15 of 15 runs, through the top's bench
lvs            open    274 shorts (477 on the layout of 59bd850)
equiv          pass
macros         pass
electrical     open    slew over 0.32 ns on 124 scan inputs at SS (worst 0.49 ns), 28 at TT, 19 at FF
parasitics     pass
slack          open    setup func SS -11.3 ps on 3 of 59,834 ends (score carry-save tree); hold
                       -4.7 ps at SS (``cfg_wdata[19]`` input register) and -0.9 ps at FF (``wake``)
corners        pass
coverage       pass    99.0% lines, 98.1% branches
crossings      pass
rtl            pass
power          pass    190.8 mW at TT over the workload window, an estimate (the SRAM and register
                       file power is Liberty's and the configuration's)
ir             open    VDD 1.52%, VSS 1.27% at clock leaf buffers mid-slice (at most 1.0%)
exceptions     pass
constrained    pass
clocks         fail    clock slew 141.9 ps at TT on 162 of 27,601 pins (at most 60), on seven leaf
                       nets in the score and merge area; latency 446 ps at SS, skew 99 ps
sdc            pass
gatesim        pass    24 of 24 runs
routing        fail    3,002 router-rule violations by the check's count, no open net
drc            fail    203 markers in five rules stock blocks do not break (M5.S.2, M4.S.2,
                       V4.S.1-2-3, V5.S.1-2-3, M3.S.6), 94 of 468 windows; 81,115 stock markers
mutants        pass    100% over all modules, 85% in control logic
record         error   runs/signoff.csv has no row for the slice
=============  ======  ==========================================================================

``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``goals`` and ``faults``
had nothing to judge.

Top (``top_whole_4``)
---------------------

The run ended after 94 minutes, 13 of them held, with
SIGNOFF FAIL: 21 checks pass.

=============  ======  ==========================================================================
check          result  figure or failing line
=============  ======  ==========================================================================
lock           pass
placement      pass
size           pass    36,944 spine cells from synthesis
structure      pass    eight unread AHB-Lite inputs, listed
design         pass
grid           pass
equiv          pass    compared with scan_en = 0, scan outputs left out
crossings      pass    the listed crossings, in both modes
parasitics     pass
electrical     open    slew over 0.32 ns at SS on 140 pins: the slices' ``scan_out`` pins (worst
                       0.43 ns), which the slice drives with no buffer, and the clock pins of
                       spine registers on tree leaves that also drive tile-buffer SRAM clock pins
slack          open    setup func SS -29.4 ps on one end, ``u_slice_1/st_nan[0]`` to
                       ``g_side[1].u_port.nan_spine[0]`` behind 17 hold buffers; hold met
                       everywhere (worst +0.6 ps at FF)
corners        pass
rtl            fail    the register comparison now passes (the quantizer's flags are packed), so
                       its pending row had to go: "nothing fails under the pending row"
bench          pass    16 of 16 runs
macros         pass
coverage       pass    99.3% lines, 98.8% branches
power          pass    104.4 mW at TT over the workload window, an estimate (the slices' and
                       SRAMs' power is their views')
lvs            fail    the layout passes; as for rtl, the pending row of the 44 shorts had to go
exceptions     pass
clocks         open    clock slew 263 ps at TT on 31 of 13,155 pins (the same leaves as above);
                       port skew 114 ps at SS at ``u_output.nan_sent`` (at most 45 ps); latency
                       790 ps at SS, skew 135 ps
constrained    pass
sdc            pass
gatesim        pass    24 of 24 runs
ir             pass    VDD 1.25%, VSS 1.11% (at most 2.0%), an estimate, from the bump sources
routing        pass    no router-rule violation, no open net
mutants        open    22 of 30 caught (73.3%, the bar is 85%), 20 of 20 in control logic
drc            open    52 markers in five rules stock blocks do not break, all inside the slices'
                       score bands (the slice's own markers); 539,514 stock markers, not judged
levels         fail    the slice's own run did not pass
goals          pass
record         error   runs/signoff.csv has no row for the top
=============  ======  ==========================================================================

``frozen``, ``antenna``, ``rebuilt`` and ``faults`` had nothing to judge.
The rtl and lvs failures are of the pending list, not of the design: both
rows are removed at commit 2f747d8 and after this run.

Slice after the ECO stage (``slice_eco4_check``)
------------------------------------------------

The layout of trial ``eco4`` of ``runs/slice_route_third.rst`` (the ECO
stage on the layout above, with the parasitics of ``slice_whole_4``) was
filled and streamed by the flow and judged by ``signoff run --only
parasitics,slack,electrical,clocks,lvs`` with a scratch configuration that
names its DEF and GDS (the run is therefore no sign-off):

===========  ====================================================================
check        figure (before the stage, from ``slice_whole_4``)
===========  ====================================================================
lvs          249 shorts (274)
electrical   slew over 0.32 ns on 44 scan inputs at SS, worst 0.58 ns (124, 0.49 ns)
slack        setup func SS -16.2 ps on 6 ends, the score tree (-11.3 ps on 3); hold
             met in both modes at every corner (-4.7 ps)
===========  ====================================================================

The stage trades setup on the score tree for hold and slews, and it is not
part of ``make signoff``.

Flat timing across both levels
------------------------------

``make flat-timing`` on the top of ``top_whole_4`` (commit ffb6101, its
flow's extracted parasitics) with the four slice instances of commit 488a5a8
(netlist and the parasitics that ``slice_whole_4`` extracted), 3 minutes for
the four runs on 4 threads:

=========  ==========  =========  ===========================================================
run        setup WNS   hold WNS   worst ends
=========  ==========  =========  ===========================================================
SS func    -53.8 ps    -11.2 ps   setup: ``u_slice_1/st_nan[0]`` to the spine's port register
                                  behind 17 hold buffers; the slices' score tree -11.4 ps
FF func    +188.0 ps   -4.4 ps    hold: ``in_valid`` and ``out_ready`` to their registers
SS shift   +271.5 ps   -30.5 ps   hold: ``scan_in[25]`` to a port register's scan input
FF shift   +600.6 ps   -16.1 ps   as SS shift
=========  ==========  =========  ===========================================================

The top's own sign-off times the slices by their views and found the same
``st_nan[0]`` path at -29.4 ps and every hold met. The 17 hold buffers on it
come from the fast corner: the branches were balanced at the slow corner,
where the slices' registers and the spine's met within 7 ps, but the slice's
view scales its insertion delay from 513 ps at SS to 226 ps at FF, faster
than the top's buffers scale, so at FF the slices' registers come early and
hold repair pads their outputs.

The flow after the whole runs (partial runs)
--------------------------------------------

A slice (``/var/cache`` build ``mclk2``) was routed from the placement of
488a5a8 with the macro clock buffers and the port buffers of commits
77a2761 and 1e6021a (2,457 router violations, as the landing checks' route
of fd24d67 gives), and a top was built on its views with those changes, the
two-corner balance of fd24d67, and still with copied clock gates. Each was
judged by ``signoff run --only`` with a scratch configuration naming its
files (no sign-off):

==================  ===========================================================================
run                 figures
==================  ===========================================================================
slice_mclk2_check   clocks pass (clock slew within 60 ps at TT, was 141.9 ps on 162 pins); lvs
                    252 shorts; slew over 0.32 ns on 95 scan inputs at SS; setup func SS
                    -28.3 ps on 6 ends of the score tree, hold met everywhere
top_mclk2_check     setup met (+40.5 ps); hold -0.8 ps at SS, ``out_ready`` to
                    ``u_output.out_last``; slew over 0.32 ns at SS on 112 pins, all at the
                    slices' ``scan_out`` pins and the top's first buffers behind them (the
                    slice's last driver of a chain sits up to 235 um from its port); clock slew
                    90.5 ps at TT on 18 of 13,155 pins (263 ps on 31 before), port skew met
==================  ===========================================================================

Both scan shift checks pass on these netlists (64 slice chains, 284 top
chains), and the project's equivalence run proves the slice; on the top with
copied clock gates it ended undecided, which is why the copies were dropped
(commit 77a2761). The landing checks of commit fd24d67 passed 19 steps with
the slice's route check open, the top's equivalence proved in 12 s.
