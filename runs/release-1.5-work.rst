Release 1.5 run
===============

Release 1.5 mends three faults that release 1.4 left at the top (the
threshold after a start, a dwell report dropped after a dump with two
branches, and the command port's setup), and lays the top out again once with
the mended RTL. The lane's RTL is unchanged, and its build is the same as
release 1.4's (equal netlist and DEF). No ECO or metal change stands outside
the flow: ``make`` builds both levels anew from the release commit.

The mends
---------

Each mend has a bench run that fails on the release 1.4 RTL (commit 9c2d8f3)
and passes on release 1.5. ``make bench-threshold-report-faults-1-4`` and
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
=====================================  =================  =================  ========

Setup is the worst at the slow corner and hold the worst at the fast corner.
The flow's figures are its own final report's, whose worst path (a recombine
product register, -0.032 ns) reads above +0.060 ns at sign-off. Moving the chain output gates to their pins lengthened the capture banks'
write data paths (-0.49 ns into ``A_DIN``), so it was dropped. The last build
passed sign-off's slack, electrical, clocks, routing and antenna checks, and
its flat timing (with release 1.4's lane parasitics, the lane being the same)
read the command inputs' worst setup at +0.188 ns and the functional worst at
+0.073 ns.

Release run
-----------

RELEASE-RUN

Not run
-------

* ``make views``, ``make clock-groups``, ``make correlation``, ``make
  power-reports``, ``make power-breakdown`` and ``make congestion-report`` on
  this build, and ``signoff run --release`` on either level.
* Builds changed at placement (placer seeds, the packed report FIFO store).
* The command port's setup at the top alone: the top's sign-off gives its worst
  path only (an accumulation bank's read, +0.060 ns), and the command inputs
  are reported in flat timing.
