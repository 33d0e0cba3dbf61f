Sunward-ACQ integration
=======================

The top level ``acq_top`` is a hard block with one core clock (``clk``, 156
MHz), one test clock (``tck``, 25 MHz) and one supply (VDD and VSS). Its
signal pins lie on Metal3 on the west and east edges and on Metal2 on the south
edge, and it is fed through six TopMetal2 taps on each rail, three on the north
edge and three on the south edge. TopMetal2 carries the supply straps over the
whole die and the abstract obstructs every layer, so you route nothing over the
block. This document gives what you
need to place the top in a chip. The function behind the ports is in the
Sunward-ACQ specification, and the ports, packets and registers are in the
Sunward-ACQ interface.

The design described here is release 1.4, commit 1a6d763. A register stage on
the memory BIST bus beside the four lanes and the accumulation banks adds one
cycle on that bus and leaves the BIST drain as it was, while the capture banks
take the bus directly from the controller. The top's supply grid has tap
straps drawn from die edge to die edge, a TopMetal2 VDD bus along the north and
south edges and a 40 um TopMetal1 VSS band, which set the south margin to
83.16 um and the north margin to 82.68 um. Every VSS tap lies over a lane. The
spine is 162 rows high, with 100 um pin channels between the capture banks, and
every port's buffer stands at its pin.

Release 1.6 (record "Release 1.6 run") changes only the top's supply metal,
for the kit's slit rule Slt.c, which allows no TopMetal1 or TopMetal2 over 30
um wide unless it is slit: each 55 um TopMetal2 strap, the taps among them, is
a pair of 25 um lines 5 um apart, the 40 um VSS bands have a row of gaps, and
Metal5 bands join the VSS straps west of the south-west lane. The outline, the
signal pins, the routes and the tap places are those of release 1.5; each tap
now has a pin on each of its two lines (see Supply taps). Figures tagged W come
from that run.

A whole ``make signoff`` has run on this design. The lane passes, and the top
ends in SIGNOFF OPEN with the die area as its only open item. Flat timing
misses setup on two paths that the levels' own runs meet, which stand open
(see Open items).

Release 1.4 keeps release 1.3's ports, outline, pins and supply taps, and its
latency of 398 cycles. It mends faults at the command port, in starts, stops and
dumps, in the threshold after a start, in the dwell report that waits behind a
dump and in the instruction crossing, as the release notes list, so a host sees
the interface as it now reads, and the locked benches pass unchanged. The
command port takes one word every two cycles while a word could have to wait,
so a code load with acquisition stopped takes about two cycles a word. The
scan enable is timed in shift from its port to every scan enable pin (see Port
budgets). The layout was built anew from the release commit, so the clock tree
and its arrivals changed; figures tagged T describe release 1.3's layout and
were not measured again.

Figures and their runs
----------------------

Every figure that comes from a run carries a tag that names the run. Figures
without a tag come from the layout settings or the RTL at commit 1a6d763, or
from the specification. Where a section gives both, the release 1.6 figure
(W) holds, then the release 1.4 figure (S).

