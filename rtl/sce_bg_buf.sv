// Two background banks, written by the parser and read by the job feeder

module sce_bg_buf (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,

  input  logic              write,
  input  logic              write_bank,
  input  logic [7:0]        write_address,
  input  logic [127:0]      write_data,

  input  logic              read,
  input  logic              read_bank,
  input  logic [7:0]        read_address,

  output logic [1:0][127:0] read_data
);

  logic [1:0]      chip_enable;
  logic [1:0]      write_enable;
  logic [1:0][7:0] address;
  logic [127:0]    bank_write_data;

  // bank port registers, beside the banks
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        chip_enable[b] <= 1'b0;
        write_enable[b] <= 1'b0;
      end else begin
        write_enable[b] <= write && (write_bank == 1'(b));
        chip_enable[b] <= (write && write_bank == 1'(b)) || (read && read_bank == 1'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (write && write_bank == 1'(b)) begin
        address[b] <= write_address;
      end else if (read && read_bank == 1'(b)) begin
        address[b] <= read_address;
      end
    end
    if (write) begin
      bank_write_data <= write_data;
    end
  end

  sce_sram_256x128 u_bank_0 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_enable[0]),
    .address      (address[0]),
    .write_data   (bank_write_data),
    .read_data    (read_data[0])
  );

  sce_sram_256x128 u_bank_1 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_enable[1]),
    .address      (address[1]),
    .write_data   (bank_write_data),
    .read_data    (read_data[1])
  );

  // checks
  always @(posedge clk) begin
    if (rst_n && write && read) begin
      assert (write_bank != read_bank) else $error("job feeder reads a background bank being filled");
    end
  end

endmodule
