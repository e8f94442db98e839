module srsf_corr_seq
  import srsf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  ready,
  input  logic [3:0]  ready_bank,
  input  logic [3:0][31:0] ready_tag,
  input  logic [3:0]  fill_valid,
  input  logic [3:0][7:0] fill_sym,
  input  logic [3:0]  hdr_valid,
  input  logic [3:0][7:0] hdr_latest,

  input  logic [1:0][9:0]  cfg_re_count,
  input  logic [1:0][3:0]  cfg_passes,
  input  logic [1:0][15:0] cfg_timeout,
  input  logic [1:0]       cfg_comb,
  input  logic [1:0][9:0]  cfg_window,
  input  logic [1:0][3:0]  cfg_shift,
  input  logic [1:0][UE_MAX-1:0][3:0] cfg_ncs,

  input  logic        release_valid,

  output logic        bseq_read,
  output logic        bseq_set,
  output logic [9:0]  bseq_index,
  input  logic [31:0] bseq_entry,

  output logic        seq_valid,
  output logic        seq_first,
  output logic        seq_last,
  output logic        seq_final,
  output logic [2:0]  seq_pass,
  output logic [9:0]  seq_index,
  output logic [31:0] seq_base,
  output logic [4*LANES-1:0] seq_ncs,
  output logic        seq_comb,
  output logic [9:0]  seq_window,
  output logic [3:0]  seq_shift,

  output logic        sym_next_valid,
  output logic [7:0]  sym_next,
  output logic        sym_window,
  output logic        sym_started_valid,
  output logic [7:0]  sym_started,
  output logic        sym_start,
  output logic [7:0]  sym_start_sym,
  output logic [3:0]  sym_start_present,

  output logic        start_event,
  output logic [7:0]  start_event_sym,
  output logic [3:0]  start_event_missing,
  output logic        skip_event,
  output logic        next_valid,
  output logic [7:0]  next_sym,
  output logic [7:0]  started_sym,
  output logic        running,

  output logic [3:0][7:0]  ctx_sym,
  output logic [3:0]       ctx_bank,
  output logic [3:0][3:0]  ctx_missing,
  output logic [3:0][31:0] ctx_tag
);

  localparam int PASS_FLOOR = LANES + 8;
  localparam int TABLE_DELAY = 3;

  // after any change of the next symbol the partitions' answers are stale
  // for the round trip through the spine and return stages, so the start
  // decisions wait this many cycles.
  localparam logic [2:0] SETTLE = 3'd7;

  // per bank schedule
  logic [9:0]  pass_cycles [2];
  logic [12:0] symbol_cycles [2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      pass_cycles[b] <= (cfg_re_count[b] > 10'(PASS_FLOOR)) ? cfg_re_count[b] : 10'(PASS_FLOOR);
      symbol_cycles[b] <= 13'(cfg_passes[b]) * 13'(pass_cycles[b]);
    end
  end

  // readiness of the next symbol
  logic [2:0]  settle;
  logic        settled;
  logic        started_valid;
  logic [3:0]  later;
  logic [3:0]  missing;
  logic        ready_any;
  logic [1:0]  first_ready;
  logic        symbol_bank;
  logic [15:0] timer;
  logic        timeout_hit;
  logic        complete;
  logic        can_take;
  logic [1:0]  first_header;
  logic [2:0]  slots_used;
  logic [1:0]  slot_write;
  logic        start;
  logic        skip;
  logic [12:0] remaining;
  logic        header_any;

  assign header_any = |hdr_valid;
  assign settled = settle == 3'd0;
  assign ready_any = |ready;

  // terms that compare with the next symbol are registered, the skip
  // target twice. they are stale for two cycles after the next symbol
  // changes, which the settle time covers. the skip itself waits for
  // every_later, which comes from the same fill state as skip_sym, because
  // the settle time does not cover a change of the fill state.
  logic [3:0]  later_now;
  logic        every_later;
  logic [7:0]  distance [RU_COUNT];
  logic [7:0]  fill_held [RU_COUNT];
  logic        low_pick;
  logic        high_pick;
  logic [7:0]  low_sym;
  logic [7:0]  high_sym;
  logic [7:0]  skip_sym;

  always_comb begin
    for (int r = 0; r < RU_COUNT; r++) begin
      later_now[r] = fill_valid[r] && (fill_sym[r] != next_sym) && sym_at_or_after(fill_sym[r], next_sym);
    end
  end

  // the lowest of the later symbols, by distance from the next one
  always_ff @(posedge clk) begin
    for (int r = 0; r < RU_COUNT; r++) begin
      distance[r] <= fill_sym[r] - next_sym;
      fill_held[r] <= fill_sym[r];
    end
  end

  assign low_pick = distance[1] < distance[0];
  assign high_pick = distance[3] < distance[2];
  assign low_sym = low_pick ? fill_held[1] : fill_held[0];
  assign high_sym = high_pick ? fill_held[3] : fill_held[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      later <= '0;
      every_later <= 1'b0;
      timeout_hit <= 1'b0;
    end else begin
      later <= later_now;
      every_later <= &later;
      timeout_hit <= (cfg_timeout[symbol_bank] != 16'd0) && (timer >= cfg_timeout[symbol_bank]);
    end
  end

  always_ff @(posedge clk) begin
    skip_sym <= ((high_pick ? distance[3] : distance[2]) < (low_pick ? distance[1] : distance[0]))
                ? high_sym : low_sym;
  end

  always_comb begin
    first_ready = 2'd0;
    for (int r = RU_COUNT - 1; r >= 0; r--) begin
      if (ready[r]) begin
        first_ready = 2'(r);
      end
    end
  end

  // earliest of the first headers, the lower RU on a tie. the six
  // comparisons are registered and the pick follows a cycle later from the
  // same header registers, which hold still until the partitions learn the
  // next symbol, because no section can end before that.
  function automatic logic goes_first(input logic valid_a, input logic [7:0] sym_a,
                                      input logic valid_b, input logic [7:0] sym_b);
    return valid_a && (!valid_b || !sym_at_or_after(sym_a, sym_b));
  endfunction

  logic            header_seen;
  logic            pick_low;
  logic            pick_high;
  logic [1:0][1:0] high_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_seen <= 1'b0;
    end else begin
      header_seen <= header_any;
    end
  end

  always_ff @(posedge clk) begin
    pick_low <= goes_first(hdr_valid[1], hdr_latest[1], hdr_valid[0], hdr_latest[0]);
    pick_high <= goes_first(hdr_valid[3], hdr_latest[3], hdr_valid[2], hdr_latest[2]);
    for (int h = 0; h < 2; h++) begin
      for (int l = 0; l < 2; l++) begin
        high_first[h][l] <= goes_first(hdr_valid[2 + h], hdr_latest[2 + h], hdr_valid[l], hdr_latest[l]);
      end
    end
  end

  assign first_header = high_first[pick_high][pick_low] ? {1'b1, pick_high} : {1'b0, pick_low};

  for (genvar r = 0; r < RU_COUNT; r++) begin : g_first_header
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(!next_valid && header_seen && $past(hdr_valid[r])) || hdr_latest[r] == $past(hdr_latest[r]));
  end

  assign symbol_bank = ready_bank[first_ready];
  assign missing = ~ready & (later | {4{timeout_hit}});
  assign complete = next_valid && settled && ready_any && (&(ready | missing));
  assign can_take = !running || (remaining == 13'd1);
  assign start = complete && can_take && (slots_used != 3'd4);
  assign skip = next_valid && settled && !ready_any && every_later;

  // a skip goes to the earliest symbol in fill, which is later than the next one
  for (genvar r = 0; r < RU_COUNT; r++) begin : g_skip_target
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !skip || (skip_sym != next_sym && sym_at_or_after(skip_sym, next_sym)
                && distance[r] >= 8'(skip_sym - next_sym)));
  end

  // timeout runs from the first ready slice of the next symbol
  always_ff @(posedge clk) begin
    if (!rst_n || start || skip || !settled) begin
      timer <= '0;
    end else if (ready_any && timer != 16'hffff) begin
      timer <= timer + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_sym <= '0;
      started_valid <= 1'b0;
      started_sym <= '0;
      settle <= '0;
    end else begin
      if (!settled) begin
        settle <= settle - 3'd1;
      end
      if (!next_valid && header_seen) begin
        next_valid <= 1'b1;
        next_sym <= hdr_latest[first_header];
        settle <= SETTLE;
      end else if (start) begin
        next_sym <= next_sym + 8'd1;
        started_valid <= 1'b1;
        started_sym <= next_sym;
        settle <= SETTLE;
      end else if (skip) begin
        next_sym <= skip_sym;
        settle <= SETTLE;
      end
    end
  end

  // symbol slots, from the start to the release of the symbol
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_used <= '0;
      slot_write <= '0;
    end else begin
      if (start) begin
        slot_write <= slot_write + 2'd1;
      end
      if (start && !release_valid) begin
        slots_used <= slots_used + 3'd1;
      end else if (release_valid && !start) begin
        slots_used <= slots_used - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      ctx_sym[slot_write] <= next_sym;
      ctx_bank[slot_write] <= symbol_bank;
      ctx_missing[slot_write] <= ~ready;
      ctx_tag[slot_write] <= ready_tag[first_ready];
    end
  end

  // passes
  logic        run_bank;
  logic [2:0]  pass;
  logic [9:0]  cycle;
  logic [2:0]  last_pass;
  logic [9:0]  lead;
  logic [9:0]  last_cycle;
  logic        start_pulse;
  logic [7:0]  start_sym;
  logic [3:0]  start_present;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      run_bank <= 1'b0;
      pass <= '0;
      cycle <= '0;
      last_pass <= '0;
      lead <= '0;
      last_cycle <= '0;
      remaining <= '0;
      start_pulse <= 1'b0;
      start_sym <= '0;
      start_present <= '0;
    end else begin
      start_pulse <= start;
      if (start) begin
        running <= 1'b1;
        run_bank <= symbol_bank;
        pass <= '0;
        cycle <= '0;
        last_pass <= 3'(cfg_passes[symbol_bank] - 4'd1);
        lead <= pass_cycles[symbol_bank] - cfg_re_count[symbol_bank];
        last_cycle <= pass_cycles[symbol_bank] - 10'd1;
        remaining <= symbol_cycles[symbol_bank];
        start_sym <= next_sym;
        start_present <= ready;
      end else if (running) begin
        remaining <= remaining - 13'd1;
        if (cycle == last_cycle) begin
          cycle <= '0;
          if (pass == last_pass) begin
            running <= 1'b0;
          end else begin
            pass <= pass + 3'd1;
          end
        end else begin
          cycle <= cycle + 10'd1;
        end
      end
    end
  end

  assign start_event = start_pulse;
  assign start_event_sym = start_sym;
  assign start_event_missing = ~start_present;
  assign skip_event = skip;

  logic window_open;

  assign window_open = next_valid && settled && !complete && (!running || remaining <= 13'd64);

  // address stage
  // a short pass keeps its idle cycles in front, so that every pass ends
  // with its last RE and the passes' energies leave a whole pass apart,
  // also where a short symbol follows a long one.
  logic       a_valid;
  logic       a_first;
  logic       a_last;
  logic [9:0] a_index;
  logic a_final;

  assign a_valid = running && (cycle >= lead);
  assign a_first = running && (cycle == lead);
  assign a_last = running && (cycle == last_cycle);
  assign a_index = cycle - lead;
  assign a_final = pass == last_pass;

  assign bseq_read = a_valid;
  assign bseq_set = run_bank;
  assign bseq_index = a_index;

  // every spine and symbol signal is delayed by the table's read, so that
  // sym_start reaches the partitions with the first RE of the symbol.
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       final_pass;
    logic [2:0] pass;
    logic [9:0] index;
    logic       bank;
    logic       next_valid;
    logic [7:0] next_sym;
    logic       window;
    logic       started_valid;
    logic [7:0] started_sym;
    logic       start;
    logic [7:0] start_sym;
    logic [3:0] start_present;
  } stage_t;

  stage_t address_stage;
  stage_t delay [TABLE_DELAY];

  always_comb begin
    address_stage.valid = a_valid;
    address_stage.first = a_first;
    address_stage.last = a_last;
    address_stage.final_pass = a_final;
    address_stage.pass = pass;
    address_stage.index = a_index;
    address_stage.bank = run_bank;
    address_stage.next_valid = next_valid;
    address_stage.next_sym = next_sym;
    address_stage.window = window_open;
    address_stage.started_valid = started_valid;
    address_stage.started_sym = started_sym;
    address_stage.start = start_pulse;
    address_stage.start_sym = start_sym;
    address_stage.start_present = start_present;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < TABLE_DELAY; k++) begin
        delay[k] <= '0;
      end
    end else begin
      delay[0] <= address_stage;
      for (int k = 1; k < TABLE_DELAY; k++) begin
        delay[k] <= delay[k-1];
      end
    end
  end

  // lane shifts of the pass, taken one stage before the output
  logic [4*LANES-1:0] pass_ncs;
  stage_t             before_output;

  assign before_output = delay[TABLE_DELAY-2];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      pass_ncs[4*j +: 4] = '0;
      for (int p = 0; p < 8; p++) begin
        if (before_output.pass == 3'(p) && p * LANES + j < UE_MAX) begin
          pass_ncs[4*j +: 4] = cfg_ncs[before_output.bank][(p * LANES + j) % UE_MAX];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    seq_ncs <= pass_ncs;
    seq_comb <= cfg_comb[before_output.bank];
    seq_window <= cfg_window[before_output.bank];
    seq_shift <= cfg_shift[before_output.bank];
  end

  stage_t spine_out;

  assign spine_out = delay[TABLE_DELAY-1];
  assign seq_valid = spine_out.valid;
  assign seq_first = spine_out.first;
  assign seq_last = spine_out.last;
  assign seq_final = spine_out.final_pass;
  assign seq_pass = spine_out.pass;
  assign seq_index = spine_out.index;
  assign seq_base = bseq_entry;
  assign sym_next_valid = spine_out.next_valid;
  assign sym_next = spine_out.next_sym;
  assign sym_window = spine_out.window;
  assign sym_started_valid = spine_out.started_valid;
  assign sym_started = spine_out.started_sym;
  assign sym_start = spine_out.start;
  assign sym_start_sym = spine_out.start_sym;
  assign sym_start_present = spine_out.start_present;

endmodule
