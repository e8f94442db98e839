module srsf_top
  import srsf_pkg::*;
(
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,

  input  logic [127:0] ru0_axis_tdata,
  input  logic         ru0_axis_tvalid,
  output logic         ru0_axis_tready,
  input  logic         ru0_axis_tlast,
  input  logic [127:0] ru1_axis_tdata,
  input  logic         ru1_axis_tvalid,
  output logic         ru1_axis_tready,
  input  logic         ru1_axis_tlast,
  input  logic [127:0] ru2_axis_tdata,
  input  logic         ru2_axis_tvalid,
  output logic         ru2_axis_tready,
  input  logic         ru2_axis_tlast,
  input  logic [127:0] ru3_axis_tdata,
  input  logic         ru3_axis_tvalid,
  output logic         ru3_axis_tready,
  input  logic         ru3_axis_tlast,

  output logic [127:0] du_axis_tdata,
  output logic         du_axis_tvalid,
  input  logic         du_axis_tready,
  output logic         du_axis_tlast,
  output logic         du_axis_tuser,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic [255:0] upb_in_data,
  input  logic         upb_in_valid,
  input  logic         upb_in_last,
  output logic [255:0] upb_out_data,
  output logic         upb_out_valid,
  output logic         upb_out_last,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out
);

  // u-plane pass-through
  srsf_passthru u_passthru (
    .clk       (core_clk),
    .in_data   (upb_in_data),
    .in_valid  (upb_in_valid),
    .in_last   (upb_in_last),
    .out_data  (upb_out_data),
    .out_valid (upb_out_valid),
    .out_last  (upb_out_last)
  );

  // core reset
  // the synchronizer is followed by two tree stages for every core register,
  // with a second stage for each partition and for each group of top units.
  logic       reset_synced;
  logic       reset_stage;
  logic       link_rst_n;
  logic       regs_rst_n;
  logic       seq_rst_n;
  logic       sorter_rst_n;
  logic       egress_rst_n;
  logic [3:0] ru_rst_n;

  srsf_reset_sync u_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_n    (reset_synced)
  );

  always_ff @(posedge core_clk) begin
    reset_stage <= reset_synced;
  end

  always_ff @(posedge core_clk) begin
    link_rst_n <= reset_stage;
    regs_rst_n <= reset_stage;
    seq_rst_n <= reset_stage;
    sorter_rst_n <= reset_stage;
    egress_rst_n <= reset_stage;
    for (int r = 0; r < RU_COUNT; r++) begin
      ru_rst_n[r] <= reset_stage;
    end
  end

  // configuration slave and register crossing
  logic        fabric_load_address;
  logic [13:0] fabric_address;
  logic        fabric_write;
  logic        fabric_load_data;
  logic [31:0] fabric_wdata;
  logic        fabric_issue;
  logic        fabric_idle;
  logic        fabric_core_reset;
  logic [31:0] fabric_rdata;
  logic        fabric_error;
  logic        access_valid;
  logic [13:0] access_address;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;

  srsf_ahb_slave u_ahb_slave (
    .clk           (fabric_clk),
    .rst_n         (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .load_address  (fabric_load_address),
    .address       (fabric_address),
    .write         (fabric_write),
    .load_data     (fabric_load_data),
    .wdata         (fabric_wdata),
    .issue         (fabric_issue),
    .idle          (fabric_idle),
    .core_reset    (fabric_core_reset),
    .rdata         (fabric_rdata),
    .error         (fabric_error)
  );

  srsf_cdc_handshake u_cdc (
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_n),
    .fabric_load_address (fabric_load_address),
    .fabric_address      (fabric_address),
    .fabric_write        (fabric_write),
    .fabric_load_data    (fabric_load_data),
    .fabric_wdata        (fabric_wdata),
    .fabric_issue        (fabric_issue),
    .fabric_idle         (fabric_idle),
    .fabric_core_reset   (fabric_core_reset),
    .fabric_rdata        (fabric_rdata),
    .fabric_error        (fabric_error),
    .core_clk            (core_clk),
    .core_rst_n          (link_rst_n),
    .core_valid          (access_valid),
    .core_address        (access_address),
    .core_write          (access_write),
    .core_wdata          (access_wdata),
    .core_done           (access_done),
    .core_rdata          (access_rdata),
    .core_error          (access_error)
  );

  // partition outputs, registered where they arrive
  logic [3:0]         ru_ready;
  logic [3:0]         ru_ready_bank;
  logic [3:0][31:0]   ru_ready_tag;
  logic [3:0]         ru_fill_valid;
  logic [3:0][7:0]    ru_fill_sym;
  logic [3:0]         ru_hdr_valid;
  logic [3:0][7:0]    ru_hdr_latest;
  logic [3:0][1:0]    ru_bank_busy;
  logic [3:0][2:0]    ru_event;

  logic [3:0]         pin_ready;
  logic [3:0]         pin_ready_bank;
  logic [3:0][31:0]   pin_ready_tag;
  logic [3:0]         pin_ready_short;
  logic [3:0]         pin_fill_valid;
  logic [3:0][7:0]    pin_fill_sym;
  logic [3:0]         pin_hdr_valid;
  logic [3:0][7:0]    pin_hdr_latest;
  logic [3:0][1:0]    pin_bank_busy;
  logic [3:0][3:0]    pin_event;
  logic [3:0]         pin_energy_valid;
  logic [3:0][5:0]    pin_energy_ue;
  logic [3:0][31:0]   pin_energy_value;
  logic [3:0]         pin_hold_valid;
  logic [3:0][127:0]  pin_hold_data;

  always_ff @(posedge core_clk) begin
    if (!link_rst_n) begin
      ru_ready <= '0;
      ru_fill_valid <= '0;
      ru_hdr_valid <= '0;
      ru_bank_busy <= '0;
      ru_event <= '0;
    end else begin
      ru_ready <= pin_ready;
      ru_fill_valid <= pin_fill_valid;
      ru_hdr_valid <= pin_hdr_valid;
      ru_bank_busy <= pin_bank_busy;
      for (int r = 0; r < RU_COUNT; r++) begin
        ru_event[r] <= pin_event[r][2:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    ru_ready_bank <= pin_ready_bank;
    ru_ready_tag <= pin_ready_tag;
    ru_fill_sym <= pin_fill_sym;
    ru_hdr_latest <= pin_hdr_latest;
  end

  // registers
  logic        bseq_request;
  logic        bseq_write;
  logic        bseq_set;
  logic [9:0]  bseq_index;
  logic [31:0] bseq_wdata;
  logic        bseq_done;
  logic [31:0] bseq_rdata;
  logic [5:0]  rank_index;
  logic [31:0] rank_word;
  logic        bound_valid;
  logic [7:0]  bound_sym;
  logic        bound_bank;
  logic        cfg_hold;
  logic [1:0][1:0]  cfg_mode;
  logic [1:0]       cfg_comb;
  logic [1:0][1:0]  cfg_offset;
  logic [1:0][9:0]  cfg_re_count;
  logic [1:0][6:0]  cfg_ue_count;
  logic [1:0][3:0]  cfg_passes;
  logic [1:0][9:0]  cfg_window;
  logic [1:0][3:0]  cfg_shift;
  logic [1:0][15:0] cfg_timeout;
  logic [1:0][UE_MAX-1:0][3:0]  cfg_ncs;
  logic        threshold_request;
  logic        threshold_request_bank;
  logic [5:0]  threshold_request_ue;
  logic [31:0] threshold_value;
  logic        start_event;
  logic [7:0]  start_event_sym;
  logic [3:0]  start_event_missing;
  logic        skip_event;
  logic        next_valid;
  logic [7:0]  next_sym;
  logic [7:0]  started_sym;
  logic        running;

  srsf_regs u_regs (
    .clk                (core_clk),
    .rst_n              (regs_rst_n),
    .scan_en            (scan_en),
    .access_valid       (access_valid),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .access_error       (access_error),
    .bseq_request       (bseq_request),
    .bseq_write         (bseq_write),
    .bseq_set           (bseq_set),
    .bseq_index         (bseq_index),
    .bseq_wdata         (bseq_wdata),
    .bseq_done          (bseq_done),
    .bseq_rdata         (bseq_rdata),
    .rank_index         (rank_index),
    .rank_word          (rank_word),
    .hdr_valid          (ru_hdr_valid),
    .hdr_latest         (ru_hdr_latest),
    .bank_busy          (ru_bank_busy),
    .ru_event           (ru_event),
    .seq_next_valid     (next_valid),
    .seq_next           (next_sym),
    .seq_started        (started_sym),
    .seq_busy           (running),
    .seq_start          (start_event),
    .seq_start_sym      (start_event_sym),
    .seq_start_missing  (start_event_missing),
    .seq_skip           (skip_event),
    .bound_valid        (bound_valid),
    .bound_sym          (bound_sym),
    .bound_bank         (bound_bank),
    .cfg_hold           (cfg_hold),
    .cfg_mode           (cfg_mode),
    .cfg_comb           (cfg_comb),
    .cfg_offset         (cfg_offset),
    .cfg_re_count       (cfg_re_count),
    .cfg_ue_count       (cfg_ue_count),
    .cfg_passes         (cfg_passes),
    .cfg_window         (cfg_window),
    .cfg_shift          (cfg_shift),
    .cfg_timeout        (cfg_timeout),
    .cfg_ncs            (cfg_ncs),
    .threshold_request      (threshold_request),
    .threshold_request_bank (threshold_request_bank),
    .threshold_request_ue   (threshold_request_ue),
    .threshold_value     (threshold_value)
  );

  // sequencer and base-sequence table
  logic        table_read;
  logic        table_set;
  logic [9:0]  table_index;
  logic [31:0] table_entry;
  logic        seq_valid;
  logic        seq_first;
  logic        seq_last;
  logic        seq_final;
  logic [2:0]  seq_pass;
  logic [9:0]  seq_index;
  logic [31:0] seq_base;
  logic [4*LANES-1:0] seq_ncs;
  logic        seq_comb;
  logic [9:0]  seq_window;
  logic [3:0]  seq_shift;
  logic        sym_next_valid;
  logic [7:0]  sym_next;
  logic        sym_window;
  logic        sym_started_valid;
  logic [7:0]  sym_started;
  logic        sym_start;
  logic [7:0]  sym_start_sym;
  logic [3:0]  sym_start_present;
  logic [3:0][7:0]  ctx_sym;
  logic [3:0]       ctx_bank;
  logic [3:0][3:0]  ctx_missing;
  logic [3:0][31:0] ctx_tag;
  logic        release_valid;
  logic [1:0]  release_slot;
  logic [7:0]  release_sym;

  srsf_bseq_table u_bseq_table (
    .clk            (core_clk),
    .rst_n          (seq_rst_n),
    .seq_read       (table_read),
    .seq_set        (table_set),
    .seq_index      (table_index),
    .seq_entry      (table_entry),
    .access_request (bseq_request),
    .access_write   (bseq_write),
    .access_set     (bseq_set),
    .access_index   (bseq_index),
    .access_wdata   (bseq_wdata),
    .access_done    (bseq_done),
    .access_rdata   (bseq_rdata)
  );

  srsf_corr_seq u_corr_seq (
    .clk                 (core_clk),
    .rst_n               (seq_rst_n),
    .ready               (ru_ready),
    .ready_bank          (ru_ready_bank),
    .ready_tag           (ru_ready_tag),
    .fill_valid          (ru_fill_valid),
    .fill_sym            (ru_fill_sym),
    .hdr_valid           (ru_hdr_valid),
    .hdr_latest          (ru_hdr_latest),
    .cfg_re_count        (cfg_re_count),
    .cfg_passes          (cfg_passes),
    .cfg_timeout         (cfg_timeout),
    .cfg_comb            (cfg_comb),
    .cfg_window          (cfg_window),
    .cfg_shift           (cfg_shift),
    .cfg_ncs             (cfg_ncs),
    .release_valid       (release_valid),
    .bseq_read           (table_read),
    .bseq_set            (table_set),
    .bseq_index          (table_index),
    .bseq_entry          (table_entry),
    .seq_valid           (seq_valid),
    .seq_first           (seq_first),
    .seq_last            (seq_last),
    .seq_final           (seq_final),
    .seq_pass            (seq_pass),
    .seq_index           (seq_index),
    .seq_base            (seq_base),
    .seq_ncs             (seq_ncs),
    .seq_comb            (seq_comb),
    .seq_window          (seq_window),
    .seq_shift           (seq_shift),
    .sym_next_valid      (sym_next_valid),
    .sym_next            (sym_next),
    .sym_window          (sym_window),
    .sym_started_valid   (sym_started_valid),
    .sym_started         (sym_started),
    .sym_start           (sym_start),
    .sym_start_sym       (sym_start_sym),
    .sym_start_present   (sym_start_present),
    .start_event         (start_event),
    .start_event_sym     (start_event_sym),
    .start_event_missing (start_event_missing),
    .skip_event          (skip_event),
    .next_valid          (next_valid),
    .next_sym            (next_sym),
    .started_sym         (started_sym),
    .running             (running),
    .ctx_sym             (ctx_sym),
    .ctx_bank            (ctx_bank),
    .ctx_missing         (ctx_missing),
    .ctx_tag             (ctx_tag)
  );

  // energy sum and sorter
  logic        insert_valid;
  logic        insert_first;
  logic        insert_last;
  logic [31:0] insert_energy;
  logic [5:0]  insert_ue;
  logic [1:0]  insert_ru;
  logic        insert_detected;
  logic [1:0]  insert_slot;
  logic [7:0]  insert_sym;
  logic [1:0]  insert_mode;
  logic [3:0]       result_valid;
  logic [3:0][2:0]  result_count;
  logic [3:0][3:0][2:0] result_kind;
  logic [3:0][63:0] result_detected;

  srsf_energy_sum u_energy_sum (
    .clk             (core_clk),
    .rst_n           (sorter_rst_n),
    .energy_valid    (pin_energy_valid),
    .energy_ue       (pin_energy_ue),
    .energy_value    (pin_energy_value),
    .ctx_bank        (ctx_bank),
    .ctx_sym         (ctx_sym),
    .cfg_mode        (cfg_mode),
    .cfg_ue_count    (cfg_ue_count),
    .cfg_passes      (cfg_passes),
    .threshold_request      (threshold_request),
    .threshold_request_bank (threshold_request_bank),
    .threshold_request_ue   (threshold_request_ue),
    .threshold_value     (threshold_value),
    .insert_valid    (insert_valid),
    .insert_first    (insert_first),
    .insert_last     (insert_last),
    .insert_energy   (insert_energy),
    .insert_ue       (insert_ue),
    .insert_ru       (insert_ru),
    .insert_detected (insert_detected),
    .insert_slot     (insert_slot),
    .insert_sym      (insert_sym),
    .insert_mode     (insert_mode)
  );

  srsf_sorter u_sorter (
    .clk             (core_clk),
    .rst_n           (sorter_rst_n),
    .scan_en         (scan_en),
    .insert_valid    (insert_valid),
    .insert_first    (insert_first),
    .insert_last     (insert_last),
    .insert_energy   (insert_energy),
    .insert_ue       (insert_ue),
    .insert_ru       (insert_ru),
    .insert_detected (insert_detected),
    .insert_slot     (insert_slot),
    .insert_sym      (insert_sym),
    .insert_mode     (insert_mode),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .result_valid    (result_valid),
    .result_count    (result_count),
    .result_kind     (result_kind),
    .result_detected (result_detected),
    .rank_index      (rank_index),
    .rank_word       (rank_word)
  );

  // egress
  logic        hold_req_valid;
  logic [7:0]  hold_req_sym;
  logic [7:0]  hold_req_addr;

  srsf_egress u_egress (
    .clk             (core_clk),
    .rst_n           (egress_rst_n),
    .scan_en         (scan_en),
    .ctx_sym         (ctx_sym),
    .ctx_bank        (ctx_bank),
    .ctx_missing     (ctx_missing),
    .ctx_tag         (ctx_tag),
    .result_valid    (result_valid),
    .result_count    (result_count),
    .result_kind     (result_kind),
    .result_detected (result_detected),
    .cfg_comb        (cfg_comb),
    .cfg_offset      (cfg_offset),
    .cfg_re_count    (cfg_re_count),
    .hold_req_valid  (hold_req_valid),
    .hold_req_sym    (hold_req_sym),
    .hold_req_addr   (hold_req_addr),
    .hold_rsp_valid  (pin_hold_valid),
    .hold_rsp_data   (pin_hold_data),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .release_sym     (release_sym),
    .du_axis_tdata   (du_axis_tdata),
    .du_axis_tvalid  (du_axis_tvalid),
    .du_axis_tready  (du_axis_tready),
    .du_axis_tlast   (du_axis_tlast),
    .du_axis_tuser   (du_axis_tuser)
  );

  // spine, symbol and configuration stages, one copy towards each partition
  logic [3:0]         to_seq_valid;
  logic [3:0]         to_seq_first;
  logic [3:0]         to_seq_last;
  logic [3:0]         to_seq_final;
  logic [3:0][2:0]    to_seq_pass;
  logic [3:0][9:0]    to_seq_index;
  logic [3:0][31:0]   to_seq_base;
  logic [3:0][4*LANES-1:0] to_seq_ncs;
  logic [3:0]         to_seq_comb;
  logic [3:0][9:0]    to_seq_window;
  logic [3:0][3:0]    to_seq_shift;
  logic [3:0]         to_next_valid;
  logic [3:0][7:0]    to_next;
  logic [3:0]         to_window;
  logic [3:0]         to_started_valid;
  logic [3:0][7:0]    to_started;
  logic [3:0]         to_start;
  logic [3:0][7:0]    to_start_sym;
  logic [3:0]         to_start_present;
  logic [3:0]         to_release;
  logic [3:0][7:0]    to_release_sym;
  logic [3:0][1:0]    to_comb;
  logic [3:0][3:0]    to_offset;
  logic [3:0][19:0]   to_re_count;
  logic [3:0]         to_bound_valid;
  logic [3:0][7:0]    to_bound_sym;
  logic [3:0]         to_bound_bank;
  logic [3:0]         to_hold;

  always_ff @(posedge core_clk) begin
    for (int r = 0; r < RU_COUNT; r++) begin
      if (!link_rst_n) begin
        to_seq_valid[r] <= 1'b0;
        to_seq_first[r] <= 1'b0;
        to_seq_last[r] <= 1'b0;
        to_seq_final[r] <= 1'b0;
        to_next_valid[r] <= 1'b0;
        to_window[r] <= 1'b0;
        to_started_valid[r] <= 1'b0;
        to_start[r] <= 1'b0;
        to_start_present[r] <= 1'b0;
        to_release[r] <= 1'b0;
        to_bound_valid[r] <= 1'b0;
        to_hold[r] <= 1'b0;
      end else begin
        to_seq_valid[r] <= seq_valid;
        to_seq_first[r] <= seq_first;
        to_seq_last[r] <= seq_last;
        to_seq_final[r] <= seq_final;
        to_next_valid[r] <= sym_next_valid;
        to_window[r] <= sym_window;
        to_started_valid[r] <= sym_started_valid;
        to_start[r] <= sym_start;
        to_start_present[r] <= sym_start_present[r];
        to_release[r] <= release_valid;
        to_bound_valid[r] <= bound_valid;
        to_hold[r] <= cfg_hold;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int r = 0; r < RU_COUNT; r++) begin
      to_seq_pass[r] <= seq_pass;
      to_seq_index[r] <= seq_index;
      to_seq_base[r] <= seq_base;
      to_seq_ncs[r] <= seq_ncs;
      to_seq_comb[r] <= seq_comb;
      to_seq_window[r] <= seq_window;
      to_seq_shift[r] <= seq_shift;
      to_next[r] <= sym_next;
      to_started[r] <= sym_started;
      to_start_sym[r] <= sym_start_sym;
      to_release_sym[r] <= release_sym;
      to_comb[r] <= cfg_comb;
      to_offset[r] <= cfg_offset;
      to_re_count[r] <= cfg_re_count;
      to_bound_sym[r] <= bound_sym;
      to_bound_bank[r] <= bound_bank;
    end
  end

  // partitions
  logic [127:0] ru_tdata [4];
  logic [3:0]   ru_tvalid;
  logic [3:0]   ru_tready;
  logic [3:0]   ru_tlast;

  assign ru_tdata[0] = ru0_axis_tdata;
  assign ru_tdata[1] = ru1_axis_tdata;
  assign ru_tdata[2] = ru2_axis_tdata;
  assign ru_tdata[3] = ru3_axis_tdata;
  assign ru_tvalid = {ru3_axis_tvalid, ru2_axis_tvalid, ru1_axis_tvalid, ru0_axis_tvalid};
  assign ru_tlast = {ru3_axis_tlast, ru2_axis_tlast, ru1_axis_tlast, ru0_axis_tlast};
  assign ru0_axis_tready = ru_tready[0];
  assign ru1_axis_tready = ru_tready[1];
  assign ru2_axis_tready = ru_tready[2];
  assign ru3_axis_tready = ru_tready[3];

  srsf_ru u_ru0 (
    .core_clk          (core_clk),
    .rst_n             (ru_rst_n[0]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[8*0 +: 8]),
    .scan_out          (scan_out[8*0 +: 8]),
    .ru_axis_tdata     (ru_tdata[0]),
    .ru_axis_tvalid    (ru_tvalid[0]),
    .ru_axis_tready    (ru_tready[0]),
    .ru_axis_tlast     (ru_tlast[0]),
    .cfg_comb          (to_comb[0]),
    .cfg_offset        (to_offset[0]),
    .cfg_re_count      (to_re_count[0]),
    .cfg_bound_valid   (to_bound_valid[0]),
    .cfg_bound_sym     (to_bound_sym[0]),
    .cfg_bound_bank    (to_bound_bank[0]),
    .cfg_hold          (to_hold[0]),
    .sym_next_valid    (to_next_valid[0]),
    .sym_next          (to_next[0]),
    .sym_window        (to_window[0]),
    .sym_started_valid (to_started_valid[0]),
    .sym_started       (to_started[0]),
    .sym_start         (to_start[0]),
    .sym_start_sym     (to_start_sym[0]),
    .sym_start_present (to_start_present[0]),
    .sym_release       (to_release[0]),
    .sym_release_sym   (to_release_sym[0]),
    .sym_ready         (pin_ready[0]),
    .sym_ready_bank    (pin_ready_bank[0]),
    .sym_ready_tag     (pin_ready_tag[0]),
    .sym_ready_short   (pin_ready_short[0]),
    .sym_fill_valid    (pin_fill_valid[0]),
    .sym_fill_sym      (pin_fill_sym[0]),
    .sym_hdr_valid     (pin_hdr_valid[0]),
    .sym_hdr_latest    (pin_hdr_latest[0]),
    .sym_bank_busy     (pin_bank_busy[0]),
    .sym_event         (pin_event[0]),
    .seq_valid         (to_seq_valid[0]),
    .seq_first         (to_seq_first[0]),
    .seq_last          (to_seq_last[0]),
    .seq_final         (to_seq_final[0]),
    .seq_pass          (to_seq_pass[0]),
    .seq_index         (to_seq_index[0]),
    .seq_base          (to_seq_base[0]),
    .seq_ncs           (to_seq_ncs[0]),
    .seq_comb          (to_seq_comb[0]),
    .seq_window        (to_seq_window[0]),
    .seq_shift         (to_seq_shift[0]),
    .energy_valid      (pin_energy_valid[0]),
    .energy_ue         (pin_energy_ue[0]),
    .energy_value      (pin_energy_value[0]),
    .hold_req_valid    (hold_req_valid),
    .hold_req_sym      (hold_req_sym),
    .hold_req_addr     (hold_req_addr),
    .hold_rsp_valid    (pin_hold_valid[0]),
    .hold_rsp_data     (pin_hold_data[0])
  );

  srsf_ru u_ru1 (
    .core_clk          (core_clk),
    .rst_n             (ru_rst_n[1]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[8*1 +: 8]),
    .scan_out          (scan_out[8*1 +: 8]),
    .ru_axis_tdata     (ru_tdata[1]),
    .ru_axis_tvalid    (ru_tvalid[1]),
    .ru_axis_tready    (ru_tready[1]),
    .ru_axis_tlast     (ru_tlast[1]),
    .cfg_comb          (to_comb[1]),
    .cfg_offset        (to_offset[1]),
    .cfg_re_count      (to_re_count[1]),
    .cfg_bound_valid   (to_bound_valid[1]),
    .cfg_bound_sym     (to_bound_sym[1]),
    .cfg_bound_bank    (to_bound_bank[1]),
    .cfg_hold          (to_hold[1]),
    .sym_next_valid    (to_next_valid[1]),
    .sym_next          (to_next[1]),
    .sym_window        (to_window[1]),
    .sym_started_valid (to_started_valid[1]),
    .sym_started       (to_started[1]),
    .sym_start         (to_start[1]),
    .sym_start_sym     (to_start_sym[1]),
    .sym_start_present (to_start_present[1]),
    .sym_release       (to_release[1]),
    .sym_release_sym   (to_release_sym[1]),
    .sym_ready         (pin_ready[1]),
    .sym_ready_bank    (pin_ready_bank[1]),
    .sym_ready_tag     (pin_ready_tag[1]),
    .sym_ready_short   (pin_ready_short[1]),
    .sym_fill_valid    (pin_fill_valid[1]),
    .sym_fill_sym      (pin_fill_sym[1]),
    .sym_hdr_valid     (pin_hdr_valid[1]),
    .sym_hdr_latest    (pin_hdr_latest[1]),
    .sym_bank_busy     (pin_bank_busy[1]),
    .sym_event         (pin_event[1]),
    .seq_valid         (to_seq_valid[1]),
    .seq_first         (to_seq_first[1]),
    .seq_last          (to_seq_last[1]),
    .seq_final         (to_seq_final[1]),
    .seq_pass          (to_seq_pass[1]),
    .seq_index         (to_seq_index[1]),
    .seq_base          (to_seq_base[1]),
    .seq_ncs           (to_seq_ncs[1]),
    .seq_comb          (to_seq_comb[1]),
    .seq_window        (to_seq_window[1]),
    .seq_shift         (to_seq_shift[1]),
    .energy_valid      (pin_energy_valid[1]),
    .energy_ue         (pin_energy_ue[1]),
    .energy_value      (pin_energy_value[1]),
    .hold_req_valid    (hold_req_valid),
    .hold_req_sym      (hold_req_sym),
    .hold_req_addr     (hold_req_addr),
    .hold_rsp_valid    (pin_hold_valid[1]),
    .hold_rsp_data     (pin_hold_data[1])
  );

  srsf_ru u_ru2 (
    .core_clk          (core_clk),
    .rst_n             (ru_rst_n[2]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[8*2 +: 8]),
    .scan_out          (scan_out[8*2 +: 8]),
    .ru_axis_tdata     (ru_tdata[2]),
    .ru_axis_tvalid    (ru_tvalid[2]),
    .ru_axis_tready    (ru_tready[2]),
    .ru_axis_tlast     (ru_tlast[2]),
    .cfg_comb          (to_comb[2]),
    .cfg_offset        (to_offset[2]),
    .cfg_re_count      (to_re_count[2]),
    .cfg_bound_valid   (to_bound_valid[2]),
    .cfg_bound_sym     (to_bound_sym[2]),
    .cfg_bound_bank    (to_bound_bank[2]),
    .cfg_hold          (to_hold[2]),
    .sym_next_valid    (to_next_valid[2]),
    .sym_next          (to_next[2]),
    .sym_window        (to_window[2]),
    .sym_started_valid (to_started_valid[2]),
    .sym_started       (to_started[2]),
    .sym_start         (to_start[2]),
    .sym_start_sym     (to_start_sym[2]),
    .sym_start_present (to_start_present[2]),
    .sym_release       (to_release[2]),
    .sym_release_sym   (to_release_sym[2]),
    .sym_ready         (pin_ready[2]),
    .sym_ready_bank    (pin_ready_bank[2]),
    .sym_ready_tag     (pin_ready_tag[2]),
    .sym_ready_short   (pin_ready_short[2]),
    .sym_fill_valid    (pin_fill_valid[2]),
    .sym_fill_sym      (pin_fill_sym[2]),
    .sym_hdr_valid     (pin_hdr_valid[2]),
    .sym_hdr_latest    (pin_hdr_latest[2]),
    .sym_bank_busy     (pin_bank_busy[2]),
    .sym_event         (pin_event[2]),
    .seq_valid         (to_seq_valid[2]),
    .seq_first         (to_seq_first[2]),
    .seq_last          (to_seq_last[2]),
    .seq_final         (to_seq_final[2]),
    .seq_pass          (to_seq_pass[2]),
    .seq_index         (to_seq_index[2]),
    .seq_base          (to_seq_base[2]),
    .seq_ncs           (to_seq_ncs[2]),
    .seq_comb          (to_seq_comb[2]),
    .seq_window        (to_seq_window[2]),
    .seq_shift         (to_seq_shift[2]),
    .energy_valid      (pin_energy_valid[2]),
    .energy_ue         (pin_energy_ue[2]),
    .energy_value      (pin_energy_value[2]),
    .hold_req_valid    (hold_req_valid),
    .hold_req_sym      (hold_req_sym),
    .hold_req_addr     (hold_req_addr),
    .hold_rsp_valid    (pin_hold_valid[2]),
    .hold_rsp_data     (pin_hold_data[2])
  );

  srsf_ru u_ru3 (
    .core_clk          (core_clk),
    .rst_n             (ru_rst_n[3]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[8*3 +: 8]),
    .scan_out          (scan_out[8*3 +: 8]),
    .ru_axis_tdata     (ru_tdata[3]),
    .ru_axis_tvalid    (ru_tvalid[3]),
    .ru_axis_tready    (ru_tready[3]),
    .ru_axis_tlast     (ru_tlast[3]),
    .cfg_comb          (to_comb[3]),
    .cfg_offset        (to_offset[3]),
    .cfg_re_count      (to_re_count[3]),
    .cfg_bound_valid   (to_bound_valid[3]),
    .cfg_bound_sym     (to_bound_sym[3]),
    .cfg_bound_bank    (to_bound_bank[3]),
    .cfg_hold          (to_hold[3]),
    .sym_next_valid    (to_next_valid[3]),
    .sym_next          (to_next[3]),
    .sym_window        (to_window[3]),
    .sym_started_valid (to_started_valid[3]),
    .sym_started       (to_started[3]),
    .sym_start         (to_start[3]),
    .sym_start_sym     (to_start_sym[3]),
    .sym_start_present (to_start_present[3]),
    .sym_release       (to_release[3]),
    .sym_release_sym   (to_release_sym[3]),
    .sym_ready         (pin_ready[3]),
    .sym_ready_bank    (pin_ready_bank[3]),
    .sym_ready_tag     (pin_ready_tag[3]),
    .sym_ready_short   (pin_ready_short[3]),
    .sym_fill_valid    (pin_fill_valid[3]),
    .sym_fill_sym      (pin_fill_sym[3]),
    .sym_hdr_valid     (pin_hdr_valid[3]),
    .sym_hdr_latest    (pin_hdr_latest[3]),
    .sym_bank_busy     (pin_bank_busy[3]),
    .sym_event         (pin_event[3]),
    .seq_valid         (to_seq_valid[3]),
    .seq_first         (to_seq_first[3]),
    .seq_last          (to_seq_last[3]),
    .seq_final         (to_seq_final[3]),
    .seq_pass          (to_seq_pass[3]),
    .seq_index         (to_seq_index[3]),
    .seq_base          (to_seq_base[3]),
    .seq_ncs           (to_seq_ncs[3]),
    .seq_comb          (to_seq_comb[3]),
    .seq_window        (to_seq_window[3]),
    .seq_shift         (to_seq_shift[3]),
    .energy_valid      (pin_energy_valid[3]),
    .energy_ue         (pin_energy_ue[3]),
    .energy_value      (pin_energy_value[3]),
    .hold_req_valid    (hold_req_valid),
    .hold_req_sym      (hold_req_sym),
    .hold_req_addr     (hold_req_addr),
    .hold_rsp_valid    (pin_hold_valid[3]),
    .hold_rsp_data     (pin_hold_data[3])
  );

  // the top's own chains are stitched in the layout
  assign scan_out[47:32] = '0;

endmodule
