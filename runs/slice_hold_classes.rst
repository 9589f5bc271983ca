Slice hold buffers by class
===========================

Where the slice's hold buffers come from, class by class, so that each class
can be fixed at its cause. Diagnosis only: the flow, the constraints and the
RTL are unchanged.

Inputs and command
------------------

* Routed database: ``prawn_slice/pnr/results/asap7/prawn_slice/base/6_final.odb``
  of CI build ``/var/cache/prawn-ci/run.3aUBeT`` (12,638 instances named
  ``hold<N>``; the same netlist as ``5_2_route.odb``, with fill). Parasitics:
  sign-off's extraction of that layout,
  ``signoff/slice_p1_check/parasitics/FF.spef`` (sign-off extracts one RC set,
  so its SS and FF files are the same). 151 drivers stay unannotated, all
  unused adder ``CON`` outputs.
* Clock tree database: ``4_cts.odb`` of the same build (9,329 hold buffers) on
  placement estimates (``setRC.tcl``, clock wires on M5 as the flow prices
  them).
* FF libraries as ``FF_LIBS`` in ``tools/tools.mk`` (the stock ones that the
  flow's repair reads) and the two macro views; ``constraints/prawn_slice.sdc``
  read as the flow reads it, with ``SCAN_EN_FREE=1``, after the parasitics, so
  that the port budgets take the built tree's mean arrival. That makes 90,527
  hold endpoints (sign-off's func mode, with scan_en held at 0, has 59,955).
  The timer's worst hold slack, 6.4 ps at the macro pin
  ``u_query_store.g_qs[3].u_qs.u_macro/wd_in[207]``, agrees with sign-off's
  6.3 ps on the same path.
* Script ``scripts/hold_classes.tcl``, run in the place and route tool as
  ``pnr_script`` runs it, 4 threads, about 30 s a database::

    make hold-classes HOLD_DB=<...>/6_final.odb \
        HOLD_SPEF=<run>/signoff/slice_p1_check/parasitics/FF.spef
    make hold-classes HOLD_DB=<...>/4_cts.odb HOLD_SPEF=placement

  It writes ``summary.txt``, ``buffers.tsv`` (each buffer, its place, class
  and served endpoints), ``endpoints.tsv`` (each served endpoint's worst hold
  path: start, arrivals, CRPR, slack, hold chain delay, clock leaves) and
  ``classes.tsv`` (every hold endpoint of the level by class) under
  ``build/checks/prawn_slice/hold_classes/<database>``.

Bad inputs stop it with an error, never a table of zeros; seen once each::

  HOLD CLASSES FAIL: parasitics /nonexistent/FF.spef are missing
  HOLD CLASSES FAIL: .../base/3_place.odb holds no hold buffers (no instance named hold<N>)

A SPEF of another layout (more than 2% of drivers bare, or any hold buffer
bare) and constraints without a reference pin fail the same way.

Method
------

Each buffer is followed downstream through combinational cells to the pins it
serves (8,365 endpoints in the routed slice). Each served endpoint is classed
by its worst hold path at FF: (a) the path starts at an input port, (b) it
ends at SI or SE of a scan flop, (c) it ends at D of a flop, split by whether
launch and capture sit behind a clock gate other than the root gate
``u_root_gate.u_cell`` (``gated``) or not (``free``), and ``.macro_leaf`` when
the capture's tree leaf also feeds a macro clock buffer, (d) it ends at an
SRAM or register file pin, (e) the rest. A buffer takes the class of the
lowest-slack endpoint whose worst path runs through it (12,280 of 12,638),
else that of most of its endpoints. ``launch`` is the early clock arrival at
the launching register (for a port, the early arrival at the input delay's
reference pin), ``capture`` the late arrival at the capturing pin, ``skew`` =
launch - capture, ``mid_skew`` the same with each arrival midway between early
and late (the skew that the derates do not make), ``crpr`` the common path
credit, ``chain`` the delay of the hold buffers on the worst path, and
``bare`` = slack - chain, the slack of that path with its buffers taken out
(an estimate: the driver's load changes too, and another path may then be
worst). ``region`` counts buffers in the input-register column x 120-130 um,
y 60-100 um. All times in ps at FF.

Routed slice (6_final.odb, sign-off FF.spef)
--------------------------------------------

::

  class                          buffers region    all served on_path  launch min/mean/max capture min/mean/max skew min/mean/max   skew_med mid_skew   crpr  slack  chain   bare bare_min
  a.broadcast                       1537    566    710    665     665  192.8/192.8/192.8   216.1/223.6/236.4   -43.5/-30.8/-23.2     -31.3     3.0    0.0   25.0   35.7  -10.7   -35.4
  a.cfg                              246      0     38     38      38  192.8/192.8/192.8   220.0/222.0/231.0   -38.1/-29.2/-27.2     -28.0     3.3    0.0   61.1   85.0  -23.9   -30.0
  a.head                               0      0      1      0       0  -                   -                   -                         -       -      -      -      -      -       -
  a.reset                             13      0      2      2       2  192.8/192.8/192.8   220.4/221.5/222.6   -29.7/-28.7/-27.6     -27.6     3.4    0.0   62.3   83.1  -20.8   -27.8
  a.scan_en                            0      0  30572      0       0  -                   -                   -                         -       -      -      -      -      -       -
  a.scan_in                           35      0     64     12      12  192.8/192.8/192.8   226.2/233.4/244.4   -51.5/-40.5/-33.3     -39.3    -4.8    0.0   44.0   48.6   -4.6   -42.0
  b.si.other_leaf                   3053     84  10793   2525    2525  178.9/193.5/232.0   212.6/229.6/273.9   -69.6/-36.1/-10.6     -36.0    -1.6  -17.5   29.6   22.4    7.2   -44.8
  b.si.same_leaf                       0      0  16744      0       0  -                   -                   -                         -       -      -      -      -      -       -
  c.free_to_free                     143      0   6212    206     108  186.4/193.2/203.3   220.5/230.9/259.1   -69.7/-37.7/-24.6     -36.9    -5.0  -11.8   52.8   13.7   39.2   -11.7
  c.free_to_free.macro_leaf            0      0    160      0       0  -                   -                   -                         -       -      -      -      -      -       -
  c.free_to_gated                     41      5   3181     41      41  186.4/193.1/201.6   215.7/232.2/246.6   -48.7/-39.1/-28.7     -40.1    -5.0  -14.7   32.2   19.3   12.9     0.7
  c.gated_to_free                     79      0   1511    106      54  183.8/191.5/210.7   217.3/230.1/256.5   -64.6/-38.6/-17.8     -37.2    -5.0  -16.8   39.9   10.1   29.8   -11.1
  c.gated_to_free.macro_leaf           0      0     41      9       0  185.5/186.2/188.0   227.6/228.1/229.0   -42.3/-41.8/-40.4     -42.1    -9.2  -15.0   42.0    0.0   42.0    30.4
  c.gated_to_gated                  3840     47  14942   2775    2745  179.4/193.5/217.1   212.3/233.4/273.9   -68.2/-39.9/-18.8     -39.4    -3.2  -15.8   32.2   21.9   10.2   -30.6
  d.free_to_macro                    334      0    602    459     390  194.0/199.7/202.8   261.5/264.9/268.1   -74.1/-65.2/-59.3     -65.2   -48.3  -22.1   58.6   35.4   23.2   -38.6
  d.gated_to_macro                  3270      0   1094   1057     996  182.3/186.6/207.5   258.8/261.9/268.1   -82.7/-75.3/-54.0     -76.4   -41.6  -13.5   50.4   62.2  -11.7   -62.9
  e.clock_gate_ena                     0      0   2971    437       3  189.4/222.5/223.6   54.3/217.7/237.1    -28.2/4.8/135.2         5.6    40.0  -13.6  158.8    0.2  158.6    62.8
  e.from_macro                         0      0    768      0       0  -                   -                   -                         -       -      -      -      -      -       -
  e.output_port                       47      0    121     33      33  191.4/191.9/192.3   228.4/228.4/228.4   -37.0/-36.5/-36.1     -36.6   -21.9   -7.9   17.3   21.5   -4.2    -8.6
  total                            12638    702  90527

  class a                           1831    566  31387    717     717  192.8/192.8/192.8   216.1/223.7/244.4   -51.5/-30.9/-23.2     -31.1     2.8    0.0   27.3   38.7  -11.4   -42.0
  class b                           3053     84  27537   2525    2525  178.9/193.5/232.0   212.6/229.6/273.9   -69.6/-36.1/-10.6     -36.0    -1.6  -17.5   29.6   22.4    7.2   -44.8
  class c                           4103     52  26047   3137    2948  179.4/193.4/217.1   212.3/233.1/273.9   -69.7/-39.7/-17.8     -39.1    -3.4  -15.6   33.8   20.9   12.9   -30.6
  class d                           3604      0   1696   1516    1386  182.3/190.6/207.5   258.8/262.8/268.1   -82.7/-72.2/-54.0     -72.8   -43.6  -16.1   52.9   54.1   -1.1   -62.9
  class e                             47      0   3860    470      36  189.4/220.3/223.6   54.3/218.4/237.1    -37.0/1.9/135.2         4.8    35.6  -13.2  148.9    1.7  147.2    -8.6

Split by repair stage (a routed buffer counts as clock tree stage when its
name is in ``4_cts.odb``): a 1,492 + 339 at global route, b 2,262 + 791,
c 2,046 + 2,057, d 3,481 + 123, e 47 + 0. 702 buffers lie in the column in
this build (against 1,311 in ``runs/slice_route_third.rst``'s build): 566 of
class a, 84 of b, 52 of c.

Clock tree database (4_cts.odb, placement estimates)
----------------------------------------------------

::

  class                          buffers region    all served on_path  launch min/mean/max capture min/mean/max skew min/mean/max   skew_med mid_skew   crpr  slack  chain   bare bare_min
  a.broadcast                       1310    510    710    632     632  191.0/191.0/191.0   219.2/222.8/227.8   -36.8/-31.8/-28.2     -31.5     2.5    0.0   14.5   30.2  -15.7   -37.1
  a.cfg                              155      0     38     38      38  191.0/191.0/191.0   224.4/226.0/234.8   -43.8/-35.0/-33.5     -33.8    -1.8    0.0   23.4   52.9  -29.5   -35.9
  a.head                               0      0      1      0       0  -                   -                   -                         -       -      -      -      -      -       -
  a.reset                              8      0      2      2       2  191.0/191.0/191.0   224.7/225.9/227.1   -36.2/-34.9/-33.7     -33.7    -2.2    0.0   25.5   52.1  -26.6   -33.6
  a.scan_en                            0      0  30572      0       0  -                   -                   -                         -       -      -      -      -      -       -
  a.scan_in                           19      0     64      6       6  191.0/191.0/191.0   221.9/229.0/234.0   -43.0/-38.1/-30.9     -38.2    -2.4    0.0   20.8   47.6  -26.7   -40.0
  b.si.other_leaf                   2302     74  10793   2102    2102  180.7/191.5/209.1   215.7/227.4/249.1   -53.8/-35.8/-23.4     -35.7    -1.2  -17.6   23.2   19.1    4.2   -31.0
  b.si.same_leaf                       0      0  16744      0       0  -                   -                   -                         -       -      -      -      -      -       -
  c.free_to_free                      49      0   6326     55      55  184.8/191.3/201.6   218.1/226.5/233.7   -40.1/-35.2/-29.1     -35.8    -2.4  -12.4   24.5   16.7    7.8    -4.0
  c.free_to_free.macro_leaf            0      0    159      0       0  -                   -                   -                         -       -      -      -      -      -       -
  c.free_to_gated                     16      3   3260     18      17  184.5/190.2/197.4   218.1/225.5/239.7   -43.6/-35.2/-32.0     -34.2    -2.0  -12.6   28.7   15.9   12.9     1.8
  c.gated_to_free                      5      0   1397     36       5  187.0/193.5/196.7   216.3/228.2/235.1   -42.4/-34.8/-28.5     -33.0     0.1  -21.1   34.6    1.8   32.8     3.9
  c.gated_to_free.macro_leaf           0      0     42      0       0  -                   -                   -                         -       -      -      -      -      -       -
  c.gated_to_gated                  1936     21  14863   1894    1877  181.3/193.2/205.9   215.0/233.0/249.3   -55.8/-39.8/-27.7     -39.5    -2.9  -15.0   19.1   14.8    4.3   -22.9
  d.free_to_macro                    321      0    596    453     377  189.8/196.3/200.4   252.8/264.5/269.6   -76.6/-68.2/-61.1     -68.4   -51.5  -22.2   41.0   31.5    9.5   -45.5
  d.gated_to_macro                  3161      0   1100   1047     939  184.2/188.0/197.6   251.1/256.0/269.3   -81.6/-68.0/-55.2     -65.6   -34.3  -14.0   41.7   56.1  -14.5   -60.5
  e.clock_gate_ena                     0      0   2971      0       0  -                   -                   -                         -       -      -      -      -      -       -
  e.from_macro                         0      0    768      0       0  -                   -                   -                         -       -      -      -      -      -       -
  e.output_port                       47      0    121     33      33  190.0/195.2/195.7   227.4/227.4/227.4   -37.4/-32.2/-31.7     -32.2   -17.4   -8.0   22.8   21.6    1.2    -3.3
  total                             9329    608  90527

  class a                           1492    510  31387    678     678  191.0/191.0/191.0   219.2/223.0/234.8   -43.8/-32.1/-28.2     -31.7     2.2    0.0   15.1   31.7  -16.6   -40.0
  class b                           2302     74  27537   2102    2102  180.7/191.5/209.1   215.7/227.4/249.1   -53.8/-35.8/-23.4     -35.7    -1.2  -17.6   23.2   19.1    4.2   -31.0
  class c                           2006     24  26047   2003    1954  181.3/193.1/205.9   215.0/232.6/249.3   -55.8/-39.5/-27.7     -39.4    -2.8  -15.0   19.6   14.6    5.0   -22.9
  class d                           3482      0   1696   1500    1316  184.2/190.5/200.4   251.1/258.6/269.6   -81.6/-68.1/-55.2     -66.1   -39.5  -16.5   41.5   48.7   -7.2   -60.5
  class e                             47      0   3860     33      33  190.0/195.2/195.7   227.4/227.4/227.4   -37.4/-32.2/-31.7     -32.2   -17.4   -8.0   22.8   21.6    1.2    -3.3

The classes are the same at the clock tree stage; the global route stage
roughly doubles class c (1,936 to 3,840 buffers in ``c.gated_to_gated``) and
adds a third to b.

Causes and proposed fixes
-------------------------

Class a, Input ports: 1,831 buffers, 566 of them in the column
  The input delays count from ``at_mean_arrival clk``, here the clock pin of
  ``u_attend.u_softmax.queue_score[17][50]$_DFFE_PP_``, early 192.8 ps and
  late 228.4 ps. The launch takes the early arrival and the capturing input
  register its full late tree path, with no common path to credit (crpr 0).
  The midway skew is +2.8 ps: the input registers are clocked at the mean;
  the 31 ps of skew is the derates' spread alone, and then the 8 ps hold
  uncertainty and a minimum input delay of 0 ps. Without its buffers the mean
  broadcast input would miss hold by 10.7 ps (worst 35.4 ps). From the route
  (``ql_scale[5]``, two buffers)::

      0.0  192.8 v input external delay
      8.1  200.9 v ql_scale[5] (in)
     11.6  232.4 v hold37015/Y (BUFx2_ASAP7_75t_R)
     11.5  243.9 v hold37016/Y (BUFx2_ASAP7_75t_R)
     21.3  218.0 ^ clkbuf_leaf_1063__2393_/Y (BUFx6f_ASAP7_75t_R)
      1.4  219.4 ^ u_ingress.ql_scale_q[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

  Fix at the input budget: a minimum input delay from the spine's fastest real
  launch, its stage register's clock-to-output at FF with the early derate,
  25.5 ps in ``runs/slice_route_third.rst`` (trial min20 used 20 ps), written
  into ``doc/budgets.rst`` and the SDC, with the top's flat timing checking
  the spine side against it. Of the 717 served input endpoints, 674 have a
  bare slack under the 10 ps margin now; with 20 ps of minimum input delay
  396 would, with 25.5 ps 265 (counted from ``endpoints.tsv``, the paths
  unchanged). The rest is the derates' 35.6 ps spread at the reference
  itself, which no SDC budget of this form credits. The same applies to
  ``scan_in`` (35 buffers) and ``cfg_*`` (246).

Class b, Scan hops: 3,053 buffers, every one on a hop between clock leaves
  Of 27,537 SI endpoints, the 16,744 hops within one leaf need no buffer;
  2,525 of the 10,793 hops between leaves do. Midway skew is -1.6 ps, so the
  tree is balanced; the hold need is the derates on the part of the two clock
  paths that is not common (raw skew -36.1 ps, of which CRPR gives back
  17.5 ps), with a clock-to-Q of about 28 ps and no logic. The example hop
  parts below ``clkbuf_2_0_0__2393_``, the tree's second level::

     22.6  170.2 ^ clkbuf_leaf_143__2393_/Y (BUFx8_ASAP7_75t_R)
     16.3  186.5 ^ u_attend.u_softmax.clockgate$_1098/GCLK (ICGx6p67DC_ASAP7_75t_L)
     27.8  215.1 v u_attend.u_softmax.queue_score[19][32]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     14.3  229.4 v hold40031/Y (BUFx2_ASAP7_75t_R)
     30.7  199.3 ^ clkbuf_leaf_592__2393_/Y (BUFx8_ASAP7_75t_R)
     19.0  218.4 ^ u_attend.u_softmax.clockgate$_699/GCLK (ICGx8DC_ASAP7_75t_L)
    -13.1  214.3   clock reconvergence pessimism
     10.6   slack (MET)

  Fix at the chain order: the chains are stitched at global placement
  (``flow/common/scan_stitch.tcl``), before the tree exists. Reordering each
  chain after the tree so that hops stay within one leaf (one clock gate
  output), with one hop between leaves per leaf visited, ordered to leaves
  that part low in the tree, would leave the cross-leaf hops at a few hundred.

Class c, Register to register: 4,103 buffers, 3,840 between two gated branches
  The guess that gated branches are clocked later than free ones does not
  hold: the midway skew is -5.0 ps free to free, -5.0 ps free to gated,
  -5.0 ps gated to free and -3.2 ps gated to gated. Gated to gated dominates
  because most registers are gated (14,942 of the 26,047 D endpoints) and the
  softmax has about a thousand clock gates (``clockgate$_1098``), each with
  its own leaf position: a short path between two registers of different
  gates parts high in the tree, as the scan hops do (raw skew -39.9 ps, CRPR
  15.8 ps, bare slack +10.2 ps mean, -30.6 ps worst, against 8 ps of
  uncertainty plus the 10 ps margin). Leaves shared with the macro clock
  buffers are no cause: 201 endpoints, no buffer. Half of this class (2,057
  buffers) is added at the global route stage.
  Fix at the clock tree: clustering by clock gate and by logic neighbourhood,
  so that the gates of one softmax row share a low branch point (or fewer,
  merged gates with the same enable), which raises the common path of these
  short paths; the figure to watch is the CRPR credit on ``c.gated_to_gated``.

Class d, Macro inputs: 3,604 buffers on 1,516 pins, nearly all at the clock tree stage
  Here the skew is real: the macro clock arrives 43.6 ps after the launching
  register at midway (capture late 262.8 ps against launch early 190.6 ps),
  because ``flow/common/post_cts.tcl`` hangs each macro clock pin on the
  nearest leaf and then puts a ``BUFx6f`` beside the pin, whose delay the tree
  never balanced. The macro views add a flat 50 ps hold time (typical-only
  views, derated 10%). Bare slack -1.1 ps mean, -62.9 ps worst; up to eight
  hold buffers on one path, 54 ps of chain on the mean path; the example has
  four::

     33.2  229.4 ^ clkbuf_leaf_579__2393_/Y (BUFx6f_ASAP7_75t_R)
     29.4  258.9 ^ macro_clkbuf_1928648/Y (BUFx6f_ASAP7_75t_R)
      2.6  261.5 ^ u_query_store.g_qs[2].u_qs.u_macro/clk (fakeram7_64x256)
     11.0  249.2 v hold32077/Y (BUFx2_ASAP7_75t_L)
      8.7  258.0 v hold32078/Y (BUFx2_ASAP7_75t_SL)
     11.8  269.7 v hold32079/Y (BUFx2_ASAP7_75t_R)
      8.9  278.6 v hold32080/Y (BUFx2_ASAP7_75t_SL)

  Fix at the clock tree: feed the macro clock buffer from the net above the
  leaf (the leaf buffer's input), or give the macro pins to the tree builder
  with an insertion delay that takes the buffer off, so that the macro is
  clocked at the registers' mean. Of the 1,516 served macro pins, 992 have a
  bare slack under the 10 ps margin now; with the macro clocked 30 ps earlier
  483 would, 43 ps earlier 312. The 50 ps of the fake views is a library placeholder,
  worth asking about but not a flow change.

Class e, Others: 47 buffers, all on output ports (``cfg_rdata``)
  The minimum output delay of -20 ps against the late arrival at the
  reference; small, no action.

Across classes: the served endpoints end with mean slacks of 17 to 62 ps
against the 10 ps margin, since each ``BUFx2`` step is 9 to 14 ps and the
global route stage repairs what the clock tree stage already repaired on
estimates.

What is partial
---------------

* One corner (FF) and the functional mode with scan_en free, as the flow's
  repair times; not SS, not sign-off's shift mode.
* The tree level where launch and capture part is shown on single paths and
  through the CRPR credit, not counted per class.
* ``bare`` is a per-path estimate, not a re-timing with the buffers removed.
* The ECO variant (``eco/6_final.odb``, 12,872 hold buffers) was not run.
