23 Hand-off parasitics from sign-off's extraction
=================================================

Run 22 left the timing models' ``minimum_period`` of ``clk`` at SS above each grade's period
(920.4 ps at 1.1 GHz, 842.4 ps at 1200), because the model writer's timer read the worst
register-to-register setup at -11.4 and -9.4 ps where sign-off reads +6.8 and +5.6 ps, with the
cause not found. It also left two smaller items: the ECO had not been rebuilt under the stage keys
of 6447065, and the model step's two stops had never been seen to stop. This run finds the cause
of the first, writes the models again, and repeats the ECO configurations' whole runs and release
runs in the clean checkout of runs 21 and 22, moved to the new commits.

The ECO under the new stage keys
--------------------------------

The checkout was moved from 4cad103 to f7ac397, and ``make eco views`` ran for both grades. The
new keys differ in form from the old, so both ECOs ran again from the blocks' databases and
sign-off results of run 22 (6 minutes each). Every output had the sum of run 22's build: the final
DEFs 1adca7a5... (1.1 GHz) and 612b5b61... (1200), and all seven views of each grade, the GDS with
its fixed time stamp included. Only the ECOs' own ``6_final.gds`` differed, by their time stamps.
Grade 1200's downsizing resized 965 cells, as in run 22's database.

Cause: two extractors
---------------------

The model session reads the routed database, the views' SPEF and the constraints. A session of
the router's timer with the ECO's database, the functional constraints and the slow libraries
read the worst setup path at 1.1 GHz as follows:

================================================= ==================== =======================
parasitics                                        worst setup, SS      clock pessimism removal
================================================= ==================== =======================
views' SPEF (router's extraction of the database) -11.4 ps             on
sign-off's ``parasitics/SS.spef``                 +6.5 ps              on
views' SPEF                                       -43.3 ps             off
sign-off's ``parasitics/SS.spef``                 -32.8 ps             off
================================================= ==================== =======================

With the views' SPEF the worst path runs from ``u_front_end.u_square_sum.added_valid[1]`` to
``u_front_end.u_norm.remainder[7]``; with sign-off's, from the accumulator adder's
``s1_mant_large[9]`` to its ``sum[30]``. Sign-off's own timer reports its worst path, +6.8 ps,
from ``u_front_end.u_ingress.read_slot`` to the square sum's ``product[110]``. Pessimism removal
was on in both sessions and is not the cause. Nor are the via resistances: the database already
holds the kit's values (17.2 ohms on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8),
and the router's extraction with them set again gave a file of the same size and the same
worst path. The two extractors differ on the same layout and rules:

========================================================= ====== ====================== ==========
extraction                                                nets   resistor segments      coupling
========================================================= ====== ====================== ==========
router, from the ECO database                             61,102 625,984 pieces         199,663
router, from the final DEF, no via resistance             61,102 632,531 pieces         205,118
OpenROAD 26Q2, from the final DEF, no via resistance      61,244 429,757                640,393
OpenROAD 26Q2, from the final DEF, the kit's vias         61,244 544,837                648,629
sign-off's own extraction (1.1 GHz ECO)                   61,244 544,837                648,629
========================================================= ====== ====================== ==========

The last two are the same file but for the header's date and divider. The views' SPEF is
therefore extracted now by OpenROAD from the final DEF, with the via resistances of the kit's RC
settings (``flow/scripts/extract_views.tcl``, 368c31b), and written with an empty date line so
that a rebuild gives the same sum (eabeb2a). The abstract is written as before.

New models
----------

``make views`` and ``make check-models`` ran for both grades in the checkout. The SPEF of each
grade equalled sign-off's ``parasitics/SS.spef`` of run 22's whole run but for the header (grade
1200: 62,462 nets, 655,199 coupling capacitances), and the LEF and SDC did not change. The models
were committed (48cd784).

