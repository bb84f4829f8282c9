===================================
Parlance-TSD integration notes
===================================

``tsd_top`` is a hard macro of 1,564.32 by 8,792.28 um that fills the read SoC's
slot between the read channel (west edge) and the formatter (east edge). It
holds four copies of the group partition ``tsd_group`` (732.96 by
2,177.28 um) stacked north to south on the west side, group 0 at the north,
and the 16 skew banks flush with the east edge. The read SoC places two
instances for the head's 32 channels. Registers, word layouts and the
command protocol are given in the Parlance-TSD interface manual; this note
gives what the integrator needs to place, power, clock and time the block.

.. image:: images/tsd_top.png

The picture shows the routed top of one-go run 8 as its north and south
halves side by side (Metal5 and above hidden), drawn by
``scripts/top_picture.py`` (``make picture``).

The layout of one-go run 8 is that of main's RTL (commit cab8421). One
``make -j2 signoff`` built both levels, the top's routed database going
through the ECO, fix and skew stages (``make top-eco``, ``make top-fix``,
``make top-skew``), and both sign-offs read SIGNOFF PASS (run record
"One-go run 8"). Every figure below comes from that layout and its views
(``make views``, listed in the run record "Hand-off views of one-go run
8") unless a row names another run. Release 1.1 (tag ``release-1.1``) is
the last release made by ``signoff run --release``, on an older RTL. The
items still open are listed in ``signoff/pending`` and in the README.

Clocks
======

Every clock enters on Metal3. The port budgets refer to the mean arrival of
a clock at its registers, so the neighbours must be balanced to the
insertion in the table. Group clocks reach no register of the top, so at the
top their budgets count from the ideal edge at the pin, and the partition's
own tree (about 2.3 ns at the slow corner) is inside the block.

==========  =======  ===========================  ===========================
clock       period   insertion at slow corner     insertion at fast corner
==========  =======  ===========================  ===========================
grp_clk0-3  5.555    2.300 to 2.670 ns (flat)     0.996 to 1.160 ns (flat)
core_clk    7.518    3.628 to 4.297 ns (flat),    1.561 to 1.853 ns (flat),
                     mean reference 3.535 /       mean reference 1.472 /
                     3.913 ns (early / late)      1.629 ns (early / late)
scan_clk    20.0     mean reference 3.593 /       mean reference 1.496 /
                     3.977 ns (early / late)      1.655 ns (early / late)
==========  =======  ===========================  ===========================

The ranges are the earliest and latest register of each clock in flat
timing of the whole hierarchy (``scripts/clock_report.tcl`` on the routed
netlists and the sign-off's parasitics of both levels). The core_clk skew
is 0.670 ns at the slow corner and 0.293 ns at the fast, against the
specification's 0.8 ns. Track 4's capture registers are the earliest
core_clk sinks at both corners; the latest are a partition's FIFO read
registers at the slow corner and a group sequencer's register at the
fast. The group clocks' skew is 0.369 ns and 0.163 ns. The top's sign-off,
which reads the top with the partitions as their views, gives a core_clk
skew of 0.544 ns. The mean references are the arrivals at the register
that the top's constraints pick as nearest the mean, on the final
parasitics of the corner, as written into the hand-off constraints by
``scripts/handoff_sdc.tcl`` (``make views``). They are the numbers that
the hand-off SDC adds to each core_clk and scan_clk budget.

Ports and budgets
=================

Drivers are taken as ``sg13g2_buf_4`` and loads as 15 fF in every mode. In
shift, every timed input and output has 10.0 ns (max) and 0.0 ns (min)
against the mean scan_clk arrival.

======================  ==========  ===============  =====================================
top port                clock       max / min (ns)   reference
======================  ==========  ===============  =====================================
grpN_soft, grpN_valid   grp_clkN    2.2 / 0.4 in     ideal edge at the pin
grpN_lock               none        5.555 bound      asynchronous, no hold check
rst_n                   none        5.555 bound      asynchronous assert, no removal check
out_ready, cmd_valid,   core_clk    3.4 / 0.0 in     mean core_clk arrival
cmd_data
out_valid, out_data,    core_clk    3.4 / 0.0 out    mean core_clk arrival
cmd_ready
scan_in/out 5N to 5N+3  grp_clkN    0.5 / 0.0        ideal edge (function mode only)
scan_in/out 5N+4, 20-23 core_clk    3.4 / 0.0        mean core_clk arrival
scan_mode, scan_en      none        static           case analysis in each mode
======================  ==========  ===============  =====================================

======================  ==========  ===============  =====================================
partition port          clock       max / min (ns)   reference
======================  ==========  ===============  =====================================
grp_soft, grp_valid     grp_clk     2.2 / 0.4 in     mean grp_clk arrival
grp_lock                none        5.555 bound      asynchronous
cw_ready                core_clk    4.5 / 0.0 in     mean core_clk arrival
cw_valid, cw_data,      core_clk    5.0 / 0.0 out    mean core_clk arrival
lock_sync
rst_n                   core_clk    3.5 / 0.0 in     mean core_clk arrival
grp_rst_n               core_clk    3.5 / 0.0 in     ideal edge, 5.555 bound, no hold check
cfg_*                   core_clk    1.5 / 0.0 in     ideal edge, 5.555 bound, static
scan_in/out 0-3         grp_clk     2.2 / 0.0        mean grp_clk arrival
scan_in/out 4           core_clk    2.2 / 0.0        mean core_clk arrival
======================  ==========  ===============  =====================================

Resets and the restart sequence
===============================

``rst_n`` asserts asynchronously and is released through the core reset
synchronizer and pipeline stages along the slot. It resets every domain.
A group is stopped and restarted by the read channel alone:

1. The read channel drops ``grpN_lock`` at least 16 group-clock cycles
   before it stops ``grp_clkN``, at any phase.
2. On the lock fall the group's sequencer takes its tracks out of the
   release order, asserts the bank writers' reset in the next core cycle and
   ``grp_rst_n`` one cycle after that. The other groups and the output
   stream go on.
3. The read channel restarts ``grp_clkN`` glitch-free and raises the lock.
4. After ``lock_sync`` has been high for ``LOCK_DELAY`` core cycles
   (register 0x06, reset 32), the sequencer releases the writers and then
   ``grp_rst_n``. The group's reset synchronizers release its lanes two or
   three group-clock cycles later.
5. The tracks rejoin the release order after confirmation.
   ``RESTART_LATENCY`` N (register 0x08 + N) then holds the core cycles
   from the release to the first bank write of a confirmed interval.

The requirement is that the words reach the skew banks again within two
resync intervals of the release. The bench's sustained workload stops and
restarts each group three times. At its default seed (2523073144), in the
top sign-off of one-go run 8, the twelve restarts took these figures
(``scripts/restart_figures.py`` on that run's bench log, CSV in
``runs/restart_figures.csv``):

=====  =======  =======  =====================  =================================
group  restart  at (ns)  latency (core cycles)  share of two resync intervals (%)
=====  =======  =======  =====================  =================================
0      1        30399.0  504                    60.8
0      2        48923.4  495                    59.7
0      3        70860.9  511                    61.6
1      1        17798.9  549                    66.1
1      2        49051.2  510                    61.5
1      3        70815.8  554                    66.8
2      1        17971.8  176                    21.3
2      2        36751.7  195                    23.5
2      3        58666.7  275                    33.2
3      1        27692.6  226                    27.2
3      2        40074.7  237                    28.6
3      3        58877.2  289                    34.8
=====  =======  =======  =====================  =================================

The bench's own figure line gives only the worst restart of a run
(``FIGURE restart_worst_pct 68``), which it rounds to the nearest after
adding 0.999, so it reads 68 for a worst of 66.8%. The per-restart figures
are taken from the bench's ``restart of group N`` lines. Over other seeds
some restarts miss (README, restart row).

Under noise a restart can take longer. A candidate whose first interval
has any fault cost is deferred: its intervals are written to the banks and
released, every word flagged (slip flag, confidence 0), until an interval
of its own is nearly clean, and only then are its words released clean.
If a check fails while it is deferred, the lane acquires again and the
track loses intervals. With a copy of the resync field in every interval
of a group and noise of sigma 6 on a soft amplitude of 16, the bench's
``test=data_copy`` saw restarts up to 158% of two resync intervals
(README, ``restart_noise_deferral``). Software that reads
``RESTART_LATENCY`` should expect such figures on noisy media, and can
count flagged words to see how long a track stays unconfirmed.

Command and output streams
==========================

Both streams are valid/ready on ``core_clk``: a word moves on a rising edge
with valid and ready high, and ``out_valid`` stays high with ``out_data``
unchanged until the word moves. The 16-bit command stream carries register
packets in band and the 48-bit output stream carries codewords, responses
and events, each marked by bit 47. ``cmd_ready`` and ``out_valid`` are low
while the core domain is in reset. The register map and the word layouts
are in the Parlance-TSD interface manual (Command packets, Registers,
Output word).

Power
=====

The block has one supply pair, ``VDD`` and ``VSS`` (1.2 V nominal), which
also feeds the banks' array supply. The top carries its grid on TopMetal1
(vertical, 2.2 um straps at 75.6 um) and TopMetal2 (horizontal, 2.2 um at
75.6 um), and its supply pins are the TopMetal2 straps. Each partition's
grid is Metal1 rails, Metal4 and Metal5 straps, with its supply pins on
Metal5, joined to the top's TopMetal1. The static IR-drop budget of 3% per
rail is split 1% to the partition and 2% to the top, because the two drops
add.

==========  ========  ================  =====================
level       budget    worst rail        run
==========  ========  ================  =====================
tsd_group   1%        0.343% (4.12 mV)  one-go run 8, VDD
tsd_top     2%        0.252% (3.03 mV)  one-go run 8, VSS
==========  ========  ================  =====================

Pins and layers
===============

Every signal pin of both levels is on Metal3. The top routes signals on
Metal2 to Metal5, the partition on Metal2 to Metal4 with Metal5 for its
grid.

=========  ======================================================================
level      pin sides
=========  ======================================================================
tsd_top    west: ``grp_clkN``, ``grpN_soft``, ``grpN_valid``, ``grpN_lock``, each
           level with its partition. East: each partition's scan pins level with
           it, and every other pin at the middle of the edge between the banks of
           tracks 7 and 8.
tsd_group  west: ``grp_clk``, ``grp_soft`` (each track's six bits at its lane),
           ``grp_valid``, ``grp_lock``. East: every other pin, the FIFO ports
           beside their lanes and the shared pins at the middle.
=========  ======================================================================

Scan
====

There are 24 chains, each in one clock domain, with ``scan_in[k]`` and
``scan_out[k]`` at the top. Chains 5N to 5N+4 are in group N's partition,
chains 20 to 23 in the top. Lengths are those stitched by
``flow/scan_chains.tcl`` in the placement stages of one-go run 8.

===========  =========================  ========  =============
chains       domain in function mode    flops     shifted by
===========  =========================  ========  =============
5N to 5N+3   grp_clkN (partition)       2,054 to  scan_clk
                                        2,059
5N+4         core_clk (partition)       252       scan_clk
20 to 23     core_clk (top)             1,677 to  scan_clk
                                        1,678
===========  =========================  ========  =============

In shift, ``scan_mode`` and ``scan_en`` are held high, ``grp_clk0-3`` and
``core_clk`` low, and ``scan_clk`` (20 ns) clocks every domain. Every reset
leaf then follows ``rst_n``, which must be high while shifting. Each clock
gate is enabled by ``scan_en``. The scan shift simulation of all 24 chains
passes on the routed netlists (``scripts/scan_shift_sim.sh``). In function
mode ``scan_mode``, ``scan_en`` and ``scan_clk`` are held low.

Views
=====

``make views`` builds every view of both levels into ``build/views/LEVEL``
from the routed databases, building any stage that is missing:

======================  ==================================================
file                    content
======================  ==================================================
LEVEL.gds               layout (the top with its partitions merged)
LEVEL.lef               abstract
LEVEL_slow.lib,         timing model at the slow, typical and fast
LEVEL_typ.lib,          corners, each written in its own session on the
LEVEL_fast.lib          corner's parasitics, with arcs related to every
                        clock pin, scan_clk included, for both modes
LEVEL.v                 final netlist
LEVEL_slow.spef,        parasitics of the final stage at the slow,
LEVEL_typ.spef,         typical and fast corners
LEVEL_fast.spef
LEVEL_MODE_CORNER.sdc   stand-alone constraints for func and shift at
                        slow, typ and fast
======================  ==================================================

The flow fails a view with no arc related to one of the level's clock pins.
The views of one-go run 8 have 304 arcs related to scan_clk in each
partition view and 367 in each top view, and each top view was
characterized on its corner's parasitics. The views of release 1.1 were
written with scan_clk held by case analysis and have no arc related to it,
so they time nothing in shift, and its top's corner views were
characterized on the typical parasitics.

The parasitics come from one extraction with the kit's OpenRCX rule set that
the flow uses (``IHP_rcx_patterns.rules``, with the sign-off's via
resistances). That set is nominal only, so the slow and fast files take its
capacitance times 1.12 and 0.88, which is how the sign-off derives its
corners from the same rules. The kit also carries minimum, nominal and
maximum rule sets for another flow. On the partition of ``group_route_17``
they give about 2.1 to 2.6 times the capacitance of the flow's set (a net of
0.153 pF reads 0.314 pF with the minimum set and 0.400 pF with the maximum),
and setup at the slow corner then reads -3.455 ns, so no file is written
from them.

The project's constraints take their port budgets from the routed database
at run time. The hand-off SDC holds the same budgets as plain numbers: each
budget against a reference register has that register's clock arrival at
the corner added (late for -max, early for -min), and nothing is sourced.
Because the arrival differs between corners there is one file a corner.
``make handoff-check`` times both levels' routed databases with the hand-off
SDC and with the project's own at the slow and fast corners in both modes,
and fails unless every port's setup and hold slack agrees (run record
"Hand-off constraints").
