// Reset from an unknown start

`timescale 1ns / 1ps

module reset_x_tb;

  real clk_period_ns = 0.909;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int WATCH_CLK_CYCLES = 200;
  localparam logic [11:0] ADDR_LENGTH = 12'h004;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h020;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [255:0] w_tdata = '0;
  logic w_tvalid = 1'b0;
  logic w_tlast = 1'b0;
  logic w_tready;
  logic [63:0] a_tdata = '0;
  logic a_tvalid = 1'b0;
  logic a_tlast = 1'b0;
  logic a_tready;
  logic [63:0] r_tdata;
  logic r_tvalid;
  logic r_tlast;
  logic r_tready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Streams stay idle and the result stream is ready, so no output changes but through reset.
  nqg dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .w_tdata(w_tdata),
    .w_tvalid(w_tvalid),
    .w_tlast(w_tlast),
    .w_tready(w_tready),
    .a_tdata(a_tdata),
    .a_tvalid(a_tvalid),
    .a_tlast(a_tlast),
    .a_tready(a_tready),
    .r_tdata(r_tdata),
    .r_tvalid(r_tvalid),
    .r_tlast(r_tlast),
    .r_tready(r_tready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, pclk out of phase with clk, and the speed grade's clk period
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0) clk = 1'b1;
      #(clk_period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(PCLK_PERIOD_NS / 2.0) pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0) pclk = 1'b0;
    end
  end

  int unknown_count = 0;
  bit watching = 1'b0;

  function automatic void judge(string name, logic value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $display("%0.3f ns: %s is %b", $realtime, name, value);
      end
    end
  endfunction

  // sample the core outputs at every clk edge and the APB outputs at every pclk edge
  always @(posedge clk) begin
    if (watching) begin
      judge("w_tready", w_tready);
      judge("a_tready", a_tready);
      judge("r_tvalid", r_tvalid);
      judge("r_tlast", r_tlast);
    end
  end

  always @(posedge pclk) begin
    if (watching) begin
      judge("apb_pready", apb_pready);
      judge("apb_pslverr", apb_pslverr);
    end
  end

  task automatic apb_read(logic [11:0] address);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 40; wait_cycles++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
    end
    @(negedge pclk);
    $display("%0.3f ns: read of %h gives %h, pready %b, pslverr %b", $realtime, address, apb_prdata, apb_pready, apb_pslverr);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    int reset_clk_cycles;
    realtime reset_ns;
    string state_file;
    bit inputs_unknown;

    // The minimum length is counted from the first edge of the opened root gate, which comes
    // three clk cycles after rst_n falls: two synchronizer stages and the gate's enable register.
    if (!$value$plusargs("reset_clk_cycles=%d", reset_clk_cycles)) begin
      reset_clk_cycles = 64 + 3;
    end
    reset_ns = reset_clk_cycles * clk_period_ns;
    if (reset_clk_cycles > 0 && reset_ns < RESET_PCLK_CYCLES * PCLK_PERIOD_NS) begin
      reset_ns = RESET_PCLK_CYCLES * PCLK_PERIOD_NS;
    end

    // For a reference state, every input but the clocks, the resets and scan_en is unknown
    // throughout, and the run ends once the state is written.
    inputs_unknown = $test$plusargs("inputs_unknown");
    if (inputs_unknown) begin
      {w_tdata, w_tvalid, w_tlast, a_tdata, a_tvalid, a_tlast, r_tready} = 'x;
      {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, scan_in} = 'x;
      $display("Every data input unknown");
    end

    if (reset_clk_cycles == 0) begin
      $display("Both resets left released from an unknown start");
      rst_n = 1'b1;
      presetn = 1'b1;
    end else begin
      $display("Both resets asserted from an unknown start for %0.1f ns", reset_ns);
    end

    // Dump the design while both resets are still asserted, so that the state after reset can be
    // compared flop by flop between runs. Only this one time step is written.
    #(reset_ns);
    if ($value$plusargs("state_file=%s", state_file)) begin
      $dumpfile(state_file);
      $dumpvars(0, dut);
      $dumpoff;
      $display("State at the end of reset written to %s at %0d ps", state_file, longint'($realtime * 1000.0));
    end
    if (inputs_unknown) begin
      $finish;
    end

    // release each reset at an edge of its own clock
    watching = 1'b1;
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
        $display("rst_n released at %0d ps", longint'($realtime * 1000.0));
      end
      begin
        @(negedge pclk);
        presetn = 1'b1;
        $display("presetn released at %0d ps", longint'($realtime * 1000.0));
      end
    join
    $display("Resets released at %0d ps", longint'($realtime * 1000.0));

    // watch the outputs, with one APB read in each kind of slave response
    fork
      begin
        repeat (WATCH_CLK_CYCLES) @(posedge clk);
      end
      begin
        apb_read(ADDR_LENGTH);
        apb_read(ADDR_UNMAPPED);
      end
    join
    $display("%0.3f ns: w_tready %b a_tready %b r_tvalid %b r_tlast %b apb_pready %b apb_pslverr %b", $realtime,
             w_tready, a_tready, r_tvalid, r_tlast, apb_pready, apb_pslverr);

    if (unknown_count == 0) begin
      $display("RESET X PASS: no control output unknown after reset");
    end else begin
      $error("RESET X FAIL: %0d samples of control outputs unknown", unknown_count);
    end
    $finish;
  end

endmodule
