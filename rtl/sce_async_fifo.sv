// Eight-entry asynchronous FIFO with Gray-coded pointers
//
// The entries are flops in the write domain and are read through a mux in the
// read domain. Each side sees the other's pointer through two-flop
// synchronizers, so full and empty are pessimistic by up to three cycles of the
// other clock. Both sides must be reset together, since a pointer cleared on one
// side alone would read as a burst of stale entries on the other.

module sce_async_fifo #(
  parameter int WIDTH = 64
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  output logic [3:0]       write_used,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty
);

  logic [WIDTH-1:0] entry [8];

  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] read_gray_synced;
  logic [3:0] read_pointer_synced;

  logic [3:0] read_pointer;
  logic [3:0] read_gray;
  logic [3:0] write_gray_synced;

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // write side
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 4'd1;
      write_gray <= to_gray(write_pointer + 4'd1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (push) begin
      entry[write_pointer[2:0]] <= push_data;
    end
  end

  sce_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  assign read_pointer_synced = from_gray(read_gray_synced);
  assign write_used = write_pointer - read_pointer_synced;
  assign full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});

  // read side
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 4'd1;
      read_gray <= to_gray(read_pointer + 4'd1);
    end
  end

  sce_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign empty = (read_gray == write_gray_synced);
  assign pop_data = entry[read_pointer[2:0]];

  // checks
  always @(posedge write_clk) begin
    if (write_rst_n) begin
      assert (!(push && full)) else $error("push into a full FIFO");
    end
  end

  always @(posedge read_clk) begin
    if (read_rst_n) begin
      assert (!(pop && empty)) else $error("pop from an empty FIFO");
    end
  end

endmodule
