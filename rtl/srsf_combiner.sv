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
    if (capture) begin
      for (int r = 0; r < 4; r++) begin
        held[r] <= ru_data[r];
      end
    end
  end

  // sum of the four res, rounded half up and saturated, for i and q alike
  logic [127:0] combined;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      combined[16*k +: 16] = half_sum(held[0][16*k +: 16], held[1][16*k +: 16],
                                      held[2][16*k +: 16], held[3][16*k +: 16]);
    end
  end

  logic output_clk;

  srsf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (select_valid),
    .in_reset    (in_reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (select_valid) begin
      case (select_kind)
        3'd1: out_data <= held[0];
        3'd2: out_data <= held[1];
        3'd3: out_data <= held[2];
        3'd4: out_data <= held[3];
        default: out_data <= combined;
      endcase
    end
  end

  function automatic logic [15:0] half_sum(input logic [15:0] a, input logic [15:0] b,
                                           input logic [15:0] c, input logic [15:0] d);
    logic signed [17:0] total;
    logic signed [16:0] half;
    total = 18'(signed'(a)) + 18'(signed'(b)) + 18'(signed'(c)) + 18'(signed'(d)) + 18'sd1;
    half = 17'(total >>> 1);
    if (half > 17'sd32767) begin
      return 16'h7fff;
    end else if (half < -17'sd32768) begin
      return 16'h8000;
    end
    return half[15:0];
  endfunction

endmodule
