13 Release 1.1: both grades from a clean checkout
=================================================

A fresh clone of commit 9c241fd with an empty build folder ran ``make signoff GRADE=1100`` and
``make signoff GRADE=1200 SIGNOFF_FLAGS=--record`` side by side, 8 threads each. Each chain built
its grade from the RTL to the GDS, ran the block's whole sign-off, the leakage-recovery ECO, the
views, the ECO's whole sign-off and the own checks at its own period. Both took 108 minutes; the
two whole runs side by side needed at most 32 GB. Only the grade's configurations recorded their
figures, because they had no rows yet. The 1.1 GHz configurations were compared with their rows
of run 07 and 08 instead, and passed (24 of 24 figures each).

Rebuilds
--------

The 1.1 GHz block's final DEF has SHA-256
27b4a8888d65d77e373f8c8db317a3de4b33ee3720456ad2756c3c6bc91f7c41, the same as release 1.0's, and
its views have release 1.0's sums apart from the GDS, which now carries a fixed time. The grade's
synthesized netlist and final DEF (621d7469...) are those of run 10, and its views those of run
11, the GDS included.

Whole runs
----------

::

   SIGNOFF OPEN nqg (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna,
   rebuilt, levels
   SIGNOFF OPEN nqg-eco (not signed off): 30 passed; open: mutants; not applicable: antenna,
   levels, faults
   SIGNOFF OPEN nqg_1200 (not signed off): 29 passed; open: mutants; not applicable: antenna,
   rebuilt, levels, record
   SIGNOFF OPEN nqg_1200-eco (not signed off): 29 passed; open: mutants; not applicable: antenna,
   levels, faults, record

In each run the only open item is the mutant score, 24 of 30 caught in the general draw against
26 needed, with the same six survivors as before; its row in ``signoff/pending`` starts with
``tool:`` and was tried again here without another outcome. The planted faults of the root gate
failed the bench in both block runs (2 of 2). ``nqg_1200`` held the grade's ports, pins, pin
order and outline equal to the 1.1 GHz block's final DEF (``[frozen]``, 4 of 4), and
``nqg_1200-eco`` held everything but the Vt of cells equal to the grade's closed database (25 of
25) and the committed views equal to fresh builds (4 of 4).

============================ ======== =========== ============ ================
figure                       ``nqg``  ``nqg-eco`` ``nqg_1200`` ``nqg_1200-eco``
============================ ======== =========== ============ ================
period                       909 ps   909 ps      833 ps       833 ps
setup, SS                    +20.5 ps +9.4 ps     +21.6 ps     +5.9 ps
hold, FF                     +7.9 ps  +7.9 ps     +8.4 ps      +8.4 ps
``clk`` mean arrival, SS     333.5 ps 333.5 ps    235.4 ps     235.4 ps
port registers from the mean 8.3 ps   8.3 ps      8.2 ps       8.2 ps
clock-pin slew, TT           41.0 ps  41.0 ps     42.1 ps      42.1 ps
power at full load, TT       51.6 mW  51.4 mW     55.4 mW      55.2 mW
leakage, TT, with SRAM views 0.685 mW 0.670 mW    0.707 mW     0.687 mW
static drop, VDD             1.03%    1.03%       1.09%        1.09%
static drop, VSS             0.86%    0.86%       0.92%        0.92%
============================ ======== =========== ============ ================

Own checks
----------

================================= ========================== ==========================
check                             1.1 GHz (ECO, block)       grade 1200 (ECO, block)
================================= ========================== ==========================
Vt mix, SLVT / LVT / RVT of cells 2.1 / 5.4 / 92.5%;         3.5 / 6.9 / 89.6%;
                                  4.4 / 14.1 / 81.6%         6.5 / 19.8 / 73.7%
leakage of cells, TT              0.0408 to 0.0254 mW (-38%) 0.0626 to 0.0423 mW (-32%)
leakage of cells, SS              0.325 to 0.218 mW (-33%)   0.469 to 0.328 mW (-30%)
idle against full load            3.9% (1.05 / 26.9 mW)      3.9% (1.15 / 29.3 mW)
``clk`` insertion and skew, SS    350.4 and 19.4 ps          253.7 and 22.3 ps
utilization after tree, repair    60.4%                      60.4%
hold at FF before and after ECO   +7.85 ps, unchanged        +7.87 ps, unchanged
reset from an unknown start       RTL, synthesis, ECO pass   RTL, synthesis, ECO pass
scan shift                        16 chains, 10,535 flops    16 chains, 10,535 flops
models against flat timing        SS and FF pass             SS and FF pass
================================= ========================== ==========================

The grade's cells leak more than the 1.1 GHz block's, before and after the recovery, because its
clock tree is SLVT and its repair left more LVT. Its idle share stays at 3.9%, because the
dynamic power of full load grows with the clock as well. The ECO's hold figures are its own
timing at FF; sign-off reads +7.9 ps and +8.4 ps.

Release runs
------------

``signoff run --release`` ran on both configurations of the grade in the same build, side by
side, once its rows were in ``runs/signoff.csv``:

::

   PASS  faults       2 of 2 items passed, 837 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL nqg_1200 (not signed off): 30 passed; failed: mutants
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL nqg_1200-eco (not signed off): 30 passed; failed: mutants

Both fail on the mutant bar alone, which a release run does not let stand as open.

Not covered
-----------

The mutant score stays open. Dynamic IR drop, metastability in the cycle counts (run 12) and the
mirrored placements of the integration notes were not analysed. Figures that touch the SRAMs rest
on their typical-only views and stated powers and are estimates.
