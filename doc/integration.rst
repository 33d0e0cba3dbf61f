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

The design described here is the one at commit c58884e. Three of its changes
since the signed-off layouts matter for integration. A register stage on the
memory BIST bus beside the four lanes and the accumulation banks adds one cycle
on that bus and leaves the BIST drain as it was, while the capture banks take
the bus directly from the controller. The top's supply grid has tap straps
drawn from die edge to die edge, a TopMetal2 VDD bus along the north and south
edges and a 40 um TopMetal1 VSS band, and this grows the south margin from
60.48 to 83.16 um and the north margin from 60 to 82.68 um. The spine is
37.8 um taller, for 100 um pin channels between the capture banks, so the die
is 3,473.34 um tall. No layout of this design has been through a whole
sign-off run yet.

Figures and their runs
----------------------

Every figure that comes from a run carries a tag that names the run. Figures
tagged S, F, N, P or V come from the signed-off layout, which has none of the
changes above, and figures tagged T come from a trial layout. All of these must
be replaced from the final run. Figures without a tag come from the layout
settings or the RTL at commit c58884e, or from the specification.

===  =====================================================================  ===========
Tag  Run                                                                    Layout
===  =====================================================================  ===========
S    record "Sign-off of the top with 40 um straps", a whole sign-off run   signed-off
     of the top routed with the scripts of commit 77efac9
F    ``make flat-timing`` on the sign-off runs of S and of record           signed-off
     "Sign-off of the lane"
N    ``make netsim`` on the routed netlists of S                            signed-off
P    ``make power-reports`` on the sign-off runs of S                       signed-off
V    ``make views`` on the layouts and sign-off extraction of S             signed-off
T    routed trial with the cell rails run on to the ring, record            trial
     "Closure of the top" (trial scripts d593de1, not on main)
B    ``make bench-top`` at commit c808b9d, cases workload, memory_bist,     RTL
     test_modes and resets
===  =====================================================================  ===========

Outline
-------

================  =============================================  ==========================
Item              Value                                          Note
================  =============================================  ==========================
die               3,080.16 x 3,473.34 um, 10.698 mm2             aspect 0.89
core              (60, 83.16) to (3,020.16, 3,390.66) um         875 rows
margins           60 um west and east, 83.16 um south and        edge buses of the grid
                  82.68 um north
spine             y 1,417.50 to 2,056.32 um                      638.82 um, 169 rows
keep-out          (0, 0) to (320, 320) um, south-west corner     every layer
signal routing    Metal2 to TopMetal1                            Metal1 for pin access only
supply            TopMetal2 over the whole die                   no signal on TopMetal2
================  =============================================  ==========================

The signed-off layout is 3,080.16 x 3,390.18 um (10.442 mm2) [S]. The keep-out
holds no instance, supply wire, pin or row of the top, and the top blocks it on
every metal and via layer. Note that the abstract that ``make views`` writes
obstructs every layer from Metal1 to TopMetal2 over the whole outline, keep-out
included [V], so a chip flow that reads it sees the keep-out as occupied.

Pins
----

Signal pins are 0.2 x 1.0 um shapes at the die edge, spread evenly in name
order on the tracks of their layer (0.42 um on Metal3, 0.48 um on Metal2). The
places below follow from the flow's pin script on the outline of this design.
The west and east pins lie at spine height, 20 um inside each end of the spine.
Against the signed-off layout the spine starts 22.68 um higher, because of the
wider south margin, and is 37.8 um taller, so the lower ends of these ranges
lie 22.68 um higher and the upper ends 60.48 um higher.

=======================  ======  =========  ==========================================
Ports                    Edge    Layer      Place
=======================  ======  =========  ==========================================
``rst_n``, ``smp_*``     west    Metal3     y 1,437.66 to 2,036.16 um, south to north
``clk``                  west    Metal3     y 1,737.12 um, middle of the spine
``cmd_*``                east    Metal3     y 1,437.66 to 1,728.30 um
``rpt_*``                east    Metal3     y 1,737.12 to 2,036.16 um
``tck``, ``test_*``      south   Metal2     x 330.24 to 409.92 um, between the keep-out
                                            and the south lane row
