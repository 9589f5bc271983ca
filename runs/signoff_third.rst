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
