module srsf_regs
  import srsf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        access_valid,
  input  logic [13:0] access_address,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        access_error,

  output logic        bseq_request,
  output logic        bseq_write,
  output logic        bseq_set,
  output logic [9:0]  bseq_index,
  output logic [31:0] bseq_wdata,
  input  logic        bseq_done,
  input  logic [31:0] bseq_rdata,

  output logic [5:0]  rank_index,
  input  logic [31:0] rank_word,

  input  logic [3:0]  hdr_valid,
  input  logic [3:0][7:0] hdr_latest,
  input  logic [3:0][1:0] bank_busy,
  input  logic [3:0][2:0] ru_event,

  input  logic        seq_next_valid,
  input  logic [7:0]  seq_next,
  input  logic [7:0]  seq_started,
  input  logic        seq_busy,
  input  logic        seq_start,
  input  logic [7:0]  seq_start_sym,
  input  logic [3:0]  seq_start_missing,
  input  logic        seq_skip,

  output logic        bound_valid,
  output logic [7:0]  bound_sym,
  output logic        bound_bank,
  output logic        cfg_hold,
  output logic [1:0][1:0]  cfg_mode,
  output logic [1:0]       cfg_comb,
  output logic [1:0][1:0]  cfg_offset,
  output logic [1:0][9:0]  cfg_re_count,
  output logic [1:0][6:0]  cfg_ue_count,
  output logic [1:0][3:0]  cfg_passes,
  output logic [1:0][9:0]  cfg_window,
  output logic [1:0][3:0]  cfg_shift,
  output logic [1:0][15:0] cfg_timeout,
  output logic [1:0][UE_MAX-1:0][3:0]  cfg_ncs,

  input  logic        threshold_request,
  input  logic        threshold_request_bank,
  input  logic [5:0]  threshold_request_ue,
  output logic [31:0] threshold_value
);

  localparam int UE_LIMIT = (8 * LANES < UE_MAX) ? 8 * LANES : UE_MAX;
  localparam logic [13:0] STATUS_WORD = 14'h0002;
  localparam logic [13:0] COMMIT_WORD = 14'h0003;
  localparam logic [13:0] LANES_WORD = 14'h0004;
  localparam logic [13:0] SYMBOLS_WORD = 14'h0005;
  localparam logic [13:0] SKIPPED_WORD = 14'h0006;

  logic in_reset;

  assign in_reset = !rst_n;

  // request taken from the crossing
  // The crossing holds its address and data for the whole access, so the
  // core copies them once and decodes the copy from the next cycle on.
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    READ,
    RESPOND,
    TABLE,
    HOLD
  } state_t;

  state_t      state;
  logic [13:0] request_address;
  logic        request_write;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    if (state == IDLE && access_valid) begin
      request_address <= access_address;
      request_write <= access_write;
      request_wdata <= access_wdata;
    end
  end

  // address decode, by byte address
  logic [15:0] byte_address;
  logic        is_status;
  logic        is_commit;
  logic        is_lanes;
  logic        is_symbols;
  logic        is_skipped;
  logic        is_counter;
  logic        is_rank;
  logic        is_bank;
  logic        bank_select;
  logic        is_scalar;
  logic        is_ncs;
  logic        is_threshold;
  logic        is_bseq;
  logic [1:0]  counter_ru;
  logic [1:0]  counter_kind;
  logic [5:0]  bank_index;
  logic        mapped;

  assign byte_address = {request_address, 2'b00};
  assign is_status = request_address == STATUS_WORD;
  assign is_commit = request_address == COMMIT_WORD;
  assign is_lanes = request_address == LANES_WORD;
  assign is_symbols = request_address == SYMBOLS_WORD;
  assign is_skipped = request_address == SKIPPED_WORD;
  assign is_counter = (byte_address[15:8] == 8'h00) && (byte_address[7:4] >= 4'h2) && (byte_address[7:4] <= 4'h5);
  assign counter_ru = 2'(byte_address[7:4] - 4'h2);
  assign counter_kind = byte_address[3:2];
  assign is_rank = byte_address[15:8] == 8'h01;
  assign is_bank = (byte_address[15:12] == 4'h1) || (byte_address[15:12] == 4'h2);
  assign bank_select = byte_address[13];
  assign bank_index = byte_address[7:2];
  assign is_scalar = is_bank && (byte_address[11:8] == 4'h0) && (bank_index <= 6'd6);
  assign is_ncs = is_bank && (byte_address[11:8] == 4'h1);
  assign is_threshold = is_bank && (byte_address[11:8] == 4'h2);
  assign is_bseq = (byte_address[15:12] == 4'h4) || (byte_address[15:12] == 4'h5);
  assign mapped = is_status || is_commit || is_lanes || is_symbols || is_skipped || is_counter
                  || is_rank || is_scalar || is_ncs || is_threshold || is_bseq;

  // use and commit state
  logic        pending;
  logic [1:0]  in_use;
  logic        header_seen;
  logic [1:0]  header_bank;
  logic        range_ok;
  logic        commit_bank;
  logic [7:0]  bound_sym_next;

  assign bound_sym_next = request_wdata[7:0];
  assign header_seen = |hdr_valid;
  assign commit_bank = request_wdata[8];

  // while a commit is pending, headers before its symbol still take the
  // other bank, so both banks are in use then.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      header_bank[b] = bound_valid ? (pending || (bound_bank == 1'(b))) : (b == 0);
      in_use[b] = (header_seen && header_bank[b]) || pending;
      for (int r = 0; r < RU_COUNT; r++) begin
        in_use[b] = in_use[b] || bank_busy[r][b];
      end
    end
  end

  always_comb begin
    range_ok = 1'b1;
    if (is_scalar && bank_index == 6'd2) begin
      range_ok = (request_wdata[1:0] == 2'b00) && (request_wdata[9:0] >= 10'd4) && (request_wdata[9:0] <= 10'd816);
    end else if (is_scalar && bank_index == 6'd3) begin
      range_ok = (request_wdata[6:0] >= 7'd1) && (request_wdata[6:0] <= 7'(UE_LIMIT));
    end else if (is_scalar && bank_index == 6'd4) begin
      range_ok = (request_wdata[9:0] >= 10'd1) && (request_wdata[9:0] <= 10'd816);
    end
  end

  // access control
  logic [31:0] rdata_q;
  logic        error_q;
  logic [2:0]  hold_count;
  logic        start;
  logic        bank_access;
  logic [1:0]  bank_write;
  logic        commit_conflict;
  logic        commit_refused;
  logic        table_refused;
  logic        port_taken;
  logic [31:0] read_value;
  logic        target_bank;
  logic        write_held;
  logic        judge;

  // a threshold access waits until the read port holds its address.
  assign start = (state == DECODE) && access_valid && (!is_threshold || port_taken);
  assign bank_access = is_scalar || is_ncs || is_threshold;
  assign commit_refused = pending || in_use[commit_bank];
  assign table_refused = in_use[byte_address[12]];
  assign target_bank = is_bseq ? byte_address[12] : bank_select;
  assign judge = (state == HOLD) && (hold_count == 3'd6);

  // A write to the bank that headers take, while no header has been seen,
  // waits behind the header hold like a commit. A header already on its way
  // would otherwise take the bank before the write reaches the partitions.
  assign write_held = request_write && header_bank[target_bank];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = ((start && !header_bank[b]) || judge) && request_write && bank_access
                      && (bank_select == 1'(b)) && !in_use[b] && range_ok;
    end
  end

  always_comb begin
    commit_conflict = 1'b0;
    for (int r = 0; r < RU_COUNT; r++) begin
      if (hdr_valid[r] && sym_at_or_after(hdr_latest[r], bound_sym_next)) begin
        commit_conflict = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      rdata_q <= '0;
      error_q <= 1'b0;
      hold_count <= '0;
      cfg_hold <= 1'b0;
      bseq_request <= 1'b0;
    end else begin
      bseq_request <= 1'b0;
      case (state)
        IDLE: begin
          if (access_valid) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (!access_valid) begin
            state <= IDLE;
          end else if (start) begin
            error_q <= 1'b0;
            state <= READ;
            if (!mapped) begin
              error_q <= 1'b1;
            end else if (bank_access && request_write) begin
              error_q <= in_use[bank_select] || !range_ok;
              if (!in_use[bank_select] && range_ok && write_held) begin
                cfg_hold <= 1'b1;
                hold_count <= '0;
                state <= HOLD;
              end
            end else if (is_bseq) begin
              if (table_refused) begin
                error_q <= 1'b1;
              end else if (write_held) begin
                cfg_hold <= 1'b1;
                hold_count <= '0;
                state <= HOLD;
              end else begin
                bseq_request <= 1'b1;
                state <= TABLE;
              end
            end else if (is_commit && request_write) begin
              if (commit_refused) begin
                error_q <= 1'b1;
              end else begin
                cfg_hold <= 1'b1;
                hold_count <= '0;
                state <= HOLD;
              end
            end
          end
        end
        READ: begin
          rdata_q <= read_value;
          state <= RESPOND;
        end
        TABLE: begin
          if (bseq_done) begin
            rdata_q <= bseq_rdata;
            cfg_hold <= 1'b0;
            state <= RESPOND;
          end
        end
        HOLD: begin
          // headers accepted before the hold reached the partitions are
          // visible in hdr_valid and hdr_latest from the sixth cycle on
          hold_count <= hold_count + 3'd1;
          if (judge) begin
            error_q <= is_commit ? commit_conflict : in_use[target_bank];
          end

          // A bank write is made when it is judged and the hold is released a
          // cycle later. Both reach the header logic through the same register
          // stages, so no header is let through ahead of the new value.
          if (hold_count == 3'd7) begin
            if (is_bseq && !error_q) begin
              bseq_request <= 1'b1;
              state <= TABLE;
            end else begin
              cfg_hold <= 1'b0;
              state <= RESPOND;
            end
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign access_done = state == RESPOND;
  assign access_rdata = rdata_q;
  assign access_error = error_q;

  assign bseq_write = request_write;
  assign bseq_set = byte_address[12];
  assign bseq_index = byte_address[11:2];
  assign bseq_wdata = request_wdata;
  assign rank_index = byte_address[7:2];

  // boundary and pending commit
  logic commit_accept;

  assign commit_accept = judge && is_commit && !commit_conflict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_valid <= 1'b0;
      bound_sym <= '0;
      bound_bank <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (commit_accept) begin
        bound_valid <= 1'b1;
        bound_sym <= bound_sym_next;
        bound_bank <= commit_bank;
        pending <= 1'b1;
      end else if (seq_start && sym_at_or_after(seq_start_sym, bound_sym)) begin
        pending <= 1'b0;
      end
    end
  end

  // bank registers, each bank on its own gated clock
  logic [1:0] bank_clk;
  logic [1:0][UE_MAX-1:0][31:0] threshold_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [1:0]  mode;
    logic        comb;
    logic [1:0]  offset;
    logic [9:0]  re_count;
    logic [6:0]  ue_count;
    logic [9:0]  window;
    logic [3:0]  shift;
    logic [15:0] timeout;
    logic [UE_MAX-1:0][3:0]  ncs;
    logic [UE_MAX-1:0][31:0] threshold;
    logic        settings_write;

    assign settings_write = bank_write[b] && !is_threshold;

    srsf_clock_gate u_gate (
      .clk         (clk),
      .enable      (settings_write),
      .in_reset    (in_reset),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[b])
    );

    always_ff @(posedge bank_clk[b]) begin
      if (!rst_n) begin
        mode <= MODE_MERGED;
        comb <= 1'b0;
        offset <= 2'd0;
        re_count <= 10'(RE_MAX);
        ue_count <= 7'(UE_LIMIT);
        window <= 10'd12;
        shift <= 4'd8;
        timeout <= 16'd4096;
        for (int u = 0; u < UE_MAX; u++) begin
          ncs[u] <= 4'd0;
        end
      end else if (settings_write) begin
        if (is_scalar) begin
          case (bank_index[2:0])
            3'd0: mode <= request_wdata[1:0];
            3'd1: begin
              comb <= request_wdata[0];
              offset <= request_wdata[5:4];
            end
            3'd2: re_count <= request_wdata[9:0];
            3'd3: ue_count <= request_wdata[6:0];
            3'd4: window <= request_wdata[9:0];
            3'd5: shift <= request_wdata[3:0];
            default: timeout <= request_wdata[15:0];
          endcase
        end
        if (is_ncs) begin
          ncs[bank_index] <= request_wdata[3:0];
        end
      end
    end

    // one gate for each threshold, which then needs no load enable
    for (genvar u = 0; u < UE_MAX; u++) begin : g_threshold
      logic        entry_clk;
      logic        entry_write;
      logic [31:0] value;

      assign entry_write = bank_write[b] && is_threshold && (bank_index == 6'(u));

      srsf_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .in_reset    (in_reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (!rst_n) begin
          value <= 32'hffff_ffff;
        end else begin
          value <= request_wdata;
        end
      end

      assign threshold[u] = value;
    end

    assign cfg_mode[b] = mode;
    assign cfg_comb[b] = comb;
    assign cfg_offset[b] = offset;
    assign cfg_re_count[b] = re_count;
    assign cfg_ue_count[b] = ue_count;
    assign cfg_passes[b] = pass_count(ue_count);
    assign cfg_window[b] = window;
    assign cfg_shift[b] = shift;
    assign cfg_timeout[b] = timeout;
    assign cfg_ncs[b] = ncs;
    assign threshold_bank[b] = threshold;
  end

  // threshold read port, shared by the energy sum and the registers
  // The address is registered, so the energy sum asks a cycle ahead and
  // the registers use the port in the cycles that it leaves free.
  logic       port_bank;
  logic [5:0] port_ue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_taken <= 1'b0;
    end else begin
      port_taken <= (state == DECODE) && !threshold_request;
    end
  end

  always_ff @(posedge clk) begin
    port_bank <= threshold_request ? threshold_request_bank : bank_select;
    port_ue <= threshold_request ? threshold_request_ue : bank_index;
  end

  assign threshold_value = threshold_bank[port_bank][port_ue];

  // counters, saturating, cleared by a core reset only
  logic [15:0] symbols_count;
  logic [15:0] skipped_count;
  logic [15:0] ru_count [RU_COUNT][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbols_count <= '0;
      skipped_count <= '0;
      for (int r = 0; r < RU_COUNT; r++) begin
        for (int k = 0; k < 4; k++) begin
          ru_count[r][k] <= '0;
        end
      end
    end else begin
      if (seq_start && symbols_count != 16'hffff) begin
        symbols_count <= symbols_count + 16'd1;
      end
      if (seq_skip && skipped_count != 16'hffff) begin
        skipped_count <= skipped_count + 16'd1;
      end
      for (int r = 0; r < RU_COUNT; r++) begin
        for (int k = 0; k < 3; k++) begin
          if (ru_event[r][k] && ru_count[r][k] != 16'hffff) begin
            ru_count[r][k] <= ru_count[r][k] + 16'd1;
          end
        end
        if (seq_start && seq_start_missing[r] && ru_count[r][3] != 16'hffff) begin
          ru_count[r][3] <= ru_count[r][3] + 16'd1;
        end
      end
    end
  end

  // read values
  // The value is picked in three groups in the start cycle and chosen in
  // the next, so the long read mux has a cycle to itself.
  logic [15:0] scalar_value;
  logic [23:0] local_value;
  logic [23:0] local_pick;
  logic [16:0] rank_pick;
  logic [31:0] threshold_pick;

  always_comb begin
    case (bank_index[2:0])
      3'd0: scalar_value = {14'b0, cfg_mode[bank_select]};
      3'd1: scalar_value = {10'b0, cfg_offset[bank_select], 3'b0, cfg_comb[bank_select]};
      3'd2: scalar_value = {6'b0, cfg_re_count[bank_select]};
      3'd3: scalar_value = {9'b0, cfg_ue_count[bank_select]};
      3'd4: scalar_value = {6'b0, cfg_window[bank_select]};
      3'd5: scalar_value = {12'b0, cfg_shift[bank_select]};
      default: scalar_value = cfg_timeout[bank_select];
    endcase
  end

  always_comb begin
    local_value = '0;
    if (is_status) begin
      local_value[0] = bound_valid;
      local_value[1] = pending;
      local_value[3:2] = in_use;
      local_value[4] = seq_next_valid;
      local_value[5] = seq_busy;
      local_value[15:8] = seq_next;
      local_value[23:16] = seq_started;
    end else if (is_commit) begin
      local_value[7:0] = bound_sym;
      local_value[8] = bound_bank;
      local_value[16] = bound_valid;
    end else if (is_lanes) begin
      local_value = 24'(LANES);
    end else if (is_symbols) begin
      local_value[15:0] = symbols_count;
    end else if (is_skipped) begin
      local_value[15:0] = skipped_count;
    end else if (is_counter) begin
      local_value[15:0] = ru_count[counter_ru][counter_kind];
    end else if (is_scalar) begin
      local_value[15:0] = scalar_value;
    end else if (is_ncs) begin
      local_value[3:0] = cfg_ncs[bank_select][bank_index];
    end
  end

  always_ff @(posedge clk) begin
    local_pick <= local_value;
    rank_pick <= {rank_word[31:24], rank_word[16], rank_word[9:8], rank_word[5:0]};
    threshold_pick <= threshold_value;
  end

  always_comb begin
    if (is_rank) begin
      read_value = {rank_pick[16:9], 7'b0, rank_pick[8], 6'b0, rank_pick[7:6], 2'b0, rank_pick[5:0]};
    end else if (is_threshold) begin
      read_value = threshold_pick;
    end else begin
      read_value = {8'b0, local_pick};
    end
  end

  function automatic logic [3:0] pass_count(input logic [6:0] ue_count);
    logic [3:0] count;
    count = 4'd1;
    for (int p = 1; p < 8; p++) begin
      if (int'(ue_count) > p * LANES) begin
        count = count + 4'd1;
      end
    end
    return count;
  endfunction

endmodule
