// Map value FIFO between a decoder and its lane.
// Values wait in a ring of DEPTH entries behind an output register, which the lane reads in the cycle of its
// pop, so DEPTH + 1 values are held before a line starts. A pop that finds the FIFO empty is a miss, and every
// miss drops the next value that arrives so the rest of the line stays aligned.
module fpn_map_fifo #(
  parameter int DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        wr_valid,
  input  logic [11:0] wr_data,
  output logic        wr_ready,
  input  logic        pop,
  output logic [11:0] value,
  output logic        hit,
  output logic        underrun
);

  function automatic int width_for(input int count);
    int width;
    width = 1;
    while ((1 << width) < count) begin
      width++;
    end
    return width;
  endfunction

  localparam int INDEX_BITS = width_for(DEPTH);
  localparam int COUNT_BITS = width_for(DEPTH + 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(DEPTH);

  logic [11:0]           ring [DEPTH];
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [COUNT_BITS-1:0] ring_count;
  logic [11:0]           out_value;
  logic                  out_valid;
  logic [9:0]            missed;

  // Write and pop decisions
  // A write is taken in the cycle of a pop even when the FIFO is full. Without that the FIFO settles one
  // value short while the lane pops every cycle, and the last of DEPTH escapes in a line would underrun.
  logic miss;
  logic take;
  logic drop;
  logic store;
  logic to_output;
  logic to_ring;
  logic from_ring;

  assign miss = pop && !out_valid;
  assign take = pop && out_valid;
  assign wr_ready = !(out_valid && ring_count == FULL_COUNT) || pop;
  assign drop = wr_valid && (missed != 10'd0 || miss);
  assign store = wr_valid && wr_ready && !drop;
  assign to_output = store && (!out_valid || (take && ring_count == '0));
  assign to_ring = store && !to_output;
  assign from_ring = take && ring_count != '0;

  // Ring
  // The head read is an AND-OR over the entries, so an index past DEPTH - 1 reads zero instead of an
  // undefined entry.
  logic [11:0] ring_head;

  always_comb begin
    ring_head = 12'd0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      ring_head = ring_head | (ring[entry] & {12{head == INDEX_BITS'(entry)}});
    end
  end

  always_ff @(posedge clk) begin
    if (to_ring) begin
      ring[tail] <= wr_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      head <= '0;
      tail <= '0;
      ring_count <= '0;
    end else begin
      if (to_ring) begin
        tail <= tail == LAST_INDEX ? '0 : tail + 1'b1;
      end
      if (from_ring) begin
        head <= head == LAST_INDEX ? '0 : head + 1'b1;
      end
      ring_count <= ring_count + COUNT_BITS'(to_ring) - COUNT_BITS'(from_ring);
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      out_valid <= 1'b0;
    end else if (to_output || from_ring) begin
      out_valid <= 1'b1;
    end else if (take) begin
      out_valid <= 1'b0;
    end
    if (from_ring) begin
      out_value <= ring_head;
    end else if (to_output) begin
      out_value <= wr_data;
    end
  end

  // Missed values
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      missed <= 10'd0;
    end else begin
      missed <= missed + {9'd0, miss} - {9'd0, drop};
    end
  end

  assign value = out_value;
  assign hit = out_valid;
  assign underrun = miss;

endmodule
