=======================
Parlance-TSD interface
=======================

This manual gives what is seen at the ports and registers of ``tsd_top`` and
of the group partition ``tsd_group``, fully enough to verify the block. The
algorithms behind it are in the Parlance-TSD specification.

Top ports
=========

=====================  =====  ======  ======================================
port                   width  dir     timing
=====================  =====  ======  ======================================
grp_clk0 .. grp_clk3   1      in      group clocks, 5.555 ns (45 MHz slowest)
core_clk               1      in      7.518 ns
scan_clk               1      in      20 ns, shift only
rst_n                  1      in      asynchronous assert, active low
grpN_soft (N = 0..3)   24     in      grp_clkN, 2.2 ns max, 0.4 ns min
grpN_valid             1      in      grp_clkN, as soft
grpN_lock              1      in      asynchronous
out_valid              1      out     core_clk, 3.4 ns
out_data               48     out     core_clk, 3.4 ns
out_ready              1      in      core_clk, 3.4 ns
cmd_valid              1      in      core_clk, 3.4 ns
cmd_data               16     in      core_clk, 3.4 ns
cmd_ready              1      out     core_clk, 3.4 ns
scan_mode, scan_en     1      in      static in each mode
scan_in, scan_out      24     in/out  scan_clk, one bit per chain
=====================  =====  ======  ======================================

``grpN_soft[6t+5:6t]`` carries track ``t`` of group N (track number
``4N + t``). A bit is taken on each rising ``grp_clkN`` edge with
``grpN_valid`` high. Scan chains 5N to 5N+4 belong to group N's partition
(four ``grp_clk`` chains, then one ``core_clk`` chain), and chains 20 to 23
to the top's ``core_clk`` domain.

Both streams are valid/ready: a word moves on a rising ``core_clk`` edge
with valid and ready high. Once ``out_valid`` is high it stays high with
``out_data`` unchanged until the word moves.

Partition ports (tsd_group)
===========================

West edge: ``grp_clk``, ``grp_soft[23:0]``, ``grp_valid``, ``grp_lock``.

East edge:

===================  =====  ======  =========================================
port                 width  dir     meaning
===================  =====  ======  =========================================
core_clk, scan_clk   1      in      clocks
rst_n                1      in      core reset, also for lock_sync
grp_rst_n            1      in      group reset request from the sequencer
cw_valid             4      out     one per track, from a register
cw_ready             4      in      pop
cw_data              200    out     track t at [50t+49:50t], from registers
lock_sync            1      out     grp_lock synchronized to core_clk
cfg_threshold        10     in      acquisition threshold, static while running
cfg_slip_penalty     6      in      trellis slip penalty P
cfg_miss_limit       2      in      missed marks before withdrawal (0 means 1)
scan_mode, scan_en   1      in      test control
scan_in, scan_out    5      in/out  four grp_clk chains, one core_clk chain
===================  =====  ======  =========================================

FIFO word (50 bits): bits 47:0 are the stored word of the specification,
bits 49:48 the close status of the previous interval (00 none, 10 clean,
11 suspect, 01 bad). Only a word of codeword 0 carries a status other than
00.

Output word
===========

``out_data[47]`` is the word type: 0 for a codeword, 1 for a response or an
event.

Codeword (type 0):

=======  =====================================================
bits     field
=======  =====================================================
46:43    track number (0 to 15)
42:39    codeword index
38:36    interval index, low three bits
35       slip flag
34:33    confidence (3 best)
32       parity error
31:0     data
=======  =====================================================

Response (type 1, bit 46 = 0) and event (type 1, bit 46 = 1):

=======  ================================  ================================
bits     response                          event
=======  ================================  ================================
45:42    tag of the command                event code: 1 = stream not
                                           continuous
41:40    status: 0 done, 1 bad opcode,     0
         2 unknown address
39:32    register address                  new interval index (8 bits)
31:0     read data (0 for a write)         event number in 15:0, 0 in
                                           31:16
=======  ================================  ================================

An event word is released ahead of the first codeword that follows a
discard by the output overflow or a reload of the read position, so the
formatter sees the full interval index wherever the stream is not
continuous. Both carry code 1, because the formatter takes the same action
on either, and codes 2 to 15 are reserved. A reload happens when the last
track in the release order leaves it while another track is confirmed,
because the track is withdrawn by the skew or stall rule or by its lane, or
because its group leaves. The read position then restarts at codeword 0 of
the oldest first confirmed interval among the confirmed tracks, which is
the index the event word carries. A reload that continues at the codeword
after the last one released sends no event word. Neither does a fresh
start, which is the first load after ``rst_n`` or a load at which every
track that has been active (STATUS bits 23:8) since the previous fresh
start has seen its group leave since it was last active. The formatter
starts the stream anew there. A track that joined and left the release
order before any of its words were released counts as well, so while its
group runs the next load is not a fresh start. Unless that load continues
the stream, it sends an event word, although no word of that track was
seen. The word names the interval of the codeword that follows, as at any
reload, so the formatter can take it in the same way.

