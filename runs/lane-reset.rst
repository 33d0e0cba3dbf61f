Lane with the reset fix
=======================

The lane was rebuilt with its reset copies set at once by ``lane_rst`` and
released at the next edge, and with its run-time checks qualified by
``lane_rst`` (review item S-3). Each layout was built by ``make gds-lane
FLOW_THREADS=4`` and judged with ``signoff run signoff/acq_lane.toml --only
slack,electrical,routing,antenna``, each run with its own ``--out``. The same
lane built with 8 threads, as ``make`` builds it by default, gave the same
sign-off slack and hold (record "Closure of the top"). The lane
of the record "Sign-off of the lane" was rebuilt from main with the same flow
and gave the recorded figures exactly, so it stands as the reference.

Cause
-----

The reset copies are not on the critical paths. Their own paths keep 2.3 ns
of setup, and the recovery of ``lane_rst`` at their pins keeps 1.94 ns (removal 0.14 ns
at the fast corner). The
new netlist moved the placement, and with it the clock tree. The tree had
0.09 ns of skew when it was built and 0.23 ns after global routing, against
0.13 ns in the reference. At sign-off the SRAM read path of the excision
power store then had its macro clocked 0.35 ns after its read register::

    1.7120 ^ u_excision.u_power.u_macro/B_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
    7.2823 ^ u_excision.u_power.u_macro/B_DOUT[31]
    7.7707 ^ u_excision.u_power.rd_data[31]$_DFF_P_/CLK (capture edge)
    0.0189   slack (MET)

The transform multipliers fell to 0.03 to 0.05 ns on the same tree.

Fix
---

The lane now bounds the tree's skew to 0.1 ns (``CTS_MAX_SKEW``), which also
has the routed clock tree repaired to that bound before the routed timing
repair. The repair took the routed skew from 194 ps to 96 ps. It left two
TopMetal1 spacing markers on a hold buffer's net, which the router's own
clean-up gave up on, so the lane also runs the scripted route clean-up
(``ROUTE_ECO``), which cleared them in one round. A routed setup margin of
0.1 and 0.2 ns was also tried. It changed nothing at sign-off, because the
worst path (the code SRAM's read register into the code difference) reads
0.1 ns worse at sign-off's extraction than at the flow's, so it is not set.

=======================  ==========  ===============  ==============
Figure                   Reference   Fix, unbounded   Fix, bounded
=======================  ==========  ===============  ==============
setup, slow corner       +0.149 ns   +0.019 ns        +0.086 ns
hold, fast corner        +0.031 ns   +0.034 ns        +0.048 ns
cells (fill aside)       47,275      48,063           47,891
cell area                877,740     882,453          880,312 um2
utilization              61.1%       61.3%            61.2%
=======================  ==========  ===============  ==============

Setup and hold are the same in func and mbist, and shift keeps over 22 ns of
setup. The bounded layout passed routing, antenna, electrical and slack, and
in runs of their own design, bench, gatesim, rtl, crossings, equiv,
structure, size, sdc, constrained, exceptions, clocks, placement, macros,
grid, coverage and mutants. Gatesim passed from the random starts seed1 to
seed3 and, with ``--seed 2``, seed7 to seed9, and from all ones, on both
netlists. Mutants left survivors 91 and 99, which the reference also leaves.
Its third survivor there (``reset_code`` stuck at 0) is caught now.

The lane reset bench passed on the routed lane from X, from ``random:1`` to
``random:5`` and from all ones, and failed as it must with ``+skip_reset``
and ``+fault=1``. On the reference lane it fails: the dump in flight returns
three edges after ``lane_rst`` rises.

Not run
-------

No whole sign-off run was made, so the lane's figures in runs/signoff.csv are
still the reference's, and the record check would fail on them. DRC, LVS,
power and IR were not run on this layout. The top was not rebuilt, so
``top_reset``, ``top_reset_cross`` and the top's gate-level runs were not run
on a netlist, and ``acq_top:gatesim`` stays on the pending list.
