Sign-off of the lane
====================

Run: ``signoff run signoff/acq_lane.toml -j 8 --record`` at commit 3fbe0a8, on
the lane routed by ``make route-lane gds-lane`` (8 threads). Verdict: SIGNOFF
PASS, 28 checks passed. The run was repeated (``-j 6 --record``) on the same
layout once the configuration took power over the workload's sustained peak
(the bench's window from 9,978 to 27,503 ns) at the slow corner, in place of
the average over the whole workload. That run also ended in SIGNOFF PASS with
28 checks passed, and its figures are the ones in runs/signoff.csv.

.. image:: acq_lane_final.png
   :width: 320

The lane's tree took 10 s, global routing 6 s and detailed routing with repair
7 s. Hold was repaired to 0.03 ns at registers and 0.1 ns at the SRAM clock pins,
because a 0.1 ns margin everywhere cost 7,375 delay cells against 184.

=======================  ===============================
Figure                   Value
=======================  ===============================
setup slack (all modes)  +0.149 ns
hold slack (all modes)   +0.031 ns
clock skew, latency      0.131 ns, 1.45 ns
power, peak window       119.6 mW (127.5 mW averaged before)
static IR drop at peak   0.159% (1.72 mV VSS), limit 0.8%
die area                 1.708 mm2, cells 0.878 mm2
wire length              1.59 m
=======================  ===============================

Lines from the run::

    PASS  gatesim      10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS acq_lane: 28 passed

An earlier run on the same layout failed only gatesim, because the lane bench
judged its protocol checks from the first cycle while the boundary registers
still held their random start values. The bench now judges outputs once the
reset has acted.

Notes that the run printed: the rtl check rests 497 of 30,545 compare points on
20,000 random cycles (the twiddle products); DRC did not check density; the
SRAMs are black boxes in DRC and LVS; IR is static with ideal supplies at the
lane's TopMetal1 pins.

The project's own checks on the second run (``make check-ir check-em``):

==========================================  ===========================================
Check                                       Result
==========================================  ===========================================
static drop at 1.25 x peak (149.5 mW)       VDD 0.179%, VSS 0.199%, limit 1.00% a level
worst strap current                         28.5% of 1 mA/um, Metal1 VSS rail at
                                            (1175.89, 355.32) um
worst via current                           4.8% of 0.4 mA a cut, Via1 array of VSS at
                                            (90.00, 211.68) um
scan, reset and BIST on the routed netlist  pass (``make netsim netsim-faults``)
==========================================  ===========================================

The power that these checks scale is the run's own figure over the peak
window. The via limit is read as mA per cut, as the technology LEF gives it.
