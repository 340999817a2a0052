Hand-off views
==============

The nqg engine goes to the accelerator's top level as one hard block, placed 128 times. The
block is handed off as the leakage-recovery ECO leaves it. You build its views with
``make views`` once the ECO has run (``make eco``). The target reads the ECO's results in
``build/eco/results/`` and writes every view to ``build/views/``. A view is made again whenever
the source's GDS is newer than it. To build the views of the layout as the flow closed it, set
``VIEWS_SOURCE=build/flow/results``.

The abstract, the two timing models and the constraints are kept in ``views/``. After a change
to the layout or the ECO, run ``make views-commit``, which builds the views and copies these four
files there, and commit them. Sign-off holds each of them equal to a fresh build (Liberty within
1% or 0.5 ps). The GDS, netlist and SPEF stay build results and are never committed.

Views
-----

================= ============================================================= ================================== =========
file              content                                                       made from                          committed
================= ============================================================= ================================== =========
``nqg.gds``       the whole layout, top cell ``nqg``                            the source's GDS                   no
``nqg.lef``       abstract of the block: outline, pins and obstructions         the routed database                yes
``nqg_ss.lib``    timing model at SS, 0.63 V, 100 C (library ``nqg_ss``)        the routed database, SPEF and SDC  yes
``nqg_ff.lib``    timing model at FF, 0.77 V, 0 C (library ``nqg_ff``)          the same, at the fast corner       yes
``nqg.v``         flat netlist with scan chains and clock tree, no fill or taps the source's netlist                no
``nqg.spef``      parasitics of the routed wires                                OpenROAD's extraction of the DEF   no
``nqg.sdc``       functional constraints as the layout was closed with them     the source's constraints           yes
================= ============================================================= ================================== =========

The logs of each step are in ``build/views/logs/``. Both timing models name their cell ``nqg``,
and their units are ps and fF. The line that names the tool and its version is removed from the
LEF, the models and the constraints. Sign-off compares the LEF and the constraints byte for byte,
and the line would otherwise set a committed view apart from a rebuilt one after a tool update.
The GDS takes a fixed time stamp (1 January 2000) in every library and structure header in place
of its build time. Two builds from the same database then give identical files, the GDS
included.

``make views GRADE=1200`` builds the same views of grade 1200 in ``build/views_1200/`` from its
ECO in ``build/eco_1200/results/``, and ``make views-commit GRADE=1200`` copies the four
committed files to ``views/1200/``. The grade's cell and libraries have the same names as the
1.1 GHz block's, so that either drops into the same place at the top level.

Release 1.2 hands off the views of the functional ECO of the non-finite flags. ``make views
NONFINITE=1`` builds them from ``build/nonfinite/results/`` into ``build/views_nonfinite/``, and
with ``GRADE=1200`` from ``build/nonfinite_1200/results/`` into ``build/views_nonfinite_1200/``.
``make views-commit NONFINITE=1`` copies the four committed files to ``views/nonfinite/`` (or
``views/1200/nonfinite/``), beside the released views, which stay. ``make check-models
NONFINITE=1`` compares their models with flat timing in the same way.

Abstract
--------

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``. Every layer that the
layout uses, M1 to M9 and the Vt implants, has one obstruction over the whole outline, so the
top level routes no wire across the block. The pin shapes lie over that obstruction at the edge
of the outline.

============================================ ========= ======
pins                                         edge      layer
============================================ ========= ======
``w_tdata``, ``w_tvalid``, ``w_tlast``,      north     M5
``w_tready``
``a_*`` and ``r_*`` streams                  south     M5
APB, ``clk``, ``pclk``, resets, scan         west      M4
``VDD``, ``VSS``                             straps    M9
============================================ ========= ======

The ports themselves are specified in *Interface of the nqg engine*.

Timing models
-------------

