// Shift network round trip through select derivation
module tb_shift;

  import irl_pkg::*;

  localparam int SPARES = 16;
  localparam int TRACKS = FRAME_W + SPARES;
  localparam int FRAMES = 4;

  logic clk = 1'b0;
  logic load;
  logic start;
  logic step;
  logic identity;
  logic [8:0] track;
  logic [TRACKS-1:0] map;
  logic [TRACKS-1:0] tx_held;
  logic [TRACKS-1:0] rx_held;
  logic [4:0] tx_dead_count;
  logic [4:0] rx_dead_count;
  logic tx_carry;
  logic rx_carry;
  logic [TRACKS-1:0] carry;
  logic [FRAME_W-1:0] frame_in;
  logic [TRACKS-1:0] tracks_out;
  logic [TRACKS-1:0] tracks_in;
  logic [FRAME_W-1:0] frame_out;

  int errors = 0;
  int checks = 0;

  always #5 clk = ~clk;

  irl_select_derive #(.TRACKS(TRACKS), .FRAME(FRAME_W)) u_tx_derive (
    .clk(clk), .scan_en(1'b0), .load(load), .start(start), .step(step), .identity(identity),
    .track(track), .map(map), .held(tx_held), .dead_count(tx_dead_count), .carry(tx_carry)
  );

  irl_select_derive #(.TRACKS(TRACKS), .FRAME(FRAME_W)) u_rx_derive (
    .clk(clk), .scan_en(1'b0), .load(load), .start(start), .step(step), .identity(identity),
    .track(track), .map(map), .held(rx_held), .dead_count(rx_dead_count), .carry(rx_carry)
  );

  irl_tx_shift #(.SPARES(SPARES)) u_tx_shift (
    .clk(clk), .scan_en(1'b0), .frame(frame_in), .select_shift(step), .select_write(tx_carry),
    .dead_count(tx_dead_count), .tracks(tracks_out)
  );

  irl_rx_unshift #(.SPARES(SPARES)) u_rx_unshift (
    .clk(clk), .scan_en(1'b0), .tracks(tracks_in), .select_shift(step), .select_write(rx_carry),
    .dead_count(rx_dead_count), .frame(frame_out)
  );

  irl_select_bank #(.WIDTH(TRACKS), .LOW(0), .WINDOW(1)) u_carry (
    .clk(clk), .scan_en(1'b0), .shift(step), .write(tx_carry), .lag(5'd0), .value(1'b1), .select(carry)
  );

  function automatic logic [TRACKS-1:0] tx_select(input int level);
    case (level)
      0: return u_tx_shift.g_level[0].select;
      1: return u_tx_shift.g_level[1].select;
      2: return u_tx_shift.g_level[2].select;
      3: return u_tx_shift.g_level[3].select;
      default: return u_tx_shift.g_level[4].select;
    endcase
  endfunction

  function automatic logic [TRACKS-1:0] rx_select(input int level);
    case (level)
      0: return u_rx_unshift.g_level[0].select;
      1: return u_rx_unshift.g_level[1].select;
      2: return u_rx_unshift.g_level[2].select;
      3: return u_rx_unshift.g_level[3].select;
      default: return u_rx_unshift.g_level[4].select;
    endcase
  endfunction

  task automatic expect_equal(input logic [TRACKS-1:0] seen, input logic [TRACKS-1:0] wanted, input string what);
    checks++;
    if (seen !== wanted) begin
      errors++;
      $display("tb_shift: FAIL %s\n  seen   %h\n  wanted %h", what, seen, wanted);
    end
  endtask

  // Walk a map one track a cycle, as the tile does after APPLY
  task automatic derive(input logic [TRACKS-1:0] dead, input logic walk_identity);
    @(negedge clk);
    map = dead;
    identity = walk_identity;
    load = 1'b1;
    start = 1'b1;
    @(negedge clk);
    load = 1'b0;
    start = 1'b0;
    for (int t = 0; t < TRACKS; t++) begin
      step = 1'b1;
      track = 9'(t);
      @(negedge clk);
    end
    step = 1'b0;
    identity = 1'b0;
  endtask

  initial begin
    int file;
    int cases;
    int status;
    logic [TRACKS-1:0] dead;
    logic [TRACKS-1:0] used;
    logic [TRACKS-1:0] selects [10];
    logic [FRAME_W-1:0] frame;
    logic [TRACKS-1:0] driven;
    logic [TRACKS-1:0] fill;
    string path;

    load = 1'b0;
    start = 1'b0;
    step = 1'b0;
    identity = 1'b0;
    track = '0;
    map = '0;
    frame_in = '0;
    tracks_in = '0;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "tb_shift: no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "tb_shift: cannot open %s", path);
    end

    // Identity walk ignores the map
    derive({TRACKS{1'b1}}, 1'b1);
    for (int level = 0; level < 5; level++) begin
      expect_equal(tx_select(level), '0, $sformatf("identity tx select level %0d", level));
      expect_equal(rx_select(level), '0, $sformatf("identity rx select level %0d", level));
    end
    expect_equal(carry, TRACKS'({FRAME_W{1'b1}}), "identity carrying tracks");
    $display("tb_shift: identity walk checked");

    status = $fscanf(file, "%h\n", cases);
    if (status != 1) begin
      $fatal(1, "tb_shift: bad vector header");
    end
    for (int c = 0; c < cases; c++) begin
      status = $fscanf(file, "%h\n", dead);
      status += $fscanf(file, "%h\n", used);
      for (int s = 0; s < 10; s++) begin
        status += $fscanf(file, "%h\n", selects[s]);
      end
      if (status != 12) begin
        $fatal(1, "tb_shift: short vector file at map %0d", c);
      end

      derive(dead, 1'b0);
      expect_equal(carry, used, $sformatf("map %0d carrying tracks", c));
      for (int level = 0; level < 5; level++) begin
        expect_equal(tx_select(level), selects[level], $sformatf("map %0d tx select level %0d", c, level));
        expect_equal(rx_select(level), selects[5+level], $sformatf("map %0d rx select level %0d", c, level));
      end

      // Frames out through the transmit network and back, with noise on unused tracks
      for (int f = 0; f < FRAMES; f++) begin
        status = $fscanf(file, "%h\n", frame);
        status += $fscanf(file, "%h\n", driven);
        status += $fscanf(file, "%h\n", fill);
        if (status != 3) begin
          $fatal(1, "tb_shift: short vector file at frame %0d of map %0d", f, c);
        end
        frame_in = frame;
        @(negedge clk);
        expect_equal(tracks_out & used, driven, $sformatf("map %0d frame %0d tracks", c, f));
        tracks_in = (tracks_out & used) | (fill & ~used);
        @(negedge clk);
        expect_equal(TRACKS'(frame_out), TRACKS'(frame), $sformatf("map %0d frame %0d round trip", c, f));
      end
      $display("tb_shift: map %0d with %0d dead tracks passed", c, $countones(dead));
    end
    $fclose(file);

    if (errors == 0 && checks > 0) begin
      $display("tb_shift: PASS (%0d checks)", checks);
    end else begin
      $fatal(1, "tb_shift: FAIL (%0d of %0d checks)", errors, checks);
    end
    $finish;
  end

endmodule
