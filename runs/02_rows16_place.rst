02 Placement at 16 rows per strip
=================================

With ``ROWS`` = 16 every weight beat carries two columns, and lane i takes bytes i and i+16 of
``w_tdata``. The north pins had stayed in bit order, which put the two bytes of a lane half the
edge apart, so every lane input register pulled one byte across 77 um of the array. The pin
script now counts the lanes in the netlist and lays the bus out lane by lane, each lane's bytes
side by side above it, with the handshake between lanes 7 and 8. The floorplan check holds the
pins to that order.

Synthesis, floorplan and placement were run again on the new netlist (49,931 cells, 10,536
registers). The core is 153.5 x 127.7 um, 53.1% at the start. Placement took under a minute.

::

   u_front_end.u_square_sum.block_sum[30]$_DFFE_PP_/D   840.4  848.5   -8.1 (VIOLATED)
   u_front_end.u_square_sum.u_add.s1_near_difference[22]$_DFF_P_/D   840.3  832.4    7.9 (MET)
   PASS pins: w_tdata from west to east in the order of 16 lanes, each lane's bytes side by side

The one failing endpoint is the square-sum accumulator, 0.9% of the period short with ideal
clocks, well inside the 5% that placement may miss by.

=================== ================ ================
figure              ROWS = 32        ROWS = 16
=================== ================ ================
setup WNS (SS)      +7.2 ps          -8.1 ps
setup TNS           0                -8.1 ps
hold WNS (FF)       -10 ps           -9.9 ps
overflow            1 edge           1 edge (M6)
cell area           8,523 um2        8,311 um2
SLVT share          n/a              7.6%
=================== ================ ================

Hold was not repaired at this stage, and the congestion figure comes from a trial global route
of the placed design.
