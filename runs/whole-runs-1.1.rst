Whole runs of the release 1.1 work
==================================

From a clean clone of commit 6de8399 (the flow at 8 threads), ``make gds-lane
gds-top`` built both levels, and their final DEFs came out identical to those
of the routed trial in the record "Release 1.1 power". The lane's and then the
top's whole sign-off ran with ``--record``, which wrote ``runs/signoff.csv``,
and ``make check-ir check-em`` ran on those runs. This is not a ``make
signoff``: its other project checks, ``signoff run --release``, ``make views``
and ``make power-reports`` did not run on this build. ``make ci`` and the
netlist simulations (``netsim-scan``, ``netsim-reset``, ``netsim-bist``,
``netsim-starts``) passed on a copy of the same layouts (record "Release 1.1
power").

=========  =============  =========================================================
Level      Verdict        Figures
=========  =============  =========================================================
acq_lane   SIGNOFF PASS   28 checks pass; 106.49 mW, setup +0.200 ns, hold
                          +0.048 ns, clock skew 0.159 ns, drop 0.146% at peak,
                          62.5% utilization; mutants 90% and 90% (control)
acq_top    SIGNOFF FAIL   27 checks pass, DRC and LVS among them; ``rtl`` ends in
                          an error (``$mem_v2`` of the report FIFO's gated store,
                          listed); ``goals`` open on the die area; 532.86 mW,
                          setup +0.114 ns, hold +0.091 ns, drop 0.860% at peak,
                          clock skew 0.448 ns; mutants 90% and 80% (control)
=========  =============  =========================================================

::

    ERROR rtl          0 of 1 items passed, 123 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
    OPEN  goals        3 of 4 items passed, 0 s
    SIGNOFF FAIL acq_top (not signed off): 27 passed; failed: rtl; open: goals

An error is a check that could not run, so the pending row of the RTL check
does not make the top's run open. The top's run took the lanes at their own
run's 106.49 mW each.

Drop and current density at 1.25 times the new peak (``make check-ir
check-em``), against release 1.0's figures at 1.25 times its own peak:

=======================  ===================  ===================  =======================
Figure                   Release 1.0          Release 1.1 work     Limit
=======================  ===================  ===================  =======================
top drop, VDD            1.161%               1.075% (11.61 mV)    1.5%
top drop, VSS            1.116%               1.022% (11.04 mV)    1.5%
lane drop, VDD           0.145%               0.094%               0.5%
lane drop, VSS           0.138%               0.183%               0.5%
top worst strap          43.9%                36.8%                50% of the LEF DC limit
top worst via            9.4%                 8.4%                 50% of the LEF DC limit
lane worst strap         33.0%                27.4%                50% of the LEF DC limit
lane worst via           5.2%                 4.8%                 50% of the LEF DC limit
=======================  ===================  ===================  =======================

The top's worst strap is a VDD Metal1 rail at (341.62, 1137.78) um with
0.162 mA over 0.44 um, beside the keep-out, and its worst via the VSS TopVia2
array at (2550.00, 750.53) um, 0.839 mA in its busiest cut. The lane's worst
strap is a VSS Metal1 rail at (1185.12, 816.48) um and its worst via a Via1
array of VSS at (1050.00, 423.36) um. The lane's VSS drop rose from 0.138% to
0.183% while its power fell, with its worst point moved to a filler at
(1259.5, 710.6) um; the cause was not looked into.