VDD and VSS taps         north,  TopMetal2  see Supply taps
                         south
=======================  ======  =========  ==========================================

Supply taps
-----------

Each tap is one of the top's 55 um TopMetal2 straps, drawn from the south die
edge to the north die edge, with a 55 x 2 um pin at each end. The drop
analysis feeds the rail at these pins and holds them at the ideal supply, so
the static drop budget of the block (1.6% of the supply at peak, 2% at 1.25
times peak, shared as 1.2% at the top and 0.4% in a lane) starts at the pins.
The drop of the chip's grid up to the taps is not part of it.

=====  ==========  ======================  ==========================  ==========================
Rail   Layer       Tap centres, x (um)     South pin, y (um)           North pin, y (um)
=====  ==========  ======================  ==========================  ==========================
VDD    TopMetal2   450, 1,530, 2,610       0 to 2                      3,471.34 to 3,473.34
VSS    TopMetal2   390, 1,470, 2,550       0 to 2                      3,471.34 to 3,473.34
=====  ==========  ======================  ==========================  ==========================

The current of a rail is the top's power over the analysis voltage (1.08 V at
the slow corner).

=====  ========================  ================================  ================================
Rail   Rail current at peak      Rail current at 1.25 x peak       Current of each tap
=====  ========================  ================================  ================================
VDD    556 mA (600.4 mW) [S]     695 mA (750.6 mW) [S]             open
VSS    556 mA [S]                695 mA [S]                        open
=====  ========================  ================================  ================================

No report gives the share of each tap yet. The drop analysis divides the rail
current among the six taps by the grid's resistance, and the final run's
solver currents must be summed at each tap pin. The signed-off layout is no
guide here, because its solver fed almost nothing through the south taps
(record "Closure of the top"), which the edge-to-edge tap straps correct.

Between the taps, a TopMetal2 VDD bus lies over the VDD ring side along the
north and south edges, 5 um inside the die edge, and is cut where the VSS taps
pass (y 5 to 33.16 um in the south and 3,440.66 to 3,468.34 um in the north).
TopMetal2 lines wider than 5 um that run side by side for over 50 um must be at
least 5 um apart, and this holds for the chip's TopMetal2 beside the block too.

Power
-----

Power is taken over the workload's sustained peak, the bench's window from
17,503 to 60,610 ns of the workload case, in mode func at the slow corner. The
workload case is itself the sustained peak (full-scale input with a strong tone
jammer, a symbol every 155 cycles, five dwells of eight), so power over the
workload and power at peak are the same figure.

======================================  =============
Part                                    Power [S]
======================================  =============
four lanes (119.6 mW each, record       478.3 mW
"Sign-off of the lane")
eight SRAMs of the top                  32.7 mW
clock tree of the top                   16.1 mW
registers of the top                    53.4 mW
combinational logic of the top          20.0 mW
total at peak                           600.4 mW
total at 1.25 x peak                    750.6 mW
energy over the window (43,107 ns)      25,883 nJ
======================================  =============

No run gives the power with acquisition stopped and the clock gates closed.

Static drop at peak is 1.78% on VDD and 1.59% on VSS on the signed-off layout
[S], against the top's share of 1.2%. The grid of this design measured 0.91% on
VDD and 1.05% on VSS on the trial's routed top with the same drop analysis [T],
from a script and not from a whole sign-off run.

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
spacing (rule ``clock_trunk``). The trunk check found no miss, with 19 to 21
nets on the rule per lane clock pin [S]. ``tck`` has a tree of its own.

The insertion delay from the pin to the registers, from the clock report that
``make flat-timing`` writes (``build/flat/clock_tree.txt``), is given below.
The means come from the sign-off run.

====================  ====================  =================  =================  =================
Corner                Top registers,        Lane registers,    Lane clock pins    Top registers,
                      ``clk``               ``clk``                               ``tck``
