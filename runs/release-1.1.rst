Release 1.1 run
===============

``make signoff SIGNOFF_ARGS=--record`` ran once from a clean clone of commit
3f6ad15, with the flow at 8 threads. It built both levels from RTL to GDS, ran
the lane's and then the top's whole sign-off, and then the project's checks.
Both whole runs wrote their figures to ``runs/signoff.csv``. Commit 3f6ad15
gives the top's test clock its own structure (record "Clock trees by design",
trial C): the wrapper registers are placed beside the ``tck`` pin and their
tree is built from strong buffers. The RTL, the synthesized netlists and the
lane's layout are those of commit 9d839d6, where release 1.1 was first
declared, and the top's final DEF is that of trial C. ``signoff run
--release`` then ran on each level of the same build, and ``make views``,
``make power-reports``, ``make placement-pictures``, ``make power-breakdown``
and ``make clock-groups`` ran in the same clone. The figures of the first
declaration that moved are listed under First declaration.

=====================  ===============  =====================================================
Step                   Result           Figures and misses
=====================  ===============  =====================================================
build                  pass             both levels to GDS; the top's routed clean-up left 0
                                        markers and 0 antenna violations
acq_lane               SIGNOFF PASS     setup +0.200 ns, hold +0.048 ns, drop 0.146%,
                                        106.49 mW, 1.708 mm2, 62.5% utilization, clock skew
                                        0.158 ns; mutants 90% and 90% (control)
acq_top                SIGNOFF OPEN     28 checks pass, ``rtl``, DRC and LVS among them; only
                                        ``goals`` is open (die area 10.617 mm2 against
                                        7 mm2); mutants 93.3% and 80% (control)
flat-timing            pass             setup +0.052 ns (func and mbist, slow), hold +0.048 ns
                                        (fast), shift +1.223 ns
netsim-scan            pass             lane and top chains; top capture with the lanes
                                        compared; the fault in lane 2 flagged alone
netsim-reset           pass             four-state reset and reset crossing benches
netsim-starts          pass             the reset benches from five random starts and all ones
netsim-bist            pass             5,241 cycles; lane, top and last-read faults flagged
check-ir               pass             top VDD 1.080% and VSS 1.030% at 1.25 x peak
check-em               pass             worst strap 36.3% of the limit, worst via 8.4%
check-tm2              pass             0 pairs under 5 um among 28 wide TopMetal2 lines
check-trunk            pass             16 nets from ``clk`` to each lane's clock pin
antenna-strict         pass             0 markers on both GDS (lane 582 s, top 1,967 s)
check-floorplan        open             the die area alone, listed; the top region 59.8%
=====================  ===============  =====================================================

The summary ended ``signoff summary: 12 PASS, 2 OPEN, 0 FAIL``, and the log
of ``make signoff`` holds no make error. The two open items are the top's
die-area goal and the floorplan check's die-area row; the floorplan check
passed its other 68 items, the top region's utilization among them (59.8%
after placement, 59.5% in release 1.0). The whole run took 105 minutes.

