module rsmp_feeder
  import rsmp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic [7:0]  beat_data,
  output logic        beat_credit,

  input  logic        item_valid,
  input  logic [3:0]  item_dmin,
  input  logic [3:0]  item_dmax,
  input  logic        item_last,
  output logic        item_credit,

  output logic [63:0] col_data,
  output logic        col_valid,
  input  logic        col_credit,

  output logic        activity,
  output logic        credit_offer,
  output logic        column_activity
);

  // line numbers run modulo 1024 and are compared by their signed difference, which is exact because
  // compared lines are never more than about 100 apart (two swath starts queued ahead of the writer)
  localparam int LINE_WIDTH = 10;

  typedef logic [LINE_WIDTH-1:0] line_t;

  function automatic logic after(input line_t a, input line_t b);
    line_t difference;
    difference = a - b;
    return !difference[LINE_WIDTH-1] && difference != '0;
  endfunction

  logic        write_go;
  logic        read_go;
  logic        retire;
  line_t       write_line;
  logic [8:0]  write_column;
  logic [8:0]  read_column;

  // write fifo
  logic       fifo_not_empty;
  logic [7:0] fifo_byte;

  rsmp_feeder_fifo #(
    .WIDTH (8),
    .DEPTH (16)
  ) u_write_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (beat_valid),
    .push_data (beat_data),
    .pop       (write_go),
    .not_empty (fifo_not_empty),
    .head_data (fifo_byte)
  );

  // line numbers of an arriving item
  line_t       centre;
  line_t       floor_base;
  line_t       arrival_base;
  line_t       arrival_rule;
  logic        arrival_clk;

  assign arrival_base = centre + line_t'(signed'(item_dmin)) - line_t'(2);
  assign arrival_rule = centre + line_t'(signed'(item_dmax)) + line_t'(3);

  rsmp_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (item_valid),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  // the first output line of the next swath is centred 33 lines after the last one of this swath,
  // and its window starts at most 10 lines before its centre
  always_ff @(posedge arrival_clk or negedge rst_n) begin
    if (!rst_n) begin
      centre <= line_t'(GUARD);
      floor_base <= line_t'(GUARD - 10);
    end else begin
      centre <= centre + (item_last ? line_t'(33) : line_t'(1));
      floor_base <= item_last ? centre + line_t'(23) : arrival_base;
    end
  end

  // line queue
  logic        current_valid;
  line_t       current_base;
  line_t       current_rule;
  logic        next_valid;
  line_t       next_base;
  line_t       next_rule;
  logic        current_stays;
  logic        load_current;
  logic        load_next;
  logic        current_clk;
  logic        next_clk;

  assign current_stays = current_valid & ~retire;
  assign load_current = ~current_stays & (next_valid | item_valid);
  assign load_next = item_valid & (current_stays | next_valid);

  rsmp_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (load_current),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_base <= '0;
      current_rule <= '0;
    end else if (next_valid) begin
      current_base <= next_base;
      current_rule <= next_rule;
    end else begin
      current_base <= arrival_base;
      current_rule <= arrival_rule;
    end
  end

  rsmp_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (load_next),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_base <= '0;
      next_rule <= '0;
    end else begin
      next_base <= arrival_base;
      next_rule <= arrival_rule;
    end
  end

  // write rule
  // a write waits while a queued line still has to read the line that it replaces, and while a line
  // not yet queued might, since such a window starts no lower than the latest base seen
  line_t       replaced_line;
  line_t       later_base;
  logic        later_clear;
  logic        current_clear;

  assign replaced_line = write_line - line_t'(8);
  assign later_base = next_valid ? next_base : floor_base;
  assign later_clear = after(later_base, replaced_line);
  assign current_clear = ~current_valid | after(current_base, replaced_line) | (write_column < read_column);
  assign write_go = fifo_not_empty & later_clear & current_clear;

  // read rule
  localparam int CREDIT_WIDTH = $clog2(COLUMN_ENTRIES + 1);

  logic [CREDIT_WIDTH-1:0] credit;
  logic       credit_in;
  logic       read_allowed;

  assign read_allowed = after(write_line, current_rule)
                      | (write_line == current_rule && write_column > read_column);
  assign read_go = current_valid & (credit != '0) & read_allowed;
  assign retire = read_go & (read_column == 9'd511);

  // write stage
  logic [8:0] write_address;
  logic [7:0] write_byte;
  logic [3:0] write_mask;
  logic       write_clk;

  rsmp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_go),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_line <= '0;
      write_column <= '0;
      write_address <= '0;
      write_byte <= '0;
      write_mask <= '0;
    end else begin
      write_column <= write_column + 1'b1;
      if (write_column == 9'd511) begin
        write_line <= write_line + 1'b1;
      end
      write_address <= write_column;
      write_byte <= fifo_byte;
      write_mask <= 4'b0001 << write_line[1:0];
    end
  end

  // read stage
  logic [8:0] read_address;
  logic [2:0] rotation_1;
  logic       read_clk;

  rsmp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_go),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_column <= '0;
      read_address <= '0;
      rotation_1 <= '0;
    end else begin
      read_column <= read_column + 1'b1;
      read_address <= read_column;
      rotation_1 <= current_base[2:0];
    end
  end

  // sram enables
  // a read that meets the write on one address is served by port A of the written macro as a
  // write-through, because the macro has no collision logic, and port B of that macro stays idle
  logic collide;
  logic write_west;
  logic write_east;
  logic through_west;
  logic through_east;
  logic read_west;
  logic read_east;
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic control_active;
  logic control_clk;

  assign collide = read_go & write_go & (read_column == write_column);

  assign control_active = read_go | write_go | item_valid
                        | write_west | write_east | read_west | read_east
                        | valid_1 | valid_2 | valid_3 | col_valid
                        | beat_credit | item_credit;

  rsmp_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_west <= 1'b0;
      write_east <= 1'b0;
      through_west <= 1'b0;
      through_east <= 1'b0;
      read_west <= 1'b0;
      read_east <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      col_valid <= 1'b0;
      beat_credit <= 1'b0;
      item_credit <= 1'b0;
      current_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      write_west <= write_go & ~write_line[2];
      write_east <= write_go & write_line[2];
      through_west <= collide & ~write_line[2];
      through_east <= collide & write_line[2];
      read_west <= read_go & ~(collide & ~write_line[2]);
      read_east <= read_go & ~(collide & write_line[2]);
      valid_1 <= read_go;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      col_valid <= valid_3;
      beat_credit <= write_go;
      item_credit <= retire;
      current_valid <= current_stays | next_valid | item_valid;
      next_valid <= load_next | (next_valid & current_stays);
    end
  end

  // srams
  logic [31:0] write_word;
  logic [31:0] write_bits;
  logic [31:0] west_a_rdata;
  logic [31:0] west_b_rdata;
  logic [31:0] east_a_rdata;
  logic [31:0] east_b_rdata;

  assign write_word = {4{write_byte}};
  assign write_bits = {{8{write_mask[3]}}, {8{write_mask[2]}}, {8{write_mask[1]}}, {8{write_mask[0]}}};

  rsmp_sram_2p_512x32 u_sram_west (
    .clk       (clk),
    .test_mode (test_mode),
    .a_write   (write_west),
    .a_read    (through_west),
    .a_address (write_address),
    .a_wdata   (write_word),
    .a_mask    (write_bits),
    .a_rdata   (west_a_rdata),
    .b_read    (read_west),
    .b_address (read_address),
    .b_rdata   (west_b_rdata)
  );

  rsmp_sram_2p_512x32 u_sram_east (
    .clk       (clk),
    .test_mode (test_mode),
    .a_write   (write_east),
    .a_read    (through_east),
    .a_address (write_address),
    .a_wdata   (write_word),
    .a_mask    (write_bits),
    .a_rdata   (east_a_rdata),
    .b_read    (read_east),
    .b_address (read_address),
    .b_rdata   (east_b_rdata)
  );

  // read tags
  logic [2:0] rotation_2;
  logic [2:0] rotation_3;
  logic [1:0] through_2;
  logic       tag_clk;
  logic       capture_clk;

  rsmp_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_2 <= '0;
      through_2 <= '0;
    end else begin
      rotation_2 <= rotation_1;
      through_2 <= {through_east, through_west};
    end
  end

  // capture at the macro pins
  logic [31:0] capture_west;
  logic [31:0] capture_east;

  rsmp_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_west <= '0;
      capture_east <= '0;
      rotation_3 <= '0;
    end else begin
      capture_west <= through_2[0] ? west_a_rdata : west_b_rdata;
      capture_east <= through_2[1] ? east_a_rdata : east_b_rdata;
      rotation_3 <= rotation_2;
    end
  end

  // column bus
  // byte j of the pair holds the latest line w with w mod 8 = j, and the window base gives the rotation
  logic [127:0] doubled;
  logic         column_clk;

  assign doubled = {capture_east, capture_west, capture_east, capture_west};

  rsmp_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (valid_3),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk or negedge rst_n) begin
    if (!rst_n) begin
      col_data <= '0;
    end else begin
      col_data <= doubled[8*rotation_3 +: 64];
    end
  end

  // column credits
  logic credit_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= col_credit;
    end
  end

  rsmp_clock_gate u_credit_gate (
    .clk         (clk),
    .enable      (read_go | credit_in),
    .test_enable (scan_en),
    .gated_clk   (credit_clk)
  );

  always_ff @(posedge credit_clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= CREDIT_WIDTH'(COLUMN_ENTRIES);
    end else begin
      credit <= credit - CREDIT_WIDTH'(read_go) + CREDIT_WIDTH'(credit_in);
    end
  end

  // root gate terms
  logic credits_out;

  assign credits_out = credit != CREDIT_WIDTH'(COLUMN_ENTRIES);
  assign credit_offer = write_go | retire;
  assign column_activity = valid_3 | col_valid | credits_out | credit_in;
  assign activity = write_go | read_go | write_west | write_east | read_west | read_east
                  | valid_1 | valid_2 | valid_3 | col_valid | beat_credit | item_credit
                  | credits_out | credit_in;

endmodule