===  =====================================================================  ===========
Tag  Run                                                                    Layout
===  =====================================================================  ===========
W    record "Release 1.6 run", the top's whole sign-off with the kit's      67ace8c
     extra rules and the project's checks on the build of commit 67ace8c
     (the lane's build and whole run those of release 1.5); the supply
     taps, rail currents, drops and current densities below
S    record "Release 1.4 run", ``make signoff`` from a clean clone of       1a6d763
     commit 1a6d763 (both levels to GDS, the whole sign-off of each with
     its benches and gate-level runs, and the project's checks: flat
     timing, netlist simulations, drop and current density, clock trunk,
     TopMetal2, stricter antenna and floorplan checks)
T    record "Release 1.3 run", the same on commit 1e320aa, with ``make      1e320aa
     power-reports``, ``make views`` and ``make clock-groups`` on the same
     build. Release 1.4 keeps its outline, pins and taps, and the figures
     tagged T (clock arrivals by group, the reference register, the views'
     arcs, the test die, power by part and tap currents) were not measured
     again on release 1.4, whose layout differs
R    record "Release 1.2 run", the same on commit 209420e; release 1.3      209420e
     keeps its outline, pins and taps, and the figures tagged R (tap and
     rail currents, power by part, the views' arcs and the test die) were
     not measured again on release 1.3
V    record "Views with hold arcs", ``make views`` and ``make                3e2996a
     views-faults`` on the build of release 1.0, with the test die
     clocked at the top's insertion and hold arcs in the comparison with
     flat timing; release 1.2's views come from the same scripts, but
     the figures tagged V were not measured again on them
===  =====================================================================  ===========

The run's summary ended with 12 checks passing, 2 open and none failing. The
open ones are the top's sign-off and the floorplan check, both on the die area
alone (see Open items).

Outline
-------

================  =============================================  ==========================
Item              Value                                          Note
================  =============================================  ==========================
die               3,080.16 x 3,446.88 um, 10.617 mm2             aspect 0.89
core              (60, 83.16) to (3,020.16, 3,364.20) um         868 rows
margins           60 um west and east, 83.16 um south and        edge buses of the grid
                  82.68 um north
spine             y 1,417.50 to 2,029.86 um                      612.36 um, 162 rows
keep-out          (0, 0) to (320, 320) um, south-west corner     every layer
signal routing    Metal2 to TopMetal1                            Metal1 for pin access only
supply            TopMetal2 over the whole die                   no signal on TopMetal2
================  =============================================  ==========================

The layout of the release 1.2 run has this outline [R]. The keep-out
holds no instance, supply wire, pin or row of the top, and the top blocks it on
every metal and via layer. Note that the abstract that ``make views`` writes
obstructs every layer from Metal1 to TopMetal2 over the whole outline,
keep-out included [R], so a chip flow that reads it sees the keep-out as
occupied.

Pins
----

Signal pins are 0.2 x 1.0 um shapes at the die edge, spread evenly in name
order on the tracks of their layer (0.42 um on Metal3, 0.48 um on Metal2). The
west and east pins lie at spine height, 20 um inside each end of the spine.
The places below are those of the release 1.2 run's DEF [R], the same as in
releases 1.0 and 1.1.

=======================  ======  =========  ==========================================
Ports                    Edge    Layer      Place
=======================  ======  =========  ==========================================
``rst_n``, ``smp_*``     west    Metal3     y 1,437.66 to 2,009.70 um, south to north
``clk``                  west    Metal3     y 1,723.68 um, middle of the spine
``cmd_*``                east    Metal3     y 1,437.66 to 1,715.70 um
``rpt_*``                east    Metal3     y 1,723.68 to 2,009.70 um
``tck``, ``test_*``      south   Metal2     x 330.24 to 409.92 um, between the keep-out
                                            and the south lane row
VDD and VSS taps         north,  TopMetal2  see Supply taps
                         south
=======================  ======  =========  ==========================================

Supply taps
-----------

Each tap is one of the top's TopMetal2 strap pairs, two 25 um lines 5 um apart
(55 um over both), drawn from the south die edge to the north die edge, with a
25 x 2 um pin at each end of each line: four pins a tap, 24 a rail. The lines
are split because the kit's rule Slt.c allows no TopMetal2 over 30 um wide
unless it is slit; join both lines of each tap. The drop analysis holds a
25 x 25 um square of each line at each end at the ideal supply, so the static
drop budget of the block (1.6% of the supply at peak, 2% at 1.25 times peak,
shared as 1.2% at the top and 0.4% in a lane) starts at the tap ends. The drop
of the chip's grid up to the taps is not part of it.

=====  ==========  ======================  =========================================  ==========================  ==========================
Rail   Layer       Tap centres, x (um)     Lines, x (um)                              South pins, y (um)          North pins, y (um)
=====  ==========  ======================  =========================================  ==========================  ==========================
VDD    TopMetal2   450, 1,530, 2,610       centre - 27.5 to - 2.5, + 2.5 to + 27.5     0 to 2                      3,444.88 to 3,446.88
VSS    TopMetal2   510, 1,470, 2,550       centre - 27.5 to - 2.5, + 2.5 to + 27.5     0 to 2                      3,444.88 to 3,446.88
=====  ==========  ======================  =========================================  ==========================  ==========================

The current of a rail is the top's power over the analysis voltage (1.08 V at
the slow corner).

=====  ========================  ================================
Rail   Rail current at peak      Rail current at 1.25 x peak
=====  ========================  ================================
VDD    495 mA (534.3 mW) [W]     618 mA (667.9 mW) [W]
VSS    495 mA [W]                618 mA [W]
=====  ========================  ================================

The drop analysis divides the rail current among the tap lines' ends by the
grid's resistance. The currents below are at peak and were summed by
``scripts/tap_currents.py`` from the branch currents that the sign-off drop
analysis wrote (the last step of ``make power-reports``, which writes
``build/power/taps.log``; the other steps of that target were not run on
release 1.6). For each line end, every wire and via segment with one node on
the 25 x 25 um square held at the supply and the other node off it was added.
Segments inside a square carry no current, and the twelve line ends of each
rail add up to 494.7 mA, the rail current [W]. Each tap's two lines are added
below. Multiply by 1.25 for 1.25 times peak.

=====  =================  ===========  ===========  ===========
Rail   Tap centre, x      South end    North end    Tap
=====  =================  ===========  ===========  ===========
VDD    450 um             45.2 mA      115.3 mA     160.5 mA
VDD    1,530 um           68.4 mA      110.1 mA     178.5 mA
VDD    2,610 um           61.8 mA      93.9 mA      155.7 mA
VSS    510 um             66.8 mA      93.8 mA      160.6 mA
VSS    1,470 um           74.0 mA      90.8 mA      164.8 mA
VSS    2,550 um           77.0 mA      92.1 mA      169.1 mA
=====  =================  ===========  ===========  ===========

The south ends take 35.5% of the VDD current and 44.0% of the VSS current, and
the north ends the rest [W]; the busiest line end is the north end of the west
line of the VDD tap at 450 um, 76.5 mA at peak (95.7 mA at 1.25 x peak). Size
the chip's grid to each line end's current, since the two lines of a tap do not
share their current evenly.

Between the taps, a TopMetal2 VDD bus lies over the VDD ring side along the
north and south edges, 5 um inside the die edge, and is cut where the VSS taps
pass (y 5 to 33.16 um in the south and 3,414.20 to 3,441.88 um in the north).
In the south it is also cut 5 um clear of every VDD line and stands on TopVia2
arrays of its own over the ring.
TopMetal2 lines wider than 5 um that run side by side for over 50 um must be at
least 5 um apart, and this holds for the chip's TopMetal2 beside the block too.

Power
-----

Power is taken over the workload's sustained peak, the bench's window from
17,503 to 60,610 ns of the workload case, in mode func at the slow corner. The
workload case is itself the sustained peak (full-scale input with a strong tone
jammer, a symbol every 155 cycles, five dwells of eight), so power over the
workload and power at peak are the same figure.

The parts below come from each level's sign-off power analysis, split by kind
and unit by ``make power-breakdown`` (``build/power/breakdown.txt``).

======================================  =============  ==============
Part                                    Power [R]      Release 1.1
======================================  =============  ==============
lane: clock tree                        13.7 mW        14.1 mW
lane: registers                         73.0 mW        73.0 mW
lane: SRAMs                             6.8 mW         6.8 mW
lane: logic and leakage                 12.7 mW        12.6 mW
one lane, from the lane's own sign-off  106.2 mW       106.5 mW
four lanes                              424.6 mW       425.9 mW
top: clock tree                         14.9 mW        15.6 mW
top: registers                          41.9 mW        41.6 mW
top: eight SRAMs                        32.6 mW        32.6 mW
top: logic and leakage                  18.7 mW        19.6 mW
top's own                               108.1 mW       109.5 mW
block at peak                           532.7 mW       535.5 mW
block at 1.25 x peak                    665.9 mW       669.3 mW
energy over the window (43,107 ns)      22,963 nJ      23,082 nJ
======================================  =============  ==============

No run gives the power with acquisition stopped and the clock gates closed.

=====  ======================================  ===========================================
Rail   Static drop at peak [W]                 Static drop at 1.25 x peak [W]
=====  ======================================  ===========================================
VDD    0.892% (9.63 mV), at a cell's VDD pin   1.115% (12.04 mV)
       at (398.1, 714.2) um
VSS    0.769% (8.30 mV), at a cell's VSS pin   0.961% (10.38 mV)
       at (469.1, 1,534.9) um
=====  ======================================  ===========================================

The top's share is 1.2% at peak and 1.5% at 1.25 times peak, so both rails
pass. The lane's own drop is 0.067% at peak (its release 1.5 run). At 1.25
times peak no segment lies over the 50% target [W], but the worst Metal1 rail
of the top stands at it (49.97%). The worst wire and via of each level are
listed below (``make check-em``).

=====  ======  ==============================================  =============  ===========
Level  Kind    Place [W]                                       Current [W]    LEF DC [W]
=====  ======  ==============================================  =============  ===========
top    strap   VSS Metal1 rail, 0.44 um wide, at the VSS pin   0.220 mA       50.0%
               of an ``sg13g2_sdfrbpq_1`` at (1,341.26,
               1,572.48) um, in the spine, into the VSS
               strap at 1,350 um
top    via     TopVia2 array of a VSS tap line over the south  1.095 mA in    11.0%
               ring, 36 cuts, at (2,565.00, 41.30) um          the busiest
                                                               cut
lane   strap   VSS Metal1 rail at (1,183.31, 808.92) um        0.117 mA       26.6%
lane   via     Via1 array of VSS at (1,050.00, 204.12) um      0.0197 mA      4.9%
=====  ======  ==============================================  =============  ===========

The percentages are of the LEF's DC limit at 1.25 times peak. The lane's
figures come from its release 1.5 run, whose build release 1.6 keeps.

Clocks
------

===========  =============  ====================  =======================  ========================
Clock        Port           Modes                 Period                   Uncertainty (setup, hold)
===========  =============  ====================  =======================  ========================
``clk``      ``clk``        func, mbist           6.41 ns (156 MHz)        0.19 ns, 0.05 ns
``clk``      ``clk``        shift                 40 ns (25 MHz, tester)   0.19 ns, 0.05 ns
``tck``      ``tck``        func, shift, mbist    40 ns (25 MHz)           0.19 ns, 0.05 ns
===========  =============  ====================  =======================  ========================

``tck`` is asynchronous to ``clk``, and every bit that crosses goes through a
two-flop synchronizer. The crossings are bounded to 6.41 ns with no hold check.
Timing takes 5% on-chip variation (early 0.95, late 1.05).

Inside the top, every net from ``clk`` through the tree's buffers and the lane
clock gates to each lane's clock pin is routed at twice the minimum width and
spacing (rule ``clock_trunk``). The trunk check found no miss, with 18 or 19
nets on the rule per lane clock pin [R]. ``tck`` has a tree of its own, from
``sg13g2_buf_16`` and ``sg13g2_buf_8``, to its 79 registers, which lie beside
the ``tck`` pin between the keep-out and the south lane row.

The insertion delay from the pin to the registers, from the clock report that
``make flat-timing`` writes (``build/flat/clock_tree.txt``), is given below.
The means are over the top's port registers and come from the top's sign-off,
which gives the same means in func, shift and mbist.

====================  ====================  =================  =================  =================
Corner                Top registers,        Lane registers,    Lane clock pins    Top registers,
                      ``clk``               ``clk``                               ``tck``
====================  ====================  =================  =================  =================
slow, 1.08 V, 125 C   3.186 to 3.850 ns,    3.292 to 3.830 ns  1.485 to 1.914 ns  0.998 to 1.038 ns,
                      mean 3.56 ns [T]      [T]                [T]                mean 1.03 ns [T]
typical, 1.20 V,      mean 2.23 ns [T]      not reported       not reported       mean 0.66 ns [T]
25 C
fast, 1.32 V, -40 C   1.332 to 1.605 ns,    1.425 to 1.648 ns  0.666 to 0.816 ns  0.441 to 0.466 ns,
                      mean 1.48 ns [T]      [T]                [T]                mean 0.46 ns [T]
====================  ====================  =================  =================  =================

The clock report of ``make flat-timing`` also gives the skews below, in ns,
from the flat timing of both levels, with the release 1.2 run's figure in
brackets [T].

=======================================  =====================  =====================
Figure                                   slow                   fast
=======================================  =====================  =====================
insertion to the lane clock pins         1.49 to 1.91           0.67 to 0.82
                                         (1.56 to 1.70)         (0.70 to 0.79)
skew among the top's ``clk`` registers   0.664 (0.683)          0.273 (0.339)
skew inside each lane                    0.120 (0.139)          0.079 (0.088)
skew across each lane's boundary         0.112 (0.088)          0.046 (0.043)
insertion to the ``tck`` registers       0.998 to 1.038         0.441 to 0.466
                                         (0.444 to 0.469)       (0.186 to 0.206)
skew among the ``tck`` registers         0.040 (0.025)          0.026 (0.019)
=======================================  =====================  =====================

The ``tck`` registers now stand where placement puts them, in the strip south
of the capture stack beside the test logic, so their insertion is about 1 ns at
the slow corner. The wrapper port's budgets are shares of ``tck``'s 40 ns, and
the worst test port path keeps +1.332 ns of setup in shift at the slow corner
[T].

``make clock-groups`` gives the same arrivals by region and sink group, with
the SRAM clock pins apart (record "Release 1.3 run", section Clock trees).

Port budgets
~~~~~~~~~~~~

The budgets are the same in all three modes. In func and mbist the scan enable
is held at 0. In shift it is timed from ``test_scan_en`` to every scan enable
pin at both levels and in flat timing, so its change between shift and capture
meets the 16 ns budget at 25 MHz. Timing assumes an ``sg13g2_buf_4`` driving
every input, clocks included.

==========================================  =====  =============  ==============  ======
Ports                                       Clock  Input delay    Output delay    Load
                                                   (min, max)     (min, max)
==========================================  =====  =============  ==============  ======
``smp_tvalid``, ``smp_tdata``,              clk    0, 2.6 ns
``smp_tlast``
``smp_tready``                              clk                   0, 2.6 ns       10 fF
``cmd_tvalid``, ``cmd_tdata``,              clk    0, 3.2 ns
``cmd_tlast``, ``rpt_tready``
``cmd_tready``, ``rpt_tvalid``,             clk                   0, 3.2 ns       10 fF
``rpt_tdata``, ``rpt_tlast``,
``rpt_symbol_done``
``test_wsi``, ``test_select_wir``,          tck    0, 16 ns
``test_shift_wr``, ``test_capture_wr``,
``test_update_wr``
``test_wso``                                tck                   0, 16 ns        20 fF
``test_scan_in``, ``test_scan_en``          clk    0, 16 ns
``test_scan_out``                           clk                   0, 16 ns        20 fF
==========================================  =====  =============  ==============  ======

``rst_n`` and ``test_wrst_n`` have no budget. Their path from the pin is
bounded to 6.41 ns with no hold check.

Each budget counts from the clock at one of the top's own registers, its
reference register, and not from the clock pin. The constraints take the
register whose clock arrival lies nearest the mean over the top's registers;
in the constraints of the views, resolved on the routed top, that is
``u_capture.write_addr[1]`` for ``clk``, which flat timing clocks 3.743 ns after
``clk`` at the slow corner and 1.530 ns at the fast corner (late arrivals) [T].
On release 1.4 the top's sign-off resolves it to
``u_control.u_report.u_fifo.store[29][1]``, clocked 4.018 ns after ``clk`` at
the slow corner [S].
The routed tree clocks the top's port registers 3.56, 2.23 and 1.48 ns after
``clk`` on average at the slow, typical and fast corners, and ``tck``'s 1.03,
0.66 and 0.46 ns [T] (3.30, 2.08, 1.41, 0.45, 0.29 and 0.19 ns in release 1.2,
whose reference was ``u_capture.g_bank[2].u_bank.buffer_data[40]`` at 3.469 ns
[R]), so the ``clk`` reference lies about 0.05 to 0.18 ns after the port
registers' mean. A chip
register on these ports must therefore be clocked at about the top's
reference, so balance the chip's tree against the clock tree path that the
top's Liberty views give at ``clk`` and ``tck``, and aim at the reference
above: the views give the range over all the top's registers (3.001 to
3.753 ns for ``clk`` at the slow corner [T], 2.986 to 3.698 ns in release 1.2),
whose middle lies 0.37 ns before the reference (0.13 ns in release 1.2), which
is why the test die below, clocked at that middle, misses setup by 0.045 ns.
Every corner's view gives that range as min and max clock tree path arcs
on both pins, and ``tck`` also has negative-unate arcs to the wrapper's
falling-edge registers [V]. A timer that is given an ideal clock can take the
insertion off the block's pin by itself, but the router's timer does so for
``clk`` alone [V], so state the chip's insertion as latency on your own
registers and propagate the clock into the block's pins.