====================  ====================  =================  =================  =================
slow, 1.08 V, 125 C   3.050 to 3.442 ns,    3.017 to 3.445 ns  1.715 to 2.007 ns  1.365 to 1.413 ns
                      mean 3.18 ns          [F]                [F]                [F]
                      [F, S]
typical, 1.20 V,      mean 2.01 ns [S]      not reported       not reported       mean 0.86 ns [S]
25 C
fast, 1.32 V, -40 C   1.282 to 1.430 ns,    1.358 to 1.486 ns  0.794 to 0.870 ns  0.581 to 0.613 ns
                      mean 1.35 ns          [F]                [F]                [F]
                      [F, S]
====================  ====================  =================  =================  =================

Port budgets
~~~~~~~~~~~~

The budgets are the same in all three modes. In func and mbist the scan enable
is held at 0, and in shift at 1. Timing assumes an ``sg13g2_buf_4`` driving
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

Each budget counts from the clock at the top's registers, taken at the register
whose arrival lies nearest the mean, and not from the ``clk`` pin. At the slow
corner that is 3.18 ns after the pin [S]. A chip register on these ports must
therefore be clocked at about the top's insertion delay, so balance the chip's
tree against the clock tree path that the top's Liberty views give at ``clk``
and ``tck``.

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
                                               it acts
``test_wrst_n``    ``tck``    2 ``tck``        sets the wrapper instruction to bypass and
                                               clears the wrapper data registers. The core
                                               sees an instruction change
=================  =========  ===============  ================================================

Keep ``clk`` running while ``rst_n`` is low, because the lanes take their reset
as a registered synchronous copy from the top. The bench expects
``smp_tready`` and ``cmd_tready`` high within 8 ``clk`` cycles after the
release of ``rst_n`` [B]. Release ``test_wrst_n`` with ``tck`` stopped, since
nothing synchronizes its release.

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

A change of instruction holds the core in reset. ``smp_tready`` and
``cmd_tready`` fall within 60 ``clk`` cycles of the update (4 cycles in the
bench [B]) and stay low until bypass has been back in force for about 10
cycles. Traffic in flight is lost.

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
simulation shifted [N]. The register stage on the BIST bus adds flops to the
top's chains, so their lengths will change.

=============================  ===========================  ===============================
Scan in                        Scan out                     Length (flops)
=============================  ===========================  ===============================
``test_scan_in[3:0]``, lanes   ``test_scan_out[3:0]``,      2,499, 2,472, 2,469, 2,480 [N]
                               lane 0
``test_scan_in[7:4]``, top     ``test_scan_out[7:4]``       1,868, 1,867, 1,868, 1,867 [N]
=============================  ===========================  ===============================

Shift at 25 MHz on ``clk``, so one load of the longest chain takes 2,499
cycles (about 100 us) [N]. Capture paths are timed as functional paths at 156
MHz. A scan test runs as follows.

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
bus to the groups behind it, which the controller's drain covers. The bench
passed the memory BIST case at commit c808b9d [B], which also registered the
bus beside the capture banks, and has not run on this design since.

#. Assert ``rst_n`` and ``test_wrst_n``, then load instruction 3 with ``clk``
   at 156 MHz.
#. Read the BIST register (capture, then shift 11 bits) until bit 0 (done) is
   set. The fail flags settle one cycle before done, so the read that shows
   done shows the final flags.
#. Check that bits 10 to 1 are 0.
#. Load bypass, then assert ``rst_n`` and load the code spectra again.

The bench reads done 5,547 ``clk`` cycles after the load, at its 26th read
[B], and the netlist simulation 5,241 cycles after the load, at its 60th read
[N]. The bench fails if done comes before 5,129 cycles.

Latency
-------

