==========================
Parlance-TSD specification
==========================

Parlance-TSD finds the codeword boundaries of 16 tape tracks, moves the
codewords into the formatter's clock domain and releases them deskewed, one
codeword per core cycle. It is built in IHP SG13G2 as a top level,
``tsd_top``, that holds four copies of one hardened group partition,
``tsd_group``. Each partition serves four tracks. The top holds the 16 skew
banks, the aligner, the output buffer, the configuration unit and the clock
and reset control of the core domain. Ports, registers and word layouts are
given in the interface manual (Parlance-TSD interface).

Track format
============

A track carries resync intervals of 561 bits. An interval is a grid of 17
slots of 33 bits. Slot 0 is the resync field and slots 1 to 16 carry
codewords 0 to 15.

The resync field is the 24-bit sync mark ``0x15836F``, sent most significant
bit first, then the 8-bit interval index (interval count modulo 256), most
significant bit first, then one even-parity bit over the index. The mark was
chosen for a peak aperiodic autocorrelation sidelobe of 3 with twelve ones.

A codeword is sent as 33 bits in this order: data bits 31 to 16, an
odd-parity bit, data bits 15 to 0. The exclusive OR of all 33 bits is 1, so
no codeword is all zeros. This is the rate-32/33 code of the design.
Decoding removes the parity bit and reports a parity error when the
exclusive OR of the 33 received bits is 0.

A soft bit is a 6-bit two's complement value. Its sign is the hard decision
(negative means 1). Its magnitude, saturated to 31, is the reliability. The
mismatch cost of a soft bit against an expected bit is its magnitude when
the hard decision differs, else zero.

At 180 MHz a track delivers 180e6 x 16 / 561 = 5.13 million codewords per
second and 16 tracks give 82.1 million. The core accepts 133 million per
second, so the output stream runs at 62% load in steady state and drains a
backlog at one word per cycle.

Group partition
===============

Each of the four tracks has a lane of the units below, in data-flow order.
A lane advances only on cycles with ``grp_valid`` high. Its registers sit
behind a clock gate enabled by ``grp_valid``. Bit positions below count
valid bits, not clock cycles.

Input stage
-----------

The soft bits and valid are registered at the partition's west edge. The
stage derives the hard decision and the saturated magnitude of each bit.

Correlator
----------

A 24-bit window holds the newest 24 soft bits. Two sums are formed over it
in a pipelined adder tree:

- the agreement score, the sum of the soft values signed by the mark bits
  (a mark bit of 1 negates the soft value), from -756 to +756;
- the mark cost, the sum of the mismatch costs of the window against the
  mark.

Both sums leave the tree a fixed number of bits after the window is
complete. The latency is an implementation choice and is compensated inside
the lane.

Acquisition
-----------

Acquisition runs while the lane has no confirmed or deferred slot (Mark
check, confirmation and recentring). Once 24 valid bits
have entered the window since the last reset or flush, an agreement score at
or above ``cfg_threshold`` is a hit. The reset value of 320 suits a nominal soft
magnitude of 16. The threshold should be about 20 times the nominal
magnitude (416 at 20, 480 at 24), because at 320 a magnitude of 20 already
gives false hits in 13% of intervals of random data. A score at or above
seven eighths of the threshold (``cfg_threshold - (cfg_threshold >> 3)``)
is a near hit, and acquisition treats it as a hit. The 9 bits that follow
the hit are read as index and parity, and the hit is judged at the last of
them. A hit whose index parity fails is ignored. A hit within
``(NUM_PHASES - 1) / 2`` bits after the hit that opened a slot is ignored,
because that slot's trellis already covers the offset.

Otherwise the hit opens a free slot as a candidate, slot 0 first, with its
nominal boundary at the hit and its interval equal to the index read. The
candidate keeps the hit's score as its opening score. A lane has two slots,
so at most two candidates are open.

When both slots hold candidates, the hit takes the slot of the candidate
with the lower opening score if the hit scores as high or higher. A copy of
the resync field in the data scores as the true mark does, so two copies
ahead of it would otherwise hold both slots against it. Of two candidates
with equal scores, one in doubt is taken first, and otherwise the one opened
last, which has shown less of its grid. A candidate is in doubt once its
window at the nominal boundary fails parity with every bit of that window at
or above ``cfg_threshold >> 6``. A candidate whose interval plus one equals the hit's index is
never taken, because the hit may be its own next mark. The other candidate
is then tried, and the hit must score strictly higher than it. A copy of
the field at the same place in every interval would otherwise take, with
its next copy, the slot of a true candidate that opened between the two.
A hit within ``(NUM_PHASES - 1) / 2`` bits of one interval after the hit
that opened a candidate lies on that candidate's own grid, and that
candidate's check judges its mark. While the other candidate leads on
parity (below), such a hit is ignored. Under noise a copy of the field can
outscore the true mark, and each of its copies would otherwise displace
the true candidate again. When the other slot is free, or the candidate
itself leads, the hit is treated as any other, so a true candidate that
fails its check for the faults of its interval still has its next mark
open beside it.
The candidate that loses its slot is dropped, and its words that have not
reached the FIFO are discarded, including a word due at the FIFO in the bit
in which the hit is judged. A hit that takes no slot is ignored. A near
candidate scores under every full hit, so it is the first to lose its slot,
and a weak true mark at the start of a restart still opens a candidate
whenever a slot is free.

A near hit whose index has the same low four bits as the interval of an open
candidate would write that candidate's bank row, and the words it writes
there close the candidate's first interval bad. Such a near hit may only take
that candidate's slot, under the same score test, even when the other slot
is free. If both candidates share its row, the lower-scoring one is tried.
Full hits are not restricted, because a false mark ahead of the true one can
lie on the true interval's row, and the true mark must still open beside it.

Each candidate sums the parity costs of its codeword windows at the nominal
boundary, each cost limited to two strong levels (Mark check, confirmation
and recentring). The sum starts at one strong level for each of the three
codeword windows before the candidate's own mark that fails parity, counted
only when the lane has taken all of their bits since the last reset or
flush. A true mark follows codewords of its own grid, whereas a copy of the
field in the data follows data off its grid. The sum restarts from that
value whenever either slot opens, so the sums of two candidates cover the
same stretch of the track. When a slot opens beside an older candidate, the
older candidate's sum also takes one strong level for each of its last four
windows at the nominal boundary whose parity cost is not zero, one that ends
in the bit of the opening included. These windows cover the newer candidate's three
windows and its resync field. The candidate with the lower sum leads, and on
equal sums the one that opened first. A leading
candidate guards the bank addresses that it has written in its first
interval. A word that the other candidate cuts on the same bank row, at a
codeword index at or below the last one the guard has written, would close
the guard's first interval bad. Such a word is refused as it is cut, so it
never reaches the FIFO, and its candidate leaves its slot. A false field
that opens after the true candidate on its row therefore costs the restart
nothing, also when a strong bit error of the true interval lies ahead of the
field, unless that error lies in the true candidate's last four windows and
the false grid passes its three windows and every window until its first
word on the row. A true mark that opens after a false field on its row
leads from its opening when one of the windows before the false field's
mark, or one of the false grid's last four windows, failed parity, and
otherwise once a later window of the false grid fails. If all of these
windows pass until the true candidate cuts its first word on the row, about
four windows after it opens, the false field keeps the lead and the true
candidate leaves its slot. These are limits of the guard. A candidate that
does not lead guards nothing, and the bad rule of the close status applies
to it.

The mark check of a candidate leaves the traceback 8 bits after the exchange
that starts it, and acquisition goes by the check as it leaves. From the bit
of that exchange to the bit of the check, no candidate is displaced and the
checked candidate keeps its slot. A candidate that fails its check frees
its slot from the next bit on. A candidate whose next mark scores under
seven eighths of the threshold at every offset of its trellis cannot pass
its check, and it leaves its slot as soon as the window of its latest
offset has been scored, about 130 bits before its check, so that a true
mark in that time finds the slot free. Words also reach the FIFO 8 bits
after the exchange that cuts them, slot 0 first, so a word of slot 1 cut in
the same bit as one of slot 0 waits one more bit. After a confirmed slot is
dropped for missed marks, hits whose last mark bit follows its check count
again.

Each slot has its own bit counter, trellis, decision and framer state, so
two candidates never share a framer. Both write their words to the FIFO as
they are cut.

Phase trellis
-------------

