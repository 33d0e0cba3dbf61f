Release 1.6 run
===============

Release 1.6 opens the top's wide supply metal to the kit's slit rule. The
top's GDS of release 1.5 broke Slt.c on TopMetal1 and TopMetal2 ("Max.
TopMetal1/TopMetal2 width without requiring a slit = 30.00"), which sits in the
kit's extra rule deck (sg13g2_maximal), and the top's sign-off ran without
that deck (``[decks] extra_rules = false``). The RTL, the lane and the top's
placement and routes are release 1.5's; only the top's supply metal and its
sign-off configuration changed.

What broke the rule
-------------------

Slt.c shrinks the metal of a layer, merged, by 15 um and grows it back: any
part that holds a square of over 30 um is a marker. Two parts of the top did:

* the 55 um TopMetal2 straps, one over every lane strap across the die, and the
  tap straps among them;
* the TopMetal1 VSS band along the north and south edges, the 20 um ring side
  and the 20 um widened part that abuts it, 40 um together.

The main deck has no such rule. The lane's own runs keep the extra rules and
pass; its widest supply metal is 10 um.

Pairs drawn from the floorplan: not kept
----------------------------------------

The first build drew each strap as two 25 um lines from pdngen (two
``add_pdn_stripe`` calls, offsets 15 and 45 um), with the tap pairs, the band's
gaps and the power sources to match. Its global placement matched release
1.5's once a routing blockage covered the band's row of gaps and a TopMetal2
blockage held the pair over the keep-out's edge as the single strap had been
held, but detailed placement still moved 61,897 of 66,703 cells. Running the
flow's detailed placement and ``improve_placement`` alone on the two databases
gave the same HPWL once every TopVia2 array was removed from both, and
different HPWL with them in, so laypnr's detailed placement reads the TopVia2
arrays. That build's routed ECO ended with 22 router markers and an antenna
violation, and its extraction found ten shorts (RCX-0577), so it was dropped.
Its first form had also put the band's links off the manufacturing grid (79
off-grid markers at detailed routing); the links now snap to the 5 nm grid.

Pairs laid on the routed database
---------------------------------

The grid is now laid at the floorplan as in release 1.5, and a final-stage
step (``flow/pdn_top_pairs.tcl``, the flow's PRE_FINAL_REPORT_TCL) splits it
on the routed and filled database:

* 49 TopMetal2 straps become pairs of 25 um lines, 5 um apart; 226 TopVia2
  arrays under them are cut into 452, one under each line, so that each line
  keeps one column of cuts over a 10 um TopMetal1 strap (five before) and 12 of
  the 28 columns over a ring side;
* the 12 tap pins become a pin on each line;
* each VSS band gets a 2 um row of gaps between the ring side and the widened
  part, bridged by 8 um links: 90 links along the south edge (gaps of at most
  19.950 um) and 106 along the north (19.838 um);
* the south VDD bus is cut 5 um clear of every VDD line and joined to the ring
  by 18 TopVia2 arrays of its own (below).

The placement DEF of this build equals release 1.5's (md5 cb978a0e, compared
with a build of 54a6c1f on this machine), and the routed ECO ended with 0
markers and 0 antenna violations, as in release 1.5.

Kit decks on windows of the GDS
-------------------------------

Eight windows were cut from the top's GDS with KLayout (``Layout.clip``, then
flattened) and run through the kit's ``run_drc.py`` with both decks, the main
one and sg13g2_maximal (density left out). The windows hold every place that
the report named, the four corners, the six taps of each rail's south and
north ends, the band's ends, the keep-out, a lane and the spine's SRAMs:

=======  ===========================  ===============================
Window   x, y (um)                    Markers away from the cut edge
=======  ===========================  ===============================
w0       0, 0 to 700, 450             0
w1       980, 0 to 1,620, 160         0
w2       1,950, 0 to 3,080.16, 160    0
w3       0, 3,280 to 700, 3,446.88    0
w4       2,400, 3,280 to 3,080.16,    0
         3,446.88
w5       1,300, 1,500 to 1,600,       0
         1,800
w6       600, 700 to 900, 1,000       0
w7       2,900, 1,000 to 3,080.16,    0
         1,300
=======  ===========================  ===============================

Every marker lies within 3 um of its window's edge, where the clip cuts cells
and wires (820 to 5,765 a window), and none is a slit rule's. The same deck
run on a window of w0 with one pair's gap filled on TopMetal2 gave Slt.c.TM2,
so the probe sees the fault. These windows were cut from the build of commit
3c59c22, before the south bus change and the Metal5 bands; the top's whole run
(Release run, below) judges the whole GDS of 67ace8c with both decks.

