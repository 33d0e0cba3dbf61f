Sunward-ACQ interface
=====================

This document gives what you see at the ports of both levels, the command and
report packets and the registers. The function behind them is in the
specification (Sunward-ACQ specification).

Top-level ports
---------------

All ports except ``tck`` and the wrapper serial port are synchronous to the
rising edge of ``clk``. The three AXI4-Stream ports follow the AXI4-Stream
handshake: a beat transfers in a cycle where ``tvalid`` and ``tready`` are both
high.

======================  =====  ====  ===================================================
Port                    Dir    Bits  Function
======================  =====  ====  ===================================================
``clk``                 in     1     core clock, 156 MHz (25 MHz in scan shift)
``rst_n``               in     1     core reset, asynchronous, active low
``tck``                 in     1     test clock, 25 MHz, asynchronous to ``clk``
``smp_tvalid``          in     1     sample beat valid
``smp_tready``          out    1     high when the core is out of reset and in no test
``smp_tdata``           in     64    four samples; sample k in bits 16k+15:16k, I in the
                                     low byte, Q in the high byte, two's complement
``smp_tlast``           in     1     beat 127 of a symbol
``cmd_tvalid``          in     1     command word valid
``cmd_tready``          out    1     command word accepted
``cmd_tdata``           in     32    command word
``cmd_tlast``           in     1     last word of a command packet
``rpt_tvalid``          out    1     report word valid
``rpt_tready``          in     1     report word accepted
``rpt_tdata``           out    32    report word
``rpt_tlast``           out    1     last word of a report packet
``rpt_symbol_done``     out    1     one-cycle pulse when a symbol's last lag is written
``test_wsi``            in     1     wrapper serial input (``tck``)
``test_wso``            out    1     wrapper serial output (``tck``, changes on the falling edge)
``test_select_wir``     in     1     select the instruction register (``tck``)
``test_shift_wr``       in     1     shift the selected register (``tck``)
``test_capture_wr``     in     1     capture into the selected register (``tck``)
``test_update_wr``      in     1     update the selected register (``tck``)
``test_wrst_n``         in     1     wrapper reset, asynchronous, active low
``test_scan_en``        in     1     scan enable
``test_scan_in``        in     8     scan inputs: 3:0 broadcast to the lanes, 7:4 the top's
``test_scan_out``       out    8     scan outputs: 3:0 from lane 0, 7:4 the top's; zero
                                     outside internal and external test
======================  =====  ====  ===================================================

Lane ports
----------

The lane partition ``acq_lane`` is instantiated four times with no parameter
override. Every data port has a wrapper boundary cell, which is also the port's
register: an input is registered once on entry and an output leaves from a
register. ``lane_rst`` is active high. It sets the lane's reset registers as
soon as it rises, so the lane's counters and valid bits clear at the next clock
edge, and it releases them at the first edge after it falls. ``out_valid``,
``sum_valid`` and ``dump_valid`` are low from the second edge after
``lane_rst`` rises. The test controls (``test_mode``, ``quiet``,
``wbc_intest``, ``wbc_extest`` and the ``bist_*`` bus) are registered on entry,
so they act one cycle after they reach the port, and from an unknown state the
output strobes are known from the third cycle of ``lane_rst``. Code writes and
dump reads use one credit each: the top sends a code write only when the lane's
previous write has returned ``code_wr_done``, and a dump request only when the
previous one has returned ``dump_valid``.

The forward transform holds one symbol's tag, which passes on when the
symbol's first bin leaves it. A symbol's ``in_first`` must therefore come at
least 137 cycles after the previous symbol's, a gap of 9 cycles after its last
sample, or the earlier symbol leaves with the later one's tag. The top leaves
155 cycles. The top's threshold return takes 13 cycles of the gap (Sunward-ACQ
specification, Band mean), so at the closest spacings a threshold can arrive
after the next symbol's first bins. The lane_close_symbols case, which steps
``in_first`` from 137 to 144 cycles apart, therefore runs with notching off.

A data output carries its value only on a cycle when its strobe is high
(``out_valid`` for ``out_re``, ``out_im`` and ``out_tag``, ``sum_valid`` for
``sum``, ``dump_valid`` for ``dump_data``). On other cycles it may hold any
value, and the clock gates of the transforms' delay lines make it differ from
release 1.0 there.

While ``quiet`` is high no SRAM is accessed, BIST reads included. The read
registers then keep the last word that a macro returned, so a BIST compare in
the quiet window sees that word.

