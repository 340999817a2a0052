12 Cycle counts from pclk time at 909 ps and 833 ps
===================================================

Some figures of the documents are counts of ``clk`` cycles that come from time on the ``pclk``
side: the length of one crossing transfer and the time after which the root gate stops. The
1.2 GHz grade runs the same RTL with ``clk`` at 833 ps and ``pclk`` still at 100 MHz, so these
counts grow. They were derived again for both periods and measured with probe runs of the
testbench at 909 ps and 833 ps.

What was run
------------

The probe is a copy of the testbench with one added include of monitors. The monitors reach into
the design by hierarchical names: the output of ``u_root_gate``, the status source and the
configuration capture in ``u_engine_control``, and the configuration source and status capture in
``u_register_file``. Sign-off's design check refuses a testbench that reaches inside the design,
so the copy stays out of the repository. The probe is not part of sign-off, and no sign-off check
holds the bounds below. The RTL assertions only hold the gate to its enable register.

The probe was built in Verilator 5.046 from the RTL and testbench of commit 506af12, with the
testbench's cell and SRAM models (``tb/models``):

::

   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
     --top-module nqg_tb -j 4 -Itb -I<probe folder> tb/models/icg_model.sv \
     tb/models/sram_models.sv <files of design.json> tb/nqg_model_pkg.sv tb/nqg_job_pkg.sv \
     <probe folder>/nqg_tb_probe.sv
   bench <plusargs of the run> +period_ns=0.909
   bench <plusargs of the run> +period_ns=0.833

Each of the twelve runs of the bench list in ``design.json`` was run at both periods, with the
period added last as sign-off adds it. ``pclk`` was 10 ns in every run except ``registers``,
which sets 0.6 ns. All 24 runs ended in BENCH PASS, and no assertion failed.

The probe counts rising ``clk`` edges. A stretch starts at the last edge with a stream beat, an
APB write, ``tvalid`` high on any port, or a vector or matrix that the testbench has partly sent,
and it ends at the next such edge. A beat counts at the edge that transfers it. A write counts at
the last ``clk`` edge before the ``pclk`` edge that completes it, which can add up to one cycle.
After a core reset, the stretch starts at the first ``clk`` edge that samples ``rst_n`` high. The
figure is the last rising edge of the gated clock in the stretch. A stretch counts only where the
gated clock then stays still for at least 8 cycles before the next activity or the end of the
run. The others were cut short by the next write or beat. In no stretch did the gated clock start
again after it had stopped.

Bounds
------

A transfer in either direction takes at most 6 ``pclk`` periods and 6 ``clk`` cycles from one
load to the next:

============================================================ ====== =====
step                                                         pclk   clk
============================================================ ====== =====
request to acknowledge, far side (first edge, second           3
synchronizer flop, acknowledge register)
acknowledge to request low, near side (first edge, second             3
flop, request register)
request low to acknowledge low, far side                       3
acknowledge low to the next load, near side (first edge,              3
second flop, load)
one transfer                                                   6      6
============================================================ ====== =====

For the configuration crossing the sides are swapped, which gives the same sum.

After the last beat or APB write, at most three status transfers follow one another. The first
is loaded no later than the third ``clk`` edge after the write, where the core captures a
configuration word that was in flight when the write completed. The second answers that word and
the third answers the word that carries the write (after traffic alone, they carry the finished
count and then ``BUSY`` falling). The gate passes the edge after the last one goes idle, which
is the edge at which a next load could fall. With one more cycle for the write between ``clk``
edges, the bound is 3 x (6 ``pclk`` + 6 ``clk``) + 4 ``clk`` = 18 ``pclk`` periods and 22 ``clk``
cycles.

After a core reset, the reset synchronizer takes 2 edges and the status source's acknowledge
synchronizer, which resets to 1, takes 2 more. Three status transfers then follow: the one that
reports ``CONFIGURED`` = 0, the answer to a configuration word that waited through the reset, and
the answer to the word that the APB side sends on seeing ``CONFIGURED`` = 0. The bound is 4 + 3 x
(6 + 6), again 18 ``pclk`` periods and 22 ``clk`` cycles.

With ``pclk`` at 10 ns, 60 ns holds 66 whole cycles of 909 ps and 72 of 833 ps, and 180 ns holds
198 and 216.

============================= ======================== ======================
figure                        909 ps (1.1 GHz block)   833 ps (1.2 GHz grade)
============================= ======================== ======================
one transfer                  66 + 6 = 72              72 + 6 = 78
gate stop after the last      198 + 22 = 220           216 + 22 = 238
beat or APB write
gate stop after a core reset  198 + 22 = 220           216 + 22 = 238
============================= ======================== ======================

