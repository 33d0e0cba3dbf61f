Placement after the timing fixes
================================

Run: ``make place`` at commit c3128c5, 8 threads, slow corner with 5% OCV and
the locked uncertainty, ideal clocks and placement parasitics.

.. image:: acq_top_place.png
   :width: 360

The RTL registers every port before logic, looks twiddles up a cycle ahead of
the multiply, and gives squares, wide sums and compares cycles of their own
(latency 395 to 398 cycles). The flow synthesizes for 6.01 ns (0.4 ns of margin
for wires, the scan mux and the derate), places every SRAM read register at its
macro as a plain flop, gates the chain ends with the scan enable, and repairs
design and setup after detailed placement.

==================  ======================  ======================
Figure              Lane (before, after)    Top (before, after)
==================  ======================  ======================
setup WNS           -1.59, +0.341 ns        -2.90, +0.294 ns
setup TNS           -201.6, 0 ns            -901.5, 0 ns
hold WNS (ideal)    -0.30, -0.113 ns        -0.63, -0.526 ns
cells               50,731, 45,293          64,508, 65,793
flops               9,656, 9,988            6,664, 7,978
utilization         61.9, 59.7%             62.2, 64.9%
die area            1.708 mm2               10.244 mm2
==================  ======================  ======================

The worst paths left are the SRAM reads themselves::

    +0.341  u_excision.u_power.u_macro/B_DOUT -> rd_data   (lane)
    +0.294  ...u_bank.u_macro/B_DOUT -> rd_data            (top, accumulation)
    +0.360  ...u_sram.u_macro/A_DOUT -> rd_data            (top, capture)

The macros' own access time (5.54 ns at the slow corner with the derate) caps
them. Hold into the SRAM inputs is left to the repair after the clock tree.

Not checked at this stage: clock trees, routing, and the gate enables of the lane
clocks at the top, which the repair's own estimate of the tree puts at about
-3.7 ns and the ideal clocks at +4.5 ns. The clock-tree stage decides which.