The top's whole run in figures: setup +0.119 ns at the slow corner (func and
mbist, ``rpt_tready`` to ``u_control.u_report.u_fifo.head_valid``), hold
+0.090 ns at the fast corner, 535.5 mW at peak (the four lanes at 106.49 mW
each from the lane's run, and 109.5 mW of the top's own), static drop 0.864%
on VDD and 0.824% on VSS at peak, clock skew 0.588 ns, port register skew
0.410 ns (``clk``, func, slow; limit 0.5 ns), clock slew 126 ps at the typical
corner (limit 150 ps), 0 router markers, 0 DRC violations. The RTL comparison proved every
compare point but 920 of 27,168 (the accumulation's squares), which rest on
20,000 random cycles; in the lane 493 of 30,719 (the inverse transform's
twiddle products). ``make equivalence-cones`` proves those registers' next
states (record "Register cones of release 1.0").

Power at peak
-------------

Sign-off's power analysis over the bench's peak window at the slow corner,
broken down by ``make power-breakdown`` on this run, against the record
"Release 1.0 run":

========================  ==================  ==================
Kind (mW)                 Lane, 1.1 (1.0)     Top's own, 1.1 (1.0)
========================  ==================  ==================
clock tree                14.113 (14.665)     15.605 (17.202)
registers                 72.988 (84.542)     41.622 (54.284)
SRAMs                     6.813 (6.811)       32.649 (32.650)
logic                     12.520 (12.850)     19.566 (19.796)
leakage                   0.051 (0.049)       0.069 (0.066)
total                     106.486 (118.917)   109.510 (123.998)
========================  ==================  ==================

The block takes 4 x 106.486 + 109.510 = 535.45 mW (599.7 mW in release 1.0,
10.7% less; the target is at most 540 mW). At the first declaration the top's
own took 106.913 mW and the block 532.86 mW: the test clock's structure and
the ``clk`` tree that routing left cost 1.46 mW of clock tree and 0.91 mW of
logic at the top.

=============================  ==================
Lane unit (mW)                 1.1 (1.0)
=============================  ==================
forward transform              43.989 (49.774)
excision                       7.872 (8.207)
code multiplication            7.722 (8.295)
inverse transform              44.334 (50.318)
test access                    2.318 (2.133)
rest                           0.250
=============================  ==================

=============================  ==================
Top unit (mW)                  1.1 (1.0)
=============================  ==================
capture banks                  31.401 (29.760)
front stage                    14.745 (14.270)
band mean                      0.742 (3.824)
recombination                  20.481 (22.213)
accumulation                   26.358 (26.637)
peak search                    4.373 (4.307)
control                        7.388 (12.137)
control, report FIFO           1.757 (8.805)
test access                    2.044 (1.859)
rest and lane clock pins       0.221
=============================  ==================

Drop and current at 1.25 times peak
-----------------------------------

``make power-reports`` on this run:

========  ====  =================  ===============  ==================================
Level     Rail  Drop               Limit            Worst pin (um)
========  ====  =================  ===============  ==================================
acq_lane  VDD   1.02 mV (0.094%)   5.40 mV (0.5%)   ``FILLER_320_2077`` (1004, 1221)
acq_lane  VSS   1.98 mV (0.183%)   5.40 mV (0.5%)   ``FILLER_185_2610`` (1260, 711)
acq_top   VDD   11.67 mV (1.080%)  16.20 mV (1.5%)  ``FILLER_150_728`` (410, 654)
acq_top   VSS   11.12 mV (1.030%)  16.20 mV (1.5%)  ``FILLER_173_483`` (293, 741)
========  ====  =================  ===============  ==================================

acq_lane: worst strap or rail Metal1 of VSS at (1185.12, 816.48) um, 0.44 um
wide (pin VSS of ``sg13g2_dfrbpq_1``), 0.121 mA, 27.4% of the LEF limit (33.0%
in release 1.0). Worst via Via1 of VSS at (1050.00, 423.36) um, 24 cuts,
19.1 uA in the busiest cut, 4.8% of the LEF limit (5.2%).

acq_top: worst strap or rail Metal1 of VDD at (338.51, 1047.06) um, 0.44 um
wide (pin VDD of ``sg13g2_sdfrbpq_1``, among the wrapper registers beside the
keep-out), 0.160 mA, 36.3% of the LEF limit (36.8% at the first declaration,
43.9% in release 1.0). Worst via
TopVia2 (via6_7_10000_1320070_673_5_1960_1960) of VSS at (2550.00, 750.53) um,
3,365 cuts, 53.247 mA in all and 0.841 mA in the busiest cut, 8.4% of the LEF
limit (9.4%, the same array).

The lane's VSS drop rose from 0.138% to 0.183% while its power fell. Its
worst point moved from the rail at y = 166.32 um (1.191 mV at peak, release
1.0) to the rail at y = 710.64 um (1.581 mV), both at the lane's east edge,
where each VSS Metal1 rail runs on for about 100 um past the last VSS
TopMetal1 strap (x = 1,165 to 1,175 um). The supply grid of the two layouts is
the same, and the VSS current there fell: from 6.54 to 5.97 mA in the east
80 um, and from 84.8 to 66.9 uA on the worst rail past the strap. No clock
gate lies east of x = 1,150 um.

The rise lies in the drop analysis's model of that one rail. The lane's VSS
analysis was run again on copies of both layouts with 1 mW on one filler and
no other current, and each pin's resistance to that point was read; summed
with the real currents these give the 1.191 and 1.581 mV of sign-off. From
(1259.5, 710.6) um the analysis sees 10.4 ohm to the supply in release 1.0 and
24.8 ohm in release 1.1, where the east rails otherwise add about 0.11 ohm per
um. Release 1.1's rail adds 17 ohm between x = 1,174 and 1,182 um, where a
plain 0.44 um Metal1 rail would add about 2.5 ohm. That stretch holds small
logic cells in release 1.1 (``sg13g2_a22oi_1``, ``sg13g2_inv_1``,
``sg13g2_nand2_1`` and others), and fillers and flops in release 1.0. With the
VSS pins of those eight cells taken out of the analysis, the probe's drop
falls from 23.0 to 9.1 mV per mW (release 1.0: 9.6), and the lane's worst
VSS drop with the real currents would be 1.02 mV, 0.118% at 1.25 times peak.
A cell's pin in parallel with the rail cannot add resistance, so the rise
comes from how the analysis joins those pins to the rail, not from the grid
or the current. How the analysis does that was not established, and neither
was whether it acts on VDD. The lane keeps its limits either way (0.146%
against 0.4% at peak in sign-off).

Current of each tap end at peak (``build/power/taps.log``); the south ends take
33.0% of the VDD current and 33.2% of the VSS current:

=====  ==============  ===========  ===========  ===========
Rail   Tap centre, x   South end    North end    Tap
=====  ==============  ===========  ===========  ===========
VDD    450 um          48.8 mA      120.1 mA     168.9 mA
VDD    1,530 um        60.4 mA      112.2 mA     172.6 mA
VDD    2,610 um        54.2 mA      100.2 mA     154.4 mA
VSS    510 um          49.0 mA      114.5 mA     163.5 mA
VSS    1,470 um        55.5 mA      107.7 mA     163.2 mA
VSS    2,550 um        59.9 mA      109.1 mA     169.0 mA
=====  ==============  ===========  ===========  ===========

The six ends of each rail add up to 495.8 mA at peak (493.4 mA at the first
declaration, 555.2 mA in release 1.0).

.. image:: acq_top_VDD_drop.png
   :width: 320
.. image:: acq_top_VSS_drop.png
   :width: 320

The top's drop maps at 1.25 times peak (``make power-reports`` on this run).
The lane's are ``acq_lane_VDD_drop.png`` and ``acq_lane_VSS_drop.png``, the
placement pictures ``acq_top_cells.png`` and ``acq_lane_cells.png`` (``make
placement-pictures``), and the routed top ``acq_top_final.png`` and lane
``acq_lane_final.png``, the flow's layout pictures scaled to 900 and 461
pixels wide.

Clock trees
-----------

From the flat timing of this run (``build/flat/clock_tree.txt``), in ns:

=======================================  ==============  ==============
Figure                                   slow            fast
=======================================  ==============  ==============
insertion to the lane clock pins         1.29 to 1.49    0.60 to 0.73
top's ``clk`` registers                  3.075 to 3.664  1.345 to 1.654
skew among the top's ``clk`` registers   0.589           0.309
skew inside each lane                    0.158           0.086
skew across each lane's boundary         0.129           0.050
top's ``tck`` registers                  0.562 to 0.576  0.238 to 0.250
=======================================  ==============  ==============

The top's port registers are clocked 3.253 ns after ``clk`` on average at the
slow corner (3.55 ns in release 1.0), 2.067 ns at the typical and 1.413 ns at
the fast corner, and ``tck``'s 0.571, 0.360 and 0.242 ns (sign-off's port skew
items). ``tck`` now reaches its registers within 0.58 ns, which meets the 1 ns
that finding 3 of the release 1.0 review aims at. The skew among the top's
``clk`` registers is 0.589 ns against the 0.3 ns aimed at, more than the
first declaration's 0.449 ns, because the routed repair's round of evening
out the tree left a router marker on this placement and was taken back (record
"Clock trees by design", trial C). ``make clock-groups`` on this run puts the
widest spread in the west spine (3.177 to 3.664 ns) and the narrowest in the
north-east pocket (3.075 to 3.304 ns).

