Floorplan
---------

The die is near-square. A horizontal spine of top-level logic runs through its
middle from west to east, in the order of the data flow. Two lanes sit above
the spine in orientation R0 and two below it mirrored (MX), so every lane has
its pins on the edge that faces the spine. The south row is shifted east by
360 um to clear the 320 x 320 um keep-out in the south-west corner. That leaves
two pockets of top-level rows, one above the keep-out and one in the north-east
corner.

All outlines follow from the cell areas of the first synthesis at 62%
utilization. Utilization counts standard cells and SRAMs over the core, and at
the top over the top's own region, which is the core less the lanes, the
channels between them and the keep-out. The figures below are those of the
synthesis and placement at the time the outline was set. When the RTL changes
its area, you derive the outline again in the same way before the RTL freeze.

Lane outline
~~~~~~~~~~~~

The lane's area grows in two steps after synthesis. Scan replaces the head flop
of every shift-register column by a scan flop (14.5 um2 more each), and
placement adds port buffers, the scan enable tree and repair buffers.

==========================================  ===============
Figure                                      Lane
==========================================  ===============
cells after synthesis                       47,327
registers                                   9,656
cell area after synthesis                   827,048 um2
flops swapped for scan flops                2,340
cell area with scan flops                   861,013 um2
cells after placement                       50,731
cell area after placement                   892,151 um2
SRAM area (2P 256x32 and 1P 256x32)         145,755 um2
core area at 62%                            1,674,042 um2
==========================================  ===============

The lane's width plus the channel to its neighbour is a whole number of the
120 um power strap pitch, so the straps of all four lanes lie on one grid. With
a 39.84 um channel that gives a lane 1,280.16 um wide, whose core is 1,270.56
um wide (4.8 um margins). The core height is the core area over that width,
rounded up to whole rows of 3.78 um, with two rows of margin at each end.

==============  =========================  ========================
Item            Value                      Note
==============  =========================  ========================
die             1,280.16 x 1,334.34 um     aspect 0.96
core            (4.8, 7.56) (1275.36,      349 rows
                1326.78)
utilization     61.9%                      after placement
==============  =========================  ========================

All lane pins lie on the south edge, which faces the spine. Inputs fill the
west half and outputs the east half, each in declaration order and evenly
spaced on Metal2 tracks, with the clock pin between the two groups.

The two SRAMs form a facing pair along the north edge, centred over the lane.
The two-port 256x32 (smoothed power) sits flush with the core's north edge in
R0, pins down. The single-port code memory sits below it mirrored, pins up,
with an 80 um pin channel of cell rows between them. Rows keep 10 um from every
SRAM edge. No fence is needed for the two transforms: with the inputs in the
west and the outputs in the east, placement puts the forward transform in the
west half (mean x 276 um) and the inverse transform in the east half (mean x
999 um).

Top outline
~~~~~~~~~~~

The die width follows from the lanes alone: a 60 um margin on each side for the
edge buses, the 360 um row shift, two lanes and one channel. The spine height
then follows from the area that the top's own logic needs, because the two
pockets are fixed by the lane height.

==========================================  ===============
Figure                                      Top
==========================================  ===============
cells after synthesis (lanes as blocks)     58,097
registers                                   6,664
flops swapped for scan flops                6,126
cells after placement                       64,508
cell area after placement                   955,857 um2
SRAM area (4 capture, 4 accumulation)       587,023 um2
region needed at 62%                        2,488,516 um2
pockets (two of 360 x 1,334.34 um, less     893,249 um2
the keep-out inside the core)
spine height from area                      538.9 um
spine height from the SRAM stack            517.4 um
==========================================  ===============

The spine takes the larger of the two heights, rounded to whole rows, so it is
536.76 um (142 rows), which leaves the region at 62.2%. The SRAM stack needs
517.44 um: four capture banks of 64.36 um, two pin channels of 80 um, a 20 um
gap between the backs of the two pairs, and a 40 um strip of cell rows along
each lane edge.

==============  ============================  =========================
Item            Value                         Note
==============  ============================  =========================
die             3,080.16 x 3,325.92 um        10.24 mm2, aspect 0.93
core            (60, 60.48) (3020.16,         848 rows
                3265.92)
north lanes     x 60 and 1,380, y 1,931.58    R0
south lanes     x 420 and 1,740, y 60.48      MX
channels        39.84 um                      placement blocked
spine           y 1,394.82 to 1,931.58        536.76 um
keep-out        (0, 0) (320, 320)             every layer
==============  ============================  =========================

