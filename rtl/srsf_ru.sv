module srsf_ru
  import srsf_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [RU_CHAINS-1:0]  scan_in,
  output logic [RU_CHAINS-1:0]  scan_out,
  input  logic [127:0]          ru_axis_tdata,
  input  logic                  ru_axis_tvalid,
  output logic                  ru_axis_tready,
  input  logic                  ru_axis_tlast,
  input  logic [1:0]            cfg_comb,
  input  logic [3:0]            cfg_offset,
  input  logic [19:0]           cfg_re_count,
  input  logic                  cfg_bound_valid,
  input  logic [7:0]            cfg_bound_sym,
  input  logic                  cfg_bound_bank,
  input  logic                  cfg_hold,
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
  input  logic                  seq_valid,
  input  logic                  seq_first,
  input  logic                  seq_last,
  input  logic                  seq_final,
  input  logic [2:0]            seq_pass,
  input  logic [9:0]            seq_index,
  input  logic [31:0]           seq_base,
  input  logic [4*LANES-1:0]    seq_ncs,
  input  logic                  seq_comb,
  input  logic [9:0]            seq_window,
  input  logic [3:0]            seq_shift,
  output logic                  energy_valid,
  output logic [5:0]            energy_ue,
  output logic [31:0]           energy_value,
  input  logic                  hold_req_valid,
  input  logic [7:0]            hold_req_sym,
  input  logic [7:0]            hold_req_addr,
  output logic                  hold_rsp_valid,
  output logic [127:0]          hold_rsp_data
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // ingress and control
  logic [7:0]                 section_sym;
  logic                       section_late;
  logic                       section_next;
  logic [7:0]                 header_sym;
  logic                       header_hold;
  logic                       header_bank;
  logic                       header_comb;
  logic [1:0]                 header_offset;
  logic [9:0]                 header_count;
  logic                       event_short;
  logic                       event_long;
  logic                       event_late;

  // slice store
  logic [1:0]                 free_slice;
  logic                       alloc_valid;
  logic [31:0]                alloc_tag;
  logic                       alloc_bank;
  logic                       end_valid;
  logic [1:0]                 end_slice;
  logic                       end_free;
  logic [9:0]                 end_filled;
  logic                       end_short;
  logic                       fill_kill;
  logic                       end_kill;
  logic                       wr_valid;
  logic [1:0]                 wr_slice;
  logic                       wr_bank;
  logic [WORD_BITS-1:0]       wr_word;
  logic [63:0]                wr_data;
  logic                       start_valid;
  logic [7:0]                 start_sym;
  logic                       start_present;
  logic                       release_valid;
  logic [7:0]                 release_sym;
  logic [SLICES-1:0]          read_slice;
  logic                       addr_read;
  logic [SLICES-1:0]          addr_slice;
  logic                       addr_bank;
  logic [WORD_BITS-1:0]       addr_word;
  logic                       addr_done;
  logic                       hold_read;
  logic [SLICES-1:0]          hold_slice;
  logic [WORD_BITS-1:0]       hold_word;
  logic [SLICES-1:0]          slice_fill;
  logic [SLICES-1:0]          slice_ready;
  logic [SLICES-1:0]          slice_held;
  logic [SLICES-1:0]          slice_used;
  logic [8*SLICES-1:0]        slice_sym;
  logic [32*SLICES-1:0]       slice_tag;
  logic [SLICES-1:0]          slice_bank;
  logic [SLICES-1:0]          slice_short;
  logic [10*SLICES-1:0]       slice_filled;
  logic [128*SLICES-1:0]      slice_rdata;

  // lanes
  logic                       lane_busy;
  logic                       phase_valid;
  logic                       phase_first;
  logic [4*LANES-1:0]         pass_ncs;
  logic                       pass_comb;
  logic [17:0]                product_i;
  logic [17:0]                product_q;
  logic                       sum_valid;
  logic                       sum_start;
  logic                       sum_end;
  logic [3:0]                 window_shift;
  logic                       shift_valid;
  logic                       square_valid;
  logic                       lane_energy_valid;
  logic                       lane_energy_first;
  logic                       lane_energy_last;
  logic                       pass_done;
  logic [2:0]                 pass_done_number;
  logic [32*LANES-1:0]        lane_energy;

  srsf_ingress u_ingress (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ru_axis_tdata  (ru_axis_tdata),
    .ru_axis_tvalid (ru_axis_tvalid),
    .ru_axis_tready (ru_axis_tready),
    .ru_axis_tlast  (ru_axis_tlast),
    .header_hold    (header_hold),
    .section_sym    (section_sym),
    .section_late   (section_late),
    .section_next   (section_next),
    .header_sym     (header_sym),
    .header_bank    (header_bank),
    .header_comb    (header_comb),
    .header_offset  (header_offset),
    .header_count   (header_count),
    .event_short    (event_short),
    .event_long     (event_long),
    .event_late     (event_late),
    .slice_used     (slice_used),
    .free_slice     (free_slice),
    .alloc_valid    (alloc_valid),
    .alloc_tag      (alloc_tag),
    .alloc_bank     (alloc_bank),
    .end_valid      (end_valid),
    .end_slice      (end_slice),
    .end_free       (end_free),
    .end_filled     (end_filled),
    .end_short      (end_short),
    .fill_kill      (fill_kill),
    .end_kill       (end_kill),
    .wr_valid       (wr_valid),
    .wr_slice       (wr_slice),
    .wr_bank        (wr_bank),
    .wr_word        (wr_word),
    .wr_data        (wr_data)
  );

  srsf_ru_ctrl u_ctrl (
    .clk               (core_clk),
    .rst_n             (rst_n),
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
    .header_hold       (header_hold),
    .section_sym       (section_sym),
    .section_late      (section_late),
    .section_next      (section_next),
    .header_sym        (header_sym),
    .header_bank       (header_bank),
    .header_comb       (header_comb),
    .header_offset     (header_offset),
    .header_count      (header_count),
    .alloc_valid       (alloc_valid),
    .event_short       (event_short),
    .event_long        (event_long),
    .event_late        (event_late),
    .start_valid       (start_valid),
    .start_sym         (start_sym),
    .start_present     (start_present),
    .release_valid     (release_valid),
    .release_sym       (release_sym),
    .slice_fill        (slice_fill),
    .slice_ready       (slice_ready),
    .slice_used        (slice_used),
    .slice_sym         (slice_sym),
    .slice_tag         (slice_tag),
    .slice_bank        (slice_bank),
    .slice_short       (slice_short)
  );

  srsf_slice_store u_slice_store (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .free_slice    (free_slice),
    .alloc_valid   (alloc_valid),
    .alloc_sym     (header_sym),
    .alloc_tag     (alloc_tag),
    .alloc_bank    (alloc_bank),
    .end_valid     (end_valid),
    .end_slice     (end_slice),
    .end_free      (end_free),
    .end_filled    (end_filled),
    .end_short     (end_short),
    .fill_kill     (fill_kill),
    .end_kill      (end_kill),
    .wr_valid      (wr_valid),
    .wr_slice      (wr_slice),
    .wr_bank       (wr_bank),
    .wr_word       (wr_word),
    .wr_data       (wr_data),
    .start_valid   (start_valid),
    .start_sym     (start_sym),
    .start_present (start_present),
    .release_valid (release_valid),
    .release_sym   (release_sym),
    .read_slice    (read_slice),
    .addr_read     (addr_read),
    .addr_slice    (addr_slice),
    .addr_bank     (addr_bank),
    .addr_word     (addr_word),
    .addr_done     (addr_done),
    .hold_read     (hold_read),
    .hold_slice    (hold_slice),
    .hold_word     (hold_word),
    .slice_fill    (slice_fill),
    .slice_ready   (slice_ready),
    .slice_held    (slice_held),
    .slice_used    (slice_used),
    .slice_sym     (slice_sym),
    .slice_tag     (slice_tag),
    .slice_bank    (slice_bank),
    .slice_short   (slice_short),
    .slice_filled  (slice_filled),
    .slice_rdata   (slice_rdata)
  );

  srsf_read_path u_read_path (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .seq_valid        (seq_valid),
    .seq_first        (seq_first),
    .seq_last         (seq_last),
    .seq_final        (seq_final),
    .seq_pass         (seq_pass),
    .seq_index        (seq_index),
    .seq_base         (seq_base),
    .seq_ncs          (seq_ncs),
    .seq_comb         (seq_comb),
    .seq_window       (seq_window),
    .seq_shift        (seq_shift),
    .read_slice       (read_slice),
    .slice_filled     (slice_filled),
    .addr_read        (addr_read),
    .addr_slice       (addr_slice),
    .addr_bank        (addr_bank),
    .addr_word        (addr_word),
    .addr_done        (addr_done),
    .slice_rdata      (slice_rdata),
    .lane_busy        (lane_busy),
    .phase_valid      (phase_valid),
    .phase_first      (phase_first),
    .pass_ncs         (pass_ncs),
    .pass_comb        (pass_comb),
    .product_i        (product_i),
    .product_q        (product_q),
    .sum_valid        (sum_valid),
    .sum_start        (sum_start),
    .sum_end          (sum_end),
    .window_shift     (window_shift),
    .shift_valid      (shift_valid),
    .square_valid     (square_valid),
    .energy_valid     (lane_energy_valid),
    .energy_first     (lane_energy_first),
    .energy_last      (lane_energy_last),
    .pass_done        (pass_done),
    .pass_done_number (pass_done_number)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    srsf_lane u_lane (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .busy         (lane_busy),
      .phase_valid  (phase_valid),
      .phase_first  (phase_first),
      .pass_ncs     (pass_ncs[4*lane +: 4]),
      .pass_comb    (pass_comb),
      .product_i    (product_i),
      .product_q    (product_q),
      .sum_valid    (sum_valid),
      .sum_start    (sum_start),
      .sum_end      (sum_end),
      .window_shift (window_shift),
      .shift_valid  (shift_valid),
      .square_valid (square_valid),
      .energy_valid (lane_energy_valid),
      .energy_first (lane_energy_first),
      .energy_last  (lane_energy_last),
      .energy       (lane_energy[32*lane +: 32])
    );
  end

  srsf_energy_out u_energy_out (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .pass_done        (pass_done),
    .pass_done_number (pass_done_number),
    .lane_energy      (lane_energy),
    .energy_valid     (energy_valid),
    .energy_ue        (energy_ue),
    .energy_value     (energy_value)
  );

  srsf_hold_port u_hold_port (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .hold_req_valid (hold_req_valid),
    .hold_req_sym   (hold_req_sym),
    .hold_req_addr  (hold_req_addr),
    .hold_rsp_valid (hold_rsp_valid),
    .hold_rsp_data  (hold_rsp_data),
    .slice_held     (slice_held),
    .slice_sym      (slice_sym),
    .slice_filled   (slice_filled),
    .hold_read      (hold_read),
    .hold_slice     (hold_slice),
    .hold_word      (hold_word),
    .slice_rdata    (slice_rdata)
  );

endmodule
