module srsf_egress
  import srsf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0][7:0]  ctx_sym,
  input  logic [3:0]       ctx_bank,
  input  logic [3:0][3:0]  ctx_missing,
  input  logic [3:0][31:0] ctx_tag,
  input  logic [3:0]       result_valid,
  input  logic [3:0][2:0]  result_count,
  input  logic [3:0][3:0][2:0] result_kind,
  input  logic [3:0][63:0] result_detected,
  input  logic [1:0]       cfg_comb,
  input  logic [1:0][1:0]  cfg_offset,
  input  logic [1:0][9:0]  cfg_re_count,

  output logic        hold_req_valid,
  output logic [7:0]  hold_req_sym,
  output logic [7:0]  hold_req_addr,
  input  logic [3:0]  hold_rsp_valid,
  input  logic [3:0][127:0] hold_rsp_data,

  output logic        release_valid,
  output logic [1:0]  release_slot,
  output logic [7:0]  release_sym,

  output logic [127:0] du_axis_tdata,
  output logic        du_axis_tvalid,
  input  logic        du_axis_tready,
  output logic        du_axis_tlast,
  output logic        du_axis_tuser
);

  localparam int STAGE_DEPTH = 8;
  localparam int DESC_DEPTH = 8;
  localparam int OUT_DEPTH = 4;
  localparam int BUFFER_WORDS = 512;
  localparam logic [2:0] KIND_CODE_ABORT = 3'd7;

  // a token follows each hold request, and each header, from the issue to
  // the staging queue: 4 cycles in the partition, one at the combiner's
  // input and one at its output.
  localparam int TOKEN_STAGES = 7;
  localparam int CAPTURE_STAGE = 4;
  localparam int SELECT_STAGE = 5;

  logic in_reset;

  assign in_reset = !rst_n;

  typedef struct packed {
    logic       valid;
    logic       header;
    logic [2:0] kind;
    logic [1:0] slot;
    logic       last;
  } token_t;

  // buffer and queue accounting
  logic [9:0]  buffer_reserved;
  logic [3:0]  stage_reserved;
  logic [3:0]  desc_reserved;
  logic [2:0]  out_reserved;
  logic        credit;
  logic        desc_credit;
  logic        issue_data;
  logic        issue_header;
  logic        write_fire;
  logic        read_fire;
  logic        desc_pop;
  logic        out_pop;

  // a word written this cycle frees its staging place for the next issue
  assign credit = (buffer_reserved < 10'(BUFFER_WORDS))
                  && (stage_reserved - 4'(write_fire) < 4'(STAGE_DEPTH));
  assign desc_credit = desc_reserved < 4'(DESC_DEPTH);

  // scheduler
  typedef enum logic [1:0] {
    ABORT,
    IDLE,
    HEADER,
    DATA
  } state_t;

  state_t      state;
  logic [1:0]  issue_slot;
  logic [1:0]  section;
  logic [7:0]  word;
  logic        slot_bank;
  logic [7:0]  words_last;
  logic [2:0]  sections_last;
  logic [2:0]  section_kind;
  logic        section_final;
  token_t      token_next;
  token_t      token [TOKEN_STAGES];

  // the slot's last word and section, registered while the scheduler
  // waits in IDLE, so that the word counter compares registers only
  assign slot_bank = ctx_bank[issue_slot];

  always_ff @(posedge clk) begin
    words_last <= 8'(cfg_re_count[slot_bank][9:2] - 8'd1);
    sections_last <= result_count[issue_slot] - 3'd1;
  end

  assign section_kind = result_kind[issue_slot][section];
  assign section_final = 3'(section) == sections_last;

  always_comb begin
    token_next = '0;
    token_next.slot = issue_slot;
    token_next.kind = section_kind;
    issue_data = 1'b0;
    issue_header = 1'b0;
    case (state)
      ABORT: begin
        token_next.kind = KIND_CODE_ABORT;
        issue_header = credit && desc_credit;
      end
      HEADER: begin
        issue_header = credit && desc_credit;
      end
      DATA: begin
        issue_data = credit;
        token_next.last = section_final && (word == words_last);
      end
      default: ;
    endcase
    token_next.valid = issue_data || issue_header;
    token_next.header = issue_header;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ABORT;
      issue_slot <= '0;
      section <= '0;
      word <= '0;
    end else begin
      case (state)
        ABORT: begin
          if (issue_header) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (result_valid[issue_slot]) begin
            section <= '0;
            state <= HEADER;
          end
        end
        HEADER: begin
          if (issue_header) begin
            word <= '0;
            state <= DATA;
          end
        end
        default: begin
          if (issue_data) begin
            word <= word + 8'd1;
            if (word == words_last) begin
              if (section_final) begin
                issue_slot <= issue_slot + 2'd1;
                state <= IDLE;
              end else begin
                section <= section + 2'd1;
                state <= HEADER;
              end
            end
          end
        end
      endcase
    end
  end

  // token pipeline and hold requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < TOKEN_STAGES; k++) begin
        token[k] <= '0;
      end
      hold_req_valid <= 1'b0;
    end else begin
      token[0] <= token_next;
      for (int k = 1; k < TOKEN_STAGES; k++) begin
        token[k] <= token[k-1];
      end
      hold_req_valid <= issue_data;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_data) begin
      hold_req_sym <= ctx_sym[issue_slot];
      hold_req_addr <= word;
    end
  end

  // combiner
  logic [127:0] combined;

  srsf_combiner u_combiner (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .capture      (token[CAPTURE_STAGE].valid && !token[CAPTURE_STAGE].header),
    .ru_data      (hold_rsp_data),
    .select_valid (token[SELECT_STAGE].valid && !token[SELECT_STAGE].header),
    .select_kind  (token[SELECT_STAGE].kind),
    .out_data     (combined)
  );

  // words into the staging queue
  token_t       arriving;
  logic         arriving_bank;
  logic [127:0] header_word;
  logic [127:0] arriving_word;
  logic [7:0]   arriving_words;

  assign arriving = token[TOKEN_STAGES-1];
  assign arriving_bank = ctx_bank[arriving.slot];
  assign arriving_words = cfg_re_count[arriving_bank][9:2];

  always_comb begin
    header_word = '0;
    if (arriving.kind == KIND_CODE_ABORT) begin
      header_word[11:8] = KIND_ABORT;
    end else begin
      header_word[7:0] = ctx_sym[arriving.slot];
      header_word[11:8] = {1'b0, arriving.kind};
      header_word[15:12] = ctx_missing[arriving.slot];
      header_word[25:16] = cfg_re_count[arriving_bank];
      header_word[26] = cfg_comb[arriving_bank];
      header_word[28:27] = cfg_offset[arriving_bank];
      header_word[29] = arriving_bank;
      header_word[63:32] = ctx_tag[arriving.slot];
      header_word[127:64] = result_detected[arriving.slot];
    end
  end

  assign arriving_word = arriving.header ? header_word : combined;

  // release once the last word of the symbol is held in the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_slot <= '0;
      release_sym <= '0;
    end else begin
      release_valid <= arriving.valid && arriving.last;
      if (arriving.valid && arriving.last) begin
        release_slot <= arriving.slot;
        release_sym <= ctx_sym[arriving.slot];
      end
    end
  end

  // staging queue
  // a write to the buffer waits one cycle when a read takes its bank, so
  // the words that arrive meanwhile are queued here. the credit counts every
  // word from its issue to its write, so the queue never overflows.
  logic         stage_clk;
  logic [127:0] stage_mem [STAGE_DEPTH];
  logic [2:0]   stage_write;
  logic [2:0]   stage_read;
  logic [3:0]   stage_count;

  srsf_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (arriving.valid),
    .in_reset    (in_reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (arriving.valid) begin
      stage_mem[stage_write] <= arriving_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write <= '0;
      stage_read <= '0;
      stage_count <= '0;
    end else begin
      if (arriving.valid) begin
        stage_write <= stage_write + 3'd1;
      end
      if (write_fire) begin
        stage_read <= stage_read + 3'd1;
      end
      stage_count <= stage_count + 4'(arriving.valid) - 4'(write_fire);
    end
  end

  // descriptors give the length of each section in the buffer
  logic [7:0] desc_mem [DESC_DEPTH];
  logic [2:0] desc_write;
  logic [2:0] desc_read;
  logic       desc_push;

  assign desc_push = arriving.valid && arriving.header;

  always_ff @(posedge clk) begin
    if (desc_push) begin
      desc_mem[desc_write] <= (arriving.kind == KIND_CODE_ABORT) ? 8'd0 : arriving_words;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_write <= '0;
      desc_read <= '0;
    end else begin
      if (desc_push) begin
        desc_write <= desc_write + 3'd1;
      end
      if (desc_pop) begin
        desc_read <= desc_read + 3'd1;
      end
    end
  end

  // egress buffer
  // bank 0 holds the even words and bank 1 the odd ones, each bank two
  // macros side by side.
  logic [8:0]   buffer_write;
  logic [8:0]   buffer_read;
  logic [9:0]   buffer_count;
  logic [1:0]   port_ce;
  logic [1:0]   port_we;
  logic [7:0]   port_addr [2];
  logic [127:0] port_wdata;
  logic [127:0] bank_rdata [2];
  logic         wdata_clk;

  assign read_fire = (buffer_count != 10'd0) && (out_reserved < 3'(OUT_DEPTH));
  assign write_fire = (stage_count != 4'd0) && !(read_fire && (buffer_read[0] == buffer_write[0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
      port_ce <= '0;
      port_we <= '0;
    end else begin
      if (write_fire) begin
        buffer_write <= buffer_write + 9'd1;
      end
      if (read_fire) begin
        buffer_read <= buffer_read + 9'd1;
      end
      buffer_count <= buffer_count + 10'(write_fire) - 10'(read_fire);
      for (int b = 0; b < 2; b++) begin
        port_ce[b] <= (read_fire && buffer_read[0] == 1'(b)) || (write_fire && buffer_write[0] == 1'(b));
        port_we[b] <= write_fire && buffer_write[0] == 1'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (read_fire && buffer_read[0] == 1'(b)) begin
        port_addr[b] <= buffer_read[8:1];
      end else if (write_fire && buffer_write[0] == 1'(b)) begin
        port_addr[b] <= buffer_write[8:1];
      end
    end
  end

  srsf_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (write_fire),
    .in_reset    (in_reset),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (write_fire) begin
      port_wdata <= stage_mem[stage_read];
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    srsf_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (port_ce[m/2]),
      .we    (port_we[m/2]),
      .addr  (port_addr[m/2]),
      .wdata (port_wdata[64*(m%2) +: 64]),
      .rdata (bank_rdata[m/2][64*(m%2) +: 64])
    );
  end

  // read side, with the section framing from the descriptors
  logic [7:0] words_left;
  logic       read_user;
  logic       read_last;

  assign desc_pop = read_fire && (words_left == 8'd0);

  always_comb begin
    if (words_left == 8'd0) begin
      read_user = 1'b1;
      read_last = desc_mem[desc_read] == 8'd0;
    end else begin
      read_user = 1'b0;
      read_last = words_left == 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_left <= '0;
    end else if (read_fire) begin
      words_left <= (words_left == 8'd0) ? desc_mem[desc_read] : words_left - 8'd1;
    end
  end

  // read pipeline: port registers, then the macro
  logic       read_issued;
  logic       read_back;
  logic       read_bank_issued;
  logic       read_bank_back;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_back <= 1'b0;
    end else begin
      read_issued <= read_fire;
      read_back <= read_issued;
    end
  end

  logic [1:0] frame_issued;
  logic [1:0] frame_back;

  always_ff @(posedge clk) begin
    read_bank_issued <= buffer_read[0];
    read_bank_back <= read_bank_issued;
    frame_issued <= {read_user, read_last};
    frame_back <= frame_issued;
  end

  // output queue
  // the beat on the port has a register of its own, which takes the next
  // beat when it is empty or accepted. tready then only picks between
  // holding and taking, with the next beat chosen before it arrives.
  localparam int WAIT_DEPTH = OUT_DEPTH - 1;

  logic         wait_clk;
  logic [129:0] wait_mem [WAIT_DEPTH];
  logic [1:0]   wait_write;
  logic [1:0]   wait_read;
  logic [1:0]   wait_count;
  logic [129:0] incoming;
  logic         out_push;
  logic         out_take;
  logic         wait_push;
  logic         wait_pop;
  logic [129:0] wait_head;
  logic [129:0] port_beat;
  logic         port_valid;

  assign incoming = {frame_back, bank_rdata[read_bank_back]};
  assign out_push = read_back;
  assign out_pop = port_valid && du_axis_tready;
  assign out_take = !port_valid || du_axis_tready;
  assign wait_pop = out_take && (wait_count != 2'd0);

  always_comb begin
    wait_head = wait_mem[0];
    for (int k = 1; k < WAIT_DEPTH; k++) begin
      if (wait_read == 2'(k)) begin
        wait_head = wait_mem[k];
      end
    end
  end
  assign wait_push = out_push && !(out_take && (wait_count == 2'd0));

  srsf_clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (wait_push),
    .in_reset    (in_reset),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    if (wait_push) begin
      wait_mem[wait_write] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_write <= '0;
      wait_read <= '0;
      wait_count <= '0;
      port_valid <= 1'b0;
    end else begin
      if (wait_push) begin
        wait_write <= (wait_write == 2'(WAIT_DEPTH - 1)) ? 2'd0 : wait_write + 2'd1;
      end
      if (wait_pop) begin
        wait_read <= (wait_read == 2'(WAIT_DEPTH - 1)) ? 2'd0 : wait_read + 2'd1;
      end
      wait_count <= wait_count + 2'(wait_push) - 2'(wait_pop);
      if (out_take) begin
        port_valid <= (wait_count != 2'd0) || out_push;
      end
    end
  end

  // the port register loads only with a beat, because the framing of an
  // empty read slot comes from the unreset descriptors and is unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_beat <= '0;
    end else if (out_take && ((wait_count != 2'd0) || out_push)) begin
      port_beat <= (wait_count != 2'd0) ? wait_head : incoming;
    end
  end

  assign du_axis_tvalid = port_valid;
  assign du_axis_tdata = port_beat[127:0];
  assign du_axis_tlast = port_beat[128];
  assign du_axis_tuser = port_beat[129];

  // reservations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_reserved <= '0;
      stage_reserved <= '0;
      desc_reserved <= '0;
      out_reserved <= '0;
    end else begin
      buffer_reserved <= buffer_reserved + 10'(token_next.valid) - 10'(read_fire);
      stage_reserved <= stage_reserved + 4'(token_next.valid) - 4'(write_fire);
      desc_reserved <= desc_reserved + 4'(issue_header) - 4'(desc_pop);
      out_reserved <= out_reserved + 3'(read_fire) - 3'(out_pop);
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert (!(read_fire && write_fire && buffer_read[0] == buffer_write[0]))
        else $error("egress buffer bank taken by a read and a write in one cycle");
      assert (!(arriving.valid && stage_count == 4'(STAGE_DEPTH)))
        else $error("staging queue overflow");
      for (int r = 0; r < RU_COUNT; r++) begin
        assert (hold_rsp_valid[r] == (token[CAPTURE_STAGE].valid && !token[CAPTURE_STAGE].header))
          else $error("hold response of ru %0d not 4 cycles after its request", r);
      end
    end
  end

endmodule
