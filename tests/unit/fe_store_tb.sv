// activation and scale store unit testbench

`timescale 1ns/1ps

module fe_store_tb;

  localparam int CYCLES = 200000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #0.5 clk = !clk;

  // activation store ports
  logic         pair_read;
  logic         pair_buffer;
  logic [7:0]   pair_address;
  logic [127:0] pair_data;
  logic         word_write;
  logic         word_buffer;
  logic [8:0]   word_index;
  logic [63:0]  word_data;
  logic         word_ready;

  // scale store ports
  logic         scale_read;
  logic [7:0]   read_address;
  logic [7:0]   read_data;
  logic         scale_write;
  logic [7:0]   write_address;
  logic [7:0]   write_data;
  logic         write_ready;

  activation_store u_activation_store (
    .gclk        (clk),
    .rst         (rst),
    .pair_read   (pair_read),
    .pair_buffer (pair_buffer),
    .pair_address(pair_address),
    .pair_data   (pair_data),
    .word_write  (word_write),
    .word_buffer (word_buffer),
    .word_index  (word_index),
    .word_data   (word_data),
    .word_ready  (word_ready)
  );

  scale_store u_scale_store (
    .gclk         (clk),
    .rst          (rst),
    .scale_read   (scale_read),
    .read_address (read_address),
    .read_data    (read_data),
    .scale_write  (scale_write),
    .write_address(write_address),
    .write_data   (write_data),
    .write_ready  (write_ready)
  );

  // shadow contents
  logic [63:0] word_shadow [2][512];
  bit          word_known [2][512];
  logic [7:0]  scale_shadow [256];
  bit          scale_known [256];

  // expected read data, one cycle behind the read
  bit           pair_pending = 1'b0;
  bit           pair_check = 1'b0;
  logic [127:0] pair_expected;
  bit           scale_pending = 1'b0;
  bit           scale_check = 1'b0;
  logic [7:0]   scale_expected;

  // counts
  int errors = 0;
  int checks = 0;
  int reads = 0;
  int writes = 0;
  int waits = 0;
  int side_by_side = 0;
  int macro_accesses [4];
  int macro_enables [4];
  int scale_accesses = 0;
  int scale_enables = 0;

  // traffic mix
  int read_rate = 30;
  int write_rate = 60;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("[%0d] ERROR %s", cycle, message);
    end
  endtask

  // count macro enables against real accesses
  always @(posedge clk) begin
    if (!rst) begin
      if (u_activation_store.g_macro[0].u_sram.u_macro.ce_in) macro_enables[0]++;
      if (u_activation_store.g_macro[1].u_sram.u_macro.ce_in) macro_enables[1]++;
      if (u_activation_store.g_macro[2].u_sram.u_macro.ce_in) macro_enables[2]++;
      if (u_activation_store.g_macro[3].u_sram.u_macro.ce_in) macro_enables[3]++;
      if (u_scale_store.u_sram.u_macro.ce_in) scale_enables++;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      pair_read <= 1'b0;
      word_write <= 1'b0;
      scale_read <= 1'b0;
      scale_write <= 1'b0;
    end else begin
      // check reads of the previous cycle
      if (pair_pending) begin
        if (pair_check) begin
          checks++;
          if (pair_data !== pair_expected) begin
            fail($sformatf("pair %032h, expected %032h", pair_data, pair_expected));
          end
        end
      end else if (pair_data !== '0) begin
        fail("pair data not zero outside a read");
      end
      if (scale_pending) begin
        if (scale_check) begin
          checks++;
          if (read_data !== scale_expected) begin
            fail($sformatf("scale %02h, expected %02h", read_data, scale_expected));
          end
        end
      end else if (read_data !== '0) begin
        fail("scale data not zero outside a read");
      end

      // check the ready rules
      if (word_ready !== !(pair_read && pair_buffer == word_buffer)) begin
        fail("word_ready does not follow the pair read");
      end
      if (write_ready !== !scale_read) begin
        fail("write_ready does not follow the scale read");
      end

      // note what this edge reads and writes
      pair_pending = pair_read;
      pair_check = 1'b0;
      if (pair_read) begin
        reads++;
        macro_accesses[2 * pair_buffer]++;
        macro_accesses[2 * pair_buffer + 1]++;
        pair_check = word_known[pair_buffer][2 * pair_address] && word_known[pair_buffer][2 * pair_address + 1];
        pair_expected = {word_shadow[pair_buffer][2 * pair_address + 1], word_shadow[pair_buffer][2 * pair_address]};
      end
      if (word_write && word_ready) begin
        writes++;
        macro_accesses[2 * word_buffer + word_index[0]]++;
        word_shadow[word_buffer][word_index] = word_data;
        word_known[word_buffer][word_index] = 1'b1;
        if (pair_read) begin
          side_by_side++;
        end
      end else if (word_write) begin
        waits++;
      end
      scale_pending = scale_read;
      scale_check = 1'b0;
      if (scale_read) begin
        scale_accesses++;
        scale_check = scale_known[read_address];
        scale_expected = scale_shadow[read_address];
      end
      if (scale_write && write_ready) begin
        scale_accesses++;
        scale_shadow[write_address] = write_data;
        scale_known[write_address] = 1'b1;
      end

      // new requests; a waiting write holds, as the quantizer's output register does
      if ($urandom_range(0, 999) == 0) begin
        read_rate = $urandom_range(0, 100);
        write_rate = $urandom_range(0, 100);
      end
      pair_read <= $urandom_range(0, 99) < read_rate;
      pair_buffer <= $urandom_range(0, 1);
      pair_address <= 8'($urandom());
      if (!word_write || word_ready) begin
        word_write <= $urandom_range(0, 99) < write_rate;
        word_buffer <= $urandom_range(0, 1);
        word_index <= 9'($urandom());
        word_data <= {$urandom(), $urandom()};
      end
      scale_read <= $urandom_range(0, 99) < read_rate / 4;
      read_address <= 8'($urandom());
      if (!scale_write || write_ready) begin
        scale_write <= $urandom_range(0, 99) < write_rate / 4;
        write_address <= 8'($urandom());
        write_data <= 8'($urandom());
      end
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("store bench: seed %0d, %0d cycles", seed, CYCLES);
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (CYCLES) @(posedge clk);
    #0.25;
    for (int m = 0; m < 4; m++) begin
      checks++;
      if (macro_enables[m] != macro_accesses[m]) begin
        fail($sformatf("macro %0d enabled %0d cycles for %0d accesses", m, macro_enables[m], macro_accesses[m]));
      end
    end
    checks++;
    if (scale_enables != scale_accesses) begin
      fail($sformatf("scale macro enabled %0d cycles for %0d accesses", scale_enables, scale_accesses));
    end
    $display("store bench: %0d reads, %0d writes, %0d writes beside a read of the other buffer, %0d waits",
             reads, writes, side_by_side, waits);
    $display("store bench: %0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "store bench failed");
    end
    $finish;
  end

endmodule
