// clock gate rules

package gate_rules_pkg;

  int gates_seen = 0;
  int square_sum_gates = 0;
  int staging_row_gates = 0;

  // Activation beats accepted at the port since rst_n rose, and staging rows loaded once the
  // datapath's reset has ended. Each beat leaves the skid buffer once and loads exactly one row.
  int beats_accepted = 0;
  int rows_loaded = 0;

  // True where text holds part.
  function automatic bit holds(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage

// Every clock gate cell is watched at its own pins. The enable that the cell sees is compared
// with the testbench's scan_en, reset and activation stream, and not with the cell's SE pin,
// so that a wrong test enable shows as a broken rule.
module gate_rules (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);
  import gate_rules_pkg::*;

  // The synchronizer and a registered enable take up to four edges to follow rst_n.
  localparam int RESET_EDGES = 6;

  // The square sum's gate stays open for nine edges after the ingress was last busy, and the
  // ingress drains its skid buffer, staging rows and quantizer within about 30 edges of the
  // last beat. The bound leaves room for both.
  localparam int SQUARE_SUM_EDGES = 64;

  // The datapath stays in reset after rst_n until the configuration has crossed, and the
  // engine's clock stops within 18 pclk periods and 22 clk cycles of the end of a core reset.
  // The square sum's gate is judged only after the clk count below and then the pclk count,
  // which is longer than that bound.
  localparam int RELEASE_PCLK_EDGES = 24;
  localparam int RELEASE_CLK_EDGES = 30;

  string where;
  bit square_sum;
  bit staging_row;
  logic open_next = 1'b0;
  int reset_edges = 0;
  int released_edges = 0;
  int released_pclk_edges = 0;
  int quiet_edges = 0;
  int quiet_most = 10;
  bit parent_edge = 1'b0;
  bit passed_edge = 1'b0;

  // find the square sum's gate by its instance name, which the flat netlists keep as text
  initial begin
    where = $sformatf("%m");
    square_sum = holds(where, "u_square_sum.u_gate");
    staging_row = holds(where, "u_ingress.g_slot[") && holds(where, "u_gate");
    gates_seen++;
    if (square_sum) begin
      square_sum_gates++;
      $display("gate rules: square sum gate at %s", where);
    end
    if (staging_row) begin
      staging_row_gates++;
    end
  end

  // copy the cell's latch with the bench's scan_en in place of SE
  always_latch begin
    if (!CLK) begin
      open_next = ENA || nqg_tb.scan_en;
    end
  end

  // Rule: an edge passes only when the enable or scan_en was high before it. A rise at time 0
  // comes from the random start of the clock and the latch, and is not judged.
  always @(posedge GCLK) begin
    passed_edge = 1'b1;
    if ($realtime > 0.0 && open_next !== 1'b1) begin
      $fatal(1, "gate rules: %s passed an edge with its enable %b and scan_en %b low", where, ENA, nqg_tb.scan_en);
    end

    // Rule: once the datapath's reset has ended, a staging row's gate passes an edge only to load
    // the row from a beat, so that the rows loaded never outnumber the beats accepted.
    if (staging_row && nqg_tb.rst_n && !nqg_tb.scan_en && released_edges >= RELEASE_CLK_EDGES
        && released_pclk_edges >= RELEASE_PCLK_EDGES) begin
      rows_loaded++;
      if (rows_loaded > beats_accepted) begin
        $fatal(1, "gate rules: %s passed an edge for staging row load %0d with only %0d activation beats accepted",
               where, rows_loaded, beats_accepted);
      end
    end
  end

  // rule: the gate is open while the core reset is asserted
  always @(posedge CLK) begin
    parent_edge = 1'b1;
    if (reset_edges >= RESET_EDGES && !nqg_tb.rst_n && open_next !== 1'b1) begin
      $fatal(1, "gate rules: %s closed after %0d clk edges of rst_n", where, reset_edges);
    end
  end

  // count pclk edges once the clk count has passed
  always @(posedge nqg_tb.pclk) begin
    if (!nqg_tb.rst_n) begin
      released_pclk_edges = 0;
    end else if (released_edges >= RELEASE_CLK_EDGES) begin
      released_pclk_edges++;
    end
  end

  // Count on the falling edge of clk, where every rising-edge update has settled.
  always @(negedge nqg_tb.clk) begin
    reset_edges = nqg_tb.rst_n ? 0 : reset_edges + 1;
    released_edges = nqg_tb.rst_n ? released_edges + 1 : 0;

    // rule: the square sum's gate closes once the ingress has been idle for a while
    if (square_sum) begin
      if (released_edges < RELEASE_CLK_EDGES || released_pclk_edges < RELEASE_PCLK_EDGES
          || nqg_tb.a_tvalid || nqg_tb.a_watch_beat != 0) begin
        quiet_edges = 0;
      end else if (parent_edge) begin
        quiet_edges++;
      end
      if (passed_edge && quiet_edges > SQUARE_SUM_EDGES) begin
        $fatal(1, "gate rules: %s passed an edge %0d edges of its branch after the last activation beat",
               where, quiet_edges);
      end

      // report each new longest wait, against the bound
      if (passed_edge && quiet_edges > quiet_most) begin
        quiet_most = quiet_edges;
        $display("gate rules: square sum gate open %0d edges after the last activation beat, bound %0d",
                 quiet_most, SQUARE_SUM_EDGES);
      end
    end
    parent_edge = 1'b0;
    passed_edge = 1'b0;
  end

endmodule

// The census fails a build in which the rules watch no gate, or not the square sum's.
module gate_rules_census;
  import gate_rules_pkg::*;

  initial begin
    #1;
    $display("gate rules: %0d clock gates watched, %0d of them staging rows'", gates_seen, staging_row_gates);
    if (gates_seen == 0 || square_sum_gates != 1 || staging_row_gates != 16) begin
      $fatal(1, "gate rules: %0d gates, %0d square sum gates and %0d staging row gates found", gates_seen,
             square_sum_gates, staging_row_gates);
    end
  end

  // Count the activation beats that the next rising edge accepts, on the falling edge, where the
  // testbench's stream has settled; the count starts again with each core reset.
  always @(negedge nqg_tb.clk) begin
    if (!nqg_tb.rst_n) begin
      beats_accepted = 0;
      rows_loaded = 0;
    end else if (nqg_tb.a_tvalid === 1'b1 && nqg_tb.a_tready === 1'b1) begin
      beats_accepted++;
    end
  end

  // report the counts at the end of the run
  final begin
    $display("gate rules: %0d staging row loads, %0d activation beats accepted since the last core reset",
             rows_loaded, beats_accepted);
  end

endmodule

bind ICGx1_ASAP7_75t_R gate_rules gate_rules_check (.*);
bind nqg gate_rules_census gate_rules_census_check ();
