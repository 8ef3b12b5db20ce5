module rsmp_tile_params
  import rsmp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [PRM_WIDTH-1:0] prm_data,
  input  logic prm_valid,
  output logic prm_ready,

  input  logic [1:0] column_done,
  input  logic [1:0] position_done,

  output logic [1:0] column_ready,
  output logic [1:0][3:0] dmin,
  output logic [1:0][8:0] first_column,
  output logic [1:0][8:0] last_column,
  output logic [1:0][OFFSET_WIDTH+5:0] dy_start,
  output logic [1:0][OFFSET_WIDTH:0] dy_slope,
  output logic [1:0][9:0] dy_distance,
  output logic [1:0][3:0] dy_centres_left,
  output logic [1:0][3:0] dy_index,
  input  logic column_read_slot,
  input  logic [3:0] column_read_index,
  output logic [OFFSET_WIDTH-1:0] column_read_value,

  output logic [1:0] position_ready,
  output logic [1:0][19:0] dx_start,
  output logic [1:0][OFFSET_WIDTH:0] dx_slope,
  output logic [1:0][9:0] dx_distance,
  output logic [1:0][3:0] dx_centres_left,
  output logic [1:0][3:0] dx_index,
  input  logic position_read_slot,
  input  logic [3:0] position_read_index,
  output logic [OFFSET_WIDTH-1:0] position_read_value
);

  localparam int LINE_WORDS = CENTRES_PER_TILE + 1;
  localparam int LAST_CENTRE = CENTRES_PER_TILE - 1;
  localparam int SLOPE_WIDTH = OFFSET_WIDTH + 1;
  localparam int DY_WIDTH = OFFSET_WIDTH + 6;
  localparam int SPAN_WIDTH = 11;

  typedef enum logic [2:0] {
    SETUP_IDLE,
    SETUP_DY_MULTIPLY,
    SETUP_DY_ADD,
    SETUP_DX_READ,
    SETUP_DX_MULTIPLY,
    SETUP_DX_ADD
  } setup_state_t;

  // the span runs from centre p0 to the first column of a walker
  function automatic logic span_flat(logic [SPAN_WIDTH-1:0] span);
    return span[SPAN_WIDTH-1];
  endfunction

  function automatic logic span_beyond(logic [SPAN_WIDTH-1:0] span);
    return !span[SPAN_WIDTH-1] && span[9:6] >= 4'(LAST_CENTRE);
  endfunction

  function automatic logic [3:0] span_base(logic [SPAN_WIDTH-1:0] span);
    if (span_flat(span)) begin
      return 4'd0;
    end else if (span_beyond(span)) begin
      return 4'(LAST_CENTRE);
    end
    return span[9:6];
  endfunction

  function automatic logic [3:0] span_index(logic [SPAN_WIDTH-1:0] span);
    if (span_flat(span)) begin
      return 4'd0;
    end else if (span_beyond(span)) begin
      return 4'(LAST_CENTRE);
    end
    return span[9:6] + 4'd1;
  endfunction

  function automatic logic [3:0] span_centres(logic [SPAN_WIDTH-1:0] span);
    if (span_flat(span)) begin
      return 4'(CENTRES_PER_TILE);
    end else if (span_beyond(span)) begin
      return 4'd0;
    end
    return 4'(LAST_CENTRE) - span[9:6];
  endfunction

  function automatic logic [9:0] span_distance(logic [SPAN_WIDTH-1:0] span);
    if (span_flat(span)) begin
      return 10'(-span);
    end
    return 10'd64 - 10'(span[5:0]);
  endfunction

  // port registers
  logic take;
  logic [PRM_WIDTH-1:0] word;
  logic word_clk;

  rsmp_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (prm_valid && prm_ready),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= prm_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take <= 1'b0;
    end else begin
      take <= prm_valid && prm_ready;
    end
  end

  // fill pointer
  logic fill_slot;
  logic [3:0] fill_word;
  logic write_header;
  logic fill_clk;

  assign write_header = take && fill_word == 4'(CENTRES_PER_TILE);

  rsmp_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_slot <= 1'b0;
      fill_word <= '0;
    end else if (write_header) begin
      fill_slot <= !fill_slot;
      fill_word <= '0;
    end else begin
      fill_word <= fill_word + 4'd1;
    end
  end

  // ready leaves room for the word that may be taken in this cycle
  logic [1:0] held;
  logic [4:0] words_held;

  assign words_held = 5'(LINE_WORDS) * (5'(held[0]) + 5'(held[1])) + 5'(fill_word) + 5'(take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prm_ready <= 1'b0;
    end else begin
      prm_ready <= words_held + 5'(prm_ready) < 5'(2 * LINE_WORDS);
    end
  end

  // centre words and headers
  logic [OFFSET_WIDTH-1:0] dx_centres [2][CENTRES_PER_TILE];
  logic [OFFSET_WIDTH-1:0] dy_centres [2][CENTRES_PER_TILE];
  logic [SPAN_WIDTH-1:0] dy_span [2];
  logic [SPAN_WIDTH-1:0] dx_span [2];
  logic [1:0][3:0] dy_base;
  logic [1:0][3:0] dx_base;
  logic [1:0] dy_sloped;
  logic [1:0] dx_sloped;
  logic [SPAN_WIDTH-1:0] dy_word_span;
  logic [SPAN_WIDTH-1:0] dx_word_span;

  // dy is walked from the first column that the line keeps, dx from pixel 0
  assign dy_word_span = SPAN_WIDTH'(word[22:14]) - SPAN_WIDTH'(signed'(word[9:0]));
  assign dx_word_span = SPAN_WIDTH'(GUARD) - SPAN_WIDTH'(signed'(word[9:0]));

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [31:10] header;
    logic [SPAN_WIDTH-1:0] dy_header_span;
    logic [SPAN_WIDTH-1:0] dx_header_span;
    logic [9:0] setup_decode;
    logic header_clk;

    for (genvar w = 0; w < CENTRES_PER_TILE; w++) begin : g_word
      logic [PRM_WIDTH-1:0] centre_word;
      logic centre_clk;

      rsmp_clock_gate u_centre_gate (
        .clk         (clk),
        .enable      (take && fill_slot == 1'(s) && fill_word == 4'(w)),
        .test_enable (scan_en),
        .gated_clk   (centre_clk)
      );

      always_ff @(posedge centre_clk or negedge rst_n) begin
        if (!rst_n) begin
          centre_word <= '0;
        end else begin
          centre_word <= word;
        end
      end

      assign dx_centres[s][w] = centre_word[OFFSET_WIDTH-1:0];
      assign dy_centres[s][w] = centre_word[PRM_WIDTH-1:OFFSET_WIDTH];
    end

    rsmp_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (write_header && fill_slot == 1'(s)),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk or negedge rst_n) begin
      if (!rst_n) begin
        header <= '0;
        dy_header_span <= '0;
        dx_header_span <= '0;
        setup_decode <= '0;
      end else begin
        header <= word[31:10];
        dy_header_span <= dy_word_span;
        dx_header_span <= dx_word_span;
        setup_decode <= {!span_flat(dy_word_span) && !span_beyond(dy_word_span), span_base(dy_word_span), !span_flat(dx_word_span) && !span_beyond(dx_word_span), span_base(dx_word_span)};
      end
    end

    // the centre left of each first column, for the setup read
    assign dy_sloped[s] = setup_decode[9];
    assign dy_base[s] = setup_decode[8:5];
    assign dx_sloped[s] = setup_decode[4];
    assign dx_base[s] = setup_decode[3:0];

    assign dmin[s] = header[13:10];
    assign first_column[s] = header[22:14];
    assign last_column[s] = header[31:23];

    assign dy_span[s] = dy_header_span;
    assign dx_span[s] = dx_header_span;

    assign dy_distance[s] = span_distance(dy_span[s]);
    assign dy_centres_left[s] = span_centres(dy_span[s]);
    assign dy_index[s] = span_index(dy_span[s]);
    assign dx_distance[s] = span_distance(dx_span[s]);
    assign dx_centres_left[s] = span_centres(dx_span[s]);
    assign dx_index[s] = span_index(dx_span[s]);
  end

  // walker read ports
  assign column_read_value = dy_centres[column_read_slot][column_read_index];
  assign position_read_value = dx_centres[position_read_slot][position_read_index];

  // line setup, dy first because the column walker needs it three cycles after the header
  setup_state_t setup_state;
  logic setup_slot;
  logic [1:0] setup_pending;
  logic setup_start;
  logic setup_read;
  logic [5:0] setup_delta;
  logic setup_sloped;
  logic [3:0] setup_base;
  logic [3:0] setup_next;
  logic [OFFSET_WIDTH-1:0] base_centre;
  logic [OFFSET_WIDTH-1:0] next_centre;
  logic [SLOPE_WIDTH-1:0] setup_slope;
  logic setup_clk;

  assign setup_start = setup_state == SETUP_IDLE && setup_pending[setup_slot];
  assign setup_read = setup_start || setup_state == SETUP_DX_READ;

  assign setup_delta = setup_state == SETUP_DX_READ ? dx_span[setup_slot][5:0] : dy_span[setup_slot][5:0];
  assign setup_sloped = setup_state == SETUP_DX_READ ? dx_sloped[setup_slot] : dy_sloped[setup_slot];
  assign setup_base = setup_state == SETUP_DX_READ ? dx_base[setup_slot] : dy_base[setup_slot];
  assign setup_next = setup_base == 4'(LAST_CENTRE) ? setup_base : setup_base + 4'd1;
  assign base_centre = setup_state == SETUP_DX_READ ? dx_centres[setup_slot][setup_base] : dy_centres[setup_slot][setup_base];
  assign next_centre = setup_state == SETUP_DX_READ ? dx_centres[setup_slot][setup_next] : dy_centres[setup_slot][setup_next];
  assign setup_slope = setup_sloped ? {next_centre[OFFSET_WIDTH-1], next_centre} - {base_centre[OFFSET_WIDTH-1], base_centre} : '0;

  rsmp_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (setup_start || setup_state != SETUP_IDLE),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_state <= SETUP_IDLE;
      setup_slot <= 1'b0;
    end else begin
      case (setup_state)
        SETUP_IDLE: begin
          setup_state <= SETUP_DY_MULTIPLY;
        end
        SETUP_DY_MULTIPLY: begin
          setup_state <= SETUP_DY_ADD;
        end
        SETUP_DY_ADD: begin
          setup_state <= SETUP_DX_READ;
        end
        SETUP_DX_READ: begin
          setup_state <= SETUP_DX_MULTIPLY;
        end
        SETUP_DX_MULTIPLY: begin
          setup_state <= SETUP_DX_ADD;
        end
        default: begin
          setup_state <= SETUP_IDLE;
          setup_slot <= !setup_slot;
        end
      endcase
    end
  end

  // start offset 64 Q[s] + (Q[s+1] - Q[s]) delta through one multiplier
  logic [SLOPE_WIDTH-1:0] product_slope;
  logic [5:0] product_delta;
  logic [OFFSET_WIDTH-1:0] product_centre;
  logic [DY_WIDTH-1:0] product;
  logic [DY_WIDTH-1:0] start_sum;
  logic operand_clk;
  logic product_clk;

  rsmp_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (setup_read),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_slope <= '0;
      product_delta <= '0;
      product_centre <= '0;
    end else begin
      product_slope <= setup_slope;
      product_delta <= setup_delta;
      product_centre <= base_centre;
    end
  end

  rsmp_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (setup_state == SETUP_DY_MULTIPLY || setup_state == SETUP_DX_MULTIPLY),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= DY_WIDTH'(signed'(product_slope) * signed'({1'b0, product_delta}));
    end
  end

  assign start_sum = product + {product_centre, 6'd0};

  for (genvar s = 0; s < 2; s++) begin : g_start
    logic [SLOPE_WIDTH-1:0] dy_slope_value;
    logic [SLOPE_WIDTH-1:0] dx_slope_value;
    logic [DY_WIDTH-1:0] dy_start_value;
    logic [19:0] dx_start_value;
    logic start_clk;

    rsmp_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (setup_slot == 1'(s) && (setup_start || setup_state == SETUP_DY_ADD || setup_state == SETUP_DX_READ || setup_state == SETUP_DX_ADD)),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
      if (!rst_n) begin
        dy_slope_value <= '0;
        dx_slope_value <= '0;
        dy_start_value <= '0;
        dx_start_value <= '0;
      end else begin
        case (setup_state)
          SETUP_IDLE: begin
            dy_slope_value <= setup_slope;
          end
          SETUP_DY_ADD: begin
            dy_start_value <= start_sum;
          end
          SETUP_DX_READ: begin
            dx_slope_value <= setup_slope;
          end
          default: begin
            dx_start_value <= start_sum[19:0];
          end
        endcase
      end
    end

    assign dy_slope[s] = dy_slope_value;
    assign dx_slope[s] = dx_slope_value;
    assign dy_start[s] = dy_start_value;
    assign dx_start[s] = dx_start_value;
  end

  // slot state
  logic [1:0] column_finished;
  logic [1:0] position_finished;
  logic [1:0] release_slot;
  logic state_clk;

  assign release_slot = held & column_finished & position_finished;

  rsmp_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (write_header || setup_start || setup_state == SETUP_DY_ADD || setup_state == SETUP_DX_ADD || column_done != 2'b00 || position_done != 2'b00 || release_slot != 2'b00),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  for (genvar s = 0; s < 2; s++) begin : g_state
    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        held[s] <= 1'b0;
        setup_pending[s] <= 1'b0;
        column_ready[s] <= 1'b0;
        position_ready[s] <= 1'b0;
        column_finished[s] <= 1'b0;
        position_finished[s] <= 1'b0;
      end else if (release_slot[s]) begin
        held[s] <= 1'b0;
        column_ready[s] <= 1'b0;
        position_ready[s] <= 1'b0;
        column_finished[s] <= 1'b0;
        position_finished[s] <= 1'b0;
      end else begin
        if (write_header && fill_slot == 1'(s)) begin
          held[s] <= 1'b1;
          setup_pending[s] <= 1'b1;
        end else if (setup_start && setup_slot == 1'(s)) begin
          setup_pending[s] <= 1'b0;
        end
        if (setup_state == SETUP_DY_ADD && setup_slot == 1'(s)) begin
          column_ready[s] <= 1'b1;
        end
        if (setup_state == SETUP_DX_ADD && setup_slot == 1'(s)) begin
          position_ready[s] <= 1'b1;
        end
        if (column_done[s]) begin
          column_finished[s] <= 1'b1;
        end
        if (position_done[s]) begin
          position_finished[s] <= 1'b1;
        end
      end
    end
  end

endmodule
