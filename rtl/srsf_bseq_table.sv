module srsf_bseq_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        seq_read,
  input  logic        seq_set,
  input  logic [9:0]  seq_index,
  output logic [31:0] seq_entry,

  input  logic        access_request,
  input  logic        access_write,
  input  logic        access_set,
  input  logic [9:0]  access_index,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata
);

  // macro 2b + m holds entries 512m to 512m + 511 of set b, two entries a
  // word with the even entry in bits 31:0.
  logic [1:0]  seq_macro;
  logic [1:0]  access_macro;

  assign seq_macro = {seq_set, seq_index[9]};
  assign access_macro = {access_set, access_index[9]};

  // access sequence: read the word, then write it back merged
  logic        access_read_issued;
  logic        access_read_back;
  logic        merge_write;
  logic [63:0] macro_rdata [4];
  logic [63:0] access_word;
  logic [31:0] access_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_read_issued <= 1'b0;
      access_read_back <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_read_issued <= access_request;
      access_read_back <= access_read_issued;
      access_done <= access_read_back;
    end
  end

  assign merge_write = access_read_back && access_write;
  assign access_word = macro_rdata[access_macro];
  assign access_entry = access_index[0] ? access_word[63:32] : access_word[31:0];

  always_ff @(posedge clk) begin
    if (access_read_back) begin
      access_rdata <= access_entry;
    end
  end

  // port registers
  logic [3:0]  port_ce;
  logic [3:0]  port_we;
  logic [7:0]  port_addr [4];
  logic [63:0] port_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ce <= '0;
      port_we <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        port_ce[m] <= (seq_read && seq_macro == 2'(m))
                      || ((access_request || merge_write) && access_macro == 2'(m));
        port_we[m] <= merge_write && access_macro == 2'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (seq_read && seq_macro == 2'(m)) begin
        port_addr[m] <= seq_index[8:1];
      end else if ((access_request || merge_write) && access_macro == 2'(m)) begin
        port_addr[m] <= access_index[8:1];
      end
    end
    if (merge_write) begin
      port_wdata <= access_index[0] ? {access_wdata, access_word[31:0]}
                                    : {access_word[63:32], access_wdata};
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    srsf_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (port_ce[m]),
      .we    (port_we[m]),
      .addr  (port_addr[m]),
      .wdata (port_wdata),
      .rdata (macro_rdata[m])
    );
  end

  // sequencer read data, three cycles after the read
  logic [1:0] seq_macro_issued;
  logic [1:0] seq_macro_back;
  logic       seq_half_issued;
  logic       seq_half_back;
  logic [63:0] seq_word;

  always_ff @(posedge clk) begin
    seq_macro_issued <= seq_macro;
    seq_macro_back <= seq_macro_issued;
    seq_half_issued <= seq_index[0];
    seq_half_back <= seq_half_issued;
  end

  assign seq_word = macro_rdata[seq_macro_back];

  always_ff @(posedge clk) begin
    seq_entry <= seq_half_back ? seq_word[63:32] : seq_word[31:0];
  end

  // the registers refuse access to the set that the sequencer reads
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && seq_read && (access_request || merge_write)) begin
      assert (seq_set != access_set)
        else $error("base-sequence access to the set in correlation");
    end
  end

endmodule
