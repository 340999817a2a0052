08 Leakage recovery and its sign-off
====================================

The ECO ran in the same ``make signoff`` as run 07 (commit f614394, clean checkout), on the
closed database of run 07 and the parasitics that its sign-off extracted. ``make eco`` took about
80 s. It swaps the Vt flavour of cells in place and leaves the clock network (10,941 cells, all
flops among them), the 763 port registers with the 1,906 buffers and inverters between them and
the ports, the SRAMs, taps, fill and ties as they are.

The ECO times both modes at SS with sign-off's SPEF. On the unchanged database it read from 51.4
ps below to 2.1 ps above sign-off's slack at the 21,282 endpoints (mean -0.44 ps), so only 2.1 ps
of optimism has to be covered. The band is twice that plus 5 ps, 9.2 ps: a swap stands only where
every endpoint and every pin that it touches keeps at least that much setup slack in both modes,
and slew and capacitance keep 10% of their limits. The pessimism (up to 51 ps on the
``u_finish.u_factor.product`` paths) only keeps swaps away from those paths.

===== ======== ======== ======== ======== ========= ============== ================
round swapped  SL to R  SL to L  L to R   taken     setup func SS  leakage, cells
                                          back      (ECO's timing) SS (ECO's timing)
===== ======== ======== ======== ======== ========= ============== ================
1     1,969    565      0        1,404    31        -15.40 ps      0.2287 mW
2     1,905    119      0        1,786    95        -15.40 ps      0.2148 mW
3     1,534    139      6        1,389    466       -15.40 ps      0.2031 mW
4     875      73       164      638      1,125     -15.10 ps      0.1910 mW
5     265      3        200      62       240       -15.04 ps      0.1846 mW
6     11       0        11       0        1         -15.04 ps      0.1843 mW
7     0        0        0        0        0         -15.04 ps      0.1843 mW
===== ======== ======== ======== ======== ========= ============== ================

In all, 6,559 cells were swapped. The GDS was streamed again from the ECO's DEF and has the same
2,468,514 vias per layer as the closed block's.

The first whole sign-off of the ECO database failed on mutants alone, with the same score as the
block, because the pending row was keyed to ``nqg`` and did not cover the configuration
``nqg-eco``. The row now reads ``nqg*``, and the whole run was made again at commit 7707cbd on
the same build:

::

   PASS  frozen       25 of 25 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  slack        36 of 36 items passed
   OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN nqg-eco (not signed off): 29 passed; open: mutants; not applicable: antenna,
   levels, faults, record

Before and after
----------------

Timing, electrical, DRC and power figures are sign-off's (run 07 before, run 08 after). The Vt
mix, idle power and SS leakage come from the own checks of the same ``make signoff``.

=================================== ======================== ========================
figure                              before (run 07)          after (run 08)
=================================== ======================== ========================
setup WNS func, SS / TT / FF        +20.5 / +133.5 / +195.7  +9.4 / +128.2 / +190.0
                                    ps                       ps
setup WNS shift, SS / TT / FF       +654.9 / +743.6 / +791.5 +654.9 / +743.6 / +791.5
                                    ps                       ps
hold WNS func and shift, SS / TT /  +18.5 / +13.6 / +7.9 ps  +18.4 / +13.5 / +7.9 ps
FF
worst slew (SS, limit 320 ps)       230 ps                   230 ps
worst capacitance (SS, limit 23.0   8.67 fF                  8.67 fF
fF)
DRC markers judged                  0                        0
RVT cells / area                    81.6% / 85.1%            92.5% / 92.7%
LVT cells / area                    14.1% / 11.8%            5.4% / 5.5%
SLVT cells / area                   4.4% / 3.1%              2.1% / 1.8%
leakage at TT, total                0.685 mW                 0.670 mW
leakage at TT, standard cells       0.0408 mW                0.0254 mW (-38%)
leakage at SS, standard cells       0.325 mW                 0.218 mW (-33%)
standard-cell power, full load      27.08 mW                 26.90 mW
standard-cell power, idle           1.068 mW                 1.048 mW
idle against full load              3.9%                     3.9%
total power, full load (estimate)   51.56 mW                 51.37 mW
=================================== ======================== ========================

The recovery saves little in absolute terms. The block already held 81.6% RVT, and of the 0.685
mW of TT leakage 0.645 mW is what the SRAM views state, which no swap touches. Leakage is 0.2%
of the full-load power at TT. The worst setup path moved from the ``r_tready`` input to a
block-sum path into the accumulator (``u_gemv.u_bank.row_sum[1]`` to
``u_gemv.u_accumulate.u_convert.s1_zero``, 17 levels) at +9.4 ps. Hold at FF, where the margin
inside the block matters to the top level, stayed at +7.9 ps, since the clock network and the
flops were not touched. At SS and TT hold fell by 0.07 ps, because RVT input pins load their
drivers slightly less.

The views were built from this database, and the committed LEF, Liberty and SDC equal the fresh
builds byte for byte. The model check compared 31 ports with flat timing: the data streams agree
within 1 ps at both corners, and the largest difference is 16.4 ps pessimistic on the hold of
``apb_penable`` at SS, inside the check's bound of 5 ps optimistic and 18 ps pessimistic.

``signoff run --release`` on the same build (commit 0929827) ended in SIGNOFF FAIL with 30 checks
passed and only the mutant score failed, since the release bars allow no open item. Its record
check compared 24 figures with ``runs/signoff.csv`` and passed.
