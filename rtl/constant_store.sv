// =============================================================================
// constant_store.sv: constant SRAM pair of one tile
// =============================================================================

module constant_store
  import cleat_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // fetch port of the tile
  input  logic         cst_req,
  input  logic [7:0]   cst_addr,
  output logic         cst_valid,
  output logic [127:0] cst_data,

  // load port of the constant loader
  input  logic         ld_req,
  input  logic         ld_write,
  input  logic [7:0]   ld_word,
  input  logic         ld_sram,
  input  logic         ld_half,
  input  logic [31:0]  ld_wdata,
  output logic         ld_ack,
  output logic [31:0]  ld_rdata
);

  // ---------------------------------------------------------------------------
  // Port arbitration
  // ---------------------------------------------------------------------------

  logic       load_stage1;
  logic       load_stage2;
  logic       load_issue;
  logic       fetch_stage1;
  logic       fetch_stage2;
  logic [1:0] select_q;
  logic       select_clk;

  // A load takes the port only in a cycle without a fetch, and only one load
  // is in the pipeline, because ld_req stays high until its acknowledge.
  assign load_issue = ld_req & ~cst_req & ~load_stage1 & ~load_stage2 & ~ld_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_stage1 <= 1'b0;
      fetch_stage2 <= 1'b0;
      cst_valid    <= 1'b0;
      load_stage1  <= 1'b0;
      load_stage2  <= 1'b0;
      ld_ack       <= 1'b0;
    end else begin
      fetch_stage1 <= cst_req;
      fetch_stage2 <= fetch_stage1;
      cst_valid    <= fetch_stage2;
      load_stage1  <= load_issue;
      load_stage2  <= load_stage1;
      ld_ack       <= load_stage2;
    end
  end

  // read-back quarter select
  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (load_issue),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= 2'd0;
    end else begin
      select_q <= {ld_sram, ld_half};
    end
  end

  // ---------------------------------------------------------------------------
  // SRAMs with their pin registers
  // ---------------------------------------------------------------------------

  logic [63:0] dout_q [2];

  for (genvar s = 0; s < 2; s++) begin : g_sram
    logic        load_here;
    logic        enable_d;
    logic        write_d;
    logic        read_d;
    logic        enable_q;
    logic        write_q;
    logic        read_q;
    logic        read_done;
    logic [7:0]  addr_q;
    logic [31:0] wdata_q;
    logic [1:0]  mask_q;
    logic [63:0] sram_dout;
    logic        addr_clk;
    logic        wdata_clk;
    logic        dout_clk;
    logic [63:0] dout_reg;

    assign load_here = load_issue & (ld_sram == 1'(s));
    assign enable_d  = cst_req | load_here;
    assign write_d   = load_here & ld_write;
    assign read_d    = cst_req | (load_here & ~ld_write);

    // enables
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q  <= 1'b0;
        write_q   <= 1'b0;
        read_q    <= 1'b0;
        read_done <= 1'b0;
      end else begin
        enable_q  <= enable_d;
        write_q   <= write_d;
        read_q    <= read_d;
        read_done <= enable_q & read_q;
      end
    end

    // address
    clock_gate u_addr_gate (
      .clk         (clk),
      .enable      (enable_d),
      .test_enable (scan_en),
      .gated_clk   (addr_clk)
    );

    always_ff @(posedge addr_clk or negedge rst_n) begin
      if (!rst_n) begin
        addr_q <= 8'd0;
      end else begin
        addr_q <= cst_req ? cst_addr : ld_word;
      end
    end

    // write data and quarter mask
    clock_gate u_wdata_gate (
      .clk         (clk),
      .enable      (write_d),
      .test_enable (scan_en),
      .gated_clk   (wdata_clk)
    );

    always_ff @(posedge wdata_clk or negedge rst_n) begin
      if (!rst_n) begin
        wdata_q <= 32'd0;
        mask_q  <= 2'd0;
      end else begin
        wdata_q <= ld_wdata;
        mask_q  <= {ld_half, ~ld_half};
      end
    end

    sram_256x64 u_sram (
      .clk   (clk),
      .enable(enable_q),
      .write (write_q),
      .read  (read_q),
      .addr  (addr_q),
      .wdata ({wdata_q, wdata_q}),
      .mask  ({{32{mask_q[1]}}, {32{mask_q[0]}}}),
      .rdata (sram_dout)
    );

    // output register, straight from the macro pins
    clock_gate u_dout_gate (
      .clk         (clk),
      .enable      (read_done),
      .test_enable (scan_en),
      .gated_clk   (dout_clk)
    );

    always_ff @(posedge dout_clk or negedge rst_n) begin
      if (!rst_n) begin
        dout_reg <= 64'd0;
      end else begin
        dout_reg <= sram_dout;
      end
    end

    assign dout_q[s] = dout_reg;
  end

  // ---------------------------------------------------------------------------
  // Returned data
  // ---------------------------------------------------------------------------

  assign cst_data = {dout_q[1], dout_q[0]};
  assign ld_rdata = dout_q[select_q[1]][32 * select_q[0] +: 32];

endmodule
