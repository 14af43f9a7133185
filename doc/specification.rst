.. ----------------------------------------------------------------------
.. specification.rst
.. cortes-teq design specification
.. ----------------------------------------------------------------------

=================================
cortes-teq turbo equalizer
=================================

1 Design
========

cortes-teq is the turbo equalizer of an EDGE Evolution handset modem for
16QAM and 32QAM downlink. It takes one radio block of four interleaved
bursts, each with its own channel estimate, and alternates between two
soft-in soft-out stages. An equalizer runs forward-backward over an
eight-state reduced trellis and passes channel values to a max-log-MAP
decoder for the 3GPP eight-state rate-1/3 turbo code (3GPP TS 25.212,
section 4.2.3.2, as background). The decoder returns extrinsics on every
coded bit to the equalizer. Up to four outer iterations are run on each
block, and the hard decisions leave on the decoded-bit stream.

The block is one flat level, ``cortes_teq``, in ASAP7 at 850 MHz
(1.176 ns), with 12 SRAM macros and 120,173 placed cells at 16 lanes
(run R10; 121,148 in release 1.0, run R5). This is 2.5 times the 48,000
placed cells that the block is scoped for, and a miss. The ISI unit, the equalizer and the decoder are
2.4 to 6 times their planned size (section 2), and no function can be
cut, so the count cannot be met without a new architecture. The number
of branch-metric lanes is the parameter ``LANES`` (14 to 24).

Everything in sections 3 to 6 is bit-exact: the reference model
(``model/``) and the RTL give the same value for every memory word and
every output bit. The order in which hardware computes these values is
free wherever this document does not fix it.

2 Units
=======

The units and their modules are listed below, with their cell counts
at the first synthesis at 16 lanes (run P1) and their planned sizes.

======================================  ==========================  ============  ========
unit                                    module                      cells (P1)    planned
======================================  ==========================  ============  ========
sample input and decoded-bit output     ``teq_sample_in``,          800           2,000
                                        ``teq_dec_out``
ISI and soft-symbol unit                ``teq_isi``                 21,157        6,000
branch-metric lanes                     ``teq_lanes``               27,064        19,000
equalizer recursion and demapper        ``teq_eq_core``             18,447        6,000
equalizer fetch, candidates, control    ``teq_eq_*``                17,848        (above)
turbo decoder                           ``teq_decoder``             19,149        8,000
iteration controller and addressing     ``teq_ctrl``                9,666         3,000
APB registers and crossings             ``teq_apb``                 5,170         2,000
memory BIST                             ``teq_bist``                1,148         2,000
total                                                               120,649       48,000
======================================  ==========================  ============  ========

Every SRAM macro, clock gate and synchronizer sits behind a wrapper
(``teq_ram_*``, ``teq_clock_gate``, ``teq_sync``, ``teq_reset_sync``).

3 Data formats
==============

3.1 Radio block on the sample stream
------------------------------------

A radio block is 157 words of 40 bits. Word 0 is the header and carries
``smp_first`` = 1. Each burst ``b`` (0 to 3) then has two tap words and
37 sample words, starting at word ``1 + 39 b``.

A word holds four complex values. Value ``v`` (0 to 3) is bits
``10 v + 9 : 10 v``, with the in-phase part in the low five bits and the
quadrature part in the high five bits, both two's complement.

=========================  ====================================================
word                       content
=========================  ====================================================
0                          header: bit 0 modulation (0 16QAM, 1 32QAM),
                           bits 2:1 configuration set, bits 15:8 block tag,
                           other bits ignored
1 + 39 b                   taps h0, h1, h2, h3 of burst b
2 + 39 b                   taps h4, h5 (values 0 and 1), values 2 and 3 ignored
3 + 39 b + w, w < 37       samples r(4 w) to r(4 w + 3) of burst b
=========================  ====================================================

A burst has 148 symbol positions: tail 0 to 2, data 3 to 60, training
61 to 86, data 87 to 144 and tail 145 to 147. Data symbol ``d`` (0 to
115) is position ``3 + d`` for ``d < 58`` and ``29 + d`` otherwise.