Each discard and each reload that calls for an event word takes the next
event number, starting from 1 after ``rst_n`` and counting modulo 65536.
Up to 255 event words can wait for the output. A discard that finds 255
waiting drops the oldest of them, and its number is never sent. The last
event word ahead of a codeword therefore names that codeword's interval,
and a gap in the numbers shows how many event words were dropped. The
waiting words other than the last are named in steps of one from the
oldest. Their names differ from their discards' intervals only where the
read position passed an interval that every active track closed bad while
they waited. Register writes never change the number. OVERFLOW_COUNT counts
the discards only, so it falls behind the event number by the reloads.

Command packets
===============

A command is one header word, followed for a write by two data words (data
bits 31:16, then 15:0).

=======  =========================================
bits     header field
=======  =========================================
15:14    opcode: 00 read, 01 write, 1x reserved
13:10    tag, returned in the response
9:8      0
7:0      register address
=======  =========================================

Every command gets exactly one response, in command order. A reserved
opcode takes no data words and answers with status 1. A response with
status 1 or 2 carries the header's address and data 0. ``cmd_ready`` is low
while the core domain is in reset, and from the cycle after the last word of
a command until the cycle after its response has moved on ``out_data``, so
one command at most is waiting for its response.

Registers
=========

All registers are 32 bits. Counters are 16 bits, saturate at 65535, and are
cleared by a write of any value.

=======  ==================  ====  =======================================
address  name                kind  fields
=======  ==================  ====  =======================================
0x00     ID                  RO    0x54534401
0x01     CONTROL             RW    [3:0] group enable, reset 0xF
0x02     STATUS              RO    [3:0] group in reset, [7:4] lock_sync,
                                   [23:8] track active
0x03     THRESHOLD           RW    [9:0] cfg_threshold, reset 320
0x04     SLIP_PENALTY        RW    [5:0] cfg_slip_penalty, reset 32
0x05     MISS_LIMIT          RW    [1:0] cfg_miss_limit, reset 2
0x06     LOCK_DELAY          RW    [15:0] core cycles of lock before a group
                                   leaves reset, reset 32
0x08+N   RESTART_LATENCY N   RO    [15:0] restart latency of group N in core
                                   cycles (N = 0..3), 0 until measured
0x10     DROP_COUNT          RC    writes dropped to protect unread words
0x11     SKEW_COUNT          RC    drops by the skew, stall and outvoted
                                   rules, one for each drop, also where
                                   one drop takes several tracks
0x12     OVERFLOW_COUNT      RC    intervals discarded by backpressure
0x13     LOST_COUNT          RC    reads dropped by the interval check
=======  ==================  ====  =======================================

RO registers ignore writes and answer status 0. RC means readable, cleared
by a write. THRESHOLD, SLIP_PENALTY and MISS_LIMIT reach a group's
``cfg_`` ports only while that group is in reset, so a write takes effect at
the group's next restart.

Where requests meet
===================

=========================================  ================================
meeting                                    outcome
=========================================  ================================
response and codeword for the output       the response goes first; the
register in one cycle                      order between them is free
aligner read and bank-writer write on      the read goes first, the write
one bank in one cycle                      waits one cycle
register write and hardware update of a    the write clears the counter and
counter in one cycle                       the event counts after it (1)
write to a ``cfg_`` register while its     the running group keeps its
group runs                                 values until its next reset
command while a response is blocked by     cmd_ready stays low until the
out_ready                                  response has moved on out_data
lock fall and a word arriving from the     the word is not popped; the
group in one cycle                         reset clears it
two groups confirmed while no track is     the lower-numbered track sets
active                                     the read position
discard and a queued event word            one event word per discard, in
                                           order
discard that finds 255 event words         the oldest is dropped and its
waiting                                    number is never sent
discard while a reload event waits         the reload event goes first
a track's first word with close status 00  the track is withdrawn and the
16 or more intervals ahead of the read     word is dropped and counted in
position                                   DROP_COUNT
=========================================  ================================
