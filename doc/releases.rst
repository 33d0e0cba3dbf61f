Sunward-ACQ release notes
=========================

Each release is one commit, and its record in runs/ gives the run that
declared it. Every release stays buildable from its commit.

=======  =======  ====================  ==========================================
Release  Commit   Record                State at release
=======  =======  ====================  ==========================================
1.6      67ace8c  "Release 1.6 run"     lane SIGNOFF PASS, top SIGNOFF OPEN on the
                                        die area alone, with the kit's extra rules;
                                        flat timing open in shift
1.5      4ba0591  "Release 1.5 run"     lane SIGNOFF PASS, top SIGNOFF OPEN on the
                                        die area alone, flat timing open in shift
1.4      9c2d8f3  "Release 1.4 run"     lane SIGNOFF PASS, top SIGNOFF OPEN on the
                                        die area alone, flat timing open
1.3      1e320aa  "Release 1.3 run"     lane SIGNOFF PASS, top SIGNOFF OPEN on the
                                        die area alone
1.2      209420e  "Release 1.2 run"     lane SIGNOFF PASS, top SIGNOFF OPEN on the
                                        die area alone
1.1      3f6ad15  "Release 1.1 run"     lane SIGNOFF PASS, top SIGNOFF OPEN on the
                                        die area alone
1.0      3e2996a  "Release 1.0 run"     lane SIGNOFF PASS, top SIGNOFF OPEN on the
                                        die area alone
=======  =======  ====================  ==========================================

Release 1.6
-----------

Release 1.6 is commit 67ace8c. It changes only the top's supply metal, for the
kit's slit rule Slt.c: no TopMetal1 or TopMetal2 over 30 um wide unless it is
slit. The top's GDS of release 1.5 broke it on the 55 um TopMetal2 straps and
the 40 um TopMetal1 VSS bands; the rule sits in the kit's extra rule deck
(sg13g2_maximal), which the top's sign-off of release 1.5 left out. The top's
sign-off now runs that deck as well. The RTL, the lane, the ports, the outline,
the pin places, the top's placement and its routes are those of release 1.5.
The final stage of the top, on the routed database:

* splits each 55 um TopMetal2 strap into two 25 um lines 5 um apart and cuts
  the TopVia2 arrays under them to match; each supply tap is now a pair of
  lines with a pin at each end of each line, four pins a tap (see the
  integration guide, Supply taps);
* puts a row of gaps, bridged by 8 um links, between each VSS ring side and
  the part widened into the margin along the north and south edges;
* cuts the south VDD bus 5 um clear of the VDD lines and stands each piece on
  TopVia2 arrays of its own over the ring;
* lays 13 Metal5 bands of 3 um and 40 of 1 um on the VSS rails west of the
  south-west lane, between the VSS straps at 150 and 390 um, in free space.

The top's whole run ended SIGNOFF OPEN on the die area alone, with the DRC
check passing on both of the kit's decks. The lane's whole run is that of its
build, which is release 1.5's (record "Release 1.6 run").

Release 1.5
-----------

Release 1.5 is commit 4ba0591. ``make signoff SIGNOFF_ARGS=--record`` ran from
a clean clone beside the locked limits and benches: it built both levels and
ran the lane's whole run at c02cb5a, and the top was then built again in the
same clone at 4ba0591, whose build inputs differ only in the top's routed ECO,
and its
whole run and every project check ran there (record "Release 1.5 run"). The
summary ended with 11 PASS, 3 OPEN and 0 FAIL. ``make views``, ``make
power-reports``, ``make clock-groups`` and ``make correlation`` were not run on
release 1.5.

Release 1.5 mends two faults of release 1.4 at the top, takes the command
parser's decodes off the command port's inputs, and keeps the ports,
outline, pins and supply taps. The locked benches pass unchanged. What a user
sees changed:

