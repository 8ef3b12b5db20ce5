module rsmp_lane_out (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic [9:0] tile_data,
  input  logic       tile_valid,
  output logic       tile_ready,

  output logic [9:0] pix_data,
  output logic       pix_valid,
  input  logic       pix_ready,

  output logic       busy
);

  // the pin register is the head and the body holds the other eleven entries
  localparam int BODY = 11;

  logic [3:0] write_index;
  logic [3:0] read_index;
  logic [3:0] body_level;
  logic [9:0] body [BODY];
  logic       pop;
  logic       head_free;
  logic       body_not_empty;
  logic       head_from_body;
  logic       head_from_tile;
  logic       body_push;
  logic       head_load;

  // pix_ready arrives late, so it only selects between values that are ready early
  assign pop = pix_valid & pix_ready;
  assign head_free = ~pix_valid | pix_ready;
  assign body_not_empty = body_level != 4'd0;
  assign head_from_body = head_free & body_not_empty;
  assign head_from_tile = head_free & ~body_not_empty & tile_valid;
  assign body_push = tile_valid & ~head_from_tile;
  assign head_load = head_from_body | head_from_tile;

  // body entries
  // every tile pixel is written at the write index, which moves on only if the pixel stays in the body,
  // to keep pix_ready off the entry clock enables
  for (genvar index = 0; index < BODY; index++) begin : g_body
    logic       entry_clk;
    logic [9:0] stored;

    rsmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (tile_valid && write_index == 4'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= tile_data;
      end
    end

    assign body[index] = stored;
  end

  // head
  logic head_clk;

  rsmp_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_data <= '0;
    end else begin
      pix_data <= body_not_empty ? body[read_index] : tile_data;
    end
  end

  // head and body state
  logic state_clk;

  rsmp_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (tile_valid | pop),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      write_index <= '0;
      read_index <= '0;
      body_level <= '0;
    end else begin
      pix_valid <= ~head_free | body_not_empty | tile_valid;
      if (body_push) begin
        write_index <= write_index == 4'(BODY - 1) ? 4'd0 : write_index + 1'b1;
      end
      if (head_from_body) begin
        read_index <= read_index == 4'(BODY - 1) ? 4'd0 : read_index + 1'b1;
      end
      body_level <= body_level + 4'(body_push) - 4'(head_from_body);
    end
  end

  // permission to the tile
  // A permission lets the tile issue one pixel in the next cycle, which reaches tile_valid 8 cycles after the
  // permission. It stays high only while the entries held after this cycle, the permissions still in flight
  // and the new one all fit in the twelve entries, so no pattern of pix_ready can overfill the lane.
  logic [6:0] granted;
  logic [3:0] in_flight;
  logic [4:0] committed;

  always_comb begin
    in_flight = 4'(tile_ready);
    for (int age = 0; age < 7; age++) begin
      in_flight = in_flight + 4'(granted[age]);
    end
  end

  assign committed = 5'(body_level) + 5'(pix_valid) + 5'(tile_valid) + 5'(in_flight);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted <= '0;
      tile_ready <= 1'b0;
    end else begin
      granted <= {granted[5:0], tile_ready};
      if (pix_ready && pix_valid) begin
        tile_ready <= committed <= 5'd12;
      end else begin
        tile_ready <= committed <= 5'd11;
      end
    end
  end

  // a withheld permission in the history keeps the lane clock running until it has left
  assign busy = tile_valid | pix_valid | body_not_empty | ~&granted;

endmodule
