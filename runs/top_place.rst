Top placement: spine width and tile-buffer spread
=================================================

The spine was first placed 90 um wide, as the plan estimated, with TB0 to
TB10 packed in two columns at its centre. The trial global route filled 19.8%
of the die beyond capacity and setup missed by 1,410 ps. The worst path was
the read scheduler's 11-way read multiplexer, whose select fanned out across
the whole spine: ``u_scheduler`` ``k0_source`` to ``read_beat`` and
``v0_source`` to ``vb_data``.

Spreading the SRAMs on a 64.8 um pitch left rows in the 18 um gaps, which
carry wires across the spine under M5. That cut the overflow to 7.5% and the
miss to 174 ps. Widening the spine to 120 um took the overflow to 0.4% and
setup to +28 ps. Spine cells fill only 14% of the free rows, so the width is
set by routing, not by area.

=================================  ============  ========  ==============
run                                overflow      WNS       note
=================================  ============  ========  ==============
spine 90, SRAMs packed             19.8% of die  -1,410    read mux select
spine 90, SRAMs spread             7.5% of die   -174
spine 120, SRAMs spread            0.4% of die   +28
spine 120, 194 x 290 slice         0.6% of die   -44       quantizer
=================================  ============  ========  ==============

On the last run the worst path is in the quantizer, ``b_group_max`` to
``first_base``, 44 ps short and 15 cells deep with no load above 12 fF, so it
is logic depth. Every run used a stand-in slice view and ideal clocks, and
none has a clock tree, so the figures are estimates. The top's scan chains
are not stitched yet.
