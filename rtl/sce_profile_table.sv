// Edge-profile table, 16 segments of base and slope, with four reads per evaluator lane
module sce_profile_table #(
    parameter int N_EVAL = 2
) (
    input  logic                           core_clk,
    input  logic                           core_rst_n,

    input  logic                           config_valid,
    input  logic [15:0]                    config_address,
    input  logic [19:0]                    config_data,

    input  logic [N_EVAL-1:0][3:0][3:0]    read_segment,
    output logic [N_EVAL-1:0][3:0][11:0]   read_base,
    output logic [N_EVAL-1:0][3:0][7:0]    read_slope
);

    logic [15:0][11:0] base;
    logic [15:0][7:0]  slope;

    // Registers 0x0000 to 0x000F
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            base <= '0;
            slope <= '0;
        end else if (config_valid && config_address[15:4] == 12'h000) begin
            base[config_address[3:0]] <= config_data[19:8];
            slope[config_address[3:0]] <= config_data[7:0];
        end
    end

    // One-hot selects
    for (genvar lane = 0; lane < N_EVAL; lane++) begin : g_lane
        for (genvar k = 0; k < 4; k++) begin : g_read
            logic [15:0] select;
            logic [11:0] base_read;
            logic [7:0]  slope_read;

            always_comb begin
                select = 16'd1 << read_segment[lane][k];
                base_read = '0;
                slope_read = '0;
                for (int segment = 0; segment < 16; segment++) begin
                    base_read = base_read | ({12{select[segment]}} & base[segment]);
                    slope_read = slope_read | ({8{select[segment]}} & slope[segment]);
                end
            end

            assign read_base[lane][k] = base_read;
            assign read_slope[lane][k] = slope_read;
        end
    end

endmodule