The latency from a symbol's last sample beat (the beat with ``smp_tlast``) to
the cycle in which ``rpt_symbol_done`` pulses is 398 ``clk`` cycles (2,551.18 ns
at 6.41 ns), the same for every symbol. The timestamp unit subtracts these 398
cycles from the cycle of ``rpt_symbol_done``. The bench measures the latency in
every run. It is 398 cycles with a spread of 0 in each of the four cases [B]
and in the run table (``runs/signoff.csv``) [S]. The specification's limit is 420 cycles.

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
views`` then checks the files, places the top's abstract in a larger test die
with three registers of its own and times it, and compares port timing at each
corner in three ways: flat, the top over the lane models, and the top's model
alone. The comparison writes ``build/views/integration_timing.rst``, and the
target fails while any arc lies beyond the tolerance, as it did on the
signed-off layouts [V].

``make power-reports`` writes a drop map of each rail and a drop and current
report of each level at 1.25 times peak into ``build/power``, from the sign-off
runs. ``make flat-timing`` writes the clock report quoted under Clocks.

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane arc of the models lies within -0.002 and +0.011 ns of flat timing,
and every clock-to-output arc of the top's model within -0.001 and +0.011 ns
[V]. Five setup arcs of the top's model lie beyond the tolerance of 0.05 ns,
all on the pessimistic side.

======  =========  ====================  ====================================
Corner  Arc        Port                  Model less flat timing [V]
======  =========  ====================  ====================================
slow    setup      ``test_shift_wr``     +0.120 ns
slow    setup      ``cmd_tvalid``        +0.081 ns
typ     setup      ``test_shift_wr``     +0.083 ns
typ     setup      ``cmd_tvalid``        +0.061 ns
fast    setup      ``test_shift_wr``     +0.0505 ns
======  =========  ====================  ====================================

The comparison leaves out some arcs, so the views stand unchecked there.

* It runs in func mode only, so shift and mbist are not compared.
* It compares setup and clock-to-output, and no hold or minimum output arc.
* ``rst_n`` and ``test_wrst_n`` carry a maximum delay alone, and the scan ports
  are held constant in func, so 11 setup and 8 clock-to-output arcs of the top
  are untimed.

In the test die the abstract read back with 165 signal pins and six shapes on
each rail, and the top timed at +0.522 ns setup and -0.467 ns hold on
placement wires [V]. The hold miss is on ``test_select_wir``, for which the
model asks 0.494 ns of hold after ``tck`` at the pin, while the test die drives
it with no delay from an ideal ``tck``. Your tester paths and ``tck`` tree must
give the wrapper inputs that hold.

Open items
----------

The rows of the pending list (``signoff/pending``) that concern the top, and
what this document could not give, are listed below.

=================================  ==============================================================
Item                               State
=================================  ==============================================================
final layout and sign-off          not run for this design. Every tagged figure except B is from
                                   an older layout. ``make signoff`` has never run whole
setup margin                       +0.001 ns at sign-off [S]. The trials missed setup by 0.10
                                   to 0.47 ns on the BIST paths into the lanes and the spine
                                   banks [T], which the register stage is meant to cure
die area                           10.698 mm2 against the specification's 7 mm2
static drop at peak                1.78% VDD and 1.59% VSS [S] against 1.2%. The new grid
                                   measured 0.91% and 1.05% on the trial [T]
drop and current at 1.25 x peak    2.23% VDD and 1.98% VSS against 1.5%, and 662 Metal1 rail
                                   segments over half the LEF's DC limit, worst 90.1% [P]
current of each tap                no report yet
electrical limits                  313.8 fF and 303.3 fF against 300 fF, and
                                   ``test_scan_out[0]``, ``[2]`` and ``[3]`` with no port buffer
                                   [S]. The flow now buffers every output port, and the trials
                                   passed that check, but one capture read register still drove
                                   317.6 fF [T]
gate-level start from seed2        the lane's dump-credit assertion fires at the first clock edge
                                   of one random start, before the lane's reset copy is loaded
                                   [S]. Every other start passes
views against flat timing          five setup arcs beyond 0.05 ns, and the gaps listed under
                                   Views against flat timing [V]
keep-out in the abstract           obstructed on every layer [V]
power with acquisition stopped     not measured
=================================  ==============================================================