3.2 Constellations and labels
-----------------------------

A symbol has ``B`` bits (``B`` = 4 for 16QAM, 5 for 32QAM) and a label
``c`` of ``P = 2^B`` values. The points lie on odd integers: 16QAM on
{-3, -1, 1, 3} in each axis, and 32QAM on {-5, ..., 5} without the four
corners (``|I| = |Q| = 5``). With ``u = (I + A) / 2`` and ``v = (Q + A) / 2``
(``A`` = 3 or 5), the subset of a point is

    ``s = (u mod 2) + 2 (v mod 2) + 4 ((u div 2 + v div 2) mod 2)``.

This partitions the points into eight subsets of two (16QAM) or four
(32QAM) points, the cosets of 2RZ^2, with the largest distance inside a
subset. The label is ``c = s + 8 j``, where ``j`` is the rank of the
point inside its subset, ordered by ``I`` and then by ``Q``, both
ascending. Bit ``k`` of a symbol is bit ``k`` of its label, so bits 0 to
2 name the subset. This set-partition labelling is the project's own;
the standard's Gray mapping (3GPP TS 45.004) is background.

Known symbols have label 0 in the tail positions, and label
``(11 t + 5) mod P`` at training position ``61 + t`` (``t`` = 0 to 25).

3.3 Soft values
---------------

========================  ======  ===============  ==============================
value                     bits    range            arithmetic
========================  ======  ===============  ==============================
sample, tap (each part)   5       -16 to 15        input
channel value Lc          5       -16 to 15        saturating
extrinsic, a-priori       7       -64 to 63        saturating
equalizer metric          13      wraps            modulo 2^13 compare
decoder state metric      9       wraps            modulo 2^9 compare
========================  ======  ===============  ==============================

``sat_n(x)`` clamps ``x`` to the signed ``n``-bit range. ``>>>`` is an
arithmetic shift (floor). A wrapped comparison ``a < b`` on ``n`` bits is
true when ``(a - b) mod 2^n`` is at least ``2^(n-1)``.

4 Equalizer
===========

4.1 Halves and steps
--------------------

Each burst is equalized as two independent halves. Half 0 is positions
0 to 65 (tail, 58 data symbols and the first five training symbols).
Half 1 is positions 82 to 147 (the last five training symbols, 58 data
symbols and tail). A step processes one position. A known step has one
candidate, the known label. A data step has all ``P`` labels as
candidates.

The trellis state after position ``n`` is the subset of symbol ``n``.
The state before the first step of a half is the subset of the known
symbol just before it: position -1 is taken as label 0 for half 0, and
position 81 is training symbol 20 for half 1. Positions -5 to -1 are
taken as label 0.

4.2 Soft symbols
----------------

``La(n, k)`` is the a-priori value of bit ``k`` of data symbol ``n``,
read from ``u_apr_ram`` (section 6) and doubled: ``A(n, k) = 2 La``
(-128 to 126). For a data symbol, the soft symbol restricted to subset
``s`` is, in units of 1/8,

    ``w = min over k >= 3 of min(|A(n, k)|, 8)``
    ``h = sum over k >= 3 of (A(n, k) < 0) 2^(k-3)``
    ``C8 = 8 x`` the mean of the points of subset ``s``
    ``S(n, s) = C8 + ((w (8 p(s + 8 h) - C8)) >>> 3)``, each part alone

where ``p(c)`` is the point of label ``c``. For a known symbol,
``S(n, s) = 8 p(c_known)`` for every ``s``.

Note that with no a-priori values (the first pass) ``S(n - 1, s)`` is
the subset mean, which is 0 for the 32QAM subsets 0 to 3, so tap h1 is
then not cancelled. A strongly dispersive burst needs the later
iterations for that, and some do not converge.

4.3 Branch metric
-----------------

