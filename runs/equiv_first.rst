First equivalence runs
======================

``make equiv`` was run on the placed netlists of both levels, built in this
branch by ``make place LEVEL=prawn_slice`` and, after ``make
prawn_slice-views``, by ``make place LEVEL=prawn_mla``, all at 3 threads. Both
netlists were proved equal to their RTL. The slice netlist is the one after
the scan swap and the chain stitch, and the top's spine flops are not stitched
yet. Times and memory are those of the checker alone, from ``/usr/bin/time``.

=============  ==============================  ========  ====  ======  ===========  ==========
level          netlist (cells, of them taps)   verdict   exit  time    peak memory  outputs and
                                                                                    macro pins
=============  ==============================  ========  ====  ======  ===========  ==========
prawn_slice    placed, 123,552 (5,370)         equal     0     43 s    3.4 GB       57, 2,228
prawn_mla      placed, 59,489 (8,343)          equal     0     13 s    1.4 GB       293, 6,187
=============  ==============================  ========  ====  ======  ===========  ==========

The slice was proved as one unit, so no split by unit was needed. The proof
holds with the scan enable held low, from every power-up state of the
netlist, with x in the RTL taken as any value, with library clock gates read
as the enables of their flops, and with the tap cells left out. The 5,370
instances that the checker dropped from the slice netlist are exactly its tap
cells. The slice's 12 macros (four query store SRAMs and eight accumulator
register files) are compared at their pins. At the top the 15 macros are the
11 tile buffer SRAMs and the four slices, which are compared at the pins of
the slice's timing view, and with two clocks the checker does not look for
glitches on clocks and resets. The verdict lines stand in the tools README.

Setting up the job
------------------

The first trial ran on the synthesized slice netlist with the synthesis stages
as its only guide, no reset and x in the RTL held to a free value. It ended
after 14 min 52 s with no answer. The inferred clock gates were among the
3,101 registers left without a partner, and 64 points differed at
``u_attend.u_merge.read_words``, which is loaded by a read past the end of
``bank_rdata``. Synthesis names the settings that a check of its netlist
needs in its hints (here the clock gates read as enables), so the synthesis
script now writes the hints, and the slice netlist stayed byte for byte the
same (103,591 cells).

The reference shows x at two reads that can pass the end of their array in
the slice (``prawn_query_store.sv`` line 119, ``prawn_merge.sv`` line 187) and
at five in the spine (``prawn_intake.sv`` lines 143 to 146,
``prawn_read_scheduler.sv`` line 383). Synthesis may fill these with any
value, so the check lets x in the RTL stand for any value.

With the hints and that setting the slice was first proved after a reset of
16 ticks of ``rst_n`` (43 s). It passed as well with no reset named, which
says more, because the netlist must then act as the RTL from every power-up
state. The target therefore names no reset. The top passed in both forms.

Bad inputs
----------

One inverter was turned into a buffer in a copy of each placed netlist, on
the data input of one output flop, and the target was pointed at the copy::

  sed 's/^ INVx1_ASAP7_75t_R _139635_ (/ BUFx2_ASAP7_75t_R _139635_ (/' \
    build/prawn_slice/place/prawn_slice.v > build/bad/prawn_slice.v
  make equiv LEVEL=prawn_slice EQUIV_NETLIST_prawn_slice=build/bad/prawn_slice.v

Both runs found a difference at the output behind the changed gate, and make
stopped with an error::

  equiv: prawn_slice: FAIL (exit 1, .../prawn_slice/equiv/out)
  equiv: prawn_mla: FAIL (exit 1, .../prawn_mla/equiv/out)

=============  ======================================  ===============  ============  ==========  ===========
level          changed cell                            difference at    trace         time        peak memory
=============  ======================================  ===============  ============  ==========  ===========
prawn_slice    ``_139635_`` before ``u_head_out``      ``ho_data[3]``   68 frames     5 min 41 s  3.9 GB
               ``.ho_data[3]``
prawn_mla      ``_61612_`` before ``u_output``         ``out_data[5]``  3,420 frames  2 min 38 s  1.8 GB
               ``.out_data[5]``
=============  ======================================  ===============  ============  ==========  ===========

A failing run takes far longer than a pass. The first bad slice run, with the
16-tick reset still in the job, took 40 min 13 s and 5.7 GB before it found
the difference, inside the budgets of 3,600 s and 8 GB but near the second.

Open points
-----------

* The scan outputs are taken off both designs and the scan enable is held
  low, so the chains and the scan paths through the flops are not checked
  here.
* Where the RTL reads past the end of an array, the netlist may give any
  value. Whether those reads can happen is not checked here.
* With two clocks at the top, glitches and crossings are not looked at.
* The slice is checked at the top only through the pins of its timing view.
  The slice netlist itself is proved in its own run.
* No run on the placed netlists ended without an answer. The target fails on
  such a run, as on every exit status other than 0.
