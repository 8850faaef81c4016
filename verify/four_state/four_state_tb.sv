// =============================================================================
// four_state_tb.sv: unknown inputs before reset, known controls after
// =============================================================================

`timescale 1ns/1ps

// -----------------------------------------------------------------------------
// Output watch
// -----------------------------------------------------------------------------

// Samples one output on each falling clock edge. Before the reset it counts
// the cycles in which the output is unknown, and inside its window, while
// its qualifier is high, the samples that hold an X or a Z bit.
module known_watch #(
  parameter NAME  = "",
  parameter WIDTH = 1
) (
  input  logic             clk,
  input  logic             pre_reset,
  input  logic             active,
  input  logic             qualifier,
  input  logic [WIDTH-1:0] value
);

  integer early   = 0;
  integer cycle   = 0;
  integer samples = 0;
  integer unknown = 0;

  always @(negedge clk) begin
    if (pre_reset === 1'b1 && ^value === 1'bx)
      early = early + 1;
    if (active === 1'b1) begin
      cycle = cycle + 1;
      if (qualifier !== 1'b0) begin
        samples = samples + 1;
        if (^value === 1'bx) begin
          unknown = unknown + 1;
          if (unknown <= 3)
            $display("FOUR STATE X %0s = %b at %0.3f ns, cycle %0d after reset",
                     NAME, value, $realtime, cycle);
        end
      end
    end
  end

endmodule

`ifdef FOUR_STATE_TOP

