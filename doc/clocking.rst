Clocks, resets and the register bridge
======================================

The engine runs on two clocks that have no phase relation. ``clk`` (901 ps)
drives the spine, the four slices and the register bank. ``hclk`` (1,250 ps)
drives only the AHB-Lite slave and its half of the register bridge. All of
this sits in ``prawn_control``, which the spine instantiates once. Every flop
resets synchronously, since the ASAP7 scan flops have no asynchronous reset,
so each raw reset pin is first brought into each domain by a two-flop
synchronizer (``prawn_sync2``, stages ``sync_first`` and ``sync_second``).

In this document T is the ``clk`` period (0.901 ns) and H the ``hclk``
period (1.25 ns).

Reset chains
------------

Each raw reset passes a synchronizer in its own domain and another in the
other domain. The synchronizer output is stage 0 of its chain. Stage k is
the same signal k flops later. The chains and the logic that each stage
drives are listed below.

=============================  ======  =====================================================
stage                          clock   drives
=============================  ======  =====================================================
``rst_n`` stage 0              clk     bridge main half stops taking requests
``rst_n`` stage 1              clk     ``port_open`` falls (it is a flop, ``port_open_q``)
``rst_n`` stage 2              clk     ``rst_spine_n``, ``rst_slice_n``, register bank,
                                       bridge main half reset
``rst_n`` stages 3 to 5        clk     copies of the spine stage beside each slice and
                                       the two slice flops (``SLICE_RESET_DEPTH`` = 3)
``hresetn`` stage 0 (main)     clk     bridge main half stops taking requests
``hresetn`` stage 2 (main)     clk     bridge main half reset
``hresetn`` stages 0 and 1     hclk    AHB slave reset (``ahb_slave_rst_n``)
``hresetn`` stage 1            hclk    bridge AHB half reset
``rst_n`` stage 0 (AHB)        hclk    AHB view of the main domain closes
``rst_n`` stage 1 (AHB)        hclk    bridge AHB half reset
=============================  ======  =====================================================

A signal that combines two stages of one chain (stage 0 and stage 1, say)
is active from the assertion of the earlier to the release of the later.

``port_open`` is high only while in_ready and out_valid may be high. It
falls one edge after ``rst_n`` stage 0, so it is low at the first edge at
which the spine logic is held in reset (stage 2), and it rises one edge after
stage 5 releases, which is the first edge at which the slice logic runs.
The spine forms in_ready and out_valid with ``port_open``, so no beat is
taken or offered while any logic behind the ports is in reset.

The register bank is reset from ``rst_spine_n`` only. ``hresetn`` never
changes configuration, status or the streams.

The AHB side judges the main domain by ``ahb_main_ok``, the AND of ``rst_n``
stages 0 and 1 in hclk and of ``port_open`` brought over by a synchronizer.
It therefore closes as soon as its own copy of ``rst_n`` asserts and opens
only after every stage of the main chain, slices included, has released.

Register bridge
---------------

A register access crosses in four steps.

1. The slave samples the address phase. A bad size, an unaligned or an
   unlisted address, or a closed main domain ends the transfer at once with
   the two-cycle ERROR response. Otherwise ``ahb_hreadyout`` goes low.
2. In the first data-phase cycle the slave loads the held address, the write
   flag and ``ahb_hwdata`` into the bridge and inverts ``req_toggle``.
3. In the main domain the synchronized toggle differs from ``req_seen``. If
   the main domain is open and the register bank is idle, the held request is
   sampled into main-domain flops and given to the bank one cycle later. A
   local register answers in one cycle. SCALE and SINK[h] go to the slice
   windows, and the bank waits for every addressed slice to answer.
4. The bank holds its read data and the bridge inverts ``ack_toggle``. The
   slave samples the read data when the synchronized toggle changes and ends
   the transfer with OKAY.

A window access is answered five cycles after the bank's ``win_valid``: one
spine register out, three slice cycles, one spine register back. With both
synchronizers at three edges, the acknowledge toggles at most 12 T after the
request, so a window access ends 14 H after its address phase (a local
register 10 H). An access cut by rst_n takes one cycle more for the ERROR
response, and an access held after hresetn starts one cycle after the
slave's reset releases, which gives the bound of 16 H in PRAWN-MLA
interface, section Registers. It holds while the two crossing paths together
stay below 9 H - 12 T (438 ps). On the routed top of commit 365f11e (top_order)
they take 146 ps (request) and 163 ps (acknowledge) at SS, clock-to-output
included. In the unit bench a read through the window
took 12 hclk cycles from address phase to response and a local read 7 or 8.

The held address and data are sampled only when the toggle that follows
them has arrived, and they stay unchanged until the response has been taken,
so the sampling needs only a bounded path delay. The AHB half tracks every
edge of the synchronized acknowledge, so an edge that arrives while no
transfer waits is absorbed.

Either reset resets both halves of the bridge. A half that is reset clears
its toggle and its copy of the other toggle to 0. The toggles are reset from
stage 2 in the main domain and stage 1 in the AHB domain, later than the
stage that makes the other half stop listening, so the edge that a reset
puts on a toggle always arrives at a half that already ignores it. The
reset is long enough that the edge has passed both synchronizer flops before
that half leaves reset, which is derived below.

Minimum reset length
--------------------

A synchronizer output follows its raw input after more than one and at most
three periods of its clock (two edges, and a third if the first flop resolves
late). The margins below take the worst case of every synchronizer.

