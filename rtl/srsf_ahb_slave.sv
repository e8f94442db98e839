module srsf_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        load_address,
  output logic [13:0] address,
  output logic        write,
  output logic        load_data,
  output logic [31:0] wdata,
  output logic        issue,
  input  logic        idle,
  input  logic        core_reset,
  input  logic [31:0] rdata,
  input  logic        error
);

  localparam logic [31:0] ID_VALUE = 32'h5352_5346;

  typedef enum logic [2:0] {
    READY,
    ERROR_FIRST,
    ERROR_SECOND,
    DATA,
    ISSUE,
    WAIT
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        take;
  logic        bad;
  logic        local_register;
  logic [31:0] rdata_q;
  logic [31:0] rdata_next;

  assign take = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign bad = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'b00);
  assign local_register = ahb_haddr[15:3] == '0;

  assign load_address = take && !bad && !local_register;
  assign address = ahb_haddr[15:2];
  assign write = ahb_hwrite;
  assign load_data = state == DATA;
  assign wdata = ahb_hwdata;

  // the status synchronizer shows its reset value until the second edge
  // after a fabric reset, so the decision waits in ISSUE for one cycle.
  assign issue = (state == ISSUE) && !core_reset && idle;

  always_comb begin
    state_next = state;
    rdata_next = rdata_q;
    case (state)
      READY, ERROR_SECOND: begin
        state_next = READY;
        if (take) begin
          if (bad) begin
            state_next = ERROR_FIRST;
          end else if (local_register) begin
            if (!ahb_hwrite) begin
              rdata_next = ahb_haddr[2] ? {31'b0, core_reset} : ID_VALUE;
            end
          end else begin
            state_next = DATA;
          end
        end
      end
      ERROR_FIRST: state_next = ERROR_SECOND;
      DATA: state_next = ISSUE;
      ISSUE: begin
        if (core_reset) begin
          state_next = ERROR_FIRST;
        end else if (idle) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (core_reset) begin
          state_next = ERROR_FIRST;
        end else if (idle) begin
          rdata_next = rdata;
          state_next = error ? ERROR_FIRST : READY;
        end
      end
      default: state_next = READY;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= READY;
      rdata_q <= '0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      rdata_q <= rdata_next;
      ahb_hreadyout <= (state_next == READY) || (state_next == ERROR_SECOND);
      ahb_hresp <= (state_next == ERROR_FIRST) || (state_next == ERROR_SECOND);
    end
  end

  assign ahb_hrdata = rdata_q;

endmodule
