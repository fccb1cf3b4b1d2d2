// Top-level self-checking testbench of fpn_corrector
`timescale 1ns/1ps
module fpn_tb;
  import fpn_tb_pkg::*;

  real core_period;
  real fabric_period;
  real reg_period;
  real timeout_us;
  string name;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n;
  logic fabric_rst_n;
  logic reg_rst_n;
  longint unsigned cycle = 0;

  logic         pix_in_valid;
  logic [127:0] pix_in_data;
  logic         pix_in_frame_start;
  logic         pix_in_line_start;
  logic         pix_in_ob_row;
  logic         pix_out_valid;
  logic [127:0] pix_out_data;
  logic         pix_out_frame_start;
  logic         pix_out_line_start;
  logic         pix_out_ob_row;
  logic         map_tvalid;
  logic         map_tready;
  logic [127:0] map_tdata;
  logic         map_tlast;
  logic         map_tuser;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  logic [EVENTS-1:0] control_fired;
  logic [EVENTS-1:0] pixel_fired;
  logic [EVENTS-1:0] map_fired;
  int pixel_errors;
  int map_errors;
  int control_errors;
  int ready_errors;
  int ack_errors;
  int underrun_tally;
  int latency;
  longint beats_sent;
  longint pixels_correct;
  longint beats_checked;
  logic pixel_done;
  logic map_done;
  logic control_done;
  int pixel_line;
  int map_line;
  int control_line;

  // Clocks at unrelated phases

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    if (!$value$plusargs("fabric_period_ns=%f", fabric_period)) fabric_period = 1.25 * core_period;
    if (!$value$plusargs("reg_period_ns=%f", reg_period)) reg_period = 10.0 * core_period;
    name = test_name();
  end

  initial begin
    #0.31;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.77;
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end

  initial begin
    #3.13;
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // Design under test

  fpn_corrector dut (
    .core_clk            (core_clk),
    .fabric_clk          (fabric_clk),
    .reg_clk             (reg_clk),
    .core_rst_n          (core_rst_n),
    .fabric_rst_n        (fabric_rst_n),
    .reg_rst_n           (reg_rst_n),
    .pix_in_valid        (pix_in_valid),
    .pix_in_data         (pix_in_data),
    .pix_in_frame_start  (pix_in_frame_start),
    .pix_in_line_start   (pix_in_line_start),
    .pix_in_ob_row       (pix_in_ob_row),
    .pix_out_valid       (pix_out_valid),
    .pix_out_data        (pix_out_data),
    .pix_out_frame_start (pix_out_frame_start),
    .pix_out_line_start  (pix_out_line_start),
    .pix_out_ob_row      (pix_out_ob_row),
    .map_tvalid          (map_tvalid),
    .map_tready          (map_tready),
    .map_tdata           (map_tdata),
    .map_tlast           (map_tlast),
    .map_tuser           (map_tuser),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (16'h0000),
    .scan_out            (scan_out)
  );

  // Stimulus and checkers

  fpn_tb_pixel_agent u_pixel (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .cycle           (cycle),
    .control_fired   (control_fired),
    .pixel_fired     (pixel_fired),
    .valid           (pix_in_valid),
    .data            (pix_in_data),
    .frame_start     (pix_in_frame_start),
    .line_start      (pix_in_line_start),
    .ob_row          (pix_in_ob_row),
    .out_valid       (pix_out_valid),
    .out_data        (pix_out_data),
    .out_frame_start (pix_out_frame_start),
    .out_line_start  (pix_out_line_start),
    .out_ob_row      (pix_out_ob_row),
    .errors          (pixel_errors),
    .underrun_tally  (underrun_tally),
    .latency         (latency),
    .beats_sent      (beats_sent),
    .pixels_correct  (pixels_correct),
    .beats_checked   (beats_checked),
    .done            (pixel_done),
    .file_line       (pixel_line)
  );

  fpn_tb_map_agent u_map (
    .clk           (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .core_rst_n    (core_rst_n),
    .period        (fabric_period),
    .control_fired (control_fired),
    .pixel_fired   (pixel_fired),
    .map_fired     (map_fired),
    .tvalid        (map_tvalid),
    .tdata         (map_tdata),
    .tlast         (map_tlast),
    .tuser         (map_tuser),
    .tready        (map_tready),
    .errors        (map_errors),
    .done          (map_done),
    .file_line     (map_line)
  );

  fpn_tb_control u_control (
    .reg_clk        (reg_clk),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .pixel_fired    (pixel_fired),
    .map_fired      (map_fired),
    .control_fired  (control_fired),
    .underrun_tally (underrun_tally),
    .errors         (control_errors),
    .done           (control_done),
    .file_line      (control_line)
  );

  // Handshake outputs move only at their own clock's rising edge

  fpn_tb_edge_monitor #(.PORT("map_tready"), .CLOCK("fabric_clk")) u_ready_edges (
    .clk    (fabric_clk),
    .signal (map_tready),
    .errors (ready_errors)
  );

  fpn_tb_edge_monitor #(.PORT("reg_ack"), .CLOCK("reg_clk")) u_ack_edges (
    .clk    (reg_clk),
    .signal (reg_ack),
    .errors (ack_errors)
  );

  // Verdict

  task automatic finish_run(input bit timed_out);
    int total;
    total = pixel_errors + map_errors + control_errors + ready_errors + ack_errors + (timed_out ? 1 : 0);
    $display("NOTE test %s: %0d beats sent, %0d pixel errors, %0d map errors, %0d control errors",
             name, beats_sent, pixel_errors, map_errors, control_errors);
    if (ready_errors + ack_errors != 0)
      $display("NOTE map_tready changed %0d and reg_ack %0d times away from a rising edge of their clock",
               ready_errors, ack_errors);
    if (underrun_tally != 0) $display("NOTE underruns seen %0d", underrun_tally);
    if (latency >= 0) $display("FIGURE latency_cycles %0d", latency);
    if (name == "workload" && beats_checked > 0)
      $display("FIGURE pixels_per_cycle %0.3f", real'(pixels_correct) / real'(beats_checked));
    if (total == 0 && latency > 12) begin
      $display("ERROR latency of %0d cycles is above the limit of 12", latency);
      total++;
    end
    if (total == 0 && beats_sent == 0) begin
      $display("ERROR no pixel beat was sent");
      total++;
    end
    if (total == 0 && beats_sent > 0 && latency < 0) begin
      $display("ERROR no output beat was seen");
      total++;
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("test %s failed with %0d errors", name, total);
    end
    $finish;
  endtask

  // The agents clear their done flags at time 0, so look only after that
  initial begin
    #1;
    wait (pixel_done === 1'b1 && map_done === 1'b1 && control_done === 1'b1);
    finish_run(1'b0);
  end

  // Watchdog
  initial begin
    if (!$value$plusargs("timeout_us=%f", timeout_us)) timeout_us = 400.0;
    #(timeout_us * 1000.0);
    $display("ERROR watchdog at %0.1f ns: pixel script line %0d done %b, map script line %0d done %b, control script line %0d done %b",
             $realtime, pixel_line, pixel_done, map_line, map_done, control_line, control_done);
    finish_run(1'b1);
  end

  // Stop early once a run has clearly failed
  always @(negedge reg_clk) begin
    if (pixel_errors + map_errors + control_errors + ready_errors + ack_errors > 2000
        && !$test$plusargs("verbose")) begin
      $display("ERROR more than 2000 errors, stopping");
      finish_run(1'b0);
    end
  end

endmodule

// An output that may change only in the time step of a rising edge of its
// clock. Each change is judged at the next falling edge, so the change and
// the edge may run in either order within their time step.
module fpn_tb_edge_monitor #(
  parameter string PORT = "",
  parameter string CLOCK = ""
) (
  input  logic clk,
  input  logic signal,
  output int   errors
);

  // Separate queues, because Verilator rounds a realtime in an assignment
  // pattern to whole ns
  realtime rise_time = -1.0;
  realtime change_times[$];
  realtime change_offsets[$];
  logic change_values[$];
  bit started = 1'b0;
  int messages = 0;

  initial errors = 0;

  always @(posedge clk) begin
    rise_time = $realtime;
    started = 1'b1;
  end

  always @(signal) begin
    if (started) begin
      change_times.push_back($realtime);
      change_offsets.push_back($realtime - rise_time);
      change_values.push_back(signal);
    end
  end

  always @(negedge clk) begin
    foreach (change_times[i]) begin
      if (change_times[i] != rise_time) begin
        errors++;
        if (messages < 40) begin
          $display("ERROR %s changed to %b at %0.3f ns, %0.3f ns after a rising edge of %s",
                   PORT, change_values[i], change_times[i], change_offsets[i], CLOCK);
          messages++;
        end
      end
    end
    change_times.delete();
    change_offsets.delete();
    change_values.delete();
  end

endmodule
