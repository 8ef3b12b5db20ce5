module rsmp_control_regs
  import rsmp_pkg::*;
#(
  parameter int ADDRESS_BITS = 10,
  parameter int DATA_BITS = 12,
  parameter int READ_BITS = 24
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // request
  input  logic request_valid,
  input  logic request_write,
  input  logic [ADDRESS_BITS-1:0] request_address,
  input  logic [DATA_BITS-1:0] request_wdata,
  input  logic [1:0] request_wstrb,
  output logic request_done,
  output logic [READ_BITS-1:0] done_rdata,
  output logic done_error,

  // status pulses
  input  logic spread_clamped,
  input  logic ref_frame_error,
  input  logic ofs_frame_error,

  // control
  output logic [11:0] swath_lines,
  output logic [1:0] coef_tile,

  // coefficient bus
  output logic coef_write_start,
  output logic coef_read_start,
  input  logic coef_read_busy,
  input  logic coef_read_done,
  input  logic [COEF_WIDTH-1:0] coef_read_data
);

  localparam logic [ADDRESS_BITS-1:0] SWATH_LINES_WORD = 'h000;
  localparam logic [ADDRESS_BITS-1:0] STATUS_WORD = 'h001;
  localparam logic [ADDRESS_BITS-1:0] COEF_TILE_WORD = 'h002;
  localparam logic [ADDRESS_BITS-1:0] PARAMETERS_WORD = 'h003;
  localparam logic [ADDRESS_BITS-1:0] EVENT_COUNT_WORD = 'h006;

  logic is_swath_lines;
  logic is_status;
  logic is_coef_tile;
  logic is_parameters;
  logic is_event_count;
  logic is_coef;
  logic mapped;
  logic strobes_complete;
  logic register_write;
  logic config_write;
  logic [2:0] status;
  logic [2:0] status_set;
  logic [2:0] status_clear;
  logic [2:0][7:0] event_count;
  logic [2:0][7:0] event_count_next;
  logic config_gated_clk;
  logic status_gated_clk;

  // decode
  assign is_swath_lines = request_address == SWATH_LINES_WORD;
  assign is_status = request_address == STATUS_WORD;
  assign is_coef_tile = request_address == COEF_TILE_WORD;
  assign is_parameters = request_address == PARAMETERS_WORD;
  assign is_event_count = request_address == EVENT_COUNT_WORD;
  assign is_coef = request_address[ADDRESS_BITS-1:8] == 'h1;
  assign mapped = is_swath_lines || is_status || is_coef_tile || is_parameters || is_event_count || is_coef;
  assign strobes_complete = &request_wstrb;

  assign register_write = request_valid && request_write;
  assign config_write = register_write && (is_swath_lines || is_coef_tile);

  // completion
  assign coef_write_start = register_write && is_coef && strobes_complete;
  assign coef_read_start = request_valid && !request_write && is_coef && !coef_read_busy;
  assign request_done = request_valid && (request_write || !is_coef || coef_read_done);
  assign done_error = !mapped || (request_write && is_coef && !strobes_complete);

  always_comb begin
    done_rdata = '0;
    if (!request_write) begin
      if (is_swath_lines) begin
        done_rdata[11:0] = swath_lines;
      end
      if (is_status) begin
        done_rdata[2:0] = status;
      end
      if (is_coef_tile) begin
        done_rdata[1:0] = coef_tile;
      end
      if (is_parameters) begin
        done_rdata[3:0] = 4'(HTAPS);
      end
      if (is_event_count) begin
        done_rdata[23:0] = event_count;
      end
      if (is_coef) begin
        done_rdata[COEF_WIDTH-1:0] = coef_read_data;
      end
    end
  end

  // swath_lines and coef_tile
  rsmp_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write),
    .test_enable (scan_en),
    .gated_clk   (config_gated_clk)
  );

  always_ff @(posedge config_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      swath_lines <= 12'h3ff;
      coef_tile <= '0;
    end else begin
      if (is_swath_lines && request_wstrb[0]) begin
        swath_lines[7:0] <= request_wdata[7:0];
      end
      if (is_swath_lines && request_wstrb[1]) begin
        swath_lines[11:8] <= request_wdata[11:8];
      end
      if (is_coef_tile && request_wstrb[0]) begin
        coef_tile <= request_wdata[1:0];
      end
    end
  end

  // sticky status, a set wins over a clear in the same cycle
  assign status_set = {ofs_frame_error, ref_frame_error, spread_clamped};
  assign status_clear = (register_write && is_status && request_wstrb[0]) ? request_wdata[2:0] : 3'b000;

  rsmp_clock_gate u_status_gate (
    .clk         (clk),
    .enable      ((|status_set) || (register_write && is_status)),
    .test_enable (scan_en),
    .gated_clk   (status_gated_clk)
  );

  always_ff @(posedge status_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // event counts, cleared with their status bit and saturating at 255
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      event_count_next[i] = status_clear[i] ? 8'd0 : event_count[i];
      if (status_set[i] && event_count_next[i] != 8'hff) begin
        event_count_next[i] = event_count_next[i] + 8'd1;
      end
    end
  end

  always_ff @(posedge status_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count <= '0;
    end else begin
      event_count <= event_count_next;
    end
  end

endmodule