A slot keeps ``NUM_PHASES`` path metrics, one per candidate offset ``o`` from
``-(N-1)/2`` to ``+(N-1)/2`` bits around its nominal boundary (N is
``NUM_PHASES``, set to 5 as explained under Sizes). Offset ``o`` places
every slot of the interval ``o`` bits later than the nominal grid.

Every bit, each state adds its branch metric with saturation at 1023. The
branch metric of state ``p`` is zero, except at the last bit of a slot as
offset ``o(p)`` cuts it:

- at the last mark bit of slot 0 (bit 23), the mark cost of the window at
  that offset;
- at the last bit of slot 0 (bit 32), the index parity cost: the smallest
  magnitude among the 9 index and parity bits when their parity fails;
- at the last bit of slots 1 to 16, the codeword parity cost: the smallest
  magnitude among the 33 bits when their odd parity fails.

Once per slot, at the bit after the latest offset's slot has ended (bit
``(N-1)/2 + 33`` of the slot grid), every state takes the neighbour exchange

    M'(p) = min(M(p), M(p-1) + P, M(p+1) + P)

where P is ``cfg_slip_penalty`` and a missing neighbour does not compete.
Each state records its decision (stay, from p-1, from p+1), with ties
resolved in that order. No branch metric is nonzero on an exchange bit.
Metrics are 10 bits wide. When every metric has its top bit set, every top
bit is cleared in the same update.

The metric update is a one-cycle recurrence at 180 MHz. Because an exchange
bit carries no branch metric, the compare-select of the exchange and the
saturating add of the branch metric are built side by side, and a
multiplexer picks one of them. The neighbour sums are prepared one stage
ahead. Everything that steers the recurrence from outside comes from a
register: the branch metric and its state, the exchange, P, and the load
of opening or recentred metrics. Acquisition therefore decides an opening
one bit ahead, from the next state of the slots, which leaves the bit
timing unchanged.

Decision and traceback
----------------------

At each exchange the decision unit takes the metrics from before the
exchange. The best state is the lowest metric, the lowest index winning a
tie. The margin is the second-lowest metric minus the lowest. A pipelined
tree forms both within the slot.

The survivor path of the best state is traced back through the recorded
decisions, D = 3 slots. The state reached gives the offset at which the slot
D slots back is cut. Tracing back is pipelined one step a cycle.

The confidence code of a slot is the margin at its own exchange, quantized
against fractions of the slip penalty: 3 at ``P`` or more, 2 at ``3P/4`` or
more, 1 at ``P/2`` rounded down or more, else 0. It travels with the slot
through the D slots of the traceback. On a clean track the margin is at
least P, so code 3 is normal. A parity failure lowers the margin by the
weakest bit's magnitude, so codes 2 and 1 follow noise and codes 1 and 0
mostly mark framing doubt around a slip. The reference model gives every
code on tracks with slips at every noise level tried (Reference model).

Framer
------

The lane keeps one history of hard bits, long enough for every slot's
traceback, shared by both slots. When a slot's traced-back offset is known,
the framer takes the slot's 33 bits from the history at that offset.

- Slot 0 is the resync field. Its index and parity are decoded, and the mark
  check below is made.
- Slots 1 to 16 are codewords. The framer removes the parity bit and
  writes a word with the data, interval index, codeword index, slip flag,
  confidence and parity error. The slip flag marks the first word cut at an
  offset that differs from the word before it on the tape, so that a
  recentring alone sets no flag.

Mark check, confirmation and recentring
---------------------------------------

When slot 0 of interval k+1 leaves the traceback, the slot checks its mark:
the mark cost at the traced-back offset must be such that the agreement
score at that offset reached ``cfg_threshold``, the index parity must hold,
and the index must equal k+1. The check also sums the fault cost of
interval k. Each codeword whose window at the traced-back offset fails
parity adds the smallest magnitude in its slot's span, the 37 bits that the
windows of all offsets cover at NUM_PHASES 5, limited to two strong levels.
A strong level is ``cfg_threshold >> 6`` (5 at the reset value of 320, about
a third of the nominal magnitude). Noise makes the true grid fail parity
through one weak bit, mostly of magnitude 0 to 2, whereas about half of the
windows of a false grid fail, with their weakest bit typically at 3 to 8
under moderate noise. The check also notes
whether the traced offset moved both up and down from the mark that opens
interval k, through its codewords, to the mark that closes it. A false grid
from copies of the field has both marks at its nominal offset, so its path
can reach words that pass parity, such as those of a true grid within the
trellis range, only by leaving that offset and coming back. A slip of the
true grid moves the offset one way.

- For a candidate, a score at the traced-back offset of seven eighths of
  the threshold is enough, so that one weak mark does not cost a restart a
  whole interval. The interval that such a check closes is suspect.
- A mark must also have a fault cost of at most three strong levels in its
  interval, and its traced offset must not have moved both ways.
- A candidate (not yet confirmed) fails its check while it trails the
  other slot's candidate on parity (Acquisition), when that candidate lies
  on another grid and has been open for six codeword slots when the check
  is cut. Both sums then cover the same stretch of the track, at least six
  windows, and the grid that failed fewer of them is the likelier one,
  whereas the fault cost of one interval weighs a failure by its weakest
  bit, which under noise is as small on a false grid as on the true one. A
  candidate that opened on a hit at this candidate's next mark lies on its
  own grid and does not count. The lead is the guard's, taken eight bits
  before the cut.
- A candidate (not yet confirmed) whose check holds with a fault cost of
  zero is confirmed. The lane closes the other slot, drops its pending word
  and stops acquisition. A candidate whose check fails is dropped and its
  slot freed.
- A candidate whose check holds with a fault cost above zero is deferred.
  Its interval closes suspect, the lane closes the other slot and drops its
  pending word as for a confirmation, and acquisition waits. A deferred
  candidate is confirmed at the first later check that holds with a fault
  cost of at most half a strong level, rounded down, in its own interval
  (2 at the threshold of 320). A check that holds with more keeps it
  deferred and closes that interval suspect too, and a check that fails
  drops it. Under noise of sigma 6 a failing window of a
  false grid often costs only a weakest bit of magnitude 0 to 2, as a
  noise failure of the true grid does, so one interval of 16 windows
  cannot separate the two on a first check. A false grid that passed one
  interval cheaply rarely does so again in the next, where it mostly costs
  over three strong levels, while a true grid under that noise often
  costs nothing. A deferred true candidate releases each of its
  intervals, with every word flagged, so noise costs a restart no interval
  unless a check fails.
- A confirmed slot whose check fails continues with interval k+1 at the same
  offset, without recentring, and counts a missed mark. After ``cfg_miss_limit`` consecutive
  missed marks the slot is dropped and acquisition restarts. The fault cost
  and the moves count for a confirmed slot only when its mark is at the
  offset of the mark that opened the interval, because a slip fails words
  until the path follows it. With the mark moved, the check holds and the
  interval closes suspect.

After every check that the slot survives, the traced-back offset of slot 0
becomes the slot's new nominal boundary. The bit counter, metrics and
recorded decisions are shifted by that offset, and states shifted in from
outside the range start at the largest metric of the states that remain. A
track that slips by one bit in each of several dropouts therefore stays
inside the trellis range. A state shifted in takes its first branch metric
in the slot of the next exchange, so the cost of a slot that has already
been exchanged is never added to it.

The first codeword of interval k+1 carries the close status of interval k
in two bits of the FIFO word:

=========  ==========================================================
status     meaning
=========  ==========================================================
00         no close: the slot opened at this interval
10         interval k closed clean: mark found, same offset at both marks,
           fault cost within the limit, offset not moved both ways
11         interval k closed suspect: the offsets at its two marks differ,
           the mark scored under the threshold, a confirmed slot
           missed the mark, the fault cost is over the limit, its
           offset moved both ways, or the check deferred the candidate
01         interval k closed bad: the other slot wrote a word to a bank
           address that this slot had already written in interval k
=========  ==========================================================

Parity alone cannot place a slip inside an interval. With repeated
codewords every window at the old offset can pass parity until the next
mark. The close status therefore decides the release of a whole interval
(see the aligner rules), and a suspect interval leaves with every word
flagged.

Two slips that cancel inside one interval leave both marks at the same
offset. The interval closes suspect when the traced offset followed both
slips, which moves it both ways, or when its fault cost is over the limit. Otherwise it closes clean, although some of its words were cut
wrongly. Of 300 such pairs in the reference model (a deleted and an
inserted bit, at least two codewords apart, random data,
``model/derive_constants.py --only cancel``), 34 at sigma 2 and 104 at
sigma 5 still close clean with misframed words that carry no flag, against
279 and 298 without these two rules. Parity gives no complete remedy,
because a rule that takes any two parity errors as suspect flags 5.7% of
intervals under moderate noise alone, which is why a failure counts by the
magnitude of its weakest bit. This is a known limit of the design.

