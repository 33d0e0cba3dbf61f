First synthesis and the branch count
====================================

Run: synthesis of both levels at both values of ``BRANCHES`` (commit 4e31015,
slow corner, 6.41 ns, every register kept, lanes as black boxes at the top).

The specification's design review (DR-1) asks the first synthesis to count
cells and area at one and two branches and to keep the larger count whose
floorplan fits 7 mm2 at 62% utilization.

==========  ===========  ==========  ================  ==========  ==========  ================
BRANCHES    Lane cells   Lane flops  Lane area (um2)   Top cells   Top flops   Top area (um2)
==========  ===========  ==========  ================  ==========  ==========  ================
1           47,327       9,656       972,803           59,263      6,664       1,416,456
2           71,856       14,263      1,433,584         84,195      8,437       2,120,344
==========  ===========  ==========  ================  ==========  ==========  ================

Areas include the SRAM macros. At 62% the cells and macros alone need 8.56 mm2
with one branch and 12.67 mm2 with two, so neither fits. ``BRANCHES`` stays at
1. The die area is listed as open with its figure.

The lane is dominated by the two transforms' delay lines, so two earlier steps
cut what could be cut without changing an output bit or the specification's
SNR limit. The complex products were rebuilt from three multiplies and the
stage-5 twiddle from constants (lane 1.033 to 0.946 mm2 in a synthesis of the
lane alone), and the transform words were narrowed from 16 to 15 bits after the
width study (0.948 to 0.903 mm2, 569 flops fewer).

Not run: a floorplan at two branches. The figures are synthesis estimates.