Views
-----

``make views`` ran in the same clone after the whole runs and passed. Every
view was written and read back, the Liberty views one corner a session, and
the comparison of each Liberty model's port arcs with flat timing found no arc
beyond the tolerance of 0.05 ns at any corner:

::

    pass  slow acq_lane setup: 564 arcs, 24 untimed, difference -0.001 to +0.018 ns (mean +0.000), worst at g_lane[2].u_lane/bist_men, 0 beyond 0.050 ns
    pass  slow acq_lane hold: 564 arcs, 24 untimed, difference -0.018 to +0.002 ns (mean -0.000), worst at g_lane[2].u_lane/bist_men, 0 beyond 0.050 ns
    pass  slow acq_top clock-to-output: 38 arcs, 8 untimed, difference +0.007 to +0.011 ns (mean +0.008), worst at test_wso, 0 beyond 0.050 ns
    pass  fast acq_top hold: 106 arcs, 11 untimed, difference +0.004 to +0.008 ns (mean +0.005), worst at test_capture_wr, 0 beyond 0.050 ns
    views compare: 0 misses

The top's Liberty gives ``clk`` a clock tree path of 2.766 to 3.556 ns (rise)
at the slow corner and ``tck`` 0.434 to 0.448 ns. The test die clocks its
registers at the middle of that range, as ideal latency:

=====================================  =============  =============
Figure on placement wires              Slow           Fast
=====================================  =============  =============
``clk`` latency (rise)                 3.161 ns       1.415 ns
``tck`` latency (rise)                 0.441 ns       0.203 ns
setup, worst                           +0.012 ns      +1.794 ns
hold, worst                            +0.061 ns      -0.004 ns
least hold at a pin of the top         +0.679 ns      +0.299 ns
=====================================  =============  =============

The worst hold at the fast corner lies between the die's own ports and its
registers, as in the record "Views with hold arcs". The worst setup at the slow
corner is the die's port ``rpt_tdata[31]``, +0.012 ns. The top's budgets count
from its reference register, which the constraints of this build's views take
as ``u_peak_search.g_branch[0].quad_value[0]``. OpenSTA, reading the views of
this build (the top's netlist, its SPEF and func SDC at each corner, with the
cells', SRAMs' and lane's Liberty of the corner), clocks it 3.415 ns after
``clk`` at the slow corner (late), 2.174 ns at the typical and 1.483 ns at the
fast corner, 0.07 to 0.16 ns after the port registers' mean. The die times its
ports from 3.161 ns, 0.254 ns before the reference, and loads them with its
own wire.

At the first declaration the die read -0.012 ns at ``rpt_tdata[1]``, where
the top's own sign-off gave that output +0.501 ns against its budget of
3.2 ns, and that gap was traced on the first declaration's views. Its
reference register then was ``u_capture.g_bank[0].u_bank.u_sram.rd_data[12]``,
clocked 3.843 ns after ``clk`` (slow), 0.342 ns after the die's clock. The
other 0.16 ns lay in the output's arrival: 6.521 ns at the top's pin on the
die, through the Liberty model, against 6.361 ns at the output buffer in the
netlist reading. Nearly all of it is load that only the test die has. The
die's port ``rpt_tdata[1]`` lies 199 um from the top's pin, so the model's arc
(``clk`` to ``rpt_tdata[1]`` falling) is read at 0.0582 pF of effective load,
0.0346 pF of it the die's placement wire, where the top's own output buffer
(``sg13g2_buf_1``) drives 0.0247 pF (its net and the constraint's 0.010 pF).
That accounts for 0.136 ns. The model against the netlist at equal load gives
0.011 ns, the die's heavier ``clk`` net 0.008 ns at its driving cell and
0.007 ns of slew at the model's clock pin. With the same 0.0346 pF added at
the port in both readings, the netlist's output moves from 6.361 to 6.493 ns
and the model's from 6.368 to 6.508 ns. That die was read again with the
read-back script unchanged and gave the same -0.012 ns; a die with its port at
the top's pin was not run, and by the model's table it would read about
+0.13 ns. The path to ``rpt_tdata[31]`` of this build was not traced in the
same way.

The read-back reports the test die's slack and does not judge it. The
integration guide names the reference register's arrival at each corner and
tells a chip to clock its registers on the top's ports there.

Mutant survivors
----------------

Sign-off's mutant check on this run drew these survivors (limits: 85% of all
and 70% of the control mutants). Each was read against the RTL; none has a
proof of its own except where one is named.

=====  ======  =============================================================  =============================
Level  Mutant  Change                                                         Effect read from the RTL
=====  ======  =============================================================  =============================
lane   15      ``in_position[5]`` of forward stage 4 held low                 the epoch stays 0, so the
                                                                              gates open more
lane   17      a segment gate's reset term held low (inverse stage 1)         the segment is not flushed in
                                                                              reset; invalid cycles only
lane   22      a stage's reset held low for its epoch (inverse stage 4)       the epoch is not set in reset;
                                                                              gates only
lane   92      a constant bit in ``epoch == 2'd1`` of a spacing compare       the spacing bit stays low at
                                                                              155 cycles, so the gates open
                                                                              more
lane   109     a segment gate's reset term held low (inverse stage 0)         as 17
lane   106     the smoothed-power memory's ``men_allow`` held high in its     caught by the extra lane
               BIST read enable (drawn under the release bars only)           bench, which the release bars
                                                                              leave out (review S-4)
top    0       ``spaced_now`` held low in a lane's forward stage 1            the early condition never
                                                                              holds, so the gates open more
top    31      bit 7 of a capture bank's write data low during a read         proved by ``make
                                                                              formal-mutants`` (review S-2)
top    95      the reset value of a twiddle pipeline's first-sample strobe    one strobe in the first cycle
                                                                              after reset, which the next
                                                                              symbol's start overrides
top    101     ``in_position < FIRST`` of a segment held low                  the early condition never
                                                                              holds, so the gate opens more
top    108     ``!bist_start`` inverted in the BIST read enable               review S-4: shows only on a
                                                                              faulty memory
top    110     a twiddle gate's reset term held low                           the pipeline is not flushed in
                                                                              reset; invalid cycles only
=====  ======  =============================================================  =============================

Every gate-enable survivor changes only what a lane's outputs carry on cycles
without their strobe (review item G-6), which the interface leaves undefined;
that is read from the RTL, not proved. The top's report FIFO is no longer
read as a memory, so the top's mutant check now models it, and the dump
mutant that the record "Whole runs of the release 1.1 work" left as a
survivor was not drawn in this run. The design's own benches alone catch 93.3%
of the top's mutants and 80% of its control mutants, and 90% and 85% in the
lane.

First declaration
-----------------

Release 1.1 was first declared at commit 9d839d6, with the stock ``tck`` tree,
and ``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of that
commit with the same results for the lane. The top's figures that moved:

=========================================  ===================  ===================
Figure                                     9d839d6              3f6ad15
=========================================  ===================  ===================
setup, sign-off, slow                      +0.114 ns            +0.119 ns
hold, sign-off, fast                       +0.091 ns            +0.090 ns
setup and hold, flat timing                +0.113, +0.048 ns    +0.052, +0.048 ns
setup, flat timing, shift                  +1.280 ns            +1.223 ns
``tck`` registers, slow                    1.421 to 1.429 ns    0.562 to 0.576 ns
``tck`` registers, fast                    0.608 to 0.617 ns    0.238 to 0.250 ns
skew among the top's ``clk`` registers     0.449 ns             0.589 ns
port register skew, ``clk``, slow          0.193 ns             0.410 ns
clock slew, typical corner                 74 ps                126 ps
top's own power at peak                    106.9 mW             109.5 mW
block power at peak                        532.9 mW             535.5 mW
drop at peak, VDD and VSS                  0.860%, 0.818%       0.864%, 0.824%
drop at 1.25 x peak, VDD and VSS           1.075%, 1.022%       1.080%, 1.030%
worst strap and via at 1.25 x peak         36.8%, 8.4%          36.3%, 8.4%
nets from ``clk`` to a lane clock pin      15                   16
test die setup, slow                       -0.012 ns            +0.012 ns
test die least hold at a top pin, slow     +0.499 ns            +0.679 ns
=========================================  ===================  ===================

The flat timing's worst setup at the slow corner is now the core reset's
recovery at ``lane_rst[3]``, from ``u_rst_sync.sync`` through a string of slew
buffers across the spine, 0.002 ns above the project's margin of +0.05 ns.
Every figure stays within its limit, and the margins hold at both levels and
in flat timing.

Correction: the sentence above misreads the flat timing report, which lists
the asynchronous path group ahead of the clock's. Read again on the same run,
the worst setup at the slow corner (+0.052 ns in func and mbist) is
``rpt_tready`` into ``u_control.u_report.u_fifo.head_valid``, the path that
sign-off also finds worst (+0.119 ns there). The core reset's recovery at
``lane_rst[3]`` has +1.822 ns, and every recovery check inside the lanes has
at least +3.080 ns.

Release bars
------------

``signoff run signoff/acq_lane.toml --release`` on this build ended in SIGNOFF
PASS (29 checks passed). Under the release bars the mutant check counts the
design's own bench alone, so the lane's control score reads 85% there, with
the smoothed-power memory's BIST read enable mutant (106) the extra survivor.
``signoff run signoff/acq_top.toml --release`` ended in SIGNOFF FAIL: 29
checks passed, and ``goals`` failed on the die area alone, which the release
bars do not let stand open:

::

    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 1.0617e+07 (at most 7e+06) [open: 10.617 mm2 against 7 mm2, the same miss as floorplan_die_area]
    SIGNOFF FAIL acq_top (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, rebuilt, faults

The lock check had nothing to compare in the clone, which has no locked copy
beside it; ``signoff lock`` passed on the main checkout at the same commit.
The top therefore cannot pass the release bars while its die is 10.617 mm2,
as in release 1.0.

``.ci/run`` (``make ci``) also ran in a fresh clone of commit fdf8a97 with an
empty home folder, building both levels from RTL, and passed in 36 minutes,
13 of them in the top's detailed routing. Commit fdf8a97 changes only records
and documents after 3f6ad15.