The bad rule compares codeword indices only. A word of the other slot
counts when its interval shares the row and its codeword index is at or
below the last one this slot wrote in the interval, so a false candidate
that writes a row before the true one overwrites it costs nothing.

Under heavy noise a lane can also lock onto a false grid, where a near hit in
random data is followed one interval later by another at the next index.
Its windows then fail parity on weak bits, which the fault cost cannot
tell from noise at sigma 12, so some of its intervals close clean with
wrong labels, and their words leave with confidence 1 to 3 and no slip
flag. The model's noise sweep (Gaussian noise on a soft amplitude of 16,
threshold 320, slip penalty 32, NUM_PHASES 5, 40 tracks of 200 intervals
per level, ``model/misframe_sweep.py``) gives these rates among the
released words:

=====  ===============  ===============  ==========================  ===================
sigma  words released   of them clean    misframed, unflagged        per million
=====  ===============  ===============  ==========================  ===================
6      125,760          118,416          0                           0
8      83,184           25,456           0                           0
10     40,608           3,584            0                           0
12     18,400           1,008            0                           0
=====  ===============  ===============  ==========================  ===================

From sigma 8 on, fewer words are released than with a single check, because
a deferred true candidate that fails a later check is dropped after
acquisition has waited through its deferred intervals, and most released
words leave flagged, because a true candidate stays deferred until an
interval of its own costs at most half a strong level.

A copy of the resync field in the codeword data, followed one interval later
by a copy with the next index, makes such a grid at any noise level. With
little noise its windows fail strongly, or its path moves both ways, and
the check refuses it. A false grid that passes a check and is confirmed
fails the checks that follow at an unmoved mark, so it is dropped after
``cfg_miss_limit`` of them, and those intervals close suspect. The same
sweep with a copy of each interval's own field at bit 445 (``--copy 445``)
gives:

=====  ===============  ===============  ==========================  ===================
sigma  words released   of them clean    misframed, unflagged        per million
=====  ===============  ===============  ==========================  ===================
4      126,720          126,624          0                           0
6      125,728          118,304          0                           0
8      78,256           18,512           16                          204
10     48,304           4,448            2,032                       42,067
=====  ===============  ===============  ==========================  ===================

A copy at one bit gives the sweep about 40 acquisitions a level. The mark
check's rates come from a sweep of many acquisitions
(``model/acquisition_sweep.py``): 12,000 tracks of nine intervals a level,
each with a copy of each interval's own field at a random bit of every
interval, and the lane started at a random bit of the first interval, as at
power-up or after a restart. A confirmation is false when most words of the
interval that it closes were cut off the true grid:

=====  =============  =====  =========  =========  ==========
sigma  confirmations  false  deferrals  released   misframed,
                                                   unflagged
=====  =============  =====  =========  =========  ==========
0      12,000         0      0          1,344,368  0
2      12,000         0      0          1,344,272  0
4      12,000         0      113        1,344,144  0
6      11,805         0      15,946     1,293,504  0
8      1,495          52     45,132     778,608    1,648
=====  =============  =====  =========  =========  ==========

At sigma 6 the same sweep over 48,000 tracks gives 47,296 confirmations,
none false, 64,161 deferrals and 5,176,528 released words, none misframed
and unflagged, so a false confirmation there is rarer than about one in
16,000 acquisitions (three in 48,000 would be seen with 95% likelihood).

Under noise of sigma 6 one interval cannot tell a false grid that passes
all but one or two of its windows from the true grid, which is why any
fault cost at the first check defers a candidate, and a deferred one waits
for an interval of its own that costs at most half a strong level. The
price is paid in restarts: a true candidate under that noise often stays
deferred for a few intervals, released flagged, and a check that fails
meanwhile drops it and costs the track intervals. At sigma 8 the costs of
the two grids overlap even over several intervals, false grids are still
confirmed (52 in 1,495 confirmations), and a confirmed false grid closes
some intervals clean before its checks fail. These are the limits of the
mark check.

Track FIFO
----------

Each lane has an asynchronous FIFO of four 50-bit words, written on
``grp_clk`` and read on ``core_clk`` at the partition's east edge. Its
pointers are Gray coded and cross through two-flop synchronizers. The read
port's ``cw_valid`` and ``cw_data`` come from registers. Words arrive at most
two per 33 bits and the top pops at up to one per core cycle, so the FIFO
fills only while the top stops popping. A word that meets a full FIFO is
dropped. The group reset (``grp_rst_n``) clears both sides.

Group control
-------------

Group control contains the ``grp_clk`` and ``core_clk`` scan clock
multiplexers, a ``grp_clk`` synchronizer for ``grp_lock`` whose low level
flushes every lane, a ``core_clk`` synchronizer that reports lock as
``lock_sync`` (reset by ``rst_n``), and reset synchronizers for the group
domain and for the FIFO read side, both driven by ``grp_rst_n``. A flush
clears the correlator window, the bit count since flush, both slots and the
traceback state.

Lane timing and details
-----------------------

These choices of the RTL are part of the specification, because the
reference model reproduces them word for word.

- The lane's clock gate opens on valid or flush, so a flush acts while
  valid is low. During a flush the input stage feeds zero soft bits, which
  clear the window by overwriting it.
- The correlator's sums are three bits late. The agreement score is the
  running sum of magnitudes minus twice the mismatch sum, with a -32
  counted as 32 in the score and as 31 in every cost, and ranges from
  -756 to +756.