Resets
------

Both resets are asynchronous and active low. ``rst_n`` acts at once and is
released into ``clk`` through two-flop synchronizers, one for the core and one
for the test logic. ``test_wrst_n`` resets the wrapper port in the ``tck``
domain directly.

=================  =========  ===============  ================================================
Reset              Domain     Minimum length   What it does
=================  =========  ===============  ================================================
``rst_n``          ``clk``    16 ``clk``       stops acquisition and clears the pipelines'
                                               valid bits, counters, FIFO and registers.
                                               ``smp_tready`` and ``cmd_tready`` are low while
                                               it acts. It leaves the wrapper instruction as
                                               it was, so assert ``test_wrst_n`` at power-up
``test_wrst_n``    ``tck``    2 ``tck``        sets the wrapper instruction to bypass and
                                               clears the wrapper data registers. The core
                                               is held in reset only when the instruction
                                               changes between bypass (0 and 4 to 7),
                                               internal test, external test and memory BIST
=================  =========  ===============  ================================================

Keep ``clk`` running while ``rst_n`` is low, because the lanes take their reset
as a registered synchronous copy from the top. After the release of
``rst_n``, ``smp_tready`` is high from the 8th rising edge of ``clk`` and
``cmd_tready`` from the 9th, so the first beat can be taken at the 9th edge and
the first command word at the 10th, whatever the phase of the release
(``make bench-figures``). Release
``test_wrst_n`` with ``tck`` stopped, since nothing synchronizes its release.

