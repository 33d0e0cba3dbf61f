Clock trees by design
=====================

The release 1.0 top spread the clock arrival at its ``clk`` registers over
0.568 ns at the slow corner in flat timing, against the tree builder's bound of
0.25 ns, and its ``tck`` tree reached the wrapper registers 1.37 to 1.41 ns
after the pin, 0.33 ns later than in the second release run. This record gives
the cause of both and trials of a designed structure in place of the stock
trees. The flow takes the ``tck`` part from commit 3f6ad15, and ``clk`` keeps
the stock tree (see Trials on release 1.1). Every trial in the sections before
that one starts from the placement of the release 1.0 run (commit 3e2996a, its
``place.odb``), was built with ``FLOW_THREADS=2``, and was judged with
``make clock-groups-stage`` at the clock tree, global route and final stages.
The two routed trials were also judged with
``signoff run signoff/acq_top.toml --only slack,clocks`` (each with its own
``--out``), ``make flat-timing`` on that run's extraction with the release 1.0
lane, and ``make clock-groups``.

The report by group
-------------------

``make clock-groups`` groups the arrivals of the flat timing's func sessions
by the region of the die, which ``scripts/clock_groups.py`` reads from the
top's DEF. On the release 1.0 layout it gave, at the slow corner:

::

    Group                                  clock   count     min    mean     max  spread
    top, south-west pocket                 clk      1318   3.471   3.501   3.534   0.063
    top, west spine                        clk      2404   3.433   3.533   3.809   0.376
    top, middle spine                      clk       907   3.439   3.501   3.761   0.322
    top, east spine                        clk      1972   3.300   3.614   3.868   0.568
    top, north-east pocket                 clk      1383   3.479   3.553   3.614   0.135
    top, all regions                       clk      7984   3.300   3.547   3.868   0.568
    SRAM clock pins, accumulation banks    clk        16   3.339   3.421   3.503   0.164
    SRAM clock pins, capture banks         clk         8   3.319   3.321   3.324   0.004
    lane clock pins                        clk         4   1.784   2.027   2.200   0.416
    tck registers                          tck        79   1.370   1.385   1.407   0.038

``make clock-groups-faults`` cut the late arrival off one line of the slow
corner's arrivals and moved ``core_rst$_DFF_PP1_`` into a lane in a copy of the
DEF. The grouping failed on both, as it must::

    MISS  slow_1p08V_125C: line 5 unparsed: 'register clk rise g_bist_addr[12]$_DFF_P_/CLK 3.2903 late'
    MISS  slow_1p08V_125C: core_rst$_DFF_PP1_ at (1000.0, 100.0) lies in no region
    MISS  fast_1p32V_m40C: core_rst$_DFF_PP1_ at (1000.0, 100.0) lies in no region

Cause of the clk skew
---------------------

The top's tree is balanced against the lanes' insertion (1.40 ns slow in their
views), so each branch to a top register is padded until it arrives about
1.5 ns after the lane pins. The release tree did that with chains of
``sg13g2_buf_1`` and ``sg13g2_inv_1``: its branches were 27 to 34 cells deep,
and the path to the earliest register held ten cells of drive 1. The tree
builder balanced it on placement wires to 0.17 ns, within its bound of
0.25 ns. The padding chains and the clock
nets then changed unevenly with routing. The spread grew to 0.96 ns at global
routing, and the routed repair, which evens the tree out to the same bound,
brought it back only to 0.52 ns by its own count (from 0.64 ns), and to
0.568 ns in flat timing.

Both ends of the 0.568 ns lie in the east spine. The earliest registers are
``u_band_mean.sum_hold[*]`` at about (2,470, 1,460) um, on a free branch 30
cells deep (3.300 ns). The latest are
``u_accumulate.g_branch[0].g_quarter[0].write_value[*]`` at about (2,720,
1,700) um, in the accumulation banks' pin channel, behind the accumulation
clock gate ``u_acc_gate`` on a branch 34 cells deep (3.868 ns). The gate's
2,610 registers arrived 0.005 ns later than the free ones on average at the
clock tree stage, and 0.108 ns later in flat timing (3.620 against 3.512 ns),
so the gated branch accounts for part of the spread but not for most of it.
The SRAM clock pins are not in the figure, since their lead is useful skew,
and the lane pins' own spread (1.784 to 2.200 ns) moved the lanes' registers
with them (3.248 to 3.825 ns) but not the top's.

