module lane_proof (
  input logic pix_ready_free,
  input logic issue_free
);

  logic       clk;
  logic       rst_n = 1'b0;
  logic [1:0] reset_count = 2'd0;

  formal_clock u_clock (
    .clk (clk)
  );

  // inputs change only after a falling edge, as registers of clk would
  logic pix_ready;
  logic issue_choice;

  // reset for the first two cycles
  always @(negedge clk) begin
    if (reset_count != 2'd2) begin
      reset_count <= reset_count + 1'b1;
    end
    rst_n <= reset_count == 2'd2;
    pix_ready <= pix_ready_free;
    issue_choice <= issue_free;
  end

  // tile model
  // the tile registers the permission and may issue in the next cycle, and the pixel reaches the lane
  // exactly 8 cycles after the permission
  logic       tile_ready;
  logic [7:0] permission;
  logic       tile_valid;
  logic [9:0] tile_data;
  logic [3:0] sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      permission <= '0;
      sent <= '0;
    end else begin
      permission <= {permission[6:0], tile_ready};
      if (tile_valid) begin
        sent <= sent + 1'b1;
      end
    end
  end

  assign tile_valid = permission[7] & issue_choice;
  // consecutive pixels differ in bit 0, so a lost, repeated or overwritten pixel breaks the order
  assign tile_data = 10'(sent[0]);

  // lane
  // The solver models an asynchronous reset only at clock edges, so the gates are held open through the test
  // enable while the reset is asserted, to load every register with its reset value.
  logic [9:0] pix_data;
  logic       pix_valid;
  logic       busy;

  rsmp_lane_out u_lane (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (!rst_n),
    .tile_data  (tile_data),
    .tile_valid (tile_valid),
    .tile_ready (tile_ready),
    .pix_data   (pix_data),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .busy       (busy)
  );

  // pixels taken, in order
  logic [3:0] taken;
  logic       held_pixel;
  logic [9:0] held_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= '0;
      held_pixel <= 1'b0;
      held_data <= '0;
    end else begin
      if (pix_valid && pix_ready) begin
        taken <= taken + 1'b1;
      end
      held_pixel <= pix_valid && !pix_ready;
      held_data <= pix_data;
    end
  end

  // checked just before each rising edge
  // a lost or overwritten entry shows as a gap in the order in which pixels are taken
  logic [3:0] held;
  logic [3:0] permissions;

  assign held = sent - taken;

  always_comb begin
    permissions = 4'(u_lane.tile_ready);
    for (int age = 0; age < 8; age++) begin
      permissions = permissions + 4'(permission[age]);
    end
  end

  always_comb begin
    if (rst_n && clk == 1'b0) begin
      assert (held <= 4'd12);
      if (pix_valid && pix_ready) begin
        assert (pix_data == 10'(taken[0]));
      end
      if (held_pixel) begin
        assert (pix_valid && pix_data == held_data);
      end
      if (held != 4'd0) begin
        assert (pix_valid);
      end
    end
  end

  // invariants that make the proof inductive
  // the lane's count and history against the tile model, and the order of the held pixels
  always_comb begin
    if (rst_n) begin
      assert (held == u_lane.body_level + 4'(pix_valid));
      assert (u_lane.granted == permission[6:0]);
      assert (5'(held) + 5'(permissions) <= 5'd12);
      assert (u_lane.body_level <= 4'd11);
      assert (u_lane.read_index <= 4'd10 && u_lane.write_index <= 4'd10);
      assert ((5'(u_lane.read_index) + 5'(u_lane.body_level)) % 5'd11 == 5'(u_lane.write_index));
      if (u_lane.body_level != 4'd0) begin
        assert (pix_valid);
      end
      if (pix_valid) begin
        assert (pix_data == 10'(taken[0]));
      end
    end
  end

  for (genvar entry = 0; entry < 11; entry++) begin : g_order
    logic [3:0] position;

    assign position = 4'((5'(entry) + 5'd11 - 5'(u_lane.read_index)) % 5'd11);

    always_comb begin
      if (rst_n && position < u_lane.body_level) begin
        assert (u_lane.g_body[entry].stored[0] == 1'(taken + 4'd1 + position));
        assert (u_lane.g_body[entry].stored[9:1] == '0);
      end
    end
  end

endmodule