Test access
-----------

The wrapper serial port (``test_wsi``, ``test_wso``, ``test_select_wir``,
``test_shift_wr``, ``test_capture_wr``, ``test_update_wr`` and
``test_wrst_n``) runs on ``tck`` and follows the usual wrapper protocol. With
``test_select_wir`` high you reach the three-bit instruction register,
otherwise the data register of the instruction in force. Bits shift least
significant first, and ``test_wso`` changes on the falling edge of ``tck``.

======  ==============  ==============  ==========================================
Code    Instruction     Data register   Core
======  ==============  ==============  ==========================================
0       bypass          1 bit, reads 0  in function
1       internal test   scan, 13 bits   held in reset, chains shift on ``clk``
2       external test   scan, 13 bits   held in reset, chains shift on ``clk``
3       memory BIST     BIST, 11 bits   held in reset, BIST runs on ``clk``
4 to 7  bypass          1 bit, reads 0  in function
======  ==============  ==============  ==========================================

A change between bypass (0 and 4 to 7), internal test, external test and
memory BIST holds the core in reset, and a change between bypass codes does
not. ``smp_tready`` and ``cmd_tready`` fall within 60 ``clk`` cycles of the
update. After the rising edge of ``tck`` that updates the instruction back to
bypass, at either phase of ``clk``, ``smp_tready`` rises at the 9th rising edge
of ``clk`` and ``cmd_tready`` at the 10th. A synchronizer whose first stage
resolves late makes each one edge later (``make netsim-reset`` sees both high
within 10 cycles over 36 trials on the final netlists). Traffic in flight is
lost.

