Partition ECO stage, first trial
================================

An ECO stage was tried on the routed partition (``group_route_2``) to take
the last repairs on extracted parasitics: extraction, ``remove_fillers``,
``global_route -start_incremental``, ``repair_design`` and both timing
repairs, ``detailed_placement``, the wires of every net whose cells were
added, moved or resized destroyed, ``global_route -end_incremental``, then
``detailed_route`` and fill. There was nothing to repair::

  [INFO RSZ-0035] Found 1 fanout violations.
  [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0033] No hold violations found.
  eco: 2 nets rerouted

The fanout violation is the scan-enable buffer of lane 2, whose ninth load
is an antenna diode, which sign-off does not count. The router then took up
the whole design and stopped on the existing wires of the east-edge pins::

  Completing 60% with 221457 violations.
  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(695.52, 1814.82) end=(695.04, 1815.24),
    layer Metal3 on net cw_data[2]

With fill placed before or after the route, the result was the same. The
routed partition meets timing at sign-off without an ECO, so the stage was
taken out of the flow. A later ECO must keep the router off the pins'
wires, for example by routing the changed nets alone from the DEF.

=======================  ==================  ==================
figure                   routed database     after the ECO
=======================  ==================  ==================
setup, extracted         +0.279 ns           not reached
router violations        0                   221,457, stopped
=======================  ==================  ==================
