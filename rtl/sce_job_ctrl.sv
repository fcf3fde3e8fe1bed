// Job control: takes jobs off the dispatch bus into the queue slot, runs one job at a time and
// returns its result in three beats. A job first reads its own shot to form the point, then issues
// the base pass over counts i - 12 to i + 11, N_EVAL a cycle, wanting only those within its frame.
// The decision unit runs the candidate iterations and reports the end of the job.
module sce_job_ctrl #(
    parameter int N_EVAL = 2
) (
    input  logic                           core_clk,
    input  logic                           core_rst_n,

    input  logic                           dispatch_valid,
    input  logic [31:0]                    dispatch_data,
    output logic                           tile_free,

    output logic                           job_start,
    output logic [7:0][15:0]               job_points,
    output logic                           job_assist,

    output logic                           read_enable,
    output logic [N_EVAL-1:0][7:0]         read_count,
    output logic [N_EVAL-1:0]              read_wanted,
    input  logic                           own_live,
    input  logic [16:0]                    own_x0,
    input  logic [16:0]                    own_x1,
    input  logic [16:0]                    own_y0,
    input  logic [16:0]                    own_y1,

    output logic                           point_valid,
    output logic [16:0]                    point_x,
    output logic [16:0]                    point_y,

    output logic                           lane_valid,
    output logic [2:0]                     lane_tag,
    output logic [4:0]                     lane_position,

    input  logic                           job_done,
    input  logic                           job_added,
    input  logic [63:0]                    job_shot,

    output logic                           result_valid,
    output logic [31:0]                    result_data
);

    localparam int BASE_SLOTS = 24;
    localparam int WINDOW_BEFORE = 12;

    // Dispatch beats into the queue slot
    logic [2:0]  dispatch_beat;
    logic        queue_full;
    logic        queue_ready;
    logic [3:0]  queue_tag;
    logic [7:0]  queue_count;
    logic [7:0]  queue_first;
    logic [7:0]  queue_last;
    logic [2:0]  queue_code;
    logic        activate;
    logic        busy;

    assign activate = queue_ready && !busy;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            dispatch_beat <= '0;
        end else if (dispatch_valid) begin
            dispatch_beat <= (dispatch_beat == 3'd4) ? 3'd0 : dispatch_beat + 3'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            queue_full <= 1'b0;
            queue_ready <= 1'b0;
        end else if (dispatch_valid && dispatch_beat == 3'd0) begin
            queue_full <= 1'b1;
        end else if (dispatch_valid && dispatch_beat == 3'd4) begin
            queue_ready <= 1'b1;
        end else if (activate) begin
            queue_full <= 1'b0;
            queue_ready <= 1'b0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (dispatch_valid && dispatch_beat == 3'd0) begin
            queue_tag <= dispatch_data[31:28];
            queue_count <= dispatch_data[27:20];
            queue_first <= dispatch_data[19:12];
            queue_last <= dispatch_data[11:4];
            queue_code <= dispatch_data[3:1];
        end
    end

    logic [7:0][15:0] queue_points;

    always_ff @(posedge core_clk) begin
        for (int beat = 1; beat <= 4; beat++) begin
            if (dispatch_valid && dispatch_beat == 3'(beat)) begin
                queue_points[2 * beat - 2] <= dispatch_data[15:0];
                queue_points[2 * beat - 1] <= dispatch_data[31:16];
            end
        end
    end

    assign job_start = activate;
    assign job_points = queue_points;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            tile_free <= 1'b0;
        end else begin
            tile_free <= !queue_full;
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst_n && dispatch_valid && dispatch_beat == 3'd0) begin
            assert (!queue_full) else $error("job dispatched while the queue slot is full");
        end
    end

    // Active job
    logic [3:0] active_tag;
    logic [2:0] active_code;
    logic [7:0] active_count;
    logic       own_read;
    logic       setup;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            busy <= 1'b0;
            own_read <= 1'b0;
            setup <= 1'b0;
        end else begin
            busy <= activate || (busy && !job_done);
            own_read <= activate;
            setup <= own_read;
        end
    end

    // Frame bounds as base-pass positions, max(diff(first, i), -12) + 12 and min(diff(last, i), 11) + 12
    logic signed [7:0] offset_first;
    logic signed [7:0] offset_last;
    logic [4:0]        position_low;
    logic [4:0]        position_high;

    assign offset_first = $signed(queue_first - queue_count);
    assign offset_last = $signed(queue_last - queue_count);

    always_ff @(posedge core_clk) begin
        if (activate) begin
            active_tag <= queue_tag;
            active_count <= queue_count;
            active_code <= queue_code;
            position_low <= (offset_first < -8'sd12) ? 5'd0 : 5'(offset_first + 8'sd12);
            position_high <= (offset_last > 8'sd11) ? 5'd23 : 5'(offset_last + 8'sd12);
        end
    end

    assign job_assist = active_code[2];

    always_ff @(posedge core_clk) begin
        if (core_rst_n && setup) begin
            assert (own_live) else $error("job shot is not in the window");
        end
    end

    // Point of the job, from its own shot read in the cycle after activation
    logic [16:0] middle_x;
    logic [16:0] middle_y;

    assign middle_x = 17'(({1'b0, own_x0} + {1'b0, own_x1}) >> 1);
    assign middle_y = 17'(({1'b0, own_y0} + {1'b0, own_y1}) >> 1);

    always_ff @(posedge core_clk) begin
        if (setup) begin
            case (active_code)
                3'd0, 3'd3, 3'd6: point_x <= own_x0;
                3'd1, 3'd2, 3'd7: point_x <= own_x1;
                default: point_x <= middle_x;
            endcase
            case (active_code)
                3'd0, 3'd1, 3'd4: point_y <= own_y0;
                3'd2, 3'd3, 3'd5: point_y <= own_y1;
                default: point_y <= middle_y;
            endcase
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            point_valid <= 1'b0;
        end else begin
            point_valid <= setup;
        end
    end

    // Base pass issue
    logic                   issuing;
    logic [4:0]             issue_position;
    logic [N_EVAL-1:0][7:0] issue_count;
    logic                   issue_last;

    assign issue_last = issue_position == 5'(BASE_SLOTS - N_EVAL);

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            issuing <= 1'b0;
        end else if (own_read) begin
            issuing <= 1'b1;
        end else if (issue_last) begin
            issuing <= 1'b0;
        end
    end

    // The read counts come straight from registers, first the job's own count, then the base pass.
    always_ff @(posedge core_clk) begin
        for (int lane = 0; lane < N_EVAL; lane++) begin
            if (activate) begin
                issue_count[lane] <= queue_count;
            end else if (own_read) begin
                issue_count[lane] <= active_count - 8'(WINDOW_BEFORE) + 8'(lane);
            end else if (issuing) begin
                issue_count[lane] <= issue_count[lane] + 8'(N_EVAL);
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (own_read) begin
            issue_position <= '0;
        end else if (issuing) begin
            issue_position <= issue_position + 5'(N_EVAL);
        end
    end

    assign read_enable = own_read || issuing;
    assign read_count = issue_count;

    always_comb begin
        for (int lane = 0; lane < N_EVAL; lane++) begin
            logic [4:0] position;
            position = issue_position + 5'(lane);
            read_wanted[lane] = own_read || (position >= position_low && position <= position_high);
        end
    end

    // Lane tags line up with the window's registered read.
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            lane_valid <= 1'b0;
        end else begin
            lane_valid <= issuing;
        end
    end

    always_ff @(posedge core_clk) begin
        if (issuing) begin
            lane_tag <= {1'b1, issue_position == '0, issue_last};
            lane_position <= issue_position;
        end
    end

    // Result beats
    logic [1:0] result_beat;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            result_beat <= '0;
            result_valid <= 1'b0;
            result_data <= '0;
        end else if (job_done) begin
            result_beat <= 2'd1;
            result_valid <= 1'b1;
            result_data <= {active_tag, job_added, 27'd0};
        end else if (result_beat == 2'd1) begin
            result_beat <= 2'd2;
            result_data <= job_shot[63:32];
        end else if (result_beat == 2'd2) begin
            result_beat <= 2'd0;
            result_data <= job_shot[31:0];
        end else if (result_valid) begin
            result_valid <= 1'b0;
            result_data <= '0;
        end
    end

    // Results leave at least 16 cycles apart.
    logic [4:0] cycles_since_result;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            cycles_since_result <= 5'd16;
        end else if (job_done) begin
            cycles_since_result <= 5'd1;
        end else if (cycles_since_result != 5'd16) begin
            cycles_since_result <= cycles_since_result + 5'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst_n && job_done) begin
            assert (cycles_since_result == 5'd16) else $error("results closer than 16 cycles");
            assert (busy && !issuing) else $error("job ended outside its decisions");
        end
    end

endmodule