=============================================== ================= =================
figure                                          1.1 GHz: 22, 23   1200: 22, 23
=============================================== ================= =================
model session's worst setup, SS                 -11.4, +6.5 ps    -9.4, +5.3 ps
sign-off's worst setup, SS (run 22)             +6.8 ps           +5.6 ps
``minimum_period`` of ``clk``, SS model         920.4, 902.5 ps   842.4, 827.7 ps
``minimum_period`` of ``pclk``, SS model        777.1, 764.7 ps   881.6, 868.1 ps
shift for the adder's arc, SS                   hold +1.27/+0.49  setup +7.65/+8.91,
                                                then +1.28/+0.48  then +7.49/+8.78
shift for the adder's arc, FF                   hold +0.36/+0.25, setup +0.30/+5.71,
                                                then +0.37/+0.26  then +0.31/+5.69
``check-models`` SS, optimistic / pessimistic   0.1 / 7.8 ps,     0.1 / 10.2 ps,
                                                0.1 / 7.8 ps      0.1 / 10.1 ps
``check-models`` FF, optimistic / pessimistic   0.1 / 3.5 ps,     0.1 / 5.4 ps,
                                                0.1 / 3.5 ps      0.1 / 5.3 ps
=============================================== ================= =================

The model check compares each model with flat timing on the SPEF that it was written from, so it
passed on both sets and could not see the difference. ``scripts/compare_models.py`` compared the
new models with run 22's table by table at the smallest slew and load (2,508 tables each):

====== ====== ============================== ============================== ==========================
grade  corner setup, largest move: clk, pclk hold, largest move: clk, pclk  clock-to-output: clk, pclk
====== ====== ============================== ============================== ==========================
1.1    SS     -9.65 ps (``scan_en``),        +8.57 ps (``w_tvalid``),       -2.57 ps, +7.34 ps
              -12.28 ps (``apb_paddr[9]``)   +5.84 ps (``apb_paddr[4]``)
1.1    FF     -4.68 ps, -5.36 ps             +4.82 ps, +2.50 ps             +1.73 ps, +4.09 ps
1200   SS     -7.51 ps, -15.48 ps            +5.58 ps, +5.61 ps             -5.64 ps, -8.22 ps
1200   FF     -2.22 ps, -6.62 ps             +2.79 ps, +2.15 ps             -2.06 ps, -3.33 ps
====== ====== ============================== ============================== ==========================

Negative is less setup or an earlier output; the clock-to-output column takes delays and output
transitions together. Sign-off's parasitics make the ports' paths faster, so the ports need less
setup and more hold than run 22's models said.

The model sessions at FF read the worst hold at +2.8 ps (1.1 GHz) and -0.4 ps (1200). At 1200 it
is an input-port path under the model's constraints, which leave out the driving cell:
``w_tdata[6]`` to the weight skid buffer's ``slot0[6]`` with an ideal input edge. With the
driving cell set again, a session of the router's timer read +8.1 ps there, as sign-off does. The
1.1 GHz path was not read.

The model step's stops
----------------------

``make model-shift-fails`` (0653c11) planted each fault on the 1.1 GHz ECO database in a session
of its own: ``MODEL_FAULT=output`` stopped with ``r_tvalid min rise 49.91 ps, r_tvalid min fall
38.51 ps`` left out at the outputs, and ``MODEL_FAULT=table`` with ``Shifted 0 constraint tables
of the model, not 2``. Without a fault the step wrote both grades' models byte for byte as
committed.

Whole runs
----------

The ECO configurations' whole runs (``signoff run signoff/NAME.toml -j 7 --out
build/ecoGRADE/signoff --record``) started side by side at 03:45 in the checkout at 48cd784, the
commit of the new models, and ended at 04:48. While they ran, the checkout moved to 0653c11 and
eabeb2a, which changed the model step's fault hooks and the SPEF's date line; the models built
there were byte for byte those committed, and the runs read the views only in their first second.

::

   SIGNOFF PASS nqg-eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS nqg_1200-eco: 30 passed; not applicable: antenna, levels, faults, record

``rebuilt`` passed 4 of 4 on each with the new models. ``--record`` wrote the same figures to
``runs/signoff.csv`` as run 22's, which left the file unchanged: setup +6.8 and +5.6 ps at SS, hold
+8.4 and +8.1 ps, 20.264 and 22.087 mW in standard cells at full load. The mutant checks caught 26
of 30 in the general draw with 1 more proved equivalent, and 16 of 20 in control logic, with
survivors 3, 9, 21 and 30 as before; coverage was 99.8% of lines and 99.3% of branches. The blocks'
whole runs followed in the same checkout at bd0856c (``make signoff-block SIGNOFF_FLAGS=--record
NUM_CORES=7``, both grades side by side, 06:57 to 08:12):

