// March C- memory BIST
module irl_mbist (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        bist_select_tck,
  input  logic        bist_start_tck,
  output logic        bist_active,
  output logic        mem_select,
  output logic        mem_we,
  output logic        mem_re,
  output logic [5:0]  mem_addr,
  output logic        mem_data,
  output logic        mem_check,
  output logic        mem_clear,
  input  logic [31:0] mem_fail,
  output logic        bist_done,
  output logic        bist_running,
  output logic [31:0] bist_fail
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       select_sync;
  logic       select_active;
  logic       start_sync;
  logic       start_seen;
  logic       start;
  logic       sweeping;
  logic [2:0] element;
  logic [5:0] address;
  logic       second_op;
  logic [1:0] drain_count;
  logic       draining;
  logic       element_down;
  logic       element_reads;
  logic       element_writes;
  logic       read_value;
  logic       write_value;
  logic       write_op;
  logic       last_op;
  logic       last_address;
  logic [5:0] first_address;

  // Synchronise the TAP controls
  irl_sync u_select_sync (
    .clk(core_clk),
    .async_in(bist_select_tck),
    .sync_out(select_sync)
  );

  irl_sync u_start_sync (
    .clk(core_clk),
    .async_in(bist_start_tck),
    .sync_out(start_sync)
  );

  assign select_active = core_rst_n & select_sync;

  always_ff @(posedge core_clk) begin
    start_seen <= start_sync;
    bist_active <= select_active;
  end

  assign start = bist_active & (start_sync ^ start_seen);

  // Decode the March C- element: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), down (r0)
  assign element_down = element >= 3'd3;
  assign element_reads = element != 3'd0;
  assign element_writes = element != LAST_ELEMENT;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign write_op = !element_reads || second_op;
  assign last_address = element_down ? address == 6'd0 : address == 6'd63;
  assign last_op = last_address && (write_op || !element_writes);
  assign first_address = element >= 3'd2 ? 6'd63 : 6'd0;

  // Step through the elements, one access a cycle.
  // Drain for three cycles after the last read leaves the engine, because the read passes the
  // broadcast copy beside the memories before the wrapper compares it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !bist_active) begin
      sweeping <= 1'b0;
      draining <= 1'b0;
      bist_done <= 1'b0;
      element <= 3'd0;
      address <= 6'd0;
      second_op <= 1'b0;
      drain_count <= 2'd0;
    end else if (start) begin
      sweeping <= 1'b1;
      draining <= 1'b0;
      bist_done <= 1'b0;
      element <= 3'd0;
      address <= 6'd0;
      second_op <= 1'b0;
    end else if (sweeping) begin
      if (last_op && element == LAST_ELEMENT) begin
        sweeping <= 1'b0;
        draining <= 1'b1;
        drain_count <= 2'd3;
      end else if (last_op) begin
        element <= element + 3'd1;
        address <= first_address;
        second_op <= 1'b0;
      end else if (element_reads && element_writes && !second_op) begin
        second_op <= 1'b1;
      end else begin
        address <= element_down ? address - 6'd1 : address + 6'd1;
        second_op <= 1'b0;
      end
    end else if (draining) begin
      if (drain_count == 2'd0) begin
        draining <= 1'b0;
        bist_done <= 1'b1;
      end else begin
        drain_count <= drain_count - 2'd1;
      end
    end
  end

  // Register the broadcast to the memories, dropping it in the same cycle as bist_active. The
  // memories are taken from their links only from a start to the last compare.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mem_select <= 1'b0;
      mem_we <= 1'b0;
      mem_re <= 1'b0;
      mem_check <= 1'b0;
      mem_clear <= 1'b1;
    end else begin
      mem_select <= select_active && (start || sweeping || draining);
      mem_we <= select_active && sweeping && !start && write_op;
      mem_re <= select_active && sweeping && !start && !write_op;
      mem_check <= select_active && sweeping && !start && !write_op;
      mem_clear <= start;
    end
  end

  always_ff @(posedge core_clk) begin
    mem_addr <= address;
    mem_data <= write_op ? write_value : read_value;
  end

  // Take the memories' fail bits once the last compare is in
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || start) begin
      bist_fail <= '0;
    end else if (draining && drain_count == 2'd0) begin
      bist_fail <= mem_fail;
    end
  end

  // Register the running flag, since it crosses into the TCK domain
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bist_running <= 1'b0;
    end else begin
      bist_running <= sweeping | draining;
    end
  end

endmodule
