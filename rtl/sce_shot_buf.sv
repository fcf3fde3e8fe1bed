// Two shot banks, written by the parser and read by the collector and the shot feeder

module sce_shot_buf (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,

  input  logic             write,
  input  logic             write_bank,
  input  logic [7:0]       write_address,
  input  logic [63:0]      write_data,

  input  logic             collector_read,
  input  logic             collector_bank,
  input  logic [7:0]       collector_address,

  input  logic             feeder_read,
  input  logic             feeder_bank,
  input  logic [7:0]       feeder_address,
  output logic             feeder_grant,

  output logic [1:0][63:0] read_data
);

  logic [1:0]      request_enable;
  logic [1:0]      request_write;
  logic [1:0][7:0] request_address;
  logic [1:0]      chip_enable;
  logic [1:0]      write_enable;
  logic [1:0][7:0] address;
  logic [63:0]     bank_write_data;

  // port priority: parser write, collector read, feeder read
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      request_enable[b] = 1'b0;
      request_write[b] = 1'b0;
      request_address[b] = feeder_address;
      if (write && write_bank == 1'(b)) begin
        request_enable[b] = 1'b1;
        request_write[b] = 1'b1;
        request_address[b] = write_address;
      end else if (collector_read && collector_bank == 1'(b)) begin
        request_enable[b] = 1'b1;
        request_address[b] = collector_address;
      end else if (feeder_read && feeder_bank == 1'(b)) begin
        request_enable[b] = 1'b1;
      end
    end
  end

  // The parser never writes a bank that a reader uses, so the feeder's grant
  // leaves the write out and stays off the parser's shot-accept path.
  assign feeder_grant = feeder_read && !(collector_read && collector_bank == feeder_bank);

  // bank port registers
  // They sit beside the banks, because the collector and the feeder drive
  // their requests from the middle of the spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_enable <= '0;
      write_enable <= '0;
    end else begin
      chip_enable <= request_enable;
      write_enable <= request_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (request_enable[b]) begin
        address[b] <= request_address[b];
      end
    end
    if (write) begin
      bank_write_data <= write_data;
    end
  end

  sce_sram_256x64 u_bank_0 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_enable[0]),
    .address      (address[0]),
    .write_data   (bank_write_data),
    .read_data    (read_data[0])
  );

  sce_sram_256x64 u_bank_1 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_enable[1]),
    .address      (address[1]),
    .write_data   (bank_write_data),
    .read_data    (read_data[1])
  );

  // checks
  // A bank is filled before any reader uses its frame.
  always @(posedge clk) begin
    if (rst_n && write) begin
      assert (!(collector_read && collector_bank == write_bank)) else $error("collector reads a shot bank being filled");
      assert (!(feeder_read && feeder_bank == write_bank)) else $error("shot feeder reads a shot bank being filled");
    end
  end

endmodule
