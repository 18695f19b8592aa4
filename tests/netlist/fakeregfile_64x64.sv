// Retry memory model with a stuck bit
package netlist_fault_pkg;

  bit fault_enable = 1'b0;
  int fault_memory = 13;
  int fault_address = 37;
  int fault_bit = 42;
  bit fault_value = 1'b0;

  // Models that found their memory number, by number
  int models_found [32];

endpackage

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  import netlist_fault_pkg::*;

  logic [63:0] memory [64];
  int memory_number = -1;

  // Take the memory number 4*t + m from the instance path. The path is the same in the RTL and in a
  // flattened netlist, where it is one escaped name.
  initial begin
    string path;
    string key;
    path = $sformatf("%m");
    for (int link = 0; link < 8; link++) begin
      for (int m = 0; m < 4; m++) begin
        key = $sformatf("g_link[%0d].u_retry.g_ram[%0d].", link, m);
        for (int k = 0; k + key.len() <= path.len(); k++) begin
          if (path.substr(k, k + key.len() - 1) == key) begin
            memory_number = 4 * link + m;
          end
        end
      end
    end
    if (memory_number >= 0) begin
      models_found[memory_number] = models_found[memory_number] + 1;
    end
  end

  // Hold the faulty bit at its stuck value on reads of the faulty word
  function automatic logic [63:0] stored(input logic [5:0] address);
    logic [63:0] word;
    word = memory[address];
    if (fault_enable && memory_number == fault_memory && address == fault_address) begin
      word[fault_bit] = fault_value;
    end
    return word;
  endfunction

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= stored(raddr_in);
    end
  end

endmodule
