Register cones of release 1.0
=============================

The release 1.0 run's RTL comparison (the sign-off's ``rtl`` check) pairs every
register of the routed netlist with one of the RTL and compares its next state,
clock and reset. It left 499 of the lane's 30,545 compare points and 918 of
the top's 27,168 undecided, and these rest on 64 random runs of 20,000 cycles.
Every undecided point is a register's next state, and every such register
holds a product, a square or a wide sum. This record states what the project's
own equivalence check proves of them, and proves each of them with
``make equivalence-cones``. Both ran in a clone of commit 4026f1d, the second
with the files that it adds, on the routed netlists (``final.v``) of the
release 1.0 run, with 3 threads.

Undecided points
----------------

The sign-off lists them in ``points.txt`` in its ``rtl`` folder. Its ``equiv``
check, which compares the routed netlist with the synthesised one, left
nothing undecided at either level.

=======  ===============================================================  ========
Level    Registers                                                        Points
=======  ===============================================================  ========
lane     inverse transform twiddle products and outputs (``u_twiddle1``,  182
         ``u_twiddle3``, ``u_twiddle5`` of ``g_branch[0].u_ifft``)
lane     forward transform twiddle products and outputs (``u_fft``)       181
lane     code products (``u_code_mult``)                                  84
lane     excision squares and smoothed power (``u_excision``)             52
top      accumulation squares (``u_accumulate``)                          194
top      front rotations (``u_front``)                                    284
top      recombination rotations (``u_recombine``)                        255
top      band mean sums (``u_band_mean``)                                 121
top      peak search sums (``u_peak_search``)                             64
=======  ===============================================================  ========

The lane's list also names 12 bits of four SDF stages' ``out_count`` that
only the RTL holds. They have no partner in the netlist, so they are no
compare point of either check below.

The project's check
-------------------

``make equivalence-lane`` and ``make equivalence-top`` passed (exit 0, with a
certificate that the checker's own proof checker accepted). The job compares
the level's outputs and macro input pins, and proves each of them for every
input sequence. Its registers are free, so it pairs none and has no
register's next state among its compare points. The report counts:

=======  ==============  ===============  ======  =========  ===================
Level    Compare points  Proved           Open    Sampled    Run time
=======  ==============  ===============  ======  =========  ===================
lane     581             119 outputs,     0       none       19.5 s (20 s make)
                         462 macro pins
top      2,989           38 outputs,      0       none       18.1 s (19 s make)
                         15 sequential
                         inputs, 2,936
                         box pins
=======  ==============  ===============  ======  =========  ===================

So the 499 and 918 registers are proved only through what they drive at the
ports and macro pins, never one by one. A NAND2 in the cone of the lane's first
inverse twiddle products (``_50827_``), changed to a NOR2 in a copy of the
netlist, made the lane's job fail (exit 1 after 26 s, with a difference at
``out_im[6]`` 590 cycles after the start).

Proof of each register
----------------------

``make equivalence-cones`` cuts both designs at every register and port and
proves the next state of every register of each group, bit by bit, in a
combinational job with the registers paired. The groups take every bit of the
listed registers, which covers all 499 and 918 undecided points (the column
Undecided counts those among the group's registers):

=======  ======  =========  =========  ========  ================
Level    Groups  Registers  Undecided  Proved    Run time
=======  ======  =========  =========  ========  ================
lane     8       720        499        720       50 s (0.2 to
                                                 0.9 s a proof)
top      5       1,467      918        1,467     37 s (0.4 to
                                                 2.3 s a proof)
=======  ======  =========  =========  ========  ================

Every group ended with exit 0, all of its registers compared and none open
(the checker's lines are quoted in the tools' README). Most of each group's time goes to reading the RTL. In the top's peak search
group the RTL reads four low bits of ``part_low`` that the netlist does not,
and the proof holds with them free.

``make equivalence-cones-faults`` changed the middle NAND2 of the lane's
``ifft_twiddle1`` cones (``_52474_``) and of the top's ``accumulate`` cones
(``_078037_``) to a NOR2, and each check failed as it must (exit 1, first at
``product_sum[10]`` and at ``g_quarter[3].square_re[26]``), in 21 s for both.

With the sign-off's proved points, every compare point of both levels is now
proved: 30,046 points of the lane and 26,250 of the top by the sign-off, and
the remaining 499 and 918 next states here. Both checks pair a netlist
register with the RTL register of the same name.

Not proved
----------

* The scan multiplexer of each scan flop. A next state is the function at the
  flop's ``D`` pin, as with the scan enable held low. Shifting is simulated on
  the routed netlists by ``make netsim-scan``.
* The 12 ``out_count`` bits that only the RTL holds.
* The cones of a later netlist. The proof holds for the release 1.0 netlists,
  and must run again after any new layout.

ABC's ``&cec`` was also tried on the 87 product registers of the lane's first
inverse twiddle multiplier (a miter written by Yosys) and gave no answer in
300 s, so it was not used.
