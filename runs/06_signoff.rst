06 Whole sign-off of the routed design
======================================

``make signoff`` was run on the layout of run 05 with its port buffers (the RTL at the freeze,
commit 101d95a; the flow and configuration of commit c04271d). The sign-off command ran every
check in both modes at SS, TT and FF in 37 minutes, and the project's own checks followed.

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN nqg (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna,
   rebuilt, levels, faults

The only open item is the mutant score of the general draw. Three rounds of tests took it from
22 to 24 of 30: a full-rate vector into an idle engine (a front-end busy term stuck low), and
register bursts with APB at 0.6 ns (a configuration word started before the acknowledge fell).
The six survivors left cannot change a port within the specification; ``signoff/pending`` gives
the reason for each. The proof that would set them aside did not finish, also with patience 3.

================================ ======================
figure                           value
================================ ======================
setup WNS, func, SS              +20.5 ps
hold WNS, func, FF               +7.9 ps
setup WNS, shift, SS             +654.9 ps
clock-pin slew at TT             41.0 ps (limit 60)
registers on port paths          8.3 ps from the mean (limit 30)
clock skew / latency at SS       15.5 ps / 333.5 ps
static IR drop                   1.03% (7.2 mV)
power at full load               51.6 mW, 24.5 mW of it SRAM
DRC markers judged               0 (30,853 in rules that stock blocks break)
router violations                0
placed cells / cell area         56,340 / 8,614 um2
utilization                      60.4%
================================ ======================

Own checks in the same run: 16 chains of 10,535 flops shift intact; no control output is unknown
after reset on the RTL, the synthesized and the final netlist; SLVT 4.4%, LVT 14.1%, RVT 81.6%;
clk insertion 189 to 271 ps with 82 ps of skew over all register and SRAM clock pins;
standard-cell power 1.068 mW idle against 27.081 mW at full load (3.9%, limit 15%).
``make signoff`` ended with every own check passed. Power and
drop rest on the SRAMs' stated figures and typical-only SRAM views, so they are estimates. DRC
ran on 45 of the die's 224 windows, as the command draws them.
