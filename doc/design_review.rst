Design review
=============

The plan of the nqg engine was reviewed before design work began, against the
requirements alone, by working concrete cases through it. Its later changes (buffer
release, framing, configuration replay, APB timing, special values, the root gate)
were reviewed the same way, and a second set of cases was read from the plan after the
first. Each row below is a fault that was shown by a worked case, the fix that the
specification adopted or the reason there is none, and the bench run (``+test=NAME``)
or flow run that covers it.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The engine is idle, so the root gate is closed. A register write never reaches
       the core half of the crossing, and the idle status never reaches APB. At power-up
       the gated registers may see no edge during reset.
     - high
     - The crossings' core halves and the configuration copy are on the ungated clock.
       The gate is open during reset, while a crossing is busy and while the status
       differs from the last value sent. Its enable resets to open.
     - ``registers`` (configure while idle, poll STATUS to idle), ``core_reset``
       (reset with the gate closed), four-state reset simulation
   * - d = 32, strips back to back: the next strip's header overwrites row scales that
       the previous strip's last rows still need.
     - high
     - Each row takes its row scale, block scale and r as it leaves the block-sum bank
       and carries them down the tail.
     - ``strips`` (d = 32 back to back, a new row-scale set every strip)
   * - d = 32, M = 32, three vectors queued: a new r replaces the r of a matrix whose
       last rows are still in the tail.
     - high
     - r is released only when the matrix's last row has left the bank; the new r waits
       in the norm unit's output register.
     - ``strips`` (three queued vectors, each with its own norm)
   * - The first result beat, counted stage by stage, leaves at L+19, not within 16
       cycles.
     - high
     - The bank loads with the accumulator, the factor r x row scale is formed as the row
       leaves the bank, BF16 rounding writes the result register and the FIFO is
       bypassed when empty: ``r_tvalid`` rises at L+15.
     - every run checks the latency of every strip
   * - A register write for the next vector reaches the core while the current matrix
       runs and cuts it short.
     - high
     - A descriptor per buffer, taken at the vector's first beat.
     - ``registers`` (LENGTH, ROWS_TOTAL, EPSILON and TAG changed between vectors)
   * - A reset of one domain leaves the two copies of the configuration different.
     - medium
     - The APB side sends the configuration after ``presetn`` and whenever the core
       reports that it holds none; the core holds the streams closed until it arrives.
     - ``core_reset``, ``apb_reset``, ``reset_sweep``
   * - The SRAM row (75.2 um of macros and two 10 um channels) does not fit the middle
       third of a 155 um south edge.
     - high
     - The row spans the middle 105 um; the channels are sized from their pin counts and
       kept free of cells.
     - floorplan check; global-route overflow at placement
   * - A stage holds about 21 RVT levels, not 40.
     - medium
     - The budget is restated from the Liberty and each FP32 step of the tail has two
       stages.
     - placed timing at the slow corner with scan, gates, derate and uncertainty

