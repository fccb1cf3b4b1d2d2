// Dual-clock FIFO with Gray-coded pointers through two-flop synchronizers.
// Each side has its own synchronized reset, and both must be reset together
// so that the pointers restart from the same value. The read data is taken
// straight from the storage at the read pointer, which is stable because an
// entry becomes visible to the read side only two read clocks after it was
// written.

module fpn_async_fifo #(
  parameter int WIDTH = 130,
  parameter int ADDR_WIDTH = 3
) (
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_rst,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int Depth = 1 << ADDR_WIDTH;

  logic [WIDTH-1:0]    storage [Depth];
  logic [ADDR_WIDTH:0] write_binary;
  logic [ADDR_WIDTH:0] write_binary_next;
  logic [ADDR_WIDTH:0] write_gray;
  logic [ADDR_WIDTH:0] write_gray_synced;
  logic                write_push;
  logic [ADDR_WIDTH:0] read_binary;
  logic [ADDR_WIDTH:0] read_binary_next;
  logic [ADDR_WIDTH:0] read_gray;
  logic [ADDR_WIDTH:0] read_gray_synced;

  // Write side

  fpn_sync #(.WIDTH(ADDR_WIDTH + 1)) u_sync_read_pointer (
    .clk (write_clk),
    .rst (write_rst),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  // Full when the pointers differ only in their two top Gray bits
  assign write_ready = write_gray != {~read_gray_synced[ADDR_WIDTH:ADDR_WIDTH-1], read_gray_synced[ADDR_WIDTH-2:0]};
  assign write_push = write_valid && write_ready;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // The free entry at the write pointer takes the input in every cycle, so
  // write_valid only moves the pointer and stays off the storage enables.
  // The reader cannot see that entry until the pointer has passed it.
  always_ff @(posedge write_clk) begin
    if (write_ready) begin
      storage[write_binary[ADDR_WIDTH-1:0]] <= write_data;
    end
  end

  // Read side

  fpn_sync #(.WIDTH(ADDR_WIDTH + 1)) u_sync_write_pointer (
    .clk (read_clk),
    .rst (read_rst),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  assign read_valid = read_gray != write_gray_synced;
  assign read_data = storage[read_binary[ADDR_WIDTH-1:0]];
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_valid && read_ready) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
