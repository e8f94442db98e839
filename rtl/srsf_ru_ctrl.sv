module srsf_ru_ctrl
  import srsf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // configuration
  input  logic [1:0]            cfg_comb,
  input  logic [3:0]            cfg_offset,
  input  logic [19:0]           cfg_re_count,
  input  logic                  cfg_bound_valid,
  input  logic [7:0]            cfg_bound_sym,
  input  logic                  cfg_bound_bank,
  input  logic                  cfg_hold,

  // symbol handshake
  input  logic                  sym_next_valid,
  input  logic [7:0]            sym_next,
  input  logic                  sym_window,
  input  logic                  sym_started_valid,
  input  logic [7:0]            sym_started,
  input  logic                  sym_start,
  input  logic [7:0]            sym_start_sym,
  input  logic                  sym_start_present,
  input  logic                  sym_release,
  input  logic [7:0]            sym_release_sym,
  output logic                  sym_ready,
  output logic                  sym_ready_bank,
  output logic [31:0]           sym_ready_tag,
  output logic                  sym_ready_short,
  output logic                  sym_fill_valid,
  output logic [7:0]            sym_fill_sym,
  output logic                  sym_hdr_valid,
  output logic [7:0]            sym_hdr_latest,
  output logic [1:0]            sym_bank_busy,
  output logic [3:0]            sym_event,

  // ingress
  output logic                  header_hold,
  input  logic [7:0]            section_sym,
  output logic                  section_late,
  output logic                  section_next,
  input  logic [7:0]            header_sym,
  output logic                  header_bank,
  output logic                  header_comb,
  output logic [1:0]            header_offset,
  output logic [9:0]            header_count,
  input  logic                  alloc_valid,
  input  logic                  event_short,
  input  logic                  event_long,
  input  logic                  event_late,

  // slice store
  output logic                  start_valid,
  output logic [7:0]            start_sym,
  output logic                  start_present,
  output logic                  release_valid,
  output logic [7:0]            release_sym,
  input  logic [SLICES-1:0]     slice_fill,
  input  logic [SLICES-1:0]     slice_ready,
  input  logic [SLICES-1:0]     slice_used,
  input  logic [8*SLICES-1:0]   slice_sym,
  input  logic [32*SLICES-1:0]  slice_tag,
  input  logic [SLICES-1:0]     slice_bank,
  input  logic [SLICES-1:0]     slice_short
);

  // boundary registers
  logic [1:0]   comb;
  logic [3:0]   offset;
  logic [19:0]  re_count;
  logic         bound_valid;
  logic [7:0]   bound_sym;
  logic         bound_bank;
  logic         next_valid;
  logic [7:0]   next_sym;
  logic         window_open;
  logic         started_valid;
  logic [7:0]   started_sym;

  // outputs before their registers
  logic [SLICES-1:0] ready_match;
  logic              ready_now;
  logic              ready_bank_now;
  logic [31:0]       ready_tag_now;
  logic              ready_short_now;
  logic              fill_now;
  logic [7:0]        fill_sym_now;
  logic [1:0]        busy_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      comb <= '0;
      offset <= '0;
      re_count <= '0;
      bound_valid <= 1'b0;
      bound_sym <= '0;
      bound_bank <= 1'b0;
      header_hold <= 1'b0;
      next_valid <= 1'b0;
      next_sym <= '0;
      window_open <= 1'b0;
      started_valid <= 1'b0;
      started_sym <= '0;
      start_valid <= 1'b0;
      start_sym <= '0;
      start_present <= 1'b0;
      release_valid <= 1'b0;
      release_sym <= '0;
    end else begin
      comb <= cfg_comb;
      offset <= cfg_offset;
      re_count <= cfg_re_count;
      bound_valid <= cfg_bound_valid;
      bound_sym <= cfg_bound_sym;
      bound_bank <= cfg_bound_bank;
      header_hold <= cfg_hold;
      next_valid <= sym_next_valid;
      next_sym <= sym_next;
      window_open <= sym_window;
      started_valid <= sym_started_valid;
      started_sym <= sym_started;
      start_valid <= sym_start;
      start_sym <= sym_start_sym;
      start_present <= sym_start_present;
      release_valid <= sym_release;
      release_sym <= sym_release_sym;
    end
  end

  // tlast of a section: late (before the next symbol, or at or before the last started
  // one), or the symbol that starts next while the window is open
  assign section_late = (next_valid & ~sym_at_or_after(section_sym, next_sym))
                      | (started_valid & sym_at_or_after(started_sym, section_sym));
  assign section_next = next_valid & (next_sym == section_sym) & window_open;

  // bank of a header
  always_comb begin
    if (bound_valid)
      header_bank = sym_at_or_after(header_sym, bound_sym) ? bound_bank : ~bound_bank;
    else
      header_bank = 1'b0;
    header_comb = comb[header_bank];
    header_offset = offset[2*header_bank +: 2];
    header_count = re_count[10*header_bank +: 10];
  end

  // ready slice of the next symbol, lowest first
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++)
      ready_match[slice] = next_valid & slice_ready[slice] & (slice_sym[8*slice +: 8] == next_sym);
    ready_now = |ready_match;
    ready_bank_now = 1'b0;
    ready_tag_now = '0;
    ready_short_now = 1'b0;
    for (int slice = SLICES - 1; slice >= 0; slice--) begin
      if (ready_match[slice]) begin
        ready_bank_now = slice_bank[slice];
        ready_tag_now = slice_tag[32*slice +: 32];
        ready_short_now = slice_short[slice];
      end
    end
  end

  always_comb begin
    fill_now = |slice_fill;
    fill_sym_now = '0;
    busy_now = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (slice_fill[slice])
        fill_sym_now = fill_sym_now | slice_sym[8*slice +: 8];
      if (slice_used[slice])
        busy_now[slice_bank[slice]] = 1'b1;
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_ready <= 1'b0;
      sym_ready_bank <= 1'b0;
      sym_ready_tag <= '0;
      sym_ready_short <= 1'b0;
      sym_fill_valid <= 1'b0;
      sym_fill_sym <= '0;
      sym_hdr_valid <= 1'b0;
      sym_hdr_latest <= '0;
      sym_bank_busy <= '0;
      sym_event[2:0] <= '0;
    end else begin
      sym_ready <= ready_now;
      sym_ready_bank <= ready_bank_now;
      sym_ready_tag <= ready_tag_now;
      sym_ready_short <= ready_short_now;
      sym_fill_valid <= fill_now;
      sym_fill_sym <= fill_sym_now;
      if (alloc_valid) begin
        sym_hdr_valid <= 1'b1;
        sym_hdr_latest <= header_sym;
      end
      sym_bank_busy <= busy_now;
      sym_event[2:0] <= {event_late, event_long, event_short};
    end
  end

  assign sym_event[3] = 1'b0;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (slice_fill & (slice_fill - 1'b1)) == '0);

endmodule
