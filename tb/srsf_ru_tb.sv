`timescale 1ns/1ps

module srsf_ru_tb;

  import srsf_pkg::*;

  localparam int L = LANES;
  localparam int RECORD = 16;
  localparam int SECTIONS_MAX = 64;
  localparam int BEATS_MAX = 4096;
  localparam int SYMBOLS_MAX = 64;
  localparam int BASE_MAX = 8192;
  localparam int NCS_MAX = 2048;
  localparam int ENERGY_MAX = 2048;
  localparam int HOLD_MAX = 2048;
  localparam int MODEL_SLOTS = 8;
  localparam logic [31:0] MAGIC = 32'h5255_0001;

  // the partition may take up to SKEW cycles to act on sym_window, sym_next, sym_started and cfg_hold
  localparam int SKEW = 2;
  localparam int SETTLE = 8;
  localparam int PATIENCE = 16;
  localparam int EVENT_WINDOW = 16;
  localparam int RESET_CYCLES = 16;
  localparam int HOLD_LATENCY = 4;

  // seq_last of a pass to its first energy, set by the partition's pipeline; every pass of every
  // run must match it, so it changes only with the pipeline depth
  localparam int ENERGY_LATENCY = 15;

  // section record
  localparam int S_FIRST = 0;
  localparam int S_COUNT = 1;
  localparam int S_SYMBOL = 2;
  localparam int S_FLAGS = 3;
  localparam int S_COMMIT = 4;
  localparam int S_CFG = 5;
  localparam int S_RESET = 6;
  localparam int S_ABSENT = 7;
  localparam int S_WAIT = 8;
  localparam int S_BLOCK = 9;
  localparam int S_BANK = 10;
  localparam int S_GAP = 11;
  localparam int S_RACE = 13;

  localparam int F_FLUSH = 0;
  localparam int F_LATE = 1;
  localparam int F_SHORT = 2;
  localparam int F_LONG = 3;
  localparam int F_HOLD = 4;
  localparam int F_COMMIT = 5;
  localparam int F_CFG = 6;
  localparam int F_RESET = 7;
  localparam int F_ABSENT = 8;
  localparam int F_WAIT = 9;
  localparam int F_BLOCK = 10;
  localparam int F_RACE = 11;
  localparam int F_EARLY = 12;
  localparam int F_AHEAD = 13;

  // symbol record
  localparam int Y_SYMBOL = 0;
  localparam int Y_FLAGS = 1;
  localparam int Y_BANK = 2;
  localparam int Y_TAG = 3;
  localparam int Y_SHORT = 4;
  localparam int Y_N = 5;
  localparam int Y_COMB = 6;
  localparam int Y_PASSES = 7;
  localparam int Y_WINDOW = 8;
  localparam int Y_SHIFT = 9;
  localparam int Y_BASE = 10;
  localparam int Y_NCS = 11;
  localparam int Y_ENERGY = 12;
  localparam int Y_HOLD = 13;
  localparam int Y_DOMINANT = 14;
  localparam int Y_EPOCH = 15;

  localparam int P_PRESENT = 0;
  localparam int P_SYNC = 1;
  localparam int P_FILL_LATER = 2;
  localparam int P_KEEP = 3;
  localparam int P_DOMINANT = 4;

  // model slice states
  localparam int FREE = 0;
  localparam int FILL = 1;
  localparam int READY = 2;
  localparam int CORRELATE = 3;
  localparam int HELD = 4;

  // clock
  logic core_clk = 1'b0;
  real period_ns = 0.714;
  int unsigned cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // ports
  logic rst_n = 1'b0;
  logic [RU_CHAINS-1:0] scan_in = '0;
  wire [RU_CHAINS-1:0] scan_out;

  logic [127:0] ru_axis_tdata = '0;
  logic ru_axis_tvalid = 1'b0;
  logic ru_axis_tlast = 1'b0;
  wire ru_axis_tready;

  logic [1:0] cfg_comb = '0;
  logic [3:0] cfg_offset = '0;
  logic [19:0] cfg_re_count = {10'd816, 10'd816};
  logic cfg_bound_valid = 1'b0;
  logic [7:0] cfg_bound_sym = '0;
  logic cfg_bound_bank = 1'b0;
  logic cfg_hold = 1'b0;

  logic sym_next_valid = 1'b0;
  logic [7:0] sym_next = '0;
  logic sym_window = 1'b0;
  logic sym_started_valid = 1'b0;
  logic [7:0] sym_started = '0;
  logic sym_start = 1'b0;
  logic [7:0] sym_start_sym = '0;
  logic sym_start_present = 1'b0;
  logic sym_release = 1'b0;
  logic [7:0] sym_release_sym = '0;
  wire sym_ready;
  wire sym_ready_bank;
  wire [31:0] sym_ready_tag;
  wire sym_ready_short;
  wire sym_fill_valid;
  wire [7:0] sym_fill_sym;
  wire sym_hdr_valid;
  wire [7:0] sym_hdr_latest;
  wire [1:0] sym_bank_busy;
  wire [3:0] sym_event;

  logic seq_valid = 1'b0;
  logic seq_first = 1'b0;
  logic seq_last = 1'b0;
  logic seq_final = 1'b0;
  logic [2:0] seq_pass = '0;
  logic [9:0] seq_index = '0;
  logic [31:0] seq_base = '0;
  logic [4*L-1:0] seq_ncs = '0;
  logic seq_comb = 1'b0;
  logic [9:0] seq_window = '0;
  logic [3:0] seq_shift = '0;
  wire energy_valid;
  wire [5:0] energy_ue;
  wire [31:0] energy_value;

  logic hold_req_valid = 1'b0;
  logic [7:0] hold_req_sym = '0;
  logic [7:0] hold_req_addr = '0;
  wire hold_rsp_valid;
  wire [127:0] hold_rsp_data;

  srsf_ru dut (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .ru_axis_tdata     (ru_axis_tdata),
    .ru_axis_tvalid    (ru_axis_tvalid),
    .ru_axis_tready    (ru_axis_tready),
    .ru_axis_tlast     (ru_axis_tlast),
    .cfg_comb          (cfg_comb),
    .cfg_offset        (cfg_offset),
    .cfg_re_count      (cfg_re_count),
    .cfg_bound_valid   (cfg_bound_valid),
    .cfg_bound_sym     (cfg_bound_sym),
    .cfg_bound_bank    (cfg_bound_bank),
    .cfg_hold          (cfg_hold),
    .sym_next_valid    (sym_next_valid),
    .sym_next          (sym_next),
    .sym_window        (sym_window),
    .sym_started_valid (sym_started_valid),
    .sym_started       (sym_started),
    .sym_start         (sym_start),
    .sym_start_sym     (sym_start_sym),
    .sym_start_present (sym_start_present),
    .sym_release       (sym_release),
    .sym_release_sym   (sym_release_sym),
    .sym_ready         (sym_ready),
    .sym_ready_bank    (sym_ready_bank),
    .sym_ready_tag     (sym_ready_tag),
    .sym_ready_short   (sym_ready_short),
    .sym_fill_valid    (sym_fill_valid),
    .sym_fill_sym      (sym_fill_sym),
    .sym_hdr_valid     (sym_hdr_valid),
    .sym_hdr_latest    (sym_hdr_latest),
    .sym_bank_busy     (sym_bank_busy),
    .sym_event         (sym_event),
    .seq_valid         (seq_valid),
    .seq_first         (seq_first),
    .seq_last          (seq_last),
    .seq_final         (seq_final),
    .seq_pass          (seq_pass),
    .seq_index         (seq_index),
    .seq_base          (seq_base),
    .seq_ncs           (seq_ncs),
    .seq_comb          (seq_comb),
    .seq_window        (seq_window),
    .seq_shift         (seq_shift),
    .energy_valid      (energy_valid),
    .energy_ue         (energy_ue),
    .energy_value      (energy_value),
    .hold_req_valid    (hold_req_valid),
    .hold_req_sym      (hold_req_sym),
    .hold_req_addr     (hold_req_addr),
    .hold_rsp_valid    (hold_rsp_valid),
    .hold_rsp_data     (hold_rsp_data)
  );

  // vectors
  string case_name;
  logic loaded = 1'b0;
  logic [31:0] setup_mem [RECORD];
  logic [31:0] section_mem [SECTIONS_MAX * RECORD];
  logic [31:0] symbol_mem [SYMBOLS_MAX * RECORD];
  logic [128:0] beat_mem [BEATS_MAX];
  logic [31:0] base_mem [BASE_MAX];
  logic [3:0] ncs_mem [NCS_MAX];
  logic [31:0] energy_mem [ENERGY_MAX];
  logic [127:0] hold_mem [HOLD_MAX];
  int section_count = 0;
  int symbol_count = 0;
  int ingress_gap = 0;
  int hold_gap = 0;
  int unsigned watchdog = 0;
  logic [7:0] probe_symbol = '0;
  logic back_to_back = 1'b0;
  logic named_valid = 1'b0;
  logic [7:0] named_next = '0;

  function automatic int unsigned sec(input int index, input int word);
    return section_mem[index * RECORD + word];
  endfunction

  function automatic int unsigned sym(input int index, input int word);
    return symbol_mem[index * RECORD + word];
  endfunction

  function automatic int pass_length(input int index);
    int n_re;
    n_re = sym(index, Y_N);
    return n_re > L + 8 ? n_re : L + 8;
  endfunction

  function automatic logic later(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] diff;
    diff = a - b;
    return diff != 0 && diff[7] == 1'b0;
  endfunction

  function automatic int first_record(input int epoch_number);
    for (int r = 0; r < symbol_count; r++)
      if (sym(r, Y_EPOCH) == epoch_number)
        return r;
    return symbol_count;
  endfunction

  // shared state of the top
  int epoch = 0;
  int unsigned block_until = 0;
  int absent_requests = 0;
  int absent_acks = 0;
  logic ingress_done = 1'b0;
  logic commit_valid = 1'b0;
  logic [7:0] commit_sym = '0;
  logic first_reset_done = 1'b0;
  int beat_section = 0;
  logic beat_header = 1'b0;
  logic beat_flush = 1'b0;
  int next_record = 0;
  logic running = 1'b0;
  int run_record = 0;
  int run_remaining = 0;
  int seq_record = 0;
  logic [127:0] hold_expect = '0;
  int done_queue [SYMBOLS_MAX];
  int done_count = 0;
  logic record_done [SYMBOLS_MAX];
  int records_done = 0;
  int energies_checked = 0;
  int hold_reads_checked = 0;
  int energy_latency = 0;
  int passes_open = 0;
  int header_stalls = 0;
  int tlast_stalls = 0;
  int scribbles = 0;
  int probes = 0;
  int events_open = 0;
  logic hold_idle = 1'b1;
  logic [1:0] model_busy_q = '0;
  int model_state_q [MODEL_SLOTS];
  logic [7:0] model_sym_q [MODEL_SLOTS];

  // failures
  int errors = 0;

  task automatic report();
    $display("case %s: %0d cycles, %0d symbols, %0d energies, %0d hold reads, energy latency %0d",
             case_name, cycle, records_done, energies_checked, hold_reads_checked, energy_latency);
    $display("case %s: headers held %0d cycles, tlast beats held %0d cycles, %0d writes of a free bank, %0d reads of symbols not held",
             case_name, header_stalls, tlast_stalls, scribbles, probes);
  endtask

  task automatic fail(input string text);
    errors = errors + 1;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors >= 10) begin
      report();
      $display("BENCH FAIL after %0d errors", errors);
      $fatal(1, "bench failed");
    end
  endtask

  // load
  task automatic load_case();
    string folder;
    if (!$value$plusargs("test=%s", case_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $fatal(1, "bench failed");
    end
    folder = {"tests/cases/ru_", case_name};
    for (int i = 0; i < RECORD; i++)
      setup_mem[i] = '0;
    $readmemh({folder, "/setup.hex"}, setup_mem);
    if (setup_mem[0] !== MAGIC) begin
      $display("BENCH FAIL no vectors in %s", folder);
      $fatal(1, "bench failed");
    end
    if (setup_mem[1] != L) begin
      $display("BENCH FAIL vectors of %0d lanes, partition has %0d: run model/gen_ru_cases.py",
               setup_mem[1], L);
      $fatal(1, "bench failed");
    end
    section_count = setup_mem[2];
    symbol_count = setup_mem[3];
    ingress_gap = setup_mem[4];
    hold_gap = setup_mem[5];
    watchdog = setup_mem[6];
    probe_symbol = setup_mem[7][7:0];
    back_to_back = setup_mem[13][0];
    named_valid = setup_mem[14][8];
    named_next = setup_mem[14][7:0];
    if (section_count > SECTIONS_MAX || symbol_count > SYMBOLS_MAX || setup_mem[8] > BEATS_MAX
        || setup_mem[9] > BASE_MAX || setup_mem[10] > NCS_MAX || setup_mem[11] > ENERGY_MAX
        || setup_mem[12] > HOLD_MAX) begin
      $display("BENCH FAIL vectors of %s exceed the bench's memories", case_name);
      $fatal(1, "bench failed");
    end
    $readmemh({folder, "/sections.hex"}, section_mem);
    $readmemh({folder, "/symbols.hex"}, symbol_mem);
    $readmemh({folder, "/beats.hex"}, beat_mem);
    $readmemh({folder, "/base.hex"}, base_mem);
    $readmemh({folder, "/ncs.hex"}, ncs_mem);
    $readmemh({folder, "/energy.hex"}, energy_mem);
    $readmemh({folder, "/hold.hex"}, hold_mem);
    for (int r = 0; r < SYMBOLS_MAX; r++)
      record_done[r] = 1'b0;
  endtask

  // ingress and configuration
  int unsigned hold_release = 0;

  // the ingress side samples at the rising edge and drives at the falling edge
  logic edge_ready = 1'b0;

  // software may rewrite the bank that no header can take, so scribble on it now and then
  logic prepared = 1'b0;

  task automatic scribble();
    logic bank;
    bank = !cfg_bound_bank;
    if (commit_valid && !prepared && sym_started_valid && sym_at_or_after(sym_started, commit_sym)
        && !model_busy_q[bank] && sym_bank_busy[bank] === 1'b0 && $urandom_range(31) == 0) begin
      cfg_comb[bank] = $urandom;
      cfg_offset[2*bank +: 2] = $urandom;
      cfg_re_count[10*bank +: 10] = 4 * $urandom_range(204, 1);
      scribbles++;
    end
  endtask

  task automatic step();
    @(posedge core_clk);
    edge_ready = ru_axis_tready === 1'b1 && rst_n;
    @(negedge core_clk);
    if (cfg_hold && cycle >= hold_release)
      cfg_hold = 1'b0;
    scribble();
  endtask

  task automatic reset_core(input logic count_epoch);
    if (count_epoch)
      epoch = epoch + 1;
    rst_n = 1'b0;
    cfg_comb = '0;
    cfg_offset = '0;
    cfg_re_count = {10'd816, 10'd816};
    cfg_bound_valid = 1'b0;
    cfg_bound_sym = '0;
    cfg_bound_bank = 1'b0;
    cfg_hold = 1'b0;
    commit_valid = 1'b0;
    prepared = 1'b0;
    repeat (RESET_CYCLES) step();
    rst_n = 1'b1;
  endtask

  task automatic present(input int section, input int index, input logic header, input logic flush);
    logic [128:0] beat;
    beat = beat_mem[sec(section, S_FIRST) + index];
    ru_axis_tdata = beat[127:0];
    ru_axis_tlast = beat[128];
    ru_axis_tvalid = 1'b1;
    beat_section = section;
    beat_header = header;
    beat_flush = flush;
  endtask

  task automatic accept();
    do
      step();
    while (!edge_ready);
    ru_axis_tvalid = 1'b0;
  endtask

  // the racing start is requested lead cycles after the beat is presented, or once it is taken
  task automatic accept_racing(input int lead);
    logic requested;
    requested = 1'b0;
    do begin
      if (!requested && lead == 0) begin
        absent_requests = absent_requests + 1;
        requested = 1'b1;
      end
      lead--;
      step();
    end while (!edge_ready);
    if (!requested)
      absent_requests = absent_requests + 1;
    ru_axis_tvalid = 1'b0;
  endtask

  task automatic run_section(input int s);
    int unsigned flags;
    int unsigned setting;
    int count;
    int bank;
    int request;
    int race;
    logic flush;
    logic [128:0] beat;
    flags = sec(s, S_FLAGS);
    count = sec(s, S_COUNT);
    flush = flags[F_FLUSH];

    repeat (sec(s, S_GAP)) step();

    if (flags[F_WAIT])
      while (next_record < int'(sec(s, S_WAIT)))
        step();

    // software writes a bank that is not in use
    if (flags[F_CFG]) begin
      setting = sec(s, S_CFG);
      bank = setting[0];
      while (model_busy_q[bank] || sym_bank_busy[bank] !== 1'b0)
        step();
      cfg_comb[bank] = setting[1];
      cfg_offset[2*bank +: 2] = setting[3:2];
      cfg_re_count[10*bank +: 10] = setting[13:4];
      prepared = 1'b1;
      step();
    end

    // the header waits out the hold, presented in its first or its fourth cycle
    if (flags[F_HOLD]) begin
      if (flags[F_COMMIT])
        while (commit_valid && !(sym_started_valid && sym_at_or_after(sym_started, commit_sym)))
          step();
      cfg_hold = 1'b1;
      hold_release = cycle + 8;
      if (!flags[F_EARLY])
        repeat (3) step();
      if (flags[F_COMMIT]) begin
        setting = sec(s, S_COMMIT);
        cfg_bound_valid = 1'b1;
        cfg_bound_sym = setting[7:0];
        cfg_bound_bank = setting[8];
        commit_valid = 1'b1;
        commit_sym = setting[7:0];
        prepared = 1'b0;
      end
    end

    for (int b = 0; b < count; b++) begin
      beat = beat_mem[sec(s, S_FIRST) + b];
      if (b > 0 && ingress_gap > 0 && $urandom_range(99) < ingress_gap)
        step();
      // a racing start is requested race cycles before the beat, or after it for a negative race
      race = sec(s, S_RACE);
      if (flags[F_ABSENT] && b == int'(sec(s, S_ABSENT))
          && !(flags[F_RACE] && (race < 0 || flags[F_AHEAD]))) begin
        request = absent_requests + 1;
        absent_requests = request;
        if (flags[F_RACE])
          repeat (race) step();
        else
          while (absent_acks < request)
            step();
      end
      if (flags[F_BLOCK] && beat[128] && !flush) begin
        block_until = cycle + sec(s, S_BLOCK) + SKEW + 1;
        repeat (SKEW + 1) step();
      end
      present(s, b, b == 0 && !flush, flush);
      if (flags[F_RESET] && b == int'(sec(s, S_RESET))) begin
        reset_core(1'b1);
        flush = 1'b1;
        present(s, b, 1'b0, 1'b1);
      end
      if (flags[F_ABSENT] && b == int'(sec(s, S_ABSENT)) && flags[F_RACE] && flags[F_AHEAD])
        accept_racing(race);
      else
        accept();
      if (flags[F_ABSENT] && b == int'(sec(s, S_ABSENT)) && flags[F_RACE] && race < 0
          && !flags[F_AHEAD]) begin
        repeat (-race - 1) step();
        absent_requests = absent_requests + 1;
      end
    end
  endtask

  initial begin : ingress
    load_case();
    loaded = 1'b1;
    reset_core(1'b0);
    first_reset_done = 1'b1;
    for (int s = 0; s < section_count; s++)
      run_section(s);
    ingress_done = 1'b1;
  end

  // sequencer and spine
  function automatic logic can_start(input int r);
    int unsigned flags;
    logic [7:0] symbol;
    if (r >= symbol_count)
      return 1'b0;
    if (sym(r, Y_EPOCH) != epoch)
      return 1'b0;
    flags = sym(r, Y_FLAGS);
    symbol = sym(r, Y_SYMBOL);
    if (!sym_next_valid || sym_next != symbol)
      return 1'b0;
    if (flags[P_PRESENT])
      return sym_ready === 1'b1;
    if (flags[P_SYNC])
      return absent_requests > absent_acks;
    if (flags[P_FILL_LATER])
      return sym_fill_valid === 1'b1 && later(sym_fill_sym, symbol);
    return 1'b1;
  endfunction

  logic seq_running = 1'b0;
  int seq_rec = 0;
  int seq_pass_number = 0;
  int seq_slot = 0;
  int seq_next = 0;
  int seq_idle = 0;
  logic seq_started_once = 1'b0;

  always @(posedge core_clk) begin
    int unsigned flags;
    int n_re;
    int passes;
    int length;
    int remaining;
    logic active;
    logic waiting;
    logic [7:0] symbol;
    logic [31:0] expected;
    logic [4*L-1:0] ncs_word;

    sym_start <= 1'b0;
    sym_start_sym <= $urandom;
    sym_start_present <= $urandom;
    seq_valid <= 1'b0;
    seq_first <= 1'b0;
    seq_last <= 1'b0;
    seq_final <= $urandom;
    seq_pass <= $urandom;
    seq_index <= $urandom;
    seq_base <= $urandom;
    for (int j = 0; j < L; j++)
      ncs_word[4*j +: 4] = $urandom;
    seq_ncs <= ncs_word;
    seq_comb <= $urandom;
    seq_window <= $urandom;
    seq_shift <= $urandom;

    if (!loaded) begin
    end else if (!rst_n) begin
      seq_running = 1'b0;
      seq_started_once = 1'b0;
      seq_next = first_record(epoch);
      // another RU's header may have named the next symbol before this RU's first one
      sym_next_valid <= named_valid;
      if (named_valid)
        sym_next <= named_next;
      sym_started_valid <= 1'b0;
      sym_window <= 1'b0;
    end else begin
      // the first header after reset names the symbol that starts next
      if (!sym_next_valid && sym_hdr_valid === 1'b1) begin
        sym_next_valid <= 1'b1;
        sym_next <= sym_hdr_latest;
        symbol = sym(seq_next, Y_SYMBOL);
        if (seq_next < symbol_count && sym_hdr_latest != symbol)
          fail($sformatf("first header after reset is symbol %0d, vectors start with %0d",
                         sym_hdr_latest, symbol));
      end

      // start in the cycle after the last slot of the running symbol
      if (!seq_running && can_start(seq_next)) begin
        flags = sym(seq_next, Y_FLAGS);
        symbol = sym(seq_next, Y_SYMBOL);
        if (back_to_back && seq_started_once && seq_idle > 0)
          fail($sformatf("symbol %0d started %0d cycles after the correlator fell idle", symbol,
                         seq_idle));
        seq_started_once = 1'b1;
        if (flags[P_PRESENT]) begin
          expected = sym(seq_next, Y_BANK);
          if (sym_ready_bank !== expected[0])
            fail($sformatf("symbol %0d: sym_ready_bank %b, expected %0d", symbol, sym_ready_bank,
                           expected));
          expected = sym(seq_next, Y_TAG);
          if (sym_ready_tag !== expected)
            fail($sformatf("symbol %0d: sym_ready_tag %h, expected %h", symbol, sym_ready_tag,
                           expected));
          expected = sym(seq_next, Y_SHORT);
          if (sym_ready_short !== expected[0])
            fail($sformatf("symbol %0d: sym_ready_short %b, expected %0d", symbol,
                           sym_ready_short, expected));
        end
        if (flags[P_SYNC])
          absent_acks <= absent_acks + 1;
        sym_start <= 1'b1;
        sym_start_sym <= symbol;
        sym_start_present <= flags[P_PRESENT];
        sym_started_valid <= 1'b1;
        sym_started <= symbol;
        if (seq_next + 1 < symbol_count && sym(seq_next + 1, Y_EPOCH) == epoch)
          sym_next <= sym(seq_next + 1, Y_SYMBOL);
        else
          sym_next <= symbol + 8'd1;
        seq_running = 1'b1;
        seq_rec = seq_next;
        seq_pass_number = 0;
        seq_slot = 0;
        seq_next = seq_next + 1;
      end

      // one slot of a pass
      active = seq_running;
      seq_idle = seq_running ? 0 : seq_idle + 1;
      remaining = 0;
      if (seq_running) begin
        n_re = sym(seq_rec, Y_N);
        passes = sym(seq_rec, Y_PASSES);
        length = pass_length(seq_rec);
        remaining = (passes - seq_pass_number - 1) * length + (length - seq_slot);
        if (seq_slot < n_re) begin
          seq_valid <= 1'b1;
          seq_index <= seq_slot;
          seq_base <= base_mem[sym(seq_rec, Y_BASE) + seq_slot];
          seq_pass <= seq_pass_number;
          seq_first <= seq_slot == 0;
          seq_last <= seq_slot == n_re - 1;
          if (seq_slot == n_re - 1)
            seq_final <= seq_pass_number == passes - 1;
          if (seq_slot == 0) begin
            for (int j = 0; j < L; j++)
              ncs_word[4*j +: 4] = ncs_mem[sym(seq_rec, Y_NCS) + seq_pass_number * L + j];
            seq_ncs <= ncs_word;
            seq_comb <= sym(seq_rec, Y_COMB);
            seq_window <= sym(seq_rec, Y_WINDOW);
            seq_shift <= sym(seq_rec, Y_SHIFT);
          end
        end
        seq_record <= seq_rec;
        seq_slot = seq_slot + 1;
        if (seq_slot == length) begin
          seq_slot = 0;
          seq_pass_number = seq_pass_number + 1;
          if (seq_pass_number == passes)
            seq_running = 1'b0;
        end
      end

      // start window
      waiting = active && can_start(seq_next);
      sym_window <= !(cycle < block_until) && !waiting && (!active || remaining <= 64);
    end

    next_record <= seq_next;
    running <= seq_running;
    run_record <= seq_rec;
    run_remaining <= seq_running ? remaining : 0;
  end

  // status model, ingress rules and events
  int m_state [MODEL_SLOTS];
  logic [7:0] m_sym [MODEL_SLOTS];
  logic m_bank [MODEL_SLOTS];
  logic [31:0] m_tag [MODEL_SLOTS];
  logic m_short [MODEL_SLOTS];
  logic m_hdr_valid = 1'b0;
  logic [7:0] m_hdr_latest = '0;
  int unsigned last_change = 0;
  int reset_cycles = 0;
  int unsigned run_since = 0;
  logic [SKEW:0] hold_low_history = '0;
  logic [SKEW:0] late_history = '0;
  logic [SKEW:0] next_history = '0;
  int refused = 0;
  int e_kind [32];
  int e_section [32];
  int unsigned e_deadline [32];
  int e_count = 0;
  logic close_open = 1'b0;
  int close_section = 0;
  logic sym_next_valid_last = 1'b0;
  logic [7:0] sym_next_last = '0;

  function automatic int find_slot(input int state, input logic [7:0] symbol);
    for (int i = 0; i < MODEL_SLOTS; i++)
      if (m_state[i] == state && m_sym[i] == symbol)
        return i;
    return -1;
  endfunction

  function automatic int slots_used();
    int used;
    used = 0;
    for (int i = 0; i < MODEL_SLOTS; i++)
      if (m_state[i] != FREE)
        used++;
    return used;
  endfunction

  initial
    for (int i = 0; i < MODEL_SLOTS; i++)
      m_state[i] = FREE;

  always @(posedge core_clk) begin
    int unsigned flags;
    int unsigned close_flags;
    int slot;
    int close_kind;
    logic handshake;
    logic late_now;
    logic next_now;
    logic close_late;
    logic close_next;
    logic [7:0] symbol;
    logic [7:0] close_symbol;
    logic expected_bank;
    logic [1:0] busy;
    logic ready_found;
    int ready_slot;
    int fill_slot;

    if (!loaded || !first_reset_done) begin
      if (!rst_n)
        reset_cycles++;
      if (reset_cycles > 2 && ru_axis_tready !== 1'b0)
        fail("ru_axis_tready not low in reset");
    end else if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles > 2 && ru_axis_tready !== 1'b0)
        fail("ru_axis_tready not low in reset");
      if (reset_cycles > 4) begin
        if (sym_hdr_valid !== 1'b0 || sym_fill_valid !== 1'b0 || sym_ready !== 1'b0
            || sym_bank_busy !== 2'b00 || sym_event !== 4'b0000 || energy_valid !== 1'b0
            || hold_rsp_valid !== 1'b0)
          fail("partition outputs not at their reset values in reset");
      end
      for (int i = 0; i < MODEL_SLOTS; i++)
        m_state[i] = FREE;
      m_hdr_valid = 1'b0;
      e_count = 0;
      close_open = 1'b0;
      refused = 0;
      last_change = cycle;
      run_since = cycle;
    end else begin
      reset_cycles = 0;
      symbol = sec(beat_section, S_SYMBOL);
      flags = sec(beat_section, S_FLAGS);
      handshake = ru_axis_tvalid && ru_axis_tready === 1'b1;

      if ($isunknown({ru_axis_tready, sym_ready, sym_fill_valid, sym_hdr_valid, sym_bank_busy,
                      sym_event, energy_valid, hold_rsp_valid}))
        fail("unknown control output");

      // eligibility of the beat on the port over the last SKEW cycles
      late_now = (sym_next_valid && !sym_at_or_after(symbol, sym_next))
                 || (sym_started_valid && sym_at_or_after(sym_started, symbol));
      next_now = sym_next_valid && sym_next == symbol && sym_window;
      hold_low_history = {hold_low_history[SKEW-1:0], !cfg_hold};
      late_history = {late_history[SKEW-1:0], late_now};
      next_history = {next_history[SKEW-1:0], next_now};

      if (ru_axis_tvalid && !beat_flush) begin
        if (beat_header && !handshake)
          header_stalls++;
        if (ru_axis_tlast && !beat_header && !handshake)
          tlast_stalls++;
        if (beat_header && handshake) begin
          if (hold_low_history == '0)
            fail($sformatf("header of symbol %0d accepted while cfg_hold was high", symbol));
          if (slots_used() >= SLICES)
            fail($sformatf("header of symbol %0d accepted with no free slice", symbol));
        end
        if (ru_axis_tlast && !beat_header && handshake) begin
          if (flags[F_RACE]) begin
            if (late_history == '0 && next_history == '0)
              fail($sformatf("tlast of symbol %0d accepted while it is neither late nor next", symbol));
            if (late_now)
              $display("cycle %0d: tlast of symbol %0d racing its start taken as late", cycle, symbol);
            else
              $display("cycle %0d: tlast of symbol %0d racing its start taken first", cycle, symbol);
          end else if (flags[F_LATE]) begin
            if (late_history == '0)
              fail($sformatf("section %0d accepted as late though it is not before the next symbol",
                             symbol));
          end else begin
            if (late_now)
              fail($sformatf("bench: section %0d is late but its vectors say it is not", symbol));
            if (next_history == '0)
              fail($sformatf("tlast of symbol %0d accepted while it is not next or the window is shut",
                             symbol));
          end
        end
        if (!beat_header && !ru_axis_tlast && !handshake)
          fail($sformatf("RE beat of symbol %0d refused in mid-section", symbol));

        // a beat that may be taken must be taken, a header alone like any header
        if (!handshake && (beat_header ? !cfg_hold && slots_used() < SLICES && !close_open
                                       : !ru_axis_tlast || (flags[F_LATE] ? late_now : next_now)))
          refused++;
        else
          refused = 0;
        if (refused > PATIENCE)
          fail($sformatf("beat of symbol %0d refused for %0d cycles though it may be accepted",
                         symbol, refused));
      end else if (ru_axis_tvalid && beat_flush) begin
        refused = handshake ? 0 : refused + 1;
        if (refused > PATIENCE)
          fail("beat after reset not discarded");
      end else
        refused = 0;

      // A header alone ends once its symbol is late, or next with the window open, or once a
      // start without this RU has freed its slice. Its event is due from then on, so an end
      // that the rules do not yet allow shows as an unexpected event. Racing a start, it may
      // end either way.
      if (close_open) begin
        close_symbol = sec(close_section, S_SYMBOL);
        close_flags = sec(close_section, S_FLAGS);
        close_late = sym_started_valid && sym_at_or_after(sym_started, close_symbol);
        close_next = sym_next_valid && sym_next == close_symbol && sym_window;
        slot = find_slot(FILL, close_symbol);
        if (slot < 0 || close_late || close_next) begin
          if (close_flags[F_RACE])
            close_kind = 3;
          else if (slot >= 0 && close_next && !close_late) begin
            close_kind = 0;
            if (close_flags[F_LATE])
              fail($sformatf("bench: header alone of symbol %0d is next but its vectors say late",
                             close_symbol));
          end else begin
            close_kind = 2;
            if (!close_flags[F_LATE])
              fail($sformatf("bench: header alone of symbol %0d is late but its vectors say it is not",
                             close_symbol));
          end
          if (slot >= 0)
            m_state[slot] = close_next && !close_late ? READY : FREE;
          e_kind[e_count] = close_kind;
          e_section[e_count] = close_section;
          e_deadline[e_count] = cycle + EVENT_WINDOW;
          e_count++;
          close_open = 1'b0;
          last_change = cycle;
        end
      end

      // slices
      if (handshake && !beat_flush && beat_header) begin
        expected_bank = !cfg_bound_valid ? 1'b0
                      : sym_at_or_after(symbol, cfg_bound_sym) ? cfg_bound_bank : !cfg_bound_bank;
        if (expected_bank != sec(beat_section, S_BANK))
          fail($sformatf("bench: header of symbol %0d takes bank %0d, vectors say %0d", symbol,
                         expected_bank, sec(beat_section, S_BANK)));
        slot = 0;
        for (int i = MODEL_SLOTS - 1; i >= 0; i--)
          if (m_state[i] == FREE)
            slot = i;
        m_state[slot] = FILL;
        m_sym[slot] = symbol;
        m_bank[slot] = expected_bank;
        m_tag[slot] = ru_axis_tdata[39:8];
        m_short[slot] = flags[F_SHORT] || ru_axis_tlast;
        m_hdr_valid = 1'b1;
        m_hdr_latest = symbol;
        for (int kind = 0; kind < 3; kind++)
          if (!flags[F_RACE] && !ru_axis_tlast
              && flags[kind == 0 ? F_SHORT : kind == 1 ? F_LONG : F_LATE]) begin
            e_kind[e_count] = kind;
            e_section[e_count] = beat_section;
            e_deadline[e_count] = 0;
            e_count++;
          end
        if (ru_axis_tlast) begin
          close_open = 1'b1;
          close_section = beat_section;
        end
        last_change = cycle;
      end
      if (handshake && !beat_flush && ru_axis_tlast && !beat_header) begin
        slot = find_slot(FILL, symbol);

        // a section racing its start is late once the start has been given, else it ends as usual
        if (flags[F_RACE] && late_now) begin
          e_kind[e_count] = 2;
          e_section[e_count] = beat_section;
          e_deadline[e_count] = 0;
          e_count++;
        end
        if (flags[F_LATE] && (!flags[F_RACE] || late_now)) begin
          if (slot >= 0)
            m_state[slot] = FREE;
        end else if (flags[F_RACE] && slot < 0) begin
        end else if (slot < 0)
          fail($sformatf("bench: tlast of symbol %0d without its slice", symbol));
        else
          m_state[slot] = READY;
        for (int i = 0; i < e_count; i++)
          if (e_section[i] == beat_section && e_deadline[i] == 0)
            e_deadline[i] = cycle + EVENT_WINDOW;
        last_change = cycle;
      end
      if (sym_start) begin
        if (sym_start_present) begin
          slot = find_slot(READY, sym_start_sym);
          if (slot < 0)
            fail($sformatf("symbol %0d started on sym_ready without a complete slice", sym_start_sym));
          else
            m_state[slot] = CORRELATE;
          for (int i = 0; i < MODEL_SLOTS; i++)
            if (m_state[i] == READY && m_sym[i] == sym_start_sym)
              m_state[i] = FREE;
        end else begin
          slot = find_slot(FILL, sym_start_sym);
          if (slot < 0)
            slot = find_slot(READY, sym_start_sym);
          if (slot >= 0)
            m_state[slot] = FREE;
        end
        last_change = cycle;
      end
      if (seq_valid && seq_last && seq_final) begin
        slot = find_slot(CORRELATE, sym(seq_record, Y_SYMBOL));
        if (slot >= 0)
          m_state[slot] = HELD;
      end
      if (sym_release) begin
        slot = find_slot(HELD, sym_release_sym);
        if (slot >= 0) begin
          m_state[slot] = FREE;
          last_change = cycle;
        end
      end
      if (slots_used() > SLICES)
        fail("bench: more than four slices in use");

      // events
      if (sym_event[3] !== 1'b0)
        fail("spare event bit set");
      for (int kind = 0; kind < 3; kind++)
        if (sym_event[kind] === 1'b1) begin
          slot = -1;
          for (int i = e_count - 1; i >= 0; i--)
            if (e_kind[i] == kind || (e_kind[i] == 3 && kind != 1))
              slot = i;
          if (slot < 0)
            fail($sformatf("unexpected %s event", kind == 0 ? "short" : kind == 1 ? "long" : "late"));
          else begin
            if (e_kind[slot] == 3)
              $display("cycle %0d: header alone of symbol %0d racing its start ended %s", cycle,
                       sec(e_section[slot], S_SYMBOL), kind == 0 ? string'("short") : string'("late"));
            for (int i = slot; i < e_count - 1; i++) begin
              e_kind[i] = e_kind[i + 1];
              e_section[i] = e_section[i + 1];
              e_deadline[i] = e_deadline[i + 1];
            end
            e_count--;
          end
        end
      if (e_count > 0 && e_deadline[0] != 0 && cycle > e_deadline[0]) begin
        fail($sformatf("no %s event for the section of symbol %0d",
                       e_kind[0] == 0 ? "short" : e_kind[0] == 1 ? "long" : e_kind[0] == 2 ? "late"
                       : "short or late",
                       sec(e_section[0], S_SYMBOL)));
        for (int i = 0; i < e_count - 1; i++) begin
          e_kind[i] = e_kind[i + 1];
          e_section[i] = e_section[i + 1];
          e_deadline[i] = e_deadline[i + 1];
        end
        e_count--;
      end

      // status ports once the model has been still for SETTLE cycles
      if (cycle - last_change >= SETTLE && cycle - run_since >= SETTLE) begin
        busy = '0;
        fill_slot = -1;
        ready_slot = -1;
        for (int i = 0; i < MODEL_SLOTS; i++) begin
          if (m_state[i] != FREE)
            busy[m_bank[i]] = 1'b1;
          if (m_state[i] == FILL)
            fill_slot = i;
          if (m_state[i] == READY && sym_next_valid && m_sym[i] == sym_next)
            ready_slot = i;
        end
        if (sym_hdr_valid !== m_hdr_valid || (m_hdr_valid && sym_hdr_latest !== m_hdr_latest))
          fail($sformatf("sym_hdr_valid %b sym_hdr_latest %0d, expected %b %0d", sym_hdr_valid,
                         sym_hdr_latest, m_hdr_valid, m_hdr_latest));
        if (sym_fill_valid !== (fill_slot >= 0) || (fill_slot >= 0 && sym_fill_sym !== m_sym[fill_slot]))
          fail($sformatf("sym_fill_valid %b sym_fill_sym %0d, expected %b %0d", sym_fill_valid,
                         sym_fill_sym, fill_slot >= 0, fill_slot >= 0 ? m_sym[fill_slot] : 0));
        if (sym_bank_busy !== busy)
          fail($sformatf("sym_bank_busy %b, expected %b", sym_bank_busy, busy));
        ready_found = ready_slot >= 0;
        if (sym_ready !== ready_found)
          fail($sformatf("sym_ready %b with sym_next %0d, expected %b", sym_ready, sym_next,
                         ready_found));
        else if (ready_found && (sym_ready_bank !== m_bank[ready_slot]
                 || sym_ready_tag !== m_tag[ready_slot] || sym_ready_short !== m_short[ready_slot]))
          fail($sformatf("sym_ready_bank %b tag %h short %b of symbol %0d, expected %b %h %b",
                         sym_ready_bank, sym_ready_tag, sym_ready_short, sym_next,
                         m_bank[ready_slot], m_tag[ready_slot], m_short[ready_slot]));
      end
    end

    // sym_next and the start window change sym_ready
    if (sym_next_valid != sym_next_valid_last || sym_next != sym_next_last)
      last_change = cycle;
    sym_next_valid_last = sym_next_valid;
    sym_next_last = sym_next;

    busy = '0;
    for (int i = 0; i < MODEL_SLOTS; i++)
      if (m_state[i] != FREE)
        busy[m_bank[i]] = 1'b1;
    model_busy_q <= busy;
    for (int i = 0; i < MODEL_SLOTS; i++) begin
      model_state_q[i] <= m_state[i];
      model_sym_q[i] <= m_sym[i];
    end
    events_open <= e_count + int'(close_open);
  end

  // energies
  //
  // Two survivors of sign-off's mutant draw (seed 1) touch the lane energies, and no run can catch
  // them, because no stimulus that the interface allows makes the ports differ:
  //
  // - rtl/srsf_read_path.sv:479, t_valid without its reset. In reset t_valid takes p_valid, which
  //   the first reset edge clears, so from the second reset cycle on it is 0 as in the design. Only
  //   a reset of one cycle in the middle of a pass leaves t_valid high for one cycle; r_valid
  //   (sum_valid) then rises once with r_start, r_end and r_first low, since their t stages kept
  //   their reset. That cycle loads acc_i and acc_q in the lanes and nothing else: w_valid needs
  //   r_end, window_first needs r_start, and the extra cycle of lane_busy only clocks pipeline
  //   registers that no valid strobe reads. acc is read only where sum_start is low, and the first
  //   RE after a reset always has sum_start, as window_run is reset, so the load is overwritten
  //   before anything reads it. This holds for any input, legal or not.
  // - rtl/srsf_clock_gate.sv:12, lane 4's gate open as busy | rst_n instead of busy | ~rst_n. Out
  //   of reset the lane's clock runs in every cycle; every register of the lane with an enable
  //   (phase_run, acc, energy_acc, energy) has one that implies busy, and the free-running
  //   pipeline registers are read only by strobes inside busy, so the extra edges change nothing
  //   that is read. In a reset that meets the lane idle, phase_run and energy keep their values
  //   instead of clearing. energy is loaded by the same edge that raises pass_done, so energy_out
  //   never sends an energy from before the reset; phase_run is read only with phase_first low,
  //   and the first RE after a reset is the first RE of a pass (seq_first), which starts the
  //   phase from 0 and loads phase_run. Only a pass continued across a reset without its
  //   seq_first could tell them apart, and a pass always begins with seq_first, its settings being
  //   valid only with it (doc/interface.rst, partition ports).
  //
  // Both were simulated by hand in a copy of the RTL and pass every run, as their proof says.
  int q_record [16];
  int q_pass [16];
  int unsigned q_cycle [16];
  int q_count = 0;
  int got = 0;
  logic [63:0] seen = '0;
  int unsigned first_energy = 0;
  int unsigned last_pass_end = 0;
  logic [31:0] pass_energy [L];
  logic [5:0] held_ue = '0;
  logic [31:0] held_value = '0;
  logic [31:0] sent_value = '0;
  logic sent_known = 1'b0;

  // shifts equal modulo n_cs_max rotate alike
  function automatic logic same_shift(input int record, input int a, input int b);
    int span;
    int diff;
    span = sym(record, Y_COMB) ? 12 : 8;
    diff = int'(ncs_mem[sym(record, Y_NCS) + a]) - int'(ncs_mem[sym(record, Y_NCS) + b]);
    return (diff + 16 * span) % span == 0;
  endfunction

  function automatic int pass_ues(input int pass);
    return UE_MAX - pass * L < L ? UE_MAX - pass * L : L;
  endfunction

  always @(posedge core_clk) begin
    int record;
    int pass;
    int lane;
    int latency;
    int best;
    logic [31:0] expected;

    if (!rst_n) begin
      q_count = 0;
      got = 0;
      seen = '0;
      sent_known = 1'b0;
    end else if (loaded) begin
      // between passes the energy port keeps its last values, and the value is the last energy
      // sent: the port holds, it does not fall back to zero once the pass has left. Where a
      // pass ends on lanes past UE 63, which leave without energy_valid, the value is theirs
      // and only the first test applies.
      if (energy_valid === 1'b0 && q_count == 0
          && cycle - last_pass_end > (energy_latency == 0 ? 64 : energy_latency) + L + 2) begin
        if (energy_ue !== held_ue || energy_value !== held_value)
          fail($sformatf("energy_ue %0d energy_value %0d changed from %0d %0d with no energy due",
                         energy_ue, energy_value, held_ue, held_value));
        else if (sent_known && energy_value !== sent_value)
          fail($sformatf("energy_value %0d between passes, the last energy sent was %0d",
                         energy_value, sent_value));
      end
      if (energy_valid === 1'b1) begin
        sent_value = energy_value;
        sent_known = 1'b1;
      end

      if (seq_valid && seq_last) begin
        last_pass_end = cycle;
        q_record[q_count] = seq_record;
        q_pass[q_count] = seq_pass;
        q_cycle[q_count] = cycle - 1;
        q_count++;
      end

      if (energy_valid === 1'b1) begin
        if (q_count == 0 || (got == 0 && cycle - 1 == q_cycle[0]))
          fail($sformatf("energy of UE %0d with no pass ended", energy_ue));
        else begin
          record = q_record[0];
          pass = q_pass[0];
          latency = cycle - 1 - q_cycle[0];
          if (got == 0) begin
            first_energy = cycle - 1;
            if (ENERGY_LATENCY != 0 && latency != ENERGY_LATENCY)
              fail($sformatf("first energy %0d cycles after seq_last, expected ENERGY_LATENCY %0d",
                             latency, ENERGY_LATENCY));
            else if (energy_latency == 0)
              energy_latency = latency;
            else if (latency != energy_latency)
              fail($sformatf("first energy %0d cycles after seq_last, earlier passes %0d", latency,
                             energy_latency));
          end else if (cycle - 1 != first_energy + got)
            fail($sformatf("energies of symbol %0d pass %0d not one a cycle",
                           sym(record, Y_SYMBOL), pass));
          lane = int'(energy_ue) - pass * L;
          if (lane < 0 || lane >= L || seen[energy_ue])
            fail($sformatf("energy of UE %0d in pass %0d of symbol %0d", energy_ue, pass,
                           sym(record, Y_SYMBOL)));
          else begin
            seen[energy_ue] = 1'b1;
            expected = energy_mem[sym(record, Y_ENERGY) + energy_ue];
            pass_energy[lane] = energy_value;
            if (energy_value !== expected)
              fail($sformatf("symbol %0d UE %0d energy %0d, expected %0d (pass %0d lane %0d)",
                             sym(record, Y_SYMBOL), energy_ue, energy_value, expected, pass, lane));
            energies_checked++;
          end
          got++;
          if (got == pass_ues(pass)) begin
            if (pass_ues(pass) < L)
              sent_known = 1'b0;
            if (sym(record, Y_FLAGS) & (1 << P_DOMINANT)) begin
              best = sym(record, Y_DOMINANT) - pass * L;
              if (best >= 0 && best < L)
                for (int j = 0; j < pass_ues(pass); j++)
                  if (!same_shift(record, pass * L + j, pass * L + best)
                      && pass_energy[j] >= pass_energy[best])
                    fail($sformatf("symbol %0d: lane %0d outshines the lane of UE %0d",
                                   sym(record, Y_SYMBOL), j, best + pass * L));
            end
            if (pass == sym(record, Y_PASSES) - 1) begin
              done_queue[done_count] <= record;
              done_count <= done_count + 1;
              record_done[record] = 1'b1;
              records_done++;
            end
            for (int i = 0; i < q_count - 1; i++) begin
              q_record[i] = q_record[i + 1];
              q_pass[i] = q_pass[i + 1];
              q_cycle[i] = q_cycle[i + 1];
            end
            q_count--;
            got = 0;
            seen = '0;
          end
        end
      end

      if (q_count > 0 && cycle - 1 > q_cycle[0] + (energy_latency == 0 ? 64 : energy_latency) + L + 4) begin
        fail($sformatf("energies of symbol %0d pass %0d missing", sym(q_record[0], Y_SYMBOL),
                       q_pass[0]));
        q_count = 0;
        got = 0;
        seen = '0;
      end
    end
    passes_open <= q_count;
    held_ue <= energy_ue;
    held_value <= energy_value;
  end

  // hold port reads and releases
  localparam int H_IDLE = 0;
  localparam int H_READ = 1;
  localparam int H_RELEASE = 2;
  localparam int H_AFTER = 3;

  int h_state = H_IDLE;
  int h_record = 0;
  int h_word = 0;
  int h_words = 0;
  int h_wait = 0;
  int done_taken = 0;
  logic [7:0] zero_list [32];
  int zero_count = 0;
  logic [7:0] kept_list [8];
  int kept_count = 0;
  logic [7:0] released_sym = '0;
  int unsigned released_at = 0;
  logic h_in_reset = 1'b0;

  task automatic add_zero(input logic [7:0] symbol);
    if (zero_count < 32) begin
      zero_list[zero_count] = symbol;
      zero_count++;
    end
  endtask

  function automatic logic probe_safe(input logic [7:0] symbol);
    for (int i = 0; i < MODEL_SLOTS; i++)
      if (model_sym_q[i] == symbol && (model_state_q[i] == HELD || model_state_q[i] == CORRELATE))
        return 1'b0;
    for (int i = 0; i < kept_count; i++)
      if (kept_list[i] == symbol)
        return 1'b0;
    if (running && sym(run_record, Y_SYMBOL) == symbol && run_remaining <= 32)
      return 1'b0;
    if (symbol == released_sym && cycle - released_at < 8)
      return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge core_clk) begin
    int address;
    int choice;
    logic [7:0] candidate;

    hold_req_valid <= 1'b0;
    hold_req_sym <= $urandom;
    hold_req_addr <= $urandom;
    hold_expect <= '0;
    sym_release <= 1'b0;
    sym_release_sym <= $urandom;

    if (!loaded || !first_reset_done) begin
    end else if (!rst_n) begin
      if (!h_in_reset) begin
        if (h_state != H_IDLE)
          add_zero(sym(h_record, Y_SYMBOL));
        for (int i = 0; i < kept_count; i++)
          add_zero(kept_list[i]);
        for (int i = done_taken; i < done_count; i++)
          add_zero(sym(done_queue[i], Y_SYMBOL));
        if (running)
          add_zero(sym(run_record, Y_SYMBOL));
      end
      h_in_reset = 1'b1;
      kept_count = 0;
      done_taken = done_count;
      h_state = H_IDLE;
    end else begin
      h_in_reset = 1'b0;
      case (h_state)
        H_IDLE: begin
          if (done_taken < done_count) begin
            h_record = done_queue[done_taken];
            done_taken++;
            h_words = sym(h_record, Y_N) / 4;
            h_word = 0;
            h_state = H_READ;
          end else if (zero_count > 0) begin
            probes++;
            hold_req_valid <= 1'b1;
            hold_req_sym <= zero_list[zero_count - 1];
            hold_req_addr <= $urandom_range(3);
            zero_count--;
          end else if ($urandom_range(15) == 0) begin
            choice = $urandom_range(3);
            candidate = probe_symbol;
            if (choice == 1 && running)
              candidate = sym(run_record, Y_SYMBOL);
            else if (choice >= 2) begin
              address = $urandom_range(MODEL_SLOTS - 1);
              if (model_state_q[address] == FILL || model_state_q[address] == READY)
                candidate = model_sym_q[address];
            end
            if (probe_safe(candidate)) begin
              probes++;
              hold_req_valid <= 1'b1;
              hold_req_sym <= candidate;
              hold_req_addr <= $urandom;
            end
          end
        end
        H_READ: begin
          if (hold_gap == 0 || $urandom_range(99) >= hold_gap) begin
            address = h_record % 2 ? h_words - 1 - h_word : h_word;
            hold_req_valid <= 1'b1;
            hold_req_sym <= sym(h_record, Y_SYMBOL);
            hold_req_addr <= address;
            if (sym(h_record, Y_FLAGS) & (1 << P_PRESENT))
              hold_expect <= hold_mem[sym(h_record, Y_HOLD) + address];
            h_word++;
            if (h_word == h_words) begin
              h_wait = HOLD_LATENCY;
              h_state = H_RELEASE;
            end
          end
        end
        H_RELEASE: begin
          if (h_wait > 0)
            h_wait--;
          else if (sym(h_record, Y_FLAGS) & (1 << P_KEEP)) begin
            kept_list[kept_count] = sym(h_record, Y_SYMBOL);
            kept_count++;
            h_state = H_IDLE;
          end else begin
            sym_release <= 1'b1;
            sym_release_sym <= sym(h_record, Y_SYMBOL);
            released_sym = sym(h_record, Y_SYMBOL);
            released_at = cycle;
            h_wait = 2 * HOLD_LATENCY;
            h_state = H_AFTER;
          end
        end
        H_AFTER: begin
          // a release of a symbol that no slice holds must change nothing
          if (h_wait == HOLD_LATENCY && probe_safe(probe_symbol)) begin
            sym_release <= 1'b1;
            sym_release_sym <= probe_symbol;
          end
          if (h_wait > 0)
            h_wait--;
          else begin
            probes++;
            hold_req_valid <= 1'b1;
            hold_req_sym <= sym(h_record, Y_SYMBOL);
            hold_req_addr <= 0;
            h_state = H_IDLE;
          end
        end
        default: h_state = H_IDLE;
      endcase
    end
    hold_idle <= h_state == H_IDLE && done_taken == done_count && zero_count == 0;
  end

  // hold responses, exactly HOLD_LATENCY cycles after the request
  logic [HOLD_LATENCY-1:0] req_history = '0;
  logic [127:0] expect_history [HOLD_LATENCY];
  logic [7:0] sym_history [HOLD_LATENCY];
  logic [7:0] addr_history [HOLD_LATENCY];
  int unsigned reset_seen = 0;

  always @(posedge core_clk) begin
    if (!rst_n || !loaded)
      reset_seen = cycle;
    else if (cycle - reset_seen > HOLD_LATENCY + 1) begin
      if (hold_rsp_valid !== req_history[HOLD_LATENCY-1])
        fail($sformatf("hold_rsp_valid %b, request %0d cycles before was %b", hold_rsp_valid,
                       HOLD_LATENCY, req_history[HOLD_LATENCY-1]));
      else if (req_history[HOLD_LATENCY-1]) begin
        if (hold_rsp_data !== expect_history[HOLD_LATENCY-1])
          fail($sformatf("hold word %0d of symbol %0d: %h, expected %h",
                         addr_history[HOLD_LATENCY-1], sym_history[HOLD_LATENCY-1], hold_rsp_data,
                         expect_history[HOLD_LATENCY-1]));
        hold_reads_checked++;
      end else if (hold_rsp_data !== '0)
        fail($sformatf("hold_rsp_data %h with hold_rsp_valid low", hold_rsp_data));
    end
    for (int i = HOLD_LATENCY - 1; i > 0; i--) begin
      expect_history[i] <= expect_history[i - 1];
      sym_history[i] <= sym_history[i - 1];
      addr_history[i] <= addr_history[i - 1];
    end
    req_history <= {req_history[HOLD_LATENCY-2:0], hold_req_valid && rst_n};
    expect_history[0] <= hold_expect;
    sym_history[0] <= hold_req_sym;
    addr_history[0] <= hold_req_addr;
  end

  // end of the run and watchdog
  int quiet = 0;

  always @(posedge core_clk) begin
    if (loaded && ingress_done && next_record >= symbol_count && !running && passes_open == 0
        && hold_idle && events_open == 0) begin
      quiet++;
      if (quiet == 2 * SETTLE) begin
        for (int r = 0; r < symbol_count; r++)
          if (sym(r, Y_EPOCH) == epoch && !record_done[r])
            fail($sformatf("symbol %0d never completed", sym(r, Y_SYMBOL)));
        if (sym_bank_busy !== 2'b00 || sym_fill_valid !== 1'b0 || sym_ready !== 1'b0)
          fail("slices still in use at the end");
        report();
        if (errors != 0) begin
          $display("BENCH FAIL with %0d errors", errors);
          $fatal(1, "bench failed");
        end
        $display("BENCH PASS");
        $finish;
      end
    end else
      quiet = 0;
    if (loaded && cycle > watchdog) begin
      $display("BENCH FAIL cycle %0d: watchdog, ingress done %b, next record %0d of %0d, running %b, passes open %0d, hold idle %b, events open %0d",
               cycle, ingress_done, next_record, symbol_count, running, passes_open, hold_idle,
               events_open);
      report();
      $fatal(1, "bench failed");
    end
  end

endmodule
