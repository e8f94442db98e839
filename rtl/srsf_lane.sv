module srsf_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        busy,
  input  logic        phase_valid,
  input  logic        phase_first,
  input  logic [3:0]  pass_ncs,
  input  logic        pass_comb,
  input  logic [17:0] product_i,
  input  logic [17:0] product_q,
  input  logic        sum_valid,
  input  logic        sum_start,
  input  logic        sum_end,
  input  logic [3:0]  window_shift,
  input  logic        shift_valid,
  input  logic        square_valid,
  input  logic        energy_valid,
  input  logic        energy_first,
  input  logic        energy_last,
  output logic [31:0] energy
);

  logic gated_clk;
  logic window_clk;
  logic shift_clk;
  logic square_clk;
  logic energy_clk;

  // phase
  logic [5:0]         step_raw;
  logic [4:0]         step;
  logic [4:0]         phase_run;
  logic [4:0]         phase_now;
  logic [5:0]         phase_sum;
  logic [1:0]         quadrant;
  logic [2:0]         part;

  // quarter turns and the table entry of the rest
  logic               swap;
  logic               negate_a;
  logic               negate_b;
  logic [2:0]         turn_part;
  logic [14:0]        cos_part;
  logic [13:0]        sin_part;

  // products in halves of the table entry
  logic signed [17:0] p_x;
  logic signed [17:0] p_y;
  logic               turn_negate_a;
  logic               turn_negate_b;
  logic signed [24:0] x_cos_high;
  logic signed [24:0] x_cos_low;
  logic signed [24:0] y_sin_high;
  logic signed [24:0] y_sin_low;
  logic signed [24:0] y_cos_high;
  logic signed [24:0] y_cos_low;
  logic signed [24:0] x_sin_high;
  logic signed [24:0] x_sin_low;
  logic signed [32:0] x_cos;
  logic signed [32:0] y_sin;
  logic signed [32:0] y_cos;
  logic signed [32:0] x_sin;
  logic signed [32:0] term_a;
  logic signed [32:0] term_b;
  logic signed [32:0] term_c;
  logic signed [32:0] term_d;
  logic signed [32:0] carry_i;
  logic signed [32:0] carry_q;
  logic signed [32:0] rotate_i;
  logic signed [32:0] rotate_q;
  logic signed [18:0] rot_i;
  logic signed [18:0] rot_q;

  // window sum
  logic signed [27:0] acc_i;
  logic signed [27:0] acc_q;
  logic signed [27:0] sum_i;
  logic signed [27:0] sum_q;
  logic signed [27:0] win_i;
  logic signed [27:0] win_q;
  logic signed [27:0] shifted_i;
  logic signed [27:0] shifted_q;
  logic signed [15:0] sat_i;
  logic signed [15:0] sat_q;

  // energy
  logic signed [7:0]  byte_i_high;
  logic signed [7:0]  byte_q_high;
  logic [7:0]         byte_i_low;
  logic [7:0]         byte_q_low;
  logic [14:0]        square_i_high_now;
  logic [14:0]        square_q_high_now;
  logic [15:0]        square_i_low_now;
  logic [15:0]        square_q_low_now;
  logic [13:0]        square_i_high;
  logic [13:0]        square_q_high;
  logic signed [15:0] square_i_cross;
  logic signed [15:0] square_q_cross;
  logic [14:0]        square_i_low;
  logic [14:0]        square_q_low;
  logic [32:0]        square_sum;
  logic [31:0] energy_acc;
  logic [32:0] energy_sum;
  logic [31:0] energy_next;

  function automatic logic signed [15:0] saturate_16(input logic signed [27:0] value);
    if (value > 28'sd32767)
      return 16'sd32767;
    if (value < -28'sd32768)
      return -16'sd32768;
    return value[15:0];
  endfunction

  srsf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .in_reset    (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The energy stages run once a window, about one cycle in twelve, so each
  // has its own gate and holds between windows.
  srsf_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (sum_valid & sum_end),
    .in_reset    (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  srsf_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_valid),
    .in_reset    (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  srsf_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (square_valid),
    .in_reset    (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  srsf_clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (energy_valid),
    .in_reset    (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  // phase step, ncs x 24 / n_cs_max mod 24
  always_comb begin
    if (pass_comb)
      step_raw = {1'b0, pass_ncs, 1'b0};
    else
      step_raw = {2'b00, pass_ncs} + {1'b0, pass_ncs, 1'b0};
    if (step_raw >= 6'd24)
      step = 5'(step_raw - 6'd24);
    else
      step = step_raw[4:0];
    phase_now = phase_first ? 5'd0 : phase_run;
    phase_sum = {1'b0, phase_now} + {1'b0, step};
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      phase_run <= '0;
    else if (phase_valid) begin
      if (phase_sum >= 6'd24)
        phase_run <= 5'(phase_sum - 6'd24);
      else
        phase_run <= phase_sum[4:0];
    end
  end

  // 2 pi k / 24 is a quarter turn times k / 6 plus 2 pi (k mod 6) / 24
  always_comb begin
    if (phase_now >= 5'd18) begin
      quadrant = 2'd3;
      part = 3'(phase_now - 5'd18);
    end else if (phase_now >= 5'd12) begin
      quadrant = 2'd2;
      part = 3'(phase_now - 5'd12);
    end else if (phase_now >= 5'd6) begin
      quadrant = 2'd1;
      part = 3'(phase_now - 5'd6);
    end else begin
      quadrant = 2'd0;
      part = phase_now[2:0];
    end
  end

  // a quarter turn swaps and negates p, and the table has the same symmetry, so the result stays exact
  always_ff @(posedge gated_clk) begin
    swap <= quadrant[0];
    negate_a <= quadrant[1];
    negate_b <= quadrant[1] ^ quadrant[0];
    turn_part <= part;
  end

  // phase table, 16384 cos and sin of 2 pi k / 24 for k below 6
  always_comb begin
    case (turn_part)
      3'd0: begin
        cos_part = 15'd16384;
        sin_part = 14'd0;
      end
      3'd1: begin
        cos_part = 15'd15826;
        sin_part = 14'd4240;
      end
      3'd2: begin
        cos_part = 15'd14189;
        sin_part = 14'd8192;
      end
      3'd3: begin
        cos_part = 15'd11585;
        sin_part = 14'd11585;
      end
      3'd4: begin
        cos_part = 15'd8192;
        sin_part = 14'd14189;
      end
      default: begin
        cos_part = 15'd4240;
        sin_part = 14'd15826;
      end
    endcase
  end

  assign p_x = swap ? product_q : product_i;
  assign p_y = swap ? product_i : product_q;

  always_ff @(posedge gated_clk) begin
    turn_negate_a <= negate_a;
    turn_negate_b <= negate_b;
    x_cos_high <= p_x * $signed({1'b0, cos_part[14:7]});
    x_cos_low <= p_x * $signed({1'b0, cos_part[6:0]});
    y_sin_high <= p_y * $signed({1'b0, sin_part[13:7]});
    y_sin_low <= p_y * $signed({1'b0, sin_part[6:0]});
    y_cos_high <= p_y * $signed({1'b0, cos_part[14:7]});
    y_cos_low <= p_y * $signed({1'b0, cos_part[6:0]});
    x_sin_high <= p_x * $signed({1'b0, sin_part[13:7]});
    x_sin_low <= p_x * $signed({1'b0, sin_part[6:0]});
  end

  // a negated term is its complement plus one
  always_comb begin
    x_cos = (33'(x_cos_high) <<< 7) + 33'(x_cos_low);
    y_sin = (33'(y_sin_high) <<< 7) + 33'(y_sin_low);
    y_cos = (33'(y_cos_high) <<< 7) + 33'(y_cos_low);
    x_sin = (33'(x_sin_high) <<< 7) + 33'(x_sin_low);
    term_a = x_cos ^ $signed({33{turn_negate_a}});
    term_b = y_sin ^ $signed({33{turn_negate_b}});
    term_c = y_cos ^ $signed({33{turn_negate_b}});
    term_d = x_sin ^ $signed({33{~turn_negate_a}});
    carry_i = $signed({31'd0, {1'b0, turn_negate_a} + {1'b0, turn_negate_b}});
    carry_q = $signed({31'd0, {1'b0, turn_negate_b} + {1'b0, ~turn_negate_a}});
    rotate_i = (term_a + term_b + carry_i + 33'sd8192) >>> 14;
    rotate_q = (term_c + term_d + carry_q + 33'sd8192) >>> 14;
  end

  always_ff @(posedge gated_clk) begin
    rot_i <= rotate_i[18:0];
    rot_q <= rotate_q[18:0];
  end

  // coherent window sum
  always_comb begin
    sum_i = (sum_start ? 28'sd0 : acc_i) + 28'(rot_i);
    sum_q = (sum_start ? 28'sd0 : acc_q) + 28'(rot_q);
  end

  always_ff @(posedge gated_clk) begin
    if (sum_valid) begin
      acc_i <= sum_i;
      acc_q <= sum_q;
    end
  end

  always_ff @(posedge window_clk) begin
    win_i <= sum_i;
    win_q <= sum_q;
  end

  // energy shift and saturation
  always_comb begin
    shifted_i = win_i >>> window_shift;
    shifted_q = win_q >>> window_shift;
  end

  always_ff @(posedge shift_clk) begin
    sat_i <= saturate_16(shifted_i);
    sat_q <= saturate_16(shifted_q);
  end

  // squares by bytes, (256 h + l)^2 = 65536 h^2 + 512 h l + l^2
  always_comb begin
    byte_i_high = sat_i[15:8];
    byte_q_high = sat_q[15:8];
    byte_i_low = sat_i[7:0];
    byte_q_low = sat_q[7:0];
    square_i_high_now = byte_i_high * byte_i_high;
    square_q_high_now = byte_q_high * byte_q_high;
    square_i_low_now = byte_i_low * byte_i_low;
    square_q_low_now = byte_q_low * byte_q_low;
  end

  // bit 1 of a square is always 0
  always_ff @(posedge square_clk) begin
    square_i_high <= {square_i_high_now[14:2], square_i_high_now[0]};
    square_q_high <= {square_q_high_now[14:2], square_q_high_now[0]};
    square_i_cross <= byte_i_high * $signed({1'b0, byte_i_low});
    square_q_cross <= byte_q_high * $signed({1'b0, byte_q_low});
    square_i_low <= {square_i_low_now[15:2], square_i_low_now[0]};
    square_q_low <= {square_q_low_now[15:2], square_q_low_now[0]};
  end

  // saturating pass energy
  always_comb begin
    square_sum = {2'd0, square_i_high[13:1], 1'b0, square_i_high[0], 16'd0}
                 + (33'(square_i_cross) <<< 9)
                 + {17'd0, square_i_low[14:1], 1'b0, square_i_low[0]}
                 + {2'd0, square_q_high[13:1], 1'b0, square_q_high[0], 16'd0}
                 + (33'(square_q_cross) <<< 9)
                 + {17'd0, square_q_low[14:1], 1'b0, square_q_low[0]};
    energy_sum = {1'b0, energy_first ? 32'd0 : energy_acc} + square_sum;
    energy_next = energy_sum[32] ? 32'hffff_ffff : energy_sum[31:0];
  end

  always_ff @(posedge energy_clk) begin
    energy_acc <= energy_next;
  end

  always_ff @(posedge energy_clk) begin
    if (!rst_n)
      energy <= '0;
    else if (energy_last)
      energy <= energy_next;
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) phase_run < 5'd24);

endmodule
