Mark check under noise after one-go run 5
=========================================

Two cases that the RTL of commit 9d4a16f still failed: a copy of the
resync field in the data confirmed as a grid under noise of sigma 6, and a
copy of the field on the true row ahead of the first true mark of a
restart.

False grid confirmed on one interval
------------------------------------

``model/acquisition_sweep.py --runs 12000`` on each model (12,000 tracks
of nine intervals a level, a copy of each interval's own field at a random
bit of every interval, the lane started at a random bit):

==========================  =====  =============  =====  =========  ==========
model                       sigma  confirmations  false  deferrals  misframed,
                                                                    unflagged
==========================  =====  =============  =====  =========  ==========
commit 9d4a16f              6      12,044         13     2,133      272
commit 9d4a16f              8      7,446          1,031  18,419     39,362
lead at the check (kept)    6      12,046         6      1,753      128
lead at the check (kept)    8      7,796          802    15,085     30,806
two intervals for every     6      11,964         1      12,683     16
candidate, with the lead
two intervals for every     8      5,723          375    21,358     13,039
candidate, with the lead
==========================  =====  =============  =====  =========  ==========

Sigma 0 to 4 gave no false confirmation in any of them. A first sweep of
6,000 tracks a level, with the track's data and the lane's start drawn
from one seed, read 7 false confirmations at sigma 6 on commit 9d4a16f.
On it, a count of the windows that failed parity did little: a candidate
confirmed at its first check only with at most 2, 3 or 4 failed windows
gave 5, 5 and 6, and with at most 8 or 10 over its two intervals 4 and 6.
Most false grids that were confirmed failed only one or two windows of
their interval, through bits of magnitude 0 to 2, and had the true
candidate open in the other slot. The lead on parity at the check left one
of the seven. Restarts whose first closed interval began more than two
intervals after the lane's first bit (the sweep's ``late``) were 91 on
commit 9d4a16f. A first form of the lead that also counted a rival opened
on the candidate's own next mark dropped true candidates whose next mark
had opened a slot (327), and one that counted a rival opened only a few
bits before the check still dropped some (118). The kept rule counts a
rival of another grid open for six codeword slots (102).

Judging every candidate on two intervals left one false confirmation in
11,964. It releases the first interval of every acquisition flagged, and
the bench built from it failed ``test=allstop``, ``test=scan`` and
``test=silent`` with clean words left flagged, for example::

  4882.9 ns ERROR track 13 interval 1002 codeword 0: clean word left as data 2af84058 slip 1 confidence 0 parity error 0, sent 2af84058

It was not taken.

The cases run's ``grid_lead`` holds four tracks on which the model of
commit 9d4a16f confirms a false grid (seeds 1307, 1383, 1968 and 2336 of
a search over 12,000). On that model the case builder reports 100 words
framed wrongly, all unflagged with confidence 2 or 3, and on the kept
model none. The bench built from commit b38fd94 passes its default list,
``grid_lead`` included (``signoff run --only lock,design,bench``, 20 of 20
items, runs 73 s in all).

On the same bench, ``test=data_copy +copy_bit=368 +sigma=6`` passes at
seeds 1 to 12 but 10, which stays late as listed, with no misframed word.
``test=data_copy +copy_random +sigma=6`` at seeds 1 to 40 released no
misframed unflagged word on either RTL, and 16 misframed words, all
flagged, on commit b38fd94. It failed at 9 seeds there (1, 6, 8, 11, 15,
23, 26, 32 and 35) and at 10 on commit 9d4a16f (seed 14 too), for lost
intervals of confirmed tracks, restarts over the test's bound and, at seed
26, words released before their interval closed (9d4a16f) and an interval
whose mark the bench saw during the group's reset (b38fd94). These are not
yet explained and are listed.

Copy ahead of the first mark
----------------------------

``test=guard_copy`` on the bench of commit b38fd94 misses at seeds 1, 2
and 5 of 1 to 6, as on commit 9d4a16f::

  seed 1  22.4%, 99.8%, 61.5%, 108.1%
  seed 2  101.6%, 107.6%, 108.8%, 43.5%
  seed 5  106.1%, 101.8%, 62.5%, 31.3%

