// =============================================================================
// cleat_tf_tb.sv: self-checking top-level testbench
// =============================================================================

`timescale 1ns/1ps

module cleat_tf_tb;

  import cleat_pkg::*;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int          MEM_DEPTH       = 32768;
  localparam int          RESULT_DEPTH    = 8192;
  localparam int          QUARTERS        = 16384;
  localparam int          SPARE_WORD      = 243;
  localparam int          SPARE_WORDS     = 4;
  localparam int          RATE_LIMIT      = 112;
  localparam real         HCLK_PERIOD     = 20.0;
  localparam real         RST_MIN_NS      = 100.0;
  localparam int          RST_MIN_CYCLES  = 14;
  localparam int          HRESET_MIN      = 16;
  localparam int          STORE_EVENT     = 1;
  localparam int          STORE_STEPS     = 24;
  localparam int          STORE_STRIDE    = 3;
  localparam real         STALL_LIMIT_NS  = 60000.0;
  localparam real         RUN_LIMIT_NS    = 2.0e6;

  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_STATUS     = 16'h0004;
  localparam logic [15:0] ADDR_SCRATCH    = 16'h0008;
  localparam logic [15:0] ADDR_LAYER_MIN  = 16'h1000;
  localparam logic [15:0] ADDR_CHI2_CUT   = 16'h1004;
  localparam logic [15:0] ADDR_EVENTS     = 16'h1010;
  localparam logic [15:0] ADDR_TILES      = 16'h1028;
  localparam logic [15:0] ADDR_CONST      = 16'h4000;

  localparam logic [31:0] ID_VALUE        = 32'hC1EA0100;
  localparam logic [31:0] LAYER_MIN_RESET = 32'h0000_0007;
  localparam logic [31:0] CHI2_CUT_RESET  = 32'hFFFF_FFFF;

  localparam logic [1:0]  HTRANS_IDLE     = 2'b00;
  localparam logic [1:0]  HTRANS_BUSY     = 2'b01;
  localparam logic [1:0]  HTRANS_NONSEQ   = 2'b10;
  localparam logic [2:0]  HSIZE_WORD      = 3'd2;

  localparam int          EXPECT_OKAY     = 0;
  localparam int          EXPECT_ERROR    = 1;
  localparam int          EXPECT_ANY      = 2;
  localparam int          RESP_OKAY       = 0;
  localparam int          RESP_ERROR      = 1;
  localparam int          RESP_NONE       = 2;

  localparam int          SINK_OFF        = 0;
  localparam int          SINK_CHECK      = 1;
  localparam int          SINK_DISCARD    = 2;

  localparam int          LIST_ALL        = 0;
  localparam int          LIST_SETTINGS   = 1;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        clu_valid;
  logic        clu_ready;
  logic [63:0] clu_data;
  logic        clu_last;
  logic        trk_valid;
  logic        trk_ready;
  logic [63:0] trk_data;
  logic        trk_last;
  logic        ahb_hclk;
  logic        ahb_hresetn = 1'b1;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        scan_en;
  logic        scan_mode;
  logic [cleat_pkg::SCAN_CHAINS-1:0] scan_in;
  logic [cleat_pkg::SCAN_CHAINS-1:0] scan_out;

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

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  string   test           = "workload";
  string   case_root      = "tests/cases";
  int      seed           = 1;
  real     clk_period     = 7.142;
  real     hclk_phase     = 0.0;
  int      fail_count     = 0;
  realtime last_progress  = 0.0;
  bit      outputs_judged = 1'b0;
  longint  clk_cycle      = 0;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 7.142;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The fabric clock phase follows the seed so that runs see different
  // alignments of the two asynchronous clocks.
  initial begin
    int phase_seed;
    ahb_hclk = 1'b0;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    hclk_phase = real'((phase_seed * 7919) % 20000) / 1000.0;
    #(hclk_phase);
    forever #(HCLK_PERIOD / 2.0) ahb_hclk = ~ahb_hclk;
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  function automatic void check_fail(input string message);
    fail_count++;
    $display("[%0.0f ns] CHECK FAILED: %s", $realtime, message);
    if (fail_count >= 12) begin
      $display("[%0.0f ns] too many failures, run stopped", $realtime);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic fatal(input string message);
    fail_count++;
    $display("[%0.0f ns] CHECK FAILED: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  bit assertions_on = 1'b0;

  task automatic end_run();
    if (!assertions_on) check_fail("bench: the RTL's assertions were never switched on");
    if (fail_count == 0) $display("BENCH PASS");
    else begin
      $display("%0d checks failed", fail_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if ($realtime - last_progress > STALL_LIMIT_NS)
      fatal($sformatf("watchdog: no stream beat or AHB response for %0.0f ns",
                      STALL_LIMIT_NS));
  end

  initial begin
    #(RUN_LIMIT_NS);
    fatal($sformatf("watchdog: run longer than %0.0f ns", RUN_LIMIT_NS));
  end

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [51:0] ahb_list     [MEM_DEPTH];
  logic [64:0] cluster_list [MEM_DEPTH];
  logic [64:0] expect_list  [MEM_DEPTH];
  logic [51:0] regs_list    [MEM_DEPTH];
  int          ahb_count     = 0;
  int          cluster_count = 0;
  int          expect_count  = 0;
  int          regs_count    = -1;
  int          expect_tracks [4096];
  int          expect_events = 0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int entry_count(input string path, input logic [64:0] head);
    if (head > 65'(MEM_DEPTH - 1)) begin
      check_fail($sformatf("%s: %0d entries do not fit the bench's %0d", path, head,
                           MEM_DEPTH - 1));
      return 0;
    end
    return int'(head);
  endfunction

  task automatic load_case(input string name);
    string directory;
    string path;
    directory = {case_root, "/", name, "/"};

    path = {directory, "ahb.hex"};
    if (!file_exists(path)) fatal($sformatf("missing vector file %s", path));
    $readmemh(path, ahb_list);
    ahb_count = entry_count(path, 65'(ahb_list[0]));

    path = {directory, "clusters.hex"};
    if (!file_exists(path)) fatal($sformatf("missing vector file %s", path));
    $readmemh(path, cluster_list);
    cluster_count = entry_count(path, cluster_list[0]);

    path = {directory, "expect.hex"};
    if (!file_exists(path)) fatal($sformatf("missing vector file %s", path));
    $readmemh(path, expect_list);
    expect_count = entry_count(path, expect_list[0]);

    path = {directory, "expect_regs.hex"};
    regs_count = -1;
    if (file_exists(path)) begin
      $readmemh(path, regs_list);
      regs_count = entry_count(path, 65'(regs_list[0]));
    end

    expect_events = 0;
    for (int index = 1; index <= expect_count; index++)
      if (expect_list[index][64] && expect_events < 4096) begin
        expect_tracks[expect_events] = int'(expect_list[index - 1][15:0]);
        expect_events++;
      end

    $display("case %s: %0d AHB transfers, %0d cluster beats, %0d track beats, %0d register reads",
             name, ahb_count, cluster_count, expect_count, regs_count < 0 ? 0 : regs_count);
  endtask

  function automatic int first_last_beat();
    for (int index = 0; index < cluster_count; index++)
      if (cluster_list[1 + index][64]) return index;
    return cluster_count;
  endfunction

  // ---------------------------------------------------------------------------
  // Constant mirror
  // ---------------------------------------------------------------------------

  // Quarters whose last write may or may not have landed hold both values
  // until a read-back resolves them.
  logic [31:0] constant_value [QUARTERS];
  logic [31:0] constant_other [QUARTERS];
  bit          constant_known [QUARTERS];
  bit          constant_either[QUARTERS];
  int          known_list     [$];

  function automatic logic [15:0] constant_address(input int tile, input int word,
                                                   input int sram, input int half);
    return 16'(32'h4000 + tile * 32'h1000 + word * 32'h10 + sram * 8 + half * 4);
  endfunction

  function automatic int quarter_of(input logic [15:0] address);
    return int'(address - ADDR_CONST) >> 2;
  endfunction

  function automatic bit is_constant(input logic [15:0] address);
    return address >= ADDR_CONST && address < 16'h8000 && address[1:0] == 2'b00;
  endfunction

  function automatic void mirror_write(input logic [15:0] address, input logic [31:0] data);
    int quarter;
    quarter = quarter_of(address);
    if (!constant_known[quarter]) known_list.push_back(quarter);
    constant_known[quarter]  = 1'b1;
    constant_either[quarter] = 1'b0;
    constant_value[quarter]  = data;
  endfunction

  function automatic void mirror_maybe(input logic [15:0] address, input logic [31:0] data);
    int quarter;
    quarter = quarter_of(address);
    constant_either[quarter] = 1'b1;
    constant_other[quarter]  = data;
  endfunction

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------

  typedef struct packed {
    int          id;
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [1:0]  expect_resp;
    logic        check_data;
    logic [31:0] rdata_expected;
    logic [7:0]  min_waits;
    logic [7:0]  max_waits;
  } transfer_t;

  transfer_t   ahb_queue [$];
  transfer_t   address_slot;
  transfer_t   data_slot;
  bit          address_busy    = 1'b0;
  bit          data_busy       = 1'b0;
  int          data_waits      = 0;
  bit          seen_ready      = 1'b1;
  bit          seen_resp       = 1'b0;
  bit          wait_resp       = 1'b0;
  logic [31:0] seen_rdata      = '0;
  logic [31:0] wait_rdata      = '0;
  int          fabric_hold     = 0;
  int          fabric_request  = 0;
  logic        fabric_kick     = 1'b0;
  int          reset_at_wait   = -1;
  int          reset_target    = -1;
  int          release_first   = -1;
  int          ahb_next_id     = 0;
  int          ahb_started     = 0;
  int          ahb_finished    = 0;
  int          result_resp  [RESULT_DEPTH];
  logic [31:0] result_rdata [RESULT_DEPTH];
  int          result_waits [RESULT_DEPTH];

  function automatic string transfer_name(input transfer_t transfer);
    string kind;
    if (transfer.write) kind = "write";
    else kind = "read";
    return $sformatf("%s 0x%04h", kind, transfer.addr);
  endfunction

  function automatic void drive_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize  = HSIZE_WORD;
  endfunction

  function automatic void drive_address(input transfer_t transfer);
    ahb_hsel   = transfer.sel;
    ahb_htrans = transfer.trans;
    ahb_hwrite = transfer.write;
    ahb_hsize  = transfer.size;
    ahb_haddr  = transfer.addr;
  endfunction

  function automatic void abandon_slot(input transfer_t transfer);
    result_resp[transfer.id % RESULT_DEPTH]  = RESP_NONE;
    result_rdata[transfer.id % RESULT_DEPTH] = '0;
    result_waits[transfer.id % RESULT_DEPTH] = data_waits;
    ahb_finished++;
  endfunction

  // Transfers on the bus get no response from a fabric reset. Queued ones
  // stay queued and start right after the release.
  function automatic void abandon_transfers();
    if (data_busy) abandon_slot(data_slot);
    if (address_busy) begin
      ahb_started++;
      abandon_slot(address_slot);
    end
    data_busy    = 1'b0;
    address_busy = 1'b0;
    drive_idle();
  endfunction

  function automatic void finish_transfer();
    int    resp;
    int    slot;
    string name;
    resp = seen_resp ? RESP_ERROR : RESP_OKAY;
    slot = data_slot.id % RESULT_DEPTH;
    name = transfer_name(data_slot);
    result_resp[slot]  = resp;
    result_rdata[slot] = seen_rdata;
    result_waits[slot] = data_waits;
    ahb_finished++;
    last_progress = $realtime;

    if (resp == RESP_ERROR && (data_waits == 0 || !wait_resp))
      check_fail($sformatf("AHB %s: ERROR response without its first cycle", name));
    if (resp == RESP_OKAY && wait_resp)
      check_fail($sformatf("AHB %s: HRESP high in a wait state of an OKAY response", name));
    if (resp == RESP_ERROR && (wait_rdata !== '0 || seen_rdata !== '0))
      check_fail($sformatf("AHB %s: ERROR response with HRDATA 0x%08h, 0x%08h, expected zeros",
                           name, wait_rdata, seen_rdata));
    if (data_slot.expect_resp == EXPECT_OKAY && resp != RESP_OKAY)
      check_fail($sformatf("AHB %s: expected OKAY, actual ERROR", name));
    if (data_slot.expect_resp == EXPECT_ERROR && resp != RESP_ERROR)
      check_fail($sformatf("AHB %s: expected ERROR, actual OKAY", name));
    if (data_slot.check_data && !data_slot.write && resp == RESP_OKAY
        && seen_rdata !== data_slot.rdata_expected)
      check_fail($sformatf("AHB %s: expected 0x%08h, actual 0x%08h", name,
                           data_slot.rdata_expected, seen_rdata));
    if (data_waits < int'(data_slot.min_waits) || data_waits > int'(data_slot.max_waits))
      check_fail($sformatf("AHB %s: %0d wait states, expected %0d to %0d", name, data_waits,
                           data_slot.min_waits, data_slot.max_waits));
  endfunction

  // Everything is driven and sampled on the falling edge. A value sampled
  // here is what the slave presents at the next rising edge, so the response
  // of the data phase that ended at the last rising edge was sampled one
  // falling edge earlier.
  // fabric_kick asserts a requested reset at once, between falling edges. A
  // kick while ahb_hclk is high holds the reset one falling edge longer, so
  // that it still spans the requested number of rising edges.
  always @(negedge ahb_hclk or posedge fabric_kick) begin : ahb_master
    if (fabric_hold > 0) begin
      fabric_hold--;
      if (fabric_hold == 0) ahb_hresetn = 1'b1;
    end
    if (fabric_request > 0) begin
      ahb_hresetn    = 1'b0;
      fabric_hold    = fabric_request + (ahb_hclk === 1'b1 ? 1 : 0);
      fabric_request = 0;
    end

    if (!ahb_hresetn) begin
      abandon_transfers();
      seen_ready = 1'b1;
      seen_resp  = 1'b0;
    end else begin
      if (seen_ready) begin
        if (data_busy) finish_transfer();
        data_slot  = address_slot;
        data_busy  = address_busy;
        data_waits = 0;
        wait_resp  = 1'b0;
        if (data_busy) begin
          ahb_started++;
          ahb_hwdata = data_slot.write ? data_slot.wdata : $urandom;
        end
        if (ahb_queue.size() != 0) begin
          address_slot = ahb_queue.pop_front();
          address_busy = 1'b1;
          drive_address(address_slot);
          if (release_first == -2) release_first = address_slot.id;
        end else begin
          address_busy = 1'b0;
          drive_idle();
        end
      end else if (data_busy) begin
        data_waits++;
        wait_resp  = seen_resp;
        wait_rdata = seen_rdata;
      end else if (outputs_judged) begin
        check_fail("AHB: HREADYOUT low in the data phase of an idle cycle");
      end
      if (release_first == -2) release_first = -1;

      if (data_busy && data_slot.id == reset_target && data_waits == reset_at_wait) begin
        ahb_hresetn   = 1'b0;
        fabric_hold   = HRESET_MIN;
        reset_target  = -1;
        reset_at_wait = -1;
        abandon_transfers();
        seen_ready = 1'b1;
        seen_resp  = 1'b0;
      end else begin
        seen_ready = ahb_hreadyout;
        seen_resp  = ahb_hresp;
        seen_rdata = ahb_hrdata;
      end
    end
  end

  task automatic ahb_issue(input logic sel, input logic [1:0] trans, input logic write,
                           input logic [2:0] size, input logic [15:0] address,
                           input logic [31:0] wdata, input int expect_resp,
                           input logic check_data, input logic [31:0] expected,
                           input int min_waits, input int max_waits, output int id);
    transfer_t transfer;
    transfer.id             = ahb_next_id;
    transfer.sel            = sel;
    transfer.trans          = trans;
    transfer.write          = write;
    transfer.size           = size;
    transfer.addr           = address;
    transfer.wdata          = wdata;
    transfer.expect_resp    = 2'(expect_resp);
    transfer.check_data     = check_data;
    transfer.rdata_expected = expected;
    transfer.min_waits      = 8'(min_waits);
    transfer.max_waits      = 8'(max_waits);
    ahb_queue.push_back(transfer);
    id = ahb_next_id;
    ahb_next_id++;
  endtask

  // The deadline moves on with every answered transfer, so long lists
  // queued back to back can wait for their last entry.
  task automatic ahb_wait(input int id);
    realtime deadline;
    int      finished;
    deadline = $realtime + 4000.0;
    finished = ahb_finished;
    while (ahb_finished <= id) begin
      @(negedge ahb_hclk);
      if (ahb_finished != finished) begin
        finished = ahb_finished;
        deadline = $realtime + 4000.0;
      end
      if ($realtime > deadline)
        fatal($sformatf("AHB transfer %0d: no response within 4 us", id));
    end
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data,
                           input int expect_resp = EXPECT_OKAY, input int min_waits = 0,
                           input int max_waits = 255);
    int id;
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, address, data, expect_resp, 1'b0, '0,
              min_waits, max_waits, id);
    ahb_wait(id);
    if (is_constant(address) && result_resp[id % RESULT_DEPTH] == RESP_OKAY)
      mirror_write(address, data);
  endtask

  task automatic ahb_check(input logic [15:0] address, input logic [31:0] expected,
                           input int expect_resp = EXPECT_OKAY, input int min_waits = 0,
                           input int max_waits = 255);
    int id;
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, address, '0, expect_resp, 1'b1, expected,
              min_waits, max_waits, id);
    ahb_wait(id);
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data,
                          output int resp);
    int id;
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, address, '0, EXPECT_ANY, 1'b0, '0, 0,
              255, id);
    ahb_wait(id);
    data = result_rdata[id % RESULT_DEPTH];
    resp = result_resp[id % RESULT_DEPTH];
  endtask

  // ---------------------------------------------------------------------------
  // Cluster source
  // ---------------------------------------------------------------------------

  int source_next  = 0;
  int source_limit = 0;
  int source_gap   = 0;
  int source_pause = 0;
  bit source_long  = 1'b0;
  bit source_run   = 1'b0;
  bit source_moved = 1'b0;
  int source_event = 0;

  // clu_ready per event, the first beat of an event aside, since the slot
  // after a clu_last beat is low by design
  bit ready_watch    = 1'b0;
  bit ready_was_low  = 1'b0;
  int ready_low_run  = 0;
  int ready_low   [64];
  int ready_rises [64];

  function automatic bit first_of_event(input int index);
    return index == 0 || cluster_list[index][64];
  endfunction

  always @(negedge clk) begin : cluster_source
    if (source_moved) begin
      if (cluster_list[1 + source_next][64]) source_event++;
      source_next++;
      clu_valid     = 1'b0;
      last_progress = $realtime;
    end
    source_moved = 1'b0;
    if (!source_run) clu_valid = 1'b0;

    if (source_pause > 0) source_pause--;
    else if (source_long && $urandom_range(599) == 0) source_pause = $urandom_range(200, 40);

    if (!clu_valid && source_run && source_next < source_limit && source_pause == 0
        && (source_gap == 0 || $urandom_range(99) >= source_gap)) begin
      clu_valid = 1'b1;
      {clu_last, clu_data} = cluster_list[1 + source_next];
    end

    // idle data is noise, so the feeder must look at clu_valid alone
    if (!clu_valid) begin
      clu_data = {$urandom, $urandom};
      clu_last = 1'($urandom);
    end
    source_moved = clu_valid && clu_ready;

    if (clu_valid && !clu_ready) ready_low_run++;
    else ready_low_run = 0;
    if (ready_watch && clu_valid && source_event < 64 && !first_of_event(source_next)) begin
      if (!clu_ready) ready_low[source_event]++;
      else if (ready_was_low) ready_rises[source_event]++;
    end
    ready_was_low = clu_valid && !clu_ready;
  end

  // ---------------------------------------------------------------------------
  // Track sink
  // ---------------------------------------------------------------------------

  int          sink_next     = 0;
  int          sink_end      = 0;
  int          sink_mode     = SINK_OFF;
  int          sink_stall    = 0;
  int          sink_drop     = 20;
  int          sink_hold     = 0;
  bit          sink_hold_odd = 1'b0;
  bit          sink_stalled  = 1'b0;
  bit          sink_rst_seen = 1'b0;
  logic [64:0] sink_held     = '0;
  longint      trailer_cycle [4096];
  int          trailer_count = 0;

  function automatic string choose(input bit condition, input string yes, input string no);
    if (condition) return yes;
    return no;
  endfunction

  function automatic string beat_text(input logic [64:0] beat);
    return $sformatf("%0d_%016h", beat[64], beat[63:0]);
  endfunction

  // Record order at the port
  int          record_phase   = 0;
  int          record_event   = 0;
  int          record_sector  = 0;
  int          record_road    = -1;
  int          record_tracks  = 0;
  int          record_trailers = 0;
  logic [63:0] record_first   = '0;

  function automatic void structure_restart();
    record_phase    = 0;
    record_event    = 0;
    record_sector   = 0;
    record_road     = -1;
    record_tracks   = 0;
    record_trailers = 0;
  endfunction

  function automatic void check_structure(input logic [64:0] beat);
    logic [1:0]  kind;
    int          number;
    int          sector;
    int          road;
    string       place;
    kind   = beat[63:62];
    number = int'(beat[51:40]);
    sector = int'(beat[59:58]);
    road   = int'(beat[57:56]);
    place  = $sformatf("event %0d, record beat %0d", record_event, sink_next);

    if (record_phase == 0) begin
      if (beat[64])
        check_fail($sformatf("%s: trk_last on the first beat of a record", place));
      record_first = beat[63:0];
      record_phase = 1;
      return;
    end
    record_phase = 0;

    if (kind == 2'b01 && !beat[64]) begin
      if (number != record_event)
        check_fail($sformatf("%s: track of event %0d before the trailer of event %0d", place, number,
                             record_event));
      if (beat[61:60] != 2'b00)
        check_fail($sformatf("%s: track with bits 61:60 set", place));
      if (sector < record_sector || (sector == record_sector && road <= record_road))
        check_fail($sformatf("%s: track of sector %0d road %0d after sector %0d road %0d", place,
                             sector, road, record_sector, record_road));
      record_sector = sector;
      record_road   = road;
      record_tracks++;
    end else if (kind == 2'b10 && beat[64]) begin
      if (number != record_event)
        check_fail($sformatf("%s: trailer of event %0d, expected %0d", place, number, record_event));
      if (beat[39:0] != '0 || beat[61:52] != '0)
        check_fail($sformatf("%s: trailer with reserved bits set, %016h", place, beat[63:0]));
      if (int'(record_first[15:0]) != record_tracks)
        check_fail($sformatf("%s: trailer counts %0d tracks, %0d were sent", place,
                             record_first[15:0], record_tracks));
      if (sink_mode == SINK_CHECK && record_trailers < expect_events
          && record_tracks != expect_tracks[record_trailers])
        check_fail($sformatf("%s: %0d tracks before the trailer, the model expects %0d", place,
                             record_tracks, expect_tracks[record_trailers]));
      record_event  = (record_event + 1) % 4096;
      record_sector = 0;
      record_road   = -1;
      record_tracks = 0;
      record_trailers++;
    end else begin
      check_fail($sformatf("%s: second beat with type %b and trk_last %b", place, kind, beat[64]));
    end
  endfunction

  always @(negedge clk) begin : track_sink
    logic [64:0] beat;
    bit          ready;
    beat = {trk_last, trk_data};

    if (sink_stalled && rst_n && sink_rst_seen && outputs_judged
        && (trk_valid !== 1'b1 || beat !== sink_held))
      check_fail($sformatf("track beat %0d: trk_valid or trk_data changed while stalled (held %s, now valid %b %s)",
                           sink_next, beat_text(sink_held), trk_valid, beat_text(beat)));

    ready = 1'b1;
    if (sink_hold > 0) begin
      ready = 1'b0;
      sink_hold--;
    end else if (sink_stall >= 1 && $urandom_range(99) < sink_drop) begin
      ready = 1'b0;
    end
    if (sink_stall >= 2 && sink_hold == 0 && $urandom_range(999) == 0)
      sink_hold = $urandom_range(600, 150);
    if (sink_hold_odd && sink_next[0]) ready = 1'b0;
    trk_ready = ready;

    if (!rst_n) structure_restart();

    // Beats taken while rst_n is low, before the reset has passed the
    // synchronizer, belong to a record that the sink discards.
    if (trk_valid === 1'b1 && trk_ready && outputs_judged) begin
      last_progress = $realtime;
      if (sink_mode != SINK_OFF && rst_n === 1'b1) check_structure(beat);
      if (sink_mode == SINK_CHECK) begin
        if (sink_next >= sink_end)
          check_fail($sformatf("track beat %0d: no beat expected after %0d, actual %s",
                               sink_next, sink_end, beat_text(beat)));
        else if (beat !== expect_list[1 + sink_next])
          check_fail($sformatf("track beat %0d: expected %s, actual %s", sink_next,
                               beat_text(expect_list[1 + sink_next]), beat_text(beat)));
        if (trk_last && trailer_count < 4096) begin
          trailer_cycle[trailer_count] = clk_cycle;
          trailer_count++;
        end
        sink_next++;
      end else if (sink_mode == SINK_OFF) begin
        check_fail($sformatf("track stream: beat %s while no beat was expected", beat_text(beat)));
      end
    end

    sink_stalled  = trk_valid === 1'b1 && !trk_ready;
    sink_held     = beat;
    sink_rst_seen = rst_n;
  end

  // ---------------------------------------------------------------------------
  // Compute reset monitor
  // ---------------------------------------------------------------------------

  // The assertion passes a two-stage synchronizer, so the streams are judged
  // from the fourth cycle of rst_n low.
  int reset_cycles = 0;
  bit reset_flagged = 1'b0;

  always @(negedge clk) begin : reset_monitor
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles >= 4) begin
        outputs_judged = 1'b1;
        if ((clu_ready !== 1'b0 || trk_valid !== 1'b0) && !reset_flagged) begin
          check_fail($sformatf("compute reset: clu_ready %b, trk_valid %b, both must be low",
                               clu_ready, trk_valid));
          reset_flagged = 1'b1;
        end
      end
    end else begin
      reset_cycles  = 0;
      reset_flagged = 1'b0;
    end
  end

  // Rising edges of each clock seen with its reset low
  int compute_low_edges = 0;
  int fabric_low_edges  = 0;
  int compute_length    = 0;
  int fabric_length     = 0;

  always @(posedge clk) if (rst_n === 1'b0) compute_low_edges++;
  always @(posedge ahb_hclk) if (ahb_hresetn === 1'b0) fabric_low_edges++;

  always @(posedge rst_n) begin
    compute_length    = compute_low_edges;
    compute_low_edges = 0;
  end

  always @(posedge ahb_hresetn) begin
    fabric_length    = fabric_low_edges;
    fabric_low_edges = 0;
  end

  // The wait lets the edge counts of a release in this time step settle.
  task automatic check_lengths(input string place);
    #0.001;
    if (compute_length != RST_MIN_CYCLES || fabric_length != HRESET_MIN)
      check_fail($sformatf("%s: rst_n low for %0d compute cycles and ahb_hresetn for %0d fabric cycles, minimums %0d and %0d",
                           place, compute_length, fabric_length, RST_MIN_CYCLES, HRESET_MIN));
  endtask

  // ---------------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------------

  realtime compute_release = 0.0;

  task automatic compute_reset(input real length_ns);
    @(posedge clk);
    #1 rst_n = 1'b0;
    #(length_ns) rst_n = 1'b1;
    compute_release = $realtime;
  endtask

  // STATUS bit 0 rises at most four fabric cycles after the compute domain
  // leaves reset. The bound adds five compute cycles for the top and tile
  // synchronizers and one fabric cycle for the registered read.
  task automatic wait_ready(input realtime release_time, input bit check_bound);
    logic [31:0] data;
    int          resp;
    realtime     start;
    realtime     bound;
    bound = release_time + 5.0 * clk_period + 5.0 * HCLK_PERIOD;
    for (int poll = 0; poll < 80; poll++) begin
      start = $realtime;
      ahb_read(ADDR_STATUS, data, resp);
      if (resp != RESP_OKAY) check_fail("STATUS read: expected OKAY, actual ERROR");
      if (data[31:1] != 0) check_fail($sformatf("STATUS read 0x%08h, reserved bits set", data));
      if (data[0]) return;
      if (check_bound && start > bound) begin
        check_fail($sformatf("STATUS bit 0 still 0 at %0.0f ns after the compute reset release",
                             start - release_time));
        return;
      end
    end
    fatal("STATUS bit 0 never rose after reset");
  endtask

  // The RTL's own assertions judge state that a reset has set. From a random
  // or all-ones start, as in the simulation of netlists, the state before the
  // first compute reset is arbitrary, so the assertions are off from time 0
  // until the compute reset has passed the synchronizers (four cycles after
  // rst_n falls). The bench's own checks are not assertions and stay on.
  task automatic checks_after_reset();
    fork
      begin
        repeat (4) @(posedge clk);
        $asserton;
        assertions_on = 1'b1;
      end
    join_none
  endtask

  // The fabric reset falls before the first rising edge of ahb_hclk, so that
  // no fabric register is judged from its random start. The compute reset
  // falls only after the reset synchronizers have filled with ones. A
  // two-state simulator applies an asynchronous clear only on a falling edge,
  // and a synchronizer that starts at 0 gives none, so registers behind a
  // closed clock gate would keep their start values.
  task automatic power_on();
    fabric_request = 24;
    #0.001 fabric_kick = 1'b1;
    repeat (8) @(posedge clk);
    rst_n          = 1'b0;
    checks_after_reset();
    repeat (60) @(posedge clk);
    wait (ahb_hresetn === 1'b1);
    @(posedge clk);
    #1 rst_n = 1'b1;
    compute_release = $realtime;
    wait_ready(compute_release, 1'b1);
  endtask

  task automatic issue_entry(input logic [51:0] entry, output int id);
    logic [3:0]  op;
    logic [15:0] address;
    logic [31:0] data;
    op      = entry[51:48];
    address = entry[47:32];
    data    = entry[31:0];
    case (op)
      4'd0: ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, address, data, EXPECT_OKAY, 1'b0,
                      '0, 0, 255, id);
      4'd1: ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, address, '0, EXPECT_OKAY, 1'b1,
                      data, 0, 255, id);
      4'd2: ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, address, '0, EXPECT_ERROR, 1'b0,
                      '0, 0, 255, id);
      4'd3: ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, address, data, EXPECT_ERROR, 1'b0,
                      '0, 0, 255, id);
      default: fatal($sformatf("AHB list entry with unknown op %0d", op));
    endcase
    if (op == 4'd0 && is_constant(address)) mirror_write(address, data);
  endtask

  // Transfers of a list go out back to back.
  task automatic run_ahb_list(input int filter);
    int          id;
    logic [15:0] address;
    id = -1;
    for (int index = 1; index <= ahb_count; index++) begin
      address = ahb_list[index][47:32];
      if (filter == LIST_SETTINGS && !(address >= 16'h1000 && address < ADDR_CONST)) continue;
      issue_entry(ahb_list[index], id);
    end
    if (id >= 0) ahb_wait(id);
  endtask

  task automatic check_counters();
    int id;
    if (regs_count < 0) begin
      $display("no expect_regs.hex for this case, counters not checked");
      return;
    end
    id = -1;
    for (int index = 1; index <= regs_count; index++) issue_entry(regs_list[index], id);
    if (id >= 0) ahb_wait(id);
  endtask

  task automatic check_settings_reset();
    ahb_check(ADDR_LAYER_MIN, LAYER_MIN_RESET);
    ahb_check(ADDR_CHI2_CUT, CHI2_CUT_RESET);
    for (logic [15:0] address = ADDR_EVENTS; address < ADDR_TILES; address += 4)
      ahb_check(address, 32'h0);
  endtask

  task automatic stream_start(input int stall, input int gap, input bit long_gaps,
                              input int limit);
    source_run = 1'b0;
    @(negedge clk);
    @(posedge clk);
    sink_next     = 0;
    sink_end      = expect_count;
    sink_stall    = stall;
    sink_hold     = 0;
    sink_hold_odd = 1'b0;
    trailer_count = 0;
    sink_mode     = SINK_CHECK;
    source_next   = 0;
    source_event  = 0;
    source_limit  = limit;
    source_gap    = gap;
    source_long   = long_gaps;
    source_pause  = 0;
    source_run    = 1'b1;
    last_progress = $realtime;
  endtask

  // A beat on offer stays on offer until the compute reset has taken
  // clu_ready low, and only then is the source dropped.
  task automatic freeze_stream();
    @(posedge clk);
    #1;
    source_limit = source_next + (clu_valid ? 1 : 0);
    sink_mode    = SINK_DISCARD;
  endtask

  task automatic drop_stream();
    source_run    = 1'b0;
    sink_hold_odd = 1'b0;
    sink_hold     = 0;
  endtask

  task automatic wait_drained();
    wait (sink_next >= sink_end && source_next >= cluster_count);
    repeat (400) @(posedge clk);
    $display("stream drained: %0d cluster beats, %0d track beats, %0d events",
             source_next, sink_next, trailer_count);
  endtask

  task automatic report_rate(input string figure);
    int     first;
    int     last;
    longint cycles;
    int     rate;
    first = 2;
    last  = trailer_count - 2;
    if (last - first < 20) begin
      check_fail($sformatf("%s: %0d events, too few for a steady-state window of 20",
                           figure, trailer_count));
      return;
    end
    cycles = trailer_cycle[last] - trailer_cycle[first];
    rate   = int'((cycles + longint'(last - first) - 1) / longint'(last - first));
    $display("%0d cycles from the trailer of event %0d to that of event %0d", cycles, first, last);
    $display("FIGURE %s %0d", figure, rate);
    if (rate > RATE_LIMIT)
      check_fail($sformatf("%s %0d, limit %0d", figure, rate, RATE_LIMIT));
  endtask

  // Spare words above the 27 sets hold no fitted constants, so they can
  // take the reset-sweep writes without changing any track.
  function automatic logic [15:0] spare_address(input int index);
    return constant_address(index % 4, SPARE_WORD + (index / 16) % SPARE_WORDS,
                            (index / 4) % 2, (index / 8) % 2);
  endfunction

  task automatic init_spare();
    int id;
    for (int index = 0; index < 16 * SPARE_WORDS; index++) begin
      ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, spare_address(index),
                32'h5A00_0001 + 32'(index) * 32'h0001_0100, EXPECT_OKAY, 1'b0, '0, 0, 255, id);
      mirror_write(spare_address(index), 32'h5A00_0001 + 32'(index) * 32'h0001_0100);
    end
    ahb_wait(id);
  endtask

  // A quarter that may hold either value is resolved by the read.
  task automatic check_quarter(input int quarter);
    logic [15:0] address;
    logic [31:0] data;
    int          resp;
    address = ADDR_CONST + 16'(quarter * 4);
    ahb_read(address, data, resp);
    if (resp != RESP_OKAY) begin
      check_fail($sformatf("constant read 0x%04h: expected OKAY, actual ERROR", address));
      return;
    end
    if (constant_either[quarter]) begin
      if (data !== constant_value[quarter] && data !== constant_other[quarter])
        check_fail($sformatf("constant 0x%04h: expected 0x%08h or 0x%08h, actual 0x%08h",
                             address, constant_value[quarter], constant_other[quarter], data));
      constant_value[quarter]  = data;
      constant_either[quarter] = 1'b0;
    end else if (data !== constant_value[quarter]) begin
      check_fail($sformatf("constant 0x%04h: expected 0x%08h, actual 0x%08h", address,
                           constant_value[quarter], data));
    end
  endtask

  // The four quarters of one 128-bit word
  task automatic check_word(input logic [15:0] address);
    int base;
    base = quarter_of(address) & ~3;
    for (int quarter = base; quarter < base + 4; quarter++)
      if (constant_known[quarter]) check_quarter(quarter);
  endtask

  task automatic check_spare();
    for (int index = 0; index < 16 * SPARE_WORDS; index++)
      check_quarter(quarter_of(spare_address(index)));
  endtask

  task automatic check_sample(input int count);
    int size;
    size = known_list.size();
    if (size == 0) return;
    for (int index = 0; index < count; index++)
      check_quarter(known_list[(index * 7919 + seed * 31) % size]);
  endtask

  function automatic int used_quarter();
    int quarter;
    for (int attempt = 0; attempt < 16; attempt++) begin
      quarter = known_list[$urandom_range(known_list.size() - 1)];
      if (((quarter >> 2) & 255) < SPARE_WORD && !constant_either[quarter]) return quarter;
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Background constant traffic
  // ---------------------------------------------------------------------------

  bit traffic_run   = 1'b0;
  bit traffic_done  = 1'b1;
  int traffic_worst = 0;
  int traffic_count = 0;

  // Reads of loaded words, rewrites of the values they hold and writes to
  // the spare words, so the tracks stay as expected whatever lands.
  task automatic constant_traffic(input bit allow_errors);
    int          id;
    int          quarter;
    int          kind;
    int          expect_resp;
    logic [15:0] address;
    logic [31:0] data;
    traffic_done = 1'b0;
    expect_resp  = allow_errors ? EXPECT_ANY : EXPECT_OKAY;
    while (traffic_run) begin
      kind    = $urandom_range(9);
      quarter = used_quarter();
      if (kind >= 7 || quarter < 0) begin
        quarter = quarter_of(spare_address($urandom_range(16 * SPARE_WORDS - 1)));
        kind    = constant_either[quarter] ? 0 : 7;
      end
      address = ADDR_CONST + 16'(quarter * 4);
      if (kind <= 3) begin
        ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, address, '0, expect_resp,
                  constant_known[quarter] && !constant_either[quarter], constant_value[quarter],
                  0, 255, id);
      end else begin
        data = kind >= 7 ? constant_value[quarter] ^ 32'h0F0F_0001 : constant_value[quarter];
        ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, address, data, expect_resp, 1'b0,
                  '0, 0, 255, id);
        if (kind >= 7) mirror_maybe(address, data);
      end
      ahb_wait(id);
      if (kind >= 7 && result_resp[id % RESULT_DEPTH] == RESP_OKAY) mirror_write(address, data);
      if (result_resp[id % RESULT_DEPTH] == RESP_OKAY) begin
        traffic_count++;
        if (result_waits[id % RESULT_DEPTH] > traffic_worst)
          traffic_worst = result_waits[id % RESULT_DEPTH];
      end
      repeat ($urandom_range(3)) @(negedge ahb_hclk);
    end
    traffic_done = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  logic [31:0] data_patterns [5] = '{32'hA5A5_5A5A, 32'hFFFF_FFFF, 32'h0000_0001,
                                     32'h8000_0000, 32'h0000_0000};

  function automatic int expect_trailers();
    int count;
    count = 0;
    for (int index = 0; index < expect_count; index++)
      if (expect_list[1 + index][64]) count++;
    return count;
  endfunction

  task automatic test_case(input string name, input string figure);
    load_case(name);
    power_on();
    run_ahb_list(LIST_ALL);
    stream_start(0, 0, 1'b0, cluster_count);
    wait_drained();
    if (figure != "") report_rate(figure);
    check_counters();
  endtask

  // The alternating case follows a compute reset, which restarts the event
  // numbers and counters and keeps the loaded constants.
  task automatic test_sorted();
    test_case("sorted", "cycles_per_event_sorted");

    load_case("alternating");
    compute_reset(RST_MIN_NS);
    wait_ready(compute_release, 1'b1);
    check_settings_reset();
    run_ahb_list(LIST_SETTINGS);
    stream_start(0, 0, 1'b0, cluster_count);
    wait_drained();
    report_rate("cycles_per_event_alternating");
    check_counters();
  endtask

  // The sink takes about one beat in four, so the fit output fills and road
  // issue waits on it for a varying number of cycles.
  task automatic test_dense();
    load_case("dense");
    power_on();
    run_ahb_list(LIST_ALL);
    sink_drop = 75;
    stream_start(1, 0, 1'b0, cluster_count);
    wait_drained();
    check_counters();
  endtask

  // A hold after every second event fills the tile FIFOs, so road issue
  // waits for room for a different number of cycles each time.
  task automatic test_stalls();
    int events;
    load_case("workload");
    power_on();
    run_ahb_list(LIST_ALL);
    events = expect_trailers();
    stream_start(2, 15, 1'b1, cluster_count);
    for (int count = 2; count < events - 1; count += 2) begin
      wait (trailer_count >= count);
      sink_hold = $urandom_range(400, 120);
    end
    wait_drained();
    check_counters();
    test_one_sector();
  endtask

  function automatic int event_sector(input int event_index);
    int event_count;
    event_count = 0;
    for (int index = 0; index < cluster_count; index++) begin
      if (event_count == event_index) return int'(cluster_list[1 + index][28:27]);
      if (cluster_list[1 + index][64]) event_count++;
    end
    return -1;
  endfunction

  // Each tile alone stalls the source, since every cluster of an event goes
  // to one sector at twice the rate that a tile takes. The sink holds
  // trk_ready low after each sector 3 event for longer each time, so that
  // tile 3 starts its fit with its output full.
  task automatic test_one_sector();
    int events;
    int holds;
    load_case("one_sector");
    compute_reset(RST_MIN_NS);
    wait_ready(compute_release, 1'b1);
    check_settings_reset();
    run_ahb_list(LIST_ALL);

    events = expect_trailers();
    for (int index = 0; index < 64; index++) begin
      ready_low[index]   = 0;
      ready_rises[index] = 0;
    end
    ready_watch = 1'b1;
    stream_start(1, 0, 1'b0, cluster_count);
    holds = 0;
    for (int index = 0; index < events; index++) begin
      if (event_sector(index) != 3) continue;
      wait (source_event > index);
      sink_hold = 150 + 200 * holds;
      holds++;
    end
    wait_drained();
    ready_watch = 1'b0;
    check_counters();

    for (int index = 0; index < events && index < 64; index++) begin
      $display("event %0d, sector %0d: clu_ready low in %0d cycles, rose %0d times", index,
               event_sector(index), ready_low[index], ready_rises[index]);
      if (ready_low[index] == 0 || ready_rises[index] == 0)
        check_fail($sformatf("event %0d, sector %0d: clu_ready did not fall and rise inside the event",
                             index, event_sector(index)));
    end
  endtask

  // A tile fits an event in 76 cycles, longer than one of these events
  // takes to arrive, so the tile FIFO stays at its reserve through each run
  // of one sector and clu_ready falls inside most events.
  task automatic test_short_sector();
    int watched;
    int held;
    int holds;
    load_case("short_sector");
    power_on();
    run_ahb_list(LIST_ALL);

    watched = expect_trailers() < 64 ? expect_trailers() : 64;
    for (int index = 0; index < 64; index++) begin
      ready_low[index]   = 0;
      ready_rises[index] = 0;
    end
    ready_watch = 1'b1;
    stream_start(0, 0, 1'b0, cluster_count);
    wait_drained();
    ready_watch = 1'b0;
    check_counters();
    held = 0;
    for (int index = 0; index < watched; index++)
      if (ready_low[index] != 0) held++;
    $display("clu_ready low inside %0d of the first %0d events", held, watched);
    if (2 * held < watched)
      check_fail($sformatf("clu_ready low inside %0d of %0d events, expected at least half", held,
                           watched));

    // trk_ready holds
    restart_case();
    stream_start(0, 0, 1'b0, cluster_count);
    holds = 0;
    while (source_next < cluster_count) begin
      repeat ($urandom_range(600, 100)) @(posedge clk);
      sink_hold = $urandom_range(1500, 50);
      holds++;
      wait (sink_hold == 0);
    end
    wait_drained();
    check_counters();
    $display("%0d holds of trk_ready", holds);
  endtask

  task automatic test_ahb();
    int          id;
    logic [31:0] data;
    int          resp;
    int          limit;
    logic [15:0] spare;
    int          events;
    load_case("workload");
    power_on();
    spare = spare_address(0);

    // fabric registers
    ahb_check(ADDR_ID, ID_VALUE, EXPECT_OKAY, 0, 0);
    ahb_check(ADDR_STATUS, 32'h1, EXPECT_OKAY, 0, 0);
    ahb_check(ADDR_SCRATCH, 32'h0, EXPECT_OKAY, 0, 0);
    foreach (data_patterns[index]) begin
      ahb_write(ADDR_SCRATCH, data_patterns[index], EXPECT_OKAY, 0, 0);
      ahb_check(ADDR_SCRATCH, data_patterns[index], EXPECT_OKAY, 0, 0);
    end
    ahb_write(ADDR_ID, 32'h1234_5678);
    ahb_check(ADDR_ID, ID_VALUE);
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ahb_check(ADDR_STATUS, 32'h1);

    // unlisted offsets read 0
    ahb_write(16'h000C, 32'hFFFF_FFFF, EXPECT_OKAY, 0, 0);
    ahb_check(16'h000C, 32'h0, EXPECT_OKAY, 0, 0);
    ahb_write(16'h0FFC, 32'hFFFF_FFFF, EXPECT_OKAY, 0, 0);
    ahb_check(16'h0FFC, 32'h0, EXPECT_OKAY, 0, 0);

    // settings and counters, six to eight wait states on an idle block
    ahb_check(ADDR_LAYER_MIN, LAYER_MIN_RESET, EXPECT_OKAY, 6, 8);
    ahb_check(ADDR_CHI2_CUT, CHI2_CUT_RESET, EXPECT_OKAY, 6, 8);
    ahb_write(ADDR_LAYER_MIN, 32'hFFFF_FFF5, EXPECT_OKAY, 6, 8);
    ahb_check(ADDR_LAYER_MIN, 32'h5, EXPECT_OKAY, 6, 8);
    ahb_write(ADDR_CHI2_CUT, 32'h2468_ACE1, EXPECT_OKAY, 6, 8);
    ahb_check(ADDR_CHI2_CUT, 32'h2468_ACE1, EXPECT_OKAY, 6, 8);
    for (logic [15:0] address = ADDR_EVENTS; address < ADDR_TILES; address += 4)
      ahb_check(address, 32'h0, EXPECT_OKAY, 6, 8);
    ahb_check(ADDR_TILES, 32'h0000_00FF, EXPECT_OKAY, 6, 8);
    ahb_write(ADDR_EVENTS, 32'h0000_1234, EXPECT_OKAY, 6, 8);
    ahb_check(ADDR_EVENTS, 32'h0, EXPECT_OKAY, 6, 8);
    ahb_write(16'h1008, 32'hFFFF_FFFF, EXPECT_OKAY, 6, 8);
    ahb_check(16'h1008, 32'h0, EXPECT_OKAY, 6, 8);
    ahb_write(16'h1FFC, 32'hFFFF_FFFF, EXPECT_OKAY, 6, 8);
    ahb_check(16'h1FFC, 32'h0, EXPECT_OKAY, 6, 8);
    ahb_check(ADDR_LAYER_MIN, 32'h5, EXPECT_OKAY, 6, 8);
    ahb_write(spare, 32'h1357_9BDF, EXPECT_OKAY, 6, 8);
    ahb_check(spare, 32'h1357_9BDF, EXPECT_OKAY, 6, 8);

    // read followed by IDLE, selected and not selected
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_CHI2_CUT, '0, EXPECT_OKAY, 1'b1,
              32'h2468_ACE1, 2, 255, id);
    ahb_issue(1'b1, HTRANS_IDLE, 1'b1, HSIZE_WORD, ADDR_CHI2_CUT, 32'hFFFF_0000, EXPECT_OKAY,
              1'b0, '0, 0, 0, id);
    ahb_wait(id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, spare, '0, EXPECT_OKAY, 1'b1,
              32'h1357_9BDF, 2, 255, id);
    ahb_wait(id);
    ahb_check(ADDR_CHI2_CUT, 32'h2468_ACE1, EXPECT_OKAY, 2);

    // back to back
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, ADDR_SCRATCH, 32'h1111_2222, EXPECT_OKAY, 1'b0, '0, 0, 0, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_SCRATCH, '0, EXPECT_OKAY, 1'b1, 32'h1111_2222, 0, 0, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, ADDR_LAYER_MIN, 32'h4, EXPECT_OKAY, 1'b0, '0, 2, 255, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_LAYER_MIN, '0, EXPECT_OKAY, 1'b1, 32'h4, 2, 255, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_ID, '0, EXPECT_OKAY, 1'b1, ID_VALUE, 0, 0, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, spare, 32'h0BAD_F00D, EXPECT_OKAY, 1'b0, '0, 2, 255, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, spare, '0, EXPECT_OKAY, 1'b1, 32'h0BAD_F00D, 2, 255, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, ADDR_CHI2_CUT, 32'h0000_FFFF, EXPECT_OKAY, 1'b0, '0, 2, 255, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_SCRATCH, '0, EXPECT_OKAY, 1'b1, 32'h1111_2222, 0, 0, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_CHI2_CUT, '0, EXPECT_OKAY, 1'b1, 32'h0000_FFFF, 2, 255, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_STATUS, '0, EXPECT_OKAY, 1'b1, 32'h1, 0, 0, id);
    ahb_wait(id);
    mirror_write(spare, 32'h0BAD_F00D);

    // BUSY, IDLE and unselected transfers change nothing
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, ADDR_SCRATCH, 32'hCAFE_0001, EXPECT_OKAY, 1'b0, '0, 0, 0, id);
    ahb_issue(1'b1, HTRANS_BUSY, 1'b1, HSIZE_WORD, ADDR_SCRATCH, 32'hDEAD_0002, EXPECT_OKAY, 1'b0, '0, 0, 0, id);
    ahb_issue(1'b1, HTRANS_BUSY, 1'b1, HSIZE_WORD, ADDR_LAYER_MIN, 32'h0000_0001, EXPECT_OKAY, 1'b0, '0, 0, 0, id);
    ahb_issue(1'b1, HTRANS_BUSY, 1'b0, HSIZE_WORD, spare, '0, EXPECT_OKAY, 1'b0, '0, 0, 0, id);
    ahb_issue(1'b1, HTRANS_IDLE, 1'b1, HSIZE_WORD, spare, 32'h0, EXPECT_OKAY, 1'b0, '0, 0, 0, id);
    ahb_issue(1'b0, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, ADDR_SCRATCH, 32'hDEAD_0003, EXPECT_OKAY, 1'b0, '0, 0, 0, id);
    ahb_issue(1'b0, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, ADDR_LAYER_MIN, 32'h0000_0002, EXPECT_OKAY, 1'b0, '0, 0, 0, id);
    ahb_issue(1'b0, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, spare, 32'hDEAD_0004, EXPECT_OKAY, 1'b0, '0, 0, 0, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_SCRATCH, '0, EXPECT_OKAY, 1'b1, 32'hCAFE_0001, 0, 0, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_LAYER_MIN, '0, EXPECT_OKAY, 1'b1, 32'h4, 2, 255, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, spare, '0, EXPECT_OKAY, 1'b1, 32'h0BAD_F00D, 2, 255, id);
    ahb_wait(id);

    // ERROR responses, back to back with OKAY transfers
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, 16'h2000, '0, EXPECT_ERROR, 1'b0, '0, 1, 1, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, 16'h2000, 32'h1, EXPECT_ERROR, 1'b0, '0, 1, 1, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, 16'h8000, '0, EXPECT_ERROR, 1'b0, '0, 1, 1, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, 16'h8000, 32'h1, EXPECT_ERROR, 1'b0, '0, 1, 1, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_SCRATCH, '0, EXPECT_OKAY, 1'b1, 32'hCAFE_0001, 0, 0, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, 16'hFFFC, '0, EXPECT_ERROR, 1'b0, '0, 1, 1, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, 16'h3FFC, '0, EXPECT_ERROR, 1'b0, '0, 1, 1, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, 3'd0, ADDR_SCRATCH, '0, EXPECT_ERROR, 1'b0, '0, 1, 1, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, 3'd1, ADDR_SCRATCH, 32'hBEEF_BEEF, EXPECT_ERROR, 1'b0, '0, 1, 1, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, 3'd0, ADDR_LAYER_MIN, 32'h0000_0001, EXPECT_ERROR, 1'b0, '0, 1, 1, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, 3'd3, spare, 32'h0000_0001, EXPECT_ERROR, 1'b0, '0, 1, 1, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, 16'h000A, '0, EXPECT_ERROR, 1'b0, '0, 1, 1, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, 16'h0009, 32'hBEEF_0009, EXPECT_ERROR, 1'b0, '0, 1, 1, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, 16'h1001, 32'h0000_0001, EXPECT_ERROR, 1'b0, '0, 1, 1, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, spare + 16'h2, 32'h0000_0001, EXPECT_ERROR, 1'b0, '0, 1, 1, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_SCRATCH, '0, EXPECT_OKAY, 1'b1, 32'hCAFE_0001, 0, 0, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_LAYER_MIN, '0, EXPECT_OKAY, 1'b1, 32'h4, 2, 255, id);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, spare, '0, EXPECT_OKAY, 1'b1, 32'h0BAD_F00D, 2, 255, id);
    ahb_wait(id);

    // case constants and settings
    ahb_write(ADDR_LAYER_MIN, LAYER_MIN_RESET);
    ahb_write(ADDR_CHI2_CUT, CHI2_CUT_RESET);
    run_ahb_list(LIST_ALL);

    // constant traffic while the fit is busy
    stream_start(0, 0, 1'b0, cluster_count);
    traffic_worst = 0;
    traffic_count = 0;
    traffic_run   = 1'b1;
    fork
      constant_traffic(1'b0);
    join_none
    events = expect_trailers();
    wait (trailer_count >= events - 1);
    traffic_run = 1'b0;
    wait (traffic_done);
    wait_drained();
    check_counters();
    check_sample(16);

    // A constant access that waits 22 compute cycles for a free cycle may
    // take 15 wait states, one cycle more from the address phase.
    limit = 16;
    $display("%0d constant accesses during the stream, limit %0d fabric cycles",
             traffic_count, limit);
    $display("FIGURE const_load_wait_cycles %0d", traffic_worst + 1);
    if (traffic_count < 20)
      check_fail($sformatf("only %0d constant accesses during the stream", traffic_count));
    if (traffic_worst + 1 > limit)
      check_fail($sformatf("const_load_wait_cycles %0d, limit %0d", traffic_worst + 1, limit));
  endtask

  task automatic test_first_access();
    int          id;
    int          first_id;
    logic [31:0] data;
    int          resp;
    int          errors;
    load_case("random");

    // fabric reset release with a write in its first cycle
    fabric_request = 24;
    #0.001 fabric_kick = 1'b1;
    repeat (8) @(posedge clk);
    rst_n         = 1'b0;
    checks_after_reset();
    release_first = -2;
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, ADDR_SCRATCH, 32'h600D_F00D, EXPECT_OKAY,
              1'b0, '0, 0, 0, first_id);
    ahb_wait(first_id);
    if (release_first != first_id)
      check_fail("bench: the first SCRATCH write missed the first cycle after ahb_hresetn rose");
    ahb_check(ADDR_SCRATCH, 32'h600D_F00D, EXPECT_OKAY, 0, 0);
    ahb_check(ADDR_ID, ID_VALUE, EXPECT_OKAY, 0, 0);
    ahb_check(ADDR_STATUS, 32'h0, EXPECT_OKAY, 0, 0);
    ahb_check(ADDR_LAYER_MIN, 32'h0, EXPECT_ERROR);
    ahb_write(spare_address(0), 32'h1111_1111, EXPECT_ERROR);
    ahb_write(ADDR_LAYER_MIN, 32'h3, EXPECT_ERROR);

    // compute domain up, constants loaded
    @(posedge clk);
    #1 rst_n = 1'b1;
    compute_release = $realtime;
    wait_ready(compute_release, 1'b1);
    ahb_check(ADDR_LAYER_MIN, LAYER_MIN_RESET);
    run_ahb_list(LIST_ALL);

    // compute reset, then the first beat and access right after its release
    sink_mode = SINK_DISCARD;
    @(posedge clk);
    #1 rst_n = 1'b0;
    #(RST_MIN_NS);
    @(posedge clk);
    #1;
    source_run    = 1'b0;
    sink_next     = 0;
    sink_end      = expect_count;
    trailer_count = 0;
    sink_mode     = SINK_CHECK;
    source_next   = 0;
    source_event  = 0;
    source_limit  = first_last_beat();
    source_gap    = 0;
    source_run    = 1'b1;
    rst_n         = 1'b1;
    compute_release = $realtime;
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_LAYER_MIN, '0, EXPECT_ERROR, 1'b0, '0,
              0, 255, id);
    @(negedge clk);
    if (clu_ready !== 1'b0)
      check_fail("clu_ready high in the first cycle after rst_n rose");
    ahb_wait(id);

    errors = 1;
    for (int poll = 0; poll < 60; poll++) begin
      ahb_read(ADDR_STATUS, data, resp);
      if (data[0]) break;
      ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_LAYER_MIN, '0, EXPECT_ANY, 1'b1,
                LAYER_MIN_RESET, 0, 255, id);
      ahb_wait(id);
      if (result_resp[id % RESULT_DEPTH] == RESP_ERROR) errors++;
      if ($realtime > compute_release + 5.0 * clk_period + 5.0 * HCLK_PERIOD + 40.0) begin
        check_fail($sformatf("STATUS bit 0 still 0 at %0.0f ns after rst_n rose",
                             $realtime - compute_release));
        break;
      end
    end
    $display("STATUS bit 0 read 1 at %0.0f ns after rst_n rose, %0d compute-side ERROR responses before",
             $realtime - compute_release, errors);
    ahb_check(ADDR_LAYER_MIN, LAYER_MIN_RESET, EXPECT_OKAY, 1);
    ahb_check(ADDR_SCRATCH, 32'h600D_F00D, EXPECT_OKAY, 0, 0);
    check_settings_reset();
    run_ahb_list(LIST_SETTINGS);
    source_limit = cluster_count;
    wait_drained();
    check_counters();
  endtask

  // Compute reset in mid-traffic, then a replay of the whole case.
  task automatic replay_after_reset();
    @(posedge clk);
    #1;
    sink_next     = 0;
    sink_end      = expect_count;
    trailer_count = 0;
    sink_hold     = 0;
    sink_hold_odd = 1'b0;
    sink_mode     = SINK_CHECK;
    source_next   = 0;
    source_event  = 0;
    source_limit  = first_last_beat();
    source_pause  = 0;
    source_run    = 1'b1;
    check_settings_reset();
    run_ahb_list(LIST_SETTINGS);
    @(posedge clk);
    #1 source_limit = cluster_count;
    wait_drained();
    check_counters();
  endtask

  // A compute reset between events, after which the case starts again.
  task automatic restart_case();
    compute_reset(RST_MIN_NS);
    wait_ready(compute_release, 1'b1);
    check_settings_reset();
    run_ahb_list(LIST_SETTINGS);
  endtask

  // With trk_ready held low the tiles stop taking hits, and the input path
  // counts as full once clu_ready has stayed low for 200 cycles.
  task automatic fill_input_path();
    sink_hold = 1 << 30;
    wait (ready_low_run >= 200 || source_next >= cluster_count);
    if (ready_low_run < 200)
      check_fail("input path: the case ended before clu_ready stayed low with trk_ready held");
  endtask

  // Resets with the input path full, then an access in the first fabric
  // cycle after each release. With both resets the compute side is released
  // first, and its access waits behind those of the fabric release, when
  // STATUS may already read 1. After a compute reset the case is replayed,
  // and after a fabric reset alone the stream runs on once trk_ready rises.
  task automatic reset_full_path(input bit compute, input bit fabric);
    int compute_id;
    int fabric_id;
    int scratch_id;
    compute_id = -1;
    fabric_id  = -1;
    restart_case();
    stream_start(1, 0, 1'b0, cluster_count);
    wait (source_next >= 8);
    fill_input_path();
    $display("%s with the input path full, cluster beat %0d %s, track beat %0d",
             choose(compute && fabric, "both resets", choose(compute, "compute reset", "fabric reset")),
             source_next, choose(first_of_event(source_next), "at an event boundary", "inside an event"),
             sink_next);
    if (compute) freeze_stream();

    fork
      if (compute) begin
        rst_n = 1'b0;
        repeat (6) @(posedge clk);
        drop_stream();
        #(RST_MIN_NS);
        @(posedge clk);
        #1 rst_n = 1'b1;
        compute_release = $realtime;
        ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_LAYER_MIN, '0,
                  fabric ? EXPECT_ANY : EXPECT_ERROR, 1'b0, '0, 0, 255, compute_id);
        @(negedge clk);
        if (clu_ready !== 1'b0) check_fail("clu_ready high in the first cycle after rst_n rose");
      end
      if (fabric) begin
        fabric_request = HRESET_MIN;
        wait (ahb_hresetn === 1'b0);
        release_first = -2;
        ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, ADDR_SCRATCH, 32'h0F11_FA7E, EXPECT_OKAY,
                  1'b0, '0, 0, 0, scratch_id);
        ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_CHI2_CUT, '0, EXPECT_ANY, 1'b0, '0,
                  0, 255, fabric_id);
        wait (ahb_hresetn === 1'b1);
      end
    join

    if (fabric) begin
      ahb_wait(fabric_id);
      if (release_first != scratch_id)
        check_fail("bench: the SCRATCH write missed the first cycle after ahb_hresetn rose");
      ahb_check(ADDR_SCRATCH, 32'h0F11_FA7E, EXPECT_OKAY, 0, 0);
    end
    if (compute) begin
      ahb_wait(compute_id);
      wait_ready(compute_release, 1'b1);
      replay_after_reset();
    end else begin
      wait_ready(0.0, 1'b0);
      sink_hold = 0;
      wait_drained();
      check_counters();
    end
  endtask

  // A compute reset at a swept delay after the address phase. The fabric
  // side answers OKAY or ERROR, a read that gets OKAY carries the loaded
  // value, and a write lands whole or not at all.
  task automatic compute_reset_sweep();
    int          id;
    int          nominal;
    int          steps;
    int          okay_count;
    int          error_count;
    real         span;
    real         delay;
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    int          quarter;

    address = spare_address(1);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, address, '0, EXPECT_OKAY, 1'b1,
              constant_value[quarter_of(address)], 0, 255, id);
    ahb_wait(id);
    nominal = result_waits[id % RESULT_DEPTH];
    span    = real'(nominal + 2) * HCLK_PERIOD;
    steps   = 32;
    okay_count  = 0;
    error_count = 0;
    $display("compute reset sweep: idle access takes %0d wait states", nominal);

    for (int step = 0; step < steps; step++) begin
      delay   = span * real'(step) / real'(steps) + real'((seed * 3 + step) % 5);
      write   = step[0];
      address = spare_address(step % (16 * SPARE_WORDS));
      quarter = quarter_of(address);
      data    = 32'h3C00_0001 ^ (32'(step) << 8) ^ 32'(seed << 20);
      if (write) begin
        ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, address, data, EXPECT_ANY, 1'b0, '0, 0,
                  255, id);
        mirror_maybe(address, data);
      end else begin
        ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, address, '0, EXPECT_ANY, 1'b1,
                  constant_value[quarter], 0, 255, id);
      end
      wait (ahb_started > id);
      #(delay) rst_n = 1'b0;
      #(RST_MIN_NS) rst_n = 1'b1;
      compute_release = $realtime;
      ahb_wait(id);
      if (result_resp[id % RESULT_DEPTH] == RESP_OKAY) begin
        okay_count++;
        if (write) mirror_write(address, data);
      end else begin
        error_count++;
      end
      wait_ready(compute_release, 1'b1);
      check_word(address);
      $display("  %-5s 0x%04h, reset %5.1f ns after the address phase: %-5s, word %s",
               choose(write, "write", "read"), address, delay,
               choose(result_resp[id % RESULT_DEPTH] == RESP_OKAY, "OKAY", "ERROR"),
               choose(!write, "kept", choose(constant_value[quarter] == data, "new", "old")));
    end
    $display("compute reset sweep: %0d ERROR, %0d OKAY of %0d", error_count, okay_count, steps);
    if (error_count == 0) check_fail("compute reset sweep: no access was answered with ERROR");
  endtask

  // Beat index of the first track record of a sector in an event, or -1.
  function automatic int sector_track(input int sector, input int event_index);
    int events;
    events = 0;
    for (int index = 0; index + 1 < expect_count; index += 2) begin
      if (expect_list[1 + index + 1][64]) events++;
      else if (events == event_index && int'(expect_list[1 + index + 1][59:58]) == sector)
        return index;
    end
    return -1;
  endfunction

  // Compute resets swept over the cycles after a tile 2 track record leaves,
  // while the tile fetches the constants of its next roads. A constant store
  // that missed the reset would go on returning words to a tile that no
  // longer expects them, which the tile's assertion reports; no port shows
  // it. trk_ready is held low over each reset, and the case is then
  // replayed.
  task automatic store_reset_sweep();
    int trigger;
    trigger = sector_track(2, STORE_EVENT);
    if (trigger < 0) fatal("store reset sweep: the case has no sector 2 track in its event 1");
    $display("store reset sweep: %0d compute resets %0d to %0d cycles after track beat %0d leaves",
             STORE_STEPS, 0, STORE_STRIDE * (STORE_STEPS - 1), trigger + 1);

    restart_case();
    for (int step = 0; step < STORE_STEPS; step++) begin
      stream_start(0, 0, 1'b0, cluster_count);
      wait (sink_next > trigger + 1);
      repeat (STORE_STRIDE * step) @(posedge clk);
      freeze_stream();
      sink_hold = 1 << 30;
      fork
        compute_reset(RST_MIN_NS);
        begin
          repeat (6) @(posedge clk);
          drop_stream();
        end
      join
      wait_ready(compute_release, 1'b1);
      run_ahb_list(LIST_SETTINGS);
    end
    replay_after_reset();
  endtask

  task automatic test_reset_compute();
    int          limit;
    string       place;
    load_case("random");
    power_on();
    run_ahb_list(LIST_ALL);
    init_spare();

    // hold the sink after beat 0 of a record and the source inside an event
    stream_start(1, 10, 1'b0, cluster_count);
    wait (trailer_count >= 2 + seed % 5);
    sink_hold_odd = 1'b1;
    wait (sink_next[0] == 1'b1);
    @(posedge clk);
    limit = source_next + 1;
    while (limit < cluster_count && cluster_list[limit][64]) limit++;
    source_limit = limit;
    repeat (60) @(posedge clk);
    place = choose(cluster_list[source_next][64], "at an event boundary", "inside an event");
    $display("compute reset at track beat %0d (beat 0 of a record taken), cluster beat %0d %s",
             sink_next, source_next, place);
    freeze_stream();
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    drop_stream();

    // the compute side answers nothing but ERROR during the reset
    repeat (4) @(posedge ahb_hclk);
    ahb_check(ADDR_STATUS, 32'h0, EXPECT_OKAY, 0, 0);
    ahb_check(ADDR_LAYER_MIN, 32'h0, EXPECT_ERROR);
    ahb_write(ADDR_LAYER_MIN, 32'h2, EXPECT_ERROR);
    ahb_check(spare_address(0), 32'h0, EXPECT_ERROR);
    ahb_write(spare_address(0), 32'hFFFF_0000, EXPECT_ERROR);
    ahb_check(ADDR_ID, ID_VALUE, EXPECT_OKAY, 0, 0);
    @(posedge clk);
    #1 rst_n = 1'b1;
    compute_release = $realtime;
    wait_ready(compute_release, 1'b1);
    replay_after_reset();
    check_sample(32);
    check_word(spare_address(0));

    // handshake phases
    compute_reset_sweep();
    check_spare();
    check_sample(32);

    store_reset_sweep();

    reset_full_path(1'b1, 1'b0);
  endtask

  // A fabric reset at a swept wait state of a compute-side access while the
  // stream runs on. The transfer gets no response and a write lands whole or
  // not at all.
  task automatic test_reset_fabric();
    int          id;
    int          nominal;
    int          steps;
    int          lost;
    int          completed;
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    int          quarter;
    int          wait_state;
    load_case("random");
    power_on();
    run_ahb_list(LIST_ALL);
    init_spare();

    address = spare_address(2);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, address, '0, EXPECT_OKAY, 1'b1,
              constant_value[quarter_of(address)], 0, 255, id);
    ahb_wait(id);
    nominal = result_waits[id % RESULT_DEPTH];
    steps   = 2 * (nominal + 2);
    lost      = 0;
    completed = 0;
    $display("fabric reset sweep: idle access takes %0d wait states", nominal);

    stream_start(1, 10, 1'b0, cluster_count);
    for (int step = 0; step < steps; step++) begin
      wait_state = step / 2;
      write      = step[0];
      address    = spare_address((step * 5) % (16 * SPARE_WORDS));
      quarter    = quarter_of(address);
      data       = 32'h6900_0001 ^ (32'(step) << 8) ^ 32'(seed << 20);
      ahb_write(ADDR_SCRATCH, 32'h5C00_0000 | 32'(step), EXPECT_OKAY, 0, 0);
      ahb_check(ADDR_SCRATCH, 32'h5C00_0000 | 32'(step), EXPECT_OKAY, 0, 0);
      if (write) begin
        ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, address, data, EXPECT_ANY, 1'b0, '0, 0,
                  255, id);
        mirror_maybe(address, data);
      end else begin
        ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, address, '0, EXPECT_ANY, 1'b1,
                  constant_value[quarter], 0, 255, id);
      end
      reset_target  = id;
      reset_at_wait = wait_state;
      ahb_wait(id);
      reset_target  = -1;
      reset_at_wait = -1;
      if (result_resp[id % RESULT_DEPTH] == RESP_NONE) begin
        lost++;
        wait (ahb_hresetn === 1'b1);
        ahb_check(ADDR_SCRATCH, 32'h0, EXPECT_OKAY, 0, 0);
      end else begin
        completed++;
        if (result_resp[id % RESULT_DEPTH] != RESP_OKAY)
          check_fail($sformatf("fabric reset sweep: %s 0x%04h got ERROR",
                               choose(write, "write", "read"), address));
        else if (write) mirror_write(address, data);
      end
      wait_ready(0.0, 1'b0);
      check_word(address);
      $display("  %-5s 0x%04h, reset at wait state %2d: %s, word %s",
               choose(write, "write", "read"), address, wait_state,
               choose(result_resp[id % RESULT_DEPTH] == RESP_NONE, "no response", "completed first"),
               choose(!write, "kept", choose(constant_value[quarter] == data, "new", "old")));
    end
    $display("fabric reset sweep: %0d without response, %0d completed first, of %0d", lost,
             completed, steps);
    if (lost == 0) check_fail("fabric reset sweep: no reset met an access under way");

    // a longer fabric reset at a seed-chosen time
    repeat (100 + (seed * 97) % 900) @(posedge clk);
    fabric_request = 41;
    wait (ahb_hresetn === 1'b0);
    wait (ahb_hresetn === 1'b1);
    ahb_check(ADDR_SCRATCH, 32'h0, EXPECT_OKAY, 0, 0);
    wait_ready(0.0, 1'b0);
    wait_drained();
    check_counters();
    check_spare();
    check_sample(32);

    reset_full_path(1'b0, 1'b1);
  endtask

  // Cluster beats and track beats up to the end of an event
  function automatic int beats_through(input int events);
    int count;
    count = 0;
    for (int index = 0; index < cluster_count; index++) begin
      if (cluster_list[1 + index][64]) count++;
      if (count == events) return index + 1;
    end
    return cluster_count;
  endfunction

  function automatic int tracks_through(input int events);
    int count;
    count = 0;
    for (int index = 0; index < expect_count; index++) begin
      if (expect_list[1 + index][64]) count++;
      if (count == events) return index + 1;
    end
    return expect_count;
  endfunction

  // Both resets at once and at their minimum lengths, from a compute edge
  // or a fabric falling edge. The fabric reset is kicked, so that it falls
  // in the same time step as rst_n.
  task automatic both_resets_now();
    rst_n          = 1'b0;
    fabric_request = HRESET_MIN;
    fabric_kick    = 1'b1;
    wait (ahb_hresetn === 1'b0);
    fabric_kick    = 1'b0;
  endtask

  // The stream restarts from beat 0 in the first compute cycle after rst_n
  // rises, and the last beat of event 0 waits for the settings.
  task automatic release_restart();
    #(RST_MIN_NS);
    source_run      = 1'b0;
    sink_next       = 0;
    sink_end        = tracks_through(1);
    trailer_count   = 0;
    sink_mode       = SINK_CHECK;
    source_next     = 0;
    source_event    = 0;
    source_limit    = first_last_beat();
    source_pause    = 0;
    source_run      = 1'b1;
    rst_n           = 1'b1;
    compute_release = $realtime;
    @(negedge clk);
    if (clu_ready !== 1'b0) check_fail("clu_ready high in the first cycle after rst_n rose");
  endtask

  // Both resets swept over one compute-side access with the stream running,
  // from each compute cycle and each fabric cycle after the address phase.
  // The sweep spans the longest access, 16 fabric cycles (section 5.2), and
  // two more for the end of the handshake. The fabric reset ends a transfer
  // without a response unless the response came first. An ERROR cannot come
  // first, since the fabric side sees the compute reset only through its
  // synchronizer.
  task automatic both_reset_sweep();
    int          id;
    int          first_id;
    int          scratch_id;
    int          compute_id;
    int          nominal;
    int          compute_steps;
    int          steps;
    int          cycle;
    int          lost;
    int          okay_count;
    int          resume;
    bit          by_fabric;
    bit          write;
    logic [15:0] address;
    logic [15:0] other;
    logic [31:0] data;
    int          quarter;
    realtime     fabric_release;

    address = spare_address(3);
    ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, address, '0, EXPECT_OKAY, 1'b1,
              constant_value[quarter_of(address)], 0, 255, id);
    ahb_wait(id);
    nominal       = result_waits[id % RESULT_DEPTH];
    compute_steps = int'($ceil(real'(HRESET_MIN + 2) * HCLK_PERIOD / clk_period));
    steps         = compute_steps + HRESET_MIN + 2;
    lost          = 0;
    okay_count    = 0;
    $display("both resets sweep: idle access takes %0d wait states, %0d compute and %0d fabric cycles",
             nominal, compute_steps, HRESET_MIN + 2);

    restart_case();
    stream_start(1, 10, 1'b0, beats_through(1));
    sink_end = tracks_through(1);
    wait (sink_next >= sink_end && source_next >= source_limit);
    fabric_kick = 1'b0;

    for (int step = 0; step < steps; step++) begin
      by_fabric = step >= compute_steps;
      cycle     = by_fabric ? step - compute_steps : step;
      write     = step[0];
      address   = spare_address((step * 3) % (16 * SPARE_WORDS));
      other     = spare_address((step * 3 + 17) % (16 * SPARE_WORDS));
      quarter   = quarter_of(address);
      data      = 32'h7B00_0001 ^ (32'(step) << 8) ^ 32'(seed << 20);
      ahb_write(ADDR_SCRATCH, 32'h5B00_0000 | 32'(step), EXPECT_OKAY, 0, 0);

      // stream on from event 1
      resume       = source_next;
      sink_end     = expect_count;
      source_limit = cluster_count;
      wait (source_next >= resume + 8 + (step * 7) % 24 || source_next >= cluster_count);

      if (write) begin
        ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, address, data, EXPECT_ANY, 1'b0, '0, 0,
                  255, id);
        mirror_maybe(address, data);
      end else begin
        ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, address, '0, EXPECT_ANY, 1'b1,
                  constant_value[quarter], 0, 255, id);
      end
      wait (ahb_started > id);
      source_limit = source_next + (clu_valid ? 1 : 0);
      sink_mode    = SINK_DISCARD;
      if (by_fabric) begin
        repeat (cycle) @(negedge ahb_hclk);
        #0.001;
      end else begin
        repeat (cycle) @(posedge clk);
        #1;
      end
      both_resets_now();

      fork
        begin
          repeat (6) @(posedge clk);
          drop_stream();
        end
        release_restart();
        begin
          release_first = -2;
          ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_SCRATCH, '0, EXPECT_OKAY, 1'b1,
                    32'h0, 0, 0, first_id);
          ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, ADDR_SCRATCH, 32'h0B07_0000 | 32'(step),
                    EXPECT_OKAY, 1'b0, '0, 0, 0, scratch_id);
          ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, other, '0, EXPECT_ANY, 1'b1,
                    constant_value[quarter_of(other)], 0, 255, compute_id);
          wait (ahb_hresetn === 1'b1);
          fabric_release = $realtime;
        end
      join
      check_lengths($sformatf("both resets sweep step %0d", step));

      ahb_wait(id);
      case (result_resp[id % RESULT_DEPTH])
        RESP_NONE: lost++;
        RESP_OKAY: begin
          okay_count++;
          if (write) mirror_write(address, data);
        end
        default: check_fail($sformatf("both resets sweep: %s 0x%04h got ERROR",
                                      choose(write, "write", "read"), address));
      endcase
      ahb_wait(compute_id);
      if (release_first != first_id)
        check_fail("bench: the SCRATCH read missed the first cycle after ahb_hresetn rose");
      ahb_check(ADDR_SCRATCH, 32'h0B07_0000 | 32'(step), EXPECT_OKAY, 0, 0);
      wait_ready(fabric_release, 1'b1);
      if (write) check_word(address);
      check_settings_reset();
      run_ahb_list(LIST_SETTINGS);

      @(posedge clk);
      #1 source_limit = beats_through(1);
      wait (sink_next >= sink_end && source_next >= source_limit);
      $display("  %-5s 0x%04h, both resets at %s cycle %2d: %-11s, word %s, compute-side read after %s",
               choose(write, "write", "read"), address, choose(by_fabric, "fabric", "compute"), cycle,
               choose(result_resp[id % RESULT_DEPTH] == RESP_NONE, "no response",
                      choose(result_resp[id % RESULT_DEPTH] == RESP_OKAY, "OKAY first", "ERROR")),
               choose(!write, "kept", choose(constant_value[quarter] == data, "new", "old")),
               choose(result_resp[compute_id % RESULT_DEPTH] == RESP_OKAY, "OKAY", "ERROR"));
    end
    $display("both resets sweep: %0d without response, %0d OKAY first, of %0d", lost, okay_count,
             steps);
    if (lost == 0) check_fail("both resets sweep: no reset met an access under way");
    if (okay_count == 0) check_fail("both resets sweep: no access completed before the resets");
  endtask

  // Both resets at their minimum lengths at a seed-chosen time of random
  // stream and constant traffic.
  task automatic test_reset_both();
    int      start_beat;
    real     offset_ns;
    realtime fabric_release;
    load_case("random");
    power_on();
    run_ahb_list(LIST_ALL);
    init_spare();

    stream_start(1, 10, 1'b0, cluster_count);
    traffic_run = 1'b1;
    fork
      constant_traffic(1'b1);
    join_none
    start_beat = cluster_count / 10 + (seed * 2749) % (cluster_count * 7 / 10 + 1);
    offset_ns  = real'((seed * 331) % 400) - 200.0;
    wait (source_next >= start_beat);
    #(real'((seed * 37) % 200));
    $display("both resets at track beat %0d, cluster beat %0d, fabric reset %0.0f ns after the compute reset",
             sink_next, source_next, offset_ns);
    freeze_stream();
    fork
      begin
        if (offset_ns < 0.0) #(-offset_ns);
        rst_n = 1'b0;
        #(RST_MIN_NS / 2.0) drop_stream();
        #(RST_MIN_NS / 2.0) rst_n = 1'b1;
        compute_release = $realtime;
      end
      begin
        if (offset_ns > 0.0) #(offset_ns);
        fabric_request = HRESET_MIN;
        wait (ahb_hresetn === 1'b0);
        wait (ahb_hresetn === 1'b1);
        fabric_release = $realtime;
      end
    join
    check_lengths("both resets");
    traffic_run = 1'b0;
    wait (traffic_done);

    ahb_check(ADDR_SCRATCH, 32'h0, EXPECT_OKAY, 0, 0);
    wait_ready(compute_release > fabric_release ? compute_release : fabric_release, 1'b1);
    replay_after_reset();
    check_spare();
    check_sample(32);

    both_reset_sweep();
    check_spare();
    check_sample(32);

    reset_full_path(1'b1, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    $assertoff;
    rst_n       = 1'b1;
    clu_valid   = 1'b0;
    clu_data    = '0;
    clu_last    = 1'b0;
    trk_ready   = 1'b0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = '0;
    ahb_haddr   = '0;
    ahb_hwdata  = '0;
    drive_idle();
    for (int index = 0; index < QUARTERS; index++) begin
      constant_known[index]  = 1'b0;
      constant_either[index] = 1'b0;
      constant_value[index]  = '0;
      constant_other[index]  = '0;
    end
    for (int index = 0; index < RESULT_DEPTH; index++) begin
      result_resp[index]  = RESP_NONE;
      result_rdata[index] = '0;
      result_waits[index] = 0;
    end

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($urandom(seed));
    $display("test %s, seed %0d, clk %0.3f ns, ahb_hclk phase %0.3f ns", test, seed, clk_period,
             real'((seed * 7919) % 20000) / 1000.0);

    case (test)
      "workload":      test_case("workload", "cycles_per_event");
      "sorted":        test_sorted();
      "edges":         test_case("edges", "");
      "extreme":       test_case("extreme", "");
      "quarters":      test_case("quarters", "");
      "random":        test_case("random", "");
      "dense":         test_dense();
      "stalls":        test_stalls();
      "short_sector":  test_short_sector();
      "ahb":           test_ahb();
      "reset_compute": test_reset_compute();
      "reset_fabric":  test_reset_fabric();
      "reset_both":    test_reset_both();
      "first_access":  test_first_access();
      default:         fatal($sformatf("unknown test %s", test));
    endcase

    repeat (20) @(posedge clk);
    end_run();
  end

endmodule