Cause of the tck insertion
--------------------------

The ``tck`` pin lies on the south edge at (330.1, 0) um. Placement put 78 of
the 79 wrapper registers in the spine at x 745 to 954 um and y 1,429 to
1,470 um, 1.45 mm north of the pin, and ``u_wrapper_port.test_wso``, the only
register on the falling edge, beside the pin at (396, 291) um. The tree ran up
the channel between the keep-out and the south-west lane in six stages about
200 um apart, then about 500 um east along the spine, then fanned out in three
levels: 13 or 14 cells from the pin, with 227, 229, 214, 224, 230, 237, 233
and 376 um of wire on its first eight nets. The second release run had the
same pin, the same register places and the same shape (wire 4,593 against
4,774 um). Only the cells differ:

============================  ===================================  ===================================
Net                           second release run                   release 1.0
============================  ===================================  ===================================
``tck`` (pin to first cell)   85 um into ``sg13g2_inv_4``          227 um into ``sg13g2_inv_4``
run east along the spine      ``sg13g2_inv_16``, ``sg13g2_inv_8``  ``sg13g2_inv_2``, then
                              and ``sg13g2_inv_16`` on 220, 231    ``sg13g2_inv_2`` and
                              and 225 um                           ``sg13g2_inv_1``, on 132 and 241 um
last fan-out level            ten ``sg13g2_inv_8``                 ``sg13g2_inv_4`` to ``sg13g2_inv_16``
tree at the clock tree stage  1.063 to 1.070 ns                    1.206 to 1.214 ns
flat timing                   1.062 to 1.074 ns                    1.370 to 1.407 ns
============================  ===================================  ===================================

At the clock tree stage the tree was already 0.14 ns later, with the small
inverters on the east run. Routing added 0.17 ns more, where the second
release run's tree gained nothing: the routed repair, which evens trees for
skew alone, made cells of the tree two to four times smaller (``sg13g2_inv_8``
to ``sg13g2_inv_4`` at the first cell, ``sg13g2_inv_4`` to ``sg13g2_inv_1``
at a fan-out cell) and kept a round that took the slew at the registers from
40.6 to 62.7 ps. The spine of 162 rows did not move the
pin or the registers.

Structure tried
---------------

``clk`` keeps its trunk to the lane pins and its balance against the lanes. Its
skew bound is 0.1 ns at the tree and at the routed repair, cells of drive 1
are left out of the tree (``sg13g2_buf_2`` to ``sg13g2_buf_16`` and
``sg13g2_inv_2`` to ``sg13g2_inv_16``), leaf clusters are at most 60 um
across, and the nets between tree cells are routed on Metal3 to TopMetal1
(``set_routing_layers -clock``, kept with the floorplan), while leaf nets and
the nets into the lane pins keep Metal2. The SRAM step of the routed ECO stays
as it was and is reported apart. For ``tck``, the 79 wrapper registers are
moved after the ``clk`` tree into (335, 330) to (420, 420) um, between the
keep-out and the south-west lane, and the tree is built again from
``sg13g2_buf_16`` and ``sg13g2_buf_8`` with ``-clk_nets tck`` and kept with
``set_dont_touch``. Legalizing that move shifted cells by 328 um in all, 15 um
at most.

The clock net layers came from the trials below. A proxy on the same placement
(the tree and a global route in one session, slow corner only, with no timing
repair) put the spread at global routing at 0.32 ns with the release settings,
0.20 ns with the new bound, cells and clusters, and 0.13 ns with the clock net
layers added. Those nets on Metal4 and up (0.29 ns) or Metal3 to Metal5 (0.27
ns), and the clock net layers with the release cells (0.31 ns) or the release
bound (0.26 ns), were worse. A tree without ``sg13g2_buf_2`` and
``sg13g2_inv_2`` was also worse (0.33 ns).

Trials
------

======================================  =========  =========  =========  =========
Figure (ns)                             release    trial 1    trial 2    trial 3
                                        1.0
