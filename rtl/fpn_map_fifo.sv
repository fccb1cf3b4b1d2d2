// Map value FIFO between a decoder and its lane.
// Values wait in DEPTH slots that shift toward an output register, which the lane reads in the cycle of its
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

  localparam int COUNT_BITS = width_for(DEPTH + 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(DEPTH);

  logic [11:0]           slot [DEPTH];
  logic [COUNT_BITS-1:0] slot_count;
  logic [11:0]           out_value;
  logic                  out_valid;
  logic [9:0]            missed;

  // Write and pop decisions
  // A write is taken in the cycle of a pop even when the FIFO is full. Without that the FIFO settles one
  // value short while the lane pops every cycle, and the last of DEPTH escapes in a line would underrun.
  logic                  miss;
  logic                  take;
  logic                  drop;
  logic                  store;
  logic                  to_output;
  logic                  to_slot;
  logic                  shift;
  logic [COUNT_BITS-1:0] write_slot;

  assign miss = pop && !out_valid;
  assign take = pop && out_valid;
  assign wr_ready = !(out_valid && slot_count == FULL_COUNT) || pop;
  assign drop = wr_valid && (missed != 10'd0 || miss);
  assign store = wr_valid && wr_ready && !drop;
  assign to_output = store && (!out_valid || (take && slot_count == '0));
  assign to_slot = store && !to_output;
  assign shift = take && slot_count != '0;
  assign write_slot = slot_count - COUNT_BITS'(shift);

  // Slots, shifting toward the output register
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (to_slot && write_slot == COUNT_BITS'(entry)) begin
        slot[entry] <= wr_data;
      end else if (shift && entry < DEPTH - 1) begin
        slot[entry] <= slot[entry + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + COUNT_BITS'(to_slot) - COUNT_BITS'(shift);
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      out_valid <= 1'b0;
    end else if (to_output || shift) begin
      out_valid <= 1'b1;
    end else if (take) begin
      out_valid <= 1'b0;
    end
    if (shift) begin
      out_value <= slot[0];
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
