Floorplan check on bad inputs
=============================

``scripts/check_floorplan.py`` was run on three inputs that must fail.

The first is the real placement of the first full-size run
(slice_place_first), whose 48 chains hold 745 or 746 flops each. The check
failed on every chain::

  MISS chain 0 has 745 flops, over 450
  check_floorplan prawn_slice: FAIL, 48 misses

The second is a copy of that placed DEF with two faults written into it by
hand: bank ``u_attend.u_banks.u_ab_0.u_macro`` turned from MY to R270, and pin
``bk_valid`` moved from the east edge to the west edge. The check found both,
and also the cells that the turned bank now covers::

  MISS macro u_attend.u_banks.u_ab_0.u_macro is turned (R270)
  MISS 690 cells in all lie within a macro halo
  MISS 1 pins are off the east edge, such as bk_valid
  check_floorplan prawn_slice: FAIL, 56 misses

The third points the check at a build folder that does not exist. It stops
with exit status 1 and no verdict::

  check_floorplan prawn_slice: cannot run: missing .../prawn_slice/floorplan/prawn_slice.def

Not tried on a bad input: the fence, the supply pin layer, the layer settings
of the flow and a chain that ends on a synchronizer's first stage. The top
level's rules have not run, because the top has no placed DEF in this folder.

Clock inverters in a chain
--------------------------

With setup repair at placement (``runs/slice_place_repair.rst``), the
repair put a clock inverter, ``CKINVDCx20_ASAP7_75t_L``, behind a register
whose output also carries chain 23, and the check, which followed only
``BUF``, ``INV`` and ``HB`` cells between a scan output and the next scan
input, failed on a good chain::

  MISS chain 23 does not reach scan_out[23]
  MISS 198 scan flops are in no chain

The tracer now follows ``CKINV`` cells too, and passed on that placement
(64 chains of 431 to 432 flops, 0 unchained). On a copy of the same placed
DEF with the inverter's input cut from the chain's net by hand, it failed
again with the two misses above.
