Restart sweep of the hold buffer
================================

At commit 54a61d5 the bench's restart run missed the bound of two resync
intervals at seeds 38 and 54 (115.4%, 114.8%) and the workload run at seed
24 (106.6%). In each, a full false hit in random data opened a second
candidate in the other slot of the lane after the true one, on the same bank
row, and its words overwrote the true candidate's first interval. That
interval then closed bad and the restart landed an interval late.

The first attempt (commit 9e7fe49) let the newer of two unconfirmed
candidates on one row write none of its words until the older one's next
mark was found missing. It fixed the three seeds but failed ``test=slips``
at its default seed (916 core cycles, 110.5%). There a planted false mark
opens first on the true row, and the true candidate's first words are cut
before the false candidate's next mark has passed, so they were dropped and
the true first interval closed bad.

The second attempt (commit fb6aaea) keeps those words in a 16-word hold
buffer per lane and drains them to the FIFO once the older candidate's next
mark has passed under seven eighths of the threshold at every offset, or
the older candidate leaves its slot. They are thrown away if the older one
confirms, and words still held at the newer one's first check close its
interval bad. The acquisition rule of the first attempt is kept: a hit on an
open candidate's row takes that candidate's slot if it scores higher, and
otherwise opens as usual.

How it was run
--------------

Each bench was built with
``signoff run signoff/tsd_top.toml --only lock,design,bench --out build/X``
(``base`` at commit 54a61d5, ``fix1`` at 9e7fe49, ``fix2`` at fb6aaea,
``b1`` at 9afc71d) and
swept from the repository root with
``scripts/restart_sweep.sh build/X/bench/obj/bench TEST FIRST LAST JOBS``,
two or three runs at a time. A run counts as a miss when it lacks its pass
line, whatever failed. The figure is the worst restart latency of the run in
percent of two resync intervals.

=======================  ================  ================  ================  ================
sweep                    commit 54a61d5    attempt 1         attempt 2         attempt 3
=======================  ================  ================  ================  ================
bench default runs       19 of 19 pass     18 of 19 pass     19 of 19 pass     19 of 19 pass
restart, seeds 1 to 200  4 misses          47 misses         3 misses          24 misses
  over the bound         2 (115.4%)        44 (111.2%)       0                 0
  worst passing run      66.6%             66.6%             66.6%             92.1%
workload, seeds 1 to 80  1 miss (106.6%)   0 misses          0 misses          3 misses
  worst passing run      66.8%             66.8%             66.8%             90.4%
slips, seeds 1 to 20     0 misses          11 misses         0 misses          0 misses
  worst                  65.0%             111.9%            65.0%             65.0%
=======================  ================  ================  ================  ================

Restart seeds 38 and 54 and workload seed 24 pass with the hold buffer
(66.5%, 66.5%, 66.6%). Under the first attempt the 44 runs over the bound
read 110 to 112%, the slips case at other seeds (``test=slips`` failed its
default run at 110.5%).

Misses left
-----------

The three misses of attempt 2 are all the bench's check of the
RESTART_LATENCY register against the latency that the stream gives, with
the restart itself inside the bound::

  restart 63   69432.5 ns ERROR RESTART_LATENCY of group 1 reads 726 core cycles, the stream gives 500
  restart 109  63072.3 ns ERROR RESTART_LATENCY of group 3 reads 689 core cycles, the stream gives 511
  restart 146  33496.4 ns ERROR RESTART_LATENCY of group 3 reads 829 core cycles, the stream gives 531

Seeds 109 and 146 fail the same way at commit 54a61d5 and under attempt 1.
Seed 63 passes at commit 54a61d5 (507 core cycles, 61.1%) and fails under
both attempts (726, 87.5%).

Seeds 63 and 146 were traced on a copy of the RTL with displays of opens,
checks, FIFO writes and hold buffer use (built outside the repository,
under build/). The hold buffer takes no word in either run. In both, a
track's true candidate writes its first interval while a false candidate in
the other slot writes another interval, after the words of a third (at seed
146, track 14 writes 19, 96, then the true 22 beside 132). At seed 63, track 5 (group 1, track 1) wrote interval 127 (planted),
then the true interval 79 from 65,017 ns, interleaved with 108 and 201 from
two false hits::

  65017000 write slot 0 word 04f0     true interval 79, codeword 0
  65211000 write slot 1 word 06c0     interval 108
  66502000 write slot 1 word 0c90     interval 201
  66668000 write slot 0 word 04f9     interval 79 again

The bank writer keeps the first-write time of its last two distinct
intervals only, so interval 79 is timed again from 66,668 ns, 1,651 ns (220
core cycles) late, which is the difference between the register and the
stream. The restart itself completes on time. Seed 63 is new because the
row rule lets the true mark (row 15) take the slot of the planted mark
(interval 127, also row 15), which frees the other slot for the two false
hits. At commit 54a61d5 the true mark opened in the free slot and the false
hits found both slots busy.

