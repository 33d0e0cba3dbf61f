Release 1.5 run
===============

Release 1.5 mends three faults that release 1.4 left at the top (the threshold
after a start, a dwell report dropped after a dump with two branches, and the
command port's setup), and lays both levels out again from the mended RTL. The
lane's RTL is unchanged. No ECO or metal change stands outside the flow:
``make`` builds both levels anew from the commit. The first part of this record
holds the builds toward it at commit b3330f8, formerly the record "Release 1.5
work"; the second holds the parser's second form, the routed ECO changes that
its layout needed, and the release run.

The mends
---------

Each mend has a bench run that fails on the release 1.4 RTL (commit 9c2d8f3)
and passes at commits b3330f8 and 4ba0591. ``make bench-threshold-report-faults-1-4`` and
``make bench-report-branches-faults`` run them on the release 1.4 RTL and pass
only when each fails there on the bench's own checks.

====  ==========================================  ===========================  ==================================================
Item  Fault in release 1.4                        Run                          On release 1.4
====  ==========================================  ===========================  ==================================================
1     a start 121 to 125 cycles after beat 96 of  ``acq_top_threshold_``       30 errors over 101 starts: the lanes keep the
      the stopped dwell's last symbol s leaves s  ``report_tb``                threshold 13283 where 6687 is due, and those
      notched with the threshold of s-2           ``stopped_dwell``            reports read a peak energy of 8150 where 6810 is
                                                                               due
2     with two branches, the dwell report made    ``acq_top_report_``          11 trials drop the last dwell, whose result
      just after a dump ends is dropped with      ``branches_tb``              arrives 1 to 8 cycles after the status word (44
      room in the FIFO                            ``after_dump``               reports dropped where 42 are due)
3     the command port's decode went straight     sign-off and flat timing     top +0.085 ns at ``cmd_ready``, flat timing
      into ``cmd_ready``                          of the release run           -0.046 ns
====  ==========================================  ===========================  ==================================================

* Item 1. The band mean no longer clears its pipeline at a start's clear, and
  it counts each symbol's threshold from the symbol's issue until the
  threshold leaves the band mean, where the top counted a sum off when it
  reached the top. Of the thresholds owed at the clear, the last is dropped
  and the one before it returns on time, marked stale so that it does not set
  status bit 3. The run sweeps the start over 101 cycles (every cycle from
  105 to 145 and 260 to 300 after beat 96, and every 10 from 40 to 300), and
  checks each lane's threshold against the lane sums and each stopped dwell's
  report against a dwell whose next start comes late. The band mean's unit
  bench sweeps the clear from 3 cycles before to 7 after the first sum.
* Item 2. The report unit keeps one finished dwell in its slot for all
  branches, and with two branches the report held through a dump is written
  one branch every 8 cycles after the dump, so a dwell result that arrived
  meanwhile was dropped. Such a dwell's record (number, register set, flags
  and symbol count) now waits beside the slot, and the slot takes it with the
  search's results, which stay on the search's outputs until the next search
  ends. It is dropped whole and counted only if the held report stalls for
  room in the meantime. This costs 29 flops and a clock gate. The runs cover
  the one- and two-branch builds and a slow host (``slow_host``), whose checks
  were seen to fail on a unit that does not count a dropped waiting dwell.
* Item 3. In its first form (commit 349eaec) the parser registered the waits
  and the checks of the presented word's fields, and in the next cycle sorted
  the word and formed ``cmd_ready`` from those registers, while a word taken
  was still decoded in the cycle it was taken. A form before it registered the
  word's class instead, with the whole sort behind the port. Their command
  inputs' worst setup came out between +0.033 and +0.188 ns on three layouts.
  In its second form (commit c4855ba, below) the parser decides a taken word
  in the next cycle as well, so the port's input delay falls on the field
  checks alone. ``make equiv-parser`` proves every parser output equal to
  release 1.4's, cycle by cycle, for 20 cycles after a reset with every input
  free (about 5 minutes), and ``make equiv-parser-faults`` passes only when the
  same proof fails on a parser whose dump header no longer waits. Synthesis,
  whose estimate left these decodes about 0.9 ns faster than placement found
  them, takes the command inputs and ``cmd_tready`` 1.2 ns later than sign-off
  does (``constraints/acq_top_synth.sdc``).

