// ============================================================================
// acq_sched.sv : lane configuration builder and shifter
// ============================================================================

module acq_sched
  import acq_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     core_rst_n,

  // frame
  input  logic                     frame_running,
  input  logic [4:0]               frame_slot,
  input  logic [11:0]              frame_cycle,

  // window parameters
  input  logic [WINDOWS-1:0]       win_active,
  input  logic [WINDOWS-1:0][9:0]  win_g2_init,
  input  logic [WINDOWS-1:0][26:0] win_code_rate,
  input  logic [WINDOWS-1:0][23:0] win_carrier_start,
  input  logic [WINDOWS-1:0][23:0] win_carrier_step,
  input  logic [WINDOWS-1:0][10:0] win_code_index,
  input  logic [WINDOWS-1:0][26:0] win_code_frac,

  // broadcast bus into tile 0
  output logic                     bc_cfg_valid,
  output logic [7:0]               bc_cfg_data
);

  localparam int W = WINDOWS;

  // Each lane takes one period of CFG_BYTES cycles. Period 0 only builds the
  // configuration of lane LANES - 1, so the first byte leaves PREP_CYCLES
  // cycles after the start and the window parameters are read from then on.
  localparam int PREP_CYCLES  = CFG_BYTES + 2;
  localparam int LAST_PERIOD  = LANES;
  localparam int SLOT_STEP    = PASSES;
  localparam int FIRST_ASSIGN = PASSES * (LANES - 1);

  // --------------------------------------------------------------------------
  // Start and period counters
  // --------------------------------------------------------------------------

  logic       start_pass;
  logic       start_housekeeping;
  logic       busy;
  logic [4:0] period;
  logic [3:0] period_cycle;
  logic       period_end;

  // Slot 27 shifts nothing. Slot 0 of the next frame is shifted in slot 28
  // after installation, so that a reloaded window starts on its new descriptor.
  assign start_pass = frame_running && (frame_slot < 5'(PASSES - 1)) && (frame_cycle == 12'(CFG_START_PASS - PREP_CYCLES));
  assign start_housekeeping = frame_running && (frame_slot == 5'(HOUSEKEEP_SLOT)) && (frame_cycle == 12'(CFG_START_HK - PREP_CYCLES));
  assign period_end = (period_cycle == 4'(CFG_BYTES - 1));

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      period <= '0;
      period_cycle <= '0;
    end else begin
      if (start_pass || start_housekeeping) begin
        assert (!busy);
        busy <= 1'b1;
        period <= '0;
        period_cycle <= '0;
      end else if (busy) begin
        if (period_end) begin
          period_cycle <= '0;
          period <= period + 5'd1;
          if (period == 5'(LAST_PERIOD)) begin
            busy <= 1'b0;
          end
        end else begin
          period_cycle <= period_cycle + 4'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pass map
  // --------------------------------------------------------------------------

  // Assignment a = PASSES l + p for the target slot p, stepped down by
  // PASSES from lane LANES - 1 at every period end.
  logic [8:0] assign_index;
  logic [3:0] lane;
  logic [3:0] assign_window;

  assign assign_window = assign_index[8:5];

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      assign_index <= '0;
      lane <= '0;
    end else begin
      if (start_pass) begin
        assign_index <= 9'(FIRST_ASSIGN) + 9'(frame_slot) + 9'd1;
        lane <= 4'(LANES - 1);
      end else if (start_housekeeping) begin
        assign_index <= 9'(FIRST_ASSIGN);
        lane <= 4'(LANES - 1);
      end else if (busy && period_end) begin
        assign_index <= assign_index - 9'(SLOT_STEP);
        lane <= lane - 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane configuration
  // --------------------------------------------------------------------------

  logic [W-1:0] stage_select;
  logic         stage_active;
  logic [3:0]   stage_window;
  logic         stage_group;
  logic [3:0]   stage_bin;
  logic [3:0]   stage_bin_shift;
  logic [11:0]  stage_dump;
  logic [9:0]   stage_g2_init;
  logic [26:0]  stage_rate;
  logic [10:0]  stage_index;
  logic [26:0]  stage_frac;
  logic [23:0]  stage_step;
  logic [23:0]  carrier;
  logic [11:0]  lane_dump;

  always_comb begin
    lane_dump = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane == 4'(l)) begin
        lane_dump = 12'(DUMP_BASE + DUMP_LANE_STEP * l - DUMP_TILE_SKEW * (l / LANES_PER_TILE));
      end
    end
  end

  // Cycle 0 decodes the window, cycle 1 selects its parameters, cycle 2
  // moves the code index to group g and cycles 2 to 5 add one partial
  // product b_j 2^j Fs of the carrier f_b = F0 + b Fs each.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_select <= '0;
      stage_active <= 1'b0;
      stage_window <= '0;
      stage_group <= 1'b0;
      stage_bin <= '0;
      stage_bin_shift <= '0;
      stage_dump <= '0;
      stage_g2_init <= '0;
      stage_rate <= '0;
      stage_index <= '0;
      stage_frac <= '0;
      stage_step <= '0;
      carrier <= '0;
    end else begin
      if (busy && (period_cycle == 4'd0)) begin
        stage_active <= 1'b0;
        for (int w = 0; w < W; w++) begin
          stage_select[w] <= (assign_window == 4'(w)) && win_active[w];
          if (assign_window == 4'(w)) begin
            stage_active <= win_active[w];
          end
        end
        stage_window <= assign_window;
        stage_group <= assign_index[4];
        stage_bin <= assign_index[3:0];
        stage_dump <= lane_dump;
      end

      if (busy && (period_cycle == 4'd1)) begin
        stage_g2_init <= '0;
        stage_rate <= '0;
        stage_index <= '0;
        stage_frac <= '0;
        stage_step <= '0;
        carrier <= '0;
        for (int w = 0; w < W; w++) begin
          if (stage_select[w]) begin
            stage_g2_init <= win_g2_init[w];
            stage_rate <= win_code_rate[w];
            stage_index <= win_code_index[w];
            stage_frac <= win_code_frac[w];
            stage_step <= win_carrier_step[w];
            carrier <= win_carrier_start[w];
          end
        end
        stage_bin_shift <= stage_bin;
      end

      // code group g starts 16 half-chips earlier
      if (busy && (period_cycle == 4'd2) && stage_active && stage_group) begin
        if (stage_index >= 11'(TAPS)) begin
          stage_index <= stage_index - 11'(TAPS);
        end else begin
          stage_index <= stage_index + 11'(HALF_CHIPS - TAPS);
        end
      end

      if (busy && (period_cycle >= 4'd2) && (period_cycle <= 4'd5)) begin
        if (stage_bin_shift[0]) begin
          carrier <= carrier + stage_step;
        end
        stage_bin_shift <= {1'b0, stage_bin_shift[3:1]};
        stage_step <= {stage_step[22:0], 1'b0};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift register and output
  // --------------------------------------------------------------------------

  logic [CFG_BITS-1:0] lane_config;
  logic [CFG_BITS-1:0] shift;
  logic                shift_out;

  assign lane_config = {
    stage_active ? stage_window : 4'(IDLE_WINDOW),
    stage_group,
    stage_bin,
    stage_dump,
    stage_g2_init,
    carrier,
    stage_rate,
    stage_index,
    stage_frac
  };

  assign shift_out = busy && (period != 5'd0);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shift <= '0;
      bc_cfg_valid <= 1'b0;
      bc_cfg_data <= '0;
    end else begin
      bc_cfg_valid <= shift_out;
      if (shift_out) begin
        bc_cfg_data <= shift[CFG_BITS-1 -: 8];
      end
      if (busy && period_end) begin
        shift <= lane_config;
      end else if (shift_out) begin
        shift <= {shift[CFG_BITS-9:0], 8'd0};
      end
    end
  end

endmodule
