// Two link edges facing each other across the seam
module tb_edge;
  import irl_pkg::*;

  // Core 2 units, ring 16, TCK 80
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  always #1 core_clk = ~core_clk;
  always #8 ring_clk = ~ring_clk;
  always #40 tck = ~tck;

  int cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  logic core_rst_n [2];
  logic ring_rst_n [2];
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo [2];
  int   failures = 0;
  bit   wrong = 1'b0;

  // Host ports
  logic        req_valid [2];
  logic        req_ready [2];
  logic        req_write [2];
  logic [13:0] req_addr [2];
  logic [31:0] req_wdata [2];
  logic        rsp_valid [2];
  logic [31:0] rsp_rdata [2];
  logic        rsp_error [2];

  // Fabric pins
  logic [ROWS*BODY_W-1:0]   tx_flit [2];
  logic [ROWS-1:0]          tx_valid [2];
  logic [ROWS*CREDIT_W-1:0] tx_credit [2];
  logic [ROWS*BODY_W-1:0]   rx_flit [2];
  logic [ROWS-1:0]          rx_valid [2];
  logic [ROWS*CREDIT_W-1:0] rx_credit [2];

  // Seam: link t meets far link 7 - t, one cycle across
  logic [LINKS*TRACKS-1:0]  seam_tx [2];
  logic [LINKS*TRACKS-1:0]  seam_rx [2];

  always @(posedge core_clk) begin
    for (int t = 0; t < LINKS; t++) begin
      seam_rx[1][TRACKS*(7-t) +: TRACKS] <= seam_tx[0][TRACKS*t +: TRACKS];
      seam_rx[0][TRACKS*(7-t) +: TRACKS] <= seam_tx[1][TRACKS*t +: TRACKS];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_side
    logic [31:0] scan_out;

    irl_edge u_edge (
      .core_clk(core_clk),
      .ring_clk(ring_clk),
      .tck(tck),
      .scan_clk(1'b0),
      .core_rst_n(core_rst_n[s]),
      .ring_rst_n(ring_rst_n[s]),
      .trst_n(trst_n),
      .tms(s == 0 ? tms : 1'b1),
      .tdi(s == 0 ? tdi : 1'b0),
      .tdo(tdo[s]),
      .scan_mode(1'b0),
      .scan_en(1'b0),
      .scan_in('0),
      .scan_out(scan_out),
      .seam_tx_track(seam_tx[s]),
      .seam_rx_track(seam_rx[s]),
      .fab_tx_flit(tx_flit[s]),
      .fab_tx_valid(tx_valid[s]),
      .fab_tx_credit(tx_credit[s]),
      .fab_rx_flit(rx_flit[s]),
      .fab_rx_valid(rx_valid[s]),
      .fab_rx_credit(rx_credit[s]),
      .ring_req_valid(req_valid[s]),
      .ring_req_ready(req_ready[s]),
      .ring_req_write(req_write[s]),
      .ring_req_addr(req_addr[s]),
      .ring_req_wdata(req_wdata[s]),
      .ring_rsp_valid(rsp_valid[s]),
      .ring_rsp_rdata(rsp_rdata[s]),
      .ring_rsp_error(rsp_error[s])
    );

    tb_fabric #(.SIDE(s)) u_fabric (
      .clk(core_clk),
      .rst_n(core_rst_n[s]),
      .cycle(cycle),
      .tx_flit(tx_flit[s]),
      .tx_valid(tx_valid[s]),
      .tx_credit(tx_credit[s]),
      .rx_flit(rx_flit[s]),
      .rx_valid(rx_valid[s]),
      .rx_credit(rx_credit[s])
    );
  end

  // Host access through the ring port
  task automatic host(input int side, input bit write, input int target, input int word, input logic [31:0] data, output logic [31:0] result);
    @(posedge ring_clk);
    while (!req_ready[side]) @(posedge ring_clk);
    req_valid[side] <= 1'b1;
    req_write[side] <= write;
    req_addr[side] <= {4'(target), 10'(word)};
    req_wdata[side] <= data;
    @(posedge ring_clk);
    req_valid[side] <= 1'b0;
    while (!rsp_valid[side]) @(posedge ring_clk);
    result = rsp_rdata[side];
    if (rsp_error[side]) begin
      $display("  host: error response from side %0d target %0d word %0d", side, target, word);
      failures++;
    end
  endtask

  task automatic write_top(input int side, input int word, input logic [31:0] data);
    logic [31:0] unused;
    host(side, 1'b1, 8, word, data, unused);
  endtask

  task automatic read_top(input int side, input int word, output logic [31:0] data);
    host(side, 1'b0, 8, word, 32'd0, data);
  endtask

  // TAP of the near edge: drive on the falling edge, sample TDO before the rising one
  task automatic tap_step(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo[0];
  endtask

  task automatic tap_shift(input bit instruction, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit out;
    tap_step(1'b1, 1'b0, out);
    if (instruction) begin
      tap_step(1'b1, 1'b0, out);
    end
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic check(input bit condition, input string what);
    if (condition) begin
      $display("  pass: %s", what);
    end else begin
      $display("  FAIL: %s", what);
      failures++;
    end
  endtask

  task automatic run_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  function automatic int unsigned total(input int unsigned counts [ROWS]);
    int unsigned sum = 0;
    for (int r = 0; r < ROWS; r++) begin
      sum += counts[r];
    end
    return sum;
  endfunction

  task automatic all_rows(input int percent);
    for (int r = 0; r < ROWS; r++) begin
      g_side[0].u_fabric.send_percent[r] = percent;
      g_side[1].u_fabric.send_percent[r] = percent;
    end
  endtask

  // Pin-to-pin latency, from the cycle a flit is on one pin to the cycle it is on the other
  int pin_cycle [int unsigned];
  int seam_cycle [int unsigned];
  int worst_out = 0;
  int worst_in = 0;
  int best_out = 1000;
  int best_in = 1000;
  bit measure = 1'b0;

  function automatic int unsigned key(input logic [BODY_W-1:0] body);
    return {body[35:32], body[27:0]};
  endfunction

  // The flit of a DATA frame on tracks 0 to 255 with the maps at identity
  function automatic bit is_flit(input logic [BODY_W-1:0] body, input int side);
    logic [BODY_W-1:0] want;
    want = body;
    for (int w = 2; w < BODY_W / 32; w++) begin
      want[32*w +: 32] = (body[31:0] * 32'h9E37_79B1) ^ (32'(w + 8 * body[34:32]) * 32'h85EB_CA6B) ^ 32'(side);
    end
    return body[35] == 1'(side) && body[63:36] == '0 && want == body;
  endfunction

  always @(posedge core_clk) begin
    logic [BODY_W-1:0] body;
    if (measure) begin
      for (int r = 0; r < ROWS; r++) begin
        if (tx_valid[0][r]) begin
          pin_cycle[key(tx_flit[0][BODY_W*r +: BODY_W])] = cycle;
        end
      end
      for (int t = 0; t < LINKS; t++) begin
        body = seam_tx[0][TRACKS*t +: BODY_W];
        if (is_flit(body, 0) && pin_cycle.exists(key(body))) begin
          if (cycle - pin_cycle[key(body)] > worst_out) worst_out = cycle - pin_cycle[key(body)];
          if (cycle - pin_cycle[key(body)] < best_out) best_out = cycle - pin_cycle[key(body)];
          pin_cycle.delete(key(body));
        end
        body = seam_rx[1][TRACKS*t +: BODY_W];
        if (is_flit(body, 0) && !seam_cycle.exists(key(body))) begin
          seam_cycle[key(body)] = cycle;
        end
      end
      for (int r = 0; r < ROWS; r++) begin
        body = rx_flit[1][BODY_W*r +: BODY_W];
        if (rx_valid[1][r] && seam_cycle.exists(key(body))) begin
          if (cycle - seam_cycle[key(body)] > worst_in) worst_in = cycle - seam_cycle[key(body)];
          if (cycle - seam_cycle[key(body)] < best_in) best_in = cycle - seam_cycle[key(body)];
          seam_cycle.delete(key(body));
        end
      end
    end
  end

  logic [31:0] value [2];
  logic [63:0] shifted;
  bit          bit_out;
  int unsigned start_count [2];
  int waited;

  initial begin
    for (int s = 0; s < 2; s++) begin
      core_rst_n[s] = 1'b0;
      ring_rst_n[s] = 1'b0;
      req_valid[s] = 1'b0;
      req_write[s] = 1'b0;
      req_addr[s] = '0;
      req_wdata[s] = '0;
    end

    if ($test$plusargs("wrong")) begin
      wrong = 1'b1;
      $display("deliberately wrong expectation: fabric to seam within 4 cycles");
    end

    // Release the resets and let the tiles derive their selects
    run_cycles(200);
    trst_n = 1'b1;
    for (int s = 0; s < 2; s++) begin
      core_rst_n[s] = 1'b1;
      ring_rst_n[s] = 1'b1;
    end
    run_cycles(1500);
    read_top(0, 3, value[0]);
    read_top(1, 3, value[1]);
    $display("[%0d] LINK_STATE %h / %h", cycle, value[0][15:0], value[1][15:0]);
    check(value[0][15:0] == 16'hAAAA && value[1][15:0] == 16'hAAAA, "every link in RUN on both edges");
    read_top(0, 7, value[0]);
    check(value[0] == 32'h1E1D_0010, "ID reads 0x1E1D0010");

    // Skip link 7 here, 0 on the far edge
    write_top(0, 0, 32'h0000_000F);
    write_top(1, 0, 32'h0000_0008);
    run_cycles(300);
    read_top(0, 4, value[0]);
    read_top(1, 4, value[1]);
    check(value[0][1:0] == 2'b00 && value[1][1:0] == 2'b00, "no retire running and no skip mismatch");

    // Full load, with latency measured from pin to pin
    all_rows(100);
    run_cycles(300);
    start_count[0] = total(g_side[1].u_fabric.delivered);
    start_count[1] = total(g_side[0].u_fabric.delivered);
    measure = 1'b1;
    run_cycles(3000);
    measure = 1'b0;
    $display("[%0d] full load: %0d flits across, %0d back in 3000 cycles", cycle,
             total(g_side[1].u_fabric.delivered) - start_count[0], total(g_side[0].u_fabric.delivered) - start_count[1]);
    $display("  fabric pin to seam pin %0d to %0d cycles, seam pin to fabric pin %0d to %0d cycles", best_out, worst_out, best_in, worst_in);
    check(total(g_side[1].u_fabric.delivered) - start_count[0] >= 7 * 2990, "one flit a row a cycle across (1971 Gb/s)");
    check(total(g_side[0].u_fabric.delivered) - start_count[1] >= 7 * 2990, "one flit a row a cycle back");
    check(worst_out <= (wrong ? 4 : 7) && worst_out >= 5, "fabric to seam within 7 cycles");
    check(worst_in <= 7 && worst_in >= 5, "seam to fabric within 7 cycles");

    // Retire to skip link 3 through the host, both edges
    write_top(0, 0, 32'h0000_000B);
    write_top(1, 0, 32'h0000_000C);
    waited = 0;
    value[0] = 32'd1;
    value[1] = 32'd1;
    while ((value[0][0] || value[1][0]) && waited < 100) begin
      run_cycles(200);
      read_top(0, 4, value[0]);
      read_top(1, 4, value[1]);
      waited++;
    end
    check(!value[0][0] && !value[1][0], "RETIRE_BUSY clears on both edges");
    check(g_side[0].u_edge.u_row_steer.empty_link == 3'd3 && g_side[1].u_edge.u_row_steer.empty_link == 3'd4, "the rows moved off the new skip links");
    run_cycles(1000);
    all_rows(0);
    run_cycles(1000);
    $display("[%0d] drained: sent %0d/%0d, delivered %0d/%0d, errors %0d/%0d", cycle,
             total(g_side[0].u_fabric.sent), total(g_side[1].u_fabric.sent),
             total(g_side[1].u_fabric.delivered), total(g_side[0].u_fabric.delivered),
             g_side[0].u_fabric.errors, g_side[1].u_fabric.errors);
    check(g_side[0].u_fabric.errors == 0 && g_side[1].u_fabric.errors == 0, "no flit lost, duplicated or reordered");
    check(total(g_side[0].u_fabric.sent) == total(g_side[1].u_fabric.delivered), "every flit arrived across");
    check(total(g_side[1].u_fabric.sent) == total(g_side[0].u_fabric.delivered), "every flit arrived back");
    read_top(0, 6, value[0]);
    read_top(1, 6, value[1]);
    check(value[0] == 32'd0 && value[1] == 32'd0, "FAB_OVERRUN reads 0");

    // March C- through the TAP with one memory fault, links held down meanwhile
    irl_mem_fault_pkg::enable = 1'b1;
    irl_mem_fault_pkg::target = 13;
    for (int i = 0; i < 6; i++) begin
      tap_step(1'b1, 1'b0, bit_out);
    end
    tap_step(1'b0, 1'b0, bit_out);
    tap_shift(1'b1, 4, 64'b1000, shifted);
    tap_shift(1'b0, 1, 64'b1, shifted);
    run_cycles(100);
    read_top(0, 3, value[0]);
    check(value[0][15:0] == 16'h0000, "links held in DOWN during BIST");
    tap_shift(1'b1, 4, 64'b1001, shifted);
    waited = 0;
    shifted = '0;
    while (!shifted[0] && waited < 50) begin
      tap_shift(1'b0, 34, 64'd0, shifted);
      waited++;
    end
    $display("[%0d] BIST_STATUS done %0d running %0d fail %08h", cycle, shifted[0], shifted[1], shifted[33:2]);
    check(shifted[0] && !shifted[1], "March C- finishes");
    check($countones(shifted[33:2]) == 1, "exactly the injected memory fails");
    irl_mem_fault_pkg::enable = 1'b0;
    tap_shift(1'b1, 4, 64'b0001, shifted);
    run_cycles(600);
    read_top(0, 3, value[0]);
    read_top(1, 3, value[1]);
    check(value[0][15:0] == 16'hAAAA && value[1][15:0] == 16'hAAAA, "links up again after BIST");
    for (int r = 0; r < ROWS; r++) begin
      g_side[0].u_fabric.gap_allowed[r] = 1'b1;
      g_side[1].u_fabric.gap_allowed[r] = 1'b1;
    end
    start_count[0] = total(g_side[1].u_fabric.delivered);
    all_rows(100);
    run_cycles(1000);
    check(total(g_side[1].u_fabric.delivered) - start_count[0] > 7 * 950, "traffic runs after BIST");

    if (failures == 0) begin
      $display("tb_edge PASS");
    end else begin
      $display("tb_edge FAIL (%0d checks)", failures);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("tb_edge FAIL (time-out)");
    $finish;
  end

endmodule
