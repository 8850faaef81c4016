// =============================================================================
// cdc_request.sv: four-phase request handshake between the clocks
// =============================================================================

module cdc_request
  import cleat_pkg::*;
(
  input  logic        scan_en,

  // fabric side
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        fabric_start,
  input  logic        fabric_write,
  input  logic [15:0] fabric_addr,
  input  logic [31:0] fabric_wdata,
  output logic        fabric_done,
  output logic        fabric_error,
  output logic [31:0] fabric_rdata,
  output logic        compute_ready,

  // compute side
  input  logic        clk,
  input  logic        rst_n,
  output logic        creq_valid,
  output logic        creq_write,
  output logic [15:0] creq_addr,
  output logic [31:0] creq_wdata,
  input  logic        cresp_valid,
  input  logic [31:0] cresp_rdata
);


  // ---------------------------------------------------------------------------
  // Fabric side
  // ---------------------------------------------------------------------------
  logic        req;
  logic        ack;
  logic        armed;
  logic        ack_sync;
  logic        ack_last;
  logic        ack_rise;
  logic        pending;
  logic        waiting;
  logic        held_clk;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] held_rdata;
  logic        copy_clk;

  sync_2ff u_ack_sync (
    .clk   (ahb_hclk),
    .rst_n (ahb_hresetn),
    .d     (ack),
    .q     (ack_sync)
  );

  sync_2ff u_ready_sync (
    .clk   (ahb_hclk),
    .rst_n (ahb_hresetn),
    .d     (armed),
    .q     (compute_ready)
  );

  assign ack_rise = ack_sync && !ack_last;
  assign waiting  = fabric_start || pending;

  // The held request loads on the edge that raises req. The compute side
  // copies it at least two of its cycles later, so these paths need only the
  // one-period maximum delay of the crossings.
  clock_gate u_held_gate (
    .clk         (ahb_hclk),
    .enable      (fabric_start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= fabric_write;
    held_addr  <= fabric_addr;
    held_wdata <= fabric_wdata;
  end

  // A new request waits while the acknowledge of the previous one is still
  // high. A compute domain that drops out of ready ends the transfer with
  // ERROR, unless its acknowledge edge arrives in the same cycle.
  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      req          <= 1'b0;
      pending      <= 1'b0;
      ack_last     <= 1'b0;
      fabric_done  <= 1'b0;
      fabric_error <= 1'b0;
    end else begin
      ack_last     <= ack_sync;
      fabric_done  <= 1'b0;
      fabric_error <= !(req && ack_rise);

      if (req) begin
        if (ack_rise || !compute_ready) begin
          req         <= 1'b0;
          fabric_done <= 1'b1;
        end
      end else if (waiting) begin
        if (!compute_ready) begin
          pending     <= 1'b0;
          fabric_done <= 1'b1;
        end else if (!ack_sync) begin
          req     <= 1'b1;
          pending <= 1'b0;
        end else begin
          pending <= 1'b1;
        end
      end
    end
  end

  // read data copy
  clock_gate u_copy_gate (
    .clk         (ahb_hclk),
    .enable      (ack_rise),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      fabric_rdata <= 32'h0000_0000;
    end else begin
      fabric_rdata <= held_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Compute side
  // ---------------------------------------------------------------------------
  logic       req_sync;
  logic       req_last;
  logic       req_rise;
  logic [1:0] settle;
  logic       request_clk;
  logic       answer_clk;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  assign req_rise = req_sync && !req_last;

  // The synchronizer holds its reset value for two cycles after reset, so
  // req low is only believed from the third cycle on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle     <= 2'b00;
      armed      <= 1'b0;
      req_last   <= 1'b0;
      creq_valid <= 1'b0;
      ack        <= 1'b0;
    end else begin
      settle     <= {settle[0], 1'b1};
      req_last   <= req_sync;
      creq_valid <= req_rise && armed;

      if (settle[1] && !req_sync) begin
        armed <= 1'b1;
      end

      if (cresp_valid) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // request copy
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (req_rise),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      creq_write <= 1'b0;
      creq_addr  <= 16'h0000;
      creq_wdata <= 32'h0000_0000;
    end else begin
      creq_write <= held_write;
      creq_addr  <= held_addr;
      creq_wdata <= held_wdata;
    end
  end

  // held read data, no reset
  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (cresp_valid),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    held_rdata <= cresp_rdata;
  end

  // ---------------------------------------------------------------------------
  // Protocol assertions
  // ---------------------------------------------------------------------------
  assert property (@(posedge ahb_hclk) disable iff (!ahb_hresetn)
    !(fabric_start && (req || pending)));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(req_rise && armed && ack));

endmodule