Every existing bench passes unchanged: the locked cases (``make bench``),
``bench-top-gates``, ``bench-top-starts``, ``bench-cmd-order``,
``bench-control``, ``bench-threshold-report``, ``bench-figures``,
``unit-top-datapath``, ``unit-control``, ``unit-test-access`` and
``formal-mutants``.

Layout of the first form
------------------------

The mended netlist changed the top's clock tree: the tree builder found no gain
in skew on purpose, kept to one family of buffers, and the tree's insertion
rose from 3.9 to 4.6 ns at the slow corner. Without the synthesis budgets the
command inputs' paths into the parser's state and class registers read
-0.07 ns in the flow. With them, sign-off's shift mode failed on two paths
that the functional mode holds constant and that repair never saw: the scan
enable through the top's chain output gate to ``test_scan_out[7]`` (-0.340 ns,
port to port) and an accumulation bank's write data into its read register's
test leg (-0.053 ns of hold, fast corner). Release 1.4 had met both by chance
(+0.572 and +0.091 ns). The routed ECO stage now reads shift's constraints,
repairs setup under its 0.1 ns margin there, and pads each shift-only hold path
with a delay cell at the last pin that no functional path passes
(``flow/test_modes.tcl``).

=====================================  =================  =================  ========
Top build                              Flow (ns)          Sign-off (ns)      Markers
=====================================  =================  =================  ========
retimed parser, no synthesis budgets   -0.073 / +0.071    not run            0
with the budgets                       -0.032 / +0.090    shift -0.340 /     0
                                                          -0.053
chain output gates at their pins       -0.485 / +0.091    not run            0
as above, hold repaired with the case  -0.494 / +0.091    not run            0
analysis lifted
gates at their pins, shift hold pads   -0.522 / +0.091    not run            0
shift repairs of the ECO stage         -0.032 / +0.090    +0.060 / +0.052    0
SRAM lead under its own root           -0.078 / +0.091    -0.076 / +0.091    0
as above, small drivers strengthened,  -0.011 / +0.093    +0.036 / +0.091    0
parser's field checks registered
=====================================  =================  =================  ========

Setup is the worst at the slow corner and hold the worst at the fast corner.
The flow's figures are its own final report's, whose worst path (a recombine
product register, -0.032 ns) reads above +0.060 ns at sign-off. Moving the chain output gates to their pins lengthened the capture banks'
write data paths (-0.49 ns into ``A_DIN``), so it was dropped. The last build
passed sign-off's slack, electrical, clocks, routing and antenna checks, and
its flat timing (with release 1.4's lane parasitics, the lane being the same)
read the command inputs' worst setup at +0.188 ns and the functional worst at
+0.073 ns. Its equivalence check then failed at two accumulation banks' clock
pins: the SRAM lead after the tree had taken the nearest clock net in range
from any tree and hung those banks, which their gate clocks, on the free clock.
The step now takes only a net under the SRAM's own root (the net above the
buffers, at its gate or the port), and the routed step climbs through buffers
alone. Kept in their gate's tree, two banks then hung behind a sg13g2_buf_1
leaf whose slew rose to 0.53 ns and clocked them 0.6 ns after their read
registers, so a sg13g2_buf_1 or _2 that drives the chosen net now becomes a
sg13g2_buf_8. That build's command inputs read +0.033 ns in flat timing, which
led to the parser's registered field checks (item 3).

Sign-off runs at commit b3330f8
-------------------------------

``make signoff SIGNOFF_ARGS=--record`` first ran from a clean clone at commit
be5a63e. Its lane whole run ended SIGNOFF PASS (29 checks, +0.109/+0.040 ns,
106.2 mW), and equivalence of that build's top then failed at the accumulation
banks' clock pins (the SRAM lead above), so the top's run was stopped. At
commit b3330f8 the same clone ran the target again for the top alone, keeping
the lane's run. The clone built the lane again, with an equal netlist and DEF
but a GDS written anew, and sign-off's levels check failed on it because no
run of the lane had judged that GDS. The top therefore did not take the lanes
as judged blocks. Its DRC checked the SRAM cells inside the lanes (2,048
Metal1 pin off-grid markers there), its LVS failed likewise, and its power run
counted the lanes at 0 mW, so ``check-ir`` missed on all four lanes. These
follow from the order of the runs, not from the layout. A whole run of the lane
followed by one of the top on one build has not been made.

