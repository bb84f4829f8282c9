=====================
Hand-off constraints
=====================

The project's constraints set their port budgets with ``at_mean_arrival``
from the sign-off's SDC helpers, which picks the register nearest the mean
clock arrival at run time and sets each delay with ``-reference_pin``. An
integrator has neither the helper nor the routed database, so
``scripts/handoff_sdc.tcl`` reads the routed database with the final
parasitics at one corner, reads the project's SDC, and writes it back with
``write_sdc``. Every delay against a reference register then gets that
register's clock arrival added (the late arrival for ``-max``, the early for
``-min``), and the reference is dropped. The result sources nothing. Because
the arrivals differ between corners, one file is written per mode and corner.

``scripts/handoff_check.py`` times the routed database of each level with
the project's SDC and with the hand-off SDC in separate OpenROAD sessions,
and compares the worst setup and hold slack, the worst over paths from
inputs and to outputs, and the setup and hold slack of every port. It fails
on any difference over 0.2 ps (the SDC is written to 0.1 ps) and on a
hand-off file that still sources a file or names a reference pin.

Run on ``top_route_18`` (commit ef24d94) and ``group_route_17`` (commit
9800b06), each with its ``6_final.spef``, at commit 67da12a:

.. code-block:: text

   scripts/handoff_check.py tsd_group /var/cache/tsd-build-b/tsd_group build/handoff/tsd_group
   scripts/handoff_check.py tsd_top /var/cache/tsd-build-b/tsd_top build/handoff/tsd_top \
     --group-views /var/cache/tsd-build-b/tsd_group

Worst slack in ns:

=========  =====  ======  =========  ==============  =======  ========  =============  =======
level      mode   corner  setup own  setup hand-off  diff     hold own  hold hand-off  diff
=========  =====  ======  =========  ==============  =======  ========  =============  =======
tsd_group  func   slow    +0.5151    +0.5151         +0.0000  +0.1819   +0.1819        +0.0000
tsd_group  func   fast    +1.5561    +1.5561         +0.0000  +0.0321   +0.0321        +0.0000
tsd_group  shift  slow    +5.0302    +5.0302         +0.0000  +0.1576   +0.1576        +0.0000
tsd_group  shift  fast    +7.5697    +7.5696         -0.0001  +0.0286   +0.0286        +0.0000
tsd_top    func   slow    +0.2157    +0.2157         +0.0000  +0.2066   +0.2066        +0.0000
tsd_top    func   fast    +2.5316    +2.5316         +0.0000  +0.0631   +0.0631        +0.0000
tsd_top    shift  slow    +3.2048    +3.2048         +0.0000  +0.0914   +0.0914        +0.0000
tsd_top    shift  fast    +6.7595    +6.7594         -0.0001  -0.0283   -0.0283        +0.0000
=========  =====  ======  =========  ==============  =======  ========  =============  =======

Every port agreed as well (268 ports of the partition in function mode,
269 in shift, 224 and 228 of the top). These slacks are OpenROAD's on the
flow's parasitics, not the sign-off's, which extracts afresh: the top's
slow setup reads +0.216 ns here and -0.051 ns in ``top_signoff_10``, and
the top's shift hold at the fast corner (-0.028 ns) is the removal miss
from ``rst_n`` listed in ``signoff/pending``.

A bad input was tried once: in the partition's hand-off SDC for function
mode at the slow corner, the ``grp_valid`` maximum input delay was raised
by hand from 4.5778 to 4.8778 ns (a budget of 2.5 ns instead of 2.2 ns).
Every worst-slack figure stayed the same, because ``grp_valid`` is not on
the worst input path, and the port comparison failed:

.. code-block:: text

   tsd_group func slow: 268 ports compared, 1 differ: grp_valid
   5 passed, 1 failed

The check therefore rests on the per-port comparison, and worst slack alone
would not have caught this change. Not checked: the typical corner (its SDC
is written by ``make views`` but not timed against the project's), and
tools other than OpenROAD reading the written SDC.
