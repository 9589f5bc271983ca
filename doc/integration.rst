PRAWN-MLA integration notes
===========================

PRAWN-MLA is delivered to chip integration as one hard macro, ``prawn_mla``,
465.696 x 518.4 um in ASAP7. It holds a flat spine in a vertical strip and
four placements of one hardened head slice, ``prawn_slice`` (172.8 x
258.12 um), two on each side of the spine. The engine runs on ``clk``
(901 ps) and on ``hclk`` (1,250 ps, asynchronous to ``clk``). Every signal
pin lies on the south edge, and the supplies enter from flip-chip bumps
through M8 and M9.

Figures below name the run that produced them. The runs are recorded as
follows:

=========================================  ====================================================
runs                                       run record
=========================================  ====================================================
top_order, top_eco_order, own checks on    Top with the slice branches balanced after the
365f11e                                    clock-cell move
slice_eco_fix                              Top laid out with the large clock cells on the
                                           grid's via columns
slice_fix, top_fix                         Whole sign-off runs after the spine fix
slice_rec, top_rec, top_k, flat timing     Whole sign-off runs with --record, and the top's
and clock checks on top_k                  clock branches
slice_eco6, slice_eco7                     Sign-off runs on the closed slice
landing checks of 45a39a0                  Slice setup repair at placement
first top routes (spine chains, shift)     First top routes
own checks (slice chain polarity)          Own checks on the placed slice
ffb6101 build, exp_topgrt6                 Top clock branches, port buffers and shift constraints
=========================================  ====================================================

Ports
-----

The ports are specified in the PRAWN-MLA interface, section Top-level ports.
Inputs are sampled and outputs launched on the rising edge of their clock.

======================================================  ===  =====  ====  ======================================
ports                                                   dir  clock  bits  function
======================================================  ===  =====  ====  ======================================
clk                                                     in   --     1     main clock, 901 ps
hclk                                                    in   --     1     AHB clock, 1,250 ps
rst_n                                                   in   async  1     main reset, active low
hresetn                                                 in   async  1     AHB reset, active low
in_valid, in_data[255:0], in_kind[1:0], in_last         in   clk    260   input stream
in_ready                                                out  clk    1     input stream
out_valid, out_data[255:0], out_last                    out  clk    258   output stream, 16 BF16 a beat
out_ready                                               in   clk    1     output stream
ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite  in   hclk   16    AHB-Lite slave
ahb_hsize[2:0], ahb_hburst[2:0], ahb_hprot[3:0]         in   hclk   10    word size only, burst and prot ignored
ahb_hwdata[31:0], ahb_hready                            in   hclk   33    AHB-Lite slave
ahb_hreadyout, ahb_hresp, ahb_hrdata[31:0]              out  hclk   34    AHB-Lite slave
scan_en                                                 in   async  1     scan enable, 0 in mode func
scan_in[283:0]                                          in   clk    284   chain inputs (chain 0 on hclk)
scan_out[283:0]                                         out  clk    284   chain outputs (chain 0 on hclk)
======================================================  ===  =====  ====  ======================================

Both streams follow the valid/ready rule of the interface. The top's
constraints give these budgets, counted from the mean clock arrival at the
engine's registers, with every input driven by BUFx2_ASAP7_75t_L and every
output loaded with 4 fF:

=====================================  ============  ==========  ==========
ports                                  mode          max         min
=====================================  ============  ==========  ==========
in_*, out_ready (inputs)               func          360 ps      0 ps
in_ready, out_* (outputs)              func          405 ps      0 ps
ahb_* inputs and outputs               func          625 ps      0 ps
scan_en, scan_in, scan_out             shift         2,500 ps    0 ps
rst_n, hresetn to the first stages     both          900 ps      --
=====================================  ============  ==========  ==========

The streams and the bus are false paths in mode shift, and the scan ports
are false paths in mode func.

Pins
----

All 1,186 pins lie on the spine's south edge, on M5 and M7, in slots of every
second track. From west to east they stand in these groups (Top floorplan
and power plan, section Pins):

