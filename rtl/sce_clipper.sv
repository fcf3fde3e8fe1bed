// Candidate clipper: the menu rectangle centred on the point, trimmed by every in-range neighbour at
// once. During the base pass the lanes store each neighbour's side of the point and its distances,
// by position. A side's bound is the nearest neighbour on that side that overlaps the rectangle in
// the other axis, where it is nearer than the rectangle's own edge. C1 tests y overlap, C2 to C5
// take the nearest distances one radix-8 digit a cycle, and C6 forms the edges and, for lane 0's
// E1 stage, their differences from the point.
module sce_clipper #(
    parameter int N_EVAL = 2
) (
    input  logic                           core_clk,
    input  logic                           core_rst_n,

    input  logic                           config_valid,
    input  logic [15:0]                    config_address,
    input  logic [31:0]                    config_data,

    input  logic [N_EVAL-1:0]              neighbour_valid,
    input  logic [N_EVAL-1:0]              neighbour_live,
    input  logic [N_EVAL-1:0][4:0]         neighbour_position,
    input  logic [N_EVAL-1:0][3:0]         neighbour_side,
    input  logic [N_EVAL-1:0][11:0]        neighbour_distance_x,
    input  logic [N_EVAL-1:0][11:0]        neighbour_distance_y,

    input  logic                           start,
    input  logic [15:0]                    entry_select,
    input  logic [16:0]                    point_x,
    input  logic [16:0]                    point_y,

    output logic                           candidate_valid,
    output logic [15:0]                    candidate_x0,
    output logic [15:0]                    candidate_x1,
    output logic [15:0]                    candidate_y0,
    output logic [15:0]                    candidate_y1,
    output logic [7:0]                     candidate_dose,
    output logic [3:0][17:0]               candidate_difference
);

    localparam int SIDE_LEFT = 0;
    localparam int SIDE_RIGHT = 1;
    localparam int SIDE_BELOW = 2;
    localparam int SIDE_ABOVE = 3;

    function automatic logic [15:0] clamp_edge(input logic signed [18:0] edge_value);
        if (edge_value < 0) begin
            return 16'd0;
        end
        if (edge_value > 19'sd65535) begin
            return 16'hFFFF;
        end
        return edge_value[15:0];
    endfunction

    // One radix-8 digit of a minimum: the smallest digit among the active positions, and the
    // positions that hold it. An empty set gives digit 7, so an unbounded side reads 4,095.
    function automatic logic [26:0] nearest_digit(input logic [23:0] active, input logic [23:0][2:0] digit);
        logic [6:0]  present;
        logic [2:0]  smallest;
        logic [23:0] holding;
        for (int value = 0; value < 7; value++) begin
            present[value] = 1'b0;
            for (int position = 0; position < 24; position++) begin
                present[value] = present[value] | (active[position] && digit[position] == 3'(value));
            end
        end
        smallest = 3'd7;
        for (int value = 6; value >= 0; value--) begin
            if (present[value]) begin
                smallest = 3'(value);
            end
        end
        for (int position = 0; position < 24; position++) begin
            holding[position] = active[position] && digit[position] == smallest;
        end
        return {smallest, holding};
    endfunction

    // Serif and assist menus, kept as reaches
    // The rectangle reaches (w >> 1) left of the point and w - (w >> 1) right of it, likewise in y.
    // An entry holds the four reaches (11, 12, 11 and 12 bits) and the dose.
    localparam int ENTRY_BITS = 54;

    logic [15:0][ENTRY_BITS-1:0] menu;
    logic [11:0]                 config_width;
    logic [11:0]                 config_height;

    assign config_width = config_data[31:20];
    assign config_height = config_data[19:8];

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            menu <= '0;
        end else if (config_valid && config_address[15:4] == 12'h002) begin
            menu[config_address[3:0]] <= {
                config_width[11:1],
                config_width - {1'b0, config_width[11:1]},
                config_height[11:1],
                config_height - {1'b0, config_height[11:1]},
                config_data[7:0]
            };
        end
    end

    // Neighbours of the job, by position
    // Position p is always read by lane p mod N_EVAL, so each entry has one writer.
    localparam int POSITIONS = 24;

    logic [POSITIONS-1:0]       position_live;
    logic [POSITIONS-1:0][3:0]  position_side;
    logic [POSITIONS-1:0][11:0] position_distance_x;
    logic [POSITIONS-1:0][11:0] position_distance_y;

    always_ff @(posedge core_clk) begin
        for (int position = 0; position < POSITIONS; position++) begin
            if (neighbour_valid[position % N_EVAL] && neighbour_position[position % N_EVAL] == 5'(position)) begin
                position_live[position] <= neighbour_live[position % N_EVAL];
                position_side[position] <= neighbour_side[position % N_EVAL];
                position_distance_x[position] <= neighbour_distance_x[position % N_EVAL];
                position_distance_y[position] <= neighbour_distance_y[position % N_EVAL];
            end
        end
    end

    // C1 menu entry and overlap in y
    // A neighbour below the point overlaps in y when its top is within reach below, one above when
    // its bottom is within reach above, and one that spans the point always does.
    logic [ENTRY_BITS-1:0] entry;
    logic [11:0]           entry_reach_below;
    logic [11:0]           entry_reach_above;
    logic [POSITIONS-1:0]  overlap_y;

    always_comb begin
        entry = '0;
        for (int k = 0; k < 16; k++) begin
            entry = entry | ({ENTRY_BITS{entry_select[k]}} & menu[k]);
        end
    end

    assign entry_reach_below = {1'b0, entry[30:20]};
    assign entry_reach_above = entry[19:8];

    always_comb begin
        for (int position = 0; position < POSITIONS; position++) begin
            logic [3:0]  side;
            logic [11:0] reach;
            side = position_side[position];
            reach = side[SIDE_BELOW] ? entry_reach_below : entry_reach_above;
            overlap_y[position] = (!side[SIDE_BELOW] && !side[SIDE_ABOVE]) || position_distance_y[position] < reach;
        end
    end

    // Only one candidate is in flight, so these registers hold until its edges leave.
    logic                 valid_c1;
    logic [POSITIONS-1:0] overlap_y_c1;
    logic [11:0]          reach_left_c1;
    logic [11:0]          reach_right_c1;
    logic [11:0]          reach_below_c1;
    logic [11:0]          reach_above_c1;
    logic [7:0]           dose_c1;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            valid_c1 <= 1'b0;
        end else begin
            valid_c1 <= start;
        end
    end

    always_ff @(posedge core_clk) begin
        if (start) begin
            overlap_y_c1 <= overlap_y;
            reach_left_c1 <= {1'b0, entry[53:43]};
            reach_right_c1 <= entry[42:31];
            reach_below_c1 <= entry_reach_below;
            reach_above_c1 <= entry_reach_above;
            dose_c1 <= entry[7:0];
        end
    end

    // Bounding candidates per side
    // Left and right neighbours need y overlap, and their x overlap is the distance test in C6.
    // Below and above neighbours span the point in x, so only their own distance matters.
    logic [POSITIONS-1:0]      candidate_left;
    logic [POSITIONS-1:0]      candidate_right;
    logic [POSITIONS-1:0]      candidate_below;
    logic [POSITIONS-1:0]      candidate_above;
    logic [3:0][23:0][2:0]     digit_x;
    logic [3:0][23:0][2:0]     digit_y;


    always_comb begin
        for (int position = 0; position < POSITIONS; position++) begin
            logic [3:0] side;
            logic       spans_x;
            side = position_side[position];
            spans_x = !side[SIDE_LEFT] && !side[SIDE_RIGHT];
            candidate_left[position] = position_live[position] && side[SIDE_LEFT] && overlap_y_c1[position];
            candidate_right[position] = position_live[position] && side[SIDE_RIGHT] && overlap_y_c1[position];
            candidate_below[position] = position_live[position] && spans_x && side[SIDE_BELOW];
            candidate_above[position] = position_live[position] && spans_x && side[SIDE_ABOVE];
        end
    end

    for (genvar digit = 0; digit < 4; digit++) begin : g_digit
        for (genvar position = 0; position < POSITIONS; position++) begin : g_position
            assign digit_x[digit][position] = position_distance_x[position][3 * digit +: 3];
            assign digit_y[digit][position] = position_distance_y[position][3 * digit +: 3];
        end
    end

    // C2 to C5 nearest distance per side, one digit a cycle from the top
    logic             stage_valid [5];
    logic [3:0][23:0] stage_active [5];
    logic [3:0][11:0] stage_nearest [5];
    logic             valid_digits [1:4];
    logic [3:0][23:0] active [1:4];
    logic [3:0][11:0] nearest [1:4];

    assign stage_valid[0] = valid_c1;
    assign stage_active[0] = {candidate_above, candidate_below, candidate_right, candidate_left};
    assign stage_nearest[0] = '0;

    for (genvar stage = 0; stage < 4; stage++) begin : g_stage
        localparam int DIGIT = 3 - stage;
        logic [3:0][23:0] active_next;
        logic [3:0][11:0] nearest_next;

        for (genvar side = 0; side < 4; side++) begin : g_side
            logic [26:0] found;

            assign found = nearest_digit(stage_active[stage][side], (side < 2) ? digit_x[DIGIT] : digit_y[DIGIT]);
            assign active_next[side] = found[23:0];

            for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_bit
                if (bit_index / 3 == DIGIT) begin : g_found
                    assign nearest_next[side][bit_index] = found[24 + bit_index % 3];
                end else begin : g_kept
                    assign nearest_next[side][bit_index] = stage_nearest[stage][side][bit_index];
                end
            end
        end

        always_ff @(posedge core_clk) begin
            if (!core_rst_n) begin
                valid_digits[stage + 1] <= 1'b0;
            end else begin
                valid_digits[stage + 1] <= stage_valid[stage];
            end
        end

        always_ff @(posedge core_clk) begin
            if (stage_valid[stage]) begin
                active[stage + 1] <= active_next;
                nearest[stage + 1] <= nearest_next;
            end
        end

        if (stage < 3) begin : g_next
            assign stage_valid[stage + 1] = valid_digits[stage + 1];
            assign stage_active[stage + 1] = active[stage + 1];
            assign stage_nearest[stage + 1] = nearest[stage + 1];
        end
    end

    // The rectangle's own edges, clamped, and their differences from the point
    logic [15:0]        left_seed;
    logic [15:0]        right_seed;
    logic [15:0]        below_seed;
    logic [15:0]        above_seed;
    logic signed [17:0] left_seed_difference;
    logic signed [17:0] right_seed_difference;
    logic signed [17:0] below_seed_difference;
    logic signed [17:0] above_seed_difference;
    logic signed [17:0] beyond_x;
    logic signed [17:0] beyond_y;

    always_ff @(posedge core_clk) begin
        if (valid_c1) begin
            left_seed <= clamp_edge(19'(point_x) - 19'(reach_left_c1));
            right_seed <= clamp_edge(19'(point_x) + 19'(reach_right_c1));
            below_seed <= clamp_edge(19'(point_y) - 19'(reach_below_c1));
            above_seed <= clamp_edge(19'(point_y) + 19'(reach_above_c1));
        end
    end

    // Beyond is how far the point lies past 65,535, where a neighbour's far edge gets clamped.
    always_ff @(posedge core_clk) begin
        if (valid_digits[1]) begin
            left_seed_difference <= $signed({1'b0, point_x}) - $signed({2'b0, left_seed});
            right_seed_difference <= $signed({1'b0, point_x}) - $signed({2'b0, right_seed});
            below_seed_difference <= $signed({1'b0, point_y}) - $signed({2'b0, below_seed});
            above_seed_difference <= $signed({1'b0, point_y}) - $signed({2'b0, above_seed});
            beyond_x <= $signed({1'b0, point_x}) - 18'sd65535;
            beyond_y <= $signed({1'b0, point_y}) - 18'sd65535;
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst_n && start) begin
            assert (!valid_c1 && !valid_digits[1] && !valid_digits[2] && !valid_digits[3] && !valid_digits[4]) else $error("clip started while another is in flight");
        end
    end

    // C6 edges, clamped to 0..65,535
    // A neighbour bounds a side only when it is nearer than the rectangle's own edge. A bound on
    // the left or below is a neighbour's far edge, which is clamped only where the point lies
    // beyond 65,535, and one on the right or above is a near edge, which never needs it.
    logic [11:0]        left_near;
    logic [11:0]        right_near;
    logic [11:0]        below_near;
    logic [11:0]        above_near;
    logic               bounded_left;
    logic               bounded_right;
    logic               bounded_below;
    logic               bounded_above;
    logic signed [17:0] left_distance;
    logic signed [17:0] right_distance;
    logic signed [17:0] below_distance;
    logic signed [17:0] above_distance;

    assign left_near = nearest[4][SIDE_LEFT];
    assign right_near = nearest[4][SIDE_RIGHT];
    assign below_near = nearest[4][SIDE_BELOW];
    assign above_near = nearest[4][SIDE_ABOVE];
    assign bounded_left = left_near < reach_left_c1;
    assign bounded_right = right_near < reach_right_c1;
    assign bounded_below = below_near < reach_below_c1;
    assign bounded_above = above_near < reach_above_c1;
    assign left_distance = $signed({6'b0, left_near});
    assign right_distance = $signed({6'b0, right_near});
    assign below_distance = $signed({6'b0, below_near});
    assign above_distance = $signed({6'b0, above_near});

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            candidate_valid <= 1'b0;
        end else begin
            candidate_valid <= valid_digits[4];
        end
    end

    always_ff @(posedge core_clk) begin
        if (valid_digits[4]) begin
            candidate_x0 <= bounded_left ? clamp_edge(19'(point_x) - 19'(left_near)) : left_seed;
            candidate_x1 <= bounded_right ? clamp_edge(19'(point_x) + 19'(right_near)) : right_seed;
            candidate_y0 <= bounded_below ? clamp_edge(19'(point_y) - 19'(below_near)) : below_seed;
            candidate_y1 <= bounded_above ? clamp_edge(19'(point_y) + 19'(above_near)) : above_seed;
            candidate_dose <= dose_c1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (valid_digits[4]) begin
            if (bounded_left) begin
                candidate_difference[0] <= (beyond_x > left_distance) ? beyond_x : left_distance;
            end else begin
                candidate_difference[0] <= left_seed_difference;
            end
            if (bounded_right) begin
                candidate_difference[1] <= -right_distance;
            end else begin
                candidate_difference[1] <= right_seed_difference;
            end
            if (bounded_below) begin
                candidate_difference[2] <= (beyond_y > below_distance) ? beyond_y : below_distance;
            end else begin
                candidate_difference[2] <= below_seed_difference;
            end
            if (bounded_above) begin
                candidate_difference[3] <= -above_distance;
            end else begin
                candidate_difference[3] <= above_seed_difference;
            end
        end
    end

endmodule
