module rsmp_top_gates_tb;

  timeunit 1ns;
  timeprecision 1ps;

  rsmp_top_tb bench ();

  // root gates in the order of root_clock
  localparam int ROOTS = 12;
  localparam int TILE_HANG_OVER = 12;
  localparam int BRANCH_HANG_OVER = 4;
  localparam int FEED_ROOT = 8;
  localparam int OFFSETS_ROOT = 9;
  localparam int INTERP_ROOT = 10;
  localparam int LANES_ROOT = 11;
  localparam int COLUMN_ENTRIES = 32;

  string root_name [ROOTS] = '{"g_tile_root[0].u_root", "g_tile_root[1].u_root", "g_tile_root[2].u_root",
                               "g_tile_root[3].u_root", "g_feeder_root[0].u_root", "g_feeder_root[1].u_root",
                               "g_feeder_root[2].u_root", "g_feeder_root[3].u_root", "u_feed_root",
                               "u_offsets_root", "u_interp_root", "u_lanes_root"};

  // gated clocks as the branches see them, sampled while clk is high
  wire [ROOTS-1:0] root_clock = {bench.dut.lanes_clk, bench.dut.interp_clk, bench.dut.offsets_clk,
                                 bench.dut.feed_clk, bench.dut.feeder_clk, bench.dut.u_tile3.clk,
                                 bench.dut.u_tile2.clk, bench.dut.u_tile1.clk, bench.dut.u_tile0.clk};
  logic [ROOTS-1:0] root_passed = '0;

  always @(posedge bench.clk) begin
    #(bench.period_ns / 4.0);
    root_passed = root_clock;
  end

  // terms at the branch boundaries
  logic [3:0] feeder_column_terms;
  logic [3:0] feeder_terms;
  logic [3:0] tile_terms;
  logic [3:0] lane_terms;
  logic [3:0] held_words;
  logic [3:0] stage_terms;
  logic coef_terms;
  logic feed_terms;
  logic interp_terms;
  logic grant_seen = 1'b0;
  logic offsets_terms;
  logic line_term;
  logic [3:0] permission_sampled = '0;
  logic [6:0] permission_history [4] = '{default: '0};

  // a feeder takes the beats and items of its lane stage, so the stage's inputs and outputs are its terms
  `define RSMP_FEEDER_TERMS(feeder, path, stage) \
    feeder_column_terms[feeder] = path.valid_3 | path.col_valid | (path.credit != COLUMN_ENTRIES) \
                                | path.credit_in; \
    feeder_terms[feeder] = stage.beat_valid_in | stage.item_valid_in | stage.beat_valid_out \
                         | stage.item_valid_out | path.write_go | path.read_go \
                         | path.write_west | path.write_east | path.through_west | path.through_east \
                         | path.read_west | path.read_east | path.valid_1 | path.valid_2 \
                         | path.beat_credit | path.item_credit | feeder_column_terms[feeder]; \
    feed_terms = feed_terms | path.write_go | path.retire;

  `define RSMP_STAGE_TERMS(stage, path) \
    stage_terms[stage] = path.beat_valid_in | path.beat_valid_out | path.item_valid_in | path.item_valid_out \
                       | (|path.beat_credit_in) | (|path.beat_credit_out) \
                       | (|path.item_credit_in) | (|path.item_credit_out);

  // a permission withheld in the last seven lane edges keeps the lane running, so that its count of
  // permissions in flight never goes stale behind a closed gate
  `define RSMP_LANE_TERMS(lane, path) \
    lane_terms[lane] = path.tile_valid | path.pix_valid | (path.body_level != 0) | ~&permission_history[lane];

  // gate state
  // root_enable is the enable register that decides the coming edge, and root_age counts the edges
  // from the one that the last term announced (age 0) to the coming edge
  bit root_known [ROOTS];
  bit root_enable [ROOTS];
  int root_count [ROOTS];
  longint root_last_term [ROOTS];
  bit root_checked [ROOTS];
  bit root_expected [ROOTS];
  longint root_age [ROOTS];
  string root_mode [ROOTS];
  longint gate_edges_checked = 0;
  longint gate_stops_checked = 0;

  initial begin
    for (int root = 0; root < ROOTS; root++) begin
      root_known[root] = 1'b0;
      root_enable[root] = 1'b0;
      root_count[root] = 0;
      root_last_term[root] = 0;
      root_checked[root] = 1'b0;
      root_expected[root] = 1'b0;
      root_age[root] = 0;
      root_mode[root] = "";
    end
  end

  function automatic int hang_over(input int root);
    return root < 4 ? TILE_HANG_OVER : BRANCH_HANG_OVER;
  endfunction

  task automatic compare_edge(input int root);
    if (!root_checked[root])
      return;
    if (root_expected[root] && !root_passed[root]) begin
      if (root_mode[root] != "")
        bench.fail($sformatf("%s missed an edge %s", root_name[root], root_mode[root]));
      else if (root_age[root] == 0)
        bench.fail($sformatf("%s missed the edge that a term announced (a dropped or repeated transfer)",
                             root_name[root]));
      else
        bench.fail($sformatf("%s missed edge %0d of its hang-over of %0d", root_name[root], root_age[root],
                             hang_over(root)));
    end
    if (!root_expected[root] && root_passed[root])
      bench.fail($sformatf("%s passed edge %0d after the last term's edge, beyond its hang-over of %0d",
                           root_name[root], root_age[root], hang_over(root)));
    if (root_expected[root])
      gate_edges_checked += 1;
    else
      gate_stops_checked += 1;
  endtask

  // a term seen here is taken by the enable register at the coming edge and opens the edge after it
  task automatic predict_edge(input int root, input logic term);
    root_checked[root] = 1'b1;
    root_age[root] = bench.cycle - root_last_term[root] - 1;
    root_mode[root] = "";
    if (!bench.armed) begin
      root_checked[root] = 1'b0;
      root_known[root] = 1'b0;
    end else if (bench.scan_en) begin
      root_expected[root] = 1'b1;
      root_known[root] = 1'b0;
      root_mode[root] = "in shift";
    end else if (!bench.dut.core_rst_n) begin
      root_expected[root] = 1'b1;
      root_mode[root] = "in reset";
      root_known[root] = 1'b1;
      root_enable[root] = 1'b1;
      root_count[root] = hang_over(root);
      root_last_term[root] = bench.cycle;
    end else if (root_known[root]) begin
      root_expected[root] = root_enable[root];
      root_enable[root] = term || root_count[root] != 0;
      if (term) begin
        root_count[root] = hang_over(root);
        root_last_term[root] = bench.cycle;
      end else if (root_count[root] != 0) begin
        root_count[root] = root_count[root] - 1;
      end
    end else begin
      root_checked[root] = 1'b0;
    end
  endtask

  always @(posedge bench.strobe) begin
    for (int root = 0; root < ROOTS; root++)
      compare_edge(root);

    // the store grants a read in the cycle of the request, so the interpolator must take every grant
    if (grant_seen && bench.armed && !bench.scan_en && !root_passed[INTERP_ROOT])
      bench.fail("u_interp_root stopped the edge of a read grant");
    grant_seen = bench.dut.u_offsets.read_grant;

    // feeders
    feed_terms = 1'b0;
    `RSMP_FEEDER_TERMS(0, bench.dut.u_feed.u_feeder0, bench.dut.u_feed.u_stage0)
    `RSMP_FEEDER_TERMS(1, bench.dut.u_feed.u_feeder1, bench.dut.u_feed.u_stage1)
    `RSMP_FEEDER_TERMS(2, bench.dut.u_feed.u_feeder2, bench.dut.u_feed.u_stage2)
    `RSMP_FEEDER_TERMS(3, bench.dut.u_feed.u_feeder3, bench.dut.u_feed.u_stage3)

    // feed branch
    `RSMP_STAGE_TERMS(0, bench.dut.u_feed.u_stage0)
    `RSMP_STAGE_TERMS(1, bench.dut.u_feed.u_stage1)
    `RSMP_STAGE_TERMS(2, bench.dut.u_feed.u_stage2)
    `RSMP_STAGE_TERMS(3, bench.dut.u_feed.u_stage3)
    line_term = (bench.dut.line_offer | bench.dut.line_valid) & bench.dut.line_ready;
    feed_terms = feed_terms | bench.dut.u_feed.u_intake.port_valid | bench.dut.u_feed.u_intake.pop
               | (|bench.dut.u_feed.u_intake.beat_credit) | line_term | (|stage_terms);

    // pixel lanes
    // the history takes the permission sampled before the edge that the lane branch has just passed
    for (int lane = 0; lane < 4; lane++) begin
      if (!bench.dut.core_rst_n)
        permission_history[lane] = '0;
      else if (root_passed[LANES_ROOT])
        permission_history[lane] = {permission_history[lane][5:0], permission_sampled[lane]};
      permission_sampled[lane] = bench.dut.tile_pix_ready[lane];
    end
    `RSMP_LANE_TERMS(0, bench.dut.u_pixel_out.u_lane0)
    `RSMP_LANE_TERMS(1, bench.dut.u_pixel_out.u_lane1)
    `RSMP_LANE_TERMS(2, bench.dut.u_pixel_out.u_lane2)
    `RSMP_LANE_TERMS(3, bench.dut.u_pixel_out.u_lane3)

    // tiles
    coef_terms = bench.dut.u_regif.coef_write_start | bench.dut.u_regif.coef_read_start
               | bench.dut.coef_write | bench.dut.u_regif.coef_read_busy;
    for (int tile = 0; tile < 4; tile++)
      tile_terms[tile] = feeder_column_terms[tile] | (bench.dut.prm_offer[tile] & bench.dut.prm_ready[tile])
                       | (bench.dut.prm_valid[tile] & bench.dut.prm_ready[tile]) | coef_terms
                       | lane_terms[tile] | !bench.dut.tile_pix_ready[tile];

    // interpolator and offset store
    for (int tile = 0; tile < 4; tile++)
      held_words[tile] = bench.dut.prm_valid[tile] & (bench.dut.prm_ready[tile] | root_enable[tile]);
    interp_terms = bench.dut.u_offsets.u_interp.sequence_enable | bench.dut.u_offsets.u_interp.result_valid
                 | bench.dut.u_offsets.u_interp.read_request
                 | bench.dut.u_offsets.u_interp.edge_valid | bench.dut.u_offsets.u_interp.slope_valid
                 | bench.dut.u_offsets.u_interp.scale_valid | bench.dut.u_offsets.u_interp.floor_valid
                 | (|bench.dut.prm_offer) | bench.dut.spread_clamped
                 | (bench.dut.u_offsets.rows_held_next != bench.dut.u_offsets.rows_held)
                 | (|held_words) | (bench.dut.line_valid & (bench.dut.line_ready | root_enable[FEED_ROOT]));
    offsets_terms = interp_terms | (bench.ofs_valid & bench.ofs_ready)
                  | bench.dut.u_offsets.u_intake.word_valid | bench.dut.u_offsets.read_request
                  | bench.dut.u_offsets.u_store.read_pending | (bench.dut.u_offsets.release_rows != 0);

    // the lane root reads root_enable before the tiles update it
    predict_edge(LANES_ROOT, root_enable[0] | root_enable[1] | root_enable[2] | root_enable[3]
                             | (|lane_terms));
    predict_edge(INTERP_ROOT, interp_terms);
    predict_edge(OFFSETS_ROOT, offsets_terms);
    predict_edge(FEED_ROOT, feed_terms);
    for (int feeder = 0; feeder < 4; feeder++)
      predict_edge(4 + feeder, feeder_terms[feeder]);
    for (int tile = 0; tile < 4; tile++)
      predict_edge(tile, tile_terms[tile]);
  end

  // event counts with the roots closed
  // A pulse sampled here is counted at the coming edge, which root_passed shows at the next strobe.
  logic [1:0] frame_errors = '0;
  logic status_clearing = 1'b0;
  int closed_frame_errors [2] = '{0, 0};
  int closed_clears = 0;

  always @(posedge bench.strobe) begin
    if (bench.armed && !bench.scan_en) begin
      for (int stream = 0; stream < 2; stream++)
        if (frame_errors[stream] && !root_passed[INTERP_ROOT])
          closed_frame_errors[stream] += 1;
      if (status_clearing && root_passed == '0)
        closed_clears += 1;
    end
    frame_errors = {bench.dut.ofs_frame_error, bench.dut.ref_frame_error};
    status_clearing = |bench.dut.u_regif.u_control_regs.status_clear;
  end

  // a run that never compares an edge both ways checks nothing
  final begin
    $display("ROOT GATES %0d edges and %0d stops compared with the terms", gate_edges_checked,
             gate_stops_checked);
    $display("ROOT GATES %0d reference and %0d offset frame errors with u_interp_root closed", closed_frame_errors[0],
             closed_frame_errors[1]);
    $display("ROOT GATES %0d STATUS clears with every root closed", closed_clears);
    if (gate_edges_checked == 0 || gate_stops_checked == 0)
      $display("ROOT GATES FAIL");

    // the gating run holds the cases of the event counts with the roots closed
    if (bench.test_name == "gating" && (closed_frame_errors[0] == 0 || closed_frame_errors[1] == 0
                                        || closed_clears == 0))
      $display("ROOT GATES FAIL: no event count case with the roots closed");
  end

endmodule
