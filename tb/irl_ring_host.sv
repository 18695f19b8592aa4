// Ring host port driver
module irl_ring_host (
  input  logic         clk,
  input  logic         rst_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [13:0]  req_addr,
  output logic [31:0]  req_wdata,
  input  logic         rsp_valid,
  input  logic [31:0]  rsp_rdata,
  input  logic         rsp_error
);

  int errors = 0;
  int accesses = 0;
  int longest = 0;
  int reset_age = 0;
  bit busy = 1'b0;
  int taken = 0;
  int answered = 0;
  bit interrupted = 1'b0;

  initial begin
    req_valid = 1'b0;
    req_write = 1'b0;
    req_addr = '0;
    req_wdata = '0;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %0d ns: ring host: %s", $time, text);
    end
  endfunction

  // No request is taken while the ring domain is in reset. The port's outputs hold their
  // old or random values until the reset has passed the two-stage synchroniser, so neither
  // ready nor a response is judged in the first three cycles of a reset.
  always @(negedge clk) begin
    if (!rst_n) begin
      reset_age++;
      if (reset_age > 3 && req_ready) begin
        fail("ring_req_ready is 1 during ring reset");
      end
    end else begin
      reset_age = 0;
    end
    if (rsp_valid && (rst_n || reset_age > 3)) begin
      answered++;
      if (answered > taken) begin
        fail("response without a request");
      end
    end
  end

  // One request and its response; refused says the port must not take it in its first cycle
  task automatic access(input bit write, input int target, input int address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, input bit refused = 1'b0);
    int waited;
    busy = 1'b1;
    interrupted = 1'b0;
    if (!refused) begin
      @(negedge clk);
    end
    req_valid <= 1'b1;
    req_write <= write;
    req_addr <= {4'(target), 10'(address)};
    req_wdata <= wdata;
    waited = 0;
    if (refused && req_ready) begin
      fail("request taken in the first cycle after ring reset");
    end
    while (!req_ready) begin
      @(negedge clk);
      waited++;
      if (!rst_n && !refused) begin
        interrupted = 1'b1;
      end
      if (waited > 200) begin
        fail($sformatf("request to %0d:%03h not taken in 200 ring cycles", target, address));
        break;
      end
    end
    if (req_ready) begin
      taken++;
    end
    @(negedge clk);
    req_valid <= 1'b0;
    waited = 0;
    while (!rsp_valid) begin
      if (!rst_n) begin
        interrupted = 1'b1;
        break;
      end
      if (req_ready) begin
        fail("ring_req_ready rose before the response");
      end
      @(negedge clk);
      waited++;
      if (waited > 60) begin
        break;
      end
    end
    if (interrupted) begin
      req_valid <= 1'b0;
      rdata = '0;
      error = 1'b1;
      busy = 1'b0;
      return;
    end
    if (waited > 40) begin
      fail($sformatf("no response to %0d:%03h within 40 ring cycles", target, address));
    end
    longest = waited > longest ? waited : longest;
    if (req_ready) begin
      fail("ring_req_ready is 1 in the cycle of the response");
    end
    rdata = rsp_rdata;
    error = rsp_error;
    if (write && rdata != '0) begin
      fail($sformatf("write to %0d:%03h answered with data %h", target, address, rdata));
    end
    accesses++;
    busy = 1'b0;
  endtask

  task automatic write(input int target, input int address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    access(1'b1, target, address, wdata, rdata, error);
    if (error && !interrupted) begin
      fail($sformatf("write to %0d:%03h answered with an error", target, address));
    end
  endtask

  task automatic read(input int target, input int address, output logic [31:0] rdata);
    bit error;
    access(1'b0, target, address, '0, rdata, error);
    if (error && !interrupted) begin
      fail($sformatf("read of %0d:%03h answered with an error", target, address));
    end
  endtask

  task automatic expect_read(input int target, input int address, input logic [31:0] mask, input logic [31:0] value, input string name);
    logic [31:0] rdata;
    read(target, address, rdata);
    if ((rdata & mask) != value) begin
      fail($sformatf("%s (%0d:%03h) reads %h; expected %h under mask %h", name, target, address, rdata, value, mask));
    end
  endtask

endmodule
