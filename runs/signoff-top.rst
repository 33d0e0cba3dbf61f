Sign-off of the top
===================

Run: ``signoff run signoff/acq_top.toml -j 11 --record`` on the top routed by
``make gds-top`` (8 threads) at commit 5ace32b, against the lane views of the
lane signed off in the record "Sign-off of the lane". Verdict: SIGNOFF FAIL,
25 checks passed, failed: gatesim, antenna, ir, electrical, goals. The run took
20 minutes, with DRC run without the kit's extra rules, as a release of this
size runs it.

.. image:: acq_top_first_grid.png
   :width: 360

=========================  ==========================================
Figure                     Value
=========================  ==========================================
setup slack (all modes)    +0.108 ns (slow corner)
hold slack (all modes)     +0.055 ns (fast corner)
power, peak window         599.6 mW (17,503 to 60,610 ns of the bench)
static drop at peak        2.86% VDD, 3.17% VSS, limit 0.8%
die area                   10.442 mm2, cells 1.069 mm2
wire length                5.09 m
latency, spread, symbol    398 cycles, 0, 155 cycles
=========================  ==========================================

Lines from the run::

    PASS  slack        72 of 72 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net11646 on Metal3 at
            g_lane[3].u_lane/bist_men (ratio 274.95, at most 200.00)
    FAIL  electrical   21 of 28 items passed
            fail slew/func/slow_1p08V_125C: 4 pins over; worst
            u_capture.g_bank[3].u_bank.u_sram.u_macro/A_ADDR[3] 0.7407 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
            u_band_mean.sum_hold[0][30]$_DFF_P_/Q 325.6 fF (at most 300)
            fail port_buffers: 3 ports meet logic with no buffer or pad between:
            test_scan_out[0], test_scan_out[2], test_scan_out[3]
    FAIL  gatesim      0 of 24 items passed
            fail synth/case=workload: fails from seed2: %Error: acq_excision.sv:156:
            Assertion failed in acq_top_tb.dut.u_g_lane[3].u_lane.u_excision: dump
            request before the previous one returned
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.861 % (at most 0.8), 30.9 mV at g_lane[3].u_lane (2370, 727.556)
            fail drop/VSS: 3.1703 % (at most 0.8), 34.2 mV at g_lane[3].u_lane (2370, 727.855)
    FAIL  goals        3 of 4 items passed
            fail die_area_um2: 1.0442e+07 (at most 7e+06)
    SIGNOFF FAIL acq_top (not signed off): 25 passed; failed: gatesim, antenna, ir, electrical, goals

Each miss stands in signoff/pending.

Static drop and current density
-------------------------------

The drop is lowest beside the north taps (10.5 mV) and grows toward the south
lanes (27 to 31 mV). The project's current-density check on the same run names
the cause: at 1.25 times peak, 2,605 Metal1 rail segments carry more than half
of their LEF limit, up to 194.9% on VSS at (394.46, 1428.84) um, where the
spine's rails carry current east-west away from the tap strap at x = 390 um.
The taps feed single 16 um TopMetal2 straps (up to 197 mA in the tap at x = 1,530
um on the north edge, 76.9% of its limit), and the only east-west paths to the
other straps are the 20 um TopMetal1 edge buses and the Metal1 rails of the
spine, since the lanes' views carry no rails. A first sizing in the
specification's Power grid section shows that the straps alone take about
8 mV at 16 um, so the straps must widen about threefold and the edge buses
carry the spread, before the drop can meet 0.8%.

==========================================  =======================  ===============
Project check (1.25 x peak)                 Lane                     Top
==========================================  =======================  ===============
static drop, limit 1% a level               0.179% VDD, 0.199% VSS   3.58% VDD,
                                                                     3.96% VSS
worst strap current, limit 50% of LEF       28.5%, Metal1            194.9%, Metal1
worst via current, limit 50% of LEF         4.8%, Via1               28.5%, TopVia1
==========================================  =======================  ===============

The current check matched all but 20 VDD and 12 VSS segments of the top's
current files to shapes of the DEF; those are not rated.

Other checks on the final layouts
---------------------------------

==========================================  ===================================================
Check                                       Result
==========================================  ===================================================
flat timing, slow corner (all modes)        setup +0.107 ns, hold +0.145 ns
flat timing, fast corner (all modes)        setup +1.848 ns, hold +0.031 ns (inside a lane)
scan shift and capture, both levels         pass, with the compare flags (and a planted fault)
four-state reset, both levels               pass
memory BIST, both levels, every SRAM        pass, and fails with a fault in a lane and a top macro
equivalence of the routed netlists          EQUIVALENT at both levels
TopMetal2 spacing                           0 misses (49 lines wider than 5 um)
clock trunk width                           0 misses, 19 to 20 nets per lane clock pin
==========================================  ===================================================

The flat timing check read the top's parasitics in place of a lane's as a bad
input and stopped at ``read_spef``. The constraints set no clock slew limit,
so no clock slew check was run.

What led here
-------------

The committed spine of 536.76 um did not route. A spine of 601.02 um with 80 um
strips along the lane edges routed clean at +0.026 ns (the flow's nominal
extraction), but sign-off, which takes the capacitance 12% higher at the slow
corner, found -0.225 ns at the lane clock gates and -0.118 ns on the memory
BIST's expected data. These variants were routed, each from the database of the
stage that it changed:

============================================  ==========  ===========  ============  ================
Change                                        Flow WNS    Sign-off     Router        Outcome
                                                          WNS, hold    markers
============================================  ==========  ===========  ============  ================
none (taller spine)                           +0.026      -0.225,      0             clock gate miss
                                                          -0.005
setup margin 0.25 ns from placement on        n/a         not run      over 3,000    stopped, not
                                                                                     converging
routed margins 0.25 ns setup, 0.06 ns hold    +0.134      -0.118,      0             BIST data miss
                                                          pass
slew limit 0.75 ns at global routing          +0.083      pass,        1             spacing marker
                                                          -0.010
setup margin 0.25 ns at global routing        +0.175      +0.108,      0             kept
                                                          +0.055
buffers at every lane input                   -0.038      not run      1             dropped
============================================  ==========  ===========  ============  ================

Output port buffers and slew and capacitance margins at global routing were
also tried, to mend the electrical misses. Detailed routing then left five
TopMetal1 spacing markers over the capture stack, so that change is not in
this layout.
