Release 1.5 work
================

The work toward release 1.5 mends three faults that release 1.4 left at the
top (the threshold after a start, a dwell report dropped after a dump with two
branches, and the command port's setup), and lays the top out again with the
mended RTL. The lane's RTL is unchanged, and its build is the same as release
1.4's (equal netlist and DEF). No ECO or metal change stands outside the flow:
``make`` builds both levels anew from the commit. Release 1.5 is not declared:
the sign-off runs below are not yet one whole run of the same build, and the
command port's worst setup at the top is below release 1.4's.

The mends
---------

Each mend has a bench run that fails on the release 1.4 RTL (commit 9c2d8f3)
and passes at commit b3330f8. ``make bench-threshold-report-faults-1-4`` and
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
      into ``cmd_ready``                                                       -0.046 ns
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
* Item 3. The parser registers the waits and the checks of the presented
  word's fields (opcode, reserved bits, length, ``cmd_tlast``, address and
  branch), and in the next cycle sorts the word and forms ``cmd_ready`` from
  those registers and from the word accepted the cycle before, so the port's
  input delay falls on the field checks alone. A first form registered the
  word's class instead, with the whole sort behind the port; its command
  inputs' worst setup in flat timing came out at +0.188 ns on one layout and
  +0.033 ns on the next. ``make equiv-parser`` proves
  every parser output equal to release 1.4's, cycle by cycle, for 20 cycles
  after a reset with every input free (about 5 minutes), and ``make
  equiv-parser-faults`` passes only when the same proof fails on a parser whose
  dump header no longer waits. Synthesis, whose estimate left these decodes
  about 0.9 ns faster than placement found them, now takes the command inputs
  1.2 ns later than sign-off does (``constraints/acq_top_synth.sdc``).

Every existing bench passes unchanged: the locked cases (``make bench``),
``bench-top-gates``, ``bench-top-starts``, ``bench-cmd-order``,
``bench-control``, ``bench-threshold-report``, ``bench-figures``,
``unit-top-datapath``, ``unit-control``, ``unit-test-access`` and
``formal-mutants``.

Layout
------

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

Not run
-------

* ``make views``, ``make clock-groups``, ``make correlation``, ``make
  power-reports``, ``make power-breakdown`` and ``make congestion-report`` on
  this build, and ``signoff run --release`` on either level.
* Builds changed at placement (placer seeds, the packed report FIFO store).
* A whole run of both levels on one build, ``signoff run --release``, and
  ``check-em`` with the lanes' power counted (its run in the clone read the top
  alone).
