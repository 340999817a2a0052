11 Speed grade 1200: leakage recovery, views and model check
============================================================

``make eco views GRADE=1200`` ran the same Vt-swap ECO as release 1.0 on the grade's closed
database of run 10 and the parasitics of its whole sign-off, and wrote the hand-off views from
the result (commit 506af12, 2 minutes 22 s). ``make views-commit GRADE=1200`` copied the LEF,
Liberty and SDC into ``views/1200/`` (commit 9c241fd).

Recovery
--------

On the unchanged database the ECO's timing read from 50.4 ps below to 0.34 ps above sign-off's
slack at the 21,282 endpoints (mean -0.58 ps), so the setup band came out at 5.7 ps. As in
release 1.0, the pessimism lies on the FP32 cones of ``u_finish`` and only keeps swaps away
from them. The clock network, now about 460 SLVT buffers, is left as it is.

===== ======== ======== ======== ======== ========= ============== ================
round swapped  SL to R  SL to L  L to R   taken     setup func SS  leakage, cells
                                          back      (ECO's timing) SS (ECO's timing)
===== ======== ======== ======== ======== ========= ============== ================
1     1,957    505      0        1,452    43        -5.12 ps       0.3707 mW
2     1,931    151      1        1,779    69        -5.12 ps       0.3546 mW
3     1,859    133      4        1,722    141       -5.12 ps       0.3402 mW
4     1,713    167      14       1,532    287       -4.97 ps       0.3250 mW
5     1,283    123      73       1,087    717       -4.81 ps       0.3114 mW
6     761      30       380      351      985       -4.39 ps       0.2949 mW
7     87       0        85       2        9         -4.30 ps       0.2927 mW
8     2        0        1        1        0         -4.30 ps       0.2926 mW
===== ======== ======== ======== ======== ========= ============== ================

In all 9,593 cells were swapped. The GDS was streamed again from the ECO's DEF with the same
2,468,458 vias as the closed grade.

================================== ==================== ===================
figure                             closed (run 10)      after the ECO
================================== ==================== ===================
RVT / LVT / SLVT, cells            73.7% / 19.8% / 6.5% 89.6% / 6.9% / 3.5%
RVT, cell area                     78.9%                89.9%
setup, func, SS (sign-off)         +21.6 ps             +5.9 ps
hold, func and shift, FF           +8.4 ps              +8.4 ps
slew margin, worst pin             22.9% of the limit   22.9% of the limit
capacitance margin, worst pin      48.2% of the limit   48.9% of the limit
leakage of cells, TT, ECO's timing 0.0533 mW            0.0374 mW
leakage of cells, SS, ECO's timing 0.4033 mW            0.2926 mW
================================== ==================== ===================

The setup and hold figures come from a sign-off run of ``nqg_1200-eco`` on this build that was
stopped once its slack, electrical, frozen and rebuilt checks had passed (25 of 25 frozen items,
4 of 4 views), to leave the machine to run 13. Its whole run is part of run 13, as are sign-off's
TT leakage and the project's leakage and idle-power checks.

Views
-----

The grade's LEF is byte for byte the LEF of release 1.0, so the top level sees the same
outline, pins and obstructions. ``make check-models GRADE=1200`` compared the Liberty models
with flat timing of the ECO's netlist and SPEF:

::

   ss setup: 0.1 ps optimistic at w_tdata[255], 11.8 ps pessimistic at apb_pwrite
   ss hold: never optimistic, 12.5 ps pessimistic at apb_pwdata[0]
   ss late clock-to-output: never optimistic, 0.5 ps pessimistic at r_tlast
   PASS models ss: within 5.0 ps optimistic and 18.0 ps pessimistic
   ff hold: never optimistic, 6.9 ps pessimistic at apb_pwdata[0]
   PASS models ff: within 5.0 ps optimistic and 18.0 ps pessimistic

``make check-models-fails GRADE=1200`` showed the check refusing a damaged SS model. On the same
ECO database the project's scan shift (16 chains, 10,535 flops), reset (RTL, synthesized and ECO
netlists at 833 ps), Vt mix and clock checks passed.
