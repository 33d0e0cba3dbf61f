Release 1.4 run
===============

Release 1.4 mends the faults found in release 1.3 at the top's ports, in the
instruction crossing and in the scan enable's constraints, and lays both levels
out again once with the mended RTL and constraints. No ECO or metal change of
release 1.3 is carried over: ``make`` builds both levels anew from the release
commit.

The mends
---------

Each mend has a run of a bench that fails on the release 1.3 RTL (commit
1e320aa) and passes on release 1.4. ``make bench-cmd-order-faults``, ``make
bench-control-faults`` and ``make bench-threshold-report-faults`` run them on
the release 1.3 RTL and pass only when every run fails there, on the bench's
own checks.

====  ==========================================  ==========================  ======================================================
Item  Fault in release 1.3                        Run                         On release 1.3
====  ==========================================  ==========================  ======================================================
1     a command taken behind a swap, dump, code   ``acq_top_cmd_order_tb``    the word behind a pending swap is taken 703 cycles
      word or report that waits acts only when    ``swap_swap``,              before the dwell boundary and the stop then acts after
      that one has gone                           ``swap_load``, ``dumps``,   it (8 symbols in the dwell, none stopped short); with
                                                  ``load_stop``, ``reports``  the report FIFO full the second dump is taken and 32
                                                                              symbols follow the stop where 10 may
2     after a stop at beat 0, the next stop with  ``acq_top_control_tb``      4 symbols accepted where 3 may be, and a dwell
      no symbol in progress waits for a tag       ``stop_beat0``              reported
3     a start during the stopped symbol's tail    ``start_tail``              2, 4 and 6 dwell reports of 4, 8 and 12
      is lost, and status bit 0 reads 1 there
4     after an abandoned dwell a dump returns     ``dump_abandoned``,         the dump differs from dwell 0 in 511 of 512 bins, with
      another dwell's powers with bit 0 clear     ``dump_first``              a dwell open and after two abandoned dwells; bit 0
                                                                              clear before any dwell finished
5     a dump flags a dwell that writes the        ``dump_half``               bit 0 set by a dwell that wrote the other half
      other half
6     status bit 3 set by a sum from before a     ``acq_top_threshold_``      status bit 3 set 190 cycles after the stopped symbol's
      start                                       ``report_tb``,              beat 96, with no fresh symbol
                                                  ``threshold``
7     the dwell report that waits behind a dump   ``report``                  the report after the dump is dwell 42 where dwell 4 is
      is dropped when the host reads slowly                                   due, and 65 where 52 is due
8     a change between bypass codes resets the    ``tb_test_seq_bypass``      a change from bypass holds the core from the third
      core when the bits reach ``clk`` apart                                  rising edge
====  ==========================================  ==========================  ======================================================

* Item 1. The command parser decodes each word at the port in its packet and
  takes no word that cannot act yet: ``cmd_tready`` stays low for a swap while
  a swap is pending, a dump while a dump runs, a code word while its lane's
  buffer is full, a swap is pending or code writes stall, and a word whose
  report has no room. Since ``cmd_tready`` is a register, the port looks at a
  word for a cycle before it takes it while any such wait can arise, and takes
  one word every two cycles then. The head never waits, so the parser's
  two-word queue and its clock gate are gone. A code load with acquisition
  stopped now takes 1,020 cycles for 512 words (639 in release 1.3).
* Items 2 and 3. ``in_symbol`` is set only while acquisition runs. A start is
  taken whenever acquisition is not running, also while capture still takes
  the last tagged symbol's tail, which capture then keeps; status bit 0 shows
  acquisition, so it clears 3 cycles after a stop acts.
* Items 4 and 5. A dwell's smoothed-power half moves only when a dwell
  finishes, so an abandoned dwell never writes over the last finished dwell,
  and the dump's flag is set only by a dwell that begins writing the dumped
  half. Dwell numbers are as before.
* Item 6. The top counts the lane sums still owed by issued symbols. At a
  clear it drops the last one owed, and the threshold of the one before it,
  which the stopped dwell's last symbol still needs, returns without setting
  the threshold-valid bit. Dropping both, as first tried, notched that symbol
  with an older threshold in a trial run (175,348 against 175,142 in one bin).
* Item 7. A dwell that finishes during a dump waits for room after the dump
  instead of being offered once.
* Item 8. The instruction sequencer leaves idle only on a code that has been
  stable at its synchronizers, as its settle state already required.
