// Ring master unit bench
module tb_ring_master;

  localparam int MAX_RESPONSE = 40;

  logic        ring_clk = 1'b0;
  logic        core_clk = 1'b0;
  bit          core_clock_run = 1'b1;
  logic        ring_rst_pin = 1'b0;
  logic        core_rst_pin = 1'b0;
  logic        ring_rst_n;
  logic        core_rst_n;

  logic        ring_req_valid = 1'b0;
  logic        ring_req_ready;
  logic        ring_req_write = 1'b0;
  logic [13:0] ring_req_addr = '0;
  logic [31:0] ring_req_wdata = '0;
  logic        ring_rsp_valid;
  logic [31:0] ring_rsp_rdata;
  logic        ring_rsp_error;
  logic [47:0] ring_out;
  logic [47:0] ring_in;
  logic [2:0]  cfg_skip;
  logic        cfg_skip_valid;
  logic        cfg_skip_load;
  logic [7:0]  cfg_dead;
  logic [7:0]  cfg_link_up;
  logic [15:0] sts_link_state = 16'h0000;
  logic        sts_retire_busy = 1'b0;
  logic        sts_skip_mismatch = 1'b0;
  logic [7:0]  sts_link_mismatch = 8'h00;
  logic [15:0] sts_lost_flits = 16'h0000;
  logic [15:0] sts_fab_overrun = 16'h0000;

  // A run with +wrong expects a wrong ID and must fail
  bit wrong = 1'b0;
  int errors = 0;
  int core_cycles = 0;
  bit counting = 1'b0;
  bit ring_broken = 1'b0;
  bit outstanding = 1'b0;

  logic [47:0] node_q [8];
  logic [31:0] node_regs [8][128];
  int          node_served [8];
  bit          node_refuse [8];

  int          longest_response = 0;
  time         accept_time = 0;
  time         ring_release_time = 0;
  time         skip_accept_time = 0;
  int          taken_count = 0;
  int          dropped_count = 0;
  int          aborted_count = 0;
  int          skip_loads = 0;
  logic [3:0]  last_skip_load = '0;
  int          link_up_pulses = 0;
  logic [7:0]  last_link_up = '0;

  // Clocks: 125 MHz ring, about 1.1 GHz core
  always #4ns ring_clk = !ring_clk;

  initial begin
    forever begin
      #454ps;
      if (core_clock_run) begin
        core_clk = !core_clk;
      end
    end
  end

  // Reset synchronisers as at the top
  irl_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_async(ring_rst_pin),
    .scan_mode(1'b0),
    .rst_n_sync(ring_rst_n)
  );

  irl_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_async(core_rst_pin),
    .scan_mode(1'b0),
    .rst_n_sync(core_rst_n)
  );

  irl_ring_master u_dut (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_rst_async_n(ring_rst_pin),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_req_valid(ring_req_valid),
    .ring_req_ready(ring_req_ready),
    .ring_req_write(ring_req_write),
    .ring_req_addr(ring_req_addr),
    .ring_req_wdata(ring_req_wdata),
    .ring_rsp_valid(ring_rsp_valid),
    .ring_rsp_rdata(ring_rsp_rdata),
    .ring_rsp_error(ring_rsp_error),
    .ring_out(ring_out),
    .ring_in(ring_in),
    .cfg_skip(cfg_skip),
    .cfg_skip_valid(cfg_skip_valid),
    .cfg_skip_load(cfg_skip_load),
    .cfg_dead(cfg_dead),
    .cfg_link_up(cfg_link_up),
    .sts_link_state(sts_link_state),
    .sts_retire_busy(sts_retire_busy),
    .sts_skip_mismatch(sts_skip_mismatch),
    .sts_link_mismatch(sts_link_mismatch),
    .sts_lost_flits(sts_lost_flits),
    .sts_fab_overrun(sts_fab_overrun)
  );

  // Decode the tile register map at 288 tracks: CTRL, STATUS, nine words of each map and 18 of deskew
  function automatic bit tile_word(input logic [9:0] word);
    return word <= 10'h001 || (word >= 10'h010 && word <= 10'h018) || (word >= 10'h020 && word <= 10'h028) ||
           (word >= 10'h030 && word <= 10'h038) || (word >= 10'h040 && word <= 10'h051);
  endfunction

  // Model eight ring nodes; a refusing node leaves its packets unserved
  always @(posedge ring_clk) begin
    logic [47:0] packet;
    for (int node = 0; node < 8; node++) begin
      packet = node == 0 ? ring_out : node_q[node - 1];
      if (!ring_rst_n || ring_broken) begin
        packet = '0;
      end else if (packet[47] && !packet[45]) begin
        if (packet[44:42] == 3'd0 && !node_refuse[node]) begin
          if (!tile_word(packet[41:32])) begin
            $display("ERROR: undecoded word %03h sent to tile %0d", packet[41:32], node);
            errors++;
          end
          if (packet[46]) begin
            node_regs[node][packet[38:32]] <= packet[31:0];
          end else begin
            packet[31:0] = node_regs[node][packet[38:32]];
          end
          packet[45] = 1'b1;
          node_served[node]++;
        end else begin
          packet[44:42] = packet[44:42] - 3'd1;
        end
      end
      node_q[node] <= packet;
    end
  end

  assign ring_in = node_q[7];

  // Count core cycles and run the status counters
  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
    if (counting) begin
      sts_lost_flits <= sts_lost_flits + 16'd1;
      sts_fab_overrun <= sts_fab_overrun + 16'd3;
    end
  end

  // Check the core-domain pulses; a pulse may still show in the first cycle of reset
  logic core_rst_n_before = 1'b0;
  always @(posedge core_clk) begin
    core_rst_n_before <= core_rst_n;
    if (!core_rst_n && !core_rst_n_before && (cfg_skip_load || cfg_link_up != 8'd0)) begin
      $display("ERROR: configuration pulse during core reset");
      errors++;
    end
    if (cfg_skip_load) begin
      skip_loads++;
      last_skip_load <= {cfg_skip_valid, cfg_skip};
    end
    if (cfg_link_up != 8'd0) begin
      link_up_pulses++;
      last_link_up <= cfg_link_up;
    end
  end

  logic skip_load_before = 1'b0;
  logic [7:0] link_up_before = 8'd0;
  always @(posedge core_clk) begin
    skip_load_before <= cfg_skip_load;
    link_up_before <= cfg_link_up;
    if (skip_load_before && cfg_skip_load) begin
      $display("ERROR: cfg_skip_load longer than one core cycle");
      errors++;
    end
    if (link_up_before != 8'd0 && cfg_link_up != 8'd0) begin
      $display("ERROR: cfg_link_up longer than one core cycle");
      errors++;
    end
  end

  // Check that no control output is unknown once each domain has been reset
  int ring_reset_cycles = 0;
  int core_reset_cycles = 0;
  always @(negedge ring_clk) begin
    if (ring_rst_n === 1'b0) begin
      ring_reset_cycles++;
    end
    if (ring_reset_cycles > 1 && (^{ring_req_ready, ring_rsp_valid, ring_rsp_error, ring_out[47]}) === 1'bx) begin
      $display("ERROR: unknown ring-domain output at %0t", $time);
      errors++;
    end
  end

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_reset_cycles++;
    end
    if (core_reset_cycles > 1 && (^{cfg_skip, cfg_skip_valid, cfg_skip_load, cfg_dead, cfg_link_up}) === 1'bx) begin
      $display("ERROR: unknown core-domain output at %0t", $time);
      errors++;
    end
  end

  // Check that the core configuration holds still over a window with the ring domain in reset
  bit          hold_watch = 1'b0;
  logic [11:0] hold_value = '0;
  int          hold_misses = 0;
  always @(negedge core_clk) begin
    if (hold_watch && ((^{cfg_skip, cfg_skip_valid, cfg_skip_load, cfg_dead, cfg_link_up}) === 1'bx ||
                       cfg_skip_load || cfg_link_up != 8'd0 || {cfg_skip_valid, cfg_skip, cfg_dead} != hold_value)) begin
      if (hold_misses == 0) begin
        $display("ERROR: core took a request at %0t: skip %b valid %b load %b dead %h link_up %h", $time,
                 cfg_skip, cfg_skip_valid, cfg_skip_load, cfg_dead, cfg_link_up);
      end
      hold_misses++;
    end
  end

  task automatic watch_start(input logic [11:0] value);
    hold_value = value;
    hold_misses = 0;
    hold_watch = 1'b1;
  endtask

  task automatic watch_stop();
    hold_watch = 1'b0;
    if (hold_misses != 0) begin
      fail($sformatf("core configuration unknown or changed in %0d core cycles before the first request", hold_misses));
    end
  endtask

  // Note when the ring domain leaves reset
  always @(posedge ring_rst_n) begin
    ring_release_time = $time;
  end

  // Check the host port on every falling edge
  always @(negedge ring_clk) begin
    if (!ring_rst_n && ring_req_ready) begin
      $display("ERROR: ring_req_ready is 1 during ring reset");
      errors++;
    end
    if (ring_rsp_valid && !outstanding) begin
      $display("ERROR: response with no request outstanding");
      errors++;
    end
  end

  task automatic fail(input string message);
    $display("ERROR: %s at %0t", message, $time);
    errors++;
  endtask

  // Run one host access; inputs change on the falling edge of ring_clk
  task automatic access(input bit write, input logic [13:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output bit aborted);
    int cycles;
    aborted = 1'b0;
    error = 1'b0;
    rdata = '0;
    ring_req_valid = 1'b1;
    ring_req_write = write;
    ring_req_addr = addr;
    ring_req_wdata = wdata;
    while (!ring_req_ready) begin
      @(negedge ring_clk);
    end
    outstanding = 1'b1;
    accept_time = $time;
    @(negedge ring_clk);
    ring_req_valid = 1'b0;
    cycles = 1;
    while (!ring_rsp_valid) begin
      if (!ring_rst_n) begin
        aborted = 1'b1;
        outstanding = 1'b0;
        return;
      end
      if (ring_req_ready) begin
        fail("ring_req_ready is 1 while a request is open");
      end
      if (cycles >= MAX_RESPONSE) begin
        fail($sformatf("no response within %0d ring cycles", MAX_RESPONSE));
        outstanding = 1'b0;
        return;
      end
      @(negedge ring_clk);
      cycles++;
    end
    if (ring_req_ready) begin
      fail("ring_req_ready is 1 in the response cycle");
    end
    if (cycles > longest_response) begin
      longest_response = cycles;
    end
    rdata = ring_rsp_rdata;
    error = ring_rsp_error;
    @(negedge ring_clk);
    outstanding = 1'b0;
    if (ring_rst_n && !ring_req_ready) begin
      fail("ring_req_ready not back in the cycle after the response");
    end
  endtask

  function automatic logic [13:0] address(input int target, input int word);
    return {4'(target), 10'(word)};
  endfunction

  task automatic write_ok(input int target, input int word, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    access(1'b1, address(target, word), data, rdata, error, aborted);
    if (aborted || error || rdata !== 32'd0) begin
      fail($sformatf("write %0d:%03h gave error %0b aborted %0b rdata %08h", target, word, error, aborted, rdata));
    end
  endtask

  task automatic read_expect(input int target, input int word, input logic [31:0] expected);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    access(1'b0, address(target, word), 32'd0, rdata, error, aborted);
    if (aborted || error !== 1'b0 || rdata !== expected) begin
      fail($sformatf("read %0d:%03h gave %08h error %0b aborted %0b, expected %08h", target, word, rdata, error, aborted, expected));
    end
  endtask

  task automatic expect_error(input bit write, input int target, input int word);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    access(write, address(target, word), 32'h5A5A_5A5A, rdata, error, aborted);
    if (aborted || error !== 1'b1 || rdata !== 32'd0) begin
      fail($sformatf("access %0d:%03h gave error %0b rdata %08h, expected an error", target, word, error, rdata));
    end
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_pin = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_pin = 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_pin = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_pin = 1'b1;
  endtask

  // Hold a write through the end of a ring reset; it must be accepted in the first cycle after
  task automatic held_write(input int word, input logic [31:0] data);
    ring_req_valid = 1'b1;
    ring_req_write = 1'b1;
    ring_req_addr = address(8, word);
    ring_req_wdata = data;
    while (ring_rst_n !== 1'b1) begin
      if (ring_req_ready === 1'b1) begin
        fail("ready during ring reset");
      end
      @(negedge ring_clk);
    end
    if (ring_req_ready !== 1'b1) begin
      fail("ready low in the first cycle after ring reset");
    end
    watch_stop();
    write_ok(8, word, data);
  endtask

  // Wait until both domains are out of reset and the crossings are idle
  task automatic settle();
    while (!ring_rst_n || !core_rst_n) begin
      @(negedge ring_clk);
    end
    repeat (4) @(negedge ring_clk);
  endtask

  // Read a counter snapshot and check that it is a value the counter held during the access
  task automatic read_counter(input int word, input int step);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    logic [15:0] low;
    logic [15:0] high;
    low = word == 5 ? sts_lost_flits : sts_fab_overrun;
    access(1'b0, address(8, word), 32'd0, rdata, error, aborted);
    high = word == 5 ? sts_lost_flits : sts_fab_overrun;
    if (error || aborted || rdata[31:16] != 16'd0 || 16'(rdata[15:0] - low) > 16'(high - low) || 16'(rdata[15:0] - low) % 16'(step) != 0) begin
      fail($sformatf("counter %0d read %08h outside %04h..%04h", word, rdata, low, high));
    end
  endtask

  logic [31:0] rdata;
  bit          error;
  bit          aborted;
  int          loads_before;
  int          pulses_before;
  logic [3:0]  skip_value;

  initial begin
    #200us;
    $display("ERROR: bench timed out");
    $fatal(1, "FAIL tb_ring_master");
  end

  initial begin
    for (int node = 0; node < 8; node++) begin
      for (int word = 0; word < 128; word++) begin
        node_regs[node][word] = 32'hDEAD_0000 | 32'(node * 256 + word);
      end
      node_served[node] = 0;
      node_refuse[node] = 1'b0;
    end

    // Release each reset after its minimum low time, so the core domain leaves reset before the ring
    // domain has cleared its request flags, and hold a SKIP write through the ring reset release
    $display("tb_ring_master: power-up with the core domain out of reset first");
    fork
      begin
        repeat (16) @(negedge core_clk);
        core_rst_pin = 1'b1;
      end
      begin
        repeat (8) @(negedge ring_clk);
        ring_rst_pin = 1'b1;
      end
      begin
        wait (core_rst_n === 1'b1);
        $display("tb_ring_master: core domain out of reset at %0t with ring_rst_n %b", $time, ring_rst_n);
        if (ring_rst_n !== 1'b0) begin
          fail("ring domain left reset before the core domain");
        end
        watch_start(12'h000);
        held_write(0, 32'h0000_000B);
      end
    join
    repeat (2) @(negedge ring_clk);
    if (skip_loads != 1 || last_skip_load != 4'hB || {cfg_skip_valid, cfg_skip} != 4'hB || cfg_dead != 8'd0 || link_up_pulses != 0) begin
      fail($sformatf("first SKIP write: %0d loads, cfg_skip %0d valid %0b dead %02h", skip_loads, cfg_skip, cfg_skip_valid, cfg_dead));
    end
    settle();

    // Reset the ring domain alone; the core keeps its configuration and takes only the held LINK_UP write
    $display("tb_ring_master: ring reset alone with a request held through its release");
    pulses_before = link_up_pulses;
    loads_before = skip_loads;
    watch_start({cfg_skip_valid, cfg_skip, cfg_dead});
    fork
      ring_reset(8);
      begin
        wait (ring_rst_n === 1'b0);
        @(negedge ring_clk);
        held_write(2, 32'h0000_00C3);
      end
    join
    repeat (2) @(negedge ring_clk);
    if (link_up_pulses != pulses_before + 1 || last_link_up != 8'hC3 || skip_loads != loads_before ||
        {cfg_skip_valid, cfg_skip} != 4'hB || cfg_dead != 8'd0) begin
      fail($sformatf("LINK_UP after ring reset: %0d pulses, last %02h, cfg_skip %0d valid %0b", link_up_pulses - pulses_before,
                     last_link_up, cfg_skip, cfg_skip_valid));
    end
    read_expect(8, 0, 32'h0);

    // Reset the core domain alone and write in the first ring cycle after
    $display("tb_ring_master: core reset alone with a request in the first cycle after it");
    pulses_before = link_up_pulses;
    core_reset(16);
    wait (core_rst_n === 1'b1);
    @(negedge ring_clk);
    write_ok(8, 2, 32'h0000_0042);
    repeat (2) @(negedge ring_clk);
    if (link_up_pulses != pulses_before + 1 || last_link_up != 8'h42 || {cfg_skip_valid, cfg_skip} != 4'h0 || cfg_dead != 8'd0) begin
      fail($sformatf("LINK_UP after core reset: %0d pulses, last %02h", link_up_pulses - pulses_before, last_link_up));
    end
    settle();

    $display("tb_ring_master: top registers");
    wrong = $test$plusargs("wrong");
    read_expect(8, 7, wrong ? 32'h1E1D_0011 : 32'h1E1D_0010);
    read_expect(8, 0, 32'h0);
    read_expect(8, 1, 32'h0);
    read_expect(8, 2, 32'h0);
    write_ok(8, 7, 32'hFFFF_FFFF);
    read_expect(8, 7, 32'h1E1D_0010);
    expect_error(1'b0, 8, 8);
    expect_error(1'b1, 8, 8);
    expect_error(1'b0, 8, 'h3FF);
    expect_error(1'b0, 8, 'h107);
    for (int target = 9; target < 16; target++) begin
      expect_error(1'b0, target, 0);
      expect_error(1'b1, target, 1);
    end

    $display("tb_ring_master: SKIP, DEAD and LINK_UP crossings");
    loads_before = skip_loads;
    write_ok(8, 0, 32'h0000_000D);
    repeat (2) @(negedge ring_clk);
    if (skip_loads != loads_before + 1 || last_skip_load != 4'hD || cfg_skip != 3'd5 || !cfg_skip_valid) begin
      fail($sformatf("SKIP write: %0d loads, cfg_skip %0d valid %0b", skip_loads - loads_before, cfg_skip, cfg_skip_valid));
    end
    read_expect(8, 0, 32'h0000_000D);
    loads_before = skip_loads;
    write_ok(8, 1, 32'hFFFF_FF81);
    repeat (2) @(negedge ring_clk);
    if (cfg_dead != 8'h81 || skip_loads != loads_before || cfg_skip != 3'd5) begin
      fail($sformatf("DEAD write: cfg_dead %02h, %0d skip loads", cfg_dead, skip_loads - loads_before));
    end
    read_expect(8, 1, 32'h0000_0081);
    pulses_before = link_up_pulses;
    write_ok(8, 2, 32'h0000_00A5);
    repeat (2) @(negedge ring_clk);
    if (link_up_pulses != pulses_before + 1 || last_link_up != 8'hA5) begin
      fail($sformatf("LINK_UP write: %0d pulses, last %02h", link_up_pulses - pulses_before, last_link_up));
    end
    read_expect(8, 2, 32'h0);
    if (cfg_dead != 8'h81 || cfg_skip != 3'd5) begin
      fail("LINK_UP write changed other configuration");
    end

    $display("tb_ring_master: status reads");
    sts_link_state = 16'h9A61;
    sts_retire_busy = 1'b1;
    sts_skip_mismatch = 1'b0;
    sts_link_mismatch = 8'h3C;
    repeat (3) @(negedge ring_clk);
    read_expect(8, 3, 32'h0000_9A61);
    read_expect(8, 4, 32'h0000_3C01);
    sts_retire_busy = 1'b0;
    sts_skip_mismatch = 1'b1;
    sts_link_mismatch = 8'hC2;
    repeat (3) @(negedge ring_clk);
    read_expect(8, 4, 32'h0000_C202);
    write_ok(8, 4, 32'h0);
    counting = 1'b1;
    for (int i = 0; i < 6; i++) begin
      read_counter(5, 1);
      read_counter(6, 3);
    end
    counting = 1'b0;
    repeat (2) @(negedge ring_clk);
    read_expect(8, 5, {16'd0, sts_lost_flits});
    read_expect(8, 6, {16'd0, sts_fab_overrun});

    $display("tb_ring_master: tile accesses through the ring");
    for (int target = 0; target < 8; target++) begin
      write_ok(target, 'h010 + target, 32'hC0DE_0000 | 32'(target));
    end
    for (int target = 0; target < 8; target++) begin
      if (node_regs[target][7'h10 + 7'(target)] != (32'hC0DE_0000 | 32'(target))) begin
        fail($sformatf("write for tile %0d landed elsewhere", target));
      end
      read_expect(target, 'h010 + target, 32'hC0DE_0000 | 32'(target));
      read_expect(target, 'h041 + target, 32'hDEAD_0000 | 32'(target * 256 + 'h41 + target));
    end
    for (int node = 0; node < 8; node++) begin
      if (node_served[node] != 3) begin
        fail($sformatf("node %0d served %0d packets, expected 3", node, node_served[node]));
      end
    end

    $display("tb_ring_master: tile map edges");
    read_expect(1, 'h001, 32'hDEAD_0101);
    read_expect(2, 'h018, 32'hDEAD_0218);
    read_expect(3, 'h028, 32'hDEAD_0328);
    read_expect(4, 'h038, 32'hDEAD_0438);
    read_expect(5, 'h051, 32'hDEAD_0551);
    expect_error(1'b0, 0, 'h002);
    expect_error(1'b1, 1, 'h00F);
    expect_error(1'b0, 2, 'h019);
    expect_error(1'b0, 3, 'h029);
    expect_error(1'b1, 4, 'h039);
    expect_error(1'b0, 5, 'h052);
    expect_error(1'b0, 6, 'h060);
    expect_error(1'b1, 7, 'h3FF);

    $display("tb_ring_master: packet back unserved");
    node_refuse[3] = 1'b1;
    expect_error(1'b0, 3, 'h020);
    expect_error(1'b1, 3, 'h021);
    node_refuse[3] = 1'b0;
    read_expect(3, 'h020, 32'hDEAD_0320);

    $display("tb_ring_master: broken ring times out");
    ring_broken = 1'b1;
    expect_error(1'b0, 2, 1);
    expect_error(1'b1, 5, 1);
    ring_broken = 1'b0;
    read_expect(2, 1, 32'hDEAD_0201);

    $display("tb_ring_master: core clock stopped");
    core_clock_run = 1'b0;
    read_expect(8, 7, 32'h1E1D_0010);
    expect_error(1'b0, 8, 3);
    loads_before = skip_loads;
    expect_error(1'b1, 8, 0);
    expect_error(1'b1, 8, 1);
    read_expect(8, 1, 32'h0000_0081);
    core_clock_run = 1'b1;
    repeat (6) @(negedge ring_clk);
    if (skip_loads != loads_before + 1) begin
      fail("pending SKIP write not taken once the core clock ran again");
    end
    read_expect(8, 5, {16'd0, sts_lost_flits});
    write_ok(8, 1, 32'h0000_0044);
    repeat (2) @(negedge ring_clk);
    if (cfg_dead != 8'h44) begin
      fail("DEAD write after the clock restart not taken");
    end

    // Sweep a minimum-length core reset over every core cycle of a SKIP write
    $display("tb_ring_master: core reset across a SKIP crossing");
    taken_count = 0;
    dropped_count = 0;
    for (int delay = -30; delay < 48; delay++) begin
      skip_value = 4'(8 + (delay + 32) % 8);
      loads_before = skip_loads;
      fork
        begin
          if (delay < 0) begin
            repeat (-delay) @(posedge core_clk);
            @(negedge ring_clk);
          end
          access(1'b1, address(8, 0), 32'(skip_value), rdata, error, aborted);
        end
        begin
          while (delay >= 0 && !outstanding) @(negedge ring_clk);
          repeat (delay < 0 ? 0 : delay) @(posedge core_clk);
          core_reset(16);
        end
      join
      if (error || aborted) begin
        fail($sformatf("delay %0d: SKIP write error %0b aborted %0b", delay, error, aborted));
      end
      settle();
      if (skip_loads > loads_before + 1 || (skip_loads == loads_before + 1 && last_skip_load != skip_value)) begin
        fail($sformatf("delay %0d: %0d loads, last %h", delay, skip_loads - loads_before, last_skip_load));
      end
      if ({cfg_skip_valid, cfg_skip} != 4'h0 && {cfg_skip_valid, cfg_skip} != skip_value) begin
        fail($sformatf("delay %0d: half-taken skip %h", delay, {cfg_skip_valid, cfg_skip}));
      end
      if ({cfg_skip_valid, cfg_skip} == skip_value) begin
        taken_count++;
      end else if (skip_loads == loads_before) begin
        dropped_count++;
      end
      write_ok(8, 0, 32'(skip_value ^ 4'h7));
      repeat (2) @(negedge ring_clk);
      if ({cfg_skip_valid, cfg_skip} != (skip_value ^ 4'h7)) begin
        fail($sformatf("delay %0d: crossing stuck after core reset", delay));
      end
    end

    $display("tb_ring_master: %0d writes kept, %0d dropped in reset, %0d cleared by it", taken_count, dropped_count, 78 - taken_count - dropped_count);
    if (taken_count == 0 || dropped_count == 0 || taken_count + dropped_count == 78) begin
      fail("core reset sweep missed an outcome");
    end

    // Sweep a minimum-length core reset over a LINK_UP write and a status read
    $display("tb_ring_master: core reset across LINK_UP and status reads");
    for (int delay = 0; delay < 48; delay += 3) begin
      pulses_before = link_up_pulses;
      fork
        access(1'b1, address(8, 2), 32'h0000_0018, rdata, error, aborted);
        begin
          while (!outstanding) @(negedge ring_clk);
          repeat (delay) @(posedge core_clk);
          core_reset(16);
        end
      join
      settle();
      if (error || aborted || link_up_pulses > pulses_before + 1 || (link_up_pulses == pulses_before + 1 && last_link_up != 8'h18)) begin
        fail($sformatf("delay %0d: LINK_UP gave %0d pulses", delay, link_up_pulses - pulses_before));
      end
      fork
        access(1'b0, address(8, 3), 32'd0, rdata, error, aborted);
        begin
          while (!outstanding) @(negedge ring_clk);
          repeat (delay) @(posedge core_clk);
          core_reset(16);
        end
      join
      settle();
      if (error || aborted || rdata != 32'h0000_9A61) begin
        fail($sformatf("delay %0d: LINK_STATE read %08h error %0b", delay, rdata, error));
      end
    end

    // Sweep a minimum-length ring reset over a SKIP write, with the next write in the first cycle after reset
    $display("tb_ring_master: ring reset across a SKIP crossing");
    taken_count = 0;
    dropped_count = 0;
    for (int delay = -30; delay < 40; delay++) begin
      skip_value = 4'(8 + (delay + 32) % 8);
      write_ok(8, 0, 32'h0);
      loads_before = skip_loads;
      pulses_before = link_up_pulses;
      fork
        begin
          if (delay < 0) begin
            repeat (-delay) @(posedge core_clk);
            @(negedge ring_clk);
          end
          access(1'b1, address(8, 0), 32'(skip_value), rdata, error, aborted);
        end
        begin
          while (delay >= 0 && !outstanding) @(negedge ring_clk);
          repeat (delay < 0 ? 0 : delay) @(posedge core_clk);
          ring_reset(8);
        end
      join
      if (!aborted && error) begin
        fail($sformatf("delay %0d: SKIP write answered with an error", delay));
      end
      skip_accept_time = accept_time;
      while (!ring_rst_n) @(negedge ring_clk);
      write_ok(8, 1, 32'(delay + 32));
      repeat (6) @(negedge ring_clk);
      if (skip_loads > loads_before + 1 || (skip_loads == loads_before + 1 && last_skip_load != skip_value)) begin
        fail($sformatf("delay %0d: %0d loads after ring reset, last %h", delay, skip_loads - loads_before, last_skip_load));
      end
      if (!aborted && skip_loads != loads_before + 1) begin
        fail($sformatf("delay %0d: answered SKIP write not taken", delay));
      end
      if (!aborted) begin
        taken_count++;
      end else if (skip_loads == loads_before) begin
        dropped_count++;
      end else begin
        aborted_count++;
      end
      if (link_up_pulses != pulses_before || cfg_dead != 8'(delay + 32)) begin
        fail($sformatf("delay %0d: wrong crossing after ring reset", delay));
      end
      read_expect(8, 0, !aborted && skip_accept_time > ring_release_time ? 32'(skip_value) : 32'h0);
      read_expect(8, 1, 32'(delay + 32));
    end

    $display("tb_ring_master: %0d writes answered, %0d aborted and dropped, %0d aborted and taken", taken_count, dropped_count, aborted_count);
    if (taken_count == 0 || dropped_count == 0 || aborted_count == 0) begin
      fail("ring reset sweep missed an outcome");
    end

    $display("tb_ring_master: ring reset across tile and status accesses");
    counting = 1'b1;
    for (int delay = 0; delay < 12; delay++) begin
      fork
        access(delay[0], address(delay % 8, 'h024), 32'h7777_0000 | 32'(delay), rdata, error, aborted);
        begin
          while (!outstanding) @(negedge ring_clk);
          repeat (delay) @(negedge ring_clk);
          ring_reset(8);
        end
      join
      while (!ring_rst_n) @(negedge ring_clk);
      read_counter(5, 1);
      read_expect(delay % 8, 'h032, 32'hDEAD_0032 | 32'((delay % 8) * 256));
      fork
        access(1'b0, address(8, 6), 32'd0, rdata, error, aborted);
        begin
          while (!outstanding) @(negedge ring_clk);
          repeat (delay) @(posedge core_clk);
          ring_reset(8);
        end
      join
      while (!ring_rst_n) @(negedge ring_clk);
      read_counter(6, 3);
    end
    counting = 1'b0;

    // Reset both domains together from random points of random traffic
    $display("tb_ring_master: both resets from random traffic");
    for (int trial = 0; trial < 20; trial++) begin
      int kind;
      kind = $urandom_range(0, 3);
      fork
        begin
          if (kind == 0) access(1'b1, address(8, 0), 32'h0000_000B, rdata, error, aborted);
          if (kind == 1) access(1'b1, address(8, 2), 32'h0000_0081, rdata, error, aborted);
          if (kind == 2) access(1'b0, address(8, 6), 32'd0, rdata, error, aborted);
          if (kind == 3) access(1'b0, address($urandom_range(0, 7), 'h049), 32'd0, rdata, error, aborted);
        end
        begin
          repeat ($urandom_range(0, 130)) @(posedge core_clk);
          fork
            ring_reset(8);
            core_reset(16);
          join
        end
      join
      settle();
      if (({cfg_skip_valid, cfg_skip} != 4'h0 && {cfg_skip_valid, cfg_skip} != 4'hB) || cfg_dead != 8'd0) begin
        fail($sformatf("trial %0d: core configuration neither cleared nor the written value", trial));
      end
      read_expect(8, 0, 32'h0);
      write_ok(8, 0, 32'h0000_000E);
      repeat (2) @(negedge ring_clk);
      if ({cfg_skip_valid, cfg_skip} != 4'hE) begin
        fail($sformatf("trial %0d: SKIP write after both resets not taken", trial));
      end
      read_expect(3, 'h049, 32'hDEAD_0349);
    end

    $display("tb_ring_master: longest response %0d ring cycles", longest_response);
    if (errors != 0) begin
      $fatal(1, "FAIL tb_ring_master: %0d errors", errors);
    end
    $display("PASS tb_ring_master");
    $finish;
  end

endmodule
