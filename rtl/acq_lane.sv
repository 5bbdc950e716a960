// ============================================================================
// acq_lane.sv : correlator lane with carrier and code NCOs
// ============================================================================

module acq_lane
  import acq_pkg::*;
(
  input  logic       clk,
  input  logic       scan_en,
  input  logic       rst,

  // samples from the spine, start and last qualified by valid
  input  logic       in_valid,
  input  logic       in_start,
  input  logic       in_last,
  input  logic [1:0] in_i,
  input  logic [1:0] in_q,

  // configuration chain
  input  logic       cfg_shift,
  input  logic [7:0] cfg_byte_in,
  output logic [7:0] cfg_byte_out,

  // word register
  output dump_word_t word
);

  localparam int SEEK_LEAD  = TAPS - 1;
  localparam int STEP_BITS  = CODE_INDEX_WIDTH - 1;
  localparam int TAP_BITS   = 4;
  localparam int WIPE_BIAS  = 9;

  // Start value of a sum, which removes the bias of the samples of a pass.
  localparam logic [SUM_WIDTH-1:0] SUM_START = SUM_WIDTH'(-WIPE_BIAS * PASS_CYCLES);

  typedef enum logic [1:0] {
    SEEK_DONE,
    SEEK_START,
    SEEK_STEP,
    SEEK_FILL
  } seek_state_t;

  // ---------------------------------------------------------------- code, sample and carrier tables
  function automatic logic [G2_WIDTH-1:0] g1_step(input logic [G2_WIDTH-1:0] state);
    return {state[8:0], state[2] ^ state[9]};
  endfunction

  function automatic logic [G2_WIDTH-1:0] g2_step(input logic [G2_WIDTH-1:0] state);
    return {state[8:0], state[1] ^ state[2] ^ state[5] ^ state[7] ^ state[8] ^ state[9]};
  endfunction

  function automatic logic signed [WIPE_WIDTH-1:0] sample_value(input logic [1:0] code);
    case (code)
      2'b00:   return WIPE_WIDTH'(1);
      2'b01:   return WIPE_WIDTH'(3);
      2'b10:   return -WIPE_WIDTH'(1);
      default: return -WIPE_WIDTH'(3);
    endcase
  endfunction

  function automatic logic signed [WIPE_WIDTH-1:0] carrier_cos(input logic [2:0] index);
    case (index)
      3'd0, 3'd7: return WIPE_WIDTH'(2);
      3'd1, 3'd6: return WIPE_WIDTH'(1);
      3'd2, 3'd5: return -WIPE_WIDTH'(1);
      default:    return -WIPE_WIDTH'(2);
    endcase
  endfunction

  function automatic logic signed [WIPE_WIDTH-1:0] carrier_sin(input logic [2:0] index);
    case (index)
      3'd0, 3'd3: return WIPE_WIDTH'(1);
      3'd1, 3'd2: return WIPE_WIDTH'(2);
      3'd4, 3'd7: return -WIPE_WIDTH'(1);
      default:    return -WIPE_WIDTH'(2);
    endcase
  endfunction

  // ---------------------------------------------------------------- input register
  logic       smp_valid;
  logic       smp_start;
  logic       smp_last;
  logic [1:0] smp_i;
  logic [1:0] smp_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_valid <= 1'b0;
      smp_start <= 1'b0;
      smp_last  <= 1'b0;
    end else begin
      smp_valid <= in_valid;
      smp_start <= in_start;
      smp_last  <= in_last;
    end
    smp_i <= in_i;
    smp_q <= in_q;
  end

  // ---------------------------------------------------------------- configuration register
  lane_cfg_t cfg;
  logic      next_active;

  always_ff @(posedge clk) begin
    if (cfg_shift) begin
      cfg <= {cfg[CFG_BITS-9:0], cfg_byte_in};
    end
    if (rst) begin
      cfg.window <= WINDOW_BITS'(IDLE_WINDOW);
    end
  end

  assign cfg_byte_out = cfg[CFG_BITS-1 -: 8];
  assign next_active  = cfg.window != WINDOW_BITS'(IDLE_WINDOW);

  // ---------------------------------------------------------------- pass tag
  logic [WINDOW_BITS-1:0]      pass_window;
  logic                        pass_group;
  logic [BIN_BITS-1:0]         pass_bin;
  logic [DUMP_START_WIDTH-1:0] pass_dump_start;
  logic                        pass_active;
  logic                        sample_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_window <= WINDOW_BITS'(IDLE_WINDOW);
    end else if (smp_start) begin
      pass_window <= cfg.window;
    end
  end

  // tag and dump start of the running pass
  always_ff @(posedge clk) begin
    if (smp_start) begin
      pass_group      <= cfg.group;
      pass_bin        <= cfg.bin;
      pass_dump_start <= cfg.dump_start;
    end
  end

  assign pass_active = pass_window != WINDOW_BITS'(IDLE_WINDOW);
  assign sample_live = smp_start ? next_active : smp_valid & pass_active;

  // ---------------------------------------------------------------- datapath clock gate
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = pass_active | next_active | rst;

  acq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // ---------------------------------------------------------------- code seeker
  seek_state_t                 seek_state;
  logic [CODE_INDEX_WIDTH-1:0] seek_first;
  logic [STEP_BITS-1:0]        seek_steps;
  logic [STEP_BITS-1:0]        seek_count;
  logic                        seek_odd;
  logic [G2_WIDTH-1:0]         seek_g1;
  logic [G2_WIDTH-1:0]         seek_g2;
  logic [TAPS-1:0]             seek_chips;

  // half-chip of tap 15, index - 15 modulo 2046
  assign seek_first = cfg.index >= CODE_INDEX_WIDTH'(SEEK_LEAD) ?
                      cfg.index - CODE_INDEX_WIDTH'(SEEK_LEAD) :
                      cfg.index + CODE_INDEX_WIDTH'(HALF_CHIPS - SEEK_LEAD);
  assign seek_steps = seek_first[CODE_INDEX_WIDTH-1:1];

  // seeker state
  always_ff @(posedge clk) begin
    if (rst) begin
      seek_state <= SEEK_DONE;
    end else if (cfg_shift) begin
      seek_state <= SEEK_START;
    end else begin
      case (seek_state)
        SEEK_START: begin
          if (seek_steps == '0) begin
            seek_state <= SEEK_FILL;
          end else begin
            seek_state <= SEEK_STEP;
          end
        end
        SEEK_STEP: begin
          if (seek_count == STEP_BITS'(1)) begin
            seek_state <= SEEK_FILL;
          end
        end
        SEEK_FILL: begin
          if (seek_count == '0) begin
            seek_state <= SEEK_DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // The fill phase reuses the step counter, from 15 down to 0, and advances
  // the half-chip on every fill but the last.
  always_ff @(posedge clk) begin
    case (seek_state)
      SEEK_START: begin
        seek_g1    <= '1;
        seek_g2    <= cfg.g2_init;
        seek_odd   <= seek_first[0];
        seek_count <= seek_steps == '0 ? STEP_BITS'(SEEK_LEAD) : seek_steps;
      end
      SEEK_STEP: begin
        seek_g1    <= g1_step(seek_g1);
        seek_g2    <= g2_step(seek_g2);
        seek_count <= seek_count == STEP_BITS'(1) ? STEP_BITS'(SEEK_LEAD) : seek_count - 1'b1;
      end
      SEEK_FILL: begin
        seek_chips <= {seek_chips[TAPS-2:0], seek_g1[9] ^ seek_g2[9]};
        seek_count <= seek_count - 1'b1;
        if (seek_count != '0) begin
          seek_odd <= ~seek_odd;
        end
        if (seek_count != '0 && seek_odd) begin
          seek_g1 <= g1_step(seek_g1);
          seek_g2 <= g2_step(seek_g2);
        end
      end
      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------- carrier NCO
  logic [CARRIER_WIDTH-1:0] carrier_step;
  logic [CARRIER_WIDTH-1:0] carrier_phase;
  logic [2:0]               carrier_index;

  // The phase register holds the phase of the sample at the lane input.
  always_ff @(posedge datapath_clk) begin
    if (smp_start) begin
      carrier_step  <= cfg.carrier;
      carrier_phase <= cfg.carrier;
    end else if (sample_live) begin
      carrier_phase <= carrier_phase + carrier_step;
    end
  end

  assign carrier_index = smp_start ? 3'd0 : carrier_phase[CARRIER_WIDTH-1 -: 3];

  // ---------------------------------------------------------------- wipe-off
  logic signed [WIPE_WIDTH-1:0] value_i;
  logic signed [WIPE_WIDTH-1:0] value_q;
  logic signed [WIPE_WIDTH-1:0] cos_value;
  logic signed [WIPE_WIDTH-1:0] sin_value;
  logic signed [WIPE_WIDTH-1:0] wiped_i;
  logic signed [WIPE_WIDTH-1:0] wiped_q;
  logic [WIPE_WIDTH-1:0]        wipe_plus_i;
  logic [WIPE_WIDTH-1:0]        wipe_minus_i;
  logic [WIPE_WIDTH-1:0]        wipe_plus_q;
  logic [WIPE_WIDTH-1:0]        wipe_minus_q;
  logic                         acc_start;
  logic                         acc_last;

  // wipe-off table
  assign value_i   = sample_value(smp_i);
  assign value_q   = sample_value(smp_q);
  assign cos_value = carrier_cos(carrier_index);
  assign sin_value = carrier_sin(carrier_index);
  assign wiped_i   = value_i * cos_value + value_q * sin_value;
  assign wiped_q   = value_q * cos_value - value_i * sin_value;

  // Both signs of the wiped sample are stored with a bias of 9, so every term
  // is non-negative. A cycle without a live sample adds zero and the sums hold.
  always_ff @(posedge datapath_clk) begin
    wipe_plus_i  <= sample_live ? WIPE_WIDTH'(WIPE_BIAS) + wiped_i : '0;
    wipe_minus_i <= sample_live ? WIPE_WIDTH'(WIPE_BIAS) - wiped_i : '0;
    wipe_plus_q  <= sample_live ? WIPE_WIDTH'(WIPE_BIAS) + wiped_q : '0;
    wipe_minus_q <= sample_live ? WIPE_WIDTH'(WIPE_BIAS) - wiped_q : '0;
  end

  // pass marks of the wipe-off register
  always_ff @(posedge clk) begin
    acc_start <= sample_live & smp_start;
    acc_last  <= sample_live & smp_last & ~rst;
  end

  // ---------------------------------------------------------------- code NCO and delay line
  logic [CODE_FRAC_WIDTH-1:0]  code_rate;
  logic [CODE_FRAC_WIDTH:0]    code_sum;
  logic [CODE_FRAC_WIDTH-1:0]  fraction_base;
  logic [CODE_FRAC_WIDTH-1:0]  fraction_step;
  logic [CODE_INDEX_WIDTH-1:0] code_index;
  logic [G2_WIDTH-1:0]         code_g1;
  logic [G2_WIDTH-1:0]         code_g2;
  logic [TAPS-1:0]             code_chips;
  logic                        next_chip;

  // The code state belongs to the sample in the wipe-off register, one sample
  // behind the carrier phase. The sum register holds the next fraction and
  // its carry, so the carry leaves a flop.
  assign fraction_base = smp_start ? cfg.fraction : code_sum[CODE_FRAC_WIDTH-1:0];
  assign fraction_step = smp_start ? cfg.rate : code_rate;
  assign next_chip     = code_g1[8] ^ code_g2[8];

  // fraction and carry
  always_ff @(posedge datapath_clk) begin
    if (sample_live) begin
      code_sum <= {1'b0, fraction_base} + {1'b0, fraction_step};
    end
  end

  // half-chip index, generator and delay line
  always_ff @(posedge datapath_clk) begin
    if (smp_start) begin
      code_rate  <= cfg.rate;
      code_index <= cfg.index;
      code_g1    <= seek_g1;
      code_g2    <= seek_g2;
      code_chips <= seek_chips;
    end else if (sample_live && code_sum[CODE_FRAC_WIDTH]) begin
      code_index <= code_index == CODE_INDEX_WIDTH'(HALF_CHIPS - 1) ? '0 : code_index + 1'b1;
      code_chips <= {code_chips[TAPS-2:0], code_index[0] ? next_chip : code_chips[0]};
      if (code_index[0]) begin
        code_g1 <= g1_step(code_g1);
        code_g2 <= g2_step(code_g2);
      end
    end
  end

  // ---------------------------------------------------------------- accumulators
  logic [SUM_WIDTH-1:0] acc_i [TAPS];
  logic [SUM_WIDTH-1:0] acc_q [TAPS];

  // Tap loop: the chip selects the term of the negated sample and the 17-bit
  // add closes in one cycle. The terms are non-negative, so the upper 12 bits only count.
  // Sample 0 of a pass restarts the sum from the start value.
  always_ff @(posedge datapath_clk) begin
    for (int t = 0; t < TAPS; t++) begin
      acc_i[t] <= (acc_start ? SUM_START : acc_i[t]) + SUM_WIDTH'(code_chips[t] ? wipe_minus_i : wipe_plus_i);
      acc_q[t] <= (acc_start ? SUM_START : acc_q[t]) + SUM_WIDTH'(code_chips[t] ? wipe_minus_q : wipe_plus_q);
    end
  end

  // ---------------------------------------------------------------- dump register
  logic                         dump_load;
  logic [SUM_WIDTH-1:0]         dump_i [TAPS];
  logic [SUM_WIDTH-1:0]         dump_q [TAPS];
  logic [WINDOW_BITS-1:0]       dump_window;
  logic                         dump_group;
  logic [BIN_BITS-1:0]          dump_bin;
  logic                         dump_pending;
  logic [DUMP_START_WIDTH-1:0]  word_wait;
  logic [TAP_BITS-1:0]          word_tap;
  logic                         word_send;

  // sums complete
  always_ff @(posedge clk) begin
    dump_load <= acc_last;
  end

  // load, or shift towards tap 0
  always_ff @(posedge clk) begin
    if (dump_load) begin
      for (int t = 0; t < TAPS; t++) begin
        dump_i[t] <= acc_i[t];
        dump_q[t] <= acc_q[t];
      end
    end else if (word_send) begin
      for (int t = 0; t < TAPS - 1; t++) begin
        dump_i[t] <= dump_i[t+1];
        dump_q[t] <= dump_q[t+1];
      end
    end
  end

  // The tag is taken one cycle before the sums, while the pass tag still
  // belongs to the pass that ends.
  always_ff @(posedge clk) begin
    if (acc_last) begin
      dump_window <= pass_window;
      dump_group  <= pass_group;
      dump_bin    <= pass_bin;
    end
  end

  // ---------------------------------------------------------------- word slots
  // The wait counter starts with the tag, one cycle ahead of the dump load,
  // and word t is sent dump_start + 2 t cycles after the load.
  assign word_send = dump_pending & (word_wait == '0);

  // dump pending until word 15 leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      dump_pending <= 1'b0;
    end else if (acc_last) begin
      dump_pending <= 1'b1;
    end else if (word_send && word_tap == TAP_BITS'(TAPS - 1)) begin
      dump_pending <= 1'b0;
    end
  end

  // wait and tap counters
  always_ff @(posedge clk) begin
    if (acc_last) begin
      word_wait <= pass_dump_start;
      word_tap  <= '0;
    end else if (word_send) begin
      word_wait <= DUMP_START_WIDTH'(1);
      word_tap  <= word_tap + 1'b1;
    end else if (dump_pending) begin
      word_wait <= word_wait - 1'b1;
    end
  end

  // ---------------------------------------------------------------- word register
  always_ff @(posedge clk) begin
    word.valid      <= word_send & ~rst;
    word.window     <= dump_window;
    word.cell_index <= {dump_bin, dump_group, word_tap};
    word.sum_i      <= dump_i[0];
    word.sum_q      <= dump_q[0];
  end

  // ---------------------------------------------------------------- checks
  always_ff @(posedge clk) begin
    if (!rst && smp_start && next_active) begin
      assert (seek_state == SEEK_DONE);
    end
    if (!rst && acc_last) begin
      assert (!dump_pending || (word_send && word_tap == TAP_BITS'(TAPS - 1)));
      assert (pass_dump_start != '0);
    end
  end

endmodule
