Specification of the nqg engine
===============================

The nqg engine takes an activation vector x, normalizes it by its root mean square,
quantizes it to MXFP8 and multiplies it by a weight matrix that streams in from one
HBM3E pseudo-channel. It is one flat block in ASAP7 with five SRAMs, clocked at
1.1 GHz (909 ps). The accelerator places 128 of them, one per pseudo-channel. A second
speed grade of the same RTL, outline and pins runs at 1.2 GHz (833 ps), for a channel at
9.6 Gb/s per pin, and meets every target of this specification at that period with the
port budgets kept in ps.

For each vector the engine computes, for every matrix row i,

.. math::

   y_i = \mathrm{bf16}\Big( \big(\textstyle\sum_b s_b \sum_{c \in b} w_{ic}\, q_c\big)
         \times \big(r \times g_i\big) \Big), \qquad
   r = 1 / \sqrt{\textstyle\sum_c x_c^2 / d + \varepsilon}

where q is the MXFP8 form of x with block scales s, w the E4M3 weights (with the norm
gain folded in), g the BF16 row scales and d the vector length. The exact order of every
rounding is given in `Arithmetic`_. The ports and registers are specified in the
interface specification (*Interface of the nqg engine*).

Operation
---------

You program ``LENGTH`` (d), ``ROWS_TOTAL`` (M), ``EPSILON`` and ``TAG`` over APB and set
``CONTROL.ENABLE``. You then send x on the activation stream and the matrix on the
weight stream, in either order and at any overlap. Results leave on the result stream,
four rows a beat, strip by strip.

Vectors and matrices pair in order: the n-th matrix is multiplied by the n-th vector.
Two vectors can be held at once, one in each activation buffer, so vector n+1 loads while
matrix n streams. Weights of matrix n can start as soon as its vector's first block is
quantized; the engine stalls the weight stream whenever the column that is next needs a
block that is not yet stored, and the weight skid buffer can still take two beats at the port.

Each vector takes a descriptor (``LENGTH``, ``ROWS_TOTAL``, ``EPSILON``, ``TAG``) from
the core's copy of the registers at its first x beat. Every unit that works on that
vector and its matrix uses this descriptor, so a register write applies from the first
vector whose first beat is accepted after the write has reached the core. ``STATUS.TAG``
shows the tag of the last vector that started.

Strips
~~~~~~

The matrix is cut into strips of ``ROWS`` rows. ``ROWS`` is 16 in this implementation.
The first synthesis gave 58,830 cells at ``ROWS`` = 32 and 49,931 at 16 (both with every
register kept), and 16 is the value nearest the planned 50,000. A strip is a header of
``ROWS``/16 beats of BF16 row scales, then d/(32/``ROWS``) column beats. A 1024 x 1024
matrix is 64 strips of 1 + 512 beats, 32,832 beats in all (32 strips of 2 + 1024 at
``ROWS`` = 32).

=============== ======================================================================
beat            content
=============== ======================================================================
header beat h   row scale of row 16h+i of the strip in bits 16i+15:16i
column beat k   byte j holds the weight of row j mod ``ROWS``, column k x (32/``ROWS``) + j div ``ROWS``
=============== ======================================================================

Rows of a strip accumulate in lanes, one lane a row. At the end of each 32-column block
every lane hands its exact block sum to the block-sum bank, and a serial FP32 pipeline
takes one row a cycle from the bank, scales it and adds it to the row's partial. On the
last block of a strip each row continues through the finish stages and is rounded to
BF16.

Rates and latency
~~~~~~~~~~~~~~~~~

=================================================== =========================================
item                                                value
=================================================== =========================================
weight beats                                        1 a cycle, 32 weights
1024 x 1024 matrix, x loaded, no back-pressure      32,832 cycles, first to last weight beat
activation beats                                    1 a cycle, 4 elements; the first vector into
                                                    an idle engine takes one cycle more, and a
                                                    vector sent straight after another ends at
                                                    most 13 cycles later
first result beat of a strip                        at most 16 cycles after its last weight beat
inverse square root                                 at most 40 cycles after the last x beat; a
                                                    strip's last column beat that waits for r
                                                    is accepted at most 41 cycles after the
                                                    last x beat
=================================================== =========================================

