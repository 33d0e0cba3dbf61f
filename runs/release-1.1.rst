Release 1.1 run
===============

``make signoff SIGNOFF_ARGS=--record`` ran once from a clean clone of commit
9d839d6, with the flow at 8 threads. It built both levels from RTL to GDS, ran
the lane's and then the top's whole sign-off, and then the project's checks.
Both whole runs wrote their figures to ``runs/signoff.csv``, which came out
identical to the file committed from the record "Whole runs of the release 1.1
work". Commit 9d839d6 only changes how the report FIFO's store is
read in the RTL, and the top's synthesized netlist came out byte for byte as
before, so both final DEFs of this build are identical to those of the record
"Whole runs of the release 1.1 work" (commit 6de8399). ``signoff run
--release`` then ran on each level of the same build, and ``make views``,
``make power-reports``, ``make placement-pictures`` and ``make
power-breakdown`` ran in the same clone.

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
flat-timing            pass             setup +0.113 ns (func and mbist, slow), hold +0.048 ns
                                        (fast), shift +1.280 ns
netsim-scan            pass             lane and top chains; top capture with the lanes
                                        compared; the fault in lane 2 flagged alone
netsim-reset           pass             four-state reset and reset crossing benches
netsim-starts          pass             the reset benches from five random starts and all ones
netsim-bist            pass             5,241 cycles; lane, top and last-read faults flagged
check-ir               pass             top VDD 1.075% and VSS 1.022% at 1.25 x peak
check-em               pass             worst strap 36.8% of the limit, worst via 8.4%
check-tm2              pass             0 pairs under 5 um among 28 wide TopMetal2 lines
check-trunk            pass             15 nets from ``clk`` to each lane's clock pin
antenna-strict         pass             0 markers on both GDS (lane 460 s, top 1,749 s)
check-floorplan        open             the die area alone, listed; the top region 59.7%
=====================  ===============  =====================================================

The summary ended ``signoff summary: 12 PASS, 2 OPEN, 0 FAIL``, and the log
of ``make signoff`` holds no make error. The two open items are the top's
die-area goal and the floorplan check's die-area row; the floorplan check
passed its other 68 items, the top region's utilization among them (59.7%
after placement, 59.5% in release 1.0). The whole run took 84 minutes.

The top's whole run in figures: setup +0.114 ns at the slow corner (func and
mbist, ``u_capture.read_phase[0]`` to a capture bank's ``A_DIN[47]``), hold
+0.091 ns at the fast corner, 532.9 mW at peak (the four lanes at 106.49 mW
each from the lane's run, and 106.9 mW of the top's own), static drop 0.860%
on VDD and 0.818% on VSS at peak, clock skew 0.448 ns, port register skew
0.193 ns (``clk``, func, slow; limit 0.5 ns), clock slew 74 ps at the typical
corner, 0 router markers, 0 DRC violations. The RTL comparison proved every
compare point but 923 of 27,168 (the accumulation's squares), which rest on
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
clock tree                14.113 (14.665)     14.147 (17.202)
registers                 72.988 (84.542)     41.391 (54.284)
SRAMs                     6.813 (6.811)       32.650 (32.650)
logic                     12.520 (12.850)     18.658 (19.796)
leakage                   0.051 (0.049)       0.067 (0.066)
total                     106.486 (118.917)   106.913 (123.998)
========================  ==================  ==================

The block takes 4 x 106.486 + 106.913 = 532.86 mW (599.7 mW in release 1.0,
11.1% less; the target is at most 540 mW).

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
capture banks                  30.545 (29.760)
front stage                    14.339 (14.270)
band mean                      0.577 (3.824)
recombination                  20.059 (22.213)
accumulation                   26.174 (26.637)
peak search                    4.352 (4.307)
control                        6.929 (12.137)
control, report FIFO           1.727 (8.805)
test access                    1.994 (1.859)
rest and lane clock pins       0.218
=============================  ==================

Drop and current at 1.25 times peak
-----------------------------------

``make power-reports`` on this run:

========  ====  =================  ===============  ==================================
Level     Rail  Drop               Limit            Worst pin (um)
========  ====  =================  ===============  ==================================
acq_lane  VDD   1.02 mV (0.094%)   5.40 mV (0.5%)   ``FILLER_320_2077`` (1004, 1221)
acq_lane  VSS   1.98 mV (0.183%)   5.40 mV (0.5%)   ``FILLER_185_2610`` (1260, 711)
acq_top   VDD   11.61 mV (1.075%)  16.20 mV (1.5%)  ``FILLER_228_722`` (408, 949)
acq_top   VSS   11.04 mV (1.022%)  16.20 mV (1.5%)  ``clkbuf_leaf_132_clk`` (232, 462)
========  ====  =================  ===============  ==================================

acq_lane: worst strap or rail Metal1 of VSS at (1185.12, 816.48) um, 0.44 um
wide (pin VSS of ``sg13g2_dfrbpq_1``), 0.121 mA, 27.4% of the LEF limit (33.0%
in release 1.0). Worst via Via1 of VSS at (1050.00, 423.36) um, 24 cuts,
19.1 uA in the busiest cut, 4.8% of the LEF limit (5.2%).

acq_top: worst strap or rail Metal1 of VDD at (341.62, 1137.78) um, 0.44 um
wide (pin VDD of ``sg13g2_fill_8``, beside the keep-out), 0.162 mA, 36.8% of
the LEF limit (43.9% in release 1.0, then at (1551.29, 1432.62) um). Worst via
TopVia2 (via6_7_10000_1320070_673_5_1960_1960) of VSS at (2550.00, 750.53) um,
3,365 cuts, 53.129 mA in all and 0.839 mA in the busiest cut, 8.4% of the LEF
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
VDD    450 um          48.5 mA      119.4 mA     167.9 mA
VDD    1,530 um        60.1 mA      111.8 mA     171.9 mA
VDD    2,610 um        54.0 mA      99.6 mA      153.6 mA
VSS    510 um          48.8 mA      113.8 mA     162.6 mA
VSS    1,470 um        55.2 mA      107.3 mA     162.5 mA
VSS    2,550 um        59.7 mA      108.6 mA     168.3 mA
=====  ==============  ===========  ===========  ===========

The six ends of each rail add up to 493.4 mA at peak (555.2 mA in release
1.0).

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
insertion to the lane clock pins         1.49 to 1.66    0.56 to 0.68
top's ``clk`` registers                  3.467 to 3.915  1.385 to 1.561
skew among the top's ``clk`` registers   0.449           0.175
skew inside each lane                    0.158           0.086
skew across each lane's boundary         0.129           0.050
top's ``tck`` registers                  1.421 to 1.429  0.608 to 0.617
=======================================  ==============  ==============

The top's port registers are clocked 3.661 ns after ``clk`` on average at the
slow corner (3.55 ns in release 1.0), 2.256 ns at the typical and 1.481 ns at
the fast corner; ``tck``'s 1.424, 0.897 and 0.612 ns (sign-off's port skew
items). The skew among the top's ``clk`` registers is 0.449 ns against the
0.3 ns that finding 3 of the release 1.0 review aims at, and ``tck`` reaches
its registers within 1.43 ns against 1 ns: the designed tree of the record
"Clock trees by design" is not in the flow.