The drop after the split
------------------------

The top's whole run at 3c59c22 passed every check but the drop, which read
1.357% on VDD against 1.2% (VSS 0.79%), at ``g_lane[2].u_lane`` (1050,
750.236 um). The analysis's branch currents showed each south VDD tap line
carrying no current between y 33 and 90 um, just north of the VDD bus that
covered the lines' south ends, so the six south VDD tap ends fed 12.7% of the
rail (33.0% in release 1.1's tap report), against 43.9% at the south VSS ends. The lines are
single shapes from die edge to die edge. The sign-off analysis's own script
(``ir/VDD.tcl`` of that run) was run again on that database with one change
each:

=========================================================  ===========
Change to the database before the analysis                 VDD drop
=========================================================  ===========
none (the whole run)                                       1.357%
the south feed squares moved to y 12.5 to 37.5 um          1.36%
the south bus's top edge at 28 um                          1.36%
the south bus's top edge at 36 um                          1.36%
no south bus                                               0.89%
south bus cut 5 um clear of the VDD lines, on its own      0.89%
arrays over the ring
both buses cut so                                          1.08%
=========================================================  ===========

The south bus is therefore cut 5 um clear of the VDD lines and stands on its
own arrays; the north bus stays as it was. This is a change made for the drop
analysis: the metal that it takes away is the bus's overlap with the lines, and
the lines reach the ring through their own arrays.

Current density after the split
-------------------------------

The project's current-density check (``make check-em``), run on the whole
runs at 3c59c22 and 9455a53, failed on the top: a Metal1 VSS rail at
(384.02, 514.08) um carried 0.281 mA at 1.25 x peak over its 0.44 um, 63.8% of
the LEF's DC limit against the 50% that the grid is held to (43 and 35
segments over 50%); in release 1.5 the worst strap stood at 39.4%. The rail
runs through the rows west of the south-west lane, between the VSS straps at
270 and 390 um, and carries the current of that whole row into the 390 um
strap's via stack, with more coming in from the 270 um strap's stack. The VSS
straps at 150 and 270 um stop at the keep-out and are fed from the north edge
alone; the 390 um strap stands on the south ring beside the west VSS tap. After
the split, the analysis draws 15.4 mA through the TopVia2 array of the 390 um
strap's west line over the south ring, against 0.9 mA before it, and the west
rows near y 400 to 520 um sit 2 mV lower on VSS beside the 390 um strap than
at 150 um. A second rail, in the spine at y 1,572.48 um between the straps at
1,230 and 1,350 um, went from 0.097 to 0.178 mA at peak (50.6%).

Each row below is the sign-off's own VSS drop script (``ir/VSS.tcl`` of the
9455a53 whole run) on a database written with the sign-off's own layout export
from a DEF of the changed routed database; the figures are at peak, and the
share is at 1.25 x peak of 1 mA/um over 0.44 um. Rows marked "not in free
space" lay the bands over signal wires and only measure their effect.

