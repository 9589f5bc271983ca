Flat timing port reference
==========================

Flat timing (``make flat-timing``) times the top ``prawn_mla`` with the four
slice instances read as their own netlists and parasitics. The top's
constraints give every port budget against the mean clock arrival at the
registers, which the SDC takes by a ``-reference_pin`` on the flop nearest
that mean. Read flat, the mean ran over all flops of the clock, the four
slices' included, and the reference for ``clk`` became a slice flop
(``u_slice_2/u_score.query_hold[1][156]`` at FF). The top's sign-off reads
the slices as macros, so its mean covers the top's own flops only.

Reference rule
--------------

The rule was read off the top's sign-off run ``top_p2_check``. Its
constraints as read name a single reference pin for each clock and corner,
on all port delays of that clock (1,606 delays of ``clk`` and 188 of
``hclk`` in mode func). Its table of clock sinks lists 13,046 flops of
``clk`` and 109 of ``hclk``, with no SRAM or slice pin, and the reference is
the flop nearest their mean (411.6 ps at FF, 706.2 ps at SS). Each sink's
figure lies within 0.4 ps of the midpoint of that flop's early and late
arrival in the flat session, and 30 ps from either arrival alone.

Commit 3ad21fa applies the same rule in ``tools/flat_timing.tcl``. After the
constraints are read, each clock's flops outside the slice instances and
outside the macros are collected, their mean of early and late rise arrival
is taken, and the nearest flop becomes the reference. The port delays as
read are written out, taken off and set again on that pin. The delays as
timed are written out again, and the run stops if their count differs from
the count read or if any still names another pin. The log gives each
clock's reference and mean, and the worst hold paths from the inputs go to
``port_hold_paths.txt``.

======  ==================================  ========  =========  =========
corner  flat reference of ``clk``           flops     flat mean  sign-off
======  ==================================  ========  =========  =========
SS      ``u_broadcast.bk_data[341]``        13,046    706.0 ps   706.2 ps
FF      ``u_scheduler.scale_row[14][85]``   13,046    410.3 ps   411.6 ps
======  ==================================  ========  =========  =========

The reference for ``hclk`` was already a top flop, because the slices have
no ``hclk`` flops. It reads 101.1 ps at SS and 57.3 ps at FF, against 100.7
and 57.1 ps in sign-off.

Runs and files
--------------

All runs used the build ``/var/cache/prawn-ci/run.3aUBeT`` (read only) and
4 threads:

* top netlist ``prawn_mla/final/prawn_mla.v`` and parasitics
  ``prawn_mla/pnr/results/asap7/prawn_mla/eco/6_final.spef``, both after the
  top's ECO;
* slice netlist ``prawn_slice/final/prawn_slice.v``, which equals the
  slice's ECO result, and the parasitics of ``signoff/slice_p2_check``
  (``SS.spef`` and ``FF.spef``), the extraction of that netlist.

The command was ``make flat-timing CHECK_THREADS=4`` with ``FLAT_TOP_NETLIST``,
``FLAT_TOP_SPEF``, ``FLAT_SLICE_NETLIST``, ``FLAT_SLICE_SPEF_SS`` and
``FLAT_SLICE_SPEF_FF`` on those files. The run before the change used the
script as of 602a3ba on the same files, with only the report of the
worst hold paths from the inputs added. The earlier run of the record of
the fifth sign-off read the parasitics of ``slice_p1_check``, which were
extracted before the slice's ECO, so its figures differ from the first
column below by up to 0.4 ps.

Results
-------

================  =================  =================  ================
run               hold before        hold after         sign-off (top)
================  =================  =================  ================
SS func           -7.3 ps            +21.9 ps           --
FF func           -7.7 ps            +8.7 ps            --
SS shift          -1.4 ps            +21.9 ps           --
FF shift          -5.7 ps            +8.7 ps            --
``in_valid`` SS   -7.3 ps            +36.6 ps           +35.3 ps
``in_data`` FF    -7.7 ps            +17.4 ps           +17.5 ps
``scan_in`` SS    -1.4 ps            +42.5 ps           +41.3 ps
``scan_in`` FF    -5.7 ps            +19.4 ps           +19.4 ps
verdict           FAIL in all four   PASS in all four
================  =================  =================  ================

Setup is met in every run, with a worst slack of +8.2 ps at SS in mode
func (inside the slices), against +6.0 ps before at the output ``in_ready``.

The port misses came from the reference alone. The slices' flops sit early
in the tree, so the flat mean lay 25.1 ps before the top's at FF and
43.9 ps before it at SS, and every input budget started that much earlier.
The input paths and their capture flops are the same in both runs:

.. code-block:: text

   before, FF func
    355.2  355.2   clock network delay (propagated)
     10.9  367.6 v input2093/Y (BUFx2_ASAP7_75t_L)
     ...   (8 hold buffers)
      0.1  444.5 v u_intake.port_data[160]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    438.1  438.1   clock network delay (propagated)
     -7.7   slack (VIOLATED)

   after, FF func
    380.3  380.3   clock network delay (propagated)
      0.1  469.6 v u_intake.port_data[160]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
     17.4   slack (MET)

With the reference of the top's sign-off, every input port meets hold in
flat timing, and the port slacks agree with sign-off's within 1.3 ps. The
worst hold ends are then between registers: +8.7 ps at FF inside slices 2
and 3 (``u_attend.u_finalize.out_data[142]``) and +21.9 ps at SS on the
spine (``u_intake.wr_data[164]``). No change to the top's flow or
constraints is needed for the input ports.

Bad input
---------

The changed check was run once at FF in mode func on a copy of the
constraints whose stream inputs had a hold budget of -25 ps in place of 0
(``set_input_delay ... -min -25 $stream_inputs``). It failed as it should:

.. code-block:: text

   FLAT FAIL: FF func: max wns 185.9 ps, min wns -7.6 ps, max tns 0.0 ps, min tns -826.3 ps

A run with ``FLAT_SLICE_SPEF_FF`` naming a missing file failed both FF runs
(``FLAT FAIL: .../FF.spef is missing``) and ended make with an error.

What failed or went unchecked
-----------------------------

* The rule was matched to sign-off's figures, not to its code. The flat
  session uses the flow's extraction of the top, so its reference flop
  differs from sign-off's (the arrival differs by 1.3 ps at most).
* The reference is one flop for each clock, as in sign-off, not a mean over
  the flops that each port reaches.
* ``in_ready`` reads +118.7 ps of setup at SS flat and +158.4 ps in
  sign-off. The difference, which includes the credit for the clock path
  shared with the reference flop, was not examined.
* The top was not built again, and the constraints and the top's flow were
  not changed.
