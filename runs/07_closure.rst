07 Whole sign-off from a clean checkout, with the root gate under test
======================================================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a fresh clone of commit f614394 with an empty
build folder. The flow rebuilt the block from the RTL to GDS, and its layout came out byte for
byte equal to that of run 06 (the final DEF has the same SHA-256). This record covers the block's
own sign-off run (``signoff/nqg.toml``). The leakage-recovery ECO and its sign-off followed in the
same command and are recorded in run 08.

::

   PASS  slack        36 of 36 items passed, 200 s
   PASS  rtl          7 of 7 items passed, 968 s
   PASS  coverage     3 of 3 items passed, 1278 s
   PASS  drc          3 of 3 items passed, 1450 s
   PASS  bench        16 of 16 items passed, 1467 s
   PASS  clocks       16 of 16 items passed, 1542 s
   PASS  gatesim      24 of 24 items passed, 1598 s
   PASS  ir           2 of 2 items passed, 1602 s
   OPEN  mutants      1 of 2 items passed, 1959 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  faults       2 of 2 items passed, 398 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN nqg (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna,
   rebuilt, levels, record

Worst paths
-----------

Levels count the cells between the launch register (or the input port) and the endpoint.

===== ====== ===== ========= ====== ============================================== ===========================================================
mode  corner check slack     levels start                                          end
===== ====== ===== ========= ====== ============================================== ===========================================================
func  SS     setup +20.5 ps  11     ``r_tready``                                   ``u_engine_control.matrices_finished[7]``
func  SS     hold  +18.4 ps  0      ``u_gemv.u_accumulate.addend[27]``             ``u_gemv.u_accumulate.addend[30]``, scan input
func  FF     setup +195.7 ps 11     ``r_tready``                                   ``u_engine_control.matrices_finished[7]``
func  FF     hold  +7.9 ps   0      ``u_front_end.u_square_sum.product_nonfinite`` ``u_front_end.u_quantizer.decode_fraction[45]``, scan input
shift SS     setup +654.9 ps 2      ``u_register_file.u_config_source.word[48]``   ``u_engine_control.cfg_rows_total[4]``
shift SS     hold  +18.4 ps  0      ``u_gemv.u_accumulate.addend[27]``             ``u_gemv.u_accumulate.addend[30]``, scan input
shift FF     setup +791.5 ps 2      ``u_register_file.u_config_source.word[48]``   ``u_engine_control.cfg_rows_total[4]``
shift FF     hold  +7.9 ps   0      ``u_front_end.u_square_sum.product_nonfinite`` ``u_front_end.u_quantizer.decode_fraction[45]``, scan input
===== ====== ===== ========= ====== ============================================== ===========================================================

The worst setup path in shift is the configuration word crossing from ``pclk``, bounded by its
909 ps maximum delay. The worst hold paths are scan connections from one flop's ``QN`` to the
next flop's ``SI``.

Clocks
------

================================================ ==========================
figure                                           value
================================================ ==========================
``clk`` mean arrival at port registers, SS / FF  333.5 ps / 182.9 ps
``clk`` skew, sign-off figure                    15.5 ps
port registers, furthest from the mean (SS)      8.3 ps (limit 45.5 ps)
clock-pin slew, worst at TT                      41.0 ps (limit 60 ps)
================================================ ==========================

The root gate under test
------------------------

The gated clock is not seen at the ports, and the sign-off command's design check refuses a
testbench that reaches inside the design (a first version with probes on the gate's output failed
it with 20 such places), and its gate-level runs could not follow such probes either. The gate rule
is therefore held by three assertions in the RTL that every bench run evaluates: the gate passes a
rising edge exactly when its enable register was set before it, and the register is set after
every cycle with work, a crossing or a status change and clear after every cycle with none. The
synthesized netlist did not change. Two planted faults, a gate held open by its test pin and an
enable register made combinational so that the gate closes a cycle early, are caught by these
assertions in every run (``faults 2 of 2``).

With the probe version, outside sign-off, the gated clock stopped 127 to 167 ``clk`` cycles after
the last stream beat or APB write and at most 205 cycles after a core reset. The specification's
first bound of 160 cycles counted two status transfers, and the ``strips`` run showed a third (a
write that had to wait for a configuration word in flight). The specification now states 220
cycles and the three transfers. That bound is derived and was measured only in those runs; no
check in sign-off holds it.

Mutants
-------

Directed runs went into the testbench for the survivors (folded into the ``core_reset`` and
``strips`` runs, since the command allows twelve runs): short matrices behind a stalled result
stream with up to three matrices open, a full-rate vector arriving at 16 offsets as a matrix
closes, core resets 1 to 30 cycles after a matrix's last column and as its results leave, and the
weights of a matrix starting from 8 cycles ahead of its vector to 40 after it. Each survivor was
also applied by hand to a copy of the RTL and run against every test. None was caught, and the
score stayed at 24 of 30.

========= =========================================================== ==============================
survivor  change                                                      why no port shows it
========= =========================================================== ==============================
2         square-sum adder, infinity test of operand b                operands are never negative
6         staging slot 0 row select                                   needs five read stalls where
                                                                      the specification allows four
8         block-sum conversion, leading one below bit 41              a nonzero block sum is at
                                                                      least 2^41
11        test pin of ``u_root_gate`` inverted                        power only; the gate is not
                                                                      seen at the ports
24        BF16 rounding, infinity branch                              an infinity rounds to itself
26        weight ingress busy term of the gate enable                 holds only while a matrix is
                                                                      open, which also holds the gate
========= =========================================================== ==============================

The analysis that sets survivors aside was given patience 30 in a run of the mutants check alone
(10 times the configured 3). Its proofs still stopped at 18 to 20 s of CPU each, the same as at
patience 3, and none of the six finished. Survivor 11 is of the kind that the command's rules set
aside where ``[[inserted]]`` holds the test input at 0, which this configuration does. The row in
``signoff/pending`` starts with ``tool:`` for these two reasons and keeps the figure.

Weaknesses seen
---------------

- The main testbench, run in the four-state simulator outside sign-off, prints BENCH PASS in every
  run, but two RTL assertions (``scale_free`` in the block quantizer and ``adder_free`` in the
  square sum) fire in the first 3 ns, before the synchronized reset has reached them, so the
  simulator exits with 1. Sign-off runs the bench in two states and does not see this. The reset
  check of the own checks only reports assertions that fail while the resets are asserted.
- The own check of the core and clocks reads ``clk`` latencies of 189 to 271 ps, about 60 ps below
  the sign-off's mean arrival at the port registers (333.5 ps). The cause has not been traced.
- In the workload's second idle window, which starts at the last result beat, the gated clock
  runs for about 134 of its 400 cycles while the status crossing settles. Idle power is taken
  from the first window, with x loaded, where the gate passes no edge.