::

   SIGNOFF PASS nqg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS nqg_1200: 30 passed; not applicable: antenna, rebuilt, levels, record

Their figures are run 22's (setup +23.8 and +25.7 ps, hold +8.4 and +8.6 ps, 20.476 and 22.385 mW
in standard cells), so ``runs/signoff.csv`` did not change, and the planted faults passed 2 of 2
each. ``make eco`` then found the ECO's key of each grade unchanged and ran nothing: the blocks'
runs had moved their outputs only by the SPEF's date line, which the keys leave out since
6447065.

Own checks
----------

``make -k -j 3 own-checks`` ran for each grade in the checkout at eabeb2a after the whole runs.
Every check passed, with run 21's and 22's figures but for the model check, which read the new
models:

==================== ============================================ ============================================
check                1.1 GHz                                      1200
==================== ============================================ ============================================
``vt-mix``           SLVT 2.7%, RVT 92.1% of 57,911 cells         SLVT 3.1%, RVT 90.4% of 59,368 cells
``scan-shift``       16 chains, 10,562 flops intact               16 chains, 10,562 flops intact
``reset-x``          RTL, synthesized and final netlists pass     RTL, synthesized and final netlists pass
``core-clocks``      61.3%; clk 275.3 ps insertion, 24.2 ps skew  61.5%; clk 276.9 ps insertion, 25.1 ps skew
``power-idle``       0.852 mW, 4.2% of 20.264 mW                  0.920 mW, 4.2% of 22.087 mW
``power-idle-block`` 0.875 mW, 4.3% of 20.476 mW                  0.948 mW, 4.2% of 22.385 mW
``gate-activity``    49 gates                                     49 gates
``check-models``     0.1 ps optimistic, 7.8 ps pessimistic        0.1 ps optimistic, 10.1 ps pessimistic
``leakage``          TT 0.05364 to 0.03633 mW in standard cells   TT 0.06208 to 0.04130 mW in standard cells
==================== ============================================ ============================================

The model check compares each model with flat timing on the views' own SPEF, so it could not see
run 22's SPEF differ from sign-off's. The own check ``views-spef`` (``scripts/views_spef.py``) now
compares the views' SPEF line by line with every corner's SPEF of the ECO's whole run (1974a5e).
``make views-spef views-spef-fails`` ran in the checkout at 66265bb for both grades; the check
passed at both: 3,119,789 lines at 1.1 GHz and 3,164,990 at 1200, equal to sign-off's SS, FF and TT
files but for the header's date and divider. ``make views-spef-fails`` multiplied the first
capacitance of a copy by 1.1 (``a_tdata[0]``'s ground capacitance), and the check named that line
and failed at both grades.

Release runs
------------

``signoff run signoff/nqg_1200-eco.toml --release -j 4`` started at 04:18 and ``signoff run
signoff/nqg-eco.toml --release -j 4`` at 04:59, in the checkout at eabeb2a, each with an output
folder of its own:

::

   SIGNOFF FAIL nqg_1200-eco (not signed off): 30 passed; failed: mutants; not applicable:
   antenna, levels, faults
   SIGNOFF FAIL nqg-eco (not signed off): 30 passed; failed: mutants; not applicable: antenna,
   levels, faults

As in runs 21 and 22, the testbench alone caught 23 of 30 of the general draw with 2 more proved
equivalent (76.7%, 85% needed), and every other check passed: ``rebuilt`` 4 of 4 on the new
models, ``record`` 25 of 25 and ``goals`` 3 of 3 on each.

CI
--

``.ci/run`` in a clean clone of eabeb2a, with an empty ``HOME``, passed 14 of 14 in 1,360 s,
beside both release runs and the own checks. In a clean clone of 2a62324, which adds the own check
``views-spef`` and the documents, with an empty ``HOME`` and the machine to itself, it passed 14
of 14 in 1,194 s.
