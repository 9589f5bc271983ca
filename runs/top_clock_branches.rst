Top clock branches, port buffers and shift constraints
======================================================

What the second whole sign-off run of the top found (``runs/signoff_second.rst``)
and what was changed for it, with the trial runs that decided the changes.

Causes
------

* The slices' clock pins were connected to the net below the tree's first
  buffer. That net then ran some 1,100 um to the four pins with one
  ``BUFx12f`` to drive it: 0.86 ns of slew at the pins at SS, 246 ps of clock
  slew at TT on 40 register pins of the same net, and the hold misses on the
  broadcast's scan inputs beside the slices.
* The placer buffers the ports before the scan chains are stitched, so the
  scan ports had no loads then and got no buffer; ``in_valid`` lost its buffer
  to setup repair. 37 ports met logic directly.
* The top's flow constraints held ``scan_en`` at 0 and took the scan ports out
  as false paths, so no shift path got hold repair (-103 ps at
  ``scan_in[16]``). Mode shift timed ``scan_out[0]``, the end of the hclk
  chain, from the clk tree's mean arrival, some 340 ps after the hclk tree's
  (-343 ps).
* The register comparison failed on the quantizer's one-bit unpacked arrays.

Changes
-------

* ``flow/prawn_mla/slice_clock.tcl`` (sourced after the tree is built): each
  slice's clock pin gets a chain of four ``BUFx12f_ASAP7_75t_R`` from beside
  the clock port to beside the pin, up the spine's axis and across. Chains
  that reach their slice early get more stages until the four pins see the
  same arrival, and the register tree's root gets stages until the spine's
  registers meet the slices' registers, whose insertion delay comes from the
  slice's slow view (``max_clock_tree_path``).
* ``flow/prawn_mla/port_buffers.tcl``: each port that does not meet exactly
  one buffer gets one beside it, kept from later repair (``set_dont_touch``).
* ``constraints/prawn_mla.sdc``: with ``SCAN_EN_FREE=1`` (the flow), the scan
  enable is free and the scan ports keep their hold checks at zero delay;
  sign-off reads the file without it. ``constraints/prawn_mla_shift.sdc``:
  ``scan_in[0]`` and ``scan_out[0]`` count from the hclk tree's mean arrival.
* The slice's views are written with ``SCAN_EN_FREE=1`` too, so that the top
  sees the hold checks at the slices' scan inputs.
* ``CTS_ARGS`` adds ``-clone_clock_gates``: the tree builder may copy clock
  gates towards their registers.
* ``rtl/spine/prawn_quantizer.sv``: the one-bit flags per element are packed
  vectors; the top bench passes 16 of 16 on the change.

Trial runs
----------

Each trial re-ran the tree and the global route of the top's placed database
of commit ccf1ead, on the slice views of that build (written from the earlier
slice layout), in a scratch folder; the figures are the flow's estimates at
SS.

==================  =======================================  =========  ===============  =======
trial               tree                                     setup WNS  hold buffers     failing
                                                             after GRT  (tree + GRT)     ends
==================  =======================================  =========  ===============  =======
ccf1ead (as built)  slices on the trunk                      -44.2 ps   11,637 + 15,595  --
exp_topcts1         slices left on the net through the tree  --         --               --
exp_topgrt6         branches, balanced, port buffers         -60.7 ps   10,726 + 5,412   1
exp_topgrt7         as exp_topgrt6, gates may be copied      +8.4 ps    10,727 + 2,558   0
==================  =======================================  =========  ===============  =======

* ``exp_topcts1`` left the slices' clock pins on the net while the tree was
  built, for the tree builder to balance their insertion delay. It put the
  slices at 781 ps and the registers from 314 ps (467 ps of skew), so the pins
  are again held apart from the tree and get branches of their own.
* In ``exp_topgrt6`` the branches reach the slices at 326 to 334 ps, and the
  slices' registers at about 800 ps; thirteen stages at the register tree's
  root bring the spine's registers there. Hold repair then needs a third of
  the buffers. The one end left is ``in_valid`` to the intake's clock gate,
  whose gate sat 200 um from the port and about 340 ps of tree above its
  registers.
* With copies of clock gates allowed (``exp_topgrt7``, 152 copies), every end
  met at the global route.

The build of the top at commit ffb6101 on the routed slice of commit 488a5a8
balanced at 842 ps (slices) against 849 ps (spine), gave 54 ports a buffer,
left one end at -5.0 ps after the global route's repair (``in_valid`` to the
intake's clock gate) with hold met, added 10,688 + 4,099 hold buffers, and
routed with no violation.
