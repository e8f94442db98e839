module srsf_energy_out
  import srsf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pass_done,
  input  logic [2:0]            pass_done_number,
  input  logic [32*LANES-1:0]   lane_energy,
  output logic                  energy_valid,
  output logic [5:0]            energy_ue,
  output logic [31:0]           energy_value
);

  // passes reach ue 64 only with more than eight lanes
  localparam int UE_BITS = (8 * LANES > UE_MAX) ? 7 : 6;

  logic [LANES-2:0]   select;
  logic [LANES-1:0]   select_now;
  logic               sending;
  logic [UE_BITS-1:0] ue;
  logic [UE_BITS-1:0] ue_now;
  logic [31:0]        value_now;

  // lane 0 leaves in the cycle after the pass is done, the others follow
  always_comb begin
    sending = pass_done | (|select);
    select_now = {select, pass_done};
    ue_now = pass_done ? UE_BITS'(pass_done_number * LANES) : ue + UE_BITS'(1);
    value_now = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (select_now[lane])
        value_now = value_now | lane_energy[32*lane +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      select <= '0;
    else
      select <= select_now[LANES-2:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
      ue <= '0;
      energy_value <= '0;
    end else begin
      energy_valid <= sending & (32'(ue_now) < UE_MAX);
      if (sending) begin
        ue <= ue_now;
        energy_value <= value_now;
      end
    end
  end

  assign energy_ue = ue[5:0];

  // a pass lasts longer than its energies take to leave
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !pass_done || select == '0);

endmodule
