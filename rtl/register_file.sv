// APB register file

module register_file
  import nqg_pkg::*;
#(
  parameter int CONFIG_W = 1 + LENGTH_W + ROWS_TOTAL_W + 32 + 8 + ERROR_W,
  parameter int STATUS_W = 2 + 8 + 8 + 8 + ERROR_W
) (
  input  logic                pclk,
  input  logic                prst,

  // APB3
  input  logic                psel,
  input  logic                penable,
  input  logic                pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]         paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]         pwdata,
  output logic [31:0]         prdata,
  output logic                pready,
  output logic                pslverr,

  // configuration to the core
  output logic                config_request,
  output logic [CONFIG_W-1:0] config_word,
  input  logic                config_acknowledge,

  // status from the core
  input  logic                status_request,
  input  logic [STATUS_W-1:0] status_word,
  output logic                status_acknowledge
);

  // core-bound registers
  logic                    enable;
  logic [LENGTH_W-1:0]     length;
  logic [ROWS_TOTAL_W-1:0] rows_total;
  logic [31:0]             epsilon;
  logic [7:0]              tag;
  logic [ERROR_W-1:0]      clear_mask;

  // last status word
  logic                    status_valid;
  logic                    status_configured;
  logic                    status_busy;
  logic [7:0]              status_tag;
  logic [7:0]              status_started;
  logic [7:0]              status_finished;
  logic [ERROR_W-1:0]      status_error;

  // decode
  logic                    setup;
  logic [9:0]              word_address;
  logic                    hit_control;
  logic                    hit_length;
  logic                    hit_rows_total;
  logic                    hit_epsilon;
  logic                    hit_tag;
  logic                    hit_error;
  logic                    hit_status;
  logic                    hit_counts;
  logic                    length_in_range;
  logic                    rows_total_in_range;
  logic                    access_error;
  logic [31:0]             read_value;

  // write targets, registered in the setup phase
  logic                    write_control;
  logic                    write_length;
  logic                    write_rows_total;
  logic                    write_epsilon;
  logic                    write_tag;
  logic                    write_error;
  logic                    commit;
  logic                    core_write;

  // crossings
  logic                    register_rst;
  logic                    send_pending;
  logic                    config_load;
  logic                    config_idle;
  logic [CONFIG_W-1:0]     config_next;
  logic                    status_capture;

  // Hold the registers in reset a cycle longer than apb_pready, so that no access completes
  // in a cycle in which they are in reset.
  always_ff @(posedge pclk) begin
    register_rst <= prst;
  end

  // decode the address in the setup phase
  assign setup = psel && !pready;
  assign word_address = paddr[11:2];
  assign hit_control = word_address == ADDR_CONTROL[11:2];
  assign hit_length = word_address == ADDR_LENGTH[11:2];
  assign hit_rows_total = word_address == ADDR_ROWS_TOTAL[11:2];
  assign hit_epsilon = word_address == ADDR_EPSILON[11:2];
  assign hit_tag = word_address == ADDR_TAG[11:2];
  assign hit_error = word_address == ADDR_ERROR[11:2];
  assign hit_status = word_address == ADDR_STATUS[11:2];
  assign hit_counts = word_address == ADDR_COUNTS[11:2];

  // check written values against their ranges
  assign length_in_range = (pwdata[4:0] == 5'd0)
                        && (pwdata[LENGTH_W-1:0] != '0)
                        && (pwdata[LENGTH_W-1:0] <= LENGTH_W'(MAX_LENGTH));
  assign rows_total_in_range = (pwdata[4:0] == 5'd0) && (pwdata[ROWS_TOTAL_W-1:0] != '0);

  always_comb begin
    access_error = 1'b0;
    if (pwrite) begin
      if (hit_length) begin
        access_error = !length_in_range;
      end else if (hit_rows_total) begin
        access_error = !rows_total_in_range;
      end else if (!(hit_control || hit_epsilon || hit_tag || hit_error)) begin
        access_error = 1'b1;
      end
    end else if (!(hit_control || hit_length || hit_rows_total || hit_epsilon || hit_tag
                   || hit_error || hit_status || hit_counts)) begin
      access_error = 1'b1;
    end
  end

  // select the read value
  always_comb begin
    read_value = '0;
    if (hit_control) begin
      read_value[0] = enable;
    end
    if (hit_length) begin
      read_value[LENGTH_W-1:0] = length;
    end
    if (hit_rows_total) begin
      read_value[ROWS_TOTAL_W-1:0] = rows_total;
    end
    if (hit_epsilon) begin
      read_value = epsilon;
    end
    if (hit_tag) begin
      read_value[7:0] = tag;
    end
    if (hit_error) begin
      read_value[ERROR_W-1:0] = status_error;
    end
    if (hit_status) begin
      read_value[0] = status_valid;
      read_value[1] = status_configured;
      read_value[2] = status_busy;
      read_value[15:8] = status_tag;
    end
    if (hit_counts) begin
      read_value[7:0] = status_started;
      read_value[15:8] = status_finished;
    end
  end

  // Load the response in the setup phase and drive it in the access phase.
  always_ff @(posedge pclk) begin
    if (prst || register_rst) begin
      pready <= 1'b0;
    end else begin
      pready <= setup;
    end
  end

  always_ff @(posedge pclk) begin
    if (register_rst) begin
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      if (setup) begin
        pslverr <= access_error;
        if (pwrite || access_error) begin
          prdata <= '0;
        end else begin
          prdata <= read_value;
        end
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (register_rst) begin
      write_control <= 1'b0;
      write_length <= 1'b0;
      write_rows_total <= 1'b0;
      write_epsilon <= 1'b0;
      write_tag <= 1'b0;
      write_error <= 1'b0;
    end else if (setup) begin
      write_control <= pwrite && hit_control;
      write_length <= pwrite && hit_length && length_in_range;
      write_rows_total <= pwrite && hit_rows_total && rows_total_in_range;
      write_epsilon <= pwrite && hit_epsilon;
      write_tag <= pwrite && hit_tag;
      write_error <= pwrite && hit_error;
    end
  end

  // write in the access phase
  assign commit = psel && penable && pready;
  assign core_write = commit && (write_control || write_length || write_rows_total
                                 || write_epsilon || write_tag || write_error);

  always_ff @(posedge pclk) begin
    if (register_rst) begin
      enable <= 1'b0;
      length <= LENGTH_RESET;
      rows_total <= ROWS_TOTAL_RESET;
      epsilon <= EPSILON_RESET;
      tag <= '0;
    end else if (commit) begin
      if (write_control) begin
        enable <= pwdata[0];
      end
      if (write_length) begin
        length <= pwdata[LENGTH_W-1:0];
      end
      if (write_rows_total) begin
        rows_total <= pwdata[ROWS_TOTAL_W-1:0];
      end
      if (write_epsilon) begin
        epsilon <= pwdata;
      end
      if (write_tag) begin
        tag <= pwdata[7:0];
      end
    end
  end

  // Collect clear requests until a word carries them, so none is lost while a word is in flight.
  always_ff @(posedge pclk) begin
    if (register_rst) begin
      clear_mask <= '0;
    end else if (config_load) begin
      clear_mask <= (commit && write_error) ? pwdata[ERROR_W-1:0] : '0;
    end else if (commit && write_error) begin
      clear_mask <= clear_mask | pwdata[ERROR_W-1:0];
    end
  end

  // send the configuration after a write, after reset and when the core has none
  always_ff @(posedge pclk) begin
    if (register_rst) begin
      send_pending <= 1'b1;
    end else begin
      send_pending <= (send_pending && !config_load)
                   || core_write
                   || (status_capture && !status_word[STATUS_CONFIGURED]);
    end
  end

  assign config_load = send_pending && config_idle;
  assign config_next[CONFIG_CLEAR +: FRAMING_W] = clear_mask[FRAMING_W-1:0];
  assign config_next[CONFIG_TAG +: 8] = tag;
  assign config_next[CONFIG_EPSILON +: 32] = epsilon;
  assign config_next[CONFIG_ROWS_TOTAL +: ROWS_TOTAL_W] = rows_total;
  assign config_next[CONFIG_LENGTH +: LENGTH_W] = length;
  assign config_next[CONFIG_ENABLE] = enable;
  assign config_next[CONFIG_CLEAR_NONFINITE +: NONFINITE_W] = clear_mask[ERROR_W-1:FRAMING_W];

  handshake_source #(
    .WIDTH(CONFIG_W)
  ) u_config_source (
    .clk        (pclk),
    .rst        (register_rst),
    .load       (config_load),
    .word_in    (config_next),
    .idle       (config_idle),
    .request    (config_request),
    .word       (config_word),
    .acknowledge(config_acknowledge)
  );

  // receive the status
  handshake_destination u_status_destination (
    .clk        (pclk),
    .rst        (register_rst),
    .request    (status_request),
    .acknowledge(status_acknowledge),
    .capture    (status_capture)
  );

  always_ff @(posedge pclk) begin
    if (register_rst) begin
      status_valid <= 1'b0;
      status_configured <= 1'b0;
      status_busy <= 1'b0;
      status_tag <= '0;
      status_started <= '0;
      status_finished <= '0;
      status_error <= '0;
    end else if (status_capture) begin
      status_valid <= 1'b1;
      status_configured <= status_word[STATUS_CONFIGURED];
      status_busy <= status_word[STATUS_BUSY];
      status_tag <= status_word[STATUS_TAG +: 8];
      status_started <= status_word[STATUS_STARTED +: 8];
      status_finished <= status_word[STATUS_FINISHED +: 8];
      status_error <= {status_word[STATUS_ERROR_NONFINITE +: NONFINITE_W],
                       status_word[STATUS_ERROR +: FRAMING_W]};
    end
  end

endmodule