=====================  ===============  =====================================================
Step                   Result           Figures and misses
=====================  ===============  =====================================================
acq_lane (be5a63e)     SIGNOFF PASS     29 checks; +0.109 / +0.040 ns, 106.2 mW; its DEF and
                                        netlist equal the build below
acq_top                SIGNOFF FAIL     26 checks pass, slack, clocks, electrical, routing,
                                        antenna, crossings, equivalence, ``rtl`` and lock
                                        among them; ``levels``, DRC and LVS fail as above;
                                        ``goals`` open on the die area; setup +0.036 ns at
                                        ``u_control.u_parser.arrived_action[9]`` from
                                        ``cmd_tdata[16]``, hold +0.091 ns, shift +0.799 ns;
                                        port register skew 0.356 ns, clock skew 0.602 ns,
                                        clock slew 80.1 ps
flat-timing            open             func and mbist setup +0.080 ns (slow) at
                                        ``arrived_action[9]`` from ``cmd_tdata[16]``, hold
                                        +0.040 ns (fast); shift -1.241 ns (slow) from
                                        ``test_scan_en`` to ``test_scan_out[1]``
check-ir               fail             the top's power run holds the lanes at 0 mW
netsim-scan, -reset,   pass             on the routed netlists of this build
-starts, -bist
check-tm2, -trunk,     pass             0 TopMetal2 pairs under 5 um; 17 nets to each lane
check-floorplan                         clock pin; the die area the one open row
antenna-strict         pass             0 markers at both levels
=====================  ===============  =====================================================

The command inputs' paths are the top's worst: +0.036 ns at sign-off into
``arrived_action``, the register that has taken the accepted word's decode
since release 1.3, where release 1.4's worst was +0.085 ns into
``cmd_ready`` and release 1.3's +0.132 ns elsewhere. In flat timing the command
inputs read +0.080 ns, where release 1.4 read -0.046 ns and release 1.3's flat
worst was +0.114 ns. On the three builds of this netlist family the command
inputs' worst at sign-off or in flat timing ranged from +0.033 to +0.188 ns, so
the decodes behind the port still hang on the layout. A trial that gave the
command inputs sg13g2_buf_8 port buffers and asked the routed ECO for 0.2 ns more
setup at the parser's registers left 428 router markers and was not judged
further.

The parser's second form
------------------------

At commit c4855ba the parser registers the checks of the word at the port in
every cycle, whether it takes the word or not, and decides a taken word in the
next cycle from those registers and the position that it was taken at; the
position follows from the last one and that decision. ``cmd_tready`` is formed
from registers in three cases: no word taken in the cycle before, a word taken,
a word presented and left waiting. A packet's last word is kept in a register
beside the count. Synthesis takes ``cmd_tready``'s output delay 1.2 ns larger,
as it does the inputs'. The proof of ``make equiv-parser`` now starts from
undefined registers and compares an output wherever release 1.4's is defined,
since release 1.4's decode register has no copy in this form; it failed, as it
must, on the dump-wait fault of ``equiv-parser-faults`` and on two faults put
in by hand (a code wait dropped from the taken-word case, and the last-word
register loaded from the wrong count). ``unit-control``, ``bench-cmd-order``,
``bench-control``, ``bench-threshold-report``, ``bench-report-branches``,
``bench-top-gates``, ``bench-top-starts``, ``unit-top-datapath``,
``bench-figures``, ``formal-mutants`` and the locked cases (``make bench``)
pass.

The trials below were built from the lane of the first release build and judged
at global routing with the flow's estimates, or with sign-off's slack check on
the routed top. "In" is the command inputs' worst setup, "out" is
``cmd_tready``'s.

=======================================  =========================================================
Top build                                Result
=======================================  =========================================================
taken word decided next cycle,           global routing: in +0.068 ns (into the last-word
``cmd_tready`` formed as before          register), out -0.271 ns; the parser's registers about
                                         2 mm west of the port