Review of the changes
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - ``presetn`` alone sends the reset configuration to the core, so the next vector
       could be framed with the reset LENGTH.
     - high
     - None needed: the reset configuration has ENABLE = 0, so no vector starts with it.
       The interface says so.
     - ``apb_reset``
   * - The gate is closed when ``rst_n`` comes, so gated registers keep stale state.
     - high
     - Already in the plan: the enable is forced open during the synchronized reset and
       resets to open.
     - ``core_reset``
   * - The last column beat waits for r inside the skid buffer, so the time counts
       against the 16-cycle budget from the pins.
     - medium
     - ``w_tready`` is held low at the port ahead of a strip's last column beat until r
       is ready; the gate stays open while a matrix is open.
     - ``strips``, ``random`` (late x, latency checked on every strip)
   * - The TAG of a finished matrix is read from a descriptor that the next vector has
       overwritten.
     - medium
     - None needed: nothing reads the descriptor after the last column beat; STATUS.TAG
       is the tag of the last vector started.
     - ``registers``
   * - A dropped or extra beat shifts every later vector and matrix; nothing realigns.
     - medium
     - Not changed: the engine frames by counts, flags the error, and the source restarts
       at a boundary after ``rst_n``. The interface states it.
     - ``framing``
   * - Two register writes reach the core in two words; a vector that starts between
       them takes a mix.
     - medium
     - Not changed: the interface tells you to write settings before the vector's first
       beat or with ENABLE = 0, and STATUS.TAG shows what a vector took.
     - ``registers``
   * - Two ERROR clears merged into one word lose the first clear; a read right after a
       clear still shows the flag.
     - medium
     - Clear masks merge by OR. The stale read is the specified outcome.
     - ``framing``
   * - A reset of the sending side during a transfer changes the held data while the
       other side captures it.
     - medium
     - The crossings' holding registers have no reset and load only at a new word.
     - ``reset_sweep`` (each reset in each cycle of a transfer)
   * - With the gate closed, a result beat held by ``r_tready`` low is sent twice.
     - medium
     - The enable covers the result register and FIFO.
     - ``random`` (long back-pressure)
   * - During ``rst_n`` APB reads return the old status.
     - low
     - Specified as the outcome.
     - ``core_reset``
   * - ``apb_pready`` staying high into the next setup phase would skip the load.
     - low
     - ``apb_pready`` is the registered value of ``apb_psel`` and not ``apb_pready``.
     - ``registers``

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix or outcome
     - Covered by
   * - A new vector in buffer 0 loads descriptor 0 while the previous matrix of buffer 0
       still streams its last block, cutting that matrix at the new LENGTH.
     - high
     - A buffer is released only at its matrix's last column beat, after which nothing
       reads its descriptor.
     - ``registers`` (LENGTH changed for a vector queued into the same buffer)
   * - After a reset of one domain alone, APB reads stale or cleared status indefinitely.
     - medium
     - The core sends its status once after each configuration word, and after ``rst_n``
       it reports that it holds no configuration, which starts a replay and a new status
       word. Until the first word after ``presetn``, STATUS.VALID is 0.
     - ``core_reset``, ``apb_reset``
   * - The first APB access after ``presetn`` falls in the synchronized reset and hangs or
       returns wrong data.
     - medium
     - Read data loads in any cycle with ``apb_psel`` high and ``apb_pready`` low, and
       ``apb_pready`` follows one cycle later.
     - ``apb_reset`` (read of a non-zero register and an unmapped address in the first
       cycle after the reset)

Review of the non-finite flags (release 1.2)
--------------------------------------------