=========  =============  =========================================================
Register   Bits           Meaning
=========  =============  =========================================================
scan       12             compare enable, written on update
scan       11 to 0        sticky mismatch flags, bit 4 (lane - 1) + chain for lanes
                          1 to 3 against lane 0
BIST       0              done
BIST       1              fail flag of the capture banks
BIST       2              fail flag of the accumulation banks
BIST       3 + lane       fail flag of the lane's smoothed power memory
BIST       7 + lane       fail flag of the lane's code memory
=========  =============  =========================================================

Scan
~~~~

The four lanes have identical chains, so ``test_scan_in[3:0]`` is broadcast to
all four and only lane 0 reaches ``test_scan_out[3:0]``. Lanes 1 to 3 are
compared with lane 0 inside the top. The top's own chains run from
``test_scan_in[7:4]`` to ``test_scan_out[7:4]``. The scan outputs are 0 outside
internal and external test. The lengths below are those that the netlist
simulation shifted on the netlists of the release 1.2 run [R].

=============================  ===========================  ===============================
Scan in                        Scan out                     Length (flops)
=============================  ===========================  ===============================
``test_scan_in[3:0]``, lanes   ``test_scan_out[3:0]``,      2,497, 2,492, 2,492, 2,493 [R]
                               lane 0
``test_scan_in[7:4]``, top     ``test_scan_out[7:4]``       1,868, 1,867, 1,868, 1,867 [R]
=============================  ===========================  ===============================

