Interface of the nqg engine
===========================

The engine has three AXI4-Stream interfaces on ``clk``, an APB3 slave on ``pclk``, and
scan. Every data input meets a register with no logic in front of it, and every output
comes from a register. This page gives what you see at the ports and registers; the
arithmetic is in the specification (*Specification of the nqg engine*, section Arithmetic).

Ports
-----

================= ===== ====== ======== ==================================================
port              dir   width  clock    function
================= ===== ====== ======== ==================================================
``clk``           in    1               core clock, 909 ps
``rst_n``         in    1      async    core reset, active low
``pclk``          in    1               APB clock, 10 ns
``presetn``       in    1      async    APB reset, active low
``w_tdata``       in    256    clk      weight beat
``w_tvalid``      in    1      clk
``w_tlast``       in    1      clk      last column beat of the matrix's last strip
``w_tready``      out   1      clk
``a_tdata``       in    64     clk      four BF16 elements, element 4k+i in bits 16i+15:16i
``a_tvalid``      in    1      clk
``a_tlast``       in    1      clk      last beat of the vector (beat d/4 - 1)
``a_tready``      out   1      clk
``r_tdata``       out   64     clk      four BF16 results, row 4k+i in bits 16i+15:16i
``r_tvalid``      out   1      clk
``r_tlast``       out   1      clk      last beat of the matrix's results
``r_tready``      in    1      clk
``apb_psel``      in    1      pclk
``apb_penable``   in    1      pclk
``apb_pwrite``    in    1      pclk
``apb_paddr``     in    12     pclk     byte address; bits 1:0 are ignored
``apb_pwdata``    in    32     pclk
``apb_prdata``    out   32     pclk
``apb_pready``    out   1      pclk
``apb_pslverr``   out   1      pclk
``scan_en``       in    1               shift enable; 0 in functional use
``scan_in``       in    16              chain inputs; 0 to 14 on ``clk``, 15 on ``pclk``
``scan_out``      out   16              chain outputs
================= ===== ====== ======== ==================================================

Streams
-------

A beat transfers in a cycle in which ``tvalid`` and ``tready`` are both high. The engine
keeps to AXI4-Stream: it never waits for ``r_tready`` before raising ``r_tvalid``, and it
holds ``r_tdata`` and ``r_tlast`` while ``r_tvalid`` is high and ``r_tready`` is low.
``a_tready`` and ``w_tready`` may fall and rise at any time. A source may hold
``tvalid`` low for any number of cycles between beats.

A vector is d/4 activation beats. A matrix is M/``ROWS`` strips, each of ``ROWS``/16
header beats and d x ``ROWS``/32 column beats. Its results are M/4 beats in row order.

Framing errors
~~~~~~~~~~~~~~

The engine frames every stream by the descriptor's counts. A ``tlast`` in the wrong place
sets a sticky flag in ``ERROR`` and is otherwise ignored: the vector or matrix goes on
and ends where the counts say, with correct results.

================================= ==========================================
case                              flag
================================= ==========================================
``a_tlast`` before beat d/4 - 1   ``A_TLAST_EARLY``, once a vector at most
no ``a_tlast`` on beat d/4 - 1    ``A_TLAST_MISSING``
``w_tlast`` on any other beat     ``W_TLAST_EARLY``, once a matrix at most
no ``w_tlast`` on the last beat   ``W_TLAST_MISSING``
================================= ==========================================

A flag is raised when its beat passes from the stream's skid buffer into the datapath, which
can be later than its acceptance at the port; ``ERROR`` shows it by the time ``STATUS`` shows
``BUSY`` = 0.

Non-finite flags (release 1.2 and later)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two more sticky flags in ``ERROR`` tell the runtime that a matrix's vector or its results
went non-finite, so that it does not have to read every result back. Results, throughput
and latency are the same as in releases 1.0 and 1.1. On those releases bits 5:4 of ``ERROR``
read 0.

============ ===== ==============================================================================
flag         bit   set when
============ ===== ==============================================================================
X_NONFINITE  4     a matrix finishes whose vector held an infinity or a NaN, that is, a block scale
                   of 0xFF was formed for the vector
R_NONFINITE  5     a matrix finishes one of whose result beats held a BF16 value with the exponent
                   field 0xFF (infinity or NaN) in any of its four lanes
============ ===== ==============================================================================

Both flags rise in the status word that raises ``COUNTS`` bits 15:8 (matrices finished) for
that matrix, never earlier. Each vector's non-finite bit is cleared at its first beat and set
when the quantizer forms a scale of 0xFF for one of its blocks. It passes to the vector's
matrix when the matrix's last column beat is accepted, before a new vector can take the
buffer. The result side ORs the bits of each matrix's result beats in the order that the row
tail sends them, so the beats of two matrices in the result FIFO never mix. A non-finite
vector that loads while the matrix of the other buffer streams therefore leaves that matrix's
finish alone: the flag rises only when the matrix of the non-finite vector finishes.

