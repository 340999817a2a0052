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