================================================================  ===========
requirement                                                       length
================================================================  ===========
clock gates: each stage stays low for three edges of its clock    5 T, 5 H
(the gate latch takes one, every flop gets two); the
synchronizer can add 2 periods of uncertainty
``rst_n``: the main ack reset edge (stage 2, at most 6 T) passes  6.65 ns
the AHB synchronizer (3 H) before the AHB half releases (R + 2 H)
``rst_n``: the AHB request reset edge (stage 1, at most 5 H)      2.65 ns
passes the main synchronizer (3 T) before the main half takes
requests again (R + 7 T)
``hresetn``: the AHB request reset edge (5 H + 3 T) arrives       6.25 ns
before the main half takes requests again (R + 3 T)
``hresetn``: the main ack reset edge (6 T + 3 H) arrives before   6.65 ns
the AHB half releases (R + 2 H)
================================================================  ===========

The longest requirement is 6.65 ns (7.4 T or 5.4 H) for either reset. The
specification holds both resets low for at least 16 T and 8 H, which is
14.4 ns, so every chain, pipeline and handshake is cleared with about 7.8 ns
to spare.

Two ordering margins hold at any reset length, and they depend on the clock
periods:

* The AHB half stops waiting for an acknowledge at most 3 H (3.75 ns) after
  a reset falls, while the main ack reset edge reaches it at least
  4 T + H (4.85 ns) after.
* The main half stops taking requests at most 3 T (2.70 ns) after a reset
  falls, while the AHB request reset edge reaches it at least 3 H + T
  (4.65 ns) after.

A reset of one domain alone
---------------------------

While ``rst_n`` is low by itself the spine, the slices, the register bank and
both bridge halves are reset. The AHB slave keeps running. Every access ends
with the two-cycle ERROR response, without wait states, from the time that
the AHB copy of ``rst_n`` asserts until the AHB side has seen ``port_open``
rise, at most 3 H after it rises. A pass in progress is lost and the stream
restarts with a Q segment. Configuration returns to its reset values.

While ``hresetn`` is low by itself the AHB slave and both bridge halves are
reset. Configuration, status, the streams and any pass in progress are not
affected. The ports' levels during the reset are given in PRAWN-MLA
interface, section Resets. The address-phase flops of the slave are not held by its reset, so an
address phase that is sampled after ``hresetn`` rises, while the slave's
synchronized reset is still active, is kept there with ``ahb_hreadyout`` low
and started on the first cycle after the reset releases. This relies on
AHB-Lite's rule that the bus is IDLE with ``ahb_hready`` high while
``hresetn`` is low, because these flops also clear from that idle bus after
power-up.

A transfer cut by a reset ends as below. "Performed" means that the register
bank has taken it. A write taken by the bank has changed the register or
reached the slice windows. In no case is a cut transfer performed after the
reset has ended.

==========================================  =============================  =============================
phase when the reset arrives                ``rst_n`` alone                ``hresetn`` alone or both
==========================================  =============================  =============================
address phase or first data-phase cycle     ERROR, not performed           abandoned, not performed
request toggle in flight                    ERROR, not performed           performed if the main half
                                                                           took it before its copy of
                                                                           ``hresetn`` asserted
bank performing the access                  performed, then reset with     performed, response dropped
                                            the bank; ERROR unless the
                                            acknowledge arrived first
acknowledge in flight                       OKAY if it arrives before the  response dropped
                                            AHB copy of ``rst_n``, else
                                            ERROR
==========================================  =============================  =============================

When both resets are low together the transfer is abandoned and the bank is
reset, so nothing of it remains.

Clock gating
------------

The register bank runs on a gated branch of ``clk`` (``prawn_icg``, cell
ICGx1_ASAP7_75t_L, test pin on ``scan_en``). The gate is open while the bank
is in reset, for an access and the cycle after it, while a window access
waits for its answers, while a window strobe is out, and in any cycle with a
status event (pass done, SEQ, FORMAT or NAN). Nothing else changes a bank
register, so the gate is closed while the registers are idle and only the
bridge and the reset stages see every edge.

Crossings
---------

Names are relative to ``prawn_control``. Held-data paths need a maximum delay
of one ``clk`` period (0.9 ns) from the launching flop to the sampling flop,
because the toggle that qualifies them takes at least one period through its
synchronizer.

==============================  ==========  =====================================  ===================================
signal                          to          scheme                                 reason
==============================  ==========  =====================================  ===================================
``rst_n``                       clk         reset, ``u_reset.u_sync_main_rst``     raw pin, own domain
``rst_n``                       hclk        reset, ``u_reset.u_sync_ahb_rst``      AHB view of the main reset
``hresetn``                     hclk        reset, ``u_reset.u_sync_ahb_hrst``     raw pin, own domain
``hresetn``                     clk         reset, ``u_reset.u_sync_main_hrst``    resets the bridge main half
``u_reset.port_open_q``         hclk        synchronizer,                          level, AHB side opens after the
                                            ``u_reset.u_sync_port_open``           whole main chain has released
``u_bridge.req_toggle``         clk         synchronizer, ``u_bridge.u_sync_req``  request toggle
``u_bridge.ack_toggle``         hclk        synchronizer, ``u_bridge.u_sync_ack``  acknowledge toggle
``u_bridge.held_addr``,         clk         qualified by ``u_bridge.u_sync_req``   held request, sampled into
``held_write``, ``held_wdata``                                                     ``acc_addr_q``, ``acc_write_q``,
                                                                                   ``acc_wdata_q`` on a new toggle
``u_regs.rdata_q``              hclk        qualified by ``u_bridge.u_sync_ack``   held read data, sampled into
                                                                                   ``u_ahb.rdata_q`` on a new toggle
``scan_en``                     both        static                                 constant in each mode
==============================  ==========  =====================================  ===================================
