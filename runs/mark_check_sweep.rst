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