all 647 parser cells held at the east    global routing overflowed (29,000 tracks after 11 extra
end of the spine (x 2780 to 3010,        rounds), stopped
y 1640 to 1810 um)
the same cells held in the north-east    global routing ended with 30 to 45 gcell edges short;
pocket (x 2700 to 3010, y 2045 to 2245)  the recombine's products -1.5 ns; in +0.224 ns
the same cells held over the spine's     global routing failed on congestion
east end (x 2560 to 3010)
``cmd_tready`` formed case by case       global routing: in +0.224 ns, out +0.349 ns
as above, synthesis budget on            global routing: in +0.312 ns, out +0.378 ns (6 threads)
``cmd_tready`` (commit c4855ba)
first release build of c4855ba           flow -0.212 ns; sign-off slack -0.160 ns on the report
                                         FIFO's read (``rd_ptr`` to ``head``); in +0.101 ns,
                                         out +0.524 ns on sign-off's parasitics
its global routes, ECO repairs with 1%   sign-off slack -0.248 ns at capture bank 3's address
of period priced at 20% of area          pin; the report FIFO's read +0.065 ns
the same at 30%, 6 threads               sign-off slack +0.049 ns
20%, last hold repair only where hold    flow +0.10 ns, 0 markers, 0 antenna violations;
misses, setup repaired after it          sign-off slack +0.107 ns setup, +0.091 ns hold; in
(commit c02cb5a)                         +0.108 ns, out +0.529 ns
length registered in parts, and the      global routing: in -0.025 ns, out -0.195 ns, the
packet's opcode and last word taken      parser's registers about 2 mm west of the port;
from the registered checks in the next   detailed routing's ECO rounds left 302 to 816 markers;
cycle                                    stopped, RTL not kept
the port's 104 registers held east of    global routing failed on congestion at the capture
the lower accumulation banks (x 2972 to  stack's west end, 203% near (504, 1656) um
3018, y 1425 to 1720 um)
=======================================  =========================================================

Global placement puts the parser's registers among the units that it serves,
1.3 to 2 mm west of the east edge, and the wires to and from the port take 0.5
to 1.3 ns of repeaters each way, so the port's margin moves with the placement.
Every region that held parser cells near the port moved global placement
elsewhere into congestion, so none was kept. With the decodes off the port the
inputs' paths hold only the field checks, and ``cmd_tready`` keeps about
0.4 ns more than the inputs on the same placement.

Routed ECO changes
------------------

The first release build of c4855ba missed at sign-off on the report FIFO's
read: ``rd_ptr`` through a ``sg13g2_inv_1``, ``sg13g2_a22oi_1``,
``sg13g2_nand4_1`` and ``sg13g2_or4_1`` driving 25 to 164 fF, where the routed
repairs had stopped because each further step cost more area than it gained at
the tool's own price (RSZ-9933), with two-thirds of the core's rows free. The
top's ECO repairs now price 1% of the period at 20% of area
(``ROUTED_AREA_PER_PERIOD``), and that read came to +0.065 ns. The build from
the same global routes then missed by 0.248 ns at capture bank 3's
``A_ADDR[0]``, behind a ``sg13g2_buf_1`` on 0.22 pF of rerouted wire (1.45 ns)
and a ``sg13g2_dlygate4sd3_1`` hold cell that left the pin +0.759 ns of hold at
the fast corner. The last setup repair had met it; the stage's last hold repair,
which found no end under its margin and still padded 149 ends for coupling and
variation, and the reroutes after it came with no setup repair. The last hold
repair now pads only ends that miss the margin, and the stage ends by
extracting the wires again and, with setup under the ECO margin (-0.257 ns on
that build), repairing setup once more and hold where it misses
(``flow/route_eco.tcl``).

