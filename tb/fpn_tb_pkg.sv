// Script reading helpers shared by the bench modules
`timescale 1ns/1ps
package fpn_tb_pkg;

  localparam int EVENTS = 1024;

  function automatic void split_words(input string text, ref string words[$]);
    int start;
    byte ch;
    words.delete();
    start = -1;
    for (int i = 0; i <= text.len(); i++) begin
      ch = (i < text.len()) ? text.getc(i) : 8'h20;
      if (ch == " " || ch == "\t" || ch == "\n" || ch == "\r") begin
        if (start >= 0) begin
          words.push_back(text.substr(start, i - 1));
          start = -1;
        end
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  function automatic logic [127:0] hex_value(input string text);
    logic [127:0] value;
    value = '0;
    void'($sscanf(text, "%h", value));
    return value;
  endfunction

  function automatic longint dec_value(input string text);
    longint value;
    value = 0;
    void'($sscanf(text, "%d", value));
    return value;
  endfunction

  function automatic string test_name();
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    return name;
  endfunction

  function automatic int open_script(input string file);
    string path;
    string folder;
    int fd;
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
    path = {folder, "/", test_name(), "/", file};
    fd = $fopen(path, "r");
    if (fd == 0) $display("ERROR cannot open %s", path);
    return fd;
  endfunction

endpackage