Each model is written by ``write_timing_model`` in a session of its own, with only that corner's
Liberty files loaded. With both corners loaded, the fast model would take the slow corner's
clock-to-output delays and hide hold misses at the top level. The session reads the routed
database, the SPEF (sign-off's parasitics, below) and a copy of the functional constraints
(``build/views/model/nqg_func.sdc``) from which the ``set_driving_cell`` lines are removed, because
a model counts the input driver into every arc. The constraints are read with ``clock_tree_built``
set, so that the port budgets count from the mean arrival of the routed tree, and the SPEF is read
once more after them for the output loads that they set. ``scan_en`` is left free, as in the layout
flow, so the scan ports have arcs too.

The model writer leaves out every timing arc from one output pin of a cell to another. In the kit
only the full adder ``FAx1`` has one, from the carry output to the sum, and flat timing counts it.
At grade 1200 ``a_tvalid``'s worst setup path at SS runs through it, so the model promised 8.8 ps
more slack than flat timing (run 21). After writing the model, the session therefore times every
input with those arcs and with them switched off (``set_disable_timing``), and adds the
difference to that input's setup or hold table, per clock and edge, as one shift over the whole
table. It stops with an error if an output's arrival differs, since clock-to-output tables have
no early and late sides to shift apart, or if the number of shifted tables differs from the
number of differences found. In release 2.0 only ``a_tvalid``'s tables moved (run 22); in release
2.1 no port's path runs through the arc, and no table moved (run 24).
``make model-shift-fails`` plants a fault for each stop through ``MODEL_FAULT`` and passes only
when the step stops with that stop's message: ``output`` times the second pass with 20 fF more
load on ``r_tvalid``, as an arc left out on its path would move its arrival, and ``table``
renames the first port to be shifted in the written model, as a model whose port names differ
from the design's would. On the 1.1 GHz ECO database both stopped (run 23).

With sign-off's parasitics, the models' ``minimum_period`` of ``clk`` at SS is 903.5 ps at 1.1 GHz
and 827.6 ps at 1200, below each grade's period (run 24), where sign-off reads the worst setup at
+5.5 ps at both grades.

Each model contains:

- setup and hold at every data input, against ``clk`` or ``pclk``,
- clock-to-output delays at every output, each twice (the group with an ``sdf_cond`` holds the
  early delay and the other the late one),
- the block's own clock tree delay from ``clk`` and ``pclk`` (``min_clock_tree_path`` and
  ``max_clock_tree_path``), and the minimum period and pulse width of both clocks.

``rst_n`` and ``presetn`` have a setup arc only, since their hold is a false path.
``apb_paddr[1:0]`` have no arcs, because the registers are addressed by word and the two bits are
never read.

When you use the models at the top level, note the following:

- Propagate the clocks. Every arc counts from the block's clock pins and includes the block's
  own insertion delay (0.30 to 0.34 ns at SS, 0.16 to 0.19 ns at FF). OpenSTA takes the arcs as
  written only for a propagated clock. With an ideal clock it takes the tree delay off again,
  and with both models loaded it took the SS tree delay at the FF corner too.
- The block's 5% derate is inside the setup and hold values. The clock-to-output delays came out
  the same with and without it, so the top level's own derate applies to them.
- Clock uncertainty is not in the models. Your own constraints must add it.
- The layout tool leaves out path exceptions that end with ``-to``. In the functional constraints
  these are the bounds between ``clk`` and ``pclk``, which concern the crossings inside the block
  and the paths from ``scan_en`` (timed on ``clk``) into the registers on ``pclk``.

Netlist, parasitics and constraints
-----------------------------------

``nqg.v``, ``nqg.spef`` and ``nqg.sdc`` let you time the block flat inside the top level, with
``read_spef -path`` for each instance. ASAP7 has one set of extraction rules, so one SPEF serves
both corners. ``nqg.sdc`` is the block's own set for standalone timing: it holds the driving cell
and the output load, and its port delays name a register clock pin of this netlist as reference
(the one nearest the tree's mean arrival).

The target extracts the SPEF from the source's final DEF in an OpenROAD session of its own
(``flow/scripts/extract_views.tcl``), as sign-off extracts the block: the kit's LEFs, the via
resistances of the kit's RC settings (``setRC.tcl``, in kilohms there, in ohms on each cut layer
here) and its extraction rules. On the ECO databases of releases 2.0 and 2.1 the file equals
sign-off's own extraction but for its header (runs 23 and 24; *23 Hand-off parasitics from
sign-off's extraction*). Up to
run 22 the router's extractor wrote it, or the flow's ``6_final.spef`` was copied. On the same
layout that extractor gives other parasitics (about 200,000 coupling capacitances against 649,000),
and the model writer then read the worst register-to-register setup 15 to 18 ps worse than
sign-off, which set the models' ``minimum_period`` of ``clk`` above the period. The step fails when
a file that it reads is missing or empty, and when the kit's RC settings give fewer than eight via
resistances or name a layer that the technology lacks.

Checking the views
------------------

``make views`` ends with ``make views-check``, which reads ``nqg.lef`` on the kit's technology
LEF and both models as corners ``ss`` and ``ff`` in a fresh OpenROAD session. It counts the ports
with setup, hold and clock-to-output arcs in each model, wraps the block in a netlist of its own
with every port brought out, and prints setup and hold at a few inputs and the clock-to-output
range at a few outputs at both corners. The check ends with ``PASS views`` or ``FAIL views``. It
fails where a LEF pin is missing from a model, an output has no clock-to-output arc, the two
models end arcs on different pins, or the FF model is not faster than the SS model.