- A hit is taken once 27 bits have arrived since the flush (the 24-bit
  window and the correlator's delay).
- A slot opens nine bits after its hit. Its metrics start from the slot-0
  costs it has already passed: the mark cost at each offset and, for offsets
  at or below zero, the index parity cost.
- Normalization subtracts 512 after the saturating add. Neighbour sums are
  not saturated, which makes the same choices.
- The decision tree merges two levels a cycle and the confidence code takes
  one more cycle. A slot is cut three cycles plus three traceback steps after
  its exchange, so the bit history holds 150, 152 or 155 bits for
  NUM_PHASES 5, 7 or 9.
- Recentring moves the bit counter at once and the metrics one state a
  cycle. Earlier decision records are read through the shift, a traceback
  step that would leave the current range stops at its edge, and a state
  shifted in from outside counts as stay.
- Slot 0 of a slot's opening interval is cut but not checked. Its traced
  offset is the first mark position for the suspect comparison. After a
  missed mark, its traced offset is the first mark position. The first
  word after an opening carries no slip flag.
- A check takes effect one cycle after the slot-0 cut. If both slots confirm
  in one cycle, slot 0 wins. Slot 0 also has priority at the FIFO.
- A word counts towards the bad rule only once it has entered the FIFO.
  Hits are ignored while a slot is confirmed.
- The weakest bit of a slot's span is the smallest of the window minima
  that the correlator gives at the branch metric events of every state,
  limited to two strong levels. It is shifted along with the slot's
  decision records, so a failure's cost is added as the word is cut at its
  traced offset. The sum covers the 16 codewords of the interval that the
  check closes, and it stops growing once it is over the limit. The moves of the traced offset compare codeword 0 with the
  opening mark, every other codeword with the word before it, and the
  closing mark with codeword 15.
- Acquisition sees a candidate's doubt from the second bit after the last
  bit of the failing window at the nominal offset, and sees the slot of a
  candidate whose next mark has failed as free from the second bit after
  the last bit of the mark window of the latest offset.
- A refused word is judged at its cut, against the written words of the
  other slot as they stand then and the lead as it stood eight bits
  earlier. The parity sums of the lead stop at 128. Its candidate frees its slot
  from the next bit on, as after a failed check. An opening in the bit of
  either departure takes the slot, and the departure is void.
- The FIFO holds four entries and its output register, so five words fit
  before one is dropped. Each entry sits behind a clock gate.
- The flush is the inverted output of the lock synchronizer, so it lasts
  two group-clock cycles after a group reset is released.

Top
===

Bank writers
------------

Each track has a bank writer. It pops its track FIFO and writes the 48
stored bits of the word at address ``{interval[3:0], codeword[3:0]}`` of the
track's skew bank. An aligner read of the same bank has priority, and a
colliding write waits one cycle.

For each of its 16 bank rows the writer keeps a closed bit and a suspect bit.
The first word of interval k+1 sets the closed bit of row k[3:0] and writes
its suspect bit from the close status (11 sets it, 10 clears it). Status 01
closes row k as bad. Its words are never released, and the aligner passes
over the track for that interval. The first word of an
interval clears its own row's closed bit.

The writer keeps the track's first confirmed interval: the k of the first
close status 10 or 11 since the group reset (for 01, k+1). Once the newest
closed interval is more than 13 ahead of it, it follows as the newest
closed interval minus 13, the oldest row that the next interval's words
cannot overwrite. The group reset
clears the first confirmed interval, the newest closed interval and every
row's closed, suspect and bad bits, so no word written before the reset is
released after it. The suspect bits clear one cycle into the reset, because
a read that the aligner issued in the cycle before looks up its row's bit
in the first cycle of the reset. It reports to the
aligner, from its own frontier and the read position, a ready bit (row
``ri[3:0]`` is closed and belongs to interval ``ri``), a far bit (its
newest closed interval is 14 or more intervals ahead of ``ri``, so it is
writing the last free row), an ahead bit (its newest closed interval is 7
or more intervals ahead of ``ri``), a caught-up bit (its newest closed
interval lies from ``ri - 6`` to ``ri + 12``), an edge bit (its newest
closed interval is ``ri + 13``), a trailing bit (its newest closed interval
is ``ri - 2`` or older), a behind bit (it is left behind as below and has
closed an interval since the read position last moved) and a stalled bit
(it has
closed 9 intervals since the read position last moved, or 3 while it waits
for the read position to reach its first confirmed interval and that
interval is 12 or 13 behind its newest closed one).

While some track is active, a confirmed track that is not active and whose
newest closed interval falls 7 or more intervals behind ``ri`` is left
behind. It loses its confirmation, its newest closed interval and its rows'
bits, as on a withdrawal, at the first move of the read position while it
is left behind, which is at once when that move left it behind, and is
confirmed again by its next close status. A track dropped from the release
order does the same. Distances between intervals
are taken modulo 256 as signed numbers from -128 to 127. The old rows of
a track that stays silent with lock high therefore never meet the read
position again after the 8-bit interval index wraps.

A word whose interval is 16 or more intervals ahead of the read position,
for an active track, would overwrite a word that the aligner has not yet
read. It is dropped and counted.

A first word with close status 00 on a confirmed track, active or not,
means that the lane has withdrawn and reacquired. The track then loses its
first confirmed interval, leaves the release order and rejoins like a
restarted one.

Skew banks
----------

Each track has one RM_IHPSG13_1P_256x48_c2_bm_bist behind a wrapper,
holding 16 intervals of 16 words. A_DLY is tied high, the BIST port is tied
off and the bit masks are tied high, because writes are whole words.

Stored word:

=======  ======================
bits     field
=======  ======================
47:40    interval index
39:36    codeword index
35       slip flag
34:33    confidence
32       parity error
31:0     data
=======  ======================

Aligner
-------

The aligner holds one read position, interval ``ri`` and codeword ``rc``.
For each codeword it reads every active track in track order, then moves to
the next codeword, and after codeword 15 to codeword 0 of the next interval.
It issues a read only when the track at the cursor is ready and the output
buffer has a credit. A read returns after the bank, a capture register
beside the bank and two north-south stages. A word whose stored interval or
codeword differs from the read position is dropped and counted as lost, so a
stale or foreign word never leaves. Words of a suspect row leave with the
slip flag set and confidence 0.

Rules, in order of precedence:

- No active track: when some track is confirmed, no track is active and
  none joins in that cycle, the read position is loaded with the oldest
  first confirmed interval among such tracks (modulo 256, the
  lowest-numbered track on a tie), codeword 0, and that track is
  activated. The others join under the join rule once the read position
  reaches their own first confirmed intervals. A load that
  does not continue at the codeword after the last one released queues an
  event word with the new interval index. A fresh start sends none, which is
  the first load after the core reset or a load at which every track that
  has been active since the previous fresh start has seen its group leave
  since it was last active. A track that joined and left the release order
  before any of its words were released counts, so while its group runs
  the next load is not a fresh start and sends an event word unless it
  continues the stream. A track dropped in the cycle it joins has not been
  active.
- Join: at codeword 0 of an interval, before its first read, every
  confirmed track that is not active joins if ``ri`` is at or after its
  first confirmed interval (modulo-256 distance from 0 to 127) and its
  newest closed interval lies from ``ri - 6`` to ``ri + 12``, or is
  ``ri + 13`` while every active track and every other joiner has closed
  ``ri + 1``. A track whose bank still holds interval ``ri`` is at most 13
  ahead of it, so a waiting track that has closed the thirteenth interval
  after its first confirmed one still joins there when the tracks already
  read are level with it, as after a reload. A joiner 13 ahead then leads
  no member by more than 12. A track that has closed ``ri`` and has its
  ahead bit set waits while an active track or another joiner has its
  trailing bit set. A track that
  has not closed ``ri`` waits while any active track has its ahead bit set
  and the active tracks with their ahead bit set are at least half of the
  active tracks, as registered a cycle before. A track that lags the
  tracks already read, by the tape's skew or after a restart, joins once it
  is within six intervals of ``ri``, and the read position then waits for
  it while the banks of the others hold their intervals. While the output
  keeps up, ``ri`` runs one interval past the newest closed interval of the
  lagging track, the last to close ``ri``, so a skew of up to five
  intervals between tracks is absorbed.
  A joiner closes
  ``ri`` within 6 intervals, and the leading track, at most 6 ahead of
  ``ri``, needs more than 7 to set its far bit, so a track never joins only
  to be dropped for skew. A track that has closed ``ri`` cannot hold the
  read position, and its own lead is bounded by the window. While the read
  position waits for a member one interval behind it, a joiner at most 12
  ahead of ``ri`` leads that member by at most 13 and cannot set its far
  bit before the member closes ``ri``, and a track that leads it by 14 or
  more stays out. A joiner 7 or more ahead waits while a member lags by two
  or more, so it never leads a member that is catching up by 14. When the
  tracks ahead are fewer than the others, they are the ones out of range.
  They hold no lagging joiner, which joins and is released with the others,
  and their far bits drop them under the skew rule instead of the track at
  the cursor. A
  confirmed track that has not joined and lags further stays out until it
  has caught up, or loses its confirmation as above. A track dropped by
  the skew or stall rule rejoins as described below. A track that joins
  in a cycle with no active track holds off the load, and the read
  position continues with it.
- Skew: when some active track's far bit is set and the track at the cursor
  is not ready, the cursor's track is dropped from the release order and a
  skew overflow is counted. When the active tracks with their ahead bit set
  are fewer than half of the active tracks, every active track with its far
  bit set is dropped instead, whether or not the cursor's track is ready,
  and one skew overflow is counted.
- Outvoted: when more confirmed tracks that are not active have their
  behind bit set than there are active tracks, every active track and every
  joiner of that cycle is dropped as under the skew rule and one skew
  overflow is counted. The load with no active track then starts from the
  oldest first confirmed interval, that of the tracks behind. This is the
  case of a track far ahead that confirmed first and alone and was loaded,
  while the others confirm behind it.
- Stall: when a confirmed track of a running group has its stalled bit set
  and the track at the cursor is not ready, the cursor's track is dropped
  from the release order as under the skew rule and a skew overflow is
  counted.
- Backpressure: when some active track's far bit is set, the active tracks
  with their ahead bit set are at least half of the active tracks, and the
  track at the cursor is ready but no credit is free, the read position
  advances to
  codeword 0 of the next interval for every active track. The skipped
  interval is discarded, an output overflow is counted, and an event word
  with the new interval index is queued ahead of the next codeword.
- A track whose group leaves the release order (lock fall, reset or
  withdrawal) is removed at once. A dropped track rejoins like a restarted
  one.

A track dropped by the skew or stall rule, whether active or joining in
that cycle, loses its confirmation, and the aligner sees the loss four
cycles after the drop. Until then a dropped bit, set by the drop and
cleared once the registered confirmation or the group's running state is
low, keeps the track out of the join rule and out of the load with no
active track.

The stall rule withdraws an active track that has stopped closing
intervals with its lock high, for example the only active track of the
block gone silent, which no far bit of another active track would drop.
Tracks that have not joined count for the stall rule but not for the skew
rule. Their far bits would let a single track far ahead of the others drop
the track at the cursor in every interval while the stream keeps up,
whereas a stalled bit needs several closes without a move of the read
position.

The limit of 9 closes follows from the skew and the bank depth:

- A live track is not withdrawn. The track that the read position last
  read closed ``ri - 1`` before the move, and every member lags it by at
  most five intervals, so every member closes ``ri`` within six interval
  times of the move. Another track closes at most 7 intervals in that time,
  so the limit must be at least 8.
- A waiting track loses no word. While the read position waits for a
  silent track whose newest closed interval is ``ri - 1``, a confirmed track
  that has not joined has its first confirmed interval at ``ri + 1`` or
  later, and leads the silent track by at most five, so its newest closed
  interval at the move is at most ``ri + 4``, three past its first. Its
  first confirmed interval moves on when it closes the fourteenth after it,
  which is its eleventh close since the move. The withdrawal and the load
  that follows must come before that, so the limit must be at most 10.

The limit of 9 leaves one interval of margin on each side. The count
starts at the last move of the read position, so an output backlog at that
move takes from the margin of the second bound. A waiting track, one whose
first confirmed interval lies past ``ri``, therefore also sets its stalled
bit once its newest closed interval is 12 or 13 past its first confirmed
interval and it has closed 3 intervals since the move. The withdrawal and
the reload then come well before its next close, while its first confirmed
interval is still held. The first bound holds for this
condition as well, because a live member closes ``ri`` within six interval
times of the last member's close of ``ri - 1`` whatever the backlog, and a
waiting track that leads the members by at most five is then at most 10
past its first confirmed interval. A stream that keeps up moves the read
position once an interval, so a track far ahead of the others closes at
most two intervals between moves and never sets the bit this way. A
waiting track loses no word if the read position reaches the silent
track's interval before the waiting track closes the tenth interval after
its first confirmed one, which allows an output backlog of up to six
intervals at that move. One interval later the bit is still set in time,
and a waiting track 13 past its first confirmed interval at the reload
joins there, at the edge of the join window.

The withdrawn track loses its confirmation and rows, and joins again under
the join rule once it closes an interval. When it was the only active
track, the read position is loaded as with no active track, at the oldest
first confirmed interval, so every waiting track is released from its own.
The reload sends an event word ahead of its first codeword. If a track
joins in the cycle after the drop, there is no reload: the read position
stays at ``ri`` and no event word is sent.

Output buffer
-------------

The output stream comes from a buffer of sixteen 48-bit entries.
``out_valid`` and ``out_data`` come from registers, and ``out_ready`` drives
the pop and the credit return through a few gates. The read loop, counted in
core cycles from issue to the credit's return, is: issue register (1), bank
access and capture (2), quarter-point stage (3), middle stage (4), buffer
write (5), buffer head to the output register (6), transfer and credit
return (7). Seven credits sustain one word per cycle. The other nine cover
response words and short stalls of ``out_ready``, because the backpressure
rule discards an interval whenever a far track meets an empty credit count,
and a momentary shortage must not count as backpressure.

Responses from the configuration unit wait in a response register and take
the output register ahead of codewords. The order between responses and
codewords is free.

Configuration unit
------------------

The configuration unit takes command packets on ``cmd_data``, reads and
writes the registers, and answers every command with one response word.
The configuration fields that go to a partition (``cfg_`` ports) are copied
from their registers only while that group is in reset, so they are static
while the group runs.

Group sequencer
---------------

One sequencer per group runs in the core domain.

1. While ``lock_sync`` is low or the group is disabled, it holds
   ``grp_rst_n`` low.
2. When ``lock_sync`` has been high for ``LOCK_DELAY`` core cycles and the
   group is enabled, it starts the restart timer and releases the writers'
   reset, and releases ``grp_rst_n`` one cycle later.
3. When ``lock_sync`` falls, it removes the group's tracks from the release
   order and stops popping their FIFOs in that cycle, asserts the writers'
   reset in the next, and ``grp_rst_n`` one cycle after that.

``grp_rst_n`` leaves a register of its own, one cycle behind the
sequencer's running state, so that the register can be placed beside the
partition while the running state stays beside the aligner. The wire from
that register to the partition's reset synchronizers has under 3 ns and
the partitions lie up to 4 mm from the middle of the slot.

The restart latency of a group is the number of core cycles from the
start of the restart timer, one cycle before ``grp_rst_n`` rises, to the first bank write of a word whose interval is
later confirmed, taken as the latest of its four tracks' times. Each bank writer
keeps the interval and time of the first writes of its last two distinct
intervals, and reads the time back when confirmation arrives, before the
confirming word enters the record. The figure is
in a readable register.

In shift mode the sequencer's requests are forced inactive, so every group
reset follows ``rst_n``.

Top timing and details
----------------------

These choices of the top's RTL fix the cycle timing seen at the ports and
registers.

- The read loop runs in eight steps, counted in core cycles: E0 the issue
  register, E1 the bank is clocked, E2 the capture register beside the bank
  with no logic between, E3 the quarter-point registers, E4 the middle
  register, E5 the interval check writes a buffer entry, E6 the buffer head
  moves to the output register and the credit returns gated by
  ``out_ready``, E7 the transfer.
- Each half of the strip has one OR chain towards the middle. The outer four
  tracks of a half (0 to 3, 12 to 15) join it in E2 and end in a
  quarter-point register between tracks 3 and 4 (12 and 11). That register
  starts the chain again in E3, where the inner tracks (4 to 11) add their
  capture a cycle late. Their capture register still holds the word in E3,
  because a bank is never read in two consecutive cycles. Each cycle then
  spans at most four tracks, about 2.2 mm.
- A credit is out for 7 cycles, so 7 credits sustain one word per cycle.
  The 16 entries and credits leave 9 spare.
- A read that fails the interval check returns its credit at the check.
- Each bank writer keeps a local copy of the read position and registers its
  status, and the middle of the strip registers it again, so the status the
  aligner sees is 3 cycles old.
- A writer counts its closes from the cycle after it sees a move of the
  read position (``read_moved``, registered from the aligner's move), and
  clears its stalled bit in that cycle, so the stalled bit follows the
  "now" bits and is used with them, like the far bit. While no track is
  active the count stays at 0.
- The "now" bits are used after 3 cycles without a move of the read
  position, and the "next" bits after one step. The choice between them is
  a register, formed from the moves of the cycle before. Reads stall only
  for 3 cycles after a load, or when the read position moves twice within
  3 cycles.
- One bank is never read in two consecutive cycles, so a write that collides
  with a read waits exactly one cycle.
- A writer writes straight from the FIFO output register. Its ``cw_ready`` is
  lock, running and no read of its bank in this cycle, which comes from the
  issue register through a few gates.
- The writer's row bookkeeping (closed, bad and suspect bits, the two-entry
  record, confirmation and withdrawal) follows the bank write by one cycle,
  from a register of the taken word's status, interval, codeword and drop
  test. Its status outputs therefore lag the bank by one more cycle, which
  only delays a read. The restart timer reaches the writers through a
  register of the same delay, so a recorded time is still that of the bank
  write.
- On a lock fall, popping stops in the same cycle, and the aligner removes
  the group's tracks one cycle later together with the writers' reset.
- With no active track, the load selects the writers in turn, one a cycle,
  keeps the oldest first confirmed interval as each returns two cycles
  later, and fetches that one again for the read position. The load takes
  22 cycles. A confirmation that reaches the aligner during the survey or
  before the fetch starts the survey again from track 0, so the load weighs
  every track confirmed before its fetch and ends 22 cycles after the last
  such confirmation. No track joins from the cycle a load
  starts until three cycles after it sets the read position. A join with
  no active track takes its cycle, and the first read, drop or discard
  comes in the next.
- An event word carries the event number, counted over discards and
  reloads from 1 after the core reset and wrapping at 65536, from a counter
  that register writes never clear. Up to 255 events can wait. A discard
  that finds 255 waiting drops the oldest, whose number is then never sent.
  The queue holds the oldest event's interval, the count and the newest
  discard's interval. The last waiting event names the newest discard's
  interval, which places the codeword that follows, and the others are
  named in steps of one from the oldest. An earlier event's name differs
  from its own discard's interval only where the read position passed an
  interval that every active track closed bad while events waited. A load
  waits until no discard event waits or is in flight, so a reload event is
  always at the head of the queue and leaves before the discards that
  follow it, unless 255 of them come before it leaves and drop it. Reads
  are held for one cycle after each discard.
- The aligner registers each skew or stall drop to the track's writer
  (``release_drop``), which leaves two cycles after the drop as on a fall
  of its active bit, also for a track dropped in the cycle it joins. A
  close that the writer takes in those two cycles does not confirm the
  track, and the one taken in the leave cycle keeps its row bits with no
  confirmation. The track is then confirmed by the first close after the
  leave, which sets its first confirmed interval past those rows.
- A withdrawal also clears the writer's row bits. Writer state is cleared by
  the sequencer's running state (``rst_n`` in shift) ANDed with the core
  reset leaf of its group.
- The restart timer reads 0 in the first cycle after the release, and the
  time recorded is that of the actual bank write. RESTART_LATENCY reads 0
  while the group is in reset and is set once all four tracks have
  confirmed. If the confirmed interval is no longer in the two-entry record,
  the time of the confirmation is used.
- A sequencer releases its group when the lock count equals LOCK_DELAY,
  which takes LOCK_DELAY + 1 cycles with lock high. Disabling a group acts
  like a lock fall.
- The core reset synchronizer sits at the middle of the strip, with stages
  toward both ends. Groups 1 and 2 are released one cycle after the middle,
  and groups 0 and 3 after two.
- ``cmd_ready`` comes from a register, and the header is registered before
  it is decoded. The response register is loaded two cycles after the last
  command word. The output buffer flags a response held in its output
  register, so ``cmd_ready`` rises only in the cycle after the response has
  moved on ``out_data``.

Clocks, resets and modes
========================

=============  ===============  ===========  ====================  ==========================
clock          source           period (ns)  setup / hold unc.     reaches
=============  ===============  ===========  ====================  ==========================
grp_clk0-3     read channel     5.555        170 / 50 ps           one partition each
core_clk       formatter        7.518        225 / 50 ps           top, FIFO read sides
scan_clk       test controller  20.0         600 / 50 ps           every domain in shift
=============  ===============  ===========  ====================  ==========================

At the slowest tape speed a group clock runs at 45 MHz. The functional
clocks are asynchronous to each other. The crossings are the FIFO Gray
pointers and the words they guard, ``grp_lock``, ``grp_rst_n`` and the
``cfg_`` fields, which change only while their group is in reset. Each
lane copies the ``cfg_`` fields on every ``grp_clk`` edge and reads only
its copies. A field written in the core cycle that releases the group reset
is settled in the copies by the second ``grp_clk`` edge, the one at which
the reset synchronizer releases the lanes. Crossing
paths are bounded with ``set_max_delay -ignore_clock_latency`` at one
``grp_clk`` period, with ``set_false_path -hold``. No clock groups and no
full false paths are used.

Every reset asserts asynchronously and releases through a synchronizer in
its own domain.

The removal check on ``grp_rst_n`` is set aside at the partition pins,
although one of its two receivers, the FIFO read side's reset synchronizer,
runs on ``core_clk`` like the sequencer that drives it. In functional mode
``grp_rst_n`` reaches only the asynchronous clears of the two flops in each
of the partition's two reset synchronizers, because their bypass
multiplexers select the second stage. A missed removal cannot corrupt the
release. At the first clock edge after release the second stage's input is
the first stage's output, which is still low from the reset, so the second
stage stays low whatever the removal margin. The first stage takes its
constant high input or stays low for one more cycle, and a metastable first
stage has a whole cycle to settle before the second stage samples it. The
synchronized reset therefore releases two or three cycles after
``grp_rst_n`` rises, and the lanes and the aligner make no assumption about
which. Recovery stays bounded by the one-period ``set_max_delay``.

In shift, the partition sets aside hold to the D pins of the FIFO pointer
synchronizers' first stages and from the FIFO words to the read data
register, although scan_clk then clocks both sides. Every one of those
flops is a scan flop whose scan enable is the ``scan_en`` port, held high in
shift, so each takes its scan input and the D pin's value never reaches a
register. A hold miss on D therefore cannot change any state.

==================  ===========================================================
reset alone         effect
==================  ===========================================================
rst_n               every domain resets. Core state, counters, registers and
                    skew-bank bookkeeping clear, every group reset asserts and
                    the output is idle. Bank contents are not cleared and are
                    never released before being rewritten.
grp_rst_n (group)   the group's lanes and both sides of its FIFOs clear. The
                    group's tracks leave the release order and rejoin after
                    confirmation. Other groups and the output stream go on.
                    ``cw_valid`` is low while the read side is in reset.
lock fall           the sequencer asserts the group reset (above); the lanes
                    flush while the synchronized lock is low. A drop short
                    enough to fall between two core_clk edges reaches only
                    the lanes' synchronizer, so the lanes flush without a
                    group reset and the writers see a withdrawal.
==================  ===========================================================

No port accepts a transfer while the logic behind it is in reset:
``cmd_ready`` and ``out_valid`` are low while the core domain is in reset,
and ``cw_ready`` is not asserted by a bank writer whose group is in reset.

The modes are ``func`` and ``shift``. In shift, ``scan_mode`` and
``scan_en`` are high, a multiplexer in front of each domain selects
``scan_clk``, and a multiplexer at each reset leaf, after any pipeline
stage, passes ``rst_n`` directly. Every clock gate's test enable is
``scan_en``. Chains never mix clock domains and never end on a
synchronizer's first stage.

Top clock tree
--------------

``core_clk`` enters at the middle of the east edge and is buffered into the
corridor, where the top's clock multiplexer sits at the middle of the slot.
Behind the multiplexer a trunk runs north and south along the corridor as a
balanced binary tree of repeaters (at most 560 um apart) to one tap per
lane, so every tap is reached by the same number of stages over the same
length of wire. ``core_clk`` and ``scan_clk`` reach the partitions by
branches of the same shape, one node between each pair of partitions and
legs of equal length to their pins. Each ``grp_clk`` goes from its west pin
through one buffer to its partition.

Below each tap the local tree serves the lane's registers. The lane's clock
gates hang on the tap through their own buffer, so gated and free registers
leave the tap level, and each bank's clock pin has a buffer of its own on the
tap. Each clock gate and each cell by which free registers leave the tap is
a branch. Delay cells in front of every branch then bring the middle of its
registers' arrivals to the latest branch, a partition's pin to that time
less the mean internal latency of its view, and a bank's clock pin to that
time less 0.2 ns. The banks therefore take their clock 0.2 ns ahead of the
registers that write them, which covers part of their write hold and gives
the read path the same margin. Balancing the gates' shared buffer by its
middle alone left the gated registers up to 0.33 ns ahead of the
partitions' read registers (skew 0.828 ns in the flat clock report of
layout top_route_18), so each gate is balanced on its own.

