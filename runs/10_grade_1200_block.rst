10 Speed grade 1200: first closure attempt and its whole sign-off
=================================================================

``make final GRADE=1200`` took the grade from synthesis to the GDS with the 1.1 GHz block's
settings on the fixed outline, as the plan in run 09 decided (commit 697c5cd). Placement took
70 s and the tree, routing and GDS another 71 s on 8 threads. The whole sign-off of
``nqg_1200`` then ran on commit 506af12 and took 31 minutes.

Stages
------

=========================== ========== ========== ========= ======================== ========
stage                       setup WNS  setup TNS  hold WNS  overflow                 area
=========================== ========== ========== ========= ======================== ========
placement (ideal clocks,    -89.8 ps   -9,474 ps  -2.7 ps   n/a                      n/a
before timing repair)
clock tree, after repair    +13.3 ps   0          +9.8 ps   n/a                      8,551
global route                +10.8 ps   0          +10.5 ps  654 tracks at first, 0   8,622
final (the flow's timing)   +16.5 ps   0          n/a       n/a                      8,622
sign-off, SS and FF         +21.6 ps   0          +8.4 ps   0                        8,622
=========================== ========== ========== ========= ======================== ========

Area is that of the standard cells in um2. Repair after the tree took the placed -89.8 ps of
the lanes' product registers back, and the cones that missed on the 1.1 GHz layout at 833 ps
closed with room: ``r_tready`` into ``u_engine_control.matrices_finished[7]`` at +64.1 ps (was
-55.5 ps), ``u_gemv.u_finish.u_factor.product[13]`` at +58.8 ps and ``a_tvalid`` into the
activation skid buffer at +38.6 ps. The worst setup path is now the accumulator's FP32 add
(``u_gemv.u_accumulate.u_add.s1_aligned_small[2]`` to ``sum[30]``). The Vt mix of the closed
grade is 73.7% RVT, 19.8% LVT and 6.5% SLVT of 56,924 cells.

Whole sign-off
--------------

::

   PASS  frozen       4 of 4 items passed, 145 s
   PASS  slack        36 of 36 items passed, 171 s
   PASS  clocks       16 of 16 items passed, 1098 s
   PASS  bench        16 of 16 items passed, 1378 s
   PASS  coverage     3 of 3 items passed, 1461 s
   PASS  gatesim      24 of 24 items passed, 1663 s
   PASS  drc          3 of 3 items passed, 1667 s
   PASS  ir           2 of 2 items passed, 1825 s
   OPEN  mutants      1 of 2 items passed, 1839 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for nqg_1200: run once with --record, and commit it
   SIGNOFF FAIL nqg_1200 (not signed off): 28 passed; failed: record; open: mutants

The record failed because no row of ``nqg_1200`` existed yet, which only a run with
``--record`` writes (run 13). The mutant score is that of the 1.1 GHz block, since the RTL and
the draw are the same, and the same six survivors stand. ``[frozen]`` held the ports, pins, pin
order and outline equal to the 1.1 GHz block's final DEF. This configuration had no planted
faults yet; they were added for run 13.

================================ =============================== =================================
figure                           value                           limit
================================ =============================== =================================
setup, func, SS                  +21.6 ps                        0
hold, func and shift, FF         +8.4 ps                         0 (release 1.0: +7.9 ps)
``clk`` mean arrival, SS / FF    235.4 ps / 147.0 ps             none
port registers from the mean     8.2 ps                          41.7 ps
clock-pin slew, TT               42.1 ps                         60 ps
static IR drop, VDD / VSS        1.09% (7.65 mV) / 0.92%         3%
power at full load, TT           55.4 mW, 0.707 mW of leakage    none
throughput, first result beat    32,832 cycles, 15 cycles        32,832, 16
utilization after tree, repair   60.4%                           70%
================================ =============================== =================================

The project's clock check on the same layout and parasitics gives 253.7 ps of insertion and
22.3 ps of skew on ``clk`` (limits 333.2 ps and 83.3 ps), 0.046 ps off sign-off's arrivals at
the worst pin.

Not run here: the planted faults, the own power checks, which need the ECO's sign-off, and the
record.
