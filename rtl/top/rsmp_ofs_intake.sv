module rsmp_ofs_intake (
  input  logic        clk,
  input  logic        branch_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] ofs_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ofs_sof,
  input  logic        ofs_valid,
  output logic        ofs_ready,
  input  logic [11:0] swath_lines,
  input  logic [1:0]  rows_held_next,
  output logic        write_valid,
  output logic [5:0]  write_address,
  output logic [47:0] write_data,
  output logic        row_done,
  output logic [11:0] row_lines,
  output logic        ofs_frame_error,
  output logic        activity
);

  localparam logic [3:0] LAST_WORD = 4'd14;

  logic        accept;
  logic        port_clk;
  logic        word_valid;
  logic        word_sof;
  logic [47:0] word_data;

  logic        frame_clk;
  logic        in_swath;
  logic [3:0]  word_index;
  logic [5:0]  row_index;
  logic [5:0]  last_row;
  logic [11:0] lines;
  logic [1:0]  write_slot;

  logic        swath_start;
  logic        swath_end;
  logic [3:0]  word_position;
  logic        in_swath_next;
  logic [3:0]  word_index_next;
  logic        row_closing;
  logic        ready_next;

  // port register
  assign accept = ofs_valid & ofs_ready;

  rsmp_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_sof <= 1'b0;
      word_data <= '0;
    end else begin
      word_sof <= ofs_sof;
      word_data <= {ofs_data[59:48], ofs_data[43:32], ofs_data[27:16], ofs_data[11:0]};
    end
  end

  // framing
  assign swath_start = word_valid & ~in_swath & word_sof;
  assign write_valid = word_valid & (in_swath | word_sof);
  assign word_position = in_swath ? word_index : 4'd0;
  assign row_done = write_valid & (word_position == LAST_WORD);
  assign swath_end = row_done & (row_index == last_row);

  assign write_address = {write_slot, word_position};
  assign write_data = word_data;
  assign row_lines = lines;

  always_comb begin
    in_swath_next = in_swath;
    word_index_next = word_index;
    if (swath_start) begin
      in_swath_next = 1'b1;
    end
    if (swath_end) begin
      in_swath_next = 1'b0;
    end
    if (write_valid) begin
      word_index_next = row_done ? 4'd0 : word_position + 4'd1;
    end
  end

  rsmp_clock_gate u_frame_gate (
    .clk         (branch_clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_swath <= 1'b0;
      word_index <= '0;
      row_index <= '0;
      last_row <= '0;
      lines <= '0;
      write_slot <= '0;
    end else begin
      in_swath <= in_swath_next;
      word_index <= word_index_next;
      if (swath_start) begin
        lines <= swath_lines;
        last_row <= swath_lines[11:6];
        row_index <= '0;
      end
      if (row_done) begin
        row_index <= row_index + 6'd1;
        write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
      end
    end
  end

  // offsets root term
  // the framing takes a word in the cycle after the port register, so the term starts at the port
  assign activity = accept | word_valid;

  // A word taken in this cycle is written in the next one and may fill the
  // last free slot there, so ready is computed as if that row were held already.
  assign row_closing = in_swath_next & (word_index_next == LAST_WORD);
  assign ready_next = (accept & row_closing) ? (rows_held_next < 2'd2) : (rows_held_next != 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      ofs_ready <= 1'b0;
      ofs_frame_error <= 1'b0;
    end else begin
      word_valid <= accept;
      ofs_ready <= ready_next;
      ofs_frame_error <= word_valid & (in_swath ? word_sof : ~word_sof);
    end
  end

endmodule
