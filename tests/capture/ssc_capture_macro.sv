// Stand-in for the staging macro that records its port values at every clock edge of a capture.
package ssc_capture_pkg;

  // WINDOW
  // 0: nothing is recorded. 1: edges and unknown clock values are recorded.
  // 2: only unknown clock values are recorded.
  int unsigned window = 0;
  string events[$];

  function automatic void note(string event_text);
    events.push_back(event_text);
  endfunction

  // The macro's name below the bench's slice, without escapes and without
  // its own instance name.
  function automatic string macro_name(string path);
    string name = "";
    int start = 0;
    for (int position = 0; position + 4 <= path.len(); position++)
      if (path.substr(position, position + 3) == "dut.") begin
        start = position + 4;
        break;
      end
    for (int position = start; position < path.len(); position++)
      if (path[position] != "\\" && path[position] != " ")
        name = {name, path.substr(position, position)};
    if (name.len() > 8 && name.substr(name.len() - 8, name.len() - 1) == ".u_macro")
      name = name.substr(0, name.len() - 9);
    return name;
  endfunction

endpackage

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  // Known read data, so that the edge after the capture stays known.
  assign rdata_out = '0;

  string name;

  initial
    name = ssc_capture_pkg::macro_name($sformatf("%m"));

  always @(posedge rclk)
    if (ssc_capture_pkg::window == 1)
      ssc_capture_pkg::note($sformatf("rclk %s ren %b raddr %h", name, ren_in, raddr_in));

  always @(posedge wclk)
    if (ssc_capture_pkg::window == 1)
      ssc_capture_pkg::note($sformatf("wclk %s wen %b waddr %h wdata %h wmask %h", name, wen_in, waddr_in, wdata_in,
                                      wmask_in));

  // UNKNOWN CLOCKS
  // A pin that rests at X has no edges of its own, so both pins are also
  // looked at on every edge of the slice's clk, reached upward by module name.
  always @(rclk or ssc_slice.clk)
    if (ssc_capture_pkg::window != 0 && $isunknown(rclk))
      ssc_capture_pkg::note($sformatf("rclk %s unknown", name));

  always @(wclk or ssc_slice.clk)
    if (ssc_capture_pkg::window != 0 && $isunknown(wclk))
      ssc_capture_pkg::note($sformatf("wclk %s unknown", name));

endmodule
