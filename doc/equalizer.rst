.. ----------------------------------------------------------------------
.. equalizer.rst
.. Equalizer pipeline, lane schedule and step timing
.. ----------------------------------------------------------------------

====================
cortes-teq equalizer
====================

1 Design
========

The equalizer (``teq_equalizer``) runs one pass over the four bursts of
a block, each burst forward and then backward, and writes every channel
value into the decoder input memories. The two halves of a burst share
one pipeline and take turns step by step. While one half's step is in
the lanes, the other half's survivors are being decided and its next
z values prepared, so each half's loop latency is hidden behind the
other half's step.

The unit is built from these modules: ``teq_eq_ctrl`` (pass sequencer
and step scheduler), ``teq_eq_fetch`` (taps, samples and a-priori
values), ``teq_isi`` (soft symbols, survivor histories and z),
``teq_eq_cand`` (candidate references and a-priori terms),
``teq_lanes`` with ``LANES`` copies of ``teq_lane`` (branch metrics),
``teq_eq_core`` (recursions, forward metrics and demapper) and
``teq_eq_rmw`` (rate matching and field writes). The package
``teq_eq_pkg`` holds the constellation tables. The ISI unit, the lanes,
the core and the address units each have a coarse clock gate that is
open while a pass runs and while the core reset is asserted. Every
valid bit behind these gates is cleared by the core reset at its first
edge, because a short rst_n pulse gives the gated units only two or
three edges before the gates close again.

2 Pipeline
==========

A step is chosen one cycle before its first lane cycle. The stages of
one lane cycle, counted from the cycle ``c`` in which its candidates are
decoded, are listed below.

=======  ========  ===============  ============================================
stage    cycle     module           work
=======  ========  ===============  ============================================
C1       c         ``teq_eq_cand``  slot labels, points, a-priori sums
C2       c + 1     ``teq_eq_cand``  references 2 h0 p(c) and a(c); z of the
                   ``teq_isi``      step loaded on its first cycle
E        c + 2     ``teq_lane``     e = sat9(z - 2 h0 p)
SQ       c + 3     ``teq_lane``     squares of both parts
DS       c + 4     ``teq_lane``     distance shifted by dshift, clipped to 2047
BM       c + 5     ``teq_lane``     a(c) added, clipped to 2047
R1       c + 6     ``teq_eq_core``  lanes to positions, alpha(s) and beta added
R2       c + 7     ``teq_eq_core``  two levels of the slot and state trees
R3       c + 8     ``teq_eq_core``  slot minima, accumulation over the step
FIN      c + 9     ``teq_eq_core``  alpha, decisions and forward word, or beta
DM1-DM3  c + 9-11  ``teq_eq_core``  per-bit minima of a' + BM + b'
DMF      c + 12    ``teq_eq_core``  L, Le and Lc of the step
=======  ========  ===============  ============================================

The forward survivors change the z of the next step only through the
older taps. The ISI unit therefore forms, for every state ``s`` of a
half, the newest-tap term ``R(s) = 8 r(n) - h1 S(n-1, s)`` and the
older-tap term ``Q(s)`` of the history ending in ``s``, one state a
cycle over five stages (a job of eight cycles). When the decisions of
step ``n - 1`` are known, z of step ``n`` is
``sat9((R(s) - Q(dec(s))) >>> 2)`` for all eight states in one cycle.
The backward pass rebuilds the same histories from the decisions stored
in ``u_fwd_ram`` and uses the same path.

3 Lane schedule
===============

The branches of a data step are numbered ``q = 8 c + s`` (candidate
``c``, state ``s``) and lane cycle ``u`` evaluates ``q = u LANES`` to
``u LANES + LANES - 1``. With ``base = u LANES``, lane ``l`` takes state
``(base + l) mod 8`` and one of two neighbouring candidates, so a lane
selects z among the eight states and its reference and a-priori term
among two slots. A cycle covers up to four consecutive candidates
(slots): two at 16 lanes, three at 14, 15, 17 and 24 lanes, and four at
18 to 23. The core turns the lane results back by ``base mod 8`` into
fixed positions of slot and state.
A known step uses lanes 0 to 7 for its one candidate.

The forward recursion and the demapper share one tree per slot, the
minimum over states of ``alpha(s) + BM`` with the smallest state on a
tie. The backward recursion uses a tree per state over the slots. In the
backward pass ``alpha`` is the stored ``alpha_(n-1)``, and the demapper
takes the slot minimum minus ``min alpha_(n-1)`` plus ``b'`` of the
slot's subset.

4 Step timing
=============

A data step takes ``ceil(8 P / LANES)`` lane cycles and at least 8 for
16QAM. A known step takes one. A half's next step may start its C1 in
the cycle of its previous step's FIN, nine cycles after that step's last
C1, so a data step of the other half of at least eight cycles hides the
loop. A step also waits for its ISI job, which starts once the previous
step of the half has been issued and its survivors updated. Where both
halves are at known steps, the two ISI jobs bound a pair of steps to 16
cycles.

The backward pass reads ``u_fwd_ram`` twice per step and half: the
decisions up to four steps ahead, and ``alpha_(n-1)`` in the cycle
after the previous step's FIN. A forward word holds alpha of state ``s``
in bits ``13 s + 12 : 13 s`` and its decision in bits
``104 + 3 s + 2 : 104 + 3 s``, at the address of the step's position.

Channel values leave in step order through an eight-step queue. One
value is written every two cycles: its field is read on an even cycle
and written back three cycles later, and a read of a word whose previous
write is still in flight takes the word from the last merge.

5 Measured pass length
======================

The cycles of one pass over four bursts, from ``start`` to ``done`` in
the unit testbench, are listed below.

==========  ==========  ==========  ==========
modulation  14 lanes    16 lanes    24 lanes
==========  ==========  ==========  ==========
32QAM       18,942      16,158      11,518
16QAM       10,578      8,746       8,746
==========  ==========  ==========  ==========

At 16 lanes a 32QAM pass is inside the specification's 16,200 cycles
for the equalizer with its pipeline fill. The start of a forward pass
costs about 35 cycles and the change to backward about 40, most of it
the first a-priori and sample reads of the new direction.