The result latency is counted from the cycle in which the strip's last column beat is
accepted on the pins (cycle L) to the first cycle in which ``r_tvalid`` is high with that
strip's first beat, with ``r_tready`` high and the result FIFO empty. The stages are:

======= ==================================================================
cycle   stage
======= ==================================================================
L+1     north-edge register (weight skid buffer)
L+2     lane input register, broadcast register
L+3     product and alignment
L+4     block accumulate; the block-sum bank loads with it
L+5     row 0 leaves the bank with its block scale, row scale and r
L+6/7   block sum to FP32 with the block scale
L+8/9   FP32 add into the partial
L+10/11 partial x (r x row scale)
L+12    BF16 rounding into the result register of row 0
L+15    row 3 completes the first result beat; ``r_tvalid`` rises
======= ==================================================================

The engine holds ``w_tready`` low at the port ahead of a strip's last column beat until the
r of its vector is known, so that this latency holds when x arrives late. The root gate
stays open while a matrix is open, so no wake-up cycle falls inside the budget.

Arithmetic
----------

Formats
~~~~~~~

========= ====================================================================
format    meaning
========= ====================================================================
BF16      sign, 8-bit exponent (bias 127), 7-bit fraction
FP32      IEEE 754 binary32
E4M3      OCP FP8: sign, 4-bit exponent (bias 7), 3-bit fraction; no infinity;
          codes 0x7F and 0xFF are NaN; largest magnitude 448 (0x7E)
E8M0      OCP MX scale: 2^(s-127); 0xFF is NaN
========= ====================================================================

Every FP32 operation in the engine rounds to nearest, ties to even, with these rules.

- A subnormal input is read as zero of the same sign.
- A result whose magnitude, rounded to 24 significant bits with an unbounded exponent, is
  below 2^-126 becomes zero with the sign of the exact result.
- An overflow becomes infinity of the result's sign.
- Any NaN result is the canonical NaN 0x7FC00000. NaN inputs give NaN.
- Infinity minus infinity and zero times infinity give NaN.
- An exact zero sum is +0, except (-0) + (-0) = -0.

A BF16 input (x, row scales) is widened to FP32 by appending 16 zero bits, and a
subnormal BF16 is read as zero of the same sign.

Block quantization of x
~~~~~~~~~~~~~~~~~~~~~~~

x is cut into blocks of 32 elements, element 32b+k in block b. For element k let e_k be
its exponent field and f_k its fraction.

1. An element with e = 0 (zero or subnormal) counts as zero. An element with e = 255
   (infinity or NaN) is non-finite.
2. E_max is the largest e over the block's elements with 1 <= e <= 254, or 0 if there is
   none.
3. The block scale is s = 0xFF if the block holds a non-finite element, else
   s = max(E_max - 8, 0).
4. A zero element becomes E4M3 zero with its sign (0x00 or 0x80).
5. A normal element has the significand m = 128 + f (eight bits) and the scaled exponent
   k = e - s, which is at most 8. It becomes the E4M3 value nearest to
   (m / 128) x 2^k, ties to even:

   - k >= -6: three fraction bits, rounded from f; a carry out of the fraction adds one
     to k. If k then exceeds 8, or equals 8 with fraction 7, the element saturates to
     magnitude 448 (exponent field 15, fraction 6). The exponent field is k + 7.
   - k <= -7: a subnormal, m x 2^(k+2) rounded to an integer between 0 and 8; 8 is the
     code of the smallest normal (exponent field 1, fraction 0).

6. The elements of a block with s = 0xFF are not specified; that block turns every row
   of its matrix into NaN (see below).

An all-zero block therefore has s = 0 and zero elements.

Square sum
~~~~~~~~~~

For each block with a finite scale, every normal element adds the term
floor(m^2 x 2^27 / 2^(2 (E_max - e))) to the 48-bit unsigned block sum B. Zero elements
add nothing. The terms are truncated, never rounded, so B does not depend on the order.
B is at most 32 x 255^2 x 2^27 < 2^48. The block's value is B x 2^(2 E_max - 295).

The block value is converted to FP32 in one rounding and added to the vector's FP32
sum, which starts at +0, in block order. A block with s = 0xFF makes the sum NaN.

Norm
~~~~

Once the last block is in, the norm unit computes, each step one FP32 rounding:

1. q = sum / d, with d exact in FP32.
2. t = q + epsilon.
3. r = 1 / sqrt(t), correctly rounded. t = NaN or t < 0 gives NaN, t = +-0 gives +inf,
   t = +inf gives +0. A tie cannot occur, so the result is the FP32 value nearest to the
   exact root.

Block products
~~~~~~~~~~~~~~

An E4M3 value with exponent field e and fraction f has the integer significand
M = f if e = 0, else 8 + f, and the exponent E' = max(e, 1). Its value is
M x 2^(E' - 10). The product of a weight and an activation element is the signed
integer (M_w x M_a) << (E'_w + E'_a - 2) in units of 2^-18, at most 36 bits.

Each lane adds its 32 products of a block exactly in a 42-bit two's complement sum A.
A weight code 0x7F or 0xFF sets the lane's NaN flag for that block.

Row accumulation
~~~~~~~~~~~~~~~~

At the end of block b the row's block value c = A x 2^(s_b - 145) is converted to FP32
in one rounding. c is NaN if s_b = 0xFF or the NaN flag is set, and +0 if A = 0.
The row's partial starts at +0 for each strip, and p = p + c is rounded once per block.

Row finish
~~~~~~~~~~

On the strip's last block, with g the row scale widened to FP32:

1. factor = r x g, rounded to FP32.
2. y = p x factor, rounded to FP32.
3. The result is y rounded to BF16, ties to even; a NaN gives 0x7FC0 and an overflow
   gives infinity.

Special values at a glance
~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================== ============================================================
input                                result
==================================== ============================================================
zero or subnormal element of x       zero; adds nothing to the square sum
infinity or NaN in x                 block scale 0xFF, sum NaN, r NaN: every result of the vector is NaN;
                                     from release 1.2 X_NONFINITE and R_NONFINITE with the matrix's finish
all-zero x                           sum +0, q +0, t = epsilon; with epsilon = 0, r = +inf
element above 448 x 2^s              saturates to 448 (only through rounding of the block's largest)
NaN weight (0x7F, 0xFF)              that row's result is NaN; from release 1.2 R_NONFINITE
NaN or infinity row scale            follows the FP32 rules (infinity x 0 is NaN)
subnormal row scale or epsilon       read as zero
==================================== ============================================================

Memories
--------

================== ======================= ======================================================
store              macros                  content and address
================== ======================= ======================================================
activation buffer  two ``fakeram_256x64``  element j in word j/8 (bits 8(j mod 8)+7 : 8(j mod 8)),
0 and 1            each                    word w in macro w mod 2 at address w/2
block scales       one ``fakeram7_256x32`` scale of block b of buffer u at address 128u + b, bits 7:0
================== ======================= ======================================================

The macros are single-ported and sit behind the wrappers ``sram_256x64`` and
``sram_256x32``. The GEMV reads a block as two pairs (addresses 2b and 2b+1 of both
macros of its buffer) and its scale. Reads are granted at once; a write to a macro that
is being read in the same cycle waits in the quantizer's output register. Reads take at
most four cycles in every 32 per buffer, so writes cannot starve, and reads never wait.

A buffer is released in two steps. Its element words and scales go back to the front end
when the matrix's last column beat has been accepted, since every later stage carries
what it needs with the data. Its r is released when the matrix's last row has left the
block-sum bank. A new r waits in the norm unit's output register until then.

Clocks and resets
-----------------

============ ========= =============================================================
clock        period    use
============ ========= =============================================================
``clk``      909 ps    core; 833 ps in grade 1200; 10 ns in scan shift
``pclk``     10 ns     APB; asynchronous to ``clk``
============ ========= =============================================================

``clk`` reaches a root clock gate that drives all of the datapath. The ungated branch
holds the stream skid buffers, the reset synchronizer, the core half of both crossings,
the core copy of the configuration and the gate's enable register. The gate is open
while the synchronized core reset is asserted, while a crossing is busy or the status
differs from the last value sent, while any skid buffer, pipeline stage or FIFO holds
data, and while a vector or matrix is open. The enable register resets to open. During
shift ``scan_en`` holds every clock gate open. The datapath accepts a beat from a skid
buffer only in a cycle in which the gate passes the next edge. The skid buffers sit on the
ungated branch, so ``a_tready`` and ``w_tready`` can accept a beat while the gate is closed,
and the beat then holds the gate open.

The enable register samples these conditions at every ``clk`` edge, and the gate's latch
passes an edge only when the register was 1 before it. The gate therefore passes exactly one
more edge after the last cycle in which a condition holds, and no edge after that until a
condition holds again. A beat at an idle port reaches the gated logic on the second edge
after it is accepted.

The crossings set how long after the traffic the gate closes. One transfer takes at most 6
``pclk`` periods and 6 ``clk`` cycles from one load to the next, two round trips through the
two-flop synchronizers. After the last beat on any stream port or the last APB write, at most
three status transfers follow one another. The first can start as late as the third ``clk``
edge after the write, where the core captures a configuration word that was in flight, and the
other two answer that word and the word that carries the last write (after traffic, the
finished count and then ``BUSY`` falling). With the streams empty the gated clock therefore
stops within 18 ``pclk`` periods and 22 ``clk`` cycles of the last stream beat or APB write.
The same holds after a core reset, counted from the first ``clk`` edge that samples ``rst_n``
high. There the two synchronizers of the reset and of the status acknowledge take 4 cycles,
and three status transfers follow. With ``pclk`` at 100 MHz the counts are:

=========================================== ================ ================
``clk`` cycles                              1.1 GHz block    1.2 GHz grade
                                            (``clk`` 909 ps) (``clk`` 833 ps)
=========================================== ================ ================
one transfer                                72               78
gate stops after the last beat or APB write 220              238
gate stops after the end of a core reset    220              238
=========================================== ================ ================

In probe runs of the testbench at 909 ps and 833 ps, recorded in *12 Cycle counts from pclk time at 909 ps and 833 ps*,
the gated clock stopped at most 168 and 195 cycles after a beat or write and 204 and 222 cycles
after a core reset.

Assertions in the RTL hold the gate to this rule in every simulation of the design: the gate
passes an edge exactly when its enable register was set before it, and the register is set
after every cycle in which a condition holds and clear after every cycle in which none does.
The testbench cannot check the gate itself, because the gated clock is not seen at the ports.

The clock tree is held to three limits that the project's own check measures on the final
layout. Insertion delay is the largest latency at SS, without derates, at any register or
SRAM clock pin, with the clock pin driven as sign-off drives it (``BUFx2_ASAP7_75t_R``). The
latency is the late arrival of the pin's active edge, timed with sign-off's parasitics. Skew
is the largest of these latencies less the smallest. The check compares its arrivals pin by
pin with sign-off's, with the constraints' derates, and adds the largest difference to both
figures. It never subtracts it.

Skew is at most 10% of the period. Insertion delay is at most 40% of the period, because the
5% derate on the launch and capture paths costs about a tenth of it and the timing budget
leaves about 36 ps for that. At 909 ps (1.1 GHz) the limits are 363.6 ps and 90.9 ps, and at
833 ps (1.2 GHz) they are 333.2 ps and 83.3 ps. Core utilization after the tree and repair is
at most 70%, which leaves room for hold buffers and routing.

Both resets are asynchronous at the pin and are synchronized by two flip-flops; every
register resets synchronously.

============ ========================================= =====================================
reset        minimum length                            clears
============ ========================================= =====================================
``rst_n``    64 ``clk`` cycles and 4 ``pclk`` cycles   the core: buffers, descriptors, streams,
                                                       error flags, counts, configuration copy,
                                                       and from release 1.2 the non-finite bits
``presetn``  4 ``pclk`` cycles and 64 ``clk`` cycles   the APB registers
============ ========================================= =====================================

While a domain is in reset its ports accept nothing. ``rst_n`` reaches the logic by the third
rising edge of ``clk`` after the pin falls, and from then on ``a_tready``, ``w_tready`` and
``r_tvalid`` are low, so no beat transfers at the fourth edge or later; beats that transfer
before it are lost. ``presetn`` reaches the APB registers by the third rising edge of ``pclk``
after the pin falls, and from then on ``apb_pready`` is low, so no access completes at the
fourth edge or later.

The configuration crosses from ``pclk`` to ``clk`` as one word (enable, length, rows,
epsilon, tag and an error-clear mask) by a four-phase request and acknowledge handshake
with held data. The status word crosses back the same way. The holding registers of both
crossings have no reset and load only when a new word starts, so a reset of the sending
side during a transfer cannot change the data while the other side captures it. The APB side sends the
configuration after every register write, after ``presetn`` ends, and whenever a status
word shows that the core holds no configuration. The core sends its status whenever it
differs from the last value sent, and once after each configuration word it receives.
After ``rst_n`` the core holds ``a_tready`` and ``w_tready`` low until a configuration
word has arrived. A vector copies its descriptor from the core's copy in the cycle in which its
first beat is accepted, and the port takes no first beat in the cycle after the copy loads a
word, so each vector takes one word whole and no word waits at the core.

Release 1.2 adds the non-finite flags X_NONFINITE and R_NONFINITE to ``ERROR`` (see the
interface specification, section Non-finite flags). The error flags and the clear mask
grow from four bits to six, and the two new bits go above the fields of releases 1.0 and
1.1: bits 31:30 of the status word and bits 75:74 of the configuration word. Every earlier
field keeps its bit, and the APB side takes each field of the status word by name. The
flags sit on the ungated branch with the framing flags, so that a clear reaches them while
the gate is closed. Each activation buffer keeps a non-finite bit from the quantization of
its vector, which passes to the vector's matrix at the matrix's last column beat, before the
buffer can take a new vector. The result side keeps one bit for each matrix from the beats
that the row tail sends, in matrix order. The two bits of a matrix reach ``ERROR`` with the
event that raises its finished count, the acceptance of its last result beat, so that they
rise in the same status word as the count. Status bit 30 and configuration bit 74 carry
X_NONFINITE, and status bit 31 and configuration bit 75 carry R_NONFINITE. That event is formed once, and the flags take it from there, so they add no load
to ``r_tready``.

Units
-----

================== =========================================================================
unit               function
================== =========================================================================
front_end          activation skid buffer, block staging, quantizer, square sum, norm unit
activation_store   four ``sram_256x64``, read priority, write wait
scale_store        one ``sram_256x32``
gemv               weight skid buffer, header capture, broadcast, lanes, block-sum bank,
                   scale accumulate, partials, row finish, result FIFO and skid buffer
register_file      APB3 registers in the ``pclk`` domain
engine_control     buffer ownership, descriptors, errors, status, root gate enable
================== =========================================================================

Boundaries between units
~~~~~~~~~~~~~~~~~~~~~~~~

All signals below are in the ``clk`` domain. A pulse is high for one cycle of the gated
clock.

``engine_control`` to ``front_end``

=================== ===============================================================================
signal              meaning
=================== ===============================================================================
vector_allow        the port may take the first beat of a new vector in the next cycle: the core
                    holds a configuration, ``ENABLE`` is set, buffer ``vector_buffer`` is free,
                    and no word loads the core copy in this cycle
vector_buffer       the buffer that the next or current vector writes; toggles at vector_done
cfg_length          core copy of ``LENGTH``; the front end's descriptor bank takes it in the cycle
                    in which the port accepts a first beat
cfg_epsilon         core copy of ``EPSILON``; taken likewise
cfg_rows_total      core copy of ``ROWS_TOTAL``; taken likewise
cfg_tag             core copy of ``TAG``; taken likewise
r_release           one pulse per buffer: the matrix's last row has left the bank, r may be replaced
=================== ===============================================================================

``front_end`` to ``engine_control``

=================== ===============================================================================
signal              meaning
=================== ===============================================================================
vector_start        pulse: the vector's first beat has left the skid buffer; the buffer's
                    descriptor loads from the front end's bank in this cycle
vector_length,      the front end's descriptor bank, loaded when the port accepted the vector's
vector_rows_total,  first beat
vector_tag
block_done          pulse: one more block of the current vector is complete in both stores
vector_done         pulse, with the last block_done
a_tlast_early       pulse: ``a_tlast`` on a beat before the last
a_tlast_missing     pulse: no ``a_tlast`` on the last beat
r_valid             per buffer, r holds the value of that buffer's current vector
r_value0, r_value1  r per buffer, stable while r_valid
wake, busy          a beat waits in the skid buffer; the gated logic holds data
=================== ===============================================================================

``engine_control`` to ``gemv``

=================== ===============================================================================
signal              meaning
=================== ===============================================================================
matrix_allow        the vector of the next matrix has started, so its descriptor is valid
matrix_buffer       that vector's buffer; toggles at columns_done
matrix_length       descriptor d of matrix_buffer
matrix_rows_total   descriptor M of matrix_buffer
r_ready             r of matrix_buffer's vector is valid (not the r of an older vector)
fetch_allow,        the buffer ``fetch_buffer`` holds a vector, with its d, its M and its blocks
fetch_length,       complete in the stores (0 to 128), for the activation prefetch
fetch_rows_total,
fetch_blocks_ready
=================== ===============================================================================

``gemv`` to ``engine_control``

=================== ===============================================================================
signal              meaning
=================== ===============================================================================
matrix_start        pulse: first header beat of a matrix accepted
columns_done        pulse: last column beat of the matrix accepted; element words and scales of
                    matrix_buffer are released
tail_done           pulse, with tail_buffer: the matrix's last row has left the block-sum bank
matrix_done         pulse: the matrix's last result beat was accepted on ``r``
fetch_buffer        the buffer that the activation prefetch reads; it moves to the other buffer
                    after the last block of a matrix's last strip, once that matrix is the one
                    being read
w_tlast_early       pulse: ``w_tlast`` on a beat that is not the matrix's last
w_tlast_missing     pulse: no ``w_tlast`` on the matrix's last beat
wake, busy          as for the front end; busy also covers the result FIFO
=================== ===============================================================================

The root gate enable register is in ``engine_control``, and its output ``clock_on`` goes
to both datapath units: a skid buffer hands a beat to the gated logic only in a cycle with
``clock_on`` high.

Floorplan
---------

The outline is about 1.2:1 with the long side north, sized from the first synthesis for 53%
utilization (cells and macros over the core). Weights enter on the north edge in lane
order, each lane's two bytes (i and i+16) side by side above it. The five SRAMs stand in
one row flush on the south edge, the scale SRAM at the west end and each activation pair mirrored about a shared pin channel. Activations
enter on the south-west and results leave on the south-east. APB, clocks, resets and scan are
on the west edge. Signals use M1 to M7; M8 and M9 carry power, with the supply pins on M9.
Grade 1200 takes the die and core of the 1.1 GHz block as fixed coordinates (die 157.562 by
131.963 um, core from 2.052, 2.160 to 155.520, 129.870 um) and the same pins, so that either
grade drops into one top-level floorplan. Its netlist, synthesized at 833 ps, starts at 53.6% of
that core.

Scan
----

Full scan: 15 chains on ``clk`` and one on ``pclk``, from ``scan_in[i]`` to ``scan_out[i]``,
stitched by location after global placement. ``scan_en`` holds every clock gate open.
No chain ends on a synchronizer's first stage. In the RTL ``scan_out`` is tied low and
``scan_in`` is unread; the flow connects them.

Power
-----

At full load (the testbench's workload: one 1024 x 1024 matrix streaming at 32 weights a
cycle) release 1.2 spends 26.9 mW in standard cells at TT at 1.1 GHz and 29.4 mW in grade
1200, beside 24.5 and 25.8 mW in the SRAMs. Revision 2 must bring the standard cells down by at
least 15%, to 22.8 mW and 24.9 mW (rounded down), measured as ``power_mw - macro_power_mw`` at
TT on the same workload window, with idle power no higher than release 1.2's (1.06 and 1.16
mW). The breakdown below is read from release 1.2's sign-off power run, with each instance's
power grouped by unit and by class.

============================== ============== ==============
class (standard cells, TT)     1.1 GHz, mW    grade 1200, mW
============================== ============== ==============
clock buffers and gates        4.55           4.91
flops                          14.03          15.34
combinational cells            8.35           9.14
total                          26.94          29.38
============================== ============== ==============

Flops take more than half. A flop whose data holds still draws about 1.32 uW at 1.1 GHz (1.45
uW in grade 1200) through its clock pin, and the clock tree about 0.43 uW (0.46 uW) for each
sink. At full load, 3,901 of revision 2's 10,557 flops hold for most cycles: the front end's square sum
and norm unit (1,395 flops) finish before the matrix streams, the result FIFO's entries (1,040)
load only when a beat waits behind a held ``r_tready``, the output data registers (129) four
times a strip, each row of FP32 partials (32 flops) once per block of 16 beats, the row scales
(256) once per strip, the activation slots of the broadcast (528) two cycles in 16, and the
front end's copy of the vector's descriptor (41, and 70 in release 2.1, which adds ``ROWS_TOTAL``
and ``TAG`` to it) once per vector.

Leaf clock gates
~~~~~~~~~~~~~~~~

Each of these banks gets a leaf clock gate through the ``clock_gate`` wrapper, fed from the
bank's own branch: ``gclk`` below the root gate for every bank but two, whose gates are fed from
``clk`` as the skid buffers' gates are. The output data registers' gate is, because a second gate
level in front of the result port's registers would take 76 to 121 ps at SS from the port's
budget, and the front-end descriptor's, because it loads when the port accepts a first beat,
which can come while the root gate is closed. A
gate sits beside its bank, and its enable comes from a flop or a shallow cone formed in a small
module of its own, because the gate's clock pin arrives ahead of its sinks and the clock-gating
setup check at SS takes that time from the period. An enable register runs on the gate's parent
branch and holds the condition for the next edge, because a register below its own gate would
never open it again. Banks written in every cycle at full load (the weight pipeline, the lanes'
products and block accumulators, the FP32 adder and multiplier stages) stay on their branch. A
bank is gated only where its clock pins cost more than the gate and its enable. Smaller banks that
also hold at full load stay ungated in this revision: the row finish's delayed factors and
packed rows (112 flops), the engine control's descriptors and counts (about 100) and the
block-sum bank's block exponents (29), together about 0.4 mW by the same figures.

================================= ======= =================== ===================== =====================
bank                              flops   loads at full load  predicted saving,     predicted saving,
                                                              1.1 GHz, mW           grade 1200, mW
================================= ======= =================== ===================== =====================
result FIFO entries               1,040   never               1.58                  1.73
result output data (from ``clk``) 129     4 cycles in 513     0.19                  0.21
square sum                        688     never               1.05                  1.16
norm unit                         707     never               1.09                  1.19
FP32 partials, one gate a row     512     1 cycle in 16       0.70                  0.77
row scales                        256     1 cycle in 513      0.39                  0.43
activation slots                  528     2 cycles in 16      0.70                  0.78
front-end descriptor              41      never               0.06                  0.07
total                             3,901                       5.76                  6.34
================================= ======= =================== ===================== =====================

Each figure is the bank's clock-pin power and half of the tree's power for each of its sinks
(the leaf level's share, 0.215 uW at 1.1 GHz and 0.23 uW in grade 1200), times the share of
cycles that it holds, less about 2 uW for each gate (a closed ICGx1 and its clock pin). Against
the goals' 4.14 mW (1.1 GHz) and 4.48 mW (grade 1200) the gates leave a margin of about 1.6 and
1.9 mW. Without any share of the tree the saving is 4.97 and 5.46 mW, still 0.83 and 0.98 mW
above the goals.

Rules for every leaf gate:

- The gate is open while the core reset is asserted, because the resets are synchronous and a
  closed gate would keep its bank from taking the reset.
- Its test enable is ``scan_en``, as for the root gate, so every flop shifts.
- The gate is transparent: while its enable is low, no flop of its bank would change on an
  edge of its parent branch, one-cycle strobes and error pulses included. A strobe caught under
  a closed gate would otherwise stay high, and a consumer on another branch (the ``ERROR`` flags
  on the ungated branch, for example) would count it in every cycle. Each gated module states
  this by an assertion that holds in every cycle outside reset and shift. A bank whose strobes
  cannot meet it keeps them on its parent branch. This holds for the staging-row and quantizer
  gates of release 1.0 as well: their registers take explicit load enables, so that the gate
  only saves power. The two slot gates of each skid buffer are the one exception. Every data
  input meets a register with no logic in front of it (*Interface of the nqg engine*), so each
  slot's gate is its load enable and the slot takes the port's data at every edge that the gate
  passes. A slot holds stream data alone, with no strobe or flag, and has no reset, and its
  assertion states that its gate opens only when it loads.
- Where the enable is exact, a second assertion states that the gate opens only in cycles in
  which the bank loads, outside reset and shift, where the gate is open by the two rules above.
  The square sum's stages load in every cycle and are qualified by their valid bits, while their
  inputs move as the staging rows fill, so its enable is not exact: it is the front end's
  ingress busy (a beat in the skid buffer or the rows, a block waiting or in the quantizer) and
  a count of nine edges after the ingress was last busy, which is how long a change of the staged
  elements takes to pass every stage, the two-stage converter and adder included. The count runs
  on ``gclk``.
  The count restarts at nine while the reset is asserted. The output data gate is not exact
  either: it also stays open while a full spare entry waits behind a held ``r_tready``, so that
  its enable never reads ``r_tready``, the block's tightest input.
- An event from a gated bank counts only while its own gate is open.

Open matrices
~~~~~~~~~~~~~

A matrix is open from the acceptance of its first header beat to the acceptance of its last
result beat, and the root gate stays open while any matrix is open. The weight stream carries
one matrix at a time, so at most one open matrix is still taking column beats, and every other
open matrix has had all of its strips admitted and waits only for its results. A strip's last
column beat passes from the weight skid buffer to the lanes only when the result FIFO has room
for the strip's 4 beats, so the beats of admitted strips that have not reached the output
register never exceed the FIFO's 16 entries. The output register and its spare entry hold two
more, so at most 18 beats of strips past the skid buffer wait for ``r_tready``. The skid buffer
can hold one more strip's last column beat at the port, so at most 22 beats of strips whose last
column beat was accepted wait. Results leave in matrix order, and a matrix gives M/4
beats, at least 8 because M is at least 32. Of the matrices past their last column beat, the
oldest keeps at least its last beat and each younger one keeps all of its beats. Three of them
need at least 1 + 8 + 8 = 17 waiting beats, and a fourth would need 25. At most three matrices
therefore wait for their results, at most four are open, and the counter of open matrices is
three bits wide.

The bound is reached with d = 32 and M = 32 when ``r_tready`` falls with the last beat of
matrix 1 in the output register. The first beat of matrix 2 goes to the spare entry, and its
other 7 beats and the 8 of matrix 3 fill 15 FIFO entries. Matrix 4 then starts, and the last
column beat of its first strip waits in the weight skid buffer, where the credit check finds 15
beats committed against a limit of 12; the port takes the next strip's header and then holds
``w_tready`` low. The activation buffers do not lower the bound, because a buffer is released at its
matrix's last column beat, and neither does r, because a new r waits only for an earlier
matrix's last row to leave the block-sum bank. The status crossing admits and holds no matrix.
The same count bounds both stores of non-finite bits: at most three matrices lie between their
last column beat and their finish (three entries in ``engine_control``), and at most three have
produced their last beat without finishing (three entries in ``result_egress``). While three are
produced and unfinished no beat can arrive, since a fourth matrix's first strip would need 1 + 8
+ 8 + 4 = 21 waiting beats.

Clock tree
~~~~~~~~~~

The tree builder draws on one stated family at both grades: the buffers BUFx4, BUFx4f, BUFx6f,
BUFx8, BUFx10, BUFx12 and BUFx12f in SLVT. The leaf gates are sinks of the root gate's tree, and
each gate's sinks form a subtree of their own below it. With the leaf gates in place, the same
family in RVT gave 415 ps of insertion at SS after the tree at 1.1 GHz, against the limit of
363.6 ps in section Clocks and resets, and 575 buffers; in LVT 358 ps, which the own check's
comparison with sign-off raises by about 20 ps, and 631 buffers. In SLVT the tree took 296 ps
and 363 buffers, and the least power of the three (4.91 mW against 5.47 mW in RVT, placement
estimate at TT), because fewer and faster buffers drive the same sinks. SLVT is therefore what
the insertion limit needs, not the slew limit: every family met the clock-pin slew of 60 ps at
TT at the register pins. Grade 1200 also bounds the distance between tree cells at 70 um, because
a leaf gate 110 um from its driver saw 82 ps of slew at its clock pin. The tree's SLVT buffers
count as SLVT cells in the Vt mix.

Leakage recovery
~~~~~~~~~~~~~~~~

The leakage-recovery ECO also downsizes cells by the workload's activity where their paths
keep their margin, with local legalization and incremental routing, and adds no setup, hold,
slew or DRC violation. Combinational cells take 8.4 mW at 1.1 GHz, so a 3% cut gives about
0.25 mW, which is not counted in the margin above.

RTL freeze
----------

The RTL is frozen at commit 101d95a, after the first routed sign-off runs. A later change to
``rtl/`` needs a reason from a report, a review finding or a failing test, named in its
commit message.
