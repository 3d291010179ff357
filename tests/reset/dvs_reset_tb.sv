// Outputs known after reset

module dvs_reset_tb;

  // Cycle R is the first with rst_n high, and the ring's clear ends at R+257
  localparam integer RESET_CYCLES = 8;
  localparam integer CLEAR_END = 257;
  localparam integer AFTER = 40;
  localparam integer LAST = RESET_CYCLES + CLEAR_END + AFTER;
  localparam integer OUTPUTS = 6;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          cand_valid = 1'b0;
  reg          cand_orbit = 1'b0;
  reg  [95:0]  cand_data = 96'd0;
  reg          l1a_valid = 1'b0;
  reg  [7:0]   l1a_bx = 8'd0;
  reg          ro_ready = 1'b0;
  reg          scan_en = 1'b0;
  reg  [35:0]  scan_in = 36'd0;
  wire         pair_valid;
  wire [127:0] pair_data;
  wire         ro_valid;
  wire [127:0] ro_data;
  wire [7:0]   ro_bx;
  wire [3:0]   sts_flags;
  wire [35:0]  scan_out;

  dvs_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cand_valid(cand_valid),
    .cand_orbit(cand_orbit),
    .cand_data(cand_data),
    .pair_valid(pair_valid),
    .pair_data(pair_data),
    .l1a_valid(l1a_valid),
    .l1a_bx(l1a_bx),
    .ro_valid(ro_valid),
    .ro_data(ro_data),
`ifdef DVS_RO_BX
    .ro_bx(ro_bx),
`endif
    .ro_ready(ro_ready),
    .sts_flags(sts_flags),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Flag each output with an unknown or floating bit
  wire [OUTPUTS-1:0] unknown;
  assign unknown[0] = ^pair_valid === 1'bx;
  assign unknown[1] = ^ro_valid === 1'bx;
  assign unknown[2] = ^sts_flags === 1'bx;
  assign unknown[3] = ^pair_data === 1'bx;
  assign unknown[4] = ^ro_data === 1'bx;
`ifdef DVS_RO_BX
  assign unknown[5] = ^ro_bx === 1'bx;
`else
  assign unknown[5] = 1'b0;
`endif

  reg [8*10-1:0] names [0:OUTPUTS-1];
  integer first_known [0:OUTPUTS-1];
  integer misses [0:OUTPUTS-1];
  integer cycle;
  integer index;
  integer failed;

  initial begin
    names[0] = "pair_valid";
    names[1] = "ro_valid";
    names[2] = "sts_flags";
    names[3] = "pair_data";
    names[4] = "ro_data";
    names[5] = "ro_bx";
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      first_known[index] = -1;
      misses[index] = 0;
    end

    // Hold reset, release it and run past the ring's clear
    // Inputs change and outputs are sampled in the middle of each cycle, and
    // the rising edge ends it.
    for (cycle = 0; cycle <= LAST; cycle = cycle + 1) begin
      rst_n = cycle >= RESET_CYCLES;
      #1;
      for (index = 0; index < OUTPUTS; index = index + 1) begin
        if (unknown[index]) begin
          first_known[index] = -1;
          if (cycle >= RESET_CYCLES) begin
            misses[index] = misses[index] + 1;
          end
        end else if (first_known[index] < 0) begin
          first_known[index] = cycle;
        end
      end
      if (cycle % 50 == 0) begin
        $display("reset_x: cycle R%0s%0d, %0d of %0d outputs unknown", cycle < RESET_CYCLES ? "-" : "+",
                 cycle < RESET_CYCLES ? RESET_CYCLES - cycle : cycle - RESET_CYCLES, $countones(unknown), OUTPUTS);
        $fflush;
      end
      #4 clk = 1'b1;
      #5 clk = 1'b0;
    end

    // Report each output
    failed = 0;
    $display("reset_x: %-10s  %-12s  unknown cycles from R to R+%0d", "output", "known from", CLEAR_END + AFTER);
    for (index = 0; index < OUTPUTS; index = index + 1) begin
`ifndef DVS_RO_BX
      if (index == 5) begin
        $display("reset_x: %-10s  not a port, not checked", names[index]);
      end else
`endif
      if (first_known[index] < 0) begin
        $display("reset_x: %-10s  %-12s  %0d", names[index], "never", misses[index]);
      end else begin
        $display("reset_x: %-10s  R%0s%-10d  %0d", names[index], first_known[index] < RESET_CYCLES ? "-" : "+",
                 first_known[index] < RESET_CYCLES ? RESET_CYCLES - first_known[index] : first_known[index] - RESET_CYCLES,
                 misses[index]);
      end
      if (misses[index] > 0) begin
        failed = failed + 1;
      end
    end
    if (failed > 0) begin
      $display("reset_x: total FAIL, %0d of %0d outputs unknown after reset", failed, OUTPUTS);
    end else begin
      $display("reset_x: total PASS");
    end
    $finish;
  end

endmodule
