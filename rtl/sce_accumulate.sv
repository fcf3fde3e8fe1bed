// Sum of the lanes (E8) and the one-cycle saturating accumulate (A). Lane 0 carries the pass
// tags, and a candidate pass uses lane 0 alone. The first pass of a job is the base pass, whose
// total B is kept for the job, and every pass hands its total on to the decision.
module sce_accumulate #(
    parameter int N_EVAL = 2
) (
    input  logic                           core_clk,
    input  logic                           core_rst_n,

    input  logic [N_EVAL-1:0]              lane_valid,
    input  logic [2:0]                     lane_tag,
    input  logic [N_EVAL-1:0]              lane_live,
    input  logic [N_EVAL-1:0][15:0]        lane_intensity,

    output logic                           pass_valid,
    output logic                           pass_base,
    output logic signed [23:0]             pass_total,
    output logic signed [23:0]             base_total
);

    localparam int TAG_BASE = 2;
    localparam int TAG_FIRST = 1;
    localparam int TAG_LAST = 0;

    function automatic logic signed [23:0] saturate(input logic signed [25:0] value);
        if (value > 26'sd8388607) begin
            return 24'sh7FFFFF;
        end
        if (value < -26'sd8388608) begin
            return 24'sh800000;
        end
        return value[23:0];
    endfunction

    // E8 lane sum
    logic signed [17:0] lane_sum;
    logic               valid_e8;
    logic [2:0]         tag_e8;
    logic signed [17:0] sum_e8;

    always_comb begin
        lane_sum = '0;
        for (int lane = 0; lane < N_EVAL; lane++) begin
            if (lane_valid[lane] && lane_live[lane]) begin
                lane_sum = lane_sum + 18'($signed(lane_intensity[lane]));
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            valid_e8 <= 1'b0;
        end else begin
            valid_e8 <= lane_valid[0];
        end
    end

    always_ff @(posedge core_clk) begin
        if (lane_valid[0]) begin
            sum_e8 <= lane_sum;
            tag_e8 <= lane_tag;
        end
    end

    // A accumulate, one cycle
    logic signed [23:0] accumulate_start;
    logic signed [25:0] accumulate_sum;

    assign accumulate_start = tag_e8[TAG_FIRST] ? '0 : pass_total;
    assign accumulate_sum = 26'(accumulate_start) + 26'(sum_e8);

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            pass_valid <= 1'b0;
        end else begin
            pass_valid <= valid_e8 && tag_e8[TAG_LAST];
        end
    end

    always_ff @(posedge core_clk) begin
        if (valid_e8) begin
            pass_total <= saturate(accumulate_sum);
            pass_base <= tag_e8[TAG_BASE];
        end
    end

    // The base total is at most 24 x 4,569 in magnitude.
    always_ff @(posedge core_clk) begin
        if (core_rst_n && valid_e8) begin
            assert (accumulate_sum == 26'(saturate(accumulate_sum)))
                else $error("pass total saturated");
        end
    end

    // B for the rest of the job
    always_ff @(posedge core_clk) begin
        if (pass_valid && pass_base) begin
            base_total <= pass_total;
        end
    end

endmodule
