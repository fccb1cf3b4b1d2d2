// Pixel source and output checker, driven by tests/cases/<test>/pixels.txt
`timescale 1ns/1ps
module fpn_tb_pixel_agent
  import fpn_tb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  longint unsigned       cycle,
  input  logic [EVENTS-1:0]     control_fired,
  output logic [EVENTS-1:0]     pixel_fired,
  output logic                  valid,
  output logic [127:0]          data,
  output logic                  frame_start,
  output logic                  line_start,
  output logic                  ob_row,
  input  logic                  out_valid,
  input  logic [127:0]          out_data,
  input  logic                  out_frame_start,
  input  logic                  out_line_start,
  input  logic                  out_ob_row,
  output int                    errors,
  output int                    underrun_tally,
  output int                    latency,
  output longint                beats_sent,
  output longint                pixels_correct,
  output longint                beats_checked,
  output logic                  done,
  output int                    file_line
);

  localparam int MODE_NONE = 0;
  localparam int MODE_RAW = 1;
  localparam int MODE_EXACT = 2;
  localparam int MODE_UNDERRUN_WINDOW = 4;
  localparam int MODE_UNDERRUN = 5;
  localparam int MODE_EITHER_SET = 6;

  typedef struct {
    longint unsigned in_edge;
    logic [2:0]      flags;
    logic [127:0]    raw;
    int              mode;
    logic [127:0]    expected;
    logic [127:0]    alternative;
    bit              optional;
    int              frame;
    int              line;
    int              beat;
  } beat_t;

  beat_t in_flight[$];
  string words[$];
  string text;
  string name;
  int fd;
  int event_number;
  bit checking = 1'b1;
  int frame_number;
  int line_number;
  int beat_number;
  longint unsigned assert_cycle = 0;
  longint unsigned release_cycle = 0;
  bit reset_seen = 1'b0;
  bit in_reset = 1'b0;
  int choice = 0;
  bit switched = 1'b0;
  int messages;
  bit verbose;
  int line_errors = 0;
  int out_frame = -1;
  int out_line = -1;

  // Error report

  task automatic report(input string what);
    errors++;
    line_errors++;
    if (messages < 40 || verbose) begin
      $display("ERROR pixel %0.1f ns, cycle %0d: %s", $realtime, cycle, what);
      messages++;
    end
  endtask

  function automatic string lanes_text(input logic [127:0] expected, input logic [127:0] actual);
    string result;
    result = "";
    for (int lane = 0; lane < 8; lane++) begin
      if (expected[16*lane +: 16] !== actual[16*lane +: 16])
        result = {result, $sformatf(" lane %0d expected %0d got %0d;", lane,
                                    expected[16*lane +: 16], actual[16*lane +: 16])};
    end
    return result;
  endfunction

  function automatic int correct_lanes(input logic [127:0] expected, input logic [127:0] actual);
    int count;
    count = 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (expected[16*lane +: 16] === actual[16*lane +: 16]) count++;
    end
    return count;
  endfunction

  // Driver

  task automatic drive_idle();
    valid = 1'b0;
    data = '0;
    frame_start = 1'b0;
    line_start = 1'b0;
    ob_row = 1'b0;
  endtask

  task automatic idle_cycles(input longint count);
    repeat (count) begin
      @(negedge clk);
      drive_idle();
    end
  endtask

  // "b DELAY FLAGS MODE RAW [EXPECTED [ALTERNATIVE]]", or "MODE RAW ..." for
  // the next beat of the same line with no idle cycle before it
  task automatic send_beat(input bit plain);
    beat_t entry;
    longint delay;
    longint unsigned edge_number;
    int field;

    field = plain ? 0 : 3;
    delay = plain ? 1 : dec_value(words[1]);
    entry.flags = plain ? {ob_row, 2'b00} : 3'(dec_value(words[2]));
    entry.mode = dec_value(words[field]);
    entry.raw = hex_value(words[field + 1]);
    entry.expected = (words.size() > field + 2) ? hex_value(words[field + 2]) : entry.raw;
    entry.alternative = (words.size() > field + 3) ? hex_value(words[field + 3]) : entry.expected;
    if (entry.mode == MODE_RAW) entry.expected = entry.raw;

    idle_cycles(delay - 1);
    @(negedge clk);
    valid = 1'b1;
    data = entry.raw;
    frame_start = entry.flags[0];
    line_start = entry.flags[1];
    ob_row = entry.flags[2];
    beats_sent++;

    if (entry.flags[0]) begin
      frame_number++;
      line_number = -1;
      if (verbose) $display("NOTE pixel %0.1f ns: frame %0d starts", $realtime, frame_number);
    end
    if (entry.flags[1]) begin
      line_number++;
      beat_number = 0;
    end else begin
      beat_number++;
    end
    entry.frame = frame_number;
    entry.line = line_number;
    entry.beat = beat_number;

    // A beat sampled during a core reset or at the first two edges after it is lost.
    track_reset();
    edge_number = cycle + 1;
    entry.in_edge = edge_number;
    entry.optional = 1'b0;
    if (!checking || !rst_n) return;
    if (reset_seen && edge_number <= release_cycle + 2) return;
    if (reset_seen && edge_number == release_cycle + 3) entry.optional = 1'b1;
    in_flight.push_back(entry);
  endtask

  initial begin
    pixel_fired = '0;
    errors = 0;
    underrun_tally = 0;
    latency = -1;
    beats_sent = 0;
    pixels_correct = 0;
    beats_checked = 0;
    done = 1'b0;
    file_line = 0;
    checking = 1'b1;
    frame_number = -1;
    line_number = -1;
    beat_number = 0;
    messages = 0;
    valid = 1'b0;
    data = '0;
    frame_start = 1'b0;
    line_start = 1'b0;
    ob_row = 1'b0;
    name = test_name();
    verbose = $test$plusargs("verbose");
    line_errors = 0;

    fd = open_script("pixels.txt");
    if (fd == 0) begin
      errors++;
    end else begin
      while ($fgets(text, fd) > 0) begin
        file_line++;
        split_words(text, words);
        if (words.size() == 0 || words[0].getc(0) == "#") continue;
        if (words[0].getc(0) >= "0" && words[0].getc(0) <= "9") begin
          send_beat(1'b1);
          continue;
        end
        case (words[0])
          "b": send_beat(1'b0);
          "i": idle_cycles(dec_value(words[1]));
          "e": pixel_fired[dec_value(words[1])] = 1'b1;
          "c": begin
            checking = dec_value(words[1]) != 0;
            frame_number = -1;
            line_number = -1;
          end
          "w": begin
            @(negedge clk);
            drive_idle();
            event_number = dec_value(words[1]);
            wait (control_fired[event_number] === 1'b1);
          end
          default: report($sformatf("pixels.txt line %0d: unknown record %s", file_line, words[0]));
        endcase
      end
      $fclose(fd);
    end
    @(negedge clk);
    drive_idle();
    repeat (40) @(negedge clk);
    summarize_line();
    done = 1'b1;
  end

  // Core reset tracking, also called from the driver and the checker, which
  // can run before these blocks in the time step of a reset edge
  task automatic track_reset();
    if (rst_n === 1'b0 && !in_reset) begin
      in_flight.delete();
      assert_cycle = cycle;
      reset_seen = 1'b1;
      in_reset = 1'b1;
    end else if (rst_n === 1'b1 && in_reset) begin
      release_cycle = cycle;
      in_reset = 1'b0;
    end
  endtask

  always @(rst_n) track_reset();

  // Output checker

  task automatic summarize_line();
    if (line_errors > 0)
      $display("LINE frame %0d line %0d: %0d beats wrong", out_frame, out_line, line_errors);
    line_errors = 0;
  endtask


  task automatic check_data(input beat_t entry);
    string where;
    bit exact;
    bit other;

    where = $sformatf("frame %0d line %0d beat %0d", entry.frame, entry.line, entry.beat);
    if (out_line_start) begin
      choice = 0;
      switched = 1'b0;
    end
    exact = out_data === entry.expected;
    other = out_data === entry.alternative;

    case (entry.mode)
      MODE_NONE: return;
      MODE_RAW, MODE_EXACT, MODE_UNDERRUN: begin
        if (!exact) report($sformatf("%s mode %0d:%s", where, entry.mode, lanes_text(entry.expected, out_data)));
        if (entry.mode == MODE_UNDERRUN) underrun_tally++;
      end
      MODE_EITHER_SET: begin
        if (exact && !other) begin
          if (choice == 2) report($sformatf("%s: line changed from the alternative to the expected outcome", where));
          choice = 1;
        end else if (other && !exact) begin
          if (choice == 1) report($sformatf("%s: line changed from the expected to the alternative outcome", where));
          if (choice == 0) $display("NOTE %s takes the alternative outcome", where);
          choice = 2;
        end else if (!exact && !other) begin
          report($sformatf("%s matches neither outcome:%s", where, lanes_text(entry.expected, out_data)));
        end
      end
      MODE_UNDERRUN_WINDOW: begin
        if (exact && !other) begin
          if (switched) report($sformatf("%s: substream recovered after its first miss", where));
        end else if (other && !exact) begin
          if (!switched) begin
            $display("NOTE %s: first underrun of the substream", where);
          end
          switched = 1'b1;
        end else if (!exact && !other) begin
          report($sformatf("%s matches neither the value nor the underrun default:%s", where,
                           lanes_text(entry.expected, out_data)));
        end
        if (switched) underrun_tally++;
      end
      default: report($sformatf("%s: unknown mode %0d", where, entry.mode));
    endcase

    if (entry.mode != MODE_NONE && name == "workload") begin
      beats_checked++;
      pixels_correct += correct_lanes(entry.expected, out_data);
    end
  endtask

  always @(negedge clk) begin
    beat_t entry;
    longint lag;

    track_reset();
    if (!checking) begin
      // nothing is judged before the first reset of a random start
    end else if (!rst_n) begin
      if (reset_seen && cycle > assert_cycle && out_valid)
        report("pix_out_valid high during core reset");
    end else begin
      while (in_flight.size() > 0 && in_flight[0].optional && latency >= 0 &&
             in_flight[0].in_edge + latency < cycle)
        void'(in_flight.pop_front());

      if (out_valid === 1'b1) begin
        if (in_flight.size() == 0) begin
          report($sformatf("output beat with no input beat (data %h)", out_data));
        end else begin
          entry = in_flight.pop_front();
          if (entry.frame != out_frame || entry.line != out_line) begin
            summarize_line();
            out_frame = entry.frame;
            out_line = entry.line;
          end
          lag = cycle - entry.in_edge;
          if (latency < 0) begin
            latency = lag;
            $display("NOTE latency measured as %0d cycles", latency);
          end
          if (lag != latency) begin
            report($sformatf("frame %0d line %0d beat %0d left after %0d cycles, not %0d",
                             entry.frame, entry.line, entry.beat, lag, latency));
          end
          if ({out_ob_row, out_line_start, out_frame_start} !== entry.flags)
            report($sformatf("frame %0d line %0d beat %0d flags %b, expected %b", entry.frame, entry.line,
                             entry.beat, {out_ob_row, out_line_start, out_frame_start}, entry.flags));
          check_data(entry);
        end
      end else begin
        if (out_valid !== 1'b0) report("pix_out_valid is unknown");
        if (out_data !== '0) report($sformatf("pix_out_data %h while pix_out_valid is low", out_data));
        if (in_flight.size() > 0 && !in_flight[0].optional) begin
          if ((latency >= 0 && cycle > in_flight[0].in_edge + latency) ||
              (latency < 0 && cycle > in_flight[0].in_edge + 20)) begin
            entry = in_flight.pop_front();
            report($sformatf("frame %0d line %0d beat %0d never left (sampled at edge %0d after the core reset release)",
                             entry.frame, entry.line, entry.beat, entry.in_edge - release_cycle));
          end
        end
      end
    end
  end

endmodule
