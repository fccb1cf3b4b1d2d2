// Map stream source, driven by tests/cases/<test>/map.txt
`timescale 1ns/1ps
module fpn_tb_map_agent
  import fpn_tb_pkg::*;
(
  input  logic              clk,
  input  logic              fabric_rst_n,
  input  logic              core_rst_n,
  input  real               period,
  input  logic [EVENTS-1:0] control_fired,
  input  logic [EVENTS-1:0] pixel_fired,
  output logic [EVENTS-1:0] map_fired,
  output logic              tvalid,
  output logic [127:0]      tdata,
  output logic              tlast,
  output logic              tuser,
  input  logic              tready,
  output int                errors,
  output logic              done,
  output int                file_line
);

  string words[$];
  string text;
  int fd;
  int event_number;
  int block_number;
  int deadline;
  string block_tag;
  longint beats_accepted;
  longint cycles_offered;
  realtime release_time = -1000.0;
  bit reset_seen = 1'b0;
  string script[$];
  int position;
  int target;
  int segment_start = 0;
  bit restart_pending = 1'b0;
  int last_block_line = 0;
  int messages;

  task automatic report(input string what);
    errors++;
    if (messages < 40) begin
      $display("ERROR map %0.1f ns: %s", $realtime, what);
      messages++;
    end
  endtask

  task automatic drive_idle();
    tvalid = 1'b0;
    tdata = '0;
    tlast = 1'b0;
    tuser = 1'b0;
  endtask

  // One beat, held until the block takes it
  task automatic send_beat();
    int idle;
    logic [1:0] flags;
    logic ready_seen;

    idle = dec_value(words[1]);
    flags = dec_value(words[2]);
    repeat (idle) begin
      @(negedge clk);
      drive_idle();
    end
    @(negedge clk);
    tvalid = 1'b1;
    tdata = hex_value(words[3]);
    tlast = flags[0];
    tuser = flags[1];
    forever begin
      #(period / 20.0);
      ready_seen = tready;
      cycles_offered++;
      @(posedge clk);
      if (ready_seen === 1'b1 && fabric_rst_n && core_rst_n) break;
      @(negedge clk);
    end
    beats_accepted++;
    if (flags[0]) begin
      if ($test$plusargs("verbose"))
        $display("NOTE map %0.1f ns: block %0d (%s) complete", $realtime, block_number, block_tag);
      if (deadline >= 0 && pixel_fired[deadline] === 1'b1)
        report($sformatf("block %0d (%s) completed after its deadline, pixel event %0d", block_number,
                         block_tag, deadline));
    end
  endtask

  // Unchecked traffic for a random start
  task automatic random_traffic(input int count);
    repeat (count) begin
      @(negedge clk);
      tvalid = 1'($urandom_range(0, 1));
      tdata = {$urandom, $urandom, $urandom, $urandom};
      tlast = ($urandom_range(0, 15) == 0);
      tuser = ($urandom_range(0, 31) == 0);
    end
    @(negedge clk);
    drive_idle();
  endtask

  // After a fabric or core reset the source finishes its block, which the
  // fill discards, and goes on with the first block of the next frame that
  // has not started, as a source that restarts at a frame boundary does.
  function automatic int restart_target();
    string parts[$];
    for (int index = segment_start; index < script.size(); index++) begin
      split_words(script[index], parts);
      if (parts.size() == 0) continue;
      if (parts[0] == "w") break;
      if (parts[0] == "k" && parts.size() > 5) begin
        if (dec_value(parts[5]) >= 0 && pixel_fired[dec_value(parts[5])] !== 1'b1) return index;
      end
    end
    return -1;
  endfunction

  always @(negedge fabric_rst_n or negedge core_rst_n) restart_pending = 1'b1;

  // Checked between blocks: jump back or ahead to the restart block if a reset came
  function automatic bit restart();
    if (!restart_pending) return 1'b0;
    restart_pending = 1'b0;
    target = restart_target();
    if (target < 0 || target == position - 1) return 1'b0;
    $display("NOTE map %0.1f ns: source restarts at map.txt line %0d after a reset", $realtime, target + 1);
    position = target;
    return 1'b1;
  endfunction

  initial begin
    map_fired = '0;
    errors = 0;
    done = 1'b0;
    file_line = 0;
    deadline = -1;
    block_number = -1;
    beats_accepted = 0;
    cycles_offered = 0;
    messages = 0;
    release_time = -1000.0;
    restart_pending = 1'b0;
    segment_start = 0;
    last_block_line = 0;
    tvalid = 1'b0;
    tdata = '0;
    tlast = 1'b0;
    tuser = 1'b0;

    fd = open_script("map.txt");
    if (fd == 0) begin
      errors++;
    end else begin
      while ($fgets(text, fd) > 0) script.push_back(text);
      $fclose(fd);
    end

    position = 0;
    while (position < script.size() || restart()) begin
      text = script[position];
      file_line = position + 1;
      position++;
      split_words(text, words);
      if (words.size() == 0 || words[0].getc(0) == "#") continue;
      case (words[0])
        "d": send_beat();
        "k": begin
          if (restart()) continue;
          block_number = dec_value(words[1]);
          deadline = dec_value(words[2]);
          block_tag = words.size() > 4 ? words[4] : "";
          // A block resent after its deadline has passed is judged by the pixels of its line alone.
          if (file_line <= last_block_line && deadline >= 0 && pixel_fired[deadline] === 1'b1) deadline = -1;
          if (file_line > last_block_line) last_block_line = file_line;
        end
        "e": map_fired[dec_value(words[1])] = 1'b1;
        "r": random_traffic(dec_value(words[1]));
        "s": begin
          // stream done: stay ready to send the next frame again after a reset
          @(negedge clk);
          drive_idle();
          event_number = dec_value(words[1]);
          wait (restart_pending || control_fired[event_number] === 1'b1);
          if (control_fired[event_number] !== 1'b1) begin
            position--;
            if (restart()) continue;
          end
        end
        "w": begin
          if (restart()) continue;
          @(negedge clk);
          drive_idle();
          event_number = dec_value(words[1]);
          // a reset while waiting can send the source back to a frame that has not started
          wait (restart_pending || control_fired[event_number] === 1'b1);
          if (control_fired[event_number] !== 1'b1) begin
            position--;
            void'(restart());
            continue;
          end
          restart_pending = 1'b0;
          segment_start = position;
        end
        default: report($sformatf("map.txt line %0d: unknown record %s", file_line, words[0]));
      endcase
    end
    @(negedge clk);
    drive_idle();
    $display("NOTE map stream: %0d beats taken in %0d offered cycles", beats_accepted, cycles_offered);
    done = 1'b1;
  end

  // map_tready falls at the first rising edge after a reset port falls, stays
  // low until both sides of the fill are out of reset, and changes only at a
  // rising edge. It is sampled a twentieth of a period after each edge and
  // just before the rising one.
  logic ready_after_rise;
  logic ready_after_fall;
  bit reset_edge_seen = 1'b0;
  realtime fall_time = 0.0;

  always @(posedge fabric_rst_n or posedge core_rst_n) begin
    if (reset_seen) release_time = $realtime;
  end

  always @(negedge fabric_rst_n or negedge core_rst_n) begin
    reset_seen = 1'b1;
    reset_edge_seen = 1'b0;
    fall_time = $realtime;
  end

  always @(posedge clk) begin
    // A port that falls within a tenth of a period before the edge may be seen
    // only at the next one, as the simulator can settle the reset after the edge.
    if ((!fabric_rst_n || !core_rst_n) && fall_time < $realtime - period / 10.0) reset_edge_seen = 1'b1;
    #(period / 20.0);
    ready_after_rise = tready;
  end

  always @(negedge clk) begin
    #(period / 20.0);
    ready_after_fall = tready;
    if (reset_seen && ready_after_rise !== tready)
      report("map_tready changed between rising edges");
    if ((!fabric_rst_n || !core_rst_n) && reset_edge_seen && tready === 1'b1)
      report("map_tready high during a fabric or core reset");
    else if (fabric_rst_n && core_rst_n && $realtime - release_time < period && tready === 1'b1)
      report("map_tready high in the first cycle after a reset");
    if (tready !== 1'b0 && tready !== 1'b1 && fabric_rst_n === 1'b1 && core_rst_n === 1'b1)
      report("map_tready is unknown");
    #(period * 0.4);
    if (reset_seen && ready_after_fall !== tready)
      report("map_tready changed between rising edges");
  end

endmodule
