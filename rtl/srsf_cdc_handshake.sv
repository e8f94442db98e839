module srsf_cdc_handshake (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        fabric_load_address,
  input  logic [13:0] fabric_address,
  input  logic        fabric_write,
  input  logic        fabric_load_data,
  input  logic [31:0] fabric_wdata,
  input  logic        fabric_issue,
  output logic        fabric_idle,
  output logic        fabric_core_reset,
  output logic [31:0] fabric_rdata,
  output logic        fabric_error,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        core_valid,
  output logic [13:0] core_address,
  output logic        core_write,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  // fabric side
  logic        request;
  logic        fabric_running;
  logic        acknowledge_seen;
  logic [13:0] held_address;
  logic        held_write;
  logic [31:0] held_wdata;

  // the core sees a fabric reset through fabric_running, which falls at the
  // first reset edge. the request is cleared only from the second, so the
  // core never takes the clear for a new request.
  always_ff @(posedge fabric_clk) begin
    fabric_running <= fabric_rst_n;
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      if (!fabric_running) begin
        request <= 1'b0;
      end
    end else if (fabric_issue) begin
      request <= !request;
    end
  end

  // held registers have no reset, so a reset cannot change an access in use
  always_ff @(posedge fabric_clk) begin
    if (fabric_load_address) begin
      held_address <= fabric_address;
      held_write <= fabric_write;
    end
    if (fabric_load_data) begin
      held_wdata <= fabric_wdata;
    end
  end

  logic acknowledge;
  logic core_status;

  srsf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  srsf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_status_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_status),
    .q     (fabric_core_reset)
  );

  assign fabric_idle = acknowledge_seen == request;

  // core side
  logic        request_seen;
  logic        fabric_running_seen;
  logic [3:0]  reset_age;
  logic        copy_request;
  logic [31:0] held_rdata;
  logic        held_error;

  // the request and the fabric side's reset are tracked through a core
  // reset, so that the acknowledge copied in reset is the live request and
  // is copied only after the status.
  srsf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  srsf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_fabric_reset_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (fabric_running),
    .q     (fabric_running_seen)
  );

  // the status rises four cycles before the first copy and falls four
  // cycles after reset, so the fabric sees it before any acknowledge that
  // the reset made.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_age <= {reset_age[2:0], 1'b1};
      core_status <= 1'b1;
    end else begin
      reset_age <= {reset_age[2:0], 1'b0};
      core_status <= |reset_age;
    end
  end

  assign copy_request = (!core_rst_n && reset_age[3]) || !fabric_running_seen;

  always_ff @(posedge core_clk) begin
    if (copy_request || (core_valid && core_done)) begin
      acknowledge <= request_seen;
    end
  end

  // a copy made in a core reset follows the status by four cycles while the fabric runs
  assert property (@(posedge core_clk)
    disable iff ($isunknown({copy_request, fabric_running, request_seen, acknowledge, reset_age}))
    !(copy_request && !core_rst_n && fabric_running && (request_seen != acknowledge)) || reset_age[3]);

  assign core_valid = core_rst_n && fabric_running_seen && (request_seen != acknowledge);
  assign core_address = held_address;
  assign core_write = held_write;
  assign core_wdata = held_wdata;

  always_ff @(posedge core_clk) begin
    if (core_valid && core_done) begin
      held_rdata <= core_rdata;
      held_error <= core_error;
    end
  end

  assign fabric_rdata = held_rdata;
  assign fabric_error = held_error;

endmodule