On these netlists the lane compare left every mismatch flag clear, and a
fault forced on lane 2's chain input during the load set lane 2's flags alone
(``000011110000``) [R]. Each lane takes its own copy of the BIST bus, and these
copies are kept off the top's chains, so the lanes capture alike.

Shift at 25 MHz on ``clk``, so one load of the longest chain takes 2,497
cycles (about 100 us) [R]. Capture paths are timed as functional paths at 156
MHz, and in shift at 25 MHz beside the shift paths and the scan enable. A scan test runs as follows.

#. Assert ``rst_n`` and ``test_wrst_n``, then load instruction 1.
#. With ``test_scan_en`` high, shift the first load into all eight chains.
#. Write the compare enable (scan register bit 12) once the chains are full.
#. Drop ``test_scan_en`` for each capture cycle and shift the next load in
   while the last one comes out.
#. After the last unload, read the scan register. Every mismatch flag must be
   0 on a good die.
#. Load bypass.

Memory BIST
~~~~~~~~~~~

One controller at the top runs March C- at speed on all 16 SRAMs, over a solid
and then a checkerboard background. Memories of one kind are tested in
parallel and compared beside each macro, so only fail flags travel. The run
takes 5,129 ``clk`` cycles (32.9 us at 156 MHz). The extra register stage lies
beside the four lanes and the accumulation banks only, and the capture banks
take the BIST bus directly from the controller. The stage adds one cycle on the
bus to the groups behind it, so a lane memory sees the bus two cycles late with
the lane's own input register. The controller's drain of six cycles covers that
with one cycle to spare. In run ``top_bist_last_read`` of ``make
netsim-bist`` a fault in the last read of lane 2's code memory set that
memory's fail flag before done [R].

#. Assert ``rst_n`` and ``test_wrst_n``, then load instruction 3 with ``clk``
   at 156 MHz.
#. Read the BIST register (capture, then shift 11 bits) until bit 0 (done) is
   set. The fail flags settle one cycle before done, so the read that shows
   done shows the final flags.
#. Check that bits 10 to 1 are 0.
#. Load bypass, then assert ``rst_n`` and load the code spectra again.

The bench reads done 5,547 ``clk`` cycles after the load, at its 26th read
[R], and the netlist simulation 5,241 cycles after the load, at its 60th read,
where it also flagged a forced fault in a lane and in a capture bank [R]. The
bench fails if done comes before 5,129 cycles.

Latency
-------

The latency from a symbol's last sample beat (the beat with ``smp_tlast``) to
the cycle in which ``rpt_symbol_done`` pulses is 398 ``clk`` cycles (2,551.18 ns
at 6.41 ns), the same for every symbol. The timestamp unit subtracts these 398
cycles from the cycle of ``rpt_symbol_done``. The bench measures the latency in
every run. It is 398 cycles with a spread of 0 in every case and in the run
table (``runs/signoff.csv``) [R]. The specification's limit is 420 cycles.

