=============================================================
 run25: first layout of release 1.2, stopped at global route
=============================================================

run25 is ``make final THREADS=12`` at commit ``d20918b``, in a fresh clone
whose ``build/`` was linked to an empty folder under /var/cache. It was the
first layout of the RTL that carries release 1.1's room rule and the two
reset-exit repairs. Synthesis, the floorplan, placement, scan stitching and
the clock tree ran, and the floorplan rules passed on the stitched database
(utilization 53.00%, 16 chains of 621 to 622 flops). The global-route stage
stopped at its own gate::

    worst slack max -105.6
    tns max -1134.1
    worst slack min -7.9
    [ERROR FLW-0062] Setup -105.6 ps (limit -30.0), hold -7.9 ps (limit -5.0) at global route.

Every path below -30 ps ended on a cell-out counter of port 1 or 2
(``u_control.u_counters.count_q[1][191]``, ``count_q[2][185]`` to ``[191]``):

.. code-block:: text

    g_egress[2].u_egress.ev_cell_out/QN   584.3
    place18367/Y (BUFx8)  place18366/Y (BUFx12f)   678.6
    OR5 OR4 OR3 OR3 OR2 OR3 OR2 OR4 OR3 OR3 OR3 OR3 OR3 BUF OR4 AOI21 OA21   1437.0
    count_q[2][191]/D                      slack -105.6

Cause
=====

The counters' RTL had not changed. ABC maps the flattened block in one pass
and rippled the counter's 32-bit carry with the event at its head, behind the
event's long wire from the egress port. Timing the synthesized netlists alone
at SS, with no wires:

==========================================  ============  ===========  ============
Netlist                                     path to       worst        area at
                                            ``count_q     counter      synthesis
                                            [2][191]``    endpoint     (um2)
==========================================  ============  ===========  ============
release 1.1.1's RTL (``4677c4c``)           +238.0        +216.8       20,087.1
run25's RTL (``d20918b``)                   +108.0                     20,075.7
counter logic mapped in a pass of its own   +294.7                     20,361.6
upper halves mapped in a pass of their own  +362.4                     20,377.2
run26's RTL, split counters (``e472d49``)   +417.1        +375.6       20,198.7
==========================================  ============  ===========  ============

ABC's delay target (``-D``) changed nothing: 943, 850 and 780 ps gave the same
netlist. A mapping pass of its own for the counter logic kept the carry
shallow, but it cost 234 to 300 um2 whichever part of the counters it took,
which would put the netlist at about 53.7% of the core against the plan's
53% plus 0.5. The hold miss at global route (``u_qm.sched_addr[10]`` at FF,
90 ps of clock skew from ``u_qm.list_head[10]``) was not looked into further,
since the stage stopped on setup.

Fix
===

Each count now keeps its upper half's carry in a flag set a cycle ahead that
marks a lower half of all ones (``e472d49``). An event passes a 16-bit
increment at most, and the count is the same 32-bit value at every cycle.
run26 is the next layout, from synthesis.