Checking the models against flat timing
---------------------------------------

``make check-models`` times a sample of ports twice at each corner, each time in an OpenROAD
session of its own with only that corner's libraries:

1. The flat netlist ``nqg.v`` with ``nqg.spef``, under the constraints that the model was written
   from (``build/views/model/nqg_func.sdc``).
2. The model as the only cell of a wrapper netlist, under the same constraints at its pins.

The sample covers setup and hold at five bits of ``w_tdata``, three of ``a_tdata``, ``w_tvalid``,
``w_tlast``, ``a_tvalid``, ``a_tlast``, ``r_tready`` and seven APB inputs, and the early and
late clock-to-output delay at three bits of ``r_tdata``, ``r_tvalid``, ``r_tlast``, ``w_tready``,
``a_tready`` and four APB outputs. In flat timing the port budgets count from a register clock pin
inside the block. The wrapper has no such pin, so each of its sampled inputs takes the arrival
that the budget gave the port in flat timing, and the two setup and hold slacks are compared
directly. Clock-to-output delays are compared as the arrival at the port. The logs and the
port-by-port table are in ``build/views/check_models/``.

A model may be optimistic (more slack, an earlier late or a later early clock-to-output) by at
most 5 ps, which is less than the 8 ps hold uncertainty that the top level carries too. It may be
pessimistic by at most 18 ps, 2% of the core period. The looser bound is needed because the
router's timer, which writes the models, speeds up a gate whose inputs are tied to one net and
switch together, and OpenSTA does not. Flat timing in the router gave the slacks of the SS model
at the APB inputs within 0.1 ps. The check ends with ``PASS models`` or ``FAIL models`` for each
corner.

The largest differences on release 2.1's views (run 24, written from sign-off's parasitics)
were:

====== ======= ================================= ===============================
grade  corner  optimistic                        pessimistic
====== ======= ================================= ===============================
1.1    SS      0.1 ps (setup ``w_tvalid``, hold  11.4 ps (hold ``apb_pwdata[0]``)
               ``apb_paddr[2]``, outputs
               ``apb_pslverr``, ``r_tdata[31]``)
1.1    FF      0.1 ps (hold ``apb_psel``)        6.5 ps (hold ``apb_pwdata[0]``)
1200   SS      0.1 ps (hold ``a_tdata[0]``,      10.4 ps (hold ``apb_pwdata[0]``)
               output ``apb_prdata[31]``)
1200   FF      0.1 ps (hold ``r_tready``, output 5.2 ps (hold ``apb_pwdata[0]``)
               ``apb_prdata[0]``)
====== ======= ================================= ===============================

Release 2.0's views (run 23) gave at most 0.1 ps optimistic and 10.1 ps pessimistic.

Run 22's models, written from the router's extraction, gave the same bounds within 0.1 ps: the
check compares each model with flat timing on the SPEF that it was written from, so it did not see
that SPEF differ from sign-off's.

Before the shift for the adder's arc, grade 1200's models were 8.8 ps (SS) and 5.7 ps (FF)
optimistic at the setup of ``a_tvalid`` (run 21).

The sampled bits of the data streams agree within 1 ps at both grades. At 1.1 GHz the shift leaves
``a_tvalid``'s hold at SS 6.7 ps pessimistic (5.4 ps before it). ``make check-models-fails`` adds
30 ps to the setup tables of ``w_tdata[0]`` and takes 10 ps off the hold tables of ``w_tdata[1]``
in a copy of the SS model, and fails unless the check refuses that copy for both arcs.

What is not checked
-------------------

- The model check compares 31 of the 511 ports. Scan ports and resets are not compared.
- The shift for the adder's arc is measured at the smallest input and clock slew and applied to
  every entry of the table, so at other slews it is an approximation.
- The model check times flat on the views' own SPEF, so it cannot see that SPEF differ from
  sign-off's. The own check ``views-spef`` compares the two files instead (*Own sign-off checks*,
  section Hand-off parasitics against sign-off's).
- Pin access of the top level's router to the abstract has not been tried.
- The SRAMs are the kit's ``fakeram_256x64`` and ``fakeram7_256x32``, which have no layout. Their
  cells in ``nqg.gds`` are empty, so the GDS cannot be checked for DRC or LVS inside the macros.
- ``nqg.gds`` and ``nqg.v`` are copies of the ECO's results. Their DRC, LVS and equivalence are
  those of the ECO's sign-off run.
