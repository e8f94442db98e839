module srsf_hold_port
  import srsf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    hold_req_valid,
  input  logic [7:0]              hold_req_sym,
  input  logic [WORD_BITS-1:0]    hold_req_addr,
  output logic                    hold_rsp_valid,
  output logic [127:0]            hold_rsp_data,
  input  logic [SLICES-1:0]       slice_held,
  input  logic [8*SLICES-1:0]     slice_sym,
  input  logic [10*SLICES-1:0]    slice_filled,
  output logic                    hold_read,
  output logic [SLICES-1:0]       hold_slice,
  output logic [WORD_BITS-1:0]    hold_word,
  input  logic [128*SLICES-1:0]   slice_rdata
);

  // boundary registers
  logic                 req_valid;
  logic [7:0]           req_sym;
  logic [WORD_BITS-1:0] req_addr;

  // slice lookup
  logic [SLICES-1:0]    match;
  logic [SLICES-1:0]    pick;
  logic [9:0]           filled;
  logic [3:0]           keep_now;

  // address and macro stages
  logic                 a_valid;
  logic [3:0]           a_keep;
  logic                 m_valid;
  logic [SLICES-1:0]    m_slice;
  logic [3:0]           m_keep;
  logic [127:0]         word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      req_valid <= 1'b0;
    else
      req_valid <= hold_req_valid;
  end

  always_ff @(posedge clk) begin
    req_sym <= hold_req_sym;
    req_addr <= hold_req_addr;
  end

  // held slice of the symbol, and its res past the filled count read as zero
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++)
      match[slice] = slice_held[slice] & (slice_sym[8*slice +: 8] == req_sym);
    pick = '0;
    for (int slice = SLICES - 1; slice >= 0; slice--) begin
      if (match[slice])
        pick = SLICES'(1) << slice;
    end
    filled = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (pick[slice])
        filled = filled | slice_filled[10*slice +: 10];
    end
    for (int re = 0; re < 4; re++)
      keep_now[re] = {req_addr, 2'(re)} < filled;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      hold_read <= 1'b0;
      hold_slice <= '0;
    end else begin
      a_valid <= req_valid;
      hold_read <= req_valid & (|pick);
      hold_slice <= req_valid ? pick : '0;
    end
  end

  always_ff @(posedge clk) begin
    hold_word <= req_addr;
    a_keep <= keep_now;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_slice <= '0;
    end else begin
      m_valid <= a_valid;
      m_slice <= hold_slice;
    end
  end

  always_ff @(posedge clk) begin
    m_keep <= a_keep;
  end

  // read data only from the slice read in the last cycle
  always_comb begin
    word = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (m_slice[slice])
        word = word | slice_rdata[128*slice +: 128];
    end
    for (int re = 0; re < 4; re++) begin
      if (!m_keep[re])
        word[32*re +: 32] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_rsp_valid <= 1'b0;
    else
      hold_rsp_valid <= m_valid;
  end

  always_ff @(posedge clk) begin
    hold_rsp_data <= word;
  end

  // the answer leaves exactly four cycles after the request
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) hold_rsp_valid == $past(req_valid, 3));

endmodule