An infinity or a NaN in x makes r NaN and so every result of its matrix NaN, so X_NONFINITE
comes with R_NONFINITE. R_NONFINITE alone means a non-finite result from any other cause: a
NaN weight, an infinite or NaN row scale, an FP32 overflow in a block value, a partial or the
factor, a result that overflows BF16, or r = +inf or NaN from the norm (an all-zero x with
``EPSILON`` = 0, or a negative ``EPSILON``).

The flags follow the rules of the four framing flags. ``rst_n`` clears them, together with
every vector's and matrix's non-finite bit. ``presetn`` does not, but the APB side reads 0
until the next status word arrives. Writing 1 to a bit sends a clear with the configuration
(``ERROR`` bit 4 in configuration bit 74, bit 5 in bit 75), and an event in the cycle in
which the clear arrives keeps the flag set. A write of 0x30 clears both. The clear reaches
the core within 13 ``pclk`` periods and 12 ``clk`` cycles of the write, one transfer
that may have to wait for another in flight, and it clears what was raised before it
arrives.

To attribute a flag to a matrix, read ``ERROR`` first and ``COUNTS`` second. ``COUNTS``
then comes from the same status word as ``ERROR`` or from a later one, so a flag read in
``ERROR`` was raised by one or more of the matrices finished since the last clear, up to
the count read. If that is one matrix, the flag is that matrix's. Clear the flags only at
a point where no other matrix can finish before the clear arrives, such as between layers
with the engine idle, or while the next matrix still has more than 13 ``pclk`` periods
and 12 ``clk`` cycles to run. A flag raised by a matrix that finishes between the read and
the clear's arrival is cleared with the others and lost, and a matrix that finishes before
the clear arrives reports the flags of the one before.

Software written for releases 1.0 and 1.1 that takes any nonzero ``ERROR`` as a framing
error, or clears it with 0x0F, must mask bits 5:4 on release 1.2.

Registers
---------

Addresses are byte offsets. An access to an address that is not listed, or a write to a
read-only register, completes with ``apb_pslverr`` high, reads 0 and changes nothing.
Unused bits read 0 and are ignored on write.

============ ====== ====== ============ ========================================================
register     offset access reset        fields
============ ====== ====== ============ ========================================================
CONTROL      0x000  RW     0            bit 0 ENABLE: the engine accepts new vectors
LENGTH       0x004  RW     1024         bits 12:0 d, a multiple of 32 from 32 to 4096
ROWS_TOTAL   0x008  RW     1024         bits 15:0 M, a multiple of 32 from 32 to 65504
EPSILON      0x00C  RW     0x3727C5AC   FP32 epsilon (1e-5)
TAG          0x010  RW     0            bits 7:0, travels with each vector's descriptor
ERROR        0x014  RW1C   0            bit 0 A_TLAST_EARLY, 1 A_TLAST_MISSING,
                                        2 W_TLAST_EARLY, 3 W_TLAST_MISSING;
                                        from release 1.2 also 4 X_NONFINITE,
                                        5 R_NONFINITE
STATUS       0x018  RO     0            bit 0 VALID, bit 1 CONFIGURED, bit 2 BUSY,
                                        bits 15:8 TAG of the last vector started
COUNTS       0x01C  RO     0            bits 7:0 vectors started, bits 15:8 matrices finished
============ ====== ====== ============ ========================================================

A vector starts when its first beat is accepted at the port.

A write of ``LENGTH`` or ``ROWS_TOTAL`` with a value outside its range completes with
``apb_pslverr`` high and leaves the register unchanged.

``ERROR``, ``STATUS`` and ``COUNTS`` show the last status word that the core sent. Until a
status word has arrived after ``presetn``, ``STATUS.VALID`` is 0 and all three read 0.
After ``presetn``, or both resets, ``STATUS`` shows ``VALID`` = 1 and ``CONFIGURED`` = 1 within
19 ``pclk`` periods and 22 ``clk`` cycles of the later release.
``CONFIGURED`` is 1 once the core holds a configuration after ``rst_n``. ``BUSY`` is 1
while a vector or matrix is open or any stage holds data. A matrix is finished when its
last result beat is accepted. The engine's clock stops within 18 ``pclk`` periods and 22
``clk`` cycles of the last stream beat or APB write, and by then ``STATUS`` shows ``BUSY`` = 0.
With ``pclk`` at 100 MHz that is 220 cycles on the 1.1 GHz block (``clk`` 909 ps) and 238 on the
1.2 GHz grade (``clk`` 833 ps). Probe runs of the testbench at 909 ps and 833 ps, recorded in
*12 Cycle counts from pclk time at 909 ps and 833 ps*, saw at most 168 and 195 cycles. Every later beat or write starts
the clock again, with no loss of data.