* Item 9. In shift, ``test_scan_en`` and the lanes' ``scan_en`` are left free,
  so the enable is timed from the port to every scan enable pin at both levels
  and in flat timing. Sign-off's electrical check then found the port driving
  16 loads and meeting logic without a buffer, so the enable tree now hangs
  behind one buffer at the port.
* Item 10. The reset bound's comment and the SRAM hold margin's comment say
  what holds.

The control unit bench (``make unit-control``) times the code word that waits
behind a pending swap at the port, drops a symbol in its capture model once
acquisition stops after beat 0, as capture does, and checks tag parity
against the dwell half. Each of these checks was seen to fail on the release
1.3 parser or on parity taken from the dwell number.

The three new top benches read signals inside the design (the report FIFO's
write port, the code half, the threshold strobe), which the sign-off command's
mutant runs cannot reach, since those read the RTL without its hierarchy. They
run in ``make ci`` and are not among sign-off's extra benches. ``make
bench-figures`` measures the cycle counts that the interface quotes (readies
after ``rst_n``, the cut code load's bound, when a register set is free, a
dump's length).

Layout
------

With the mended RTL the clock tree hung the four capture banks on one leaf that
global routing sent round the capture stack, so after routing the banks were
clocked 0.8 ns after their read registers (-0.51 ns of read slack in the
flow). The routed SRAM step could not reach its range from that branch, and
with a chain of buffers it did, but it then took 725 hold buffers off the
banks' inputs, and the router worked the capture stack for 95 minutes for a
build at -0.40 ns. The flow now moves each spine SRAM that the tree clocks after
its read registers right after the tree, before hold repair, onto the nearest
clock net whose buffer lands 0.2 to 0.5 ns ahead of its earliest read register
(``SRAM_CLOCK_REACH``, 300 um). Built so, the top routes in 10 minutes with 0
markers. The routed clock-slew buffering now gives pins more than 50 um apart
buffers of their own (``ROUTED_CLOCK_REACH``).

====================================  ================  ================  ========
Top build                             Flow (ns)         Sign-off (ns)     Markers
====================================  ================  ================  ========
release 1.4 RTL, routed SRAM step     -0.513 / +0.091   not run           0
as above, chain of buffers            -0.402 / +0.091   not run           0
SRAM step after the tree              -0.029 / +0.091   +0.085 / +0.091   0
====================================  ================  ================  ========

Setup is the worst at the slow corner and hold the worst at the fast corner.
The last build passed sign-off's slack, electrical, clocks, routing and antenna
checks. Its worst setup at sign-off is the command port's path into
``cmd_ready`` (+0.085 ns), whose register is clocked 0.47 ns before the port
budgets' reference register.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone beside the locked
copy of the limits and benches, with the flow at 8 threads. The clone built
both levels at commit 1a6d763. The first whole run of the top failed its
crossings check in shift (the reset scheme followed the reset synchronizer's
scan bypass from ``rst_n`` into the core's logic once the scan enable was no
longer held), so commit c0f07f5 lists ``rst_n`` in shift as a crossing of its
own, and ``make signoff`` ran again in the same clone, where the build had
nothing to redo. Its project checks then ran side by side by the same commands
and into the same logs as the target's loop, so that the release landed within
the session, flat timing at commit 9c2d8f3, which lists flat timing's two misses
in signoff/pending; ``make signoff-summary`` then read the logs. The commits
after 1a6d763 change only the top's sign-off configuration and the pending list,
not the design or its build.

=====================  ===============  =====================================================
Step                   Result           Figures and misses
=====================  ===============  =====================================================
build                  pass             both levels to GDS; the top's routed ECO left 0
                                        markers and 0 antenna violations, and global routing
                                        ended with no gcell edge short of tracks
acq_lane               SIGNOFF PASS     29 checks pass, the lock check among them; setup
                                        +0.109 ns, hold +0.040 ns, shift +5.425 ns, drop
                                        0.067%, 106.20 mW, 62.5% utilization; mutants 100%
                                        and 100% (control)
acq_top                SIGNOFF OPEN     29 checks pass, crossings, ``rtl``, DRC, LVS and the
                                        lock check among them; only ``goals`` is open (die
                                        area 10.617 mm2 against 7 mm2); setup +0.085 ns at
                                        ``cmd_ready``, hold +0.091 ns, shift +0.572 ns from
                                        ``test_scan_en`` to ``test_scan_out[7]``, block
                                        532.29 mW; port register skew 0.400 ns; mutants
                                        93.3% and 85% (control)
flat-timing            open             setup -0.046 ns (func and mbist, slow) at
                                        ``cmd_ready``, -3.949 ns (shift, slow) from
                                        ``test_scan_en`` to ``test_scan_out[1]``, both listed
                                        as ``flat_timing``; hold +0.040 ns (fast)
netsim-scan            pass             lane and top chains; top capture with the lanes
                                        compared; the fault in lane 2 flagged alone
netsim-reset           pass             four-state reset and reset crossing benches
netsim-starts          pass             the reset benches from five random starts and all ones
netsim-bist            pass             5,241 cycles; lane, top and last-read faults flagged
check-ir               pass             1.25 x peak: lane VDD 0.078%, VSS 0.084%; top VDD
                                        1.091%, VSS 0.969%
check-em               pass             worst strap 38.7% (top, VDD at (1,540.80, 1,795.50)
                                        um), 26.6% (lane); worst via 8.4% (top), 4.9% (lane)
check-tm2              pass             0 pairs under 5 um of 28 lines
check-trunk            pass             4 lane clock pins, 20 or 21 nets each
antenna-strict         pass             0 markers and 0 standing at both levels (lane 769 s,
                                        top 2,059 s)
check-floorplan        open             the die area is the one open row
                                        (``floorplan_die_area``); top region 59.5%, SRAM read
                                        registers at most 34.5 um from their macro
=====================  ===============  =====================================================

The summary ended ``signoff summary: 11 PASS, 3 OPEN, 0 FAIL``. The three
open items are the top's die-area goal, the floorplan check's row for it and
flat timing's row. Both levels' lock checks passed. The coverage and mutant
figures count the extra benches; the release bars were not run.

Flat timing's port budgets count from the register nearest the mean clock
arrival over every register of the flat design, the lanes' included:
``u_accumulate.g_branch[0].g_quarter[0].u_bank.rd_data[29]`` at 4.148 ns,
against ``u_control.u_report.u_fifo.store[29][1]`` at 4.018 ns in the top's own
run, so the command port's input path reads 0.13 ns worse flat. The shift miss
is a path from port to port: ``test_scan_en`` enters at 16 ns and
``test_scan_out`` leaves 16 ns before the next edge, and the enable reaches lane
0's chain output gate through the top's tree, the lane pin and the lane's own
tree, about 12 ns at the slow corner. The top's own chain outputs keep +0.572 ns
on the same budgets. Neither was worked on before the release.

Figures against release 1.3
---------------------------

=======================================  ===================  ===================
Figure                                   Release 1.3          Release 1.4
=======================================  ===================  ===================
top setup, func, slow                    +0.132 ns            +0.085 ns
top hold, fast                           +0.090 ns            +0.091 ns
top setup, shift, slow                   +1.332 ns            +0.572 ns
lane setup, slow                         +0.122 ns            +0.109 ns
lane hold, fast                          +0.045 ns            +0.040 ns
lane setup, shift, slow                  +21.902 ns           +5.425 ns
flat setup, slow / hold, fast            +0.114 / +0.044 ns   -0.046 / +0.040 ns
flat setup, shift, slow                  +1.332 ns            -3.949 ns
core reset recovery, slow / removal      +2.388 / +0.260 ns   +1.757 / +0.273 ns
block power at peak                      533.16 mW            532.29 mW
top drop at 1.25 x peak, VDD / VSS       1.059 / 0.986%       1.091 / 0.969%
lane drop at 1.25 x peak, VDD / VSS      0.071 / 0.082%       0.078 / 0.084%
``clk`` register skew, slow              0.665 ns             0.677 ns
port register skew                       0.365 ns             0.400 ns
clock slew, typical corner               70.7 ps              73.7 ps
``tck`` insertion, slow                  1.03 ns              1.06 ns
lane clock pins, slow                    1.485 to 1.914 ns    1.639 to 2.134 ns
=======================================  ===================  ===================

The shift figures of release 1.3 held the scan enable at 1, so they left out
the enable's own paths; release 1.4's are the enable's paths to the chain
outputs.

Not run
-------

* ``make views``, ``make clock-groups``, ``make correlation``, ``make
  power-reports``, ``make power-breakdown`` and ``make congestion-report`` on
  this build, and ``signoff run --release`` on either level.
* Builds changed at placement (placer seeds, the packed report FIFO store).
* A ``make signoff`` of the three commits in one go: the build was made at
  1a6d763, the whole runs at c0f07f5 and the project checks at 9c2d8f3, as
  described above.