At the refused cut both candidates have passed every window and their
marks scored alike. The copy ahead of the true mark and a false field after
it on its row show the lane the same evidence with the roles of older and
younger swapped, and the bank row holds one interval's words, so no rule
on this evidence keeps both. One copy costs at most the interval of the
first mark that the lanes can take, because its own next mark fails before
the next true mark. That mark starts at most 561 bits after the lanes'
first bit and the next one 561 bits later, and the first word of that
interval reaches its bank about 175 bits after its mark starts, the
bench's restart estimate. The worst is then about 1,297 bits after the
lanes' first bit, 116% of two resync intervals. A placement whose mark k
starts at lane bit 545 read 950 core cycles (114.6%), which fits.

Restart sweeps on the kept design
---------------------------------

``scripts/restart_sweep.sh`` on the bench of commit b38fd94, one run at a
time: restart seeds 1 to 200 pass but seed 109, which fails only the
bench's check of RESTART_LATENCY against the stream (83.1%), with the
worst restart at 93.0% (seed 103); workload seeds 1 to 80 all pass, worst
66.8% (seeds 57 and 71). Both are as on commit 9d4a16f.

data_copy with a random copy at sigma 6
---------------------------------------

``test=data_copy +copy_random +sigma=6`` fails at seeds 1, 6, 8, 11, 15,
23, 26, 32 and 35 of 1 to 40 on the bench of commit 6a70267 (main's RTL
and bench). The nine seeds were run again on that bench, with and without
``+verbose``, and then on a bench built with Verilator outside signoff from a scratch
copy of the bench that also prints, for group 1, each slot's openings, checks, refusals and
departures and each change of the aligner's active tracks. Each seed gave
the same errors on all three. In the lines below, ``tape 1035.38`` is the
interval and bit that the track was sending at the event. A true mark
opens its slot at bit 38 of its interval and a copy at bit ``c`` at bit
``c + 38``. ``fault`` is the fault cost in soft magnitude, where a strong
level is 5 at the threshold of 320, a candidate is confirmed at 5 or less
and a check fails over 15. ``ev`` is the slot's parity sum (Acquisition),
in the same unit. No word left misframed and unflagged.
Each failure comes from the rules of the Parlance-TSD specification (Mark
check, confirmation and recentring, and Acquisition), and three causes
cover them:

======================  ==========================  ==================
cause                   seeds (track, lock epoch)   errors
======================  ==========================  ==================
deferred, then dropped  6 (7, 0), 8 (4 and 7, 2),   lost codewords,
                        11 (4, 2), 15 (4, 0),       release late,
                        23 (4, 1), 26 (5, 2),       mark during reset
                        35 (5, 2)
two missed marks        1 (4, 2), 32 (4, 1)         lost codewords,
                                                    no longer released
copies on both slots    1 (4, 2), 11 (5, 2),        release late
                        35 (5, 2)
======================  ==========================  ==================

Deferred, then dropped
~~~~~~~~~~~~~~~~~~~~~~

A candidate whose first check holds with a fault cost over one strong level
is deferred. It closes the other slot, its interval closes suspect and is
released flagged, and the next check sums both intervals against the limit
of three levels. When that check fails, the candidate is dropped and the
lane acquires again. This costs the track two or more intervals after the
released one. At seeds 6, 8, 11, 15, 23 and 35 the deferred candidate lay
on the true grid, and noise alone cost it between one and three strong
levels in its first interval (fault 6 to 14). At seed 26 it lay on the
copy's grid::

  seed 6, track 7:  1008.148 check 1007 good, fault 6, deferred; 1009.148 fault 18, dropped;
                    1011.148 true 1010 confirmed; lost codewords, expected 1008, got 1010
  seed 8, track 4:  1110.148 check 1109 fault 8, deferred; 1111.148 check failed on the index
                    (score, fault cost and lead passed), dropped; 1113.148 true 1112 confirmed
  seed 8, track 7:  1110.148 fault 11, deferred; 1111.148 fault 19, dropped; 1113.148 true 1112
                    fails on its index; 1115.148 true 1114 confirmed (expected 1110, got 1114)
  seed 11, track 4: 1062.148 fault 7, deferred; 1063.148 fault 17, dropped
  seed 15, track 4: 1201.148 fault 13, deferred; 1202.148 fault 16, dropped; 1204.148 true 1203
                    confirmed, and its first word read after the bench's bound
  seed 23, track 4: 1022.148 true 1021 fails on its index; 1024.148 true 1023 fault 14,
                    deferred; 1025.148 fault 16, dropped; 1027.148 true 1026 confirmed
  seed 35, track 5: 1138.148 true 1137 fault 11, deferred; 1139.148 fault 16, dropped;
                    1141.148 true 1140 confirmed
  seed 26, track 5: lanes from bit 69 of 1034; 1034.128 copy at bit 90 opens as 1034, with no
                    look-back (its windows were not all taken); true mark 1035 opens no slot;
                    1035.238 copy's check good, fault 14, deferred; its 16 words of "1034"
                    released, all flagged; 1036.238 fault 19, dropped; 1038.148 true 1037
                    confirmed; lost codewords, expected 1035, got 1037

