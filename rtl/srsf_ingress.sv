module srsf_ingress
  import srsf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // ru port
  input  logic [127:0]          ru_axis_tdata,
  input  logic                  ru_axis_tvalid,
  output logic                  ru_axis_tready,
  input  logic                  ru_axis_tlast,

  // control
  input  logic                  header_hold,
  output logic [7:0]            section_sym,
  input  logic                  section_late,
  input  logic                  section_next,
  output logic [7:0]            header_sym,
  input  logic                  header_bank,
  input  logic                  header_comb,
  input  logic [1:0]            header_offset,
  input  logic [9:0]            header_count,
  output logic                  event_short,
  output logic                  event_long,
  output logic                  event_late,

  // slice store
  input  logic [SLICES-1:0]     slice_used,
  input  logic [1:0]            free_slice,
  output logic                  alloc_valid,
  output logic [31:0]           alloc_tag,
  output logic                  alloc_bank,
  output logic                  end_valid,
  output logic [1:0]            end_slice,
  output logic                  end_free,
  output logic [9:0]            end_filled,
  output logic                  end_short,
  input  logic                  fill_kill,
  input  logic                  end_kill,
  output logic                  wr_valid,
  output logic [1:0]            wr_slice,
  output logic                  wr_bank,
  output logic [WORD_BITS-1:0]  wr_word,
  output logic [63:0]           wr_data
);

  typedef enum logic [2:0] {
    RESET,
    DISCARD,
    HEADER,
    BODY,
    DROP,
    CLOSE
  } port_state_t;

  port_state_t  port_state;
  port_state_t  port_hold;
  port_state_t  port_on_last;
  port_state_t  port_on_other;
  logic         ready_last;
  logic         ready_other;
  logic         handshake;
  logic         take_last;
  logic         take_other;
  logic         compare_valid;
  logic         compare_next;
  logic         tlast_ok;
  logic [1:0]   ready_hold;
  logic [1:0]   ready_on_last;
  logic [1:0]   ready_on_other;
  logic [2:0]   free_count;
  logic [2:0]   pending_headers;
  logic         header_ok_hold;
  logic         header_ok_taken;
  logic         close_ready;
  logic         close_end;

  // beat register
  logic         beat_clk;
  logic         beat_valid;
  logic         beat_header;
  logic         beat_last;
  logic         beat_late;
  logic [127:0] beat_data;

  // section being filled
  logic         section_comb;
  logic [1:0]   section_offset;
  logic [9:0]   section_count;
  logic [1:0]   section_slice;
  logic         section_killed;
  logic         section_long;
  logic [9:0]   kept;
  logic [31:0]  pending;

  // decimation
  logic         pack_clk;
  logic [31:0]  re_first;
  logic [31:0]  re_second;
  logic         room;
  logic         write_now;
  logic         keep_pending;
  logic [63:0]  write_data;
  logic [9:0]   kept_next;
  logic         long_now;

  // tready waits on the tlast of an RE beat until the section may end. ready_last
  // implies ready_other, so tready is a single gate after tlast. The logic
  // inside forms its own terms, so the port net drives the port alone.
  assign ru_axis_tready = ready_other & ~(ru_axis_tlast & ~ready_last);
  assign take_last = ru_axis_tvalid & ru_axis_tlast & ready_last;
  assign take_other = ru_axis_tvalid & ~ru_axis_tlast & ready_other;
  assign handshake = take_last | take_other;

  // next state for no beat, a tlast beat and another beat, formed from
  // registers alone, so that tlast and tvalid only pick among them
  always_comb begin
    port_hold = port_state;
    port_on_last = port_state;
    port_on_other = port_state;
    case (port_state)
      RESET: begin
        port_hold = DISCARD;
        port_on_last = DISCARD;
        port_on_other = DISCARD;
      end
      DISCARD: port_on_last = HEADER;
      HEADER: begin
        port_on_last = CLOSE;
        port_on_other = BODY;
      end
      BODY: begin
        port_on_last = HEADER;
        if (fill_kill) begin
          port_hold = DROP;
          port_on_other = DROP;
        end
      end
      DROP: port_on_last = HEADER;
      CLOSE: if (close_ready) port_hold = HEADER;
      default: ;
    endcase
  end

  // a free slice for a header in the next cycle, not counting slices freed meanwhile
  always_comb begin
    free_count = '0;
    for (int slice = 0; slice < SLICES; slice++)
      free_count = free_count + 3'(~slice_used[slice]);
    pending_headers = 3'(beat_valid & beat_header);
    header_ok_hold = (free_count > pending_headers) & ~header_hold;
    header_ok_taken = (free_count > pending_headers + 3'(port_state == HEADER)) & ~header_hold;
    tlast_ok = compare_valid & (section_late | section_next);
    ready_hold = ready_after(port_hold, header_ok_hold, tlast_ok);
    ready_on_last = ready_after(port_on_last, header_ok_taken, 1'b0);
    ready_on_other = ready_after(port_on_other, header_ok_taken, tlast_ok);
  end

  // symbol of the section, or of a header beat waiting at the port
  always_comb begin
    case (port_state)
      HEADER: compare_next = ru_axis_tvalid & ~take_last;
      BODY: compare_next = ~take_last;
      CLOSE: compare_next = ~close_ready;
      default: compare_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_state <= RESET;
      section_sym <= '0;
      compare_valid <= 1'b0;
      ready_last <= 1'b0;
      ready_other <= 1'b0;
      close_ready <= 1'b0;
      close_end <= 1'b0;
    end else begin
      if (take_last) begin
        port_state <= port_on_last;
        {ready_last, ready_other} <= ready_on_last;
      end else if (take_other) begin
        port_state <= port_on_other;
        {ready_last, ready_other} <= ready_on_other;
      end else begin
        port_state <= port_hold;
        {ready_last, ready_other} <= ready_hold;
      end
      if (port_state == HEADER)
        section_sym <= ru_axis_tdata[7:0];
      compare_valid <= compare_next;

      // a header alone ends a cycle after the tlast rule allows it, as a tlast beat would
      close_ready <= (port_state == CLOSE) & ~close_ready & tlast_ok;
      close_end <= close_ready;
    end
  end

  // beat register
  // The gate opens whenever the port may take a beat, a register alone,
  // because tlast reaches the gate's enable too late through the handshake.
  // A beat that is not taken is loaded but never used, as beat_valid stays low.
  srsf_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (ready_other),
    .in_reset    (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= ru_axis_tdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_header <= 1'b0;
      beat_last <= 1'b0;
      beat_late <= 1'b0;
    end else begin
      beat_valid <= handshake & (port_state != DISCARD);
      beat_header <= port_state == HEADER;
      beat_last <= ru_axis_tlast;
      // lateness as the beat is taken, not as tready was decided, so that a
      // tlast taken as next when its start arrives leaves no ready slice
      beat_late <= section_late;
    end
  end

  // header
  assign header_sym = beat_data[7:0];
  assign alloc_valid = beat_valid & beat_header;
  assign alloc_tag = beat_data[39:8];
  assign alloc_bank = header_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      section_comb <= 1'b0;
      section_offset <= '0;
      section_count <= '0;
      section_slice <= '0;
      section_killed <= 1'b0;
      section_long <= 1'b0;
      kept <= '0;
    end else begin
      if (alloc_valid) begin
        section_comb <= header_comb;
        section_offset <= header_offset;
        section_count <= header_count;
        section_slice <= free_slice;
        section_long <= 1'b0;
        kept <= '0;
      end else if (beat_valid) begin
        section_long <= section_long | long_now;
        kept <= kept_next;
      end
      if (alloc_valid)
        section_killed <= fill_kill;
      else if (fill_kill)
        section_killed <= 1'b1;
    end
  end

  // decimation to the comb, two res a beat at comb 2 and one at comb 4
  always_comb begin
    if (section_comb) begin
      re_first = beat_data[32*section_offset +: 32];
      re_second = re_first;
    end else begin
      re_first = beat_data[32*section_offset[0] +: 32];
      re_second = beat_data[32*section_offset[0] + 64 +: 32];
    end
    room = kept < section_count;
    long_now = ~room;
    if (section_comb) begin
      keep_pending = room & ~kept[0] & ~beat_last;
      write_now = room & (kept[0] | beat_last);
      write_data = kept[0] ? {re_first, pending} : {32'd0, re_first};
      kept_next = room ? kept + 10'd1 : kept;
    end else begin
      keep_pending = 1'b0;
      write_now = room;
      write_data = {re_second, re_first};
      kept_next = room ? kept + 10'd2 : kept;
    end
  end

  srsf_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .in_reset    (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    if (keep_pending)
      pending <= re_first;
    wr_word <= kept[9:2];
    wr_bank <= kept[1];
    wr_slice <= section_slice;
    wr_data <= write_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_valid <= 1'b0;
    else
      wr_valid <= beat_valid & ~beat_header & ~section_killed & write_now;
  end

  // end of a section
  assign end_valid = (beat_valid & beat_last & ~beat_header) | close_end;
  assign end_slice = section_slice;
  assign end_free = beat_late | section_killed | fill_kill | end_kill;

  always_comb begin
    if (close_end) begin
      end_filled = '0;
      end_short = 1'b1;
    end else begin
      end_filled = kept_next;
      end_short = kept_next < section_count;
    end
    event_late = end_valid & end_free;
    event_short = end_valid & ~end_free & end_short;
    event_long = end_valid & ~end_free & ~close_end & (section_long | long_now);
  end

  // tlast and header beats pass only as the rules allow, and a header always finds a free slice
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(ru_axis_tready && ru_axis_tlast && port_state == BODY)
    || $past(compare_valid && (section_late || section_next)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !close_ready || $past(port_state == CLOSE && compare_valid && (section_late || section_next)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(ru_axis_tready && port_state == CLOSE));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(ru_axis_tready && port_state == HEADER) || !$past(header_hold));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !alloc_valid || |(~slice_used));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !ready_last || ready_other);

  // tready in the state that follows
  function automatic logic [1:0] ready_after(input port_state_t next, input logic header_room,
                                             input logic end_room);
    case (next)
      RESET: return 2'b00;
      HEADER: return {header_room, header_room};
      BODY: return {end_room, 1'b1};
      CLOSE: return 2'b00;
      default: return 2'b11;
    endcase
  endfunction

endmodule
