// Shot window: 32 slots written by the broadcast at slot (count mod 32), read by the evaluator lanes.
// A slot keeps its shot as edges (x1 = x + w, y1 = y + h) and only bits 7:5 of its count, because
// bits 4:0 are the slot number. A read names the count that it wants and is live only when the slot
// holds exactly that count, so a slot that the broadcast has not reached or has moved past adds nothing.
module sce_window #(
    parameter int N_EVAL = 2
) (
    input  logic                           core_clk,
    input  logic                           core_rst_n,

    input  logic                           write_valid,
    input  logic [7:0]                     write_count,
    input  logic [63:0]                    write_shot,

    input  logic                           read_enable,
    input  logic [N_EVAL-1:0][7:0]         read_count,
    input  logic [N_EVAL-1:0]              read_wanted,
    output logic [N_EVAL-1:0]              read_live,
    output logic [N_EVAL-1:0][16:0]        read_x0,
    output logic [N_EVAL-1:0][16:0]        read_x1,
    output logic [N_EVAL-1:0][16:0]        read_y0,
    output logic [N_EVAL-1:0][16:0]        read_y1,
    output logic [N_EVAL-1:0][7:0]         read_dose
);

    localparam int EDGE_BITS = 74;

    logic [31:0]                slot_valid;
    logic [31:0][2:0]           slot_turn;
    logic [31:0][EDGE_BITS-1:0] slot_edges;

    // Slot writes
    logic [4:0] write_slot;

    assign write_slot = write_count[4:0];

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            slot_valid <= '0;
        end else if (write_valid) begin
            slot_valid[write_slot] <= 1'b1;
        end
    end

    always_ff @(posedge core_clk) begin
        for (int slot = 0; slot < 32; slot++) begin
            if (write_valid && write_slot == 5'(slot)) begin
                slot_turn[slot] <= write_count[7:5];
                slot_edges[slot] <= {
                    write_shot[63:48],
                    17'(write_shot[63:48]) + 17'(write_shot[31:20]),
                    write_shot[47:32],
                    17'(write_shot[47:32]) + 17'(write_shot[19:8]),
                    write_shot[7:0]
                };
            end
        end
    end

    // Read ports, one-hot selects
    for (genvar lane = 0; lane < N_EVAL; lane++) begin : g_read
        logic [31:0] select;
        logic [EDGE_BITS-1:0] edges;
        logic [2:0]  turn;
        logic        valid;

        always_comb begin
            select = 32'd1 << read_count[lane][4:0];
            edges = '0;
            turn = '0;
            valid = 1'b0;
            for (int slot = 0; slot < 32; slot++) begin
                edges = edges | ({EDGE_BITS{select[slot]}} & slot_edges[slot]);
                turn = turn | ({3{select[slot]}} & slot_turn[slot]);
                valid = valid | (select[slot] & slot_valid[slot]);
            end
        end

        always_ff @(posedge core_clk) begin
            if (read_enable) begin
                read_live[lane] <= read_wanted[lane] && valid && turn == read_count[lane][7:5];
                read_x0[lane] <= {1'b0, edges[73:58]};
                read_x1[lane] <= edges[57:41];
                read_y0[lane] <= {1'b0, edges[40:25]};
                read_y1[lane] <= edges[24:8];
                read_dose[lane] <= edges[7:0];
            end
        end
    end

endmodule
