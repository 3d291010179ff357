// SRAM contents through a scan shift

`timescale 1ns / 1ps

module dvs_sram_scan_tb;

  localparam integer WORDS = 256;
  localparam integer SHIFT_CYCLES = 1100;

  reg          clk = 1'b0;
  reg          scan_enable = 1'b0;
  reg          clock_enable = 1'b0;
  reg          write_enable = 1'b0;
  reg  [7:0]   address = 8'd0;
  reg  [127:0] write_data = 128'd0;
  wire [31:0]  table_data;
  wire [127:0] ring_data;

  dvs_sram_256x32 u_table (
    .clk(clk),
    .scan_enable(scan_enable),
    .clock_enable(clock_enable),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data[31:0]),
    .read_data(table_data)
  );

  dvs_sram_256x128 u_ring (
    .clk(clk),
    .scan_enable(scan_enable),
    .clock_enable(clock_enable),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data),
    .read_data(ring_data)
  );

  reg [31:0]  table_words [0:WORDS-1];
  reg [127:0] ring_words [0:WORDS-1];
  integer seed;
  integer entry;
  integer cycle;
  integer writes;
  integer table_changed;
  integer ring_changed;

  task tick;
    begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
  endtask

  function [127:0] random_word;
    input integer unused;
    begin
      random_word = {$random(seed), $random(seed), $random(seed), $random(seed)};
    end
  endfunction

  initial begin
    seed = 1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // Write every entry of both memories in functional mode
    clock_enable = 1'b1;
    write_enable = 1'b1;
    for (entry = 0; entry < WORDS; entry = entry + 1) begin
      address = entry;
      write_data = random_word(0);
      table_words[entry] = write_data[31:0];
      ring_words[entry] = write_data;
      tick;
    end
    write_enable = 1'b0;
    tick;
    $display("sram_scan: %0d words written to each memory with scan_enable low", WORDS);

    // Shift with the enables, address and data following the scan flops
    scan_enable = 1'b1;
    writes = 0;
    for (cycle = 0; cycle < SHIFT_CYCLES; cycle = cycle + 1) begin
      {clock_enable, write_enable, address} = random_word(0);
      write_data = random_word(0);
      writes = writes + write_enable;
      tick;
    end
    $display("sram_scan: %0d shift cycles with scan_enable high, write_enable high in %0d", SHIFT_CYCLES, writes);

    // Read both memories back with scan_enable low
    scan_enable = 1'b0;
    clock_enable = 1'b1;
    write_enable = 1'b0;
    table_changed = 0;
    ring_changed = 0;
    for (entry = 0; entry < WORDS; entry = entry + 1) begin
      address = entry;
      tick;
      if (table_data !== table_words[entry]) begin
        if (table_changed == 0)
          $display("sram_scan: 256x32 entry %0d reads %h, %h written", entry, table_data, table_words[entry]);
        table_changed = table_changed + 1;
      end
      if (ring_data !== ring_words[entry]) begin
        if (ring_changed == 0)
          $display("sram_scan: 256x128 entry %0d reads %h, %h written", entry, ring_data, ring_words[entry]);
        ring_changed = ring_changed + 1;
      end
    end
    $display("sram_scan: dvs_sram_256x32 %0d of %0d words changed", table_changed, WORDS);
    $display("sram_scan: dvs_sram_256x128 %0d of %0d words changed", ring_changed, WORDS);
    if (table_changed == 0 && ring_changed == 0)
      $display("sram_scan: total PASS");
    else
      $display("sram_scan: total FAIL");
    $finish;
  end

endmodule
