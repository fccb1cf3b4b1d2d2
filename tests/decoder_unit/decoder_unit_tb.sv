// Map decoders of all eight lanes reading their blocks from the map store
module decoder_unit_tb;

  localparam int LANES = 8;
  localparam int STREAMS = 16;
  localparam int VALUES = 512;
  localparam int MAX_GROUPS = 56;
  localparam int MAX_BLOCKS = 32;
  localparam int MAX_LINES = MAX_BLOCKS;
  localparam int MAX_WORDS = MAX_BLOCKS * MAX_GROUPS * STREAMS;
  localparam int PREFILL = 128;
  localparam int FIFO_DEPTH = 8;
  localparam int SHOWN_ERRORS = 10;
  localparam int CYCLE_LIMIT = 1000000;
  localparam int RETURN_CYCLES = 8;
  localparam int TWO_OPEN_LIMIT = 400;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // Stimulus
  string       stimulus;
  int          block_count;
  int          line_count;
  int          block_g0 [MAX_BLOCKS];
  int          block_groups [MAX_BLOCKS];
  int          block_base [MAX_BLOCKS];
  int          block_checked [MAX_BLOCKS][STREAMS];
  int          block_first_miss [MAX_BLOCKS][STREAMS];
  int          line_gap [MAX_LINES];
  int          line_abandon [MAX_LINES];
  int          line_prefill [MAX_LINES];
  int          line_pops [MAX_LINES];
  int          line_slot [MAX_LINES];
  logic [63:0] words [MAX_WORDS];
  logic [11:0] values [MAX_BLOCKS * STREAMS * VALUES];

  function automatic int open_file(input string name);
    int handle;
    handle = $fopen({stimulus, "/", name}, "r");
    if (handle == 0) begin
      $fatal(1, "decoder unit: cannot open %s/%s", stimulus, name);
    end
    return handle;
  endfunction

  function automatic int read_number(input int handle, input string name);
    int number;
    if ($fscanf(handle, "%d", number) != 1) begin
      $fatal(1, "decoder unit: %s/%s ends early or holds a word that is not a number", stimulus, name);
    end
    return number;
  endfunction

  task automatic read_stimulus();
    int handle;
    int base;
    base = 0;
    handle = open_file("blocks.txt");
    block_count = read_number(handle, "blocks.txt");
    if (block_count < 1 || block_count > MAX_BLOCKS) begin
      $fatal(1, "decoder unit: %0d blocks, outside 1 to %0d", block_count, MAX_BLOCKS);
    end
    for (int block = 0; block < block_count; block++) begin
      block_g0[block] = read_number(handle, "blocks.txt");
      block_groups[block] = read_number(handle, "blocks.txt");
      block_base[block] = base;
      base += STREAMS * block_groups[block];
      for (int stream = 0; stream < STREAMS; stream++) begin
        block_checked[block][stream] = read_number(handle, "blocks.txt");
      end
      for (int stream = 0; stream < STREAMS; stream++) begin
        block_first_miss[block][stream] = read_number(handle, "blocks.txt");
      end
    end
    $fclose(handle);

    handle = open_file("lines.txt");
    line_count = read_number(handle, "lines.txt");
    if (line_count != block_count) begin
      $fatal(1, "decoder unit: %0d lines for %0d blocks", line_count, block_count);
    end
    for (int line = 0; line < line_count; line++) begin
      line_gap[line] = read_number(handle, "lines.txt");
      line_abandon[line] = read_number(handle, "lines.txt");
      line_prefill[line] = read_number(handle, "lines.txt");
      line_pops[line] = read_number(handle, "lines.txt");
      line_slot[line] = read_number(handle, "lines.txt");
    end
    $fclose(handle);

    // Both memory files are opened first, so that a missing one stops the run.
    handle = open_file("words.hex");
    $fclose(handle);
    handle = open_file("values.hex");
    $fclose(handle);
    $readmemh({stimulus, "/words.hex"}, words, 0, base - 1);
    $readmemh({stimulus, "/values.hex"}, values, 0, block_count * STREAMS * VALUES - 1);
  endtask

  // Map store
  logic [1:0]       slot;
  logic             write_valid;
  logic [1:0]       write_pair;
  logic [7:0]       write_row;
  logic [127:0]     write_data;
  logic [7:0]       dark_rd_req;
  logic [7:0][7:0]  dark_rd_row;
  logic [7:0]       gain_rd_req;
  logic [7:0][7:0]  gain_rd_row;
  logic [7:0][63:0] bank_rdata;
  logic [7:0]       dark_rvalid;
  logic [7:0]       gain_rvalid;

  fpn_map_store u_store (
    .clk         (clk),
    .rst         (rst),
    .slot        (slot),
    .write_valid (write_valid),
    .write_pair  (write_pair),
    .write_row   (write_row),
    .write_data  (write_data),
    .dark_rd_req (dark_rd_req),
    .dark_rd_row (dark_rd_row),
    .gain_rd_req (gain_rd_req),
    .gain_rd_row (gain_rd_row),
    .bank_rdata  (bank_rdata),
    .dark_rvalid (dark_rvalid),
    .gain_rvalid (gain_rvalid)
  );

  // Decoders and FIFOs, started, flushed and popped together as frame control does
  logic        dec_start;
  logic [6:0]  dec_g0;
  logic [5:0]  dec_groups;
  logic        dec_flush;
  logic        pop;
  logic        lane_busy;
  logic        fifo_flush;

  logic [STREAMS-1:0] value_write;
  logic [STREAMS-1:0] fifo_hit;
  logic [STREAMS-1:0] fifo_underrun;
  logic [11:0]        fifo_value [STREAMS];
  logic [STREAMS-1:0] starved;
  logic [STREAMS-1:0] in_flight;
  logic [2:0]         reads_open [STREAMS];
  logic [2:0]         open_after [STREAMS];

  assign fifo_flush = dec_start | dec_flush;

  // Each lane's decoders and FIFOs run on the lane's gated clock, with the slice's enable terms. The
  // lane pipeline's own busy is driven here, high only while the FIFOs are popped.
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_slice
    logic       lane_clk;
    logic [1:0] decoder_busy;

    fpn_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (rst | lane_busy | dec_start | dec_flush | decoder_busy[0] | decoder_busy[1]),
      .test_enable (1'b0),
      .gated_clk   (lane_clk)
    );

    for (genvar map = 0; map < 2; map++) begin : map_path
      localparam int Stream = 8 * map + lane;

      logic        rd_req;
      logic [7:0]  rd_row;
      logic        rd_valid;
      logic        val_valid;
      logic [11:0] val_data;
      logic        val_ready;
      logic        busy;

      if (map == 0) begin : dark_port
        assign dark_rd_req[lane] = rd_req;
        assign dark_rd_row[lane] = rd_row;
        assign rd_valid = dark_rvalid[lane];
      end else begin : gain_port
        assign gain_rd_req[lane] = rd_req;
        assign gain_rd_row[lane] = rd_row;
        assign rd_valid = gain_rvalid[lane];
      end

      fpn_map_decoder #(
        .MAP (map)
      ) u_decoder (
        .clk        (lane_clk),
        .rst        (rst),
        .dec_start  (dec_start),
        .dec_g0     (dec_g0),
        .dec_groups (dec_groups),
        .dec_flush  (dec_flush),
        .rd_req     (rd_req),
        .rd_row     (rd_row),
        .rd_data    (bank_rdata[lane]),
        .rd_valid   (rd_valid),
        .val_valid  (val_valid),
        .val_data   (val_data),
        .val_ready  (val_ready),
        .busy       (busy)
      );

      fpn_map_fifo #(
        .DEPTH (FIFO_DEPTH)
      ) u_fifo (
        .clk      (lane_clk),
        .rst      (rst),
        .flush    (fifo_flush),
        .wr_valid (val_valid),
        .wr_data  (val_data),
        .wr_ready (val_ready),
        .pop      (pop),
        .value    (fifo_value[Stream]),
        .hit      (fifo_hit[Stream]),
        .underrun (fifo_underrun[Stream])
      );

      // Starved step: values left, header read, room to step, and no window
      assign value_write[Stream] = val_valid && val_ready;
      assign starved[Stream] = u_decoder.values_left != 10'd0 && !u_decoder.header_wait
                               && u_decoder.stage_room && !u_decoder.window_ready;
      assign in_flight[Stream] = u_decoder.requests_open != 3'd0;
      assign reads_open[Stream] = u_decoder.requests_open;
      assign open_after[Stream] = u_decoder.requests_open - {2'd0, rd_valid};
      assign decoder_busy[map] = busy;
    end
  end

  // Block loader
  // Blocks go in through the store's fill port, one 128-bit beat at a time. A beat is presented
  // only when its bank pair will be in a write phase in the next cycle, where the registered
  // write meets the bank, because a write that finds a read phase is lost.
  int load_block;
  int load_limit;
  int load_group;
  int load_beat;

  always @(posedge clk) begin
    write_valid <= 1'b0;
    if (rst) begin
      load_block <= 0;
      load_group <= 0;
      load_beat <= 0;
    end else if (load_block < load_limit && load_block < block_count
                 && ((int'(slot) + 1 - load_beat % 4) & 1) == 0) begin
      write_valid <= 1'b1;
      write_pair <= 2'(load_beat % 4);
      write_row <= {7'(block_g0[load_block] + load_group), 1'(load_beat / 4)};
      write_data <= {words[block_base[load_block] + STREAMS * load_group + 2 * load_beat + 1],
                     words[block_base[load_block] + STREAMS * load_group + 2 * load_beat]};
      if (load_beat < 7) begin
        load_beat <= load_beat + 1;
      end else begin
        load_beat <= 0;
        if (load_group < block_groups[load_block] - 1) begin
          load_group <= load_group + 1;
        end else begin
          load_group <= 0;
          load_block <= load_block + 1;
        end
      end
    end
  end

  // Checker
  // check_block is the block whose values the pops must give. In an abandoned start only hits
  // are compared, since its pre-fill may be short.
  int  check_block;
  logic check_counts;
  logic mid_block;
  int  pop_index;
  logic [STREAMS-1:0] counting;
  int  misses [STREAMS];
  int  first_miss [STREAMS];
  int  underrun_pulses [STREAMS];
  int  starved_line [STREAMS];
  int  values_checked;
  int  mismatches;
  int  prefix_misses;
  int  starved_total;
  int  flush_events;
  int  flush_in_flight;
  int  restart_events;
  int  restart_in_flight;
  int  cycles;

  always @(posedge clk) begin
    if (rst) begin
      pop_index <= 0;
      counting <= '0;
      values_checked = 0;
      mismatches = 0;
      prefix_misses = 0;
      starved_total = 0;
      flush_events = 0;
      flush_in_flight = 0;
      restart_events = 0;
      restart_in_flight = 0;
      cycles <= 0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        misses[stream] <= 0;
        first_miss[stream] <= VALUES;
        underrun_pulses[stream] <= 0;
        starved_line[stream] <= 0;
      end
    end else begin
      cycles <= cycles + 1;
      if (cycles == CYCLE_LIMIT) begin
        $fatal(1, "decoder unit: time-out after %0d cycles", cycles);
      end

      if (mid_block && (dec_start || dec_flush)) begin
        if (dec_flush) begin
          flush_events = flush_events + 1;
          flush_in_flight = flush_in_flight + (in_flight != '0 ? 1 : 0);
        end else begin
          restart_events = restart_events + 1;
          restart_in_flight = restart_in_flight + (in_flight != '0 ? 1 : 0);
        end
      end

      if (dec_start || dec_flush) begin
        pop_index <= 0;
      end else if (pop) begin
        pop_index <= pop_index + 1;
      end

      for (int stream = 0; stream < STREAMS; stream++) begin
        // Starved steps from the block's first value write to its last
        if (dec_start || dec_flush) begin
          counting[stream] <= 1'b0;
        end else if (value_write[stream]) begin
          counting[stream] <= 1'b1;
        end
        if (!dec_start && !dec_flush && (counting[stream] || value_write[stream]) && starved[stream]) begin
          starved_line[stream] <= starved_line[stream] + 1;
          starved_total = starved_total + 1;
          if (starved_total < SHOWN_ERRORS) begin
            $display("decoder unit: block %0d substream %0d starved at cycle %0d (value %0d)",
                     check_block, stream, cycles, pop_index);
          end
        end

        if (dec_start) begin
          misses[stream] <= 0;
          first_miss[stream] <= VALUES;
          underrun_pulses[stream] <= 0;
          starved_line[stream] <= 0;
        end else begin
          if (fifo_underrun[stream]) begin
            underrun_pulses[stream] <= underrun_pulses[stream] + 1;
          end
          if (pop && !fifo_hit[stream]) begin
            misses[stream] <= misses[stream] + 1;
            if (misses[stream] == 0) begin
              first_miss[stream] <= pop_index;
            end
            if (check_counts && block_first_miss[check_block][stream] < 0
                && pop_index < block_checked[check_block][stream]) begin
              prefix_misses = prefix_misses + 1;
              $display("decoder unit: block %0d substream %0d missed value %0d inside its defined codes",
                       check_block, stream, pop_index);
            end
          end
        end

        // Values
        if (pop && fifo_hit[stream] && pop_index < block_checked[check_block][stream]) begin
          values_checked = values_checked + 1;
          if (fifo_value[stream] !== values[(check_block * STREAMS + stream) * VALUES + pop_index]) begin
            mismatches = mismatches + 1;
            if (mismatches < SHOWN_ERRORS) begin
              $display("decoder unit: block %0d substream %0d value %0d is %03x, expected %03x",
                       check_block, stream, pop_index, fifo_value[stream],
                       values[(check_block * STREAMS + stream) * VALUES + pop_index]);
            end
          end
        end
      end
    end
  end

  // Line sequence
  // The controls change on the falling edge, half a cycle ahead of the edge that samples them.
  int count_errors;
  int underruns_seen;
  int underruns_expected;
  int starved_lines;
  int two_open_flushes;

  task automatic start_block(input int block);
    dec_start = 1'b1;
    dec_g0 = 7'(block_g0[block]);
    dec_groups = 6'(block_groups[block]);
    check_block = block;
    @(negedge clk);
    dec_start = 1'b0;
    mid_block = 1'b0;
  endtask

  task automatic pop_values(input int count);
    if (count > 0) begin
      pop = 1'b1;
      lane_busy = 1'b1;
      repeat (count) @(negedge clk);
      pop = 1'b0;
      lane_busy = 1'b0;
    end
  endtask

  // Every read in flight at a flush must still come back, with only the decoders' busy holding the
  // lane clock open.
  task automatic flush_now(input int line);
    dec_flush = 1'b1;
    @(negedge clk);
    dec_flush = 1'b0;
    mid_block = 1'b0;
    repeat (RETURN_CYCLES) @(negedge clk);
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (reads_open[stream] != 3'd0) begin
        count_errors++;
        $display("decoder unit: line %0d substream %0d still has %0d reads open %0d cycles after a flush",
                 line, stream, reads_open[stream], RETURN_CYCLES);
      end
    end
  endtask

  // A lane whose decoders are left with two reads open in one and none or two in the other
  function automatic int two_open_lanes();
    int found;
    found = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if ((open_after[lane] == 3'd0 || open_after[lane] == 3'd2)
          && (open_after[lane + LANES] == 3'd0 || open_after[lane + LANES] == 3'd2)
          && (open_after[lane] == 3'd2 || open_after[lane + LANES] == 3'd2)) begin
        found++;
      end
    end
    return found;
  endfunction

  task automatic check_line(input int line);
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (underrun_pulses[stream] != misses[stream]) begin
        count_errors++;
        $display("decoder unit: line %0d substream %0d gave %0d underrun pulses for %0d misses",
                 line, stream, underrun_pulses[stream], misses[stream]);
      end
      // A substream that underruns misses every pop from its first miss to the line end.
      if (block_first_miss[line][stream] >= 0) begin
        underruns_seen += misses[stream];
        underruns_expected += VALUES - block_first_miss[line][stream];
        if (misses[stream] != VALUES - block_first_miss[line][stream]
            || (misses[stream] != 0 && first_miss[stream] != block_first_miss[line][stream])) begin
          count_errors++;
          $display("decoder unit: line %0d substream %0d underran %0d times from pop %0d, expected %0d from pop %0d",
                   line, stream, misses[stream], first_miss[stream],
                   VALUES - block_first_miss[line][stream], block_first_miss[line][stream]);
        end
      end
      if (starved_line[stream] != 0) begin
        starved_lines++;
        $display("decoder unit: line %0d substream %0d lost %0d steps for want of a word",
                 line, stream, starved_line[stream]);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus)) begin
      $fatal(1, "decoder unit: no +stimulus=FOLDER given");
    end
    read_stimulus();

    dec_start = 1'b0;
    dec_flush = 1'b0;
    dec_g0 = 7'd0;
    dec_groups = 6'd0;
    pop = 1'b0;
    lane_busy = 1'b0;
    check_block = 0;
    check_counts = 1'b0;
    mid_block = 1'b0;
    load_limit = 1;
    count_errors = 0;
    underruns_seen = 0;
    underruns_expected = 0;
    starved_lines = 0;
    two_open_flushes = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int line = 0; line < line_count; line++) begin
      repeat (line_gap[line]) @(negedge clk);

      // Abandoned start of the previous line's block, still in the ring
      if (line_abandon[line] == 3) begin
        check_counts = 1'b0;
        start_block(line - 1);
        repeat (line_prefill[line]) @(negedge clk);
        mid_block = 1'b1;

        // Both decoders of a lane issue in step until the pops start, so pop until the counts part.
        pop = 1'b1;
        lane_busy = 1'b1;
        for (int pops = 0; pops < TWO_OPEN_LIMIT && two_open_lanes() == 0; pops++) begin
          @(negedge clk);
        end
        pop = 1'b0;
        lane_busy = 1'b0;
        if (two_open_lanes() == 0) begin
          count_errors++;
          $display("decoder unit: line %0d found no cycle with two reads open in %0d pops",
                   line, TWO_OPEN_LIMIT);
        end else begin
          two_open_flushes++;
          $display("decoder unit: line %0d flushed with two reads open in %0d lanes", line, two_open_lanes());
        end
        flush_now(line);
      end else if (line_abandon[line] != 0) begin
        check_counts = 1'b0;
        start_block(line - 1);
        repeat (line_prefill[line]) @(negedge clk);
        pop_values(line_pops[line]);
        mid_block = 1'b1;
        if (line_abandon[line] == 1) begin
          flush_now(line);
        end
      end

      while (load_block <= line || (line_slot[line] >= 0 && int'(slot) != line_slot[line])) begin
        @(negedge clk);
      end
      mid_block = line_abandon[line] == 2;
      check_counts = 1'b1;
      start_block(line);
      load_limit = line + 2;
      repeat (PREFILL) @(negedge clk);
      pop_values(VALUES);

      // Line-end flush, in the cycle after the last pop
      flush_now(line);
      check_line(line);
    end

    $display("decoder unit %s: lines %0d, values %0d, mismatches %0d, underruns %0d of %0d expected, count errors %0d, starved steps %0d in %0d substream lines, mid-block flushes %0d (%0d with reads in flight), restarts %0d (%0d with reads in flight), flushes with two reads open %0d, cycles %0d: %s",
             stimulus, line_count, values_checked, mismatches, underruns_seen, underruns_expected,
             count_errors + prefix_misses, starved_total, starved_lines, flush_events, flush_in_flight,
             restart_events, restart_in_flight, two_open_flushes, cycles,
             mismatches == 0 && count_errors == 0 && prefix_misses == 0 && starved_total == 0
             && flush_in_flight > 0 && restart_in_flight > 0 && two_open_flushes > 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
