=====================================
run01 and run02: first full-size pass
=====================================

The first synthesis ran on the whole RTL at ``MCQ_DEPTH`` 64, with the
functional SDC (``flow/sdc/func.sdc``) from the start. It read without a
"not found" warning and ``check_setup`` was clean. run02 repeated it after the
queue manager had landed.

.. list-table::
   :header-rows: 1

   * -
     - run01 (05:05)
     - run02 (05:39)
   * - cells at synthesis (with ABC buffers)
     - 66,154
     - 65,936
   * - ABC buffers removed at the floorplan
     - 8,917
     - 9,098
   * - scan-inserted cell area
     - 8,878.7 um2
     - 8,798.7 um2
   * - core
     - 243.972 x 162.540 um
     - 243.486 x 162.540 um
   * - standard cells after placement
     - 64,915
     - 64,406
   * - LVT / RVT / SLVT
     - 54,506 / 10,396 / 13
     - 53,995 / 10,398 / 13
   * - WNS before / after repair_timing
     - -56.6 / +2.9 ps
     - -84.6 / +1.1 ps

Before repair the worst paths ended in the 32-bit event counters
(``u_control.u_counters``). After repair the worst endpoints of run02 were
``u_qm.u_multicast.addr_q`` (+1.1 ps), a counter bit (+4.3 ps) and
``out_data[282]`` (+7.0 ps against the 425 ps output budget). No path missed for
an RTL reason, so the RTL was left as it was.

The trial global route of run01 (M2 to M7) ended with a total overflow of 1, on
one M2 tile at the north end of the bank 2/3 channel, with 35% usage overall.

Cell count
==========

The plan aims at about 50,000 standard cells in the routed block. The placed
count was 64,915, 30% over, before the clock tree and hold buffers. The
multicast queue depth is the only size the plan leaves open (32 to 96 entries),
so it was set to 32, the value nearest the plan. The bench passes there, with
99.71% egress throughput in ``workload``. run03 measures the result.
