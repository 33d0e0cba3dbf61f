Antennas on the stricter deck
=============================

Run: ``make antenna-strict`` (KLayout, 4 threads a level, both levels side by
side) on the routed GDS that the top's latest sign-off run read (record "Sign-off
of the top with 40 um straps"; top GDS sha256 9c3e54ec, lane GDS 0ca450c5), with
``ANTENNA_*_GDS``, ``ANTENNA_*_DEF`` and ``ANTENNA_LANE_LEF`` pointed at that
build. Verdict: both levels pass with no marker. The lane took 10 minutes and the
top 35.

The deck is the kit's antenna deck, changed at run time as the sign-off
command's notes on IHP describe (``signoff help closing``, section ihp-sg13g2).
A diffusion on the net, a driver's drain included, protects a gate only on the
layers at which it is already joined to that gate, and the limits without a
diode (200 for metal, 20 for vias, both cumulative) hold for every gate. The
kit's own deck takes the limits with a diode (20,000 and 500) for a whole net as
soon as it carries more than 0.16 um2 of diffusion, however high the metal that
joins it. The check's summary::

    acq_lane: PASS 0 markers, 0 standing, run 595 s
    acq_top: PASS 0 markers, 0 standing, run 2073 s

Headroom
--------

``make antenna-strict-headroom`` runs the same deck with both limits halved, so
that it lists every transistor gate above 100 (metal) or 10 (vias) with its
ratio, net and driver. It took 688 s on the lane and 2,185 s on the top. No via
ratio reached 10. The metal ratios, counted at TopMetal2, where each gate's sum
is complete:

=================================  =======  =======  =======  =======  =======
Gates over 100 (transistor gates)  100-150  150-190  190-195  195-200  worst
=================================  =======  =======  =======  =======  =======
lane alone, behind a lane port     49       36       4        11       199.61
lane alone, inside the lane        239      72       8        8        198.16
top, lane gates across the edge    40       4        0        0        166.21
top, lane cell in every lane       239      72       8        8        198.16
top, the top's own logic           1,006    334      41       24       199.22
=================================  =======  =======  =======  =======  =======

The nets nearest the limit (the pin of a cell with several inputs is the
check's guess):

========  =================================  =================================================  ======
Level     Gate                               Net                                                Ratio
========  =================================  =================================================  ======
acq_lane  ``scan_out_gate_3`` B              ``scan_en`` (lane port)                            199.61
acq_lane  ``input10264`` A                   ``code_wr_data[14]`` (lane port)                   198.61
acq_top   ``_076840_`` A2                    ``u_capture.g_bank[0].u_bank.u_sram.rd_data[57]``  199.22
acq_top   ``hold16128`` A                    ``net11402``                                       198.49
acq_top   ``g_lane[*].u_lane/_33446_`` A_N   ``_01151_``, inside each lane                      198.16
acq_top   ``clkbuf_24_28__f_clk`` A          ``clknet_23_48_0_clk``                             183.38
acq_top   ``g_lane[1].u_lane/input10278`` A  ``code_wr_data[27]`` (top net ``net10370``)        166.21
========  =================================  =================================================  ======

At the top the diodes beside the lane pins cover the lane's gates behind its
ports. In the lane alone those gates come to 199.61, because nothing on their
nets is a diode until the top drives them. At the top the worst of them is
166.21, and ``scan_en`` and ``code_wr_data[14]`` stay under 100. The layer at
which each diode joins its net was not looked at. The clock tree's worst gate
is 183.38.

Cause and fix
-------------

No marker was found at either level, so the flow hooks are unchanged and
signoff/antenna_standing.tsv lists no ratio. The router's antenna repair leaves
many gates just under 200 at both levels (24 of the top's own gates and 8 inside
each lane between 195 and 200), so a later layout can cross 200 on one of them.
The check then names the gate, its net and its driver, and the fix is a diode
beside that gate, joined on Metal1 as on the probe below. No flow change was
made or tried for it, because no layout here needs one.

Checks of the check
-------------------

``make antenna-strict-faults`` runs the check's self-test (12 cases: a marker
not listed, over its listed figure or listed over the ceiling, a listed ratio
with no marker, a missing, cut, foreign or incomplete report, each failing, and
the passing cases), then a probe layout through the deck. The probe holds two
``sg13g2_inv_1`` gates, each on a 400 um Metal2 wire that reaches its driver
only through Metal3. The bare one is flagged on Metal2 to TopMetal2 (ratio
496.21, 12 markers on its two transistor gates), and the one with an
``sg13g2_antennanp`` joined on Metal1 is clean. The check then fails on the
probe's report and on each level's real report cut in half. The check run on the
headroom report of the top, as if it were the real one, failed with all 7,320
markers open, each named with its gate, net and driver.

Open points
-----------

* For a cell with several inputs the pin is taken from the pin shape nearest
  to the gate, and is marked with ``?``. It is a guess.
* A marker inside the lane cell holds for all four lanes, but the report names
  one placement of the cell (``g_lane[1].u_lane``), and the check lists it once,
  there.
* The kit's own deck was not run on these layouts, so its result is not compared.
* ``make antenna-strict`` is not in CI because of its run time. CI runs
  ``antenna-strict-faults`` only.
