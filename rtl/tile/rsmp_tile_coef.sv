module rsmp_tile_coef
  import rsmp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic coef_write,
  input  logic [7:0] coef_address,
  input  logic [COEF_WIDTH-1:0] coef_wdata,
  output logic [COEF_WIDTH-1:0] coef_rdata,

  input  logic [3:0] vertical_phase,
  output logic [VTAPS-1:0][COEF_WIDTH-1:0] vertical_row,
  input  logic [3:0] horizontal_phase,
  output logic [HTAPS-1:0][COEF_WIDTH-1:0] horizontal_row
);

  localparam int VERTICAL_ENTRIES = PHASES * VTAPS;
  localparam int HORIZONTAL_ENTRIES = PHASES * HTAPS;
  localparam bit SHARED = HTAPS == VTAPS;

  // linear interpolation between the two centre taps
  function automatic logic [COEF_WIDTH-1:0] reset_value(int taps, int phase, int tap);
    if (tap == taps / 2 - 1) begin
      return COEF_WIDTH'(256 - 16 * phase);
    end else if (tap == taps / 2) begin
      return COEF_WIDTH'(16 * phase);
    end
    return '0;
  endfunction

  // port registers
  logic write;
  logic [7:0] address;
  logic [COEF_WIDTH-1:0] wdata;
  logic wdata_clk;

  rsmp_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (coef_write),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      wdata <= '0;
    end else begin
      wdata <= coef_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      address <= '0;
    end else begin
      write <= coef_write;
      address <= coef_address;
    end
  end

  // vertical table, entry 6 h + t
  logic [PHASES-1:0][VTAPS-1:0][COEF_WIDTH-1:0] vertical_table;
  logic [VERTICAL_ENTRIES-1:0][COEF_WIDTH-1:0] vertical_entries;
  logic vertical_hit;

  assign vertical_entries = vertical_table;
  assign vertical_hit = !address[7] && address[6:0] < 7'(VERTICAL_ENTRIES);

  for (genvar h = 0; h < PHASES; h++) begin : g_vertical_phase
    for (genvar t = 0; t < VTAPS; t++) begin : g_tap
      logic [COEF_WIDTH-1:0] entry;
      logic entry_clk;

      rsmp_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (write && address == 8'(VTAPS * h + t)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry <= reset_value(VTAPS, h, t);
        end else begin
          entry <= wdata;
        end
      end

      assign vertical_table[h][t] = entry;
    end
  end

  assign vertical_row = vertical_table[vertical_phase];

  // horizontal table, entry 128 + HTAPS h + t, only when the filters differ in length
  logic [COEF_WIDTH-1:0] readback;

  if (SHARED) begin : g_shared
    assign horizontal_row = vertical_table[horizontal_phase];
    assign readback = vertical_hit ? vertical_entries[address[6:0]] : '0;
  end else begin : g_horizontal
    logic [PHASES-1:0][HTAPS-1:0][COEF_WIDTH-1:0] horizontal_table;
    logic [HORIZONTAL_ENTRIES-1:0][COEF_WIDTH-1:0] horizontal_entries;
    logic horizontal_hit;

    assign horizontal_entries = horizontal_table;
    assign horizontal_hit = address[7] && 8'(address[6:0]) < 8'(HORIZONTAL_ENTRIES);

    for (genvar h = 0; h < PHASES; h++) begin : g_horizontal_phase
      for (genvar t = 0; t < HTAPS; t++) begin : g_tap
        logic [COEF_WIDTH-1:0] entry;
        logic entry_clk;

        rsmp_clock_gate u_entry_gate (
          .clk         (clk),
          .enable      (write && address == 8'(128 + HTAPS * h + t)),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
          if (!rst_n) begin
            entry <= reset_value(HTAPS, h, t);
          end else begin
            entry <= wdata;
          end
        end

        assign horizontal_table[h][t] = entry;
      end
    end

    assign horizontal_row = horizontal_table[horizontal_phase];
    assign readback = vertical_hit ? vertical_entries[address[6:0]] : horizontal_hit ? horizontal_entries[address[6:0]] : '0;
  end

  // read-back register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_rdata <= '0;
    end else begin
      coef_rdata <= readback;
    end
  end

endmodule