`ifndef FOUR_STATE_CHAINS
`define FOUR_STATE_CHAINS 31
`endif

// -----------------------------------------------------------------------------
// Top level
// -----------------------------------------------------------------------------

module four_state_tb;

  localparam real CLK_PERIOD   = 7.142;
  localparam real HCLK_PERIOD  = 20.0;
  localparam real CLOCK_START  = 20.0;
  localparam real UNKNOWN_NS   = 120.0;
  localparam real RST_MIN_NS   = 100.0;
  localparam int  HRESET_MIN   = 16;
  localparam int  CLK_CYCLES   = 600;
  localparam int  HCLK_CYCLES  = 200;
  localparam real LIMIT_NS     = 20000.0;

  // every input starts unknown
  logic        clk           = 1'bx;
  logic        rst_n         = 1'bx;
  logic        clu_valid     = 1'bx;
  logic [63:0] clu_data      = 'x;
  logic        clu_last      = 1'bx;
  logic        trk_ready     = 1'bx;
  logic        ahb_hclk      = 1'bx;
  logic        ahb_hresetn   = 1'bx;
  logic        ahb_hsel      = 1'bx;
  logic [15:0] ahb_haddr     = 'x;
  logic [1:0]  ahb_htrans    = 'x;
  logic        ahb_hwrite    = 1'bx;
  logic [2:0]  ahb_hsize     = 'x;
  logic [31:0] ahb_hwdata    = 'x;
  logic        ahb_hready    = 1'bx;
  logic        scan_en       = 1'bx;
  logic        scan_mode     = 1'bx;
  logic [`FOUR_STATE_CHAINS-1:0] scan_in = 'x;

  wire         clu_ready;
  wire         trk_valid;
  wire  [63:0] trk_data;
  wire         trk_last;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire  [`FOUR_STATE_CHAINS-1:0] scan_out;

  cleat_tf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clu_valid     (clu_valid),
    .clu_ready     (clu_ready),
    .clu_data      (clu_data),
    .clu_last      (clu_last),
    .trk_valid     (trk_valid),
    .trk_ready     (trk_ready),
    .trk_data      (trk_data),
    .trk_last      (trk_last),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks

  initial begin
    #(CLOCK_START);
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(CLOCK_START);
    ahb_hclk = 1'b0;
    forever #(HCLK_PERIOD / 2) ahb_hclk = ~ahb_hclk;
  end

  // Watches

  logic pre_reset      = 1'b1;
  logic compute_window = 1'b0;
  logic fabric_window  = 1'b0;

  known_watch #("clu_ready")         u_clu_ready  (clk,      pre_reset, compute_window, 1'b1,      clu_ready);
  known_watch #("trk_valid")         u_trk_valid  (clk,      pre_reset, compute_window, 1'b1,      trk_valid);
  known_watch #("trk_last")          u_trk_last   (clk,      pre_reset, compute_window, 1'b1,      trk_last);
  known_watch #("ahb_hreadyout")     u_hreadyout  (ahb_hclk, pre_reset, fabric_window,  1'b1,      ahb_hreadyout);
  known_watch #("ahb_hresp")         u_hresp      (ahb_hclk, pre_reset, fabric_window,  1'b1,      ahb_hresp);
  known_watch #("trk_data", 64)      u_trk_data   (clk,      pre_reset, compute_window, trk_valid, trk_data);
  known_watch #("scan_out", `FOUR_STATE_CHAINS) u_scan_out   (clk,      pre_reset, compute_window, 1'b1,      scan_out);

  integer failures = 0;

  task automatic report(input string kind, input string name, input integer early, input integer samples,
                        input integer unknown, input integer wanted);
    $display("%-8s %-14s unknown in %4d cycles before reset, %4d of %4d samples after",
             kind, name, early, unknown, samples);
    if (kind != "free" && (unknown != 0 || samples < wanted))
      failures = failures + 1;
  endtask

  // Sequence

  initial begin
    #(CLOCK_START + UNKNOWN_NS);

    // both resets at once, mission mode, streams and bus idle
    @(negedge clk);
    pre_reset   = 1'b0;
    rst_n       = 1'b0;
    ahb_hresetn = 1'b0;
    scan_mode   = 1'b0;
    scan_en     = 1'b0;
    clu_valid   = 1'b0;
    trk_ready   = 1'b1;
    ahb_hsel    = 1'b0;
    ahb_htrans  = 2'b00;
    ahb_hready  = 1'b1;
    $display("resets asserted at %0.3f ns", $realtime);

    fork
      begin
        #(RST_MIN_NS);
        rst_n = 1'b1;
        $display("rst_n released at %0.3f ns", $realtime);
        compute_window = 1'b1;
        repeat (CLK_CYCLES) @(negedge clk);
        compute_window = 1'b0;
      end
      begin
        repeat (HRESET_MIN) @(negedge ahb_hclk);
        ahb_hresetn = 1'b1;
        $display("ahb_hresetn released at %0.3f ns", $realtime);
        fabric_window = 1'b1;
        repeat (HCLK_CYCLES) @(negedge ahb_hclk);
        fabric_window = 1'b0;
      end
    join

    report("control", "clu_ready", u_clu_ready.early, u_clu_ready.samples, u_clu_ready.unknown, CLK_CYCLES);
    report("control", "trk_valid", u_trk_valid.early, u_trk_valid.samples, u_trk_valid.unknown, CLK_CYCLES);
    report("control", "trk_last", u_trk_last.early, u_trk_last.samples, u_trk_last.unknown, CLK_CYCLES);
    report("control", "ahb_hreadyout", u_hreadyout.early, u_hreadyout.samples, u_hreadyout.unknown, HCLK_CYCLES);
    report("control", "ahb_hresp", u_hresp.early, u_hresp.samples, u_hresp.unknown, HCLK_CYCLES);
    report("data", "trk_data", u_trk_data.early, u_trk_data.samples, u_trk_data.unknown, 0);
    report("free", "scan_out", u_scan_out.early, u_scan_out.samples, u_scan_out.unknown, 0);
    if (failures == 0) begin
      $display("FOUR STATE PASS top");
      $finish;
    end
    $display("FOUR STATE FAIL top: %0d outputs unknown after reset", failures);
    $fatal(1);
  end

  initial begin
    #(LIMIT_NS);
    $display("FOUR STATE FAIL top: time-out at %0.0f ns", $realtime);
    $fatal(1);
  end

endmodule

`else

// -----------------------------------------------------------------------------
// Tile
// -----------------------------------------------------------------------------

module four_state_tb;

  localparam real CLK_PERIOD   = 7.142;
  localparam real CLOCK_START  = 20.0;
  localparam real UNKNOWN_NS   = 120.0;
  localparam real RST_MIN_NS   = 100.0;
  localparam int  CLK_CYCLES   = 600;
  localparam real LIMIT_NS     = 20000.0;

  // every input starts unknown
  logic         clk           = 1'bx;
  logic         rst_n         = 1'bx;
  logic [1:0]   hit_valid     = 'x;
  logic [63:0]  hit_data      = 'x;
  logic         hit_last      = 1'bx;
  logic         trk_ready     = 1'bx;
  logic         cst_valid     = 1'bx;
  logic [127:0] cst_data      = 'x;
  logic [3:0]   cfg_layer_min = 'x;
  logic [31:0]  cfg_chi2_cut  = 'x;
  logic [1:0]   cfg_sector    = 'x;
  logic         scan_en       = 1'bx;
  logic         scan_mode     = 1'bx;
  logic [6:0]   scan_in       = 'x;

  wire          hit_room;
  wire          trk_valid;
  wire  [63:0]  trk_data;
  wire          trk_last;
  wire          cst_req;
  wire  [7:0]   cst_addr;
  wire          sts_ready;
  wire          sts_idle;
  wire  [6:0]   scan_out;

  cleat_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hit_valid     (hit_valid),
    .hit_data      (hit_data),
    .hit_last      (hit_last),
    .hit_room      (hit_room),
    .trk_valid     (trk_valid),
    .trk_ready     (trk_ready),
    .trk_data      (trk_data),
    .trk_last      (trk_last),
    .cst_req       (cst_req),
    .cst_addr      (cst_addr),
    .cst_valid     (cst_valid),
    .cst_data      (cst_data),
    .cfg_layer_min (cfg_layer_min),
    .cfg_chi2_cut  (cfg_chi2_cut),
    .cfg_sector    (cfg_sector),
    .sts_ready     (sts_ready),
    .sts_idle      (sts_idle),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clock

  initial begin
    #(CLOCK_START);
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // Watches

  logic pre_reset = 1'b1;
  logic window = 1'b0;

  known_watch #("hit_room")     u_hit_room  (clk, pre_reset, window, 1'b1,      hit_room);
  known_watch #("trk_valid")    u_trk_valid (clk, pre_reset, window, 1'b1,      trk_valid);
  known_watch #("trk_last")     u_trk_last  (clk, pre_reset, window, 1'b1,      trk_last);
  known_watch #("cst_req")      u_cst_req   (clk, pre_reset, window, 1'b1,      cst_req);
  known_watch #("sts_ready")    u_sts_ready (clk, pre_reset, window, 1'b1,      sts_ready);
  known_watch #("sts_idle")     u_sts_idle  (clk, pre_reset, window, 1'b1,      sts_idle);
  known_watch #("trk_data", 64) u_trk_data  (clk, pre_reset, window, trk_valid, trk_data);
  known_watch #("cst_addr", 8)  u_cst_addr  (clk, pre_reset, window, cst_req,   cst_addr);
  known_watch #("scan_out", 7)  u_scan_out  (clk, pre_reset, window, 1'b1,      scan_out);

  integer failures = 0;

  task automatic report(input string kind, input string name, input integer early, input integer samples,
                        input integer unknown, input integer wanted);
    $display("%-8s %-14s unknown in %4d cycles before reset, %4d of %4d samples after",
             kind, name, early, unknown, samples);
    if (kind != "free" && (unknown != 0 || samples < wanted))
      failures = failures + 1;
  endtask

  // Sequence

  initial begin
    #(CLOCK_START + UNKNOWN_NS);

    // reset, mission mode, links idle, settings at their reset values
    @(negedge clk);
    pre_reset     = 1'b0;
    rst_n         = 1'b0;
    scan_mode     = 1'b0;
    scan_en       = 1'b0;
    hit_valid     = 2'b00;
    hit_last      = 1'b0;
    trk_ready     = 1'b1;
    cst_valid     = 1'b0;
    cfg_layer_min = 4'd7;
    cfg_chi2_cut  = 32'hFFFF_FFFF;
    cfg_sector    = 2'd0;
    $display("rst_n asserted at %0.3f ns", $realtime);

    #(RST_MIN_NS);
    rst_n = 1'b1;
    $display("rst_n released at %0.3f ns", $realtime);
    window = 1'b1;
    repeat (CLK_CYCLES) @(negedge clk);
    window = 1'b0;

    report("control", "hit_room", u_hit_room.early, u_hit_room.samples, u_hit_room.unknown, CLK_CYCLES);
    report("control", "trk_valid", u_trk_valid.early, u_trk_valid.samples, u_trk_valid.unknown, CLK_CYCLES);
    report("control", "trk_last", u_trk_last.early, u_trk_last.samples, u_trk_last.unknown, CLK_CYCLES);
    report("control", "cst_req", u_cst_req.early, u_cst_req.samples, u_cst_req.unknown, CLK_CYCLES);
    report("control", "sts_ready", u_sts_ready.early, u_sts_ready.samples, u_sts_ready.unknown, CLK_CYCLES);
    report("control", "sts_idle", u_sts_idle.early, u_sts_idle.samples, u_sts_idle.unknown, CLK_CYCLES);
    report("data", "trk_data", u_trk_data.early, u_trk_data.samples, u_trk_data.unknown, 0);
    report("data", "cst_addr", u_cst_addr.early, u_cst_addr.samples, u_cst_addr.unknown, 0);
    report("free", "scan_out", u_scan_out.early, u_scan_out.samples, u_scan_out.unknown, 0);
    if (failures == 0) begin
      $display("FOUR STATE PASS tile");
      $finish;
    end
    $display("FOUR STATE FAIL tile: %0d outputs unknown after reset", failures);
    $fatal(1);
  end

  initial begin
    #(LIMIT_NS);
    $display("FOUR STATE FAIL tile: time-out at %0.0f ns", $realtime);
    $fatal(1);
  end

endmodule

`endif
