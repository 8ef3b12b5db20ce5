module rsmp_offset_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [5:0]  write_address,
  input  logic [47:0] write_data,
  input  logic        row_done,
  input  logic [11:0] row_lines,
  input  logic        read_request,
  input  logic [5:0]  read_address,
  output logic        read_grant,
  output logic [47:0] read_data,
  input  logic [1:0]  release_rows,
  output logic [1:0]  rows_held,
  output logic [1:0]  rows_held_next,
  output logic [35:0] slot_lines,
  output logic        activity
);

  localparam int SLOTS = 3;

  logic [5:0]  address;
  logic [63:0] wdata;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic        read_pending;
  logic        data_clk;

  // single port, writes first
  assign read_grant = read_request & ~write_valid;
  assign address = write_valid ? write_address : read_address;
  assign wdata = {4'd0, write_data[47:36], 4'd0, write_data[35:24], 4'd0, write_data[23:12], 4'd0, write_data[11:0]};

  rsmp_sram_1p_64x64 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .write     (write_valid),
    .read      (read_grant),
    .address   (address),
    .wdata     (wdata),
    .mask      ({64{1'b1}}),
    .rdata     (rdata)
  );

  // read data register at the macro
  rsmp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= {rdata[59:48], rdata[43:32], rdata[27:16], rdata[11:0]};
    end
  end

  // rows held
  assign rows_held_next = rows_held + {1'b0, row_done} - release_rows;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      rows_held <= '0;
    end else begin
      read_pending <= read_grant;
      rows_held <= rows_held_next;
    end
  end

  assign activity = read_request | read_pending | (release_rows != 2'd0);

  // swath lines of each slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        lines_clk;
    logic [11:0] lines;

    rsmp_clock_gate u_lines_gate (
      .clk         (clk),
      .enable      (row_done && write_address[5:4] == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (lines_clk)
    );

    always_ff @(posedge lines_clk or negedge rst_n) begin
      if (!rst_n) begin
        lines <= '0;
      end else begin
        lines <= row_lines;
      end
    end

    assign slot_lines[12*slot +: 12] = lines;
  end

endmodule
