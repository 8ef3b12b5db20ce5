module rsmp_interp
  import rsmp_pkg::TILES, rsmp_pkg::PRM_WIDTH, rsmp_pkg::HTAPS, rsmp_pkg::GUARD;
  import rsmp_pkg::STRIP_PIXELS, rsmp_pkg::CENTRES_PER_TILE;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [1:0]                 rows_held,
  input  logic [35:0]                slot_lines,
  output logic                       read_request,
  output logic [5:0]                 read_address,
  input  logic                       read_grant,
  input  logic [47:0]                read_data,
  output logic [1:0]                 release_rows,
  output logic [TILES*PRM_WIDTH-1:0] prm_data,
  output logic [TILES-1:0]           prm_valid,
  input  logic [TILES-1:0]           prm_ready,
  output logic                       line_valid,
  input  logic                       line_ready,
  output logic [3:0]                 line_dmin,
  output logic [3:0]                 line_dmax,
  output logic                       line_first,
  output logic                       line_last,
  output logic                       spread_clamped,
  output logic [TILES-1:0]           prm_offer,
  output logic                       line_offer,
  output logic                       activity
);

  localparam int PATCH = 64;
  localparam int PATCHES = 30;
  localparam logic [1:0] LAST_TILE = 2'(TILES - 1);
  localparam logic [3:0] LAST_INDEX = 4'(CENTRES_PER_TILE - 1);
  localparam int MAX_SPREAD = 2;

  // centre at or before global position x, and the weight of the next one
  function automatic int centre_at(input int x);
    if (x < PATCH / 2) begin
      return 0;
    end
    if (x >= PATCH * PATCHES - PATCH / 2) begin
      return PATCHES - 1;
    end
    return (x - PATCH / 2) / PATCH;
  endfunction

  function automatic int centre_weight(input int x);
    if (x < PATCH / 2 || x >= PATCH * PATCHES - PATCH / 2) begin
      return 0;
    end
    return (x - PATCH / 2) % PATCH;
  endfunction

  // word of the first centre that each tile takes (centres 0, 6, 14 and 20)
  function automatic logic [3:0] first_word(input logic [1:0] tile);
    case (tile)
      2'd1: return 4'd3;
      2'd2: return 4'd7;
      2'd3: return 4'd10;
      default: return 4'd0;
    endcase
  endfunction

  function automatic logic [1:0] slot_after(input logic [1:0] slot, input logic [1:0] count);
    logic [2:0] sum;
    sum = {1'b0, slot} + {1'b0, count};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    LINE,
    ROWS,
    CENTRES,
    HEADERS,
    HANDOVER
  } state_t;

  state_t      state;
  logic        sequence_clk;
  logic [11:0] line_index;
  logic [11:0] last_line;
  logic [5:0]  last_row;
  logic [5:0]  head_row;
  logic [1:0]  head_slot;
  logic [5:0]  row_weight;
  logic        two_rows;
  logic [1:0]  issue_tile;
  logic [3:0]  issue_index;
  logic        issue_second;
  logic        fetch_valid;
  logic        fetch_second;
  logic        fetch_parity;
  logic        data_valid;
  logic        data_second;
  logic        data_parity;
  logic        operand_valid;
  logic        partial_valid;
  logic        product_valid;
  logic        result_valid;

  logic [11:0] head_lines;
  logic        above_centres;
  logic [11:0] past_centre;
  logic [5:0]  centre_row;
  logic        between_rows;
  logic [5:0]  first_row;
  logic        sequence_enable;
  logic [1:0]  rows_needed;
  logic        rows_ready;
  logic        drained;
  logic        load_headers;
  logic        load_item;
  logic        swath_done;
  logic [3:0]  fetch_word;

  logic        data_clk;
  logic [6:0]  weight;
  logic signed [11:0] dx_sample;
  logic signed [11:0] dy_sample;
  logic signed [11:0] dx_operand;
  logic signed [11:0] dy_operand;
  logic [6:0]  operand_weight;
  logic        operand_second;
  logic        partial_clk;
  logic signed [16:0] dx_low;
  logic signed [16:0] dy_low;
  logic signed [15:0] dx_high;
  logic signed [15:0] dy_high;
  logic        partial_second;
  logic        product_clk;
  logic signed [17:0] dx_product;
  logic signed [17:0] dy_product;
  logic        product_second;
  logic        first_clk;
  logic signed [17:0] dx_first;
  logic signed [17:0] dy_first;
  logic        sum_clk;
  logic signed [17:0] dx_sum;
  logic signed [17:0] dy_sum;

  logic        result_clk;
  logic [1:0]  deliver_tile;
  logic [3:0]  deliver_index;
  logic signed [3:0] dy_floor;
  logic signed [3:0] dmin;
  logic signed [3:0] dmax;
  logic [4:0]  spread;
  logic        clamp;

  logic [TILES-1:0] start_hit;
  logic [TILES-1:0] end_hit;
  logic [5:0]  hit_weight [TILES];
  logic signed [17:0] word_dx [TILES];
  logic        edge_hit;
  logic        edge_at_end;
  logic [5:0]  edge_weight_next;
  logic signed [17:0] edge_left_next;
  logic        edge_clk;
  logic        edge_valid;
  logic [1:0]  edge_tile;
  logic        edge_end;
  logic [5:0]  edge_weight;
  logic signed [17:0] edge_left;
  logic        slope_valid;
  logic [1:0]  slope_tile;
  logic        slope_end;
  logic [5:0]  slope_weight;
  logic signed [17:0] slope_left;
  logic signed [18:0] edge_slope;
  logic        scale_valid;
  logic [1:0]  scale_tile;
  logic        scale_end;
  logic signed [17:0] scale_left;
  logic signed [21:0] scale_low;
  logic signed [21:0] scale_high;
  logic        floor_valid;
  logic [1:0]  floor_tile;
  logic        floor_end;
  logic signed [17:0] floor_left;
  logic signed [23:0] floor_product;
  logic signed [23:0] edge_offset;
  logic [3:0]  edge_floor;

  logic        item_clk;

  // line setup
  always_comb begin
    case (head_slot)
      2'd1: head_lines = slot_lines[23:12];
      2'd2: head_lines = slot_lines[35:24];
      default: head_lines = slot_lines[11:0];
    endcase
  end

  assign above_centres = line_index < 12'(PATCH / 2);
  assign past_centre = line_index - 12'(PATCH / 2);
  assign centre_row = past_centre[11:6];
  assign between_rows = ~above_centres & (centre_row < last_row);
  assign first_row = above_centres ? 6'd0 : (between_rows ? centre_row : last_row);
  assign rows_needed = two_rows ? 2'd2 : 2'd1;
  assign rows_ready = rows_held >= rows_needed;

  // centre reads
  // Each tile starts on an even centre, so one word holds its centres 2 v and 2 v + 1.
  assign fetch_word = first_word(issue_tile) + {1'b0, issue_index[3:1]};
  assign read_address = {(issue_second & two_rows) ? slot_after(head_slot, 2'd1) : head_slot, fetch_word};
  // The second read waits for an empty bus register. One tile's centres are 8 reads
  // apart, so this holds only while delivery follows the grant by at most 7 cycles.
  assign read_request = (state == CENTRES) & (~issue_second | ~prm_valid[issue_tile]);
  assign sequence_enable = ((state == IDLE) & (rows_held != 2'd0)) | (state == LINE) | ((state == ROWS) & rows_ready)
                         | read_grant | fetch_valid | data_valid | operand_valid | partial_valid | product_valid
                         | result_valid | load_headers | load_item;

  // handover
  assign drained = ~fetch_valid & ~data_valid & ~operand_valid & ~partial_valid & ~product_valid & ~result_valid
                 & ~edge_valid & ~slope_valid & ~scale_valid & ~floor_valid;
  assign load_headers = (state == HEADERS) & drained & (prm_valid == '0);
  // The item waits for an empty line register rather than for line_ready, so
  // that the ready from the four feeders only reaches the line_valid flop.
  assign load_item = (state == HANDOVER) & (prm_valid == '0) & ~line_valid;
  assign swath_done = load_item & (line_index == last_line);

  always_comb begin
    release_rows = 2'd0;
    if (state == LINE) begin
      release_rows = {1'b0, first_row != head_row};
    end
    if (swath_done) begin
      release_rows = 2'(last_row - head_row + 6'd1);
    end
  end

  rsmp_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_enable),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      line_index <= '0;
      last_line <= '0;
      last_row <= '0;
      head_row <= '0;
      head_slot <= '0;
      row_weight <= '0;
      two_rows <= 1'b0;
      issue_tile <= '0;
      issue_index <= '0;
      issue_second <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_second <= 1'b0;
      fetch_parity <= 1'b0;
      data_valid <= 1'b0;
      data_second <= 1'b0;
      data_parity <= 1'b0;
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      fetch_valid <= read_grant;
      fetch_second <= issue_second;
      fetch_parity <= issue_index[0];
      data_valid <= fetch_valid;
      data_second <= fetch_second;
      data_parity <= fetch_parity;
      operand_valid <= data_valid;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
      result_valid <= product_valid & product_second;

      case (state)
        IDLE: begin
          if (rows_held != 2'd0) begin
            line_index <= '0;
            last_line <= head_lines;
            last_row <= head_lines[11:6];
            head_row <= '0;
            state <= LINE;
          end
        end

        LINE: begin
          row_weight <= between_rows ? past_centre[5:0] : 6'd0;
          two_rows <= between_rows;
          head_row <= first_row;
          head_slot <= slot_after(head_slot, release_rows);
          issue_tile <= '0;
          issue_index <= '0;
          issue_second <= 1'b0;
          state <= ROWS;
        end

        ROWS: begin
          if (rows_ready) begin
            state <= CENTRES;
          end
        end

        CENTRES: begin
          if (read_grant) begin
            issue_second <= ~issue_second;
          end
          if (read_grant & issue_second) begin
            issue_tile <= (issue_tile == LAST_TILE) ? 2'd0 : issue_tile + 2'd1;
          end
          if (read_grant & issue_second & (issue_tile == LAST_TILE)) begin
            issue_index <= issue_index + 4'd1;
          end
          if (read_grant & issue_second & (issue_tile == LAST_TILE) & (issue_index == LAST_INDEX)) begin
            state <= HEADERS;
          end
        end

        HEADERS: begin
          if (load_headers) begin
            state <= HANDOVER;
          end
        end

        HANDOVER: begin
          if (load_item) begin
            line_index <= line_index + 12'd1;
            state <= LINE;
          end
          if (swath_done) begin
            head_slot <= slot_after(head_slot, release_rows);
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // vertical interpolation, one centre in two reads
  // Sample select, partial products, their sum and the accumulation take a register
  // stage each. Synthesis trades the depth of every cone for area up to the top's
  // longest path, and the gated clocks of this block arrive up to 1 ns apart.
  assign weight = data_second ? {1'b0, row_weight} : 7'(PATCH) - {1'b0, row_weight};
  assign dx_sample = data_parity ? read_data[35:24] : read_data[11:0];
  assign dy_sample = data_parity ? read_data[47:36] : read_data[23:12];

  rsmp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      dx_operand <= '0;
      dy_operand <= '0;
      operand_weight <= '0;
      operand_second <= 1'b0;
    end else begin
      dx_operand <= dx_sample;
      dy_operand <= dy_sample;
      operand_weight <= weight;
      operand_second <= data_second;
    end
  end

  // partial products
  rsmp_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      dx_low <= '0;
      dy_low <= '0;
      dx_high <= '0;
      dy_high <= '0;
      partial_second <= 1'b0;
    end else begin
      dx_low <= 17'(dx_operand) * 17'($signed({1'b0, operand_weight[3:0]}));
      dy_low <= 17'(dy_operand) * 17'($signed({1'b0, operand_weight[3:0]}));
      dx_high <= 16'(dx_operand) * 16'($signed({1'b0, operand_weight[6:4]}));
      dy_high <= 16'(dy_operand) * 16'($signed({1'b0, operand_weight[6:4]}));
      partial_second <= operand_second;
    end
  end

  // products
  rsmp_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      dx_product <= '0;
      dy_product <= '0;
      product_second <= 1'b0;
    end else begin
      dx_product <= 18'(dx_low) + (18'(dx_high) <<< 4);
      dy_product <= 18'(dy_low) + (18'(dy_high) <<< 4);
      product_second <= partial_second;
    end
  end

  // sums
  // The first product of a centre is held in its own bank, so that the row select
  // stays on the gate enables and off the carry chain.
  rsmp_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (product_valid & ~product_second),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      dx_first <= '0;
      dy_first <= '0;
    end else begin
      dx_first <= dx_product;
      dy_first <= dy_product;
    end
  end

  rsmp_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid & product_second),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      dx_sum <= '0;
      dy_sum <= '0;
    end else begin
      dx_sum <= dx_first + dx_product;
      dy_sum <= dy_first + dy_product;
    end
  end

  // line window over all centres
  assign dy_floor = dy_sum[17:14];

  rsmp_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_valid | edge_valid | slope_valid | scale_valid | floor_valid | (state == LINE)),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      deliver_tile <= '0;
      deliver_index <= '0;
      dmin <= '0;
      dmax <= '0;
      edge_valid <= 1'b0;
      slope_valid <= 1'b0;
      scale_valid <= 1'b0;
      floor_valid <= 1'b0;
    end else if (state == LINE) begin
      deliver_tile <= '0;
      deliver_index <= '0;
      edge_valid <= 1'b0;
      slope_valid <= 1'b0;
      scale_valid <= 1'b0;
      floor_valid <= 1'b0;
    end else begin
      edge_valid <= edge_hit;
      slope_valid <= edge_valid;
      scale_valid <= slope_valid;
      floor_valid <= scale_valid;
      if (result_valid) begin
        deliver_tile <= (deliver_tile == LAST_TILE) ? 2'd0 : deliver_tile + 2'd1;
      end
      if (result_valid && deliver_tile == LAST_TILE) begin
        deliver_index <= deliver_index + 4'd1;
      end
      if (result_valid && ((deliver_tile == 2'd0 && deliver_index == 4'd0) || dy_floor < dmin)) begin
        dmin <= dy_floor;
      end
      if (result_valid && ((deliver_tile == 2'd0 && deliver_index == 4'd0) || dy_floor > dmax)) begin
        dmax <= dy_floor;
      end
    end
  end

  // strip edge columns
  // The offset at a strip edge lies between two centres of the same tile.
  // The left centre is still in that tile's bus register when the right one
  // is delivered, so no copy of it is kept, and the right one stays in dx_sum
  // for the cycle after its delivery, since deliveries are 2 cycles apart.
  // The select, the subtract, the two partial products and their sum each
  // take a stage of their own.
  always_comb begin
    edge_hit = 1'b0;
    edge_at_end = 1'b0;
    edge_weight_next = '0;
    edge_left_next = dx_sum;
    for (int tile = 0; tile < TILES; tile++) begin
      if (start_hit[tile] | end_hit[tile]) begin
        edge_hit = 1'b1;
        edge_at_end = end_hit[tile];
        edge_weight_next = hit_weight[tile];
      end
      if (deliver_tile == 2'(tile) && hit_weight[tile] != 6'd0) begin
        edge_left_next = word_dx[tile];
      end
    end
  end

  // The four stages share one gate and shift together whenever one of them
  // holds an edge, so that no register passes its value to another branch.
  // Each stage is read only in the cycle in which its valid is high.
  rsmp_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (edge_hit | edge_valid | slope_valid | scale_valid),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge edge_clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_tile <= '0;
      edge_end <= 1'b0;
      edge_weight <= '0;
      edge_left <= '0;
      slope_tile <= '0;
      slope_end <= 1'b0;
      slope_weight <= '0;
      slope_left <= '0;
      edge_slope <= '0;
      scale_tile <= '0;
      scale_end <= 1'b0;
      scale_left <= '0;
      scale_low <= '0;
      scale_high <= '0;
      floor_tile <= '0;
      floor_end <= 1'b0;
      floor_left <= '0;
      floor_product <= '0;
    end else begin
      // edge
      edge_tile <= deliver_tile;
      edge_end <= edge_at_end;
      edge_weight <= edge_weight_next;
      edge_left <= edge_left_next;

      // slope
      slope_tile <= edge_tile;
      slope_end <= edge_end;
      slope_weight <= edge_weight;
      slope_left <= edge_left;
      edge_slope <= 19'(dx_sum) - 19'(edge_left);

      // partial products of slope and weight
      scale_tile <= slope_tile;
      scale_end <= slope_end;
      scale_left <= slope_left;
      scale_low <= 22'(edge_slope) * 22'($signed({1'b0, slope_weight[2:0]}));
      scale_high <= 22'(edge_slope) * 22'($signed({1'b0, slope_weight[5:3]}));

      // floor
      floor_tile <= scale_tile;
      floor_end <= scale_end;
      floor_left <= scale_left;
      floor_product <= 24'(scale_low) + (24'(scale_high) <<< 3);
    end
  end

  assign edge_offset = 24'(floor_left) * 24'sd64 + floor_product;
  assign edge_floor = 4'(edge_offset >>> 20);

  // parameter buses
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    localparam int FIRST_CENTRE = 2 * int'(first_word(2'(tile)));
    localparam int START_X = STRIP_PIXELS * tile;
    localparam int END_X = START_X + STRIP_PIXELS - 1;
    localparam int START_WEIGHT = centre_weight(START_X);
    localparam int END_WEIGHT = centre_weight(END_X);
    localparam logic [3:0] START_INDEX = 4'(centre_at(START_X) - FIRST_CENTRE + (START_WEIGHT != 0 ? 1 : 0));
    localparam logic [3:0] END_INDEX = 4'(centre_at(END_X) - FIRST_CENTRE + (END_WEIGHT != 0 ? 1 : 0));
    localparam logic [9:0] FIRST_CENTRE_COLUMN = 10'(PATCH * FIRST_CENTRE + PATCH / 2 + GUARD - START_X);
    localparam logic [8:0] FIRST_COLUMN_BASE = 9'(GUARD - (HTAPS / 2 - 1));
    localparam logic [8:0] LAST_COLUMN_BASE = 9'(STRIP_PIXELS - 1 + GUARD + HTAPS / 2);

    logic                 delivering;
    logic                 load;
    logic                 word_clk;
    logic [PRM_WIDTH-1:0] word;
    logic [3:0]           start_floor;
    logic [3:0]           end_floor;
    logic [8:0]           first_column;
    logic [8:0]           last_column;
    logic [PRM_WIDTH-1:0] header;

    assign delivering = result_valid & (deliver_tile == 2'(tile));
    assign start_hit[tile] = delivering & (deliver_index == START_INDEX);
    assign end_hit[tile] = delivering & (deliver_index == END_INDEX);
    assign hit_weight[tile] = start_hit[tile] ? 6'(START_WEIGHT) : (end_hit[tile] ? 6'(END_WEIGHT) : 6'd0);
    assign word_dx[tile] = word[17:0];

    always_ff @(posedge result_clk or negedge rst_n) begin
      if (!rst_n) begin
        start_floor <= '0;
        end_floor <= '0;
      end else begin
        if (floor_valid && floor_tile == 2'(tile) && !floor_end) begin
          start_floor <= edge_floor;
        end
        if (floor_valid && floor_tile == 2'(tile) && floor_end) begin
          end_floor <= edge_floor;
        end
      end
    end

    assign first_column = FIRST_COLUMN_BASE + {{5{start_floor[3]}}, start_floor};
    assign last_column = LAST_COLUMN_BASE + {{5{end_floor[3]}}, end_floor};
    assign header = {4'd0, last_column, first_column, dmin, FIRST_CENTRE_COLUMN};

    // A header is loaded only once the pipeline has drained, so the word select
    // is the valid register itself rather than the drain decode behind load_headers.
    assign load = delivering | load_headers;

    rsmp_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= result_valid ? {dy_sum, dx_sum} : header;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        prm_valid[tile] <= 1'b0;
      end else begin
        prm_valid[tile] <= load | (prm_valid[tile] & ~prm_ready[tile]);
      end
    end

    assign prm_data[PRM_WIDTH*tile +: PRM_WIDTH] = word;
    assign prm_offer[tile] = load;
  end

  // line item to the feeders
  assign spread = {dmax[3], dmax} - {dmin[3], dmin};
  assign clamp = spread > 5'(MAX_SPREAD);

  rsmp_clock_gate u_item_gate (
    .clk         (clk),
    .enable      (load_item),
    .test_enable (scan_en),
    .gated_clk   (item_clk)
  );

  always_ff @(posedge item_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_dmin <= '0;
      line_dmax <= '0;
      line_first <= 1'b0;
      line_last <= 1'b0;
    end else begin
      line_dmin <= dmin;
      line_dmax <= clamp ? dmin + 4'(MAX_SPREAD) : dmax;
      line_first <= line_index == 12'd0;
      line_last <= line_index == last_line;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      spread_clamped <= 1'b0;
    end else begin
      line_valid <= load_item | (line_valid & ~line_ready);
      spread_clamped <= load_item & clamp;
    end
  end

  // interpolator root term
  // a wait on rows, parameter words or the feeders is not a term, because the branch that ends it
  // announces itself
  assign line_offer = load_item;
  // a pending read is a term, because the store may grant it after a run of offset writes with nothing else running
  assign activity = sequence_enable | read_request | result_valid | edge_valid | slope_valid | scale_valid
                  | floor_valid | (|prm_offer) | spread_clamped;

endmodule
