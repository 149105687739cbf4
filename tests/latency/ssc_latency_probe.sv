// Staging write monitor bound into every staging macro for the latency check.
package ssc_latency_pkg;

  typedef struct {
    int unsigned channel;
    int unsigned word;
    bit [5:0]    line;
    bit [63:0]   data;
    bit [63:0]   mask;
    realtime     at;
  } staged_write_t;

  staged_write_t staged_writes[$];

endpackage

module ssc_latency_probe (
  input logic        wclk,
  input logic        wen_in,
  input logic [5:0]  waddr_in,
  input logic [63:0] wdata_in,
  input logic [63:0] wmask_in
);
  import ssc_latency_pkg::*;

  int channel = -1;
  int word = -1;   // stays -1 on the mask macro

  // Channel and word from the instance path, ...u_sliceC.g_data[W].u_sram.u_macro
  function automatic int digit_after(string path, string key);
    byte next;
    for (int i = 0; i + key.len() < path.len(); i++) begin
      next = path.getc(i + key.len());
      if (path.substr(i, i + key.len() - 1) == key && next >= "0" && next <= "7")
        return int'(next) - int'("0");
    end
    return -1;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    channel = digit_after(path, "u_slice");
    word = digit_after(path, "g_data[");
    if (channel < 0 && word >= 0)
      $display("FAIL probe %s: no slice in the path", path);
  end

  always @(posedge wclk) begin
    if (wen_in === 1'b1 && word >= 0 && channel >= 0) begin
      staged_write_t write;
      write.channel = channel;
      write.word = word;
      write.line = waddr_in;
      write.data = wdata_in;
      write.mask = wmask_in;
      write.at = $realtime;
      staged_writes.push_back(write);
    end
  end

endmodule

bind fakeregfile_64x64 ssc_latency_probe u_latency_probe (.*);
