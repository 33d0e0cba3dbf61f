Mutant survivors of release 1.0
===============================

The mutant check was repeated on commit 4026f1d, whose RTL is that of release
1.0, with ``signoff run signoff/acq_lane.toml --only mutants -j 4`` and the
same for the top, each run with its own ``--out``, and again after the new
tests below. The lane's and the top's design, bench and coverage checks ran
once after the change, and ``make formal-mutants`` ran with its new tasks.
Review item S-4 gives the reasoning for each mutant.

Cause
-----

The repeated run of each level left the same survivors as the release 1.0 run,
except for mutant 101, which the check's own analysis set aside without proof
this time::

    survivor 91 (control): rtl/acq_lane.sv:271: 'x_valid && x_first' stuck at 1 as the condition of 'mid_tag <= fft_tag;'
    survivor 99 (control): rtl/acq_sram_2p_256x32.sv:70: u_excision.u_power.men_allow stuck at 1 in 'bist_men && bist_ren && men_allow'
    101,control,set aside,,"rtl/acq_dump.sv:71: the case match for 'if (start) begin' stuck at 1, in the logic of u_control.u_dump.request_bin"
    survivor 104 (control): rtl/acq_mbist.sv:132: '!bist_start' inverted, in the logic of u_mbist.bist_ren
    survivor 106 (control): rtl/acq_report.sv:173: 'dwell_valid && (!dwell_full || dwell_release)' stuck at 1 ..., in the logic of u_control.u_report.slot_symbols

Mutant 91 moves a symbol's tag only when the next ``in_first`` comes 137 to 141
cycles after the previous one. A probe at 134 to 136 cycles showed wrong tags
and sums on the RTL itself, so 137 cycles is the lane's closest spacing. Mutant
99 acts only on a BIST read with ``quiet`` high. Mutant 106 acts only on the
symbol count of a dwell report that waits in its slot, which happens behind a
dump. A first version of the dump bench, with every dwell one symbol long,
passed with the mutant in, because every record then has the same count.
Mutant 101 changes the request counter only in IDLE, where it is not read.
Mutant 104 removes every BIST read, so a fault-free memory model passes with
it.

Fix
---

The lane bench gets the lane_close_symbols case, made by
``model/gen_lane_cases.py``, which steps ``in_first`` from 137 to 144 cycles
apart with notching off. The lane's test-control unit bench, now also an extra
sign-off bench of the lane, reads under ``quiet`` and expects the read
registers to keep their last word. A new extra bench of the top,
``acq_top_dump_tb``, dumps while one-symbol dwells keep finishing, lengthens
the dwells to three symbols once the dump holds the report stream, and checks
that the first dwell report after the dump is the next dwell with one symbol,
that later dwells were dropped behind it, and that the status report counts
them. A copy of the report formatter with the mutation applied by hand failed
it (``dwells of 3 and 3 symbols after the dump, expected 1 and 3``). The
interface now gives the closest spacing, the memories under ``quiet`` and the
dwell held through a dump. The formal proof gains a task over the dump
sequencer alone, and a bad task that clears the counter in READ as well.

========================  ===============  ==============  =====  ========================
Mutant score              Release 1.0 run  Repeated, 1.0   After  After, design bench only
========================  ===============  ==============  =====  ========================
lane, all                 100%             100%            100%   100%
lane, control             90%              90%             100%   95%
top, all                  93.3%            93.3%           93.3%  93.3%
top, control              85%              90%             95%    90%
========================  ===============  ==============  =====  ========================

The last column is what binds at a release, where extra benches do not count.
In the top's runs after the change, mutant 101 was proved equivalent by the
check's own analysis both times, and the top's two survivors of the whole draw
are still the two of review item S-2. Every bench run passed,
lane_close_symbols included, and coverage still passes:

=====  ====================  ===================  ===========================
Level  Lines                 Branches             Design bench alone
=====  ====================  ===================  ===========================
lane   98.75%, 316 of 320    98.5%, 132 of 134    lines 98.8%, branches 97.0%
top    97.69%, 1732 of 1773  96.49%, 715 of 741   lines 97.5%, branches 95.8%
=====  ====================  ===================  ===========================

Yices is not trusted for a proof that covers a 64-bit sum, and this proof
takes the whole flattened top, so it now runs on Z3 (``smtbmc z3``). ABC's
PDR with Z3 for the traces (``abc pdr``, ``aigsmt z3``) was run on the same
tasks from a copy of the script for comparison. Times, one task at a time:

===========  =============  =============  ==============
Task         Yices          Z3             PDR
===========  =============  =============  ==============
proof        3 s, PASS      9 s, PASS      1 s, PASS
bad_gate     0 s, FAIL      1 s, FAIL      1 s, FAIL
bad_data     3 s, FAIL      24 s, FAIL     1 s, FAIL
dump         not run        8 s, PASS      1 s, PASS
bad_dump     not run        1 s, FAIL      1 s, FAIL
===========  =============  =============  ==============

``make formal-mutants`` took 43 s on Z3. Every bad task failed with a
counterexample in the base case, as it must, at the same step on both
engines (step 39 for bad_data and step 5 for bad_dump). The target keeps
``smtbmc z3``, which keeps the earlier proof's induction to depth 48.

Not run
-------

Mutant 104 stands. The sign-off's benches cannot load a faulty memory, and
the march unit bench, which catches the mutant with 3,186 errors on a
fault-free run, is not a bench of either level. No release run and no whole
sign-off run was made, so the release figures in the last column come from
the check's own note. The gate-level runs were not repeated, and it was not
checked whether they take the extra benches.
