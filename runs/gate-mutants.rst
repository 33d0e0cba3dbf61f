Gate-enable mutants
===================

The mutant check was repeated on commit 236e0c2, whose RTL is that of release
1.1, with ``signoff run signoff/acq_lane.toml --only mutants -j 4`` and the
same for the top, each into its own ``--out`` folder, and again with the two
gate benches below as extra benches. Nothing under ``rtl/`` changed. The
lane's and the top's design, bench and coverage checks ran once after the
change.

Cause
-----

The repeated runs left the survivors of the record "Release 1.1 run": nine
gate-enable mutants, and the top's mutants 31 and 108 of review items S-2 and
S-4. Each of the nine either lets a gate pass edges that the specification's
schedule stops (section "Clocks and resets", table "Gated registers / Clocked
when / Open for test" and the paragraphs on segment closing), or stops a gate
in reset, so that its pipeline is not flushed. None changes an output on a
valid cycle (review item G-6), and the benches compare outputs on valid cycles
only. The mutant check simulates each level as one flat netlist in which no
register or net keeps its name, so a bench cannot name a stage's enable. The
clock gate cells stay instances there, named by their RTL path (for example
``g_lane[2].u_lane.u_fft.u_twiddle5.u_gate.u_cell``), as they are in the RTL.

The benches
-----------

A probe bound to the gate cell ``sg13g2_slgcp_1`` records the time of each
rising edge of the cell's clock and of its gated clock, under the cell's path
with the design's instance and the cell cut off, so the same name comes out on
the RTL and on the flat netlist. A model of one lane's gates, written from the
specification's table, follows the first-sample strobe through the 22 units of
the two transforms (each stage delays it by its half-span, each twiddle
pipeline by three cycles, the forward transform's output register by one and
the code multiply by six) and keeps, for each stage, the time since its last
``in_first`` and the spaced bit. For every edge it gives whether each of the
lane's 47 gates lets it through: a segment of words a to b is closed when the
time is at least b + 128, or below a and at least b - 27 after a start 155
cycles or more from the one before; a twiddle pipeline is clocked until 130
cycles after its start; the code multiply and excision pipelines while a valid
bin is in them; the held code write, threshold and sum when they load; every
gate that the table opens in reset is open in reset outside test mode, and the
scan enable opens every gate.

The lane's bench (``acq_lane_gate_tb``) loads code words of 2048, which the
code multiply passes unchanged, sends symbols 155, 200, 141, 300 and 155 cycles
apart, resets the lane with a symbol in both transforms, holds it in test mode
in reset with a short scan shift, and checks every gate at every edge (188,987
edges). In a reset of 400 cycles it also checks at the ports that each output
is the input of 282 cycles before, shifted into the transform: in reset every
stage passes its input through, so the lane is a delay line of its latency only
if every gated register is clocked. The top's bench (``acq_top_gate_tb``) runs
symbols 155, 200 and 300 cycles apart, resets the top with a symbol in the
lanes, starts again, and checks the four lanes' gates at every lane clock edge
against the model (436,860 edges) and against lane 0's gate of the same name
(342,207 edges), after the first eight edges of the first reset. The lanes'
inputs are not ports of the top, so the bench places each symbol's first lane
input 9 cycles after beat 96, by the latency table, and takes the lane reset
from ``smp_tready``, which leaves the same register stage inverted.

Both benches pass on the RTL in Verilator and in the project's simulator. A
first version drove the lane's inputs with nonblocking assignments at the
rising edge; Verilator then let the lane's reset copies see ``lane_rst`` fall
at that edge, one edge before the specification's release, so both benches
change their inputs on the falling edge. From a random start the top's first
edges still carry random lane controls, since ``rst_n``, low from time 0, sets
the reset synchronizer only at the first edge; the top's bench first compared
lanes there and failed on 4 of the 5 random starts of the flat model tried, so
its checks start eight edges into the reset. In Verilator the top's bench then
passed 12 random starts of the flat model, and the lane's 8 of the flat model
and 8 of its RTL. The top's RTL from a random start stops at its first edge on
one of the design's own assertions in 6 of 12 starts, as the design's bench
does (3 of 6 tried); sign-off runs the RTL from zeros and the flat model from
ones.

Each mutant was run once in the mutated flat netlist of the mutant check with
the new bench, and each ended in BENCH FAIL; ``make unit-lane-gates-faults``
does the same in the project's simulator with four faults copied into the
RTL by sed, each reported by its own message.

======  =====  ==============================================================  ========  ===================================================
Mutant  Level  Change                                                          Before    After
======  =====  ==============================================================  ========  ===================================================
15      lane   ``in_position[5]`` of forward stage 4 held low                  survived  caught: the stage's gate passes 1,122 edges it
                                                                                         should stop, from 131 cycles after a start on
17      lane   inverse stage 1, segment 0: the gate's reset term held low      survived  caught: 426 edges stopped in reset, and all 116
                                                                                         reset outputs wrong at the ports
22      lane   inverse stage 4's epoch not set in reset                        survived  caught: the gate passes 409 edges after a reset,
                                                                                         before any symbol
92      lane   ``epoch == 2'd1`` read as ``epoch == 2'd0`` in inverse stage    survived  caught: segment 1 passes 40 edges of its early
               2's spaced bit                                                            window after starts 155 and 200 cycles apart
109     lane   inverse stage 0, segment 2: the gate's reset term held low      survived  caught: 427 edges stopped in reset, and all 116
                                                                                         reset outputs wrong at the ports
0       top    lane 2, forward stage 1: the spaced bit loads 0 outside reset   survived  caught: segments 1 and 2 pass 336 edges of their
                                                                                         early windows
95      top    lane 3, inverse twiddle 3: the first-sample strobe set in       survived  caught: inverse stage 3 starts a symbol after
               reset                                                                     the reset, 4,518 edges against the schedule
101     top    lane 1, forward stage 2, segment 1: ``in_position < FIRST``     survived  caught: 64 edges of the early window passed
               held low
110     top    lane 2, forward twiddle 5: the gate's reset term held low       survived  caught: 49 edges stopped in reset
======  =====  ==============================================================  ========  ===================================================

At the top each of the four also differs from lane 0 on the same edges. The
scores and the check's wall time on this machine, with 4 jobs:

================  ===========  ==============  ==========================
Level and draw    Before       After           Design bench alone, after
================  ===========  ==============  ==========================
lane, all         90%          100%            90%
lane, control     85%          100%            85%
lane, time        251 s        173 s
top, all          93.3%        96.7%           93.3%
top, control      80%          95%             80%
top, time         618 s        520 s
================  ===========  ==============  ==========================

The runs are shorter after the change because an undecided survivor costs its
proof's time-out. In the mutant check one run of the lane's gate bench takes
0.2 s and one of the top's 0.9 to 1.2 s; in the project's simulator the top's
takes about 21 s. With every bench the lane's coverage is now 100% of lines
and branches (98.82% and 96.60% in the release 1.1 run), and the top's is
unchanged at 97.72% and 96.20%.

Not checked
-----------

The gate benches observe the design through its gate cells, which the
design's own bench may not do, so they count only outside a release, as the
other extra benches do: under the release bars the scores stay those of the
last column. The top's bench does not hold the lanes' threshold and code
write gates to the schedule, since top logic that the bench does not model
drives them; it compares them with lane 0 only, and it loads no code. The
top's own 52 gates (the lane and accumulation clocks, the report FIFO's words
and write stage, the report packet and slots, the dump's held words, the band
mean's stages, the sequencer's contexts and records, and the command parser's
queue) are not checked by these benches, and at the top neither test mode nor scan shift is run. The
reset flush is checked at the ports of the lane only; no port of the top shows
it. Whether the probes find the gates in a synthesized or final netlist was
not tried, since sign-off runs the extra benches on the RTL alone. The top's
survivors 31 and 108 are not gate mutants and stand as review items S-2 and
S-4 give them. No release run and no whole sign-off run was made.
