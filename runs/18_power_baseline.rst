18 Power of release 1.2 at full load: the baseline of revision 2
================================================================

Revision 2 must bring the standard-cell power at full load at least 15% below release 1.2's. The
baseline is read from the power check of release 1.2's whole sign-off runs (run 17, a clean
checkout of commit 805ff37, configurations ``nqg-nonfinite`` and ``nqg_1200-nonfinite``), at TT
on the testbench's workload window (``load_start_ns`` to ``load_end_ns``: one 1024 x 1024 matrix
streaming at full rate). The instance list of each power run was grouped by
``scripts/power_breakdown.py`` with the layout's netlist::

   python3 scripts/power_breakdown.py SIGNOFF_OUT/power/instances.tsv SIGNOFF_OUT/layout/final.v

Sign-off's figures
------------------

====================================== ============= =============
figure (mW, TT, full load)             1.1 GHz       1200
====================================== ============= =============
``power_mw``                           51.410        55.208
``macro_power_mw``                     24.474        25.826
standard cells (difference)            26.936        29.382
``clock_power_mw``                     4.549         4.905
``sequential_power_mw``                14.032        15.338
``combinational_power_mw``             8.354         9.139
``internal_power_mw`` (all cells)      32.715        35.527
``switching_power_mw`` (all cells)     9.025         9.993
``leakage_power_mw`` (all cells)       0.670         0.688
internal, standard cells               17.913        19.375
switching, standard cells              8.996         9.963
leakage, standard cells                0.026         0.043
====================================== ============= =============

The macro figure holds the SRAMs' own power and the 2 mW and 1 mW per SRAM that the requirements
give for IR analysis. The goals of revision 2 follow: 26.9 x 0.85 = 22.87 mW, rounded down to 22.8
mW, and 29.4 x 0.85 = 24.99 mW, rounded down to 24.9 mW. Idle standard-cell power was 1.06 and
1.16 mW (own check ``power-idle``, run 17).

By unit
-------

Flops are grouped by their hierarchical names (the 16 lanes together). Combinational cells have
flat names, so each takes the unit of most of the registers that it feeds, searched forward
through at most six levels of logic. The clock tree's buffers form a group of their own, and the
clock gates stay with their units. Power in mW.

================================== ====== =========== =========== =========== =========== =========== ===========
unit                               flops  1.1: flops  1.1: comb   1.1: total  1200: flops 1200: comb  1200: total
================================== ====== =========== =========== =========== =========== =========== ===========
u_gemv.lane[*]                       2192       3.986       3.432       7.419       4.357       4.133       8.490
clock tree (buffers)                                                    4.536                               4.890
u_gemv.u_bank                        1345       2.340       1.605       3.945       2.577       1.484       4.061
u_gemv.u_finish                       471       0.814       0.897       1.710       0.886       1.008       1.894
u_gemv.u_egress                      1196       1.584       0.050       1.634       1.729       0.049       1.778
u_gemv.u_accumulate                   309       0.671       0.794       1.465       0.727       0.885       1.612
u_gemv.u_ingress                      559       0.693       0.764       1.461       0.762       0.682       1.447
u_gemv.u_broadcast                    583       0.789       0.200       0.989       0.860       0.224       1.084
u_front_end.u_norm                    707       0.948       0.006       0.954       1.036       0.008       1.044
u_front_end.u_square_sum              688       0.926       0.003       0.930       1.006       0.004       1.010
u_gemv.u_partials                     512       0.648       0.156       0.805       0.708       0.177       0.885
u_front_end.u_ingress                1285       0.211       0.155       0.373       0.230       0.155       0.393
logic feeding no register               0       0.000       0.286       0.286       0.000       0.323       0.323
u_engine_control                      168       0.224       0.001       0.225       0.245       0.001       0.246
u_front_end                            45       0.060       0.000       0.060       0.066       0.000       0.066
u_front_end.u_quantizer               229       0.053       0.001       0.054       0.057       0.002       0.060
u_engine_control.u_status_source       35       0.047       0.000       0.047       0.051       0.000       0.051
u_register_file                       150       0.018       0.000       0.018       0.018       0.000       0.018
================================== ====== =========== =========== =========== =========== =========== ===========


Flops take 14.0 of 26.9 mW. Per flop the figures split into two kinds. A flop that loads in most
cycles (lanes, block-sum bank, weight ingress) takes 1.2 to 1.8 uW. A flop that holds still takes
about 1.32 uW at 1.1 GHz (1.45 uW in grade 1200), nearly all of it in its clock pin: the result
FIFO's 1,196 flops toggle in under 2% of cycles and take 1.58 mW, and the square sum and norm unit
(1,395 flops), idle while weights stream, take 1.87 mW. The front end's activation ingress is
already behind its row gates (0.16 uW a flop). The clock tree's buffers take 4.54 mW, about 0.43
uW for each of the 10,557 register sinks.

Activity of the holding banks, from the power run's activity (toggles of each flop's output per
``clk`` cycle, mean and largest in the bank): square sum, norm unit and front-end registers 0 and
0; result FIFO 0.0002 and 0.015; FP32 partials 0.024 and 0.033; row scales (``gain`` in the
block-sum bank) 0.0010 and 0.0013; activation slots (``slot_element``) 0.015 and 0.023. Banks that
load every cycle (lanes 0.22 and 0.51, block sums 0.29 and 0.51) are left on their branch.

These figures are the source of the savings that the specification's section Power predicts for
each leaf gate.

