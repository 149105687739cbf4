// Clock gate model of the idle bench, whose test enable acts in the staging macro gates alone.
module ICGx1_ASAP7_75t_L (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);
  import ssc_idle_pkg::*;

  // In RTL the scan flops are plain registers, so a register gate held open
  // by SE would load its registers at every edge of a shift (every CAM tag
  // takes the search tag) and the slices would leave their function. SE is
  // therefore held off in every gate but those of the macro wrappers, which
  // are found by their instance names.
  string path;
  bit    takes_scan;
  logic  enable_latch;

  function automatic bit ends_with(string text, string tail);
    return text.len() >= tail.len() && text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  initial begin
    path = $sformatf("%m");
    takes_scan = ends_with(path, ".u_read_cg.u_icg") || ends_with(path, ".u_write_cg.u_icg");
    if (takes_scan)
      macro_gates++;
    else
      other_gates++;
  end

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | (SE & takes_scan);
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
