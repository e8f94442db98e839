module srsf_sorter
  import srsf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        insert_valid,
  input  logic        insert_first,
  input  logic        insert_last,
  input  logic [31:0] insert_energy,
  input  logic [5:0]  insert_ue,
  input  logic [1:0]  insert_ru,
  input  logic        insert_detected,
  input  logic [1:0]  insert_slot,
  input  logic [7:0]  insert_sym,
  input  logic [1:0]  insert_mode,

  input  logic        release_valid,
  input  logic [1:0]  release_slot,
  output logic [3:0]  result_valid,
  output logic [3:0][2:0] result_count,
  output logic [3:0][3:0][2:0] result_kind,
  output logic [3:0][63:0] result_detected,

  input  logic [5:0]  rank_index,
  output logic [31:0] rank_word
);

  logic in_reset;

  assign in_reset = !rst_n;

  // insertion array
  // cell 0 holds rank 0. a new UE goes before every cell whose energy it
  // beats, so the cells from that point move down by one. The compares are
  // registered and applied in the next cycle. They are made against the
  // array before the previous insertion is applied, so the apply stage picks
  // for each cell the compare with what that cell then holds.
  logic [UE_MAX-1:0] cell_valid;
  logic [31:0] cell_energy [UE_MAX];
  logic [5:0]  cell_ue [UE_MAX];
  logic [1:0]  cell_ru [UE_MAX];
  logic [UE_MAX-1:0] cell_detected;
  logic [UE_MAX-1:0] above_cell;
  logic [UE_MAX-1:0] level_cell;
  logic [UE_MAX-1:0] low_cell;
  logic [2:0]  beats_applied;
  logic        mask_clk;
  logic [63:0] detected_run;

  // compares of the key with the array and with the insertion applied
  // meanwhile, by halves: the high half wins, or ties and the low half wins
  logic [UE_MAX-1:0] decided_above;
  logic [UE_MAX-1:0] decided_level;
  logic [UE_MAX-1:0] decided_low;
  logic [UE_MAX-1:0] decided_cell;
  logic [2:0]  decided_applied;
  logic        applied_beaten;
  logic        prior_valid;
  logic        prior_first;
  logic [UE_MAX-1:0] prior_beaten;

  // insertion being applied
  logic        apply_valid;
  logic        apply_first;
  logic        apply_last;
  logic [UE_MAX-1:0] apply_beaten;
  logic [31:0] apply_energy;
  logic [5:0]  apply_ue;
  logic [1:0]  apply_ru;
  logic        apply_detected;

  always_comb begin
    for (int i = 0; i < UE_MAX; i++) begin
      above_cell[i] = !cell_valid[i] || (insert_energy[31:16] > cell_energy[i][31:16]);
      level_cell[i] = insert_energy[31:16] == cell_energy[i][31:16];
      low_cell[i] = insert_energy[15:0] > cell_energy[i][15:0];
    end
    beats_applied[2] = insert_energy[31:16] > apply_energy[31:16];
    beats_applied[1] = insert_energy[31:16] == apply_energy[31:16];
    beats_applied[0] = insert_energy[15:0] > apply_energy[15:0];
  end

  // the cell holds its own entry, its upper neighbour's or the applied key
  always_comb begin
    decided_cell = decided_above | (decided_level & decided_low);
    applied_beaten = decided_applied[2] | (decided_applied[1] & decided_applied[0]);
    for (int i = 0; i < UE_MAX; i++) begin
      if (!prior_valid) begin
        apply_beaten[i] = decided_cell[i];
      end else if (prior_first) begin
        apply_beaten[i] = (i == 0) ? applied_beaten : 1'b1;
      end else if (i > 0 && prior_beaten[(i + UE_MAX - 1) % UE_MAX]) begin
        apply_beaten[i] = decided_cell[(i + UE_MAX - 1) % UE_MAX];
      end else if (prior_beaten[i]) begin
        apply_beaten[i] = applied_beaten;
      end else begin
        apply_beaten[i] = decided_cell[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
      apply_first <= 1'b0;
      apply_last <= 1'b0;
      prior_valid <= 1'b0;
      prior_first <= 1'b0;
    end else begin
      apply_valid <= insert_valid;
      apply_first <= insert_first;
      apply_last <= insert_last;
      prior_valid <= apply_valid;
      prior_first <= apply_first;
    end
  end

  logic decide_clk;
  logic prior_clk;

  srsf_clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (insert_valid),
    .in_reset    (in_reset),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  srsf_clock_gate u_prior_gate (
    .clk         (clk),
    .enable      (apply_valid),
    .in_reset    (in_reset),
    .test_enable (scan_en),
    .gated_clk   (prior_clk)
  );

  // contents count only behind their valid bits
  always_ff @(posedge decide_clk) begin
    decided_above <= above_cell;
    decided_level <= level_cell;
    decided_low <= low_cell;
    decided_applied <= beats_applied;
    apply_energy <= insert_energy;
    apply_ue <= insert_ue;
    apply_ru <= insert_ru;
    apply_detected <= insert_detected;
  end

  always_ff @(posedge prior_clk) begin
    prior_beaten <= apply_beaten;
  end

  // each cell has its own gate, open only when the cell changes, so a cell
  // chooses between the new UE and its upper neighbour alone.
  for (genvar i = 0; i < UE_MAX; i++) begin : g_cell
    logic        cell_clk;
    logic        take_upper;
    logic        valid;
    logic [31:0] energy;
    logic [5:0]  ue;
    logic [1:0]  ru;
    logic        detected;

    srsf_clock_gate u_gate (
      .clk         (clk),
      .enable      (apply_valid && (apply_beaten[i] || apply_first)),
      .in_reset    (in_reset),
      .test_enable (scan_en),
      .gated_clk   (cell_clk)
    );

    assign take_upper = (i > 0) && apply_beaten[(i + UE_MAX - 1) % UE_MAX];

    always_ff @(posedge cell_clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else if (apply_first) begin
        valid <= i == 0;
      end else if (take_upper) begin
        valid <= cell_valid[(i + UE_MAX - 1) % UE_MAX];
      end else begin
        valid <= 1'b1;
      end
    end

    // contents count only where the cell is valid, so the first insertion
    // of a symbol, which leaves only cell 0 valid, needs no term here
    always_ff @(posedge cell_clk) begin
      if (take_upper) begin
        energy <= cell_energy[(i + UE_MAX - 1) % UE_MAX];
        ue <= cell_ue[(i + UE_MAX - 1) % UE_MAX];
        ru <= cell_ru[(i + UE_MAX - 1) % UE_MAX];
        detected <= cell_detected[(i + UE_MAX - 1) % UE_MAX];
      end else begin
        energy <= apply_energy;
        ue <= apply_ue;
        ru <= apply_ru;
        detected <= apply_detected;
      end
    end

    assign cell_valid[i] = valid;
    assign cell_energy[i] = energy;
    assign cell_ue[i] = ue;
    assign cell_ru[i] = ru;
    assign cell_detected[i] = detected;
  end

  srsf_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (apply_valid),
    .in_reset    (in_reset),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!rst_n) begin
      detected_run <= '0;
    end else if (apply_valid) begin
      if (apply_first) begin
        detected_run <= 64'(apply_detected) << apply_ue;
      end else begin
        detected_run[apply_ue] <= apply_detected;
      end
    end
  end

  // selection copy
  // the copy is taken in the cycle after the last insertion is applied, so
  // the first insertion of the next symbol may change the array in that
  // same cycle. passes keep symbols' last insertions far apart, so the
  // slot, symbol and mode are taken from the key.
  logic        copy_pending;
  logic [1:0]  copy_slot;
  logic [7:0]  copy_sym;
  logic [1:0]  copy_mode;
  logic        copy_clk;
  logic [UE_MAX-1:0] rank_valid;
  logic [5:0]  rank_ue [UE_MAX];
  logic [1:0]  rank_ru [UE_MAX];
  logic [UE_MAX-1:0] rank_serves [RU_COUNT];
  logic [UE_MAX-1:0] rank_detected;
  logic [63:0] rank_detected_mask;
  logic [7:0]  rank_sym;
  logic [1:0]  rank_slot;
  logic [1:0]  rank_mode;
  logic        select_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_pending <= 1'b0;
      copy_slot <= '0;
      copy_sym <= '0;
      copy_mode <= '0;
    end else begin
      copy_pending <= apply_valid && apply_last;
      if (insert_valid && insert_last) begin
        copy_slot <= insert_slot;
        copy_sym <= insert_sym;
        copy_mode <= insert_mode;
      end
    end
  end

  srsf_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_pending),
    .in_reset    (in_reset),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      rank_valid <= '0;
      rank_sym <= '0;
      for (int r = 0; r < RU_COUNT; r++) begin
        rank_serves[r] <= '0;
      end
    end else if (copy_pending) begin
      rank_valid <= cell_valid;
      rank_sym <= copy_sym;
      // serving masks, so that selection starts from registers
      for (int r = 0; r < RU_COUNT; r++) begin
        for (int k = 0; k < UE_MAX; k++) begin
          rank_serves[r][k] <= cell_valid[k] && cell_detected[k] && (cell_ru[k] == 2'(r));
        end
      end
    end
  end

  always_ff @(posedge copy_clk) begin
    if (copy_pending) begin
      for (int k = 0; k < UE_MAX; k++) begin
        rank_ue[k] <= cell_ue[k];
        rank_ru[k] <= cell_ru[k];
      end
      rank_detected_mask <= detected_run;
      rank_slot <= copy_slot;
      rank_mode <= copy_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= copy_pending;
    end
  end

  // rank read-back
  always_comb begin
    for (int k = 0; k < UE_MAX; k++) begin
      rank_detected[k] = rank_serves[0][k] || rank_serves[1][k] || rank_serves[2][k] || rank_serves[3][k];
    end
    rank_word = '0;
    if (rank_valid[rank_index]) begin
      rank_word[5:0] = rank_ue[rank_index];
      rank_word[9:8] = rank_ru[rank_index];
      rank_word[16] = rank_detected[rank_index];
      rank_word[31:24] = rank_sym;
    end
  end

  // best rank of a detected ue for each ru
  logic [RU_COUNT-1:0] best_found;
  logic [5:0]  best_rank [RU_COUNT];
  logic        best_valid;
  logic [1:0]  best_slot;
  logic [1:0]  best_mode;
  logic [63:0] best_detected_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_found <= '0;
    end else begin
      best_valid <= select_valid;
      for (int r = 0; r < RU_COUNT; r++) begin
        best_found[r] <= |rank_serves[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RU_COUNT; r++) begin
      best_rank[r] <= lowest_set(rank_serves[r]);
    end
    best_slot <= rank_slot;
    best_mode <= rank_mode;
    best_detected_mask <= rank_detected_mask;
  end

  // order of the serving rus
  logic        order_valid;
  logic [RU_COUNT-1:0] order_found;
  logic [1:0]  order_position [RU_COUNT];
  logic [2:0]  order_count;
  logic [1:0]  order_slot;
  logic [1:0]  order_mode;
  logic [63:0] order_detected_mask;
  logic [1:0]  position [RU_COUNT];
  logic [2:0]  found_count;

  always_comb begin
    found_count = '0;
    for (int r = 0; r < RU_COUNT; r++) begin
      found_count = found_count + 3'(best_found[r]);
      position[r] = '0;
      for (int q = 0; q < RU_COUNT; q++) begin
        if (q != r && best_found[q] && best_rank[q] < best_rank[r]) begin
          position[r] = position[r] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
      order_found <= '0;
      order_count <= '0;
    end else begin
      order_valid <= best_valid;
      order_found <= best_found;
      order_count <= found_count;
    end
  end

  always_ff @(posedge clk) begin
    order_position <= position;
    order_slot <= best_slot;
    order_mode <= best_mode;
    order_detected_mask <= best_detected_mask;
  end

  // section list of the symbol's mode
  logic [2:0]  list_count;
  logic [3:0][2:0] list_kind;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      list_kind[k] = KIND_COMBINED[2:0];
    end
    list_count = 3'd1;
    if (order_mode == MODE_UNMERGED) begin
      list_count = 3'd4;
      for (int k = 0; k < 4; k++) begin
        list_kind[k] = 3'(k + 1);
      end
    end else if (order_mode == MODE_SELECTIVE && order_count != 0) begin
      list_count = order_count;
      for (int r = 0; r < RU_COUNT; r++) begin
        if (order_found[r]) begin
          list_kind[order_position[r]] = 3'(r + 1);
        end
      end
    end
  end

  // results by symbol slot
  logic result_clk;

  srsf_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (order_valid),
    .in_reset    (in_reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (order_valid && order_slot == 2'(s)) begin
          result_valid[s] <= 1'b1;
        end else if (release_valid && release_slot == 2'(s)) begin
          result_valid[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge result_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (order_valid && order_slot == 2'(s)) begin
        result_count[s] <= list_count;
        result_kind[s] <= list_kind;
        result_detected[s] <= order_detected_mask;
      end
    end
  end

  // lowest set bit, by groups of eight
  function automatic logic [5:0] lowest_set(input logic [UE_MAX-1:0] bits);
    logic [7:0] group_any;
    logic [2:0] group_low [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_low[g] = lowest_of_eight(bits[8*g +: 8]);
    end
    group = lowest_of_eight(group_any);
    return {group, group_low[group]};
  endfunction

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [2:0] index;
    index = '0;
    for (int k = 7; k >= 0; k--) begin
      if (bits[k]) begin
        index = 3'(k);
      end
    end
    return index;
  endfunction

endmodule
