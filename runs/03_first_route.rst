03 Clock tree, route and the first sign-off
===========================================

The placed design of run 02 was taken through the clock tree, global and detailed routing, fill
and the GDS, each stage from the database of the one before, and then through a whole sign-off
run in both modes at SS, TT and FF.

Clock tree
----------

The tree builder starts at ``clk`` and balances the ungated branch (skid buffers, crossings,
engine control, the other 22 clock gates) against the registers behind ``u_root_gate``. The five
SRAM clock pins are taken off the gated clock before the tree is built, and afterwards each gets
a copy of the nearest leaf buffer, fed from that buffer's own input, so that the macros see the
latency of the registers around them. The tree aims at 30 ps of skew and 60 ps of slew at SS.
After it the constraints are read again with the built tree, so that the port budgets count
from the mean arrival, and setup (SS) and hold (FF, 10 ps margin) are repaired.

::

   [INFO CTS-0901]  Latency 366.4 - 378.7 ps, skew 12.3 ps, largest slew at a register 56.4 ps
   [INFO CTS-0901]  Latency 166.1 - 167.9 ps, skew 1.8 ps, largest slew at a register 22.9 ps
   [INFO RSZ-0032] Inserted 2655 hold buffers.

Routing
-------

The first global route left one gcell edge on M6 over by one track. The repair at global route
found no setup miss and added 869 hold buffers, and the incremental routes after it stored no
congestion marker. Detailed routing ended with no violation, and fill cells took every free site.

Sign-off
--------

The whole run took 27 minutes. Timing, clocks, crossings, equivalence, LVS, routing, power and
drop passed.

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  structure    fail unread_input: apb_paddr[0], apb_paddr[1]
   FAIL  electrical   fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0] ...
   FAIL  rtl          fail registers: 256 of 10537 registers' next states differ from the RTL: u_gemv.u_bank.gain[0][0] ...
   FAIL  drc          fail rule/M6.W.2: 153 of 'Max. vertical width of M6 : 640nm'
                      fail rule/V7.M7.EN.1: 25 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   ERROR record       runs/signoff.csv has no row for nqg

================== ========== ============ ============= =========
figure             placement  clock tree   global route  sign-off
================== ========== ============ ============= =========
setup WNS (SS)     -8.1 ps    +23.0 ps     +15.0 ps      +22.8 ps
setup TNS          -8.1 ps    0            0             0
hold WNS (FF)      -9.9 ps    +10.0 ps     +11.4 ps      +9.9 ps
overflow           1 edge                  1, then 0
router violations                                        0
DRC markers                                              178
cell area (um2)    8,311      8,560        8,639         8,639
================== ========== ============ ============= =========

Clock slew at TT was 37 ps, clock skew 17 ps and the port registers' skew 10 ps. Power at full load
was 51.8 mW (24.5 mW of it the SRAMs' figures), with 0.82% of static drop.

The DRC markers sit where M8 straps cross M5 straps: the grid joined M5 to M8 by stacked vias,
which left M6 and M7 landing pads as tall as the 1.6 um M8 strap. The scan outputs had no port
buffer, because the flow buffers ports before the chains are stitched. The two low APB address
bits are unread by design. The 256 differing registers are the row-scale registers: at ROWS = 16
the header index is one bit wide, so the RTL writes ``gain[16 * header_index + i]`` past the end
of the array when the index is 1, which synthesis drops and the reference reads otherwise. That
needs an RTL change, and the mutant score stands as before.
