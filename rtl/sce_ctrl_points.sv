// Control points of the active job and its background G at the point. G is formed by six linear
// interpolations through one shared four-stage unit, the two x interpolations of each layer and
// then the y interpolation of each layer, thirteen cycles from the point. Each step computes
// a * 256 + (b - a) * f, which is exactly a * (256 - f) + b * f.
module sce_ctrl_points (
    input  logic                  core_clk,
    input  logic                  core_rst_n,

    input  logic                  config_valid,
    input  logic [15:0]           config_address,
    input  logic [3:0]            config_data,

    input  logic                  job_load,
    input  logic [7:0][15:0]      job_points,

    input  logic                  point_valid,
    input  logic [16:0]           point_x,
    input  logic [16:0]           point_y,

    output logic [22:0]           background,
    output logic                  background_valid
);

    localparam logic [15:0] ADDRESS_SPACING = 16'h0013;

    // Spacing register
    logic [3:0] spacing;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            spacing <= '0;
        end else if (config_valid && config_address == ADDRESS_SPACING) begin
            spacing <= config_data;
        end
    end

    // Control points of the active job
    logic [7:0][15:0] points;

    always_ff @(posedge core_clk) begin
        if (job_load) begin
            points <= job_points;
        end
    end

    // Interpolation fractions
    logic [7:0] fraction_x1;
    logic [7:0] fraction_y1;
    logic [7:0] fraction_x2;
    logic [7:0] fraction_y2;

    always_ff @(posedge core_clk) begin
        if (point_valid) begin
            fraction_x1 <= 8'({point_x, 8'd0} >> spacing);
            fraction_y1 <= 8'({point_y, 8'd0} >> spacing);
            fraction_x2 <= 8'({point_x, 8'd0} >> (5'(spacing) + 5'd2));
            fraction_y2 <= 8'({point_y, 8'd0} >> (5'(spacing) + 5'd2));
        end
    end

    // Step sequence
    // Steps 0 to 3 give ab1, cd1, ab2 and cd2, step 5 gives the backscatter and step 7 the
    // fogging. Steps 4 and 6 are empty, because each y step waits for its cd to leave the unit.
    logic       running;
    logic [3:0] step;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            running <= 1'b0;
            step <= '0;
        end else if (point_valid) begin
            running <= 1'b1;
            step <= '0;
        end else if (running) begin
            running <= step != 4'd7;
            step <= step + 4'd1;
        end
    end

    logic               issue;
    logic [23:0]        operand_a;
    logic [23:0]        operand_b;
    logic [7:0]         operand_fraction;
    logic [23:0]        interpolation_ab1;
    logic [23:0]        interpolation_cd1;
    logic [23:0]        interpolation_ab2;
    logic [23:0]        interpolation_cd2;
    logic [15:0]        backscatter;
    logic [15:0]        fogging;

    always_comb begin
        issue = running;
        operand_a = '0;
        operand_b = '0;
        operand_fraction = '0;
        case (step)
            4'd0: begin
                operand_a = 24'(points[0]);
                operand_b = 24'(points[1]);
                operand_fraction = fraction_x1;
            end
            4'd1: begin
                operand_a = 24'(points[2]);
                operand_b = 24'(points[3]);
                operand_fraction = fraction_x1;
            end
            4'd2: begin
                operand_a = 24'(points[4]);
                operand_b = 24'(points[5]);
                operand_fraction = fraction_x2;
            end
            4'd3: begin
                operand_a = 24'(points[6]);
                operand_b = 24'(points[7]);
                operand_fraction = fraction_x2;
            end
            4'd5: begin
                operand_a = interpolation_ab1;
                operand_b = interpolation_cd1;
                operand_fraction = fraction_y1;
            end
            4'd7: begin
                operand_a = interpolation_ab2;
                operand_b = interpolation_cd2;
                operand_fraction = fraction_y2;
            end
            default: begin
                issue = 1'b0;
            end
        endcase
    end

    // Interpolation unit, operands first
    logic               valid_i0;
    logic [3:0]         step_i0;
    logic [23:0]        start_i0;
    logic [23:0]        end_i0;
    logic [7:0]         fraction_i0;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            valid_i0 <= 1'b0;
        end else begin
            valid_i0 <= issue;
        end
    end

    always_ff @(posedge core_clk) begin
        if (issue) begin
            step_i0 <= step;
            start_i0 <= operand_a;
            end_i0 <= operand_b;
            fraction_i0 <= operand_fraction;
        end
    end

    logic               valid_i1;
    logic [3:0]         step_i1;
    logic [23:0]        start_i1;
    logic signed [24:0] delta_i1;
    logic [7:0]         fraction_i1;

    logic               valid_i2;
    logic [3:0]         step_i2;
    logic [32:0]        sum_i2;
    logic [32:0]        carry_i2;

    logic [31:0]        result_i3;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            valid_i1 <= 1'b0;
            valid_i2 <= 1'b0;
        end else begin
            valid_i1 <= valid_i0;
            valid_i2 <= valid_i1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (valid_i0) begin
            step_i1 <= step_i0;
            start_i1 <= start_i0;
            delta_i1 <= $signed({1'b0, end_i0}) - $signed({1'b0, start_i0});
            fraction_i1 <= fraction_i0;
        end
    end

    // a * 256 + (b - a) * f in carry-save form
    // The eight partial products and the start value reduce to two words, so the single
    // carry-propagate addition is left to the next stage. Modulo 2^33 the result is exact.
    logic [8:0][32:0] term;
    logic [32:0]      term_sum;
    logic [32:0]      term_carry;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            term[k] = fraction_i1[k] ? 33'(33'(delta_i1) << k) : '0;
        end
        term[8] = {1'b0, start_i1, 8'd0};
    end

    sce_carry_save #(
        .OPERANDS (9),
        .WIDTH    (33)
    ) u_terms (
        .operand (term),
        .sum     (term_sum),
        .carry   (term_carry)
    );

    always_ff @(posedge core_clk) begin
        if (valid_i1) begin
            step_i2 <= step_i1;
            sum_i2 <= term_sum;
            carry_i2 <= term_carry;
        end
    end

    assign result_i3 = 32'(sum_i2 + carry_i2);

    always_ff @(posedge core_clk) begin
        if (valid_i2) begin
            case (step_i2)
                4'd0: interpolation_ab1 <= result_i3[23:0];
                4'd1: interpolation_cd1 <= result_i3[23:0];
                4'd2: interpolation_ab2 <= result_i3[23:0];
                4'd3: interpolation_cd2 <= result_i3[23:0];
                4'd5: backscatter <= result_i3[31:16];
                default: fogging <= result_i3[31:16];
            endcase
        end
    end

    // G once the fogging step has left the unit
    logic sum_layers;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            sum_layers <= 1'b0;
        end else begin
            sum_layers <= valid_i2 && step_i2 == 4'd7;
        end
    end

    always_ff @(posedge core_clk) begin
        if (sum_layers) begin
            background <= 23'({1'b0, backscatter} + {1'b0, fogging}) << 6;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            background_valid <= 1'b0;
        end else if (job_load) begin
            background_valid <= 1'b0;
        end else if (sum_layers) begin
            background_valid <= 1'b1;
        end
    end

endmodule
