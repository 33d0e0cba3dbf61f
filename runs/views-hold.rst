Views with hold arcs
====================

``make views VIEWS_FROM=<release 1.0 build> FLOW_THREADS=2`` and ``make
views-faults`` ran on the build of the record "Release 1.0 run" (commit
3e2996a), with the views rules, the test top and the comparison of this change.
The views were written again from that build and are the same as its own,
line for line after the generator's header.

Cause
-----

The release run's test top read -0.485 ns of hold at ``test_select_wir`` at
the slow corner, and -0.227 ns at the fast corner, which it did not run. Every
clock pin of both levels' Liberty views carries its insertion as min and max
clock tree path arcs at every corner, so the views were complete. The test top
clocked the block with ideal clocks and no latency, and the timer then took the
clock tree path of ``clk`` off the block's pin by itself, which balances the
test top's registers to the block's, but did not do so for ``tck``. The model
of ``tck`` also carries negative-unate clock tree paths to the wrapper's
falling-edge registers, and with both senses present nothing was taken off. The
wrapper inputs were thus launched at the ``tck`` pin, 1.3 ns ahead of any chip
register balanced to the top.

============  ===========================  ===========================  ===================
Model         ``clk``, min to max (ns)     ``tck``, min to max (ns)     Negative-unate arcs
============  ===========================  ===========================  ===================
lane, slow    1.415 to 1.577                                            none
top, slow     3.185 to 3.803                1.292 to 1.320              ``tck``
top, typ      2.004 to 2.371                0.806 to 0.822              ``tck``
top, fast     1.336 to 1.594                0.541 to 0.551              ``tck``
lane, fast    0.583 to 0.639                                            none
============  ===========================  ===========================  ===================

Rising edge at zero input transition, from ``scripts/view_insertion.py``. The
lane's typical figures are 0.875 to 0.969 ns.

Fix
---

The test top now states its chip tree instead of leaving it to the timer. Its
clocks are ideal with a latency at the middle of the top's insertion range
(3.494 ns rise on ``clk`` and 1.306 ns on ``tck`` at the slow corner, 1.465 and
0.546 ns at the fast one), so its registers and its ports' budgets count from
there, and the block's clock pins are propagated from the die's ports. It
registers ``test_select_wir`` and ``test_wso`` on ``tck`` besides the three
registers on ``clk``, and runs at the slow and the fast corner.

The comparison with flat timing now also judges hold at every input and the
earliest clock-to-output at every output of both models, at all three corners,
with the same tolerance of 0.05 ns.

Results
-------

==========================================  ==================  ==================
Figure                                      Before              After
==========================================  ==================  ==================
test top hold, slow, worst                  -0.485 ns           +0.061 ns
test top hold, fast, worst                  -0.227 ns           -0.004 ns
hold at ``u_top/test_select_wir``, slow     -0.485 ns           +1.014 ns
hold at ``u_top/test_select_wir``, fast     -0.227 ns           +0.403 ns
hold at ``u_top/test_wsi``, fast            -0.020 ns           +0.492 ns
least hold at a pin of ``u_top``, slow      -0.485 ns           +0.716 ns
least hold at a pin of ``u_top``, fast      -0.227 ns           +0.317 ns
test top setup, slow                        +0.494 ns           +0.223 ns
test top setup, fast                        +2.049 ns           +1.943 ns
==========================================  ==================  ==================

The "before" figures at the fast corner come from the release run's read-back
script, run once at that corner on the same views. The worst fast hold after
the change, -0.004 ns, lies between the test top's own ports and its registers
(``smp_tlast`` and ``test_select_wir`` into their registers, with 0 ns of input
delay and 0.05 ns of uncertainty). It touches no pin of the block. The setup
figure at the slow corner is ``rpt_tdata[18]`` against its 3.2 ns budget,
counted from the middle of the insertion range, where it was counted before
from the block's own latest register.

::

    view readback: clk at the test top's registers 3.494 ns rise, 3.396 ns fall after u_top/clk
    view readback: tck at the test top's registers 1.306 ns rise, 1.364 ns fall after u_top/tck
    view readback: test top setup 0.223 ns, hold 0.061 ns on placement wires
    view readback: least hold at the pins of u_top: smp_tdata[29] 0.716 ns, smp_tdata[26] 0.721 ns, ...

Every hold arc of the models lies within 0.025 ns of flat timing:

=======  ========  ===================  ====  =======  ==================  =============================
Corner   Level     Arc                  Arcs  Untimed  Difference (ns)     Worst port
=======  ========  ===================  ====  =======  ==================  =============================
slow     acq_lane  hold                 564   24       -0.025 to +0.002    ``g_lane[3].u_lane/bist_men``
slow     acq_lane  min clock-to-output  434   58       -0.002 to +0.003    ``g_lane[0].u_lane/sum[11]``
slow     acq_top   hold                 106   11       +0.001 to +0.005    ``test_update_wr``
slow     acq_top   min clock-to-output  38    8        -0.004 to +0.003    ``rpt_tdata[18]``
typ      acq_lane  hold                 564   24       -0.022 to +0.002    ``g_lane[3].u_lane/bist_men``
typ      acq_lane  min clock-to-output  434   58       -0.002 to +0.004    ``g_lane[1].u_lane/sum[36]``
typ      acq_top   hold                 106   11       +0.001 to +0.004    ``test_update_wr``
typ      acq_top   min clock-to-output  38    8        +0.000 to +0.003    ``test_wso``
fast     acq_lane  hold                 564   24       -0.017 to +0.002    ``g_lane[0].u_lane/bist_men``
fast     acq_lane  min clock-to-output  434   58       -0.001 to +0.005    ``g_lane[1].u_lane/sum[36]``
fast     acq_top   hold                 106   11       +0.001 to +0.003    ``test_update_wr``
fast     acq_top   min clock-to-output  38    8        +0.001 to +0.002    ``test_wso``
=======  ========  ===================  ====  =======  ==================  =============================

The setup and clock-to-output rows are those of the release run. The top's
model asks for hold at its wrapper inputs, counted from the edge at the
``tck`` port:

=======================  ============  ============
Port                     Slow (ns)     Fast (ns)
=======================  ============  ============
``test_select_wir``      0.650         0.293
``test_wsi``             -0.148        0.078
``test_update_wr``       -0.187        0.040
``test_capture_wr``      -0.200        0.011
``test_shift_wr``        -0.442        -0.060
=======================  ============  ============

``make views-faults`` saw each fault: the insertion check failed on a top model
without clock tree paths, the test top failed when its insertion table left out
``tck``, and the comparison failed on a fast lane model whose hold arcs were
0.2 ns smaller (``MISS  fast acq_lane hold: 564 arcs, 24
untimed, difference -0.217 to -0.198 ns``), besides the earlier faults.

Open
----

No hold arc of the block fails in the test top. ``test_select_wir`` still asks
0.650 ns of hold at the slow corner, where the other wrapper inputs ask none,
so it holds only where the chip launches it at least that late after the
``tck`` pin. The top could meet it inside itself with about 0.7 ns of delay
cells behind its input buffer, since the port has a 16 ns budget on a 40 ns
clock. That needs a new layout of the top and was not done. The views of the
shift and mbist modes are still not compared, and sign-off was not run.
