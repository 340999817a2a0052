19 Revision 2: the clock plan at the tree, and the first layouts of both grades
===============================================================================

Revision 2 adds 26 leaf clock gates (the specification's section Power) to release 1.2's
function, for 49 gates in all. This run judged the clock plan after the tree, before routing,
and then took both grades to a routed layout and a whole sign-off run on the working tree, to
measure the gates' effect on the power at full load.

Clock plan after the tree
-------------------------

The tree builder's buffer list is set by ``CTS_ARGS``, which replaces the flow's own tree
options; without ``-buf_list`` it chose among every buffer of all three Vts. Release 1.1's grade
1200 had come out all SLVT by the builder's own choice, and the same settings now gave an all-RVT
tree. Each family below was built on the same placement with the leaf gates in place, and judged
after the tree with placement parasitics: insertion and skew at SS by the specification's
definition, and the clock network's power at TT by ``make clock-power``, with release 1.2's
activity (26 of the 49 gates are not in that activity, so their branches run at the full rate
and the figures are upper bounds).

================================ ======== ============== ================
tree at 1.1 GHz, with the gates  buffers  insertion, SS  clock power, TT
================================ ======== ============== ================
RVT, builder's own choice        567      438.0 ps       5.49 mW
RVT, BUFx4 to BUFx12f            575      414.8 ps       5.47 mW
LVT, BUFx4 to BUFx12f            631      357.8 ps       5.83 mW
SLVT, BUFx4 to BUFx12f           363      296.1 ps       4.91 mW
================================ ======== ============== ================

The insertion limit is 363.6 ps at 909 ps and 333.2 ps at 833 ps, and the own check reads about
20 ps more than this estimate, so only SLVT meets it with the gates. The SLVT family also drew the
least power and needed 1,326 hold buffers against 2,621. Grade 1200 with the same family gave
293.4 ps and 18.2 ps of skew; one leaf gate 110 um from its driver saw 82 ps of clock-pin slew
at TT, so the grade bounds the distance between tree cells at 70 um (13 more buffers). An SRAM
clock that copied a leaf feeding only clock gates was clocked 95 ps ahead of the registers; the
SRAM hookup now skips such leaves.

First layouts
-------------

The first layout at 1.1 GHz sized its core at 53% of the larger netlist, so its die grew to
159.254 by 133.373 um. Grade 1200's ``frozen`` check, which holds its outline and pins to the
1.1 GHz block's, failed with 509 pin changes, and the drop-in outline of release 1.0 was lost::

   FAIL  frozen       2 of 4 items passed, 235 s
           fail outline: 2 changes: core (was 2.052 2.16 157.248 131.22, is 2.052 2.16 155.52 129.87), ...

The same run failed ``electrical`` at 1.1 GHz, because repair after the tree had hung a load of
``r_tready``'s buffer on the port's own net::

   FAIL  electrical   12 of 13 items passed, 298 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: r_tready

Both grades now take release 1.0's die and core as fixed coordinates, and the port nets are
dont_touch before the repair after the tree. The netlist starts at 54.3% of that core. Both runs
were stopped and the layouts built again (commit 3667c9f*); the whole runs below then passed
every check but the mutant score, and were stopped in their planted faults, after the power
check. Their RTL is that of commit 5aa31da, one commit before the leaf gates of release 1.0's
banks were opened in reset.

====================================== ============= ============= ============= =============
figure                                 1.2, 1.1 GHz  rev. 2, 1.1   1.2, 1200     rev. 2, 1200
====================================== ============= ============= ============= =============
setup WNS at SS, flow's final report   n/a           +19.2 ps      n/a           +7.4 ps
standard cells at full load, TT        26.94 mW      20.47 mW      29.38 mW      22.49 mW
clock buffers and gates                4.55 mW       2.90 mW       4.91 mW       3.16 mW
flops                                  14.03 mW      9.08 mW       15.34 mW      9.92 mW
combinational cells                    8.35 mW       8.49 mW       9.14 mW       9.42 mW
mutant draw over the RTL               24 of 30      23 of 30      24 of 30      23 of 30
====================================== ============= ============= ============= =============

The gates alone bring the block 24% below release 1.2 at both grades, against the goals of 22.8
and 24.9 mW. By unit at 1.1 GHz (mW, release 1.2 and revision 2): norm unit 0.95 and 0.01,
square sum 0.93 and 0.01, result egress 1.63 and 0.09, FP32 partials 0.81 and 0.23, broadcast
0.99 and 0.40, block-sum bank with the row scales 3.95 and 3.46, clock tree 4.54 and 2.87. The
combinational cells rose by 0.13 and 0.28 mW: the staging rows' and quantizer's hold muxes
(about 1,860 more cells) and the enables.

The mutant draw over revision 2's RTL caught 23 of 30 with 2 more proved equivalent. Its
survivors are a gate held open by an inverted reset term (1) and the root gate's test pin inverted
(15), which change only power; a row of the staging buffer that also loads the other slot's beat
(6); and four that the arithmetic or the open-matrix count covers (3, 9, 21 and 30).
