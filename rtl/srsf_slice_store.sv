module srsf_slice_store
  import srsf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // ingress
  output logic [1:0]                free_slice,
  input  logic                      alloc_valid,
  input  logic [7:0]                alloc_sym,
  input  logic [31:0]               alloc_tag,
  input  logic                      alloc_bank,
  input  logic                      end_valid,
  input  logic [1:0]                end_slice,
  input  logic                      end_free,
  input  logic [9:0]                end_filled,
  input  logic                      end_short,
  output logic                      fill_kill,
  output logic                      end_kill,
  input  logic                      wr_valid,
  input  logic [1:0]                wr_slice,
  input  logic                      wr_bank,
  input  logic [WORD_BITS-1:0]      wr_word,
  input  logic [63:0]               wr_data,

  // symbol handshake
  input  logic                      start_valid,
  input  logic [7:0]                start_sym,
  input  logic                      start_present,
  input  logic                      release_valid,
  input  logic [7:0]                release_sym,

  // correlation reads
  output logic [SLICES-1:0]         read_slice,
  input  logic                      addr_read,
  input  logic [SLICES-1:0]         addr_slice,
  input  logic                      addr_bank,
  input  logic [WORD_BITS-1:0]      addr_word,
  input  logic                      addr_done,

  // hold reads
  input  logic                      hold_read,
  input  logic [SLICES-1:0]         hold_slice,
  input  logic [WORD_BITS-1:0]      hold_word,

  // slice states and descriptors
  output logic [SLICES-1:0]         slice_fill,
  output logic [SLICES-1:0]         slice_ready,
  output logic [SLICES-1:0]         slice_held,
  output logic [SLICES-1:0]         slice_used,
  output logic [8*SLICES-1:0]       slice_sym,
  output logic [32*SLICES-1:0]      slice_tag,
  output logic [SLICES-1:0]         slice_bank,
  output logic [SLICES-1:0]         slice_short,
  output logic [10*SLICES-1:0]      slice_filled,
  output logic [128*SLICES-1:0]     slice_rdata
);

  typedef enum logic [2:0] {
    FREE,
    FILL,
    READY,
    CORRELATE,
    HELD
  } slice_state_t;

  slice_state_t        state [SLICES];
  logic [7:0]          sym [SLICES];
  logic [SLICES-1:0]   is_free;
  logic [SLICES-1:0]   is_correlate;
  logic [SLICES-1:0]   start_match;
  logic [SLICES-1:0]   start_pick;
  logic [SLICES-1:0]   release_match;
  logic [SLICES-1:0]   alloc_here;
  logic [SLICES-1:0]   end_here;
  logic                alloc_killed;
  logic                end_started;
  logic [7:0]          end_sym;

  // slice states
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      is_free[slice] = state[slice] == FREE;
      is_correlate[slice] = state[slice] == CORRELATE;
      slice_fill[slice] = state[slice] == FILL;
      slice_ready[slice] = state[slice] == READY;
      slice_held[slice] = state[slice] == HELD;
      slice_used[slice] = state[slice] != FREE;
      slice_sym[8*slice +: 8] = sym[slice];
      start_match[slice] = start_valid & slice_ready[slice] & (sym[slice] == start_sym);
      release_match[slice] = release_valid & slice_held[slice] & (sym[slice] == release_sym);
      alloc_here[slice] = alloc_valid & (free_slice == 2'(slice));
      end_here[slice] = end_valid & (end_slice == 2'(slice));
    end
  end

  // lowest free slice for the next header
  always_comb begin
    free_slice = 2'd0;
    for (int slice = SLICES - 1; slice >= 0; slice--) begin
      if (is_free[slice])
        free_slice = 2'(slice);
    end
  end

  // lowest ready slice of the started symbol
  always_comb begin
    start_pick = '0;
    for (int slice = SLICES - 1; slice >= 0; slice--) begin
      if (start_match[slice])
        start_pick = SLICES'(1) << slice;
    end
  end

  // a start in the cycle of a read takes effect at once
  always_comb begin
    if (start_valid)
      read_slice = start_present ? start_pick : '0;
    else
      read_slice = is_correlate;
  end

  // a section of a symbol that starts now can no longer take part
  always_comb begin
    end_sym = alloc_valid ? alloc_sym : sym[end_slice];
    end_started = start_valid & (end_sym == start_sym);
    end_kill = end_valid & end_started;
    alloc_killed = alloc_valid & start_valid & ~start_present & (alloc_sym == start_sym);
    fill_kill = alloc_killed;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (slice_fill[slice] && start_valid && !start_present && sym[slice] == start_sym)
        fill_kill = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!rst_n) begin
        state[slice] <= FREE;
      end else begin
        case (state[slice])
          FREE: begin
            if (alloc_here[slice]) begin
              if (alloc_killed || (end_here[slice] && (end_free || end_started)))
                state[slice] <= FREE;
              else if (end_here[slice])
                state[slice] <= READY;
              else
                state[slice] <= FILL;
            end
          end
          FILL: begin
            if (start_valid && !start_present && sym[slice] == start_sym)
              state[slice] <= FREE;
            else if (end_here[slice])
              state[slice] <= (end_free || end_started) ? FREE : READY;
          end
          READY: begin
            if (start_match[slice])
              state[slice] <= (start_present && start_pick[slice]) ? CORRELATE : FREE;
          end
          CORRELATE: begin
            if (addr_done && addr_slice[slice])
              state[slice] <= HELD;
          end
          HELD: begin
            if (release_match[slice])
              state[slice] <= FREE;
          end
        endcase
      end
    end
  end

  // descriptors
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!rst_n) begin
        sym[slice] <= '0;
        slice_tag[32*slice +: 32] <= '0;
        slice_bank[slice] <= 1'b0;
        slice_short[slice] <= 1'b0;
        slice_filled[10*slice +: 10] <= '0;
      end else begin
        if (alloc_here[slice]) begin
          sym[slice] <= alloc_sym;
          slice_tag[32*slice +: 32] <= alloc_tag;
          slice_bank[slice] <= alloc_bank;
        end
        if (end_here[slice]) begin
          slice_short[slice] <= end_short;
          slice_filled[10*slice +: 10] <= end_filled;
        end
      end
    end
  end

  // macros, one access a cycle each
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
      logic                 write_here;
      logic                 read_here;
      logic                 hold_here;
      logic [WORD_BITS-1:0] address;

      assign write_here = wr_valid & (wr_slice == 2'(slice)) & (wr_bank == 1'(bank));
      assign read_here = addr_read & addr_slice[slice] & (addr_bank == 1'(bank));
      assign hold_here = hold_read & hold_slice[slice];

      always_comb begin
        if (write_here)
          address = wr_word;
        else if (read_here)
          address = addr_word;
        else
          address = hold_word;
      end

      srsf_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (write_here | read_here | hold_here),
        .we    (write_here),
        .addr  (address),
        .wdata (wr_data),
        .rdata (slice_rdata[128*slice+64*bank +: 64])
      );

      assert property (@(posedge clk) disable iff (rst_n !== 1'b1) 32'(write_here) + 32'(read_here) + 32'(hold_here) <= 1);
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (is_correlate & (is_correlate - 1'b1)) == '0);

endmodule
