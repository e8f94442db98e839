module srsf_combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        capture,
  input  logic [3:0][127:0] ru_data,
  input  logic        select_valid,
  input  logic [2:0]  select_kind,
  output logic [127:0] out_data
);

  logic in_reset;

  assign in_reset = !rst_n;

  // held slices, registered again where they arrive
  logic         capture_clk;
  logic [127:0] held [4];

  srsf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .in_reset    (in_reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int r = 0; r < 4; r++) begin
      held[r] <= ru_data[r];
    end
  end

  // sum of the four res plus one, or a single ru's re times two, so that
  // the output stage halves and saturates every kind alike. The ru is
  // picked ahead of the sum, which then meets it in the last mux.
  logic         pick_sum;
  logic [127:0] picked;
  logic [8*18-1:0] doubled;

  always_comb begin
    pick_sum = (select_kind == 3'd0) || (select_kind > 3'd4);
    case (select_kind[1:0])
      2'd1: picked = held[0];
      2'd2: picked = held[1];
      2'd3: picked = held[2];
      default: picked = held[3];
    endcase
    for (int k = 0; k < 8; k++) begin
      if (pick_sum) begin
        doubled[18*k +: 18] = 18'(signed'(held[0][16*k +: 16])) + 18'(signed'(held[1][16*k +: 16]))
                              + 18'(signed'(held[2][16*k +: 16])) + 18'(signed'(held[3][16*k +: 16]))
                              + 18'sd1;
      end else begin
        doubled[18*k +: 18] = twice(picked[16*k +: 16]);
      end
    end
  end

  logic output_clk;
  logic [8*18-1:0] out_sum;

  srsf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (select_valid),
    .in_reset    (in_reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_sum <= doubled;
  end

  // halving and saturation, for i and q alike
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      out_data[16*k +: 16] = half_saturate(out_sum[18*k +: 18]);
    end
  end

  function automatic logic [17:0] twice(input logic [15:0] value);
    return {value[15], value, 1'b0};
  endfunction

  function automatic logic [15:0] half_saturate(input logic [17:0] total);
    logic signed [16:0] half;
    half = 17'(signed'(total) >>> 1);
    if (half > 17'sd32767) begin
      return 16'h7fff;
    end else if (half < -17'sd32768) begin
      return 16'h8000;
    end
    return half[15:0];
  endfunction

endmodule
