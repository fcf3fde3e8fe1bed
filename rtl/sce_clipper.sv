// Candidate clipper: the menu rectangle centred on the point, trimmed by every neighbour at once.
// During the base pass each lane stores, per position of the neighbourhood, the neighbour's side of
// the point and the distance from the point to its facing edges. A side's bound is then the nearest
// neighbour on that side that overlaps the rectangle in the other axis, if it is nearer than the
// rectangle's own edge. C1 reads the menu, C2 tests y overlap, C3 to C5 reduce and form the edges.
// Only one candidate is in flight, so the reach, seed and dose registers hold until the edges leave.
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
    input  logic [2:0]                     index,
    input  logic                           assist,
    input  logic [16:0]                    point_x,
    input  logic [16:0]                    point_y,

    output logic                           candidate_valid,
    output logic [15:0]                    candidate_x0,
    output logic [15:0]                    candidate_x1,
    output logic [15:0]                    candidate_y0,
    output logic [15:0]                    candidate_y1,
    output logic [7:0]                     candidate_dose
);

    localparam int SIDE_LEFT = 0;
    localparam int SIDE_RIGHT = 1;
    localparam int SIDE_BELOW = 2;
    localparam int SIDE_ABOVE = 3;
    localparam logic [11:0] FAR = 12'hFFF;

    function automatic logic [15:0] clamp_edge(input logic signed [18:0] edge_value);
        if (edge_value < 0) begin
            return 16'd0;
        end
        if (edge_value > 19'sd65535) begin
            return 16'hFFFF;
        end
        return edge_value[15:0];
    endfunction

    function automatic logic [11:0] nearer(input logic [11:0] a, input logic [11:0] b);
        return (a < b) ? a : b;
    endfunction

    // Serif and assist menus
    logic [15:0][31:0] menu;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            menu <= '0;
        end else if (config_valid && config_address[15:4] == 12'h002) begin
            menu[config_address[3:0]] <= config_data;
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

    // C1 menu entry and reach
    // The rectangle reaches (w >> 1) left of the point and w - (w >> 1) right of it, likewise in y.
    logic [15:0] select_entry;
    logic [31:0] entry;

    always_comb begin
        select_entry = 16'd1 << {assist, index};
        entry = '0;
        for (int k = 0; k < 16; k++) begin
            entry = entry | ({32{select_entry[k]}} & menu[k]);
        end
    end

    logic        valid_c1;
    logic [11:0] reach_left_c1;
    logic [11:0] reach_right_c1;
    logic [11:0] reach_below_c1;
    logic [11:0] reach_above_c1;
    logic [7:0]  dose_c1;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            valid_c1 <= 1'b0;
        end else begin
            valid_c1 <= start;
        end
    end

    always_ff @(posedge core_clk) begin
        if (start) begin
            reach_left_c1 <= {1'b0, entry[31:21]};
            reach_right_c1 <= entry[31:20] - {1'b0, entry[31:21]};
            reach_below_c1 <= {1'b0, entry[19:9]};
            reach_above_c1 <= entry[19:8] - {1'b0, entry[19:9]};
            dose_c1 <= entry[7:0];
        end
    end

    // C2 overlap in y and the rectangle's own edges
    // A neighbour below the point overlaps in y when its top is within reach below, one above when
    // its bottom is within reach above, and one that spans the point always does.
    logic [POSITIONS-1:0] overlap_y;

    always_comb begin
        for (int position = 0; position < POSITIONS; position++) begin
            logic [3:0]  side;
            logic [11:0] reach;
            side = position_side[position];
            reach = side[SIDE_BELOW] ? reach_below_c1 : reach_above_c1;
            overlap_y[position] = (!side[SIDE_BELOW] && !side[SIDE_ABOVE]) || position_distance_y[position] < reach;
        end
    end

    logic                 valid_c2;
    logic [POSITIONS-1:0] overlap_y_c2;
    logic [15:0]          left_seed_c2;
    logic [15:0]          right_seed_c2;
    logic [15:0]          below_seed_c2;
    logic [15:0]          above_seed_c2;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            valid_c2 <= 1'b0;
        end else begin
            valid_c2 <= valid_c1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (valid_c1) begin
            overlap_y_c2 <= overlap_y;
            left_seed_c2 <= clamp_edge(19'(point_x) - 19'(reach_left_c1));
            right_seed_c2 <= clamp_edge(19'(point_x) + 19'(reach_right_c1));
            below_seed_c2 <= clamp_edge(19'(point_y) - 19'(reach_below_c1));
            above_seed_c2 <= clamp_edge(19'(point_y) + 19'(reach_above_c1));
        end
    end

    // C3 nearest neighbour per side, 24 to 6
    // Left and right neighbours need y overlap, and x overlap is the distance test after the trees.
    // Below and above neighbours span the point in x, so only their own distance matters.
    logic [11:0] left_leaf [POSITIONS];
    logic [11:0] right_leaf [POSITIONS];
    logic [11:0] below_leaf [POSITIONS];
    logic [11:0] above_leaf [POSITIONS];
    logic [11:0] left_level [12];
    logic [11:0] right_level [12];
    logic [11:0] below_level [12];
    logic [11:0] above_level [12];

    always_comb begin
        for (int position = 0; position < POSITIONS; position++) begin
            logic [3:0] side;
            logic       spans_x;
            side = position_side[position];
            spans_x = !side[SIDE_LEFT] && !side[SIDE_RIGHT];
            left_leaf[position] = FAR;
            right_leaf[position] = FAR;
            below_leaf[position] = FAR;
            above_leaf[position] = FAR;
            if (position_live[position] && side[SIDE_LEFT] && overlap_y_c2[position]) begin
                left_leaf[position] = position_distance_x[position];
            end
            if (position_live[position] && side[SIDE_RIGHT] && overlap_y_c2[position]) begin
                right_leaf[position] = position_distance_x[position];
            end
            if (position_live[position] && spans_x && side[SIDE_BELOW]) begin
                below_leaf[position] = position_distance_y[position];
            end
            if (position_live[position] && spans_x && side[SIDE_ABOVE]) begin
                above_leaf[position] = position_distance_y[position];
            end
        end
        for (int k = 0; k < 12; k++) begin
            left_level[k] = nearer(left_leaf[2 * k], left_leaf[2 * k + 1]);
            right_level[k] = nearer(right_leaf[2 * k], right_leaf[2 * k + 1]);
            below_level[k] = nearer(below_leaf[2 * k], below_leaf[2 * k + 1]);
            above_level[k] = nearer(above_leaf[2 * k], above_leaf[2 * k + 1]);
        end
    end

    logic        valid_c3;
    logic [11:0] left_c3 [6];
    logic [11:0] right_c3 [6];
    logic [11:0] below_c3 [6];
    logic [11:0] above_c3 [6];

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            valid_c3 <= 1'b0;
        end else begin
            valid_c3 <= valid_c2;
        end
    end

    always_ff @(posedge core_clk) begin
        if (valid_c2) begin
            for (int k = 0; k < 6; k++) begin
                left_c3[k] <= nearer(left_level[2 * k], left_level[2 * k + 1]);
                right_c3[k] <= nearer(right_level[2 * k], right_level[2 * k + 1]);
                below_c3[k] <= nearer(below_level[2 * k], below_level[2 * k + 1]);
                above_c3[k] <= nearer(above_level[2 * k], above_level[2 * k + 1]);
            end
        end
    end

    // C4 6 to 2
    logic        valid_c4;
    logic [11:0] left_c4 [2];
    logic [11:0] right_c4 [2];
    logic [11:0] below_c4 [2];
    logic [11:0] above_c4 [2];

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            valid_c4 <= 1'b0;
        end else begin
            valid_c4 <= valid_c3;
        end
    end

    always_ff @(posedge core_clk) begin
        if (valid_c3) begin
            for (int k = 0; k < 2; k++) begin
                left_c4[k] <= nearer(nearer(left_c3[3 * k], left_c3[3 * k + 1]), left_c3[3 * k + 2]);
                right_c4[k] <= nearer(nearer(right_c3[3 * k], right_c3[3 * k + 1]), right_c3[3 * k + 2]);
                below_c4[k] <= nearer(nearer(below_c3[3 * k], below_c3[3 * k + 1]), below_c3[3 * k + 2]);
                above_c4[k] <= nearer(nearer(above_c3[3 * k], above_c3[3 * k + 1]), above_c3[3 * k + 2]);
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst_n && start) begin
            assert (!valid_c1 && !valid_c2 && !valid_c3 && !valid_c4) else $error("clip started while another is in flight");
        end
    end

    // C5 edges, clamped to 0..65,535
    // A neighbour bounds a side only when it is nearer than the rectangle's own edge.
    logic [11:0] left_near;
    logic [11:0] right_near;
    logic [11:0] below_near;
    logic [11:0] above_near;

    assign left_near = nearer(left_c4[0], left_c4[1]);
    assign right_near = nearer(right_c4[0], right_c4[1]);
    assign below_near = nearer(below_c4[0], below_c4[1]);
    assign above_near = nearer(above_c4[0], above_c4[1]);

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            candidate_valid <= 1'b0;
        end else begin
            candidate_valid <= valid_c4;
        end
    end

    always_ff @(posedge core_clk) begin
        if (valid_c4) begin
            candidate_x0 <= (left_near < reach_left_c1) ? clamp_edge(19'(point_x) - 19'(left_near)) : left_seed_c2;
            candidate_x1 <= (right_near < reach_right_c1) ? clamp_edge(19'(point_x) + 19'(right_near)) : right_seed_c2;
            candidate_y0 <= (below_near < reach_below_c1) ? clamp_edge(19'(point_y) - 19'(below_near)) : below_seed_c2;
            candidate_y1 <= (above_near < reach_above_c1) ? clamp_edge(19'(point_y) + 19'(above_near)) : above_seed_c2;
            candidate_dose <= dose_c1;
        end
    end

endmodule