Each state ``s`` after position ``n - 1`` holds a history of four soft
symbols ``H(s)[1..4]`` (positions ``n - 2`` to ``n - 5`` along its
survivor). For step ``n`` with candidate ``c``:

    ``isi8(s) = h1 S(n-1, s) + h2 H(s)[1] + h3 H(s)[2] + h4 H(s)[3] + h5 H(s)[4]``
    ``z(s) = sat9((8 r(n) - isi8(s)) >>> 2)``
    ``e = sat9(z(s) - 2 h0 p(c))``
    ``D = e_I^2 + e_Q^2``
    ``a(c) = sum over k of (bit k of c ? max(A(n, k), 0) : max(-A(n, k), 0))``
    ``BM(s, c) = min(min(D >> dshift, 2047) + a(c), 2047)``

Products are complex, and ``a(c)`` is 0 for a known symbol. ``dshift``
(0 to 15) is a field of the configuration set.

4.4 Forward recursion
---------------------

At the start of a half, ``alpha`` is 0 for the start state and 2048 for
the others, and every history holds the known symbols before the half
(``8 p``). For a data step,

    ``alpha_n(s') = min over s, c in subset s' of (alpha_(n-1)(s) + BM(s, c))``

modulo 2^13, and the decision ``dec_n(s')`` is the ``s`` of the minimum,
the smallest ``s`` on a tie. For a known step with label ``c`` and
subset ``sk``, ``alpha_n(sk)`` is the same minimum, every other state
gets ``alpha_n(sk) + 2048``, and every state takes the decision of
``sk``. The new history of state ``s'`` is
``[S(n-1, dec), H(dec)[1], H(dec)[2], H(dec)[3]]`` with ``dec = dec_n(s')``.
The spread of ``alpha`` stays at or below 2048, so the wrapped compare is
exact.

4.5 Backward recursion and demapper
-----------------------------------

At the end of a half, ``beta`` is 0 for the subset of the last known
symbol and 2048 for the others. For each step from the last to the
first,

    ``beta_(n-1)(s) = min over c of (BM(s, c) + beta_n(subset(c)))``

modulo 2^13, with the branch metrics of the forward pass (the same
histories). For a data step the normalized metrics are
``a'(s) = (alpha_(n-1)(s) - min alpha_(n-1)) mod 2^13`` and
``b'(s) = (beta_n(s) - min beta_n) mod 2^13``, both 0 to 2048, and

    ``T(s, c) = a'(s) + BM(s, c) + b'(subset(c))``
    ``L(k) = min over c with bit k = 1 of T - min over c with bit k = 0 of T``
    ``Le(k) = sat7(L(k) - A(n, k))``
    ``Lc(k) = sat5(Le(k) >>> 1)``

``Lc(k)`` is written to the decoder input of the bit's mother position
(section 6). A position that is not transmitted keeps 0.

5 Turbo decoder
===============

5.1 Code and trellis
--------------------

Each constituent encoder has feedback 1 + D^2 + D^3 and parity
1 + D + D^3. The state is ``s = 4 s1 + 2 s2 + s3``. For input ``u`` the
feedback is ``a = u xor s2 xor s3``, the parity ``p = a xor s1 xor s3``
and the next state ``4 a + 2 s1 + s2``. A tail step takes
``u = s2 xor s3``. The trellis has ``S = K + 3`` steps, the last three
being tail steps.

5.2 Metrics
-----------

Metrics are larger-is-better. For a step with inputs ``Lu`` (7 bits)
and ``Lp`` (5 bits),

    ``g(u, p) = ((u ? -Lu : Lu) + (p ? -Lp : Lp)) >>> 1``

``alpha`` starts at 0 for state 0 and -64 for the others. Both
recursions take the wrapped maximum on 9 bits, with no normalization:

    ``alpha_(k+1)(s') = max over branches (alpha_k(s) + g)``
    ``beta_k(s) = max over branches (g + beta_(k+1)(s'))``

5.3 Windows
-----------

Steps are split into windows of 32 (the last window may be shorter).
``beta`` at the end of window ``w`` (step ``e = 32 (w + 1)``) is:

- for the last window, the terminated value (0 for state 0, -64 for
  the others) at ``S``;
- otherwise the result of an acquisition recursion that starts at
  ``min(e + 32, S)``, from the terminated value when that is ``S`` and
  from all zeros otherwise, and runs backward to ``e``.

``alpha`` runs on through every window from step 0.

5.4 Outputs
-----------

For step ``k`` the normalized metrics are ``a'(s) = wrap9(alpha_k(s) -
alpha_k(0))`` and ``b'(s) = wrap9(beta_(k+1)(s) - beta_(k+1)(0))``, taken
as signed 9-bit values, and ``T = a'(s) + g(u, p) + b'(s')`` is exact.

    ``Lu_out = max T over u = 0 - max T over u = 1``
    ``Lp_out = max T over p = 0 - max T over p = 1``
    ``Ex_u = sat7((3 (Lu_out - Lu)) >>> 2)``
    ``Ex_p = sat7((3 (Lp_out - Lp)) >>> 2)``

In tail step ``K + t`` only the states below ``8 >> t`` can be reached
from the terminated end, so its outputs take only the branches from
those states. The forward recursion still runs the full add-compare-
select, which is exact for every reachable state. Where two wrapped
metrics differ by exactly 256, the maximum takes the second candidate,
which is the ``u = 1`` branch going backward and the predecessor with
``s3 = 1`` going forward.

The spread of the state metrics is about 230 on saturated inputs, but
the bound that can be proved is 320, above the 256 that the 9-bit wrap
resolves. Results stay bit-exact with the model in such a case, and
only decoding quality is at risk.

5.5 Half-iterations and copy phase
----------------------------------

The decoder's own a-priori values start at zero in every outer
iteration, and one decoder iteration is run in each outer iteration.

============  ===============================  ==============================  ==================================
phase         Lu at step k (i)                 Lp                              writes
============  ===============================  ==============================  ==================================
HI1           ``Lc_sys(k)``                    ``Lc_p1(k)``                    ``V(k) = sat7(Lc_sys(k) + Ex_u)`` in place;
                                                                               ``Ex_p`` to a-priori of ``z(k)``
HI2           ``V(pi(i))``                     ``Lc_p2(i)``                    ``L2(pi(i)) = sat7(V(pi(i)) + Ex_u)`` in place;
                                                                               ``Ex_p`` to a-priori of ``z'(i)``
copy          reads ``L2(k)``, ``Lc_sys(k)``                                   ``sat7(L2(k) - Lc_sys(k))`` to a-priori of ``x(k)``;
                                                                               last iteration: hard bit ``L2(k) < 0``
============  ===============================  ==============================  ==================================

Tail steps of HI1 take ``Lu`` and ``Lp`` from the tail values of
encoder 1 (``x(K+t)``, ``z(K+t)``), and those of HI2 from encoder 2
(``x'(K+t)``, ``z'(K+t)``). Their ``Ex_u`` and ``Ex_p`` become the
a-priori values of those tail bits. ``V`` and ``L2`` live in the
extrinsic banks. ``pi`` is the table in ``u_ilv_ram``.

6 Rate matching and channel interleaver
=======================================

Both are the project's own computed permutations. The standard's rate
matching and interleaving (3GPP TS 45.003, section 5.1.9) are background.

The mother code has ``M = 3 K + 12`` positions: ``x(k)`` at ``m = k``,
``z(k)`` at ``K + k``, ``z'(k)`` at ``2 K + k``, and the tail bits at
``3 K + t`` in the order x(K), z(K), x(K+1), z(K+1), x(K+2), z(K+2),
x'(K), z'(K), x'(K+1), z'(K+1), x'(K+2), z'(K+2).

A block carries ``N = 464 B`` bits (1,856 or 2,320), and all ``M``
positions are punctured alike. Transmitted bit ``j`` is mother position

    ``m(j) = (j rm_step) >> 12``

with a step of 12 fraction bits,

    ``rm_step = floor(4096 (3 K + 12) / N)``.

With ``3 K + 12 >= N`` the step is at least 4,096, so ``m`` rises by at
least one from bit to bit and ``m(N - 1)`` stays below ``M``: every
transmitted bit has its own mother position. The largest step, 13,585
(16QAM, ``K`` = 2,048), fits the 14-bit rate field.

The configuration also gives the first ``j`` of each stream, the least
``j`` with ``m(j)`` at or above ``K``, ``2 K`` and ``3 K``, or ``N``
where there is none:

    ``j_p1 = min(ceil(4096 K / rm_step), N)``
    ``j_p2 = min(ceil(8192 K / rm_step), N)``
    ``j_tail = min(ceil(12288 K / rm_step), N)``

Bits below ``j_p1`` carry systematic positions, so a block sends
``j_p1`` of its ``K`` systematic bits.

The accepted ``K`` of each modulation are listed below. The lower bound
is ``3 K + 12 >= N``, because with fewer mother positions than
transmitted bits the step falls below 4,096 and two bits share a
position, and the design has no repetition. The upper bound is the
2,048 values of each decoder input memory and the 11-bit table entries,
below the 4,095 that the 12-bit K field holds. Up to 2,048 the mother
position (at most 6,155) fits 13 bits, ``j`` fits 12 bits, and the
product ``j rm_step`` stays below 2^25.

==========  =======  ===============  ===================
modulation  ``N``    accepted ``K``   largest ``rm_step``
==========  =======  ===============  ===================
16QAM       1,856    615 to 2,048     13,585
32QAM       2,320    770 to 2,048     10,868
==========  =======  ===============  ===================

Some configurations are given below as examples. At 32QAM with ``K`` =
2,048 a block sends 772 of the 2,048 systematic bits and 4 of the 12
tail positions.

==========  =======  ============  ========  ========  ==========
modulation  ``K``    ``rm_step``   ``j_p1``  ``j_p2``  ``j_tail``
==========  =======  ============  ========  ========  ==========
16QAM       615      4,098         615       1,230     1,845
16QAM       700      4,660         616       1,231     1,846
16QAM       1,800    11,943        618       1,235     1,852
32QAM       770      4,099         770       1,539     2,309
32QAM       800      4,258         770       1,540     2,309
32QAM       2,048    10,868        772       1,544     2,316
==========  =======  ============  ========  ========  ==========

The demapper forms ``m(j)`` as bits 25:12 of the product
``j rm_step``, made of two partial products with the step's low and
high seven bits, and selects the memory by comparing ``m`` with ``K``,
``2 K`` and ``3 K``. The a-priori writer walks the mother positions of
each pass (copy from 0, parity from ``K`` and ``2 K``, tail from
``3 K``) and writes bit ``j`` where bits 25:12 of its product equal the
position. The product starts at ``j_start rm_step``, formed by shift
and add, and steps by ``rm_step`` a bit. The model forms ``m(j)`` both
ways and checks them against each other and against the formula for
every accepted ``K`` (``tests/model/test_rate_matching.py``). The cases
are in ``tests/cases/``.

The rate-matching patch of release 1.1 (``eco/rate_matching.patch``),
which is not applied, maps the same fields otherwise: it sends the
``K`` systematic bits first and punctures only the ``2 K + 12`` parity
and tail positions, with ``m(j) = K + (((j - K) rm_step) >> 8)`` for
``j >= K`` and ``rm_step = min(floor(256 (2 K + 12) / (N - K)), 16383)``.
A set computed for one mapping decodes wrongly under the other. The
patch's cases are in ``tests/cases/rm11/``.

Bit ``k`` of data symbol ``d`` of burst ``b`` is transmitted bit

    ``j = ((4 (B d + k) + b) 53) mod N``.

The a-priori value of bit ``j`` is field ``j mod 16`` of word
``j div 16`` of ``u_apr_ram``.

6.1 Decoding limits
-------------------

The limits below follow from the code, the rate matching and the
equalizer's first pass, not from the hardware. They are measured with
the model's script ``model/rate_matching_bler.py`` on its test channel
(``model/teq_channel.py``), in which each burst has its own random
six-tap channel rounded to integer taps, with white noise at the stated
Es/N0, and every block runs four outer iterations.

A block sends ``j_p1`` of its ``K`` systematic bits, a share that falls
as ``K`` rises (615 of 615 at 16QAM ``K`` = 615, 618 of 1,800 at
``K`` = 1,800), and it decodes only while the parity bits sent make up
for the systematic bits that are not. The first equalizer pass cancels
h1 to h5 only with soft symbols formed from a-priori values, which are
then subset means (section 4.2). At the sample scale of the cases a
rounded tap after h0 is one unit against about 1.7 for h0 in 32QAM and
2.7 in 16QAM, and a burst that has one leaves a large share of its bits
wrong for the iterations to remove.

The share of failed blocks over ``K`` on the workload's short channel
is listed below, for 40 blocks a point on the same seeds (run L2,
``python3 model/rate_matching_bler.py --limits``).

==========  =======  ======  =============
modulation  ``K``    SNR     failed blocks
==========  =======  ======  =============
16QAM       640      18 dB   2%
16QAM       900      18 dB   25%
16QAM       1,200    18 dB   80%
16QAM       1,500    18 dB   100%
16QAM       1,800    18 dB   100%
16QAM       1,855    18 dB   100%
32QAM       800      22 dB   18%
32QAM       1,024    22 dB   18%
32QAM       1,280    22 dB   70%
32QAM       1,536    22 dB   60%
32QAM       1,792    22 dB   100%
32QAM       2,048    22 dB   100%
==========  =======  ======  =============

At 32QAM with ``K`` = 2,048, four outer iterations and 22 dB, 200 of
200 blocks fail, with 138,899 bit errors (run L1, ``make model-bler``).
Blocks that do not decode are still processed in full, and the largest
``K`` sets the worst-case cycle count, which the throughput goal is
held to.

The patch of release 1.1, which is not applied, was made to decode such
blocks, with a block error rate of at most 10% over 200 blocks at
32QAM ``K`` = 2,048 and 22 dB as its target. In the model it fails 122
of 200 blocks (61.0%, 37,378 bit errors, run L1), each with a burst
that has a tap after h0, and the target stands in ``signoff/pending``.
At the bench's own points the two mappings are compared on the same
seeds, 100 blocks a point (run L1). The counts below are failed blocks,
those that fail under one mapping alone, and bit errors.

==========  =======  ======  ======  ============  ========  ========  ===========  ==========  ===========  ==========
modulation  ``K``    SNR     iter.   channel       design    patch     design only  patch only  design bits  patch bits
==========  =======  ======  ======  ============  ========  ========  ===========  ==========  ===========  ==========
32QAM       2,048    18 dB   4       short         100       77        23           0           72,123       23,584
16QAM       700      11 dB   4       short         21        20        3            2           3,828        3,121
32QAM       800      19 dB   4       short         23        24        1            2           5,655        5,245
32QAM       800      40 dB   4       burst 3       46        44        3            1           9,753        9,365
                                     dispersive
32QAM       2,048    26 dB   1       dispersive    100       100       0            0           92,634       77,052
32QAM       2,048    26 dB   2       dispersive    100       100       0            0           92,768       77,086
16QAM       640      13 dB   4       short         4         5         2            3           613          576
32QAM       900      20 dB   4       short         26        25        1            0           7,374        6,289
==========  =======  ======  ======  ============  ========  ========  ===========  ==========  ===========  ==========

The patch fails one block more than the design at 32QAM ``K`` = 800
(19 dB) and at 16QAM ``K`` = 640 (13 dB), so its target of losing at
no point is missed there too.

7 Schedules and cycle budget
============================

7.1 Block sequence
------------------

A block starts when a sample buffer is full and its configuration set
is valid and loaded. The controller copies the set, clears
``u_sys_ram``, ``u_par1_ram``, ``u_par2_ram``, ``u_apr_ram`` and the
tail registers (256 cycles), and then runs the configured number of
outer iterations. Each iteration is the equalizer pass over the four
bursts (forward then backward, the two halves of a burst alternating
step by step), HI1, HI2 and the copy phase. The copy phase of the last
iteration sends the decoded bits and writes no a-priori values. HI1 and
HI2 write the a-priori values of z(k) and z'(k) in every iteration, the
last one too, and the tail bits' values are written after the copy
phase of every iteration but the last.

7.2 Equalizer timing
--------------------

The lanes evaluate ``LANES`` branches a cycle. A data step takes
``ceil(P * 8 / LANES)`` cycles, and at least 8 for 16QAM so that the
demapper's read-modify-write of four values fits the single-port
decoder input memories. A known step takes one cycle of lane work.
Step ``n + 1`` of a half needs the survivors of step ``n``, so the
recursion alternates between the two halves and hides each half's loop
latency behind the other half's step.

7.3 Decoder timing
------------------

The decoder completes one trellis step a cycle. The input stream is
read window by window in reverse order. The acquisition recursion runs
on the stream, the backward recursion two windows later on a two-window
FIFO of the same inputs, and the forward recursion one window after
that, reading the window memories in the opposite order and emitting the
outputs in natural order. The window memories alternate their address
order every window. The reader runs one cycle ahead of the writer and
the turning step comes from a bypass register, so no address is read
and written in one cycle.

In HI2 the step counter drives the table macro's address pins. The
interleaved value arrives five cycles later: table read, table word
register, bank address register, bank read and bank word register. An
assertion in ``teq_decoder`` holds this latency. A write-back whose word
is being read in the same cycle waits in a write queue, so no bank
address is read and written in one cycle.

7.4 Cycle budget
----------------

One outer iteration on a 32QAM block at 16 lanes, with ``K`` = 2,048, is
budgeted below. The target is 25,000 cycles.

=====================================================================  ========
phase                                                                  cycles
=====================================================================  ========
equalizer, 4 bursts x 2 directions x (116 x 16 + 16 known x 8)         15,900
pipeline fill and burst changes                                        300
decoder, 2 x (2,048 + 3 tail + 3 windows + 30 drain)                   4,360
copy phase (one step a cycle, a-priori words written whole)            2,100
total                                                                  22,660
=====================================================================  ========

At 14 lanes (19 cycles a step) the equalizer takes 18,750 cycles and the
total is 25,510, so the design needs at least 15 lanes for this K. The
bench measures 22,768 cycles at 16 lanes on its workload, the block
period over the four iterations, clear phase and output included
(``runs/runs.rst``, run B3).

8 Memories
==========

The macros, their word formats and their users are listed below. The
word of a value ``k`` in an 8-value memory is ``k div 8``, field
``k mod 8``.

==================  ====================  ===================================  =============================
instance            macro                 word                                 users
==================  ====================  ===================================  =============================
u_smp_ram0, 1       fakeram_256x64        one stream word (bits 39:0)          sample input, equalizer
u_sys_ram           fakeram_256x64        8 x 5-bit Lc of x(k), bits 5f+4:5f   demapper, HI1, copy
u_par1_ram          fakeram_256x64        8 x 5-bit Lc of z(k)                 demapper, HI1
u_par2_ram          fakeram_256x64        8 x 5-bit Lc of z'(k)                demapper, HI2
u_ext_ram0, 1       fakeregfile_128x64    8 x 7-bit V or L2, bits 7f+6:7f      HI1, HI2, copy
u_apr_ram           fakeram_256x128       16 x 7-bit a-priori, bits 7f+6:7f    equalizer, decoder, copy
u_ilv_ram           fakeram_256x128       11 x 11-bit table, bits 11f+10:11f   APB, HI2
u_fwd_ram           fakeram_256x128       8 x 13-bit alpha, 8 x 3-bit dec      equalizer
u_win_ram0, 1       fakeregfile_32x46     4 x 9-bit beta and step inputs       decoder
==================  ====================  ===================================  =============================

``u_ext_ram0`` holds values 0 to 1,023 and ``u_ext_ram1`` values 1,024
to 2,047. Blocks fill ``u_smp_ram0`` and ``u_smp_ram1`` in turn,
``u_smp_ram0`` first after rst_n, word ``i`` of a block at address
``i``. Table entry ``i`` of a configuration set with base ``T`` is
field ``i mod 11`` of word ``T + i div 11``.

The macros' models are typical-corner only, so their timing carries a
10% derate and every figure that rests on them is an estimate. The
project's behavioural models (``rtl/models/``) write exactly the masked
bits, and return X for a read whose address is written in the same
cycle.

9 Clocks, resets and modes
==========================

=========  ==============================  =====================  ==================
name       kind                            func mode              shift mode
=========  ==============================  =====================  ==================
clk        core clock                      1.176 ns (850 MHz)     10 ns
pclk       APB clock, asynchronous to clk  10 ns                  10 ns
rst_n      core reset, active low          asynchronous assert,   held inactive
                                           synchronous release
presetn    APB reset, active low           as rst_n, on pclk      held inactive
=========  ==============================  =====================  ==================

Registers take a synchronous reset from their domain's synchronizer,
because no ASAP7 scan flop has an asynchronous reset. Three reset
synchronizers of two DFFASRHQNx1 flops each (rst_n on clk, presetn on
pclk, rst_n on pclk) are the only flops outside the scan chains, and
``test_mode`` bypasses their outputs with the reset pins. The datapath
units have coarse clock gates that open while the unit has work and
while the core reset is asserted. Each macro clock is gated per access.

What a reset of one domain alone does, and the outcomes at each reset
edge, are given in ``doc/interface.rst``.

10 Test
=======

Full scan uses 32 chains of at most 500 flops, with lengths that differ
by at most one. A chain that passes between clk and pclk flops does so
through a DLLx1 lockup latch, and no chain ends on a synchronizer's
first stage. In shift mode ``scan_en`` and ``test_mode`` are 1.

The memory BIST runs March C- on all 12 macros in parallel, with a
solid background of zeros and ones and both ports of each two-port
macro. It is started and read over APB.

11 Floorplan and power
======================

See ``doc/floorplan.rst`` for the macro columns, pins, M7 bands and
power grid, with their derivations.

11.1 Outline
------------

The die is a 3:2 rectangle whose core lies 1.08 um inside its edge, and
the core is sized for 52% utilization: standard cells, taps and macros
over the core. The area comes from run R1 after repair on the global
routes, since detailed routing adds no cell. The derivation is given
below.

==================================================  ==============
item                                                value
==================================================  ==============
standard cells and taps, run R1                     16,128 um2
macros (12)                                         8,491 um2
total                                               24,619 um2
core at 52%                                         47,344 um2
die width W from (W - 2.16)(2W/3 - 2.16) = 47,344   269.19 um
die width on a grid of three sites (0.162 um)       269.244 um
die                                                 269.244 x 179.496 um
core, nominal                                       267.084 x 177.336 um
core as built (656 rows of 0.27 um)                 267.084 x 177.120 um
utilization of the built core at R1's area          52.04%
==================================================  ==============

RTL freeze is declared on the RTL of commit cf31160, and this is the
outline that goes with it. It is built in the next full pass, which
sets ``DIE_WIDTH = 269.244`` in ``flow/flow.mk`` and so starts again
from the floorplan. The layouts of runs R1 and R2 still use the first
outline of 280.8 x 187.2 um, at 47.8%. A smaller core holds slightly
fewer taps, which moves the figure by less than 0.1 point. The cells
that the repair on the routed wires adds (R2: about 2,400, mostly hold
cells of under 0.1 um2) would move it by under half a point.
