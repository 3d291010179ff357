// Ring SRAM, 256 x 128

module dvs_sram_256x128 (
  input  logic         clk,
  input  logic         scan_enable,
  input  logic         clock_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic gated_clock;
  logic macro_write;

  // Clock the macro only on an access
  dvs_clock_gate u_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_enable),
    .gated_clk(gated_clock)
  );

  // Block writes while scan_en is high. The clock gate is open in test and
  // the write enable follows the scan flops, so a shift would otherwise
  // overwrite entries.
  assign macro_write = write_enable & ~scan_enable;

  // Leave ce_in high in shift, because the low we_in alone keeps the
  // contents and a low ce_in would drop the read data on every shift edge.
  fakeram_256x128 u_ram (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(macro_write),
    .wd_in(write_data),
    .clk(gated_clock),
    .ce_in(1'b1)
  );

endmodule