The plan of the non-finite flags was reviewed once against the released specification and the
sign-off command's notes on ECOs, before the RTL patch. The specification and interface pages
were then written with the change and read once more, by a reviewer who had only the
requirements, those pages and the change as asked, and who worked the cases below through
them. Bench runs are those of the patched testbench; unit benches are those of the patched
unit benches (``make nonfinite-src``, then ``tests/run_units.sh`` in the patched copy).

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix or outcome
     - Covered by
   * - A new flop hung on the nearest ``clk`` leaf can land behind the root gate. With the
       engine idle and the gate closed, a clear of ``R_NONFINITE`` then never reaches the
       flag, since the configuration capture lasts one edge.
     - high
     - Each new flop takes the branch of its RTL register: ungated ``clk`` for the flags and
       the status holding register, the gated branch for the stores in gated units, ``pclk``
       for the register file and the configuration holding register.
     - ``nonfinite_idle_clear``; equivalence of the ECO's netlist with the patched RTL; own
       ``clock-latency``, which prints each new flop's branch
   * - Widening the flags at bit 0 would move every other field of both crossing words, and a
       register file that takes ``CONFIGURED`` as the word's top bit would take
       ``R_NONFINITE`` instead, resend the configuration after every status word and never
       let the gate close.
     - medium
     - The new bits go above the released fields (status 31:30, configuration 75:74), and
       the register file takes every field by a named position.
     - Equivalence of the ECO's netlist; ``[frozen]`` except list limited to the change's
       cells; ``nonfinite_close_bound``; own ``power-idle``
   * - Vector n is finite and vector n+1, loading while matrix n streams, holds an infinity.
       A flag set at quantization would rise during matrix n, be cleared by the runtime as
       matrix n's, and read 0 after matrix n+1.
     - medium
     - Each vector's bit passes to its matrix at the last column beat, the result side keeps
       one bit per matrix in matrix order, and both reach ``ERROR`` with the matrix's finish.
     - ``nonfinite_in_flight`` (also with a NaN weight in matrix n+1); unit bench
       ``control_top``
   * - ``[frozen]`` placement fails on the gates that the ECO sweeps, and its clock-tree item
       holds cells and sinks but not wires, so a rerouted leaf can move other sinks' latency
       unseen.
     - medium
     - The ECO writes out its added, removed and resized cells, and each configuration's
       ``except`` list is generated from them. The own clock check compares every released
       sink's latency at SS and FF with the released sign-off. Since run 16 the ECO grafts
       each new flop onto its leaf by a stub, and the leaf keeps its released wire.
     - ``[frozen]`` of ``nqg-nonfinite`` and ``nqg_1200-nonfinite`` (runs 15 and 17); own
       ``clock-latency``, which found released sinks moved by up to 7.8 ps in run 15 and, after
       the three attempts of run 16, by up to 2.7 ps at SS and 1.5 ps at FF in run 17, against
       its 2 ps limit (an open item), and ``clock-latency-fails``
   * - Scan flops have only QN, so an odd number of flops added to a chain inverts it, and
       one more flop on the longest chain lengthens every load.
     - low
     - New flops join chains of their own clock in pairs, on chains shorter than the longest;
       the new lengths are in the integration notes.
     - Own ``scan-shift`` on both ECO netlists; the stage's chain record
   * - Buffer 0 is taken by vector n+2, which holds an infinity, while matrix n, which used
       buffer 0, waits for ``r_tready``. A bit kept per buffer and read at matrix n's finish
       would raise ``X_NONFINITE`` on matrix n.
     - high
     - As above: the bit passes to the matrix at its last column beat, before the buffer can
       take a new vector. The interface states the set, clear and hand-over points.
     - Unit bench ``control_engine_control`` (a buffer reloaded before its matrix finishes,
       three matrices waiting); ``nonfinite_in_flight``
   * - Matrix n's last beat waits for ``r_tready`` while a NaN beat of matrix n+1 enters the
       result FIFO. One running bit would raise ``R_NONFINITE`` on matrix n and lose it for
       n+1.
     - high
     - The result side keeps up to three bits in matrix order (the most that the FIFO's
       credits allow between a matrix's last produced beat and its finish).
     - ``nonfinite_backpressure``; unit bench ``gemv`` (a non-finite beat in the cycle of the
       previous matrix's finish); assertions on both stores in every run
   * - The runtime clears after matrix n while matrix n+1 is short enough to finish before
       the clear reaches the core. The clear then wipes matrix n+1's flags, or the status word
       with n+1's count still carries n's.
     - high
     - No change to the clear: it follows the rules of the four framing flags, as the change
       asks. The interface gives the clear's latency (13 ``pclk`` periods and 12 ``clk``
       cycles) and tells the runtime to clear only where no other matrix can finish first.
     - ``nonfinite_in_flight`` (clears where matrix n+1 is long enough);
       ``nonfinite_clear_event`` (finishes at every offset from -8 to 80 cycles around a
       clear)
   * - After ``rst_n`` in mid-matrix, a non-finite bit left from the lost matrix would flag
       the first clean matrix.
     - medium
     - ``rst_n`` clears every vector's and matrix's non-finite bit; the reset table says so.
     - ``nonfinite_resets``
   * - Software for releases 1.0 and 1.1 that takes any nonzero ``ERROR`` as a framing error
       now sees bits 5:4.
     - medium
     - No enable bit is added, since the change keeps every other register as released. The
       interface tells such software to mask bits 5:4.
     - Interface, section Non-finite flags
   * - The list of causes of ``R_NONFINITE`` alone left out r = +inf or NaN from the norm
       (all-zero x with ``EPSILON`` = 0, a negative ``EPSILON``) and FP32 overflows.
     - low
     - The interface lists every cause.
     - ``specials`` (both cases raise bit 5 alone)
   * - Which new status and configuration bit carries which flag was not stated, so swapped
       clear bits would pass every test that clears 0x30.
     - low
     - Bit 30 and bit 74 carry ``X_NONFINITE``, bit 31 and bit 75 ``R_NONFINITE``.
     - ``nonfinite_idle_clear`` (each flag cleared alone)

Checked and found sound: the flag rule for a clear and an event in one cycle, ``presetn``
alone, a back-pressured last beat counted once, at most three status transfers before the
gate closes after a flagged matrix, an infinity in the first and the last block at d = 4096,
and the widths of both words.

Two weaknesses of the released design were found while the change was worked, and are left as
they are: the assertion ``matrices_open_bounded`` fails when four matrices of d = 32 and M = 32
are queued behind a held ``r_tready`` (the count wraps, with no functional effect seen, because
``gemv_busy`` keeps the gate open; revision 2 widens the count, finding 31), and the unit bench
script counted a bench that did not build as passed (mended).

Review of the 1.2 GHz speed grade
---------------------------------

The grade runs the same RTL at 833 ps on the same outline and pins, with the port budgets kept in
ps. Its cases were worked from the requirements and the grade's description alone.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix or outcome
     - Covered by
   * - The insertion limit at 833 ps is 333 ps and the 1.1 GHz tree was stated at about 318
       ps without derates, which leaves 15 ps. With the derate it reads 334 ps. The
       definition did not say per clock, which mode, or whether clock gates count as pins.
     - medium
     - The specification defines insertion as the largest late latency at SS without
       derates at any register or SRAM clock pin, per clock, in functional mode, with the
       clock pin driven as sign-off drives it. Clock gates are no sinks. Measured that way
       the 1.1 GHz tree has 350.4 ps and fails 333 ps, so the grade builds its own tree.
       The tree builder took the SLVT buffer family for it (insertion 253.7 ps, skew 22.3 ps).
     - Own check ``core-clocks`` on each grade, runs 10 and 13
   * - A port path into the root gate's enable would start at the mean arrival plus 500 ps
       and end at the gate's clock pin near the root, short by 54 to 69 ps.
     - medium
     - No change. The gate's enable is a register on the free clock (``clock_on``), so
       every port path ends at a register whose clock arrives with the others. The gate
       takes only that register's output.
     - Sign-off slack and clocks, run 10
   * - Port budgets stay in ps, so the whole 76 ps cut falls inside the block. An input with
       500 ps outside keeps about 217 ps, and ``r_tready`` through 11 levels misses by 55 ps
       on the 1.1 GHz layout. The port-register window of 5% or 30 ps was ambiguous.
     - medium
     - No RTL change. Repair at 833 ps closed the ``r_tready`` cone. The window is the
       larger of the two, as sign-off reads it (41.7 ps at 833 ps); the port registers lie
       within 8.2 ps of the mean.
     - Sign-off slack and clocks, run 10
   * - The stated 91 ps miss of the FP32 product at 833 ps cannot come from a single-cycle
       path that closed with +20.5 ps at 909 ps.
     - medium
     - The figure came from the project's own timing script, which reads up to 51 ps
       pessimistic on that cone against sign-off. Sign-off's slack check on the 1.1 GHz
       layout at 833 ps reads -49.7 ps there and -55.5 ps at worst. The closure plan uses
       sign-off's figures only.
     - Sign-off slack on the 1.1 GHz layout at 833 ps, run 09
   * - The fixed core leaves headroom only if the grade's netlist starts near 53%; every 10%
       more cell area adds about 3.7 points.
     - low
     - The grade's netlist starts at 53.6% and ends at 60.4% after the tree and repair,
       against 70%. The floorplan check holds the fixed outline instead of 53%.
     - Floorplan check and own ``core-clocks``, run 10
   * - Scaling the gate's close bound of 220 cycles by 909 / 833 gives 241 cycles, not the
       237 first stated, and only the ``pclk`` part of the bound grows.
     - medium
     - The bound is derived as 18 ``pclk`` periods and 22 ``clk`` cycles. Both ends fall on
       ``clk`` edges, so it is 220 cycles at 909 ps and 238 at 833 ps.
     - Probe runs of the testbench at both periods, run 12
   * - Crossings bounded to one core period: a clock group between ``clk`` and ``pclk``
       would drop the bound, and an input delay on a reset pin would count against it.
     - low
     - No clock groups are set, the bound is ``set_max_delay -ignore_clock_latency`` with
       ``set_false_path -hold``, and the reset pins' input delay is 0. The worst crossing in
       func keeps 555 ps of the 833 ps.
     - Sign-off sdc, constrained and slack, run 10
   * - Power rises with the clock, so the block's share of the 3% IR limit shrinks the top's.
     - high
     - The block's own drop at the grade's power is measured and the integration notes give
       the share left to the top.
     - Sign-off ir, run 10; integration notes
   * - A Vt swap on a launching flop of a short path can cost up to 11 ps of hold at FF.
     - low
     - The ECO keeps flops and the clock network as they are, swaps only where hold at FF
       does not get worse, and sign-off times the ECO database at FF.
     - Sign-off slack of ``nqg_1200-eco``, run 11

Review of revision 2 (release 2.0)
----------------------------------

The plan of revision 2 (the non-finite flags folded into the RTL, the open-matrix counter, and
standard-cell power at full load 15% lower) was reviewed once against the requirements and the
rest of the plan, which gave findings 20 to 23. The specification's power section, written
from release 1.2's power breakdown (*18 Power of release 1.2 at full load*), was then read by
a reviewer who had only the requirements, the plan and the specification, and who worked the
cases of findings 24 to 31 through them before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix or outcome
     - Covered by
   * - 20
     - Matrix A streams with the root gate open and vector B ends with a bad ``a_tlast``. A
       one-cycle error register under a closed leaf gate stays 1, the ``ERROR`` logic counts
       a new event in every cycle, and a write of 1 never clears the flag.
     - high
     - Every leaf gate is transparent, stated by an assertion in each gated module; the
       front end's error strobes stay on the root branch, where the root gate's
       qualification counts them once.
     - Directed ``error_under_gate`` and ``events_from_gated_banks``; the transparency
       assertions in every bench run
   * - 21
     - The fold changes the locked testbench, so a landing without the fold, a later edit of a
       locked file, or a 1.x release rebuilt beside the new lock fails the lock check.
     - medium
     - The fold is the revision's first commit; new tests go into new files (the directed
       bench); a 1.x release is rebuilt from its own commit and compared by final DEF and
       view sums.
     - CI's lock check; the rebuild of release 1.2 in the release notes
   * - 22
     - Goals of 22.9 and 25.0 mW would pass a cut of 14.9%.
     - low
     - Goals of 22.8 and 24.9 mW, rounded down, from the same workload window.
     - The goals of ``nqg-eco`` and ``nqg_1200-eco`` in their whole runs
   * - 23
     - A mutant that only holds a gate open changes no port and no bench catches it.
     - low
     - Each enable is formed in a module of its own; exact enables carry an assertion that
       the gate opens only when its bank loads; the own check ``gate-activity`` compares each
       gate's open rate with its bank's changes; the testbench with checkers bound to every
       clock gate (``tests/bench/gate_rules.sv``) runs as the sign-off configurations' extra
       bench, so that a gate held open, closed in reset or opened for a load that no beat made
       stops a run.
     - The mutant draw over the revision's RTL (26 of 30 caught with the extra bench, run 22);
       ``gate-activity-fails``; ``make gate-rules-fails``
   * - 24
     - One gate below the root gate for the result FIFO and the output data would put two
       gate levels (76 to 121 ps at SS) in front of the result port's registers, out of about
       196 ps of their budget at 833 ps.
     - medium
     - The output data registers (``r_tdata``, the spare entry) take a gate of their own fed
       from ``clk``, as the skid buffers' gates are; the FIFO entries keep theirs on ``gclk``.
     - Sign-off's port budgets and port-register skew at both grades
   * - 25
     - The staging-row, quantizer and skid-buffer gates of release 1.0 are load enables: at
       the first x beat only row (0,0) opens, and rows (0,1) to (0,7) would take new data on
       an ungated edge.
     - medium
     - The staging rows and the quantizer's registers take explicit load enables. The skid
       buffers' slots cannot, because every data input meets a register with no logic in
       front of it; they hold stream data alone, and their assertions state that each gate
       opens only when its slot loads.
     - Transparency and exactness assertions in ``activation_ingress``, ``block_quantizer``
       and ``skid_buffer``, each seen to fail on the release 1.0 data path and on a gate tied
       open
   * - 26
     - The square sum's stages load every cycle under valid bits, and their inputs move while
       the rows fill, so an enable from the valid bits is not transparent in the first cycles
       of a vector.
     - medium
     - The enable is the ingress's busy term and nine edges after it, not exact; transparency
       assertions on every stage and on the adder's and converter's inputs.
     - The square-sum assertions in every bench run, seen to fail with a settle count of 8
   * - 27
     - Downsizing by activity reaches the clock tree first, and a BUFx12f cut to BUFx4 adds
       37 to 61 ps, most of the skew limit at 833 ps.
     - medium
     - The ECO never resizes clock-tree cells or clock gates.
     - Own ``core-clocks`` on both ECO databases; sign-off's clock and slack checks
   * - 28
     - A gate open in reset, or in shift, breaks an assertion that it opens only when its bank
       loads, and transparency does not hold in shift.
     - low
     - Both assertions are off in reset and in shift.
     - Every bench run and the reset sweeps
   * - 29
     - An enable register clocked below its own gate never reopens it, so a second vector
       would wait for r forever.
     - low
     - An enable register runs on its gate's parent branch.
     - Unit bench of the norm unit with several vectors; the testbench's random runs
   * - 30
     - The table's load rates for the partials, row scales and slots, its count of held flops
       and its tree share were wrong.
     - low
     - Rates of 1 in 16, 1 in 513 and 2 in 16, 3,901 flops with the descriptor, and the tree
       share stated as half of each sink's 0.43 uW.
     - The whole runs' power checks and ``gate-activity``
   * - 31
     - The plan asked for the width of the open-matrix counter to be derived in the
       specification, and it was not.
     - low
     - At most four matrices are open (section Open matrices); the counter is three bits.
     - Directed ``open_matrices``, which fails on release 1.2's RTL