======================================  =========  =========  =========  =========
clk spread, clock tree, slow            0.170      0.071      0.071      0.050
clk spread, clock tree, fast            0.098      0.076      0.076      0.060
clk spread, global route, slow          0.957      0.303      0.350      0.114
clk spread, global route, fast          0.446      0.157      0.191      0.079
clk spread, routed (flow), slow         0.477      0.406      not run    0.184
clk spread, routed (flow), fast         0.208      0.182      not run    0.081
clk spread, flat timing, slow           0.568      0.476      not run    0.232
clk spread, flat timing, fast           0.229      0.187      not run    0.163
tck insertion, clock tree, slow         1.209      0.619      0.619      0.588
tck insertion, global route, slow       1.287      0.597      0.598      0.565
tck insertion, flat timing, slow        1.385      0.584      not run    0.559
tck insertion, flat timing, fast        0.571      0.249      not run    0.240
setup WNS, clock tree, slow             +0.233     +0.077     +0.074     +0.215
hold WNS, clock tree, fast              +0.047     +0.032     +0.032     +0.040
setup WNS, global route, slow           -0.176     +0.008     -0.166     +0.237
hold WNS, global route, fast            +0.028     +0.043     +0.043     +0.050
setup, sign-off slack (worst mode)      +0.092     +0.143     not run    +0.038
hold, sign-off slack (worst mode)       +0.088     +0.086     not run    +0.086
clk tree cells                          1,569      2,218      2,218      2,109
tck tree cells                          35         18         18         20
======================================  =========  =========  =========  =========

Trial 1 has the new bound, cells and clusters of ``clk`` and the new ``tck``
structure. Trial 2 is trial 1 with a balance of the tree on global routes
before timing repair, and trial 3 is trial 1 with the clock net layers.

The spread is over the top's ``clk`` registers (7,984), SRAM clock pins and
lane pins left out, and the ``tck`` insertion is the mean over its 79
registers. Stage slack is the flow's own at each stage (``cts.*.rpt``,
``grt.*.rpt``), and the release 1.0 column of the stage rows is read from that
run's build, as are its groups. The balance of trial 2 changed no cell, since
the router's tree repair leaves a tree that was built with skew on purpose
alone until it is routed. Its global route still came out worse than trial
1's, which shows how far two global routes of the same tree can differ, and
the step was dropped.

Global routing of trial 3 is more crowded than the release run's: 3,021
tracks over the adjusted capacity on 2,706 gcell edges, all with free tracks
(release: 1,502 on 1,474, with 21 short of tracks), and its tightest gcell at
(475.2, 1,454.4) um at 144% of what detailed routing can fill (release: 119%,
beside it). Detailed routing and the routed ECO still ended with no marker.

Result
------

Trial 3 meets both aims in flat timing on its own sign-off extraction: the
top's ``clk`` registers spread over 0.232 ns at the slow corner and 0.163 ns at
the fast one, and ``tck`` reaches its registers 0.557 to 0.572 ns after the pin
(0.237 to 0.252 ns fast). The lanes' registers and the top's now lie within
3.262 to 3.598 ns at the slow corner, against 3.248 to 3.868 ns in the release
run. Sign-off's slack and clocks checks passed. Its hold is +0.086 ns at the
fast corner, and flat timing reads +0.048 ns there (+0.042 ns in shift).

The slow corner of its ``make clock-groups`` report:

::

    Group                                  clock   count     min    mean     max  spread
    top, south-west pocket                 clk      1318   3.440   3.471   3.515   0.075
    top, west spine                        clk      2405   3.388   3.456   3.598   0.210
    top, middle spine                      clk       907   3.398   3.423   3.528   0.131
    top, east spine                        clk      1971   3.385   3.467   3.542   0.156
    top, north-east pocket                 clk      1383   3.367   3.398   3.432   0.066
    top, all regions                       clk      7984   3.367   3.447   3.598   0.232
    SRAM clock pins, accumulation banks    clk        16   3.184   3.194   3.203   0.019
    SRAM clock pins, capture banks         clk         8   3.152   3.163   3.175   0.023
    lane clock pins                        clk         4   1.812   1.863   1.943   0.131
    tck registers                          tck        79   0.557   0.559   0.572   0.014