* A start that comes while the band mean still holds the stopped dwell's last
  sums no longer leaves that dwell's last symbol notched with an older
  threshold: of the thresholds still owed at the start's clear, the last is
  dropped and the one before it returns on time, without setting status bit 3.
* With two branches, a dwell that finishes while the report held through a dump
  is still being written waits beside it and is reported, and is dropped and
  counted only if the held report stalls for room meanwhile.
* The command port's outcomes and cycles are those of release 1.4 (proven for
  20 cycles after a reset with every input free, ``make equiv-parser``); the
  parser now decides each word from registered field checks in the cycle after
  the port offers or takes it, and forms ``cmd_tready`` from registers alone.
* The interface and the specification state the release 1.4 behaviours that
  were not written down: which words the command port does not take while a
  command waits, the entry cycles of reports, dwell numbering, the status
  report's counts, the dump's reach and length, and the wrapper's bypass timing.

The flow keeps each spine SRAM's clock lead under its own clock root, repairs
setup and pads hold on the paths that scan shift alone times, prices area low in
the top's routed repairs, pads hold at the end only where it misses, repairs
setup once more after the last hold repair, and strengthens the leaf buffers of
the port registers clocked late.

The lane passes its whole sign-off and the top fails only on its die area, as
before. The command port's inputs read +0.108 ns of setup at the top's sign-off
and +0.073 ns in flat timing (release 1.4: +0.085 and -0.046 ns), above the
project's margin but below release 1.3's worst figures, because the parser's
place, 1.3 to 2 mm from its port, still decides them. Flat timing misses setup
in shift only, from the scan enable into the lanes' chain outputs (-1.605 ns
from port to port), which stands open in the pending list.

Release 1.4
-----------

