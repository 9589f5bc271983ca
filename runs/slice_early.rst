Early sign-off of the placed slice
==================================

``signoff run signoff/prawn_slice.toml --early`` was run on the placed DEF of
the third placement run (157,053 cells, 12 um fence gap). It took 3 min 37 s.

=============  ======  ==========================================================
check          result  note
=============  ======  ==========================================================
lock           pass
placement      pass    taps, judged by the rows and all 169,120 cells
exceptions     pass
constrained    pass
sdc            fail    no [[timing.port]] entry gives the slice's port budgets
=============  ======  ==========================================================

Each of the eight sdc items failed the same way, for example::

  fail input_delay/func: bk_block[0], bk_block[1], bk_block[2] and 795 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.45] ns as written at SS)
  fail driver/func: bk_block[0], bk_block[1], bk_block[2] and 796 more: driven by BUFx2_ASAP7_75t_L, and no [[timing.port]] gives its driver

The slice's limits hold no port entries, so the budgets of the slice budgets
and outline document must stand in the slice's sign-off configuration. A copy
of that configuration in the build folder, with two entries added (all ports,
func: input and output [0.0, 0.45] ns; shift: [0.0, 5.0] ns; driver
BUFx2_ASAP7_75t_L, 4 fF), gave::

  PASS  sdc          20 of 20 items passed, 211 s
  SIGNOFF PARTIAL prawn_slice_ports (not signed off): 5 passed

The early run does not judge slack, clock latencies, reference pins or what a
port delay counts from. Only the placement was judged for taps.
