// =============================================================================
// constant_loader.sv: constant load and read-back requests
// =============================================================================

module constant_loader
  import cleat_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // request from the handshake
  input  logic             creq_valid,
  input  logic             creq_write,
  input  logic [15:0]      creq_addr,
  input  logic [31:0]      creq_wdata,
  output logic             cresp_valid,
  output logic [31:0]      cresp_rdata,

  // constant stores
  output logic [3:0]       ld_req,
  output logic             ld_write,
  output logic [7:0]       ld_word,
  output logic             ld_sram,
  output logic             ld_half,
  output logic [31:0]      ld_wdata,
  input  logic [3:0]       ld_ack,
  input  logic [3:0][31:0] ld_rdata
);


  // ---------------------------------------------------------------------------
  // Request
  // ---------------------------------------------------------------------------
  logic       access;
  logic [1:0] tile;
  logic       request_clk;

  assign access = creq_valid && creq_addr[15:14] == 2'b01;
  assign tile   = creq_addr[13:12];

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_write <= 1'b0;
      ld_word  <= 8'd0;
      ld_sram  <= 1'b0;
      ld_half  <= 1'b0;
      ld_wdata <= 32'h0000_0000;
    end else begin
      ld_write <= creq_write;
      ld_word  <= creq_addr[11:4];
      ld_sram  <= creq_addr[3];
      ld_half  <= creq_addr[2];
      ld_wdata <= creq_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Store selection and answer
  // ---------------------------------------------------------------------------
  logic [3:0]  finished;
  logic [31:0] read_value;

  assign finished = ld_req & ld_ack;

  always_comb begin
    read_value = 32'h0000_0000;
    for (int t = 0; t < NTILES; t++) begin
      if (finished[t]) begin
        read_value = read_value | ld_rdata[t];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_req      <= 4'b0000;
      cresp_valid <= 1'b0;
      cresp_rdata <= 32'h0000_0000;
    end else begin
      cresp_valid <= |finished;
      cresp_rdata <= ld_write ? 32'h0000_0000 : read_value;

      if (access) begin
        ld_req <= 4'b0001 << tile;
      end else begin
        ld_req <= ld_req & ~ld_ack;
      end
    end
  end

endmodule
