module srsf_read_path
  import srsf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // spine
  input  logic                    seq_valid,
  input  logic                    seq_first,
  input  logic                    seq_last,
  input  logic                    seq_final,
  input  logic [2:0]              seq_pass,
  input  logic [9:0]              seq_index,
  input  logic [31:0]             seq_base,
  input  logic [4*LANES-1:0]      seq_ncs,
  input  logic                    seq_comb,
  input  logic [9:0]              seq_window,
  input  logic [3:0]              seq_shift,

  // slice store
  input  logic [SLICES-1:0]       read_slice,
  input  logic [10*SLICES-1:0]    slice_filled,
  output logic                    addr_read,
  output logic [SLICES-1:0]       addr_slice,
  output logic                    addr_bank,
  output logic [WORD_BITS-1:0]    addr_word,
  output logic                    addr_done,
  input  logic [128*SLICES-1:0]   slice_rdata,

  // lanes
  output logic                    lane_busy,
  output logic                    phase_valid,
  output logic                    phase_first,
  output logic [4*LANES-1:0]      pass_ncs,
  output logic                    pass_comb,
  output logic [17:0]             product_i,
  output logic [17:0]             product_q,
  output logic                    sum_valid,
  output logic                    sum_start,
  output logic                    sum_end,
  output logic [3:0]              window_shift,
  output logic                    shift_valid,
  output logic                    square_valid,
  output logic                    energy_valid,
  output logic                    energy_first,
  output logic                    energy_last,

  // energy out
  output logic                    pass_done,
  output logic [2:0]              pass_done_number
);

  // boundary registers
  logic                 in_valid;
  logic                 in_first;
  logic                 in_last;
  logic                 in_final;
  logic [2:0]           in_pass;
  logic [9:0]           in_index;
  logic [31:0]          in_base;
  logic [4*LANES-1:0]   in_ncs;
  logic                 in_comb;
  logic [9:0]           in_window;
  logic [3:0]           in_shift;

  // pass settings
  logic [4*LANES-1:0]   hold_ncs;
  logic                 hold_comb;
  logic [9:0]           hold_window;
  logic [3:0]           hold_shift;
  logic [9:0]           window_now;
  logic [3:0]           shift_now;

  // window position
  logic [9:0]           window_run;
  logic [9:0]           window_pos;
  logic [9:0]           window_next;
  logic                 window_start;
  logic                 window_end;

  // address stage
  logic [9:0]           filled_now;
  logic                 read_now;
  logic                 a_valid;
  logic                 a_first;
  logic                 a_last;
  logic                 a_final;
  logic                 a_start;
  logic                 a_end;
  logic                 a_pos;
  logic [2:0]           a_pass;
  logic [3:0]           a_shift;
  logic [31:0]          a_base;

  // macro stage
  logic                 m_valid;
  logic                 m_first;
  logic                 m_last;
  logic                 m_start;
  logic                 m_end;
  logic                 m_pos;
  logic [2:0]           m_pass;
  logic [3:0]           m_shift;
  logic [31:0]          m_base;
  logic [2*SLICES-1:0]  m_select;

  // read data stage
  logic                 d_valid;
  logic                 d_first;
  logic                 d_last;
  logic                 d_start;
  logic                 d_end;
  logic                 d_pos;
  logic [2:0]           d_pass;
  logic [3:0]           d_shift;
  logic [31:0]          d_base;
  logic [63:0]          d_data;
  logic [63:0]          read_word;

  // re select stage
  logic                 s_valid;
  logic                 s_first;
  logic                 s_last;
  logic                 s_start;
  logic                 s_end;
  logic [2:0]           s_pass;
  logic [3:0]           s_shift;
  logic [31:0]          s_base;
  logic [31:0]          s_re;

  // lane input
  logic                 l_valid;
  logic                 l_first;
  logic                 l_last;
  logic                 l_start;
  logic                 l_end;
  logic [2:0]           l_pass;
  logic [3:0]           l_shift;
  logic signed [15:0]   l_y_i;
  logic signed [15:0]   l_y_q;
  logic signed [15:0]   l_x_i;
  logic signed [15:0]   l_x_q;

  // product with the conjugate base sequence, common to all lanes
  logic                 front_clk;
  logic                 x_valid;
  logic                 x_first;
  logic                 x_last;
  logic                 x_start;
  logic                 x_end;
  logic [2:0]           x_pass;
  logic [3:0]           x_shift;
  logic signed [23:0]   x_ii_high;
  logic signed [23:0]   x_ii_low;
  logic signed [23:0]   x_qq_high;
  logic signed [23:0]   x_qq_low;
  logic signed [23:0]   x_qi_high;
  logic signed [23:0]   x_qi_low;
  logic signed [23:0]   x_iq_high;
  logic signed [23:0]   x_iq_low;
  logic signed [32:0]   round_i;
  logic signed [32:0]   round_q;

  // lane stage strobes
  logic                 p_valid;
  logic                 p_last;
  logic                 p_start;
  logic                 p_end;
  logic                 p_first;
  logic [2:0]           p_pass;
  logic [3:0]           p_shift;
  logic                 t_valid;
  logic                 t_first;
  logic                 t_last;
  logic                 t_start;
  logic                 t_end;
  logic [2:0]           t_pass;
  logic [3:0]           t_shift;
  logic                 r_valid;
  logic                 r_first;
  logic                 r_last;
  logic                 r_start;
  logic                 r_end;
  logic [2:0]           r_pass;
  logic [3:0]           r_shift;
  logic                 window_first;
  logic                 w_valid;
  logic                 w_first;
  logic                 w_last;
  logic [2:0]           w_pass;
  logic                 q_valid;
  logic                 q_first;
  logic                 q_last;
  logic [2:0]           q_pass;
  logic                 e_first;
  logic                 e_last;
  logic [2:0]           e_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
      in_final <= 1'b0;
    end else begin
      in_valid <= seq_valid;
      in_first <= seq_first;
      in_last <= seq_last;
      in_final <= seq_final;
    end
  end

  always_ff @(posedge clk) begin
    in_pass <= seq_pass;
    in_index <= seq_index;
    in_base <= seq_base;
    in_ncs <= seq_ncs;
    in_comb <= seq_comb;
    in_window <= seq_window;
    in_shift <= seq_shift;
  end

  // settings arrive with the first re of a pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_ncs <= '0;
      hold_comb <= 1'b0;
      hold_window <= '0;
      hold_shift <= '0;
    end else if (in_valid && in_first) begin
      hold_ncs <= in_ncs;
      hold_comb <= in_comb;
      hold_window <= in_window;
      hold_shift <= in_shift;
    end
  end

  // lanes switch settings when the first re reaches the lane input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_ncs <= '0;
      pass_comb <= 1'b0;
    end else if (l_valid && l_first) begin
      pass_ncs <= hold_ncs;
      pass_comb <= hold_comb;
    end
  end

  // window position of the re
  always_comb begin
    window_now = in_first ? in_window : hold_window;
    shift_now = in_first ? in_shift : hold_shift;
    window_pos = in_first ? 10'd0 : window_run;
    window_next = window_pos + 10'd1;
    window_start = window_pos == 10'd0;
    window_end = in_last | (window_next == window_now);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      window_run <= '0;
    else if (in_valid)
      window_run <= window_end ? 10'd0 : window_next;
  end

  // address register
  always_comb begin
    filled_now = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (read_slice[slice])
        filled_now = filled_now | slice_filled[10*slice +: 10];
    end
    read_now = in_valid & (|read_slice) & (in_index < filled_now);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_first <= 1'b0;
      a_last <= 1'b0;
      a_final <= 1'b0;
      a_start <= 1'b0;
      a_end <= 1'b0;
      addr_read <= 1'b0;
    end else begin
      a_valid <= in_valid;
      a_first <= in_valid & in_first;
      a_last <= in_valid & in_last;
      a_final <= in_valid & in_final;
      a_start <= window_start;
      a_end <= window_end;
      addr_read <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    addr_slice <= read_slice;
    addr_bank <= in_index[1];
    addr_word <= in_index[9:2];
    a_pos <= in_index[0];
    a_pass <= in_pass;
    a_shift <= shift_now;
    a_base <= in_base;
  end

  assign addr_done = a_last & a_final;

  // macro stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_first <= 1'b0;
      m_last <= 1'b0;
      m_start <= 1'b0;
      m_end <= 1'b0;
      m_select <= '0;
    end else begin
      m_valid <= a_valid;
      m_first <= a_first;
      m_last <= a_last;
      m_start <= a_start;
      m_end <= a_end;
      for (int slice = 0; slice < SLICES; slice++) begin
        m_select[2*slice] <= addr_read & addr_slice[slice] & ~addr_bank;
        m_select[2*slice+1] <= addr_read & addr_slice[slice] & addr_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    m_pos <= a_pos;
    m_pass <= a_pass;
    m_shift <= a_shift;
    m_base <= a_base;
  end

  // read data register, zero where no macro was read
  always_comb begin
    read_word = '0;
    for (int macro = 0; macro < 2*SLICES; macro++) begin
      if (m_select[macro])
        read_word = read_word | slice_rdata[64*macro +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_first <= 1'b0;
      d_last <= 1'b0;
      d_start <= 1'b0;
      d_end <= 1'b0;
    end else begin
      d_valid <= m_valid;
      d_first <= m_first;
      d_last <= m_last;
      d_start <= m_start;
      d_end <= m_end;
    end
  end

  always_ff @(posedge clk) begin
    d_data <= read_word;
    d_pos <= m_pos;
    d_pass <= m_pass;
    d_shift <= m_shift;
    d_base <= m_base;
  end

  // re select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_first <= 1'b0;
      s_last <= 1'b0;
      s_start <= 1'b0;
      s_end <= 1'b0;
    end else begin
      s_valid <= d_valid;
      s_first <= d_first;
      s_last <= d_last;
      s_start <= d_start;
      s_end <= d_end;
    end
  end

  always_ff @(posedge clk) begin
    s_re <= d_pos ? d_data[63:32] : d_data[31:0];
    s_pass <= d_pass;
    s_shift <= d_shift;
    s_base <= d_base;
  end

  // lane input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l_valid <= 1'b0;
      l_first <= 1'b0;
      l_last <= 1'b0;
      l_start <= 1'b0;
      l_end <= 1'b0;
    end else begin
      l_valid <= s_valid;
      l_first <= s_first;
      l_last <= s_last;
      l_start <= s_start;
      l_end <= s_end;
    end
  end

  always_ff @(posedge clk) begin
    l_pass <= s_pass;
    l_shift <= s_shift;
  end

  srsf_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (s_valid | l_valid | x_valid),
    .in_reset    (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk) begin
    l_y_i <= s_re[15:0];
    l_y_q <= s_re[31:16];
    l_x_i <= s_base[15:0];
    l_x_q <= s_base[31:16];
  end

  // products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_first <= 1'b0;
      x_last <= 1'b0;
      x_start <= 1'b0;
      x_end <= 1'b0;
    end else begin
      x_valid <= l_valid;
      x_first <= l_first;
      x_last <= l_last;
      x_start <= l_start;
      x_end <= l_end;
    end
  end

  always_ff @(posedge clk) begin
    x_pass <= l_pass;
    x_shift <= l_shift;
  end

  // each product in two halves, by the high and low byte of the base sequence
  always_ff @(posedge front_clk) begin
    x_ii_high <= l_y_i * $signed(l_x_i[15:8]);
    x_ii_low <= l_y_i * $signed({1'b0, l_x_i[7:0]});
    x_qq_high <= l_y_q * $signed(l_x_q[15:8]);
    x_qq_low <= l_y_q * $signed({1'b0, l_x_q[7:0]});
    x_qi_high <= l_y_q * $signed(l_x_i[15:8]);
    x_qi_low <= l_y_q * $signed({1'b0, l_x_i[7:0]});
    x_iq_high <= l_y_i * $signed(l_x_q[15:8]);
    x_iq_low <= l_y_i * $signed({1'b0, l_x_q[7:0]});
  end

  // sums of the halves and rounding
  always_comb begin
    round_i = ((33'(x_ii_high) <<< 8) + (33'(x_qq_high) <<< 8) + 33'(x_ii_low) + 33'(x_qq_low)
               + 33'sd16384) >>> 15;
    round_q = ((33'(x_qi_high) <<< 8) - (33'(x_iq_high) <<< 8) + 33'(x_qi_low) - 33'(x_iq_low)
               + 33'sd16384) >>> 15;
  end

  always_ff @(posedge front_clk) begin
    product_i <= round_i[17:0];
    product_q <= round_q[17:0];
  end


  // strobes for the lane stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      p_first <= 1'b0;
      p_last <= 1'b0;
      p_start <= 1'b0;
      p_end <= 1'b0;
      t_valid <= 1'b0;
      t_first <= 1'b0;
      t_last <= 1'b0;
      t_start <= 1'b0;
      t_end <= 1'b0;
      r_valid <= 1'b0;
      r_first <= 1'b0;
      r_last <= 1'b0;
      r_start <= 1'b0;
      r_end <= 1'b0;
    end else begin
      p_valid <= x_valid;
      p_first <= x_first;
      p_last <= x_last;
      p_start <= x_start;
      p_end <= x_end;
      t_valid <= p_valid;
      t_first <= p_first;
      t_last <= p_last;
      t_start <= p_start;
      t_end <= p_end;
      r_valid <= t_valid;
      r_first <= t_first;
      r_last <= t_last;
      r_start <= t_start;
      r_end <= t_end;
    end
  end

  always_ff @(posedge clk) begin
    p_pass <= x_pass;
    p_shift <= x_shift;
    t_pass <= p_pass;
    t_shift <= p_shift;
    r_pass <= t_pass;
    r_shift <= t_shift;
  end

  assign phase_valid = x_valid;
  assign phase_first = x_first;
  assign sum_valid = r_valid;
  assign sum_start = r_start;
  assign sum_end = r_end;

  // window results
  always_ff @(posedge clk) begin
    if (!rst_n)
      window_first <= 1'b0;
    else if (r_valid && r_start)
      window_first <= r_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_first <= 1'b0;
      w_last <= 1'b0;
      q_valid <= 1'b0;
      q_first <= 1'b0;
      q_last <= 1'b0;
      e_first <= 1'b0;
      e_last <= 1'b0;
      energy_valid <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      w_valid <= r_valid & r_end;
      w_first <= r_start ? r_first : window_first;
      w_last <= r_last;
      q_valid <= w_valid;
      q_first <= w_first;
      q_last <= w_last;
      energy_valid <= q_valid;
      e_first <= q_first;
      e_last <= q_last;
      pass_done <= energy_valid & e_last;
    end
  end

  always_ff @(posedge clk) begin
    window_shift <= r_shift;
    w_pass <= r_pass;
    q_pass <= w_pass;
    e_pass <= q_pass;
    pass_done_number <= e_pass;
  end

  assign shift_valid = w_valid;
  assign square_valid = q_valid;
  assign energy_first = e_first;
  assign energy_last = e_last;

  assign lane_busy = x_valid | p_valid | t_valid | r_valid | w_valid | q_valid | energy_valid;

  // the read path is exactly four cycles from the address register to the lane input
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) l_valid == $past(a_valid, 4));

endmodule
