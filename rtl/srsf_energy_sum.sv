module srsf_energy_sum
  import srsf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  energy_valid,
  input  logic [3:0][5:0]  energy_ue,
  input  logic [3:0][31:0] energy_value,

  input  logic [3:0]       ctx_bank,
  input  logic [3:0][7:0]  ctx_sym,
  input  logic [1:0][1:0]  cfg_mode,
  input  logic [1:0][6:0]  cfg_ue_count,
  input  logic [1:0][3:0]  cfg_passes,

  output logic        threshold_request,
  output logic        threshold_request_bank,
  output logic [5:0]  threshold_request_ue,
  input  logic [31:0] threshold_value,

  output logic        insert_valid,
  output logic        insert_first,
  output logic        insert_last,
  output logic [31:0] insert_energy,
  output logic [5:0]  insert_ue,
  output logic [1:0]  insert_ru,
  output logic        insert_detected,
  output logic [1:0]  insert_slot,
  output logic [7:0]  insert_sym,
  output logic [1:0]  insert_mode
);

  // return stage
  logic        in_valid;
  logic [31:0] in_value [RU_COUNT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= energy_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RU_COUNT; r++) begin
      in_value[r] <= energy_value[r];
    end
  end

  // the energies of a symbol arrive pass by pass, lane by lane, so the
  // running count is the UE number. the partitions drop UEs from 64 on,
  // which the last pass reaches at 9 and 10 lanes.
  logic [6:0]  count;
  logic [6:0]  count_next;
  logic [1:0]  slot;
  logic [1:0]  slot_next;
  logic        bank;
  logic [6:0]  lane_slots;
  logic [6:0]  energies;

  assign bank = ctx_bank[slot];
  assign lane_slots = 7'(cfg_passes[bank]) * 7'(LANES);
  assign energies = (lane_slots > 7'(UE_MAX)) ? 7'(UE_MAX) : lane_slots;

  always_comb begin
    count_next = count;
    slot_next = slot;
    if (in_valid) begin
      if (count == energies - 7'd1) begin
        count_next = '0;
        slot_next = slot + 2'd1;
      end else begin
        count_next = count + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      slot <= '0;
    end else begin
      count <= count_next;
      slot <= slot_next;
    end
  end

  // the threshold port takes the address a cycle ahead, from the pins
  assign threshold_request = energy_valid[0];
  assign threshold_request_bank = ctx_bank[slot_next];
  assign threshold_request_ue = count_next[5:0];

  // pair sums, pair winners and threshold
  logic [30:0] low_sum;
  logic [30:0] high_sum;
  logic [31:0] low_pair;
  logic [31:0] high_pair;
  logic        low_pick;
  logic        high_pick;

  assign low_pick = in_value[1] > in_value[0];
  assign high_pick = in_value[3] > in_value[2];
  assign low_pair = low_pick ? in_value[1] : in_value[0];
  assign high_pair = high_pick ? in_value[3] : in_value[2];
  assign low_sum = 31'(in_value[0][31:2]) + 31'(in_value[1][31:2]);
  assign high_sum = 31'(in_value[2][31:2]) + 31'(in_value[3][31:2]);

  logic        sum_valid;
  logic        sum_first;
  logic        sum_last;
  logic [30:0] sum_low;
  logic [30:0] sum_high;
  logic [31:0] sum_threshold;
  logic [5:0]  sum_ue;
  logic [31:0] sum_low_pair;
  logic [31:0] sum_high_pair;
  logic        sum_low_pick;
  logic        sum_high_pick;
  logic [1:0]  sum_slot;
  logic [7:0]  sum_sym;
  logic [1:0]  sum_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_valid <= in_valid && (count < cfg_ue_count[bank]);
      sum_first <= count == 7'd0;
      sum_last <= count == cfg_ue_count[bank] - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    sum_low <= low_sum;
    sum_high <= high_sum;
    sum_low_pair <= low_pair;
    sum_high_pair <= high_pair;
    sum_low_pick <= low_pick;
    sum_high_pick <= high_pick;
    sum_threshold <= threshold_value;
    sum_ue <= count[5:0];
    sum_slot <= slot;
    sum_sym <= ctx_sym[slot];
    sum_mode <= cfg_mode[bank];
  end

  // total, serving ru and detection, the threshold test as one
  // three-operand sum
  logic [33:0] margin;
  logic [1:0]  serving;

  assign margin = 34'(sum_low) + 34'(sum_high) - 34'(sum_threshold);
  assign serving = (sum_high_pair > sum_low_pair) ? {1'b1, sum_high_pick} : {1'b0, sum_low_pick};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
      insert_first <= 1'b0;
      insert_last <= 1'b0;
    end else begin
      insert_valid <= sum_valid;
      insert_first <= sum_first;
      insert_last <= sum_last;
    end
  end

  always_ff @(posedge clk) begin
    insert_energy <= 32'(sum_low) + 32'(sum_high);
    insert_detected <= !margin[33];
    insert_ue <= sum_ue;
    insert_ru <= serving;
    insert_slot <= sum_slot;
    insert_sym <= sum_sym;
    insert_mode <= sum_mode;
  end

  // every partition emits the same ue in the same cycle
  logic [5:0] in_ue [RU_COUNT];
  logic [3:0] in_valid_all;

  always_ff @(posedge clk) begin
    in_valid_all <= energy_valid;
    for (int r = 0; r < RU_COUNT; r++) begin
      in_ue[r] <= energy_ue[r];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert (in_valid_all == {4{in_valid}})
        else $error("energies of the partitions are not aligned");
    end
    if (rst_n === 1'b1 && in_valid) begin
      for (int r = 0; r < RU_COUNT; r++) begin
        assert (in_ue[r] == count[5:0])
          else $error("energy of ru %0d for ue %0d, expected ue %0d", r, in_ue[r], count[5:0]);
      end
    end
  end

endmodule