The die exceeds the limit of 7 mm2 by 46%. At 62% utilization this
arrangement fits 7 mm2 only if the cell area of the lane and of the top falls by
about 40%, so the limit stays unmet with the RTL as it is.

Spine
~~~~~

The capture banks stand as two facing pairs stacked in the middle of the
spine, with the west end of the stack 60 um east of the pocket above the
keep-out (x = 480 um). In each pair the lower bank is mirrored with its pins up
and the upper one is in R0 with its pins down, across an 80 um pin channel. The
accumulation banks stand in the east, 60 um in from the core edge, as one
facing pair of rows with two banks each: the lower row mirrored, the upper row
in R0, and a pin channel of 182.8 um between them. The rest of the top-level
logic is placed freely. A 40 um strip of cell rows runs along each lane edge,
so no lane pin faces the back of an SRAM.

The pocket above the keep-out can only be left to the north. With the capture
stack over it (x = 120 um), its wires could cross the stack on TopMetal1 alone,
and global routing overflowed there at 395% of the tracks. With the stack
pushed east of the pocket and the west end of the spine left to open rows, the
pocket opens straight into the spine. A stack right beside the accumulation
banks was also tried, which moved the overflow to the mouths of the capture
pin channels, because the read data then had to travel back west to the front
radix-4.

The pockets are not fenced. Fences that held the test logic above the
keep-out and the command and report logic in the north-east pocket worsened
the setup slack at placement from -2.9 ns to -8.9 ns, because the command logic
reads ``smp_tlast`` from the west edge and its report FIFO lies on paths into
the spine. Placement therefore spreads all top-level logic over the spine and
both pockets.

Pins
~~~~

========================  ============  =========  ==================================
Ports                     Edge          Layer      Place
========================  ============  =========  ==================================
``smp_*``, ``rst_n``      west          Metal3     spine height, either side of ``clk``
``clk``                   west          Metal3     middle of the spine
``cmd_*``, ``rpt_*``      east          Metal3     spine height
``test_*``, ``tck``       south         Metal2     gap between keep-out and south row
VDD and VSS taps          north, south  TopMetal2  three a rail on each edge
========================  ============  =========  ==================================

Power grid
~~~~~~~~~~

Inside a lane, Metal1 rails run along the rows and north-south TopMetal1 straps
(10 um) stand on a 120 um pitch per rail, VDD at 30 um and VSS at 90 um from the
lane's west edge plus whole pitches. These straps are the lane's supply pins.
Metal5 straps (3 um on a 12 um pitch) cross the Metal4 supply pins of each SRAM
(``VDD!``, ``VDDARRAY!``, ``VSS!``) and join the TopMetal1 straps above.

At the top, the same Metal1 rails and TopMetal1 straps serve the top's own rows
on the lanes' grid. TopMetal2 carries supply only, so it is turned north-south:
a 16 um strap lies over every lane strap across the whole die and is joined to
it by a via array along the overlap. The edge buses are a TopMetal1 ring of two
20 um bands in the die margin, which the keep-out cuts. Three straps of each
rail run on to the north and south die edges as taps (VDD at x = 450, 1,530 and
2,610 um, VSS at 390, 1,470 and 2,550 um). The pair next to the keep-out is
widened to 30 um over its whole length, because the current of the south-west
corner crowds into it. Side by side, TopMetal2 lines keep at least 30 um apart.
The SRAMs get the same Metal5 grid as in the lane.

The strap widths above are first choices. They are to be sized from the
measured currents against the limits on static drop and current density.

Scan chains
~~~~~~~~~~~

Scan flops replace plain flops after the floorplan and before the power grid.
A flop that reads the output of a flop on the same clock net, through wires and
buffers only, follows it in a shift register and stays plain, so each delay
line column needs a scan flop at its head only. After global placement the
columns are ordered by clock, then in a serpentine of 50 um bands, and cut into
chains of nearly equal length.

=========  ========================  ==================================  ==========
Level      Chains                    Length                              Lockups
=========  ========================  ==================================  ==========
lane       ``scan_in[3:0]`` to       2,408 to 2,425 flops                none
           ``scan_out[3:0]``
top        ``test_scan_in[7:4]`` to  1,636 to 1,637 flops                none
           ``test_scan_out[7:4]``
=========  ========================  ==================================  ==========

