// Port-only stand-ins for the kit cells and SRAMs that scripts/reset_data.py reads with the RTL
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
endmodule
module fakeram_256x64 (output logic [63:0] rd_out, input logic [7:0] addr_in, input logic we_in,
                       input logic [63:0] wd_in, input logic clk, input logic ce_in);
endmodule
module fakeram_256x128 (output logic [127:0] rd_out, input logic [7:0] addr_in, input logic we_in,
                        input logic [127:0] wd_in, input logic clk, input logic ce_in);
endmodule