That build (commit c02cb5a) passed sign-off's slack check at +0.107 ns, and its
whole run at the top then failed the clocks check: port register skew 0.5047 ns
against 0.5 ns, at ``u_control.u_report.u_fifo.head[1]``, clocked at 5.145 ns
against a mean of 4.64 ns, 15 of the 187 port registers over. The report FIFO's
output registers hang on a branch of small buffers (``sg13g2_buf_1`` and
``_2`` above a ``sg13g2_buf_4`` leaf), the same in the build before the ECO
changes (4.887 ns at their pins in both), and the routed tree repair evens all
registers, not the port's. A trial that kept the ECO's setup repairs off the
clock tree (``-skip_last_gasp``) left the DEF byte for byte the same and was
dropped. The ECO stage now ends by finding the registers that the data ports
reach or that reach them (187, as sign-off counts them) and making the leaf
buffer of each one clocked more than 0.35 ns past their mean a
``sg13g2_buf_8`` where it is smaller (``ROUTED_PORT_LEAF``). On the release
build the flow's arrivals on sign-off's extraction read the latest 0.477 ns past
the mean; four leaf buffers were strengthened and 17 nets routed again, which
left it 0.447 ns past.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone at commit
c02cb5a, beside the locked limits and benches. It built both levels, and the
lane's whole run ended SIGNOFF PASS. The top's whole run failed the clocks
check as above and was stopped, as were the stricter antenna deck and the
checks after it. The clone then took commit 4ba0591, whose build inputs differ
only in the top's routed ECO (``flow/route_eco.tcl`` and the top's settings;
the commit also renamed this record's file), and
``make gds-top`` built the top again from its floorplan; the lane's build was
not touched (its final DEF read md5 87b3f780 before and after, and equal to
the first release build's). The top's whole run with ``--record``, the netlist
benches, ``antenna-strict`` and every other project check then ran there with
the same commands that ``make signoff`` gives them, into the same summary
folder, and ``make signoff-summary`` read all the logs: 11 PASS, 3 OPEN and 0
FAIL. The global routes of both top builds were the same (md5 1e6ebfeb), as
was the lane, since each stage repeats exactly at its fixed thread count.

=====================  ===============  =====================================================
Step                   Result           Figures and misses
=====================  ===============  =====================================================
acq_lane (c02cb5a)     SIGNOFF PASS     29 checks; +0.109 / +0.040 ns, 106.2 mW, 0.067% drop
acq_top (4ba0591)      SIGNOFF OPEN     29 checks pass, ``goals`` open on the die area;
                                        setup +0.075 ns at ``u_control.u_report.u_fifo.``
                                        ``head[1]`` from ``rd_ptr[0]``, hold +0.091 ns,
                                        shift +1.069 ns; command inputs +0.108 ns; port
                                        register skew 0.473 ns, clock slew 76.3 ps;
                                        534.3 mW, 0.839% drop
flat-timing            open             func and mbist setup +0.058 ns (slow), hold
                                        +0.040 ns (fast); command inputs +0.073 ns at
                                        ``prior_zero_opcode`` from ``cmd_tdata[25]``;
                                        shift -1.605 ns (slow) from ``test_scan_en`` to
                                        ``test_scan_out[2]``, listed as ``flat_timing``;
                                        the top's registers 1.294 ns apart at the slow
                                        corner
netsim-scan, -reset,   pass             on the final netlists of 4ba0591
-starts, -bist
check-ir, check-em     pass             top 1.049% and 1.007% at 1.25 x peak; worst strap
                                        39.4%, via 8.4% of the limit
check-tm2, -trunk      pass             0 TopMetal2 pairs under 5 um; 19 or 20 nets to each
                                        lane clock pin
check-floorplan        open             the die area the one open row
antenna-strict         pass             0 markers at both levels
=====================  ===============  =====================================================

The command inputs' worst setup is +0.108 ns at the top's sign-off and +0.073
ns in flat timing, into the registered opcode group of the word at the port,
where release 1.4 read +0.085 and -0.046 ns and release 1.3's worst figures
were +0.132 and +0.114 ns on other paths. ``cmd_tready`` keeps over 0.4 ns. The
top's worst setup is now the report FIFO's read into its output registers,
whose clocks the port leaf step brought 0.03 ns earlier.

Not run
-------

* ``make views``, ``make clock-groups``, ``make correlation``, ``make
  power-reports``, ``make power-breakdown`` and ``make congestion-report`` on
  this build, and ``signoff run --release`` on either level.
* Builds changed at placement (placer seeds, the packed report FIFO store).