================  =====================================================  ======
group             pins                                                   count
================  =====================================================  ======
west scan         scan_in and scan_out of the chains of u_slice_0, 2     256
input stream      in_*                                                   261
control           clocks, resets, scan_en, the 28 spine chains           61
output stream     out_*                                                  259
bus               ahb_*                                                  93
east scan         scan_in and scan_out of the chains of u_slice_1, 3     256
================  =====================================================  ======

Every pin is fixed. The slices' south edges carry no pins of the engine.

Slice placements
----------------

Every slice turns its pin edge to the spine and its inner end to the centre
of the die. Slice i serves heads 4i to 4i+3.

==========  ======  ===========  ==============================  ========
instance    corner  orientation  origin (W 172.8, H 258.12 um)   pin edge
==========  ======  ===========  ==============================  ========
u_slice_0   SW      R0           (0, 0)                          east
u_slice_1   SE      MY           (W + 120.096, 0)                west
u_slice_2   NW      MX           (0, H + 2.136)                  east
u_slice_3   NE      R180         (W + 120.096, H + 2.136)        west
==========  ======  ===========  ==============================  ========

The slice's signal pins are on M4 and its supply pins on M6. Its abstract
blocks every layer that the slice uses, M1 to M6, over the whole outline, so
only M7 to M9 cross the slices, and the engine uses them for its supply
straps. The top's GDS contains the slices.

Supplies
--------

The supply nets are VDD and VSS. Signals use M1 to M7, and M8 and M9 carry
supplies alone:

=====  ==========  ========  ==========  ======================================
layer  direction   width     pitch       role
=====  ==========  ========  ==========  ======================================
M9     vertical    1.6 um    5.6 um      mesh under the bumps, whole die
M8     horizontal  1.6 um    5.6 um      mesh, whole die
M7     vertical    0.544 um  10.8 um     straps onto the slices' M6 supply pins
                                         and the spine's M6 straps
=====  ==========  ========  ==========  ======================================

The engine was analysed with flip-chip bumps on a 40 um checkerboard of VDD
and VSS, centred on the die: 13 columns by 15 rows, 98 VDD and 97 VSS bumps
with 16 um pads. Each bump is modelled as source points on the M9 straps of
its net under its pad (``flow/prawn_mla/power_sources.toml``, 996 VDD and
984 VSS points).

The 3% static drop is shared evenly between the levels:

==========================  =====  ===========================================================
part                        share  figure
==========================  =====  ===========================================================
slice                       1.5%   VDD 1.39%, VSS 1.30% at clock leaf buffers mid-slice
                                   (slice_fix)
top, sign-off command       1.5%   VDD 3.99%, VSS 2.80% at the slices (top_order), with each
                                   slice's current at one node per pin stripe
top, stand-in, even         1.5%   VDD 0.906% at a pin stripe of u_slice_3 (spine 0.872%), VSS
                                   0.929% at a corner of u_slice_0 (spine 0.829%), (make
                                   ir-standin on top_order)
top, stand-in, current map  --     VDD 2.006%, VSS 2.636% where the slices' bank rows meet
pin stripe between          --     0.32% at the bank rows' density, 0.75% (VDD) and 0.83%
crossings                          (VSS) with the slice's vias as point loads
sum, even                   3.0%   2.38% to 2.62% for every slice and orientation
==========================  =====  ===========================================================

The sign-off command's top figure rests on its model of a hardened block,
which takes a slice's whole current at one node on each of its M6 pin
stripes, at the instance's centre x (row ``prawn_mla:ir`` of
``signoff/pending``). The stand-in (``make ir-standin``, report in
``build/checks/prawn_mla/ir_standin``) solves the same grid with each
slice's current at the crossings of the top's M7 straps with its pin
stripes, evenly or weighted by the slice's own current map; the record Top
static drop stand-in gives its method and runs, and Slice budgets and
outline, section Static drop, the sums. The map's figure is over the top's
share and stays open: the slice draws 45% to 48% of its current through the
six stripes at its inner edge, and the four slices' bank rows meet at the
die's centre. A chip-level analysis should feed the slice from its own grid.

These figures are estimates: the SRAM and register-file models are typical
only, and the bumps are the modelled checkerboard above. The same runs gave
a power of 175.2 mW for the slice and 805.6 mW for the engine at TT over the
workload window, each slice counted with its own run's power and the SRAMs'
from their views, also estimates.


Clocks and resets
-----------------

