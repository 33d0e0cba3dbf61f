Sunward-ACQ building and checking
=================================

The project builds with make from the top folder of a checkout, and every
result lands in ``build``. You need the installed tools listed in the tools'
README, Python 3 with NumPy, and the ``signoff`` command, which is the
project's sign-off and judges every result. A level is signed off only where
its run ends in SIGNOFF PASS. SIGNOFF OPEN and SIGNOFF FAIL are not sign-off.

Landing checks
--------------

CI runs ``make ci`` through ``.ci/run``, which first installs make, git, NumPy
and the klayout Python module where they are missing. ``make ci`` runs the
following:

* the model and unit benches, the lane's and the top's gate benches among them,
  and the lane gate bench on bad gates
* the mutant proofs
* the sign-off command's lock, design, bench, coverage and mutant checks at
  both levels
* the layout flow at full size through detailed routing and GDS at both levels,
  with the floorplan check and the sign-off command's routing, antenna and
  slack checks on each level
* the TopMetal2 spacing and clock trunk checks on the routed top
* the stricter antenna deck on its probe layout (``antenna-strict-faults``) and
  the congestion report on a database without routes (``congestion-faults``)
* the early sign-off check on each placed level
* the equivalence check of each routed netlist, and the proof of its sampled
  register cones (``equivalence-cones``)

Targets
-------

==================================  ==========================================================
Target                              What it does
==================================  ==========================================================
``make gds``                        both levels from synthesis to GDS
``make netsim netsim-faults``       scan, four-state reset and memory BIST on the routed
                                    netlists, then each bench on a bad input
``make netsim-starts``              the reset benches on the routed netlists from five
                                    random start states and from all ones (also in
                                    ``make signoff``)
``make bench-top-starts``           the top bench from 12 random start states of the top (also
                                    in ``make ci``)
``make bench-cmd-order``            command order at the command port (also in ``make ci``)
``make bench-control``              starts, stops and dumps around symbols and dwells (also in
                                    ``make ci``)
``make bench-threshold-report``     the threshold after a start, dwell reports behind a slow
                                    dump and bypass codes whose bits reach ``clk`` apart (also
                                    in ``make ci``)
``make bench-...-faults``           each of the three benches above on the release 1.3 RTL,
                                    passing only if every run fails there
``make bench-figures``              the cycle counts that the interface quotes
``make flat-timing``                both levels flat, from the sign-off runs' parasitics, with
                                    the clock tree at both corners (``build/flat/clock_tree.txt``)
``make check-ir check-em``          drop and current density at 1.25 x peak from the
                                    sign-off runs, and ``check-power-faults`` on bad input
``make power-reports``              drop map of each rail and a drop and current report of
                                    each level, in build/power
``make check-tm2 check-trunk``      TopMetal2 spacing and clock trunk width on the routed top
``make antenna-strict``             both levels' GDS on the stricter antenna deck (35 minutes),
                                    one summary line a level in ``build/antenna/summary.txt``,
                                    and ``antenna-strict-faults`` on bad input
``make antenna-strict-headroom``    every gate above half its antenna limit, with its net
``make formal-mutants``             proofs (on Z3) that three mutants of the top that the
                                    benches leave change no port, then each check on a bad
                                    input
``make signoff``                    both levels to GDS, a whole sign-off run of each, every
                                    project check, and one summary
``make views views-faults``         GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in
                                    ``build/views``, read back in a test top and against flat
                                    timing, then the read-back on bad views
``make power-breakdown``            each level's sign-off power by kind, unit and register
                                    group, with each group's clocked and loading cycles, in
                                    ``build/power/breakdown.txt``
``make equivalence-cones``          the next state of every product, square and sum register
                                    that sign-off's RTL comparison samples, proved register by
                                    register, then ``equivalence-cones-faults`` on a bad netlist
``make correlation``                the flow's routed reading against sign-off's, slack of the
                                    100 worst endpoints and slew of the 100 pins nearest their
                                    limit, with the platform's and the LEF's via resistance
``make clock-groups``               clock arrival by sink group and corner from the flat
                                    timing, in ``build/flat/clock_groups.txt``
``make congestion-report``          the top's global routing overflow by layer and region, the
                                    net classes on the crowded edges and the supply grid's
                                    share there, from a build's ``grt.odb``
                                    (``CONGESTION_FROM=DIR``), in ``build/congestion/report``,
                                    and ``congestion-faults`` on a database without routes
``make congestion-route``           global routing of a copy of a build's top again at 4
                                    threads, from its clock tree stage or its netlist, with
                                    trial settings, in ``build/congestion``
==================================  ==========================================================

``make views VIEWS_FROM=DIR`` takes the final databases and the sign-off
extraction from another build folder and writes only into ``build/views``.

Sign-off
--------

A whole sign-off run of a level is ``signoff run signoff/acq_lane.toml`` or
``signoff run signoff/acq_top.toml``. Run the lane first, because the top's
levels check reads the lane's run.

``make signoff`` runs the whole sign-off from a clean checkout and takes hours.
It builds both levels to GDS, runs the lane's and then the top's whole sign-off
into ``build/signoff/acq_lane`` and ``build/signoff/acq_top``, and then runs the
flat timing, scan, reset and BIST netlist simulations, drop and current density,
TopMetal2 spacing, clock trunk, the stricter antenna deck (``antenna-strict``)
and the floorplan check, each to the end even if another fails. Every step
leaves its log and exit status in ``build/signoff_summary``.

The summary (``summary.txt`` there) gives each item as PASS, OPEN with the row
of ``signoff/pending`` that lists it, or FAIL, with the figures of its log, and
the target fails on any FAIL. A level counts as OPEN only where its own verdict
is SIGNOFF OPEN. A missing or unreadable log is a FAIL.
``make signoff-summary`` reads the logs again, and ``make
signoff-summary-faults`` shows that the summary fails on a missing and on a
doctored log.

Recording a run
---------------

After a change that moves the main figures, run ``make signoff
SIGNOFF_ARGS=--record`` and commit ``runs/signoff.csv`` with it. Clone the
checkout beside the locked copy of the limits and benches, so that the lock
check compares them. The README's table of targets quotes the run of that kind
in the record "Release 1.2 run".

The run records' detail pictures of the layout come from
``scripts/detail_picture.py``, run with the Python that has the klayout module
(``$PYTHON_EXE``), on a level's final GDS with a window in um and the GDS
layers to draw; the script's header gives the commands behind
``runs/acq_top_slits.png`` and ``runs/acq_top_bands.png``.
