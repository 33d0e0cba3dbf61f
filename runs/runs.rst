Runs
====

One row per run that decided something. Slack is setup at the slow corner with
5% OCV and the locked uncertainty; hold at placement is with ideal clocks.
Overflow and router DRC are not run before routing.

=====================  =======  =====  =========  ========  =========  =========  ========  =====  ==========
Run                    Commit   Level  Stage      WNS (ns)  TNS (ns)   Hold (ns)  Overflow  DRC    Area
=====================  =======  =====  =========  ========  =========  =========  ========  =====  ==========
first-synthesis        4e31015  both   synthesis  -         -          -          -         -      8.56 mm2 est.
place-1                0baf451  lane   placement  -1.59     -201.6     -0.30      not run   -      1.676 mm2 core
place-1                0baf451  top    placement  -2.90     -901.5     -0.63      not run   -      10.24 mm2 die
place-2                c3128c5  lane   placement  +0.341    0          -0.113     not run   -      1.708 mm2 die
place-2                c3128c5  top    placement  +0.294    0          -0.526     not run   -      10.24 mm2 die
signoff-lane           3fbe0a8  lane   sign-off   +0.149    0          +0.031     0         0      1.708 mm2 die
signoff-lane-2         051cb95  lane   sign-off   +0.149    0          +0.031     0         0      1.708 mm2 die
top-route-1            -        top    route      +0.026    0          +0.022     0         0      10.44 mm2 die
signoff-top            5ace32b  top    sign-off   +0.108    0          +0.055     0         0      10.44 mm2 die
signoff-top-2          77efac9  top    sign-off   +0.001    0          +0.036     0         0      10.44 mm2 die
lane-reset             -        lane   sign-off   +0.086    0          +0.048     -         -      1.708 mm2 die
closure-2, last        0db54ff  top    route      -0.027    -0.027     +0.085     0         0      10.698 mm2 die
release-run            0db54ff  lane   sign-off   +0.086    0          +0.048     0         0      1.708 mm2 die
release-run            0db54ff  top    sign-off   -0.027    -0.027     +0.085     0         0      10.698 mm2 die
bist-copies-off-scan   d98d774  top    route      -0.025    -0.025     +0.077     0         0      10.698 mm2 die
closure-3, hold bufs   -        top    route      +0.008    0          +0.076     0         0      10.698 mm2 die
closure-3, taps        -        top    route      -0.280    -0.659     -0.0015    0         0      10.698 mm2 die
closure-3, scaled C    -        top    route      +0.051    0          -0.0009    0         0      10.698 mm2 die
closure-3, last        d4c1115  top    route      +0.051    0          +0.086     0         0      10.698 mm2 die
release-run-2          e36d3e2  lane   sign-off   +0.086    0          +0.048     0         0      1.708 mm2 die
release-run-2          e36d3e2  top    sign-off   +0.051    0          +0.086     0         0      10.698 mm2 die
closure-4, A ports     -        top    route      +0.108    0          +0.092     0         0      10.698 mm2 die
closure-4, B spine     -        top    route      +0.087    0          +0.088     0         0      10.617 mm2 die
closure-4, C limits    -        top    route      +0.087    0          +0.088     0         0      10.617 mm2 die
closure-4, D, last     3e2996a  top    route      +0.092    0          +0.088     0         0      10.617 mm2 die
release-1.0            3e2996a  lane   sign-off   +0.086    0          +0.048     0         0      1.708 mm2 die
release-1.0            3e2996a  top    sign-off   +0.092    0          +0.088     0         0      10.617 mm2 die
power-1.1, cap. gates  -        top    route      -         -          -          0         330    10.617 mm2 die
power-1.1, L4          -        lane   sign-off   +0.017    0          +0.036     0         0      1.708 mm2 die
power-1.1, L4 margin   -        lane   sign-off   +0.154    0          +0.046     0         0      1.708 mm2 die
power-1.1, L6          -        lane   sign-off   +0.200    0          +0.048     0         0      1.708 mm2 die
power-1.1, T2          -        top    sign-off   -0.396    -3.055     +0.088     0         0      10.617 mm2 die
power-1.1, LEF vias    -        top    route      -         -          -          0         736    10.617 mm2 die
power-1.1, ECO margin  -        top    route      -         -          -          0         >0     10.617 mm2 die
power-1.1, SDC again   -        top    sign-off   +0.114    0          +0.091     0         0      10.617 mm2 die
power-1.1, FIFO regs   21ffca5  top    route      -         -          -          0         324    10.617 mm2 die
power-1.1, FIFO V1-3   -        top    route      -         -          -          0         >40    10.617 mm2 die
power-1.1, FIFO 1 clk  -        top    sign-off   -0.252    -          +0.026     0         0      10.617 mm2 die
whole-1.1              6de8399  lane   sign-off   +0.200    0          +0.048     0         0      1.708 mm2 die
whole-1.1              6de8399  top    sign-off   +0.114    0          +0.091     0         0      10.617 mm2 die
power-1.1, FIFO pack   -        top    route      -         -          -          0         107    10.617 mm2 die
release-1.1, first     9d839d6  lane   sign-off   +0.200    0          +0.048     0         0      1.708 mm2 die
release-1.1, first     9d839d6  top    sign-off   +0.114    0          +0.091     0         0      10.617 mm2 die
clock-1.1, A           -        top    route      -         -          -          0         38     10.617 mm2 die
clock-1.1, B           -        top    sign-off   -0.007    -0.009     +0.026     0         0      10.617 mm2 die
clock-1.1, C           3f6ad15  top    sign-off   +0.119    0          +0.090     0         0      10.617 mm2 die
clock-1.1, D           -        top    route      -         -          -          0         1      10.617 mm2 die
release-1.1            3f6ad15  lane   sign-off   +0.200    0          +0.048     0         0      1.708 mm2 die
release-1.1            3f6ad15  top    sign-off   +0.119    0          +0.090     0         0      10.617 mm2 die
vias-1.2               -        lane   sign-off   +0.235    0          +0.047     0         0      1.708 mm2 die
vias-1.2               -        top    sign-off   +0.108    0          +0.090     0         0      10.617 mm2 die
clock-1.2, channels    6696e31  top    sign-off   -0.015    -0.015     +0.082     0         0      10.617 mm2 die
clock-1.2, reset regs  -        top    route      -         -          -          0         486    10.617 mm2 die
routing-1.2, seed 2    -        top    sign-off   -0.165    -1.41      +0.088     0         0      10.617 mm2 die
routing-1.2, packed    -        top    sign-off   -0.174    -0.314     +0.092     0         0      10.617 mm2 die
release-1.2            209420e  lane   sign-off   +0.235    0          +0.047     0         0      1.708 mm2 die
release-1.2            209420e  top    sign-off   +0.103    0          +0.090     0         0      10.617 mm2 die
random-starts          4517cc2  top    RTL bench  -         -          -          -         -      -
lane-straps            e06bd4d  lane   sign-off   +0.122    0          +0.045     0         0      1.708 mm2 die
parasitics-1.3, A2     -        top    sign-off   +0.045    0          +0.047     0         0      10.617 mm2 die
parasitics-1.3, B      -        top    sign-off   +0.003    0          +0.045     0         0      10.617 mm2 die
parasitics-1.3, plain  899dd01  top    sign-off   +0.098    0          +0.014     0         0      10.617 mm2 die
parasitics-1.3, side   -        top    sign-off   +0.132    0          +0.032     0         0      10.617 mm2 die
changed-1.3, seed 2    fa773a5  top    sign-off   +0.105    0          +0.089     0         0      10.617 mm2 die
changed-1.3, seed 3    -        top    grt        -         -          -          stopped   -      10.617 mm2 die
changed-1.3, packed    -        top    grt        -         -          -          stopped   -      10.617 mm2 die
release-1.3            1e320aa  lane   sign-off   +0.122    0          +0.045     0         0      1.708 mm2 die
release-1.3            1e320aa  top    sign-off   +0.132    0          +0.090     0         0      10.617 mm2 die
build-1.4, late SRAM   -        top    route      -0.513    -41.549    +0.091     0         0      10.617 mm2 die
build-1.4, chain       -        top    route      -0.402    -2.689     +0.091     0         0      10.617 mm2 die
build-1.4, early SRAM  1a6d763  top    route      +0.085    0          +0.091     0         0      10.617 mm2 die
release-1.4            9c2d8f3  lane   sign-off   +0.109    0          +0.040     0         0      1.708 mm2 die
release-1.4            9c2d8f3  top    sign-off   +0.085    0          +0.091     0         0      10.617 mm2 die
build-1.5, no budgets  -        top    route      -0.073    -0.323     +0.071     0         0      10.617 mm2 die
build-1.5, budgets     -        top    route      -0.340    -          -0.053     0         0      10.617 mm2 die
build-1.5, gates       -        top    route      -0.485    -20.910    +0.091     0         0      10.617 mm2 die
build-1.5, shift ECO   -        top    route      +0.060    0          +0.052     0         0      10.617 mm2 die
build-1.5, own roots   -        top    route      -0.076    -          +0.091     0         0      10.617 mm2 die
build-1.5, port trial  -        top    route      -         -          -          0         428    10.617 mm2 die
build-1.5, last        b3330f8  top    route      +0.036    0          +0.091     0         0      10.617 mm2 die
whole-1.5              be5a63e  lane   sign-off   +0.109    0          +0.040     0         0      1.708 mm2 die
whole-1.5              b3330f8  top    sign-off   +0.036    0          +0.091     0         0      10.617 mm2 die
parser-1.5, next       -        top    grt        -0.784    -44.222    -0.308     0         -      10.617 mm2 die
parser-1.5, held east  -        top    grt        -         -          -          stopped   -      10.617 mm2 die
parser-1.5, held NE    -        top    grt        -2.051    -86.616    +0.081     45        -      10.617 mm2 die
parser-1.5, held wide  -        top    grt        -         -          -          stopped   -      10.617 mm2 die
parser-1.5, by case    -        top    grt        -0.957    -10.034    +0.093     5         -      10.617 mm2 die
parser-1.5, budget     c4855ba  top    grt        -0.666    -12.462    +0.108     0         -      10.617 mm2 die
parser-1.5, first      c4855ba  top    route      -0.160    -          +0.091     0         0      10.617 mm2 die
parser-1.5, area 20    -        top    route      -0.248    -          +0.091     0         0      10.617 mm2 die
parser-1.5, area 30    -        top    route      +0.049    -          +0.091     0         0      10.617 mm2 die
parser-1.5, last       c02cb5a  top    route      +0.107    0          +0.091     0         0      10.617 mm2 die
parser-1.5, parts      -        top    route      -         -          -          0         816    10.617 mm2 die
parser-1.5, port regs  -        top    grt        -         -          -          stopped   -      10.617 mm2 die
release-1.5            c02cb5a  lane   sign-off   +0.109    0          +0.040     0         0      1.708 mm2 die
release-1.5            4ba0591  top    sign-off   +0.075    0          +0.091     0         0      10.617 mm2 die
release-1.6            54a6c1f  lane   sign-off   +0.109    0          +0.040     0         0      1.708 mm2 die
slits-1.6, floorplan   -        top    route      -         -          -          0         22     10.617 mm2 die
slits-1.6, first       3c59c22  top    sign-off   +0.075    0          +0.091     0         0      10.617 mm2 die
slits-1.6, bus         9455a53  top    sign-off   +0.075    0          +0.091     0         0      10.617 mm2 die
slits-1.6, bands fp    -        top    route      -         -          -          -         stop   10.617 mm2 die
slits-1.6, bands grt   -        top    route      +0.072    -          +0.091     -         1752   10.617 mm2 die
release-1.6            67ace8c  top    sign-off   +0.075    0          +0.091     0         0      10.617 mm2 die
=====================  =======  =====  =========  ========  =========  =========  ========  =====  ==========

