Partition sign-off, second whole run
====================================

The partition was rebuilt from its clock tree with the two shift-mode
repairs of the first sign-off (``group_signoff_1``): hold repair also sees
the soft bits and valid with no minimum input delay, and the group reset
pin passes a delay cell ahead of both reset synchronizers. The crossing of
the merged Gray bit is listed, and the design file gives core_clk first.
The run took 18 minutes::

  SIGNOFF FAIL tsd_group (not signed off): 24 passed; failed: coverage, mutants, gatesim;
    not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Timing now passes in both modes at every corner (42 of 42 items), and the
routed layout passes DRC, LVS, antenna, grid and routing. The three checks
that fail judge the top's bench on this partition, and stand in the
pending list:

::

  fail branches: 89.952 % (at least 90), 188 of 209 covered
  fail all: 26.667 % (at least 85), 8 of 30 caught (1 others proved equivalent)
  fail control: 45 % (at least 70), 9 of 20 caught (0 others proved equivalent, 1 set aside)
  fail synth/test=workload: fails from seed2, ones: BENCH FAIL, after: 49096.3 ns
    ERROR restart of group 2 took 955 core cycles, over two resync intervals (828)

The restart miss appears only on the synthesized netlist from a random or
an all-ones start. The final netlist passes from every start, and the RTL's
worst restart is 66% of the budget, so the cause lies in state that the
group reset leaves alone, which the RTL's owner has to examine.

======================  ===============  ===============  ==========
figure                  first run        this run         limit
======================  ===============  ===============  ==========
setup, slow, max RC     +0.011 ns        +0.028 ns        0
hold, worst mode        -0.076 ns        +0.033 ns        0
removal, shift, fast    -0.023 ns        met              0
clock skew              (not read)       0.448 ns         0.6 ns
clock insertion         (not read)       2.39 ns          4.6 ns
clock slew, typical     (not read)       72 ps            150 ps
port-register spread    (not read)       0.278 ns         0.3 ns
static IR drop          not run          0.26%            1%
power, workload         not run          123.0 mW
checks passed           19               24
======================  ===============  ===============  ==========

The figures of this run are kept in the record of sign-off figures
(runs/signoff.csv), written by the run itself with ``--record``.

A third whole run on the same layout, with the pending list committed,
read ``SIGNOFF OPEN tsd_group (not signed off): 25 passed; open: coverage,
mutants, gatesim`` in 20 minutes, and its figures matched the record.
