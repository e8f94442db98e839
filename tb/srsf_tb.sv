`timescale 1ns/1ps

module srsf_tb;

  typedef struct {
    longint cycle;
    logic user;
    logic last;
    logic [127:0] data;
  } beat_t;

  // clocks
  real core_period;
  real fabric_period;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.714;
    if (!$value$plusargs("fabric_period_ns=%f", fabric_period)) fabric_period = 1.429;
  end

  initial begin
    #0.1;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // a fabric period that is not an exact multiple of the core period sweeps their phase
  initial begin
    #0.35;
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end

  // dut ports
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  // The reset synchronizers are plain shift registers, so from a random start
  // the resets inside take random values for their first three edges. The
  // design's assertions wait until both resets have been low for eight.
  initial begin
    $assertoff;
    fork
      repeat (8) @(posedge core_clk);
      repeat (8) @(posedge fabric_clk);
    join
    $asserton;
  end
  logic [127:0] ru_tdata [4];
  logic ru_tvalid [4];
  logic ru_tready [4];
  logic ru_tlast [4];
  logic [127:0] du_axis_tdata;
  logic du_axis_tvalid;
  logic du_axis_tready = 1'b0;
  logic du_axis_tlast;
  logic du_axis_tuser;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_bus_hold = 1'b0;
  logic ahb_hready;
  logic ahb_hresp;
  logic [255:0] upb_in_data = '0;
  logic upb_in_valid = 1'b0;
  logic upb_in_last = 1'b0;
  logic [255:0] upb_out_data;
  logic upb_out_valid;
  logic upb_out_last;
  logic [47:0] scan_out;

  // another slave's wait state on the bus
  assign ahb_hready = ahb_hreadyout && !ahb_bus_hold;

  initial begin
    for (int r = 0; r < 4; r++) begin
      ru_tdata[r] = '0;
      ru_tvalid[r] = 1'b0;
      ru_tlast[r] = 1'b0;
    end
  end

  srsf_top dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .ru0_axis_tdata(ru_tdata[0]),
    .ru0_axis_tvalid(ru_tvalid[0]),
    .ru0_axis_tready(ru_tready[0]),
    .ru0_axis_tlast(ru_tlast[0]),
    .ru1_axis_tdata(ru_tdata[1]),
    .ru1_axis_tvalid(ru_tvalid[1]),
    .ru1_axis_tready(ru_tready[1]),
    .ru1_axis_tlast(ru_tlast[1]),
    .ru2_axis_tdata(ru_tdata[2]),
    .ru2_axis_tvalid(ru_tvalid[2]),
    .ru2_axis_tready(ru_tready[2]),
    .ru2_axis_tlast(ru_tlast[2]),
    .ru3_axis_tdata(ru_tdata[3]),
    .ru3_axis_tvalid(ru_tvalid[3]),
    .ru3_axis_tready(ru_tready[3]),
    .ru3_axis_tlast(ru_tlast[3]),
    .du_axis_tdata(du_axis_tdata),
    .du_axis_tvalid(du_axis_tvalid),
    .du_axis_tready(du_axis_tready),
    .du_axis_tlast(du_axis_tlast),
    .du_axis_tuser(du_axis_tuser),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .upb_in_data(upb_in_data),
    .upb_in_valid(upb_in_valid),
    .upb_in_last(upb_in_last),
    .upb_out_data(upb_out_data),
    .upb_out_valid(upb_out_valid),
    .upb_out_last(upb_out_last),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(48'd0),
    .scan_out(scan_out)
  );

  // run state
  string test_name;
  string case_dir;
  int seed = 1;
  bit verbose = 1'b0;
  longint cycle = 0;
  longint last_progress = 0;
  longint cycle_limit = 2000000;
  bit flags [256];
  bit stream_done [7];

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    $display("BENCH FAIL at %t, core cycle %0d: %s", $realtime, cycle, message);
    $fatal(1, "%s", message);
  endfunction

  // file reading
  int fd_ru [4];
  int fd_ahb;
  int fd_du;
  int fd_ctl;

  function automatic int open_stream(input string name);
    int fd;
    fd = $fopen({case_dir, "/", name}, "r");
    return fd;
  endfunction

  function automatic string next_token(input int fd);
    string token;
    string line;
    int count;
    forever begin
      count = $fscanf(fd, "%s", token);
      if (count != 1) return "?";
      if (token == "#") begin
        count = $fgets(line, fd);
        continue;
      end
      return token;
    end
  endfunction

  function automatic longint read_int(input int fd);
    longint value;
    if ($fscanf(fd, "%d", value) != 1) fail("vectors: a number is missing");
    return value;
  endfunction

  function automatic logic [127:0] read_hex(input int fd);
    logic [127:0] value;
    if ($fscanf(fd, "%h", value) != 1) fail("vectors: a hexadecimal word is missing");
    return value;
  endfunction

  // resets
  longint core_reset_cycle = 0;
  longint core_release_cycle = 0;
  bit abort_pending = 1'b1;

  function automatic int random_length(input longint requested);
    if (requested >= 0) return int'(requested);
    return 16 + int'($urandom % 200);
  endfunction

  realtime core_release_time;
  realtime fabric_release_time;

  // Resets change with blocking assignments, so that a stream that goes on after a release
  // in the same time step already sees it.
  task automatic pulse_reset(input int kind, input longint core_cycles, input longint fabric_cycles);
    int core_length;
    int fabric_length;
    core_length = random_length(core_cycles);
    fabric_length = random_length(fabric_cycles);
    core_release_time = 0;
    fabric_release_time = 0;
    fork
      if (kind & 1) begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        core_reset_cycle = cycle;
        abort_pending = 1'b1;
        repeat (core_length) @(negedge core_clk);
        core_rst_n = 1'b1;
        core_release_cycle = cycle;
        core_release_time = $realtime;
      end
      if (kind & 2) begin
        @(negedge fabric_clk);
        fabric_rst_n = 1'b0;
        repeat (fabric_length) @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
        fabric_release_time = $realtime;
      end
    join
  endtask

  // the ahb master drives on fabric falling edges only
  task automatic ahb_reset(input int kind, input longint core_cycles, input longint fabric_cycles);
    pulse_reset(kind, core_cycles, fabric_cycles);
    if (!(kind & 2) || core_release_time > fabric_release_time) @(negedge fabric_clk);
  endtask

  task automatic boot_reset(input longint core_cycles, input longint fabric_cycles);
    int core_length;
    int fabric_length;
    core_length = random_length(core_cycles);
    fabric_length = random_length(fabric_cycles);
    fork
      begin
        repeat (core_length) @(negedge core_clk);
        core_rst_n = 1'b1;
        core_release_cycle = cycle;
      end
      begin
        repeat (fabric_length) @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
    join
  endtask

  // u-plane pass-through
  logic [257:0] upb_history [3];
  int upb_edges = 0;

  always @(negedge core_clk) begin
    upb_in_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    upb_in_valid <= $urandom % 4 != 0;
    upb_in_last <= $urandom % 8 == 0;
  end

  always @(posedge core_clk) begin
    upb_history[2] <= upb_history[1];
    upb_history[1] <= upb_history[0];
    upb_history[0] <= {upb_in_last, upb_in_valid, upb_in_data};
    if (upb_edges < 4) upb_edges <= upb_edges + 1;
    if (upb_edges >= 3 && {upb_out_last, upb_out_valid, upb_out_data} !== upb_history[1])
      fail("pass-through output is not the input of two cycles before");
  end

  // ru ingress
  bit ru_fire [4];
  int ru_attr [4];
  longint ru_offered [4];
  longint ingress_last [256];
  bit ingress_seen [256];

  always @(posedge core_clk) begin
    for (int r = 0; r < 4; r++) begin
      ru_fire[r] <= ru_tvalid[r] && ru_tready[r] === 1'b1;
      if (ru_tvalid[r] && ru_tready[r] === 1'b1) begin
        last_progress <= cycle;
        if (ru_attr[r] >= 0) begin
          ingress_last[ru_attr[r]] <= cycle;
          ingress_seen[ru_attr[r]] <= 1'b1;
        end
      end
      if (!core_rst_n && cycle - core_reset_cycle > 12 && ru_tready[r] === 1'b1)
        fail($sformatf("ru%0d tready high while the core is in reset", r));
    end
  end

  // an RE beat inside a section, and the tlast of one that is discarded, are taken in the cycle
  // they are offered, away from core resets
  task automatic ru_beat(input int r, input longint gap, input int attr, input logic last,
                         input logic [127:0] data, input bit in_section);
    longint offered;
    longint reset_before;
    repeat (gap) @(negedge core_clk);
    ru_tvalid[r] <= 1'b1;
    ru_tdata[r] <= data;
    ru_tlast[r] <= last;
    ru_attr[r] <= attr;
    offered = cycle;
    ru_offered[r] = offered;
    reset_before = core_reset_cycle;
    do @(negedge core_clk); while (!ru_fire[r]);
    ru_tvalid[r] <= 1'b0;
    if (in_section && cycle - offered > 1 && core_rst_n && core_reset_cycle == reset_before
        && offered - core_release_cycle > 32)
      fail($sformatf("ru%0d RE beat inside a section waited %0d cycles", r, cycle - offered - 1));
  endtask

  task automatic ru_stream(input int r);
    string token;
    longint gap;
    int attr;
    logic last;
    longint repeat_count;
    logic [127:0] repeat_header;
    logic [127:0] repeat_last;
    attr = -1;
    @(negedge core_clk);
    forever begin
      token = next_token(fd_ru[r]);
      case (token)
        "h": begin
          gap = read_int(fd_ru[r]);
          attr = int'(read_int(fd_ru[r]));
          last = read_int(fd_ru[r]) != 0;
          ru_beat(r, gap, attr, last, read_hex(fd_ru[r]), 1'b0);
        end
        "d": ru_beat(r, 0, attr, 1'b0, read_hex(fd_ru[r]), 1'b1);
        "l": ru_beat(r, 0, attr, 1'b1, read_hex(fd_ru[r]), attr < 0);
        // a number of copies of one two-beat section, header and tlast beat, that no symbol
        // tracks, so that a counter can be driven to saturation without a vector file per beat
        "m": begin
          repeat_count = read_int(fd_ru[r]);
          repeat_header = read_hex(fd_ru[r]);
          repeat_last = read_hex(fd_ru[r]);
          attr = -1;
          for (longint k = 0; k < repeat_count; k++) begin
            ru_beat(r, 0, attr, 1'b0, repeat_header, 1'b0);
            ru_beat(r, 0, attr, 1'b1, repeat_last, 1'b0);
          end
        end
        "I": repeat (read_int(fd_ru[r])) @(negedge core_clk);
        "F": flags[read_int(fd_ru[r])] = 1'b1;
        "W": begin
          gap = read_int(fd_ru[r]);
          while (!flags[gap]) @(negedge core_clk);
        end
        "E": break;
        default: fail($sformatf("ru%0d stream: unexpected token %s", r, token));
      endcase
    end
    stream_done[r] = 1'b1;
  endtask

  // du egress
  beat_t du_seen [$];
  logic [127:0] du_previous_data;
  logic du_previous_last;
  logic du_previous_user;
  bit du_previous_stall = 1'b0;
  int du_ready_percent = 100;
  longint du_beats = 0;

  // outputs are not judged before the power-up reset has reached every register
  always @(negedge core_clk) begin
    if (cycle < 16) du_axis_tready <= 1'b0;
    else if (du_ready_percent >= 100) du_axis_tready <= 1'b1;
    else if (du_ready_percent <= 0) du_axis_tready <= 1'b0;
    else du_axis_tready <= ($urandom % 100) < du_ready_percent;
  end

  function automatic bit is_abort(input beat_t beat);
    return beat.user && beat.last && beat.data == 128'h0f00;
  endfunction

  always @(posedge core_clk) begin
    beat_t beat;
    if (du_previous_stall && !abort_pending && core_rst_n) begin
      if (du_axis_tvalid !== 1'b1)
        fail("du tvalid dropped before the beat was accepted");
      else if (du_axis_tdata !== du_previous_data || du_axis_tlast !== du_previous_last
               || du_axis_tuser !== du_previous_user)
        fail("du beat changed before it was accepted");
    end
    du_previous_stall <= core_rst_n && du_axis_tvalid === 1'b1 && !du_axis_tready;
    du_previous_data <= du_axis_tdata;
    du_previous_last <= du_axis_tlast;
    du_previous_user <= du_axis_tuser;
    if (du_axis_tvalid === 1'b1 && du_axis_tready) begin
      beat.cycle = cycle;
      beat.user = du_axis_tuser;
      beat.last = du_axis_tlast;
      beat.data = du_axis_tdata;
      if ($isunknown({du_axis_tuser, du_axis_tlast, du_axis_tdata}))
        fail($sformatf("du beat with unknown bits: user %b last %b data %h",
                       du_axis_tuser, du_axis_tlast, du_axis_tdata));
      if (!core_rst_n && cycle - core_reset_cycle > 12)
        fail("du beat accepted while the core is in reset");
      if (abort_pending && core_rst_n && !is_abort(beat))
        fail($sformatf("first du beat after a core reset is not the abort beat: %h", beat.data));
      if (abort_pending && core_rst_n && is_abort(beat)) abort_pending = 1'b0;
      du_seen.push_back(beat);
      du_beats <= du_beats + 1;
      last_progress <= cycle;
    end
  end

  // du checker
  //
  // Two survivors of sign-off's mutant draw (seed 1) change a partition's outputs only in cycles
  // that the top never reads, so no run of this bench can catch them; the partition's bench
  // checks both outputs in every cycle, and catches both mutations there:
  //
  // - rtl/srsf_hold_port.sv:77 in u_ru0, hold_slice 4'b1000 instead of 0 without a request. The
  //   hold read itself needs req_valid (hold_read), so no macro is read; m_slice then picks slice
  //   3's read data into hold_rsp_data while hold_rsp_valid is low. The egress reads
  //   hold_rsp_data only into the combiner's held words, whose gate opens with capture, a data
  //   token at the capture stage, which is exactly hold_rsp_valid (assertion in srsf_egress), or
  //   in reset, when the hold port's m_slice is cleared; every held word is captured again before
  //   the select stage reads it.
  // - rtl/srsf_energy_out.sv:50 in u_ru0, energy_value loaded in every cycle instead of only
  //   while sending, so it falls to 0 between passes. The energy sum registers every partition's
  //   energy_value in each cycle but counts it only behind in_valid, which is energy_valid of
  //   u_ru0 a cycle late, and energy_valid implies sending; the sum, the threshold test and the
  //   sorter's cells take their operands only behind valid strobes.
  //
  // The cases saturate and collide, run as sign-off's extra bench (tb/plusargs_top_extra.txt),
  // catch two others: LATE[3] wrapping past 0xFFFF, and a header that RU1 accepts in the cycle
  // in which its symbol starts with RU1 taking part being freed as if RU1 were missing.
  int window_limit = 0;
  longint decision_max = 0;
  int decision_symbol = -1;
  longint first_header [$];
  int last_header_symbol = -1;
  longint expected_symbol_cycles = 0;
  bit race_ok = 1'b0;
  int race_answers [2];

  task automatic du_pop(output beat_t beat);
    while (du_seen.size() == 0) @(negedge core_clk);
    beat = du_seen.pop_front();
  endtask

  function automatic void note_header(input beat_t beat);
    int symbol;
    longint window;
    if (!beat.user) return;
    if (beat.data[11:8] == 4'hf) begin
      last_header_symbol = -1;
      return;
    end
    symbol = beat.data[7:0];
    if (symbol == last_header_symbol) return;
    last_header_symbol = symbol;
    first_header.push_back(beat.cycle);
    if (verbose) $display("symbol %0d: first header at cycle %0d", symbol, beat.cycle);
    if (!ingress_seen[symbol]) return;
    ingress_seen[symbol] = 1'b0;
    window = beat.cycle - ingress_last[symbol];
    if (window > decision_max) begin
      decision_max = window;
      decision_symbol = symbol;
    end
    if (window_limit > 0 && window > window_limit)
      fail($sformatf("decision window of symbol %0d is %0d cycles", symbol, window));
  endfunction

  task automatic du_expect(input logic user, input logic last, input logic [127:0] data,
                           input bit cutting, input int line, output bit cut_seen);
    beat_t beat;
    cut_seen = 1'b0;
    du_pop(beat);
    if (cutting && is_abort(beat) && !(user && last && data == 128'h0f00)) begin
      $display("core reset at cycle %0d cut the egress before du line %0d, abort at cycle %0d",
               core_reset_cycle, line, beat.cycle);
      cut_seen = 1'b1;
      last_header_symbol = -1;
      return;
    end
    if (beat.user !== user || beat.last !== last || beat.data !== data)
      fail($sformatf("du beat %0d: got user %b last %b data %h, expected user %b last %b data %h",
                     line, beat.user, beat.last, beat.data, user, last, data));
    note_header(beat);
  endtask

  task automatic du_stream();
    string token;
    int line;
    bit cutting;
    bit cut_seen;
    int variant;
    longint flag;
    logic [127:0] data;
    line = 0;
    cutting = 1'b0;
    variant = 0;
    forever begin
      token = next_token(fd_du);
      if (token inside {"x", "y", "d", "l"}) data = read_hex(fd_du);
      if (token inside {"x", "y", "d", "l", "a"}) begin
        line++;
        if (variant == 1 && !race_ok) continue;
        if (variant == 2 && race_ok) continue;
        if (cut_seen && token != "a") continue;
      end
      case (token)
        "x": du_expect(1'b1, 1'b0, data, cutting, line, cut_seen);
        "y": du_expect(1'b1, 1'b1, data, cutting, line, cut_seen);
        "d": du_expect(1'b0, 1'b0, data, cutting, line, cut_seen);
        "l": du_expect(1'b0, 1'b1, data, cutting, line, cut_seen);
        "a": begin
          if (cut_seen) cut_seen = 1'b0;
          else du_expect(1'b1, 1'b1, 128'h0f00, 1'b0, line, cut_seen);
          cutting = 1'b0;
          last_header_symbol = -1;
        end
        "c": begin
          cutting = 1'b1;
          cut_seen = 1'b0;
        end
        "o": variant = int'(read_int(fd_du));
        "r": du_ready_percent = int'(read_int(fd_du));
        "F": flags[read_int(fd_du)] = 1'b1;
        "W": begin
          flag = read_int(fd_du);
          while (!flags[flag]) @(negedge core_clk);
        end
        "E": break;
        default: fail($sformatf("du stream: unexpected token %s", token));
      endcase
    end
    stream_done[4] = 1'b1;
  endtask

  // ahb master
  logic ahb_ready_seen;
  logic ahb_resp_seen;
  logic [31:0] ahb_rdata_seen;
  logic ahb_resp_before;
  logic ahb_ready_before;
  longint ahb_accesses = 0;

  always @(posedge fabric_clk) begin
    ahb_ready_before <= ahb_ready_seen;
    ahb_resp_before <= ahb_resp_seen;
    ahb_ready_seen <= ahb_hready;
    ahb_resp_seen <= ahb_hresp;
    ahb_rdata_seen <= ahb_hrdata;
  end

  int ahb_waits;

  // result 0 is OKAY, 1 ERROR and 2 an access abandoned in a fabric reset
  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, input bit first_cycle,
                            output int result, output logic [31:0] rdata);
    int waits;
    result = 2;
    rdata = 'x;
    if (!fabric_rst_n) return;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    waits = 0;
    forever begin
      @(negedge fabric_clk);
      if (!fabric_rst_n) begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        return;
      end
      if (ahb_ready_seen === 1'b1) break;
      if (first_cycle) fail($sformatf("ahb access to %h not taken in the first cycle after reset", address));
      if (++waits > 1000) fail("ahb address phase never taken");
    end
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    // a read's data phase carries unrelated hwdata, which the slave must ignore
    ahb_hwdata <= write ? wdata : $urandom;
    waits = 0;
    forever begin
      @(negedge fabric_clk);
      if (!fabric_rst_n) return;
      if (ahb_ready_seen === 1'b1) break;
      if (ahb_ready_seen !== 1'b0) fail($sformatf("ahb hreadyout unknown in access to %h", address));
      if (++waits > 2000) fail($sformatf("ahb access to %h never answered", address));
    end
    ahb_waits = waits;
    if (ahb_resp_seen === 1'b1) begin
      if (ahb_resp_before !== 1'b1 || ahb_ready_before !== 1'b0)
        fail($sformatf("ahb error response to %h is not two cycles", address));
      result = 1;
    end else if (ahb_resp_seen === 1'b0) begin
      result = 0;
      rdata = ahb_rdata_seen;
    end else fail($sformatf("ahb hresp unknown in access to %h", address));
    ahb_accesses++;
    last_progress = cycle;
  endtask

  function automatic string response_name(input int result);
    return result == 0 ? "OKAY" : result == 1 ? "ERROR" : "abandoned";
  endfunction

  task automatic ahb_check(input bit write, input logic [15:0] address, input logic [31:0] expected,
                           input logic [31:0] mask, input int response, input int result,
                           input logic [31:0] rdata);
    if (response == 0 || response == 1) begin
      if (result != response)
        fail($sformatf("ahb %s %h: %s, expected %s", write ? "write" : "read", address,
                       response_name(result), response_name(response)));
    end else if (response == 2 && result == 2) begin
      fail($sformatf("ahb %s %h abandoned", write ? "write" : "read", address));
    end
    if (!write && result == 0 && response != 1 && (rdata & mask) !== (expected & mask))
      fail($sformatf("ahb read %h: got %h, expected %h under mask %h", address, rdata, expected, mask));
  endtask

  task automatic ahb_stream();
    string token;
    longint write;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] other;
    logic [31:0] mask;
    longint response;
    longint size;
    longint options;
    longint limit;
    longint offset;
    longint kind;
    int result;
    logic [31:0] rdata;
    bit matched;
    @(negedge fabric_clk);
    forever begin
      token = next_token(fd_ahb);
      case (token)
        "a": begin
          write = read_int(fd_ahb);
          address = read_hex(fd_ahb);
          data = read_hex(fd_ahb);
          mask = read_hex(fd_ahb);
          response = read_int(fd_ahb);
          size = read_int(fd_ahb);
          options = read_int(fd_ahb);
          // made only if the last racing access was answered OKAY (16) or ERROR (32)
          if ((options[4] && !race_ok) || (options[5] && race_ok)) continue;
          if (options[3]) begin
            ahb_bus_hold <= 1'b1;
            fork
              begin
                repeat (2) @(negedge fabric_clk);
                ahb_bus_hold <= 1'b0;
              end
            join_none
          end
          ahb_access(write != 0, address, data, size[2:0], options[0], result, rdata);
          if (options[2] && result == 0 && ahb_waits != 0)
            fail($sformatf("ahb access to %h took %0d wait states", address, ahb_waits));
          if (options[1]) begin
            race_ok = result == 0;
            race_answers[result == 0 ? 0 : 1]++;
          end else ahb_check(write != 0, address, data, mask, int'(response), result, rdata);
        end
        "t": begin
          address = read_hex(fd_ahb);
          data = read_hex(fd_ahb);
          other = read_hex(fd_ahb);
          mask = read_hex(fd_ahb);
          ahb_access(1'b0, address, 0, 3'd2, 1'b0, result, rdata);
          if (result != 0) fail($sformatf("ahb read %h: %s", address, response_name(result)));
          if ((rdata & mask) !== (data & mask) && (rdata & mask) !== (other & mask))
            fail($sformatf("ahb read %h: got %h, expected %h or %h", address, rdata, data, other));
        end
        "n": begin
          // an address phase that is no transfer to this slave: idle with hsel, or hsel low
          address = read_hex(fd_ahb);
          data = read_hex(fd_ahb);
          kind = read_int(fd_ahb);
          ahb_hsel <= kind == 0;
          ahb_htrans <= kind == 0 ? 2'b00 : 2'b10;
          ahb_haddr <= address;
          ahb_hwrite <= 1'b1;
          ahb_hsize <= 3'd2;
          @(negedge fabric_clk);
          ahb_hsel <= 1'b0;
          ahb_htrans <= 2'b00;
          ahb_hwdata <= data;
          @(negedge fabric_clk);
          if (ahb_resp_seen !== 1'b0 || ahb_ready_seen !== 1'b1)
            fail($sformatf("ahb answered a phantom transfer to %h", address));
        end
        "q": begin
          address = read_hex(fd_ahb);
          data = read_hex(fd_ahb);
          mask = read_hex(fd_ahb);
          limit = read_int(fd_ahb);
          matched = 1'b0;
          for (longint k = 0; k < limit && !matched; k++) begin
            ahb_access(1'b0, address, 0, 3'd2, 1'b0, result, rdata);
            matched = result == 0 && (rdata & mask) === (data & mask);
          end
          if (!matched) fail($sformatf("ahb poll of %h never read %h under mask %h", address, data, mask));
        end
        "x": begin
          // an access with a reset that starts a number of fabric cycles after its address
          // phase, or before it for a negative number. A read that is answered OKAY returns
          // the register as it was before or after the reset.
          write = read_int(fd_ahb);
          address = read_hex(fd_ahb);
          data = read_hex(fd_ahb);
          other = read_hex(fd_ahb);
          mask = read_hex(fd_ahb);
          offset = read_int(fd_ahb);
          kind = read_int(fd_ahb);
          fork
            begin
              repeat (-offset) @(negedge fabric_clk);
              ahb_access(write != 0, address, data, 3'd2, 1'b0, result, rdata);
            end
            begin
              repeat (offset) @(negedge fabric_clk);
              ahb_reset(int'(kind), 16, 16);
            end
          join
          if (result == 1 && !kind[0])
            fail($sformatf("ahb access to %h answered ERROR in a fabric reset alone", address));
          if (!write && result == 0 && (rdata & mask) !== (data & mask)
              && (rdata & mask) !== (other & mask))
            fail($sformatf("ahb read %h racing a reset: got %h, expected %h or %h", address, rdata,
                           data, other));
        end
        "P": begin
          kind = read_int(fd_ahb);
          offset = read_int(fd_ahb);
          limit = read_int(fd_ahb);
          ahb_reset(int'(kind), offset, limit);
        end
        "I": repeat (read_int(fd_ahb)) @(negedge fabric_clk);
        "F": flags[read_int(fd_ahb)] = 1'b1;
        "W": begin
          limit = read_int(fd_ahb);
          while (!flags[limit]) @(negedge fabric_clk);
        end
        "E": break;
        default: fail($sformatf("ahb stream: unexpected token %s", token));
      endcase
    end
    stream_done[5] = 1'b1;
  endtask

  // control
  task automatic ctl_stream();
    string token;
    longint first;
    longint second;
    longint third;
    forever begin
      token = next_token(fd_ctl);
      case (token)
        "B": begin
          first = read_int(fd_ctl);
          second = read_int(fd_ctl);
          boot_reset(first, second);
        end
        "P": begin
          first = read_int(fd_ctl);
          second = read_int(fd_ctl);
          third = read_int(fd_ctl);
          pulse_reset(int'(first), second, third);
        end
        "L": window_limit = int'(read_int(fd_ctl));
        "G": expected_symbol_cycles = read_int(fd_ctl);
        "T": cycle_limit = read_int(fd_ctl);
        "I": repeat (read_int(fd_ctl)) @(negedge core_clk);
        "F": flags[read_int(fd_ctl)] = 1'b1;
        "W": begin
          first = read_int(fd_ctl);
          while (!flags[first]) @(negedge core_clk);
        end
        "E": break;
        default: fail($sformatf("ctl stream: unexpected token %s", token));
      endcase
    end
    stream_done[6] = 1'b1;
  endtask

  // watchdog
  task automatic report_waiting();
    for (int r = 0; r < 4; r++)
      if (ru_tvalid[r] && ru_tready[r] !== 1'b1)
        $display("ru%0d beat of symbol %0d with tlast %b offered at cycle %0d, tready still low",
                 r, ru_attr[r], ru_tlast[r], ru_offered[r]);
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      if (cycle > cycle_limit || cycle - last_progress > 60000) report_waiting();
      if (cycle > cycle_limit) fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      if (cycle - last_progress > 60000) fail("watchdog: no beat or access for 60000 cycles");
    end
  end

  // figures
  task automatic report_figures();
    longint interval;
    longint steady;
    longint steady_min;
    steady = 0;
    steady_min = 0;
    for (int k = 2; k < first_header.size(); k++) begin
      interval = first_header[k] - first_header[k - 1];
      if (interval > steady) steady = interval;
      if (steady_min == 0 || interval < steady_min) steady_min = interval;
    end
    if (expected_symbol_cycles > 0) begin
      if (first_header.size() < 4) fail("too few symbols for the symbol interval");
      $display("FIGURE symbol_cycles %0d", steady);
      $display("FIGURE decision_cycles %0d", decision_max);
      if (steady != expected_symbol_cycles || steady_min != expected_symbol_cycles)
        fail($sformatf("symbol interval from %0d to %0d cycles, model %0d", steady_min, steady,
                       expected_symbol_cycles));
      if (decision_max > 7000) fail($sformatf("decision window %0d cycles", decision_max));
    end
    $display("symbols %0d, du beats %0d, ahb accesses %0d, longest decision window %0d (symbol %0d)",
             first_header.size(), du_beats, ahb_accesses, decision_max, decision_symbol);
    if (race_answers[0] + race_answers[1] > 0)
      $display("racing accesses: %0d OKAY, %0d ERROR", race_answers[0], race_answers[1]);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    case_dir = {"tests/cases/top_", test_name};

    // explicit start values, because gate-level runs fill uninitialised bench state
    for (int k = 0; k < 256; k++) begin
      flags[k] = 1'b0;
      ingress_seen[k] = 1'b0;
    end
    for (int k = 0; k < 7; k++) stream_done[k] = 1'b0;
    race_answers[0] = 0;
    race_answers[1] = 0;
    for (int r = 0; r < 4; r++) begin
      ru_attr[r] = -1;
      fd_ru[r] = open_stream($sformatf("ru%0d.txt", r));
    end
    fd_ahb = open_stream("ahb.txt");
    fd_du = open_stream("du.txt");
    fd_ctl = open_stream("ctl.txt");
    if (fd_ahb == 0 || fd_du == 0 || fd_ctl == 0 || fd_ru[0] == 0 || fd_ru[1] == 0
        || fd_ru[2] == 0 || fd_ru[3] == 0)
      fail({"missing vectors in ", case_dir});
    $display("test %s, seed %0d, core %.3f ns, fabric %.3f ns", test_name, seed, core_period,
             fabric_period);
    fork
      ctl_stream();
      ahb_stream();
      du_stream();
      ru_stream(0);
      ru_stream(1);
      ru_stream(2);
      ru_stream(3);
    join_none
    wait (stream_done[0] && stream_done[1] && stream_done[2] && stream_done[3] && stream_done[4]
          && stream_done[5] && stream_done[6]);
    repeat (400) @(negedge core_clk);
    if (du_seen.size() != 0)
      fail($sformatf("%0d du beats beyond the expected ones, first %h", du_seen.size(), du_seen[0].data));
    report_figures();
    $display("BENCH PASS");
    $finish;
  end

endmodule
