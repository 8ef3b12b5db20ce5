module rsmp_ref_intake (
  input  logic        clk,
  input  logic        branch_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] ref_data,
  input  logic        ref_sof,
  input  logic        ref_valid,
  output logic        ref_ready,
  input  logic [11:0] swath_lines,

  output logic        beat_valid,
  output logic [31:0] beat_data,
  input  logic [3:0]  beat_credit,

  output logic        ref_frame_error,
  output logic        activity
);

  localparam int SKID_DEPTH = 4;
  localparam int CREDITS = 16;

  logic        transfer;
  logic        port_valid;
  logic        port_sof;
  logic [31:0] port_data;
  logic        port_clk;

  // port registers
  assign transfer = ref_valid & ref_ready;

  rsmp_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_sof <= 1'b0;
      port_data <= '0;
    end else begin
      port_sof <= ref_sof;
      port_data <= ref_data;
    end
  end

  // skid fifo
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  level;
  logic [32:0] skid [SKID_DEPTH];
  logic        not_empty;
  logic        head_sof;
  logic [31:0] head_data;
  logic        pop;
  logic        write_clk;
  logic        read_clk;

  for (genvar index = 0; index < SKID_DEPTH; index++) begin : g_skid
    logic        entry_clk;
    logic [32:0] stored;

    rsmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (port_valid && write_pointer[1:0] == 2'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {port_sof, port_data};
      end
    end

    assign skid[index] = stored;
  end

  rsmp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  rsmp_clock_gate u_read_gate (
    .clk         (branch_clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  assign level = write_pointer - read_pointer;
  assign not_empty = level != 3'd0;
  assign {head_sof, head_data} = skid[read_pointer[1:0]];

  // ref_ready is decided a cycle ahead, so it stays high only while the skid can take the beat that
  // it admits as well as those in the port register and on the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      ref_ready <= 1'b0;
    end else begin
      port_valid <= transfer;
      ref_ready <= 5'(level) + 5'(port_valid) + 5'(transfer) < 5'(SKID_DEPTH);
    end
  end

  // feeder write fifo credits
  logic [4:0] credit [4];
  logic [3:0] credit_nonzero;
  logic       credits_ok;
  logic       send;
  logic       credit_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_credit_flag
    assign credit_nonzero[lane] = credit[lane] != 5'd0;
  end

  assign credits_ok = &credit_nonzero;

  rsmp_clock_gate u_credit_gate (
    .clk         (branch_clk),
    .enable      (send | (|beat_credit)),
    .test_enable (scan_en),
    .gated_clk   (credit_clk)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_credit
    always_ff @(posedge credit_clk or negedge rst_n) begin
      if (!rst_n) begin
        credit[lane] <= 5'(CREDITS);
      end else begin
        credit[lane] <= credit[lane] - 5'(send) + 5'(beat_credit[lane]);
      end
    end
  end

  // swath framing
  logic        in_swath;
  logic [8:0]  column;
  logic [12:0] line;
  logic [12:0] last_line;
  logic        accept;
  logic        drop;
  logic        opening;
  logic        swath_end;
  logic        frame_clk;
  logic        open_clk;

  assign accept = in_swath | head_sof;
  assign send = not_empty & accept & credits_ok;
  assign drop = not_empty & ~accept;
  assign pop = send | drop;
  assign opening = send & ~in_swath;
  assign swath_end = column == 9'd511 && line == last_line;

  rsmp_clock_gate u_frame_gate (
    .clk         (branch_clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_swath <= 1'b0;
      column <= '0;
      line <= '0;
    end else begin
      in_swath <= ~swath_end;
      column <= column + 1'b1;
      if (column == 9'd511) begin
        line <= swath_end ? 13'd0 : line + 1'b1;
      end
    end
  end

  // last line of the swath
  rsmp_clock_gate u_open_gate (
    .clk         (branch_clk),
    .enable      (opening),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_line <= '0;
    end else begin
      last_line <= 13'(swath_lines) + 13'd32;
    end
  end

  assign beat_valid = send;

  // feed root term
  // the skid input valid announces a write one cycle ahead, and only a beat that can leave the
  // skid counts, so that beats held back by the feeders' credits let the branch stop
  assign activity = port_valid | pop | (|beat_credit);
  assign beat_data = head_data;

  // framing errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_frame_error <= 1'b0;
    end else begin
      ref_frame_error <= drop | (send & in_swath & head_sof);
    end
  end

endmodule