Views
-----

The views are written from the final databases of both levels and from the
extraction of their whole sign-off runs. Build both levels (``make gds``), run
the lane's and then the top's whole sign-off into ``build/signoff``, and then
run ``make views``. ``make views VIEWS_FROM=DIR`` takes the databases and the
extraction from another build folder and writes only into ``build/views``.

=================================  ================================================
File in ``build/views/acq_top``    Content
=================================  ================================================
``acq_top.gds``                    stream with the lanes and SRAMs merged
``acq_top.lef``                    abstract with pins and obstructions
``acq_top_<corner>.lib``           timing model of each corner (slow, typ, fast)
``acq_top.v``                      netlist with the antenna diodes, no fill cells
``acq_top_<corner>.spef``          sign-off extraction of each corner
``acq_top.<mode>.sdc``             constraints of each mode (func, shift, mbist),
                                   resolved on the routed top
=================================  ================================================

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, and the
lane's views are written alongside in ``build/views/acq_lane``. The fast
models take the SRAMs' fast views, which are characterized at -55 C. ``make
views`` then checks the files and each clock pin's insertion, places the top's
abstract in a larger test die with five registers of its own and times it at
the slow and the fast corner, and compares port timing at each corner in three
ways: flat, the top over the lane models, and the top's model alone. The comparison writes ``build/views/integration_timing.rst``, and the
target fails while any arc lies beyond the tolerance. On this layout every arc
lies within it [R] (see Views against flat timing).

``make power-reports`` writes a drop map of each rail, a drop and current
report of each level at 1.25 times peak and the current of each supply tap end
into ``build/power``, from the sign-off runs. ``make flat-timing`` writes the
clock report quoted under Clocks.

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane arc of the models lies within -0.018 and +0.019 ns of flat timing,
every clock-to-output arc of the top's model, the earliest included, within
-0.004 and +0.008 ns, and every setup and hold arc of the top's model within
-0.007 and +0.008 ns, at all three corners [R]. Each port's buffer stands at
its pin, so a model pin carries the buffer's input and a short wire.

The comparison leaves out some arcs, so the views stand unchecked there.

* It runs in func mode only, so shift and mbist are not compared.
* ``rst_n`` and ``test_wrst_n`` carry a maximum delay alone, and the scan ports
  are held constant in func, so 11 input and 8 output arcs of the top are
  untimed.

Test die
~~~~~~~~

The test die places the top's abstract with registers of its own on
``smp_tvalid``, ``smp_tlast`` and ``smp_tready`` (``clk``) and on
``test_select_wir`` and ``test_wso`` (``tck``). Its clocks carry, as ideal
latency, the middle of the insertion range that the top's view gives, so its
registers and its ports' budgets count from where a chip tree balanced to the
top would clock them. The top's clock pins are propagated from the die's ports.
The abstract read back with 165 signal pins and six shapes on each rail [R].

=====================================  =============  =============
Figure on placement wires [R]          Slow           Fast
=====================================  =============  =============
``clk`` latency (rise)                 3.342 ns       1.440 ns
``tck`` latency (rise)                 0.340 ns       0.158 ns
setup, worst                           +0.091 ns      +1.862 ns
hold, worst                            +0.061 ns      -0.004 ns
least hold at a pin of the top         +0.636 ns      +0.301 ns
=====================================  =============  =============

The worst hold at the fast corner lies between the die's own ports and its
registers (0 ns of input delay into a bare flop), and touches no pin of the
top. The least hold at a pin of the top is at ``cmd_tdata[15]`` at both
corners, and ``test_select_wir`` is not among the five least [R]; in release 1.0 it asked
0.650 ns of hold at the slow corner, counted from the edge at the ``tck`` pin
[V]. Launch it from a register clocked at the top's ``tck`` insertion, as under
Port budgets.

The worst setup at the slow corner, +0.091 ns, is the die's port
``rpt_tdata[18]`` (+0.012 ns at ``rpt_tdata[31]`` in release 1.1). The die
times its ports from 3.342 ns, the middle of the view's range, 0.127 ns before
the top's reference register, from which the top's budgets count [R]. It also
loads them with its own wire, which the top's sign-off does not see. On the
views of the first declaration of release 1.1 the same reading gave -0.012 ns
at ``rpt_tdata[1]``, where the top's own sign-off gave +0.501 ns: 0.342 ns of
the gap was the die's clock against the reference then, and 0.136 ns the
die's 199 um of wire between the top's pin and its port (0.0346 pF), which the
model's arc takes as load as the netlist would (record "Release 1.1 run"). The
read-back reports the die's slack and does not judge it. Clock the chip's
registers on ``rpt_*`` at the reference, not at the middle of the view's
range, and count the chip's wire from the top's pins in their budgets.

Changes after hand-off
----------------------

