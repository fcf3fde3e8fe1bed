// Output ring of 512 words in two SRAMs, interleaved on address bit 0

module sce_out_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,

  input  logic        read_request,
  input  logic [8:0]  read_address,
  output logic        read_grant,
  output logic [63:0] read_data
);

  logic [1:0]       chip_enable;
  logic [1:0]       write_enable;
  logic [1:0][7:0]  address;
  logic [63:0]      bank_write_data;
  logic [1:0][63:0] bank_data;
  logic             read_select_1;
  logic             read_select_2;
  logic             read_select_3;

  // The collector's write goes first, and the egress read waits.
  assign read_grant = read_request && !(write && write_address[0] == read_address[0]);

  // bank port registers, beside the banks
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        chip_enable[b] <= 1'b0;
        write_enable[b] <= 1'b0;
      end else begin
        write_enable[b] <= write && (write_address[0] == 1'(b));
        chip_enable[b] <= (write && write_address[0] == 1'(b)) || (read_grant && read_address[0] == 1'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (write && write_address[0] == 1'(b)) begin
        address[b] <= write_address[8:1];
      end else if (read_grant && read_address[0] == 1'(b)) begin
        address[b] <= read_address[8:1];
      end
    end
    if (write) begin
      bank_write_data <= write_data;
    end
  end

  sce_sram_256x64 u_ring_0 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_enable[0]),
    .address      (address[0]),
    .write_data   (bank_write_data),
    .read_data    (bank_data[0])
  );

  sce_sram_256x64 u_ring_1 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_enable[1]),
    .address      (address[1]),
    .write_data   (bank_write_data),
    .read_data    (bank_data[1])
  );

  // read data select, three cycles behind the grant
  always_ff @(posedge clk) begin
    if (read_grant) begin
      read_select_1 <= read_address[0];
    end
    read_select_2 <= read_select_1;
    read_select_3 <= read_select_2;
  end

  assign read_data = bank_data[read_select_3];

endmodule