``clk`` drives the spine, the four slices and the register bank. ``hclk``
drives only the AHB-Lite slave and its half of the register bridge. The
engine builds its own clock tree from each pin, with balanced branches to
the four slices' clock pins, drawn to one length. The mean insertion delay
from ``clk`` to the spine's registers is 804.9 ps at SS and 463.3 ps at FF
(top_order, with the sign-off run's extraction). The slices' registers lie
from 2.3 ps after to 10.3 ps before that mean at SS and from 0.8 ps after to
7.7 ps before it at FF, within the engine's own 20 ps budget (the late
change's top, top_eco_order: +4.0 to -8.6 ps at SS, +1.6 to -6.9 ps at FF).
The chip's tree must allow for this delay at the ``clk`` pin, because the
port budgets above count from the registers, not from the pin.

Every flop resets synchronously. Each raw reset enters a two-flop
synchronizer (``prawn_sync2``) in its own domain and another in the other
domain:

===========================  ============  ======  =====================================
synchronizer                 from          to      purpose
===========================  ============  ======  =====================================
u_reset.u_sync_main_rst      rst_n         clk     main reset
u_reset.u_sync_ahb_rst       rst_n         hclk    AHB view of the main reset
u_reset.u_sync_ahb_hrst      hresetn       hclk    AHB reset
u_reset.u_sync_main_hrst     hresetn       clk     bridge main half reset
u_reset.u_sync_port_open     port_open_q   hclk    AHB side opens after the main chain
u_bridge.u_sync_req          req_toggle    clk     register request
u_bridge.u_sync_ack          ack_toggle    hclk    register acknowledge
===========================  ============  ======  =====================================

Names are relative to ``u_control`` (``prawn_control``). Both resets must be
held low for at least 16 ``clk`` cycles and 8 ``hclk`` cycles, with both
clocks running. The chains need 6.65 ns (Clocks, resets and the register
bridge, section Minimum reset length). While ``hresetn`` is low the AHB bus
must be IDLE with ``ahb_hready`` high. The levels of ``ahb_hreadyout``,
``ahb_hresp``, ``in_ready`` and ``out_valid`` during either reset are given
in PRAWN-MLA interface, section Resets.

Scan
----

The engine has no separate test-mode pin. ``scan_en`` selects the shift path
of every scan flop and opens every clock gate through its test pin. In
mode shift both clock pins are driven with one 10 ns waveform, ``scan_en``
is 1 and both resets are held high.

====================  ======  =====  ==================  =========================
chains                count   clock  flops a chain       figure from
====================  ======  =====  ==================  =========================
spine chain 0         1       hclk   109                 first top routes
spine chains 1 to 27  27      clk    484                 first top routes
slice chains          4 x 64  clk    431 or 432          landing checks of 45a39a0
slice chains, ECO     4 x 64  clk    up to 482           ECO stage of the late change
limit                 --      --     500 top, 450 slice  --
====================  ======  =====  ==================  =========================

Chain ``28 + 64 i + j`` is chain j of ``u_slice_i``. The scan flops have only
a QN output, so each chain's output is true or inverted by its length (the
slice's 431-flop chains come out inverted, own checks). ``make scan-shift
LEVEL=prawn_mla`` traces every chain and lists its length and polarity. A
full shift of all chains took 1,268 cycles in the first top routes. The
slice keeps 50 flops a chain free below the top's limit for the late change.

Views
-----

``make handoff`` builds both databases from the repository with the flow's
own targets and writes their views into ``build/handoff/frozen`` (the frozen
RTL) and ``build/handoff/eco`` (the late sink-logit change). Nothing in those
folders is committed. The frozen layouts are those of the closure ECO (flow
variant eco), and the slice views are written from the closed slice with the
flow's extraction of it, one corner a session, from constraints without
``set_driving_cell``. ``HANDOFF_BUILDS`` names the builds (``frozen eco`` by
default). ``make handoff-files-frozen`` and ``make handoff-files-eco`` copy
the views of a finished build alone. ``make signoff`` ends with ``make
handoff``.

=======================  ===================================  =======================  ========================================
file                     content                              corner or mode           built by (frozen, late change)
=======================  ===================================  =======================  ========================================
prawn_mla.odb            engine database, closed              --                       prawn_mla-final, prawn_mla_eco-final
prawn_slice.odb          slice database, closed               --                       prawn_slice-final, prawn_slice_eco-final
prawn_mla.gds            engine layout, slices merged         --                       prawn_mla-final, prawn_mla_eco-final
prawn_slice.gds          slice layout                         --                       prawn_slice-final, prawn_slice_eco-final
prawn_mla.v              engine netlist, slices as cells      --                       prawn_mla-final, prawn_mla_eco-final
prawn_slice.v            slice netlist                        --                       prawn_slice-final, prawn_slice_eco-final
prawn_slice.lef          slice abstract                       --                       prawn_slice-views, prawn_slice_eco-views
prawn_slice_slow.lib     slice timing model, setup            SS, 0.63 V, 100 C        prawn_slice-views, prawn_slice_eco-views
prawn_slice_fast.lib     slice timing model, hold             FF                       prawn_slice-views, prawn_slice_eco-views
prawn_slice_typical.lib  slice timing model, power, drop      TT                       prawn_slice-views, prawn_slice_eco-views
prawn_mla.spef           the flow's extraction of the engine  one RC set, all corners  prawn_mla-final, prawn_mla_eco-final
prawn_slice.spef         the flow's extraction of the slice   one RC set, all corners  prawn_slice-final, prawn_slice_eco-final
prawn_mla_func.sdc       engine constraints                   func                     copied from the repository
prawn_mla_shift.sdc      engine constraints                   shift                    copied from the repository
prawn_slice_func.sdc     slice constraints                    func                     copied from the repository
prawn_slice_shift.sdc    slice constraints                    shift                    copied from the repository
prawn_slice_budgets.rst  slice port budgets and outline       func, shift              copied from the repository
flat_timing/RUN.log      flat timing of both levels           SS, FF; func, shift      flat-timing (make signoff)
LEVEL_signoff.json       sign-off report of each level        all                      signoff run (make signoff)
LEVEL_ir_VDD.log, _VSS   static drop of each level            TT                       signoff run (make signoff)
MANIFEST                 sha256 of every file, the commit     --                       handoff
=======================  ===================================  =======================  ========================================

The flat timing results and the sign-off reports are those that ``make
signoff`` writes before it hands off (``build/checks/frozen``,
``build/checks/eco``, ``build/signoff/NAME``); without them the target stops
with a message that names the missing file.

Which figures are estimates: every timing model and every figure that rests
on the SRAM and register-file models (typical only), that is power, static
drop and the paths through the macros; the drop also rests on the modelled
bumps. The SPEF is the flow's extraction with one RC set; sign-off extracts
on its own. The handoff target fails by name on a SPEF older than its
database, and then writes no MANIFEST.

The constraints count the port budgets from ``at_mean_arrival``, a procedure
that they source from the sign-off installation. A chip-level run needs that
procedure or fixed latencies in its place. The func files hold ``scan_en``
at 0 unless ``SCAN_EN_FREE`` is 1 in the environment.

Timing at hand-off
------------------

=============================  ==============================  ============================  ====================================
run                            setup                           hold                          also
=============================  ==============================  ============================  ====================================
slice_fix (whole, signed off)  +2.9 ps at SS                   +4.4 ps at FF                 static drop 1.39%, clocks pass
top_order (whole)              +20.4 ps at SS                  +7.8 ps at FF                 drop open (tool), mutants open
slice_eco_fix (whole, signed)  +2.6 ps at SS                   +2.9 ps at FF                 late change's slice
top_eco_order (whole)          +20.4 ps at SS                  +7.8 ps at FF                 drop open (tool), mutants open
flat timing, 365f11e           +4.5 ps, every mode and corner  +8.4 ps at FF                 both levels in one session
=============================  ==============================  ============================  ====================================

Open for integration
--------------------

* Flat timing at chip level. The engine's own flat run counts its ports
  from the mean arrival of all its registers; the chip's clock arrival at
  the pins sets the real budget.
* Static drop with the chip's real bump map and package. The figures above
  rest on the modelled checkerboard.
* The timing models and every figure of drop and power are estimates.
* The late change's databases are handed off as the frozen ones are; their
  outline, pins and budgets are those of the frozen slice (sign-off's frozen
  check of prawn_slice_eco).