Writing 1 to an ``ERROR`` bit sends a clear request to the core with the configuration.
The core clears the flag when the word arrives and reports it in its next status word,
so a read shortly after the write can still show the flag. A flag that is set again by a
new event in the same cycle as the clear stays set.

Register writes and vectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every write to ``CONTROL``, ``LENGTH``, ``ROWS_TOTAL``, ``EPSILON``, ``TAG`` or ``ERROR``
sends the whole configuration to the core. Writes that follow while a word is in flight
are merged into one later word; the later value of a register wins, and ``ERROR`` clear
masks are merged by OR, so no clear is lost. A vector starts when its first beat is accepted
at the port, and takes the core's copy at that beat. Whether
a write applies to a vector whose first beat arrives while the word is in flight is free:
it depends on the clock ratio. Read ``STATUS.TAG`` to see which settings the last vector
took. Settings written one after another can reach the core in two words, so a vector
whose first beat falls between them takes a mix. To change several settings for the next
vector, write them before its first beat is sent, or with ``ENABLE`` = 0. ``ENABLE`` = 0 stops the engine from accepting new vectors; a vector that has
started, and its matrix, complete.

APB timing
~~~~~~~~~~

The engine inserts no wait state in normal operation. In any cycle in which ``apb_psel``
is high and ``apb_pready`` is low, it loads ``apb_prdata`` and ``apb_pslverr`` for the
addressed register, and it raises ``apb_pready`` in the next cycle only (``apb_pready`` is the
registered value of ``apb_psel`` and not ``apb_pready``), so each transfer has exactly one load
cycle. A write takes effect
in the cycle in which ``apb_psel``, ``apb_penable`` and ``apb_pready`` are high. The APB
registers leave ``presetn`` a cycle after its synchronizer does, and ``apb_pready`` stays low
until they have. An access whose setup phase falls inside that reset therefore completes one
cycle after it ends, with the right data.

Resets
------

``rst_n`` and ``presetn`` are asynchronous at the pins and reach the logic two or three
cycles of their clock later. Hold each low for at least 64 ``clk`` cycles and 4 ``pclk``
cycles.

============ ===================================================================================
event        outcome
============ ===================================================================================
``rst_n``    The core stops at once. Beats in flight, open vectors and matrices and their results
             are lost. ``rst_n`` reaches the logic by the third rising edge of ``clk`` after
             the pin falls, and from then on ``a_tready``, ``w_tready`` and ``r_tvalid`` are
             low, so no beat transfers at the fourth edge or later; beats that transfer
             before it are lost. After the reset the core sends a status word with
             ``CONFIGURED`` = 0 and the counts, the flags and ``TAG`` at 0, the APB side
             sends the configuration, and the streams open when it arrives. A configuration
             word that was in flight at the reset can arrive first and open the streams; the
             writes made during the reset follow in a later word, and which of the two a
             vector takes is free. The APB registers keep their values. During the reset,
             reads return the last status word received. Start every stream again at a
             vector or matrix boundary: the engine frames by counts and does not search for a
             boundary.
``presetn``  The APB registers return to their reset values. ``presetn`` reaches them by the
             third rising edge of ``pclk`` after the pin falls, and from then on
             ``apb_pready`` is low, so no access completes at the fourth edge or later. The
             core goes on with its vectors. After the reset the APB side sends the reset
             configuration, which applies from the next vector, and the core answers with its
             status. Because the reset configuration has ``ENABLE`` = 0, no vector starts with it
             until software writes ``CONTROL``.
both         Both sides start from reset values.
============ ===================================================================================

Requests that meet
------------------

=============================================== ==============================================
case                                            outcome
=============================================== ==============================================
SRAM read and quantizer write to one macro      the read goes first; the write waits a cycle
register write while a vector loads             the loading vector keeps its descriptor
header of strip s+1 while strip s finishes      each row carries its own row scale; no conflict
new vector in a finishing matrix's buffer       it starts only after that matrix's last column
                                                beat; its r waits until the last row has left
                                                the bank
``rst_n`` in mid-traffic                        see Resets
``tlast`` in the wrong place                    see Framing errors
two APB writes while a word is in flight        merged; the later value wins
ERROR clear and a new error in one cycle        the flag stays set
non-finite vector n+1 loads while matrix n      the flag rises with the finish of matrix n+1,
streams                                         not with that of matrix n
ERROR clear of bit 4 or 5 while the engine is   the flag clears; the clear reaches the core
idle and its clock is stopped                   on its ungated clock
=============================================== ==============================================