Setup came out at +0.038 ns at the slow corner, under the +0.05 ns that the
flow aims to keep. The path is a clock gating check from
``u_test_seq.bist_mode$_DFFE_PN0P_`` to ``g_lane_gate[1].u_gate.u_cell/SCE``.
The gate's clock pin is reached at 1.48 ns and the register's at 3.63 ns, and
two ``sg13g2_buf_2`` on the way drive 390 and 413 fF with slews of 1.24 and
1.32 ns. With those two cells sized to ``sg13g2_buf_8`` on the same extraction
(timed only, neither placed nor routed), that path had +1.737 ns and the worst
setup of the top was +0.145 ns, so the margin is within reach of the routed
repair. Trial 1 missed the skew aim (0.476 ns) with +0.143 ns of setup.

Release 1.1 as first declared (commit 9d839d6) kept the stock trees and the
report by group alone, since the structure had been tried only on release
1.0's placement, with setup under the margin. The ``clk`` settings and the
clock net layers of these trials are not in the repository.

Trials on release 1.1
---------------------

The structure was tried again on the release 1.1 netlist, whose lanes carry
clock gates. Each trial is a whole build of the top from its floorplan
(``make gds-top`` at 8 threads) with the release 1.1 lane, whose layout and
views came out identical to the release's. The stages were judged with ``make
clock-groups-stage``, the routed stage with its own log, and the trials that
routed with ``signoff run signoff/acq_top.toml --only
slack,clocks,electrical,routing,antenna`` (its own ``--out``, 8 jobs). Trial C
was also timed flat (``make flat-timing`` on that run's extraction, then
``make clock-groups``).

=========================================  =========  =========  =========  =========  =========
Figure (ns)                                release    trial A    trial B    trial C    trial D
                                           1.1
=========================================  =========  =========  =========  =========  =========
clk spread, clock tree, slow               0.132      0.070      0.132      0.130      0.130
clk spread, clock tree, fast               0.103      0.055      0.103      0.082      0.082
clk spread, global route, slow             0.702      1.117      0.688      0.654      0.654
clk spread, global route, fast             0.322      0.509      0.315      0.424      0.424
clk skew after the routed repair, flow     0.275      not run    0.453      0.472      0.381
clk spread, flat timing, slow              0.449      not run    not run    0.588      not run
clk spread, flat timing, fast              0.175      not run    not run    0.309      not run
tck insertion, clock tree, slow            1.243      0.728      0.606      0.606      0.606
tck insertion, global route, slow          1.309      0.708      0.577      0.596      0.596
tck insertion, flat timing, slow           1.424      not run    not run    0.571      not run
tck insertion, flat timing, fast           0.614      not run    not run    0.246      not run
setup, sign-off slack (worst mode)         +0.114     not run    -0.007     +0.119     not run
hold, sign-off slack (worst mode)          +0.091     not run    +0.026     +0.090     not run
setup and hold, flat timing                +0.113,    not run    not run    +0.052,    not run
                                           +0.048                           +0.048
markers after the routed ECO               0          38         0          0          1
=========================================  =========  =========  =========  =========  =========

The flow's skew is the routed repair's own count after its rounds of evening
the tree out, and the tck insertion is the mean over the 79 registers.

Trial A is the structure of trial 3 above. Its tree was balanced on placement
wires to 0.070 ns, but global routing spread the registers over 1.117 ns and
moved the lane clock pins from 1.72 ns to 2.20 to 2.91 ns. The trunk to the
lanes had ``sg13g2_buf_2`` and ``sg13g2_inv_2`` stages on nets of 100 to
250 um with the trunk's wide rule, now kept off Metal2, and one such stage
took 0.67 ns at global routing. The clock tree had 2,548 nets against 1,875,
and global routing 6% more wire. Routed, the flow read -1.42 ns of setup
before its repair, and the routed ECO left 38 markers, so the build stopped at
extraction.

