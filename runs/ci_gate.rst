=====================================
Flow gate on a damaged partition copy
=====================================

The flow gate (``scripts/check_flow.py``) was run on the routed partition
and then on a copy of its layout folder with two faults put in by hand. The
copy's ``final.def`` had the routing of net ``_00001_`` deleted, its
``+ USE SIGNAL`` line kept, and the last violation count of ``antenna.log``
was changed from 0 to 3. Every other input was the routed partition's own.

::

    python3 scripts/check_flow.py rfi_partition --layout COPY --log-dir COPY

    FAIL  rfi_partition:flow_unrouted        unrouted signal nets: _00001_ has no routing
    FAIL  rfi_partition:flow_drc             router DRC violations: antenna 3 violations after the last routing pass
    check_flow rfi_partition: 6 passed, 2 failed

The gate exited 1. The other six checks passed on the copy, as they did on
the routed partition. The table below compares the two runs.

=================== ================= =================
check               routed partition  damaged copy
=================== ================= =================
flow_unmatched      PASS              PASS
flow_unconstrained  PASS              PASS
flow_macros         PASS (3 SRAMs)    PASS
flow_supply         PASS (131,421)    PASS
flow_unrouted       PASS (41,649)     FAIL (``_00001_``)
flow_drc            PASS (0)          FAIL (3)
flow_slack_setup    PASS (+0.636 ns)  PASS
flow_slack_hold     PASS (+0.079 ns)  PASS
exit status         0                 1
=================== ================= =================

Three further inputs failed as intended. An SDC with
``set_false_path -from [get_ports smp_valid_q]`` failed ``flow_unmatched``
on the port that does not exist. An SDC with only the clock and the input
delays failed ``flow_unconstrained`` on 127 endpoints (``out_data[0]`` and
on). A folder without ``final.rpt`` failed both slack checks. A row
``rfi_partition:flow_drc`` in a copy of the pending list turned the DRC
failure into a pass that names the list.

The unrouted check finds a net that has no wire at all. A net whose wire
is broken into pieces passes it and is left to the sign-off routing and LVS
checks. The DRC figure is read from the router's log, and the slack from
the flow's ``final.rpt``, so the gate runs no router or timer of its own
for these.
