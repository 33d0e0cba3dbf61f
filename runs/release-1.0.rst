Release 1.0 run
===============

``make signoff SIGNOFF_ARGS=--record`` ran once from a clean clone of commit
3e2996a, with the flow at 8 threads, after the changes of the record "Closure
of the top, fourth round". It built both levels from RTL to GDS, ran the
lane's and then the top's whole sign-off, and then the project's checks. Both
whole runs wrote their figures to ``runs/signoff.csv``, which is committed with
this record. The top's final DEF of this build is identical to that of trial D
of the fourth round, and the lane's to that of the record "Second release
run". ``signoff run --release`` then ran on each level of the same build, and
``make views``, ``make power-reports`` and ``make placement-pictures`` ran in
the same clone.

=====================  ===============  =====================================================
Step                   Result           Figures and misses
=====================  ===============  =====================================================
build                  pass             both levels to GDS; the top's routed clean-up left 0
                                        markers and 0 antenna violations, and buffered three
                                        resistive nets into capture banks at their pins
acq_lane               SIGNOFF PASS     setup +0.086 ns, hold +0.048 ns, drop 0.116%, 118.9 mW,
                                        1.708 mm2, 61.2% utilization, clock skew 0.162 ns
acq_top                SIGNOFF OPEN     28 checks pass, DRC and LVS among them; only ``goals``
                                        is open (die area 10.617 mm2 against 7 mm2)
flat-timing            pass             setup +0.087 ns (func and mbist, slow), hold +0.048 ns
                                        (fast)
netsim-scan            pass             lane and top chains; top capture with the lanes
                                        compared; the fault in lane 2 flagged alone
netsim-reset           pass             four-state reset and reset crossing benches
netsim-starts          pass             the reset benches from five random starts and all ones
netsim-bist            pass             5,241 cycles; lane, top and last-read faults flagged
check-ir               pass             top VDD 1.161% and VSS 1.116% at 1.25 x peak
check-em               pass             worst strap 43.9% of the limit, worst via 9.4%
check-tm2              pass             0 pairs under 5 um among 28 wide TopMetal2 lines
check-trunk            pass             21 or 22 nets from ``clk`` to each lane's clock pin
antenna-strict         pass             0 markers on both GDS (lane 566 s, top 1,692 s)
check-floorplan        open             the die area alone, listed; the top region 59.5%
=====================  ===============  =====================================================

The top's whole run in figures: setup +0.092 ns at the slow corner (func and
mbist, ``rpt_tready`` to ``u_control.u_report.u_fifo.head[12]``), hold
+0.088 ns at the fast corner, 599.7 mW at peak, static drop 0.929% on VDD and
0.893% on VSS at peak, clock skew 0.568 ns, clock slew 129 ps at the typical
corner, 0 router markers, 0 DRC violations. The clock tree came out about
0.3 ns later than in the record "Second release run" at the slow corner
(lane clock pins 1.78 to 2.20 ns against 1.52 to 1.90 ns, the top's port
registers at 3.55 ns against 2.99 ns on average), and the ``tck`` tree about
0.33 ns later at the wrapper registers, with ``sg13g2_inv_2`` stages where the
earlier tree had ``inv_8`` and ``inv_16``. Sign-off's clock and port-skew
limits pass, and the integration guide gives the new insertion delays.

Drop and current density at 1.25 times peak (``make power-reports``):

========  ====  =================  ===============  ================================
Level     Rail  Drop               Limit            Worst pin (um)
========  ====  =================  ===============  ================================
acq_lane  VDD   1.57 mV (0.145%)   5.40 mV (0.5%)   ``FILLER_313_2077`` (1002, 1191)
acq_lane  VSS   1.49 mV (0.138%)   5.40 mV (0.5%)   ``FILLER_41_2612`` (1260, 166)
acq_top   VDD   12.54 mV (1.161%)  16.20 mV (1.5%)  ``FILLER_278_717`` (406, 1138)
acq_top   VSS   12.05 mV (1.116%)  16.20 mV (1.5%)  ``_063940_`` (316, 469)
========  ====  =================  ===============  ================================

acq_lane: worst strap or rail Metal1 of VSS at (1181.87, 718.20) um, 0.44 um
wide (follow-pin), 0.145 mA, 33.0% of the LEF limit. Worst via Via1 of VSS at
(1170.00, 189.00) um, 24 cuts, 20.8 uA in the busiest cut, 5.2% of the LEF
limit.