The 0.8 ns skew target of ``core_clk`` is shared as follows. The bank lead
takes 0.2 ns, because the banks' clock pins are sinks of the same clock.
The partitions' internal trees spread their registers over 0.17 ns
(1.19 to 1.36 ns in the view of run group_route_17). That leaves about
0.4 ns for the spread of the top's branches and of their local trees after
routing, so the lead cannot be larger. The insertion delay stays within
5.1 ns. The clock nets keep the Liberty fanout limit of 8.

Floorplan
=========

The block fills a slot of 1,564.32 by 8,792.28 um (5.6:1), derived below from
the partition's synthesized area at the RTL freeze. The read channel sits on
the west long edge and the formatter on the east. The four partitions stack
from north to south along the west edge, group 0 at the north, with 20.16-um
channels between them. Each partition holds its four
tracks as four east-west lanes, so soft bits enter on its west edge and
codewords leave on its east edge beside their lanes. Only ``grp_clk``,
``grp_soft``, ``grp_valid`` and ``grp_lock`` are on a partition's west side.
Every other pin is on its east side.

The east strip holds each track's skew bank beside its lane, unrotated,
with its pins facing the bank writer, and flush against the east core edge
with no halo on that side. Each lane therefore flows west to east without
crossing another. A bank is 596.48 by 118.78 um and blocks Metal1 to Metal4,
so a corridor of 200 um between the partitions and the banks carries
every north-south signal. Its track budget is counted at the bank rows next
to the middle, where the placed top of run top_grt_4 had 378 nets crossing:
the read chain (48 bits in each half), the per-track status bits, the
restart records, the ``cfg_`` fields, the group control and the repair
buffers of all of them. A 100 um corridor offers about 250 usable vertical
tracks on Metal2 and Metal4 (0.48 um pitch, after the global router's
reserve for pin access), and that run overflowed there. The 200 um corridor
offers about 500.