At seed 26 the released words were the copy grid's, labelled with the true
interval 1034, whose mark the lanes never took. The bench checks that label
against the true mark's time, so it reports a mark during the group's
reset for each of the 16 words. All 16 are misframed and flagged, as the
specification allows for a deferred interval. The bench saw mark 1035 of
track 5 at or above the threshold, and the other slot was free, so of the
acquisition rules only a failed index parity explains why it opened no
slot. The prints do not show that parity.

Two missed marks
~~~~~~~~~~~~~~~~

A confirmed slot whose check fails counts a missed mark, and after
``cfg_miss_limit`` (2) in a row it is dropped::

  seed 32, track 4: 1070.148 and 1071.148 checks failed with the mark's score passing,
                    the fault cost within the limit (6 and 4) and the slot confirmed,
                    so on the index field; dropped; lost codewords, expected 1070, got 1072
  seed 1, track 4:  1137.148 and 1138.148 checks failed on the score (bench: marks of 1137
                    and 1138 scored 301 and 315); dropped; 1141.148 true 1140 confirmed;
                    the end of the run finds the track not released since 1136

The bench excuses lost codewords only after two marks that score under the
threshold in its own count. An index bit flipped by noise, which fails the
check as a missed mark, is not excused (seed 32). At seed 1 the excuse
holds, but the end-of-run check comes at 71,116 ns, 454 ns after the new
confirmation and before the track is read again.

Copies on both slots
~~~~~~~~~~~~~~~~~~~~

A copy candidate's own next copy opens in the free slot. A true hit may
not take the slot of the candidate whose interval plus one equals its
index, and it must score strictly higher than the other one. Under noise
it often does not, and the true mark is ignored::

  seed 35, track 5: 1135.165 and 1136.165 copies at bit 127 open as 1135 and 1136;
                    true mark 1136 opens no slot
  seed 11, track 5: 1062.148 true 1061 fails its check on the lead (ev 14 against the
                    copy's 9, fault 5); copies then hold both slots at the true marks of
                    1063 and 1064
  seed 1, track 4:  after the drop above, the copy of 1138 and a false hit in the data
                    hold the slots, and true mark 1139 opens no slot

At seed 11 the true candidate trailed on parity because, as the older
candidate, its sum took one strong level for each failed window among its
last four when the copy opened. Under sigma 6 the true grid fails some of
these windows, so the rule that keeps a copy from confirming also drops a
true candidate here.

Result
~~~~~~

As far as the prints show, the design does what its specification says
at all nine seeds, and each failure is a limit of the specification under
noise. One interval of 16 windows at sigma 6 can cost the true grid over
one strong level, and two intervals over three. Noise can flip an index
bit, which fails a check as a weak mark does. A true mark often scores no
higher than a copy, so two copies of one grid can hold both slots against
it. The bench's checks are stricter than the specification in four
places. It excuses lost codewords only after two weak marks, not after a
deferred candidate is dropped or an index fails twice. Its bound of 6
intervals for a restart is its own, since the requirement of two
intervals holds for the workload without noise. Its end-of-run check does
not wait for a track dropped late in the run. It dates a flagged false
interval by the true mark of its label. No disagreement of the RTL and the
model was found, but the reference model was not run on these streams.

Mark check after one-go run 6
=============================

The RTL of commit b38fd94 still confirmed a false grid under noise of
sigma 6 now and then (6 in 12,046 acquisitions of the model's sweep, 128
misframed words left unflagged). The cases run's ``copy_confirm`` holds
four tracks of that sweep (runs 1882, 7199, 8492 and 8526 of
``model/acquisition_sweep.py`` at sigma 6) on which the model of that
commit confirms the copy's grid at a first check with a fault cost of 2 to
5. Three rules were tried in the model, each with a first check that
confirms only at a fault cost of zero and defers at any other cost.

``model/acquisition_sweep.py --sigma 6 --runs 48000`` (48,000 tracks of
nine intervals, a copy of each interval's own field at a random bit of
every interval, the lane started at a random bit), and for the last
column the same tracks' first 3,000 read again for deferred candidates on
the true grid that a later check dropped:

=================================  =============  =====  =========  =========  ==========  =======
rule for a deferred candidate      confirmations  false  deferrals  released   misframed,  true
                                                                               unflagged   dropped
=================================  =============  =====  =========  =========  ==========  =======
main's (b38fd94), 12,000 tracks    12,046         6      1,753      1,305,856  128         44
both intervals within two strong   47,510         0      40,837     5,048,656  0           388
levels, judged once (5656e13)
own interval within one strong     47,991         2      43,234     5,199,376  32          88
level, else stays deferred
own interval within half a strong  47,296         0      64,161     5,176,528  0           138
level, else stays deferred (kept)
=================================  =============  =====  =========  =========  ==========  =======

The main rule's column ``true dropped`` is over its first 3,000 tracks
too. A fault cost of zero at the first check (no deferral) was also read
with a deferred candidate kept until an interval of cost zero: no false
confirmation in 3,000 tracks, but 246 true candidates dropped. Restarts
whose first closed interval began more than two intervals after the
lane's first bit (the sweep's ``late``) were 2,641 for the rule judged
once and 2,491 for the other two, in 48,000. That figure counts a
deferred interval, which is released flagged, as closed, so it does not
show the intervals lost when a deferred true candidate is dropped; the
bench's ``test=data_copy`` does.

