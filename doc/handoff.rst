Hand-off views
==============

The nqg engine goes to the accelerator's top level as one hard block, placed 128 times. You
build its views with ``make views`` once the layout is finished (``make final``). The target
reads the final results of the layout in ``build/flow/results/`` and writes every view to
``build/views/``. A view is made again whenever the final GDS is newer than it. The views are
build results and are not kept in the repository.

Views
-----

================= ============================================================= ==================================
file              content                                                       made from
================= ============================================================= ==================================
``nqg.gds``       the whole layout, top cell ``nqg``                            the flow's final GDS
``nqg.lef``       abstract of the block: outline, pins and obstructions         the routed database
``nqg_ss.lib``    timing model at SS, 0.63 V, 100 C (library ``nqg_ss``)        the routed database, SPEF and SDC
``nqg_ff.lib``    timing model at FF, 0.77 V, 0 C (library ``nqg_ff``)          the same, at the fast corner
``nqg.v``         flat netlist with scan chains and clock tree, no fill or taps the flow's final netlist
``nqg.spef``      parasitics of the routed wires                                the flow's extraction
``nqg.sdc``       functional constraints as the layout was closed with them     the flow's final constraints
================= ============================================================= ==================================

The logs of each step are in ``build/views/logs/``. Both timing models name their cell ``nqg``,
and their units are ps and fF.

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
database, the SPEF and a copy of the functional constraints (``build/views/model/nqg_func.sdc``)
from which the ``set_driving_cell`` lines are removed, because a model counts the input driver
into every arc. The constraints are read with ``clock_tree_built`` set, so that the port budgets
count from the mean arrival of the routed tree, and the SPEF is read once more after them for the
output loads that they set. ``scan_en`` is left free, as in the layout flow, so the scan ports
have arcs too.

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
(the one nearest the tree's mean arrival). Where the flow has written no SPEF, the target extracts
one from the routed database instead.

Checking the views
------------------

``make views`` ends with ``make views-check``, which reads ``nqg.lef`` on the kit's technology
LEF and both models as corners ``ss`` and ``ff`` in a fresh OpenROAD session. It counts the ports
with setup, hold and clock-to-output arcs in each model, wraps the block in a netlist of its own
with every port brought out, and prints setup and hold at a few inputs and the clock-to-output
range at a few outputs at both corners. The check ends with ``PASS views`` or ``FAIL views``. It
fails where a LEF pin is missing from a model, an output has no clock-to-output arc, the two
models end arcs on different pins, or the FF model is not faster than the SS model.

What is not checked
-------------------

- The models are not compared arc by arc with flat timing of the netlist, and sign-off does not
  judge them either.
- Pin access of the top level's router to the abstract has not been tried.
- The SRAMs are the kit's ``fakeram_256x64`` and ``fakeram7_256x32``, which have no layout. Their
  cells in ``nqg.gds`` are empty, so the GDS cannot be checked for DRC or LVS inside the macros.
- ``nqg.gds`` and ``nqg.v`` are copies of the flow's results. Their DRC, LVS and equivalence are
  those of the sign-off run on the same layout.
