// Lane sum (E8) and accumulate (A). E8 compresses every live lane's carry-save intensity into two
// words, and A adds them to the running pass total in one cycle. Lane 0 carries the pass tags, a
// candidate pass uses lane 0 alone, and each pass hands its total on to the decision.
module sce_accumulate #(
    parameter int N_EVAL = 2
) (
    input  logic                           core_clk,
    input  logic                           core_rst_n,

    input  logic [N_EVAL-1:0]              lane_valid,
    input  logic [2:0]                     lane_tag,
    input  logic [N_EVAL-1:0]              lane_live,
    input  logic [N_EVAL-1:0][17:0]        lane_sum,
    input  logic [N_EVAL-1:0][17:0]        lane_carry,
    input  logic [N_EVAL-1:0]              lane_round,

    output logic                           pass_valid,
    output logic                           pass_base,
    output logic signed [23:0]             pass_total
);

    localparam int TAG_BASE = 2;
    localparam int TAG_FIRST = 1;
    localparam int TAG_LAST = 0;

    // A pass total is at most 24 x 4,569 in magnitude, so it is exact modulo 2^18 and the 24-bit
    // total never saturates. The assertion below watches that bound.
    localparam logic signed [17:0] PASS_LIMIT = 18'sd109656;

    // E8 lane sum
    logic [3*N_EVAL-1:0][17:0] lane_term;
    logic [17:0]               lane_total_sum;
    logic [17:0]               lane_total_carry;

    always_comb begin
        for (int lane = 0; lane < N_EVAL; lane++) begin
            logic live;
            live = lane_valid[lane] && lane_live[lane];
            lane_term[3 * lane] = live ? lane_sum[lane] : '0;
            lane_term[3 * lane + 1] = live ? lane_carry[lane] : '0;
            lane_term[3 * lane + 2] = {17'd0, live && lane_round[lane]};
        end
    end

    sce_carry_save #(
        .OPERANDS (3 * N_EVAL),
        .WIDTH    (18)
    ) u_lanes (
        .operand (lane_term),
        .sum     (lane_total_sum),
        .carry   (lane_total_carry)
    );

    logic        valid_e8;
    logic [2:0]  tag_e8;
    logic [17:0] sum_e8;
    logic [17:0] carry_e8;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            valid_e8 <= 1'b0;
        end else begin
            valid_e8 <= lane_valid[0];
        end
    end

    always_ff @(posedge core_clk) begin
        if (lane_valid[0]) begin
            sum_e8 <= lane_total_sum;
            carry_e8 <= lane_total_carry;
            tag_e8 <= lane_tag;
        end
    end

    // A accumulate, one cycle
    logic [2:0][17:0] accumulate_term;
    logic [17:0]      accumulate_sum;
    logic [17:0]      accumulate_carry;
    logic [17:0]      running_total;
    logic [17:0]      next_total;

    assign accumulate_term[0] = tag_e8[TAG_FIRST] ? '0 : running_total;
    assign accumulate_term[1] = sum_e8;
    assign accumulate_term[2] = carry_e8;

    sce_carry_save #(
        .OPERANDS (3),
        .WIDTH    (18)
    ) u_accumulate (
        .operand (accumulate_term),
        .sum     (accumulate_sum),
        .carry   (accumulate_carry)
    );

    assign next_total = accumulate_sum + accumulate_carry;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            pass_valid <= 1'b0;
        end else begin
            pass_valid <= valid_e8 && tag_e8[TAG_LAST];
        end
    end

    always_ff @(posedge core_clk) begin
        if (valid_e8) begin
            running_total <= next_total;
            pass_base <= tag_e8[TAG_BASE];
        end
    end

    assign pass_total = 24'($signed(running_total));

    always_ff @(posedge core_clk) begin
        if (core_rst_n && valid_e8) begin
            assert ($signed(next_total) >= -PASS_LIMIT && $signed(next_total) <= PASS_LIMIT)
                else $error("pass total out of range");
        end
    end

endmodule