Synthesis and sign-off
----------------------

``make group-synth`` at commit fb6aaea gives 66,721 cells against 58,095
before (8,626 more, about 2,150 a lane: 640 entry flops, 16 clock gates,
the 16-to-1 read multiplexer and the pointers). The area is 1,011,759 um²,
of which 50.3% is sequential. This is over the partition's cell bound by
more again, and it raises the utilization of the frozen outline (711.84 by
2,143.26 um) from about 58% to about 66%. No placement was run on it.

``signoff run signoff/tsd_group.toml --only lock,design,bench,coverage --out
build/fn_group`` reads SIGNOFF PARTIAL: design, bench (16 of 16) and coverage
(3 of 3) pass, lock is not applicable. Coverage lists two new points as not
covered: the hold buffer taking a word of slot 0 (only slot 1 is ever the
newer candidate in the default runs), and the bad close of a lost or late
word. Timing of the new paths, the mutants and the gate simulation were not
run.

Layout of the hold buffer
-------------------------

The partition was built with the hold buffer from the sources of commit
6d148e9 on the fixed outline (run group_place_19). Synthesis gave 966,930
um2 of cells with scan twins against 795,740 at the freeze, a starting
utilization of 0.712 against 0.58. Global placement reached 94.5% with the
cell padding, and the clock tree stage stopped on the utilization limit
(RSZ-0025) with setup at -3.466 ns before repair and -1.562 ns after, on
the drain from the hold buffer into the track FIFOs
(``gen_track[3].u_fifo/gen_entry[2].mem[24]``). The hold buffer was
therefore taken out of the RTL again, and the misses of the restart and
workload runs stay listed.

A reading of the hold buffer's rules with only the requirements and the
specification found three more faults, which go with it: a hit on a
candidate's row could take its slot while the other slot was free, which
drops a weak true candidate; a released buffer was cleared at its owner's
first check, with little margin for the drain; and the row rule let the
true mark take a planted mark's slot and free the other for two false hits
(restart seed 63).

Row takeover only with both slots busy
--------------------------------------

Under attempt 2 a weak true mark (a near hit, 300 against a threshold of
320) that opened slot 0 lost it about 200 bits later to a false hit scoring
330 on the same row, although slot 1 was free. The false candidate failed
its check and the track reopened an interval later, past the bound of two
intervals when the first mark came more than about 410 bits after release.
Attempt 3 (commit 9afc71d, column "attempt 3" above) applies the row
takeover only when both slots are busy. With a slot free the hit opens
there, and the hold buffer keeps the newer candidate's words off the shared
row. The model follows, ``model/test_model.py`` passes (7 of 7), and
``model/make_cases.py`` changes only the restart latency of the
``false_mark`` case, from 572 to 803 core cycles, because the true mark on
the planted mark's row now waits in the hold buffer instead of taking the
planted mark's slot. ``test=cases`` passes with the regenerated file.

Restart seeds 38, 54 and 63 and workload seed 24 pass (66.5%, 66.5%,
66.3%, 66.6%), so seed 63 is fixed by this change. Seeds 109 and 146 still
fail the register check as before (689 against 511, 829 against 531).

No restart misses the bound, but the register check of RESTART_LATENCY
now fails at 24 restart seeds and 3 workload seeds instead of 3 and 0, and
the worst passing latency rises from 66.6% to 92.1% (restart seed 198) and
from 66.8% to 90.4% (workload seed 41). A few lines of the misses::

  restart 8    96339.4 ns ERROR RESTART_LATENCY of group 0 reads 778 core cycles, the stream gives 484
  restart 135  46502.6 ns ERROR RESTART_LATENCY of group 0 reads 808 core cycles, the stream gives 525
  restart 175  35443.6 ns ERROR RESTART_LATENCY of group 2 reads 809 core cycles, the stream gives 535
  workload 19  34436.2 ns ERROR RESTART_LATENCY of group 2 reads 729 core cycles, the stream gives 466

The bench of main's head before the change (commit feb173c, built the same
way) gives the figures of attempt 2: restart seeds 63, 109 and 146 miss
(87.5%, 83.1%, 99.9%), the worst passing restart run reads 66.6%, and the
workload sweep has no miss (worst 66.8%). The new misses therefore come
from the change itself.

These runs were not traced. The likely cause is that a false hit on the
true row now opens beside the true candidate instead of being refused or
taking a slot, so the bank writer sees more distinct intervals during the
restart, and that a true mark opening second on a false candidate's row
waits in the hold buffer for the false candidate's next mark, which moves
its first write later. Either effect needs a trace before attempt 3 can be
taken, and the F1 case itself (a weak true mark followed by a stronger
false hit on its row) has no directed run or model test yet.
None of the three attempts is in the RTL. Attempt 3 was built on the hold
buffer of attempt 2, which does not fit the partition's fixed outline, so
the frozen acquisition rule stands with the misses of restart seeds 38 and
54 and workload seed 24 listed.