Every lane port register is a boundary cell on the lane's chains, and the four
lanes are one block, so their chains are identical. At the top, the wrapper
serial port, the test sequencer, the test reset synchronizer, the compare
enable synchronizer and the scan compare flags stay off the chains, because
they hold the test mode and run during shift. The SRAM read registers also stay
plain flops off the chains at both levels (see below). At both levels an AND
gate holds each scan input constant outside shift (with the scan enable), and
another holds each scan output low (with the scan enable, and at the top also
with the test mode). The scan enable is held at 0 in func and memory BIST, so
the tester's 16 ns port budgets stay off functional paths. A chain never ends
on the first stage of a synchronizer. Where a chain changes clock, a
``sg13g2_dllrq_1`` lockup latch with its reset tied high is clocked by the
launching clock. The scan enable reaches every scan flop through a tree of
buffers, each driving at most eight loads. Timing repair leaves that tree and
the port gates as they were built, because the enable is constant in func and
repair would otherwise strip them.

Placement timing
~~~~~~~~~~~~~~~~

Both levels are judged at placement at the slow corner (1.08 V, 125 C) with
ideal clocks, 5% on-chip variation and the clock uncertainty of the
constraints (0.19 ns for setup, 0.05 ns for hold).

Every SRAM's read data goes straight into a register of its wrapper. The SRAMs
deliver their data late (5.54 ns after the clock on ``B_DOUT`` of the two-port
256x32), which leaves under 0.7 ns for the wrapper's test mode mux and the
register's setup. After global placement, each such register and the cells
between it and its ``DOUT`` pin are therefore moved to the first rows in front
of that pin, and detailed placement legalizes them there. The registers are
found by tracing the ``DOUT`` pins through buffers and at most two gates, so no
instance name is listed. They are not swapped for scan flops, whose larger
setup time the path cannot afford, and in scan their data pins see the
write data.

Placement runs the following repairs, in order:

#. port buffering and global placement,
#. the move of the SRAM read registers and the scan stitch,
#. design rule repair (slew, capacitance and fanout),
#. detailed placement,
#. setup repair, followed by a second legalization.

Hold is repaired after the clock tree, except for the few SRAM data inputs
that setup repair pads on the way.

Synthesis aims 0.4 ns below the clock period (6.01 ns for 6.41 ns), because it
spends all spare time on area and placement adds time that its estimate does
not hold. The margin is the sum of what placement adds to a path between
registers, taken at the 5% late derate:

=============================================  ==========
Addition                                       Time
=============================================  ==========
scan flop in place of a plain flop (setup)     0.18 ns
wires beyond the synthesis estimate            0.20 ns
late derate of 5% on both                      0.02 ns
margin                                         0.40 ns
=============================================  ==========

With the RTL at the time of writing, the margin cost 0.6% of cell area in the
lane (932,020 to 937,787 um2, macros included) and 0.1% at the top
(5,455,823 to 5,461,417 um2, lanes and macros included).

=====================================  ===============  ===============
Figure at placement                    Lane             Top
=====================================  ===============  ===============
setup WNS                              0.341 ns         0.294 ns
setup TNS                              0                0
hold WNS (before the clock tree)       -0.113 ns        -0.526 ns
cells                                  45,293           65,793
flops                                  9,988            7,978
cell area                              854,769 um2      1,023,581 um2
worst SRAM read path                   0.341 ns         0.294 ns
=====================================  ===============  ===============

The SRAM read paths are the worst at both levels. Their slack is set by the
SRAM's access time and cannot grow much further in layout.

Clock trees and routing
~~~~~~~~~~~~~~~~~~~~~~~

Each level is taken from placement to GDS in stages, and every stage saves its
database and a DEF in the level's build folder (``cts``, ``grt``, ``route``
and ``final``), so a change restarts from the stage that it touches. The lane
is routed first. Its timing views are then written from the routed lane, one
session for each corner (slow, typical, fast), from the lane's SDC without the
``set_driving_cell`` line, and the top is synthesized, placed and routed
against them.

=====================  ==========================================================
Target                 Result
=====================  ==========================================================
``make route-lane``    lane clock tree, global and detailed routing, fill, report
``make abstract-lane`` lane LEF and Liberty views from the routed lane
``make route-top``     the same for the top, against the routed lane's views
``make route``         both levels
``make gds-lane``      ``build/acq_lane/final.gds``
``make gds-top``       ``build/acq_top/final.gds``, with the lane and SRAM layouts
=====================  ==========================================================

Clock trees
^^^^^^^^^^^

The clock tree drives at most eight sinks from each buffer (Liberty's fanout
limit binds clock nets too), with buffers about every 100 to 150 um along the
trunk. The SRAM clock pins hang on leaves of the register
tree, not on a tree of their own. Once the tree stands, the constraints are
read again with ``clock_tree_built`` set, because the port budgets count from
the registers' mean clock arrival, and only then are setup and hold repaired at
the slow and fast corners together and the cells legalized.

