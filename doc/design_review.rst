Sunward-ACQ design review
=========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second review of the plan added the cases
R-1 to R-5. Each finding below holds for the plan as first written, and the
specification carries its fix. S-1 and S-3 come from the top's sign-off runs,
S-2 from its mutant check and S-4 from the mutant checks of the release 1.0
run, rather than from a review. P-1 to P-3 are changes to
the plan's limits and floorplan after the first full pass. Severity is one of: blocks sign-off, breaks
function, costs margin.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Each 128-point SDF transform holds 127 complex words in flops. A lane
       with one forward and two inverse transforms needs 1.4 to 2.0 mm2, and
       two branches push the die to 8 to 11 mm2 against 7.
     - blocks sign-off
     - The first synthesis counts cells and area at both branch counts, and the
       larger count that fits 7 mm2 at 62% is taken. Word widths are fixed from
       the model's correlation SNR. The code memory's width follows the branch
       count.
     - First-synthesis size table in the specification; floorplan check in CI.
       Open: the die is 10.442 mm2 at 62% (run Sign-off of the top)
   * - DR-2
     - Four rows of accumulation banks take 548 um of a 650 um spine, leaving
       102 um for two pin channels of 744 pins each, and two lanes face the
       backs of SRAM rows, where Metal1 to Metal4 are blocked.
     - blocks sign-off
     - The spine height is derived from the SRAM stack with pin channels of at
       least 80 um, the recombine logic, and a row strip along each lane edge.
     - Top routed clean with a 601.02 um spine and 80 um strips along the
       lane edges (run Sign-off of the top); floorplan check in CI
   * - DR-3
     - Pipelines that step on valid samples or a lane clock gated between
       symbols add each 27-cycle gap to the latency, close the gap at
       excision, strand the last symbol of a burst, and never drain code
       writes queued with no samples flowing.
     - breaks function
     - Every stage advances on every cycle while acquisition is enabled, and
       counters start from the delayed first-sample strobe. Clock gates stay
       open in reset, until the last lag is written, while work is pending and
       in test.
     - Latency figures of every top run (398 cycles, no spread); end_of_burst
       case
   * - DR-4
     - A dwell boundary taken as one event at capture puts the dwell's last
       symbol into the next dwell's half with the new code.
     - breaks function
     - A tag travels with each symbol's first-sample strobe and every stage
       switches as it passes.
     - dwell_boundary case
   * - DR-5
     - After reset the first symbol reads a never-written smoothed-power half,
       and the first threshold is undefined.
     - breaks function
     - The first symbol after a reset or start writes without reading, and
       nothing is notched until the first threshold returns.
     - jammer_after_reset case; gate-level runs from random starts
   * - DR-6
     - Broadcast scan compare flags every pattern on a good die, because lane
       inputs and SRAM outputs differ per lane in capture.
     - breaks function
     - Boundary cells on every lane port, SRAMs off in scan with their output
       registers capturing the write data, and a compare enable set after the
       first load.
     - Boundary cells in the lane bench's test run; scan simulation of every
       chain on the routed netlists of both levels, with the compare flags
       (``make netsim-scan``)
   * - DR-7
     - A synchronized BIST select can switch on an access cycle, the wrapper
       reset alone drops the select in mid-BIST, and BIST status crosses
       clocks unsynchronized.
     - breaks function
     - A sequencer applies instruction changes with the core in reset and every
       macro enable low around the switch. Status is synchronized into ``tck``.
     - test_modes and memory_bist cases, lane_bist run; BIST on the routed
       netlists with every SRAM, clean and with a fault in a lane and a top
       macro (``make netsim-bist``)
   * - DR-8
     - With one-symbol dwells a swap accepted while code words are queued takes
       effect before they drain.
     - breaks function
     - The swap applies at the first dwell boundary with every lane's write
       credit returned.
     - swap_after_load case
   * - DR-9
     - SRAM clock-to-output leaves about 0.4 ns of the period, so any gate
       before the capturing register or a remote BIST compare fails.
     - costs margin
     - Every ``DOUT`` goes straight into a register in its wrapper, and BIST
       compares are local.
     - Sign-off timing of the routed levels, where the worst path of the lane
       and of the top's flow report is an SRAM read (run Sign-off of the top)
   * - R-1
     - A swap sent before the start command held ``cmd_tready`` low until a
       dwell boundary that never comes, so the usual load, swap, start order
       hangs the command port.
     - breaks function
     - A swap applies at once when acquisition is stopped and drained. While it
       is pending, only code writes and swaps stall.
     - swap_after_load case
   * - R-2
     - A register write shortly after a dwell boundary landed in a set that an
       earlier dwell's search still used, or reached later stages one dwell
       early.
     - breaks function
     - Writes are staged, and a dwell's first tag commits them into the set
       that no stage or search still uses.
     - dwell_boundary case
   * - R-3
     - Nothing marked a symbol's first beat, so a start in mid-symbol rotated
       every reported lag and could read a capture group before it was
       written.
     - breaks function
     - ``smp_tlast`` marks beat 127, and capture discards beats until it has
       passed after a reset or start.
     - midsymbol_start case
   * - R-4
     - The first-path window was undefined where it crosses lag 0, so a path
       at lag 509 before a peak at lag 3 was missed.
     - breaks function
     - The window is taken modulo 512, and the first path is the qualifying lag
       with the largest distance before the peak.
     - wrap_window case
   * - R-5
     - A report FIFO that fills in mid-packet cut reports and lost ``tlast``,
       and a spectrum dump could mix two dwells without notice.
     - breaks function
     - Short reports are admitted only whole, dumps wait for space, and a dump
       ends with a status word that flags a dwell boundary during it.
     - fifo_full case
   * - S-1
     - The planned top grid (16 um TopMetal2 straps, 20 um TopMetal1 edge
       buses, six taps per rail) dropped 2.86% on VDD and 3.17% on VSS at
       peak against the top's share of 0.8%.
     - blocks sign-off
     - The straps are 40 um wide (1.78% and 1.59%). Open: a grid with
       edge-to-edge tap straps and edge buses for each rail reached 0.91% and
       1.05% in trial layouts, which missed setup at sign-off.
     - Records "Sign-off of the top", "Sign-off of the top with 40 um
       straps" and "Closure of the top"; ``make check-ir check-em``
   * - S-2
     - The top's mutant check left three mutants that no bench run caught. The
       code macro's enable in lane 0, kept on through the quiet window, shows
       only when a code word reaches its lane in the first cycle of an
       instruction change, and the specification did not say whether that
       word is written. The accumulation clock gate's test pin held low, and
       bit 7 of a capture bank's write data held low during a read, showed at
       no port. The sign-off's own analysis left the first of these two a
       survivor and set the second aside without proof.
     - costs margin
     - The interface gives the fate of a code load cut by an instruction
       change, and the test_modes case cuts one so that its last word, for
       lane 0, falls in that cycle. A proof from a core reset, with the
       datapath and the wrapper port left free, shows that the mutated pins
       of the other two take the same effective value in every reachable
       state, so no port can see them.
     - test_modes case; ``make formal-mutants``, which also fails on a
       clock gate and a write data mutant that do show
   * - S-3
     - From one of the random start states of the top's gate-level run, a
       lane's dump credit check fired at the first clock edge. The lane's reset
       copies were plain registers loaded from ``lane_rst`` at an edge, so a
       lane ran one edge on its start state while the core reset was asserted.
     - blocks sign-off
     - ``lane_rst`` sets the copies at once, and they clear at the first edge
       after it falls, which keeps the release cycle. The lane's checks are
       also qualified by ``lane_rst``, and the copies stay off the lane's scan
       chains.
     - Sign-off gate-level runs of both levels; ``make netsim-reset
       netsim-starts netsim-faults`` (lane_reset and top_reset_cross benches)
   * - S-4
     - The mutant checks of the release 1.0 run left two control mutants in the
       lane and three in the top. The lane's tag register between the forward
       transform and the code multiply, loading on every cycle, shows only
       when a symbol's ``in_first`` comes 137 to 141 cycles after the previous
       one, and the top always leaves 155. The lane's smoothed-power memory
       with ``quiet`` lost from its BIST read enable shows only on a BIST read
       while ``quiet`` is high, which the lane bench never drives. In the top,
       the dwell report slot loading its symbol count on every cycle shows
       only when a dwell report waits behind a dump, and no case has one,
       because the model does not time dumps under traffic. The dump
       sequencer's request counter, cleared in IDLE without a start, shows at
       no port. The sign-off's own analysis left it a survivor in the release
       1.0 run, and in later runs set it aside without proof once and proved
       it twice. The BIST controller's read enable, issued only with its
       start, drops every BIST read and compare, which shows only on a faulty
       memory.
     - costs margin
     - The interface gives the lane's closest symbol spacing, the memories
       under ``quiet`` and the fate of a dwell that finishes during a dump. The
       lane_close_symbols case steps the spacing from 137 to 144 cycles, the
       lane's test-control bench reads under ``quiet``, and a top bench dumps
       while one-symbol dwells keep finishing and then lengthens them. A proof
       over the dump sequencer with free inputs, from a reset, shows that the
       counter equals its mutated copy in every state but IDLE, where it is not
       read. The BIST read enable stands, because the sign-off benches run
       fault-free memory models and cannot reach into the design. The march
       unit bench, which checks every BIST bus operation against a reference
       sequence, fails on it with 3,186 errors.
     - lane_close_symbols case; the lane's test-control and the top's dump
       benches, which count only outside a release run; ``make
       formal-mutants``, which also fails on a counter cleared in READ; ``make
       test-access-march``; record "Mutant survivors of release 1.0"
   * - P-1
     - The plan gave the lane and the top an equal share of the static drop
       (0.8% each at peak). The lane used a fifth of its share (0.159%) while
       the top missed its own (1.78% on VDD).
     - costs margin
     - The drop is shared as 0.4% inside a lane and 1.2% at the top at peak
       (0.5% and 1.5% at 1.25 times peak), still 2% in all. The project's
       drop check takes each level's share from its limits file.
     - Record "Sign-off of the lane"; ``make check-ir``
   * - P-2
     - The die area of 7 mm2 is not met at 62% utilization. The branch count
       was cut from two to one and the transform words to 15 bits, and the
       die is still 10.442 mm2, 10.698 mm2 after P-3 and 10.617 mm2 with the
       narrower strips along the lane edges (the cells and SRAMs alone need
       8.56 mm2 at 62%).
     - blocks sign-off
     - Open. The lane's outline at RTL freeze is the lane's area goal, and
       the top keeps the 7 mm2 goal, which stays on the pending list with its
       figure.
     - Record "Sign-off of the top with 40 um straps"; ``make
       check-floorplan``
   * - P-3
     - The plan's spine left 80 um between each facing pair of capture banks.
       About 1,000 nets must leave such a channel against some 740 tracks,
       and detailed routing left 40 to 130 markers there in four runs.
     - blocks sign-off
     - The spine was 37.8 um taller (638.82 um) for 100 um channels, the die
       10.698 mm2, and the top's own region fell to 57.7% utilization. The
       strips of open rows along the lane edges then went from 80 um to 65 and
       67.46 um: the spine is 612.36 um (162 rows), the die 10.617 mm2, and
       the region 59.5% after placement, within the target's tolerance.
     - Records "Closure of the top" and "Closure of the top, fourth round";
       ``make check-floorplan``