=================  =====  ===================  ====================================
Port               Dir    Bits                 Function
=================  =====  ===================  ====================================
``clk``            in     1                    lane clock (gated at the top)
``lane_rst``       in     1                    reset, asserted at once
``in_valid``       in     1                    lane input sample valid
``in_first``       in     1                    sample n = 0 of a symbol
``in_tag``         in     9                    symbol tag, valid with ``in_first``
``in_re``          in     12                   y_m[n], I
``in_im``          in     12                   y_m[n], Q
``thr_valid``      in     1                    threshold strobe
``thr``            in     32                   notch threshold T
``sum_valid``      out    1                    band sum strobe, after the last bin
``sum``            out    39                   sum of the smoothed powers
``out_valid``      out    1                    inverse transform output valid
``out_first``      out    1                    output l' = 0 of a symbol
``out_tag``        out    9                    symbol tag, valid with ``out_first``
``out_re``         out    16 x BRANCHES        z_b[l'], I, branch b at bits 16b+15:16b
``out_im``         out    16 x BRANCHES        z_b[l'], Q
``code_wr_valid``  in     1                    code word write, one cycle
``code_wr_done``   out    1                    the buffered word is written (credit)
``code_wr_addr``   in     8                    {half, bin k}
``code_wr_mask``   in     BRANCHES             branches written
``code_wr_data``   in     32                   {Q, I} of C_b[k]
``dump_req``       in     1                    smoothed-power read request, one cycle
``dump_addr``      in     8                    {half, bin k}
``dump_valid``     out    1                    read data valid
``dump_data``      out    32                   smoothed power
``test_mode``      in     1                    scan: SRAMs off, output registers capture
``wbc_intest``     in     1                    input boundary cells hold their value
``wbc_extest``     in     1                    output boundary cells hold their value
``scan_en``        in     1                    scan enable
``scan_in``        in     4                    scan chain inputs
``scan_out``       out    4                    scan chain outputs
``quiet``          in     1                    SRAM enables forced low
``bist_*``         in     see wrappers         BIST bus, shared by both lane SRAMs
``bist_fail``      out    2                    sticky BIST fail flags: 0 power, 1 code
=================  =====  ===================  ====================================

Sample stream
-------------

``smp_tready`` is high whenever the core is out of reset and no test
instruction is in force. The datapath never stalls. Beats are discarded while
acquisition is stopped. After a start command, beats are discarded until a beat
with ``smp_tlast`` has passed, and the next beat is beat 0 of the first symbol.
A symbol is 128 consecutive beats with ``smp_tlast`` on the last one, followed
by at least 27 cycles without a beat. Framing faults are handled as the
specification describes, and counted.

Command packets
---------------

A command packet is a header word followed by its payload, with ``cmd_tlast``
on the last word (on the header when the payload is empty). The header holds
the opcode in bits 31:24 and the payload length in words in bits 15:0. Bits
23:16 must be zero.

=======  ==============  ======  ==================================================
Opcode   Command         Length  Payload and effect
=======  ==============  ======  ==================================================
0x01     start           0       start acquisition; ignored while it runs
0x02     stop            0       stop acquisition after the symbol in progress
0x03     write register  2       address (7:0), value
0x04     read register   1       address (7:0); a register report follows
0x05     code load       2..513  {branch (16), first bin (8:0)}, then one word
                                 {Q (31:16), I (15:0)} a bin, for consecutive bins
                                 modulo 512, into the next-code half
0x06     swap            0       make the next-code half active
0x07     dump            0       dump the smoothed power of the last finished dwell
0x08     status          0       a status report follows
=======  ==============  ======  ==================================================

Bin b of a code load goes to lane b mod 4 at bin index b >> 2. A packet is
malformed when its opcode is unknown, bits 23:16 are not zero, its length does
not fit the opcode, ``cmd_tlast`` comes before the stated length or is missing
on the last stated word, a register address is unknown, a write names ``ID``, or
a code load names a branch that the build lacks. A malformed packet
is consumed up to its ``cmd_tlast``, has no effect (words of a code load before
the fault are kept), is counted, and is answered by an error report, which may
leave before the rest of the packet has been consumed. The word at which the
fault is found is accepted only once no earlier command report waits to enter
the FIFO (outside a dump). Bits 31:8 of a register address word and bits 15:9
of a code load's first word are ignored.

Report packets
--------------

A report packet is a header word (type in bits 31:24, branch in bits 23:16,
length in bits 15:0) and its payload, with ``rpt_tlast`` on the last word.
Reports pass through a 32-word FIFO. A short report (every type except the dump)
is admitted only when all of it fits, and is otherwise dropped whole and
counted. A dump waits for space, so it is never cut. Dwells are numbered from
0 after a reset in the order they begin, abandoned dwells included, modulo 2^16.
A status, register or error report enters the FIFO at the earliest 5 cycles
after the command port accepts the word that asks for it, and a dwell report at
the earliest 135 cycles after the dwell's last ``rpt_symbol_done``. A report
enters later while another packet is being written into the FIFO, and with two
branches the second branch's dwell report enters 8 cycles after the first's.
With the FIFO empty and ``rpt_tready`` high, a report's header reaches
``rpt_tdata`` 3 cycles after it enters.

=====  ========  ======  ===========================================================
Type   Report    Length  Payload
=====  ========  ======  ===========================================================
0x81   dwell     6       {flags (31:16), dwell number (15:0)}, peak lag, peak
                         energy, first-path lag, first-path energy, symbols in the
                         dwell. Flags: 16 framing error, 17 stopped short,
                         18 register set
0x82   register  2       address, value
0x83   dump      513     the smoothed power of bins 0 to 511, then a status word
                         whose bit 0 is set if a dwell began overwriting the dumped
                         half before the last read
0x84   status    6       symbols accepted, {dwells abandoned (31:16), dwells
                         finished (15:0)}, reports dropped, malformed packets,
                         framing errors, state bits (0 running, 1 swap pending,
                         2 code half, 3 threshold valid). Dwells finished include
                         those whose report was dropped
0x85   error     2       the offending header, reason (1 opcode unknown or header
                         bits 23:16 not zero, 2 length, 3 early last, 4 missing
                         last, 5 address: an unknown register, a write to ``ID``
                         or a code load to a branch that the build lacks)
=====  ========  ======  ===========================================================

A dump reads the dwell whose last symbol was tagged last when the dump begins,
after that symbol has written its powers. Each dwell writes the smoothed-power
half that the last finished dwell did not write (half 0 until a dwell has
finished after a reset), and an abandoned dwell leaves the last finished dwell's
half alone. The dumped half stays intact until a dwell begins after the next one
has finished. Status bit 0 of the dump is set when a dwell that writes the
dumped half begins before the last read, which includes every dump taken after a
dwell has begun and before any has finished since the reset. A dump takes 909
cycles from the command to its status word with acquisition stopped and about
5,300 (5,265 to 5,396 measured) with symbols every 155 cycles, because its reads
go into the gaps, so with ``DWELL_LEN`` 4 seven dwell reports are dropped for
each dump.

Registers
---------

Register writes go into a staging set and apply at a dwell boundary as the
specification describes. A read returns the staging value.

=======  ===============  =====  =======  =============================================
Address  Name             Bits   Reset    Function
=======  ===============  =====  =======  =============================================
0x00     ``DWELL_LEN``    9      8        symbols per dwell, 1 to 256 (0 reads as 256)
0x01     ``NOTCH_K``      8      32       threshold multiple of the band mean, K/4
0x02     ``ALPHA``        3      3        smoothing shift, 1 to 7 (0 acts as 1)
0x03     ``FP_FRACTION``  8      64       first-path fraction of the peak, F/256
0x04     ``FP_WINDOW``    8      32       first-path window in lags, 1 to 128 (0 acts
                                          as 1, values above 128 as 128)
0x05     ``CONTROL``      2      1        0 notch enable; bit 1 is unused and reads
                                          back as written
0x0F     ``ID``           32     ...      read only, 0x53410001
=======  ===============  =====  =======  =============================================

Where requests meet
-------------------

The cycle counts below and in the specification's Control section are checked
by the project's benches (``make bench-cmd-order``, ``make bench-control`` and
``make bench-figures``).

=====================================================  ====================================================
Requests                                               Outcome
=====================================================  ====================================================
capture bank read and write in one cycle               the read goes first, the write waits one cycle in
                                                       the bank's buffer; not visible
code memory read and a code write                      the read goes first; the write waits in the lane's
                                                       one-word buffer, and ``cmd_tready`` is low for the
                                                       next code word to that lane while the buffer is full
accumulation read-modify-write and first-path search   the search runs while the next dwell's first symbol
                                                       writes without reading, and ends before the read
                                                       port is needed again
full report FIFO                                       a short report is dropped whole and counted; a dump
                                                       waits
command in mid-dwell                                   a register write is staged; a stop closes the dwell
                                                       after the symbol in progress, flagged stopped short;
                                                       a start is ignored
word that cannot act yet                               not accepted: ``cmd_tready`` is low for a swap while
                                                       a swap is pending, a dump while a dump runs, a code
                                                       word while its lane's buffer is full, a swap is
                                                       pending or code writes stall after a swap, and a
                                                       status header, register read address or malformed
                                                       word while an earlier command report still waits to
                                                       enter the FIFO (outside a dump). The words behind it
                                                       wait with it, and words accepted before it act as
                                                       usual. While any of these waits can arise, the port
                                                       takes one word every two cycles
swap right after a code load                           the swap waits until every lane's write buffer is
                                                       empty and a dwell boundary passes (while stopped,
                                                       until no symbol is in flight and the last search has
                                                       ended); a further swap and code words wait at the
                                                       port meanwhile
wrapper instruction change between bypass (0 and 4 to  the core is held in reset, traffic in flight is
7), internal test, external test and memory BIST in    lost, and ``smp_tready`` and ``cmd_tready`` are low
mid-traffic                                            until bypass returns
code load cut by a wrapper instruction change          a code word that the command port accepted 6 or more
                                                       cycles before the first cycle in which
                                                       ``smp_tready`` and ``cmd_tready`` are low for the
                                                       change is written while acquisition is stopped, and
                                                       133 or more cycles before it while acquisition runs,
                                                       since a word can then wait in its lane's buffer
                                                       through a symbol's code reads. A word accepted 5 or
                                                       fewer cycles before it is lost, and one accepted in
                                                       between while acquisition runs may be written or
                                                       lost
dwell finishing during a dump                          the first such dwell report waits, however slowly
                                                       the host reads, and follows the dump's status word;
                                                       with two branches both its reports wait. A later
                                                       dwell that finishes during the dump is dropped and
                                                       counted. During a dump means from the cycle the
                                                       dump's header enters the report FIFO until its
                                                       status word does. A dwell that finishes while the
                                                       waiting report is still being written after the dump
                                                       waits for it, and is dropped and counted only if
                                                       that report stalls for room meanwhile
command report made during a dump                      the first waits until the dump has ended and is then
                                                       admitted like any short report; later ones made
                                                       during the dump are dropped and counted. Command
                                                       reports keep command order, and a dwell report that
                                                       waits goes before a waiting command report
transfer offered while the logic behind a port is in   not accepted: ``smp_tready`` and ``cmd_tready`` are
reset                                                  low, ``rpt_tvalid`` is low
=====================================================  ====================================================

Wrapper registers
-----------------

The wrapper serial port follows the usual wrapper protocol on ``tck``: with
``test_select_wir`` high the instruction register is selected, otherwise the
data register of the instruction in force. ``test_capture_wr`` loads the
selected register, ``test_shift_wr`` shifts it from ``test_wsi`` toward
``test_wso`` (least significant bit out first), and ``test_update_wr`` makes a
shifted instruction or compare enable take effect. ``test_wso`` changes on the
falling edge of ``tck``.

===========  ===============  ==========================================================
Register     Selected by      Bits
===========  ===============  ==========================================================
instruction  select high      3 bits: 0 bypass, 1 internal test, 2 external test,
                              3 memory BIST; 4 to 7 act as bypass. Capture reads back
                              the code in force, 4 to 7 included
bypass       0 and 4 to 7     1 bit, captures 0
scan         1 and 2          12: compare enable (written on update); 11:0 mismatch
                              flags, bit 4 (lane - 1) + chain
BIST         3                0: done; 10:1 fail flags: capture banks, accumulation
                              banks, lane 0 to 3 smoothed power, lane 0 to 3 code
===========  ===============  ==========================================================

The status bits cross into ``tck`` through synchronizers of their own, and the
fail flags are taken one cycle before done rises, so a tester that sees done
also sees the final flags. Memory BIST runs March C- over a solid and then a
checkerboard background in 5,129 cycles of ``clk``. A change between bypass (0
and 4 to 7), internal test, external test and memory BIST holds the core in
reset, and a change between bypass codes does not. ``smp_tready`` and
``cmd_tready`` fall within 60 cycles of ``clk`` after the update. After the
rising edge of ``tck`` that updates the instruction back to bypass, at either
phase of ``clk``, ``smp_tready`` rises at the 9th rising edge of ``clk`` and
``cmd_tready`` at the 10th. A synchronizer whose first stage resolves late
makes each one edge later (the reset crossing bench on the final netlists,
``make netsim-reset``, sees both high within 10 cycles over 36 trials).

