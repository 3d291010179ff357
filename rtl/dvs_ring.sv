// Ring buffer, accept queue and readout

module dvs_ring
  import dvs_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic         pair_valid,
  input  logic [127:0] pair_data,
  input  logic [7:0]   result_address,
  input  logic         zero_write,
  input  logic         cut_write,
  input  logic [7:0]   cut_address,
  input  logic [7:0]   zero_address,
  input  logic         window_start,
  input  logic         l1a_valid,
  input  logic [7:0]   l1a_bx,
  input  logic         ro_ready,
  output logic         ro_valid,
  output logic [127:0] ro_data,
  output logic [7:0]   ro_bx,
  output logic         l1a_flag
);

  localparam int DEPTH = 8;
  localparam logic [6:0] AGE_SERVE = 7'd3;
  localparam logic [6:0] AGE_STALE = 7'd100;
  localparam logic [6:0] AGE_LIMIT = 7'd127;

  logic       clear_busy;
  logic [7:0] clear_address;

  logic       accept_valid;
  logic [7:0] accept_address;

  logic [DEPTH-1:0][7:0] queue_address;
  logic [DEPTH-1:0][6:0] queue_age;
  logic [2:0]            head;
  logic [2:0]            tail;
  logic [3:0]            count;

  logic       read_pending;
  logic       read_clock;
  logic [2:0] served_slot;

  logic         write_now;
  logic         queue_full;
  logic         push;
  logic         head_due;
  logic         head_stale;
  logic         read_now;
  logic [7:0]   ram_address;
  logic [127:0] ram_write_data;
  logic [127:0] ram_read_data;

  // Share the single port. The kinds of write never meet, because the
  // sequencer stays in WAIT until the clear has ended.
  assign write_now = clear_busy | pair_valid | zero_write | cut_write;

  always_comb begin
    ram_address = queue_address[head];
    if (clear_busy) begin
      ram_address = clear_address;
    end else if (pair_valid) begin
      ram_address = result_address;
    end else if (zero_write) begin
      ram_address = zero_address;
    end else if (cut_write) begin
      ram_address = cut_address;
    end
  end

  assign ram_write_data = pair_data & {128{pair_valid}};

  // Serve the head accept when the port and the readout are free
  assign queue_full = (count == 4'(DEPTH));
  assign push = accept_valid & ~queue_full;
  assign head_due = (count != 4'd0) & (queue_age[head] >= AGE_SERVE) & ~write_now & ~ro_valid & ~read_pending;
  assign head_stale = (queue_age[head] >= AGE_STALE);
  assign read_now = head_due & ~head_stale;

  dvs_sram_256x128 u_ram (
    .clk(clk),
    .scan_enable(scan_enable),
    .clock_enable(write_now | (head_due & ~head_stale) | ~reset_n),
    .write_enable(write_now),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data)
  );

  // Clear the ring after reset, one entry a cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_busy <= 1'b1;
      clear_address <= 8'd0;
    end else if (clear_busy) begin
      clear_address <= clear_address + 8'd1;
      clear_busy <= (clear_address != 8'd255);
    end
  end

  // Register the accept port, which opens as the clear ends. Window starts
  // also come registered, so the queue sees both one cycle late and keeps
  // their order.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= l1a_valid & ~clear_busy;
    end
  end

  always_ff @(posedge clk) begin
    accept_address <= l1a_bx;
  end

  // Queue the accepts and age them in window starts
  always_ff @(posedge clk) begin
    if (push) begin
      queue_address[tail] <= accept_address;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (tail == 3'(i))) begin
        queue_age[i] <= 7'd0;
      end else if (window_start && (queue_age[i] != AGE_LIMIT)) begin
        queue_age[i] <= queue_age[i] + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
    end else begin
      head <= head + 3'(head_due);
      tail <= tail + 3'(push);
      count <= count + 4'(push) - 4'(head_due);
    end
  end

  // Present the read data the cycle after it is registered
  dvs_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_pending | ~reset_n),
    .test_enable(scan_enable),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!reset_n) begin
      ro_data <= '0;
    end else begin
      ro_data <= ram_read_data;
    end
  end

  // Take the crossing number from the slot that the head has just left. A
  // full queue takes no push in the cycle the head leaves, so the slot is
  // not refilled before this load.
  assign served_slot = head - 3'd1;

  always_ff @(posedge read_clock) begin
    if (!reset_n) begin
      ro_bx <= '0;
    end else begin
      ro_bx <= queue_address[served_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      ro_valid <= 1'b0;
    end else begin
      read_pending <= read_now;
      if (read_pending) begin
        ro_valid <= 1'b1;
      end else if (ro_ready) begin
        ro_valid <= 1'b0;
      end
    end
  end

  // Flag a dropped accept
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      l1a_flag <= 1'b0;
    end else if ((accept_valid & queue_full) | (head_due & head_stale)) begin
      l1a_flag <= 1'b1;
    end
  end

endmodule