Views
-----

``make views`` ran in the same clone after the whole runs and passed. Every
view was written and read back, the Liberty views one corner a session, and
the comparison of each Liberty model's port arcs with flat timing found no arc
beyond the tolerance of 0.05 ns at any corner:

::

    pass  slow acq_lane setup: 564 arcs, 24 untimed, difference -0.001 to +0.018 ns (mean +0.001), worst at g_lane[2].u_lane/bist_men, 0 beyond 0.050 ns
    pass  slow acq_lane hold: 564 arcs, 24 untimed, difference -0.018 to +0.001 ns (mean -0.001), worst at g_lane[2].u_lane/bist_men, 0 beyond 0.050 ns
    pass  slow acq_top clock-to-output: 38 arcs, 8 untimed, difference +0.002 to +0.008 ns (mean +0.006), worst at rpt_tdata[10], 0 beyond 0.050 ns
    pass  fast acq_top hold: 106 arcs, 11 untimed, difference -0.002 to +0.003 ns (mean +0.003), worst at cmd_tdata[14], 0 beyond 0.050 ns
    views compare: 0 misses

The top's Liberty gives ``clk`` a clock tree path of 3.170 to 3.831 ns (rise)
at the slow corner and ``tck`` 1.375 to 1.380 ns. The test die clocks its
registers at the middle of that range, as ideal latency:

=====================================  =============  =============
Figure on placement wires              Slow           Fast
=====================================  =============  =============
``clk`` latency (rise)                 3.501 ns       1.397 ns
``tck`` latency (rise)                 1.378 ns       0.595 ns
setup, worst                           -0.012 ns      +1.816 ns
hold, worst                            +0.061 ns      -0.004 ns
least hold at a pin of the top         +0.499 ns      +0.192 ns
=====================================  =============  =============

The worst hold at the fast corner lies between the die's own ports and its
registers, as in the record "Views with hold arcs". The worst setup at the slow
corner is new: the die's port ``rpt_tdata[1]`` misses by 0.012 ns,
where the top's own sign-off gives that output +0.501 ns against its budget of
3.2 ns. To find the difference, OpenSTA read the views of this build (the
top's netlist, its SPEF and func SDC at each corner, with the cells', SRAMs'
and lane's Liberty of the corner) and reported the path to ``rpt_tdata[1]``
with its clocks expanded. The top's budgets count from its reference register
``u_capture.g_bank[0].u_bank.u_sram.rd_data[12]``, which that reading clocks
3.843 ns after ``clk`` at the slow corner, 2.380 ns at the typical and
1.567 ns at the fast corner, 0.09 to 0.18 ns after the port registers' mean
(3.661, 2.256 and 1.481 ns, sign-off's port skew items). The die times its
port against the budget from ``clk`` at 3.501 ns, the middle of the view's
range, which accounts for
0.342 ns. The other 0.16 ns lie in the output's arrival: 6.521 ns at the top's
pin on the die, through the Liberty model, against 6.361 ns at the output
buffer in that reading of the netlist. Nearly all of it is load that only the
test die has. The die's port ``rpt_tdata[1]`` lies 199 um from the top's pin,
so the model's arc (``clk`` to ``rpt_tdata[1]`` falling) is read at 0.0582 pF
of effective load, 0.0346 pF of it the die's placement wire, where the top's
own output buffer (``sg13g2_buf_1``) drives 0.0247 pF (its net and the
constraint's 0.010 pF). That accounts for 0.136 ns. The model against the
netlist at equal load gives 0.011 ns, the die's heavier ``clk`` net 0.008 ns
at its driving cell and 0.007 ns of slew at the model's clock pin. With the
same 0.0346 pF added at the port in both readings, the netlist's output moves
from 6.361 to 6.493 ns and the model's from 6.368 to 6.508 ns. The test die
was read again with the read-back script unchanged and gave the same
-0.012 ns; a die with its port at the top's pin was not run, and by the
model's table it would read about +0.13 ns.
The read-back reports the test die's slack and does not judge it. The
integration guide now names the reference register's arrival at each corner
and tells a chip to clock its registers on the top's ports there.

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

``make ci`` also ran to the end in the same clone (20 minutes, with the
layouts of this build) and passed.
