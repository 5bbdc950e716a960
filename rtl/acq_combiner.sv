// ============================================================================
// acq_combiner.sv : differential combiner, grid cell read-modify-write
// ============================================================================

module acq_combiner
  import acq_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst_n,
  input  logic                scan_en,

  // dump chain from tile 0
  input  logic                dump_valid,
  input  logic [3:0]          dump_window,
  input  logic [8:0]          dump_cell,
  input  logic [16:0]         dump_i,
  input  logic [16:0]         dump_q,

  // frame control
  input  logic                frame_running,
  input  logic                frame_void,
  input  logic [WINDOWS-1:0]  win_active,
  input  logic [WINDOWS-1:0]  win_first,
  input  logic [WINDOWS-1:0]  win_edge,
  input  logic [WINDOWS-1:0]  win_last,

  // grid request bus, to column 0 of channels S and N
  output logic                grid_req_read,
  output logic                grid_req_write,
  output logic [3:0]          grid_req_window,
  output logic [8:0]          grid_req_cell,
  output logic [63:0]         grid_req_data,

  // grid return chains from column 0
  input  logic                grid_south_valid,
  input  logic [63:0]         grid_south_data,
  input  logic                grid_north_valid,
  input  logic [63:0]         grid_north_data,

  // new running sums of the last millisecond
  output logic                peak_valid,
  output logic [3:0]          peak_window,
  output logic [8:0]          peak_cell,
  output logic [19:0]         peak_i,
  output logic [19:0]         peak_q
);

  // ---------------------------------------------------------------- pipeline
  // A sum occupies a slot of two cycles, and the arithmetic units take its
  // I part in the first cycle and its Q part in the second. Edges are counted
  // from R, the read edge at which its read request enters grid_req.
  //   R       read request in grid_req, slot 0 holds tag and u
  //   R+1+j   request in the column j register of its channel
  //   R+8-j   pin registers, after the port's 2 (3 - j) cycle delay
  //   R+10-j  SRAM output captured at the pins
  //   R+11    column 0 return register
  //   R+12    ret_data (p, r), multiplier operands for the I part
  //   R+13    partial products of v_I, operands for the Q part
  //   R+14    z_I, partial products of v_Q
  //   R+15    z_Q, partial products of z_I r_I, r_I +- z_I
  //   R+16    partial products of z_Q r_Q, r_Q +- z_Q, byte sums of z_I r_I
  //   R+17    byte sums of z_I r_I + z_Q r_Q, r_I +- z_I beside r_Q +- z_Q
  //   R+18    sign of z_I r_I + z_Q r_Q
  //   R+19    write request and new running sum in grid_req, peak output
  //   R+22+j  SRAM write edge in column j
  // Reads reach column j at edge R+9-j and writes at R+22+j, so in every
  // column they fall on edges of opposite parity. A sum in the input
  // register at edge E is written in column 3 at edge E+26, or at E+27 when
  // it waits in hold_slot for a read edge. The last sum of pass 27 reaches
  // the input register 529 cycles after tile 0's dump load plus the lane
  // latency, so it is written by cycle 600 of slot 28 as long as that load
  // and latency together end within 44 cycles of the slot start.
  localparam int SLOTS_WAIT = 10;

  typedef struct packed {
    logic              first;
    logic              edge_ms;
    logic              last;
    logic [3:0]        window;
    logic [8:0]        cell_index;
    logic signed [11:0] u_i;
    logic signed [11:0] u_q;
  } slot_t;

  // ---------------------------------------------------------------- arithmetic
  function automatic logic signed [11:0] scale_sum(input logic signed [16:0] sum);
    logic signed [13:0] shifted;
    shifted = 14'((18'(sum) + 18'sd8) >>> 4);
    if (shifted > 14'sd2047) begin
      scale_sum = 12'sd2047;
    end else if (shifted < -14'sd2048) begin
      scale_sum = -12'sd2048;
    end else begin
      scale_sum = shifted[11:0];
    end
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [16:0] value);
    if (value[16] != value[15]) begin
      sat16 = value[16] ? -16'sd32768 : 16'sd32767;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  function automatic logic signed [19:0] sat20(input logic signed [20:0] value);
    if (value[20] != value[19]) begin
      sat20 = value[20] ? -20'sd524288 : 20'sd524287;
    end else begin
      sat20 = value[19:0];
    end
  endfunction

  // ---------------------------------------------------------------- input register
  logic                in_valid;
  logic [3:0]          in_window;
  logic [8:0]          in_cell;
  logic signed [16:0]  in_i;
  logic signed [16:0]  in_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dump_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_window <= dump_window;
    in_cell   <= dump_cell;
    in_i      <= dump_i;
    in_q      <= dump_q;
  end

  // ---------------------------------------------------------------- window flags
  logic       in_known;
  logic [3:0] in_index;
  logic       in_active;
  logic       in_keep;
  slot_t      in_slot;

  assign in_known  = (in_window < 4'(WINDOWS));
  assign in_index  = in_known ? in_window : 4'd0;
  assign in_active = in_known && win_active[in_index];
  assign in_keep   = in_valid && in_active && frame_running && !frame_void;

  always_comb begin
    in_slot.first      = win_first[in_index];
    in_slot.edge_ms    = win_edge[in_index];
    in_slot.last       = win_last[in_index];
    in_slot.window     = in_window;
    in_slot.cell_index = in_cell;
    in_slot.u_i        = scale_sum(in_i);
    in_slot.u_q        = scale_sum(in_q);
  end

  // ---------------------------------------------------------------- issue phase
  // read_cycle is 1 in every other cycle, the one before a read edge. A sum
  // that reaches the input register before a write edge waits one cycle in
  // hold_slot.
  logic  read_cycle;
  logic  in_valid_last;
  logic  hold_valid;
  slot_t hold_slot;
  logic  issue_valid;
  slot_t issue_slot;
  logic  slot_valid [SLOTS_WAIT];
  slot_t slot       [SLOTS_WAIT];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_cycle    <= 1'b0;
      in_valid_last <= 1'b0;
      hold_valid    <= 1'b0;
    end else begin
      read_cycle    <= !read_cycle;
      in_valid_last <= in_valid;
      hold_valid    <= in_keep;
      if (in_valid) begin
        assert (!in_valid_last);
        assert (frame_void || (frame_running && in_active));
      end
    end
  end

  always_ff @(posedge clk) begin
    hold_slot <= in_slot;
  end

  assign issue_valid = in_keep || hold_valid;
  assign issue_slot  = in_keep ? in_slot : hold_slot;

  // ---------------------------------------------------------------- clock gates
  // Registers that hold a value for a whole slot run on gated clocks.
  logic write_cycle;
  logic write_now;
  logic clk_read;
  logic clk_write;
  logic clk_data;

  assign write_cycle = !read_cycle;

  acq_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (read_cycle),
    .scan_en   (scan_en),
    .gated_clk (clk_read)
  );

  acq_clock_gate u_gate_write (
    .clk       (clk),
    .enable    (write_cycle),
    .scan_en   (scan_en),
    .gated_clk (clk_write)
  );

  acq_clock_gate u_gate_data (
    .clk       (clk),
    .enable    (write_now),
    .scan_en   (scan_en),
    .gated_clk (clk_data)
  );

  // ---------------------------------------------------------------- slot pipeline
  // Slot k is loaded at edge R + 2k and holds the tag and u of its sum.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int k = 0; k < SLOTS_WAIT; k++) begin
        slot_valid[k] <= 1'b0;
      end
    end else if (read_cycle) begin
      slot_valid[0] <= issue_valid;
      for (int k = 1; k < SLOTS_WAIT; k++) begin
        slot_valid[k] <= slot_valid[k - 1];
      end
    end
  end

  always_ff @(posedge clk_read) begin
    slot[0] <= issue_slot;
    for (int k = 1; k < SLOTS_WAIT; k++) begin
      slot[k] <= slot[k - 1];
    end
  end

  // ---------------------------------------------------------------- read return
  // Every read returns exactly at edge R+12, one return per cycle at most.
  logic        ret_valid;
  logic [63:0] ret_data;
  logic        ret_expected;

  assign ret_expected = !read_cycle && slot_valid[6] && !slot[6].first;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= grid_south_valid || grid_north_valid;
      if (grid_south_valid) begin
        assert (!grid_north_valid);
      end
      if (ret_valid || ret_expected) begin
        assert (ret_valid == ret_expected);
      end
    end
  end

  always_ff @(posedge clk_read) begin
    ret_data <= grid_south_data | grid_north_data;
  end

  // ---------------------------------------------------------------- product
  // Multiplier a takes p_I and multiplier b takes p_Q. The I part pairs them
  // with (u_I, u_Q) and the Q part with (u_Q, -u_I), so both parts add.
  // Each 13 x 12 product is split on bit 6 of p into two 13 x 6 products.
  logic signed [12:0] op_a;
  logic signed [12:0] op_b;

  always_ff @(posedge clk) begin
    if (read_cycle) begin
      op_a <= 13'(slot[5].u_i);
      op_b <= 13'(slot[5].u_q);
    end else begin
      op_a <= 13'(slot[6].u_q);
      op_b <= -13'(slot[6].u_i);
    end
  end

  logic signed [11:0] p_i;
  logic signed [11:0] p_q;

  assign p_i = ret_data[63:52];
  assign p_q = ret_data[51:40];

  logic signed [18:0] a_low;
  logic signed [18:0] a_high;
  logic signed [18:0] b_low;
  logic signed [18:0] b_high;

  always_ff @(posedge clk) begin
    a_low  <= 19'(op_a * $signed({1'b0, p_i[5:0]}));
    a_high <= 19'(op_a * $signed(p_i[11:6]));
    b_low  <= 19'(op_b * $signed({1'b0, p_q[5:0]}));
    b_high <= 19'(op_b * $signed(p_q[11:6]));
  end

  logic signed [16:0] v_scaled;
  logic signed [15:0] z;

  assign v_scaled = 17'((((25'(a_high) + 25'(b_high)) <<< 6) + 25'(a_low) + 25'(b_low) + 25'sd128) >>> 8);

  always_ff @(posedge clk) begin
    z <= sat16(v_scaled);
  end

  // ---------------------------------------------------------------- dot product
  // z r is split into four 20 x 4 products on the nibbles of z. Each stage
  // after them adds at most three terms: the byte sums of z_I r_I, then
  // those of z_I r_I + z_Q r_Q, then the sign of the whole. The sums r + z
  // and r - z are saturated only after the sign choice, because z and r_op
  // reach them through the buffer trees of the products.
  logic signed [19:0] r_q_hold;
  logic signed [19:0] r_op;

  always_ff @(posedge clk_read) begin
    r_q_hold <= ret_data[19:0];
  end

  always_ff @(posedge clk) begin
    r_op <= read_cycle ? ret_data[39:20] : r_q_hold;
  end

  logic signed [23:0] part [4];
  logic signed [20:0] run_plus;
  logic signed [20:0] run_minus;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      part[k] <= 24'(r_op * $signed({1'b0, z[4 * k +: 4]}));
    end
    part[3]   <= 24'(r_op * $signed(z[15:12]));
    run_plus  <= 21'(r_op) + 21'(z);
    run_minus <= 21'(r_op) - 21'(z);
  end

  // byte sums, z_I r_I = byte_low + 2^8 byte_high
  logic signed [27:0] byte_low;
  logic signed [27:0] byte_high;

  always_ff @(posedge clk_read) begin
    byte_low  <= 28'(part[0]) + (28'(part[1]) <<< 4);
    byte_high <= 28'(part[2]) + (28'(part[3]) <<< 4);
  end

  // z_I r_I + z_Q r_Q = half_low + 2^8 half_high
  logic signed [28:0] half_low;
  logic signed [28:0] half_high;

  always_ff @(posedge clk_write) begin
    half_low  <= 29'(byte_low) + 29'(part[0]) + (29'(part[1]) <<< 4);
    half_high <= 29'(byte_high) + 29'(part[2]) + (29'(part[3]) <<< 4);
  end

  logic dot_negative;

  always_ff @(posedge clk_read) begin
    dot_negative <= (37'(half_low) + (37'(half_high) <<< 8)) < 37'sd0;
  end

  // ---------------------------------------------------------------- sign choice
  // A zero dot product keeps the sign of z. The I sums are copied beside the
  // Q sums, because the next sum reloads early_plus_i before the sign is known.
  logic signed [20:0] early_plus_i;
  logic signed [20:0] early_minus_i;
  logic signed [20:0] plus_i;
  logic signed [20:0] minus_i;
  logic signed [20:0] plus_q;
  logic signed [20:0] minus_q;
  logic               flip;
  logic signed [19:0] new_i;
  logic signed [19:0] new_q;

  always_ff @(posedge clk_read) begin
    early_plus_i  <= run_plus;
    early_minus_i <= run_minus;
  end

  always_ff @(posedge clk_write) begin
    plus_i  <= early_plus_i;
    minus_i <= early_minus_i;
    plus_q  <= run_plus;
    minus_q <= run_minus;
  end

  assign flip = slot[9].edge_ms && dot_negative;

  always_comb begin
    if (slot[9].first) begin
      new_i = 20'sd0;
      new_q = 20'sd0;
    end else if (flip) begin
      new_i = sat20(minus_i);
      new_q = sat20(minus_q);
    end else begin
      new_i = sat20(plus_i);
      new_q = sat20(plus_q);
    end
  end

  // ---------------------------------------------------------------- request bus
  assign write_now = write_cycle && slot_valid[9];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      grid_req_read  <= 1'b0;
      grid_req_write <= 1'b0;
      peak_valid     <= 1'b0;
    end else begin
      grid_req_read  <= read_cycle && issue_valid && !issue_slot.first;
      grid_req_write <= write_now;
      peak_valid     <= write_now && slot[9].last;
    end
  end

  always_ff @(posedge clk) begin
    if (read_cycle) begin
      grid_req_window <= issue_slot.window;
      grid_req_cell   <= issue_slot.cell_index;
    end else begin
      grid_req_window <= slot[9].window;
      grid_req_cell   <= slot[9].cell_index;
    end
  end

  always_ff @(posedge clk_data) begin
    grid_req_data <= {slot[9].u_i, slot[9].u_q, new_i, new_q};
  end

  assign peak_window = grid_req_window;
  assign peak_cell   = grid_req_cell;
  assign peak_i      = grid_req_data[39:20];
  assign peak_q      = grid_req_data[19:0];

endmodule