An ECO after hand-off lands on a changed placement. The release flow closed the
top's timing on the placements tried in release 1.3, and an ECO should keep
what the flow holds to:

* Time each corner with sign-off's parasitics: the rules' capacitance 12%
  higher at the slow corner and 12% lower at the fast one, from sign-off's
  extractor run on the DEF (``flow/extract_def.tcl``). The router's own
  extraction reads about 5% more capacitance, and its timer reads the capture
  and accumulation read paths up to 0.13 ns better than sign-off's, since it
  carries no slew from a constant test select into the read multiplexers.
  Keep 0.1 ns of setup in the flow's own reading, and 0.13 ns more on those
  read paths, to hold sign-off's 0.05 ns [T].
* Keep each spine SRAM's clock lead between 0.2 and 0.5 ns ahead of its
  earliest read register, and even it against the SRAM's write slack. The
  read takes 5.5 ns of the 6.41 ns period at the slow corner. Set the lead
  right after the clock tree, before hold repair: the release 1.4 netlist's
  tree left the capture banks 0.8 ns late after routing, and moving them only
  then took hundreds of hold buffers out of the capture stack's channels.
* Keep the scan enable's tree behind its one port buffer with at most eight
  loads a buffer, since sign-off times the enable in shift.
* Hold the SRAMs' inputs to 0.12 ns of hold uncertainty at the fast corner,
  and repair hold again once the ECO's cells are routed.
* Repair capacitance and slew with the mode's constants lifted, since the
  scan enable and the test selects switch in scan shift and memory BIST. The
  SRAMs' BIST address and data pins take at most 0.595 ns.
* Route nothing new across the capture stack: over the banks TopMetal1 is the
  only vertical layer, and the pin channels' west mouths are at their capacity
  on some placements (placer seed 3 and a packed report FIFO store do not
  route, record "Release 1.3 run").

Open items
----------

The rows of the pending list (``signoff/pending``) that concern the top, and
what this document could not give, are listed below.

=================================  ==============================================================
Item                               State
=================================  ==============================================================
top sign-off                       SIGNOFF OPEN [S], with the die-area goal its only open item.
                                   DRC, LVS, routing, antennas, electrical limits, clocks,
                                   crossings, slack, drop, equivalence and the gate-level runs
                                   from every start pass. Under ``signoff run --release`` the
                                   die-area goal fails the run, since nothing may stay open
                                   there [T]
die area                           10.617 mm2 against the specification's 7 mm2
top region utilization             met, 59.5% after placement against 62% within 3 points [S]
timing margin                      met at the top, setup +0.085 ns at the slow corner in func
                                   and mbist (the command port into ``cmd_ready``) and hold
                                   +0.091 ns at the fast corner [S]
flat timing                        open, setup -0.046 ns at the slow corner on the command
                                   port into ``cmd_ready``, since flat timing counts the port
                                   budgets from the mean over all registers of the flat design,
                                   0.13 ns later than the top's reference, and -3.949 ns in
                                   shift from ``test_scan_en`` to ``test_scan_out[3:0]``
                                   through lane 0's enable and chain output gate, port to
                                   port; hold +0.040 ns at the fast corner [S]
changed placements                 not tried on release 1.4. On release 1.3 placer seed 2 met
                                   the margins, and placer seed 3 and a packed report FIFO
                                   store did not route [T]
core reset                         met, recovery at least +1.757 ns at the slow corner and
                                   removal at least +0.273 ns at the fast one in flat timing [S]
drop and current                   met, drop VDD 0.87% and VSS 0.78% at peak, 1.091% and 0.969%
                                   at 1.25 x peak. Worst strap 38.7% of the LEF's DC limit
                                   against 50%, worst via 8.4% [S]
views against flat timing          not run on release 1.4; on release 1.3 every compared arc
                                   lay within 0.014 ns [T], leaving out the arcs listed under
                                   Views against flat timing
test die hold at the wrapper       met, at least +0.504 ns slow and +0.239 ns fast at every pin
inputs                             of the top, with the die clocked at the top's insertion [T]
test die setup                     open, -0.045 ns at ``rpt_tdata[22]`` at the slow corner
                                   (+0.091 ns in release 1.2), with the die's registers
                                   clocked from the middle of the view's range (see Test
                                   die); the die's own input registers read -0.004 ns of hold
                                   at the fast corner [T]
clock tree structure               ``tck`` insertion 1.06 ns at the slow corner, the 1 ns aim
                                   withdrawn. ``clk`` open, skew among the top's registers
                                   0.677 ns at the slow corner against 0.3 ns, port registers'
                                   skew 0.400 ns against 0.25 ns aimed (0.5 ns limit) [S]
keep-out in the abstract           obstructed on every layer [R]
stricter antenna deck              passes, 0 markers on both levels [S]
power with acquisition stopped     not measured
=================================  ==============================================================