Benches built with Verilator outside signoff, with the sign-off's build
command, from each RTL with the bench of commit cab8421 (for RTL 5656e13,
the sign-off's own bench build of that commit; ``test=data_copy`` is the
same in both), one run at a time:

================================================  ===============  =================  ===============
run (group 1 restarted twice, sigma 6)             RTL b38fd94      RTL 5656e13        RTL cab8421
================================================  ===============  =================  ===============
``data_copy +copy_bit=158``, seeds 1 to 12         12 pass          3 pass             8 pass (4, 10,
                                                                                       11, 12 fail)
``data_copy +copy_bit=247``, seeds 1 to 12         11 pass (10)     not run            8 pass (4, 10,
                                                                                       11, 12 fail)
``data_copy +copy_bit=368``, seeds 1 to 12         11 pass (10)     not run            9 pass (10, 11,
                                                                                       12 fail)
================================================  ===============  =================  ===============

No run on any of them released a misframed word unflagged. The misses on
commit cab8421 are intervals lost by a track after a restart, or a track
not released within the test's bound, where a deferred true candidate
failed a later check; at seed 12 of bit 158 the restart of lock epoch 2
took 1,307 core cycles (158% of two resync intervals). The cases run
passes on commit cab8421. On the RTL of commit b38fd94, with a scratch
copy of the bench that plays one named case, ``copy_confirm`` fails (interval 218 of track 0 released clean with
confidence 3, which the model releases flagged) and its ``older_window``
fails (RESTART_LATENCY of group 0 reads 1231 core cycles, the model gives
375). The workload run's twelve restarts give the same figures as on
commit b38fd94 (worst 66.8%).

On the same bench of commit cab8421 the twelve default runs pass, each run
as the sign-off runs it (``+verilator+seed+1``, ``+period_ns=7.518``), as
do ``test=workload`` at seeds 1 to 80 (worst 66.8%), ``test=restart`` at
seeds 1 to 200 but 109 (the bench's RESTART_LATENCY check, 83.1%; worst
93.0%), ``test=doubt_copy`` at seeds 1 to 8 and ``test=data_copy +no_copy
+sigma=6`` at seeds 1 and 2; ``test=guard_copy`` misses at seeds 1, 2 and
5 (108.1%, 108.8%, 106.1%), as on commit b38fd94. The model's 18 tests
pass.