===========================================================  ========  ============================  ======  ========
Database                                                     VSS drop  Worst Metal1 segment          Share   Over 50%
===========================================================  ========  ============================  ======  ========
routed, before the split (release 1.5's grid and squares)    0.81%     0.139 mA (497.5, 1436.4)      39.4%   0
the same with the pairs' 25 um feed squares                  1.16%     0.130 mA (2672.7, 3001.3)     36.9%   0
straps split and arrays cut, nothing else                    0.78%     0.230 mA (383.5, 514.08)      65.3%   17
the whole split (the 9455a53 whole run)                      0.79%     0.225 mA (383.5, 514.08)      63.8%   35
and 3 um bands on the rails at 514.08 and 1,572.48 um,       0.78%     0.195 mA (383.5, 514.08)      55.4%   12
not in free space
and 17 bands on every fourth rail, 332.64 to 816.48 um,      0.77%     0.157 mA (1324.7, 1572.48)    44.6%   0
and one at 1,572.48 um, not in free space
and bands on the ten free rails, 325.08 to 400.68 um         0.77%     0.176 mA (1324.7, 1572.48)    50.0%   5
and the bands that the final stage lays in free space        0.77%     0.1759 mA (1341.0, 1572.48)   49.97%  0
===========================================================  ========  ============================  ======  ========

Between the straps at 150 and 390 um, 13 rails have room for a 3 um band and
40 more for a 1 um band; no rail between 1,230 and 1,350 um in the spine has
room for either clear of the SRAMs, so the spine rail keeps its current. Two
other ways of laying the bands were built and dropped:

* 17 bands of 3 um on every fourth rail from 332.64 to 816.48 um and one on
  the spine rail, drawn at the floorplan (``flow/pdn_top_finish.tcl``): global
  placement moved 61,552 of 66,703 cells, and the routed ECO rose from 403 to
  989 router markers round after round; the build was stopped.
* The same bands laid after clock tree synthesis, before global routing: the
  placement stayed release 1.5's, but the routed ECO ended with 1,752 router
  markers and 4 antenna violations, in the capture stack over the spine's SRAMs
  (y 1,780 to 1,940 um), where the router reported more nets than tracks.

The bands are therefore laid by the final stage on the routed database, where
they change no route.

Release run
-----------

Release 1.6 is commit 67ace8c. At the start of this work, ``make signoff
SIGNOFF_ARGS=--record`` built both levels from a clean clone at 54a6c1f (the
lane's build equal to release 1.5's, final DEF md5 87b3f780) and ran the lane's
whole run: SIGNOFF PASS, 29 checks, setup +0.1095 ns, hold +0.0404 ns, 106.2
mW. That target's top run, on release 1.5's grid, was superseded. The top was
built again from the floorplan at 67ace8c in the same build folder, and its
whole run ran by hand with the target's own command line (``signoff run
signoff/acq_top.toml -j 12 --record --out build/signoff/acq_top``), followed by
every project check with the target's own steps; ``make signoff-summary``
summed the logs. The routed database of this build equals that of 9455a53 and
of release 1.5 (same placement DEF, md5 cb978a0e, and the same routed ECO
ending with 0 markers and 0 antenna violations); only the final stage differs.

=====================  ===============  =====================================================
Run                    Verdict          Figures
=====================  ===============  =====================================================
acq_lane               SIGNOFF PASS     29 checks; setup +0.109 ns, hold +0.040 ns;
                                        106.2 mW; drop 0.063% and 0.067%
acq_top (67ace8c)      SIGNOFF OPEN     29 checks pass, ``goals`` open on the die area;
                                        DRC with the kit's main deck and sg13g2_maximal,
                                        862 rules, 0 markers (density not checked);
                                        setup +0.075 ns, hold +0.091 ns, shift +1.065 ns;
                                        port register skew 0.472 ns; 534.3 mW; drop VDD
                                        0.892%, VSS 0.769%
flat-timing            open             func and mbist setup +0.058 ns (slow), hold
                                        +0.040 ns (fast); command inputs +0.072 ns;
                                        shift -1.622 ns (slow) from ``test_scan_en`` to
                                        ``test_scan_out[2]``, listed as ``flat_timing``
check-ir, check-em     pass             top 1.115% and 0.961% at 1.25 x peak; worst wire
                                        50.0% (0.220 mA over 0.44 um at (1,341.26,
                                        1,572.48) um, 49.97%), worst via 11.0% of the limit
check-tm2, -trunk      pass             0 TopMetal2 pairs under 5 um among 70 lines; 19 or
                                        20 nets to each lane clock pin
netsim-scan, -reset,   pass             on the final netlists, which the final stage leaves
-starts, -bist                          as they were
check-floorplan        open             the die area the one open row
antenna-strict         pass             0 markers at both levels
=====================  ===============  =====================================================

The top's drop moved from release 1.5's VDD 0.839% and VSS 0.805%: the tap
squares are now the lines' 25 x 25 um, the south VDD bus stands clear of the
lines, and the VSS rows west of the south-west lane have their bands. The shift
figures moved by a few picoseconds because the bands add Metal5 beside the
signal wires that sign-off extracts. The tap currents of the integration guide
come from ``scripts/tap_currents.py`` on this run.

Not run on release 1.6: ``make signoff`` as one target on 67ace8c, ``make
views``, ``make clock-groups``, ``make correlation``, ``make power-reports`` as
a whole, ``make placement-pictures`` (the placement is release 1.5's), the
release bars (``--release``) and the density rules of the kit's decks. ``make
-k ci`` passed on this build in 24 min 54 s, its layout targets up to date.

Pictures: ``runs/acq_top_final.png`` is the flow's picture of this build's top;
``runs/acq_top_slits.png`` (x 330 to 700 um, y 0 to 140 um: the south tap pair
of VDD at 450 um and VSS at 510 um, the cut VDD bus and the VSS band's row of
gaps) and ``runs/acq_top_bands.png`` (x 130 to 410 um, y 320 to 600 um, Metal5
and TopMetal1: the bands between the straps at 150, 270 and 390 um) come from
``scripts/detail_picture.py`` on this build's GDS.
