// =============================================================================
// ahb_slave.sv: AHB-Lite slave and fabric-side registers
// =============================================================================

module ahb_slave
  import cleat_pkg::*;
(
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // fabric side of the handshake
  input  logic        compute_ready,
  output logic        fabric_start,
  output logic        fabric_write,
  output logic [15:0] fabric_addr,
  output logic [31:0] fabric_wdata,
  input  logic        fabric_done,
  input  logic        fabric_error,
  input  logic [31:0] fabric_rdata
);


  localparam logic [31:0] BLOCK_ID = 32'hC1EA0100;

  // ---------------------------------------------------------------------------
  // Address phase decode
  // ---------------------------------------------------------------------------
  logic       transfer;
  logic       local_side;
  logic       compute_side;
  logic       bad_transfer;
  logic       compute_transfer;
  logic [9:0] local_offset;

  assign transfer     = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign local_side   = ahb_haddr[15:12] == 4'h0;
  assign compute_side = ahb_haddr[15:12] == 4'h1 || ahb_haddr[15:14] == 2'b01;
  assign local_offset = ahb_haddr[11:2];

  assign bad_transfer = ahb_hsize != 3'd2
                     || ahb_haddr[1:0] != 2'b00
                     || !(local_side || compute_side)
                     || (compute_side && !compute_ready);

  assign compute_transfer = transfer && compute_side && !bad_transfer;

  // ---------------------------------------------------------------------------
  // Response state
  // ---------------------------------------------------------------------------
  // HREADYOUT low with HRESP low waits for the handshake, HREADYOUT low with
  // HRESP high is the first cycle of an ERROR response.
  logic scratch_write;

  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      fabric_start  <= 1'b0;
      scratch_write <= 1'b0;
    end else begin
      fabric_start  <= compute_transfer;
      scratch_write <= transfer && !bad_transfer && local_side && ahb_hwrite && local_offset == 10'd2;

      if (ahb_hready) begin
        ahb_hreadyout <= !(transfer && (bad_transfer || compute_side));
        ahb_hresp     <= transfer && bad_transfer;
      end else if (ahb_hresp) begin
        ahb_hreadyout <= 1'b1;
      end else if (fabric_done) begin
        ahb_hreadyout <= !fabric_error;
        ahb_hresp     <= fabric_error;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Compute-side request
  // ---------------------------------------------------------------------------
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (ahb_hclk),
    .enable      (compute_transfer),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      fabric_write <= 1'b0;
      fabric_addr  <= 16'h0000;
    end else begin
      fabric_write <= ahb_hwrite;
      fabric_addr  <= ahb_haddr;
    end
  end

  // write data is valid in the first data-phase cycle, when fabric_start is high
  assign fabric_wdata = ahb_hwdata;

  // ---------------------------------------------------------------------------
  // SCRATCH
  // ---------------------------------------------------------------------------
  logic        scratch_clk;
  logic [31:0] scratch;

  clock_gate u_scratch_gate (
    .clk         (ahb_hclk),
    .enable      (scratch_write),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      scratch <= 32'h0000_0000;
    end else begin
      scratch <= ahb_hwdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  logic        rdata_clk;
  logic        rdata_load;
  logic [31:0] local_rdata;

  // A SCRATCH read right behind a SCRATCH write takes the write data, which
  // is still on the bus while the register loads it.
  always_comb begin
    case (local_offset)
      10'd0:   local_rdata = BLOCK_ID;
      10'd1:   local_rdata = {31'd0, compute_ready};
      10'd2:   local_rdata = scratch_write ? ahb_hwdata : scratch;
      default: local_rdata = 32'h0000_0000;
    endcase
  end

  // An ERROR response carries zeros in both of its cycles, so no compute data
  // left from before a compute reset reaches the bus with it.
  assign rdata_load = fabric_done || (transfer && (!ahb_hwrite || bad_transfer));

  clock_gate u_rdata_gate (
    .clk         (ahb_hclk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= 32'h0000_0000;
    end else if (fabric_done) begin
      ahb_hrdata <= fabric_error ? 32'h0000_0000 : fabric_rdata;
    end else begin
      ahb_hrdata <= bad_transfer ? 32'h0000_0000 : local_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  error_data_zero: assert property (@(posedge ahb_hclk) !(ahb_hresp && (ahb_hrdata != 32'h0000_0000)))
    else $error("ERROR response with read data");

endmodule
