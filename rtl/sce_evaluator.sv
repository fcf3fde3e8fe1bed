// One evaluator lane: the intensity r of one shot at the job's point, one shot a cycle.
// The far edges are x1 + width and y1 + height, so a window shot arrives as (x, x, w) and the
// clipped candidate as (x0, x1, 0).
// Stages E1 to E7 each carry a valid bit, and the data registers load only for a live shot
// (valid, in range, with area), so out-of-range slots and idle cycles cost no clock power.
// A dead shot travels as valid with live low, and the accumulate counts it as zero. During the
// base pass the lane also reports, for each position it reads, whether a neighbour is there, its
// side of the point and its distance to the point, all from the E1 differences.
module sce_evaluator (
    input  logic               core_clk,
    input  logic               core_rst_n,

    input  logic               in_valid,
    input  logic               in_live,
    input  logic [2:0]         in_tag,
    input  logic [4:0]         in_position,
    input  logic [16:0]        in_x0,
    input  logic [16:0]        in_x1,
    input  logic [11:0]        in_width,
    input  logic [16:0]        in_y0,
    input  logic [16:0]        in_y1,
    input  logic [11:0]        in_height,
    input  logic [7:0]         in_dose,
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
    output logic signed [15:0] out_intensity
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
    logic                valid_e1;
    logic                live_e1;
    logic                neighbour_e1;
    logic                range_e1;
    logic [2:0]          tag_e1;
    logic [4:0]          position_e1;
    logic signed [17:0]  difference_e1 [4];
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
            range_e1 <= in_live;
            tag_e1 <= in_tag;
            position_e1 <= in_position;
        end
    end

    always_ff @(posedge core_clk) begin
        if (in_valid && in_live) begin
            difference_e1[0] <= $signed({1'b0, point_x}) - $signed({1'b0, in_x0});
            difference_e1[1] <= $signed({1'b0, point_x}) - $signed({1'b0, in_x1}) - $signed({6'b0, in_width});
            difference_e1[2] <= $signed({1'b0, point_y}) - $signed({1'b0, in_y0});
            difference_e1[3] <= $signed({1'b0, point_y}) - $signed({1'b0, in_y1}) - $signed({6'b0, in_height});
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

    assign left = !difference_e1[1][17];
    assign right = !left && (difference_e1[0][17] || difference_e1[0] == '0);
    assign below = !difference_e1[3][17];
    assign above = !below && (difference_e1[2][17] || difference_e1[2] == '0);

    assign neighbour_valid = valid_e1 && neighbour_e1;
    assign neighbour_live = range_e1;
    assign neighbour_position = position_e1;
    assign neighbour_side = {above, below, right, left};
    assign neighbour_distance_x = left ? near_distance(difference_e1[1]) : near_distance(-difference_e1[0]);
    assign neighbour_distance_y = below ? near_distance(difference_e1[3]) : near_distance(-difference_e1[2]);

    // E2 segment and fraction
    logic                valid_e2;
    logic                live_e2;
    logic [2:0]          tag_e2;
    logic [7:0]          index_e2 [4];
    logic [7:0]          dose_e2;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            valid_e2 <= 1'b0;
        end else begin
            valid_e2 <= valid_e1;
        end
    end

    // A shot without area adds nothing. Only a clipped candidate can have its far edge before its
    // near one, and a window shot of zero width or height would give zero anyway.
    logic has_area;

    assign has_area = (difference_e1[0] > difference_e1[1]) && (difference_e1[2] > difference_e1[3]);

    always_ff @(posedge core_clk) begin
        if (valid_e1) begin
            live_e2 <= live_e1 && has_area;
            tag_e2 <= tag_e1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (valid_e1 && live_e1) begin
            for (int k = 0; k < 4; k++) begin
                index_e2[k] <= profile_index(difference_e1[k]);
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

    always_ff @(posedge core_clk) begin
        if (valid_e3 && live_e3) begin
            for (int k = 0; k < 4; k++) begin
                profile_e4[k] <= {1'b0, base_e3[k]} + 13'((12'(slope_e3[k]) * 12'(fraction_e3[k])) >> 4);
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

    // E6 product of the profiles
    logic                valid_e6;
    logic                live_e6;
    logic [2:0]          tag_e6;
    logic signed [15:0]  product_e6;
    logic [7:0]          dose_e6;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            valid_e6 <= 1'b0;
        end else begin
            valid_e6 <= valid_e5;
        end
    end

    always_ff @(posedge core_clk) begin
        if (valid_e5) begin
            live_e6 <= live_e5;
            tag_e6 <= tag_e5;
        end
    end

    always_ff @(posedge core_clk) begin
        if (valid_e5 && live_e5) begin
            product_e6 <= 16'((28'(profile_x_e5) * 28'(profile_y_e5)) >>> 12);
            dose_e6 <= dose_e5;
        end
    end

    // E7 dose scaling
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= valid_e6;
        end
    end

    always_ff @(posedge core_clk) begin
        if (valid_e6) begin
            out_live <= live_e6;
            out_tag <= tag_e6;
        end
    end

    always_ff @(posedge core_clk) begin
        if (valid_e6 && live_e6) begin
            out_intensity <= 16'((25'(product_e6) * 25'($signed({1'b0, dose_e6}))) >>> 8);
        end
    end

endmodule
