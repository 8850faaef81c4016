// =============================================================================
// cluster_buffer.sv: two-event hit store and replay reads
// =============================================================================

module cluster_buffer
  import cleat_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // fill side
  input  logic        wr_valid,
  input  logic [31:0] wr_data,
  input  logic        wr_end,
  output logic        wr_ready,

  // replay side
  input  logic        replay_start,
  output logic        rd_valid,
  output logic        rd_end,
  output logic [31:0] rd_data,

  output logic        buffer_idle
);

  // ---------------------------------------------------------------------------
  // Half bookkeeping
  // ---------------------------------------------------------------------------

  logic            wr_half;
  logic [7:0]      wr_index;
  logic            rd_half;
  logic            rd_active;
  logic [7:0]      rd_index;
  logic [1:0]      half_full;
  logic [1:0][7:0] half_count;
  logic            issue_read;
  logic            issue_end;

  assign wr_ready   = !half_full[wr_half];
  assign issue_end  = rd_active & (rd_index == half_count[rd_half]);
  assign issue_read = rd_active & !issue_end & !wr_valid;

  // write pointer
  logic wr_clk;

  clock_gate u_wr_gate (
    .clk         (clk),
    .enable      (wr_valid | wr_end),
    .test_enable (scan_en),
    .gated_clk   (wr_clk)
  );

  always_ff @(posedge wr_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_half  <= 1'b0;
      wr_index <= '0;
    end else if (wr_end) begin
      wr_half  <= !wr_half;
      wr_index <= '0;
    end else begin
      wr_index <= wr_index + 8'd1;
    end
  end

  // hit counts of the stored events
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic       count_clk;
    logic [7:0] count;

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (wr_end & (wr_half == 1'(h))),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= wr_index;
      end
    end

    assign half_count[h] = count;

    // A half is released once its last replay read has been issued. The
    // port register keeps the order, so a write behind it cannot overtake.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half_full[h] <= 1'b0;
      end else if (wr_end & (wr_half == 1'(h))) begin
        half_full[h] <= 1'b1;
      end else if (issue_end & (rd_half == 1'(h))) begin
        half_full[h] <= 1'b0;
      end
    end
  end

  // read pointer
  logic rd_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_active <= 1'b0;
    end else if (replay_start) begin
      rd_active <= 1'b1;
    end else if (issue_end) begin
      rd_active <= 1'b0;
    end
  end

  clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (replay_start | issue_read | issue_end),
    .test_enable (scan_en),
    .gated_clk   (rd_clk)
  );

  always_ff @(posedge rd_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_half  <= 1'b0;
      rd_index <= '0;
    end else if (replay_start) begin
      rd_index <= '0;
    end else if (issue_end) begin
      rd_half  <= !rd_half;
    end else begin
      rd_index <= rd_index + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro port registers
  // ---------------------------------------------------------------------------

  logic        mem_men;
  logic        mem_wen;
  logic        mem_ren;
  logic [7:0]  mem_addr;
  logic [31:0] mem_din;
  logic [31:0] mem_dout;
  logic        addr_clk;
  logic        din_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
    end else begin
      mem_men <= wr_valid | issue_read;
      mem_wen <= wr_valid;
      mem_ren <= issue_read;
    end
  end

  clock_gate u_addr_gate (
    .clk         (clk),
    .enable      (wr_valid | issue_read),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  always_ff @(posedge addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_addr <= '0;
    end else if (wr_valid) begin
      mem_addr <= {wr_half, wr_index[6:0]};
    end else begin
      mem_addr <= {rd_half, rd_index[6:0]};
    end
  end

  clock_gate u_din_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (din_clk)
  );

  always_ff @(posedge din_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_din <= '0;
    end else begin
      mem_din <= wr_data;
    end
  end

  sram_256x32 u_sram (
    .clk  (clk),
    .men  (mem_men),
    .wen  (mem_wen),
    .ren  (mem_ren),
    .addr (mem_addr),
    .din  (mem_din),
    .dout (mem_dout)
  );

  // ---------------------------------------------------------------------------
  // Read data capture
  // ---------------------------------------------------------------------------

  // The end marker takes no macro cycle but rides the same stages, so it
  // reaches the replay pipeline behind the event's last hit.
  logic end_at_pins;
  logic read_at_macro;
  logic end_at_macro;
  logic dout_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_at_pins   <= 1'b0;
      read_at_macro <= 1'b0;
      end_at_macro  <= 1'b0;
      rd_valid      <= 1'b0;
      rd_end        <= 1'b0;
    end else begin
      end_at_pins   <= issue_end;
      read_at_macro <= mem_ren;
      end_at_macro  <= end_at_pins;
      rd_valid      <= read_at_macro;
      rd_end        <= end_at_macro;
    end
  end

  // the macro output goes straight into this register, about 5 ns after the edge
  clock_gate u_dout_gate (
    .clk         (clk),
    .enable      (read_at_macro),
    .test_enable (scan_en),
    .gated_clk   (dout_clk)
  );

  always_ff @(posedge dout_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= mem_dout;
    end
  end

  assign buffer_idle = !(|half_full) & !rd_active & (wr_index == 8'd0)
                     & !end_at_pins & !read_at_macro & !end_at_macro & !rd_valid & !rd_end;

endmodule
