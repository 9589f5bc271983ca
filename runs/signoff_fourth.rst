Partial sign-off runs on the flow of commit fd40061
====================================================

The whole runs of ``runs/signoff_third.rst`` left slews at the slices' scan
outputs, which the slice drove from buffers up to 150 um inside it, slews of
up to 0.49 ns on scan inputs inside the slice, and 90 ps clock edges at the
top on a leaf that also clocked three tile-buffer SRAMs 128 um away. Commit
fd40061 changed the flow for all three:

* an output port whose single buffer lies more than 10 um from the pin gets
  a port buffer beside it (``flow/common/port_buffers.tcl``);
* the slice's slew repair aims 20% under the limit (``SLEW_MARGIN``);
* at the top, a macro clock buffer more than 40 um from the nearest leaf is
  fed by a second buffer beside the leaf's driver
  (``flow/common/post_cts.tcl``, ``MACRO_CLOCK_REACH``).

The slice was built from its RTL with ``make prawn_slice-final`` and
``make prawn_slice-views SLICE_VIEW_DB=6_final.odb`` on 6 threads (build
s1), and the top on 6 threads on those views (build t2). Both builds are of
the flow of fd40061 on the frozen RTL. Sign-off ran with ``--only`` on copies
of the two tomls that name these builds, at ``-j 4`` (slice_s1_check) and
``-j 3`` (top_t2_check).

Results
-------

=====================  ===================================  =====================================
check                  before (slice_whole_4, top_whole_4)  after (slice_s1_check, top_t2_check)
=====================  ===================================  =====================================
slice router           2,637 (2,457 on fd24d67)             2,156 after three calls
slice routing          3,002 violations                     2,423 violations
slice LVS              274 shorts                           200 shorts
slice slack            setup -11.3 ps, hold -4.7 ps         pass, 36 of 36 items
slice electrical       124 pins at SS, worst 0.49 ns        128 pins at SS, worst 0.50 ns
top electrical         140 pins at SS, worst 0.43 ns        pass, 13 of 13 items
top slack              setup -29.4 ps on one end            setup -34.3 ps on 8 ends, hold -8.5 ps
                                                            at FF on 18 SRAM data inputs
=====================  ===================================  =====================================

The router's count of 2,156 is also that of the landing checks, which route
the slice on 6 threads from the same synthesis.

The port buffers cleared every slew at the top. Inside the slice, the slew
margin did not lower the scan-input slews: the worst pins are still scan
inputs of registers in the input column and the softmax, and the flow's own
estimate keeps them under the limit, so the margin leaves them as they were.

At the top, the slowest output of u_slice_1 again reaches the spine's port
register behind 18 hold buffers that the fast corner asked for:

.. code-block:: text

   0.3275 ^ u_slice_1/clk (prawn_slice)
   0.9596 v u_slice_1/ho_data[11] (prawn_slice)
   1.5913 v g_side[1].u_port.ho_data_spine[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)

The new hold misses lie at tile-buffer SRAM data inputs. Their SRAM is
clocked through a leaf that is not a far one by the 40 um rule but still
drives 46 fF with a 105 ps edge, and its clock buffer adds 104 ps:

.. code-block:: text

   0.4923 ^ clkbuf_leaf_28_clk/Y (BUFx3_ASAP7_75t_R)   slew 0.1051
   0.5968 ^ macro_clkbuf_1017695/Y (BUFx6f_ASAP7_75t_R)
   hold -0.008516 ns at u_tile_buffer.g_sram[8].u_tb.u_macro/wd_in[104], FF

The top's clocks check failed worse than on the earlier flow: 159.1 ps at
TT on 18 of 13,155 pins (g_side[2].u_port.wake), against 90.5 ps in the
partial run top_mclk2_check. None of the six feed buffers that the tree step
reported was left in the layout. The tool appends a number to the name that
``insert_buffer`` is given, so the feed looked for its load by a name that
did not exist, was inserted without a load and was removed again, and leaf
28 (BUFx3) went on driving three SRAM clock buffers over 221 um of wire.
Commit 4d9745e takes the clock buffer by its handle and keeps the feed from
repair; a top built with it (t4) keeps all six feeds beside their leaves'
drivers and routes with no violation. Its partial run (top_t4_check, same
slice views) met setup in both modes at every corner, passed the electrical
check, and missed hold at FF by 5.4 ps on 3 tile-buffer SRAM data inputs:

.. code-block:: text

   fail hold/func/FF: -0.005413 ns (at least 0), u_intake.wr_data[35]$_DFFE_PP_/QN to
        u_tile_buffer.g_sram[10].u_tb.u_macro/wd_in[35]; 3 of 33987 endpoints miss

The same run passed the top's clocks check, all 16 items (1,467 s), where
t2 had read 159.1 ps. The slice's clocks check on s1 passed all 10 items
(2,701 s).

What failed or went unchecked
-----------------------------

* No whole run was made on fd40061, so DRC, static drop, power and the
  other checks were not run on these layouts, and the figures in the README
  table from the whole runs stand for the earlier commits.
* The slice's scan-input slews and its router violations remain; the top's
  setup miss behind hold buffers and the SRAM hold misses are new to this
  build or return in it.
* One build of each level only; the slice's route varies from one layout to
  the next (``runs/slice_route_second.rst``), so 2,156 is one sample.
