// =============================================================================
// fit_output.sv: rounding, chi-square cut, records and output FIFO
// =============================================================================

module fit_output
  import cleat_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // accumulators of the four MACs
  input  logic [3:0][ACC_W-1:0]        mac_acc,

  // results and road data from fit_sequencer
  input  logic                         result_low_load,   // mac_acc holds rows 0 to 3
  input  logic                         result_high_load,  // mac_acc holds rows 4 to 7
  input  logic [3:0]                   road_pattern,      // valid with result_high_load
  input  logic [1:0]                   road_index,
  input  logic [EVENT_W-1:0]           road_event,

  // tile trailer from fit_sequencer
  input  logic                         trailer_load,
  input  logic [EVENT_W-1:0]           trailer_event,
  input  logic [15:0]                  trailer_dropped,
  input  logic [7:0]                   trailer_overflow,
  input  logic [7:0]                   trailer_unfitted,

  // FIFO space, claimed two beats at a time
  input  logic                         road_issue,        // claims a road's record
  output logic                         room,              // two more beats can be claimed
  output logic                         trailer_ready,     // no tile trailer waits
  output logic                         output_idle,       // FIFO and output registers empty

  // settings
  input  logic [31:0]                  cfg_chi2_cut,
  input  logic [1:0]                   cfg_sector,

  // track stream
  output logic                         trk_valid,
  input  logic                         trk_ready,
  output logic [63:0]                  trk_data,
  output logic                         trk_last
);

  localparam int FIFO_DEPTH = 16;
  localparam int PARAM_W    = 16;
  localparam int SQUARE_W   = CHI2_W;

  // ---------------------------------------------------------------------------
  // Rounding
  // ---------------------------------------------------------------------------

  // Adding 2047 for negative values and 2048 otherwise before the
  // arithmetic shift rounds ties away from zero.
  logic [3:0][RESID_W-1:0] value;
  logic [3:0][PARAM_W-1:0] param;

  for (genvar mac = 0; mac < 4; mac++) begin : g_round
    logic [ACC_W-1:0] biased;
    logic             high_ones;
    logic             high_zeros;

    assign biased     = mac_acc[mac] + (mac_acc[mac][ACC_W-1] ? ACC_W'(2047) : ACC_W'(2048));
    assign value[mac] = biased[CONST_FRAC +: RESID_W];
    assign high_ones  = &value[mac][RESID_W-1:PARAM_W-1];
    assign high_zeros = ~|value[mac][RESID_W-1:PARAM_W-1];

    // saturate to 16 bits
    assign param[mac] = (high_ones || high_zeros) ? value[mac][PARAM_W-1:0]
                      : {value[mac][RESID_W-1], {(PARAM_W-1){~value[mac][RESID_W-1]}}};
  end

  // ---------------------------------------------------------------------------
  // Result registers
  // ---------------------------------------------------------------------------

  logic                          low_clk;
  logic                          high_clk;
  logic [63:0]                   beat_params;
  logic [PARAM_W-1:0]            param4;
  logic [2:0][RESID_W-1:0]       residual;
  logic [3:0]                    record_pattern;
  logic [1:0]                    record_road;
  logic [EVENT_W-1:0]            record_event;

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (result_low_load),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_params <= '0;
    end else begin
      beat_params <= {param[3], param[2], param[1], param[0]};
    end
  end

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (result_high_load),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      param4         <= '0;
      residual       <= '0;
      record_pattern <= '0;
      record_road    <= '0;
      record_event   <= '0;
    end else begin
      param4         <= param[0];
      residual       <= {value[3], value[2], value[1]};
      record_pattern <= road_pattern;
      record_road    <= road_index;
      record_event   <= road_event;
    end
  end

  // ---------------------------------------------------------------------------
  // Chi-square, one shared squarer over three cycles
  // ---------------------------------------------------------------------------

  // term_phase walks rows 5, 6 and 7 through the operand stage
  logic [1:0] term_phase;
  logic       operand_valid;
  logic       operand_first;
  logic       operand_last;
  logic       square_valid;
  logic       square_first;
  logic       square_last;
  logic       chi2_added;
  logic       chi2_low_added;
  logic       chi2_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_phase    <= '0;
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last  <= 1'b0;
      square_valid  <= 1'b0;
      square_first  <= 1'b0;
      square_last   <= 1'b0;
      chi2_added     <= 1'b0;
      chi2_low_added <= 1'b0;
      chi2_done      <= 1'b0;
    end else begin
      if (result_high_load) begin
        term_phase <= 2'd1;
      end else if (term_phase != '0) begin
        term_phase <= (term_phase == 2'd3) ? 2'd0 : term_phase + 1'b1;
      end
      operand_valid <= term_phase != '0;
      operand_first <= term_phase == 2'd1;
      operand_last  <= term_phase == 2'd3;
      square_valid  <= operand_valid;
      square_first  <= operand_first;
      square_last   <= operand_last;
      chi2_added     <= square_valid && square_last;
      chi2_low_added <= chi2_added;
      chi2_done      <= chi2_low_added;
    end
  end

  // Operand stage keeps the ones' complement of a negative value and its
  // sign. The square of the magnitude m' + s is m'^2 + 2 s m' + s.
  logic                operand_clk;
  logic [RESID_W-1:0]  selected;
  logic [RESID_W-1:0]  magnitude;
  logic                negative;

  assign selected = residual[term_phase - 2'd1];

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (term_phase != '0),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
      negative  <= 1'b0;
    end else begin
      magnitude <= selected ^ {RESID_W{selected[RESID_W-1]}};
      negative  <= selected[RESID_W-1];
    end
  end

  // square rows: one per magnitude bit, the 2 s m' row and the s bit
  localparam int ROWS = RESID_W + 2;

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++)
      count = (count / 3) * 2 + count % 3;
    return count;
  endfunction

  function automatic int tree_depth(int rows);
    int count;
    int depth;
    count = rows;
    depth = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + count % 3;
      depth++;
    end
    return depth;
  endfunction

  localparam int DEPTH = tree_depth(ROWS);

  logic [SQUARE_W-1:0] tree [DEPTH+1][ROWS];

  for (genvar bit_index = 0; bit_index < RESID_W; bit_index++) begin : g_row
    assign tree[0][bit_index] =
      SQUARE_W'(magnitude & {RESID_W{magnitude[bit_index]}}) << bit_index;
  end

  assign tree[0][RESID_W]   = SQUARE_W'(magnitude & {RESID_W{negative}}) << 1;
  assign tree[0][RESID_W+1] = SQUARE_W'(negative);

  for (genvar level = 0; level < DEPTH; level++) begin : g_level
    localparam int COUNT  = rows_after(ROWS, level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_csa
      logic [SQUARE_W-1:0] a;
      logic [SQUARE_W-1:0] b;
      logic [SQUARE_W-1:0] c;
      logic [SQUARE_W-1:0] majority;

      assign a = tree[level][3*group];
      assign b = tree[level][3*group+1];
      assign c = tree[level][3*group+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign tree[level+1][2*group]   = a ^ b ^ c;
      assign tree[level+1][2*group+1] = {majority[SQUARE_W-2:0], 1'b0};
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_pass
      assign tree[level+1][2*GROUPS+rest] = tree[level][3*GROUPS+rest];
    end
  end

  // square in carry-save form
  logic                square_clk;
  logic [SQUARE_W-1:0] square_sum;
  logic [SQUARE_W-1:0] square_carry;

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_sum   <= '0;
      square_carry <= '0;
    end else begin
      square_sum   <= tree[DEPTH][0];
      square_carry <= tree[DEPTH][1];
    end
  end

  // chi-square sum, kept in carry-save form until the last term
  logic                chi2_clk;
  logic [CHI2_W-1:0]   chi2_sum;
  logic [CHI2_W-1:0]   chi2_carry;
  logic [CHI2_W-1:0]   start_sum;
  logic [CHI2_W-1:0]   start_carry;
  logic [CHI2_W-1:0]   first_sum;
  logic [CHI2_W-1:0]   first_carry;
  logic [CHI2_W-1:0]   first_majority;
  logic [CHI2_W-1:0]   second_majority;

  assign start_sum   = square_first ? '0 : chi2_sum;
  assign start_carry = square_first ? '0 : chi2_carry;

  assign first_majority = (start_sum & start_carry) | (start_sum & square_sum) |
                          (start_carry & square_sum);
  assign first_sum      = start_sum ^ start_carry ^ square_sum;
  assign first_carry    = {first_majority[CHI2_W-2:0], 1'b0};
  assign second_majority = (first_sum & first_carry) | (first_sum & square_carry) |
                           (first_carry & square_carry);

  clock_gate u_chi2_gate (
    .clk         (clk),
    .enable      (square_valid),
    .test_enable (scan_en),
    .gated_clk   (chi2_clk)
  );

  always_ff @(posedge chi2_clk or negedge rst_n) begin
    if (!rst_n) begin
      chi2_sum   <= '0;
      chi2_carry <= '0;
    end else begin
      chi2_sum   <= first_sum ^ first_carry ^ square_carry;
      chi2_carry <= {second_majority[CHI2_W-2:0], 1'b0};
    end
  end

  // The carry-propagate add is split over two cycles, low half first, to
  // keep each adder short whatever form synthesis gives it.
  localparam int LOW_W  = CHI2_W / 2;
  localparam int HIGH_W = CHI2_W - LOW_W;

  logic              half_clk;
  logic [LOW_W:0]    low_total;
  logic [HIGH_W-1:0] high_sum;
  logic [HIGH_W-1:0] high_carry;

  clock_gate u_half_gate (
    .clk         (clk),
    .enable      (chi2_added),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_total  <= '0;
      high_sum   <= '0;
      high_carry <= '0;
    end else begin
      low_total  <= (LOW_W+1)'(chi2_sum[LOW_W-1:0]) + (LOW_W+1)'(chi2_carry[LOW_W-1:0]);
      high_sum   <= chi2_sum[CHI2_W-1:LOW_W];
      high_carry <= chi2_carry[CHI2_W-1:LOW_W];
    end
  end

  logic              total_clk;
  logic [CHI2_W-1:0] chi2;

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (chi2_low_added),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      chi2 <= '0;
    end else begin
      chi2 <= {high_sum + high_carry + HIGH_W'(low_total[LOW_W]), low_total[LOW_W-1:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Cut and record
  // ---------------------------------------------------------------------------

  logic                    keep;
  logic                    reject;
  logic [CHI2_FIELD_W-1:0] chi2_field;
  logic [63:0]             beat_track;

  assign keep   = chi2_done && (chi2 <= CHI2_W'(cfg_chi2_cut));
  assign reject = chi2_done && !keep;

  assign chi2_field = (|chi2[CHI2_W-1:CHI2_FIELD_W]) ? '1 : chi2[CHI2_FIELD_W-1:0];

  always_comb begin
    beat_track = '0;
    beat_track[REC_TYPE_LSB +: 2]            = REC_TRACK;
    beat_track[REC_SECTOR_LSB +: 2]          = cfg_sector;
    beat_track[REC_ROAD_LSB +: 2]            = record_road;
    beat_track[REC_PATTERN_LSB +: 4]         = record_pattern;
    beat_track[REC_EVENT_LSB +: EVENT_W]     = record_event;
    beat_track[REC_CHI2_LSB +: CHI2_FIELD_W] = chi2_field;
    beat_track[REC_PARAM4_LSB +: PARAM_W]    = param4;
  end

  // ---------------------------------------------------------------------------
  // Tile trailer
  // ---------------------------------------------------------------------------

  logic               trailer_clk;
  logic               trailer_pending;
  logic [EVENT_W-1:0] pending_event;
  logic [15:0]        pending_dropped;
  logic [7:0]         pending_overflow;
  logic [7:0]         pending_unfitted;
  logic [2:0]         tracks_sent;
  logic [2:0]         rejected;
  logic [63:0]        beat_counts;
  logic [63:0]        beat_trailer;

  clock_gate u_trailer_gate (
    .clk         (clk),
    .enable      (trailer_load),
    .test_enable (scan_en),
    .gated_clk   (trailer_clk)
  );

  always_ff @(posedge trailer_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_event    <= '0;
      pending_dropped  <= '0;
      pending_overflow <= '0;
      pending_unfitted <= '0;
    end else begin
      pending_event    <= trailer_event;
      pending_dropped  <= trailer_dropped;
      pending_overflow <= trailer_overflow;
      pending_unfitted <= trailer_unfitted;
    end
  end

  always_comb begin
    beat_counts = '0;
    beat_counts[TRL_TRACKS_LSB +: 16]  = 16'(tracks_sent);
    beat_counts[TRL_DROPPED_LSB +: 16] = pending_dropped;
    beat_counts[TRL_OVERFLOW_LSB +: 16] = 16'(pending_overflow);
    beat_counts[TRL_UNFITTED_LSB +: 8] = pending_unfitted;
    beat_counts[TRL_REJECTED_LSB +: 8] = 8'(rejected);

    beat_trailer = '0;
    beat_trailer[REC_TYPE_LSB +: 2]        = REC_TRAILER;
    beat_trailer[REC_SECTOR_LSB +: 2]      = cfg_sector;
    beat_trailer[REC_EVENT_LSB +: EVENT_W] = pending_event;
  end

  // ---------------------------------------------------------------------------
  // FIFO writes
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_TRACK,
    WRITE_TRAILER
  } write_state_t;

  write_state_t write_state;
  logic         record_busy;
  logic         trailer_start;
  logic         push;
  logic [63:0]  push_data;
  logic         push_last;

  // A road's record is busy from its high rows to its last beat or its
  // rejection. The trailer waits for it, so it follows the event's tracks.
  assign trailer_start = trailer_pending && !record_busy && (write_state == WRITE_IDLE);

  always_comb begin
    push      = 1'b0;
    push_data = beat_params;
    push_last = 1'b0;
    if (write_state == WRITE_TRACK) begin
      push      = 1'b1;
      push_data = beat_track;
    end else if (write_state == WRITE_TRAILER) begin
      push      = 1'b1;
      push_data = beat_trailer;
      push_last = 1'b1;
    end else if (keep) begin
      push = 1'b1;
    end else if (trailer_start) begin
      push      = 1'b1;
      push_data = beat_counts;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_state     <= WRITE_IDLE;
      record_busy     <= 1'b0;
      trailer_pending <= 1'b0;
      tracks_sent     <= '0;
      rejected        <= '0;
    end else begin
      if (write_state != WRITE_IDLE) begin
        write_state <= WRITE_IDLE;
      end else if (keep) begin
        write_state <= WRITE_TRACK;
      end else if (trailer_start) begin
        write_state <= WRITE_TRAILER;
      end

      if (result_high_load) begin
        record_busy <= 1'b1;
      end else if (reject || write_state == WRITE_TRACK) begin
        record_busy <= 1'b0;
      end

      if (trailer_load) begin
        trailer_pending <= 1'b1;
      end else if (write_state == WRITE_TRAILER) begin
        trailer_pending <= 1'b0;
      end

      if (write_state == WRITE_TRAILER) begin
        tracks_sent <= '0;
        rejected    <= '0;
      end else begin
        tracks_sent <= tracks_sent + 3'(write_state == WRITE_TRACK);
        rejected    <= rejected + 3'(reject);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO
  // ---------------------------------------------------------------------------

  localparam int POINTER_W = $clog2(FIFO_DEPTH);

  logic [64:0]                 entry [FIFO_DEPTH];
  logic [POINTER_W-1:0]        write_pointer;
  logic [POINTER_W-1:0]        read_pointer;
  logic [POINTER_W:0]          fifo_count;
  logic [POINTER_W:0]          claimed;
  logic [POINTER_W+1:0]        committed;
  logic                        pop;

  for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_W'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [64:0] data;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= {push_last, push_data};
      end
    end

    assign entry[slot] = data;
  end

  // Space is claimed when a road is issued or a trailer is taken and
  // returned beat by beat as the record is written, so a write never
  // finds the FIFO full.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
      claimed       <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(push);
      read_pointer  <= read_pointer + POINTER_W'(pop);
      fifo_count    <= fifo_count + (POINTER_W+1)'(push) - (POINTER_W+1)'(pop);
      claimed       <= claimed
                       + ((road_issue || trailer_load) ? (POINTER_W+1)'(2) : '0)
                       - (POINTER_W+1)'(push)
                       - (reject ? (POINTER_W+1)'(2) : '0);
    end
  end

  assign committed     = (POINTER_W+2)'(fifo_count) + (POINTER_W+2)'(claimed);
  assign room          = committed <= (POINTER_W+2)'(FIFO_DEPTH - 2);
  assign trailer_ready = !trailer_pending;

  // ---------------------------------------------------------------------------
  // Output and skid registers
  // ---------------------------------------------------------------------------

  // trk_ready drives only the enables of these two registers. The FIFO is
  // read while the skid register is empty, which depends on flops alone.
  logic        skid_valid;
  logic [64:0] skid;
  logic [64:0] head;
  logic        out_load;
  logic        skid_load;
  logic        out_clk;
  logic        skid_clk;

  assign head      = entry[read_pointer];
  assign pop       = (fifo_count != '0) && !skid_valid;
  assign out_load  = (skid_valid || pop) && (!trk_valid || trk_ready);
  assign skid_load = pop && trk_valid && !trk_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      trk_valid  <= (trk_valid && !trk_ready) || skid_valid || pop;
      skid_valid <= skid_valid ? !trk_ready : skid_load;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_last <= 1'b0;
      trk_data <= '0;
    end else begin
      {trk_last, trk_data} <= skid_valid ? skid : head;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid <= '0;
    end else begin
      skid <= head;
    end
  end

  assign output_idle = (fifo_count == '0) && (claimed == '0) && !trk_valid && !skid_valid &&
                       !trailer_pending;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Every term is low while the reset holds the flops.
  always_ff @(posedge clk) begin
    assert (!(push && fifo_count == (POINTER_W+1)'(FIFO_DEPTH)))
      else $error("output FIFO written while full");
    assert (!(result_low_load && trailer_pending))
      else $error("road results arrived while a trailer waits");
    assert (!(trailer_load && trailer_pending))
      else $error("second trailer while one waits");
    assert (!(keep && write_state != WRITE_IDLE))
      else $error("track record while the FIFO write port is busy");
  end

endmodule