Results
-------

=============================== ====== ====== ====== ====== ===================================
figure, ``clk`` cycles          909 ps 909 ps 833 ps 833 ps run with the longest
                                bound  seen   bound  seen
=============================== ====== ====== ====== ====== ===================================
one transfer, load to next load 72     68     78     75     ``strips`` at both periods
gate stop after the last beat   220    168    238    195    ``strips`` at 909 ps, ``core_reset``
or APB write                                                at 833 ps
gate stop after a core reset    220    204    238    222    ``reset_sweep +seed=1`` at both
=============================== ====== ====== ====== ====== ===================================

The transfer figure is the status crossing, the longer of the two. The configuration source was
busy for at most 50 ns (5 ``pclk`` periods, 56 cycles at 909 ps and 61 at 833 ps) and loads again
one ``pclk`` edge later. Lines of the probe from the run with the longest stretch after a core
reset at 833 ps:

::

   PROBE gate_stop kind="core reset" stretches 78 truncated 0 max 222 (stretch from edge 9789)
   PROBE gate_stop kind="APB reset" stretches 74 truncated 0 max 165 (stretch from edge 47926)
   PROBE gate_restarts_without_activity 0
   PROBE status_busy runs 1992 max 73 clk cycles

The longest stretches after a write (168 cycles in ``strips`` at 909 ps, 195 in ``core_reset`` at
833 ps) and after a core reset were all three status transfers in a row, as derived above.
Longest stop of the gated clock in each run, with the number of stretches that counted:

=========================== ============ ============ ============ ============
run                         beat or      beat or      core reset   core reset
                            write, 909   write, 833   909          833
=========================== ============ ============ ============ ============
workload                    146 (3)      159 (3)      none         none
random, seeds 1, 2, 3       146 (2 each) 159 (2 each) none         none
strips                      168 (47)     171 (47)     none         none
specials                    157 (10)     183 (10)     none         none
framing                     146 (6)      159 (5)      none         none
registers, ``pclk`` 0.6 ns  19 (31)      21 (31)      none         none
core_reset                  146 (22)     195 (22)     none         none
apb_reset                   127 (6)      141 (6)      none         none
reset_sweep, seed 1         149 (464)    159 (463)    204 (78)     222 (78)
reset_sweep, seed 2         140 (471)    161 (467)    203 (79)     221 (79)
=========================== ============ ============ ============ ============

The ``registers`` run has ``pclk`` at 0.6 ns, where the same sum gives 18 x 0.6 ns = 10.8 ns, 11
cycles at 909 ps and 12 at 833 ps, so bounds of 33 and 34 cycles. In ``core_reset`` the testbench
offers a vector in the first cycle after each reset, so its resets give no stretch. The
``reset_sweep`` runs give every stretch after a core reset alone.

Other figures at both periods
-----------------------------

================================================= ============ ============
figure                                            909 ps       833 ps
================================================= ============ ============
``matrix_cycles``, workload                       32,832       32,832
first result beat after a strip's last weight     15           15
beat, longest in any run (limit 16)
gate stop after an APB reset alone, longest       151          165
APB write to the capture of the status word that  190 ns       170 ns
answers it, longest
================================================= ============ ============

The documents give no count after an APB reset alone, nor for reading back the effect of a
write. Reading back is set by ``pclk`` time, at most 19 ``pclk`` cycles at 909 ps and 17 at
833 ps. The reset lengths (64 ``clk`` cycles and 4 ``pclk`` cycles) are each given in their own
clock, and no part of the ``clk`` count comes from ``pclk`` time. At 833 ps the testbench holds
the resets for 64 cycles (53.3 ns, longer than 4 ``pclk`` cycles), and the reset runs passed at
that length.

Not covered
-----------

- The simulation has no metastability. Each synchronizer pass is counted as its first edge and
  one more, and a first stage that resolves late adds one edge per pass. That is up to 2 ``pclk``
  and 2 ``clk`` cycles a transfer, or 72 cycles at 909 ps and 78 at 833 ps over three transfers,
  and the bounds leave it out.
- No run lined up three status transfers right after a write at the worst phase of the clocks,
  so the longest stretch after a write stays 52 cycles (909 ps) and 43 cycles (833 ps) under the
  bound. After a core reset it comes within 16 cycles of it at both periods.
- The first stretch of every run, after both resets end together, was cut short by the
  testbench's first writes in all 24 runs. No stretch after both resets together was measured.
- Only the RTL was run, in two states. The synthesized netlist of either grade and the four-state
  simulator were not run with the probe.
- The probe and its counts are not part of sign-off and no sign-off check holds them.
