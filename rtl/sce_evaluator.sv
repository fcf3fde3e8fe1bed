// One evaluator lane: the intensity r of one shot at the job's point, one shot a cycle, handed to
// the accumulate in carry-save form. Each stage carries a valid bit and loads its data only for a
// live shot, so out-of-range slots and idle cycles cost no clock power. During the base pass the
// lane also reports each neighbour's side of the point and its distances, which the clipper keeps.
module sce_evaluator (
    input  logic               core_clk,
    input  logic               core_rst_n,

    input  logic               in_valid,
    input  logic               in_live,
    input  logic [2:0]         in_tag,
    input  logic [4:0]         in_position,
    input  logic [16:0]        in_x0,
    input  logic [16:0]        in_x1,
    input  logic [16:0]        in_y0,
    input  logic [16:0]        in_y1,
    input  logic [7:0]         in_dose,
    input  logic               in_given,
    input  logic [3:0][17:0]   in_difference,
    input  logic [16:0]        point_x,
    input  logic [16:0]        point_y,

    output logic [3:0][3:0]    table_segment,
    input  logic [3:0][11:0]   table_base,
    input  logic [3:0][7:0]    table_slope,

    output logic               neighbour_valid,
    output logic               neighbour_live,
    output logic [4:0]         neighbour_position,
    output logic [3:0]         neighbour_side,
    output logic [11:0]        neighbour_distance_x,
    output logic [11:0]        neighbour_distance_y,

    output logic               out_valid,
    output logic               out_live,
    output logic [2:0]         out_tag,
    output logic [17:0]        out_sum,
    output logic [17:0]        out_carry,
    output logic               out_round
);

    // Clamp a difference to -128..127 and offset it to 0..255.
    function automatic logic [7:0] profile_index(input logic signed [17:0] difference);
        logic in_table;
        in_table = (difference[17:7] == '0) || (difference[17:7] == '1);
        if (in_table) begin
            return {~difference[7], difference[6:0]};
        end
        return difference[17] ? 8'd0 : 8'd255;
    endfunction

    localparam int TAG_BASE = 2;

    // E1 edge differences
    // The clipped candidate arrives on lane 0 with its differences already formed, so its select
    // sits after the subtracters.
    logic                valid_e1;
    logic                live_e1;
    logic                neighbour_e1;
    logic [2:0]          tag_e1;
    logic [4:0]          position_e1;
    logic signed [17:0]  difference [4];
    logic [7:0]          dose_e1;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            valid_e1 <= 1'b0;
        end else begin
            valid_e1 <= in_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        if (in_valid) begin
            live_e1 <= in_live;
            neighbour_e1 <= in_tag[TAG_BASE];
            tag_e1 <= in_tag;
            position_e1 <= in_position;
        end
    end

    always_ff @(posedge core_clk) begin
        if (in_valid && in_live) begin
            difference[0] <= in_given ? $signed(in_difference[0]) : $signed({1'b0, point_x}) - $signed({1'b0, in_x0});
            difference[1] <= in_given ? $signed(in_difference[1]) : $signed({1'b0, point_x}) - $signed({1'b0, in_x1});
            difference[2] <= in_given ? $signed(in_difference[2]) : $signed({1'b0, point_y}) - $signed({1'b0, in_y0});
            difference[3] <= in_given ? $signed(in_difference[3]) : $signed({1'b0, point_y}) - $signed({1'b0, in_y1});
            dose_e1 <= in_dose;
        end
    end

    // Side and distance of a neighbour
    // Sides follow the clip rules: left means x1 <= px, right means x0 >= px and not left, and
    // likewise below and above in y. The distance is to the edge that faces the point.
    function automatic logic [11:0] near_distance(input logic signed [17:0] distance);
        return (distance > 18'sd4095) ? 12'd4095 : distance[11:0];
    endfunction

    logic left;
    logic right;
    logic below;
    logic above;

    assign left = !difference[1][17];
    assign right = !left && (difference[0][17] || difference[0] == '0);
    assign below = !difference[3][17];
    assign above = !below && (difference[2][17] || difference[2] == '0);

    assign neighbour_valid = valid_e1 && neighbour_e1;
    assign neighbour_live = live_e1;
    assign neighbour_position = position_e1;
    assign neighbour_side = {above, below, right, left};
    assign neighbour_distance_x = left ? near_distance(difference[1]) : near_distance(-difference[0]);
    assign neighbour_distance_y = below ? near_distance(difference[3]) : near_distance(-difference[2]);

    // E2 segment and fraction
    // A shot without area adds nothing. Only a clipped candidate can have its far edge before its
    // near one, and a window shot of zero width or height would give zero anyway.
    logic                valid_e2;
    logic                live_e2;
    logic [2:0]          tag_e2;
    logic [7:0]          index_e2 [4];
    logic [7:0]          dose_e2;
    logic                has_area;

    assign has_area = (difference[0] > difference[1]) && (difference[2] > difference[3]);

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            valid_e2 <= 1'b0;
        end else begin
            valid_e2 <= valid_e1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (valid_e1) begin
            live_e2 <= live_e1 && has_area;
            tag_e2 <= tag_e1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (valid_e1 && live_e1) begin
            for (int k = 0; k < 4; k++) begin
                index_e2[k] <= profile_index(difference[k]);
            end
            dose_e2 <= dose_e1;
        end
    end

    // E3 table reads
    logic                valid_e3;
    logic                live_e3;
    logic [2:0]          tag_e3;
    logic [11:0]         base_e3 [4];
    logic [7:0]          slope_e3 [4];
    logic [3:0]          fraction_e3 [4];
    logic [7:0]          dose_e3;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            table_segment[k] = index_e2[k][7:4];
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            valid_e3 <= 1'b0;
        end else begin
            valid_e3 <= valid_e2;
        end
    end

    always_ff @(posedge core_clk) begin
        if (valid_e2) begin
            live_e3 <= live_e2;
            tag_e3 <= tag_e2;
        end
    end

    always_ff @(posedge core_clk) begin
        if (valid_e2 && live_e2) begin
            for (int k = 0; k < 4; k++) begin
                base_e3[k] <= table_base[k];
                slope_e3[k] <= table_slope[k];
                fraction_e3[k] <= index_e2[k][3:0];
            end
            dose_e3 <= dose_e2;
        end
    end

    // E4 profile values
    logic                valid_e4;
    logic                live_e4;
    logic [2:0]          tag_e4;
    logic [12:0]         profile_e4 [4];
    logic [7:0]          dose_e4;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            valid_e4 <= 1'b0;
        end else begin
            valid_e4 <= valid_e3;
        end
    end

    always_ff @(posedge core_clk) begin
        if (valid_e3) begin
            live_e4 <= live_e3;
            tag_e4 <= tag_e3;
        end
    end

    // P = base + ((slope * frac) >> 4), with the product in carry-save form. Its low nibble gives
    // the one carry that the shift keeps, which enters the final adder at the free carry bit.
    logic [12:0] profile [4];

    for (genvar k = 0; k < 4; k++) begin : g_profile
        logic [3:0][11:0] slope_row;
        logic [11:0]      slope_sum;
        logic [11:0]      slope_carry;
        logic             nibble_carry;
        logic [2:0][12:0] profile_row;
        logic [12:0]      profile_sum;
        logic [12:0]      profile_carry;

        always_comb begin
            for (int row = 0; row < 4; row++) begin
                slope_row[row] = fraction_e3[k][row] ? 12'(12'(slope_e3[k]) << row) : '0;
            end
        end

        sce_carry_save #(
            .OPERANDS (4),
            .WIDTH    (12)
        ) u_slope (
            .operand (slope_row),
            .sum     (slope_sum),
            .carry   (slope_carry)
        );

        assign nibble_carry = 1'(({1'b0, slope_sum[3:0]} + {1'b0, slope_carry[3:0]}) >> 4);
        assign profile_row[0] = {1'b0, base_e3[k]};
        assign profile_row[1] = 13'(slope_sum[11:4]);
        assign profile_row[2] = 13'(slope_carry[11:4]);

        sce_carry_save #(
            .OPERANDS (3),
            .WIDTH    (13)
        ) u_base (
            .operand (profile_row),
            .sum     (profile_sum),
            .carry   (profile_carry)
        );

        assign profile[k] = profile_sum + (profile_carry | 13'(nibble_carry));
    end

    always_ff @(posedge core_clk) begin
        if (valid_e3 && live_e3) begin
            for (int k = 0; k < 4; k++) begin
                profile_e4[k] <= profile[k];
            end
            dose_e4 <= dose_e3;
        end
    end

    // E5 profile differences
    logic                valid_e5;
    logic                live_e5;
    logic [2:0]          tag_e5;
    logic signed [13:0]  profile_x_e5;
    logic signed [13:0]  profile_y_e5;
    logic [7:0]          dose_e5;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            valid_e5 <= 1'b0;
        end else begin
            valid_e5 <= valid_e4;
        end
    end

    always_ff @(posedge core_clk) begin
        if (valid_e4) begin
            live_e5 <= live_e4;
            tag_e5 <= tag_e4;
        end
    end

    always_ff @(posedge core_clk) begin
        if (valid_e4 && live_e4) begin
            profile_x_e5 <= $signed({1'b0, profile_e4[0]}) - $signed({1'b0, profile_e4[1]});
            profile_y_e5 <= $signed({1'b0, profile_e4[2]}) - $signed({1'b0, profile_e4[3]});
            dose_e5 <= dose_e4;
        end
    end

    // E6a product of the profiles in carry-save form
    // The signed 14 x 14 product is the sum of fourteen shifted copies of fx, the last one
    // negated as its complement plus one, all taken modulo 2^28.
    logic [14:0][27:0] product_term;
    logic [27:0]       product_sum;
    logic [27:0]       product_carry;

    always_comb begin
        for (int k = 0; k < 13; k++) begin
            product_term[k] = profile_y_e5[k] ? 28'(28'(profile_x_e5) << k) : '0;
        end
        product_term[13] = profile_y_e5[13] ? 28'(~28'(profile_x_e5) << 13) : '0;
        product_term[14] = profile_y_e5[13] ? 28'(1 << 13) : '0;
    end

    sce_carry_save #(
        .OPERANDS (15),
        .WIDTH    (28)
    ) u_product (
        .operand (product_term),
        .sum     (product_sum),
        .carry   (product_carry)
    );

    logic                valid_e6a;
    logic                live_e6a;
    logic [2:0]          tag_e6a;
    logic [27:0]         product_sum_e6a;
    logic [27:0]         product_carry_e6a;
    logic [7:0]          dose_e6a;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            valid_e6a <= 1'b0;
        end else begin
            valid_e6a <= valid_e5;
        end
    end

    always_ff @(posedge core_clk) begin
        if (valid_e5) begin
            live_e6a <= live_e5;
            tag_e6a <= tag_e5;
        end
    end

    always_ff @(posedge core_clk) begin
        if (valid_e5 && live_e5) begin
            product_sum_e6a <= product_sum;
            product_carry_e6a <= product_carry;
            dose_e6a <= dose_e5;
        end
    end

    // E6b q = (fx * fy) >>> 12
    logic                valid_e6b;
    logic                live_e6b;
    logic [2:0]          tag_e6b;
    logic [15:0]         product;
    logic signed [15:0]  product_e6b;
    logic [7:0]          dose_e6b;

    // q is bits 27:12 of the sum. Both upper sums are formed while the low twelve bits resolve
    // their carry, which then picks one.
    logic        low_product_carry;
    logic [15:0] upper_product;
    logic [15:0] upper_product_plus_one;

    assign low_product_carry = 1'(({1'b0, product_sum_e6a[11:0]} + {1'b0, product_carry_e6a[11:0]}) >> 12);
    assign upper_product = product_sum_e6a[27:12] + product_carry_e6a[27:12];
    assign upper_product_plus_one = product_sum_e6a[27:12] + product_carry_e6a[27:12] + 16'd1;
    assign product = low_product_carry ? upper_product_plus_one : upper_product;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            valid_e6b <= 1'b0;
        end else begin
            valid_e6b <= valid_e6a;
        end
    end

    always_ff @(posedge core_clk) begin
        if (valid_e6a) begin
            live_e6b <= live_e6a;
            tag_e6b <= tag_e6a;
        end
    end

    always_ff @(posedge core_clk) begin
        if (valid_e6a && live_e6a) begin
            product_e6b <= product;
            dose_e6b <= dose_e6a;
        end
    end

    // E7 dose scaling in carry-save form
    // r = (q * dose) >>> 8 leaves as the top 18 bits of both words modulo 2^26 and the carry out
    // of their low bytes. Their sum modulo 2^18 is r, and the accumulate adds them for every lane.
    logic [7:0][25:0] dose_term;
    logic [25:0]      dosed_sum;
    logic [25:0]      dosed_carry;
    logic             low_carry;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            dose_term[k] = dose_e6b[k] ? 26'(26'(product_e6b) << k) : '0;
        end
    end

    sce_carry_save #(
        .OPERANDS (8),
        .WIDTH    (26)
    ) u_dose (
        .operand (dose_term),
        .sum     (dosed_sum),
        .carry   (dosed_carry)
    );

    assign low_carry = 1'(({1'b0, dosed_sum[7:0]} + {1'b0, dosed_carry[7:0]}) >> 8);

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= valid_e6b;
        end
    end

    always_ff @(posedge core_clk) begin
        if (valid_e6b) begin
            out_live <= live_e6b;
            out_tag <= tag_e6b;
        end
    end

    always_ff @(posedge core_clk) begin
        if (valid_e6b && live_e6b) begin
            out_sum <= dosed_sum[25:8];
            out_carry <= dosed_carry[25:8];
            out_round <= low_carry;
        end
    end

endmodule
