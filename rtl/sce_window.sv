// Shot window: 32 slots written by the broadcast at slot (count mod 32), read by the evaluator lanes.
// A slot keeps only bits 7:5 of its count, because bits 4:0 are the slot number. A read names the
// count that it wants, and it is live only when the slot holds exactly that count, so a slot that
// the broadcast has not reached yet or has already moved past never adds to a job.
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
    output logic [N_EVAL-1:0][15:0]        read_x,
    output logic [N_EVAL-1:0][15:0]        read_y,
    output logic [N_EVAL-1:0][11:0]        read_width,
    output logic [N_EVAL-1:0][11:0]        read_height,
    output logic [N_EVAL-1:0][7:0]         read_dose
);

    logic [31:0]       slot_valid;
    logic [31:0][2:0]  slot_turn;
    logic [31:0][63:0] slot_shot;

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
                slot_shot[slot] <= write_shot;
            end
        end
    end

    // Read ports, one-hot selects
    for (genvar lane = 0; lane < N_EVAL; lane++) begin : g_read
        logic [31:0] select;
        logic [63:0] shot;
        logic [2:0]  turn;
        logic        valid;

        always_comb begin
            select = 32'd1 << read_count[lane][4:0];
            shot = '0;
            turn = '0;
            valid = 1'b0;
            for (int slot = 0; slot < 32; slot++) begin
                shot = shot | ({64{select[slot]}} & slot_shot[slot]);
                turn = turn | ({3{select[slot]}} & slot_turn[slot]);
                valid = valid | (select[slot] & slot_valid[slot]);
            end
        end

        always_ff @(posedge core_clk) begin
            if (read_enable) begin
                read_live[lane] <= read_wanted[lane] && valid && turn == read_count[lane][7:5];
                read_x[lane] <= shot[63:48];
                read_y[lane] <= shot[47:32];
                read_width[lane] <= shot[31:20];
                read_height[lane] <= shot[19:8];
                read_dose[lane] <= shot[7:0];
            end
        end
    end

endmodule
