// Shape-correction tile: window, configuration, evaluator lanes, accumulate, decision and clipper
module sce_tile #(
    parameter int N_EVAL = 1
) (
    input  logic        core_clk,
    input  logic        core_rst_n,

    input  logic        bcast_valid,
    input  logic        bcast_cfg,
    input  logic [7:0]  bcast_count,
    input  logic [63:0] bcast_data,

    input  logic        disp_valid,
    input  logic [31:0] disp_data,
    output logic        tile_free,

    output logic        res_valid,
    output logic [31:0] res_data,

    // verilator lint_off UNUSEDSIGNAL
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [3:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [3:0]  scan_out
);

    // Chains are stitched in the flow.
    assign scan_out = 4'b0000;

    // Input registers at the tile edge
    logic        broadcast_valid;
    logic        broadcast_config;
    logic [7:0]  broadcast_count;
    logic [63:0] broadcast_data;
    logic        dispatch_valid;
    logic [31:0] dispatch_data;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            broadcast_valid <= 1'b0;
            dispatch_valid <= 1'b0;
        end else begin
            broadcast_valid <= bcast_valid;
            dispatch_valid <= disp_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        if (bcast_valid) begin
            broadcast_config <= bcast_cfg;
            broadcast_count <= bcast_count;
            broadcast_data <= bcast_data;
        end
    end

    always_ff @(posedge core_clk) begin
        if (disp_valid) begin
            dispatch_data <= disp_data;
        end
    end

    logic        config_valid;
    logic [15:0] config_address;
    logic [31:0] config_data;
    logic        shot_valid;

    assign config_valid = broadcast_valid && broadcast_config;
    assign config_address = broadcast_data[63:48];
    assign config_data = broadcast_data[31:0];
    assign shot_valid = broadcast_valid && !broadcast_config;

    // Job control
    logic                    job_start;
    logic [7:0][15:0]        job_points;
    logic                    job_assist;
    logic                    read_enable;
    logic [N_EVAL-1:0][7:0]  read_count;
    logic [N_EVAL-1:0]       read_wanted;
    logic                    point_valid;
    logic [16:0]             point_x;
    logic [16:0]             point_y;
    logic                    lane_valid;
    logic [2:0]              lane_tag;
    logic [4:0]              lane_position;
    logic                    job_done;
    logic                    job_added;
    logic [63:0]             job_shot;

    logic [N_EVAL-1:0]       read_live;
    logic [N_EVAL-1:0][16:0] read_x0;
    logic [N_EVAL-1:0][16:0] read_x1;
    logic [N_EVAL-1:0][16:0] read_y0;
    logic [N_EVAL-1:0][16:0] read_y1;
    logic [N_EVAL-1:0][7:0]  read_dose;

    sce_job_ctrl #(
        .N_EVAL (N_EVAL)
    ) u_job_ctrl (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .dispatch_valid (dispatch_valid),
        .dispatch_data  (dispatch_data),
        .tile_free      (tile_free),
        .job_start      (job_start),
        .job_points     (job_points),
        .job_assist     (job_assist),
        .read_enable    (read_enable),
        .read_count     (read_count),
        .read_wanted    (read_wanted),
        .own_live       (read_live[0]),
        .own_x0         (read_x0[0]),
        .own_x1         (read_x1[0]),
        .own_y0         (read_y0[0]),
        .own_y1         (read_y1[0]),
        .point_valid    (point_valid),
        .point_x        (point_x),
        .point_y        (point_y),
        .lane_valid     (lane_valid),
        .lane_tag       (lane_tag),
        .lane_position  (lane_position),
        .job_done       (job_done),
        .job_added      (job_added),
        .job_shot       (job_shot),
        .result_valid   (res_valid),
        .result_data    (res_data)
    );

    // Shot window
    sce_window #(
        .N_EVAL (N_EVAL)
    ) u_window (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .write_valid (shot_valid),
        .write_count (broadcast_count),
        .write_shot  (broadcast_data),
        .read_enable (read_enable),
        .read_count  (read_count),
        .read_wanted (read_wanted),
        .read_live   (read_live),
        .read_x0     (read_x0),
        .read_x1     (read_x1),
        .read_y0     (read_y0),
        .read_y1     (read_y1),
        .read_dose   (read_dose)
    );

    // Background
    logic [22:0] background;
    logic        background_valid;

    sce_ctrl_points u_ctrl_points (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .config_valid     (config_valid),
        .config_address   (config_address),
        .config_data      (config_data[3:0]),
        .job_load         (job_start),
        .job_points       (job_points),
        .point_valid      (point_valid),
        .point_x          (point_x),
        .point_y          (point_y),
        .background       (background),
        .background_valid (background_valid)
    );

    // Clipper
    logic                    clip_start;
    logic [15:0]             clip_entry;
    logic                    candidate_valid;
    logic [15:0]             candidate_x0;
    logic [15:0]             candidate_x1;
    logic [15:0]             candidate_y0;
    logic [15:0]             candidate_y1;
    logic [7:0]              candidate_dose;
    logic [3:0][17:0]        candidate_difference;

    logic [N_EVAL-1:0]       neighbour_valid;
    logic [N_EVAL-1:0]       neighbour_live;
    logic [N_EVAL-1:0][4:0]  neighbour_position;
    logic [N_EVAL-1:0][3:0]  neighbour_side;
    logic [N_EVAL-1:0][11:0] neighbour_distance_x;
    logic [N_EVAL-1:0][11:0] neighbour_distance_y;

    sce_clipper #(
        .N_EVAL (N_EVAL)
    ) u_clipper (
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_n),
        .config_valid         (config_valid),
        .config_address       (config_address),
        .config_data          (config_data),
        .neighbour_valid      (neighbour_valid),
        .neighbour_live       (neighbour_live),
        .neighbour_position   (neighbour_position),
        .neighbour_side       (neighbour_side),
        .neighbour_distance_x (neighbour_distance_x),
        .neighbour_distance_y (neighbour_distance_y),
        .start                (clip_start),
        .entry_select         (clip_entry),
        .point_x              (point_x),
        .point_y              (point_y),
        .candidate_valid      (candidate_valid),
        .candidate_x0         (candidate_x0),
        .candidate_x1         (candidate_x1),
        .candidate_y0         (candidate_y0),
        .candidate_y1         (candidate_y1),
        .candidate_dose       (candidate_dose),
        .candidate_difference (candidate_difference)
    );

    // Evaluator lanes
    // Lane 0 also takes the clipped candidate, alone, as a pass of one shot.
    logic [N_EVAL-1:0][3:0][3:0]  table_segment;
    logic [N_EVAL-1:0][3:0][11:0] table_base;
    logic [N_EVAL-1:0][3:0][7:0]  table_slope;
    logic [N_EVAL-1:0]            lane_out_valid;
    logic [N_EVAL-1:0]            lane_out_live;
    // Only lane 0 carries the pass tags.
    // verilator lint_off UNUSEDSIGNAL
    logic [N_EVAL-1:0][2:0]       lane_out_tag;
    // verilator lint_on UNUSEDSIGNAL
    logic [N_EVAL-1:0][17:0]      lane_out_sum;
    logic [N_EVAL-1:0][17:0]      lane_out_carry;
    logic [N_EVAL-1:0]            lane_out_round;

    sce_profile_table #(
        .N_EVAL (N_EVAL)
    ) u_profile_table (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .config_valid   (config_valid),
        .config_address (config_address),
        .config_data    (config_data[19:0]),
        .read_segment   (table_segment),
        .read_base      (table_base),
        .read_slope     (table_slope)
    );

    for (genvar lane = 0; lane < N_EVAL; lane++) begin : g_lane
        logic             in_valid;
        logic             in_live;
        logic [2:0]       in_tag;
        logic [4:0]       in_position;
        logic [7:0]       in_dose;
        logic             in_given;
        logic [3:0][17:0] in_difference;

        if (lane == 0) begin : g_candidate
            assign in_valid = lane_valid || candidate_valid;
            assign in_live = candidate_valid || read_live[0];
            assign in_tag = candidate_valid ? 3'b011 : lane_tag;
            assign in_position = lane_position;
            assign in_given = candidate_valid;
            assign in_difference = candidate_difference;
            assign in_dose = candidate_valid ? candidate_dose : read_dose[0];
        end else begin : g_window
            assign in_valid = lane_valid;
            assign in_live = read_live[lane];
            assign in_tag = lane_tag;
            assign in_position = lane_position + 5'(lane);
            assign in_given = 1'b0;
            assign in_difference = '0;
            assign in_dose = read_dose[lane];
        end

        sce_evaluator u_evaluator (
            .core_clk             (core_clk),
            .core_rst_n           (core_rst_n),
            .in_valid             (in_valid),
            .in_live              (in_live),
            .in_tag               (in_tag),
            .in_position          (in_position),
            .in_x0                (read_x0[lane]),
            .in_x1                (read_x1[lane]),
            .in_y0                (read_y0[lane]),
            .in_y1                (read_y1[lane]),
            .in_dose              (in_dose),
            .in_given             (in_given),
            .in_difference        (in_difference),
            .point_x              (point_x),
            .point_y              (point_y),
            .table_segment        (table_segment[lane]),
            .table_base           (table_base[lane]),
            .table_slope          (table_slope[lane]),
            .neighbour_valid      (neighbour_valid[lane]),
            .neighbour_live       (neighbour_live[lane]),
            .neighbour_position   (neighbour_position[lane]),
            .neighbour_side       (neighbour_side[lane]),
            .neighbour_distance_x (neighbour_distance_x[lane]),
            .neighbour_distance_y (neighbour_distance_y[lane]),
            .out_valid            (lane_out_valid[lane]),
            .out_live             (lane_out_live[lane]),
            .out_tag              (lane_out_tag[lane]),
            .out_sum              (lane_out_sum[lane]),
            .out_carry            (lane_out_carry[lane]),
            .out_round            (lane_out_round[lane])
        );
    end

    // Accumulate and decision
    logic               pass_valid;
    logic               pass_base;
    logic signed [23:0] pass_total;

    sce_accumulate #(
        .N_EVAL (N_EVAL)
    ) u_accumulate (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .lane_valid (lane_out_valid),
        .lane_tag   (lane_out_tag[0]),
        .lane_live  (lane_out_live),
        .lane_sum   (lane_out_sum),
        .lane_carry (lane_out_carry),
        .lane_round (lane_out_round),
        .pass_valid (pass_valid),
        .pass_base  (pass_base),
        .pass_total (pass_total)
    );

    sce_decision u_decision (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .config_valid     (config_valid),
        .config_address   (config_address),
        .config_data      (config_data[23:0]),
        .job_start        (job_start),
        .job_assist       (job_assist),
        .pass_valid       (pass_valid),
        .pass_base        (pass_base),
        .pass_total       (pass_total),
        .background       (background),
        .background_valid (background_valid),
        .candidate_valid  (candidate_valid),
        .candidate_x0     (candidate_x0),
        .candidate_x1     (candidate_x1),
        .candidate_y0     (candidate_y0),
        .candidate_y1     (candidate_y1),
        .candidate_dose   (candidate_dose),
        .clip_start       (clip_start),
        .clip_entry       (clip_entry),
        .job_done         (job_done),
        .job_added        (job_added),
        .job_shot         (job_shot)
    );

endmodule
