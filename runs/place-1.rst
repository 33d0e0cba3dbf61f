First placement of both levels
==============================

Run: ``make place`` at commit 0baf451, 8 threads, slow corner with 5% OCV and
the locked uncertainty (0.19 ns setup, 0.05 ns hold), ideal clocks and
placement parasitics.

=================  ==============  ================
Figure             Lane            Top
=================  ==============  ================
cells after place  50,731          64,508
flops              9,656           6,664
utilization        61.9%           62.2% (own region)
outline            1,280 x 1,334   3,080 x 3,326 um
setup WNS          -1.59 ns        -2.90 ns
setup TNS          -201.6 ns       -901.5 ns
hold WNS           -0.30 ns        -0.63 ns
=================  ==============  ================

The lane's figure leaves out its scan ports, whose chain tails reached
``scan_out`` ungated and failed the 16 ns tester budget in the functional mode
by 11.4 ns.

The worst paths were read from the placed databases::

    -1.594  u_ifft.u_twiddle3.index_held -> u_ifft.u_twiddle3.product_sum
    -1.240  bist_expect (port) -> u_excision.u_power.bist_fail
    -0.661  u_excision.u_power.u_macro/B_DOUT -> u_excision.u_power.rd_data
    -2.904  smp_tlast (port) -> u_control.u_loader.writes_open
    -2.509  u_recombine.lag_pipe -> u_recombine...product_im
    -2.439  u_control.u_report.mode -> u_control.u_report.u_fifo.store
    -1.968  u_peak_search.threshold -> u_peak_search.candidate_value
    -1.597  u_lane/sum (port) -> u_band_mean.total

Diagnosis: twiddle tables looked up in the multiply's own cycle (lane, front
radix-4, recombine), ports feeding logic before any register (sample port into
capture and control, lane sums into the band mean, the lanes' BIST bus and
reset), the report FIFO's write enable fanning out to about 1,000 flops, the
peak search comparing and selecting in one cycle, and SRAM read registers placed
far from their macros behind a scan mux.

Fixes that followed: the RTL registers every port before logic, looks twiddles
up a cycle ahead, and splits the compares, sums and squares; the flow places
each SRAM read register at its macro, keeps it a plain flop, gates the lane's
chain tails with the scan enable, and synthesizes with a margin for wires.

The die came out at 10.24 mm2 against 7 mm2 (lane core 1.676 mm2, top region
2.49 mm2), which the first synthesis predicted.