Release 1.4 is commit 9c2d8f3. ``make signoff SIGNOFF_ARGS=--record`` ran from
a clean clone beside the locked limits and benches, its build at 1a6d763 and its
whole runs at c0f07f5, and its project checks ran at 9c2d8f3 (record "Release
1.4 run"); the commits between change only the top's sign-off configuration and
the pending list. ``make views``, ``make power-reports``, ``make clock-groups``
and ``make correlation`` were not run on release 1.4.

Release 1.4 mends faults of release 1.3 at the top's ports and in its test
logic, and keeps the ports, outline, pins and supply taps. The locked benches
pass unchanged. What a user sees changed is in the interface and the
specification:

* The command port takes no word that cannot act yet, so a start, stop,
  register access, status or dump that the port has taken never waits behind
  a swap, a dump, a code word or a report that waits. While such a wait can
  arise the port takes one word every two cycles, so a code load with
  acquisition stopped takes about two cycles a word.
* A stop after one that discarded a symbol at its beat 0 ends acquisition at
  once, and a start during the stopped symbol's last beats begins acquisition.
  Status bit 0 shows whether acquisition runs.
* A dwell's smoothed-power half moves only when a dwell finishes, so a dump of
  the last finished dwell is intact after abandoned dwells, and the dump's
  status bit 0 is set only by a dwell that writes the dumped half.
* Status bit 3 is set only by a threshold of a symbol taken after the start.
* The dwell report that waits behind a dump waits for room however slowly the
  host reads.
* A change between bypass codes never resets the core, even with the
  instruction's bits reaching ``clk`` one edge apart.
* The scan enable is timed in shift from its port to every scan enable pin,
  and its tree hangs behind one buffer at the port.

The flow clocks the spine SRAMs ahead of their read registers right after the
clock tree, before hold repair, which the release 1.4 netlist needed to route
and meet timing.

The lane passes its whole sign-off and the top fails only on its die area, as
before. Flat timing misses setup on two paths that the levels' own runs meet:
the command port into ``cmd_ready`` (-0.046 ns), because flat timing counts the
port budgets from a later reference than the top's, and the scan enable into
the lanes' chain outputs in shift (-3.949 ns from port to port). Both stand
open in the pending list.

Release 1.3
-----------

Release 1.3 is commit 1e320aa. One ``make signoff SIGNOFF_ARGS=--record`` ran
from a clean clone of that commit, beside the locked limits and benches
(record "Release 1.3 run"), and ``signoff run --release`` ran on each level of
the same build, with ``make views``, ``make power-reports``, ``make
power-breakdown``, ``make placement-pictures``, ``make clock-groups``, ``make
correlation`` and ``make congestion-report``.

Release 1.3 keeps the ports, outline, pins and function of release 1.2. Its
RTL writes eight of the design's own checks as concurrent assertions, which
leaves the synthesized netlists as they were, and the top bench now passes
from every random start. What changed is the layout flow and the lane grid:

* Every stage of the top's flow estimates each corner at sign-off's
  capacitance, and the routed ECO extracts the layout with sign-off's own
  extractor, so that repairs fall on the nets that sign-off finds slow (record
  "Flow parasitics at sign-off's corners").
* The limits are repaired with the mode's constants lifted at placement,
  after the tree and in rounds after routing, setup and hold are repaired
  again on the routed wires, and the slow side inputs of the worst paths get a
  buffer of their own after the tree.
* Each spine SRAM's clock lead evens its own read and write slack, between
  0.2 and 0.5 ns.
* The ``tck`` registers stand where placement puts them, and global routing
  ends with no gcell edge short of tracks (20 in release 1.2).
* The lane has six TopMetal1 straps more, and its VSS drop at 1.25 times peak
  halves (record "Lane rails past the last strap").

The top gains 0.029 ns of setup at sign-off (+0.132 ns) and keeps its hold
(+0.090 ns), and a build with the placer's seed at 2 passes the top's timing,
limit, clock, routing and antenna checks. Placer seed 3 and a packed report
FIFO store do not route, the flow still reads the SRAM read paths up to
0.13 ns better than sign-off, and the lane loses 0.113 ns of setup
(+0.122 ns) with its new placement. These stand open, with the die area, the
``clk`` skew and the port registers' skew (0.365 ns against 0.25 ns aimed).

Release 1.2
-----------

Release 1.2 is commit 209420e. One ``make signoff SIGNOFF_ARGS=--record`` ran
from a clean clone of that commit, beside the locked limits and benches so
that sign-off's lock check compared them (record "Release 1.2 run"), and
``signoff run --release`` ran on each level of the same build, with ``make
views``, ``make power-reports``, ``make placement-pictures``, ``make
power-breakdown``, ``make clock-groups``, ``make correlation`` and ``make
congestion-report``.

Release 1.2 keeps the RTL, the outline and the ports of release 1.1. The
locked benches pass unchanged, with 398 cycles of latency and a symbol every
155 cycles. What changes is how the layout is built and judged.

* Every stage of the flow reads the cut layers at the technology LEF's
  resistance, as sign-off's extraction does, and the rule that buffered every
  net into an SRAM with over 500 ohm of wire is gone. The flow's slews agree
  with sign-off's to 0.026 ns (``make correlation``).
* The routed ECO clears the markers of each of its reroutes before it extracts
  again, gives the register clock pins at the end of an overlong clock wire a
  buffer of their own, and repairs the limits of nets that the functional
  mode's case analysis holds constant. The release build routes with 0
  markers, and so do a build with another placement seed and one with the
  report FIFO's store declared as a packed array, which left 107 in release
  1.1, though both of those miss timing at sign-off.
* The core reset's distribution is stated in the specification and reported by
  flat timing in every mode. Every recovery check has at least +2.605 ns and
  every removal check at least +0.228 ns. Release 1.1's records had given its
  flat timing's worst setup to the reset's recovery at ``lane_rst[3]`` by a
  misreading, and the release 1.1 record is corrected.
* Gate benches of both levels check each lane clock gate against the
  specification's schedule and catch the nine gate-enable mutants of release
  1.1 (record "Gate-enable mutants"). Extra benches do not count under the
  release bars, where the scores stay those of the design's own benches.
* The cause of the ``clk`` tree's spread after routing is found: tree nets
  across the spine's SRAM rows, which global routing sends round the stack.
  Trials of a designed structure did not keep their gain through the tree
  builder, and the flow keeps the stock tree (record "Clock trees by design").

State at release
~~~~~~~~~~~~~~~~

* The lane is signed off, with SIGNOFF PASS in the whole run and SIGNOFF PASS
  under the release bars.
* The top is not signed off. Its whole run ends in SIGNOFF OPEN. Every check
  passes, the lock, RTL, DRC and LVS checks among them, except the goal of
  7 mm2 of die area, which the top misses at 10.617 mm2 (pending row
  ``acq_top:goals:die_area_um2``). Under the release bars, where nothing may
  stay open, that goal fails the top's run. This is where releases 1.0 and 1.1
  stood.
* The project's checks pass, except that the floorplan check lists the die area
  as open (``floorplan_die_area``). ``make signoff`` ended with 12 PASS, 2 OPEN
  and 0 FAIL in 97 minutes. ``make views`` builds every view of both levels,
  and its comparison with flat timing passes at every corner.
* The block's peak power is 532.7 mW (535.5 mW in release 1.1), within the
  target of at most 540 mW. The top keeps the project's margins with +0.103 ns
  of setup and +0.090 ns of hold at sign-off, and +0.103 ns and +0.047 ns in
  flat timing.

The power at peak by part is given in the integration guide (section Power),
and the clock tree's insertion and skew in its section Clocks.

Findings that stand
~~~~~~~~~~~~~~~~~~~

* Mutants: at the top, mutant 108 (the BIST read enable, review item S-4) and
  mutant 31 (bit 7 of a capture bank's write data held low during a read,
  review item S-2) survive, and mutant 25 is set aside by sign-off's own
  analysis. The gate benches catch the nine gate-enable mutants of release 1.1
  (review item G-6), but they are extra benches. Under the release bars the
  scores stay those of the design's own benches: 90% and 85% (control) in the
  lane and 93.3% and 80% at the top.
* Sampled compare points: sign-off's RTL comparison leaves 493 of 30,719
  compare points of the lane and 907 of 27,168 of the top to random cycles.
  The level equivalence jobs prove outputs and macro pins only. ``make
  equivalence-cones`` proves every sampled product, square and sum register,
  and the scan multiplexers stay unproven (record "Register cones of release
  1.0").
* Views and hold: the views carry each clock pin's insertion, the test die is
  clocked at it, and hold arcs are compared with flat timing (record "Views
  with hold arcs"). On release 1.2 every arc lies within 0.019 ns of flat
  timing, and the test die reads +0.091 ns of setup at ``rpt_tdata[18]`` at
  the slow corner. The test die times its ports from the middle of the view's
  ``clk`` range and loads them with its own wire, which the top's sign-off
  does not see. The read-back does not judge that figure, and the integration
  guide names the reference register's clock arrival at each corner.
* The mutant proof runs on ``smtbmc z3``, with its bad tasks failing.

Open items
~~~~~~~~~~

Open items of release 1.2 are listed below, each with its cause. The pending
rows stand in signoff/pending with their figures.

* The die area, as in release 1.0 (pending rows ``floorplan_die_area`` and
  ``acq_top:goals:die_area_um2``).
* The skew among the top's ``clk`` registers is 0.684 ns at the slow corner
  against the 0.30 ns aimed at (0.588 ns in release 1.1), and grows from
  0.158 ns at the clock tree stage, against at most 0.10 ns of growth aimed
  at. The cause is the tree nets that cross the spine's SRAM rows, which global
  routing sends round the stack at up to nine times their length. Of the
  attempts, a structure with one tap for each channel between SRAM rows nearly
  halved the growth at global routing, but the tree builder padded it to
  4.3 ns of insertion and the build missed setup at sign-off. Strong cells
  only, clock layers and a clock routing pass did not help (record "Clock
  trees by design", trials on release 1.2). The port registers' skew is
  0.290 ns against the 0.25 ns aimed at (0.410 ns in release 1.1), within
  sign-off's 0.5 ns.
* Global routing still leaves about 20 gcell edges short of tracks in every
  build, against none aimed at. The most crowded window lies at the capture
  stack's south-west corner, where the ``tck`` registers' nets meet the lane
  code buses (record "Congestion of the top"). Leaving those registers where
  placement puts them takes about a third off the overflow but raises their
  insertion to about 1.02 ns, over the 1 ns aimed at, so it was not done.
* The routed ECO now clears every marker on the release build and on two
  builds changed at placement (another placement seed, the report FIFO's
  store as a packed array), but a trial with the lane reset registers moved
  did not route (record "Release 1.2 run", section Routing). The two changed
  builds also fail sign-off's slack check (-0.165 and -0.174 ns) and its
  electrical check (a scan enable buffer's input slew, and 1.169 ns of slew at
  two capture banks' BIST address pins against 0.595 ns). The top therefore
  closes timing on its release placement but not yet on a changed one.
* The hook after detailed placement still estimates with the platform's via
  figure, since that step sources the platform's script itself. On the same
  placement the LEF's figure moved the estimated worst slack by 0.0002 ns
  (record "Release 1.2 run", section Vias at every stage).
* The top's RTL from a random start stops at its first clock edge on one of
  the design's own assertions in 6 of 12 starts, as the top bench does.
  Sign-off runs the RTL from zeros (record "Gate-enable mutants").
* How the lane's drop analysis joins the cell pins that sit past the last
  strap on one east-edge rail was not established (record "Release 1.1 run").

Release 1.1
-----------

Release 1.1 is commit 3f6ad15 (record "Release 1.1 run"). It was first
declared at commit 9d839d6, with the stock tree on the test clock. Commit
3f6ad15 adds the test clock's structure, and its own run replaces that
declaration (the figures that moved are in the record, section First
declaration).

Release 1.1 takes power off the peak without changing what the block does. The
locked benches pass unchanged, with 398 cycles of latency and a symbol every
155 cycles. Clock gates hold each 8-word segment of the lanes' transform delay
lines on the cycles when every word it would load was written in an input gap,
stop the lanes' twiddle, code multiply and excision pipelines once their last
live sample has left, and clock the top's rarely loaded register groups (the
report FIFO, report packet and slots, dump words, band mean, sequencer and
parser queue) only when they load (record "Release 1.1 power", review items
G-1 to G-6). The block's peak power is 535.5 mW against 599.7 mW in release
1.0. The wrapper's ``tck`` registers are placed beside the ``tck`` pin, and
their tree is built from strong buffers (record "Clock trees by design",
trial C).

Release 1.0
-----------

Release 1.0 is commit 3e2996a (record "Release 1.0 run"), built after the
changes of the record "Closure of the top, fourth round". The lane signed off,
and the top ended in SIGNOFF OPEN on its die-area goal alone, which failed its
run under the release bars.

RTL freeze
----------

The RTL was frozen at commit f1c69aa. Two changes followed, each with its
reason from a report. The memory BIST bus is registered once more beside the
lanes and the accumulation banks (sign-off setup of the closure trials, record
"Closure of the top"), and each lane's reset copies are set at once by
``lane_rst`` (the gate-level run from a random start, review item S-3). The
latency is unchanged (398 cycles, spread 0). The lane's outline at the freeze,
1,280.16 x 1,334.34 um (1.708 mm2), is its area goal. The top is now
3,080.16 x 3,446.88 um (10.617 mm2), see review item P-3.
