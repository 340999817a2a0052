09 Speed grade 1200: the 1.1 GHz paths at 833 ps, and the closure plan
======================================================================

The grade builds the same RTL at 833 ps on the die and core of the 1.1 GHz block, with the same
pins. Before any setting of the grade was chosen, the closed 1.1 GHz layout was timed at 833 ps
and the grade's netlist was synthesized and placed with the block's own settings. Layout takes
about a minute to the GDS here, so that first pass went on to the GDS too. Its sign-off figures
are in run 10, which is the first closure attempt.

The 1.1 GHz layout at 833 ps
----------------------------

Sign-off's slack check was run on the final layout of the 1.1 GHz block (commit 697c5cd, the same
DEF as release 1.0's block) with the grade's limits and the constraints at ``CLK_PERIOD_PS = 833``.
The configuration is ``nqg_1200`` with ``[files]`` pointed at the block's synthesis, DEF and GDS.

::

   FAIL  slack        35 of 36 items passed, 274 s
           fail setup/func/SS: -0.055487 ns (at least 0), r_tready to
           u_engine_control.matrices_finished[7]$_SDFFE_PP0P_/D; 636 of 21282 endpoints miss,
           by 12.87 ns in all
   figures: period_ns=0.833 setup_slack_ns=-0.055487 hold_slack_ns=0.007912

Every path lost the 76 ps of the shorter period and nothing else, so no endpoint misses by more
than the 1.1 GHz block's own margin of 20.5 ps allows. The worst endpoints, grouped by register:

========================================= ========= ========== ============================================
endpoint group                            endpoints worst (ps) cone
========================================= ========= ========== ============================================
``u_engine_control.matrices_finished``    5         -55.5      ``r_tready`` through 11 levels
``u_front_end.u_square_sum.u_add.sum``    31        -51.6      FP32 add of the square sum, normalization
``u_gemv.u_finish.u_scale.s1_low``        15        -50.3      row factor times row scale, first stage
``u_gemv.u_finish.u_factor.product``      26        -49.7      r times the partial, last stage
``u_gemv.u_egress.r_tdata``               64        -48.0      ``r_tready`` into the output register
``u_front_end.u_square_sum.product``      23        -43.5      squares of the quantizer's inputs
``u_front_end.u_norm.remainder``          24        -42.7      inverse square root, divide step
``u_gemv.lane``                           69        -38.6      lane multiply and block sum
``u_gemv.u_bank.sum``                     64        -34.6      block-sum bank into the accumulator
``u_front_end.u_ingress.u_skid.in_ready`` 1         -33.3      ``a_tvalid`` into the skid buffer
``u_gemv.u_ingress.u_skid.in_ready``      1         -13.1      ``w_tvalid`` into the skid buffer
========================================= ========= ========== ============================================

Hold at FF stays +7.9 ps, since no hold path depends on the period. The port paths that miss
are all inputs: ``r_tready`` (455 ps outside), ``a_tvalid`` (500 ps) and ``w_tvalid`` (364 ps).
The outputs keep 58 ps (``a_tready``) or more.

The grade's netlist and placement
---------------------------------

=============================== =================== ===================
figure                          1.1 GHz block       grade 1200
=============================== =================== ===================
synthesized cells               49,968              51,052
synthesized area, cells and     10,350.6 um2        10,435.8 um2
SRAMs (synthesis)
netlist RVT / LVT / SLVT        36,782 / 9,522 /    35,581 / 10,737 /
                                3,656               4,726
starting utilization            53.1%               53.6%
placed, worst setup (ideal      -35.0 ps            -89.8 ps
clocks, before repair)
=============================== =================== ===================

Synthesis targets the clock, so at 833 ps it moved about 1,200 cells from RVT to LVT and SLVT
and upsized some. The area grew by 0.8%, which lifts the starting utilization on the fixed core
from 53% to 53.6%. The worst placed paths are the lanes' product registers
(``u_gemv.lane[4].u_lane.product_magnitude``), 18 levels through RVT full adders, ahead of any
timing repair.

Plan
----

RTL
   Unchanged. No endpoint of the 1.1 GHz layout misses by more than 56 ps at 833 ps, and the
   cones are short enough (11 to 18 levels) for Vt and size repair to take that back. An RTL
   change would only be made for a path that repair leaves short after the tree.

Vt assignment
   Synthesis maps with all three Vts, with RVT first so that the flops are RVT.
   Repair after the tree may use LVT and SLVT on any cone that needs them. The 1.1 GHz block
   ended at 4.4% SLVT and the grade's netlist starts at 9.3%, far from the 35% ceiling, so no
   cell is barred from SLVT. Leakage recovery then takes back what repair spent where slack
   allows.

Placement and repair
   The block's settings stand: placement density 0.60, setup margin 0, hold margin 10 ps at FF,
   repair after the tree with the port budgets taken from the built tree's mean arrival. The
   fixed core leaves 16 points between the 53.6% start and the 70% ceiling for the tree and
   repair buffers; the 1.1 GHz block used 7 of them.

Clock tree
   The block's tree settings stand: the root gate ahead of the array, the SRAM clock pins taken
   off while the tree is built and hung on the register tree after it, a skew bound of 30 ps and
   a slew bound of 60 ps. The specification's limits at 833 ps are 333 ps of insertion and 83 ps
   of skew. The 1.1 GHz tree, built from the RVT buffer family, measures 350.4 ps of insertion
   by the specification's definition and cannot serve. The tree builder keeps one buffer family
   for a whole tree and picks it by the timing that it sees; in the grade's first pass it took
   the SLVT family (``BUFx10_ASAP7_75t_SL``), which gave 253.7 ps of insertion and 22.3 ps of
   skew. The plan keeps that tree and pays for it in leakage: about 460 SLVT clock buffers,
   which the leakage recovery must leave alone. The root gate (``ICGx1_ASAP7_75t_R``) adds
   30 ps, and the path from the ``clk`` pin through the gate takes 85 ps of the insertion. Port
   registers must lie within 41.7 ps of the mean arrival (5% of 833 ps, the larger of 5% and
   30 ps).

Judging
   Placement and global route are judged before the detailed route: no overflow and setup at
   global route within a few ps of zero. The detailed route and the GDS follow only then. If
   the first attempt misses, the next change follows from its limiting paths: Vt on the
   named cones first, then the placement density of the lanes, then the tree.
