// Resets and register accesses, driven by tests/cases/<test>/control.txt
`timescale 1ns/1ps
module fpn_tb_control
  import fpn_tb_pkg::*;
(
  input  logic              reg_clk,
  input  logic              core_clk,
  output logic              core_rst_n,
  output logic              fabric_rst_n,
  output logic              reg_rst_n,
  output logic              reg_req,
  output logic              reg_write,
  output logic [15:0]       reg_addr,
  output logic [31:0]       reg_wdata,
  input  logic              reg_ack,
  input  logic [31:0]       reg_rdata,
  input  logic [EVENTS-1:0] pixel_fired,
  input  logic [EVENTS-1:0] map_fired,
  output logic [EVENTS-1:0] control_fired,
  input  int                underrun_tally,
  output int                errors,
  output logic              done,
  output int                file_line
);

  string words[$];
  string text;
  int fd;
  int event_number;
  bit accessing = 1'b0;
  logic [31:0] kept [logic [15:0]];
  int reg_edges_since_release = 0;
  int reg_edges_in_reset = 0;
  realtime reg_reset_fall = 0.0;
  bit reg_reset_seen = 1'b0;
  int messages;

  task automatic report(input string what);
    errors++;
    if (messages < 40) begin
      $display("ERROR control %0.1f ns (control.txt line %0d): %s", $realtime, file_line, what);
      messages++;
    end
  endtask

  // Resets

  task automatic pulse_core(input real length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fabric(input real length);
    fabric_rst_n = 1'b0;
    #(length);
    fabric_rst_n = 1'b1;
  endtask

  task automatic pulse_reg(input real length);
    reg_reset_fall = $realtime;
    reg_rst_n = 1'b0;
    #(length);
    reg_rst_n = 1'b1;
  endtask

  task automatic resets(input real core_ns, input real fabric_ns, input real reg_ns);
    fork
      if (core_ns > 0) pulse_core(core_ns);
      if (fabric_ns > 0) pulse_fabric(fabric_ns);
      if (reg_ns > 0) pulse_reg(reg_ns);
    join
  endtask

  always @(posedge reg_clk) begin
    if (!reg_rst_n) reg_edges_since_release <= 0;
    else reg_edges_since_release <= reg_edges_since_release + 1;
  end

  // Rising edges of reg_clk since reg_rst_n fell. The fall time is set with
  // the port, so an edge in the time step of the fall is never counted.
  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0 && $realtime > reg_reset_fall) reg_edges_in_reset++;
    else if (reg_rst_n === 1'b1) reg_edges_in_reset = 0;
  end

  // Register accesses: request at a falling edge, held until reg_ack. A
  // request that does not wait is registered at the next rising edge and
  // acknowledged in the cycle after it, so waited counts 1. Requests leave one
  // idle cycle between them, or none when back_to_back is set. A request that
  // saw reg_rst_n low before its acknowledge was held across a register
  // reset, and only then edges_after_release counts from the release.

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] value,
                        output logic [31:0] result, output int waited, output int edges_after_release,
                        input bit back_to_back = 1'b0);
    bit held;
    if (!back_to_back) @(negedge reg_clk);
    accessing = 1'b1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? value : '0;
    waited = 0;
    held = 1'b0;
    forever begin
      @(negedge reg_clk);
      waited++;
      if (reg_ack === 1'b1) break;
      if (reg_rst_n !== 1'b1) held = 1'b1;
      if (waited > 5000) begin
        report($sformatf("no acknowledge for %s of %h", write ? "write" : "read", address));
        break;
      end
    end
    result = reg_rdata;
    edges_after_release = held ? reg_edges_since_release : 0;
    if (write && reg_ack === 1'b1 && reg_rdata !== '0)
      report($sformatf("reg_rdata %h with the acknowledge of a write", reg_rdata));
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    @(negedge reg_clk);
    if (reg_ack !== 1'b0) report("reg_ack high for more than one cycle");
    accessing = 1'b0;
  endtask

  // Nothing is judged before the first register reset of a random start
  always @(negedge reg_rst_n) reg_reset_seen = 1'b1;

  always @(negedge reg_clk) begin
    if (reg_reset_seen && reg_ack === 1'b1 && !accessing) report("reg_ack without a request");
    if (reg_reset_seen && reg_edges_in_reset > 0 && reg_ack === 1'b1)
      report("reg_ack high after a rising edge of reg_clk in register reset");
  end

  // Script commands

  function automatic real real_value(input string text);
    real value;
    value = 0.0;
    void'($sscanf(text, "%f", value));
    return value;
  endfunction

  task automatic command_read(input int kind);
    logic [31:0] result;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [15:0] address;
    int waited;
    int edges;
    address = hex_value(words[1]);
    expected = hex_value(words[2]);
    mask = hex_value(words[3]);
    access(1'b0, address, '0, result, waited, edges);
    if ((result & mask) !== (expected & mask))
      report($sformatf("read %h gave %h, expected %h (mask %h)", address, result, expected, mask));
    if (kind == 0 && waited != 1)
      report($sformatf("read %h acknowledged %0d cycles after its first edge, not 1", address, waited));
    if (kind == 2 && edges > 5)
      report($sformatf("read %h held across a register reset acknowledged %0d edges after the release",
                       address, edges));
  endtask

  task automatic command_write(input int minimum, input bit back_to_back = 1'b0);
    logic [31:0] result;
    logic [15:0] address;
    int waited;
    int edges;
    address = hex_value(words[1]);
    access(1'b1, address, hex_value(words[2]), result, waited, edges, back_to_back);
    if (minimum < 0 && waited != 1)
      report($sformatf("write %h acknowledged %0d cycles after its first edge, not 1", address, waited));
    if (minimum > 0 && waited < minimum)
      report($sformatf("write %h acknowledged after %0d cycles, expected it to wait at least %0d",
                       address, waited, minimum));
    if (minimum >= 0 && waited > 1)
      $display("NOTE write %h waited %0d register cycles", address, waited);
  endtask

  task automatic command_poll();
    logic [31:0] result;
    logic [15:0] address;
    logic [31:0] mask;
    logic [31:0] expected;
    int tries;
    int waited;
    int edges;
    bit found;
    address = hex_value(words[1]);
    mask = hex_value(words[2]);
    expected = hex_value(words[3]);
    tries = dec_value(words[4]);
    found = 1'b0;
    for (int i = 0; i < tries && !found; i++) begin
      access(1'b0, address, '0, result, waited, edges);
      found = (result & mask) === (expected & mask);
    end
    if (!found) report($sformatf("register %h did not reach %h under mask %h in %0d reads", address,
                                 expected, mask, tries));
  endtask

  // Read a register and keep its value, or compare it with the kept value plus a step
  task automatic command_keep(input bit compare);
    logic [31:0] result;
    logic [15:0] address;
    int waited;
    int edges;
    address = hex_value(words[1]);
    access(1'b0, address, '0, result, waited, edges);
    if (compare && result !== kept[address] + 32'(dec_value(words[2])))
      report($sformatf("register %h reads %0d, expected %0d", address, result,
                       kept[address] + 32'(dec_value(words[2]))));
    kept[address] = result;
  endtask

  // Read a register that must have grown by LOW to HIGH since it was kept
  task automatic command_growth();
    logic [31:0] result;
    logic [15:0] address;
    longint low;
    longint high;
    int waited;
    int edges;
    address = hex_value(words[1]);
    low = kept[address] + dec_value(words[2]);
    high = kept[address] + dec_value(words[3]);
    access(1'b0, address, '0, result, waited, edges);
    if (result < low || result > high)
      report($sformatf("register %h reads %0d, expected %0d to %0d", address, result, low, high));
    else
      $display("NOTE register %h grew by %0d", address, result - kept[address]);
    kept[address] = result;
  endtask

  task automatic command_counter();
    logic [31:0] result;
    logic [15:0] address;
    longint expected;
    int waited;
    int edges;
    address = hex_value(words[1]);
    expected = dec_value(words[2]);
    if (dec_value(words[3]) == 1) expected += underrun_tally;
    access(1'b0, address, '0, result, waited, edges);
    if (result !== 32'(expected))
      report($sformatf("counter %h reads %0d, expected %0d", address, result, expected));
  endtask

  initial begin
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    control_fired = '0;
    errors = 0;
    done = 1'b0;
    file_line = 0;
    accessing = 1'b0;
    messages = 0;

    fd = open_script("control.txt");
    if (fd == 0) begin
      errors++;
    end else begin
      while ($fgets(text, fd) > 0) begin
        file_line++;
        split_words(text, words);
        if (words.size() == 0 || words[0].getc(0) == "#") continue;
        case (words[0])
          "rst": resets(dec_value(words[1]), dec_value(words[2]), dec_value(words[3]));
          "rstbg": begin
            automatic real delay = real_value(words[1]);
            automatic real core_ns = dec_value(words[2]);
            automatic real fabric_ns = dec_value(words[3]);
            automatic real reg_ns = dec_value(words[4]);
            fork
              begin
                #(delay);
                resets(core_ns, fabric_ns, reg_ns);
              end
            join_none
          end
          "rstack": begin
            automatic real delay = real_value(words[1]);
            automatic real core_ns = dec_value(words[2]);
            automatic real fabric_ns = dec_value(words[3]);
            automatic real reg_ns = dec_value(words[4]);
            fork
              begin
                @(posedge reg_ack);
                #(delay);
                resets(core_ns, fabric_ns, reg_ns);
              end
            join_none
          end
          "trig": control_fired[dec_value(words[1])] = 1'b1;
          "wp": begin
            event_number = dec_value(words[1]);
            wait (pixel_fired[event_number] === 1'b1);
          end
          "wm": begin
            event_number = dec_value(words[1]);
            wait (map_fired[event_number] === 1'b1);
          end
          "dly": repeat (dec_value(words[1])) @(posedge core_clk);
          "wr": command_write(-1);
          "wrw": command_write(dec_value(words[3]));
          "wrb": command_write(dec_value(words[3]), 1'b1);
          "rd": command_read(0);
          "rdw": command_read(1);
          "rdr": command_read(2);
          "poll": command_poll();
          "rdc": command_counter();
          "rdk": command_keep(1'b0);
          "rdd": command_keep(1'b1);
          "rdg": command_growth();
          "end": break;
          default: report($sformatf("unknown command %s", words[0]));
        endcase
      end
      $fclose(fd);
    end
    done = 1'b1;
  end

endmodule
