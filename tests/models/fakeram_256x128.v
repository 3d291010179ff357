// 256 x 128 SRAM macro model

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] memory [0:255];
  integer entry;

  // Write and read on the rising edge
  // A read returns the entry's old contents. An unknown enable or address
  // makes the read data unknown, and an unknown write makes the whole array
  // unknown, because the entry written cannot be told.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      for (entry = 0; entry < 256; entry = entry + 1) begin
        memory[entry] <= {128{1'bx}};
      end
    end
    if (ce_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
