// Candidate ingress and configuration parser

module dvs_ingress
  import dvs_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic [95:0] cand_data,
  input  logic        word_line,
  input  logic [2:0]  word_number,
  input  logic        word_config,
  input  logic        config_window,
  output logic [95:0] stage_data,
  output logic        stage_line,
  output logic [2:0]  stage_number,
  output logic        trig_write,
  output logic        scale_write,
  output logic        tile_write,
  output logic        top_write,
  output logic [7:0]  write_address,
  output logic        cfg_flag
);

  logic cfg_fault;

  logic [95:0] first_data;
  logic        first_line;
  logic [2:0]  first_number;
  logic        first_config;
  logic        first_window;

  logic       packet_open;
  logic [1:0] packet_table;
  logic [7:0] packet_address;
  logic [7:0] packet_remaining;

  logic       header_signature;
  logic       header_reserved;
  logic [3:0] header_table;
  logic [7:0] header_start;
  logic [7:0] header_count;
  logic [8:0] header_end;
  logic       header_fits;
  logic       header_good;
  logic       header_word;
  logic       data_word;
  logic       abandon;

  // Register the port
  always_ff @(posedge clk) begin
    first_data <= cand_data;
    first_number <= word_number;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_line <= 1'b0;
      first_config <= 1'b0;
      first_window <= 1'b0;
    end else begin
      first_line <= word_line;
      first_config <= word_config;
      first_window <= config_window;
    end
  end

  // Check a header
  assign header_signature = (first_data[95:80] == CFG_SIGNATURE);
  assign header_table = first_data[79:76];
  assign header_start = first_data[75:68];
  assign header_count = first_data[67:60];
  assign header_reserved = (first_data[59:0] == 60'd0);
  assign header_end = {1'b0, header_start} + {1'b0, header_count};

  always_comb begin
    case (header_table)
      4'(TABLE_TRIG),
      4'(TABLE_SCALE): header_fits = ~header_end[8];
      4'(TABLE_TILE): header_fits = (header_end < 9'(TILE_REGS));
      4'(TABLE_TOP): header_fits = (header_end < 9'(TOP_REGS));
      default: header_fits = 1'b0;
    endcase
  end

  assign header_good = header_signature & header_reserved & header_fits;
  assign header_word = first_config & ~packet_open;
  assign data_word = first_config & packet_open;

  // Drop an open packet when its configuration period ends
  assign abandon = packet_open & ~first_window;

  // Follow the packet
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_open <= 1'b0;
    end else if (abandon) begin
      packet_open <= 1'b0;
    end else if (header_word) begin
      packet_open <= header_good;
    end else if (data_word & (packet_remaining == 8'd0)) begin
      packet_open <= 1'b0;
    end
  end

  // Raise the sticky flag a cycle after the fault
  // The flag register sits beside its pin on the far edge of the die, and
  // the extra cycle keeps the header check off that wire.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_fault <= 1'b0;
    end else begin
      cfg_fault <= abandon | (header_word & ~header_good);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_flag <= 1'b0;
    end else if (cfg_fault) begin
      cfg_flag <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (header_word) begin
      packet_table <= header_table[1:0];
      packet_address <= header_start;
      packet_remaining <= header_count;
    end else if (data_word) begin
      packet_address <= packet_address + 8'd1;
      packet_remaining <= packet_remaining - 8'd1;
    end
  end

  // Register the word and its table write
  always_ff @(posedge clk) begin
    stage_data <= first_data;
    stage_number <= first_number;
    write_address <= packet_address;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_line <= 1'b0;
      trig_write <= 1'b0;
      scale_write <= 1'b0;
      tile_write <= 1'b0;
      top_write <= 1'b0;
    end else begin
      stage_line <= first_line;
      trig_write <= data_word & (packet_table == 2'(TABLE_TRIG));
      scale_write <= data_word & (packet_table == 2'(TABLE_SCALE));
      tile_write <= data_word & (packet_table == 2'(TABLE_TILE));
      top_write <= data_word & (packet_table == 2'(TABLE_TOP));
    end
  end

endmodule