Trial B keeps the release tree of ``clk``, moves the 79 wrapper registers into
the pocket between the test pins and the keep-out once that tree is built, and
builds the ``tck`` tree again from ``sg13g2_buf_16`` and ``sg13g2_buf_8``,
kept as built. Legalizing the move displaced cells that the ``clk`` tree
already reached, and sign-off failed on setup (-0.007 ns into
``u_capture.g_bank[2].u_bank.u_sram.rd_data[54]``), on port skew (0.529 ns
against 0.5 ns, ``u_control.u_report.u_fifo.head[2]``), on clock slew at the
typical corner (176.8 ps against 150 ps) and on the slew at one scan enable
buffer (2.865 ns against 2.507 ns).

Trial C moves the wrapper registers at placement, before either tree is built,
and builds the ``tck`` tree again as trial B does. Sign-off's five checks
passed, and ``tck`` reaches its registers 0.562 to 0.576 ns after its pin.
The ``clk`` registers spread over 0.588 ns in flat timing, more than in the
release, because the routed repair's one round of evening the tree out left a
router marker and was taken back, so the tree kept the spread that routing had
given it. Flat timing keeps the margins, with +0.052 ns of setup on
``rpt_tready`` into the report FIFO's ``head_valid`` (first given here as the
core reset's recovery at ``lane_rst[3]``, which has +1.822 ns). Trial D is trial C with the routed tree
evened out to 0.15 ns in up to four rounds: the round was kept, but the routed
ECO ended with one marker. The same with the release bound of 0.25 ns in four
rounds came out identical to trial C, since a round that is taken back is not
made again.

The flow takes trial C's ``tck`` structure from commit 3f6ad15
(``flow/test_clock_place.tcl`` and ``flow/test_clock_tree.tcl``), which meets
the aim of 1 ns of ``tck`` insertion. The ``clk`` tree stays the stock tree,
and its spread stays open: on this placement the trunk's small stages and
the spine's detours, not the tree's bound, set the spread that routing gives,
and the routed repair's rounds are taken back whenever their reroute leaves a
marker. A trunk designed by hand (placed buffers of drive 8 or more along the
spine) was not tried.

What was not run
----------------

The trials on release 1.0's placement were not taken to GDS, and sign-off's routing, antenna, electrical,
crossings and drc checks were not run on them, nor ``make views``, the
equivalence check or the netlist simulations. The placement was the release
run's, so the move of the ``tck`` registers and the clock net layers were
applied to it rather than built from the floorplan: the clock net layers were
set on a copy of ``3_place.odb`` by ``flow/fastroute.tcl`` before the tree. The
test die's hold at ``test_select_wir`` ("Sunward-ACQ integration", section
Views against flat timing) was not timed again with the new ``tck`` insertion.
Power was not reported, and the ``clk`` tree has 540 more cells than the
release tree.

Of the trials on release 1.1, trials A, B and D were judged no further than
the table shows. Trial C was not run through sign-off's other checks or the
project's checks as a trial; its commit is the one that the record "Release
1.1 run" builds and signs off.

Trials on release 1.2
---------------------

The trials below start from the placement of a build whose every stage reads
the cut layers at the technology LEF's resistance (record "Release 1.2 run"),
with the stock ``clk`` tree. Each rebuilt the top's clock tree and global
routing at 4 threads from that placement and was judged with ``make
clock-groups-stage`` at both stages (slow corner, the top's 7,984 ``clk``
registers, SRAM and lane pins left out). Two were also routed, at 6 threads.

Cause
~~~~~

The spread that routing adds comes from tree nets that cross an SRAM row in
the spine. The tree builder puts cells in the channels between the capture
banks and between the accumulation banks, and joins cells of two channels as
if wire could cross the row between them anywhere. The SRAMs block Metal1 to
Metal4, Metal5 over them carries the SRAM straps, and only TopMetal1 runs
north-south, with half of it kept free over the capture stack. Global routing
therefore takes such nets round the stack. On the stock tree 73 clock nets
cross a row (29 of them leaf nets), and the worst grew as follows, from the
placement estimate to global routing:

==========================  ===========  ================  =================  ==============================
Net                         Pins' span   Global route      Load (pF),         Joins
                            (um)         length (um)       placement, route