The aligner's read path is a pipelined multiplexer that runs north and
south along the strip to the output buffer. The configuration unit, the
output buffer and the stream pins sit at the middle of the east edge.

Outline derivation
------------------

Both outlines are fixed numbers in the floorplan scripts, derived once from
the partition's synthesis at the RTL freeze (commit c845037, run
group_route_17). Growth of the RTL after the freeze raises the partition's
utilization and leaves both outlines as they are.

The partition's core holds the synthesized cells, with each flop counted at
the size of its scan twin, at a starting utilization of 58%. Its width and
height give the slot an aspect ratio of 6:1. Across the slot, each partition
stands beside the corridor, its lane's bank, the top's two core margins and
the strip of port buffers on the west edge. Along the slot, four partitions
stack with three channels and the top's two core margins.

=====================================  ==========================
term                                   value
=====================================  ==========================
synthesized cells                      795,740 um2
scan twins over plain flops            113,219 um2
partition core at 58%                  1,567,171 um2
partition core margins                 4.80 um (x), 3.78 um (y)
beside a partition (100 um corridor)   731.04 um
along the stack                        82.68 um
=====================================  ==========================

With a partition of width w and height h, the slot is W = w + 731.04 um wide
(a 100 um corridor, 596.48 um bank, two 10.08 um margins and a 14.4 um strip)
and L = 4h + 82.68 um long (three 20 um channels and two 11.34 um margins).
Setting L = 6W and (w - 9.6)(h - 7.56) to the core area, and rounding to
sites and rows, gives the partition:

=========  =====================  ===================  ============
level      core (um)              die (um)             die area
=========  =====================  ===================  ============
tsd_group  723.36 x 2,169.72      732.96 x 2,177.28    1,595,856 um2
tsd_top    1,544.16 x 8,769.60    1,564.32 x 8,792.28  13,753,984 um2
=========  =====================  ===================  ============

The slot differs from the 6:1 derivation in two ways. The corridor was
widened to 200 um after the first global routes of the top (see the
floorplan's track budget), which makes the slot 5.6:1, and the die width is
rounded up to the 0.48 um site, so the corridor is 200.32 um. Each channel
is 20.16 um, 48 Metal3 pitches of 0.42 um, so the pins of every partition
lie on the top's Metal3 tracks exactly as on partition 0. With 20 um
channels partitions 1 to 3 sat 0.26, 0.10 and 0.36 um off those tracks,
and every incremental route of the top stopped on the jogs that the main
route drew to their pins. The stack then fills the top's core
(4 x 2,177.28 + 3 x 20.16 = 8,769.60 um). Each bank is placed so that
its pins' centres lie on a Metal3 track. Their x positions follow the
macro's bit pitch of 11.24 um, which is no multiple of the 0.48 um Metal2
pitch, so they cannot all lie on Metal2 tracks. The floorplan check holds
every connected block pin to a Metal3 track.

The first estimate of 18,000 cells gave a partition of about 380 by
1,560 um, and the synthesized partition needs about 2.6 times that area.
Each of the four lanes is a band about 542 um high across the full width.

Power
=====

Partitions route on Metal1 to Metal4. Their grid is Metal1 rails, Metal4 and
Metal5 straps, with power pins on Metal5. The top routes on Metal1 to Metal5
and carries power on TopMetal1 (vertical) and TopMetal2 (horizontal).
TopMetal1 joins the partitions' Metal5 pins, and Metal5 straps cross each
bank's Metal4 supply pins in a macro grid. The static IR-drop budget of 3%
per rail is split 1% to the partition and 2% to the top, because the drops
of the two levels add.

Timing budgets
==============

Trellis recurrence
  5.555 ns less 0.17 ns of uncertainty and a 5% derate leaves about 5.1 ns.
  Clock to output, setup and the scan multiplexer of the flop take about
  0.7 ns at the slow corner, so about 4.4 ns remain for the add, compare and
  select of one metric, about 22 gate levels.

Skew-bank read
  The macro's clock to data out is 5.26 to 5.43 ns at the slow corner, so
  data out enters a capture register beside the bank with no logic between.
  About 1.5 ns remain before any clock offset.

Skew-bank write hold
  The macro needs about 1 ns of data hold at the slow corner. The banks'
  clock pins are fed ahead of their write registers by a planned offset
  within the 0.8-ns core skew target, and delay cells make up the rest.

Port budgets
  Soft bits and valid arrive 2.2 ns (max) and 0.4 ns (min) after the mean
  clock arrival at their registers. The output and command streams have
  3.4 ns each way. Both are referred to the ideal clock with the neighbours
  balanced to the same insertion, so every port register is clocked near
  the mean arrival of its domain. Scan ports in functional mode keep 2.2 ns
  in the partition (3.4 ns on core_clk chains). At the top, the partitions'
  group-clock scan inputs and outputs keep 0.5 ns, because scan_clk is held
  outside shift, so nothing drives or samples them, and the group clocks
  reach no register of the top. The top's budget counts from the ideal edge
  while the partition's registers sit behind its 2.3 ns tree, and with
  2.2 ns the hold delay that the partition's view asks for at its scan
  inputs cost 0.64 ns of setup in flat timing. Flat timing of the whole
  hierarchy refers the soft-bit budgets to the ideal edge as well, as the
  top does, rather than to the mean over the partitions' registers, which
  would move them 2.4 ns later than the top's own timing.

Clock trees
  Group clocks need insertion under 4.6 ns and skew under 0.6 ns per
  partition. core_clk needs insertion under 5.1 ns and skew under 0.8 ns
  over the slot, including the partitions' internal core_clk branches.
  In the partition, each clock multiplexer drives a tree from the centre of
  its registers, and each clock gate sits at the centre of the registers it
  drives, with leaves of at most eight sinks. The grp_clk tree spans the
  whole partition and reaches its registers at about 2.2 ns at the slow
  corner. The core_clk branch only serves the FIFO read sides and the lock
  synchronizer along the east edge, so it is about 0.9 ns shorter (about
  1.3 ns), which the top's tree takes from the partition's timing views. In
  shift, the scan_clk branch to the core_clk multiplexer carries delay cells
  that make up that difference, so both domains are clocked together from
  scan_clk.

Reset
  The core reset release is carried along the strip by pipeline stages, so
  recovery is met over 6 mm, and each leaf has its shift bypass after the
  last stage.

Sizes
=====

=========  ===========================  ==============  =======================
level      planned cells                first estimate  memories
=========  ===========================  ==============  =======================
tsd_group  58,000 each                  18,000 each     none
tsd_top    13,000                       13,000          16 x 256x48 single-port
total      about 245,000 placed         about 85,000    16
=========  ===========================  ==============  =======================

The partition's planned size was corrected to 58,000 cells at NUM_PHASES 5
with two candidate slots a lane, which the first estimate of 18,000 did not
count. The sign-off's plan for the partition's cells is twice the
corrected figure (116,000), and its size check allows up to 1.5 times the
plan (174,000). The partition of one-go run 8, the layout of main's
RTL, has 59,839 cells, buffers and ties aside, and 63,656 in synthesis.

The top's own logic synthesizes to 33,994 cells in the flow's synthesis
(slow library, area script, partitions as black boxes, banks excluded),
about 2.6 times the estimate of 13,000. The 16 bank writers take about 18,100
of them. The read path's quarter-point stage and the 16-entry output
buffer added about 1,600.

NUM_PHASES is the sizing parameter, planned at 7 and accepted from 5 to 9.
It changes the trellis width only, so throughput does not depend on it.
The first flat synthesis of the partition (Yosys and ABC to the slow
library) gave these counts:

==========  ======  =====
NUM_PHASES  cells   flops
==========  ======  =====
5           38,657  6,913
7           47,750  7,589
9           57,253  8,345
==========  ======  =====

Every setting is over the estimate of 18,000, mainly because each lane has
two candidate slots, each with its own trellis, decision tree, traceback
and framer (about 3,500 cells a slot), and a correlator of about 2,200
cells. NUM_PHASES is therefore set to 5, the nearest to the estimate. The
trellis then covers offsets of -2 to +2 bits, and recentring at every mark
keeps a drifting track inside that range.

Change control
==============

The RTL is frozen at commit c845037, which carries the join rules of review
cases 12 and 13. A later change to the RTL needs a reason from a run
report, a review finding or a failing test, and its commit names that
reason. Commit c474af8 was such a change: it takes the join hold from a
register, for the setup miss that the top's clock tree stage reported on
the aligner's decision paths at the freeze. Commit 8ce38ed was another, for
review case 14: the stall rule withdraws a track that holds the read
position while another track closes 9 intervals, and the join hold no
longer keeps out a track that has closed ``ri``. Without them the only
active track, gone silent with its lock high, held the output while the
other tracks' banks overwrote their first confirmed intervals, and after
the withdrawal the reloaded track's lead held the others out while the read
position passed their first intervals. The event word on a reload that
does not continue the stream follows from the same case, where the reload
after the withdrawal moved the read position several intervals with no
event word, against the interface manual's promise of the full interval
index wherever the stream is not continuous (review case 17). It adds
registers only, off the decision paths.

The change for review case 20 (release 1.1) keeps a track that
the skew or stall rule drops out of the join rule and the load until its
confirmation has fallen, sends each drop to the track's writer, and holds
off the load in a cycle in which a track joins while no track is active.
Its reason is the run record "Stall withdrawal re-entry", where
``test=silent_pair`` read SKEW_COUNT 5 for two drops and
``test=held_group`` released codeword 0 of an interval after its track's
drop. It adds a registered input to the aligner's join condition, on the
decision path that missed setup at the freeze. A first form that blocked
joins while no track was active read -0.332 ns at the top's clock tree
stage against +0.069 ns on the frozen RTL, on that path, so the idle test
moved to the load. With it the top's clock tree stage ended at +0.040 ns
once setup was repaired again after the hold buffers (run record "Release
1.1 run").

Earlier changes for review case 11 were tried and not taken (run record
"Restart sweep after the freeze"). At commit 54a61d5 ``test=restart``
missed the bound at seeds 38 and 54 (115.4% and 114.8% of two resync
intervals) and ``test=workload`` at seed 24 (106.6%), each by a full false
hit that opened after the true candidate on its bank row and closed the
true first interval bad. Holding the newer candidate's words back until the
older one's next mark failed met those seeds but made ``test=slips`` miss
(110.5%). A per-lane hold buffer of 16 words met every run and seed, but it
grew the partition's cells from 795,740 to 966,930 um2, a starting
utilization of 0.712 on the fixed outline, and its clock tree stage stopped
at the utilization limit with setup at -3.47 ns on the drain into the track
FIFOs (run group_place_19).

The changes after release 1.1 answer bench runs that failed on its RTL and
pass with them: ``test=data_copy`` (a copy of the resync field in the data
confirmed a false grid, and up to 772 corrupted codewords left, 494 of them
unflagged), ``test=tied_copies`` and ``test=row_copies`` (copies of the
field ahead of the first marks held both slots, or closed the true first
interval bad, and restarts reached 166.6% and 116.6% of two resync
intervals), ``test=failed_candidate`` (review case 19), ``test=far_track``
(a track 14 intervals ahead joined and shut healthy tracks out),
``test=reload_order`` and ``test=stall_backlog`` (review cases 16 and 18),
``test=event_overflow`` (past 255 waiting discards the stream jumped with
no event word) and the first step of ``test=registers`` (cmd_ready took a
second command while the first response waited on out_data). The mark
check sums the fault cost of parity failures and notes offsets that move
both ways (Mark check, confirmation and recentring). A tie takes a slot, a
failed next mark frees its slot, and the candidate that leads on parity
refuses the words of the other candidate on its row, which is the fix of
review case 11 (Acquisition). The
load took the oldest first confirmed interval, the join window was set to
end at ``ri + 12``, and a waiting track near the end of its bank counts as
stalled after 3 closes (Aligner). The event queue numbers every event and keeps the
newest discard, and cmd_ready waits for the response to leave on out_data
(Top timing and details). In synthesis at two threads the partition grew
from 58,095 to 58,833 cells and the top from 31,267 to 31,719. The
layout of one-go run 3 carries them (run record "One-go run 3").

The changes after one-go run 3 answer bench runs that failed on its RTL
and pass with them: ``test=data_copy`` under noise (a copy of the field at
bit 368 and sigma 6 let 5 to 89 misframed words leave unflagged at 10 of
seeds 1 to 12), ``test=doubt_copy`` (a strong bit error ahead of a copy on
the true row, restarts up to 116.4% of two resync intervals),
``test=far_track +far=14 +far_bits=100`` (a track far ahead confirmed
first and alone and shut the other 15 out), ``test=far_joiner`` (a far
joiner dropped a lagging track for skew), ``test=stall_backlog
+lock_after=1.8`` (waiting tracks lost their first confirmed interval
after holds of 11.5 to 12.8 intervals) and ``test=load_survey`` (a group
that confirmed during the load was released one or two intervals late).
The noisy ``test=data_copy`` still fails at seed 10, where a restart runs
late with no misframed word, and ``test=guard_copy`` (a copy on the true
row ahead of the first true mark, restarts up to 116.8%) misses at 3 of
seeds 1 to 6 instead of 5, a limit of the guard (Acquisition). A parity failure costs the weakest bit of its slot's span, a
candidate over one strong level is deferred and judged on two intervals,
and a confirmed slot counts a missed mark when its fault cost fails at an
unmoved mark (Mark check, confirmation and recentring). The candidate that
leads on parity guards its row, each candidate's sum starting from the
windows before its own mark, and a hit on an open candidate's own grid
does not displace the other candidate while that one leads (Acquisition).
A waiting track 13 past its first confirmed interval joins there at a
reload, the load weighs every track confirmed before its fetch, a track
left behind the read position loses its confirmation at the next move and
outvotes fewer active tracks, and ahead tracks that are fewer than half of
the active ones hold no lagging joiner (Aligner). A withdrawal no longer
clears the bank writer's suspect bits, which let a word of a suspect
interval leave without its flag in the two cycles in which the aligner
still reads a withdrawn track. The restart run at seeds 19, 91, 134, 136, 138,
152, 190 and 191 (a false mark planted after the restart, one interval
late on the first form of the parity lead) asked for the older
candidate's last four failed windows to count when a slot opens beside it
(Acquisition). In synthesis the partition grew from 58,833 to 63,528 cells
and the top from 31,699 to 33,994. The layout of one-go run 5 carries
these changes (run record "One-go run 5").

The change after one-go run 5 answers the cases run's ``grid_lead``, which
fails on the RTL of commit 9d4a16f: under noise of sigma 6 a copy of each
interval's field in every interval's data was confirmed as a grid on one
interval, and 100 misframed words left unflagged. A candidate that trails
the other slot's candidate of another grid on parity fails its check (Mark
check, confirmation and recentring). In synthesis the partition grew from
63,528 to 63,654 cells. The layout of one-go run 6 carries it (run record
"One-go run 6").

The changes after one-go run 6 answer two misses of the RTL of commit
b38fd94. Under noise of sigma 6 a copy of the field at a random bit of
every interval was still confirmed as a grid on one interval, its failing
windows going through weakest bits of magnitude 0 to 2 as the true grid's
noise failures do: the model's acquisition sweep counted 6 false
confirmations in 12,046 and 128 misframed words that left unflagged. A
candidate is now confirmed at its first check only with a fault cost of
zero, any cost defers it, and a deferred candidate is confirmed at the
first check whose own interval costs at most half a strong level, its
intervals till then closing suspect (Mark check, confirmation and
recentring). A first form, which judged a deferred candidate once, on the
sum of its two intervals within two strong levels, also removed the false
grids but dropped true candidates under that noise, and restarts came late
(``test=data_copy +copy_bit=158 +sigma=6`` failed at 9 of seeds 1 to 12,
where the RTL of commit b38fd94 passes all 12). The cases run's
``copy_confirm`` holds four tracks on which the older rule confirmed the
copy's grid, and fails on the RTL of commit b38fd94 with the misframed
words released clean. An older candidate's sum at an opening took the
window that ends in the opening cycle besides the four before it, five
windows against the four of Acquisition; the window now takes the place of
the oldest. The cases run's ``older_window`` fails on the RTL of commit
b38fd94, where the group's first confirmed interval is written late
(RESTART_LATENCY 1231 core cycles against the model's 375). In synthesis
the partition has 63,656 cells (63,654 before) and the top 33,994. The
layout of one-go run 8 carries both (run record "One-go run 8").

Line and branch coverage, held
at 90%, runs in CI together with
the testbench and the mutants. The outlines are fixed at those of the
outline derivation: a partition of 732.96 by 2,177.28 um and a slot of
1,564.32 by 8,792.28 um.