At the top, ``clk`` reaches each lane's clock pin through the lane clock
gates. Every net from the port to a lane clock pin is routed with a rule of
twice the minimum width and spacing (``clock_trunk``). The tree builder's own
rules are turned off at the top: since the lanes fill most of the core, it
would put a wide rule on every level of the tree, and the spine has no room
for that. The top's tree is balanced against the lanes' insertion delay, which
the lanes' timing views give as their clock tree path (1.40 ns slow, 0.61 ns
fast). Its skew is bounded to 0.25 ns, since unbounded the tree builder spread
the register arrivals over 0.76 ns to help data paths. ``tck`` gets a tree of
its own.

Hold is repaired to a margin of 0.03 ns at the registers, and 0.1 ns at the SRAM
clock pins, which get 0.12 ns of hold uncertainty in place of the clock's
0.05 ns during repair only. A margin of 0.1 ns everywhere took 7,375 delay
cells in the lane (5.7% of cell area), nearly all on the shift-register
columns, against 184 with the split.

Routing
^^^^^^^

Signals route on Metal2 to TopMetal1 at both levels, with Metal1 for pin
access only. TopMetal2 carries supply alone, at the top. Routing tracks follow
the cell grid (0.48 um in x and 0.42 um in y on Metal1 to Metal5). Placement
keeps 30% of every layer in reserve for global routing, while global routing
itself keeps 30% of Metal2 and 15% of the layers above, because the top's spine
carries all of its east-west wiring between macro walls.

The lanes' views carry antenna figures, but the lane's gates behind its pins
are not seen by the top's repair. An ``sg13g2_antennanp`` diode is therefore
placed beside each lane input and beside each gate that a lane output drives,
before global routing (about 1,100 diodes). Antennas are then repaired after global
routing and again after detailed routing. Timing is repaired once more on the
extracted routes, and the router mends its last markers. Fill cells are
placed after routing, without decap cells, which break Metal1 spacing.

The stream merges the SRAM layouts (and at the top the routed lane), and copies
every pin shape of the level's top cell onto the drawing datatype of its metal
(10/2 onto 10/0 for Metal2), so that a wire of the level above meets metal at
each pin. Labels stand on the text datatype (25).

The lane after routing, from the flow's own reports on extracted wires, with
5% on-chip variation and the constraints' clock uncertainty:

=====================================  ===============  ===============
Figure                                 Slow corner      Fast corner
=====================================  ===============  ===============
setup WNS                              0.166 ns         2.742 ns
hold WNS                               0.144 ns         0.032 ns
setup and hold TNS                     0                0
clock insertion (register mean)        1.35 ns          0.58 ns
clock skew (registers)                 0.149 ns         0.052 ns
cells (no fill)                        47,275           
utilization                            61.1%            
router markers, antenna violations     0, 0             
=====================================  ===============  ===============

Supply taps
^^^^^^^^^^^

The top is fed at the ends of its six TopMetal2 taps on each rail, three on the
north edge and three on the south edge. These are the feed points of the static
drop analysis.

=====  ==========  ================================  ====================
Rail   Layer       x (um)                            y (um)
=====  ==========  ================================  ====================
VDD    TopMetal2   450, 1,530, 2,610                 1 and 3,324.92
VSS    TopMetal2   390, 1,470, 2,550                 1 and 3,324.92
=====  ==========  ================================  ====================

Checks
~~~~~~

``scripts/check_floorplan.py`` reads the placed DEF of each level and fails on
any miss of the rules below. ``make check-floorplan`` builds both levels up to
placement and runs it.

* Each outline is near-square (aspect 0.8 to 1.25) and every instance is placed.
* Utilization lies within 3 points of 62%, in the lane and in the top's region.
* The die area is within the limit of the top's limits file.
* Signal routing ends on TopMetal1 at both levels, the lane has no TopMetal2,
  and its supply pins are on TopMetal1.
* Every SRAM faces at least 80 um of open rows with its pin edge.
* Two lanes lie above the spine in R0 and two below in MX, the channels are at
  most 40 um, the south row is shifted east by at least 360 um, and no SRAM
  stands within 20 um of a lane's pin edge.
* The keep-out holds no instance, supply wire, pin or row, and is blocked for
  placement and on every metal and via layer.
* Each port family lies on its edge, at spine height on the west and east.
* Every scan chain runs from its scan input to its scan output, through
  buffers, pairs of inverters and the port gates only. No chain ends on a
  synchronizer's first stage, all scan flops are on chains, the chains differ
  by at most 5%, and the scan enable tree reaches every scan flop with a
  fanout of eight at most.
* Every SRAM read register is a plain flop within 40 um of its macro.