acq_top: worst strap or rail Metal1 of VDD at (1551.29, 1432.62) um, 0.44 um
wide (pin VDD of ``sg13g2_sdfrbpq_1``), 0.193 mA, 43.9% of the LEF limit.
Worst via TopVia2 (via6_7_10000_1320070_673_5_1960_1960) of VSS at (2550.00,
750.53) um, 3,365 cuts, 59.338 mA in all and 0.937 mA in the busiest cut,
9.4% of the LEF limit. The worst of each other layer: TopMetal1 30.1% (VSS,
the lane pin at (2549.02, 750.53) um), TopMetal2 14.2% (VDD bus at (407.50,
3428.04) um), Metal4 12.2% (an accumulation bank's VSS pin).

Current of each tap end at peak (``build/power/taps.log``); the south ends take
33.0% of the VDD current and 33.2% of the VSS current:

=====  ==============  ===========  ===========
Rail   Tap centre, x   South end    North end
=====  ==============  ===========  ===========
VDD    450 um          55.0 mA      135.4 mA
VDD    1,530 um        67.9 mA      125.7 mA
VDD    2,610 um        60.2 mA      111.1 mA
VSS    510 um          55.2 mA      129.1 mA
VSS    1,470 um        62.4 mA      121.0 mA
VSS    2,550 um        66.5 mA      121.1 mA
=====  ==============  ===========  ===========

.. image:: acq_top_VDD_drop.png
   :width: 320
.. image:: acq_top_VSS_drop.png
   :width: 320

The top's drop maps at 1.25 times peak (``make power-reports`` on this run).
The lane's are ``acq_lane_VDD_drop.png`` and ``acq_lane_VSS_drop.png``, the
placement pictures ``acq_top_cells.png`` and ``acq_lane_cells.png`` (``make
placement-pictures``), and the routed top ``acq_top_final.png``, the flow's
layout picture scaled to 900 pixels wide.

The summary ended ``signoff summary: 12 PASS, 2 OPEN, 0 FAIL`` and ``make
signoff`` exited with status 0. The two open items are the top's die-area goal
and the floorplan check's die-area row; the floorplan check passed its other
68 items, the top region's utilization among them.

Views
-----

``make views`` ran in the same clone after the whole runs and passed. Every
view was written and read back: both LEFs and netlists, Liberty at three
corners one session each, SPEF per corner and the SDC of each mode, the top's
abstract in a test placement, and the check of each view. The comparison of
each Liberty model's port arcs with flat timing at the same corner found no
arc beyond the tolerance of 0.05 ns:

::

    pass  slow acq_lane setup: 564 arcs, 24 untimed, difference -0.002 to +0.025 ns (mean -0.000), worst at g_lane[3].u_lane/bist_men, 0 beyond 0.050 ns
    pass  slow acq_top setup: 106 arcs, 11 untimed, difference -0.004 to -0.001 ns (mean -0.003), worst at test_update_wr, 0 beyond 0.050 ns
    pass  slow acq_top clock-to-output: 38 arcs, 8 untimed, difference +0.004 to +0.007 ns (mean +0.005), worst at rpt_symbol_done, 0 beyond 0.050 ns
    views compare: 0 misses

The test top, which places the top's abstract with three registers of its own
and times it with ideal clocks on placement wires, gave +0.494 ns of setup and
-0.485 ns of hold. The hold miss is ``test_select_wir``, driven with no delay
from the ideal ``tck``, where the model asks 0.516 ns of hold (-0.038 ns in the
second release run). Sign-off's flat path from that pin (slow corner) shows
the wrapper register clocked 1.451 ns after the ``tck`` pin, against 1.126 ns
before, and the same 0.77 ns of data delay. The port budgets count from the
top's register clock, so the miss is the test die's ideal clock, and the top's
own sign-off checks that hold as the budgets state it; the integration guide
says how to clock a chip register on the wrapper inputs. The read-back does not
judge hold, and this figure is not otherwise checked.

Release bars
------------

``signoff run signoff/acq_lane.toml --release`` on this build ended in SIGNOFF
PASS (29 checks passed, the record check among them). ``signoff run
signoff/acq_top.toml --release`` ended in SIGNOFF FAIL: 29 checks passed, and
``goals`` failed on the die area alone, which the release bars do not let
stand open:

::

    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 1.0617e+07 (at most 7e+06) [open: 10.617 mm2 against 7 mm2, the same miss as floorplan_die_area]
    SIGNOFF FAIL acq_top (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, rebuilt, faults

The top therefore cannot pass the release bars while its die is 10.617 mm2
against 7 mm2 (review item P-2). ``signoff lock`` in the working checkout,
beside the lock folder, gave LOCK PASS (0 of 2 locked files missing or
changed).

Not run or not compared: the lock check inside the whole runs (the clean clone
has no lock folder beside it, so it had nothing to compare; ``signoff lock``
ran in the working checkout instead, as above), and the hold arcs of the
views.