Slack of the route row is the flow's own, on nominal extraction, from the
working tree before the repair margins; sign-off's extraction took it to
-0.225 ns. Overflow counts gcell edges over the
real capacity; the top's global routing leaves 1,712 edges over the adjusted
capacity, all with free tracks. The sign-off rows' DRC is the kit's deck.

Records: First synthesis and the branch count, First placement of both levels,
Placement after the timing fixes, Sign-off of the lane, Sign-off of the top
(which also holds the route variants after top-route-1), Sign-off of the top
with 40 um straps, Antennas on the stricter deck, Closure of the top (trial layouts and the second round, judged with sign-off's routing, antenna, slack and electrical checks), Lane with the reset fix, Release run (``make signoff`` from a clean clone, and the layout of the commit after it), Closure of the top, third round (the closure-3 rows), Second release run, Closure of the top, fourth round (the closure-4 rows), Release 1.0 run, and
Whole runs of the release 1.1 work (the whole-1.1 rows), Release 1.1 run (the release-1.1 rows; the rows marked first are its first declaration), Clock trees by design (the clock-1.1 rows), Congestion of the top (global routing trials on the release 1.1 build, no rows, since none was routed in detail), Release 1.2 run (the release-1.2 rows, with the vias-1.2 rows for the first build that read the LEF's vias at every stage, whose top failed sign-off's clock slew check only, and the routing-1.2 rows for the builds changed at placement, judged with sign-off's slack, electrical, routing and antenna checks alone), Clock trees by design (also the clock-1.2 rows), Lane rails past the last strap (the lane-straps row, judged with sign-off's grid, antenna, routing, DRC, LVS, electrical, slack, power and drop checks alone), Release 1.1 power (the power-1.1 rows; its slack figures come from sign-off's
slack check on each trial, and the route rows with markers are builds whose
detailed routing did not close and that were not judged further). Flow parasitics at sign-off's corners (the parasitics-1.3 rows, judged with sign-off's slack and electrical checks, and with its clocks, routing and antenna checks too on the plain and side rows), Release 1.3 run (the release-1.3 rows, and the changed-1.3 rows for the builds changed at placement, judged with sign-off's slack, electrical, clocks, routing and antenna checks; the stopped rows are builds whose global routing ended on congestion), Random starts of the top (the random-starts row, 12
starts of the top's RTL bench before and after its checks were rewritten,
with no layout, so it has no figures), Release 1.4 run (the build-1.4 rows, of
which the first two give the flow's own slack and were not signed off, and the
last sign-off's slack, electrical, clocks, routing and antenna checks, and the
release-1.4 rows), Release 1.5 run (the build-1.5 rows, of which the
budgets row gives sign-off's shift misses, the no-budgets, gates and
port-trial rows the flow's own figures, the port trial's 428 markers being
its router's, and the other rows sign-off's slack from its slack check; the
whole-1.5 rows, whose top run failed its levels, DRC and LVS checks on the
order of the runs; the parser-1.5 rows, of which the
grt rows give the flow's own report at global routing and overflow as gcell
edges short, the stopped ones having ended on congestion; the route rows give
sign-off's slack check, the area 30 row at 6 threads, the parts row being
stopped in its routed ECO at 816 markers; and the release-1.5 rows), Release
1.6 run (the release-1.6 rows, the lane's being the run of the build of
release 1.5 at the start of that work; the slits-1.6 rows: the floorplan row
drew the strap pairs at the floorplan and its routed ECO left 22 markers and an
antenna violation; the first and bus rows are whole runs of the top that
failed the drop check and the project's current-density check, and the bus row
the current-density check alone; the bands fp row drew Metal5 bands at the
floorplan and was stopped in its routed ECO with 989 markers; the bands grt row
laid them before global routing and gives the flow's own slack, its routed ECO
ending with 1,752 markers). Route rows of
the top give sign-off's slack from those checks.
