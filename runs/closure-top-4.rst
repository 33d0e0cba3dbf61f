Closure of the top, fourth round
================================

This round starts from the layout of the record "Second release run" (commit
e36d3e2), whose top was SIGNOFF OPEN on the die-area goal alone. Two project
checks still missed there: the floorplan check put the top's own region at
57.7% after placement against the 62% target (tolerance 3 points), and
``make views`` found the top's Liberty setup arc at ``smp_tvalid`` 0.068 ns
(slow) over flat timing, against a tolerance of 0.05 ns. Each trial layout was
built by ``make gds-top`` (8 threads) in a checkout of its own, with the lane of
that release run, and judged with
``signoff run signoff/acq_top.toml --only routing,antenna,slack,electrical,clocks,ir``
(its own ``--out``), ``make check-floorplan``, ``make flat-timing`` and
``make views`` on that run's extraction. The scripts of this round are commits
a872fea, f65ab67 and 3e2996a.

Port buffers at their pins
--------------------------

The release layout had 61 input and 42 output ports whose buffer stood more
than 100 um from the pin; ``rpt_tdata[9]``'s output buffer stood 2,251.7 um
away, and ``smp_tvalid``'s input buffer 1.3 mm away beside
``u_capture.port_valid``. Global placement pulls a port buffer toward the
logic on its other side. The wire between pin and buffer then belongs to the
port: the top's Liberty view lumped 0.218 pF of it into ``smp_tvalid``'s pin
capacitance, which made the setup arc pessimistic (and, by a probe of the
earlier session, hold up to 0.060 ns optimistic). After detailed placement the
top now moves every port buffer that stands over 20 um from its pin to the core
point nearest it, legalizes, and repairs slew and capacitance on the long nets
behind the buffers, before setup repair. In trial A (spine unchanged), 107
buffers moved, the farthest from 2,188.5 um. ``make views`` on trial A then
passed with 0 misses: the top's setup arcs lay within -0.003 to +0.002 ns of
flat timing at the slow corner (106 arcs) and its clock-to-output arcs within
+0.002 to +0.007 ns (38 arcs).

Utilization of the top's region
-------------------------------

The top's region (core less lanes, channels and keep-out) was 2,790,156 um2,
filled by 1,609,398 um2 of cells and SRAMs after placement (57.7%). Within the
tolerance, 59.0% needs a region of at most 2,727,793 um2, 62,363 um2 less, or a
spine 21.1 um lower across the 2,960.16 um core. The spine's height came from
the capture stack (477.44 um) plus an 80 um strip of open rows along each lane
edge (record "Closure of the top"); strips of 40 um had overflowed at global
routing. Trial B takes the spine from 169 to 162 rows (638.82 to 612.36 um):
strips of 67.46 um at the capture stack, which stays centred, and 65 um at the
accumulation banks. The die goes from 10.698 to 10.617 mm2; the supply tap
ends on the north edge move to y = 3,445.88 um, and the grid follows the
outline by script.

Global routing of trial B was as crowded as the release layout's: 1,485 gcell
edges over the adjusted capacity by 1,502 tracks, all with free tracks
(release: 1,751 edges by 1,825 tracks), the tightest gcell at 119% of what
detailed routing can fill (release: 119%), and 1.4% of the die over 100%
(release: 1.0%). Detailed routing ended with 0 markers, and the floorplan
check read 59.5% (1,612,295 um2 over 2,711,830 um2).

Slew into two capture banks
---------------------------

Trial B failed sign-off's electrical check at every mode and corner, on four
SRAM pins:

::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst
      u_capture.g_bank[0].u_bank.u_sram.u_macro/A_BIST_ADDR[3] 0.7024 ns (at most 0.5952),
      u_capture.g_bank[1].u_bank.u_sram.u_macro/A_BIST_ADDR[3] 0.702 ns (at most 0.5952)
    fail slew/func/fast_1p32V_m40C: 4 pins over; worst
      u_capture.g_bank[0].u_bank.u_sram.u_macro/A_BIST_ADDR[3] 0.5024 ns (at most 0.38), ...

The other two pins are ``A_BIST_ADDR[0]`` of banks 2 and 3. Sign-off's path
through the first pin shows a ``sg13g2_buf_16`` at (861, 1811) that drives
0.334 pF with a 0.057 ns edge, and 0.702 ns at the pins 264 and 163 um away:
the net is routed round the stack from the upper pin channel into the lower
one, and its wire has 744 ohm. The flow's own timing of the same layout, on
its extraction scaled by 1.12 as sign-off scales it, read 0.329 pF and a slew
of 0.354 ns at that pin, so its slew repair had nothing to mend. A second
limit repair on the routed wires (trial C) left the same four pins over, as
expected from that figure.

The flow's and sign-off's extractions agree on the capacitance, and the gap
lies in the delay calculation of a resistive wire. Ranked by wire resistance
times ground capacitance, the two failing nets were the first two of all nets
into an SRAM (842 and 744 ohm), followed by a bank's ``A_BIST_EN`` (626 ohm),
and then nets of 471 ohm and less that sign-off did not flag. Trial D buffers
at its pins, after the routed repair, each net into a block with over 500 ohm
of wire (``ROUTED_BLOCK_PIN_OHMS``; ``sg13g2_buf_4``), then repairs the limits
again and routes the touched nets. Three nets were buffered, and electrical
passed.

Trials
------

=========================================  ========  ========  ==========  =======  ===========  ============
Trial                                      Setup     Hold      Electrical  Drop     Top region   Views
                                           (ns)      (ns)                  VDD/VSS  utilization  compare
=========================================  ========  ========  ==========  =======  ===========  ============
release layout (Second release run)        +0.051    +0.086    pass        0.97/    57.7%        2 misses
                                                                           0.92%
A: port buffers at pins                    +0.108    +0.092    pass        0.92/    57.7%        0 misses
                                                                           0.90%
B: A and spine of 162 rows                 +0.087    +0.088    4 pins      not      59.5%        not run
                                                               over        read
C: B and a second routed limit repair      +0.087    +0.088    4 pins      not      59.5%        not run
                                                               over        read
D: C and buffers on nets over 500 ohm      +0.092    +0.088    pass        0.93/    59.5%        0 misses
   into a block                                                            0.89%
=========================================  ========  ========  ==========  =======  ===========  ============

Setup is at the slow corner and hold at the fast corner, from sign-off's slack
check; the drop is at peak, from its ir check. Routing, antenna, clocks and ir
passed in every trial. Flat timing of trial D gave +0.087 ns of setup (slow)
and +0.048 ns of hold (fast) in every mode, and ``make views`` on it passed
with 0 misses. Trial D is the layout of commit 3e2996a, which the record
"Release 1.0 run" builds again from a clean clone. Strap and via currents were
not read on the trials, because the ``--only`` runs have no power figure; the
release run reads them.
