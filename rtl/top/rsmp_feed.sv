module rsmp_feed (
  input  logic         clk,
  input  logic         feed_clk,
  input  logic [3:0]   feeder_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic [31:0]  ref_data,
  input  logic         ref_sof,
  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [11:0]  swath_lines,

  input  logic         line_valid,
  input  logic         line_offer,
  output logic         line_ready,
  input  logic [3:0]   line_dmin,
  input  logic [3:0]   line_dmax,
  // the start of a swath follows from line_last of the item before it
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         line_first,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         line_last,

  output logic [255:0] col_data,
  output logic [3:0]   col_valid,
  input  logic [3:0]   col_credit,

  output logic         ref_frame_error,

  output logic [4:0]   feed_activity,
  output logic [3:0]   feeder_activity,
  output logic [3:0]   column_activity
);

  // reference intake
  logic        intake_valid;
  logic [31:0] intake_data;
  logic [3:0]  beat_credit_west;

  logic       intake_activity;

  rsmp_ref_intake u_intake (
    .clk             (clk),
    .branch_clk      (feed_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ref_data        (ref_data),
    .ref_sof         (ref_sof),
    .ref_valid       (ref_valid),
    .ref_ready       (ref_ready),
    .swath_lines     (swath_lines),
    .beat_valid      (intake_valid),
    .beat_data       (intake_data),
    .beat_credit     (beat_credit_west),
    .ref_frame_error (ref_frame_error),
    .activity        (intake_activity)
  );

  // line items
  logic       lines_valid;
  logic [3:0] lines_dmin;
  logic [3:0] lines_dmax;
  logic       lines_last;
  logic [3:0] item_credit_west;
  logic       lines_activity;

  rsmp_feeder_lines u_lines (
    .clk         (feed_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .line_valid  (line_valid),
    .line_ready  (line_ready),
    .line_dmin   (line_dmin),
    .line_dmax   (line_dmax),
    .line_last   (line_last),
    .item_valid  (lines_valid),
    .item_dmin   (lines_dmin),
    .item_dmax   (lines_dmax),
    .item_last   (lines_last),
    .item_credit (item_credit_west),
    .activity    (lines_activity)
  );

  // lane pipeline, one stage per tile pitch
  logic        stage_valid [4];
  logic [31:0] stage0_data;
  logic [23:0] stage1_data;
  logic [15:0] stage2_data;
  logic [7:0]  stage3_data;
  logic        item_valid [4];
  logic [3:0]  item_dmin [4];
  logic [3:0]  item_dmax [4];
  logic        item_last [4];
  logic [3:0]  stage0_beat_credit;
  logic [2:0]  stage1_beat_credit;
  logic [1:0]  stage2_beat_credit;
  logic        stage3_beat_credit;
  logic [3:0]  stage0_item_credit;
  logic [2:0]  stage1_item_credit;
  logic [1:0]  stage2_item_credit;
  logic        stage3_item_credit;
  logic        feeder_beat_credit [4];
  logic        feeder_item_credit [4];
  logic [3:0]  stage_activity;
  logic [3:0]  credit_offer;

  assign beat_credit_west = stage0_beat_credit;
  assign item_credit_west = stage0_item_credit;

  rsmp_lane_pipe #(
    .LANES (4)
  ) u_stage0 (
    .clk             (feed_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .beat_valid_in   (intake_valid),
    .beat_data_in    (intake_data),
    .beat_valid_out  (stage_valid[0]),
    .beat_data_out   (stage0_data),
    .item_valid_in   (lines_valid),
    .item_dmin_in    (lines_dmin),
    .item_dmax_in    (lines_dmax),
    .item_last_in    (lines_last),
    .item_valid_out  (item_valid[0]),
    .item_dmin_out   (item_dmin[0]),
    .item_dmax_out   (item_dmax[0]),
    .item_last_out   (item_last[0]),
    .beat_credit_in  ({stage1_beat_credit, feeder_beat_credit[0]}),
    .beat_credit_out (stage0_beat_credit),
    .item_credit_in  ({stage1_item_credit, feeder_item_credit[0]}),
    .item_credit_out (stage0_item_credit),
    .activity        (stage_activity[0])
  );

  rsmp_lane_pipe #(
    .LANES (3)
  ) u_stage1 (
    .clk             (feed_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .beat_valid_in   (stage_valid[0]),
    .beat_data_in    (stage0_data[31:8]),
    .beat_valid_out  (stage_valid[1]),
    .beat_data_out   (stage1_data),
    .item_valid_in   (item_valid[0]),
    .item_dmin_in    (item_dmin[0]),
    .item_dmax_in    (item_dmax[0]),
    .item_last_in    (item_last[0]),
    .item_valid_out  (item_valid[1]),
    .item_dmin_out   (item_dmin[1]),
    .item_dmax_out   (item_dmax[1]),
    .item_last_out   (item_last[1]),
    .beat_credit_in  ({stage2_beat_credit, feeder_beat_credit[1]}),
    .beat_credit_out (stage1_beat_credit),
    .item_credit_in  ({stage2_item_credit, feeder_item_credit[1]}),
    .item_credit_out (stage1_item_credit),
    .activity        (stage_activity[1])
  );

  rsmp_lane_pipe #(
    .LANES (2)
  ) u_stage2 (
    .clk             (feed_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .beat_valid_in   (stage_valid[1]),
    .beat_data_in    (stage1_data[23:8]),
    .beat_valid_out  (stage_valid[2]),
    .beat_data_out   (stage2_data),
    .item_valid_in   (item_valid[1]),
    .item_dmin_in    (item_dmin[1]),
    .item_dmax_in    (item_dmax[1]),
    .item_last_in    (item_last[1]),
    .item_valid_out  (item_valid[2]),
    .item_dmin_out   (item_dmin[2]),
    .item_dmax_out   (item_dmax[2]),
    .item_last_out   (item_last[2]),
    .beat_credit_in  ({stage3_beat_credit, feeder_beat_credit[2]}),
    .beat_credit_out (stage2_beat_credit),
    .item_credit_in  ({stage3_item_credit, feeder_item_credit[2]}),
    .item_credit_out (stage2_item_credit),
    .activity        (stage_activity[2])
  );

  rsmp_lane_pipe #(
    .LANES (1)
  ) u_stage3 (
    .clk             (feed_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .beat_valid_in   (stage_valid[2]),
    .beat_data_in    (stage2_data[15:8]),
    .beat_valid_out  (stage_valid[3]),
    .beat_data_out   (stage3_data),
    .item_valid_in   (item_valid[2]),
    .item_dmin_in    (item_dmin[2]),
    .item_dmax_in    (item_dmax[2]),
    .item_last_in    (item_last[2]),
    .item_valid_out  (item_valid[3]),
    .item_dmin_out   (item_dmin[3]),
    .item_dmax_out   (item_dmax[3]),
    .item_last_out   (item_last[3]),
    .beat_credit_in  (feeder_beat_credit[3]),
    .beat_credit_out (stage3_beat_credit),
    .item_credit_in  (feeder_item_credit[3]),
    .item_credit_out (stage3_item_credit),
    .activity        (stage_activity[3])
  );

  // feeders
  logic [7:0] feeder_byte [4];
  logic [3:0] feeder_own_activity;

  assign feeder_byte[0] = stage0_data[7:0];
  assign feeder_byte[1] = stage1_data[7:0];
  assign feeder_byte[2] = stage2_data[7:0];
  assign feeder_byte[3] = stage3_data;

  rsmp_feeder u_feeder0 (
    .clk         (feeder_clk[0]),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .beat_valid  (stage_valid[0]),
    .beat_data   (feeder_byte[0]),
    .beat_credit (feeder_beat_credit[0]),
    .item_valid  (item_valid[0]),
    .item_dmin   (item_dmin[0]),
    .item_dmax   (item_dmax[0]),
    .item_last   (item_last[0]),
    .item_credit (feeder_item_credit[0]),
    .col_data    (col_data[63:0]),
    .col_valid   (col_valid[0]),
    .col_credit  (col_credit[0]),
    .activity        (feeder_own_activity[0]),
    .credit_offer    (credit_offer[0]),
    .column_activity (column_activity[0])
  );

  rsmp_feeder u_feeder1 (
    .clk         (feeder_clk[1]),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .beat_valid  (stage_valid[1]),
    .beat_data   (feeder_byte[1]),
    .beat_credit (feeder_beat_credit[1]),
    .item_valid  (item_valid[1]),
    .item_dmin   (item_dmin[1]),
    .item_dmax   (item_dmax[1]),
    .item_last   (item_last[1]),
    .item_credit (feeder_item_credit[1]),
    .col_data    (col_data[127:64]),
    .col_valid   (col_valid[1]),
    .col_credit  (col_credit[1]),
    .activity        (feeder_own_activity[1]),
    .credit_offer    (credit_offer[1]),
    .column_activity (column_activity[1])
  );

  rsmp_feeder u_feeder2 (
    .clk         (feeder_clk[2]),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .beat_valid  (stage_valid[2]),
    .beat_data   (feeder_byte[2]),
    .beat_credit (feeder_beat_credit[2]),
    .item_valid  (item_valid[2]),
    .item_dmin   (item_dmin[2]),
    .item_dmax   (item_dmax[2]),
    .item_last   (item_last[2]),
    .item_credit (feeder_item_credit[2]),
    .col_data    (col_data[191:128]),
    .col_valid   (col_valid[2]),
    .col_credit  (col_credit[2]),
    .activity        (feeder_own_activity[2]),
    .credit_offer    (credit_offer[2]),
    .column_activity (column_activity[2])
  );

  rsmp_feeder u_feeder3 (
    .clk         (feeder_clk[3]),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .beat_valid  (stage_valid[3]),
    .beat_data   (feeder_byte[3]),
    .beat_credit (feeder_beat_credit[3]),
    .item_valid  (item_valid[3]),
    .item_dmin   (item_dmin[3]),
    .item_dmax   (item_dmax[3]),
    .item_last   (item_last[3]),
    .item_credit (feeder_item_credit[3]),
    .col_data    (col_data[255:192]),
    .col_valid   (col_valid[3]),
    .col_credit  (col_credit[3]),
    .activity        (feeder_own_activity[3]),
    .credit_offer    (credit_offer[3]),
    .column_activity (column_activity[3])
  );

  // root terms
  // a feeder takes a beat or an item in the cycle after its lane stage, so the stage's inputs
  // announce it. the lane stages carry the feeders' credits west, so the feed branch also runs
  // on every write and retire that returns one
  assign feeder_activity[0] = intake_valid | lines_valid | stage_valid[0] | item_valid[0]
                            | feeder_own_activity[0];
  assign feeder_activity[1] = stage_valid[0] | item_valid[0] | stage_valid[1] | item_valid[1]
                            | feeder_own_activity[1];
  assign feeder_activity[2] = stage_valid[1] | item_valid[1] | stage_valid[2] | item_valid[2]
                            | feeder_own_activity[2];
  assign feeder_activity[3] = stage_valid[2] | item_valid[2] | stage_valid[3] | item_valid[3]
                            | feeder_own_activity[3];

  // the feed root's terms by region: the intake and line items at the west edge, then each lane stage with the
  // credits that its feeder returns, since the stage and its feeder share a tile pitch
  assign feed_activity[0] = intake_activity | lines_activity | ((line_offer | line_valid) & line_ready);
  for (genvar stage = 0; stage < 4; stage++) begin : g_feed_terms
    assign feed_activity[stage + 1] = stage_activity[stage] | credit_offer[stage];
  end

  // beats, items and credits cross only on edges that reach their branch
  always @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (stage_valid[lane] || item_valid[lane]) begin
          assert (feeder_clk[lane]);
        end
        if (feeder_beat_credit[lane] || feeder_item_credit[lane]) begin
          assert (feed_clk);
        end
      end
    end
  end

endmodule
