// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_SHIFT = 8192;
  localparam int CHECKED_BITS = 256;
  localparam int WARM_UP_CYCLES = 4;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // functional outputs, unread during shift
  logic w_tready;
  logic a_tready;
  logic [63:0] r_tdata;
  logic r_tvalid;
  logic r_tlast;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Functional inputs are held still, and both resets asserted, so that only the scan
  // multiplexers can move the flops.
  nqg dut (
    .clk(clk),
    .rst_n(1'b0),
    .pclk(pclk),
    .presetn(1'b0),
    .w_tdata('0),
    .w_tvalid(1'b0),
    .w_tlast(1'b0),
    .w_tready(w_tready),
    .a_tdata('0),
    .a_tvalid(1'b0),
    .a_tlast(1'b0),
    .a_tready(a_tready),
    .r_tdata(r_tdata),
    .r_tvalid(r_tvalid),
    .r_tlast(r_tlast),
    .r_tready(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks from the tester, in phase
  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(PERIOD_NS / 2.0) pclk = ~pclk;

  int expected_length [CHAINS];
  bit sent [CHAINS][MAX_SHIFT];
  bit seen [CHAINS][MAX_SHIFT];
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] next_state(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // Finds the shift lag and polarity under which the output repeats the input for every bit
  // after the flush; returns 0 when there is none.
  function automatic int find_lag(int chain, int cycles, output bit inverted);
    for (int lag = 1; lag + CHECKED_BITS <= cycles; lag++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int t = lag; t < cycles && match; t++) begin
          if (seen[chain][t] != (sent[chain][t - lag] ^ bit'(polarity))) begin
            match = 1'b0;
          end
        end
        if (match) begin
          inverted = bit'(polarity);
          return lag;
        end
      end
    end
    inverted = 1'b0;
    return 0;
  endfunction

  function automatic string polarity(bit inverted);
    if (inverted) begin
      return "inverting";
    end
    return "non-inverting";
  endfunction

  initial begin
    int longest = 0;
    int cycles;
    int failures = 0;

    // read the expected lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
        $display("FAIL: no length given for chain %0d", chain);
        $finish;
      end
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
      lfsr[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
    end
    cycles = longest + 2 * CHECKED_BITS;
    if (cycles > MAX_SHIFT) begin
      $display("FAIL: chains of %0d flops are longer than this testbench can flush", longest);
      $finish;
    end
    $display("Shifting %0d cycles at %0.1f ns, longest chain %0d flops", cycles, PERIOD_NS, longest);

    // Shift a few cycles before the pattern. Each clock gate opens at a falling edge of its own
    // input clock, so a flop behind two gates first moves on the second rising edge.
    repeat (WARM_UP_CYCLES) @(negedge clk);

    // sample each scan_out, then present the next bit, at every falling edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        sent[chain][t] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = next_state(lfsr[chain]);
      end
      if (t % 500 == 0) begin
        $display("Shift cycle %0d", t);
      end
    end

    // compare each chain with its record
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit inverted;
      bit expect_inverted;
      int lag;
      lag = find_lag(chain, cycles, inverted);
      expect_inverted = bit'(expected_length[chain] % 2);
      if (lag == 0) begin
        $display("chain %0d: FAIL, the pattern does not arrive intact at scan_out[%0d] (expected %0d flops)",
                 chain, chain, expected_length[chain]);
        failures++;
      end else if (lag != expected_length[chain] || inverted != expect_inverted) begin
        $display("chain %0d: FAIL, %0d flops %s, expected %0d %s", chain, lag, polarity(inverted),
                 expected_length[chain], polarity(expect_inverted));
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %s, %0d bits intact", chain, lag, polarity(inverted), cycles - lag);
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