Clock gates of release 1.1
--------------------------

Release 1.1 gates the clocks of the transforms' delay lines and twiddle
pipelines in each lane, and of register groups at the top that load on few
cycles (the report FIFO's store and write stage, the report packet and slots,
the dump's held words, the band mean's pipeline, the sequencer's contexts and
records, and the command parser's queue). Before it was built, the plan of that
change was reviewed against the requirements by working cases through it,
among them a cycle model of the gated delay line against the ungated one over
2,100 random runs with symbol spacings from 60 to 600 cycles, in which no valid
output differed. The findings are G-1 to G-6.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - The plan's own figures save at most 56 mW (543.7 mW against the
       540 mW target), and worked through they give 550 to 565 mW: each
       delay-line register can skip at most 27 of 155 cycles, segments of 8
       entries skip 20, and the plan's two 8-bit counters in each of the 14
       stages of a lane (224 registers on every cycle) take back 1.5 to
       1.9 mW a lane.
     - costs margin
     - Each stage counts the time since its symbol start in two epoch bits
       beside its existing position count, with one bit for a whole symbol
       period between starts (3 registers a stage). The twiddle pipelines are
       gated as well, and the lane's tree aims at a slower leaf slew.
     - Power figures of the record "Release 1.1 power"
   * - G-2
     - With the gates' test enable on the lane's test mode, which is set
       through scan capture, and the lanes held in reset in every test
       instruction, every gate is open in capture. A stuck-at fault in a
       segment's enable logic then passes scan, and the segment never loads
       in the field.
     - costs margin
     - The gates open for scan shift alone (the lane's scan enable), and the
       reset term of the enable is ignored in test mode, so scan capture
       clocks each segment through its own enable. The scan stitch puts the
       gates' scan-enable pins into its enable buffer tree.
     - ``make netsim-scan`` on the final netlists
   * - G-3
     - A segment's first register is clocked by another gate than the last
       register of the segment before it, so the scan swap makes it a scan
       flop: 30 more scan flops for each segment boundary.
     - costs margin
     - Accepted. The lane's utilization is stated after placement.
     - ``make check-floorplan``; lane sign-off placement figures
   * - G-4
     - Gated subtrees are balanced by the tree builder against the rest of
       the lane's tree only coarsely, and data paths cross between gated and
       free registers on every segment boundary and at every line head.
     - costs margin
     - The lane keeps its 0.1 ns skew bound, and its setup repair after the
       tree aims at 0.1 ns of margin.
     - Lane sign-off clocks and slack at both corners, every mode
   * - G-5
     - The report FIFO's write stage loaded on every cycle in release 1.0;
       gated by the write strobe it holds between writes.
     - minor
     - Accepted: the store loads that stage only one cycle after a write
       strobe, so the store's contents and the report port are unchanged.
     - Top bench, fifo_full and workload cases
   * - G-6
     - A mutant of a gate's enable that only opens the gate more (a compare
       moved by one) changes no valid output and no port on a valid cycle.
     - minor
     - None in the design. Such a mutant shows at no port on a valid cycle,
       so the gate benches watch the gates themselves: the gate cells stay
       instances in the flat netlist that the mutant check simulates.
     - The gate benches of both levels (extra sign-off benches), which check
       every lane gate's edges against the specification's schedule through
       probes on the gate cells, the top's lanes also against each other, and
       the lane's reset flush at its ports; ``make unit-lane`` and ``make
       unit-lane-gates-faults``; record "Gate-enable mutants"