==========================  ===========  ================  =================  ==============================
``clknet_13_2__f_clk``      210          1,958             0.037, 0.223       capture channels 2 and 3
``clknet_leaf_64_clk``      238          1,829             0.068, 0.220       capture channels 1 and 2
``clknet_leaf_3_clk``       351          1,692             0.055, 0.206       accumulation channels 1 and 2
``clknet_11_2_0_clk``       243          1,138             0.055, 0.253       capture channels 1 and 2
==========================  ===========  ================  =================  ==============================

The route length is the sum of the global routing guides, which counts each
gcell's box once, and the pins' span is the half perimeter. The
``clknet_leaf_64_clk`` net is also the one that sign-off's clock slew check
failed on this build (152.2 ps against 150 ps at the typical corner, at
``u_capture.g_bank[2].u_bank.buffer_addr[4]``).

Trials
~~~~~~

==============================================  ==========  ==========  ==========
Trial                                           spread,     spread,     mean,
                                                clock tree  global      clock tree
                                                (ns)        route (ns)  (ns)
==============================================  ==========  ==========  ==========
stock tree                                      0.158       0.674       2.944
tree nets between tree cells on Metal3 to       0.158       1.147       2.944
TopMetal1, with a length bound
the length bound alone                          0.158       0.674       2.944
a global routing pass for the clock nets        0.158       0.674       2.944
first (set_routing_layers -clock)
tree of cells of drive 8 and 16 only            0.101       0.555       3.451
tree of cells of drive 4 to 16                  0.125       0.707       3.672
drive 8 and 16, clock pass on Metal3 to         0.101       0.571       3.451
TopMetal1
leaf clusters at most 60 um across              0.139       0.732       4.133
half of TopMetal1 no longer kept free over      0.158       0.480       2.944
the capture stack
a buffer beyond each SRAM row on every tree     0.597       1.738       3.118
net that crosses one
placed structure, kept as built: root by the    0.668       not run     3.509
pin, lane branch, delay line, trunk, one tap
a region
the same without the delay line, with the tree  0.137       0.889       4.095
builder balancing below the taps
the same with one tap a channel between SRAM    0.151       0.444       4.265
rows, each fed from the side of the stack
==============================================  ==========  ==========  ==========

Only the structure with a tap in each channel cut the spread at global routing
well below the stock tree's, because no tree net below its taps had to cross a
row. The tree builder then balanced the whole tree against the lanes'
insertion delay by padding: it put a chain of fifteen ``sg13g2_buf_16`` in
front of the root and chains of small cells behind it, so the registers lie
4.3 ns from the pin (2.9 ns on the stock tree) behind up to 36 cells, and the
lane pins 2.5 ns (1.4 ns). The length bound and the clock routing pass left
the spread exactly as it was. The row buffers made it worse, because the wire into
each new buffer still crosses the row on the same detour and the legalized
buffers moved the channels' cells.

The channel structure was routed (placement with the lane reset registers
beside the lanes), and the routed ECO ended with 0 markers, but sign-off's
slack check failed by 0.015 ns at the slow corner
(``u_band_mean.multiple[5]`` to ``u_band_mean.part_high[10]``, behind a
``sg13g2_xnor2_1`` driving 177 fF), with 4.2 ns of clock insertion at the
launching register. The flow keeps the stock tree, and the structure script of
that trial is in commit 6696e31 (``flow/clock_structure.tcl``).

Sign-off's slack, clocks, electrical, routing and antenna checks ran on the
routed channel structure (its own ``--out``, 4 jobs). Beside the slack miss,
its clocks check passed with 63.9 ps of clock slew at the typical corner, but
sign-off's clock skew over all registers was 0.855 ns and its latency 4.83 ns,
against 0.683 ns and 3.30 ns on the release 1.2 build.

Of the trials on release 1.2, only the channel structure was routed, and only
the checks named above ran on it. The other trials were judged at the clock
tree and global routing stages alone, at 4 threads, on the placement of one
build, so their spread at global routing carries the noise of one placement.
The length bound came from the layout tool's own net routing setting and the
clock routing pass from OpenROAD's clock layer range, and neither moved the
spread at global routing. The release 1.2 flow keeps the stock tree, and its
figures are in the record "Release 1.2 run".
