// The map store holds the block ring in eight 256x64 banks, one per lane.
// A free-running slot counter gives each bank a 4-cycle schedule, with pair
// p of banks p cycles behind pair 0: phase 0 reads for the lane's dark
// decoder, phase 2 for its gain decoder, and phases 1 and 3 take fill writes.
// A read request waits in one register per decoder for its slot, and the
// read word is registered beside its bank.

module fpn_map_store (
  input  logic             clk,
  input  logic             rst,

  output logic [1:0]       slot,

  input  logic             write_valid,
  input  logic [1:0]       write_pair,
  input  logic [7:0]       write_row,
  input  logic [127:0]     write_data,

  input  logic [7:0]       dark_rd_req,
  input  logic [7:0][7:0]  dark_rd_row,
  input  logic [7:0]       gain_rd_req,
  input  logic [7:0][7:0]  gain_rd_row,
  output logic [7:0][63:0] bank_rdata,
  output logic [7:0]       dark_rvalid,
  output logic [7:0]       gain_rvalid
);

  // Slot counter
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // Fill write register, with the pair decoded on entry
  logic [3:0]   write_pair_valid;
  logic [7:0]   write_row_q;
  logic [127:0] write_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pair_valid <= 4'd0;
    end else begin
      for (int pair = 0; pair < 4; pair++) begin
        write_pair_valid[pair] <= write_valid && write_pair == 2'(pair);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_row_q <= write_row;
      write_data_q <= write_data;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : bank
    localparam int Pair = lane / 2;

    // Each bank keeps its own one-hot copy of its phase, (slot - Pair) mod 4,
    // so that no slot decode sits in front of the macro pins.
    logic [3:0] phase;
    logic       dark_slot;
    logic       gain_slot;
    logic       write_slot;

    always_ff @(posedge clk) begin
      if (rst) begin
        phase <= 4'(1 << ((4 - Pair) % 4));
      end else begin
        phase <= {phase[2:0], phase[3]};
      end
    end

    assign dark_slot = phase[0];
    assign gain_slot = phase[2];
    assign write_slot = phase[1] || phase[3];

    // Request registers, decoder 0 dark and 1 gain. They take the request
    // straight from the port, so they are the input registers. A decoder asks
    // at most once every 4 cycles and its slot comes every 4, so a request is
    // read at the latest in the cycle in which the next one arrives.
    logic [1:0]      read;
    logic [1:0][7:0] read_row;

    for (genvar map = 0; map < 2; map++) begin : decoder
      logic       request;
      logic [7:0] request_row;
      logic       pending;
      logic [7:0] entry_row;

      assign request = map == 0 ? dark_rd_req[lane] : gain_rd_req[lane];
      assign request_row = map == 0 ? dark_rd_row[lane] : gain_rd_row[lane];
      assign read[map] = (map == 0 ? dark_slot : gain_slot) && pending;
      assign read_row[map] = entry_row;

      always_ff @(posedge clk) begin
        if (rst) begin
          pending <= 1'b0;
        end else if (request) begin
          pending <= 1'b1;
        end else if (read[map]) begin
          pending <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (request) begin
          entry_row <= request_row;
        end
      end
    end

    logic dark_read;
    logic gain_read;

    assign dark_read = read[0];
    assign gain_read = read[1];

    // Bank access
    logic        write_now;
    logic        sram_ce;
    logic [7:0]  sram_addr;
    logic [63:0] sram_wdata;
    logic [63:0] sram_rdata;

    assign write_now = write_pair_valid[Pair] && write_slot;
    assign sram_ce = dark_read || gain_read || write_now;

    always_comb begin
      if (write_now) begin
        sram_addr = write_row_q;
      end else if (gain_read) begin
        sram_addr = read_row[1];
      end else begin
        sram_addr = read_row[0];
      end
    end

    assign sram_wdata = write_data_q[64 * (lane % 2) +: 64];

    fpn_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (write_now),
      .addr  (sram_addr),
      .wdata (sram_wdata),
      .rdata (sram_rdata)
    );

    // Read data register beside the bank
    logic dark_pending;
    logic gain_pending;

    always_ff @(posedge clk) begin
      if (rst) begin
        dark_pending <= 1'b0;
        gain_pending <= 1'b0;
        dark_rvalid[lane] <= 1'b0;
        gain_rvalid[lane] <= 1'b0;
      end else begin
        dark_pending <= dark_read;
        gain_pending <= gain_read;
        dark_rvalid[lane] <= dark_pending;
        gain_rvalid[lane] <= gain_pending;
      end
    end

    always_ff @(posedge clk) begin
      if (dark_pending || gain_pending) begin
        bank_rdata[lane] <= sram_rdata;
      end
    end
  end

endmodule
