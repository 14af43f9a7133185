.. ----------------------------------------------------------------------
.. decoder.rst
.. Turbo decoder pipeline and schedule
.. ----------------------------------------------------------------------

=====================
cortes-teq decoder
=====================

1 Design
========

``teq_decoder`` runs one half-iteration for each ``start`` pulse and
completes one trellis step a cycle. ``k_len``, ``second`` and
``table_base`` are taken at ``start``, and ``tail_lc`` must stay
unchanged until ``done``. A ``start`` is accepted only while the
decoder is idle. The datapath clock passes a coarse clock gate whose
enable is ``start``, the run itself, the ``done`` cycle and the core
reset.

The input stream is issued window by window in ascending order, and
inside a window from the top step down. Every window takes a 32-cycle
slot, and the last, shorter window ends on its slot boundary, so the
recursions keep the same window phase for every ``K``. The acquisition
recursion runs on the stream. A 65-stage delay line holds two windows
of inputs for the backward recursion, which writes beta(k + 1) and the
step inputs into the window memories. The forward recursion reads them
in ascending order one slot later and emits the extrinsics in natural
order. A half-iteration takes S + 116 cycles from ``start`` to
``done`` (2,167 at ``K`` = 2,048).

2 Pipeline
==========

The stages of one step are listed below. Cycles count from the cycle in
which the stream step ``t`` is issued, or from the forward schedule of
step ``k``, which reads its window entry in cycle ``k`` + 104.

=========  ==================================================================
cycle      stage
=========  ==================================================================
t + 1      table address register on the ``u_ilv_ram`` pins (HI2)
t + 3      table word register, field select to the bank address
t + 4      bank address on the ``u_ext_ram`` pins, input word address on
           the ``u_sys_ram``, ``u_par1_ram`` or ``u_par2_ram`` pins
t + 6      bank word and input word registers, field select
t + 7      input register (Lu, Lp)
t + 8      acquisition add-compare-select
t + 73     backward add-compare-select, window memory write
k + 104    window memory read, or the bypass register at offset 0
k + 106    read register, branch metrics, beta normalized to state 0
k + 107    forward add-compare-select, 16 branch totals T
k + 108    four maxima by input and parity, six compares in parallel
k + 109    maxima by input and by parity
k + 110    output LLR less input
k + 111    scaled and saturated Ex_u and Ex_p
k + 112    parity stream register, tail extrinsic registers,
           write-back value sat7(Lu + Ex_u) and its address
k + 113    write queue decision against the next bank read
k + 114    extrinsic bank write, unless held in the write queue
=========  ==================================================================

Each macro's read data is registered before any logic. The recursions
load their start values into the metric register at the end of the
previous window, so the loop of each holds only the 9-bit add, modulo
compare and select. The maxima are split over two stages, and the four
maxima of the first stage compare all six pairs of their inputs in
parallel.

3 Window memories
=================

Window ``w`` stores offset ``o`` at address ``o`` when ``w`` is even
and at 31 - ``o`` when ``w`` is odd. The backward recursion writes
window ``w`` + 1 from its top while the forward recursion reads window
``w`` from its bottom, so each address is read one cycle before it is
written again. Offset 0 of a window is written in the cycle in which
the reader would need it, so the reader takes it from a bypass register
and does not read that address. ``u_win_ram0`` holds beta of states 0
to 3 and Lu, and ``u_win_ram1`` beta of states 4 to 7 and Lp.

4 Interleaved reads and write-back
==================================

In HI2 the table address register is loaded from the step counter, and
the step's bank word is registered five cycles after its address is on
the table pins. The table is read only when the scan enters a new word.
An assertion in ``teq_decoder`` checks this latency. The write-back
addresses come from a second, ascending scan of the table, which reads
whole words into a two-word buffer in cycles that the first scan leaves
free.

A write-back whose bank word is read in the next cycle waits in one
pending entry. A later write to the same word merges into it, and a
write to another word passes it. Two blocked writes always fall on the
word being read and are merged, so one entry never overflows and no
bank address is read and written in one cycle.

5 Bit-exact choices
===================

The tail steps' outputs and the wrapped maximum at a difference of
exactly 256 follow the specification, section 5.4, in the model and the
RTL.

6 Verification
==============

``tests/unit/decoder/run.py`` builds the testbench with Verilator and
runs HI1 and HI2 on each case against ``model/teq_decoder_model.py``.
It compares every parity extrinsic, every word of both extrinsic banks
after each half-iteration and the twelve tail extrinsics. The bench's
memories flag a read and write of one address in one cycle, and return
random data after an edge without a read. The cases cover ``K`` = 40,
last windows of every length from one step to 32, ``K`` = 2,048 at the
last table base that fits, saturated channel values, HI2 alone on Lu of -64
and 63, tables built to collide with the write-back on most cycles, and
turbo-encoded noisy blocks.
