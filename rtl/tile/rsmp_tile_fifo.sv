module rsmp_tile_fifo
  import rsmp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic push,
  input  logic [10:0] push_value,
  input  logic pop,
  input  logic drop,

  output logic [10:0] head,
  output logic available,
  output logic col_credit
);

  localparam int POINTER_WIDTH = $clog2(COLUMN_ENTRIES);
  localparam int COUNT_WIDTH = POINTER_WIDTH + 1;

  // entries
  logic [COLUMN_ENTRIES-1:0][10:0] entries;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;

  for (genvar e = 0; e < COLUMN_ENTRIES; e++) begin : g_entry
    logic [10:0] entry;
    logic entry_clk;

    rsmp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_WIDTH'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= push_value;
      end
    end

    assign entries[e] = entry;
  end

  assign head = entries[read_pointer];

  // pointers and fill level
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] next_count;
  logic pointer_clk;

  assign next_count = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

  rsmp_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (push || pop),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      available <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= next_count;
      available <= next_count != '0;
    end
  end

  // credit return, one a cycle
  logic [COUNT_WIDTH-1:0] pending;
  logic [COUNT_WIDTH-1:0] owed;

  assign owed = pending + COUNT_WIDTH'(pop) + COUNT_WIDTH'(drop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      col_credit <= 1'b0;
    end else begin
      pending <= owed - COUNT_WIDTH'(owed != '0);
      col_credit <= owed != '0;
    end
  end

endmodule