Review of the repairs (release 2.1)
-----------------------------------

Release 2.1 repairs release 2.0 in four places: a vector starts when the port accepts its first
beat and takes its descriptor there, the activation prefetch fetches the next matrix's first block
ahead instead of flushing, the stream ports close from the reset synchronizer's output ahead of
their logic's reset (and ``apb_pready`` ahead of the APB registers'), and the clock-gate simulation
model holds its enable in a latch. The change was reviewed twice against the requirements alone by
working concrete cases through it. The first round was made on a draft in which the core held a
waiting configuration word off while a first beat could be accepted; the design then took the
descriptor at the acceptance instead, so that no word waits, and the second round was made on that
design. The rows below are the cases that found a fault or a condition, with what the RTL does.
Cases found sound in both rounds are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix or finding
     - Covered by
   * - The last beat of a vector is accepted in cycle t and the next vector's first beat is
       offered in t+1. If ``a_tready`` for t+1 is decided from the framing state at the start of
       t, the first beat passes with no check of ENABLE, the buffer or the front end.
     - high
     - The port's next framing state includes the handshake of cycle t, so the first beat in t+1
       meets every start condition.
     - ``disabled_vector_waits`` (the next vector offered in the cycle after the last beat)
   * - The vector's descriptor is overwritten by the next vector's acceptance while the norm unit
       still computes with its length and epsilon (d = 4096 then d = 1024).
     - medium
     - The norm unit takes d / 32 and epsilon into its own registers when it accepts the square
       sum, and the next first beat can be accepted only after that, so the bank may change.
     - Reading of ``norm_unit``; no test of its own
   * - A late vector into a freed buffer: the prefetch, parked on that buffer, reads the old
       vector's block 0 while the buffer's stored-block count still shows it stored.
     - medium
     - A buffer is marked loaded, and its stored-block count cleared, at the same edge, when the
       vector's first beat leaves the skid buffer; the prefetch reads only a loaded buffer, and the
       mark falls at the matrix's last column beat.
     - Assertion ``fetch_ahead_at_last_column``; ``back_to_back_weights``; no test of a vector
       that arrives late into a freed buffer
   * - rst_n: if the skid buffers, the port's framing counter or the descriptor bank's gate took the
       synchronizer's reset, a beat would transfer into logic in reset one stage earlier.
     - medium
     - Only the ready and valid registers of the ports take the synchronizer's output; the logic
       behind them takes the datapath reset.
     - ``ports_shut_in_reset``
   * - A configuration word captured in the cycle in which the first beat is accepted: the bank
       takes the old copy at the edge at which the copy loads, so it depends on hold from the core
       copy into the bank, whose clock comes later through its leaf gate.
     - low
     - Timed by sign-off's hold check at FF in both modes.
     - Sign-off slack at both grades; ``apb_reset_word_sweep``
   * - A skid buffer that passed a beat straight through when empty would load the control's
       descriptors at the same edge as the bank, from the previous vector.
     - low
     - The skid buffers' outputs are registered; a beat leaves a cycle after it is accepted at the
       earliest.
     - Assertion ``first_beat_framed``
   * - A parked prefetch counted as open work would keep the root gate open between layers.
     - low
     - Only a read in flight counts as the prefetch's activity.
     - Own ``power-idle``; ``disabled_vector_waits`` (the root gate closes)
   * - Programmed d = 32 and M = 16 would need the next vector's first block within 3 cycles of its
       buffer freeing.
     - low
     - Not reachable: ``ROWS_TOTAL`` is at least 32, and a write of 16 completes with
       ``apb_pslverr``. At M = 32 the front end's latency leaves 19 cycles.
     - ``back_to_back_weights`` (34 cycles a matrix at d = 32)
   * - Draft only: holding a waiting word off at the core side delays every clear and every gate
       close by up to three ``clk`` cycles, which the interface's latencies do not include.
     - medium
     - The final design holds no word off: the port closes to first beats for one cycle after a
       capture instead, and the descriptor is taken at the acceptance.
     - Unit bench ``control_top`` (the clear's latency with a word in flight, and ``STATUS`` after
       the resets)

Found sound: configuration words captured in each cycle from three before to four after an
acceptance, with the root gate open and closed; ENABLE = 0 written while a vector loads; d = 1024
and M = 1024 across a matrix boundary (32,832 cycles a matrix); a late vector whose matrix's weights
wait; ``rst_n`` and ``presetn`` alone and together, and an access or beat in the first cycle after
each; APB accesses around ``presetn``; the counters at d = 4096 and M = 65504; and the latch model.

Weaknesses that the review left and that stay: a reset in mid-vector leaves the source out of step
until it restarts at a boundary, as the interface says; software cannot tell from which vector a
word applies, and separate writes of ``LENGTH`` and ``ROWS_TOTAL`` with ENABLE = 1 can give one
vector a new length and an old row count, each from one whole word, so the interface asks for
ENABLE = 0 while several settings change.
