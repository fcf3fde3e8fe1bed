// 256x64 SRAM with its clock gated by the chip enable and its read data registered

module sce_sram_256x64 (
  input  logic           clk,
  input  logic           scan_mode,
  input  logic           chip_enable,
  input  logic           write_enable,
  input  logic [7:0]     address,
  input  logic [63:0]    write_data,
  output logic [63:0]    read_data
);

  logic           ram_clk;
  logic [63:0]    ram_read_data;
  logic           read_pending;

  sce_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (chip_enable),
    .scan_mode (scan_mode),
    .gated_clk (ram_clk)
  );

  fakeram_256x64 u_ram (
    .rd_out  (ram_read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (ram_clk),
    .ce_in   (chip_enable)
  );

  // read data register
  // It is placed beside the macro with nothing between rd_out and its D pins, so
  // the whole cycle is left for a 330 ps read at the slow corner.
  always_ff @(posedge clk) begin
    read_pending <= chip_enable & ~write_enable;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= ram_read_data;
    end
  end

endmodule
