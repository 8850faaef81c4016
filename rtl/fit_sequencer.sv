// =============================================================================
// fit_sequencer.sv: road issue, constant fetch and MAC control
// =============================================================================

module fit_sequencer
  import cleat_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Event bank from hit_capture. bank_valid must fall, or show the next
  // bank, at the edge that ends the bank_done cycle, because a bank is taken
  // in the first cycle that finds bank_valid high.
  input  logic                                bank_valid,
  output logic                                bank_done,
  input  logic [EVENT_W-1:0]                  bank_event,
  input  logic [NROADS-1:0]                   bank_road_valid,
  input  logic [NROADS-1:0][NLAYERS-1:0]      bank_present,
  input  logic [NROADS-1:0][1:0]              bank_eta,
  input  logic [NROADS-1:0][NLAYERS-1:0][COORD_W-1:0] bank_coord,
  input  logic [15:0]                         bank_dropped,
  input  logic [7:0]                          bank_overflow,

  // constant store
  output logic                                cst_req,
  output logic [7:0]                          cst_addr,
  input  logic                                cst_valid,
  input  logic [127:0]                        cst_data,

  // MAC operands and controls
  output logic [3:0][CONST_W-1:0]             mac_constant,
  output logic [COORD_W-1:0]                  mac_coordinate,
  output logic                                mac_product_load,
  output logic                                mac_accumulate,
  output logic                                mac_offset_load,

  // results to fit_output
  output logic                                result_low_load,
  output logic                                result_high_load,
  output logic [3:0]                          road_pattern,
  output logic [1:0]                          road_index,
  output logic [EVENT_W-1:0]                  road_event,

  // tile trailer to fit_output
  output logic                                trailer_load,
  output logic [EVENT_W-1:0]                  trailer_event,
  output logic [15:0]                         trailer_dropped,
  output logic [7:0]                          trailer_overflow,
  output logic [7:0]                          trailer_unfitted,

  // FIFO space in fit_output
  output logic                                road_issue,
  input  logic                                room,
  input  logic                                trailer_ready,
  input  logic                                output_idle,

  output logic                                fit_idle
);

  // Words of one road in request order: column 0, offsets, columns 1 to 7,
  // once for each pass, followed by one cycle without a request.
  localparam int ROAD_WORDS  = 2 * SET_WORDS;
  localparam int ROAD_CYCLES = ROAD_WORDS + 1;

  // ---------------------------------------------------------------------------
  // Road classification
  // ---------------------------------------------------------------------------

  logic [NROADS-1:0]      road_fitted;
  logic [NROADS-1:0]      road_unfitted;
  logic [NROADS-1:0][3:0] pattern;

  always_comb begin
    for (int road = 0; road < NROADS; road++) begin
      logic [NLAYERS-1:0] missing;

      missing = ~bank_present[road];
      road_fitted[road]   = bank_road_valid[road] && ((missing & (missing - 1'b1)) == '0);
      road_unfitted[road] = bank_road_valid[road] && !road_fitted[road];
      pattern[road] = '0;
      for (int layer = 0; layer < NLAYERS; layer++) begin
        if (missing[layer]) begin
          pattern[road] = 4'(layer + 1);
        end
      end
    end
  end

  function automatic logic [2:0] next_fitted(logic [NROADS-1:0] fitted, int after);
    logic [2:0] found;

    found = 3'(NROADS);
    for (int road = NROADS - 1; road >= 0; road--) begin
      if (road > after && fitted[road]) begin
        found = 3'(road);
      end
    end
    return found;
  endfunction

  // ---------------------------------------------------------------------------
  // Issue state machine
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_SCAN,
    ISSUE_REQUEST,
    ISSUE_DRAIN
  } issue_state_t;

  issue_state_t issue_state;
  logic [2:0]   issue_road;
  logic [4:0]   issue_count;
  logic [7:0]   issue_base;
  logic [2:0]   roads_issued;
  logic [2:0]   roads_returned;
  logic [2:0]   unfitted;
  logic         result_pending;

  logic         bank_start;
  logic         issue_now;
  logic         trailer_now;
  logic [7:0]   base_now;
  logic         request_next;
  logic [7:0]   address_next;

  assign bank_start  = (issue_state == ISSUE_IDLE) && bank_valid;
  assign issue_now   = (issue_state == ISSUE_SCAN) && !issue_road[2] &&
                       road_fitted[issue_road[1:0]] && room;
  assign trailer_now = (issue_state == ISSUE_DRAIN) && (roads_returned == roads_issued) &&
                       !result_pending && trailer_ready && room;

  // base = 9 * (9 * eta + pattern)
  assign base_now = 8'(81 * bank_eta[issue_road[1:0]]) + 8'(9 * pattern[issue_road[1:0]]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_state  <= ISSUE_IDLE;
      issue_road   <= '0;
      issue_count  <= '0;
      roads_issued <= '0;
      unfitted     <= '0;
    end else begin
      case (issue_state)
        ISSUE_IDLE: begin
          if (bank_start) begin
            issue_state  <= ISSUE_SCAN;
            issue_road   <= '0;
            roads_issued <= '0;
            unfitted     <= '0;
          end
        end

        ISSUE_SCAN: begin
          if (issue_road[2]) begin
            issue_state <= ISSUE_DRAIN;
          end else if (issue_now) begin
            issue_state  <= ISSUE_REQUEST;
            issue_count  <= 5'd1;
            roads_issued <= roads_issued + 1'b1;
          end else if (!road_fitted[issue_road[1:0]]) begin
            issue_road <= issue_road + 1'b1;
            unfitted   <= unfitted + 3'(road_unfitted[issue_road[1:0]]);
          end
        end

        ISSUE_REQUEST: begin
          if (issue_count == 5'(ROAD_CYCLES - 1)) begin
            issue_state <= ISSUE_SCAN;
            issue_road  <= issue_road + 1'b1;
          end else begin
            issue_count <= issue_count + 1'b1;
          end
        end

        ISSUE_DRAIN: begin
          if (trailer_now) begin
            issue_state <= ISSUE_IDLE;
          end
        end
      endcase
    end
  end

  // road base address
  logic base_clk;

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (issue_now),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_base <= '0;
    end else begin
      issue_base <= base_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Constant requests
  // ---------------------------------------------------------------------------

  // word offset within the set for request n of a road
  function automatic logic [3:0] word_offset(logic [4:0] count);
    logic [4:0] column;

    column = (count >= 5'(SET_WORDS)) ? count - 5'(SET_WORDS) : count;
    case (column)
      5'd0:    return 4'd1;
      5'd1:    return 4'd0;
      default: return column[3:0];
    endcase
  endfunction

  assign request_next = issue_now ||
                        ((issue_state == ISSUE_REQUEST) && (issue_count < 5'(ROAD_WORDS)));
  assign address_next = issue_now ? base_now + 8'd1
                                  : issue_base + 8'(word_offset(issue_count));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cst_req <= 1'b0;
    end else begin
      cst_req <= request_next;
    end
  end

  logic address_clk;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (request_next),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      cst_addr <= '0;
    end else begin
      cst_addr <= address_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Operand register
  // ---------------------------------------------------------------------------

  logic         word_valid;
  logic [127:0] word;
  logic         word_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= cst_valid;
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (cst_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= cst_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Return tracking
  // ---------------------------------------------------------------------------

  // Words are counted as they arrive, so the fetch latency may vary. The
  // counters name the word that stands in the operand register.
  logic [1:0] return_road;
  logic       return_pass;
  logic [3:0] return_column;
  logic       road_end;
  logic       pass_end;

  logic [1:0] road_next;
  logic       pass_next;
  logic [3:0] column_next;
  logic       bank_started;
  logic [1:0] first_road;
  logic [1:0] following_road;

  assign pass_end = word_valid && (return_column == 4'(SET_WORDS - 1));
  assign road_end = pass_end && return_pass;

  // The first and the following fitted road are registered to keep the
  // priority search out of the coordinate path. Both settle long before
  // the words that use them arrive.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_started   <= 1'b0;
      first_road     <= '0;
      following_road <= '0;
    end else begin
      bank_started   <= bank_start;
      first_road     <= 2'(next_fitted(road_fitted, -1));
      following_road <= 2'(next_fitted(road_fitted, int'(return_road)));
    end
  end

  always_comb begin
    road_next   = return_road;
    pass_next   = return_pass;
    column_next = return_column;
    if (bank_started) begin
      road_next   = first_road;
      pass_next   = 1'b0;
      column_next = '0;
    end else if (pass_end) begin
      column_next = '0;
      pass_next   = !return_pass;
      if (return_pass) begin
        road_next = following_road;
      end
    end else if (word_valid) begin
      column_next = return_column + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_road    <= '0;
      return_pass    <= 1'b0;
      return_column  <= '0;
      roads_returned <= '0;
    end else begin
      return_road   <= road_next;
      return_pass   <= pass_next;
      return_column <= column_next;
      if (bank_started) begin
        roads_returned <= '0;
      end else if (road_end) begin
        roads_returned <= roads_returned + 1'b1;
      end
    end
  end

  // The coordinate register holds the coordinate of the word expected
  // next. Its select comes from registers alone, because the multiplexer
  // spans every road and layer of the bank.
  logic [COORD_W-1:0] coordinate;
  logic               coordinate_clk;
  logic [1:0]         candidate_road;
  logic [2:0]         candidate_layer;
  logic               column_last;

  assign column_last     = return_column == 4'(SET_WORDS - 1);
  assign candidate_road  = (column_last && return_pass) ? following_road : return_road;
  assign candidate_layer = column_last ? 3'd0 : return_column[2:0];

  clock_gate u_coordinate_gate (
    .clk         (clk),
    .enable      (word_valid || bank_started),
    .test_enable (scan_en),
    .gated_clk   (coordinate_clk)
  );

  always_ff @(posedge coordinate_clk or negedge rst_n) begin
    if (!rst_n) begin
      coordinate <= '0;
    end else if (bank_started) begin
      coordinate <= bank_coord[first_road][0];
    end else begin
      coordinate <= bank_coord[candidate_road][candidate_layer];
    end
  end

  // ---------------------------------------------------------------------------
  // MAC control
  // ---------------------------------------------------------------------------

  logic accumulate_pending;
  logic pass_done;
  logic pass_done_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_pending <= 1'b0;
      pass_done          <= 1'b0;
      pass_done_high     <= 1'b0;
      result_low_load    <= 1'b0;
      result_high_load   <= 1'b0;
    end else begin
      accumulate_pending <= word_valid && (return_column >= 4'd2);
      pass_done          <= pass_end;
      pass_done_high     <= road_end;
      result_low_load    <= pass_done && !pass_done_high;
      result_high_load   <= pass_done_high;
    end
  end

  assign result_pending = pass_done || result_high_load;

  for (genvar mac = 0; mac < 4; mac++) begin : g_constant
    assign mac_constant[mac] = return_pass ? word[CONST_W*(mac+4) +: CONST_W]
                                           : word[CONST_W*mac +: CONST_W];
  end

  assign mac_coordinate   = coordinate;
  assign mac_product_load = word_valid && (return_column != 4'd1);
  assign mac_offset_load  = word_valid && (return_column == 4'd1);
  assign mac_accumulate   = mac_offset_load || accumulate_pending;

  // ---------------------------------------------------------------------------
  // Road data for the record
  // ---------------------------------------------------------------------------

  logic road_clk;

  clock_gate u_road_gate (
    .clk         (clk),
    .enable      (road_end),
    .test_enable (scan_en),
    .gated_clk   (road_clk)
  );

  always_ff @(posedge road_clk or negedge rst_n) begin
    if (!rst_n) begin
      road_pattern <= '0;
      road_index   <= '0;
      road_event   <= '0;
    end else begin
      road_pattern <= pattern[return_road];
      road_index   <= return_road;
      road_event   <= bank_event;
    end
  end

  // ---------------------------------------------------------------------------
  // Trailer and bank release
  // ---------------------------------------------------------------------------

  assign road_issue       = issue_now;
  assign trailer_load     = trailer_now;
  assign bank_done        = trailer_now;
  assign trailer_event    = bank_event;
  assign trailer_dropped  = bank_dropped;
  assign trailer_overflow = bank_overflow;
  assign trailer_unfitted = 8'(unfitted);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_idle <= 1'b1;
    end else begin
      fit_idle <= (issue_state == ISSUE_IDLE) && !bank_valid && output_idle;
    end
  end

  // ---------------------------------------------------------------------------
  // Fetch latency check
  // ---------------------------------------------------------------------------

  // Cycles from a road's issue to its column 0 in the operand register. The
  // counter feeds only the assertions and is removed by synthesis.
  logic [4:0] latency;
  logic [4:0] latency_max;
  logic       latency_open;
  logic       column_zero;

  assign column_zero = word_valid && !return_pass && (return_column == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency      <= '0;
      latency_max  <= '0;
      latency_open <= 1'b0;
    end else begin
      if (issue_now) begin
        latency      <= 5'd1;
        latency_open <= 1'b1;
      end else if (column_zero) begin
        latency_open <= 1'b0;
      end else if (latency_open && latency != 5'h1f) begin
        latency <= latency + 1'b1;
      end
      if (column_zero && latency > latency_max) begin
        latency_max <= latency;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (column_zero) begin
      assert (latency_open && latency <= 5'd6)
        else $error("road issue to column 0 took %0d cycles", latency);
    end
  end

  // ---------------------------------------------------------------------------
  // Return count checks
  // ---------------------------------------------------------------------------

  // Constant words requested and not yet returned, counted apart from the
  // column counters. Like the latency counter it feeds only the assertions.
  logic [4:0] words_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_pending <= '0;
    end else begin
      words_pending <= words_pending + 5'(cst_req) - 5'(cst_valid);
    end
  end

  // roads_returned keeps the last event's count until the cycle after
  // bank_start, which the first two checks skip.
  returned_within_issued: assert property (@(posedge clk)
      bank_started || (roads_returned <= roads_issued))
    else $error("%0d roads returned of %0d issued", roads_returned, roads_issued);

  return_of_issued_road: assert property (@(posedge clk)
      !road_end || (!bank_started && (roads_returned < roads_issued)))
    else $error("road returned with %0d of %0d already back", roads_returned, roads_issued);

  word_after_request: assert property (@(posedge clk)
      !cst_valid || (words_pending != '0))
    else $error("constant word returned without a request");

  end_after_returns: assert property (@(posedge clk)
      !trailer_now || (!cst_req && (words_pending == '0) && !word_valid &&
                       (return_column == '0) && !return_pass))
    else $error("event %0d ended with %0d constant words outstanding", bank_event, words_pending);

  final begin
    assert (latency_max <= 5'd6)
      $display("FIGURE road_to_column_max %0d", latency_max);
    else
      $error("road issue to column 0 reached %0d cycles", latency_max);
  end

endmodule
