// fakeregfile_64x64 behavioural model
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

  import irl_mem_fault_pkg::next_id;

  logic [63:0] memory [64];
  int unsigned model_id;

  // Claim an id for the fault hook
  initial begin
    model_id = next_id;
    next_id = model_id + 1;
  end

  // Force the hooked bit to 1 on reads of the hooked word
  function automatic logic [63:0] faulty(input logic [63:0] word, input logic [5:0] address);
    if (irl_mem_fault_pkg::enable && model_id == irl_mem_fault_pkg::target && 32'(address) == irl_mem_fault_pkg::address) begin
      return word | (64'd1 << irl_mem_fault_pkg::bit_index);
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
      rdata_out <= faulty(memory[raddr_in], raddr_in);
    end
  end

endmodule
