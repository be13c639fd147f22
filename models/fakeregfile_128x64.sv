// Model of fakeregfile_128x64

// Bit upsets that a testbench places in the arrays
package fakeregfile_128x64_upsets;

  string names [$];
  bit [63:0] flips [longint];
  bit placed = 0;

  // Give every instance a number, in the order of enrollment
  function automatic int enroll(string name);
    names.push_back(name);
    return names.size() - 1;
  endfunction

  // Invert bits of a word at every read until the upsets are cleared.
  // A write does not clear them, so the testbench clears them before the word is written again.
  function automatic void place(int slot, bit [6:0] address, bit [63:0] bits);
    longint key;
    key = longint'(slot) * 128 + address;
    flips[key] = flips.exists(key) ? flips[key] ^ bits : bits;
    placed = 1;
  endfunction

  function automatic void clear();
    flips.delete();
    placed = 0;
  endfunction

  function automatic logic [63:0] at(int slot, logic [6:0] address);
    longint key;
    if (!placed || $isunknown(address))
      return '0;
    key = longint'(slot) * 128 + address;
    return flips.exists(key) ? flips[key] : '0;
  endfunction

endpackage

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  int slot;

  initial
    slot = fakeregfile_128x64_upsets::enroll($sformatf("%m"));

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in] ^ fakeregfile_128x64_upsets::at(slot, raddr_in);
    end
  end

endmodule
